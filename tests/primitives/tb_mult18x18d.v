// MULT18X18D model testbench
`timescale 1ns / 1ps

module tb_mult18x18d;
    `include "tb_check.vh"

    localparam real PERIOD = 8.0;

    reg [3:0] clocks = 4'd0;
    always #(PERIOD / 2.0) clocks[0] = ~clocks[0];

    // Operands from an LFSR, changed on each falling edge of clock 0
    reg  [63:0] lfsr = 64'h9e3779b97f4a7c15;
    reg  [17:0] a = 18'd0;
    reg  [17:0] b = 18'd0;
    reg  [17:0] c = 18'd0;
    reg         signed_a = 1'b0;
    reg         signed_b = 1'b0;
    reg         source_a = 1'b0;
    reg         source_b = 1'b0;
    reg  [17:0] shift_a_in = 18'd0;
    reg  [17:0] shift_b_in = 18'd0;
    reg  [3:0]  enables = 4'b0001;
    reg  [3:0]  resets = 4'b0000;

    function automatic [63:0] step(input [63:0] value);
        step = {value[62:0], value[63] ^ value[62] ^ value[60] ^ value[59]};
    endfunction

    // Reference product, computed with 64-bit integers
    function automatic [35:0] reference(input [17:0] x, input sx, input [17:0] y, input sy);
        longint value_x;
        longint value_y;
        longint full;
        begin
            value_x = sx && x[17] ? longint'(x) - 64'sd262144 : longint'(x);
            value_y = sy && y[17] ? longint'(y) - 64'sd262144 : longint'(y);
            full = value_x * value_y;
            reference = full[35:0];
        end
    endfunction

    // The form that Yosys writes: operand and output registers on clock 0
    wire [35:0] netlist_p;
    wire        netlist_signed_p;
    wire [17:0] unused_netlist [0:4];
    multiplier_pins #(
        .REG_INPUTA_CLK ("CLK0"),
        .REG_INPUTB_CLK ("CLK0"),
        .REG_OUTPUT_CLK ("CLK0"),
        .GSR            ("DISABLED"),
        .RESETMODE      ("SYNC")
    ) netlist_form (
        .a (a), .b (b), .c (18'd0), .signed_a (signed_a), .signed_b (signed_b),
        .source_a (1'b0), .source_b (1'b0), .clocks ({3'd0, clocks[0]}), .enables (4'b0001),
        .resets (4'b0000), .shift_a_in (18'd0), .shift_b_in (18'd0),
        .shift_a_out (unused_netlist[0]), .shift_b_out (unused_netlist[1]), .a_out (unused_netlist[2]),
        .b_out (unused_netlist[3]), .c_out (unused_netlist[4]), .p (netlist_p), .signed_p (netlist_signed_p)
    );

    // No registers
    wire [35:0] direct_p;
    wire        direct_signed_p;
    wire [17:0] direct_a_out;
    wire [17:0] direct_b_out;
    wire [17:0] direct_c_out;
    wire [17:0] direct_shift_a_out;
    wire [17:0] direct_shift_b_out;
    multiplier_pins direct (
        .a (a), .b (b), .c (c), .signed_a (signed_a), .signed_b (signed_b),
        .source_a (source_a), .source_b (source_b), .clocks (clocks), .enables (enables),
        .resets (resets), .shift_a_in (shift_a_in), .shift_b_in (shift_b_in),
        .shift_a_out (direct_shift_a_out), .shift_b_out (direct_shift_b_out), .a_out (direct_a_out),
        .b_out (direct_b_out), .c_out (direct_c_out), .p (direct_p), .signed_p (direct_signed_p)
    );

    // Every register, on clock 1 with enable 2 and reset 3, reset asynchronously
    wire [35:0] full_p;
    wire        full_signed_p;
    wire [17:0] full_a_out;
    wire [17:0] full_b_out;
    wire [17:0] full_c_out;
    wire [17:0] full_shift_a_out;
    wire [17:0] full_shift_b_out;
    multiplier_pins #(
        .REG_INPUTA_CLK ("CLK1"), .REG_INPUTA_CE ("CE2"), .REG_INPUTA_RST ("RST3"),
        .REG_INPUTB_CLK ("CLK1"), .REG_INPUTB_CE ("CE2"), .REG_INPUTB_RST ("RST3"),
        .REG_INPUTC_CLK ("CLK1"), .REG_INPUTC_CE ("CE2"), .REG_INPUTC_RST ("RST3"),
        .REG_PIPELINE_CLK ("CLK1"), .REG_PIPELINE_CE ("CE2"), .REG_PIPELINE_RST ("RST3"),
        .REG_OUTPUT_CLK ("CLK1"), .REG_OUTPUT_CE ("CE2"), .REG_OUTPUT_RST ("RST3"),
        .RESETMODE ("ASYNC")
    ) full (
        .a (a), .b (b), .c (c), .signed_a (signed_a), .signed_b (signed_b),
        .source_a (source_a), .source_b (source_b), .clocks (clocks), .enables (enables),
        .resets (resets), .shift_a_in (shift_a_in), .shift_b_in (shift_b_in),
        .shift_a_out (full_shift_a_out), .shift_b_out (full_shift_b_out), .a_out (full_a_out),
        .b_out (full_b_out), .c_out (full_c_out), .p (full_p), .signed_p (full_signed_p)
    );

    // Pins left open read as low
    wire open_p0;
    wire open_p1;
    MULT18X18D open_pins (.A0 (1'b1), .B0 (1'b1), .P0 (open_p0), .P1 (open_p1));

    // Keep the last operands of clock 0 and clock 1
    reg [35:0] expected_netlist [0:1];
    reg        expected_netlist_signed [0:1];
    integer    cycle;
    integer    netlist_checks;

    // Draw new operands, with the extremes in every eighth cycle
    task automatic draw(input integer index);
        begin
            lfsr = step(step(step(lfsr)));
            a = lfsr[17:0];
            b = lfsr[35:18];
            c = lfsr[53:36];
            signed_a = lfsr[54];
            signed_b = lfsr[55];
            shift_a_in = lfsr[63:46];
            shift_b_in = lfsr[45:28];
            case (index % 8)
                0: begin a = 18'h20000; b = 18'h20000; end
                1: begin a = 18'h3FFFF; b = 18'h3FFFF; end
                2: begin a = 18'h20000; b = 18'h3FFFF; end
                3: begin a = 18'h1FFFF; b = 18'h20000; end
                4: begin a = 18'd0; end
                default: ;
            endcase
        end
    endtask

    initial begin
        netlist_checks = 0;
        progress("open pins");
        #1;
        expect_true(open_p0 === 1'b1 && open_p1 === 1'b0, "open pins: A0 and B0 high give P0 high and P1 low");

        // Check the netlist form against the reference, two edges after each draw
        progress("operand and output registers on clock 0");
        for (cycle = 0; cycle < 400; cycle = cycle + 1) begin
            @(negedge clocks[0]);
            draw(cycle);
            expected_netlist[cycle % 2] = reference(a, signed_a, b, signed_b);
            expected_netlist_signed[cycle % 2] = signed_a | signed_b;
            #1;
            expect_true(direct_p === reference(a, signed_a, b, signed_b),
                        $sformatf("direct product of %h (%0d) and %h (%0d)", a, signed_a, b, signed_b));
            expect_true(direct_a_out === a && direct_b_out === b && direct_c_out === c &&
                        direct_shift_a_out === a && direct_shift_b_out === b,
                        "direct operand outputs follow the inputs");
            @(posedge clocks[0]);
            #1;
            if (cycle > 0) begin
                expect_true(netlist_p === expected_netlist[(cycle + 1) % 2]
                            && netlist_signed_p === expected_netlist_signed[(cycle + 1) % 2],
                            $sformatf("netlist form, cycle %0d: %h", cycle, netlist_p));
                netlist_checks = netlist_checks + 1;
            end
        end
        progress($sformatf("%0d netlist form products checked", netlist_checks));

        // Take the operands from the shift inputs
        progress("shift inputs");
        source_a = 1'b1;
        source_b = 1'b1;
        #1;
        expect_true(direct_p === reference(shift_a_in, signed_a, shift_b_in, signed_b)
                    && direct_a_out === shift_a_in && direct_b_out === shift_b_in,
                    "SOURCEA and SOURCEB take the shift inputs");
        source_a = 1'b0;
        source_b = 1'b0;

        // Run every register on clock 1, enable 2 and reset 3
        progress("all registers on clock 1, enable 2, reset 3");
        enables = 4'b0100;
        a = 18'h12345;
        b = 18'h2ABCD;
        c = 18'h0F0F0;
        signed_a = 1'b1;
        signed_b = 1'b0;
        #1;
        clocks[1] = 1'b1;
        #1;
        clocks[1] = 1'b0;
        expect_true(full_a_out === 18'h12345 && full_b_out === 18'h2ABCD && full_c_out === 18'h0F0F0
                    && full_shift_a_out === 18'h12345 && full_p === 36'd0,
                    "first edge loads the operand registers only");
        a = 18'd7;
        b = 18'd9;
        #1;
        clocks[1] = 1'b1;
        #1;
        clocks[1] = 1'b0;
        expect_true(full_p === 36'd0, "second edge fills the pipeline register only");
        #1;
        clocks[1] = 1'b1;
        #1;
        clocks[1] = 1'b0;
        expect_true(full_p === reference(18'h12345, 1'b1, 18'h2ABCD, 1'b0) && full_signed_p === 1'b1,
                    $sformatf("third edge presents the first product: %h", full_p));
        #1;
        clocks[1] = 1'b1;
        #1;
        clocks[1] = 1'b0;
        expect_true(full_p === 36'd63, "fourth edge presents the second product");

        // Hold while the enable is low, and ignore clock 0 and the other enables
        enables = 4'b1011;
        a = 18'd3;
        b = 18'd3;
        repeat (3) begin
            #1;
            clocks[1] = 1'b1;
            #1;
            clocks[1] = 1'b0;
        end
        expect_true(full_p === 36'd63 && full_a_out === 18'd7, "registers hold while CE2 is low");

        // Clear at once on an asynchronous reset
        progress("asynchronous reset");
        #1;
        resets = 4'b1000;
        #0.1;
        expect_true(full_p === 36'd0 && full_a_out === 18'd0 && full_c_out === 18'd0 && full_signed_p === 1'b0,
                    "RST3 clears every register without an edge");
        resets = 4'b0111;
        enables = 4'b0100;
        #1;
        clocks[1] = 1'b1;
        #1;
        clocks[1] = 1'b0;
        expect_true(full_a_out === 18'd3, "RST0 to RST2 do not reset registers set to RST3");
        resets = 4'b0000;

        finish_test("tb_mult18x18d");
    end

    initial begin
        #100000;
        $display("RESULT FAIL tb_mult18x18d (time-out)");
        $finish;
    end
endmodule

// Multiplier with its pins gathered into buses
module multiplier_pins #(
    parameter REG_INPUTA_CLK = "NONE",
    parameter REG_INPUTA_CE = "CE0",
    parameter REG_INPUTA_RST = "RST0",
    parameter REG_INPUTB_CLK = "NONE",
    parameter REG_INPUTB_CE = "CE0",
    parameter REG_INPUTB_RST = "RST0",
    parameter REG_INPUTC_CLK = "NONE",
    parameter REG_INPUTC_CE = "CE0",
    parameter REG_INPUTC_RST = "RST0",
    parameter REG_PIPELINE_CLK = "NONE",
    parameter REG_PIPELINE_CE = "CE0",
    parameter REG_PIPELINE_RST = "RST0",
    parameter REG_OUTPUT_CLK = "NONE",
    parameter REG_OUTPUT_CE = "CE0",
    parameter REG_OUTPUT_RST = "RST0",
    parameter GSR = "ENABLED",
    parameter SOURCEB_MODE = "B_SHIFT",
    parameter RESETMODE = "SYNC"
) (
    input  wire [17:0] a,
    input  wire [17:0] b,
    input  wire [17:0] c,
    input  wire        signed_a,
    input  wire        signed_b,
    input  wire        source_a,
    input  wire        source_b,
    input  wire [3:0]  clocks,
    input  wire [3:0]  enables,
    input  wire [3:0]  resets,
    input  wire [17:0] shift_a_in,
    input  wire [17:0] shift_b_in,
    output wire [17:0] shift_a_out,
    output wire [17:0] shift_b_out,
    output wire [17:0] a_out,
    output wire [17:0] b_out,
    output wire [17:0] c_out,
    output wire [35:0] p,
    output wire        signed_p
);
    MULT18X18D #(
        .REG_INPUTA_CLK(REG_INPUTA_CLK),
        .REG_INPUTA_CE(REG_INPUTA_CE),
        .REG_INPUTA_RST(REG_INPUTA_RST),
        .REG_INPUTB_CLK(REG_INPUTB_CLK),
        .REG_INPUTB_CE(REG_INPUTB_CE),
        .REG_INPUTB_RST(REG_INPUTB_RST),
        .REG_INPUTC_CLK(REG_INPUTC_CLK),
        .REG_INPUTC_CE(REG_INPUTC_CE),
        .REG_INPUTC_RST(REG_INPUTC_RST),
        .REG_PIPELINE_CLK(REG_PIPELINE_CLK),
        .REG_PIPELINE_CE(REG_PIPELINE_CE),
        .REG_PIPELINE_RST(REG_PIPELINE_RST),
        .REG_OUTPUT_CLK(REG_OUTPUT_CLK),
        .REG_OUTPUT_CE(REG_OUTPUT_CE),
        .REG_OUTPUT_RST(REG_OUTPUT_RST),
        .GSR(GSR),
        .SOURCEB_MODE(SOURCEB_MODE),
        .RESETMODE(RESETMODE)
    ) multiplier (
        .A17(a[17]), .A16(a[16]), .A15(a[15]), .A14(a[14]), .A13(a[13]), .A12(a[12]),
        .A11(a[11]), .A10(a[10]), .A9(a[9]), .A8(a[8]), .A7(a[7]), .A6(a[6]),
        .A5(a[5]), .A4(a[4]), .A3(a[3]), .A2(a[2]), .A1(a[1]), .A0(a[0]),
        .B17(b[17]), .B16(b[16]), .B15(b[15]), .B14(b[14]), .B13(b[13]), .B12(b[12]),
        .B11(b[11]), .B10(b[10]), .B9(b[9]), .B8(b[8]), .B7(b[7]), .B6(b[6]),
        .B5(b[5]), .B4(b[4]), .B3(b[3]), .B2(b[2]), .B1(b[1]), .B0(b[0]),
        .C17(c[17]), .C16(c[16]), .C15(c[15]), .C14(c[14]), .C13(c[13]), .C12(c[12]),
        .C11(c[11]), .C10(c[10]), .C9(c[9]), .C8(c[8]), .C7(c[7]), .C6(c[6]),
        .C5(c[5]), .C4(c[4]), .C3(c[3]), .C2(c[2]), .C1(c[1]), .C0(c[0]),
        .SIGNEDA(signed_a), .SIGNEDB(signed_b), .SOURCEA(source_a), .SOURCEB(source_b),
        .CLK3(clocks[3]), .CLK2(clocks[2]), .CLK1(clocks[1]), .CLK0(clocks[0]),
        .CE3(enables[3]), .CE2(enables[2]), .CE1(enables[1]), .CE0(enables[0]),
        .RST3(resets[3]), .RST2(resets[2]), .RST1(resets[1]), .RST0(resets[0]),
        .SRIA17(shift_a_in[17]), .SRIA16(shift_a_in[16]), .SRIA15(shift_a_in[15]), .SRIA14(shift_a_in[14]), .SRIA13(shift_a_in[13]), .SRIA12(shift_a_in[12]),
        .SRIA11(shift_a_in[11]), .SRIA10(shift_a_in[10]), .SRIA9(shift_a_in[9]), .SRIA8(shift_a_in[8]), .SRIA7(shift_a_in[7]), .SRIA6(shift_a_in[6]),
        .SRIA5(shift_a_in[5]), .SRIA4(shift_a_in[4]), .SRIA3(shift_a_in[3]), .SRIA2(shift_a_in[2]), .SRIA1(shift_a_in[1]), .SRIA0(shift_a_in[0]),
        .SRIB17(shift_b_in[17]), .SRIB16(shift_b_in[16]), .SRIB15(shift_b_in[15]), .SRIB14(shift_b_in[14]), .SRIB13(shift_b_in[13]), .SRIB12(shift_b_in[12]),
        .SRIB11(shift_b_in[11]), .SRIB10(shift_b_in[10]), .SRIB9(shift_b_in[9]), .SRIB8(shift_b_in[8]), .SRIB7(shift_b_in[7]), .SRIB6(shift_b_in[6]),
        .SRIB5(shift_b_in[5]), .SRIB4(shift_b_in[4]), .SRIB3(shift_b_in[3]), .SRIB2(shift_b_in[2]), .SRIB1(shift_b_in[1]), .SRIB0(shift_b_in[0]),
        .SROA17(shift_a_out[17]), .SROA16(shift_a_out[16]), .SROA15(shift_a_out[15]), .SROA14(shift_a_out[14]), .SROA13(shift_a_out[13]), .SROA12(shift_a_out[12]),
        .SROA11(shift_a_out[11]), .SROA10(shift_a_out[10]), .SROA9(shift_a_out[9]), .SROA8(shift_a_out[8]), .SROA7(shift_a_out[7]), .SROA6(shift_a_out[6]),
        .SROA5(shift_a_out[5]), .SROA4(shift_a_out[4]), .SROA3(shift_a_out[3]), .SROA2(shift_a_out[2]), .SROA1(shift_a_out[1]), .SROA0(shift_a_out[0]),
        .SROB17(shift_b_out[17]), .SROB16(shift_b_out[16]), .SROB15(shift_b_out[15]), .SROB14(shift_b_out[14]), .SROB13(shift_b_out[13]), .SROB12(shift_b_out[12]),
        .SROB11(shift_b_out[11]), .SROB10(shift_b_out[10]), .SROB9(shift_b_out[9]), .SROB8(shift_b_out[8]), .SROB7(shift_b_out[7]), .SROB6(shift_b_out[6]),
        .SROB5(shift_b_out[5]), .SROB4(shift_b_out[4]), .SROB3(shift_b_out[3]), .SROB2(shift_b_out[2]), .SROB1(shift_b_out[1]), .SROB0(shift_b_out[0]),
        .ROA17(a_out[17]), .ROA16(a_out[16]), .ROA15(a_out[15]), .ROA14(a_out[14]), .ROA13(a_out[13]), .ROA12(a_out[12]),
        .ROA11(a_out[11]), .ROA10(a_out[10]), .ROA9(a_out[9]), .ROA8(a_out[8]), .ROA7(a_out[7]), .ROA6(a_out[6]),
        .ROA5(a_out[5]), .ROA4(a_out[4]), .ROA3(a_out[3]), .ROA2(a_out[2]), .ROA1(a_out[1]), .ROA0(a_out[0]),
        .ROB17(b_out[17]), .ROB16(b_out[16]), .ROB15(b_out[15]), .ROB14(b_out[14]), .ROB13(b_out[13]), .ROB12(b_out[12]),
        .ROB11(b_out[11]), .ROB10(b_out[10]), .ROB9(b_out[9]), .ROB8(b_out[8]), .ROB7(b_out[7]), .ROB6(b_out[6]),
        .ROB5(b_out[5]), .ROB4(b_out[4]), .ROB3(b_out[3]), .ROB2(b_out[2]), .ROB1(b_out[1]), .ROB0(b_out[0]),
        .ROC17(c_out[17]), .ROC16(c_out[16]), .ROC15(c_out[15]), .ROC14(c_out[14]), .ROC13(c_out[13]), .ROC12(c_out[12]),
        .ROC11(c_out[11]), .ROC10(c_out[10]), .ROC9(c_out[9]), .ROC8(c_out[8]), .ROC7(c_out[7]), .ROC6(c_out[6]),
        .ROC5(c_out[5]), .ROC4(c_out[4]), .ROC3(c_out[3]), .ROC2(c_out[2]), .ROC1(c_out[1]), .ROC0(c_out[0]),
        .P35(p[35]), .P34(p[34]), .P33(p[33]), .P32(p[32]), .P31(p[31]), .P30(p[30]),
        .P29(p[29]), .P28(p[28]), .P27(p[27]), .P26(p[26]), .P25(p[25]), .P24(p[24]),
        .P23(p[23]), .P22(p[22]), .P21(p[21]), .P20(p[20]), .P19(p[19]), .P18(p[18]),
        .P17(p[17]), .P16(p[16]), .P15(p[15]), .P14(p[14]), .P13(p[13]), .P12(p[12]),
        .P11(p[11]), .P10(p[10]), .P9(p[9]), .P8(p[8]), .P7(p[7]), .P6(p[6]),
        .P5(p[5]), .P4(p[4]), .P3(p[3]), .P2(p[2]), .P1(p[1]), .P0(p[0]),
        .SIGNEDP(signed_p)
    );
endmodule
