// Fitter array testbench

module tb_segment_fitters;

    parameter integer ENGINE_LATENCY = 14;
    parameter integer MAX_CROSSINGS = 4096;
    // Ticks from the candidate_pair[2] tick of crossing N to the segment strobe of crossing N
    parameter integer FITTER_LATENCY = 13;

    reg clock = 1'b0;
    always #4 clock = ~clock;

    reg            reset = 1'b1;
    reg            map_strobe = 1'b0;
    reg  [11:0]    map_crossing = 12'd0;
    reg  [1343:0]  rematch_map = 1344'd0;
    reg  [755:0]   hits = 756'd0;
    reg            failed = 1'b0;
    reg  [2:0]     candidate_pair = 3'd0;
    reg  [11:0]    candidate_crossing = 12'd0;
    reg  [1:0]     candidate_valid = 2'd0;
    reg  [15:0]    candidate_key = 16'd0;
    wire           segment_strobe;
    wire [11:0]    segment_crossing;
    wire [27:0]    segment0;
    wire [27:0]    segment1;
    wire           segment_flagged;

    // A synthesized netlist has its parameters fixed, at the default engine latency of 14
`ifdef NETLIST
    segment_fitters dut (
`else
    segment_fitters #(.ENGINE_LATENCY(ENGINE_LATENCY)) dut (
