// Output word phase after restarts
`timescale 1ns / 1ps

module tb_word_phase;

    localparam real CROSSING = 24.9507;
    localparam real TOLERANCE = 1.0;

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

    // Crossing clock pin with stops and phase jumps
    reg     crossing_pin = 1'b0;
    real    pending_jump = 0.0;
    integer stop_crossings = 0;
    real    last_pin_edge = 0.0;

    initial begin : crossing_source
        real next;
        next = 100.0;
        forever begin
            #(next - $realtime);
            if (stop_crossings > 0) begin
                stop_crossings = stop_crossings - 1;
            end else begin
                crossing_pin = 1'b1;
                last_pin_edge = $realtime;
            end
            #(CROSSING / 2.0);
            crossing_pin = 1'b0;
            next = next + CROSSING + pending_jump;
            pending_jump = 0.0;
        end
    end

    // Clocks, resets and one output lane as the top level has them
    reg left_request = 1'b0;
    reg right_request = 1'b0;
    reg processing_request = 1'b0;

    wire eclk;
    wire clk_word;
    wire clk_proc;
    wire clk_crossing_pll;
    wire locked_left;
    wire locked_proc;
    wire gearbox_reset;
    wire rst_word;
    wire rst_proc;
    wire rst_crossing;

    clock_generation #(
        .SHARED_EDGE_CLOCK (1)
    ) clocks (
        .crossing_clk             (crossing_pin),
        .osc_125                  (1'b0),
        .clk_eth_rx               (1'b0),
        .left_reset_request       (left_request),
        .right_reset_request      (right_request),
        .processing_reset_request (processing_request),
        .ethernet_reset_request   (1'b0),
        .clk_crossing             (),
        .eclk_left                (eclk),
        .clk_word_left            (clk_word),
        .eclk_right               (),
        .clk_word_right           (),
        .clk_proc                 (clk_proc),
        .clk_crossing_pll         (clk_crossing_pll),
        .clk_eth                  (),
        .clk_eth_90               (),
        .locked_left              (locked_left),
        .locked_right             (),
        .locked_proc              (locked_proc),
        .locked_eth               (),
        .gearbox_reset_left       (gearbox_reset),
        .gearbox_reset_right      (),
        .rst_word_left            (rst_word),
        .rst_word_right           (),
        .rst_proc                 (rst_proc),
        .rst_crossing             (rst_crossing),
        .rst_eth                  (),
        .rst_eth_rx               ()
    );

    wire word_zero;

    output_phase #(
        .FIRST_WORD (0)
    ) phase (
        .clock               (clk_proc),
        .reset               (rst_proc),
        .tick                (2'd0),
        .crossing            (12'd0),
        .counter_valid       (1'b0),
        .word_clock          (clk_word),
        .divider_reset       (gearbox_reset),
        .word_zero           (word_zero),
        .word_crossing       (),
        .word_crossing_valid ()
    );

    // Send ones in word 0 and zeros in word 1, loaded as the framer loads them
    reg [6:0] content = 7'd0;
    wire      pad;

    always @(posedge clk_word)
        content <= !word_zero ? 7'h7F : 7'h00;

    output_cell lane (
        .eclk          (eclk),
        .sclk          (clk_word),
        .gearbox_reset (gearbox_reset),
        .word          (content),
        .pad           (pad)
    );

    // Emulate a word counter that slips a word while the edge clock is parked after the clock stop
    initial
        if ($test$plusargs("flip_in_park")) begin
            wait (stop_crossings > 0);
            wait (clocks.left_sync.parked === 1'b1);
            #1;
            phase.word_zero = !phase.word_zero;
            $display("[%0.1f ns] planted: word_zero set to %b while parked", $realtime, phase.word_zero);
        end

    // Time the start of word 0 at the pad against the crossing clock pin
    real    word_start = -1.0;
    integer word_count = 0;

    always @(posedge pad)
        if (crossing_pin !== 1'bx && $realtime - last_pin_edge < CROSSING) begin
            word_start = $realtime - last_pin_edge;
            word_count = word_count + 1;
        end

    // Wait for the outputs to settle after a restart and read the word phase
    real reference = -1.0;

    task measure(input string epoch);
        real low;
        real high;
        integer k;
        begin
            wait (locked_left && locked_proc && !gearbox_reset && !rst_word);
            #(20.0 * CROSSING);
            low = 1.0e9;
            high = -1.0e9;
            for (k = 0; k < 16; k = k + 1) begin
                @(posedge pad);
                #0.001;
                if (word_start < low) low = word_start;
                if (word_start > high) high = word_start;
            end
            $display("[%0.1f ns] %0s: word 0 leaves the pad %0.3f to %0.3f ns after the crossing clock edge",
                     $realtime, epoch, low, high);
            if (reference < 0.0)
                reference = low;
            else
                check(low - reference < TOLERANCE && reference - low < TOLERANCE && high - low < TOLERANCE,
                      {"word phase after ", epoch, " equals the power-up phase"});
        end
    endtask

    // Restart the word clock every way the board can
    initial begin
        $display("word phase testbench");
        measure("power-up");

        left_request = 1'b1;
        #(20.0 * CROSSING);
        left_request = 1'b0;
        #(4.0 * CROSSING);
        measure("a left link reset");

        right_request = 1'b1;
        #(20.0 * CROSSING);
        right_request = 1'b0;
        #(4.0 * CROSSING);
        measure("a right link reset");

        processing_request = 1'b1;
        #(20.0 * CROSSING);
        processing_request = 1'b0;
        #(4.0 * CROSSING);
        measure("a processing reset");

        stop_crossings = 40;
        wait (!locked_left);
        measure("a 40-crossing clock stop");

        pending_jump = 10.0;
        wait (!locked_left);
        measure("a 10 ns phase jump");

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    // Stop a run that hangs
    initial begin
        #400000;
        $display("FAIL: time-out");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
