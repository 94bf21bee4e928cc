// Calibration table, both copies of one layer
module calibration_table #(
    parameter integer STAGED = 0
) (
    input  wire       clock,

    input  wire [8:0] write_address,
    input  wire       write_enable,
    input  wire [7:0] write_data,

    input  wire       read_enable,
    input  wire [8:0] read_address,
    output wire [7:0] read_data
);

    // Start from zero after power-up
    // A lookup never reads the copy being written, so collisions need no bypass.
    (* no_rw_check *)
    reg [7:0] contents [0:511];
    reg [7:0] word;
    integer i;

    initial
        for (i = 0; i < 512; i = i + 1)
            contents[i] = 8'd0;

    always @(posedge clock)
        if (write_enable)
            contents[write_address] <= write_data;

    always @(posedge clock)
        if (read_enable)
            word <= contents[read_address];

    // Register the word in the fabric when the frame leaves a tick for it
    // The block RAM output takes 4.3 ns, most of a 160 MHz cycle, so a register
    // next to it keeps the long route to the hit registers off that path.
    generate
        if (STAGED != 0) begin : staged
            reg [7:0] held;

            always @(posedge clock)
                held <= word;

            assign read_data = held;
        end else begin : direct
            assign read_data = word;
        end
    endgenerate

endmodule
