// Weight table of one layer
module fit_weight_rom #(
    parameter [64*36-1:0] CONTENTS = {64*36{1'b0}}
) (
    input  wire        clock,
    input  wire [5:0]  index,
    output reg  [35:0] weight
);

    // Hold the table in block RAM, read a tick after its index
    (* rom_style = "block" *)
    reg [35:0] weight_table [0:63];
    integer entry;

    initial
        for (entry = 0; entry < 64; entry = entry + 1)
            weight_table[entry] = CONTENTS[36 * entry +: 36];

    always @(posedge clock)
        weight <= weight_table[index];

endmodule
