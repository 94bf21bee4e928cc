// Registered multiplier of the fit
module fit_product #(
    parameter integer A_WIDTH = 18,
    parameter integer B_WIDTH = 18,
    parameter integer SIGNED = 1,
    parameter integer REGISTER_A = 1,
    parameter integer REGISTER_B = 1
) (
    input  wire                       clock,
    input  wire [A_WIDTH-1:0]         a,
    input  wire [B_WIDTH-1:0]         b,
    output wire [A_WIDTH+B_WIDTH-1:0] product
);

    // The product follows its operands by two ticks. An operand is registered inside the
    // MULT18X18D, or, with REGISTER_A or REGISTER_B at 0, arrives from a fabric register a tick
    // late, because the logic in front of it and the route into the DSP column do not fit one
    // tick together. An unregistered input leaves the route and the multiplier for its own tick.
    wire [17:0] wide_a;
    wire [17:0] wide_b;
    wire [35:0] wide_product;

    // Extend the operands to the multiplier width
    generate
        if (A_WIDTH == 18) begin : full_a
            assign wide_a = a;
        end else if (SIGNED != 0) begin : signed_a
            assign wide_a = {{18-A_WIDTH{a[A_WIDTH-1]}}, a};
        end else begin : unsigned_a
            assign wide_a = {{18-A_WIDTH{1'b0}}, a};
        end
        if (B_WIDTH == 18) begin : full_b
            assign wide_b = b;
        end else if (SIGNED != 0) begin : signed_b
            assign wide_b = {{18-B_WIDTH{b[B_WIDTH-1]}}, b};
        end else begin : unsigned_b
            assign wide_b = {{18-B_WIDTH{1'b0}}, b};
        end
    endgenerate

`ifdef SYNTHESIS
    MULT18X18D #(
        .REG_INPUTA_CLK(REGISTER_A != 0 ? "CLK0" : "NONE"),
        .REG_INPUTB_CLK(REGISTER_B != 0 ? "CLK0" : "NONE"),
        .REG_OUTPUT_CLK("CLK0"),
        .GSR("DISABLED"),
        .RESETMODE("SYNC")
    ) multiplier (
        .A0(wide_a[0]), .A1(wide_a[1]), .A2(wide_a[2]), .A3(wide_a[3]), .A4(wide_a[4]), .A5(wide_a[5]),
        .A6(wide_a[6]), .A7(wide_a[7]), .A8(wide_a[8]), .A9(wide_a[9]), .A10(wide_a[10]), .A11(wide_a[11]),
        .A12(wide_a[12]), .A13(wide_a[13]), .A14(wide_a[14]), .A15(wide_a[15]), .A16(wide_a[16]), .A17(wide_a[17]),
        .B0(wide_b[0]), .B1(wide_b[1]), .B2(wide_b[2]), .B3(wide_b[3]), .B4(wide_b[4]), .B5(wide_b[5]),
        .B6(wide_b[6]), .B7(wide_b[7]), .B8(wide_b[8]), .B9(wide_b[9]), .B10(wide_b[10]), .B11(wide_b[11]),
        .B12(wide_b[12]), .B13(wide_b[13]), .B14(wide_b[14]), .B15(wide_b[15]), .B16(wide_b[16]), .B17(wide_b[17]),
        .C0(1'b0), .C1(1'b0), .C2(1'b0), .C3(1'b0), .C4(1'b0), .C5(1'b0), .C6(1'b0), .C7(1'b0), .C8(1'b0),
        .C9(1'b0), .C10(1'b0), .C11(1'b0), .C12(1'b0), .C13(1'b0), .C14(1'b0), .C15(1'b0), .C16(1'b0), .C17(1'b0),
        .SIGNEDA(SIGNED != 0), .SIGNEDB(SIGNED != 0), .SOURCEA(1'b0), .SOURCEB(1'b0),
        .CLK0(clock), .CLK1(1'b0), .CLK2(1'b0), .CLK3(1'b0),
        .CE0(1'b1), .CE1(1'b0), .CE2(1'b0), .CE3(1'b0),
        .RST0(1'b0), .RST1(1'b0), .RST2(1'b0), .RST3(1'b0),
        .P0(wide_product[0]), .P1(wide_product[1]), .P2(wide_product[2]), .P3(wide_product[3]),
        .P4(wide_product[4]), .P5(wide_product[5]), .P6(wide_product[6]), .P7(wide_product[7]),
        .P8(wide_product[8]), .P9(wide_product[9]), .P10(wide_product[10]), .P11(wide_product[11]),
        .P12(wide_product[12]), .P13(wide_product[13]), .P14(wide_product[14]), .P15(wide_product[15]),
        .P16(wide_product[16]), .P17(wide_product[17]), .P18(wide_product[18]), .P19(wide_product[19]),
        .P20(wide_product[20]), .P21(wide_product[21]), .P22(wide_product[22]), .P23(wide_product[23]),
        .P24(wide_product[24]), .P25(wide_product[25]), .P26(wide_product[26]), .P27(wide_product[27]),
        .P28(wide_product[28]), .P29(wide_product[29]), .P30(wide_product[30]), .P31(wide_product[31]),
        .P32(wide_product[32]), .P33(wide_product[33]), .P34(wide_product[34]), .P35(wide_product[35])
    );
`else
    reg  [17:0] held_a, held_b;
    reg  [35:0] result;
    wire [17:0] used_a = REGISTER_A != 0 ? held_a : wide_a;
    wire [17:0] used_b = REGISTER_B != 0 ? held_b : wide_b;
    wire signed [35:0] signed_result = $signed(used_a) * $signed(used_b);
    wire        [35:0] unsigned_result = used_a * used_b;

    always @(posedge clock) begin
        held_a <= wide_a;
        held_b <= wide_b;
        result <= SIGNED != 0 ? signed_result : unsigned_result;
    end

    assign wide_product = result;
`endif

    assign product = wide_product[A_WIDTH+B_WIDTH-1:0];

    wire unused_product = &{1'b0, wide_product};

endmodule
