// Frame tick phase of one hit map layer
(* keep_hierarchy *)
module frame_phase (
    input  wire clock,
    input  wire reset,
    input  wire frame_valid,
    input  wire frame_used,
    output reg  second,
    output reg  finish,
    output reg  used_second
);

    // Mark the second and third tick after each frame strobe
    // Each layer has its own instance, which the kept hierarchy stops synthesis
    // from merging, so the lane selects and map clears stay local to the layer.
    always @(posedge clock)
        if (reset) begin
            second      <= 1'b0;
            finish      <= 1'b0;
            used_second <= 1'b0;
        end else begin
            second      <= frame_valid;
            finish      <= second;
            used_second <= frame_valid && frame_used;
        end

endmodule
