// ECP5 18x18 multiplier simulation model
`timescale 1ns / 1ps
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off MULTIDRIVEN */
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off WIDTHTRUNC */
/* verilator lint_off PROCASSINIT */

module MULT18X18D (
    A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6,
    A5, A4, A3, A2, A1, A0, B17, B16, B15, B14, B13, B12,
    B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0,
    C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6,
    C5, C4, C3, C2, C1, C0, SIGNEDA, SIGNEDB, SOURCEA, SOURCEB, CLK3, CLK2,
    CLK1, CLK0, CE3, CE2, CE1, CE0, RST3, RST2, RST1, RST0, SRIA17, SRIA16,
    SRIA15, SRIA14, SRIA13, SRIA12, SRIA11, SRIA10, SRIA9, SRIA8, SRIA7, SRIA6, SRIA5, SRIA4,
    SRIA3, SRIA2, SRIA1, SRIA0, SRIB17, SRIB16, SRIB15, SRIB14, SRIB13, SRIB12, SRIB11, SRIB10,
    SRIB9, SRIB8, SRIB7, SRIB6, SRIB5, SRIB4, SRIB3, SRIB2, SRIB1, SRIB0, SROA17, SROA16,
    SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9, SROA8, SROA7, SROA6, SROA5, SROA4,
    SROA3, SROA2, SROA1, SROA0, SROB17, SROB16, SROB15, SROB14, SROB13, SROB12, SROB11, SROB10,
    SROB9, SROB8, SROB7, SROB6, SROB5, SROB4, SROB3, SROB2, SROB1, SROB0, ROA17, ROA16,
    ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9, ROA8, ROA7, ROA6, ROA5, ROA4,
    ROA3, ROA2, ROA1, ROA0, ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10,
    ROB9, ROB8, ROB7, ROB6, ROB5, ROB4, ROB3, ROB2, ROB1, ROB0, ROC17, ROC16,
    ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9, ROC8, ROC7, ROC6, ROC5, ROC4,
    ROC3, ROC2, ROC1, ROC0, P35, P34, P33, P32, P31, P30, P29, P28,
    P27, P26, P25, P24, P23, P22, P21, P20, P19, P18, P17, P16,
    P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4,
    P3, P2, P1, P0, SIGNEDP
);
    parameter REG_INPUTA_CLK = "NONE";
    parameter REG_INPUTA_CE = "CE0";
    parameter REG_INPUTA_RST = "RST0";
    parameter REG_INPUTB_CLK = "NONE";
    parameter REG_INPUTB_CE = "CE0";
    parameter REG_INPUTB_RST = "RST0";
    parameter REG_INPUTC_CLK = "NONE";
    parameter REG_INPUTC_CE = "CE0";
    parameter REG_INPUTC_RST = "RST0";
    parameter REG_PIPELINE_CLK = "NONE";
    parameter REG_PIPELINE_CE = "CE0";
    parameter REG_PIPELINE_RST = "RST0";
    parameter REG_OUTPUT_CLK = "NONE";
    parameter REG_OUTPUT_CE = "CE0";
    parameter REG_OUTPUT_RST = "RST0";
    parameter CLK0_DIV = "ENABLED";
    parameter CLK1_DIV = "ENABLED";
    parameter CLK2_DIV = "ENABLED";
    parameter CLK3_DIV = "ENABLED";
    parameter HIGHSPEED_CLK = "NONE";
    parameter GSR = "ENABLED";
    parameter CAS_MATCH_REG = "FALSE";
    parameter SOURCEB_MODE = "B_SHIFT";
    parameter MULT_BYPASS = "DISABLED";
    parameter RESETMODE = "SYNC";

    input  A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6;
    input  A5, A4, A3, A2, A1, A0, B17, B16, B15, B14, B13, B12;
    input  B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0;
    input  C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6;
    input  C5, C4, C3, C2, C1, C0, SIGNEDA, SIGNEDB, SOURCEA, SOURCEB, CLK3, CLK2;
    input  CLK1, CLK0, CE3, CE2, CE1, CE0, RST3, RST2, RST1, RST0, SRIA17, SRIA16;
    input  SRIA15, SRIA14, SRIA13, SRIA12, SRIA11, SRIA10, SRIA9, SRIA8, SRIA7, SRIA6, SRIA5, SRIA4;
    input  SRIA3, SRIA2, SRIA1, SRIA0, SRIB17, SRIB16, SRIB15, SRIB14, SRIB13, SRIB12, SRIB11, SRIB10;
    input  SRIB9, SRIB8, SRIB7, SRIB6, SRIB5, SRIB4, SRIB3, SRIB2, SRIB1, SRIB0;
    output SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9, SROA8, SROA7, SROA6;
    output SROA5, SROA4, SROA3, SROA2, SROA1, SROA0, SROB17, SROB16, SROB15, SROB14, SROB13, SROB12;
    output SROB11, SROB10, SROB9, SROB8, SROB7, SROB6, SROB5, SROB4, SROB3, SROB2, SROB1, SROB0;
    output ROA17, ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9, ROA8, ROA7, ROA6;
    output ROA5, ROA4, ROA3, ROA2, ROA1, ROA0, ROB17, ROB16, ROB15, ROB14, ROB13, ROB12;
    output ROB11, ROB10, ROB9, ROB8, ROB7, ROB6, ROB5, ROB4, ROB3, ROB2, ROB1, ROB0;
    output ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9, ROC8, ROC7, ROC6;
    output ROC5, ROC4, ROC3, ROC2, ROC1, ROC0, P35, P34, P33, P32, P31, P30;
    output P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18;
    output P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6;
    output P5, P4, P3, P2, P1, P0, SIGNEDP;

    // Read an open or unknown input as low
    function [17:0] known;
        input [17:0] value;
        integer k;
        for (k = 0; k < 18; k = k + 1)
            known[k] = value[k] === 1'b1;
    endfunction

    function clock_valid;
        input [8*4-1:0] name;
        clock_valid = name == "NONE" || name == "CLK0" || name == "CLK1" || name == "CLK2" || name == "CLK3";
    endfunction

    function enable_valid;
        input [8*4-1:0] name;
        enable_valid = name == "CE0" || name == "CE1" || name == "CE2" || name == "CE3";
    endfunction

    function reset_valid;
        input [8*4-1:0] name;
        reset_valid = name == "RST0" || name == "RST1" || name == "RST2" || name == "RST3";
    endfunction

    // Check the settings
    // Only the register, sign and shift-input settings are modelled. Every other
    // setting is reported, so a netlist that needs it cannot pass unnoticed.
    initial begin
        if (!clock_valid(REG_INPUTA_CLK) || !clock_valid(REG_INPUTB_CLK) || !clock_valid(REG_INPUTC_CLK) ||
            !clock_valid(REG_PIPELINE_CLK) || !clock_valid(REG_OUTPUT_CLK))
            $display("%m: ERROR: a register clock is not NONE or CLK0 to CLK3");
        if (!enable_valid(REG_INPUTA_CE) || !enable_valid(REG_INPUTB_CE) || !enable_valid(REG_INPUTC_CE) ||
            !enable_valid(REG_PIPELINE_CE) || !enable_valid(REG_OUTPUT_CE))
            $display("%m: ERROR: a register enable is not CE0 to CE3");
        if (!reset_valid(REG_INPUTA_RST) || !reset_valid(REG_INPUTB_RST) || !reset_valid(REG_INPUTC_RST) ||
            !reset_valid(REG_PIPELINE_RST) || !reset_valid(REG_OUTPUT_RST))
            $display("%m: ERROR: a register reset is not RST0 to RST3");
        if (HIGHSPEED_CLK != "NONE")
            $display("%m: ERROR: HIGHSPEED_CLK \"%0s\" is not supported, only \"NONE\"", HIGHSPEED_CLK);
        if (MULT_BYPASS != "DISABLED")
            $display("%m: ERROR: MULT_BYPASS \"%0s\" is not supported, only \"DISABLED\"", MULT_BYPASS);
        if (SOURCEB_MODE != "B_SHIFT")
            $display("%m: ERROR: SOURCEB_MODE \"%0s\" is not supported, only \"B_SHIFT\"", SOURCEB_MODE);
        if (CAS_MATCH_REG != "FALSE")
            $display("%m: ERROR: CAS_MATCH_REG \"%0s\" is not supported, only \"FALSE\"", CAS_MATCH_REG);
        if (CLK0_DIV != "ENABLED" || CLK1_DIV != "ENABLED" || CLK2_DIV != "ENABLED" || CLK3_DIV != "ENABLED")
            $display("%m: ERROR: a CLKn_DIV other than \"ENABLED\" is not supported");
        if (RESETMODE != "SYNC" && RESETMODE != "ASYNC")
            $display("%m: ERROR: RESETMODE \"%0s\" is neither \"SYNC\" nor \"ASYNC\"", RESETMODE);
    end

    // Gather the pins into buses
    wire [17:0] a_port = known({A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6,
                          A5, A4, A3, A2, A1, A0});
    wire [17:0] b_port = known({B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6,
                          B5, B4, B3, B2, B1, B0});
    wire [17:0] c_port = known({C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6,
                          C5, C4, C3, C2, C1, C0});
    wire [17:0] a_shift_in = known({SRIA17, SRIA16, SRIA15, SRIA14, SRIA13, SRIA12, SRIA11, SRIA10, SRIA9, SRIA8, SRIA7, SRIA6,
                              SRIA5, SRIA4, SRIA3, SRIA2, SRIA1, SRIA0});
    wire [17:0] b_shift_in = known({SRIB17, SRIB16, SRIB15, SRIB14, SRIB13, SRIB12, SRIB11, SRIB10, SRIB9, SRIB8, SRIB7, SRIB6,
                              SRIB5, SRIB4, SRIB3, SRIB2, SRIB1, SRIB0});
    wire [3:0]  clocks = {CLK3 === 1'b1, CLK2 === 1'b1, CLK1 === 1'b1, CLK0 === 1'b1};
    wire [3:0]  enables = {CE3 === 1'b1, CE2 === 1'b1, CE1 === 1'b1, CE0 === 1'b1};
    wire [3:0]  resets = {RST3 === 1'b1, RST2 === 1'b1, RST1 === 1'b1, RST0 === 1'b1};
    wire        asynchronous = RESETMODE == "ASYNC";

    // Pick a register's clock, enable and reset by name
    function integer select_index;
        input [8*4-1:0] name;
        select_index = name[7:0] >= "0" && name[7:0] <= "3" ? name[7:0] - "0" : 0;
    endfunction

    localparam integer A_CLOCK = select_index(REG_INPUTA_CLK);
    localparam integer B_CLOCK = select_index(REG_INPUTB_CLK);
    localparam integer C_CLOCK = select_index(REG_INPUTC_CLK);
    localparam integer PIPELINE_CLOCK = select_index(REG_PIPELINE_CLK);
    localparam integer OUTPUT_CLOCK = select_index(REG_OUTPUT_CLK);

    wire a_clock = REG_INPUTA_CLK == "NONE" ? 1'b0 : clocks[A_CLOCK];
    wire b_clock = REG_INPUTB_CLK == "NONE" ? 1'b0 : clocks[B_CLOCK];
    wire c_clock = REG_INPUTC_CLK == "NONE" ? 1'b0 : clocks[C_CLOCK];
    wire pipeline_clock = REG_PIPELINE_CLK == "NONE" ? 1'b0 : clocks[PIPELINE_CLOCK];
    wire output_clock = REG_OUTPUT_CLK == "NONE" ? 1'b0 : clocks[OUTPUT_CLOCK];

    wire a_enable = enables[select_index(REG_INPUTA_CE)];
    wire b_enable = enables[select_index(REG_INPUTB_CE)];
    wire c_enable = enables[select_index(REG_INPUTC_CE)];
    wire pipeline_enable = enables[select_index(REG_PIPELINE_CE)];
    wire output_enable = enables[select_index(REG_OUTPUT_CE)];

    wire a_reset = resets[select_index(REG_INPUTA_RST)];
    wire b_reset = resets[select_index(REG_INPUTB_RST)];
    wire c_reset = resets[select_index(REG_INPUTC_RST)];
    wire pipeline_reset = resets[select_index(REG_PIPELINE_RST)];
    wire output_reset = resets[select_index(REG_OUTPUT_RST)];

    wire a_clear = asynchronous && a_reset;
    wire b_clear = asynchronous && b_reset;
    wire c_clear = asynchronous && c_reset;
    wire pipeline_clear = asynchronous && pipeline_reset;
    wire output_clear = asynchronous && output_reset;

    // Register the operands with their sign controls
    // SOURCEA and SOURCEB take an operand from the shift inputs of the block before.
    wire [17:0] a_next = SOURCEA === 1'b1 ? a_shift_in : a_port;
    wire [17:0] b_next = SOURCEB === 1'b1 ? b_shift_in : b_port;
    reg  [17:0] a_held = 18'd0;
    reg  [17:0] b_held = 18'd0;
    reg  [17:0] c_held = 18'd0;
    reg         a_signed_held = 1'b0;
    reg         b_signed_held = 1'b0;

    always @(posedge a_clock or posedge a_clear)
        if (a_reset) begin
            a_held        <= 18'd0;
            a_signed_held <= 1'b0;
        end else if (a_enable) begin
            a_held        <= a_next;
            a_signed_held <= SIGNEDA === 1'b1;
        end

    always @(posedge b_clock or posedge b_clear)
        if (b_reset) begin
            b_held        <= 18'd0;
            b_signed_held <= 1'b0;
        end else if (b_enable) begin
            b_held        <= b_next;
            b_signed_held <= SIGNEDB === 1'b1;
        end

    always @(posedge c_clock or posedge c_clear)
        if (c_reset)
            c_held <= 18'd0;
        else if (c_enable)
            c_held <= c_port;

    wire [17:0] a_used = REG_INPUTA_CLK == "NONE" ? a_next : a_held;
    wire [17:0] b_used = REG_INPUTB_CLK == "NONE" ? b_next : b_held;
    wire [17:0] c_used = REG_INPUTC_CLK == "NONE" ? c_port : c_held;
    wire        a_signed = REG_INPUTA_CLK == "NONE" ? SIGNEDA === 1'b1 : a_signed_held;
    wire        b_signed = REG_INPUTB_CLK == "NONE" ? SIGNEDB === 1'b1 : b_signed_held;

    // Multiply, extending each operand by its own sign control
    wire [35:0] a_wide = {{18{a_signed & a_used[17]}}, a_used};
    wire [35:0] b_wide = {{18{b_signed & b_used[17]}}, b_used};
    wire [35:0] product = a_wide * b_wide;
    wire        product_signed = a_signed | b_signed;

    // Register the product in the pipeline and output stages
    reg  [35:0] pipeline_held = 36'd0;
    reg         pipeline_signed_held = 1'b0;
    reg  [35:0] output_held = 36'd0;
    reg         output_signed_held = 1'b0;
    wire [35:0] pipeline_used = REG_PIPELINE_CLK == "NONE" ? product : pipeline_held;
    wire        pipeline_signed = REG_PIPELINE_CLK == "NONE" ? product_signed : pipeline_signed_held;

    always @(posedge pipeline_clock or posedge pipeline_clear)
        if (pipeline_reset) begin
            pipeline_held        <= 36'd0;
            pipeline_signed_held <= 1'b0;
        end else if (pipeline_enable) begin
            pipeline_held        <= product;
            pipeline_signed_held <= product_signed;
        end

    always @(posedge output_clock or posedge output_clear)
        if (output_reset) begin
            output_held        <= 36'd0;
            output_signed_held <= 1'b0;
        end else if (output_enable) begin
            output_held        <= pipeline_used;
            output_signed_held <= pipeline_signed;
        end

    wire [35:0] result = REG_OUTPUT_CLK == "NONE" ? pipeline_used : output_held;

    // Drive the pins
    assign {P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24,
            P23, P22, P21, P20, P19, P18, P17, P16, P15, P14, P13, P12,
            P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0} = result;
    assign SIGNEDP = REG_OUTPUT_CLK == "NONE" ? pipeline_signed : output_signed_held;
    assign {ROA17, ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9, ROA8, ROA7, ROA6,
            ROA5, ROA4, ROA3, ROA2, ROA1, ROA0} = a_used;
    assign {ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9, ROB8, ROB7, ROB6,
            ROB5, ROB4, ROB3, ROB2, ROB1, ROB0} = b_used;
    assign {ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9, ROC8, ROC7, ROC6,
            ROC5, ROC4, ROC3, ROC2, ROC1, ROC0} = c_used;
    assign {SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9, SROA8, SROA7, SROA6,
            SROA5, SROA4, SROA3, SROA2, SROA1, SROA0} = a_used;
    assign {SROB17, SROB16, SROB15, SROB14, SROB13, SROB12, SROB11, SROB10, SROB9, SROB8, SROB7, SROB6,
            SROB5, SROB4, SROB3, SROB2, SROB1, SROB0} = b_used;

endmodule
