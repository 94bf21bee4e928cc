// Clock generation testbench
`timescale 1ns / 1ps

module tb_clock_generation;

    parameter SHARED_EDGE_CLOCK = 0;

    localparam real CROSSING_PERIOD = 1000.0 / 40.079;
    localparam real WORD_PERIOD = CROSSING_PERIOD / 2.0;
    localparam real EDGE_PERIOD = CROSSING_PERIOD / 7.0;
    localparam real PROCESSING_PERIOD = CROSSING_PERIOD / 3.0;
    localparam real ETHERNET_PERIOD = 8.0;

    reg crossing_clk = 1'b0;
    reg osc_125 = 1'b0;
    reg clk_eth_rx = 1'b0;
    reg crossing_running = 1'b1;
    reg left_reset_request = 1'b0;
    reg right_reset_request = 1'b0;
    reg processing_reset_request = 1'b0;
    reg ethernet_reset_request = 1'b0;

    wire eclk_left, clk_word_left, eclk_right, clk_word_right;
    wire clk_proc, clk_crossing_pll, clk_eth, clk_eth_90;
    wire locked_left, locked_right, locked_proc, locked_eth;
    wire gearbox_reset_left, gearbox_reset_right;
    wire rst_word_left, rst_word_right, rst_proc, rst_crossing, rst_eth, rst_eth_rx;

    integer errors = 0;
    real reference_phase [0:3];

    clock_generation #(
        .SHARED_EDGE_CLOCK (SHARED_EDGE_CLOCK)
    ) dut (
        .crossing_clk             (crossing_clk),
        .osc_125                  (osc_125),
        .clk_eth_rx               (clk_eth_rx),
        .left_reset_request       (left_reset_request),
        .right_reset_request      (right_reset_request),
        .processing_reset_request (processing_reset_request),
        .ethernet_reset_request   (ethernet_reset_request),
        .eclk_left                (eclk_left),
        .clk_word_left            (clk_word_left),
        .eclk_right               (eclk_right),
        .clk_word_right           (clk_word_right),
        .clk_proc                 (clk_proc),
        .clk_crossing_pll         (clk_crossing_pll),
        .clk_eth                  (clk_eth),
        .clk_eth_90               (clk_eth_90),
        .locked_left              (locked_left),
        .locked_right             (locked_right),
        .locked_proc              (locked_proc),
        .locked_eth               (locked_eth),
        .gearbox_reset_left       (gearbox_reset_left),
        .gearbox_reset_right      (gearbox_reset_right),
        .rst_word_left            (rst_word_left),
        .rst_word_right           (rst_word_right),
        .rst_proc                 (rst_proc),
        .rst_crossing             (rst_crossing),
        .rst_eth                  (rst_eth),
        .rst_eth_rx               (rst_eth_rx)
    );

    // Drive the board clocks, with an optional delay of one rising edge
    real pending_jump = 0.0;

    always begin
        #(CROSSING_PERIOD / 2.0);
        if (!crossing_clk && pending_jump > 0.0) begin
            #(pending_jump);
            pending_jump = 0.0;
        end
        if (crossing_running)
            crossing_clk = !crossing_clk;
        else
            crossing_clk = 1'b0;
    end

    // Count word clock edges and gearbox reset pulses
    integer word_edges_left = 0;
    integer word_edges_right = 0;
    integer gearbox_pulses_left = 0;
    integer gearbox_pulses_right = 0;

    always @(posedge clk_word_left) word_edges_left = word_edges_left + 1;
    always @(posedge clk_word_right) word_edges_right = word_edges_right + 1;
    always @(posedge gearbox_reset_left) gearbox_pulses_left = gearbox_pulses_left + 1;
    always @(posedge gearbox_reset_right) gearbox_pulses_right = gearbox_pulses_right + 1;

    // Count edge clock stops, seen as a gap of more than three periods
    integer edge_stops_left = 0;
    integer edge_stops_right = 0;
    real    last_edge_left = 0.0;
    real    last_edge_right = 0.0;

    always @(posedge eclk_left) begin
        if (last_edge_left > 0.0 && $realtime - last_edge_left > 3.0 * EDGE_PERIOD)
            edge_stops_left = edge_stops_left + 1;
        last_edge_left = $realtime;
    end

    always @(posedge eclk_right) begin
        if (last_edge_right > 0.0 && $realtime - last_edge_right > 3.0 * EDGE_PERIOD)
            edge_stops_right = edge_stops_right + 1;
        last_edge_right = $realtime;
    end

    always #(ETHERNET_PERIOD / 2.0) osc_125 = !osc_125;
    always #(ETHERNET_PERIOD / 2.0 * 1.0001) clk_eth_rx = !clk_eth_rx;

    // Report a failed check
    task fail(input [8*80-1:0] message);
        begin
            errors = errors + 1;
            $display("ERROR at %0.1f ns: %0s", $realtime, message);
        end
    endtask

    // Measure the mean period of a clock over 32 rising edges
    task measure(input integer which, input real expected, input [8*24-1:0] name);
        real first, last;
        integer count;
        begin
            count = 0;
            first = 0.0;
            last = 0.0;
            while (count < 33) begin
                case (which)
                    0: @(posedge clk_word_left);
                    1: @(posedge clk_word_right);
                    2: @(posedge clk_proc);
                    3: @(posedge clk_crossing_pll);
                    4: @(posedge clk_eth);
                    5: @(posedge eclk_left);
                    default: @(posedge eclk_right);
                endcase
                if (count == 0)
                    first = $realtime;
                last = $realtime;
                count = count + 1;
            end
            if ((last - first) / 32.0 < expected * 0.999 || (last - first) / 32.0 > expected * 1.001)
                fail({name, " period is off"});
            $display("%0s period %0.4f ns, expected %0.4f ns", name, (last - first) / 32.0, expected);
        end
    endtask

    // Wait for every lock and reset release, within a limit
    task wait_running(input real limit);
        real start;
        begin
            start = $realtime;
            while (!(locked_left === 1'b1 && locked_right === 1'b1 && locked_proc === 1'b1 &&
                     locked_eth === 1'b1 && rst_word_left === 1'b0 && rst_word_right === 1'b0 &&
                     rst_proc === 1'b0 && rst_crossing === 1'b0 && rst_eth === 1'b0 &&
                     rst_eth_rx === 1'b0) && $realtime - start < limit)
                #10;
            if ($realtime - start >= limit)
                fail("locks or resets did not release in time");
            else
                $display("running %0.1f ns after %0.1f ns", $realtime - start, start);
        end
    endtask

    // Check that a reset asserts and releases after a request
    // A link request resets the word logic only, with both sides together when
    // the edge clock is shared, and the word clocks and gearboxes run through it.
    task check_request(input integer which);
        integer left_before, right_before, pulses_before, stops_before;
        begin
            left_before = word_edges_left;
            right_before = word_edges_right;
            pulses_before = gearbox_pulses_left + gearbox_pulses_right;
            stops_before = edge_stops_left + edge_stops_right;
            case (which)
                0: left_reset_request = 1'b1;
                1: right_reset_request = 1'b1;
                2: processing_reset_request = 1'b1;
                default: ethernet_reset_request = 1'b1;
            endcase
            #100;
            case (which)
                0: begin
                    if (rst_word_left !== 1'b1)
                        fail("left request did not reset the left side");
                    if (rst_word_right !== 1'b0)
                        fail("left request reset the right side");
                end
                1: begin
                    if (rst_word_right !== 1'b1)
                        fail("right request did not reset the right side");
                    if (rst_word_left !== 1'b0)
                        fail("right request reset the left side");
                end
                2: begin
                    if (rst_proc !== 1'b1 || rst_crossing !== 1'b1)
                        fail("processing request did not reset the processing domains");
                    if (rst_word_left !== 1'b0 || rst_eth !== 1'b0)
                        fail("processing request reset another domain");
                end
                default: begin
                    if (rst_eth !== 1'b1 || rst_eth_rx !== 1'b1)
                        fail("Ethernet request did not reset the Ethernet domains");
                    if (rst_proc !== 1'b0)
                        fail("Ethernet request reset another domain");
                end
            endcase
            if (which < 2 && (word_edges_left - left_before < 7 || word_edges_right - right_before < 7))
                fail("a word clock stopped on a link request");
            left_reset_request = 1'b0;
            right_reset_request = 1'b0;
            processing_reset_request = 1'b0;
            ethernet_reset_request = 1'b0;
            wait_running(5000.0);
            if (gearbox_pulses_left + gearbox_pulses_right != pulses_before)
                fail("a reset request restarted a divider or gearbox");
            if (edge_stops_left + edge_stops_right != stops_before)
                fail("a reset request stopped an edge clock");
        end
    endtask

    // Check the clocks through a loss of lock that the PLL holdover covers
    // The word clocks and gearboxes must run on while unlocked, with the word
    // logic in reset. After the relock each edge clock must be parked exactly once,
    // and no divider or gearbox may be reset.
    task check_lock_loss(input [8*24-1:0] event_name);
        integer left_before, right_before, left_pulses, right_pulses, left_stops, right_stops;
        begin
            wait (locked_left === 1'b0 || locked_proc === 1'b0);
            #100;
            left_before = word_edges_left;
            right_before = word_edges_right;
            left_pulses = gearbox_pulses_left;
            right_pulses = gearbox_pulses_right;
            left_stops = edge_stops_left;
            right_stops = edge_stops_right;
            if (rst_word_left !== 1'b1 || rst_word_right !== 1'b1)
                fail("the word logic left reset while unlocked");
            #500;
            $display("%0d and %0d word clock edges in 500 ns while unlocked after %0s",
                     word_edges_left - left_before, word_edges_right - right_before, event_name);
            if (word_edges_left - left_before < 38 || word_edges_right - right_before < 38)
                fail({"a word clock stopped while unlocked after ", event_name});
            if (gearbox_pulses_left != left_pulses || gearbox_pulses_right != right_pulses ||
                gearbox_reset_left !== 1'b0 || gearbox_reset_right !== 1'b0)
                fail({"a gearbox was reset before the relock after ", event_name});
            wait (locked_left === 1'b1 && locked_right === 1'b1 && locked_proc === 1'b1);
            if (gearbox_pulses_left != left_pulses || gearbox_pulses_right != right_pulses)
                fail({"a gearbox was reset before the relock after ", event_name});
            wait_running(5000.0);
            $display("%0d and %0d edge clock stops after the relock after %0s",
                     edge_stops_left - left_stops, edge_stops_right - right_stops, event_name);
            if (gearbox_pulses_left != left_pulses || gearbox_pulses_right != right_pulses)
                fail({"a divider or gearbox was reset at the relock after ", event_name});
            if (edge_stops_left != left_stops + 1 || edge_stops_right != right_stops + 1)
                fail({"an edge clock was not parked exactly once after ", event_name});
            check_phases(event_name);
        end
    endtask

    // Measure each clock's delay from a crossing clock edge to its next rising edge
    task measure_phases(output real word_left, output real word_right, output real edge_left,
                        output real crossing_copy);
        real rise;
        begin
            @(posedge crossing_clk);
            rise = $realtime;
            @(posedge clk_word_left);
            word_left = $realtime - rise;
            @(posedge crossing_clk);
            rise = $realtime;
            @(posedge clk_word_right);
            word_right = $realtime - rise;
            @(posedge crossing_clk);
            rise = $realtime;
            @(posedge eclk_left);
            edge_left = $realtime - rise;
            @(posedge crossing_clk);
            rise = $realtime;
            @(posedge clk_crossing_pll);
            crossing_copy = $realtime - rise;
        end
    endtask

    // Report a clock whose phase moved
    task report_move(input [8*24-1:0] clock_name, input [8*24-1:0] event_name);
        begin
            errors = errors + 1;
            $display("ERROR at %0.1f ns: %0s phase moved after %0s", $realtime, clock_name, event_name);
        end
    endtask

    // Tell whether two phases differ by more than 0.7 ns around a period
    function phase_moved(input real phase, input real reference, input real period);
        real difference;
        begin
            difference = phase - reference;
            while (difference > period / 2.0)
                difference = difference - period;
            while (difference < -period / 2.0)
                difference = difference + period;
            phase_moved = difference > 0.7 || difference < -0.7;
        end
    endfunction

    // Compare the phases with those after power-up
    task check_phases(input [8*24-1:0] event_name);
        real word_left, word_right, edge_left, crossing_copy;
        begin
            measure_phases(word_left, word_right, edge_left, crossing_copy);
            $display("phases after %0s: word left %0.3f, word right %0.3f, edge %0.3f, crossing copy %0.3f ns",
                     event_name, word_left, word_right, edge_left, crossing_copy);
            if (phase_moved(word_left, reference_phase[0], WORD_PERIOD))
                report_move("left word clock", event_name);
            if (phase_moved(word_right, reference_phase[1], WORD_PERIOD))
                report_move("right word clock", event_name);
            if (phase_moved(edge_left, reference_phase[2], EDGE_PERIOD))
                report_move("left edge clock", event_name);
            if (phase_moved(crossing_copy, reference_phase[3], CROSSING_PERIOD))
                report_move("crossing copy", event_name);
        end
    endtask

    // Measure the delay from a clk_eth edge to the next clk_eth_90 edge
    task check_quadrature;
        real rise;
        begin
            @(posedge clk_eth);
            rise = $realtime;
            @(posedge clk_eth_90);
            $display("clk_eth_90 lags clk_eth by %0.3f ns", $realtime - rise);
            if ($realtime - rise < 1.9 || $realtime - rise > 2.1)
                fail("clk_eth_90 is not 90 degrees late");
        end
    endtask

    initial begin
        $display("clock generation test, SHARED_EDGE_CLOCK %0d", SHARED_EDGE_CLOCK);

        // Hold every domain at power-up
        #1;
        if (rst_word_left !== 1'b1 || rst_word_right !== 1'b1 || rst_proc !== 1'b1 ||
            rst_crossing !== 1'b1 || rst_eth !== 1'b1 || rst_eth_rx !== 1'b1)
            fail("a domain is not in reset at power-up");
        if (gearbox_reset_left !== 1'b1 || gearbox_reset_right !== 1'b1)
            fail("a gearbox is not in reset at power-up");

        // Release after lock and check the frequencies
        $display("power-up");
        wait_running(20000.0);
        measure(0, WORD_PERIOD, "clk_word_left");
        measure(1, WORD_PERIOD, "clk_word_right");
        measure(2, PROCESSING_PERIOD, "clk_proc");
        measure(3, CROSSING_PERIOD, "clk_crossing_pll");
        measure(4, ETHERNET_PERIOD, "clk_eth");
        measure(5, EDGE_PERIOD, "eclk_left");
        measure(6, EDGE_PERIOD, "eclk_right");
        check_quadrature;
        measure_phases(reference_phase[0], reference_phase[1], reference_phase[2], reference_phase[3]);
        $display("phases after power-up: word left %0.3f, word right %0.3f, edge %0.3f, crossing copy %0.3f ns",
                 reference_phase[0], reference_phase[1], reference_phase[2], reference_phase[3]);

        // Reset each domain alone
        $display("left reset request");
        check_request(0);
        check_phases("left reset");
        $display("right reset request");
        check_request(1);
        check_phases("right reset");
        $display("processing reset request");
        check_request(2);
        $display("Ethernet reset request");
        check_request(3);

        // Stop the crossing clock within the PLL holdover, then move its phase
        $display("crossing clock stopped for 40 crossings");
        crossing_running = 1'b0;
        fork
            #(40.0 * CROSSING_PERIOD) crossing_running = 1'b1;
            check_lock_loss("short stop");
        join
        $display("crossing clock phase jump of 10 ns");
        pending_jump = 10.0;
        check_lock_loss("phase jump");

        // Stop the crossing clock past the PLL holdover, then restart it
        $display("crossing clock stopped");
        crossing_running = 1'b0;
        #20000;
        if (locked_left !== 1'b0 || locked_proc !== 1'b0 || locked_right !== 1'b0)
            fail("a crossing-fed PLL kept its lock");
        if (rst_word_left !== 1'b1 || rst_word_right !== 1'b1 || rst_proc !== 1'b1)
            fail("a crossing-fed domain left reset without its clock");
        if (locked_eth !== 1'b1 || rst_eth !== 1'b0)
            fail("the Ethernet domain lost its clock or reset");
        $display("crossing clock restarted");
        crossing_running = 1'b1;
        wait_running(20000.0);
        measure(0, WORD_PERIOD, "clk_word_left");
        measure(1, WORD_PERIOD, "clk_word_right");
        check_phases("relock");

        if (errors == 0)
            $display("RESULT PASS tb_clock_generation SHARED_EDGE_CLOCK=%0d", SHARED_EDGE_CLOCK);
        else
            $display("RESULT FAIL tb_clock_generation SHARED_EDGE_CLOCK=%0d with %0d errors",
                     SHARED_EDGE_CLOCK, errors);
        $finish;
    end

    // Stop a run that hangs
    initial begin
        #400000;
        $display("RESULT FAIL tb_clock_generation time-out");
        $finish;
    end

endmodule
