// Map slice around a key

// Build each four-way choice from two LUT4 and a PFUMX. The mapper otherwise treats it as a
// six-input function and spends four LUT4 on it.
`ifdef SYNTHESIS
`define WINDOW_MUX(choice, select_high, select_low, out) \
    wire low_pair, high_pair; \
    LUT4 #(.INIT(16'hCACA)) low (.A(choice[0]), .B(choice[1]), .C(select_low), .D(1'b0), .Z(low_pair)); \
    LUT4 #(.INIT(16'hCACA)) high (.A(choice[2]), .B(choice[3]), .C(select_low), .D(1'b0), .Z(high_pair)); \
    PFUMX pick (.ALUT(high_pair), .BLUT(low_pair), .C0(select_high), .Z(out));
`else
`define WINDOW_MUX(choice, select_high, select_low, out) \
    assign out = choice[{select_high, select_low}];
`endif

module window_slice #(
    parameter integer REACH_LOW = -14,
    parameter integer WIDTH = 29
) (
    input  wire             clock,
    input  wire [7:0]       key,
    input  wire [223:0]     map,
    output wire [WIDTH-1:0] slice
);

    // Bit i of the slice is map bit key + REACH_LOW + i, zero outside the chamber. The shift runs
    // coarse to fine so that every stage keeps only the bits that later stages can still reach.
    localparam integer PADDED = 224 + WIDTH - 1;
    localparam integer COARSE = WIDTH + 63;
    localparam integer MIDDLE = WIDTH + 15;
    localparam integer FINE = WIDTH + 3;

    wire [PADDED-1:0] padded;
    wire [COARSE-1:0] coarse;
    wire [MIDDLE-1:0] middle;
    wire [FINE-1:0]   fine;
    reg  [FINE-1:0]   fine_reg;
    reg  [1:0]        key_low;

    genvar j;

    // Pad the map to the slice reach
    generate
        for (j = 0; j < PADDED; j = j + 1) begin : pad
            if (j + REACH_LOW >= 0 && j + REACH_LOW < 224) begin : covered
                assign padded[j] = map[j + REACH_LOW];
            end else begin : blank
                assign padded[j] = 1'b0;
            end
        end
    endgenerate

    // Shift by key bits 7:6, 5:4 and 3:2
    generate
        for (j = 0; j < COARSE; j = j + 1) begin : by_64
            wire [3:0] choice;
            assign choice[0] = padded[j];
            assign choice[1] = (j + 64 < PADDED) ? padded[(j + 64 < PADDED) ? j + 64 : 0] : 1'b0;
            assign choice[2] = (j + 128 < PADDED) ? padded[(j + 128 < PADDED) ? j + 128 : 0] : 1'b0;
            assign choice[3] = (j + 192 < PADDED) ? padded[(j + 192 < PADDED) ? j + 192 : 0] : 1'b0;
            if (j + 192 < PADDED) begin : full
                `WINDOW_MUX(choice, key[7], key[6], coarse[j])
            end else begin : part
                assign coarse[j] = choice[key[7:6]];
            end
        end
        for (j = 0; j < MIDDLE; j = j + 1) begin : by_16
            wire [3:0] choice = {coarse[j + 48], coarse[j + 32], coarse[j + 16], coarse[j]};
            `WINDOW_MUX(choice, key[5], key[4], middle[j])
        end
        for (j = 0; j < FINE; j = j + 1) begin : by_4
            wire [3:0] choice = {middle[j + 12], middle[j + 8], middle[j + 4], middle[j]};
            `WINDOW_MUX(choice, key[3], key[2], fine[j])
        end
    endgenerate

    always @(posedge clock) begin
        fine_reg <= fine;
        key_low <= key[1:0];
    end

    // Shift by key bits 1:0 on the way into the pattern counts
    generate
        for (j = 0; j < WIDTH; j = j + 1) begin : by_1
            wire [3:0] choice = fine_reg[j + 3 -: 4];
            `WINDOW_MUX(choice, key_low[1], key_low[0], slice[j])
        end
    endgenerate

endmodule

`undef WINDOW_MUX
