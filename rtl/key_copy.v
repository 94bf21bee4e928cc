// Kept register copy
(* keep_hierarchy *)
module key_copy (
    input  wire       clock,
    input  wire [7:0] next_key,
    output reg  [7:0] key
);

    // Each copy sits in a kept module, because synthesis merges identical registers otherwise
    always @(posedge clock)
        key <= next_key;

endmodule
