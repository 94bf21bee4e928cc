// Lowest set flag of up to 64
(* keep_hierarchy *)
module lowest_flag #(
    parameter integer WIDTH = 36
) (
    input  wire             clock,
    input  wire [WIDTH-1:0] flags,
    output wire             found,
    output wire [5:0]       index
);

    // Find the lowest flag in three levels of four, so that no path runs through a chain of 64.
    // The first level is registered, and the index follows its flags by one tick.
    wire [63:0] padded = {{64-WIDTH{1'b0}}, flags};
    reg  [15:0] group_found;
    reg  [31:0] group_low;
    wire [3:0]  block_found;
    wire [7:0]  block_low;

    genvar g;

    // Return the lowest of four flags, the last when none is set
    function [1:0] first(input [2:0] lower);
        first = lower[0] ? 2'd0 : lower[1] ? 2'd1 : lower[2] ? 2'd2 : 2'd3;
    endfunction

    generate
        for (g = 0; g < 16; g = g + 1) begin : group
            always @(posedge clock) begin
                group_found[g] <= |padded[4 * g +: 4];
                group_low[2 * g +: 2] <= first(padded[4 * g +: 3]);
            end
        end
        for (g = 0; g < 4; g = g + 1) begin : block
            assign block_found[g] = |group_found[4 * g +: 4];
            assign block_low[2 * g +: 2] = first(group_found[4 * g +: 3]);
        end
    endgenerate

    wire [1:0] top = first(block_found[2:0]);
    wire [1:0] middle = block_low[2 * top +: 2];
    wire [1:0] bottom = group_low[2 * {top, middle} +: 2];

    assign found = |block_found;
    assign index = {top, middle, bottom};

endmodule
