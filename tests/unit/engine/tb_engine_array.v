// Engine array testbench
`timescale 1ns / 1ps

module tb_engine_array;

    parameter FANOUT_STAGES = 1;
    parameter LATENCY = FANOUT_STAGES + 13;
    localparam LAST_PAIR = LATENCY + 2;
    localparam REPORT_LIMIT = 20;

    reg              clock = 1'b0;
    reg              reset = 1'b1;
    reg  [1:0]       tick = 2'd0;
    reg              map_strobe = 1'b0;
    reg  [11:0]      map_crossing = 12'd0;
    reg  [6*224-1:0] lookback_map = {6*224{1'b0}};
    wire [2:0]       candidate_pair;
    wire [11:0]      candidate_crossing;
    wire [1:0]       candidate_valid;
    wire [15:0]      candidate_key;
    wire [11:0]      candidate_pattern;
    wire [5:0]       candidate_layers;
    wire [5:0]       overflow;

    engine_array #(
        .FANOUT_STAGES(FANOUT_STAGES),
        .LATENCY(LATENCY)
    ) dut (
        .clock(clock),
        .reset(reset),
        .tick(tick),
        .map_strobe(map_strobe),
        .map_crossing(map_crossing),
        .lookback_map(lookback_map),
        .candidate_pair(candidate_pair),
        .candidate_crossing(candidate_crossing),
        .candidate_valid(candidate_valid),
        .candidate_key(candidate_key),
        .candidate_pattern(candidate_pattern),
        .candidate_layers(candidate_layers),
        .overflow(overflow)
    );

    always #4.16 clock = ~clock;

    // keep the tick count of every strobe to measure the latency
    integer now = 0;
    integer strobe_tick [0:4095];

    always @(posedge clock) begin
        now <= now + 1;
        if (map_strobe)
            strobe_tick[map_crossing] <= now;
    end

    // read the expected places of a crossing in its first pair tick
    integer expected_file;
    integer passed = 0;
    integer failed = 0;
    integer reported = 0;
    integer expected_count = 0;
    integer cut_count = 0;
    integer scanned;
    integer slot, place;
    integer want_crossing, want_overflow;
    integer want_valid [0:5];
    integer want_key [0:5];
    integer want_pattern [0:5];
    integer want_layers [0:5];
    reg [8*64-1:0] want_case;
    reg pending = 1'b0;
    reg mismatch;
    integer latency_seen = -1;

    task report(input [8*160-1:0] text);
        begin
            mismatch = 1'b1;
            if (reported < REPORT_LIMIT)
                $display("FAIL crossing %0d (%0s): %0s", want_crossing, want_case, text);
        end
    endtask

    // compare the two places of the current pair
    task check_pair(input integer pair);
        reg [8*160-1:0] text;
        begin
            for (slot = 0; slot < 2; slot = slot + 1) begin
                place = 2*pair + slot;
                if (candidate_valid[slot] != want_valid[place]
                    || candidate_key[8*slot +: 8] != want_key[place]
                    || candidate_pattern[6*slot +: 6] != want_pattern[place]
                    || candidate_layers[3*slot +: 3] != want_layers[place]) begin
                    $sformat(text, "place %0d got %0d key %0d pattern %0d layers %0d, expected %0d key %0d pattern %0d layers %0d",
                             place, candidate_valid[slot], candidate_key[8*slot +: 8], candidate_pattern[6*slot +: 6],
                             candidate_layers[3*slot +: 3], want_valid[place], want_key[place], want_pattern[place],
                             want_layers[place]);
                    report(text);
                end
            end
        end
    endtask

    always @(posedge clock)
        if (reset) begin
            if (pending) begin
                cut_count = cut_count + 1;
                pending = 1'b0;
            end
        end else if (candidate_pair[0]) begin
            mismatch = 1'b0;
            if (pending) begin
                want_crossing = candidate_crossing;
                want_case = "-";
                report("the previous crossing was not finished");
                failed = failed + 1;
            end
            scanned = $fscanf(expected_file, "%d %s %d", want_crossing, want_case, want_overflow);
            if (scanned != 3) begin
                $display("FAIL crossing %0d: no expected line left", candidate_crossing);
                failed = failed + 1;
                pending = 1'b0;
            end else begin
                for (place = 0; place < 6; place = place + 1) begin
                    scanned = $fscanf(expected_file, "%d %d %d %d", want_valid[place], want_key[place],
                                      want_pattern[place], want_layers[place]);
                    if (scanned != 4) begin
                        want_valid[place] = -1;
                        report("expected line too short");
                    end
                end
                expected_count = expected_count + 1;
                pending = 1'b1;
                if (candidate_crossing != want_crossing[11:0])
                    report("wrong crossing number");
                if (now - strobe_tick[candidate_crossing] != LATENCY)
                    report("first pair not LATENCY ticks after the map strobe");
                if (latency_seen < 0) begin
                    latency_seen = now - strobe_tick[candidate_crossing];
                    $display("first pair %0d ticks and last pair %0d ticks after the map strobe",
                             latency_seen, latency_seen + 2);
                end
                if (overflow != want_overflow[5:0])
                    report("wrong overflow count");
                check_pair(0);
            end
        end else if (candidate_pair[1] || candidate_pair[2]) begin
            if (!pending) begin
                $display("FAIL: pair %b without a first pair after crossing %0d", candidate_pair, candidate_crossing);
                failed = failed + 1;
            end else begin
                check_pair(candidate_pair[1] ? 1 : 2);
                if (candidate_pair[2]) begin
                    if (mismatch) begin
                        failed = failed + 1;
                        reported = reported + 1;
                    end else begin
                        passed = passed + 1;
                    end
                    pending = 1'b0;
                end
            end
        end

    // check the pair sequence, the held crossing number and the quiet ticks
    reg [2:0]  last_pair = 3'd0;
    reg [11:0] shown_crossing;
    reg        shown = 1'b0;
    integer    protocol_errors = 0;

    always @(posedge clock)
        if (reset) begin
            last_pair <= 3'd0;
            shown <= 1'b0;
        end else begin
            last_pair <= candidate_pair;
            if (candidate_pair[0]) begin
                shown_crossing <= candidate_crossing;
                shown <= 1'b1;
            end
            if (protocol_errors < REPORT_LIMIT
                && ((candidate_pair != 3'd0 && candidate_pair != 3'd1 && candidate_pair != 3'd2
                     && candidate_pair != 3'd4)
                    || (candidate_pair[1] != last_pair[0]) || (candidate_pair[2] != last_pair[1])
                    || (!candidate_pair[0] && overflow != 6'd0)
                    || (candidate_pair == 3'd0 && (candidate_valid != 2'd0 || candidate_layers != 6'd0))
                    || (!candidate_pair[0] && shown && candidate_crossing != shown_crossing))) begin
                $display("FAIL: pair %b after %b, overflow %0d, valid %b, crossing %0d after %0d",
                         candidate_pair, last_pair, overflow, candidate_valid, candidate_crossing, shown_crossing);
                protocol_errors = protocol_errors + 1;
                failed = failed + 1;
            end
        end

    // drive one crossing every three ticks
    integer stimulus_file;
    integer stimulus_count = 0;
    integer seed = 1;
    reg gaps;
    integer crossing;
    reg [6*224-1:0] map;
    reg [8*256-1:0] stimulus_path;
    reg [8*256-1:0] expected_path;

    task drive(input integer file, input integer limit, output integer count);
        begin
            count = 0;
            while ((limit == 0 || count < limit) && $fscanf(file, "%d %h\n", crossing, map) == 2) begin
                map_strobe <= 1'b1;
                map_crossing <= crossing[11:0];
                lookback_map <= map;
                reset <= 1'b0;
                tick <= 2'd0;
                @(posedge clock);
                map_strobe <= 1'b0;
                tick <= 2'd1;
                @(posedge clock);
                tick <= 2'd2;
                @(posedge clock);

                // leave up to two idle ticks between crossings when asked
                if (gaps)
                    repeat ($unsigned($random(seed)) % 3) @(posedge clock);
                count = count + 1;
                stimulus_count = stimulus_count + 1;
                if (stimulus_count % 200 == 0)
                    $display("driven %0d crossings, %0d passed, %0d failed", stimulus_count, passed, failed);
            end
        end
    endtask

    // A reset after reset_after crossings of the first stream drops the crossings in flight, and the
    // second stream, whose reference starts with no kept keys, begins in the first tick after it.
    integer reset_after = 0;
    integer first_driven, first_compared, second_driven;
    reg [8*256-1:0] second_stimulus_path;
    reg [8*256-1:0] second_expected_path;

    initial begin
        if (!$value$plusargs("stimulus=%s", stimulus_path) || !$value$plusargs("expected=%s", expected_path)) begin
            $display("FAIL: give +stimulus=<file> and +expected=<file>");
            $display("0 passed, 1 failed");
            $finish;
        end
        stimulus_file = $fopen(stimulus_path, "r");
        expected_file = $fopen(expected_path, "r");
        if (stimulus_file == 0 || expected_file == 0) begin
            $display("FAIL: cannot open %0s or %0s", stimulus_path, expected_path);
            $display("0 passed, 1 failed");
            $finish;
        end
        if ($value$plusargs("reset_after=%d", reset_after)
            && (!$value$plusargs("second_stimulus=%s", second_stimulus_path)
                || !$value$plusargs("second_expected=%s", second_expected_path))) begin
            $display("FAIL: give +second_stimulus=<file> and +second_expected=<file> with +reset_after");
            $display("0 passed, 1 failed");
            $finish;
        end

        gaps = $test$plusargs("gaps");
        repeat (4) @(posedge clock);
        reset <= 1'b0;
        repeat (2) @(posedge clock);

        drive(stimulus_file, reset_after, first_driven);

        if (reset_after > 0) begin
            // reset in mid-traffic and switch to the second stream
            reset <= 1'b1;
            repeat (3) @(posedge clock);
            first_compared = expected_count - cut_count;
            $display("reset after %0d crossings, %0d compared, %0d cut short, %0d dropped in flight", first_driven,
                     first_compared, cut_count, first_driven - first_compared);
            $fclose(stimulus_file);
            $fclose(expected_file);
            stimulus_file = $fopen(second_stimulus_path, "r");
            expected_file = $fopen(second_expected_path, "r");
            if (stimulus_file == 0 || expected_file == 0) begin
                $display("FAIL: cannot open %0s or %0s", second_stimulus_path, second_expected_path);
                $display("%0d passed, %0d failed", passed, failed + 1);
                $finish;
            end
            drive(stimulus_file, 0, second_driven);
            repeat (LAST_PAIR + 3) @(posedge clock);
            // The reset is sampled three ticks after the last strobe, so a crossing completes only when
            // its last pair comes at most two ticks after the last strobe.
            if ((!gaps && first_driven - first_compared != LAST_PAIR / 3)
                || expected_count - cut_count - first_compared != second_driven) begin
                $display("FAIL: %0d and %0d crossings driven around the reset, %0d and %0d compared",
                         first_driven, second_driven, first_compared, expected_count - cut_count - first_compared);
                failed = failed + 1;
            end
        end else begin
            repeat (LAST_PAIR + 3) @(posedge clock);
            if (expected_count != stimulus_count || pending) begin
                $display("FAIL: %0d crossings driven, %0d compared", stimulus_count, expected_count);
                failed = failed + 1;
            end
        end
        if (latency_seen != LATENCY) begin
            $display("FAIL: first pair seen after %0d ticks, LATENCY is %0d", latency_seen, LATENCY);
            failed = failed + 1;
        end
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
