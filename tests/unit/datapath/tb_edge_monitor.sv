// Missing crossing clock edge testbench
`timescale 1ps / 1ps

module tb_edge_monitor;

    localparam integer ORBIT = 3564;
    localparam integer HALF_ECLK = 1782;
    localparam integer WORD = 7 * HALF_ECLK;
    localparam integer CROSSING = 2 * WORD;
    localparam integer TICK = CROSSING / 3;
    localparam integer EDGE_LEAD = 300;
    localparam integer PHASES = 25;
    localparam integer LIMIT = 49900;
    localparam integer JITTER = 40;

    integer passed = 0;
    integer failed = 0;

    task check(input condition, input string name);
        begin
            if (condition === 1'b1)
                passed = passed + 1;
            else begin
                failed = failed + 1;
                $display("[%0t ps] FAIL: %0s", $time, name);
            end
        end
    endtask

    // Coasting word, edge and processing clocks
    reg eclk = 1'b0;
    reg word_clock = 1'b1;
    reg proc_clock = 1'b1;

    always #(WORD / 2) word_clock = !word_clock;
    always #(TICK / 2) proc_clock = !proc_clock;

    initial begin
        #(2 * HALF_ECLK - EDGE_LEAD);
        forever #(HALF_ECLK) eclk = !eclk;
    end

    // Crossing clock at a chosen phase, with a little jitter, stopped on request
    reg     crossing_clock = 1'b0;
    integer phase = 0;
    reg     running = 1'b1;
    longint last_edge = 0;
    integer seed = 7;

    initial begin : crossing_source
        longint now, next_edge, wait_time;
        integer wobble;
        next_edge = CROSSING / 2;
        forever begin
            // Aim at the next ideal edge of the current phase
            now = longint'($time);
            if (next_edge < now + JITTER + 1 || next_edge % (CROSSING / 2) != phase % (CROSSING / 2))
                next_edge = (now / (CROSSING / 2) + 1) * (CROSSING / 2) + phase % (CROSSING / 2);
            wobble = $signed($urandom(seed) % (2 * JITTER + 1)) - JITTER;
            seed = seed + 1;
            wait_time = next_edge + wobble - now;
            #(wait_time);
            if (running) begin
                crossing_clock = !crossing_clock;
                last_edge = next_edge;
            end
            next_edge = next_edge + CROSSING / 2;
        end
    end

    // Processing counter and an empty segment every crossing
    reg  [1:0]  tick = 2'd2;
    reg  [11:0] crossing = ORBIT - 1;
    reg         reset = 1'b1;
    reg         counter_valid = 1'b0;
    reg         segment_strobe = 1'b0;
    reg  [11:0] segment_crossing = 12'd0;

    always @(posedge proc_clock) begin
        tick <= tick == 2'd2 ? 2'd0 : tick + 2'd1;
        if (tick == 2'd2)
            crossing <= crossing == ORBIT - 1 ? 12'd0 : crossing + 12'd1;
        segment_strobe <= tick == 2'd2 && !reset;
        if (tick == 2'd2)
            segment_crossing <= crossing + 12'd2 >= 12'd11 ? crossing + 12'd2 - 12'd11 : crossing + ORBIT + 12'd2 - 12'd11;
    end

    reg         word_reset = 1'b1;
    reg         divider_reset = 1'b1;
    wire [27:0] serial_word;
    wire        edge_missing;
    wire [3:0]  pins;

    output_path dut (
        .clock            (proc_clock),
        .reset            (reset),
        .tick             (tick),
        .crossing         (crossing),
        .counter_valid    (counter_valid),
        .segment_strobe   (segment_strobe),
        .segment_crossing (segment_crossing),
        .segment0         (28'd0),
        .segment1         (28'd0),
        .segment_flagged  (1'b0),
        .word_clock       (word_clock),
        .word_reset       (word_reset),
        .divider_reset    (divider_reset),
        .crossing_clock   (crossing_clock),
        .force_left       (1'b0),
        .force_right      (1'b0),
        .locked           (3'b111),
        .serial_word      (serial_word),
        .word_flagged     (),
        .window_fault     (),
        .edge_missing     (edge_missing)
    );

    genvar q;
    generate
        for (q = 0; q < 4; q = q + 1) begin : pair
            output_cell serializer (
                .eclk          (eclk),
                .sclk          (word_clock),
                .gearbox_reset (divider_reset),
                .word          (serial_word[7 * q +: 7]),
                .pad           (pins[q])
            );
        end
    endgenerate

    // Count any missing edge while the clock runs, after the recovery of the last change
    integer false_alarms = 0;
    longint settled = 60 * CROSSING;

    always @(posedge word_clock)
        if (running && longint'($time) > settled && edge_missing) begin
            false_alarms = false_alarms + 1;
            if (false_alarms < 5)
                check(1'b0, $sformatf("edge reported missing at phase %0d ps while the clock runs", phase));
        end

    // Stop the clock at every phase, on either level, and time the first idle bit
    longint stop_edge, missing_edge, first_flagged, delay, start_search;
    longint shortest = 1000000, longest = 0;
    integer run, level, bit_index;
    reg     quiet;

    initial begin
        #(3 * CROSSING - WORD - 100);
        divider_reset <= 1'b0;
        #(3 * CROSSING);
        reset <= 1'b0;
        #(4 * CROSSING);
        counter_valid <= 1'b1;
        word_reset <= 1'b0;
        #(40 * CROSSING);

        // Run with the edges on the sampling points, where jitter moves them across
        for (run = 0; run < 8; run = run + 1) begin
            phase = (run / 2) * WORD / 2 + (run % 2) * 20;
            settled = longint'($time) + 40 * CROSSING;
            $display("[%0t ps] running with edges at %0d ps, on a sampling point", $time, phase);
            #(400 * CROSSING);
        end
        check(false_alarms == 0, $sformatf("%0d false alarms with edges on the sampling points", false_alarms));

        for (run = 0; run < 2 * PHASES; run = run + 1) begin
            phase = (run % PHASES) * CROSSING / PHASES;
            level = run / PHASES;
            running = 1'b1;
            settled = longint'($time) + 40 * CROSSING;

            // Let the clock run at the new phase until the force has gone
            #(60 * CROSSING);
            quiet = 1'b1;
            for (bit_index = 0; bit_index < 28; bit_index = bit_index + 1) begin
                #(HALF_ECLK);
                // Skip the pins while the output training window goes out
                quiet = quiet && !edge_missing && (pins == 4'b0000 || crossing < 40 || crossing > ORBIT - 80);
            end
            check(quiet, $sformatf("phase %0d ps: outputs carry data before the stop", phase));

            // Keep the stop clear of the output training window, whose marker starts with ones
            while (crossing > ORBIT - 100 || crossing < 20)
                #(CROSSING);

            // Stop after an edge that leaves the wanted level
            @(crossing_clock);
            while (crossing_clock != level[0])
                @(crossing_clock);
            running = 1'b0;
            settled = longint'($time) + 100 * CROSSING;
            stop_edge = last_edge;
            missing_edge = stop_edge + CROSSING / 2;
            start_search = longint'($time);

            // Find the first bit of all ones on the pins
            while (pins != 4'b1111 && longint'($time) - start_search < 4 * CROSSING)
                #(HALF_ECLK / 6);
            first_flagged = longint'($time);
            delay = first_flagged - missing_edge;
            if (delay < shortest) shortest = delay;
            if (delay > longest) longest = delay;
            $display("phase %5.2f ns, stopped %0s: first idle bit %6.2f ns after the missing edge",
                     phase / 1000.0, level ? "high" : "low", (delay - HALF_ECLK / 12) / 1000.0);
            check(delay - HALF_ECLK / 12 <= LIMIT, $sformatf("phase %0d ps: %0d ps exceeds two crossings", phase, delay));
            #(10 * CROSSING);
        end

        check(false_alarms == 0, $sformatf("%0d false alarms in all", false_alarms));
        $display("first idle bit after the missing edge: %0.2f to %0.2f ns over %0d stops (sampled every %0.2f ns)",
                 (shortest - HALF_ECLK / 12) / 1000.0, (longest - HALF_ECLK / 12) / 1000.0, 2 * PHASES,
                 (HALF_ECLK / 6) / 1000.0);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