`endif
        .clock(clock),
        .reset(reset),
        .tick(2'd0),
        .map_strobe(map_strobe),
        .map_crossing(map_crossing),
        .rematch_map(rematch_map),
        .hits(hits),
        .failed(failed),
        .candidate_pair(candidate_pair),
        .candidate_crossing(candidate_crossing),
        .candidate_valid(candidate_valid),
        .candidate_key(candidate_key),
        .candidate_pattern(12'd0),
        .candidate_layers(6'd0),
        .segment_strobe(segment_strobe),
        .segment_crossing(segment_crossing),
        .segment0(segment0),
        .segment1(segment1),
        .segment_flagged(segment_flagged)
    );

    // Stimulus and expected words per crossing
    reg [1343:0] stimulus_map [0:MAX_CROSSINGS-1];
    reg [755:0]  stimulus_hits [0:MAX_CROSSINGS-1];
    reg          stimulus_failed [0:MAX_CROSSINGS-1];
    reg [5:0]    stimulus_valid [0:MAX_CROSSINGS-1];
    reg [47:0]   stimulus_key [0:MAX_CROSSINGS-1];
    reg          expected_present [0:MAX_CROSSINGS-1];
    reg [1:0]    expected_flagged [0:MAX_CROSSINGS-1];
    reg [27:0]   expected_word0 [0:MAX_CROSSINGS-1];
    reg [27:0]   expected_word1 [0:MAX_CROSSINGS-1];
    reg          seen [0:MAX_CROSSINGS-1];

    integer crossings;
    integer passed;
    integer failures;
    integer file;
    integer fields;
    integer crossing;
    integer flag;
    integer i;
    reg [1343:0] read_map;
    reg [755:0]  read_hits;
    reg [5:0]    read_valid;
    reg [47:0]   read_key;
    reg [27:0]   read_word0;
    reg [27:0]   read_word1;
    reg [1023:0] case_directory;
    integer      reset_at;

    // Read the case files
    initial begin
        if (!$value$plusargs("case=%s", case_directory)) begin
            $display("FAIL: no +case=<directory> given");
            $display("0 passed, 1 failed");
            $finish;
        end
        if (!$value$plusargs("reset_at=%d", reset_at))
            reset_at = -1;
        for (i = 0; i < MAX_CROSSINGS; i = i + 1) begin
            expected_present[i] = 1'b0;
            seen[i] = 1'b0;
        end

        file = $fopen({case_directory, "/stimulus.txt"}, "r");
        if (file == 0) begin
            $display("FAIL: cannot open %0s/stimulus.txt", case_directory);
            $display("0 passed, 1 failed");
            $finish;
        end
        crossings = 0;
        fields = 6;
        while (fields == 6) begin
            fields = $fscanf(file, "%d %d %h %h %h %h\n", crossing, flag, read_map, read_hits, read_valid, read_key);
            if (fields == 6) begin
                stimulus_map[crossing] = read_map;
                stimulus_hits[crossing] = read_hits;
                stimulus_failed[crossing] = flag[0];
                stimulus_valid[crossing] = read_valid;
                stimulus_key[crossing] = read_key;
                crossings = crossing + 1;
            end
        end
        $fclose(file);

        file = $fopen({case_directory, "/expected.txt"}, "r");
        if (file == 0) begin
            $display("FAIL: cannot open %0s/expected.txt", case_directory);
            $display("0 passed, 1 failed");
            $finish;
        end
        fields = 4;
        while (fields == 4) begin
            fields = $fscanf(file, "%d %d %h %h\n", crossing, flag, read_word0, read_word1);
            if (fields == 4) begin
                expected_present[crossing] = 1'b1;
                expected_flagged[crossing] = flag[1:0];
                expected_word0[crossing] = read_word0;
                expected_word1[crossing] = read_word1;
            end
        end
        $fclose(file);
        $display("read %0d crossings from %0s, engine latency %0d, fitter latency %0d", crossings,
                 case_directory, ENGINE_LATENCY, FITTER_LATENCY);
    end

    // Drive one crossing every three ticks and stream its six candidates in three pair ticks,
    // ENGINE_LATENCY ticks after its map strobe. Between pairs the candidate lines carry junk.
    integer tick_count;
    integer strobe_crossing;
    integer candidate_for;
    integer pair;

    initial begin
        passed = 0;
        failures = 0;
        #1;
        repeat (6) @(negedge clock);
        reset = 1'b0;
        for (tick_count = 0; tick_count < 3 * (crossings + 12) + ENGINE_LATENCY; tick_count = tick_count + 1) begin
            strobe_crossing = tick_count / 3;
            map_strobe = tick_count % 3 == 0;
            reset = strobe_crossing == reset_at - 1;
            if (map_strobe) begin
                map_crossing = strobe_crossing[11:0];
                if (strobe_crossing < crossings) begin
                    rematch_map = stimulus_map[strobe_crossing];
                    hits = stimulus_hits[strobe_crossing];
                    failed = stimulus_failed[strobe_crossing];
                end else begin
                    rematch_map = 1344'd0;
                    hits = {36{21'h0FF000}};
                    failed = 1'b0;
                end
            end
            candidate_pair = 3'd0;
            candidate_valid = $random;
            candidate_key = $random;
            if (tick_count >= ENGINE_LATENCY) begin
                candidate_for = (tick_count - ENGINE_LATENCY) / 3;
                pair = (tick_count - ENGINE_LATENCY) % 3;
                if (candidate_for < crossings && expected_present[candidate_for] &&
                    expected_flagged[candidate_for] != 2'd2) begin
                    candidate_pair = 3'd1 << pair;
                    if (pair == 0)
                        candidate_crossing = candidate_for[11:0];
                    candidate_valid = stimulus_valid[candidate_for][2 * pair +: 2];
                    candidate_key = stimulus_key[candidate_for][16 * pair +: 16];
                end
            end
            if (strobe_crossing % 100 == 0 && map_strobe && strobe_crossing > 0)
                $display("crossing %0d: %0d passed, %0d failed", strobe_crossing, passed, failures);
            @(negedge clock);
        end

        // Every expected crossing must have come out once
        for (i = 0; i < crossings; i = i + 1)
            if (expected_present[i] && !seen[i] && expected_flagged[i] != 2'd2) begin
                failures = failures + 1;
                $display("FAIL crossing %0d: no output", i);
            end
        $display("%0d passed, %0d failed", passed, failures);
        $finish;
    end

    // Check the fixed latency of every output
    integer cycle = 0;
    integer pair_cycle [0:MAX_CROSSINGS-1];

    always @(posedge clock) begin
        cycle <= cycle + 1;
        if (candidate_pair[2])
            pair_cycle[candidate_crossing] <= cycle;
        if (segment_strobe && cycle - pair_cycle[segment_crossing] != FITTER_LATENCY) begin
            failures = failures + 1;
            $display("FAIL crossing %0d: latency %0d ticks, expected %0d", segment_crossing,
                     cycle - pair_cycle[segment_crossing], FITTER_LATENCY);
        end
    end

    // Compare every output against the model
    always @(negedge clock) begin
        if (segment_strobe) begin
            crossing = segment_crossing;
            if (!expected_present[crossing] || seen[crossing]) begin
                failures = failures + 1;
                $display("FAIL crossing %0d: unexpected output", crossing);
            end else if (expected_flagged[crossing] == 2'd2) begin
                $display("crossing %0d: output cut by the reset, not checked", crossing);
            end else if (segment_flagged !== expected_flagged[crossing][0] ||
                         (!expected_flagged[crossing][0] &&
                          (segment0 !== expected_word0[crossing] || segment1 !== expected_word1[crossing]))) begin
                failures = failures + 1;
                $display("FAIL crossing %0d: flagged %b words %07h %07h, expected flagged %b words %07h %07h",
                         crossing, segment_flagged, segment0, segment1, expected_flagged[crossing],
                         expected_word0[crossing], expected_word1[crossing]);
            end else begin
                passed = passed + 1;
            end
            seen[crossing] = 1'b1;
        end
    end

endmodule
