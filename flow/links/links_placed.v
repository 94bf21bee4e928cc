// Link path with its own I/O cells
module links_placed (
    input  wire [31:0] link_in,
    input  wire        crossing_clk,
    input  wire        timing_in,
    output wire [3:0]  trig_out,
    input  wire        osc_125,
    input  wire        rgmii_rxc,
    output reg         phy_reset_n
);

    wire eclk, clk_word, clk_proc, clk_crossing_pll;
    wire gearbox_reset, rst_word, rst_proc, rst_crossing;

    // Generate the clocks and resets, one edge and word clock for both sides
    clock_generation #(
        .SHARED_EDGE_CLOCK (1)
    ) clocks (
        .crossing_clk(crossing_clk), .osc_125(osc_125), .clk_eth_rx(rgmii_rxc),
        .left_reset_request(1'b0), .right_reset_request(1'b0), .processing_reset_request(1'b0),
        .ethernet_reset_request(1'b0), .clk_crossing(),
        .eclk_left(eclk), .clk_word_left(clk_word), .eclk_right(),
        .clk_word_right(), .clk_proc(clk_proc), .clk_crossing_pll(clk_crossing_pll),
        .clk_eth(), .clk_eth_90(), .locked_left(), .locked_right(), .locked_proc(), .locked_eth(),
        .gearbox_reset_left(gearbox_reset), .gearbox_reset_right(),
        .rst_word_left(rst_word), .rst_word_right(), .rst_proc(rst_proc),
        .rst_crossing(rst_crossing), .rst_eth(), .rst_eth_rx());

    // Decode the timing pair
    wire        accept_sample, command_sample;
    wire [1:0]  tick;
    wire [11:0] crossing;
    wire        counter_valid, accept, resync;
    wire [11:0] accept_crossing;
    wire [15:0] rejected_words, reserved_commands;

    timing_input_cell timing_cell (
        .pad(timing_in), .clk_crossing_pll(clk_crossing_pll), .rst_crossing(rst_crossing),
        .accept_sample(accept_sample), .command_sample(command_sample));

    timing_receiver timing (
        .crossing_clock(clk_crossing_pll), .crossing_reset(rst_crossing),
        .accept_sample(accept_sample), .command_sample(command_sample),
        .clock(clk_proc), .reset(rst_proc), .link_offset(12'd5),
        .tick(tick), .crossing(crossing), .in_training(), .counter_valid(counter_valid),
        .accept(accept), .accept_crossing(accept_crossing), .counter_reset(), .event_counter_reset(),
        .resync(resync), .rejected_words(rejected_words), .reserved_commands(reserved_commands));

    wire restart;

    pulse_crossing resync_crossing (
        .source_clock(clk_proc), .source_reset(rst_proc), .source_pulse(resync),
        .target_clock(clk_word), .target_pulse(restart));

    // Receive every pair
    wire [223:0] line_word, pair_word;
    wire [31:0]  load_n, move, direction, slip;
    wire [31:0]  pair_index, pair_valid, pair_locking, pair_aligned, pair_early;
    wire [383:0] pair_crossing;
    wire [223:0] pair_tap;
    wire [127:0] pair_slips;
    wire [511:0] pair_errors;

    genvar p;
    generate
        for (p = 0; p < 32; p = p + 1) begin : link
            link_input_cell input_cell (
                .pad(link_in[p]), .eclk(eclk), .sclk(clk_word), .gearbox_reset(gearbox_reset),
                .delay_load_n(load_n[p]), .delay_move(move[p]), .delay_direction(direction[p]), .delay_limit(),
                .word_align(slip[p]), .word(line_word[7*p +: 7]));
        end
    endgenerate

    link_receiver left_receivers (
        .clock(clk_word), .reset(rst_word), .gearbox_reset(gearbox_reset), .word(line_word[111:0]), .restart(restart),
        .slip(slip[15:0]), .delay_load_n(load_n[15:0]), .delay_move(move[15:0]),
        .delay_direction(direction[15:0]), .data_word(pair_word[111:0]), .data_index(pair_index[15:0]),
        .data_crossing(pair_crossing[191:0]), .data_valid(pair_valid[15:0]), .data_locking(pair_locking[15:0]), .in_training(),
        .aligned(pair_aligned[15:0]), .tap(pair_tap[111:0]), .slips(pair_slips[63:0]),
        .errors(pair_errors[255:0]), .early_start(pair_early[15:0]));

    link_receiver right_receivers (
        .clock(clk_word), .reset(rst_word), .gearbox_reset(gearbox_reset), .word(line_word[223:112]), .restart(restart),
        .slip(slip[31:16]), .delay_load_n(load_n[31:16]), .delay_move(move[31:16]),
        .delay_direction(direction[31:16]), .data_word(pair_word[223:112]), .data_index(pair_index[31:16]),
        .data_crossing(pair_crossing[383:192]), .data_valid(pair_valid[31:16]), .data_locking(pair_locking[31:16]), .in_training(),
        .aligned(pair_aligned[31:16]), .tap(pair_tap[223:112]), .slips(pair_slips[127:64]),
        .errors(pair_errors[511:256]), .early_start(pair_early[31:16]));

    function [15:0] parities;
        input [191:0] numbers;
        integer k;
        begin
            for (k = 0; k < 16; k = k + 1)
                parities[k] = numbers[12 * k];
        end
    endfunction

    function [15:0] phases;
        input [191:0] numbers;
        integer k;
        begin
            for (k = 0; k < 16; k = k + 1)
                phases[k] = numbers[12 * k + 1];
        end
    endfunction

    function [95:0] slots;
        input [191:0] numbers;
        integer k;
        begin
            for (k = 0; k < 16; k = k + 1)
                slots[6*k +: 6] = numbers[12*k +: 6];
        end
    endfunction

    // Check each side and force the serializers as the framer should
    wire left_force, right_force;
    wire [15:0] left_failures, right_failures;

    wire left_verdict_write, left_verdict_pass;
    wire [11:0] left_verdict_crossing;

    side_check left_check (
        .clock(clk_word), .reset(rst_word), .pair_word(pair_word[111:0]),
        .pair_index(pair_index[15:0]), .pair_parity(parities(pair_crossing[191:0])), .pair_phase(phases(pair_crossing[191:0])),
        .lead_crossing(pair_crossing[11:0]), .pair_valid(pair_valid[15:0]),
        .pair_aligned(pair_aligned[15:0]), .fail_now(), .force_idle(left_force),
        .force_idle_held(), .frame_done(), .frame_fail(), .failures(left_failures),
        .verdict_write(left_verdict_write), .verdict_crossing(left_verdict_crossing),
        .verdict_pass(left_verdict_pass));

    wire right_verdict_write, right_verdict_pass;
    wire [11:0] right_verdict_crossing;

    side_check right_check (
        .clock(clk_word), .reset(rst_word), .pair_word(pair_word[223:112]),
        .pair_index(pair_index[31:16]), .pair_parity(parities(pair_crossing[383:192])), .pair_phase(phases(pair_crossing[383:192])),
        .lead_crossing(pair_crossing[203:192]), .pair_valid(pair_valid[31:16]),
        .pair_aligned(pair_aligned[31:16]), .fail_now(), .force_idle(right_force),
        .force_idle_held(), .frame_done(), .frame_fail(), .failures(right_failures),
        .verdict_write(right_verdict_write), .verdict_crossing(right_verdict_crossing),
        .verdict_pass(right_verdict_pass));

    wire        word_zero;
    wire [11:0] word_crossing;

    output_phase phase (
        .clock(clk_proc), .reset(rst_proc), .tick(tick), .crossing(crossing),
        .counter_valid(counter_valid), .word_clock(clk_word), .divider_reset(gearbox_reset),
        .word_zero(word_zero), .word_crossing(word_crossing), .word_crossing_valid());

    reg [6:0] output_word;

    always @(posedge clk_word)
        output_word <= word_zero ? word_crossing[6:0] : word_crossing[11:5];

    // Take the left force through a register of its own, the right one straight in
    // The left check sits at the far side of the die, and its force cannot cross it
    // within the word that the right side's unregistered force takes.
    reg left_force_word;

    always @(posedge clk_word)
        left_force_word <= left_force;

    genvar q;
    generate
        for (q = 0; q < 4; q = q + 1) begin : trigger
            output_cell serializer (
                .eclk(eclk), .sclk(clk_word), .gearbox_reset(gearbox_reset),
                .word(right_force || left_force_word ? 7'h7F : output_word ^ q[6:0]), .pad(trig_out[q]));
        end
    endgenerate

    // Read the buffers and fold the frames into one pin so nothing is removed
    wire         frame_valid;
    wire [11:0]  frame_crossing;
    wire [223:0] frame_left, frame_right;
    wire         frame_fault_left, frame_fault_right;
    wire [63:0]  arrival_margin;
    wire [15:0]  check_left, check_right, window_left, window_right;

    link_frame_buffer buffer (
        .left_clock(clk_word), .left_reset(rst_word), .left_word(pair_word[111:0]),
        .left_index(pair_index[15:0]), .left_slot(slots(pair_crossing[191:0])),
        .left_valid(pair_valid[15:0]), .left_locking(pair_locking[15:0]), .left_aligned(pair_aligned[15:0]), .left_early(pair_early[15:0]),
        .left_verdict_write(left_verdict_write), .left_verdict_crossing(left_verdict_crossing),
        .left_verdict_pass(left_verdict_pass),
        .right_clock(clk_word), .right_reset(rst_word), .right_word(pair_word[223:112]),
        .right_index(pair_index[31:16]), .right_slot(slots(pair_crossing[383:192])),
        .right_valid(pair_valid[31:16]), .right_locking(pair_locking[31:16]), .right_aligned(pair_aligned[31:16]), .right_early(pair_early[31:16]),
        .right_verdict_write(right_verdict_write), .right_verdict_crossing(right_verdict_crossing),
        .right_verdict_pass(right_verdict_pass),
        .clock(clk_proc), .reset(rst_proc), .tick(tick), .crossing(crossing), .counter_valid(counter_valid),
        .frame_valid(frame_valid), .frame_crossing(frame_crossing), .frame_left(frame_left),
        .frame_right(frame_right), .frame_fault_left(frame_fault_left), .frame_fault_right(frame_fault_right),
        .arrival_margin(arrival_margin), .check_failures_left(check_left), .check_failures_right(check_right),
        .window_failures_left(window_left), .window_failures_right(window_right));

    // Fold in two registered steps so the fold stays off the critical paths
    wire [639:0] everything = {frame_left, frame_right, frame_crossing, frame_fault_left, frame_fault_right,
                               arrival_margin, check_left, check_right, window_left, window_right,
                               accept, accept_crossing, rejected_words, reserved_commands, left_failures,
                               right_failures, 2'd0};
    reg  [39:0]  partial;
    integer k;

    always @(posedge clk_proc) begin
        for (k = 0; k < 40; k = k + 1)
            partial[k] <= ^everything[16*k +: 16];
        phy_reset_n <= ^partial;
    end

endmodule
