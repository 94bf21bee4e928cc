// Output word phase testbench
`timescale 1ns / 1ps

module tb_output_phase;

    localparam real ECLK_PERIOD = 3.564;
    localparam real CROSSING = 24.948;
    localparam real PROC_PERIOD = 8.316;
    localparam real MARGIN = 8.0;

    integer passed = 0;
    integer failed = 0;

    task check(input condition, input string name);
        begin
            if (condition === 1'b1) begin
                passed = passed + 1;
                $display("[%0.1f ns] pass: %0s", $realtime, name);
            end else begin
                failed = failed + 1;
                $display("[%0.1f ns] FAIL: %0s", $realtime, name);
            end
        end
    endtask

    // Clocks from the processing PLL and a link PLL with its own phase
    reg  crossing_clock = 1'b0;
    reg  proc_clock = 1'b0;
    reg  eclk_pll = 1'b0;
    real eclk_delay = 0.0;
    reg  eclk_shift = 1'b0;

    always #(CROSSING / 2.0) crossing_clock = !crossing_clock;
    always #(PROC_PERIOD / 2.0) proc_clock = !proc_clock;

    initial begin
        #0.7;
        forever begin
            #(ECLK_PERIOD / 2.0) eclk_pll = !eclk_pll;
            if (eclk_shift && !eclk_pll) begin
                #(eclk_delay);
                eclk_shift = 1'b0;
            end
        end
    end

    reg  hold = 1'b1;
    wire stop;
    wire gearbox_reset;
    wire ready;
    wire eclk;
    wire word_clock;

    edge_clock_sync sequencer (
        .clk(crossing_clock), .word_clock(word_clock), .locked(!hold), .stop(stop), .gearbox_reset(gearbox_reset), .ready(ready));

    ECLKSYNCB edge_sync (.ECLKI(eclk_pll), .STOP(stop), .ECLKO(eclk));

    CLKDIVF #(.DIV("3.5")) divider (.CLKI(eclk), .RST(gearbox_reset), .ALIGNWD(1'b0), .CDIVX(word_clock));

    // Processing counter from the timing receiver
    reg         rst_proc = 1'b1;
    wire [1:0]  tick;
    wire [11:0] crossing;
    wire        counter_valid;

    timing_receiver #(.ORBIT_LENGTH(3564), .TRAINING_LENGTH(64)) timing (
        .crossing_clock(crossing_clock), .crossing_reset(rst_proc), .accept_sample(1'b0),
        .command_sample(1'b0), .clock(proc_clock), .reset(rst_proc), .link_offset(12'd0),
        .tick(tick), .crossing(crossing), .in_training(), .counter_valid(counter_valid),
        .accept(), .accept_crossing(), .counter_reset(), .event_counter_reset(), .resync(),
        .rejected_words(), .reserved_commands());

    // Four launch and word choices side by side
    wire [3:0]  word_zero;
    wire [47:0] word_crossing;
    genvar choice;
    generate
        for (choice = 0; choice < 4; choice = choice + 1) begin : option
            output_phase #(.LAUNCH_TICK(1 + choice / 2), .FIRST_WORD(choice % 2)) phase (
                .clock(proc_clock), .reset(rst_proc), .tick(tick), .crossing(crossing),
                .counter_valid(1'b1), .word_clock(word_clock), .divider_reset(gearbox_reset),
                .word_zero(word_zero[choice]), .word_crossing(word_crossing[12*choice +: 12]),
                .word_crossing_valid());
        end
    endgenerate

    // Record when each launch register last changed and check each sample
    real    launch_change [0:3];
    real    worst_hold [0:3];
    real    worst_setup [0:3];
    integer wrong_number [0:3];
    integer samples [0:3];
    real    first_word_edge;
    reg     first_seen;
    integer k;

    initial
        for (k = 0; k < 4; k = k + 1) begin
            launch_change[k] = 0.0;
            wrong_number[k] = 0;
            samples[k] = 0;
            worst_hold[k] = 100.0;
            worst_setup[k] = 100.0;
        end

    always @(posedge proc_clock) begin : launches
        integer c;
        for (c = 0; c < 4; c = c + 1)
            if (tick == (c / 2)) launch_change[c] = $realtime;
    end

    always @(posedge word_clock) begin : sampling
        integer c;
        real since;
        if (!first_seen) begin
            first_seen = 1'b1;
            first_word_edge = $realtime;
        end
        for (c = 0; c < 4; c = c + 1)
            if (!word_zero[c] && counter_valid !== 1'bx && !rst_proc && $realtime - launch_change[c] < 2.0 * CROSSING) begin
                since = $realtime - launch_change[c];
                if (since < worst_hold[c])
                    worst_hold[c] = since;
                if (CROSSING - since < worst_setup[c])
                    worst_setup[c] = CROSSING - since;
                samples[c] = samples[c] + 1;
            end
    end

    // Compare each sampled number with the counter one word later
    always @(negedge word_clock) begin : numbers
        integer c;
        for (c = 0; c < 4; c = c + 1)
            if (word_zero[c] && samples[c] > 2 && word_crossing[12*c +: 12] != crossing &&
                word_crossing[12*c +: 12] + 12'd1 != crossing)
                wrong_number[c] = wrong_number[c] + 1;
    end

    // Restart the divider several times at each edge clock phase
    integer phase_step;
    integer restart;
    real    word_phase;
    real    reference_phase;
    reg     same_phase;
    reg     any_good;

    initial begin
        $display("output phase testbench");
        #200 rst_proc = 1'b0;
        for (phase_step = 0; phase_step < 6; phase_step = phase_step + 1) begin
            same_phase = 1'b1;
            for (restart = 0; restart < 3; restart = restart + 1) begin
                hold = 1'b1;
                eclk_delay = 0.61;
                if (restart == 0)
                    eclk_shift = 1'b1;
                #(500.0 + 37.0 * restart);
                hold = 1'b0;

                // Start the counts when the sequence ends, since the word clock runs through the loss of lock
                // and is parked once after every lock.
                wait (ready);
                first_seen = 1'b0;
                for (k = 0; k < 4; k = k + 1) begin
                    worst_hold[k] = 100.0;
                    worst_setup[k] = 100.0;
                    samples[k] = 0;
                    wrong_number[k] = 0;
                end
                wait (first_seen);
                word_phase = first_word_edge - CROSSING / 2.0 - CROSSING * $floor((first_word_edge - CROSSING / 2.0) / CROSSING);
                #(CROSSING * 40);
                if (restart == 0)
                    reference_phase = word_phase;
                else if (word_phase - reference_phase > 0.01 || reference_phase - word_phase > 0.01)
                    same_phase = 1'b0;
            end
            $display("[%0.1f ns] first word edge %0.3f ns after the crossing clock edge", $realtime, word_phase);
            any_good = 1'b0;
            for (k = 0; k < 4; k = k + 1) begin
                $display("    launch tick %0d, first word %0d: hold %0.2f ns, setup %0.2f ns, %0d samples, %0d wrong",
                         1 + k / 2, k % 2, worst_hold[k], worst_setup[k], samples[k], wrong_number[k]);
                if (worst_hold[k] >= MARGIN && worst_setup[k] >= MARGIN && wrong_number[k] == 0 && samples[k] > 10)
                    any_good = 1'b1;
            end
            check(same_phase, "word phase is the same after every restart");
            check(any_good, "one launch tick and first word give 8 ns on both sides");
            any_good = 1'b1;
            for (k = 0; k < 4; k = k + 1)
                if (wrong_number[k] != 0 || samples[k] < 10)
                    any_good = 1'b0;
            check(any_good, "every choice carries the counter value of its launch");
            $display("    board setting (tick 1, first word 0) margin: %0.2f ns", worst_hold[0] < worst_setup[0] ? worst_hold[0] : worst_setup[0]);
        end
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
