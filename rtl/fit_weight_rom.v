// Weight table of one layer
(* keep_hierarchy *)
module fit_weight_rom #(
    parameter [32*18-1:0] CONTENTS = {32*18{1'b0}}
) (
    input  wire [4:0]  index,
    output wire [17:0] weight
);

    // The table sits in its own module, so that each weight bit maps to one five-input LUT instead of
    // being merged with its neighbours into a deeper tree
    assign weight = CONTENTS[18 * index +: 18];

endmodule
