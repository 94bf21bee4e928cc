// Layer count levels of one pattern
(* keep_hierarchy *)
module pattern_levels (
    input  wire [5:0] present,
    output wire       four,
    output wire       five,
    output wire       six
);

    // Count layers 0 to 2 and 3 to 5 apart, then grade the two counts together
    wire [1:0] lower;
    wire [1:0] upper;

`ifdef SYNTHESIS
    // Seven LUT4 per pattern. Left to itself the mapper builds each level as a six-input LUT, which
    // takes four LUT4.
    LUT4 #(.INIT(16'h9696)) lower_low (.A(present[0]), .B(present[1]), .C(present[2]), .D(1'b0), .Z(lower[0]));
    LUT4 #(.INIT(16'hE8E8)) lower_high (.A(present[0]), .B(present[1]), .C(present[2]), .D(1'b0), .Z(lower[1]));
    LUT4 #(.INIT(16'h9696)) upper_low (.A(present[3]), .B(present[4]), .C(present[5]), .D(1'b0), .Z(upper[0]));
    LUT4 #(.INIT(16'hE8E8)) upper_high (.A(present[3]), .B(present[4]), .C(present[5]), .D(1'b0), .Z(upper[1]));
    LUT4 #(.INIT(16'hEC80)) level_four (.A(lower[0]), .B(lower[1]), .C(upper[0]), .D(upper[1]), .Z(four));
    LUT4 #(.INIT(16'hC800)) level_five (.A(lower[0]), .B(lower[1]), .C(upper[0]), .D(upper[1]), .Z(five));
    LUT4 #(.INIT(16'h8000)) level_six (.A(lower[0]), .B(lower[1]), .C(upper[0]), .D(upper[1]), .Z(six));
`else
    wire [2:0] total;

    assign lower = {1'b0, present[0]} + {1'b0, present[1]} + {1'b0, present[2]};
    assign upper = {1'b0, present[3]} + {1'b0, present[4]} + {1'b0, present[5]};
    assign total = {1'b0, lower} + {1'b0, upper};
    assign four = total >= 3'd4;
    assign five = total >= 3'd5;
    assign six = total == 3'd6;
`endif

endmodule
