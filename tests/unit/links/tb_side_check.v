// Side check testbench
`timescale 1ns / 1ps

module tb_side_check;

    localparam integer VECTORS = 48;

    integer passed = 0;
    integer failed = 0;

    task check(input condition, input [8*72-1:0] name);
        begin
            if (condition === 1'b1) begin
                passed = passed + 1;
                $display("[%0t] pass: %0s", $time, name);
            end else begin
                failed = failed + 1;
                $display("[%0t] FAIL: %0s", $time, name);
            end
        end
    endtask

    // Read the model's frames
    reg [11:0]  vector_crossing [0:VECTORS-1];
    reg [223:0] vector_frame [0:VECTORS-1];
    integer     vector_count;

    initial begin : read_vectors
        integer file;
        integer got;
        integer number;
        integer first;
        reg [223:0] frame;
        reg [8*200-1:0] line;
        reg [8*400-1:0] path;
        vector_count = 0;
        if (!$value$plusargs("vectors=%s", path))
            path = "tests/cases/links/check_vectors.txt";
        file = $fopen(path, "r");
        if (file == 0) begin
            $display("FAIL: cannot open the check vectors");
            $display("0 passed, 1 failed");
            $finish;
        end
        // Skip comment lines and read the others field by field
        while (!$feof(file) && vector_count < VECTORS) begin
            first = $fgetc(file);
            if (first == "#") begin
                got = $fgets(line, file);
            end else if (first >= 0) begin
                got = $ungetc(first, file);
                got = $fscanf(file, "%d %h\n", number, frame);
                if (got == 2) begin
                    vector_crossing[vector_count] = number[11:0];
                    vector_frame[vector_count] = frame;
                    vector_count = vector_count + 1;
                end
            end
        end
        $fclose(file);
    end

    // Compute the check bit by bit as the specification states it
    function [7:0] serial_check;
        input [11:0]  number;
        input [215:0] hits;
        integer k;
        reg [7:0] crc;
        reg feedback;
        begin
            crc = 8'hFF;
            for (k = 11; k >= 0; k = k - 1) begin
                feedback = crc[7] ^ number[k];
                crc = {crc[6:0], 1'b0} ^ (feedback ? 8'h2F : 8'h00);
            end
            for (k = 215; k >= 0; k = k - 1) begin
                feedback = crc[7] ^ hits[k];
                crc = {crc[6:0], 1'b0} ^ (feedback ? 8'h2F : 8'h00);
            end
            serial_check = crc;
        end
    endfunction

    reg clock = 1'b0;
    reg reset = 1'b1;
    always #6.237 clock = !clock;

    reg  [111:0] pair_word = 112'd0;
    reg  [15:0]  pair_index = 16'd0;
    reg  [15:0]  pair_parity = 16'd0;
    reg  [15:0]  pair_phase = 16'd0;
    reg  [11:0]  lead_crossing = 12'd0;
    reg  [15:0]  pair_valid = 16'd0;
    reg  [15:0]  pair_aligned = 16'hFFFF;
    wire         fail_now;
    wire         force_idle;
    wire         force_idle_held;
    wire         frame_done;
    wire         frame_fail;
    wire [15:0]  failures;

    side_check #(.SKEW_WORDS(4), .FORCE_HOLD(2)) dut (
        .clock(clock), .reset(reset), .pair_word(pair_word), .pair_index(pair_index),
        .pair_parity(pair_parity), .pair_phase(pair_phase), .lead_crossing(lead_crossing), .pair_valid(pair_valid),
        .pair_aligned(pair_aligned), .fail_now(fail_now), .force_idle(force_idle),
        .force_idle_held(force_idle_held), .frame_done(frame_done), .frame_fail(frame_fail),
        .failures(failures));

    // Drive a run of frames with a skew per pair and count the failures seen
    integer skew [0:15];
    integer fails_seen;
    integer frames_done;
    reg     counting = 1'b0;

    // Count failed frames from the failure counter, which counts both slots
    integer failures_start;

    integer force_clocks;

    always @(posedge clock)
        if (counting) begin
            if (frame_done)
                frames_done = frames_done + 1;
            if (fail_now)
                force_clocks = force_clocks + 1;
        end

    task run_frames(input integer first, input integer count, input integer bad_vector,
                    input integer bad_pair, input integer bad_bit, input integer wrong_pair,
                    input integer silent_vector);
        integer step;
        integer p;
        integer v;
        integer local_step;
        reg [223:0] frame;
        begin
            frames_done = 0;
            force_clocks = 0;
            failures_start = failures;
            counting = 1'b1;
            for (step = 0; step < 2 * count + 8; step = step + 1) begin
                @(negedge clock);
                for (p = 0; p < 16; p = p + 1) begin
                    local_step = step - skew[p];
                    v = first + local_step / 2;
                    if (local_step >= 0 && local_step < 2 * count && !(v == silent_vector && p == 3) &&
                        !(v == first && p < late_start)) begin
                        frame = vector_frame[v];
                        if (v == bad_vector)
                            frame[223 - 14 * bad_pair - bad_bit] = !frame[223 - 14 * bad_pair - bad_bit];
                        pair_valid[p] = 1'b1;
                        pair_index[p] = local_step % 2;
                        pair_parity[p] = v[0] ^ (p == wrong_pair);
                        pair_phase[p] = v[1];
                        if (p == 0)
                            lead_crossing = vector_crossing[v];
                        pair_word[7*p +: 7] = local_step % 2 ? frame[216 - 14 * p -: 7] : frame[223 - 14 * p -: 7];
                    end else begin
                        pair_valid[p] = 1'b0;
                        pair_index[p] = 1'b0;
                    end
                end
            end
            @(negedge clock);
            counting = 1'b0;
            fails_seen = failures - failures_start;
        end
    endtask

    // Keep the early pairs out of the first frame, as when they rejoin last
    integer late_start = 0;

    task set_skew(input integer spread);
        integer p;
        for (p = 0; p < 16; p = p + 1)
            skew[p] = spread == 0 ? 0 : (p * 7 + 3) % (spread + 1);
    endtask

    integer k;
    integer changed;
    reg     all_match;

    initial begin
        $display("side check testbench");
        #1;
        check(vector_count == VECTORS, "all model vectors read");
        all_match = 1'b1;
        for (k = 0; k < vector_count; k = k + 1)
            if (serial_check(vector_crossing[k], vector_frame[k][223:8]) != vector_frame[k][7:0])
                all_match = 1'b0;
        check(all_match, "the bit-serial check agrees with the model on every vector");

        repeat (4) @(posedge clock);
        reset = 1'b0;
        set_skew(0);
        run_frames(4, 8, -1, 0, 0, -1, -1);
        check(frames_done == 8 && fails_seen == 0, "aligned pairs: every frame passes");

        set_skew(1);
        run_frames(4, 40, -1, 0, 0, -1, -1);
        check(frames_done == 40 && fails_seen == 0, "one word of skew: every frame passes");

        set_skew(3);
        run_frames(4, 40, -1, 0, 0, -1, -1);
        check(frames_done == 40 && fails_seen == 0, "three words of skew: every frame passes");

        set_skew(1);
        run_frames(4, 12, 9, 5, 3, -1, -1);
        check(fails_seen == 1, "a flipped hit bit fails exactly one frame");
        check(force_clocks == 1, "the failing frame raises fail_now for one word clock");
        run_frames(4, 12, 10, 15, 13, -1, -1);
        check(fails_seen == 1, "a flipped check bit fails exactly one frame");
        run_frames(4, 12, 11, 0, 0, -1, -1);
        check(fails_seen == 1, "a flipped first bit fails exactly one frame");

        // A pair one crossing off is seen wherever its bits differ from its neighbour's
        changed = 0;
        for (k = 5; k < 16; k = k + 1)
            if (vector_frame[k][223 - 14 * 6 -: 14] != vector_frame[k - 1][223 - 14 * 6 -: 14])
                changed = changed + 1;
        run_frames(4, 12, -1, 0, 0, 6, -1);
        $display("    wrong parity: %0d failures in 12 frames, %0d frames where the pair's bits change",
                 fails_seen, changed);
        check(fails_seen >= changed && fails_seen > 0,
              "a pair one crossing off fails every frame whose bits it changes");

        run_frames(4, 12, -1, 0, 0, -1, 8);
        $display("    skipped frame: %0d failures", fails_seen);
        check(fails_seen == 1, "a pair that skips one frame fails that frame");

        // Let the late pairs start a frame before the early ones rejoin
        for (k = 0; k < 16; k = k + 1)
            skew[k] = k < 8 ? 0 : 1;
        late_start = 8;
        run_frames(4, 12, -1, 0, 0, -1, -1);
        late_start = 0;
        $display("    late pairs first: %0d failures", fails_seen);
        check(fails_seen == 1, "late pairs rejoining first fail one frame, then pair up");

        pair_aligned = 16'hFFFE;
        repeat (3) @(posedge clock);
        check(force_idle === 1'b1 && force_idle_held === 1'b1, "a pair out of alignment forces idle");
        pair_aligned = 16'hFFFF;
        repeat (12) @(posedge clock);
        check(force_idle === 1'b0 && force_idle_held === 1'b0, "the force ends once every pair is aligned");

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
