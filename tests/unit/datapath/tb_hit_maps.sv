// Hit map unit testbench
`timescale 1ps / 1ps

module tb_hit_maps #(
    parameter integer LATENCY = 3
);

    localparam integer PERIOD = 8316;
    localparam integer FRAMES = 2048;
    localparam integer WRITES = 4096;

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

    // Clock and tick
    reg clock = 1'b0;
    always #(PERIOD / 2) clock = !clock;

    reg        reset = 1'b1;
    reg [1:0]  tick = 2'd0;
    integer    cycle = 0;

    always @(posedge clock) begin
        tick  <= tick == 2'd2 ? 2'd0 : tick + 2'd1;
        cycle <= cycle + 1;
    end

    // Unit under test
    reg          frame_valid = 1'b0;
    reg  [11:0]  frame_crossing = 12'd0;
    reg  [223:0] frame_left = 224'd0;
    reg  [223:0] frame_right = 224'd0;
    reg          frame_fault_left = 1'b0;
    reg          frame_fault_right = 1'b0;
    reg          frame_training = 1'b0;
    reg  [15:0]  orbit = 16'd0;
    reg          copy_select = 1'b0;
    reg          calibration_write = 1'b0;
    reg  [11:0]  calibration_address = 12'd0;
    reg  [7:0]   calibration_data = 8'd0;
    wire         calibration_ready;
    wire         calibration_done;
    wire         calibration_refused;
    wire         copy_in_use;
    wire [15:0]  copy_orbit;
    wire         map_strobe;
    wire [11:0]  map_crossing;
    wire [1343:0] lookback_map;
    wire [1343:0] rematch_map;
    wire [755:0] hits;
    wire         map_failed;
    wire [191:0] invalid_hits;

    hit_maps #(
        .LATENCY (LATENCY)
    ) dut (
        .clock               (clock),
        .reset               (reset),
        .tick                (tick),
        .frame_valid         (frame_valid),
        .frame_crossing      (frame_crossing),
        .frame_left          (frame_left),
        .frame_right         (frame_right),
        .frame_fault_left    (frame_fault_left),
        .frame_fault_right   (frame_fault_right),
        .frame_training      (frame_training),
        .orbit               (orbit),
        .copy_select         (copy_select),
        .calibration_write   (calibration_write),
        .calibration_address (calibration_address),
        .calibration_data    (calibration_data),
        .calibration_ready   (calibration_ready),
        .calibration_done    (calibration_done),
        .calibration_refused (calibration_refused),
        .copy_in_use         (copy_in_use),
        .copy_orbit          (copy_orbit),
        .map_strobe          (map_strobe),
        .map_crossing        (map_crossing),
        .lookback_map        (lookback_map),
        .rematch_map         (rematch_map),
        .hits                (hits),
        .failed              (map_failed),
        .invalid_hits        (invalid_hits)
    );

    // Expected outputs per frame
    reg [11:0]   expect_crossing [0:FRAMES-1];
    reg          expect_failed [0:FRAMES-1];
    reg          expect_copy [0:FRAMES-1];
    reg [15:0]   expect_orbit [0:FRAMES-1];
    reg [1343:0] expect_lookback [0:FRAMES-1];
    reg [1343:0] expect_rematch [0:FRAMES-1];
    reg [755:0]  expect_hits [0:FRAMES-1];
    reg [191:0]  expect_invalid [0:FRAMES-1];
    reg          expect_dropped [0:FRAMES-1];
    integer      strobe_cycle [0:FRAMES-1];
    integer      frames_sent = 0;
    integer      frames_checked = 0;

    // Note the cycle of every frame strobe out of reset
    integer frames_strobed = 0;

    always @(posedge clock)
        if (frame_valid && !reset) begin
            strobe_cycle[frames_strobed] = cycle;
            frames_strobed = frames_strobed + 1;
        end

    // Compare every map strobe with the next expected frame
    integer layer;

    always @(posedge clock)
        if (map_strobe) begin
            while (frames_checked < frames_sent && expect_dropped[frames_checked])
                frames_checked = frames_checked + 1;
            if (frames_checked >= frames_sent)
                check(1'b0, "map strobe without a frame");
            else begin : compare
                integer k;
                k = frames_checked;
                check(cycle - strobe_cycle[k] == LATENCY, $sformatf("crossing %0d latency %0d ticks", expect_crossing[k], cycle - strobe_cycle[k]));
                check(map_crossing == expect_crossing[k], $sformatf("crossing %0d number %0d", expect_crossing[k], map_crossing));
                check(map_failed == expect_failed[k], $sformatf("crossing %0d failed flag", expect_crossing[k]));
                check(copy_in_use == expect_copy[k], $sformatf("crossing %0d copy in use %0d", expect_crossing[k], copy_in_use));
                check(copy_orbit == expect_orbit[k], $sformatf("crossing %0d copy orbit %0d", expect_crossing[k], copy_orbit));
                for (layer = 0; layer < 6; layer = layer + 1) begin
                    check(lookback_map[224 * layer +: 224] == expect_lookback[k][224 * layer +: 224],
                          $sformatf("crossing %0d layer %0d look-back map", expect_crossing[k], layer));
                    check(rematch_map[224 * layer +: 224] == expect_rematch[k][224 * layer +: 224],
                          $sformatf("crossing %0d layer %0d rematch map", expect_crossing[k], layer));
                    check(hits[126 * layer +: 126] == expect_hits[k][126 * layer +: 126],
                          $sformatf("crossing %0d layer %0d hits %h expected %h", expect_crossing[k], layer,
                                    hits[126 * layer +: 126], expect_hits[k][126 * layer +: 126]));
                    check(invalid_hits[32 * layer +: 32] == expect_invalid[k][32 * layer +: 32],
                          $sformatf("crossing %0d layer %0d invalid count %0d expected %0d", expect_crossing[k], layer,
                                    invalid_hits[32 * layer +: 32], expect_invalid[k][32 * layer +: 32]));
                end
                frames_checked = frames_checked + 1;
                if (frames_checked % 100 == 0)
                    $display("[%0t ps] %0d frames checked, %0d passed, %0d failed", $time, frames_checked, passed, failed);
            end
        end

    // Host writes from a queue
    reg [11:0] write_address [0:WRITES-1];
    reg [7:0]  write_data [0:WRITES-1];
    reg        write_refused [0:WRITES-1];
    integer    write_select [0:WRITES-1];
    integer    writes_queued = 0;
    integer    writes_done = 0;
    integer    writes_refused = 0;
    reg        write_busy = 1'b0;
    reg        writer_hold = 1'b0;

    always @(posedge clock) begin
        if (!writer_hold)
            calibration_write <= 1'b0;
        if (calibration_done) begin
            check(write_busy, "write done without a write");
            check(calibration_refused == write_refused[writes_done],
                  $sformatf("write %0d to copy %0d layer %0d half-strip %0d refused %0d, expected %0d with copy %0d in use and copy %0d selected; a write to the copy in use, to the copy selected for the next window or outside the table is refused",
                            writes_done, write_address[writes_done][11], write_address[writes_done][10:8],
                            write_address[writes_done][7:0], calibration_refused, write_refused[writes_done], copy_in_use,
                            copy_select));
            if (write_refused[writes_done])
                writes_refused = writes_refused + 1;
            writes_done = writes_done + 1;
            write_busy <= 1'b0;
        end else if (!write_busy && !writer_hold && writes_done < writes_queued && calibration_ready) begin
            calibration_write   <= 1'b1;
            calibration_address <= write_address[writes_done];
            calibration_data    <= write_data[writes_done];
            write_busy          <= 1'b1;
            if (write_select[writes_done] >= 0)
                copy_select <= write_select[writes_done][0];
        end
    end

    // Read the stream and drive it
    integer    stream;
    integer    status;
    string     kind;
    string     path;
    integer    crossing_value, orbit_value, training_value, fault_left_value, fault_right_value, select_value;
    integer    failed_value, copy_value, copy_orbit_value;
    integer    copy_field, layer_field, half_strip_field, refused_field;
    reg [223:0] left_value, right_value;
    reg [1343:0] lookback_value, rematch_value;
    reg [755:0]  hits_value;
    reg [191:0]  invalid_value;
    reg [7:0]    data_value;

    // Wait for the next crossing and step just past its edge
    // Inputs change 1 ps after an edge, so that every edge sees them settled.
    task next_crossing;
        begin
            @(posedge clock);
            while (tick != 2'd2)
                @(posedge clock);
            #1;
        end
    endtask

    initial begin
        if (!$value$plusargs("stream=%s", path))
            path = "hit_stream.txt";
        stream = $fopen(path, "r");
        if (stream == 0) begin
            $display("cannot open %0s", path);
            $display("0 passed, 1 failed");
            $finish;
        end

        repeat (10) @(posedge clock);
        #1;
        reset <= 1'b0;
        repeat (4) @(posedge clock);

        while (!$feof(stream)) begin
            status = $fscanf(stream, "%s", kind);
            if (status != 1)
                break;
            if (kind == "#") begin
                status = $fgets(kind, stream);
            end else if (kind == "W" || kind == "V") begin
                // A V line changes the copy select in the clock that offers its write
                select_value = -1;
                if (kind == "V")
                    status = $fscanf(stream, "%d", select_value);
                status = $fscanf(stream, "%d %d %d %h %d", copy_field, layer_field, half_strip_field, data_value, refused_field);
                write_address[writes_queued] = {copy_field[0], layer_field[2:0], half_strip_field[7:0]};
                write_data[writes_queued]    = data_value;
                write_refused[writes_queued] = refused_field[0];
                write_select[writes_queued]  = select_value;
                writes_queued = writes_queued + 1;
            end else if (kind == "B") begin
                while (writes_done < writes_queued)
                    @(posedge clock);
            end else if (kind == "R") begin
                // Reset in the tick after the last strobe, and write in the first cycle after it
                // The frame in flight is lost at three ticks of latency, and at two it is already out.
                expect_dropped[frames_sent - 1] = LATENCY == 3;
                writer_hold <= 1'b1;
                @(posedge clock);
                #1;
                reset <= 1'b1;
                @(posedge clock);

                // Offer a write while in reset, which must not be taken
                #1;
                calibration_write   <= 1'b1;
                calibration_address <= 12'h000;
                calibration_data    <= 8'hAA;
                @(posedge clock);
                check(!calibration_done, "no write done in reset");

                // Offer the last frame again in the third and last reset cycle, which must leave no hit behind
                // Three cycles is the shortest reset that the reset synchronizer gives.
                #1;
                frame_valid       <= 1'b1;
                frame_fault_left  <= 1'b0;
                frame_fault_right <= 1'b0;
                frame_training    <= 1'b0;
                @(posedge clock);
                check(!calibration_done, "no write done in reset");
                #1;
                frame_valid <= 1'b0;
                status = $fscanf(stream, "%s", kind);
                status = $fscanf(stream, "%d %d %d %h %d", copy_field, layer_field, half_strip_field, data_value, refused_field);
                write_address[writes_queued] = {copy_field[0], layer_field[2:0], half_strip_field[7:0]};
                write_data[writes_queued]    = data_value;
                write_refused[writes_queued] = refused_field[0];
                write_select[writes_queued]  = -1;
                check(kind == "W", "a write follows the reset");
                check(!calibration_ready, "no write taken in reset");

                // Change the inputs just after the edge, so the next edge sees them
                #1;
                reset               <= 1'b0;
                calibration_write   <= 1'b1;
                calibration_address <= write_address[writes_queued];
                calibration_data    <= data_value;
                write_busy          <= 1'b1;
                writes_queued = writes_queued + 1;
                #(PERIOD / 2);
                check(calibration_ready, "write port ready in the first cycle after reset");
                @(posedge clock);
                #1;
                calibration_write <= 1'b0;
                writer_hold <= 1'b0;
                while (writes_done < writes_queued)
                    @(posedge clock);
            end else if (kind == "F") begin
                status = $fscanf(stream, "%d %d %d %d %d %d %h %h", crossing_value, orbit_value, training_value,
                                 fault_left_value, fault_right_value, select_value, left_value, right_value);
                status = $fscanf(stream, "%s %d %d %d %d %h %h %h %h", kind, crossing_value, failed_value, copy_value,
                                 copy_orbit_value, lookback_value, rematch_value, hits_value, invalid_value);
                if (status != 9) begin
                    check(1'b0, "expected line after frame");
                    break;
                end
                expect_crossing[frames_sent] = crossing_value[11:0];
                expect_failed[frames_sent]   = failed_value[0];
                expect_copy[frames_sent]     = copy_value[0];
                expect_orbit[frames_sent]    = copy_orbit_value[15:0];
                expect_lookback[frames_sent] = lookback_value;
                expect_rematch[frames_sent]  = rematch_value;
                expect_hits[frames_sent]     = hits_value;
                expect_invalid[frames_sent]  = invalid_value;
                expect_dropped[frames_sent]  = 1'b0;

                // Drive the frame for one tick at tick 0 and hold its data for the crossing
                next_crossing;
                frame_valid       <= 1'b1;
                frame_crossing    <= crossing_value[11:0];
                frame_left        <= left_value;
                frame_right       <= right_value;
                frame_fault_left  <= fault_left_value[0];
                frame_fault_right <= fault_right_value[0];
                frame_training    <= training_value[0];
                orbit             <= orbit_value[15:0];
                copy_select       <= select_value[0];
                frames_sent = frames_sent + 1;
                @(posedge clock);
                #1;
                frame_valid <= 1'b0;
            end
        end

        repeat (12) @(posedge clock);
        check(frames_checked == frames_sent, $sformatf("%0d of %0d frames seen", frames_checked, frames_sent));
        check(writes_done == writes_queued, $sformatf("%0d of %0d writes done", writes_done, writes_queued));
        $display("%0d frames, %0d writes, %0d of them to be refused (copy in use, copy selected for the next window or outside the table)",
                 frames_sent, writes_queued, writes_refused);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
