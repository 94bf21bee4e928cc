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

    reg  [127:0] first_term;
    wire [127:0] pair_term;
    reg  [15:0]  live_even;
    reg  [15:0]  live_odd;
    reg  [15:0]  live_phase;

    // Take each pair's word 0 term ahead and add its word 1 term as it arrives
    // Pair 0 also carries the initial value and the crossing number, so that the
    // sum over the side is the full syndrome.
    genvar p;
    generate
        for (p = 0; p < 16; p = p + 1) begin : pair
            localparam [111:0] COLUMNS = pair_columns(p);

            always @(posedge clock)
                if (pair_valid[p] && !pair_index[p])
                    first_term[8*p +: 8] <= word_term(pair_word[7*p +: 7], COLUMNS[55:0]) ^
                        (p == 0 ? crossing_term(lead_crossing, CROSSING_COLUMNS, INITIAL_TERM)
                                : 8'd0);

            assign pair_term[8*p +: 8] = first_term[8*p +: 8] ^ word_term(pair_word[7*p +: 7], COLUMNS[111:56]);

            // Mark the word 1 that follows each valid word 0 a clock ahead
            // The lock, the window flag and the parity change only with word 1, so
            // the word 0 state tells which slot the next word joins, and the masks
            // leave the fault path as flip-flops.
            always @(posedge clock) begin
                live_even[p]  <= !reset && pair_valid[p] && !pair_index[p] && !pair_parity[p];
                live_odd[p]   <= !reset && pair_valid[p] && !pair_index[p] && pair_parity[p];
                live_phase[p] <= pair_phase[p];
            end
        end
    endgenerate

    // Sum the arriving terms into the slot of their crossing's parity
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

    reg [7:0]  syndrome_even;
    reg [7:0]  syndrome_odd;
    reg [15:0] seen_even;
    reg [15:0] seen_odd;
    reg [2:0]  age_even;
    reg [2:0]  age_odd;
    reg        phase_even;
    reg        phase_odd;
    reg        all_aligned;
    reg        failed_even;
    reg        failed_odd;
    reg [6:0]  hold;

    wire [7:0]  sum_even = syndrome_even ^ live_sum(pair_term, live_even);
    wire [7:0]  sum_odd  = syndrome_odd ^ live_sum(pair_term, live_odd);
    // Break a slot that a term of the next crossing of its parity joins
    // Bit 1 of the crossing tells crossing c from c + 2. Without it, a side whose
    // late pairs rejoin before its early ones would pair each late term with the
    // early terms of two crossings later and fail every frame of that parity.
    wire        foreign_even = seen_even != 16'd0 && |(live_even & (live_phase ^ {16{phase_even}}));
    wire        foreign_odd  = seen_odd != 16'd0 && |(live_odd & (live_phase ^ {16{phase_odd}}));
    wire        broken_even = |(seen_even & live_even) || (seen_even != 16'd0 && age_even == SKEW_LIMIT) ||
                              foreign_even;
    wire        broken_odd  = |(seen_odd & live_odd) || (seen_odd != 16'd0 && age_odd == SKEW_LIMIT) ||
                              foreign_odd;
    wire        complete_even = &(seen_even | live_even) && !broken_even;
    wire        complete_odd  = &(seen_odd | live_odd) && !broken_odd;
    wire        fail_even = (complete_even && sum_even != 8'd0) || broken_even;
    wire        fail_odd  = (complete_odd && sum_odd != 8'd0) || broken_odd;

    assign fail_now = fail_even || fail_odd;

    // Saturate the failure count on the carry of its adder
    wire [16:0] failures_next = {1'b0, failures} + {16'd0, failed_even} + {16'd0, failed_odd};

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
    // off the fault path. A broken slot writes nothing, so its crossing reads as a
    // window fault. Two slots that close together give the even one.
    always @(posedge clock) begin
        verdict_write    <= !reset && (complete_even || complete_odd);
        verdict_crossing <= complete_even ? (live_even[0] ? lead_crossing : crossing_even)
                                          : (live_odd[0] ? lead_crossing : crossing_odd);
        verdict_pass     <= complete_even ? sum_even == 8'd0 : sum_odd == 8'd0;
    end
    assign force_idle = fail_now || hold != 7'd0 || !all_aligned;

    always @(posedge clock) begin
        if (reset) begin
            syndrome_even   <= 8'd0;
            syndrome_odd    <= 8'd0;
            seen_even       <= 16'd0;
            seen_odd        <= 16'd0;
            age_even        <= 3'd0;
            age_odd         <= 3'd0;
            all_aligned     <= 1'b0;
            hold            <= 7'd0;
            force_idle_held <= 1'b1;
            frame_done      <= 1'b0;
            frame_fail      <= 1'b0;
            failed_even     <= 1'b0;
            failed_odd      <= 1'b0;
            failures        <= 16'd0;
        end else begin
            all_aligned <= &pair_aligned;

            // Take each slot's phase from its first terms
            if (seen_even == 16'd0 || broken_even)
                phase_even <= |(live_even & live_phase);
            if (seen_odd == 16'd0 || broken_odd)
                phase_odd <= |(live_odd & live_phase);

            // Close a slot when every pair has delivered
            // A slot that went wrong starts again from the terms arriving now, which
            // belong to the next crossing of the same parity.
            if (complete_even) begin
                syndrome_even <= 8'd0;
                seen_even     <= 16'd0;
                age_even      <= 3'd0;
            end else if (broken_even) begin
                syndrome_even <= sum_even ^ syndrome_even;
                seen_even     <= live_even;
                age_even      <= live_even != 16'd0 ? 3'd1 : 3'd0;
            end else begin
                syndrome_even <= sum_even;
                seen_even     <= seen_even | live_even;
                age_even      <= (seen_even | live_even) != 16'd0 ? age_even + 3'd1 : 3'd0;
            end
            if (complete_odd) begin
                syndrome_odd <= 8'd0;
                seen_odd     <= 16'd0;
                age_odd      <= 3'd0;
            end else if (broken_odd) begin
                syndrome_odd <= sum_odd ^ syndrome_odd;
                seen_odd     <= live_odd;
                age_odd      <= live_odd != 16'd0 ? 3'd1 : 3'd0;
            end else begin
                syndrome_odd <= sum_odd;
                seen_odd     <= seen_odd | live_odd;
                age_odd      <= (seen_odd | live_odd) != 16'd0 ? age_odd + 3'd1 : 3'd0;
            end

            // Hold the force for the crossings that the pipeline has not yet flagged
            if (fail_now)
                hold <= HOLD_WORDS;
            else if (hold != 7'd0)
                hold <= hold - 7'd1;
            force_idle_held <= fail_now || hold > 7'd1 || !(&pair_aligned);

            // Count the failures a clock later, off the fault path
            frame_done <= complete_even || complete_odd || broken_even || broken_odd;
            frame_fail <= fail_now;
            failed_even <= fail_even;
            failed_odd  <= fail_odd;
            if (!failures_next[16])
                failures <= failures_next[15:0];
        end
    end

endmodule
