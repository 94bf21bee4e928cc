// Link receive path testbench
`timescale 1ns / 1ps

module tb_links;

    parameter integer ORBIT = 192;
    parameter integer TRAINING = 64;
    localparam real    UI = 1.782;
    localparam real    ECLK_PERIOD = 3.564;
    localparam real    CROSSING = 24.948;
    localparam real    PROC_PERIOD = 8.316;
    localparam real    TAP = 0.025;
    localparam real    JITTER = 0.06;
    localparam real    DRIFT = 0.2;
    localparam real    DRIFT_PERIOD = 150000.0;
    localparam real    PAD_ALLOWANCE = 4.0;
    // One bit time in quarter taps, and the word window and tap in quarter taps from
    // which a pair's first bit counts as early
    localparam integer UI_QUARTER_TAPS = 285;
    localparam integer EARLY_QUARTER_TAPS = 1565;
    // Orbits of a full eye scan, 32 points of 11 crossings in the dwell zone of each window
    localparam integer SCAN_ORBITS = TRAINING - 8 >= 22 ? (32 * 11 + TRAINING - 9) / (TRAINING - 8) : 32;
    localparam [13:0]  PATTERN = 14'b11101010100100;
    localparam [13:0]  MARKER  = 14'b11111000011000;
    localparam [223:0] EMPTY_SIDE = {{18{12'hFF0}}, 8'h00};

    integer passed = 0;
    integer failed = 0;
    integer seed = 1;
    reg     short_run = 1'b0;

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

    // Hash a few integers into a random word
    function [31:0] mix;
        input [31:0] a;
        input [31:0] b;
        input [31:0] c;
        reg [31:0] h;
        begin
            h = a * 32'h9E3779B1 ^ b * 32'h85EBCA77 ^ c * 32'hC2B2AE3D ^ seed;
            h = h ^ (h >> 15);
            h = h * 32'h2C1B3C6D;
            h = h ^ (h >> 12);
            h = h * 32'h297A2D39;
            mix = h ^ (h >> 15);
        end
    endfunction

    // Check value by the frame rule, one bit at a time
    function [7:0] frame_crc;
        input [11:0] number;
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
            frame_crc = crc;
        end
    endfunction

    // ------------------------------------------------------------------
    // Clocks

    reg crossing_clock = 1'b0;
    reg proc_clock = 1'b0;
    reg eclk = 1'b0;
    real eclk_phase;

    always #(CROSSING / 2.0) crossing_clock = !crossing_clock;
    always #(PROC_PERIOD / 2.0) proc_clock = !proc_clock;

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if ($test$plusargs("short"))
            short_run = 1'b1;
        eclk_phase = (mix(11, 0, 0) % 3564) / 1000.0;
    end

    // Run both sides and the output on one edge clock and one word clock
    real eclk_pending = 0.0;

    initial begin : edge_clock
        real step;
        #0.001;
        #(eclk_phase);
        forever begin
            step = eclk_pending;
            eclk_pending = 0.0;
            #(ECLK_PERIOD / 2.0 + step);
            eclk = !eclk;
        end
    end

    reg gearbox_reset_left = 1'b1;
    reg gearbox_reset_right = 1'b1;
    reg rst_word_left = 1'b1;
    reg rst_word_right = 1'b1;
    reg rst_proc = 1'b1;
    reg rst_crossing = 1'b1;
    reg divider_reset = 1'b1;
    wire clk_word;

    CLKDIVF #(.DIV("3.5")) divider (
        .CLKI(eclk), .RST(divider_reset), .ALIGNWD(1'b0), .CDIVX(clk_word));

    initial begin
        #(100.0 + (mix(13, 0, 0) % 20000) / 1000.0) divider_reset = 1'b0;
        gearbox_reset_left = 1'b0;
        gearbox_reset_right = 1'b0;
        #200 rst_word_left = 1'b0;
        rst_word_right = 1'b0;
        rst_crossing = 1'b0;
        @(posedge proc_clock) rst_proc <= 1'b0;
    end

    // ------------------------------------------------------------------
    // Front end

    real    fe_start;
    integer fe_first;
    real    skew [0:31];
    real    slip_delay [0:31];
    reg     stuck [0:31];
    reg     stuck_value [0:31];
    integer error_cc [0:31];
    integer error_bit [0:31];
    real    crossing_begin [0:31][0:15];
    reg     link_pad [0:31];
    reg     busy = 1'b1;

    reg [223:0] cache_frame [0:1][0:63];
    integer     cache_cc [0:1][0:63];
    reg [223:0] sent_frame [0:1][0:4095];
    integer     sent_cc [0:4095];
    integer     fe_cc_now = 0;

    integer init_index;
    initial begin
        fe_start = 50.0 + (mix(15, 0, 0) % 24948) / 1000.0;
        fe_first = ORBIT - TRAINING - 20;
        for (init_index = 0; init_index < 32; init_index = init_index + 1) begin
            skew[init_index] = (mix(16, init_index, 0) % 5000) / 1000.0;
            slip_delay[init_index] = 0.0;
            stuck[init_index] = 1'b0;
            stuck_value[init_index] = 1'b0;
            error_cc[init_index] = -1;
            error_bit[init_index] = 0;
        end
        for (init_index = 0; init_index < 64; init_index = init_index + 1) begin
            cache_cc[0][init_index] = -1;
            cache_cc[1][init_index] = -1;
        end
    end

    function real drift_now;
        input real when;
        real phase;
        begin
            phase = when / DRIFT_PERIOD - $floor(when / DRIFT_PERIOD);
            drift_now = phase < 0.5 ? DRIFT * (4.0 * phase - 1.0) : DRIFT * (3.0 - 4.0 * phase);
        end
    endfunction

    // Make the side frame of a crossing, busy or quiet
    function [223:0] make_frame;
        input integer side;
        input integer cc;
        integer slot;
        reg [31:0] random;
        reg [223:0] frame;
        reg [11:0] number;
        begin
            number = (fe_first + cc) % ORBIT;
            for (slot = 0; slot < 18; slot = slot + 1) begin
                random = mix(side, cc, slot);
                if (busy && random[0])
                    frame[223 - 12 * slot -: 12] = {random[15:8] % 8'd224, random[19:16]};
                else
                    frame[223 - 12 * slot -: 12] = 12'hFF0;
            end
            frame[7:0] = frame_crc(number, frame[223:8]);
            make_frame = frame;
        end
    endfunction

    task fetch_frame(input integer side, input integer cc, output reg [223:0] frame);
        begin
            if (cache_cc[side][cc % 64] != cc) begin
                cache_frame[side][cc % 64] = make_frame(side, cc);
                cache_cc[side][cc % 64] = cc;
                sent_frame[side][(fe_first + cc) % ORBIT] = cache_frame[side][cc % 64];
                sent_cc[(fe_first + cc) % ORBIT] = cc;
            end
            frame = cache_frame[side][cc % 64];
        end
    endtask

    // Give the line bit m of pair p
    task line_bit(input integer p, input integer m, output reg value);
        integer cc;
        integer j;
        integer number;
        reg [223:0] frame;
        begin
            cc = m / 14;
            j = m % 14;
            number = (fe_first + cc) % ORBIT;
            if (number >= ORBIT - TRAINING) begin
                value = number == ORBIT - 1 ? MARKER[13 - j] : PATTERN[13 - j];
            end else begin
                fetch_frame(p / 16, cc, frame);
                value = frame[223 - 14 * (p % 16) - j];
            end
            if (error_cc[p] == cc && error_bit[p] == j)
                value = !value;
            if (stuck[p])
                value = stuck_value[p];
        end
    endtask

    genvar gp;
    generate
        for (gp = 0; gp < 32; gp = gp + 1) begin : front_end
            initial begin : transmit
                integer n;
                real when;
                reg value;
                reg [31:0] random;
                link_pad[gp] = 1'b0;
                n = 0;
                #1;
                forever begin
                    random = mix(17, gp, n);
                    when = fe_start + n * UI + skew[gp] + slip_delay[gp] + drift_now($realtime) +
                           JITTER * ((random % 2001) / 1000.0 - 1.0);
                    if (when > $realtime)
                        #(when - $realtime);
                    if (n % 14 == 0) begin
                        crossing_begin[gp][(n / 14) % 16] = $realtime;
                        if (gp == 0)
                            fe_cc_now = n / 14;
                    end
                    line_bit(gp, n, value);
                    link_pad[gp] = value;
                    n = n + 1;
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------
    // Timing pair

    reg         timing_pad = 1'b0;
    integer     edge_index = 0;
    reg [255:0] command_queue = 256'd0;
    integer     queued = 0;
    integer     last_command_edge = -1;
    integer     accepts_sent = 0;
    integer     accept_edges [0:1023];
    reg         accepts_on = 1'b0;
    integer     accept_numbers [0:1023];
    integer     number_edge = -1;
    integer     number_value = 0;

    // Number the pin crossings from the last crossing counter reset
    // The crossing after the command's last bit takes the link offset (specification,
    // Timing pair).
    task number_from(input integer last_bit_edge, input integer offset);
        begin
            number_edge = last_bit_edge + 1;
            number_value = offset;
        end
    endtask

    task send_command(input [3:0] code, input corrupt);
        reg [7:0] bits;
        begin
            bits = {1'b1, code, code[3] ^ code[2] ^ code[1], code[3] ^ code[2] ^ code[0], code[3] ^ code[1] ^ code[0]};
            if (corrupt)
                bits[2] = !bits[2];
            command_queue[queued +: 8] = {bits[0], bits[1], bits[2], bits[3], bits[4], bits[5], bits[6], bits[7]};
            queued = queued + 8;
        end
    endtask

    always @(posedge crossing_clock) begin : timing_line
        reg accept_bit;
        edge_index = edge_index + 1;
        #6.0;
        if (queued > 0) begin
            timing_pad = command_queue[0];
            command_queue = command_queue >> 1;
            queued = queued - 1;
            if (queued == 0)
                last_command_edge = edge_index;
        end else begin
            timing_pad = 1'b0;
        end
        #(CROSSING / 2.0);
        accept_bit = accepts_on && mix(18, edge_index, 0) % 7 == 0;
        if (accept_bit) begin
            accept_edges[accepts_sent % 1024] = edge_index + 2;
            // Bit A goes out before the next rising edge, so it belongs to that crossing
            accept_numbers[accepts_sent % 1024] = number_edge < 0 ? -1 :
                                                  (number_value + edge_index + 1 - number_edge + 16 * ORBIT) % ORBIT;
            accepts_sent = accepts_sent + 1;
        end
        timing_pad = accept_bit;
    end

    wire accept_sample;
    wire command_sample;

    timing_input_cell timing_cell (
        .pad(timing_pad), .clk_crossing_pll(crossing_clock), .rst_crossing(rst_crossing),
        .accept_sample(accept_sample), .command_sample(command_sample));

    reg  [11:0] link_offset = 12'd0;
    wire [1:0]  tick;
    wire [11:0] crossing;
    wire        in_training;
    wire        counter_valid;
    wire        accept;
    wire [11:0] accept_crossing;
    wire        counter_reset;
    wire        event_counter_reset;
    wire        resync;
    wire [15:0] rejected_words;
    wire [15:0] reserved_commands;

    timing_receiver #(.ORBIT_LENGTH(ORBIT), .TRAINING_LENGTH(TRAINING)) timing (
        .crossing_clock(crossing_clock), .crossing_reset(rst_crossing),
        .accept_sample(accept_sample), .command_sample(command_sample),
        .clock(proc_clock), .reset(rst_proc), .link_offset(link_offset),
        .tick(tick), .crossing(crossing), .in_training(in_training), .counter_valid(counter_valid),
        .accept(accept), .accept_crossing(accept_crossing), .counter_reset(counter_reset),
        .event_counter_reset(event_counter_reset), .resync(resync),
        .rejected_words(rejected_words), .reserved_commands(reserved_commands));

    // ------------------------------------------------------------------
    // Receivers

    wire [223:0] pair_word;
    wire [31:0]  pair_index;
    wire [383:0] pair_crossing;
    wire [31:0]  pair_valid;
    wire [31:0]  pair_locking;
    wire [31:0]  pair_aligned;
    wire [31:0]  pair_early;
    wire [223:0] pair_tap;
    wire [223:0] line_word;
    wire [31:0]  slip;
    wire [31:0]  load_n;
    wire [31:0]  move;
    wire [31:0]  direction;
    wire         restart_word;

    pulse_crossing resync_crossing (
        .source_clock(proc_clock), .source_reset(rst_proc), .source_pulse(resync),
        .target_clock(clk_word), .target_pulse(restart_word));

    generate
        for (gp = 0; gp < 32; gp = gp + 1) begin : link
            link_input_cell input_cell (
                .pad(link_pad[gp]), .eclk(eclk), .sclk(clk_word),
                .gearbox_reset(gp < 16 ? gearbox_reset_left : gearbox_reset_right),
                .delay_load_n(load_n[gp]), .delay_move(move[gp]), .delay_direction(direction[gp]),
                .delay_limit(), .word_align(slip[gp]), .word(line_word[7*gp +: 7]));
        end
    endgenerate

    link_receiver #(.ORBIT_LENGTH(ORBIT), .TRAINING_LENGTH(TRAINING)) left_receivers (
        .clock(clk_word), .reset(rst_word_left), .gearbox_reset(gearbox_reset_left), .word(line_word[111:0]), .restart(restart_word),
        .slip(slip[15:0]), .delay_load_n(load_n[15:0]), .delay_move(move[15:0]),
        .delay_direction(direction[15:0]), .data_word(pair_word[111:0]), .data_index(pair_index[15:0]),
        .data_crossing(pair_crossing[191:0]), .data_valid(pair_valid[15:0]), .data_locking(pair_locking[15:0]), .in_training(),
        .aligned(pair_aligned[15:0]), .tap(pair_tap[111:0]), .slips(), .errors(), .early_start(pair_early[15:0]));

    link_receiver #(.ORBIT_LENGTH(ORBIT), .TRAINING_LENGTH(TRAINING)) right_receivers (
        .clock(clk_word), .reset(rst_word_right), .gearbox_reset(gearbox_reset_right), .word(line_word[223:112]), .restart(restart_word),
        .slip(slip[31:16]), .delay_load_n(load_n[31:16]), .delay_move(move[31:16]),
        .delay_direction(direction[31:16]), .data_word(pair_word[223:112]), .data_index(pair_index[31:16]),
        .data_crossing(pair_crossing[383:192]), .data_valid(pair_valid[31:16]), .data_locking(pair_locking[31:16]), .in_training(),
        .aligned(pair_aligned[31:16]), .tap(pair_tap[223:112]), .slips(), .errors(), .early_start(pair_early[31:16]));

    function [15:0] parities;
        input [191:0] numbers;
        integer k;
        begin
            for (k = 0; k < 16; k = k + 1)
                parities[k] = numbers[12 * k];
        end
    endfunction

    function [15:0] phases;
        input [191:0] numbers;
        integer k;
        begin
            for (k = 0; k < 16; k = k + 1)
                phases[k] = numbers[12 * k + 1];
        end
    endfunction

    function [95:0] slots;
        input [191:0] numbers;
        integer k;
        begin
            for (k = 0; k < 16; k = k + 1)
                slots[6*k +: 6] = numbers[12*k +: 6];
        end
    endfunction

    wire left_fail_now;
    wire left_force;
    wire left_force_held;
    wire right_fail_now;
    wire right_force;
    wire right_force_held;
    wire [15:0] left_failures;
    wire [15:0] right_failures;

    wire left_verdict_write, left_verdict_pass;
    wire [11:0] left_verdict_crossing;

    side_check left_check (
        .clock(clk_word), .reset(rst_word_left),
        .pair_word(pair_word[111:0]), .pair_index(pair_index[15:0]),
        .pair_parity(parities(pair_crossing[191:0])), .pair_phase(phases(pair_crossing[191:0])), .lead_crossing(pair_crossing[11:0]),
        .pair_valid(pair_valid[15:0]), .pair_aligned(pair_aligned[15:0]),
        .fail_now(left_fail_now), .force_idle(left_force), .force_idle_held(left_force_held),
        .frame_done(), .frame_fail(), .failures(left_failures),
        .verdict_write(left_verdict_write), .verdict_crossing(left_verdict_crossing),
        .verdict_pass(left_verdict_pass));

    wire right_verdict_write, right_verdict_pass;
    wire [11:0] right_verdict_crossing;

    side_check right_check (
        .clock(clk_word), .reset(rst_word_right),
        .pair_word(pair_word[223:112]), .pair_index(pair_index[31:16]),
        .pair_parity(parities(pair_crossing[383:192])), .pair_phase(phases(pair_crossing[383:192])), .lead_crossing(pair_crossing[203:192]),
        .pair_valid(pair_valid[31:16]), .pair_aligned(pair_aligned[31:16]),
        .fail_now(right_fail_now), .force_idle(right_force), .force_idle_held(right_force_held),
        .frame_done(), .frame_fail(), .failures(right_failures),
        .verdict_write(right_verdict_write), .verdict_crossing(right_verdict_crossing),
        .verdict_pass(right_verdict_pass));

    // Force the output serializer as the framer should
    // The right side's force enters the serializer inputs without a register. The left
    // side's crosses the die, so it passes a register of its own first.
    reg  left_force_word = 1'b0;

    always @(posedge clk_word)
        left_force_word <= left_force;

    wire output_force = right_force || left_force_word;
    wire trig_pad;

    output_cell trigger_out (
        .eclk(eclk), .sclk(clk_word), .gearbox_reset(divider_reset),
        .word(output_force ? 7'h7F : 7'h00), .pad(trig_pad));

    wire         frame_valid;
    wire [11:0]  frame_crossing;
    wire [223:0] frame_left;
    wire [223:0] frame_right;
    wire         frame_fault_left;
    wire         frame_fault_right;
    wire [63:0]  arrival_margin;
    wire [15:0]  check_failures_left;
    wire [15:0]  check_failures_right;
    wire [15:0]  window_failures_left;
    wire [15:0]  window_failures_right;

    link_frame_buffer #(.ORBIT_LENGTH(ORBIT), .TRAINING_LENGTH(TRAINING)) buffer (
        .left_clock(clk_word), .left_reset(rst_word_left),
        .left_word(pair_word[111:0]), .left_index(pair_index[15:0]), .left_slot(slots(pair_crossing[191:0])),
        .left_valid(pair_valid[15:0]), .left_locking(pair_locking[15:0]), .left_aligned(pair_aligned[15:0]), .left_early(pair_early[15:0]),
        .left_verdict_write(left_verdict_write), .left_verdict_crossing(left_verdict_crossing),
        .left_verdict_pass(left_verdict_pass),
        .right_clock(clk_word), .right_reset(rst_word_right),
        .right_word(pair_word[223:112]), .right_index(pair_index[31:16]), .right_slot(slots(pair_crossing[383:192])),
        .right_valid(pair_valid[31:16]), .right_locking(pair_locking[31:16]), .right_aligned(pair_aligned[31:16]), .right_early(pair_early[31:16]),
        .right_verdict_write(right_verdict_write), .right_verdict_crossing(right_verdict_crossing),
        .right_verdict_pass(right_verdict_pass),
        .clock(proc_clock), .reset(rst_proc), .tick(tick), .crossing(crossing),
        .counter_valid(counter_valid), .frame_valid(frame_valid), .frame_crossing(frame_crossing),
        .frame_left(frame_left), .frame_right(frame_right),
        .frame_fault_left(frame_fault_left), .frame_fault_right(frame_fault_right),
        .arrival_margin(arrival_margin),
        .check_failures_left(check_failures_left), .check_failures_right(check_failures_right),
        .window_failures_left(window_failures_left), .window_failures_right(window_failures_right));

    // ------------------------------------------------------------------
    // Frame checker

    reg     checking [0:1];
    reg     expect_fault [0:1][0:4095];
    integer frames_good [0:1];
    integer frames_wrong [0:1];
    integer faults_unexpected [0:1];
    integer faults_expected [0:1];
    integer faults_missed [0:1];
    integer training_frames = 0;

    initial begin
        checking[0] = 1'b0;
        checking[1] = 1'b0;
        for (init_index = 0; init_index < 2; init_index = init_index + 1) begin
            frames_good[init_index] = 0;
            frames_wrong[init_index] = 0;
            faults_unexpected[init_index] = 0;
            faults_expected[init_index] = 0;
            faults_missed[init_index] = 0;
        end
        for (init_index = 0; init_index < 4096; init_index = init_index + 1) begin
            expect_fault[0][init_index] = 1'b0;
            expect_fault[1][init_index] = 1'b0;
        end
    end

    // Time from the first bit of a frame on its latest pair to its strobe
    real latency_least = 1.0e9;
    real latency_most = 0.0;

    task measure_latency(input integer cc);
        integer k;
        real first_bit;
        begin
            first_bit = 0.0;
            for (k = 0; k < 32; k = k + 1)
                if (crossing_begin[k][cc % 16] > first_bit)
                    first_bit = crossing_begin[k][cc % 16];
            if (fe_cc_now - cc < 12) begin
                if ($realtime - first_bit < latency_least)
                    latency_least = $realtime - first_bit;
                if ($realtime - first_bit > latency_most)
                    latency_most = $realtime - first_bit;
            end
        end
    endtask

    integer strobes_in_reset = 0;
    integer strobes_unfaulted = 0;
    reg     watching_invalid = 1'b0;
    integer reload_wrong = 0;
    reg     watching_reload = 1'b0;

    always @(posedge proc_clock) begin
        if (rst_proc && frame_valid === 1'b1)
            strobes_in_reset = strobes_in_reset + 1;
        if (watching_invalid && !rst_proc && frame_valid && !counter_valid &&
            (!frame_fault_left || !frame_fault_right))
            strobes_unfaulted = strobes_unfaulted + 1;
    end

    // ------------------------------------------------------------------
    // Buffer write, read and compare times

    real entry_written [0:31][0:4095];
    real verdict_written [0:1][0:4095];
    real frame_read [0:4095];
    real frame_compared [0:4095];

    initial begin
        for (init_index = 0; init_index < 4096; init_index = init_index + 1) begin : clear_times
            integer k;
            for (k = 0; k < 32; k = k + 1)
                entry_written[k][init_index] = -1.0e9;
            verdict_written[0][init_index] = -1.0e9;
            verdict_written[1][init_index] = -1.0e9;
            frame_read[init_index] = -1.0e9;
            frame_compared[init_index] = -1.0e9;
        end
    end

    always @(posedge clk_word) begin : write_times
        integer k;
        for (k = 0; k < 32; k = k + 1)
            if (pair_valid[k] && pair_index[k] && !(k < 16 ? rst_word_left : rst_word_right))
                entry_written[k][pair_crossing[12*k +: 12]] = $realtime;
        if (left_verdict_write && !rst_word_left)
            verdict_written[0][left_verdict_crossing] = $realtime;
        if (right_verdict_write && !rst_word_right)
            verdict_written[1][right_verdict_crossing] = $realtime;
    end

    // Note the read at the end of tick 0 and the fault flags at the end of tick 2
    always @(posedge proc_clock)
        if (!rst_proc && tick == 2'd0)
            frame_read[crossing] = $realtime;

    always @(posedge proc_clock)
        if (!rst_proc && tick == 2'd2)
            frame_compared[crossing] = $realtime;

    // Give how long before its read the side's latest entry was written
    // An entry older than ten crossings belongs to an earlier orbit and counts as missing.
    function real side_lead(input integer side, input integer number);
        integer k;
        real latest;
        begin
            latest = -1.0e9;
            for (k = 16 * side; k < 16 * side + 16; k = k + 1)
                if (entry_written[k][number] < frame_read[number] - 10.0 * CROSSING)
                    latest = 1.0e9;
                else if (entry_written[k][number] > latest)
                    latest = entry_written[k][number];
            side_lead = frame_read[number] - latest;
        end
    endfunction

    // Give how long before the fault flags the side's verdict was written
    function real verdict_lead(input integer side, input integer number);
        begin
            if (verdict_written[side][number] < frame_read[number] - 10.0 * CROSSING)
                verdict_lead = -1.0e9;
            else
                verdict_lead = frame_compared[number] - verdict_written[side][number];
        end
    endfunction

    reg     watching_leads = 1'b0;
    real    lead_least [0:1];
    real    lead_most [0:1];
    real    verdict_least;
    real    last_lead [0:1];
    real    last_verdict [0:1];
    integer readable_faults [0:1];
    integer unwritten_good [0:1];

    initial
        for (init_index = 0; init_index < 2; init_index = init_index + 1) begin
            lead_least[init_index] = 1.0e9;
            lead_most[init_index] = -1.0e9;
            readable_faults[init_index] = 0;
            unwritten_good[init_index] = 0;
        end

    initial verdict_least = 1.0e9;

    always @(posedge proc_clock) begin : frame_checker
        integer side;
        reg [223:0] got;
        reg fault;
        real lead;
        real verdict;
        if (frame_valid && !rst_proc) begin
            if (tick !== 2'd0) begin
                failed = failed + 1;
                $display("[%0.1f ns] FAIL: frame strobe outside tick 0", $realtime);
            end
            for (side = 0; side < 2; side = side + 1) begin
                got = side ? frame_right : frame_left;
                fault = side ? frame_fault_right : frame_fault_left;

                // Follow the leads of entry and verdict on data frames
                if (watching_leads && frame_crossing < ORBIT - TRAINING) begin
                    lead = side_lead(side, frame_crossing);
                    verdict = verdict_lead(side, frame_crossing);
                    last_lead[side] = lead;
                    last_verdict[side] = verdict;
                    if (lead > -1.0e8 && lead < lead_least[side])
                        lead_least[side] = lead;
                    if (lead > lead_most[side])
                        lead_most[side] = lead;
                    if (lead >= 0.0 && verdict > -1.0e8 && verdict < verdict_least)
                        verdict_least = verdict;
                    if (!fault && lead < 0.0) begin
                        unwritten_good[side] = unwritten_good[side] + 1;
                        $display("[%0.1f ns] frame marked good before its entries were written, side %0d crossing %0d",
                                 $realtime, side, frame_crossing);
                    end
                    if (fault && !expect_fault[side][frame_crossing] && lead >= 1.0)
                        readable_faults[side] = readable_faults[side] + 1;
                end

                if (frame_crossing >= ORBIT - TRAINING) begin
                    if (checking[side] && got == EMPTY_SIDE && !fault)
                        training_frames = training_frames + 1;
                    else if (checking[side]) begin
                        frames_wrong[side] = frames_wrong[side] + 1;
                        $display("[%0.1f ns] wrong training frame, side %0d crossing %0d, fault %b, empty %b",
                                 $realtime, side, frame_crossing, fault, got == EMPTY_SIDE);
                    end
                end else if (expect_fault[side][frame_crossing]) begin
                    expect_fault[side][frame_crossing] = 1'b0;
                    if (fault)
                        faults_expected[side] = faults_expected[side] + 1;
                    else
                        faults_missed[side] = faults_missed[side] + 1;
                end else if (checking[side]) begin
                    if (fault) begin
                        faults_unexpected[side] = faults_unexpected[side] + 1;
                        $display("[%0.1f ns] unexpected fault, side %0d crossing %0d", $realtime, side, frame_crossing);
                    end else if (got !== sent_frame[side][frame_crossing]) begin
                        frames_wrong[side] = frames_wrong[side] + 1;
                        $display("[%0.1f ns] wrong frame, side %0d crossing %0d", $realtime, side, frame_crossing);
                    end else begin
                        frames_good[side] = frames_good[side] + 1;
                        if (!watching_leads)
                            measure_latency(sent_cc[frame_crossing]);
                    end
                end else if (watching_reload && !fault && got !== sent_frame[side][frame_crossing]) begin
                    reload_wrong = reload_wrong + 1;
                    $display("[%0.1f ns] frame passed with another crossing's data at a reload, side %0d crossing %0d",
                             $realtime, side, frame_crossing);
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // Accept and tick checks

    integer force_words = 0;
    reg     counting_force = 1'b0;

    always @(posedge clk_word)
        if (counting_force && output_force)
            force_words = force_words + 1;

    integer accepts_seen = 0;
    integer accepts_wrong = 0;
    integer tick_wrong = 0;
    integer tick_checks = 0;

    integer numbers_checked = 0;
    integer numbers_wrong = 0;

    always @(negedge proc_clock) begin
        if (accept && !rst_proc) begin
            if (accept_edges[accepts_seen % 1024] != edge_index)
                accepts_wrong = accepts_wrong + 1;
            if (counter_valid && accept_numbers[accepts_seen % 1024] >= 0) begin
                numbers_checked = numbers_checked + 1;
                if (accept_crossing != accept_numbers[accepts_seen % 1024]) begin
                    numbers_wrong = numbers_wrong + 1;
                    if (numbers_wrong <= 3)
                        $display("[%0.1f ns] accept of pin crossing %0d reported as crossing %0d", $realtime,
                                 accept_numbers[accepts_seen % 1024], accept_crossing);
                end
            end
            accepts_seen = accepts_seen + 1;
        end
    end

    real proc_release = 0.0;

    always @(negedge rst_proc)
        proc_release = $realtime;

    always @(posedge crossing_clock) begin
        #0.1;
        if (!rst_proc && $realtime > 2000.0 && $realtime > proc_release + 2.0 * CROSSING) begin
            tick_checks = tick_checks + 1;
            if (tick !== 2'd0)
                tick_wrong = tick_wrong + 1;
        end
    end

    // Log every change of alignment
    always @(pair_aligned)
        if ($realtime > 5000.0)
            $display("[%0.1f ns] aligned pairs %b", $realtime, pair_aligned);

    // ------------------------------------------------------------------
    // Helpers

    task dump_receivers;
        begin
            $display("[%0.1f ns] receivers: pair state tap centred; left scanner %0d timed %b, right scanner %0d timed %b",
                     $realtime, left_receivers.scan_state, left_receivers.timed, right_receivers.scan_state,
                     right_receivers.timed);
            `define DUMP(side, n) $display("    %0d %0d %0d %0d", n + (side == 1 ? 16 : 0), \
                side == 0 ? left_receivers.pair[n].state : right_receivers.pair[n].state, \
                side == 0 ? left_receivers.pair[n].target : right_receivers.pair[n].target, \
                side == 0 ? left_receivers.pair[n].centred : right_receivers.pair[n].centred);
            `DUMP(0, 0) `DUMP(0, 1) `DUMP(0, 2) `DUMP(0, 3) `DUMP(0, 4) `DUMP(0, 5) `DUMP(0, 6) `DUMP(0, 7)
            `DUMP(0, 8) `DUMP(0, 9) `DUMP(0, 10) `DUMP(0, 11) `DUMP(0, 12) `DUMP(0, 13) `DUMP(0, 14) `DUMP(0, 15)
            `DUMP(1, 0) `DUMP(1, 1) `DUMP(1, 2) `DUMP(1, 3) `DUMP(1, 4) `DUMP(1, 5) `DUMP(1, 6) `DUMP(1, 7)
            `DUMP(1, 8) `DUMP(1, 9) `DUMP(1, 10) `DUMP(1, 11) `DUMP(1, 12) `DUMP(1, 13) `DUMP(1, 14) `DUMP(1, 15)
            `undef DUMP
        end
    endtask

    function real eye_error;
        input integer p;
        input integer tap_value;
        real position;
        real data_phase;
        begin
            data_phase = fe_start + skew[p] + slip_delay[p] + drift_now($realtime) + tap_value * TAP;
            position = eclk_phase - data_phase;
            position = position - UI * $floor(position / UI);
            eye_error = position - UI / 2.0;
        end
    endfunction

    task wait_crossings(input integer count);
        repeat (count) @(posedge crossing_clock);
    endtask

    task wait_aligned(input integer first, input integer last, input integer limit, output integer taken);
        integer k;
        reg all;
        begin
            taken = 0;
            all = 1'b0;
            while (!all && taken < limit) begin
                wait_crossings(1);
                taken = taken + 1;
                all = 1'b1;
                for (k = first; k <= last; k = k + 1)
                    if (!pair_aligned[k])
                        all = 1'b0;
            end
        end
    endtask

    // Note the word clock edge that opens the first cycle of each check's failure
    // The failure is sampled at the next edge, because the unregistered signal can
    // pulse for no time while the registers and the gearbox words change.
    real word_edge = 0.0;
    real fail_edge [0:1];

    always @(posedge clk_word) begin
        if (left_fail_now === 1'b1 && fail_edge[0] == 0.0)
            fail_edge[0] = word_edge;
        if (right_fail_now === 1'b1 && fail_edge[1] == 0.0)
            fail_edge[1] = word_edge;
        word_edge = $realtime;
    end

    // Measure from the end of a failing frame to the first flagged bit out
    // The time splits at the word clock edge that presents the failing word, into the
    // wait for the gearbox and the fixed path from there to the pins.
    real gearbox_wait;
    real edge_to_pin;

    task fault_to_output(input integer side, input integer cc, output real delay);
        integer k;
        real frame_end;
        real flagged;
        begin
            flagged = 0.0;
            fail_edge[side] = 0.0;
            fork
                begin
                    @(posedge trig_pad);
                    flagged = $realtime;
                end
                #(20.0 * CROSSING);
            join_any
            disable fork;
            if (flagged == 0.0)
                flagged = $realtime + 1000.0;
            frame_end = 0.0;
            for (k = 16 * side; k < 16 * side + 16; k = k + 1)
                if (crossing_begin[k][(cc + 1) % 16] > frame_end)
                    frame_end = crossing_begin[k][(cc + 1) % 16];
            delay = flagged - frame_end;
            gearbox_wait = fail_edge[side] - frame_end;
            edge_to_pin = flagged - fail_edge[side];
        end
    endtask

    task quiet_output(output reg ok);
        integer waited;
        begin
            waited = 0;
            while ((output_force || trig_pad) && waited < 200) begin
                wait_crossings(1);
                waited = waited + 1;
            end
            wait_crossings(4);
            ok = !output_force && !trig_pad;
        end
    endtask

    // Inject one bit error and time the flag at the output
    task bit_error_test(input integer p, output real delay);
        integer cc;
        integer number;
        reg ok;
        begin
            // Wait out the training window, so the frame is sent within the measurement
            quiet_output(ok);
            number = (fe_first + fe_cc_now + 3) % ORBIT;
            while (number >= ORBIT - TRAINING - 2 || number < 4) begin
                wait_crossings(1);
                number = (fe_first + fe_cc_now + 3) % ORBIT;
            end
            cc = fe_cc_now + 3;
            number = (fe_first + cc) % ORBIT;
            error_bit[p] = mix(19, p, cc) % 14;
            expect_fault[p / 16][number] = 1'b1;
            error_cc[p] = cc;
            fault_to_output(p / 16, cc, delay);
            $display("[%0.1f ns] bit error on pair %0d, crossing %0d, bit %0d: flagged %0.2f ns after the frame end (gearbox %0.2f ns, edge to pin %0.2f ns)",
                     $realtime, p, number, error_bit[p], delay, gearbox_wait, edge_to_pin);
        end
    endtask

    // Move the front end and the edge clock by the same amount
    // The receivers see the same bits at the same taps and stay locked, while every
    // buffer entry and verdict moves against the processing clock's read. Steps of
    // 0.1 ns keep the few bits between the two moves well inside the eye.
    task shift_front_end(input real amount);
        real step;
        real remaining;
        begin
            remaining = amount;
            while (remaining > 0.0005 || remaining < -0.0005) begin
                step = remaining > 0.1 ? 0.1 : remaining < -0.1 ? -0.1 : remaining;
                fe_start = fe_start + step;
                eclk_phase = eclk_phase + step;
                eclk_pending = eclk_pending + step;
                remaining = remaining - step;
                @(posedge clk_word);
            end
        end
    endtask

    // Measure each pair's lead on the next data frame and find the latest pair
    real pair_lead [0:31];

    task measure_leads(output integer latest_pair);
        integer number;
        integer k;
        begin
            @(posedge proc_clock);
            while (!(frame_valid === 1'b1 && frame_crossing < ORBIT - TRAINING && frame_crossing > 2))
                @(posedge proc_clock);
            number = frame_crossing;
            latest_pair = 0;
            for (k = 0; k < 32; k = k + 1) begin
                pair_lead[k] = frame_read[number] - entry_written[k][number];
                if (pair_lead[k] < pair_lead[latest_pair])
                    latest_pair = k;
            end
        end
    endtask

    // Collect each pair's tracked word window and its gearbox model's window
    wire [95:0]   tracked_windows;
    wire [1023:0] model_windows;

    generate
        for (gp = 0; gp < 32; gp = gp + 1) begin : window
            if (gp < 16) begin : left_pair
                assign tracked_windows[3*gp +: 3] = left_receivers.pair[gp].word_window;
            end else begin : right_pair
                assign tracked_windows[3*gp +: 3] = right_receivers.pair[gp - 16].word_window;
            end
            assign model_windows[32*gp +: 32] = link[gp].input_cell.deserializer.window_offset;
        end
    endgenerate

    function early_rule(input integer word_window, input integer tap_value);
        early_rule = UI_QUARTER_TAPS * word_window + 4 * tap_value >= EARLY_QUARTER_TAPS;
    endfunction

    // Compare each pair's word window with its gearbox and its early flag with the rule
    task check_windows(input string moment);
        integer k;
        integer windows_wrong;
        integer flags_wrong;
        integer early_pairs;
        begin
            windows_wrong = 0;
            flags_wrong = 0;
            early_pairs = 0;
            $write("[%0.1f ns] word windows %0s, pairs 0 to 31:", $realtime, moment);
            for (k = 0; k < 32; k = k + 1)
                $write(" %0d", tracked_windows[3*k +: 3]);
            $write("\n");
            for (k = 0; k < 32; k = k + 1) begin
                if (tracked_windows[3*k +: 3] !== model_windows[32*k +: 32]) begin
                    windows_wrong = windows_wrong + 1;
                    $display("    pair %0d tracks word window %0d while its gearbox is at %0d", k,
                             tracked_windows[3*k +: 3], model_windows[32*k +: 32]);
                end
                if (pair_early[k] !== early_rule(tracked_windows[3*k +: 3], pair_tap[7*k +: 7])) begin
                    flags_wrong = flags_wrong + 1;
                    $display("    pair %0d at word window %0d and tap %0d has early flag %b", k,
                             tracked_windows[3*k +: 3], pair_tap[7*k +: 7], pair_early[k]);
                end
                if (pair_early[k] === 1'b1)
                    early_pairs = early_pairs + 1;
            end
            $display("[%0.1f ns] %0d of 32 pairs have their early flag set", $realtime, early_pairs);
            check(windows_wrong == 0, {"every tracked word window equals its gearbox model ", moment});
            check(flags_wrong == 0, {"every early flag follows its word window and tap ", moment});
        end
    endtask

    // Give the margin code that a pair's lead and early flag call for
    function [1:0] margin_rule(input real lead, input early);
        margin_rule = lead > 2.0 * PROC_PERIOD ? 2'd2 : lead > PROC_PERIOD && early ? 2'd1 : 2'd0;
    endfunction

    // Compare every pair's margin code with its lead on the last measured frame
    // A lead within 20 ps of one or two ticks puts the write and the probe on the same
    // edge, where the simulator's event order decides, so such a pair is left out.
    integer margins_wrong;
    integer margins_left_out;

    task grade_margins;
        integer k;
        real from_one;
        real from_two;
        begin
            margins_wrong = 0;
            margins_left_out = 0;
            for (k = 0; k < 32; k = k + 1) begin
                from_one = pair_lead[k] - PROC_PERIOD;
                from_two = pair_lead[k] - 2.0 * PROC_PERIOD;
                if ((from_one > -0.02 && from_one < 0.02) || (from_two > -0.02 && from_two < 0.02)) begin
                    margins_left_out = margins_left_out + 1;
                end else if (arrival_margin[2*k +: 2] !== margin_rule(pair_lead[k], pair_early[k])) begin
                    margins_wrong = margins_wrong + 1;
                    $display("    pair %0d written %0.2f ns before the read with early flag %b has margin code %0d, not %0d",
                             k, pair_lead[k], pair_early[k], arrival_margin[2*k +: 2],
                             margin_rule(pair_lead[k], pair_early[k]));
                end
            end
        end
    endtask

    // Check that no unexpected frame fault comes for a quarter orbit
    task hold_frames(input string name);
        integer faults_before;
        begin
            faults_before = faults_unexpected[0] + faults_unexpected[1];
            wait_crossings(ORBIT / 4);
            check(faults_unexpected[0] + faults_unexpected[1] == faults_before, name);
        end
    endtask

    // Move the front end until a pair's entry is written a given number of ticks before its read
    task lead_to(input integer pair, input real ticks);
        integer other;
        begin
            measure_leads(other);
            shift_front_end(pair_lead[pair] - ticks * PROC_PERIOD);
            wait_crossings(4);
            measure_leads(other);
            grade_margins;
            $display("[%0.1f ns] pair %0d written %0.2f ns (%0.2f ticks) before the read, word window %0d, tap %0d, early flag %b, margin code %0d",
                     $realtime, pair, pair_lead[pair], pair_lead[pair] / PROC_PERIOD, tracked_windows[3*pair +: 3],
                     pair_tap[7*pair +: 7], pair_early[pair], arrival_margin[2*pair +: 2]);
        end
    endtask

    // Read the frame buffer's counts of one side (0 left, 1 right)
    function integer side_counted(input integer side);
        side_counted = side ? check_failures_right + window_failures_right : check_failures_left + window_failures_left;
    endfunction

    function integer side_windows(input integer side);
        side_windows = side ? window_failures_right : window_failures_left;
    endfunction

    // Pack a side's counts as side_errors shows them
    function [31:0] side_errors(input integer side);
        side_errors = side ? {window_failures_right, check_failures_right} : {window_failures_left, check_failures_left};
    endfunction

    task show_side_counts;
        $display("[%0.1f ns] side error counts: check %0d and %0d, window %0d and %0d, left and right",
                 $realtime, check_failures_left, check_failures_right, window_failures_left, window_failures_right);
    endtask

    // Reset one link side and its gearbox alone in mid-traffic and follow its rejoin
    // The first frame after the window arrives before the pairs are aligned (link receive,
    // Receiver). It fails for the alignment alone and enters neither count.
    task reset_link_side(input integer side);
        integer     other;
        integer     reset_taken;
        integer     intact_before;
        reg [31:0]  counts_before [0:1];
        string      name;
        string      other_name;
        other = 1 - side;
        name = side ? "right" : "left";
        other_name = side ? "left" : "right";
        checking[side] = 1'b0;
        intact_before = faults_unexpected[other];
        show_side_counts;
        counts_before[0] = side_errors(0);
        counts_before[1] = side_errors(1);
        @(posedge clk_word);
        if (side) begin
            gearbox_reset_right <= 1'b1;
            rst_word_right <= 1'b1;
        end else begin
            gearbox_reset_left <= 1'b1;
            rst_word_left <= 1'b1;
        end
        wait_crossings(4);
        if (side)
            gearbox_reset_right <= 1'b0;
        else
            gearbox_reset_left <= 1'b0;
        wait_crossings(2);
        @(posedge clk_word);
        if (side)
            rst_word_right <= 1'b0;
        else
            rst_word_left <= 1'b0;
        check(pair_aligned[16*side +: 16] === 16'h0000 && pair_aligned[16*other +: 16] === 16'hFFFF,
              $sformatf("%0s link reset drops the %0s receivers only", name, name));
        wait_aligned(16 * side, 16 * side + 15, 3 * ORBIT, reset_taken);
        check(pair_aligned === 32'hFFFFFFFF && reset_taken < 2 * ORBIT,
              $sformatf("%0s side realigns at the next window after its reset", name));
        check(faults_unexpected[other] == intact_before,
              $sformatf("%0s frames stay intact through the %0s reset", other_name, name));
        wait_crossings(12);
        intact_before = faults_unexpected[side];
        checking[side] = 1'b1;
        wait_crossings(ORBIT / 4);
        check(faults_unexpected[side] == intact_before, $sformatf("%0s frames intact after its reset", name));
        check_windows($sformatf("after the %0s link and gearbox reset", name));
        show_side_counts;
        check(side_errors(side) === counts_before[side],
              $sformatf("%0s side counts no window fault and no frame failing the check for its rejoin after its link reset",
                        name));
        check(side_errors(other) === counts_before[other],
              $sformatf("%0s side counts no window fault and no frame failing the check through the %0s link reset",
                        other_name, name));
    endtask

    // Flip one bit on a pair of each side in the same data frame and wait for its strobe
    task error_on_both_sides(input integer left_pair, input integer right_pair, output integer number);
        integer cc;
        integer waited;
        begin
            number = (fe_first + fe_cc_now + 3) % ORBIT;
            while (number >= ORBIT - TRAINING - 2 || number < 4) begin
                wait_crossings(1);
                number = (fe_first + fe_cc_now + 3) % ORBIT;
            end
            cc = fe_cc_now + 3;
            number = (fe_first + cc) % ORBIT;
            error_bit[left_pair] = mix(19, left_pair, cc) % 14;
            error_bit[right_pair] = mix(19, right_pair, cc) % 14;
            expect_fault[0][number] = 1'b1;
            expect_fault[1][number] = 1'b1;
            error_cc[left_pair] = cc;
            error_cc[right_pair] = cc;
            waited = 0;
            while ((expect_fault[0][number] || expect_fault[1][number]) && waited < 20) begin
                wait_crossings(1);
                waited = waited + 1;
            end
        end
    endtask

    // ------------------------------------------------------------------
    // Sequence

    integer k;
    integer taken;
    integer bcr_edge;
    integer expected_offset;
    integer failures_before;
    integer reject_before;
    integer reserved_before;
    real    delay;
    real    fault_least [0:1];
    real    fault_most [0:1];
    real    wait_least [0:1];
    real    wait_most [0:1];
    real    path_least [0:1];
    real    path_most [0:1];
    real    worst_case [0:1];
    real    worst_error;
    reg     ok;
    reg     all_good;
    integer latest;
    integer number;
    integer step;
    integer missed_before;
    integer expected_before;
    integer wrong_before;
    real    first_lead;
    real    start_lead;
    integer first_loss;
    integer second_loss;
    integer first_rejoin;
    integer second_rejoin;
    reg     first_early;
    integer first_window;
    integer first_tap;
    integer move_bits;
    integer sweep_margins_wrong;
    integer side_faults_before [0:1];
    integer side_counts_before [0:1];
    integer side_windows_before [0:1];
    integer swept_faults;
    integer sweep_margins_left_out;
    integer sweep_codes [0:2];

    initial begin
        $display("links testbench: orbit %0d, training %0d, seed %0d", ORBIT, TRAINING, seed);
        #5000;

        // Acquire every pair from power-up
        $display("[%0.1f ns] waiting for all 32 pairs to align", $realtime);
        wait_aligned(0, 31, 60 * ORBIT, taken);
        check(pair_aligned === 32'hFFFFFFFF, "all 32 pairs align from power-up");
        $display("[%0.1f ns] aligned after %0d crossings (%0d orbits)", $realtime, taken, taken / ORBIT);

        worst_error = 0.0;
        for (k = 0; k < 32; k = k + 1) begin
            delay = eye_error(k, pair_tap[7*k +: 7]);
            if (delay < 0.0)
                delay = -delay;
            if (delay > worst_error)
                worst_error = delay;
        end
        $display("[%0.1f ns] worst sampling point error after centring: %0.3f ns", $realtime, worst_error);
        check(worst_error < 0.3, "every tap settles within 0.3 ns of the eye centre");
        check_windows("after alignment");

        // Set the crossing counter so each frame is read two to three crossings after it ends
        accepts_on = 1'b1;
        send_command(4'd1, 1'b0);
        wait (queued == 0);
        bcr_edge = last_command_edge;
        expected_offset = (fe_first + fe_cc_now + ORBIT - 1) % ORBIT;
        link_offset = expected_offset[11:0];
        number_from(bcr_edge, link_offset);
        while (edge_index < bcr_edge + 2) begin
            @(posedge crossing_clock);
            #0.2;
        end
        check(crossing == link_offset && counter_valid && tick == 2'd0,
              "crossing counter reset loads the offset one crossing after the command's crossing");

        wait_crossings(8);
        checking[0] = 1'b1;
        checking[1] = 1'b1;
        quiet_output(ok);
        force_words = 0;
        counting_force = 1'b1;
        wait_crossings(2 * ORBIT);
        counting_force = 1'b0;
        check(ok && force_words == 0, "no idle force while every frame is clean");
        check(frames_good[0] > ORBIT && frames_good[1] > ORBIT && frames_wrong[0] == 0 && frames_wrong[1] == 0,
              "frames arrive intact on both sides");
        check(faults_unexpected[0] == 0 && faults_unexpected[1] == 0, "no fault on clean frames");
        check(training_frames > 0, "training crossings read as empty frames");
        check((^{left_failures, right_failures, left_force, right_force, left_force_held}) !== 1'bx,
              "side check outputs carry no unknown bit after alignment");
        show_side_counts;
        // The counter reset loaded the offset in place of the next count, so the first frame after it
        // read its entry at the old count: one window failure on each side (specification, Resets).
        check(check_failures_left === 16'd0 && check_failures_right === 16'd0
              && window_failures_left === 16'd1 && window_failures_right === 16'd1,
              "each side counts the counter reset's load as one window fault and no frame failing the check while every frame is clean");
        measure_leads(latest);
        grade_margins;
        $write("[%0.1f ns] arrival margin code per pair, 0 to 31:", $realtime);
        for (k = 0; k < 32; k = k + 1)
            $write(" %0d", arrival_margin[2*k +: 2]);
        $write("\n");
        all_good = 1'b1;
        for (k = 0; k < 32; k = k + 1)
            if (arrival_margin[2*k +: 2] !== 2'd2)
                all_good = 1'b0;
        check(all_good && pair_lead[latest] > 2.0 * PROC_PERIOD, "every link arrives at least two ticks early at this offset");
        check(margins_wrong == 0, "every margin code follows its pair's lead and early flag at this offset");

        // Single bit errors on every pair
        for (k = 0; k < 2; k = k + 1) begin
            fault_least[k] = 1.0e9;
            fault_most[k] = 0.0;
            wait_least[k] = 1.0e9;
            wait_most[k] = 0.0;
            path_least[k] = 1.0e9;
            path_most[k] = 0.0;
        end
        for (k = 0; k < 32; k = k + 1) begin
            bit_error_test(k, delay);
            if (delay < fault_least[k / 16])
                fault_least[k / 16] = delay;
            if (delay > fault_most[k / 16])
                fault_most[k / 16] = delay;
            if (gearbox_wait < wait_least[k / 16])
                wait_least[k / 16] = gearbox_wait;
            if (gearbox_wait > wait_most[k / 16])
                wait_most[k / 16] = gearbox_wait;
            if (edge_to_pin < path_least[k / 16])
                path_least[k / 16] = edge_to_pin;
            if (edge_to_pin > path_most[k / 16])
                path_most[k / 16] = edge_to_pin;
            if (k == 31)
                check(delay <= 2.0 * CROSSING, "right check bits error flagged within two crossings");
        end
        $display("[%0.1f ns] bit error to first flagged bit: left %0.2f to %0.2f ns, right %0.2f to %0.2f ns",
                 $realtime, fault_least[0], fault_most[0], fault_least[1], fault_most[1]);
        $display("[%0.1f ns] frame end to gearbox edge: left %0.2f to %0.2f ns, right %0.2f to %0.2f ns",
                 $realtime, wait_least[0], wait_most[0], wait_least[1], wait_most[1]);
        $display("[%0.1f ns] gearbox edge to first flagged bit: left %0.2f to %0.2f ns, right %0.2f to %0.2f ns",
                 $realtime, path_least[0], path_most[0], path_least[1], path_most[1]);
        check(path_most[1] - path_least[1] < 0.01 && path_most[1] > 15.0 * UI - 0.01 && path_most[1] < 15.0 * UI + 0.01,
              "right side takes 15 bit times from the gearbox edge to the pin");
        check(path_most[0] - path_least[0] < 0.01 && path_most[0] > 22.0 * UI - 0.01 && path_most[0] < 22.0 * UI + 0.01,
              "left side takes 22 bit times from the gearbox edge to the pin");
        check(fault_most[1] <= 2.0 * CROSSING, "right bit error flagged at the output within two crossings");
        check(fault_most[0] <= 2.0 * CROSSING, "left bit error flagged at the output within two crossings");

        // Add the latest gearbox edge of any word position and tap to the fixed path
        // The gearbox presents the last bit (w + 0.5) bit times plus the tap delay after it
        // ends at the pin, with the word position w up to 6 and at most 127 taps.
        for (k = 0; k < 2; k = k + 1)
            worst_case[k] = 6.5 * UI + 127.0 * TAP + JITTER + path_most[k];
        $display("[%0.1f ns] worst case over word positions and taps: left %0.2f ns, right %0.2f ns, limit %0.2f ns less %0.1f ns for the pads",
                 $realtime, worst_case[0], worst_case[1], 2.0 * CROSSING, PAD_ALLOWANCE);
        check(wait_most[0] <= 6.5 * UI + 127.0 * TAP + JITTER && wait_most[1] <= 6.5 * UI + 127.0 * TAP + JITTER &&
              wait_least[0] >= 0.5 * UI - JITTER && wait_least[1] >= 0.5 * UI - JITTER,
              "every gearbox wait lies inside the derived range");
        check(worst_case[1] <= 2.0 * CROSSING - PAD_ALLOWANCE,
              "right worst case inside two crossings with room for the pads");
        check(worst_case[0] <= 2.0 * CROSSING - PAD_ALLOWANCE,
              "left worst case inside two crossings with room for the pads");
        wait_crossings(10);
        check(faults_missed[0] == 0 && faults_missed[1] == 0 && faults_expected[0] == 16 && faults_expected[1] == 16,
              "each bit error fails exactly its own frame");
        check(faults_unexpected[0] == 0 && faults_unexpected[1] == 0, "no other frame fails after a bit error");
        show_side_counts;
        check(check_failures_left === 16'd16 && check_failures_right === 16'd16
              && window_failures_left === 16'd1 && window_failures_right === 16'd1,
              "each side counts its 16 bit errors as frames failing the check and no further window fault");

        // Grade the latest pair at 2.5, 1.5 and 0.4 ticks before the read
        // The pairs one word later are written 1.5 ticks earlier, so half a tick would put
        // them on the two-tick probe itself. The last step uses 0.4 tick for that reason.
        watching_leads = 1'b1;
        measure_leads(latest);
        start_lead = pair_lead[latest];
        $display("[%0.1f ns] latest pair %0d written %0.2f ns before the read", $realtime, latest, start_lead);
        lead_to(latest, 2.5);
        check(arrival_margin[2*latest +: 2] === 2'd2 && margins_wrong == 0,
              "the latest pair shows margin 2 at 2.5 ticks");
        hold_frames("frames pass at 2.5 ticks");

        lead_to(latest, 1.5);
        first_early = pair_early[latest];
        if (first_early === 1'b1)
            check(arrival_margin[2*latest +: 2] === 2'd1 && margins_wrong == 0,
                  "the latest pair shows margin 1 at 1.5 ticks with its early flag set");
        else
            check(arrival_margin[2*latest +: 2] === 2'd0 && margins_wrong == 0,
                  "the latest pair shows margin 0 at 1.5 ticks with its early flag clear");
        hold_frames("frames pass at 1.5 ticks");

        lead_to(latest, 0.4);
        check(arrival_margin[2*latest +: 2] === 2'd0 && margins_wrong == 0,
              "the latest pair shows margin 0 at 0.4 tick");
        hold_frames("frames pass at 0.4 tick");

        // Move the latest pair by whole bits into a word window of the other early class
        // The tap stays where it is and only the window moves, by one per bit. Window 6 is
        // early at every tap and window 2 at none. Reaching 6 wraps the window, so the
        // pair's entry is then written one word clock later.
        lead_to(latest, 2.5);
        first_window = tracked_windows[3*latest +: 3];
        first_tap = pair_tap[7*latest +: 7];
        move_bits = first_early === 1'b1 ? first_window - 2 : first_window + 1;
        quiet_output(ok);
        while ((fe_first + fe_cc_now) % ORBIT != 40)
            wait_crossings(1);
        checking[latest / 16] = 1'b0;
        slip_delay[latest] = slip_delay[latest] + move_bits * UI;
        $display("[%0.1f ns] pair %0d moved by %0d bits from word window %0d", $realtime, latest, move_bits, first_window);
        taken = 0;
        while (pair_aligned[latest] && taken < 2 * ORBIT) begin
            wait_crossings(1);
            taken = taken + 1;
        end
        wait_aligned(16 * (latest / 16), 16 * (latest / 16) + 15, 3 * ORBIT, taken);
        if (pair_aligned !== 32'hFFFFFFFF)
            dump_receivers;
        check(pair_aligned === 32'hFFFFFFFF, "the latest pair realigns after a move of whole bits");
        wait_crossings(12);
        check_windows("after the latest pair's move");

        lead_to(latest, 1.5);
        if (first_early === 1'b1)
            check(pair_early[latest] === 1'b0 && arrival_margin[2*latest +: 2] === 2'd0 && margins_wrong == 0,
                  "the moved pair shows margin 0 at 1.5 ticks with its early flag clear");
        else
            check(pair_early[latest] === 1'b1 && arrival_margin[2*latest +: 2] === 2'd1 && margins_wrong == 0,
                  "the moved pair shows margin 1 at 1.5 ticks with its early flag set");
        $display("[%0.1f ns] margin at 1.5 ticks graded with early flag %b (word window %0d, tap %0d) and %b (word window %0d, tap %0d)",
                 $realtime, first_early, first_window, first_tap, pair_early[latest], tracked_windows[3*latest +: 3],
                 pair_tap[7*latest +: 7]);
        failures_before = faults_unexpected[0] + faults_unexpected[1];
        checking[latest / 16] = 1'b1;
        wait_crossings(ORBIT / 4);
        check(faults_unexpected[0] + faults_unexpected[1] == failures_before, "frames pass with the moved pair at 1.5 ticks");

        // Bring the latest pair to 2.1 ticks, so the word of delay below lands it at 0.6 tick
        lead_to(latest, 2.1);
        check(arrival_margin[2*latest +: 2] === 2'd2 && margins_wrong == 0,
              "the latest pair shows margin 2 at 2.1 ticks");

        // Delay the latest pair by a word and resync, so its word completes one word clock later
        checking[0] = 1'b0;
        checking[1] = 1'b0;
        slip_delay[latest] = slip_delay[latest] + 7.0 * UI;
        send_command(4'd3, 1'b0);
        wait (queued == 0);
        bcr_edge = last_command_edge;
        wait (pair_aligned !== 32'hFFFFFFFF || edge_index > bcr_edge + 8);
        wait_aligned(0, 31, 3 * ORBIT, taken);
        if (pair_aligned !== 32'hFFFFFFFF)
            dump_receivers;
        check(pair_aligned === 32'hFFFFFFFF, "every pair realigns after the delayed pair's resync");
        wait_crossings(12);
        measure_leads(k);
        $display("[%0.1f ns] delayed pair %0d now written %0.2f ns before the read, margin code %0d", $realtime,
                 latest, pair_lead[latest], arrival_margin[2*latest +: 2]);
        check(pair_lead[latest] > 0.0 && pair_lead[latest] < 2.0 * PROC_PERIOD,
              "the delayed pair's entry lands less than two ticks before the read");
        // Grade the pair before its own writes have filled its 16 slots again
        grade_margins;
        check(arrival_margin[2*latest +: 2] === margin_rule(pair_lead[latest], pair_early[latest]) && margins_wrong == 0,
              "the delayed pair's margin code follows its lead and early flag 12 crossings after it rejoins");
        check_windows("after the delayed pair's resync");
        failures_before = faults_unexpected[0] + faults_unexpected[1];
        checking[0] = 1'b1;
        checking[1] = 1'b1;
        wait_crossings(ORBIT / 2);
        check(faults_unexpected[0] + faults_unexpected[1] == failures_before,
              "frames pass after the latest pair rejoins one word later");
        measure_leads(k);
        grade_margins;
        $display("[%0.1f ns] delayed pair %0d written %0.2f ns before the read, margin code %0d", $realtime,
                 latest, pair_lead[latest], arrival_margin[2*latest +: 2]);
        check(arrival_margin[2*latest +: 2] === margin_rule(pair_lead[latest], pair_early[latest]) && margins_wrong == 0,
              "the delayed pair's margin code follows its lead and early flag half an orbit after it rejoins");

        // Sweep the latest entry from four ticks to none before the read with check errors
        measure_leads(latest);
        shift_front_end(pair_lead[latest] - 4.0 * PROC_PERIOD);
        wait_crossings(2);
        missed_before = faults_missed[0] + faults_missed[1];
        expected_before = faults_expected[0] + faults_expected[1];
        wrong_before = frames_wrong[0] + frames_wrong[1];
        for (k = 0; k < 2; k = k + 1) begin
            side_faults_before[k] = faults_expected[k] + faults_unexpected[k];
            side_counts_before[k] = side_counted(k);
            side_windows_before[k] = side_windows(k);
            lead_least[k] = 1.0e9;
            lead_most[k] = -1.0e9;
            readable_faults[k] = 0;
            unwritten_good[k] = 0;
        end
        verdict_least = 1.0e9;
        first_lead = 0.0;
        sweep_margins_wrong = 0;
        sweep_margins_left_out = 0;
        for (k = 0; k < 3; k = k + 1)
            sweep_codes[k] = 0;
        for (step = 0; step * 0.5 < 4.0 * PROC_PERIOD; step = step + 1) begin
            if (step > 0)
                shift_front_end(0.5);
            error_on_both_sides(step % 16, 16 + (5 * step) % 16, number);
            measure_leads(k);
            grade_margins;
            sweep_margins_wrong = sweep_margins_wrong + margins_wrong;
            sweep_margins_left_out = sweep_margins_left_out + margins_left_out;
            if (arrival_margin[2*latest +: 2] < 2'd3)
                sweep_codes[arrival_margin[2*latest +: 2]] = sweep_codes[arrival_margin[2*latest +: 2]] + 1;
            if (step == 0)
                first_lead = last_lead[0] < last_lead[1] ? last_lead[0] : last_lead[1];
            $display("[%0.1f ns] sweep step %0d, crossing %0d: left %0.2f ns, right %0.2f ns before the read, verdicts %0.2f and %0.2f ns before the flags",
                     $realtime, step, number, last_lead[0], last_lead[1], last_verdict[0], last_verdict[1]);
        end
        wait_crossings(4);
        $display("[%0.1f ns] sweep leads: left %0.2f to %0.2f ns, right %0.2f to %0.2f ns, verdict at least %0.2f ns",
                 $realtime, lead_least[0], lead_most[0], lead_least[1], lead_most[1], verdict_least);
        check(first_lead >= 4.0 * PROC_PERIOD - 0.01 && (lead_least[0] < 0.5 || lead_least[1] < 0.5),
              "the sweep runs from four ticks to under 0.5 ns");
        check(faults_missed[0] + faults_missed[1] == missed_before &&
              faults_expected[0] + faults_expected[1] == expected_before + 2 * step &&
              frames_wrong[0] + frames_wrong[1] == wrong_before && unwritten_good[0] + unwritten_good[1] == 0,
              "no failed frame is marked good anywhere in the sweep");
        check(readable_faults[0] + readable_faults[1] == 0,
              "every clean frame written 1 ns or more before its read passes");
        check(verdict_least >= 4.0, "every verdict is in place 4 ns before the fault flags");
        // Every failed data frame of an aligned side counts once, as a check failure or a window fault
        all_good = 1'b1;
        for (k = 0; k < 2; k = k + 1) begin
            swept_faults = faults_expected[k] + faults_unexpected[k] - side_faults_before[k];
            $display("[%0.1f ns] sweep side errors, side %0d: %0d counted (%0d window faults) for %0d failed frames",
                     $realtime, k, side_counted(k) - side_counts_before[k], side_windows(k) - side_windows_before[k],
                     swept_faults);
            if (side_counted(k) - side_counts_before[k] != swept_faults)
                all_good = 1'b0;
        end
        check(all_good, "each side counts every failed frame of the sweep once, as a check failure or a window fault");
        $display("[%0.1f ns] sweep margin codes of pair %0d: 2 at %0d steps, 1 at %0d, 0 at %0d; %0d pair grades on a probe edge left out",
                 $realtime, latest, sweep_codes[2], sweep_codes[1], sweep_codes[0], sweep_margins_left_out);
        check(sweep_margins_wrong == 0 && sweep_codes[2] > 0 && sweep_codes[0] > 0,
              "every margin code follows its pair's lead and early flag through the sweep");

        // Return the latest pair to its first lead
        measure_leads(latest);
        shift_front_end(pair_lead[latest] - start_lead);
        watching_leads = 1'b0;
        wait_crossings(8);
        hold_frames("frames pass at the first offset again");
        worst_error = 0.0;
        for (k = 0; k < 32; k = k + 1) begin
            delay = eye_error(k, pair_tap[7*k +: 7]);
            if (delay < 0.0)
                delay = -delay;
            if (delay > worst_error)
                worst_error = delay;
        end
        $display("[%0.1f ns] worst sampling point error after the front-end moves: %0.3f ns", $realtime, worst_error);
        check(worst_error < 0.3, "every tap stays centred through the front-end moves");

        if (!short_run) begin
            // Slip one pair by a bit in the middle of the data crossings
            quiet_output(ok);
            while ((fe_first + fe_cc_now) % ORBIT != 40)
                wait_crossings(1);
            checking[1] = 1'b0;
            slip_delay[25] = UI;
            wait_crossings(3);
            check(right_force === 1'b1, "slipped pair forces the right side idle");
            taken = 0;
            while (pair_aligned[25] && taken < 2 * ORBIT) begin
                wait_crossings(1);
                taken = taken + 1;
            end
            check(pair_aligned[25] === 1'b0 && (fe_first + fe_cc_now) % ORBIT >= ORBIT - TRAINING,
                  "slipped pair loses alignment in the training window");
            wait_aligned(16, 31, 3 * ORBIT, taken);
            if (pair_aligned[31:16] !== 16'hFFFF)
                dump_receivers;
            check(pair_aligned[31:16] === 16'hFFFF, "slipped pair realigns at a training window");
            wait_crossings(12);
            failures_before = faults_unexpected[1];
            checking[1] = 1'b1;
            wait_crossings(ORBIT / 2);
            check(faults_unexpected[1] == failures_before && frames_wrong[1] == 0, "frames intact after the slip");
            check_windows("after the slipped pair realigns");

            // Stick pairs at 0 and at 1 with quiet and with busy data
            for (k = 0; k < 4; k = k + 1) begin : stuck_cases
                integer p;
                integer side;
                p = k == 0 ? 7 : k == 1 ? 22 : k == 2 ? 12 : 29;
                side = p / 16;
                busy = k >= 2;
                quiet_output(ok);
                wait_crossings(4);
                checking[side] = 1'b0;
                stuck_value[p] = k % 2;
                stuck[p] = 1'b1;
                wait_crossings(4);
                check((side ? right_force : left_force_held) === 1'b1,
                      k == 0 ? "pair stuck at 0 with quiet data fails its side" :
                      k == 1 ? "pair stuck at 1 with quiet data fails its side" :
                      k == 2 ? "pair stuck at 0 with busy data fails its side" :
                               "pair stuck at 1 with busy data fails its side");
                while ((fe_first + fe_cc_now) % ORBIT != ORBIT - TRAINING + 20)
                    wait_crossings(1);
                check(pair_aligned[p] === 1'b0, "stuck pair loses alignment in the training window");
                while ((fe_first + fe_cc_now) % ORBIT != 10)
                    wait_crossings(1);
                stuck[p] = 1'b0;
                wait_aligned(16 * side, 16 * side + 15, 3 * ORBIT, taken);
                if (pair_aligned[16 * side +: 16] !== 16'hFFFF)
                    dump_receivers;
                check(pair_aligned[16 * side +: 16] === 16'hFFFF, "released pair realigns without help");
                wait_crossings(12);
                failures_before = faults_unexpected[side];
                checking[side] = 1'b1;
                wait_crossings(ORBIT / 4);
                check(faults_unexpected[side] == failures_before && frames_wrong[side] == 0,
                      "frames intact after the stuck pair returns");
                check_windows(k == 0 ? "after the pair stuck at 0 with quiet data returns" :
                              k == 1 ? "after the pair stuck at 1 with quiet data returns" :
                              k == 2 ? "after the pair stuck at 0 with busy data returns" :
                                       "after the pair stuck at 1 with busy data returns");
            end
            busy = 1'b1;

            // Resync every receiver from the timing pair
            checking[0] = 1'b0;
            checking[1] = 1'b0;
            send_command(4'd3, 1'b0);
            wait (queued == 0);
            bcr_edge = last_command_edge;
            wait (pair_aligned !== 32'hFFFFFFFF || edge_index > bcr_edge + 8);
            check(pair_aligned !== 32'hFFFFFFFF, "resync drops alignment on the receivers");
            wait_aligned(0, 31, 3 * ORBIT, taken);
            if (pair_aligned !== 32'hFFFFFFFF)
                dump_receivers;
            check(pair_aligned === 32'hFFFFFFFF, "every pair realigns after a resync");
            wait_crossings(12);
            failures_before = faults_unexpected[0] + faults_unexpected[1];
            checking[0] = 1'b1;
            checking[1] = 1'b1;
            wait_crossings(ORBIT / 2);
            check(faults_unexpected[0] + faults_unexpected[1] == failures_before, "frames intact after the resync");
            check_windows("after the resync");

            // Reset each link side alone in mid-traffic
            reset_link_side(1);
            reset_link_side(0);

            // Reset the processing domain alone and reload the counter at once
            checking[0] = 1'b0;
            checking[1] = 1'b0;
            accepts_on = 1'b0;
            wait_crossings(4);
            watching_invalid = 1'b1;
            @(posedge proc_clock);
            rst_proc <= 1'b1;
            wait_crossings(3);
            @(posedge proc_clock);
            rst_proc <= 1'b0;
            @(posedge crossing_clock);
            send_command(4'd1, 1'b0);
            wait (queued == 0);
            bcr_edge = last_command_edge;
            expected_offset = (fe_first + fe_cc_now + ORBIT - 1) % ORBIT;
            link_offset = expected_offset[11:0];
            number_from(bcr_edge, link_offset);
            while (edge_index < bcr_edge + 2) begin
                @(posedge crossing_clock);
                #0.2;
            end
            check(strobes_in_reset == 0, "no frame strobe while the processing domain is in reset");
            check(strobes_unfaulted == 0, "frames fault until the crossing counter is reloaded");
            check(counter_valid && crossing == link_offset,
                  "crossing counter reset right after the processing reset loads the offset");
            check(pair_aligned === 32'hFFFFFFFF, "receivers keep their alignment through the processing reset");
            watching_invalid = 1'b0;
            accepts_seen = accepts_sent;
            accepts_on = 1'b1;
            wait_crossings(8);
            failures_before = faults_unexpected[0] + faults_unexpected[1];
            checking[0] = 1'b1;
            checking[1] = 1'b1;
            wait_crossings(ORBIT / 4);
            check(faults_unexpected[0] + faults_unexpected[1] == failures_before,
                  "frames intact after the processing reset");
            check_windows("after the processing reset");

            // Run the counter five crossings late, then load the right offset
            // The first frame after the jump is read at the slot that the late count
            // points to, where a tag check alone still finds an older frame.
            checking[0] = 1'b0;
            checking[1] = 1'b0;
            send_command(4'd1, 1'b0);
            wait (queued == 0);
            bcr_edge = last_command_edge;
            expected_offset = (fe_first + fe_cc_now + ORBIT - 1) % ORBIT;
            link_offset = (expected_offset + ORBIT - 5) % ORBIT;
            number_from(bcr_edge, link_offset);
            while (edge_index < bcr_edge + 2) begin
                @(posedge crossing_clock);
                #0.2;
            end
            check(counter_valid && crossing == link_offset, "crossing counter loads an offset five crossings late");
            while ((fe_first + fe_cc_now) % ORBIT != 20)
                wait_crossings(1);
            watching_reload = 1'b1;
            send_command(4'd1, 1'b0);
            wait (queued == 0);
            bcr_edge = last_command_edge;
            expected_offset = (fe_first + fe_cc_now + ORBIT - 1) % ORBIT;
            link_offset = expected_offset[11:0];
            number_from(bcr_edge, link_offset);
            while (edge_index < bcr_edge + 2) begin
                @(posedge crossing_clock);
                #0.2;
            end
            check(counter_valid && crossing == link_offset, "crossing counter takes the right offset again");
            wait_crossings(4);
            watching_reload = 1'b0;
            $display("[%0.1f ns] counter reloaded five crossings ahead at crossing %0d, %0d frames passed with wrong data",
                     $realtime, link_offset, reload_wrong);
            check(reload_wrong == 0, "no frame passes with another crossing's data when the counter jumps");
            failures_before = faults_unexpected[0] + faults_unexpected[1];
            checking[0] = 1'b1;
            checking[1] = 1'b1;
            wait_crossings(ORBIT / 4);
            check(faults_unexpected[0] + faults_unexpected[1] == failures_before,
                  "frames intact after the counter reload");

            // Reject a corrupted command and count a reserved one
            reject_before = rejected_words;
            reserved_before = reserved_commands;
            send_command(4'd1, 1'b1);
            send_command(4'd9, 1'b0);
            wait (queued == 0);
            wait_crossings(4);
            check(rejected_words == reject_before + 1 && reserved_commands == reserved_before + 1,
                  "corrupted word rejected and reserved command counted");

            // Jump the front end's phase by half a bit, as after a front-end relock
            quiet_output(ok);
            while ((fe_first + fe_cc_now) % ORBIT != 40)
                wait_crossings(1);
            checking[0] = 1'b0;
            checking[1] = 1'b0;
            fe_start = fe_start + UI / 2.0;
            wait_crossings(4);
            check(right_force === 1'b1 && left_force_held === 1'b1, "a half-bit phase jump forces both sides idle");
            taken = 0;
            while (pair_aligned !== 32'h00000000 && pair_aligned === 32'hFFFFFFFF && taken < 2 * ORBIT) begin
                wait_crossings(1);
                taken = taken + 1;
            end
            wait_aligned(0, 31, 24 * ORBIT, taken);
            check(pair_aligned === 32'hFFFFFFFF, "every pair centres again and rejoins after the phase jump");
            $display("[%0.1f ns] rejoined %0d crossings (%0d orbits) after the first loss", $realtime, taken,
                     taken / ORBIT);
            worst_error = 0.0;
            for (k = 0; k < 32; k = k + 1) begin
                delay = eye_error(k, pair_tap[7*k +: 7]);
                if (delay < 0.0)
                    delay = -delay;
                if (delay > worst_error)
                    worst_error = delay;
                if (delay >= 0.3)
                    $display("    pair %0d tap %0d off the eye centre by %0.3f ns", k, pair_tap[7*k +: 7], delay);
            end
            $display("[%0.1f ns] worst sampling point error after the phase jump: %0.3f ns", $realtime, worst_error);
            check(worst_error < 0.3, "every tap is centred again after the phase jump");
            wait_crossings(12);
            failures_before = faults_unexpected[0] + faults_unexpected[1];
            checking[0] = 1'b1;
            checking[1] = 1'b1;
            wait_crossings(ORBIT / 2);
            check(faults_unexpected[0] + faults_unexpected[1] == failures_before,
                  "frames intact after the phase jump");
            check_windows("after the phase jump");

            // Move two left pairs by 0.6 of a bit three orbits apart, so the second waits for the scanner
            quiet_output(ok);
            while ((fe_first + fe_cc_now) % ORBIT != 40)
                wait_crossings(1);
            checking[0] = 1'b0;
            slip_delay[3] = slip_delay[3] + 0.6 * UI;
            taken = 0;
            while (pair_aligned[3] && taken < 2 * ORBIT) begin
                wait_crossings(1);
                taken = taken + 1;
            end
            check(pair_aligned[3] === 1'b0, "first moved pair loses its lock");
            wait_crossings(3 * ORBIT);
            slip_delay[9] = slip_delay[9] + 0.6 * UI;
            second_loss = 0;
            while (pair_aligned[9] && second_loss < 2 * ORBIT) begin
                wait_crossings(1);
                second_loss = second_loss + 1;
            end
            check(pair_aligned[9] === 1'b0, "second moved pair loses its lock three orbits later");
            first_rejoin = -1;
            second_rejoin = -1;
            taken = 0;
            while ((first_rejoin < 0 || second_rejoin < 0) && taken < 30 * ORBIT) begin
                wait_crossings(1);
                taken = taken + 1;
                if (first_rejoin < 0 && pair_aligned[3])
                    first_rejoin = taken;
                if (second_rejoin < 0 && pair_aligned[9])
                    second_rejoin = taken;
            end
            first_loss = 3 * ORBIT + second_loss;
            $display("[%0.1f ns] moved pairs rejoin %0.1f and %0.1f orbits after their losses", $realtime,
                     (first_rejoin + first_loss) / (1.0 * ORBIT), second_rejoin / (1.0 * ORBIT));
            check(first_rejoin >= 0 && first_rejoin + first_loss <= (SCAN_ORBITS + 4) * ORBIT,
                  "first moved pair rejoins within a scan and four orbits");
            check(second_rejoin >= 0 && second_rejoin <= (2 * SCAN_ORBITS + 4) * ORBIT,
                  "second moved pair rejoins within two scans and four orbits");
            worst_error = 0.0;
            for (k = 3; k <= 9; k = k + 6) begin
                delay = eye_error(k, pair_tap[7*k +: 7]);
                if (delay < 0.0)
                    delay = -delay;
                if (delay > worst_error)
                    worst_error = delay;
            end
            $display("[%0.1f ns] worst sampling point error of the moved pairs: %0.3f ns", $realtime, worst_error);
            check(worst_error < 0.3, "both moved pairs are centred again");
            wait_crossings(12);
            failures_before = faults_unexpected[0];
            checking[0] = 1'b1;
            wait_crossings(ORBIT / 2);
            check(faults_unexpected[0] == failures_before, "left frames intact after the moved pairs rejoin");
            check_windows("after the moved pairs rejoin");

        end

        check(accepts_seen > 10 && accepts_wrong == 0, "accepts arrive one crossing after their bit");
        $display("[%0.1f ns] %0d accept crossing numbers checked, %0d wrong", $realtime, numbers_checked, numbers_wrong);
        check(numbers_checked > 10 && numbers_wrong == 0,
              "each accept carries the number of the crossing whose bit A carried it, counted from the counter reset");
        check(tick_checks > 100 && tick_wrong == 0, "tick 0 starts at every crossing clock edge");
        check(frames_wrong[0] == 0 && frames_wrong[1] == 0, "no wrong frame in the whole run");
        $display("frames good: left %0d, right %0d; training frames %0d; side check failures left %0d right %0d",
                 frames_good[0], frames_good[1], training_frames, left_failures, right_failures);
        $display("pins to frame strobe: %0.1f to %0.1f ns (%0.2f to %0.2f crossings)", latency_least,
                 latency_most, latency_least / CROSSING, latency_most / CROSSING);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #4000000;
        $display("[%0.1f ns] FAIL: time limit", $realtime);
        failed = failed + 1;
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
