// Register protocol scenarios

    // Release the board's resets
    task automatic power_up();
        #100;
        ethernet_hold = 1'b0;
        processing_hold = 1'b0;
        #400;
    endtask

    task automatic test_arp();
        frame_t frame;
        $display("== ARP");
        send_frame(arp_frame(48'hFFFFFFFFFFFF, client_mac[0], client_ip[0], 16'd1, 48'd0, BOARD_ADDRESS));
        #3000;
        check(arp_frames.size() == 1, "ARP request is answered once");
        if (arp_frames.size() != 0) begin
            frame = arp_frames.pop_front();
            check(read48(frame, 0) == client_mac[0] && read16(frame, 20) == 16'd2
                  && read48(frame, 22) == BOARD_MAC && read32(frame, 28) == BOARD_ADDRESS
                  && read48(frame, 32) == client_mac[0] && read32(frame, 38) == client_ip[0],
                  "ARP reply carries the board's addresses");
        end
    endtask

    task automatic test_sessions();
        reply_t reply;
        reply_t other;
        $display("== sessions and registers of both domains");
        open_session(0, reply);
        check(reply_is(reply, OPCODE_OPEN, STATUS_OK, 16'd0) && reply.data == client_token[0],
              "client 0 opens a session");
        open_session(1, other);
        check(reply_is(other, OPCODE_OPEN, STATUS_OK, 16'd0) && other.session != reply.session
              && other.epoch == reply.epoch, "client 1 opens its own session in the same epoch");

        access(0, 0, 16'h0000, 0, reply);
        check(reply_is(reply, OPCODE_READ, STATUS_OK, 16'd1) && reply.data == 32'h53434331
              && reply.address == 32'h0000 && reply.session == client_session[0],
              "board_id reads back with the session and address echoed");
        access(1, 0, 16'h0001, 0, reply);
        check(reply_is(reply, OPCODE_READ, STATUS_OK, 16'd1) && reply.data == 32'h0000BEEF, "build reads back");
        access(0, 0, 16'h0002, 0, reply);
        check(reply_is(reply, OPCODE_READ, STATUS_OK, 16'd2) && reply.data == {16'd0, epoch}
              && reply.epoch == epoch && reply.session[31:16] == epoch, "epoch register matches the reply's epoch and session");
        access(1, 1, 16'h0101, 32'd250, reply);
        check(reply_is(reply, OPCODE_WRITE, STATUS_OK, 16'd2) && level0_latency == 9'd250,
              "level0_latency write reaches the processing domain");
        access(0, 0, 16'h0101, 0, reply);
        check(reply_is(reply, OPCODE_READ, STATUS_OK, 16'd3) && reply.data == 32'd250,
              "level0_latency reads back through the other client");
        access(0, 1, 16'h0101, 32'd401, reply);
        check(reply_is(reply, OPCODE_WRITE, STATUS_TIMEOUT, 16'd4) && level0_latency == 9'd250,
              "out-of-range level0_latency is refused with a timeout and keeps its value");
        access(1, 1, 16'h1000 + 16'h0100 * 2 + 16'd17, 32'h5A, reply);
        check(reply_is(reply, OPCODE_WRITE, STATUS_TIMEOUT, 16'd3), "calibration write to the copy in use is refused with a timeout");
        access(1, 1, 16'h1800 + 16'h0100 * 2 + 16'd17, 32'h5A, reply);
        check(reply_is(reply, OPCODE_WRITE, STATUS_OK, 16'd4) && calibration_table[12'h800 + 12'h200 + 17] == 8'h5A,
              "calibration write to the other copy lands");
        access(0, 0, 16'h0102, 0, reply);
        check(reply_is(reply, OPCODE_READ, STATUS_OK, 16'd5) && reply.data == {16'd77, 4'd0, 12'd1234},
              "crossing_status reads the processing inputs");
        access(1, 0, 16'h0204, 0, reply);
        check(reply_is(reply, OPCODE_READ, STATUS_OK, 16'd5) && reply.data == 32'h00030401,
              "link_status of pair 1 reads through the processing decoder");
        access(0, 0, 16'h0207, 0, reply);
        check(reply_is(reply, OPCODE_READ, STATUS_TIMEOUT, 16'd6), "unmapped processing address is refused with a timeout");
        access(1, 0, 16'h0005, 0, reply);
        check(reply_is(reply, OPCODE_READ, STATUS_TIMEOUT, 16'd6), "unmapped Ethernet address is refused with a timeout");
        crossing_lost = 1'b1;
        access(0, 0, 16'h0003, 0, reply);
        check(reply_is(reply, OPCODE_READ, STATUS_OK, 16'd7) && reply.data == 32'h0000011B,
              "clock_status shows the sticky loss and the locks");
        access(0, 0, 16'h0003, 0, reply);
        check(reply_is(reply, OPCODE_READ, STATUS_OK, 16'd8) && reply.data == 32'h0000001B,
              "reading clock_status clears the loss");
    endtask

    task automatic test_status_and_opcodes();
        reply_t reply;
        $display("== status reads and unknown opcodes");
        send_message(5, request_message(OPCODE_STATUS, 16'd9, 32'd0, 32'd0, 32'd0));
        next_reply(5, reply);
        check(reply_is(reply, OPCODE_STATUS, STATUS_OK, 16'd9) && reply.data == {epoch, 8'd1, 8'd2},
              "status word 0 from a client without a session gives the epoch, version and two entries");
        send_message(0, request_message(8'h07, client_number[0] + 16'd1, client_session[0], 32'h10, 32'd0));
        next_reply(0, reply);
        check(reply_is(reply, 8'h07, STATUS_BAD_OPCODE, client_number[0] + 16'd1) && reply.address == 32'h10,
              "an unknown opcode is answered bad opcode with its fields echoed");
        send_message(0, request_message(OPCODE_READ, client_number[0] + 16'd3, client_session[0], 32'h0, 32'd0));
        next_reply(0, reply);
        check(reply_is(reply, OPCODE_READ, STATUS_OUT_OF_ORDER, client_number[0] + 16'd3),
              "a number ahead of the next one is out of order");
        send_message(5, request_message(OPCODE_READ, 16'd1, 32'h12345678, 32'h0, 32'd0));
        next_reply(5, reply);
        check(reply_is(reply, OPCODE_READ, STATUS_NO_SESSION, 16'd1) && reply.session == 32'h12345678,
              "a client without an entry gets no session with its session echoed");
        send_message(5, request_message(OPCODE_STATUS, 16'd0, 32'd0, 32'd1, 32'd0));
        next_reply(5, reply);
        check(reply_is(reply, OPCODE_STATUS, STATUS_OK, 16'd0) && reply.data == 32'h01010100,
              $sformatf("status word 1 counts one of each refusal (%h)", reply.data));
        access(0, 0, 16'h0000, 0, reply);
        check(reply_is(reply, OPCODE_READ, STATUS_OK, client_number[0]),
              "the refused requests left the number free");
    endtask

    task automatic test_loss_and_duplicates();
        reply_t reply;
        integer writes;
        $display("== lost and duplicated requests and replies");
        writes = processing_writes;

        // Lose the reply, retry with the same number
        client_number[0] = client_number[0] + 16'd1;
        send_request(0, OPCODE_WRITE, client_number[0], 32'h0100, 32'd42);
        next_reply(0, reply);
        check(reply_is(reply, OPCODE_WRITE, STATUS_OK, client_number[0]), "write is answered");
        send_request(0, OPCODE_WRITE, client_number[0], 32'h0100, 32'd42);
        next_reply(0, reply);
        check(reply_is(reply, OPCODE_WRITE, STATUS_OK, client_number[0]) && processing_writes == writes + 1,
              "retry of an answered write gets the stored reply and does not execute again");

        // Duplicate a request on the wire
        client_number[1] = client_number[1] + 16'd1;
        send_request(1, OPCODE_WRITE, client_number[1], 32'h0100, 32'd43);
        send_request(1, OPCODE_WRITE, client_number[1], 32'h0100, 32'd43);
        next_reply(1, reply);
        check(reply_is(reply, OPCODE_WRITE, STATUS_OK, client_number[1]), "duplicated write: first reply");
        next_reply(1, reply);
        check(reply_is(reply, OPCODE_WRITE, STATUS_OK, client_number[1]) && processing_writes == writes + 2
              && link_offset == 12'd43, "duplicated write: second reply, executed once");

        // Lose a request, then skip ahead
        send_request(0, OPCODE_READ, client_number[0] + 16'd2, 32'h0000, 0);
        next_reply(0, reply);
        check(reply_is(reply, OPCODE_READ, STATUS_OUT_OF_ORDER, client_number[0] + 16'd2),
              "a number that skips one is refused");
        send_request(0, OPCODE_READ, client_number[0] - 16'd1, 32'h0000, 0);
        next_reply(0, reply);
        check(reply_is(reply, OPCODE_READ, STATUS_OUT_OF_ORDER, client_number[0] - 16'd1),
              "an older number is refused");

        // Interleave both clients' requests frame by frame
        client_number[0] = client_number[0] + 16'd1;
        client_number[1] = client_number[1] + 16'd1;
        send_request(0, OPCODE_WRITE, client_number[0], 32'h0501, 32'h0000C0D0);
        send_request(1, OPCODE_WRITE, client_number[1], 32'h0501, 32'h00001234);
        next_reply(0, reply);
        check(reply_is(reply, OPCODE_WRITE, STATUS_OK, client_number[0]), "interleaved: client 0 answered");
        next_reply(1, reply);
        check(reply_is(reply, OPCODE_WRITE, STATUS_OK, client_number[1]), "interleaved: client 1 answered");
        access(0, 0, 16'h0501, 0, reply);
        check(reply.present && reply.data == 32'h00001234, "the later write to one register stays");
    endtask

    task automatic test_processing_timeout();
        reply_t reply;
        integer writes;
        longint start;
        $display("== processing domain in reset and without clock");
        writes = processing_writes;
        access(0, 1, 16'h0004, 32'h4, reply);
        check(reply_is(reply, OPCODE_WRITE, STATUS_OK, client_number[0]) && domain_reset == 4'h4,
              "domain_reset holds the processing domain");
        #200;
        access(0, 1, 16'h0100, 32'd99, reply);
        check(reply_is(reply, OPCODE_WRITE, STATUS_TIMEOUT, client_number[0]) && link_offset == 12'd43
              && processing_writes == writes, "write to a held domain times out and changes nothing");
        access(1, 0, 16'h0000, 0, reply);
        check(reply_is(reply, OPCODE_READ, STATUS_OK, client_number[1]), "Ethernet registers answer meanwhile");
        access(0, 1, 16'h0004, 32'h0, reply);
        #200;
        access(0, 1, 16'h0100, 32'd98, reply);
        check(reply_is(reply, OPCODE_WRITE, STATUS_OK, client_number[0]) && link_offset == 12'd98,
              "write after the release executes");

        // Stop the clock while the PLL still reports lock, so the access is issued
        // and withdrawn, and hold the domain in reset before the clock returns as
        // the clock generation does after a loss of lock
        proc_running = 0;
        start = $time;
        access(1, 1, 16'h0100, 32'd55, reply);
        check(reply_is(reply, OPCODE_WRITE, STATUS_TIMEOUT, client_number[1]) && $time - start >= 8200,
              $sformatf("write with the processing clock stopped times out after %0d ns", $time - start));
        processing_hold = 1'b1;
        #100;
        proc_running = 1;
        #200;
        processing_hold = 1'b0;
        #1000;
        check(processing_writes == writes + 1 && link_offset == 12'd98,
              "the withdrawn write does not run when the clock returns");

        // Lose the lock, which answers at once without an access
        locked_proc = 1'b0;
        #100;
        start = $time;
        access(1, 0, 16'h0100, 0, reply);
        check(reply_is(reply, OPCODE_READ, STATUS_TIMEOUT, client_number[1]) && $time - start < 3000,
              $sformatf("read without processing lock times out at once (%0d ns)", $time - start));
        locked_proc = 1'b1;
        #200;
        access(1, 0, 16'h0100, 0, reply);
        check(reply_is(reply, OPCODE_READ, STATUS_OK, client_number[1]) && reply.data == 32'd98,
              "read after the clock returns");
    endtask

    // Count writes that arrive after their access was answered
    integer stale_writes = 0;

    task automatic check_stale_writes(input integer expected);
        if (processing_writes != expected) begin
            stale_writes++;
            $display("[%0t] %0d writes, expected %0d", $time, processing_writes, expected);
        end
    endtask

    // Release the processing reset at many points around an access
    task automatic test_processing_release();
        reply_t reply;
        integer writes;
        reg [11:0] earlier;
        bit all_good;
        bit good;
        longint start;
        longint delay;
        $display("== accesses around the end of a processing reset");
        all_good = 1;
        first_cycle_hits = 0;
        delay = 0;
        for (int offset = -1; offset < 48; offset++) begin
            writes = processing_writes;
            earlier = link_offset;
            processing_hold = 1'b1;
            #200;
            client_number[0] = client_number[0] + 16'd1;
            start = $time;
            send_request(0, OPCODE_WRITE, client_number[0], 32'h0100, 32'd300 + offset);

            // Measure when the access leaves the server once, then release the
            // reset earlier by 2 ns more in each round
            if (offset < 0) begin
                @(posedge dut.server.bus_valid);
                delay = $time - start;
                #200;
            end else begin
                #(delay - 2 * offset);
            end
            processing_hold = 1'b0;
            next_reply(0, reply);
            good = reply_is(reply, OPCODE_WRITE, STATUS_OK, client_number[0])
                   && processing_writes == writes + 1 && link_offset == 12'd300 + offset;
            good = good || (reply_is(reply, OPCODE_WRITE, STATUS_TIMEOUT, client_number[0])
                            && processing_writes == writes && link_offset == earlier);
            if (!good)
                $display("release %0d ns before the access: status %0d, %0d writes", 2 * offset, reply.status,
                         processing_writes - writes);
            all_good = all_good && good;
            #500;
            check_stale_writes(writes + (reply.status == STATUS_OK ? 1 : 0));
        end
        check(all_good, "each access runs once with an OK reply or times out and changes nothing");
        check(first_cycle_hits > 0, $sformatf("%0d accesses were issued in the first cycle after the reset ended",
                                              first_cycle_hits));
        check(stale_writes == 0, "no access ran after its timeout reply");
    endtask

    task automatic test_in_flight();
        reply_t reply;
        reply_t other;
        integer writes;
        $display("== retry while the first request is in flight");
        writes = processing_writes;
        proc_running = 0;
        client_number[0] = client_number[0] + 16'd1;
        send_request(0, OPCODE_WRITE, client_number[0], 32'h0100, 32'd77);
        #1500;
        send_request(0, OPCODE_WRITE, client_number[0], 32'h0100, 32'd77);
        client_number[1] = client_number[1] + 16'd1;
        send_request(1, OPCODE_READ, client_number[1], 32'h0000, 0);
        #2000;
        check(replies_waiting(0) == 0 && replies_waiting(1) == 0, "nothing is answered while the access waits");
        proc_running = 1;
        next_reply(0, reply);
        check(reply_is(reply, OPCODE_WRITE, STATUS_OK, client_number[0]), "the slow write is answered");
        // The send stage drops a reply that finds the transmit buffer taken, so
        // the other client retries once when its reply does not come.
        next_reply(1, other, 3000);
        if (!other.present) begin
            send_request(1, OPCODE_READ, client_number[1], 32'h0000, 0);
            next_reply(1, other);
        end
        check(reply_is(other, OPCODE_READ, STATUS_OK, client_number[1]) && other.data == 32'h53434331,
              "the other client's request waited and is answered");

        // The retry's reply is dropped when the next reply reaches the send stage
        // before the transmitter is free, so the host retries once more.
        next_reply(0, reply, 3000);
        if (!reply.present) begin
            send_request(0, OPCODE_WRITE, client_number[0], 32'h0100, 32'd77);
            next_reply(0, reply);
        end
        check(reply_is(reply, OPCODE_WRITE, STATUS_OK, client_number[0]) && processing_writes == writes + 1
              && link_offset == 12'd77, "the held retry gets the stored reply and the write ran once");
    endtask

    task automatic test_ethernet_reset();
        reply_t reply;
        reply_t old;
        reg [15:0] old_epoch;
        $display("== Ethernet reset and retry in the first cycle after it");
        old_epoch = epoch;
        client_number[0] = client_number[0] + 16'd1;
        ethernet_hold = 1'b1;
        #300;
        ethernet_hold = 1'b0;
        @(negedge rst_eth_rx);
        send_request(0, OPCODE_READ, client_number[0], 32'h0000, 0);
        next_reply(0, reply);
        check(reply_is(reply, OPCODE_READ, STATUS_NO_SESSION, client_number[0]) && reply.epoch == epoch
              && reply.session == client_session[0],
              "retry starting in the first receive cycle after the reset finds no session");
        check(epoch != old_epoch, "the epoch changed");
        open_session(0, reply);
        check(reply_is(reply, OPCODE_OPEN, STATUS_OK, 16'd0) && reply.epoch == epoch, "client 0 opens again");
        access(0, 0, 16'h0002, 0, reply);
        check(reply_is(reply, OPCODE_READ, STATUS_OK, 16'd1) && reply.data == {16'd0, epoch},
              "the new session works");
        open_session(1, reply);
        check(reply_is(reply, OPCODE_OPEN, STATUS_OK, 16'd0), "client 1 opens again");
    endtask

    task automatic test_host_restart();
        reply_t reply;
        reg [31:0] old_session;
        reg [15:0] old_number;
        $display("== host restart");
        old_session = client_session[1];
        old_number = client_number[1];
        client_token[1] = client_token[1] + 32'd10;
        open_session(1, reply);
        check(reply_is(reply, OPCODE_OPEN, STATUS_OK, 16'd0) && reply.session != old_session,
              "restarted host gets a new session");
        send_request(1, OPCODE_OPEN, 16'd0, 32'd0);
        next_reply(1, reply);
        check(reply_is(reply, OPCODE_OPEN, STATUS_OK, 16'd0) && reply.session == client_session[1],
              "a repeated open gets the same session");
        client_token[1] = client_token[1] - 32'd20;
        send_request(1, OPCODE_OPEN, 16'd0, 32'd0);
        next_reply(1, reply);
        check(reply_is(reply, OPCODE_OPEN, STATUS_OUT_OF_ORDER, 16'd0), "an open with an older token is refused");
        client_token[1] = client_token[1] + 32'd20;
        send_message(1, request_message(OPCODE_READ, old_number + 16'd1, old_session, 32'h0, 0));
        next_reply(1, reply);
        check(reply_is(reply, OPCODE_READ, STATUS_NO_SESSION, old_number + 16'd1), "the old session is gone");
        access(1, 0, 16'h0000, 0, reply);
        check(reply_is(reply, OPCODE_READ, STATUS_OK, 16'd1), "the new session works");
    endtask

    task automatic test_table();
        reply_t reply;
        $display("== client table");
        for (int c = 2; c < 4; c++) begin
            open_session(c, reply);
            check(reply_is(reply, OPCODE_OPEN, STATUS_OK, 16'd0), $sformatf("client %0d opens", c));
        end
        open_session(4, reply);
        check(reply_is(reply, OPCODE_OPEN, STATUS_TABLE_FULL, 16'd0), "a fifth client finds the table full");
        #((AGE_SECONDS + 2) * SECOND_CYCLES * 8);
        access(0, 0, 16'h0000, 0, reply);
        open_session(4, reply);
        check(reply_is(reply, OPCODE_OPEN, STATUS_OK, 16'd0), "the fifth client takes an aged entry");
        access(0, 0, 16'h0000, 0, reply);
        check(reply.present && reply.status == STATUS_OK, "the recently used client keeps its entry");
        access(1, 0, 16'h0000, 0, reply);
        check(reply.present && reply.status == STATUS_NO_SESSION, "the least recently used client lost its entry");
    endtask

    // Let one entry age while the others stay in use, then open a new client
    // while the aged entry's own client waits on a slow access
    task automatic test_aged_entry_in_use();
        reply_t reply;
        reply_t other;
        $display("== open that would take an entry whose client is executing");
        for (int round = 0; round < 5; round++) begin
            #((SECOND_CYCLES * 8) * 3);
            access(0, 0, 16'h0000, 0, reply);
            access(3, 0, 16'h0000, 0, reply);
            access(4, 0, 16'h0000, 0, reply);
        end
        check(reply.present && reply.status == STATUS_OK, "three clients stay in use while client 2 ages");
        proc_running = 0;
        client_number[2] = client_number[2] + 16'd1;
        send_request(2, OPCODE_READ, client_number[2], 32'h0100, 0);
        #1000;
        client_token[5] = 32'h55000000;
        send_request(5, OPCODE_OPEN, 16'd0, 32'd0);
        #1500;
        proc_running = 1;
        next_reply(2, reply);
        check(reply_is(reply, OPCODE_READ, STATUS_OK, client_number[2]), "client 2's slow read is answered");
        next_reply(5, other);
        check(reply_is(other, OPCODE_OPEN, STATUS_TABLE_FULL, 16'd0),
              "the new client waits for the entry and then finds the table full");
        access(2, 0, 16'h0000, 0, reply);
        check(reply_is(reply, OPCODE_READ, STATUS_OK, client_number[2]), "client 2 keeps its session");
    endtask

    task automatic test_readout();
        reply_t reply;
        frame_t frame;
        frame_t payload;
        frame_t expected;
        bit good;
        longint limit;
        $display("== readout");
        access(0, 1, 16'h0501, 32'd6000, reply);
        arp_frames = {};
        access(0, 1, 16'h0500, READOUT_IP, reply);
        limit = $time + 20000;
        while (arp_frames.size() == 0 && $time < limit)
            #20;
        check(arp_frames.size() != 0 && read32(arp_frames[0], 38) == READOUT_IP, "board looks up the readout host");
        send_frame(arp_frame(BOARD_MAC, READOUT_MAC, READOUT_IP, 16'd2, BOARD_MAC, BOARD_ADDRESS));
        #3000;
        arp_frames = {};
        for (int n = 0; n < 10; n++)
            offer_event(n, n == 4);
        for (int d = 0; d < 2; d++) begin
            limit = $time + 200000;
            while (readout_frames.size() == 0 && $time < limit)
                #20;
            if (readout_frames.size() == 0) begin
                check(0, $sformatf("datagram %0d arrives", d));
                continue;
            end
            frame = readout_frames.pop_front();
            good = read48(frame, 0) == READOUT_MAC && read32(frame, 30) == READOUT_IP
                   && read16(frame, 36) == 16'd6000 && ones_sum(frame, 14, 20) == 16'hFFFF;
            payload = {};
            for (int i = 42; i < 34 + read16(frame, 38); i++)
                payload.push_back(frame[i]);
            expected = {};
            push16(expected, epoch);
            expected.push_back(d == 0 ? 7 : 3);
            expected.push_back(d == 0 ? 8'd1 : 8'd0);
            push32(expected, d);
            for (int e = 0; e < (d == 0 ? 7 : 3); e++) begin
                frame_t bytes;
                bytes = expected_events.pop_front();
                foreach (bytes[i])
                    expected.push_back(bytes[i]);
            end
            check(good && payload == expected, $sformatf("datagram %0d matches the reference byte by byte", d));
        end
        access(0, 0, 16'h0502, 0, reply);
        check(reply.present && reply.status == STATUS_OK && reply.data == {16'd2, 16'd1}, $sformatf("readout_counts %h shows two datagrams and one truncated event", reply.data));
    endtask

    // Write every read-only register and read it back
    task automatic test_read_only_writes();
        reply_t    reply;
        reg [31:0] read_before;
        reg [31:0] read_after;
        reg [7:0]  status;
        reg [31:0] settings_before [0:5];
        reg [15:0] addresses[$];
        string     names[$];
        integer    refused;
        $display("== writes to read-only registers");
        addresses = {16'h0000, 16'h0001, 16'h0002, 16'h0003, 16'h0102, 16'h0103, 16'h0104};
        names = {"board_id", "build", "epoch", "clock_status", "crossing_status", "command_errors", "accept_count"};
        for (int p = 0; p < 32; p++) begin
            addresses.push_back(16'h0200 + 16'd4 * p);
            names.push_back($sformatf("link_status[%0d]", p));
        end
        addresses = {addresses, 16'h0280, 16'h0281, 16'h0300};
        names = {names, "side_errors (left)", "side_errors (right)", "candidate_overflow"};
        for (int l = 0; l < 6; l++) begin
            addresses.push_back(16'h0301 + l);
            names.push_back($sformatf("invalid_hits[%0d]", l));
        end
        addresses = {addresses, 16'h0401, 16'h0502, 16'h0503};
        names = {names, "calibration_status", "readout_counts", "receive_errors"};

        // Note the settings that a stray write could reach
        access(0, 0, 16'h0500, 0, reply);
        settings_before[0] = reply.data;
        access(0, 0, 16'h0501, 0, reply);
        settings_before[1] = reply.data;
        settings_before[2] = {20'd0, link_offset};
        settings_before[3] = {23'd0, level0_latency};
        settings_before[4] = {31'd0, calibration_select};
        settings_before[5] = {28'd0, domain_reset};

        // Read, write the complement, read again
        refused = 0;
        foreach (addresses[i]) begin
            access(0, 0, addresses[i], 0, reply);
            read_before = reply.data;
            access(0, 1, addresses[i], ~read_before, reply);
            status = reply.present ? reply.status : 8'hFF;
            access(0, 0, addresses[i], 0, reply);
            read_after = reply.data;
            if (status == STATUS_TIMEOUT && read_after == read_before)
                refused++;
            check(status == STATUS_TIMEOUT && read_after == read_before,
                  $sformatf("write to read-only %0s (0x%04h) answered status %0d, value %h before and %h after; a write to a read-only address must be answered with the timeout status (%0d) and change nothing",
                            names[i], addresses[i], status, read_before, read_after, STATUS_TIMEOUT));
        end
        $display("%0d of %0d read-only registers refused the write and kept their value", refused, addresses.size());

        access(0, 0, 16'h0500, 0, reply);
        read_after = reply.data;
        access(0, 0, 16'h0501, 0, reply);
        check(read_after == settings_before[0] && reply.data == settings_before[1]
              && {20'd0, link_offset} == settings_before[2] && {23'd0, level0_latency} == settings_before[3]
              && {31'd0, calibration_select} == settings_before[4] && {28'd0, domain_reset} == settings_before[5],
              "the writes to read-only registers left every setting as it was");
    endtask

    initial begin
        power_up();
        test_arp();
        test_sessions();
        test_status_and_opcodes();
        test_loss_and_duplicates();
        test_processing_timeout();
        test_in_flight();
        test_processing_release();
        test_ethernet_reset();
        test_host_restart();
        test_table();
        test_aged_entry_in_use();
        test_readout();
        test_read_only_writes();
        check(stray_frames == 0 && board_frame_errors == 0 && board_gap_errors == 0,
              "every board frame is well formed and expected");
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "host interface testbench failed");
        $finish;
    end
