// Host scenario

    localparam [47:0] READOUT_MAC          = 48'h02CC00000003;
    localparam [31:0] READOUT_IP           = 32'hC0A80A14;
    localparam [15:0] READOUT_DESTINATION  = 16'd50700;
    localparam [31:0] BOARD_ID             = 32'h53434331;
    localparam integer HOST_LATENCY        = 150;
    localparam integer HOST_EVENTS         = 7;
    localparam integer EVENT_BYTES         = 208;

    reg     host_enabled = 1'b0;
    reg     rejoin_enabled = 1'b0;
    reg     host_done = 1'b0;
    integer host_passed = 0;
    integer host_failed = 0;
    integer host_target [0:HOST_EVENTS-1];

    task automatic host_check(input bit condition, input string rule);
        if (condition) begin
            host_passed++;
            $display("[%0.1f ns] host: pass: %0s", $realtime, rule);
        end else begin
            host_failed++;
            fail({"host: ", rule});
        end
    endtask

    // Place one accept for each target line so that its event selects that line's crossing
    // Two pairs of targets are on consecutive crossings, and one pair straddles the
    // start of a training window.
    task plan_host;
        integer k;
        begin
            host_enabled = 1'b1;
            host_target[0] = 20;
            host_target[1] = 21;
            host_target[2] = 100;
            host_target[3] = 255;
            host_target[4] = 256;
            host_target[5] = 300;
            host_target[6] = 350;
            if (line_count <= host_target[HOST_EVENTS - 1] + 1)
                fail($sformatf("host scenario needs more than %0d vector lines, the case has %0d",
                               host_target[HOST_EVENTS - 1] + 1, line_count));
            for (k = 0; k < HOST_EVENTS; k = k + 1)
                planned_edge[k] = frame_edge(line_frame[host_target[k]]) + HOST_LATENCY - counter_lead - (BCR_LOAD - 8);
            planned_count = HOST_EVENTS;
            $display("host: %0d accepts planned, level-0 latency %0d, targets at lines %0d to %0d",
                     HOST_EVENTS, HOST_LATENCY, host_target[0], host_target[HOST_EVENTS - 1]);
        end
    endtask

    // Read or write one register with the next number
    task automatic host_access(input bit write, input [15:0] address, input [31:0] data, output reply_t reply);
        access(0, write, {16'd0, address}, data, reply);
        if (!reply.present)
            $display("[%0.1f ns] host: no reply to the %0s of 0x%04h after four tries", $realtime,
                     write ? "write" : "read", address);
    endtask

    function automatic bit host_ok(input reply_t reply);
        return reply.present && reply.status == STATUS_OK;
    endfunction

    // Take the first ARP frame from the board within a time limit
    task automatic next_arp(output frame_t frame, output bit found, input longint timeout_ns);
        longint limit;
        limit = $time + timeout_ns;
        while (arp_frames.size() == 0 && $time < limit)
            #20;
        found = arp_frames.size() != 0;
        if (found)
            frame = arp_frames.pop_front();
    endtask

    function automatic [223:0] record_frame(input frame_t frame, input int at);
        reg [223:0] value;
        for (int i = 0; i < 28; i++)
            value = {value[215:0], frame[at + i]};
        return value;
    endfunction

    function automatic [55:0] record_segments(input frame_t frame, input int at);
        reg [55:0] value;
        for (int i = 0; i < 7; i++)
            value = {value[47:0], frame[at + i]};
        return value;
    endfunction

    // Check the three crossing records of one event against the frames the front end sent
    // The records are placed by the event's own N, so that they are checked apart from the accept crossing.
    task automatic check_records(input frame_t frame, input int base, input int k, input int selected);
        integer q;
        integer at;
        integer bad;
        reg [223:0] want_left;
        reg [223:0] want_right;
        reg [55:0]  want_segments;
        reg [7:0]   want_status;
        reg [7:0]   status;
        string      detail;
        bad = 0;
        detail = "";
        for (int j = 0; j < 3; j++) begin
            q = selected - 1 + j;
            at = base + 16 + 64 * j;
            status = frame[at + 63];
            if (frame_is_training(q)) begin
                want_left = {EMPTY_HITS, 8'h00};
                want_right = {EMPTY_HITS, 8'h00};
                if (record_frame(frame, at) != want_left || record_frame(frame, at + 28) != want_right || status[3] != 1'b1) begin
                    bad++;
                    detail = {detail, $sformatf(" record %0d (crossing %0d, training) status %02h", j, frame_number[q], status)};
                end
            end else begin
                want_left = side_frame(q, 0);
                want_right = side_frame(q, 1);
                want_segments = frame_line[q] >= 0 ? {line_seg0[frame_line[q]], line_seg1[frame_line[q]]} : 56'd0;
                want_status = 8'h00;
                if (record_frame(frame, at) != want_left || record_frame(frame, at + 28) != want_right
                    || record_segments(frame, at + 56) != want_segments || status != want_status) begin
                    bad++;
                    detail = {detail, $sformatf(" record %0d (crossing %0d) segments %014h against %014h, status %02h, frames %0s",
                                                j, frame_number[q], record_segments(frame, at + 56), want_segments, status,
                                                record_frame(frame, at) == want_left && record_frame(frame, at + 28) == want_right
                                                ? "equal" : "differ")};
                end
            end
        end
        host_check(bad == 0, $sformatf("event %0d records of crossings %0d to %0d:%0s; each record must hold the raw frames of its crossing, the segments sent for it and its status, with empty slots, a check of 0 and status bit 3 in a training crossing (specification, Event format)",
                                       k, frame_number[selected - 1], frame_number[selected + 1], bad == 0 ? " as sent" : detail));
    endtask

    // Check one readout datagram, its header and its events
    task automatic check_datagram(input frame_t frame, input [15:0] epoch_now, output integer orbit_first,
                                  output integer orbit_last);
        integer events;
        integer base;
        integer expected_m;
        integer expected_n;
        integer m;
        integer n;
        integer orbit;
        integer orbit_step;
        integer first_orbit_frame;
        integer selected;
        reg [7:0] flags;
        host_check(read48(frame, 0) == READOUT_MAC && read48(frame, 6) == BOARD_MAC && read16(frame, 12) == 16'h0800
                   && frame[14] == 8'h45 && ones_sum(frame, 14, 20) == 16'hFFFF && frame[23] == 8'd17
                   && read32(frame, 26) == BOARD_ADDRESS && read32(frame, 30) == READOUT_IP
                   && read16(frame, 34) == READOUT_PORT && read16(frame, 36) == READOUT_DESTINATION,
                   $sformatf("datagram from %012h %08h port %0d to %012h %08h port %0d; readout leaves port %0d to the readout address and port that the host wrote (register protocol, Ports)",
                             read48(frame, 6), read32(frame, 26), read16(frame, 34), read48(frame, 0), read32(frame, 30),
                             read16(frame, 36), READOUT_PORT));
        events = frame[44];
        host_check(read16(frame, 38) == 16'(16 + EVENT_BYTES * events) && frame.size() >= 50 + EVENT_BYTES * events,
                   $sformatf("datagram UDP length %0d for %0d events; the payload is the 8-byte header and %0d bytes per event (register protocol, Readout datagrams)",
                             read16(frame, 38), events, EVENT_BYTES));
        host_check(read16(frame, 42) == epoch_now && events == HOST_EVENTS && frame[45] == 8'h00 && read32(frame, 46) == 32'd0,
                   $sformatf("datagram header epoch %04h, %0d events, flags %02h, number %0d; the first datagram after power-up is number 0, carries the board's epoch (%04h) and is sent when seven events wait, with no truncation flag (register protocol, Readout datagrams; specification, Readout)",
                             read16(frame, 42), events, frame[45], read32(frame, 46), epoch_now));
        orbit_first = -1;
        orbit_last = -1;
        if (events > HOST_EVENTS || read16(frame, 38) != 16'(16 + EVENT_BYTES * events))
            return;
        for (int k = 0; k < events; k++) begin
            base = 50 + EVENT_BYTES * k;
            flags = frame[base + 1];
            host_check(frame[base] == 8'hE5 && flags == 8'h00 && read16(frame, base + 2) == 16'(HOST_LATENCY)
                       && read32(frame, base + 4) == k,
                       $sformatf("event %0d marker %02h, flags %02h, latency %0d, event number %0d; an event starts with 0xE5, is neither truncated nor from calibration copy 1, records the level-0 latency in force (%0d) and is numbered from 0 since power-up (specification, Event format)",
                                 k, frame[base], flags, read16(frame, base + 2), read32(frame, base + 4), HOST_LATENCY));
            expected_m = pin_crossing(planned_edge[k]);
            expected_n = wrap(expected_m - HOST_LATENCY);
            m = read16(frame, base + 8);
            n = read16(frame, base + 10);
            host_check(m == expected_m && n == expected_n,
                       $sformatf("event %0d accept crossing M %0d, selected crossing N %0d, against M %0d and N %0d; M is the crossing counter at the crossing whose bit A carried the accept and N = M - L (specification, Timing pair and Ring buffer)",
                                 k, m, n, expected_m, expected_n));

            // Find the frame that carried the event's own N, next to the one that the accept selects
            selected = line_frame[host_target[k]] + wrap(n - expected_n + ORBIT_LENGTH / 2) - ORBIT_LENGTH / 2;
            if (selected < 1 || selected + 1 >= frame_total || selected - line_frame[host_target[k]] > 4
                || line_frame[host_target[k]] - selected > 4) begin
                host_check(0, $sformatf("event %0d selected crossing %0d lies more than four crossings from %0d, so its records cannot be placed",
                                        k, n, expected_n));
                continue;
            end

            // Check the orbit numbers against the orbit steps between the selected frames
            orbit = read32(frame, base + 12);
            if (k == 0) begin
                orbit_first = orbit;
                first_orbit_frame = selected;
            end else begin
                orbit_step = (selected + frame_number[0]) / ORBIT_LENGTH - (first_orbit_frame + frame_number[0]) / ORBIT_LENGTH;
                host_check(orbit - orbit_first == orbit_step,
                           $sformatf("event %0d orbit %0d, %0d after event 0; the orbit number of crossing N counts the orbits since power-up, so it steps by the %0d orbit starts between the two selected crossings (specification, Event format)",
                                     k, orbit, orbit - orbit_first, orbit_step));
            end
            orbit_last = orbit;
            check_records(frame, base, k, selected);
        end
    endtask

    // Wait for the PHY, resolve the board's address and open a session
    task automatic host_open(output reg [15:0] epoch_now);
        reply_t reply;
        frame_t frame;
        bit     found;
        wait (phy_reset_n === 1'b1);
        $display("[%0.1f ns] host: PHY released from reset", $realtime);
        if ($realtime < 20000.0)
            #(20000.0 - $realtime);

        // Resolve the board's address
        arp_frames = {};
        send_frame(arp_frame(48'hFFFFFFFFFFFF, client_mac[0], client_ip[0], 16'd1, 48'd0, BOARD_ADDRESS));
        next_arp(frame, found, 10000);
        host_check(found && read48(frame, 0) == client_mac[0] && read16(frame, 12) == 16'h0806
                   && read16(frame, 20) == 16'd2 && read48(frame, 22) == BOARD_MAC
                   && read32(frame, 28) == BOARD_ADDRESS && read32(frame, 38) == client_ip[0],
                   "ARP request for 192.168.10.2 answered with MAC 02:53:43:43:00:01; the board answers ARP for its own address (interface, Ports)");

        // Open a session
        open_session(0, reply);
        epoch_now = reply.epoch;
        host_check(host_ok(reply) && reply.opcode == OPCODE_OPEN && reply.session == {reply.epoch, 16'd1}
                   && reply.data == client_token[0],
                   $sformatf("open answered status %0d, session %08h, token %0d, epoch %04h; the first open after power-up is ok with session {epoch, 1} and echoes the token (register protocol, Sessions, tokens and epochs)",
                             reply.status, reply.session, reply.data, reply.epoch));
    endtask

    initial begin : host_sequence
        reply_t    reply;
        frame_t    frame;
        bit        found;
        reg [15:0] epoch_now;
        reg [31:0] value;
        reg [31:0] right_value;
        integer    orbit_before;
        integer    orbit_after;
        integer    orbit_first;
        integer    orbit_last;
        integer    pairs [0:3];
        real       limit;
        string     text;
        integer    corrupt [0:2];
        integer    corrupt_count;
        integer    want_checks [0:1];
        wait (sources_ready);
        if (host_enabled && !rejoin_enabled) begin
            host_open(epoch_now);

            send_request(0, OPCODE_STATUS, 16'd0, 32'd0);
            next_reply(0, reply);
            host_check(reply.present && reply.status == STATUS_OK && reply.data == {epoch_now, 8'd1, 8'd1},
                       $sformatf("status word 0 reads %08h; it holds the epoch, protocol version 1 and one valid table entry (register protocol, Status words)",
                                 reply.data));

            // Read the constants and the clock state
            host_access(0, 16'h0000, 0, reply);
            host_check(host_ok(reply) && reply.data == BOARD_ID,
                       $sformatf("board_id reads %08h; it is the constant %08h (interface, Register map)", reply.data, BOARD_ID));
            host_access(0, 16'h0001, 0, reply);
            host_check(host_ok(reply) && reply.data == BUILD,
                       $sformatf("build reads %08h; it is the source revision given to the image, %08h here (interface, Register map)",
                                 reply.data, BUILD));
            host_access(0, 16'h0003, 0, reply);
            $display("[%0.1f ns] host: clock_status reads %08h at its first read", $realtime, reply.data);
            host_access(0, 16'h0003, 0, reply);
            host_check(host_ok(reply) && reply.data == 32'h0000001F,
                       $sformatf("clock_status reads %08h at its second read; with the crossing clock present and every PLL locked it is 0000001f, and the first read clears bit 8 (interface, Register map)",
                                 reply.data));

            // Set the level-0 latency, then try a value out of range
            host_access(0, 16'h0101, 0, reply);
            host_check(host_ok(reply) && reply.data == 32'd100,
                       $sformatf("level0_latency reads %0d after power-up; its reset value is 100 (interface, Register map)", reply.data));
            host_access(1, 16'h0101, HOST_LATENCY, reply);
            host_check(host_ok(reply) && reply.data == HOST_LATENCY,
                       $sformatf("write of %0d to level0_latency answered status %0d; a value from 20 to 400 is accepted (interface, Register map)",
                                 HOST_LATENCY, reply.status));
            host_access(0, 16'h0101, 0, reply);
            host_check(host_ok(reply) && reply.data == HOST_LATENCY,
                       $sformatf("level0_latency reads %0d back after the write of %0d (interface, Register map)", reply.data, HOST_LATENCY));
            host_access(1, 16'h0101, 401, reply);
            host_check(reply.present && reply.status == STATUS_TIMEOUT,
                       $sformatf("write of 401 to level0_latency answered status %0d; a value out of range is refused with the timeout status (%0d) (interface, Register map)",
                                 reply.status, STATUS_TIMEOUT));
            host_access(0, 16'h0101, 0, reply);
            host_check(host_ok(reply) && reply.data == HOST_LATENCY,
                       $sformatf("level0_latency reads %0d after the refused write; a refused write changes nothing (interface, Register map)", reply.data));

            // Write the link offset that the counter resets already assume, with the unused bits set
            host_access(1, 16'h0100, {20'hFFFFF, 12'(link_offset)}, reply);
            host_check(host_ok(reply),
                       $sformatf("write of %08h to link_offset answered status %0d; link_offset accepts writes (interface, Register map)",
                                 {20'hFFFFF, 12'(link_offset)}, reply.status));
            host_access(0, 16'h0100, 0, reply);
            host_check(host_ok(reply) && reply.data == {20'd0, 12'(link_offset)},
                       $sformatf("link_offset reads %08h back; a write ignores the unused bits, which read 0 (interface, Register map)", reply.data));

            // Write a read-only register
            host_access(1, 16'h0000, ~BOARD_ID, reply);
            host_check(reply.present && reply.status == STATUS_TIMEOUT,
                       $sformatf("write to board_id answered status %0d; a write to a read-only register is answered with the timeout status (%0d) (interface, Register map)",
                                 reply.status, STATUS_TIMEOUT));
            host_access(0, 16'h0000, 0, reply);
            host_check(host_ok(reply) && reply.data == BOARD_ID,
                       $sformatf("board_id reads %08h after the refused write; a refused write changes nothing (interface, Register map)", reply.data));

            // Set the readout destination and answer the board's ARP for it
            host_access(1, 16'h0501, {16'd0, READOUT_DESTINATION}, reply);
            host_check(host_ok(reply), $sformatf("write of %0d to readout_port answered status %0d (interface, Register map)",
                                                 READOUT_DESTINATION, reply.status));
            arp_frames = {};
            host_access(1, 16'h0500, READOUT_IP, reply);
            host_check(host_ok(reply), $sformatf("write of %08h to readout_address answered status %0d (interface, Register map)",
                                                 READOUT_IP, reply.status));
            next_arp(frame, found, 20000);
            host_check(found && read48(frame, 0) == 48'hFFFFFFFFFFFF && read16(frame, 20) == 16'd1
                       && read48(frame, 22) == BOARD_MAC && read32(frame, 28) == BOARD_ADDRESS && read32(frame, 38) == READOUT_IP,
                       $sformatf("%0s; the board finds the readout host by ARP once its address is set (interface, Ports)",
                                 found ? $sformatf("board sent ARP operation %0d from %012h for %08h", read16(frame, 20), read48(frame, 22), read32(frame, 38))
                                       : "board sent no ARP request within 20 us"));
            send_frame(arp_frame(BOARD_MAC, READOUT_MAC, READOUT_IP, 16'd2, BOARD_MAC, BOARD_ADDRESS));
            host_access(0, 16'h0500, 0, reply);
            value = reply.data;
            host_access(0, 16'h0501, 0, reply);
            host_check(host_ok(reply) && value == READOUT_IP && reply.data == {16'd0, READOUT_DESTINATION},
                       $sformatf("readout_address and readout_port read %08h and %0d back (interface, Register map)", value, reply.data));
            host_access(0, 16'h0102, 0, reply);
            orbit_before = reply.data[31:16];
            host_check(host_ok(reply) && reply.data[11:0] < ORBIT_LENGTH,
                       $sformatf("crossing_status reads crossing %0d of orbit %0d; the crossing lies inside the orbit of %0d (interface, Register map)",
                                 reply.data[11:0], reply.data[31:16], ORBIT_LENGTH));

            // Read the link status of a pair at each end of both sides once the vectors begin
            wait (alignment_checked);
            pairs[0] = 0;
            pairs[1] = 15;
            pairs[2] = 16;
            pairs[3] = 31;
            for (int p = 0; p < 4; p++) begin
                host_access(0, 16'h0200 + 16'(4 * pairs[p]), 0, reply);
                host_check(host_ok(reply) && reply.data[0] == 1'b1,
                           $sformatf("link_status[%0d] reads %08h after the warm-up; bit 0 shows the pair aligned (interface, Register map)",
                                     pairs[p], reply.data));
            end

            // Receive the datagram of the seven planned events
            limit = ttc_edge[planned_edge[HOST_EVENTS - 1]] + 40000.0;
            while (readout_frames.size() == 0 && $realtime < limit)
                #100;
            host_check(readout_frames.size() != 0,
                       $sformatf("%0d readout datagrams within 40 us of the seventh accept; a datagram is sent when seven events wait (specification, Readout)",
                                 readout_frames.size()));
            if (readout_frames.size() != 0) begin
                frame = readout_frames.pop_front();
                $display("[%0.1f ns] host: readout datagram of %0d bytes", $realtime, frame.size());

                // Flip up to three bytes of the datagram on request, to see the checks fail
                if ($value$plusargs("host_corrupt=%s", text)) begin
                    corrupt_count = $sscanf(text, "%d,%d,%d", corrupt[0], corrupt[1], corrupt[2]);
                    for (int i = 0; i < corrupt_count; i++)
                        if (corrupt[i] >= 0 && corrupt[i] < frame.size()) begin
                            frame[corrupt[i]] = ~frame[corrupt[i]];
                            $display("[%0.1f ns] host: planted: byte %0d of the datagram inverted", $realtime, corrupt[i]);
                        end
                end
                check_datagram(frame, epoch_now, orbit_first, orbit_last);
            end

            // Read the counts that the readout leaves
            host_access(0, 16'h0104, 0, reply);
            host_check(host_ok(reply) && reply.data == HOST_EVENTS,
                       $sformatf("accept_count reads %0d; it counts the %0d accepts sent since power-up (interface, Register map)",
                                 reply.data, HOST_EVENTS));
            host_access(0, 16'h0502, 0, reply);
            host_check(host_ok(reply) && reply.data == {16'd1, 16'd0},
                       $sformatf("readout_counts reads %08h; one datagram sent and no event truncated (interface, Register map)", reply.data));
            host_access(0, 16'h0503, 0, reply);
            host_check(host_ok(reply) && reply.data == 32'd0,
                       $sformatf("receive_errors reads %08h; no frame had a bad frame check or found the receive FIFO full (interface, Register map)",
                                 reply.data));

            // Read the side error counts
            // A frame fails its check only when its data do, so each planted bit error of a data frame
            // counts once on its side, and no frame of these runs reads outside its window.
            want_checks[0] = 0;
            want_checks[1] = 0;
            for (int k = 0; k < 4; k++)
                if (error_pair[k] >= 0 && !frame_is_training(error_frame[k])
                    && frame_end(error_frame[k], error_pair[k] / 16) + 4.0 * CROSSING < $realtime)
                    want_checks[error_pair[k] / 16]++;
            read_side_errors(value, right_value, found);
            host_check(found && value[31:16] == 16'd0 && right_value[31:16] == 16'd0,
                       $sformatf("side_errors reads %08h and %08h, window faults %0d and %0d; no frame of the run reads outside its latency buffer window (interface, Register map)",
                                 value, right_value, value[31:16], right_value[31:16]));
            host_check(found && value[15:0] == 16'(want_checks[0]) && right_value[15:0] == 16'(want_checks[1]),
                       $sformatf("side_errors reads %08h and %08h, frames failing the check %0d and %0d; with %0d and %0d planted bit errors in data frames it counts %0d and %0d (interface, Register map; specification, Input links)",
                                 value, right_value, value[15:0], right_value[15:0], want_checks[0], want_checks[1],
                                 want_checks[0], want_checks[1]));
            host_access(0, 16'h0102, 0, reply);
            orbit_after = reply.data[31:16];
            host_check(host_ok(reply) && orbit_first >= orbit_before && orbit_last <= orbit_after,
                       $sformatf("event orbits %0d to %0d lie between the orbits %0d and %0d that crossing_status read before the accepts and after the datagram (interface, Register map; specification, Event format)",
                                 orbit_first, orbit_last, orbit_before, orbit_after));
            host_check(stray_frames == 0 && board_frame_errors == 0 && board_gap_errors == 0 && malformed_replies == 0
                       && readout_frames.size() == 0,
                       $sformatf("board frames: %0d stray, %0d with a bad preamble or check, %0d after a short gap, %0d malformed replies, %0d further datagrams; every frame is well formed and expected",
                                 stray_frames, board_frame_errors, board_gap_errors, malformed_replies, readout_frames.size()));
            $display("[%0.1f ns] host: sequence ended, %0d checks passed, %0d failed", $realtime, host_passed, host_failed);
            host_done = 1'b1;
        end
    end

    // Link rejoin scenario

    localparam integer REJOIN_LINE   = 200;
    localparam integer REJOIN_HOLD   = 40;
    localparam integer REJOIN_RUN    = 8;
    localparam integer REJOIN_ORBITS = 8;

    reg outage_open = 1'b0;

    task plan_rejoin;
        begin
            host_enabled = 1'b1;
            rejoin_enabled = 1'b1;
            if (passes < 3 || line_count <= REJOIN_LINE)
                fail($sformatf("rejoin scenario needs three passes of more than %0d vector lines, it has %0d of %0d",
                               REJOIN_LINE, passes, line_count));
            $display("host: left link reset from line %0d of pass 0, right link reset from line %0d of pass 1, each held %0d crossings between the writes",
                     REJOIN_LINE, REJOIN_LINE, REJOIN_HOLD);
        end
    endtask

    // Keep marking the frames a little ahead of the front end while a side is out
    // The write and its reply take about 2 us, so the reset begins and ends at a
    // time that is known only when the reply arrives.
    initial begin : outage_watch
        integer now;
        wait (sources_ready);
        if (rejoin_enabled)
            forever begin
                if (outage_open) begin
                    now = frame_sent_now();
                    mark(now, now + 20, 1'b0);
                end
                #(CROSSING);
            end
    end

    // Wait until the checker has received frame q, for at most 40 crossings after its due time
    task automatic wait_observed(input integer q);
        real limit;
        limit = arrival[q] + 56.0 * CROSSING;
        while (!observed[q] && $realtime < limit)
            #(CROSSING);
    endtask

    task automatic read_side_errors(output reg [31:0] left, output reg [31:0] right, output bit ok);
        reply_t reply;
        host_access(0, 16'h0280, 0, reply);
        left = reply.data;
        ok = host_ok(reply);
        host_access(0, 16'h0281, 0, reply);
        right = reply.data;
        ok = ok && host_ok(reply);
        $display("[%0.1f ns] host: side_errors reads %08h and %08h", $realtime, left, right);
    endtask

    // Hold one side in reset through domain_reset from a planned frame on, then wait for its rejoin
    task automatic reset_side(input integer side, input integer start);
        reply_t reply;
        string  name;
        integer first;
        integer held;
        integer released;
        integer rejoin;
        integer windows;
        integer run;
        integer q;
        name = side ? "right" : "left";
        if (arrival[start] > $realtime)
            #(arrival[start] - $realtime);

        // Allow flagged frames from here on
        first = frame_sent_now();
        mark(first - 17, first + 20, 1'b0);
        outage_open = 1'b1;

        // Hold the side, then release it
        $display("[%0.1f ns] host: %0s link reset requested at frame %0d", $realtime, name, first);
        host_access(1, 16'h0004, side ? 32'd2 : 32'd1, reply);
        host_check(host_ok(reply),
                   $sformatf("write of %0d to domain_reset answered status %0d; writing 1 to bit %0d holds the %0s link side in reset (interface, Register map)",
                             side ? 2 : 1, reply.status, side, name));
        held = frame_sent_now();
        mark(held + 4, held + REJOIN_HOLD - 1, 1'b1);
        #(REJOIN_HOLD * CROSSING);
        host_access(1, 16'h0004, 32'd0, reply);
        host_check(host_ok(reply),
                   $sformatf("write of 0 to domain_reset answered status %0d; writing 0 releases the %0s link side (interface, Register map)",
                             reply.status, name));
        released = frame_sent_now();
        next_epoch({name, " link reset"});
        $display("[%0.1f ns] host: %0s side held from frame %0d at the latest, released by frame %0d", $realtime, name,
                 held, released);

        // Take the rejoin at the first run of exactly compared data frames after the release
        // The outputs stay flagged until every pair of the side is aligned again, and the
        // side may need more than one training window, so the frames stay marked until then.
        run = 0;
        q = released;
        while (run < REJOIN_RUN && q < released + REJOIN_ORBITS * ORBIT_LENGTH && q < check_end) begin
            wait_observed(q);
            if (!frame_is_training(q))
                run = observed[q] && exact_data[q] ? run + 1 : 0;
            q = q + 1;
        end
        outage_open = 1'b0;
        rejoin = q - 1;
        for (int k = 0; k < REJOIN_RUN - 1; k++) begin
            rejoin = rejoin - 1;
            while (frame_is_training(rejoin))
                rejoin = rejoin - 1;
        end
        windows = 0;
        for (int k = released + 1; k <= rejoin; k++)
            if (frame_is_training(k) && !frame_is_training(k - 1))
                windows++;
        $display("[%0.1f ns] host: %0s side flagged frames allowed from frame %0d to %0d", $realtime, name, first - 17,
                 frame_sent_now() + 20);
        host_check(run == REJOIN_RUN,
                   $sformatf("%0s side %0s; a reset side realigns at a training window without help from the host, and its frames then carry data again (specification, Resets)",
                             name, run == REJOIN_RUN ? $sformatf("rejoined at frame %0d (crossing %0d), %0d training windows after its release, the first of %0d data frames in a row compared exactly",
                                                                 rejoin, frame_number[rejoin], windows, REJOIN_RUN)
                                                     : $sformatf("not back within %0d orbits of its release", REJOIN_ORBITS)));
    endtask

    // Check both counts against the values they must keep
    task automatic check_side_errors(input reg [31:0] left, input reg [31:0] right, input bit ok,
                                     input reg [31:0] left_want, input reg [31:0] right_want, input string when,
                                     input string rule);
        host_check(ok && left == left_want,
                   $sformatf("side_errors of the left side (0x0280) reads %08h %0s, expected %08h; %0s (interface, Register map; specification, Input links and Resets)",
                             left, when, left_want, rule));
        host_check(ok && right == right_want,
                   $sformatf("side_errors of the right side (0x0281) reads %08h %0s, expected %08h; %0s (interface, Register map; specification, Input links and Resets)",
                             right, when, right_want, rule));
    endtask

    initial begin : rejoin_sequence
        reg [15:0] epoch_now;
        reg [31:0] left;
        reg [31:0] right;
        reg [31:0] left_before;
        reg [31:0] right_before;
        integer    first_data;
        bit        ok;
        wait (sources_ready);
        if (rejoin_enabled) begin
            host_open(epoch_now);

            // Read the counts once the first data frame of the vectors has left the board
            wait (alignment_checked);
            first_data = pass_start[0];
            while (frame_is_training(first_data))
                first_data = first_data + 1;
            wait_observed(first_data);
            read_side_errors(left, right, ok);
            check_side_errors(left, right, ok, 32'd0, 32'd0, "after power-up",
                              "no bit error is planted, and the first frame after the training window in which a side's last pairs lock fails only because those pairs are not yet aligned, which neither count takes");

            // Reset the left side in mid-traffic
            left_before = left;
            right_before = right;
            reset_side(0, pass_start[0] + REJOIN_LINE);
            read_side_errors(left, right, ok);
            check_side_errors(left, right, ok, left_before, right_before, "after the left link reset and rejoin",
                              "both counts are unchanged, because the frames of a side that fail only because its pairs are not aligned count in neither field and a link reset loads no crossing counter");

            // Reset the right side in the next pass
            left_before = left;
            right_before = right;
            reset_side(1, pass_start[1] + REJOIN_LINE);
            read_side_errors(left, right, ok);
            check_side_errors(left, right, ok, left_before, right_before, "after the right link reset and rejoin",
                              "both counts are unchanged, because the frames of a side that fail only because its pairs are not aligned count in neither field and a link reset loads no crossing counter");

            $display("[%0.1f ns] host: sequence ended, %0d checks passed, %0d failed", $realtime, host_passed, host_failed);
            host_done = 1'b1;
        end
    end

    task finish_host;
        if (host_enabled && !host_done)
            fail($sformatf("host: the sequence had not ended when the run ended (%0d checks passed, %0d failed)",
                           host_passed, host_failed));
        if (host_enabled)
            $display("host: %0d checks passed, %0d failed", host_passed, host_failed);
    endtask
