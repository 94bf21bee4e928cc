// Side frame check in the word clock
module side_check #(
    parameter SKEW_WORDS  = 4,
    parameter FORCE_HOLD  = 20
) (
    input  wire          clock,
    input  wire          reset,

    input  wire [111:0]  pair_word,
    input  wire [15:0]   pair_index,
    input  wire [15:0]   pair_parity,
    input  wire [15:0]   pair_phase,
    input  wire [11:0]   lead_crossing,
    input  wire [15:0]   pair_valid,
    input  wire [15:0]   pair_aligned,

    output wire          fail_now,
    output wire          force_idle,
    output reg           force_idle_held,
    output reg           frame_done,
    output reg           frame_fail,
    output reg  [15:0]   failures,

    output reg           verdict_write,
    output reg  [11:0]   verdict_crossing,
    output reg           verdict_pass
);

    `include "side_check_terms.vh"

    localparam [7:0] INITIAL_TERM = crc_initial_term(0);
    localparam [95:0] CROSSING_COLUMNS = crossing_columns(0);
    localparam [2:0] SKEW_LIMIT = SKEW_WORDS[2:0];
    localparam [6:0] HOLD_WORDS = 2 * FORCE_HOLD;

    // Form each pair's terms of the word it presents now
    // Pair 0 also carries the initial value and the crossing number with its word 0,
    // so that the sum over the side is the full syndrome.
    wire [127:0] first_now;
    wire [127:0] second_now;

    genvar p;
    generate
        for (p = 0; p < 16; p = p + 1) begin : pair
            localparam [111:0] COLUMNS = pair_columns(p);

            assign first_now[8*p +: 8] = word_term(pair_word[7*p +: 7], COLUMNS[55:0]) ^
                (p == 0 ? crossing_term(lead_crossing, CROSSING_COLUMNS, INITIAL_TERM) : 8'd0);
            assign second_now[8*p +: 8] = word_term(pair_word[7*p +: 7], COLUMNS[111:56]);
        end
    endgenerate

    // Sum the terms of the pairs in a mask
    function [7:0] live_sum;
        input [127:0] terms;
        input [15:0]  live;
        integer k;
        reg [7:0] sum;
        begin
            sum = 8'd0;
            for (k = 0; k < 16; k = k + 1)
                if (live[k])
                    sum = sum ^ terms[8*k +: 8];
            live_sum = sum;
        end
    endfunction

    // Tell whether a slot breaks in the clock that these values describe
    // A slot breaks when a pair adds twice, when it waits too long, or when a term
    // of the next crossing of its parity joins it. Bit 1 of the crossing tells
    // crossing c from c + 2. Without it, a side whose late pairs rejoin before its
    // early ones would pair each late term with the early terms of two crossings
    // later and fail every frame of that parity.
    function slot_broken;
        input [15:0] seen;
        input [15:0] live;
        input [2:0]  age;
        input        phase;
        input [15:0] live_phase;
        begin
            slot_broken = |(seen & live) || (seen != 16'd0 && age == SKEW_LIMIT) ||
                          (seen != 16'd0 && |(live & (live_phase ^ {16{phase}})));
        end
    endfunction

    // Mark the word 1 that follows each valid word 0 a clock ahead
    // The lock, the window flag and the parity change only with word 1, so the
    // word 0 state tells which slot the next word joins.
    wire [15:0] even_next = {16{!reset}} & pair_valid & ~pair_index & ~pair_parity;
    wire [15:0] odd_next  = {16{!reset}} & pair_valid & ~pair_index & pair_parity;

    reg [15:0] live_even;
    reg [15:0] live_odd;
    reg [15:0] live_phase;
    reg [7:0]  base_even;
    reg [7:0]  base_odd;

    // Add up the word 0 terms of those pairs ahead, off the fault path
    always @(posedge clock) begin
        live_even  <= even_next;
        live_odd   <= odd_next;
        live_phase <= pair_phase;
        base_even  <= live_sum(first_now, even_next);
        base_odd   <= live_sum(first_now, odd_next);
    end

    reg [7:0]  syndrome_even;
    reg [7:0]  syndrome_odd;
    reg [15:0] seen_even;
    reg [15:0] seen_odd;
    reg [2:0]  age_even;
    reg [2:0]  age_odd;
    reg        phase_even;
    reg        phase_odd;
    reg        broken_even;
    reg        broken_odd;
    reg        complete_even;
    reg        complete_odd;
    reg        standing;
    reg        failed_even;
    reg        failed_odd;
    reg [6:0]  hold;

    // Add the word 1 terms arriving now to each slot
    // Everything else that decides a failure is a register, so only the newest
    // words and one level of masks lie between the gearboxes and the force.
    wire [7:0] sum_even = syndrome_even ^ base_even ^ live_sum(second_now, live_even);
    wire [7:0] sum_odd  = syndrome_odd ^ base_odd ^ live_sum(second_now, live_odd);
    wire       fail_even = (complete_even && sum_even != 8'd0) || broken_even;
    wire       fail_odd  = (complete_odd && sum_odd != 8'd0) || broken_odd;

    assign fail_now   = fail_even || fail_odd;
    assign force_idle = fail_now || standing;

    // Step each slot
    // A complete slot starts empty. A slot that went wrong starts again from the
    // terms arriving now, which belong to the next crossing of its parity.
    wire [15:0] seen_even_next = reset || complete_even ? 16'd0 :
                                 broken_even ? live_even : seen_even | live_even;
    wire [15:0] seen_odd_next  = reset || complete_odd ? 16'd0 :
                                 broken_odd ? live_odd : seen_odd | live_odd;
    wire [2:0]  age_even_next  = reset || complete_even ? 3'd0 :
                                 broken_even ? {2'd0, live_even != 16'd0} :
                                 (seen_even | live_even) != 16'd0 ? age_even + 3'd1 : 3'd0;
    wire [2:0]  age_odd_next   = reset || complete_odd ? 3'd0 :
                                 broken_odd ? {2'd0, live_odd != 16'd0} :
                                 (seen_odd | live_odd) != 16'd0 ? age_odd + 3'd1 : 3'd0;
    wire        phase_even_next = !reset && (seen_even == 16'd0 || broken_even) ? |(live_even & live_phase)
                                                                                : phase_even;
    wire        phase_odd_next  = !reset && (seen_odd == 16'd0 || broken_odd) ? |(live_odd & live_phase)
                                                                              : phase_odd;

    wire        broken_even_next = slot_broken(seen_even_next, even_next, age_even_next, phase_even_next,
                                               pair_phase);
    wire        broken_odd_next  = slot_broken(seen_odd_next, odd_next, age_odd_next, phase_odd_next,
                                               pair_phase);

    // Hold the force for the crossings that the pipeline has not yet flagged
    wire [6:0]  hold_next = reset ? 7'd0 : fail_now ? HOLD_WORDS : hold != 7'd0 ? hold - 7'd1 : 7'd0;

    always @(posedge clock) begin
        seen_even     <= seen_even_next;
        seen_odd      <= seen_odd_next;
        age_even      <= age_even_next;
        age_odd       <= age_odd_next;
        phase_even    <= phase_even_next;
        phase_odd     <= phase_odd_next;
        broken_even   <= broken_even_next;
        broken_odd    <= broken_odd_next;
        complete_even <= &(seen_even_next | even_next) && !broken_even_next;
        complete_odd  <= &(seen_odd_next | odd_next) && !broken_odd_next;
        hold          <= hold_next;
        standing      <= reset || fail_now || hold > 7'd1 || !(&pair_aligned);
    end

    always @(posedge clock) begin
        if (reset || complete_even)
            syndrome_even <= 8'd0;
        else if (broken_even)
            syndrome_even <= sum_even ^ syndrome_even;
        else
            syndrome_even <= sum_even;
        if (reset || complete_odd)
            syndrome_odd <= 8'd0;
        else if (broken_odd)
            syndrome_odd <= sum_odd ^ syndrome_odd;
        else
            syndrome_odd <= sum_odd;
    end

    // Keep the crossing of each slot from pair 0, which carries it
    reg [11:0] crossing_even;
    reg [11:0] crossing_odd;

    always @(posedge clock) begin
        if (live_even[0])
            crossing_even <= lead_crossing;
        if (live_odd[0])
            crossing_odd <= lead_crossing;
    end

    // Hand each complete slot's result to the latency buffer with its crossing
    // The result leaves a register one word clock after the last pair's word 1,
    // so it reaches the buffer a word clock after that pair's own entry and stays
    // off the fault path. A broken slot writes nothing, so the buffer faults its
    // frame for the missing verdict. Two slots that close together give the even one.
    always @(posedge clock) begin
        verdict_write    <= !reset && (complete_even || complete_odd);
        verdict_crossing <= complete_even ? (live_even[0] ? lead_crossing : crossing_even)
                                          : (live_odd[0] ? lead_crossing : crossing_odd);
        verdict_pass     <= complete_even ? sum_even == 8'd0 : sum_odd == 8'd0;
    end

    // Count the failures a clock later, off the fault path
    wire [16:0] failures_next = {1'b0, failures} + {16'd0, failed_even} + {16'd0, failed_odd};

    always @(posedge clock) begin
        if (reset) begin
            force_idle_held <= 1'b1;
            frame_done      <= 1'b0;
            frame_fail      <= 1'b0;
            failed_even     <= 1'b0;
            failed_odd      <= 1'b0;
            failures        <= 16'd0;
        end else begin
            force_idle_held <= fail_now || hold > 7'd1 || !(&pair_aligned);
            frame_done      <= complete_even || complete_odd || broken_even || broken_odd;
            frame_fail      <= fail_now;
            failed_even     <= fail_even;
            failed_odd      <= fail_odd;
            if (!failures_next[16])
                failures <= failures_next[15:0];
        end
    end

endmodule
