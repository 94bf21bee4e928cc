// Link path out-of-context top
module links_ooc (
    input  wire          word_clock,
    input  wire          word_reset,
    input  wire          gearbox_reset,
    input  wire [223:0]  line_word,
    input  wire          restart,
    output wire [223:0]  delay_control,
    output wire [31:0]   slip,
    output reg  [1:0]    output_force,

    input  wire          clock,
    input  wire          reset,
    input  wire [1:0]    tick,
    input  wire [11:0]   crossing,
    input  wire          counter_valid,
    output wire          frame_valid,
    output wire [11:0]   frame_crossing,
    output wire [447:0]  frame,
    output wire [1:0]    frame_fault,
    output wire [63:0]   arrival_margin,
    output wire [15:0]   status
);

    // Stand in for the deserializer output registers
    reg [223:0] word;

    always @(posedge word_clock)
        word <= line_word;

    wire [223:0] pair_word;
    wire [31:0]  pair_index;
    wire [383:0] pair_crossing;
    wire [31:0]  pair_valid;
    wire [31:0]  pair_locking;
    wire [31:0]  pair_aligned;
    wire [31:0]  pair_early;
    wire [223:0] pair_tap;
    wire [127:0] pair_slips;
    wire [511:0] pair_errors;
    wire [31:0]  load_n, move, direction;

    // Receive both sides in the one word clock
    link_receiver left_receivers (
        .clock(word_clock), .reset(word_reset), .gearbox_reset(gearbox_reset), .word(word[111:0]), .restart(restart),
        .slip(slip[15:0]), .delay_load_n(load_n[15:0]), .delay_move(move[15:0]),
        .delay_direction(direction[15:0]), .data_word(pair_word[111:0]), .data_index(pair_index[15:0]),
        .data_crossing(pair_crossing[191:0]), .data_valid(pair_valid[15:0]), .data_locking(pair_locking[15:0]), .in_training(),
        .aligned(pair_aligned[15:0]), .tap(pair_tap[111:0]), .slips(pair_slips[63:0]),
        .errors(pair_errors[255:0]), .early_start(pair_early[15:0]));

    link_receiver right_receivers (
        .clock(word_clock), .reset(word_reset), .gearbox_reset(gearbox_reset), .word(word[223:112]), .restart(restart),
        .slip(slip[31:16]), .delay_load_n(load_n[31:16]), .delay_move(move[31:16]),
        .delay_direction(direction[31:16]), .data_word(pair_word[223:112]), .data_index(pair_index[31:16]),
        .data_crossing(pair_crossing[383:192]), .data_valid(pair_valid[31:16]), .data_locking(pair_locking[31:16]), .in_training(),
        .aligned(pair_aligned[31:16]), .tap(pair_tap[223:112]), .slips(pair_slips[127:64]),
        .errors(pair_errors[511:256]), .early_start(pair_early[31:16]));

    // Fold the status into the unused control bits
    genvar p;
    generate
        for (p = 0; p < 32; p = p + 1) begin : pair
            assign delay_control[7*p +: 3] = {direction[p], move[p], load_n[p]};
            assign delay_control[7*p+3 +: 4] = pair_tap[7*p +: 4] ^ pair_slips[4*p +: 4] ^ pair_errors[16*p +: 4] ^
                                              pair_errors[16*p+4 +: 4] ^ pair_errors[16*p+8 +: 4] ^
                                              pair_errors[16*p+12 +: 4] ^ {1'b0, pair_tap[7*p+4 +: 3]};
        end
    endgenerate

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

    // Check both sides and capture each force where the serializers would
    // Both forces reach the serializer inputs without a register, so these registers
    // time each side's fault path as one word clock. The route across the die from
    // the left side to the serializers is timed in the placed run.
    wire left_force, right_force;
    wire [15:0] left_failures, right_failures;

    wire left_verdict_write, left_verdict_pass;
    wire [11:0] left_verdict_crossing;

    side_check left_check (
        .clock(word_clock), .reset(word_reset), .pair_word(pair_word[111:0]), .pair_index(pair_index[15:0]),
        .pair_parity(parities(pair_crossing[191:0])), .pair_phase(phases(pair_crossing[191:0])), .lead_crossing(pair_crossing[11:0]),
        .pair_valid(pair_valid[15:0]), .pair_aligned(pair_aligned[15:0]), .fail_now(),
        .force_idle(left_force), .force_idle_held(), .frame_done(), .frame_fail(), .failures(left_failures),
        .verdict_write(left_verdict_write), .verdict_crossing(left_verdict_crossing),
        .verdict_pass(left_verdict_pass));

    wire right_verdict_write, right_verdict_pass;
    wire [11:0] right_verdict_crossing;

    side_check right_check (
        .clock(word_clock), .reset(word_reset), .pair_word(pair_word[223:112]), .pair_index(pair_index[31:16]),
        .pair_parity(parities(pair_crossing[383:192])), .pair_phase(phases(pair_crossing[383:192])), .lead_crossing(pair_crossing[203:192]),
        .pair_valid(pair_valid[31:16]), .pair_aligned(pair_aligned[31:16]), .fail_now(),
        .force_idle(right_force), .force_idle_held(), .frame_done(), .frame_fail(), .failures(right_failures),
        .verdict_write(right_verdict_write), .verdict_crossing(right_verdict_crossing),
        .verdict_pass(right_verdict_pass));

    always @(posedge word_clock)
        output_force <= {right_force, left_force};

    // Read both sides in the processing clock
    wire [15:0] check_left, check_right, window_left, window_right;

    link_frame_buffer buffer (
        .left_clock(word_clock), .left_reset(word_reset), .left_word(pair_word[111:0]),
        .left_index(pair_index[15:0]), .left_slot(slots(pair_crossing[191:0])), .left_valid(pair_valid[15:0]), .left_locking(pair_locking[15:0]),
        .left_aligned(pair_aligned[15:0]), .left_early(pair_early[15:0]),
        .left_verdict_write(left_verdict_write), .left_verdict_crossing(left_verdict_crossing),
        .left_verdict_pass(left_verdict_pass),
        .right_clock(word_clock), .right_reset(word_reset), .right_word(pair_word[223:112]),
        .right_index(pair_index[31:16]), .right_slot(slots(pair_crossing[383:192])),
        .right_valid(pair_valid[31:16]), .right_locking(pair_locking[31:16]), .right_aligned(pair_aligned[31:16]), .right_early(pair_early[31:16]),
        .right_verdict_write(right_verdict_write), .right_verdict_crossing(right_verdict_crossing),
        .right_verdict_pass(right_verdict_pass),
        .clock(clock), .reset(reset), .tick(tick), .crossing(crossing), .counter_valid(counter_valid),
        .frame_valid(frame_valid), .frame_crossing(frame_crossing),
        .frame_left(frame[223:0]), .frame_right(frame[447:224]),
        .frame_fault_left(frame_fault[0]), .frame_fault_right(frame_fault[1]),
        .arrival_margin(arrival_margin), .check_failures_left(check_left),
        .check_failures_right(check_right), .window_failures_left(window_left),
        .window_failures_right(window_right));

    assign status = left_failures ^ right_failures ^ check_left ^ check_right ^ window_left ^ window_right;

endmodule
