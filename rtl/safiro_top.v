// Segment trigger board top level
module safiro_top #(
    parameter ORBIT_LENGTH     = 3564,
    parameter TRAINING_LENGTH  = 64,
    parameter LINK_OFFSET      = 12'd0,
    parameter LEVEL0_LATENCY   = 9'd100,
    parameter DWELL_WORDS      = 8,
    parameter SETTLE_WORDS     = 6,
    parameter ENGINE_LATENCY   = 14,
    parameter OUTPUT_DELAY     = 11,
    parameter [31:0] BUILD     = 32'd0
) (
    input  wire [31:0] link_in,
    input  wire        crossing_clk,
    input  wire        timing_in,
    output wire [3:0]  trig_out,

    input  wire        osc_125,
    input  wire        rgmii_rxc,
    input  wire        rgmii_rx_ctl,
    input  wire [3:0]  rgmii_rxd,
    output wire        rgmii_txc,
    output wire        rgmii_tx_ctl,
    output wire [3:0]  rgmii_txd,
    output wire        mdc,
    inout  wire        mdio,
    output wire        phy_reset_n
);

    // Clocks and resets
    wire clk_crossing, eclk, clk_word, clk_proc, clk_crossing_pll, clk_eth, clk_eth_90;
    wire eclk_unused, clk_word_unused;
    wire clk_eth_rx = rgmii_rxc;
    wire locked_left, locked_right, locked_proc, locked_eth;
    wire gearbox_reset, gearbox_reset_unused;
    wire rst_word, rst_word_right, rst_proc, rst_crossing, rst_eth, rst_eth_rx;
    wire [3:0] domain_reset;

    clock_generation #(
        .SHARED_EDGE_CLOCK (1)
    ) clocks (
        .crossing_clk             (crossing_clk),
        .clk_crossing             (clk_crossing),
        .osc_125                  (osc_125),
        .clk_eth_rx               (clk_eth_rx),
        .left_reset_request       (domain_reset[0]),
        .right_reset_request      (domain_reset[1]),
        .processing_reset_request (domain_reset[2]),
        .ethernet_reset_request   (1'b0),
        .eclk_left                (eclk),
        .clk_word_left            (clk_word),
        .eclk_right               (eclk_unused),
        .clk_word_right           (clk_word_unused),
        .clk_proc                 (clk_proc),
        .clk_crossing_pll         (clk_crossing_pll),
        .clk_eth                  (clk_eth),
        .clk_eth_90               (clk_eth_90),
        .locked_left              (locked_left),
        .locked_right             (locked_right),
        .locked_proc              (locked_proc),
        .locked_eth               (locked_eth),
        .gearbox_reset_left       (gearbox_reset),
        .gearbox_reset_right      (gearbox_reset_unused),
        .rst_word_left            (rst_word),
        .rst_word_right           (rst_word_right),
        .rst_proc                 (rst_proc),
        .rst_crossing             (rst_crossing),
        .rst_eth                  (rst_eth),
        .rst_eth_rx               (rst_eth_rx)
    );

    // Hold the output word logic in reset on request
    // rst_word is the left side's word reset. Both side resets are high only
    // while the clocks are not ready, so a reset of one link leaves the outputs
    // running, and that side's force flags them.
    wire rst_output;

    reset_synchronizer output_reset (
        .clk   (clk_word),
        .hold  ((rst_word && rst_word_right) || domain_reset[3]),
        .reset (rst_output)
    );

    // Timing pair, crossing counter and commands
    wire        accept_sample, command_sample;
    wire [1:0]  tick;
    wire [11:0] crossing;
    wire        in_training;
    wire        counter_valid;
    wire        accept;
    wire [11:0] accept_crossing;
    wire        counter_reset, event_counter_reset, resync;
    wire [15:0] rejected_words, reserved_commands;
    wire [11:0] link_offset;

    timing_input_cell timing_cell (
        .pad              (timing_in),
        .clk_crossing_pll (clk_crossing_pll),
        .rst_crossing     (rst_crossing),
        .accept_sample    (accept_sample),
        .command_sample   (command_sample)
    );

    timing_receiver #(
        .ORBIT_LENGTH    (ORBIT_LENGTH),
        .TRAINING_LENGTH (TRAINING_LENGTH)
    ) timing (
        .crossing_clock      (clk_crossing_pll),
        .crossing_reset      (rst_crossing),
        .accept_sample       (accept_sample),
        .command_sample      (command_sample),
        .clock               (clk_proc),
        .reset               (rst_proc),
        .link_offset         (link_offset),
        .tick                (tick),
        .crossing            (crossing),
        .in_training         (in_training),
        .counter_valid       (counter_valid),
        .accept              (accept),
        .accept_crossing     (accept_crossing),
        .counter_reset       (counter_reset),
        .event_counter_reset (event_counter_reset),
        .resync              (resync),
        .rejected_words      (rejected_words),
        .reserved_commands   (reserved_commands)
    );

    // Count orbits since power-up, through every later reset
    reg [31:0] orbit = 32'd0;

    always @(posedge clk_proc)
        if (counter_valid && tick == 2'd2 && crossing == ORBIT_LENGTH - 1)
            orbit <= orbit + 32'd1;

    // Carry the resync command to the word clock
    wire restart;

    pulse_crossing resync_crossing (
        .source_clock (clk_proc),
        .source_reset (rst_proc),
        .source_pulse (resync),
        .target_clock (clk_word),
        .target_pulse (restart)
    );

    // Receive the 32 links in the word clock, one receiver with its eye scanner per side
    wire [32*7-1:0]  line_word;
    wire [31:0]      slip, load_n, move, direction;
    wire [32*7-1:0]  pair_word;
    wire [31:0]      pair_index;
    wire [32*12-1:0] pair_crossing;
    wire [31:0]      pair_valid;
    wire [31:0]      pair_locking;
    wire [31:0]      pair_aligned;
    wire [31:0]      pair_early;
    wire [32*7-1:0]  pair_tap;
    wire [32*4-1:0]  pair_slips;
    wire [32*16-1:0] pair_errors;

    genvar pair;
    generate
        for (pair = 0; pair < 32; pair = pair + 1) begin : link
            link_input_cell input_cell (
                .pad             (link_in[pair]),
                .eclk            (eclk),
                .sclk            (clk_word),
                .gearbox_reset   (gearbox_reset),
                .delay_load_n    (load_n[pair]),
                .delay_move      (move[pair]),
                .delay_direction (direction[pair]),
                .delay_limit     (),
                .word_align      (slip[pair]),
                .word            (line_word[7*pair +: 7])
            );
        end
    endgenerate

    link_receiver #(
        .ORBIT_LENGTH    (ORBIT_LENGTH),
        .TRAINING_LENGTH (TRAINING_LENGTH),
        .DWELL_WORDS     (DWELL_WORDS),
        .SETTLE_WORDS    (SETTLE_WORDS)
    ) left_receivers (
        .clock           (clk_word),
        .reset           (rst_word),
        .gearbox_reset   (gearbox_reset),
        .word            (line_word[111:0]),
        .restart         (restart),
        .slip            (slip[15:0]),
        .delay_load_n    (load_n[15:0]),
        .delay_move      (move[15:0]),
        .delay_direction (direction[15:0]),
        .data_word       (pair_word[111:0]),
        .data_index      (pair_index[15:0]),
        .data_crossing   (pair_crossing[191:0]),
        .data_valid      (pair_valid[15:0]),
        .data_locking    (pair_locking[15:0]),
        .in_training     (),
        .aligned         (pair_aligned[15:0]),
        .tap             (pair_tap[111:0]),
        .slips           (pair_slips[63:0]),
        .errors          (pair_errors[255:0]),
        .early_start     (pair_early[15:0])
    );

    link_receiver #(
        .ORBIT_LENGTH    (ORBIT_LENGTH),
        .TRAINING_LENGTH (TRAINING_LENGTH),
        .DWELL_WORDS     (DWELL_WORDS),
        .SETTLE_WORDS    (SETTLE_WORDS)
    ) right_receivers (
        .clock           (clk_word),
        .reset           (rst_word_right),
        .gearbox_reset   (gearbox_reset),
        .word            (line_word[223:112]),
        .restart         (restart),
        .slip            (slip[31:16]),
        .delay_load_n    (load_n[31:16]),
        .delay_move      (move[31:16]),
        .delay_direction (direction[31:16]),
        .data_word       (pair_word[223:112]),
        .data_index      (pair_index[31:16]),
        .data_crossing   (pair_crossing[383:192]),
        .data_valid      (pair_valid[31:16]),
        .data_locking    (pair_locking[31:16]),
        .in_training     (),
        .aligned         (pair_aligned[31:16]),
        .tap             (pair_tap[223:112]),
        .slips           (pair_slips[127:64]),
        .errors          (pair_errors[511:256]),
        .early_start     (pair_early[31:16])
    );

    // Pick the parity, word phase and buffer slot of each pair's crossing number
    function [15:0] parities;
        input [191:0] numbers;
        integer k;
        begin
            for (k = 0; k < 16; k = k + 1)
                parities[k] = numbers[12*k];
        end
    endfunction

    function [15:0] phases;
        input [191:0] numbers;
        integer k;
        begin
            for (k = 0; k < 16; k = k + 1)
                phases[k] = numbers[12*k + 1];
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

    // Check each side as its words arrive
    // Both forces leave their checks unregistered, because the output framer
    // registers every force beside the serializers.
    wire        force_left, force_right;
    wire [15:0] fast_failures_left, fast_failures_right;
    wire        left_verdict_write, left_verdict_pass;
    wire [11:0] left_verdict_crossing;
    wire        right_verdict_write, right_verdict_pass;
    wire [11:0] right_verdict_crossing;

    side_check left_check (
        .clock            (clk_word),
        .reset            (rst_word),
        .pair_word        (pair_word[111:0]),
        .pair_index       (pair_index[15:0]),
        .pair_parity      (parities(pair_crossing[191:0])),
        .pair_phase       (phases(pair_crossing[191:0])),
        .lead_crossing    (pair_crossing[11:0]),
        .pair_valid       (pair_valid[15:0]),
        .pair_aligned     (pair_aligned[15:0]),
        .fail_now         (),
        .force_idle       (force_left),
        .force_idle_held  (),
        .frame_done       (),
        .frame_fail       (),
        .failures         (fast_failures_left),
        .verdict_write    (left_verdict_write),
        .verdict_crossing (left_verdict_crossing),
        .verdict_pass     (left_verdict_pass)
    );

    side_check right_check (
        .clock            (clk_word),
        .reset            (rst_word_right),
        .pair_word        (pair_word[223:112]),
        .pair_index       (pair_index[31:16]),
        .pair_parity      (parities(pair_crossing[383:192])),
        .pair_phase       (phases(pair_crossing[383:192])),
        .lead_crossing    (pair_crossing[203:192]),
        .pair_valid       (pair_valid[31:16]),
        .pair_aligned     (pair_aligned[31:16]),
        .fail_now         (),
        .force_idle       (force_right),
        .force_idle_held  (),
        .frame_done       (),
        .frame_fail       (),
        .failures         (fast_failures_right),
        .verdict_write    (right_verdict_write),
        .verdict_crossing (right_verdict_crossing),
        .verdict_pass     (right_verdict_pass)
    );

    // Read both sides' latency buffers in the processing clock
    wire         frame_valid;
    wire [11:0]  frame_crossing;
    wire [223:0] frame_left, frame_right;
    wire         frame_fault_left, frame_fault_right;
    wire [63:0]  arrival_margin;
    wire [15:0]  check_failures_left, check_failures_right;
    wire [15:0]  window_failures_left, window_failures_right;

    link_frame_buffer #(
        .ORBIT_LENGTH    (ORBIT_LENGTH),
        .TRAINING_LENGTH (TRAINING_LENGTH)
    ) frame_buffer (
        .left_clock             (clk_word),
        .left_reset             (rst_word),
        .left_word              (pair_word[111:0]),
        .left_index             (pair_index[15:0]),
        .left_slot              (slots(pair_crossing[191:0])),
        .left_valid             (pair_valid[15:0]),
        .left_locking           (pair_locking[15:0]),
        .left_aligned           (pair_aligned[15:0]),
        .left_early             (pair_early[15:0]),
        .left_verdict_write     (left_verdict_write),
        .left_verdict_crossing  (left_verdict_crossing),
        .left_verdict_pass      (left_verdict_pass),
        .right_clock            (clk_word),
        .right_reset            (rst_word_right),
        .right_word             (pair_word[223:112]),
        .right_index            (pair_index[31:16]),
        .right_slot             (slots(pair_crossing[383:192])),
        .right_valid            (pair_valid[31:16]),
        .right_locking          (pair_locking[31:16]),
        .right_aligned          (pair_aligned[31:16]),
        .right_early            (pair_early[31:16]),
        .right_verdict_write    (right_verdict_write),
        .right_verdict_crossing (right_verdict_crossing),
        .right_verdict_pass     (right_verdict_pass),
        .clock                  (clk_proc),
        .reset                  (rst_proc),
        .tick                   (tick),
        .crossing               (crossing),
        .counter_valid          (counter_valid),
        .frame_valid            (frame_valid),
        .frame_crossing         (frame_crossing),
        .frame_left             (frame_left),
        .frame_right            (frame_right),
        .frame_fault_left       (frame_fault_left),
        .frame_fault_right      (frame_fault_right),
        .arrival_margin         (arrival_margin),
        .check_failures_left    (check_failures_left),
        .check_failures_right   (check_failures_right),
        .window_failures_left   (window_failures_left),
        .window_failures_right  (window_failures_right)
    );

    // Unpack hits, calibrate them and build the maps
    wire              copy_select;
    wire              calibration_write;
    wire [11:0]       calibration_address;
    wire [7:0]        calibration_data;
    wire              calibration_ready, calibration_done, calibration_refused;
    wire              copy_in_use;
    wire [15:0]       copy_orbit;
    wire              map_strobe;
    wire [11:0]       map_crossing;
    wire [6*224-1:0]  lookback_map, rematch_map;
    wire [6*6*21-1:0] hits;
    wire              map_failed;
    wire [6*32-1:0]   invalid_hits;

    hit_maps maps (
        .clock               (clk_proc),
        .reset               (rst_proc),
        .tick                (tick),
        .frame_valid         (frame_valid),
        .frame_crossing      (frame_crossing),
        .frame_left          (frame_left),
        .frame_right         (frame_right),
        .frame_fault_left    (frame_fault_left),
        .frame_fault_right   (frame_fault_right),
        .frame_training      (frame_crossing >= ORBIT_LENGTH - TRAINING_LENGTH),
        .orbit               (orbit[15:0]),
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

    // Find, cancel and rank candidates
    wire [2:0]      candidate_pair;
    wire [11:0]     candidate_crossing;
    wire [1:0]      candidate_valid;
    wire [15:0]     candidate_key;
    wire [11:0]     candidate_pattern;
    wire [5:0]      candidate_layers;
    wire [5:0]      candidate_overflow;

    engine_array #(
        .LATENCY (ENGINE_LATENCY)
    ) engines (
        .clock              (clk_proc),
        .reset              (rst_proc),
        .tick               (tick),
        .map_strobe         (map_strobe),
        .map_crossing       (map_crossing),
        .lookback_map       (lookback_map),
        .candidate_pair     (candidate_pair),
        .candidate_crossing (candidate_crossing),
        .candidate_valid    (candidate_valid),
        .candidate_key      (candidate_key),
        .candidate_pattern  (candidate_pattern),
        .candidate_layers   (candidate_layers),
        .overflow           (candidate_overflow)
    );

    // Fit the six candidates and pick the best two
    wire        segment_strobe;
    wire [11:0] segment_crossing;
    wire [27:0] segment0, segment1;
    wire        segment_flagged;

    segment_fitters #(
        .ENGINE_LATENCY (ENGINE_LATENCY)
    ) fitters (
        .clock              (clk_proc),
        .reset              (rst_proc),
        .tick               (tick),
        .map_strobe         (map_strobe),
        .map_crossing       (map_crossing),
        .rematch_map        (rematch_map),
        .hits               (hits),
        .failed             (map_failed),
        .candidate_pair     (candidate_pair),
        .candidate_crossing (candidate_crossing),
        .candidate_valid    (candidate_valid),
        .candidate_key      (candidate_key),
        .candidate_pattern  (candidate_pattern),
        .candidate_layers   (candidate_layers),
        .segment_strobe     (segment_strobe),
        .segment_crossing   (segment_crossing),
        .segment0           (segment0),
        .segment1           (segment1),
        .segment_flagged    (segment_flagged)
    );

    // Frame and serialize the output at exactly 16 crossings
    // Take word 0 on the first word clock edge after the divider reset
    // With the word phase that the park leaves, this edge samples the crossing
    // number 7.9 to 10.8 ns after its launch at tick 1 over every edge clock phase
    // of the primitive models, and the frames stay inside the 16th crossing.
    wire [27:0] serial_word;
    wire        word_flagged;
    wire        output_window_fault;
    wire        edge_missing;

    output_path #(
        .ORBIT_LENGTH    (ORBIT_LENGTH),
        .TRAINING_LENGTH (TRAINING_LENGTH),
        .READ_DELAY      (OUTPUT_DELAY),
        .LAUNCH_TICK     (1),
        .FIRST_WORD      (0)
    ) outputs (
        .clock            (clk_proc),
        .reset            (rst_proc),
        .tick             (tick),
        .crossing         (crossing),
        .counter_valid    (counter_valid),
        .segment_strobe   (segment_strobe),
        .segment_crossing (segment_crossing),
        .segment0         (segment0),
        .segment1         (segment1),
        .segment_flagged  (segment_flagged),
        .word_clock       (clk_word),
        .word_reset       (rst_output),
        .divider_reset    (gearbox_reset),
        .crossing_clock   (clk_crossing),
        .force_left       (force_left),
        .force_right      (force_right),
        .locked           ({locked_left, locked_proc, locked_right}),
        .serial_word      (serial_word),
        .word_flagged     (word_flagged),
        .window_fault     (output_window_fault),
        .edge_missing     (edge_missing)
    );

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : output_link
            output_cell driver (
                .eclk          (eclk),
                .sclk          (clk_word),
                .gearbox_reset (gearbox_reset),
                .word          (serial_word[7*lane +: 7]),
                .pad           (trig_out[lane])
            );
        end
    endgenerate

    // Keep raw frames and segments until a level-0 accept
    wire [15:0] truncated_events, dropped_events;
    wire [9:0]  fifo_records, fifo_headers;
    wire [31:0] event_data;
    wire        event_valid, event_ready, event_start, event_end;
    wire [7:0]  event_length;
    wire [9:0]  event_count;
    wire [8:0]  level0_latency;

    level0_readout #(
        .ORBIT_LENGTH    (ORBIT_LENGTH),
        .TRAINING_LENGTH (TRAINING_LENGTH)
    ) level0 (
        .clock               (clk_proc),
        .reset               (rst_proc),
        .frame_valid         (frame_valid),
        .frame_crossing      (frame_crossing),
        .frame_left          (frame_left),
        .frame_right         (frame_right),
        .frame_fault_left    (frame_fault_left),
        .frame_fault_right   (frame_fault_right),
        .copy_in_use         (copy_in_use),
        .segment_strobe      (segment_strobe),
        .segment_crossing    (segment_crossing),
        .segment0            (segment0),
        .segment1            (segment1),
        .segment_flagged     (segment_flagged),
        .accept              (accept),
        .accept_crossing     (accept_crossing),
        .event_counter_reset (event_counter_reset),
        .level0_latency      (level0_latency),
        .orbit               (orbit),
        .truncated_events    (truncated_events),
        .dropped_events      (dropped_events),
        .fifo_records        (fifo_records),
        .fifo_headers        (fifo_headers),
        .eth_clock           (clk_eth),
        .eth_reset           (rst_eth),
        .event_data          (event_data),
        .event_valid         (event_valid),
        .event_ready         (event_ready),
        .event_start         (event_start),
        .event_end           (event_end),
        .event_length        (event_length),
        .event_count         (event_count)
    );

    // Bring the link status into the processing clock one pair at a time
    // Each pair's word is taken whole in the word clock, so a count is never
    // torn, and every pair is refreshed within about 3 us.
    reg [32*28-1:0] pair_status;
    integer         source_pair;

    always @* begin
        for (source_pair = 0; source_pair < 32; source_pair = source_pair + 1)
            pair_status[28*source_pair +: 28] = {pair_errors[16*source_pair +: 16],
                                                 pair_slips[4*source_pair +: 4],
                                                 pair_tap[7*source_pair +: 7],
                                                 pair_aligned[source_pair]};
    end

    wire [4:0]  link_pair;
    wire [27:0] link_pair_word;

    status_snapshot #(
        .ENTRIES (32),
        .WIDTH   (28),
        .INDEX   (5)
    ) link_status_crossing (
        .source_clock  (clk_word),
        .source_status (pair_status),
        .target_clock  (clk_proc),
        .read_entry    (link_pair),
        .read_status   (link_pair_word)
    );

    // Count accepts and dropped candidates for the registers
    reg [31:0] accept_count;
    reg [31:0] overflow_count;

    always @(posedge clk_proc)
        if (rst_proc) begin
            accept_count   <= 32'd0;
            overflow_count <= 32'd0;
        end else begin
            if (event_counter_reset)
                accept_count <= 32'd0;
            else if (accept)
                accept_count <= accept_count + 32'd1;
            overflow_count <= overflow_count + {26'd0, candidate_overflow};
        end

    // Pack the addressed link's status word
    wire [31:0] link_pair_status = {link_pair_word[27:12], 2'd0, arrival_margin[2*link_pair +: 2],
                                    link_pair_word[11:0]};

    // Decode the processing registers
    wire [15:0] proc_address;
    wire [31:0] proc_write_data, proc_read_data;
    wire        proc_write, proc_read, proc_acknowledge, proc_reject;

    processing_registers #(
        .LINK_OFFSET_DEFAULT (LINK_OFFSET),
        .LATENCY_DEFAULT     (LEVEL0_LATENCY)
    ) registers (
        .clock               (clk_proc),
        .reset               (rst_proc),
        .address             (proc_address),
        .write_data          (proc_write_data),
        .write               (proc_write),
        .read                (proc_read),
        .read_data           (proc_read_data),
        .acknowledge         (proc_acknowledge),
        .reject              (proc_reject),
        .link_offset         (link_offset),
        .level0_latency      (level0_latency),
        .calibration_select  (copy_select),
        .calibration_write   (calibration_write),
        .calibration_address (calibration_address),
        .calibration_data    (calibration_data),
        .calibration_done    (calibration_done),
        .calibration_refused (calibration_refused),
        .crossing            (crossing),
        .orbit               (orbit[15:0]),
        .rejected_commands   (rejected_words),
        .reserved_commands   (reserved_commands),
        .accept_count        (accept_count),
        .link_pair           (link_pair),
        .link_pair_status    (link_pair_status),
        .side_errors         ({window_failures_right, check_failures_right,
                               window_failures_left, check_failures_left}),
        .candidate_overflow  (overflow_count),
        .invalid_hits        (invalid_hits),
        .copy_in_use         (copy_in_use),
        .copy_orbit          (copy_orbit)
    );

    // Watch the crossing clock from the local oscillator
    wire crossing_present, crossing_lost, crossing_lost_clear;

    clock_monitor crossing_monitor (
        .crossing_clock (clk_crossing),
        .clock          (clk_eth),
        .reset          (rst_eth),
        .clear          (crossing_lost_clear),
        .present        (crossing_present),
        .lost           (crossing_lost)
    );

    // Send events a byte at a time
    wire [7:0] event_byte;
    wire       event_byte_valid, event_byte_last, event_byte_ready;

    event_bytes event_stream (
        .clock      (clk_eth),
        .reset      (rst_eth),
        .word_data  (event_data),
        .word_valid (event_valid),
        .word_end   (event_end),
        .word_ready (event_ready),
        .byte_data  (event_byte),
        .byte_valid (event_byte_valid),
        .byte_last  (event_byte_last),
        .byte_ready (event_byte_ready)
    );

    // Serve the register protocol and the readout over RGMII
    wire [7:0] rx_data, tx_data;
    wire       rx_valid, rx_error, tx_enable, tx_error;
    wire [15:0] epoch;

    rgmii_io ethernet_pins (
        .clk_eth      (clk_eth),
        .clk_eth_90   (clk_eth_90),
        .rst_eth      (rst_eth),
        .tx_data      (tx_data),
        .tx_enable    (tx_enable),
        .tx_error     (tx_error),
        .rgmii_txc    (rgmii_txc),
        .rgmii_tx_ctl (rgmii_tx_ctl),
        .rgmii_txd    (rgmii_txd),
        .clk_eth_rx   (clk_eth_rx),
        .rst_eth_rx   (rst_eth_rx),
        .rgmii_rx_ctl (rgmii_rx_ctl),
        .rgmii_rxd    (rgmii_rxd),
        .rx_data      (rx_data),
        .rx_valid     (rx_valid),
        .rx_error     (rx_error)
    );

    host_interface #(
        .BUILD (BUILD)
    ) host (
        .clk_eth_rx          (clk_eth_rx),
        .rst_eth_rx          (rst_eth_rx),
        .rx_data             (rx_data),
        .rx_valid            (rx_valid),
        .rx_error            (rx_error),
        .clk_eth             (clk_eth),
        .rst_eth             (rst_eth),
        .tx_data             (tx_data),
        .tx_enable           (tx_enable),
        .tx_error            (tx_error),
        .event_valid         (event_byte_valid),
        .event_data          (event_byte),
        .event_last          (event_byte_last),
        .event_ready         (event_byte_ready),
        .crossing_present    (crossing_present),
        .crossing_lost       (crossing_lost),
        .crossing_lost_clear (crossing_lost_clear),
        .locked_left         (locked_left),
        .locked_right        (locked_right),
        .locked_proc         (locked_proc),
        .locked_eth          (locked_eth),
        .domain_reset        (domain_reset),
        .epoch               (epoch),
        .clk_proc            (clk_proc),
        .rst_proc            (rst_proc),
        .proc_address        (proc_address),
        .proc_write_data     (proc_write_data),
        .proc_write          (proc_write),
        .proc_read           (proc_read),
        .proc_read_data      (proc_read_data),
        .proc_acknowledge    (proc_acknowledge),
        .proc_reject         (proc_reject)
    );

    // Leave the PHY management idle and release the PHY with the Ethernet domain
    assign mdc         = 1'b0;
    assign mdio        = 1'bz;
    assign phy_reset_n = !rst_eth;

endmodule
