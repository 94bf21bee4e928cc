// Output path testbench
`timescale 1ps / 1ps

module tb_output_path;

    localparam integer ORBIT = 120;
    localparam integer TRAINING = 8;
    localparam integer DELAY = 13;
    localparam integer HALF_ECLK = 1782;
    localparam integer WORD = 7 * HALF_ECLK;
    localparam integer CROSSING = 2 * WORD;
    localparam integer TICK = CROSSING / 3;
    localparam integer FRAMES = 1320;
    localparam integer SETTLE = 4 * WORD;

    localparam integer NORMAL = 0;
    localparam integer FORCED = 1;
    localparam integer WORD_ONE = 2;
    localparam integer ANY = 3;
    localparam integer WINDOW = 4;
    localparam integer AFTER_WINDOW = 5;

    integer passed = 0;
    integer failed = 0;
    integer shown = 0;

    task check(input condition, input string name);
        begin
            if (condition === 1'b1)
                passed = passed + 1;
            else begin
                failed = failed + 1;
                if (shown < 40)
                    $display("[%0t ps] FAIL: %0s", $time, name);
                shown = shown + 1;
            end
        end
    endtask

    // Clocks in phase at crossing starts, the edge clock a little ahead
    // The divider output follows its edge clock, so the serializer never sees the
    // two edges at the same instant.
    localparam integer EDGE_LEAD = 300;

    reg eclk = 1'b0;
    reg word_clock = 1'b0;
    reg proc_clock = 1'b0;
    reg crossing_clock = 1'b0;

    always #(WORD / 2) word_clock = !word_clock;
    always #(CROSSING / 2) crossing_clock = !crossing_clock;

    initial begin
        word_clock = 1'b1;
        crossing_clock = 1'b1;
        #(2 * HALF_ECLK - EDGE_LEAD);
        forever #(HALF_ECLK) eclk = !eclk;
    end

    // Lead the processing clock by +proc_lead ps to move the word 0 edge within the launched crossing
    // With no lead the word 0 edge comes 8.3 ns after the launch at tick 1, the
    // earliest phase that the crossing transfer allows, and 8 ns of lead gives 16.3 ns.
    integer proc_lead = 0;
    integer phase_after_launch;

    initial begin
        if (!$value$plusargs("proc_lead=%d", proc_lead))
            proc_lead = 0;
        phase_after_launch = TICK + proc_lead;
        $display("processing clock %0d ps ahead, word 0 edge %0.2f ns after the launch", proc_lead,
                 phase_after_launch / 1000.0);
        #(TICK - proc_lead);
        forever begin
            proc_clock = 1'b1;
            #(TICK / 2);
            proc_clock = 1'b0;
            #(TICK - TICK / 2);
        end
    end

    // Processing tick and crossing counter, crossing 0 from time 0
    reg  [1:0]  tick = 2'd2;
    reg  [11:0] crossing = ORBIT - 1;
    integer     absolute = -1;
    reg         counter_valid = 1'b0;
    reg         reset = 1'b1;

    always @(posedge proc_clock) begin
        tick <= tick == 2'd2 ? 2'd0 : tick + 2'd1;
        if (tick == 2'd2) begin
            crossing <= crossing == ORBIT - 1 ? 12'd0 : crossing + 12'd1;
            absolute <= absolute + 1;
        end
    end

    // Segment source, frame F written at tick write_tick of crossing F + lag
    reg  [27:0] file_segment0 [0:FRAMES-1];
    reg  [27:0] file_segment1 [0:FRAMES-1];
    reg         file_flagged [0:FRAMES-1];
    reg  [27:0] file_word0 [0:FRAMES-1];
    reg  [27:0] file_word1 [0:FRAMES-1];

    integer     lag = 11;
    integer     write_tick = 0;
    reg         writing = 1'b1;
    integer     skipped = -1;
    reg         segment_strobe = 1'b0;
    reg  [11:0] segment_crossing = 12'd0;
    reg  [27:0] segment0 = 28'd0;
    reg  [27:0] segment1 = 28'd0;
    reg         segment_flagged = 1'b0;

    // Keep the time of each frame's last accepted write, and of the last processing reset
    // The buffer takes a strobe from crossing N + EARLIEST to tick 0 of crossing
    // N + DELAY + 1 and drops it outside, where EARLIEST keeps the write clear of
    // the read of the slot's older crossing at the orbit wrap.
    localparam integer REUSE = ORBIT % 16 == 0 ? 16 : ORBIT % 16;
    localparam integer EARLIEST = DELAY + 3 - REUSE;

    longint     accepted_time [0:FRAMES-1];
    longint     reset_time = -1;

    integer f;
    initial
        for (f = 0; f < FRAMES; f = f + 1)
            accepted_time[f] = -1;

    always @(posedge proc_clock) begin : source
        integer frame, strobe_crossing;
        segment_strobe <= 1'b0;
        strobe_crossing = write_tick == 0 ? absolute + 1 : absolute;
        frame = strobe_crossing - lag;
        if (tick == (write_tick + 2) % 3 && writing && !reset && frame >= 0 && frame < FRAMES && frame != skipped) begin
            segment_strobe   <= 1'b1;
            segment_crossing <= frame % ORBIT;
            segment0         <= file_segment0[frame];
            segment1         <= file_segment1[frame];
            segment_flagged  <= file_flagged[frame];
            if ((lag >= EARLIEST && lag < DELAY + 1) || (lag == DELAY + 1 && write_tick == 0))
                accepted_time[frame] = $time + TICK;
        end
    end

    // Unit under test
    reg         word_reset = 1'b1;
    reg         divider_reset = 1'b1;
    reg         force_left = 1'b0;
    reg         force_right = 1'b0;
    reg  [2:0]  locked = 3'b111;
    wire [27:0] serial_word;
    wire        word_flagged;
    wire        window_fault;
    wire        edge_missing;

    output_path #(
        .ORBIT_LENGTH    (ORBIT),
        .TRAINING_LENGTH (TRAINING),
        .READ_DELAY      (DELAY)
    ) dut (
        .clock            (proc_clock),
        .reset            (reset),
        .tick             (tick),
        .crossing         (crossing),
        .counter_valid    (counter_valid),
        .segment_strobe   (segment_strobe),
        .segment_crossing (segment_crossing),
        .segment0         (segment0),
        .segment1         (segment1),
        .segment_flagged  (segment_flagged),
        .word_clock       (word_clock),
        .word_reset       (word_reset),
        .divider_reset    (divider_reset),
        .crossing_clock   (crossing_clock),
        .force_left       (force_left),
        .force_right      (force_right),
        .locked           (locked),
        .serial_word      (serial_word),
        .word_flagged     (word_flagged),
        .window_fault     (window_fault),
        .edge_missing     (edge_missing)
    );

    // Serializers as on the board
    wire [3:0] pins;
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

    // Expected kind of every frame, set by the scenarios
    integer kind [0:FRAMES-1];
    initial
        for (f = 0; f < FRAMES; f = f + 1)
            kind[f] = NORMAL;

    // Mark the frames that a slow force source covers over [start, stop]
    task mark_frames(input longint start, input longint stop, input integer chosen);
        integer frame;
        longint first_capture, second_capture;
        begin
            for (frame = 0; frame < FRAMES; frame = frame + 1) begin
                first_capture = longint'(frame + DELAY + 2) * CROSSING + WORD;
                second_capture = first_capture + WORD;
                if (first_capture - 4 * WORD >= start + SETTLE && second_capture <= stop)
                    kind[frame] = chosen;
                else if (!(second_capture < start || first_capture - 4 * WORD > stop + SETTLE))
                    kind[frame] = ANY;
            end
        end
    endtask

    // Capture what each serializer takes and compare it per frame
    reg [27:0] captured0 [0:FRAMES-1];
    reg [27:0] captured1 [0:FRAMES-1];
    reg        have0 [0:FRAMES-1];
    reg [27:0] previous_word = 28'd0;
    reg        previous_first = 1'b0;
    integer    frames_checked = 0;
    integer    first_checked = 64;
    integer    kind_count [0:5];

    initial
        for (int k = 0; k < 6; k++)
            kind_count[k] = 0;

    // Expect a frame normal when its on-time write precedes its read with no reset between
    // The buffer reads frame F on the word 0 edge at the start of crossing F + DELAY + 2.
    function automatic integer window_kind(input integer frame);
        longint read_time;
        begin
            read_time = longint'(frame + DELAY + 2) * CROSSING;
            if (frame % ORBIT >= ORBIT - TRAINING)
                window_kind = NORMAL;
            else if (accepted_time[frame] < 0 || accepted_time[frame] >= read_time ||
                     (reset_time > accepted_time[frame] && reset_time < read_time))
                window_kind = FORCED;
            else
                window_kind = NORMAL;
        end
    endfunction

    always @(posedge word_clock) begin : capture
        longint now;
        integer slot, frame, expected_kind;
        reg first;
        now = $time;
        slot = now / WORD;
        first = slot % 2 == 1;
        frame = first ? (slot - 1) / 2 - DELAY - 2 : slot / 2 - DELAY - 3;

        // Release the force only in front of word 0
        if (previous_first && previous_word == {28{1'b1}} && frame >= first_checked)
            check(serial_word == {28{1'b1}}, $sformatf("frame %0d forced in word 0 but not in word 1", frame));
        previous_word = serial_word;
        previous_first = first;

        if (frame >= 0 && frame < FRAMES) begin
            if (first) begin
                captured0[frame] = serial_word;
                have0[frame] = 1'b1;
            end else begin
                captured1[frame] = serial_word;
                expected_kind = kind[frame] == NORMAL ? window_kind(frame) : kind[frame];
                if (frame >= first_checked)
                    kind_count[expected_kind] = kind_count[expected_kind] + 1;
                if (frame >= first_checked && expected_kind != ANY && have0[frame]) begin
                    if (expected_kind == NORMAL)
                        check(captured0[frame] == file_word0[frame] && captured1[frame] == file_word1[frame],
                              $sformatf("frame %0d words %h %h expected %h %h", frame, captured0[frame],
                                        captured1[frame], file_word0[frame], file_word1[frame]));
                    else if (expected_kind == WINDOW)
                        check(captured0[frame] == file_word0[frame] && captured1[frame] == file_word1[frame],
                              $sformatf("frame %0d of the training window under a held side force has words %h %h, expected the training words %h %h, because the window carries the pattern and marker whatever the forces",
                                        frame, captured0[frame], captured1[frame], file_word0[frame], file_word1[frame]));
                    else if (expected_kind == AFTER_WINDOW)
                        check(captured1[frame] == {28{1'b1}} &&
                              (captured0[frame] == {28{1'b1}} || captured0[frame] == file_word0[frame]),
                              $sformatf("frame %0d after the training window under a held side force has words %h %h, expected flagged idle in word 1",
                                        frame, captured0[frame], captured1[frame]));
                    else if (expected_kind == WORD_ONE)
                        check(captured0[frame] == file_word0[frame] && captured1[frame] == {28{1'b1}},
                              $sformatf("frame %0d words %h %h expected %h and idle", frame, captured0[frame],
                                        captured1[frame], file_word0[frame]));
                    else
                        check(captured0[frame] == {28{1'b1}} && captured1[frame] == {28{1'b1}},
                              $sformatf("frame %0d words %h %h expected idle", frame, captured0[frame],
                                        captured1[frame]));
                    frames_checked = frames_checked + 1;
                    if (frames_checked % 200 == 0)
                        $display("[%0t ps] %0d frames checked, %0d passed, %0d failed", $time, frames_checked,
                                 passed, failed);
                end
            end
        end
    end

    // Read the pins bit by bit, first bit of frame F one bit time after crossing F + 16 begins
    // The serializer starts the word eight edge clock halves after it takes it, and
    // the edge clock leads by EDGE_LEAD, so the samples sit mid-bit.
    integer pin_frames = 0;

    initial begin : pin_check
        integer frame, bit_index, pair_index;
        reg [27:0] word;
        reg [6:0]  pair_word;
        frame = first_checked;
        while (frame < FRAMES - DELAY - 4) begin
            for (bit_index = 0; bit_index < 14; bit_index = bit_index + 1) begin
                #(longint'(frame + DELAY + 3) * CROSSING + (bit_index + 1) * HALF_ECLK - EDGE_LEAD + HALF_ECLK / 2 - $time);
                word = bit_index < 7 ? captured0[frame] : captured1[frame];
                for (pair_index = 0; pair_index < 4; pair_index = pair_index + 1) begin
                    pair_word = word[7 * pair_index +: 7];
                    check(pins[pair_index] == pair_word[6 - bit_index % 7],
                          $sformatf("frame %0d pair %0d bit %0d on the pin", frame, pair_index, bit_index));
                end
            end
            pin_frames = pin_frames + 1;
            frame = frame + 1;
        end
    end

    // Hold a side force over whole frames and expect training in the windows it spans
    // The force may start in word 1 of the frame after a window, which reads as flagged idle.
    task mark_held_force(input integer first, input integer last);
        integer frame;
        reg in_window;
        begin
            mark_frames(at(first), at(last), FORCED);
            in_window = 1'b0;
            for (frame = 0; frame < FRAMES; frame = frame + 1) begin
                if (kind[frame] == FORCED && frame % ORBIT >= ORBIT - TRAINING) begin
                    kind[frame] = WINDOW;
                    in_window = 1'b1;
                end else begin
                    if (kind[frame] == FORCED && in_window)
                        kind[frame] = AFTER_WINDOW;
                    in_window = 1'b0;
                end
            end
        end
    endtask

    // Scenario times, in crossings of the processing counter
    function automatic longint at(input integer count);
        at = longint'(count) * CROSSING;
    endfunction

    // Step 1 ps past the crossing start, so that no edge races the change
    task wait_crossing(input integer count);
        #(at(count) + 1 - $time);
    endtask

    // Read the vectors and run the scenarios
    integer vectors, status, orbit_field, crossing_field, flagged_field, index, pair_field;
    reg [27:0] segment0_field, segment1_field;
    reg [6:0]  word0_field, word1_field;
    string     path, comment;

    initial begin
        if (!$value$plusargs("frames=%s", path))
            path = "output_frames.txt";
        vectors = $fopen(path, "r");
        if (vectors == 0) begin
            $display("cannot open %0s", path);
            $display("0 passed, 1 failed");
            $finish;
        end
        status = $fgets(comment, vectors);
        status = $fgets(comment, vectors);
        for (index = 0; index < FRAMES; index = index + 1) begin
            status = $fscanf(vectors, "%d %d %h %h %d", orbit_field, crossing_field, segment0_field, segment1_field,
                             flagged_field);
            file_segment0[index] = segment0_field;
            file_segment1[index] = segment1_field;
            file_flagged[index] = flagged_field[0];
            for (pair_field = 0; pair_field < 4; pair_field = pair_field + 1) begin
                status = $fscanf(vectors, "%h %h", word0_field, word1_field);
                file_word0[index][7 * pair_field +: 7] = word0_field;
                file_word1[index][7 * pair_field +: 7] = word1_field;
            end
            have0[index] = 1'b0;
        end
        $display("read %0d frames from %0s", FRAMES, path);

        // Start the word clock phase so that word 0 edges fall on crossing starts
        #(at(3) - WORD - 100 - $time);
        divider_reset <= 1'b0;
        wait_crossing(6);
        reset <= 1'b0;
        wait_crossing(10);
        counter_valid <= 1'b1;
        word_reset <= 1'b0;

        // Force the right side from word 1 of a frame, which carries the force through the next frame
        // The right force reaches the serializer inputs unregistered, so it acts on the word that the
        // serializers take at the next edge, and the word registers take it at that edge too.
        wait_crossing(200);
        $display("[%0t ps] right side force on word 1 of frame 190", $time);
        kind[190] = WORD_ONE;
        kind[191] = FORCED;
        #(longint'(190 + DELAY + 2) * CROSSING + WORD + 500 - $time);
        force_right <= 1'b1;
        #(WORD);
        force_right <= 1'b0;

        // Force word 0 only, the hold carries it into word 1
        kind[196] = FORCED;
        #(longint'(196 + DELAY + 2) * CROSSING - WORD + 500 - $time);
        $display("[%0t ps] side force on word 0 of frame 196", $time);
        force_left <= 1'b1;
        #(WORD);
        force_left <= 1'b0;

        // Leave out one write, which faults its window
        wait_crossing(230);
        $display("[%0t ps] frame 240 not written", $time);
        skipped = 240;

        // Lose a lock for five crossings
        mark_frames(at(280), at(285), FORCED);
        wait_crossing(280);
        $display("[%0t ps] PLL lock lost for five crossings", $time);
        locked <= 3'b101;
        wait_crossing(285);
        locked <= 3'b111;

        // Reset the output word domain in the middle of a frame
        mark_frames(at(330) + WORD / 2, at(330) + WORD / 2 + 5 * WORD, FORCED);
        #(at(330) + WORD / 2 - $time);
        $display("[%0t ps] output reset", $time);
        word_reset <= 1'b1;
        #(5 * WORD);
        word_reset <= 1'b0;

        // Reset the processing domain, and bring the counter back at the next orbit start
        mark_frames(at(400), at(480), FORCED);
        wait_crossing(400);
        $display("[%0t ps] processing reset", $time);
        reset <= 1'b1;
        counter_valid <= 1'b0;
        reset_time = $time;
        wait_crossing(402);
        reset <= 1'b0;
        wait_crossing(480);
        counter_valid <= 1'b1;

        // Write in the last ticks that still meet the read, then one tick later
        wait_crossing(600);
        $display("[%0t ps] writes at tick 2 of crossing N + %0d", $time, DELAY);
        lag = DELAY;
        write_tick = 2;
        wait_crossing(660);
        $display("[%0t ps] writes at tick 0 of crossing N + %0d, the latest", $time, DELAY + 1);
        lag = DELAY + 1;
        write_tick = 0;
        wait_crossing(720);
        $display("[%0t ps] writes at tick 1 of crossing N + %0d, one tick late", $time, DELAY + 1);
        write_tick = 1;
        wait_crossing(780);
        lag = 11;
        write_tick = 0;

        // Write one crossing before the earliest, then at the earliest
        wait_crossing(830);
        $display("[%0t ps] writes at crossing N + %0d, one crossing early", $time, EARLIEST - 1);
        lag = EARLIEST - 1;
        wait_crossing(870);
        $display("[%0t ps] writes at crossing N + %0d, the earliest", $time, EARLIEST);
        lag = EARLIEST;
        wait_crossing(910);
        lag = 11;

        // Hold the left force over two training windows and the right force over a third
        mark_held_force(950, 1110);
        wait_crossing(950);
        $display("[%0t ps] left side force held over the windows of frames %0d and %0d", $time,
                 ORBIT * 7 + ORBIT - TRAINING, ORBIT * 8 + ORBIT - TRAINING);
        force_left <= 1'b1;
        wait_crossing(1110);
        force_left <= 1'b0;
        mark_held_force(1195, 1225);
        wait_crossing(1195);
        $display("[%0t ps] right side force held over the window of frame %0d", $time, ORBIT * 9 + ORBIT - TRAINING);
        force_right <= 1'b1;
        wait_crossing(1225);
        force_right <= 1'b0;

        wait_crossing(FRAMES - 60);
        writing = 1'b0;
        wait_crossing(FRAMES + DELAY + 6);
        check(frames_checked > 900, $sformatf("%0d frames checked", frames_checked));
        check(pin_frames > 900, $sformatf("%0d frames read at the pins", pin_frames));
        $display("%0d frames checked, %0d read at the pins", frames_checked, pin_frames);
        $display("%0d normal, %0d idle, %0d idle in word 1 only, %0d training under a held force, %0d after such a window, %0d not checked",
                 kind_count[NORMAL], kind_count[FORCED], kind_count[WORD_ONE], kind_count[WINDOW], kind_count[AFTER_WINDOW],
                 kind_count[ANY]);
        check(kind_count[FORCED] > 100 && kind_count[WORD_ONE] == 1 && kind_count[WINDOW] == 3 * TRAINING &&
              kind_count[AFTER_WINDOW] == 3, "every scenario reached the outputs");
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
