// Top-level testbench
`timescale 1ns / 1ps

module tb_top;

    parameter ORBIT_LENGTH    = 256;
    parameter TRAINING_LENGTH = 16;
    parameter WARMUP_ORBITS   = 48;

    localparam integer MAX_LINES  = 8192;
    localparam integer MAX_FRAMES = 262144;
    localparam integer MAX_EDGES  = MAX_FRAMES + 256;
    localparam integer FIRST_EDGE = 8;
    localparam integer RUNOUT = 40;
    localparam real    CROSSING = 24.9507;
    localparam real    UI = CROSSING / 14.0;
    localparam [13:0]  PATTERN = 14'b11101010100100;
    localparam [13:0]  MARKER  = 14'b11111000011000;
    localparam [215:0] EMPTY_HITS = {18{12'hFF0}};
    localparam [27:0]  FLAGGED = 28'hFFFFFFF;
    localparam integer WINDOW_FIRST = ORBIT_LENGTH - TRAINING_LENGTH;

    `include "tb_hooks.vh"

    // ------------------------------------------------------------------
    // Run settings

    string  case_path;
    string  scenario;
    integer seed = 1;
    integer warmup_orbits = WARMUP_ORBITS;
    integer tail_crossings = 64;
    integer passes = 1;
    integer pass_gap_orbits = 1;
    integer gap_orbits = 0;
    integer gaps_wanted = 1;
    integer recovery_orbits = 3;
    integer flag_hold = 24;
    integer phase_spread_ps = 8000;
    integer latest_phase_ps = 0;
    integer arrival_offset = 0;
    reg     offset_compensated = 1'b1;
    integer link_offset = 0;
    integer counter_lead = 0;
    integer drift_ppm = 100;
    integer drift_period_ns = 100000;
    integer accept_permille = 5;
    integer jitter_ps = 20;
    integer xcheck_after_ns = 20000;
    integer pll_lock_ns = 5000;
    integer smoke_ns = 0;

    integer errors = 0;
    integer not_run = 0;
    string  not_run_reason;

    task fail(input string message);
        begin
            errors = errors + 1;
            if (errors <= 2000)
                $display("[%0.1f ns] ERROR: %0s", $realtime, message);
            else if (errors == 2001)
                $display("[%0.1f ns] ERROR: further errors are counted only", $realtime);
        end
    endtask

    // Hash integers into a random word
    function [31:0] mix(input [31:0] a, input [31:0] b, input [31:0] c);
        reg [31:0] h;
        begin
            h = a * 32'h9E3779B1 ^ b * 32'h85EBCA77 ^ c * 32'hC2B2AE3D ^ seed * 32'h27D4EB2F;
            h = h ^ (h >> 15);
            h = h * 32'h2C1B3C6D;
            h = h ^ (h >> 12);
            h = h * 32'h297A2D39;
            mix = h ^ (h >> 15);
        end
    endfunction

    // Compute the side check over the crossing number and the hit bits
    function [7:0] side_check(input [11:0] number, input [215:0] hits);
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
            side_check = crc;
        end
    endfunction

    function integer wrap(input integer value);
        begin
            wrap = value % ORBIT_LENGTH;
            if (wrap < 0)
                wrap = wrap + ORBIT_LENGTH;
        end
    endfunction

    // ------------------------------------------------------------------
    // Vectors

    integer     line_count = 0;
    integer     line_number   [0:MAX_LINES-1];
    reg         line_training [0:MAX_LINES-1];
    reg [223:0] line_left     [0:MAX_LINES-1];
    reg [223:0] line_right    [0:MAX_LINES-1];
    reg [27:0]  line_seg0     [0:MAX_LINES-1];
    reg [27:0]  line_seg1     [0:MAX_LINES-1];
    reg [27:0]  fault_seg0    [0:MAX_LINES-1];
    reg [27:0]  fault_seg1    [0:MAX_LINES-1];
    integer     line_frame    [0:MAX_LINES-1];
    string      expected_path;
    reg [7:0]   empty_crc     [0:4095];

    task load_vectors;
        integer fd;
        integer count;
        integer number;
        integer value;
        integer index;
        integer status;
        reg [223:0] left;
        reg [223:0] right;
        reg [27:0] seg0;
        reg [27:0] seg1;
        string text;
        begin
            fd = $fopen({case_path, "/frames.txt"}, "r");
            status = 1;
            if (fd == 0) begin
                fail({"cannot open ", case_path, "/frames.txt"});
                $finish;
            end
            while (status != 0) begin
                text = "";
                status = $fgets(text, fd);
                if (text.len() == 0 || text.substr(0, 0) == "\n") begin
                end else if (text.substr(0, 0) == "#") begin
                    if ($sscanf(text, "# orbit_length %d", value) == 1 && value != ORBIT_LENGTH)
                        fail($sformatf("vectors have orbit length %0d, testbench %0d", value, ORBIT_LENGTH));
                    if ($sscanf(text, "# training_length %d", value) == 1 && value != TRAINING_LENGTH)
                        fail($sformatf("vectors have training length %0d, testbench %0d", value, TRAINING_LENGTH));
                end else begin
                    count = $sscanf(text, "%d %h %h", number, left, right);
                    if (line_count >= MAX_LINES) begin
                        fail("too many vector lines");
                        $finish;
                    end
                    line_number[line_count] = number;
                    line_training[line_count] = count < 3;
                    line_left[line_count] = count == 3 ? left : 224'd0;
                    line_right[line_count] = count == 3 ? right : 224'd0;
                    if (count < 3 && number < WINDOW_FIRST)
                        fail($sformatf("frames line %0d: training mark outside the window", line_count));
                    if (count == 3 && (side_check(number, left[223:8]) != left[7:0] ||
                                       side_check(number, right[223:8]) != right[7:0]))
                        fail($sformatf("frames line %0d: check bits do not match crossing %0d", line_count, number));
                    if (line_count > 0 && number != wrap(line_number[line_count - 1] + 1))
                        fail($sformatf("frames line %0d: crossing %0d does not follow %0d",
                                       line_count, number, line_number[line_count - 1]));
                    line_count = line_count + 1;
                end
            end
            $fclose(fd);

            read_expected({case_path, "/expected.txt"}, 1'b0);
            if (expected_path != "")
                read_expected(expected_path, 1'b1);

            for (number = 0; number < ORBIT_LENGTH; number = number + 1)
                empty_crc[number] = side_check(number[11:0], EMPTY_HITS);
        end
    endtask

    // Read expected segments, for every pass or for the faulty first pass only
    task read_expected(input string path, input reg faulty);
        integer fd;
        integer status;
        integer count;
        integer number;
        integer index;
        reg [27:0] seg0;
        reg [27:0] seg1;
        string text;
        begin
            fd = $fopen(path, "r");
            status = 1;
            if (fd == 0) begin
                fail({"cannot open ", path});
                $finish;
            end
            index = 0;
            while (status != 0) begin
                text = "";
                status = $fgets(text, fd);
                if (text.len() == 0 || text.substr(0, 0) == "\n" || text.substr(0, 0) == "#") begin
                end else begin
                    count = $sscanf(text, "%d %h %h", number, seg0, seg1);
                    if (index >= line_count || number != line_number[index] || (count == 3) == line_training[index])
                        fail($sformatf("%0s line %0d does not pair with frames line %0d", path, index, index));
                    if (faulty) begin
                        fault_seg0[index] = count == 3 ? seg0 : 28'd0;
                        fault_seg1[index] = count == 3 ? seg1 : 28'd0;
                    end else begin
                        line_seg0[index] = count == 3 ? seg0 : 28'd0;
                        line_seg1[index] = count == 3 ? seg1 : 28'd0;
                        fault_seg0[index] = line_seg0[index];
                        fault_seg1[index] = line_seg1[index];
                    end
                    index = index + 1;
                end
            end
            $fclose(fd);
            if (index != line_count)
                fail($sformatf("%0s has %0d lines, frames.txt %0d", path, index, line_count));
        end
    endtask

    // ------------------------------------------------------------------
    // Frame schedule
    // Frame q is the q-th crossing that the front end sends. It carries a vector
    // line or an idle frame, and idle stretches are whole orbits so that the
    // crossing numbers run on without a break.

    integer     frame_total = 0;
    integer     frame_line    [0:MAX_FRAMES-1];
    reg [11:0]  frame_number  [0:MAX_FRAMES-1];
    reg         must_flag     [0:MAX_FRAMES-1];
    reg         may_flag      [0:MAX_FRAMES-1];
    reg         compared      [0:MAX_FRAMES-1];
    reg         observed      [0:MAX_FRAMES-1];
    reg         exact_any     [0:MAX_FRAMES-1];
    reg         exact_data    [0:MAX_FRAMES-1];
    reg         carries_segment [0:MAX_FRAMES-1];
    real        out_at        [0:MAX_FRAMES-1];
    real        arrival       [0:MAX_FRAMES-1];
    integer     gaps_made = 0;
    integer     check_end = 0;
    integer     first_clean = 0;
    integer     pass_start [0:7];

    task add_frame(input integer line);
        begin
            if (frame_total >= MAX_FRAMES) begin
                fail("frame schedule too long");
                $finish;
            end
            frame_line[frame_total] = line;
            frame_number[frame_total] = frame_total == 0 ? wrap(line_number[0] - warmup_orbits * ORBIT_LENGTH)
                                                        : wrap(frame_number[frame_total - 1] + 1);
            if (line >= 0 && frame_number[frame_total] != line_number[line])
                fail("frame schedule lost the crossing numbering");
            must_flag[frame_total] = 1'b0;
            may_flag[frame_total] = 1'b0;
            compared[frame_total] = 1'b0;
            observed[frame_total] = 1'b0;
            exact_any[frame_total] = 1'b0;
            exact_data[frame_total] = 1'b0;
            carries_segment[frame_total] = 1'b0;
            frame_total = frame_total + 1;
        end
    endtask

    function reg training_run(input integer first, input integer last);
        integer k;
        begin
            training_run = first >= 0 && last < line_count;
            for (k = first; k <= last && training_run; k = k + 1)
                if (!line_training[k])
                    training_run = 1'b0;
        end
    endfunction

    task build_schedule;
        integer k;
        integer pass;
        integer index;
        integer seen_data;
        begin
            // Let the board flag while its links align
            for (k = 0; k < warmup_orbits * ORBIT_LENGTH; k = k + 1) begin
                add_frame(-1);
                may_flag[k] = 1'b1;
            end
            for (pass = 0; pass < passes; pass = pass + 1) begin
                if (pass > 0)
                    for (k = 0; k < wrap(line_number[0] - line_number[line_count - 1] - 1) +
                                    pass_gap_orbits * ORBIT_LENGTH; k = k + 1)
                        add_frame(-1);
                pass_start[pass] = frame_total;
                seen_data = 0;
                for (index = 0; index < line_count; index = index + 1) begin
                    add_frame(index);
                    if (pass == 0)
                        line_frame[index] = frame_total - 1;
                    if (!line_training[index])
                        seen_data = 1;

                    // Insert idle orbits inside a training run that has data before and after it
                    if (pass == 0 && gap_orbits > 0 && gaps_made < gaps_wanted && seen_data &&
                        training_run(index - 3, index + 4) && index + 5 < line_count) begin
                        $display("idle gap of %0d orbits after line %0d (crossing %0d)",
                                 gap_orbits, index, line_number[index]);
                        for (k = 0; k < gap_orbits * ORBIT_LENGTH; k = k + 1)
                            add_frame(-1);
                        gaps_made = gaps_made + 1;
                        seen_data = 0;
                    end
                end
            end
            for (k = 0; k < tail_crossings; k = k + 1)
                add_frame(-1);

            first_clean = passes > 1 ? pass_start[1] : frame_total;

            // Require a flag wherever the expected segments of the faulty pass are flagged
            for (index = 0; index < line_count; index = index + 1)
                if (fault_seg1[index] == FLAGGED) begin
                    must_flag[line_frame[index]] = 1'b1;
                    may_flag[line_frame[index]] = 1'b1;
                end

            // Keep the links busy past the last frame that is checked
            check_end = frame_total;
            for (k = 0; k < RUNOUT; k = k + 1)
                add_frame(-1);
            if (gap_orbits > 0 && gaps_made == 0)
                fail("no place for an idle gap in these vectors");
        end
    endtask

    function reg frame_is_training(input integer q);
        begin
            frame_is_training = frame_number[q] >= WINDOW_FIRST;
        end
    endfunction

    // Side frame as the vectors or an idle frame define it
    function [223:0] side_frame(input integer q, input integer side);
        begin
            if (frame_line[q] >= 0 && !line_training[frame_line[q]])
                side_frame = side ? line_right[frame_line[q]] : line_left[frame_line[q]];
            else
                side_frame = {EMPTY_HITS, empty_crc[frame_number[q]]};
        end
    endfunction

    // ------------------------------------------------------------------
    // Crossing clock source
    // Every edge time is computed ahead from a slow sine wander of the
    // frequency. The front ends and the timing pair follow these edges, and a
    // phase jump moves them all; the board's clock pin can also stop alone.

    real    base_edge [0:MAX_EDGES-1];
    real    ttc_edge  [0:MAX_EDGES-1];
    integer edges_made = 0;
    integer jump_edge = -1;
    real    jump_size = 10.0;
    integer stop_edge = -1;
    integer stop_length = 0;
    real    receiver_phase;

    function real drift_at(input real when);
        begin
            drift_at = drift_ppm * 1.0e-6 * $sin(6.283185307 * when / drift_period_ns);
        end
    endfunction

    task make_edges(input integer upto);
        begin
            while (edges_made <= upto && edges_made < MAX_EDGES) begin
                if (edges_made == 0)
                    base_edge[0] = 200.0;
                else
                    base_edge[edges_made] = base_edge[edges_made - 1] +
                                            CROSSING * (1.0 - drift_at(base_edge[edges_made - 1]));
                ttc_edge[edges_made] = base_edge[edges_made] +
                                       (jump_edge >= 0 && edges_made >= jump_edge ? jump_size : 0.0);
                edges_made = edges_made + 1;
            end
        end
    endtask

    function integer frame_edge(input integer q);
        begin
            frame_edge = q + FIRST_EDGE + arrival_offset;
        end
    endfunction

    reg ttc_clock = 1'b0;
    reg crossing_pin = 1'b0;
    reg receiver_clock = 1'b0;
    reg sources_ready = 1'b0;

    initial begin : ttc_source
        integer s;
        wait (sources_ready);
        make_edges(64);
        for (s = 0; s < MAX_EDGES - 64; s = s + 1) begin
            make_edges(s + 48);
            #(ttc_edge[s] - $realtime);
            ttc_clock = 1'b1;
            if (!(stop_edge >= 0 && s >= stop_edge && s < stop_edge + stop_length))
                crossing_pin = 1'b1;
            #((ttc_edge[s + 1] - ttc_edge[s]) / 2.0);
            ttc_clock = 1'b0;
            crossing_pin = 1'b0;
        end
    end

    // Run the trigger's own clock from the same source, without stops or jumps
    initial begin : receiver_source
        integer s;
        wait (sources_ready);
        wait (edges_made > 4);
        for (s = 1; s < MAX_EDGES - 64; s = s + 1) begin
            wait (edges_made > s + 2);
            #(base_edge[s] + receiver_phase - $realtime);
            receiver_clock = 1'b1;
            #((base_edge[s + 1] - base_edge[s]) / 2.0);
            receiver_clock = 1'b0;
        end
    end

    // Run the oscillator a little off nominal
    reg osc_clock = 1'b0;

    always #(4.0 * (1.0 + 30.0e-6)) osc_clock = !osc_clock;

    // ------------------------------------------------------------------
    // Front end

    real    pair_phase [0:31];
    reg     [31:0] link_pad = 32'd0;

    integer error_pair  [0:3];
    integer error_frame [0:3];
    integer error_bit   [0:3];
    integer slip_pair = -1;
    integer slip_frame = 0;
    integer stuck_pair = -1;
    integer stuck_value = 0;
    integer stuck_frame = 0;
    integer stuck_length = 0;

    // Give the pair word the vectors define for frame q
    function [13:0] nominal_word(input integer p, input integer q);
        reg [223:0] side;
        begin
            if (q < 0)
                nominal_word = PATTERN;
            else if (frame_is_training(q))
                nominal_word = frame_number[q] == ORBIT_LENGTH - 1 ? MARKER : PATTERN;
            else begin
                side = side_frame(q, p / 16);
                nominal_word = side[223 - 14 * (p % 16) -: 14];
            end
        end
    endfunction

    // Give the word that the pair really sends, faults included
    function [13:0] sent_word(input integer p, input integer q);
        integer j;
        integer k;
        begin
            sent_word = nominal_word(p, q);
            if (p == slip_pair && q >= slip_frame && q > 0)
                sent_word = {nominal_word(p, q - 1) & 14'd1, sent_word[13:1]};
            if (p == stuck_pair && q >= stuck_frame && q < stuck_frame + stuck_length)
                sent_word = {14{stuck_value[0]}};
            for (k = 0; k < 4; k = k + 1)
                if (p == error_pair[k] && q == error_frame[k])
                    sent_word[13 - error_bit[k]] = !sent_word[13 - error_bit[k]];
        end
    endfunction

    genvar gp;
    generate
        for (gp = 0; gp < 32; gp = gp + 1) begin : front_end
            initial begin : serializer
                integer q;
                integer j;
                integer s;
                real start;
                real period;
                real when;
                reg [13:0] word;
                wait (sources_ready);
                for (q = 0; q < frame_total; q = q + 1) begin
                    s = frame_edge(q);
                    wait (edges_made > s + 1);
                    start = ttc_edge[s] + pair_phase[gp];
                    period = ttc_edge[s + 1] - ttc_edge[s];
                    word = sent_word(gp, q);
                    for (j = 0; j < 14; j = j + 1) begin
                        when = start + j * period / 14.0 +
                               jitter_ps * ((mix(gp, q, j) % 2001) / 1000.0 - 1.0) / 1000.0;
                        if (when > $realtime)
                            #(when - $realtime);
                        link_pad[gp] = word[13 - j];
                    end
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------
    // Timing pair
    // Bit A is set up a quarter crossing before the rising edge that samples it
    // and bit B a quarter crossing after it, so each sits in the middle of its
    // half of the crossing.

    localparam integer BCR_LOAD = 9;

    reg     timing_pad = 1'b0;
    integer accepts_sent = 0;
    integer burst_first = -1;
    integer burst_last = -1;
    integer command_edge [0:3];
    integer command_code [0:3];
    reg     command_bad  [0:3];

    function [7:0] command_word(input [3:0] code, input corrupt);
        begin
            command_word = {1'b1, code, code[3] ^ code[2] ^ code[1], code[3] ^ code[2] ^ code[0],
                            code[3] ^ code[1] ^ code[0]};
            if (corrupt)
                command_word[1] = !command_word[1];
        end
    endfunction

    // Crossing number that the front end sends on edge s, for the counter reset
    function integer edge_number(input integer s);
        begin
            edge_number = wrap(frame_number[0] + s - FIRST_EDGE - (offset_compensated ? arrival_offset : 0));
        end
    endfunction

    // Crossing number of edge s at the timing pins
    // The counter reset's last bit goes out on the edge before the one whose front-end
    // number is link_offset - counter_lead, and the crossing after that bit takes the
    // link offset (specification, Timing pair), so every edge is numbered one higher
    // at the timing pins than the front end numbers its frame plus the lead.
    function integer pin_crossing(input integer s);
        begin
            pin_crossing = wrap(edge_number(s) + counter_lead + BCR_LOAD - 8);
        end
    endfunction

    function command_bit(input integer s);
        integer k;
        reg [7:0] word;
        begin
            command_bit = 1'b0;
            for (k = 0; k < 8; k = k + 1) begin
                word = command_word(4'd1, 1'b0);
                if (s - k >= 0 && edge_number(s - k + BCR_LOAD) == wrap(link_offset - counter_lead))
                    command_bit = word[7 - k];
            end
            for (k = 0; k < 4; k = k + 1)
                if (command_edge[k] >= 0 && s >= command_edge[k] && s < command_edge[k] + 8) begin
                    word = command_word(command_code[k][3:0], command_bad[k]);
                    command_bit = word[7 - (s - command_edge[k])];
                end
        end
    endfunction

    // Send the accepts that a scenario places itself
    integer planned_edge [0:7];
    integer planned_count = 0;

    function reg planned_accept(input integer s);
        integer k;
        begin
            planned_accept = 1'b0;
            for (k = 0; k < planned_count; k = k + 1)
                if (planned_edge[k] == s)
                    planned_accept = 1'b1;
        end
    endfunction

    initial begin : timing_pair
        integer s;
        real quarter;
        wait (sources_ready);
        wait (edges_made > 4);
        for (s = 1; s < MAX_EDGES - 64; s = s + 1) begin
            wait (edges_made > s + 1);
            quarter = (ttc_edge[s + 1] - ttc_edge[s]) / 4.0;
            #(ttc_edge[s] - quarter - $realtime);
            timing_pad = (s >= burst_first && s <= burst_last) || mix(101, s, 0) % 1000 < accept_permille ||
                         planned_accept(s);
            if (timing_pad)
                accepts_sent = accepts_sent + 1;
            #(2.0 * quarter);
            timing_pad = command_bit(s);
        end
    end

    // ------------------------------------------------------------------
    // Board

    localparam [31:0] BUILD = 32'h0000BEEF;

    wire [3:0] trig_out;
    wire       rgmii_rxc;
    wire       rgmii_rx_ctl;
    wire [3:0] rgmii_rxd;
    wire       rgmii_txc;
    wire       rgmii_tx_ctl;
    wire [3:0] rgmii_txd;
    wire       mdc;
    wire       mdio;
    wire       phy_reset_n;

`ifdef TB_HOST
    // Board addresses and ports from the interface document
    localparam [47:0] BOARD_MAC     = 48'h025343430001;
    localparam [31:0] BOARD_ADDRESS = 32'hC0A80A02;
    localparam [15:0] REGISTER_PORT = 16'd50624;
    localparam [15:0] READOUT_PORT  = 16'd50625;

`include "host_model.svh"
`include "protocol_model.svh"

    // Delay RXC by 2 ns against the data, as the PHY's receive delay does
    assign #2 rgmii_rxc = phy_clock;
    assign rgmii_rx_ctl = phy_rx_ctl;
    assign rgmii_rxd = phy_rxd;
`else
    reg phy_clock = 1'b0;

    initial begin
        #1.3;
        forever #(4.0 * (1.0 - 20.0e-6)) phy_clock = !phy_clock;
    end

    assign rgmii_rxc = phy_clock;
    assign rgmii_rx_ctl = 1'b0;
    assign rgmii_rxd = 4'd0;
`endif

`ifdef TB_STANDIN
    standin_top #(
        .ORBIT_LENGTH    (ORBIT_LENGTH),
        .TRAINING_LENGTH (TRAINING_LENGTH)
    ) dut (
`elsif TB_NETLIST
    safiro_top dut (
`else
    safiro_top #(
        .ORBIT_LENGTH    (ORBIT_LENGTH),
        .TRAINING_LENGTH (TRAINING_LENGTH),
        .BUILD           (BUILD)
    ) dut (
`endif
        .link_in      (link_pad),
        .crossing_clk (crossing_pin),
        .timing_in    (timing_pad),
        .trig_out     (trig_out),
        .osc_125      (osc_clock),
        .rgmii_rxc    (rgmii_rxc),
        .rgmii_rx_ctl (rgmii_rx_ctl),
        .rgmii_rxd    (rgmii_rxd),
        .rgmii_txc    (rgmii_txc),
        .rgmii_tx_ctl (rgmii_tx_ctl),
        .rgmii_txd    (rgmii_txd),
        .mdc          (mdc),
        .mdio         (mdio),
        .phy_reset_n  (phy_reset_n)
    );

`ifdef TB_PROBES
    `include "tb_probes.vh"
`endif

    // ------------------------------------------------------------------
    // Link alignment
    // The warm-up is a fixed number of orbits, so the run fails when the board's
    // pairs are not all aligned by the time the first vector frame reaches the pins.

    real    aligned_time = -1.0;
    real    alignment_orbits = -1.0;
    reg     alignment_checked = 1'b0;

    // ------------------------------------------------------------------
    // Link offset procedure
    // The specification has the installation set the link offset at the largest value
    // for which the latest link shows an arrival margin of at least 1, read outside the
    // training window. Moving the counter reset by one crossing is what a step of the
    // link offset register does, so the procedure steps the counter lead from the
    // largest down and keeps the first lead whose smallest margin over the pairs is 1
    // or more. The vectors then run at that lead, and every compared frame must come
    // out 16 crossings plus less than one after its first bit at the latest pair.

    localparam integer PROCEDURE_LEADS = 5;

    reg     procedure_on = 1'b0;
    integer procedure_first = 0;
    integer procedure_choice = 0;
    reg     procedure_done = 1'b0;
    integer procedure_skipped = 0;

`ifdef TB_MARGINS
    initial begin : offset_procedure
        integer lead;
        integer sample;
        integer k;
        integer least;
        integer margin;
        wait (sources_ready);
        if (procedure_on) begin
            wait (aligned_time >= 0.0);
            for (lead = procedure_first; lead > procedure_first - PROCEDURE_LEADS && !procedure_done; lead = lead - 1) begin
                // Change the lead in mid-orbit, away from the counter reset near the wrap
                while (`TB_CROSSING != ORBIT_LENGTH / 2)
                    #(CROSSING / 3.0);
                counter_lead = lead;
                #(2.0 * ORBIT_LENGTH * CROSSING);
                least = 3;
                for (sample = 0; sample < 16; sample = sample + 1) begin
                    while (`TB_CROSSING < 8 || `TB_CROSSING >= WINDOW_FIRST - 8)
                        #(CROSSING / 3.0);
                    for (k = 0; k < 32; k = k + 1) begin
                        margin = `TB_MARGINS >> (2 * k) & 3;
                        if (margin < least)
                            least = margin;
                    end
                    #(5.0 * CROSSING);
                end
                $display("[%0.1f ns] offset procedure: counter lead %0d, smallest arrival margin %0d", $realtime, lead, least);
                if (least >= 1) begin
                    procedure_choice = lead;
                    procedure_done = 1'b1;
                end
            end
            if (!procedure_done)
                fail($sformatf("offset procedure: no counter lead from %0d to %0d gives margin 1 on every pair",
                               procedure_first, procedure_first - PROCEDURE_LEADS + 1));
            else
                $display("[%0.1f ns] offset procedure: runs at counter lead %0d, %0d warm-up frames left unchecked while it ran",
                         $realtime, procedure_choice, procedure_skipped);
            if (aligned_time >= 0.0 && $realtime > arrival[warmup_orbits * ORBIT_LENGTH] - 2.0 * ORBIT_LENGTH * CROSSING)
                fail("offset procedure: it ended less than two orbits before the vectors began");
        end
    end
`endif

`ifdef TB_ALIGNED
    // Poll once a crossing, because Verilator need not wake a process on a net deep in the design
    initial begin : alignment_watch
        wait (sources_ready);
        while (aligned_time < 0.0) begin
            #(CROSSING);
            if (&`TB_ALIGNED) begin
                aligned_time = $realtime;
                alignment_orbits = (aligned_time - arrival[0]) / (ORBIT_LENGTH * CROSSING);
                $display("[%0.1f ns] every board pair aligned, %0.1f orbits into the %0d-orbit warm-up",
                         $realtime, alignment_orbits, warmup_orbits);
            end
        end
    end

    initial begin : alignment_check
        wait (sources_ready);
        if (smoke_ns == 0 && warmup_orbits > 0) begin
            #(arrival[warmup_orbits * ORBIT_LENGTH] - $realtime);
            alignment_checked = 1'b1;
            if (!(&`TB_ALIGNED))
                fail($sformatf("board pairs %b not aligned when the vectors began, after the %0d-orbit warm-up",
                               `TB_ALIGNED, warmup_orbits));
        end
    end
`endif

    // ------------------------------------------------------------------
    // Planted output fault

    reg [3:0] plant_mask = 4'd0;
    integer   plant_pair = -1;
    integer   plant_frame = 0;
    integer   plant_bit = 0;

    wire [3:0] trig_line = trig_out ^ plant_mask;

    // ------------------------------------------------------------------
    // Trigger receiver

    wire [3:0]   rx_aligned;
    wire [3:0]   rx_event;
    wire [55:0]  rx_bits;
    wire [47:0]  rx_number;
    wire [255:0] rx_time;
    wire [127:0] rx_alignments;
    wire [127:0] rx_losses;
    wire [127:0] rx_unknown;

    generate
        for (gp = 0; gp < 4; gp = gp + 1) begin : trigger
            serial_receiver #(
                .ORBIT_LENGTH    (ORBIT_LENGTH),
                .TRAINING_LENGTH (TRAINING_LENGTH)
            ) receiver (
                .line         (trig_line[gp]),
                .reference    (receiver_clock),
                .reset        (1'b0),
                .aligned      (rx_aligned[gp]),
                .frame_event  (rx_event[gp]),
                .frame_bits   (rx_bits[14*gp +: 14]),
                .frame_number (rx_number[12*gp +: 12]),
                .frame_time   (rx_time[64*gp +: 64]),
                .alignments   (rx_alignments[32*gp +: 32]),
                .losses       (rx_losses[32*gp +: 32]),
                .unknown_bits (rx_unknown[32*gp +: 32])
            );
        end
    endgenerate

    // Log every change of the trigger's alignment
    always @(rx_aligned)
        $display("[%0.1f ns] trigger receiver aligned pairs %b", $realtime, rx_aligned);

    // Queue every pair's frames until the trigger clock collects them
    localparam integer QUEUE = 64;

    reg [13:0] queue_bits   [0:3][0:QUEUE-1];
    reg [11:0] queue_number [0:3][0:QUEUE-1];
    reg [63:0] queue_time   [0:3][0:QUEUE-1];
    integer    queue_head   [0:3];
    integer    queue_tail   [0:3];

    generate
        for (gp = 0; gp < 4; gp = gp + 1) begin : queue
            initial begin
                queue_head[gp] = 0;
                queue_tail[gp] = 0;
            end

            always @(rx_event[gp]) begin
                queue_bits[gp][queue_tail[gp] % QUEUE] = rx_bits[14*gp +: 14];
                queue_number[gp][queue_tail[gp] % QUEUE] = rx_number[12*gp +: 12];
                queue_time[gp][queue_tail[gp] % QUEUE] = rx_time[64*gp +: 64];
                queue_tail[gp] = queue_tail[gp] + 1;
                if (queue_tail[gp] - queue_head[gp] > QUEUE)
                    queue_head[gp] = queue_tail[gp] - QUEUE;
            end
        end
    endgenerate

    // ------------------------------------------------------------------
    // Checker

    integer frames_received = 0;
    reg     framing_stale = 1'b0;
    integer frames_exact = 0;
    integer frames_flagged_required = 0;
    integer frames_flagged_allowed = 0;
    integer frames_training = 0;
    integer frames_training_skipped = 0;
    integer frames_unmatched = 0;
    integer pair_frames_dropped = 0;
    integer mismatches = 0;
    integer latency_errors = 0;
    real    latency_min = 1.0e9;
    real    latency_max = -1.0e9;
    real    epoch_min = 1.0e9;
    real    epoch_max = -1.0e9;
    integer epoch_frames = 0;
    integer epoch = 0;
    string  epoch_name = "power-up";
    real    first_latency = 0.0;
    reg     latency_known = 1'b0;
    real    latency_reference = 0.0;
    integer search_hint = 0;

    // Fault timing
    real    fault_time [0:7];
    string  fault_name [0:7];
    real    fault_flag [0:7];
    real    fault_dead [0:7];
    integer fault_count = 0;
    integer fault_frame_of [0:7];
    integer fault_side_of  [0:7];

    task add_fault_time(input real when, input string name);
        begin
            fault_time[fault_count] = when;
            fault_name[fault_count] = name;
            fault_flag[fault_count] = -1.0;
            fault_dead[fault_count] = -1.0;
            fault_count = fault_count + 1;
        end
    endtask

    // Find the frame whose output is due near this time with this number
    function integer frame_for(input integer number, input real out_time);
        integer low;
        integer high;
        integer middle;
        integer guess;
        integer k;
        real due;
        begin
            due = out_time - 16.5 * CROSSING;
            low = 0;
            high = frame_total - 1;
            if (due < arrival[0] || due > arrival[high] + CROSSING) begin
                frame_for = -1;
            end else begin
                while (high - low > 1) begin
                    middle = (low + high) / 2;
                    if (arrival[middle] <= due)
                        low = middle;
                    else
                        high = middle;
                end
                guess = low;
                frame_for = -1;
                for (k = 0; k <= ORBIT_LENGTH / 2 && frame_for < 0; k = k + 1) begin
                    if (guess + k < frame_total && frame_number[guess + k] == number)
                        frame_for = guess + k;
                    else if (guess - k >= 0 && frame_number[guess - k] == number)
                        frame_for = guess - k;
                end
            end
        end
    endfunction

    function real crossing_at(input integer q);
        integer s;
        begin
            s = frame_edge(q);
            crossing_at = (ttc_edge[s + 16] - ttc_edge[s]) / 16.0;
        end
    endfunction

    task check_frame(input integer number, input [55:0] bits, input real out_time);
        reg [27:0] seg0;
        reg [27:0] seg1;
        reg [27:0] want0;
        reg [27:0] want1;
        reg flagged;
        reg training;
        reg want_training;
        reg exact;
        integer q;
        integer k;
        integer w;
        real latency;
        real residual;
        real word_time;
        begin
            for (k = 0; k < 4; k = k + 1) begin
                seg0[27 - 7 * k -: 7] = bits[14 * k + 7 +: 7];
                seg1[27 - 7 * k -: 7] = bits[14 * k +: 7];
            end
            flagged = seg1 == FLAGGED;
            training = 1'b1;
            for (k = 0; k < 4; k = k + 1)
                if (bits[14 * k +: 14] != (number == ORBIT_LENGTH - 1 ? MARKER : PATTERN))
                    training = 1'b0;

            // Time the first flagged and the first dead word after each fault
            for (k = 0; k < fault_count; k = k + 1)
                for (w = 0; w < 2; w = w + 1) begin
                    word_time = out_time + 7.0 * w * UI;
                    if (word_time > fault_time[k]) begin
                        if (fault_flag[k] < 0.0 && (w == 0 ? seg0 : seg1) == FLAGGED)
                            fault_flag[k] = word_time;
                        if (fault_dead[k] < 0.0 && (w == 0 ? seg0 : seg1) == 28'd0)
                            fault_dead[k] = word_time;
                    end
                end

            q = frame_for(number, out_time);
            frames_received = frames_received + 1;
`ifdef TB_PROBES
            if (q >= 0 && number == ORBIT_LENGTH - 1)
                $display("[%0.1f ns] probe: marker frame %0d latency %0.3f ns (%0.4f crossings)%0s", $realtime, q,
                         out_time - arrival[q], (out_time - arrival[q]) / crossing_at(q), training ? "" : ", not training");
`endif
            if (q >= check_end) begin
            end else if (procedure_on && !procedure_done) begin
                // Each step of the procedure moves the counter, which the warm-up frames follow
                procedure_skipped = procedure_skipped + 1;
            end else if (q < 0) begin
                frames_unmatched = frames_unmatched + 1;
            end else begin
                observed[q] = 1'b1;
                out_at[q] = out_time;
                latency = out_time - arrival[q];
                residual = latency - 16.0 * crossing_at(q);
                want_training = frame_is_training(q);
                want0 = frame_line[q] < 0 ? 28'd0 : q < first_clean ? fault_seg0[frame_line[q]] : line_seg0[frame_line[q]];
                want1 = frame_line[q] < 0 ? 28'd0 : q < first_clean ? fault_seg1[frame_line[q]] : line_seg1[frame_line[q]];
                exact = want_training ? training : !training && seg0 === want0 && seg1 === want1;
                exact_any[q] = exact;
                exact_data[q] = exact && !want_training;
                carries_segment[q] = want0 != 28'd0 || want1 != 28'd0;

                // Flag a frame whose word 0 is forced and whose word 1 is not
                if (seg0 == FLAGGED && seg1 != FLAGGED && !framing_stale) begin
                    mismatches = mismatches + 1;
                    fail($sformatf("frame %0d (crossing %0d) has a forced word 0 and word 1 %07h, but the idle force is released only at a frame boundary",
                                   q, number, seg1));
                end

                if (must_flag[q]) begin
                    if (flagged)
                        frames_flagged_required = frames_flagged_required + 1;
                    else begin
                        mismatches = mismatches + 1;
                        fail($sformatf("frame %0d (crossing %0d, line %0d) should be flagged, got %07h %07h",
                                       q, number, frame_line[q], seg0, seg1));
                    end
                end else if (exact) begin
                    if (want_training)
                        frames_training = frames_training + 1;
                    else
                        frames_exact = frames_exact + 1;
                    if (!may_flag[q]) begin
                        compared[q] = 1'b1;
                        if (residual < 0.0 || residual >= crossing_at(q)) begin
                            latency_errors = latency_errors + 1;
                            fail($sformatf("frame %0d (crossing %0d) latency %0.3f crossings",
                                           q, number, latency / crossing_at(q)));
                        end
                        if (!latency_known) begin
                            latency_known = 1'b1;
                            latency_reference = latency;
                            first_latency = latency;
                            $display("[%0.1f ns] first frame compared: crossing %0d, latency %0.3f ns (%0.4f crossings)",
                                     $realtime, number, latency, latency / crossing_at(q));
                        end
                        if (residual < latency_min) latency_min = residual;
                        if (residual > latency_max) latency_max = residual;
                        if (residual < epoch_min) epoch_min = residual;
                        if (residual > epoch_max) epoch_max = residual;
                        epoch_frames = epoch_frames + 1;
                    end
                end else if (may_flag[q] && want_training) begin
                    // Read training words near a fault only for alignment, as the trigger does
                    frames_training_skipped = frames_training_skipped + 1;
                end else if (may_flag[q] && flagged) begin
                    frames_flagged_allowed = frames_flagged_allowed + 1;
                end else begin
                    mismatches = mismatches + 1;
                    if (want_training)
                        fail($sformatf("frame %0d (crossing %0d) should carry training, got %07h %07h",
                                       q, number, seg0, seg1));
                    else
                        fail($sformatf("frame %0d (crossing %0d, line %0d) got %07h %07h, expected %07h %07h%0s",
                                       q, number, frame_line[q], seg0, seg1, want0, want1,
                                       flagged ? " (flagged)" : ""));
                end
            end
        end
    endtask

    // Collect a frame when every pair has delivered it
    always @(posedge receiver_clock) begin : collect
        integer k;
        integer ready;
        integer earliest;
        reg same;
        reg [55:0] bits;
        real first;
        real last;
        real when;
        ready = 1;
        while (ready) begin
            ready = 1;
            for (k = 0; k < 4; k = k + 1)
                if (queue_tail[k] == queue_head[k])
                    ready = 0;
            if (ready) begin
                same = 1'b1;
                first = 1.0e15;
                last = -1.0;
                earliest = 0;
                for (k = 0; k < 4; k = k + 1) begin
                    when = queue_time[k][queue_head[k] % QUEUE] / 1000.0;
                    if (queue_number[k][queue_head[k] % QUEUE] != queue_number[0][queue_head[0] % QUEUE])
                        same = 1'b0;
                    if (when < first) begin
                        first = when;
                        earliest = k;
                    end
                    if (when > last)
                        last = when;
                    bits[14 * k +: 14] = queue_bits[k][queue_head[k] % QUEUE];
                end
                if (same && last - first < CROSSING / 2.0) begin
                    check_frame(queue_number[0][queue_head[0] % QUEUE], bits, queue_time[0][queue_head[0] % QUEUE] / 1000.0);
                    for (k = 0; k < 4; k = k + 1)
                        queue_head[k] = queue_head[k] + 1;
                end else begin
                    pair_frames_dropped = pair_frames_dropped + 1;
                    queue_head[earliest] = queue_head[earliest] + 1;
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // Zero runs at the output pins
    // Flagged idle is all ones, and the longest run of zeros in the training
    // pattern and marker is four bits. Between a clock fault and the rejoin the
    // trigger receiver may be out of lock and see no frames, so every longer run
    // of zeros on a pair is kept here and judged once the rejoin is known.

    localparam integer MAX_RUNS = 65536;
    localparam real    IDLE_ZEROS = 4.5 * UI;

    real    zero_watch_from = 1.0e15;
    real    zero_since [0:3];
    real    run_start  [0:MAX_RUNS-1];
    real    run_end    [0:MAX_RUNS-1];
    integer run_pair   [0:MAX_RUNS-1];
    integer runs_kept = 0;
    integer runs_lost = 0;

    task keep_zero_run(input integer p, input real first, input real last);
        begin
            if (first >= zero_watch_from && last - first > IDLE_ZEROS) begin
                if (runs_kept < MAX_RUNS) begin
                    run_start[runs_kept] = first;
                    run_end[runs_kept] = last;
                    run_pair[runs_kept] = p;
                    runs_kept = runs_kept + 1;
                end else begin
                    runs_lost = runs_lost + 1;
                end
            end
        end
    endtask

    generate
        for (gp = 0; gp < 4; gp = gp + 1) begin : zero_watch
            initial zero_since[gp] = -1.0;

            always @(trig_line[gp])
                if (trig_line[gp] === 1'b0) begin
                    if (zero_since[gp] < 0.0)
                        zero_since[gp] = $realtime;
                end else if (zero_since[gp] >= 0.0) begin
                    keep_zero_run(gp, zero_since[gp], $realtime);
                    zero_since[gp] = -1.0;
                end
        end
    endgenerate

    // Hold every zero run between a clock fault and the rejoin against flagged idle
    // The rejoin is the first data frame of the unbroken run of exactly compared
    // frames that leads to the first frame with a segment after the fault, so a
    // dead frame that happens to match an empty one does not end the check.
    task check_zero_runs(input integer k);
        integer q;
        integer first_segment;
        integer rejoin;
        integer bad;
        integer r;
        integer p;
        real watch_start;
        real rejoin_time;
        begin
            first_segment = -1;
            for (q = fault_frame_of[k] + 1; q < check_end && first_segment < 0; q = q + 1)
                if (observed[q] && exact_data[q] && carries_segment[q])
                    first_segment = q;
            for (p = 0; p < 4; p = p + 1)
                if (zero_since[p] >= 0.0)
                    keep_zero_run(p, zero_since[p], $realtime);
            watch_start = fault_time[k] + 2.0 * CROSSING;
            if (first_segment < 0) begin
                fail($sformatf("%0s: no frame with a segment was compared after the fault, so the rejoin is unknown and the idle between cannot be checked",
                               fault_name[k]));
            end else if (runs_lost > 0) begin
                fail($sformatf("%0s: %0d zero runs at the pins were not kept, so the idle up to the rejoin cannot be checked",
                               fault_name[k], runs_lost));
            end else begin
                rejoin = first_segment;
                while (rejoin - 1 > fault_frame_of[k] && observed[rejoin - 1] && exact_any[rejoin - 1])
                    rejoin = rejoin - 1;
                while (!exact_data[rejoin])
                    rejoin = rejoin + 1;
                rejoin_time = out_at[rejoin];
                bad = 0;
                for (r = 0; r < runs_kept; r = r + 1)
                    if (run_start[r] >= watch_start && run_start[r] < rejoin_time) begin
                        bad = bad + 1;
                        if (bad <= 8)
                            $display("zero run on pair %0d from %0.1f to %0.1f ns (%0.1f bits)", run_pair[r], run_start[r],
                                     run_end[r], (run_end[r] - run_start[r]) / UI);
                    end
                $display("idle to rejoin: %0s: pins checked from %0.1f to %0.1f ns (rejoin at frame %0d, crossing %0d), %0d zero runs longer than four bits",
                         fault_name[k], watch_start, rejoin_time, rejoin, frame_number[rejoin], bad);
                if (bad > 0)
                    fail($sformatf("%0s: %0d runs of zeros at the pins between two crossings after the fault and the rejoin; the outputs must send flagged idle (all ones) or the training pattern and marker until the links rejoin, never a dead line or a forced word released early",
                                   fault_name[k], bad));
            end
        end
    endtask

    // Check for unknown levels on the output pins after reset
    integer unknown_events = 0;

    integer output_toggles = 0;

    always @(trig_out) begin
        if ($realtime > xcheck_after_ns)
            output_toggles = output_toggles + 1;
        if ($realtime > xcheck_after_ns && ^trig_out === 1'bx) begin
            unknown_events = unknown_events + 1;
            if (unknown_events == 1)
                fail($sformatf("unknown value %b on trig_out", trig_out));
        end
    end

    always @(rgmii_txc or rgmii_tx_ctl or rgmii_txd or mdc or mdio or phy_reset_n)
        if ($realtime > xcheck_after_ns && (^{rgmii_txc, rgmii_tx_ctl, rgmii_txd, mdc, phy_reset_n} === 1'bx ||
                                            mdio === 1'bx)) begin
            unknown_events = unknown_events + 1;
            if (unknown_events == 1)
                fail($sformatf("unknown value on the Ethernet pins: txc %b ctl %b txd %b mdc %b mdio %b reset %b",
                               rgmii_txc, rgmii_tx_ctl, rgmii_txd, mdc, mdio, phy_reset_n));
        end

    // Check the control nets for unknown levels in four-state runs
    integer unknown_controls = 0;
    reg     control_reported [0:31];

    initial begin : clear_reports
        integer index;
        for (index = 0; index < 32; index = index + 1)
            control_reported[index] = 1'b0;
    end

    task check_known(input integer index, input value, input string name);
        begin
            if (value === 1'bx && !control_reported[index]) begin
                control_reported[index] = 1'b1;
                unknown_controls = unknown_controls + 1;
                fail({"unknown control net after reset: ", name});
            end
        end
    endtask

`ifdef TB_CONTROL_CHECKS
    initial begin : control_check
        wait (sources_ready);
        #(xcheck_after_ns - $realtime);
        forever begin
            `TB_CONTROL_CHECKS
            #(CROSSING);
        end
    end

    // Drive one control net unknown for a few crossings on request
    initial begin : control_plant
        wait (sources_ready);
        if ($test$plusargs("plant_unknown_control")) begin
            #(xcheck_after_ns + 1000.0 - $realtime);
            $display("[%0.1f ns] planted: unknown level on a control net", $realtime);
            force `TB_CONTROL_PLANT = 1'bx;
            #(4.0 * CROSSING);
            release `TB_CONTROL_PLANT;
        end
    end
`endif

    // ------------------------------------------------------------------
    // Fault windows

    function integer first_training_after(input integer q);
        begin
            first_training_after = q;
            while (first_training_after < frame_total && !frame_is_training(first_training_after))
                first_training_after = first_training_after + 1;
        end
    endfunction

    task mark(input integer first, input integer last, input reg must);
        integer q;
        begin
            for (q = first; q <= last; q = q + 1)
                if (q >= 0 && q < frame_total) begin
                    may_flag[q] = 1'b1;
                    // Never require a flag in the training window, where the outputs send training
                    if (must && !frame_is_training(q))
                        must_flag[q] = 1'b1;
                end
        end
    endtask

    // End of frame q on the latest pair of a side
    function real frame_end(input integer q, input integer side);
        integer p;
        begin
            frame_end = 0.0;
            for (p = 16 * side; p < 16 * side + 16; p = p + 1)
                if (ttc_edge[frame_edge(q) + 1] + pair_phase[p] > frame_end)
                    frame_end = ttc_edge[frame_edge(q) + 1] + pair_phase[p];
        end
    endfunction

    // Mark the frames a link fault corrupts from first to last on one pair
    task mark_link_fault(input integer p, input integer first, input integer last, input string name);
        integer q;
        integer changed;
        integer window;
        integer first_changed;
        begin
            window = first_training_after(first);
            changed = 0;
            first_changed = -1;
            for (q = first; q <= last + 1 && q < frame_total; q = q + 1)
                if (sent_word(p, q) != nominal_word(p, q)) begin
                    if (q < window)
                        mark(q - 2, q + 2, 1'b1);
                    changed = changed + 1;
                    if (first_changed < 0)
                        first_changed = q;
                end
            if (first_changed >= 0) begin
                $display("%0s: %0d frames changed, the first is frame %0d (crossing %0d)",
                         name, changed, first_changed, frame_number[first_changed]);
                add_fault_time(-1.0, name);
                fault_frame_of[fault_count - 1] = first_changed;
                fault_side_of[fault_count - 1] = p / 16;
            end else begin
                $display("%0s: no frame changed", name);
            end
        end
    endtask

    // ------------------------------------------------------------------
    // Domain resets

    integer reset_frame = -1;
    integer reset_length = 0;
    string  reset_domain = "";

    // Force the request low for a moment before the release, because Verilator
    // keeps a released net at its forced level until its driver changes.
    task automatic drive_reset(input reg level);
        begin
            if (reset_domain == "left") begin
`ifdef TB_RESET_LEFT
                if (level) force `TB_RESET_LEFT = 1'b1; else begin force `TB_RESET_LEFT = 1'b0; #1 release `TB_RESET_LEFT; end
`endif
            end else if (reset_domain == "right") begin
`ifdef TB_RESET_RIGHT
                if (level) force `TB_RESET_RIGHT = 1'b1; else begin force `TB_RESET_RIGHT = 1'b0; #1 release `TB_RESET_RIGHT; end
`endif
            end else if (reset_domain == "processing") begin
`ifdef TB_RESET_PROCESSING
                if (level) force `TB_RESET_PROCESSING = 1'b1; else begin force `TB_RESET_PROCESSING = 1'b0; #1 release `TB_RESET_PROCESSING; end
`endif
            end else if (reset_domain == "output") begin
`ifdef TB_RESET_OUTPUT
                if (level) force `TB_RESET_OUTPUT = 1'b1; else begin force `TB_RESET_OUTPUT = 1'b0; #1 release `TB_RESET_OUTPUT; end
`endif
            end else if (reset_domain == "ethernet") begin
`ifdef TB_RESET_ETHERNET
                if (level) force `TB_RESET_ETHERNET = 1'b1; else begin force `TB_RESET_ETHERNET = 1'b0; #1 release `TB_RESET_ETHERNET; end
`endif
            end
        end
    endtask

    function reg reset_hook_present(input string domain);
        begin
            reset_hook_present = 1'b0;
`ifdef TB_RESET_LEFT
            if (domain == "left") reset_hook_present = 1'b1;
`endif
`ifdef TB_RESET_RIGHT
            if (domain == "right") reset_hook_present = 1'b1;
`endif
`ifdef TB_RESET_PROCESSING
            if (domain == "processing") reset_hook_present = 1'b1;
`endif
`ifdef TB_RESET_OUTPUT
            if (domain == "output") reset_hook_present = 1'b1;
`endif
`ifdef TB_RESET_ETHERNET
            if (domain == "ethernet") reset_hook_present = 1'b1;
`endif
        end
    endfunction

    // ------------------------------------------------------------------
    // Settings from plusargs

    task read_settings;
        integer found;
        integer k;
        begin
            if (!$value$plusargs("case=%s", case_path))
                case_path = "tests/cases/ci_short";
            if (!$value$plusargs("scenario=%s", scenario))
                scenario = "unnamed";
            if (!$value$plusargs("expected=%s", expected_path))
                expected_path = "";
            found = $value$plusargs("seed=%d", seed);
            found = $value$plusargs("warmup_orbits=%d", warmup_orbits);
            // Run the link offset procedure over five leads from the one given, up to
            // three orbits each, inside a warm-up made that much longer
            if ($value$plusargs("offset_procedure=%d", procedure_first)) begin
                procedure_on = 1'b1;
                warmup_orbits = warmup_orbits + 3 * PROCEDURE_LEADS + 2;
            end
            found = $value$plusargs("tail=%d", tail_crossings);
            found = $value$plusargs("passes=%d", passes);
            found = $value$plusargs("pass_gap_orbits=%d", pass_gap_orbits);
            found = $value$plusargs("gap_orbits=%d", gap_orbits);
            found = $value$plusargs("gaps=%d", gaps_wanted);
            found = $value$plusargs("recovery_orbits=%d", recovery_orbits);
            found = $value$plusargs("flag_hold=%d", flag_hold);
            found = $value$plusargs("phase_spread_ps=%d", phase_spread_ps);
            found = $value$plusargs("latest_phase_ps=%d", latest_phase_ps);
            found = $value$plusargs("arrival_offset=%d", arrival_offset);
            if ($test$plusargs("no_offset_compensation"))
                offset_compensated = 1'b0;
            found = $value$plusargs("link_offset=%d", link_offset);
            found = $value$plusargs("counter_lead=%d", counter_lead);
            found = $value$plusargs("drift_ppm=%d", drift_ppm);
            found = $value$plusargs("drift_period_ns=%d", drift_period_ns);
            found = $value$plusargs("accept_permille=%d", accept_permille);
            found = $value$plusargs("jitter_ps=%d", jitter_ps);
            found = $value$plusargs("xcheck_after_ns=%d", xcheck_after_ns);
            found = $value$plusargs("pll_lock_ns=%d", pll_lock_ns);
            found = $value$plusargs("smoke_ns=%d", smoke_ns);
            if (passes < 1 || passes > 8)
                passes = 1;

            for (k = 0; k < 4; k = k + 1) begin
                error_pair[k] = -1;
                error_frame[k] = -1;
                error_bit[k] = 0;
                command_edge[k] = -1;
                command_code[k] = 0;
                command_bad[k] = 1'b0;
            end
        end
    endtask

    // Read +error0= to +error3= and +command0=, +command1=
    task automatic indexed_plusarg(input string name, input integer index, output reg found, output string text);
        begin
            found = 1'b0;
            if (name == "error") begin
                case (index)
                    0: found = $value$plusargs("error0=%s", text);
                    1: found = $value$plusargs("error1=%s", text);
                    2: found = $value$plusargs("error2=%s", text);
                    default: found = $value$plusargs("error3=%s", text);
                endcase
            end else begin
                case (index)
                    0: found = $value$plusargs("command0=%s", text);
                    default: found = $value$plusargs("command1=%s", text);
                endcase
            end
        end
    endtask

    // Turn line-based fault plusargs into frames, once the schedule exists
    task read_faults;
        string text;
        reg found;
        integer a;
        integer b;
        integer c;
        integer d;
        integer k;
        integer q;
        integer last;
        integer window;
        integer recovery;
        real when;
        begin
            recovery = recovery_orbits * ORBIT_LENGTH;

            for (k = 0; k < 4; k = k + 1) begin
                indexed_plusarg("error", k, found, text);
                if (found && $sscanf(text, "%d,%d,%d", a, b, c) == 3) begin
                    error_pair[k] = a;
                    error_frame[k] = line_frame[b];
                    error_bit[k] = c;
                    mark(line_frame[b] - 17, line_frame[b] + flag_hold, 1'b0);
                    mark_link_fault(a, line_frame[b], line_frame[b], $sformatf("bit error on pair %0d, line %0d, bit %0d", a, b, c));
                end
            end

            if ($value$plusargs("slip=%s", text) && $sscanf(text, "%d,%d", a, b) == 2) begin
                slip_pair = a;
                slip_frame = line_frame[b];
                window = first_training_after(slip_frame);
                mark(slip_frame - 17, window + recovery, 1'b0);
                mark_link_fault(a, slip_frame, window, $sformatf("pair %0d slipped from line %0d", a, b));
            end

            if ($value$plusargs("stuck=%s", text) && $sscanf(text, "%d,%d,%d,%d", a, b, c, d) == 4) begin
                stuck_pair = a;
                stuck_value = b;
                stuck_frame = line_frame[c];
                stuck_length = d;
                mark(stuck_frame - 17, stuck_frame + d + recovery, 1'b0);
                mark_link_fault(a, stuck_frame, stuck_frame + d - 1,
                                $sformatf("pair %0d stuck at %0d from line %0d for %0d crossings", a, b, c, d));
            end

            if ($value$plusargs("clock_stop=%s", text) && $sscanf(text, "%d,%d", a, b) == 2) begin
                q = line_frame[a];
                stop_edge = frame_edge(q);
                stop_length = b;
                last = q + b + $rtoi(pll_lock_ns / CROSSING);
                window = first_training_after(q - 13);
                mark(q - 17, last + recovery, 1'b0);
                mark(q - 13, (window < q + b - 16 ? window : q + b - 16) - 1, 1'b1);
                add_fault_time(-1.0, $sformatf("crossing clock stopped at line %0d for %0d crossings", a, b));
                fault_frame_of[fault_count - 1] = q;
                fault_side_of[fault_count - 1] = -1;
            end

            if ($value$plusargs("clock_jump=%s", text) && $sscanf(text, "%d,%d", a, b) == 2) begin
                q = line_frame[a];
                jump_edge = frame_edge(q);
                jump_size = b / 1000.0;
                last = q + $rtoi(pll_lock_ns / CROSSING);
                window = first_training_after(q - 13);
                mark(q - 17, last + recovery, 1'b0);
                mark(q - 13, (window < last ? window : last) - 1, 1'b1);
                add_fault_time(-1.0, $sformatf("crossing clock jumped %0d ps at line %0d", b, a));
                fault_frame_of[fault_count - 1] = q;
                fault_side_of[fault_count - 1] = -2;
            end

            if ($value$plusargs("reset=%s", text)) begin
                k = 0;
                while (k < text.len() && text.substr(k, k) != ",")
                    k = k + 1;
                reset_domain = text.substr(0, k - 1);
                if ($sscanf(text.substr(k + 1, text.len() - 1), "%d,%d", a, b) == 2) begin
                    reset_frame = line_frame[a];
                    reset_length = b;
                end else begin
                    fail({"cannot read +reset=", text});
                end
                if (!reset_hook_present(reset_domain)) begin
                    not_run = 1;
                    not_run_reason = {"no reset hook for the ", reset_domain, " domain in this top level"};
                end
                if (reset_domain == "ethernet") begin
                    not_run = 1;
                    not_run_reason = "no register bit requests an Ethernet reset alone, and the top level has no net to force in its place";
                end
                q = reset_frame;
                mark(q - 17, q + b + recovery, 1'b0);
                if (reset_domain == "left" || reset_domain == "right")
                    mark(q + 4, q + b - 1, 1'b1);
                else if (reset_domain == "processing" || reset_domain == "output")
                    mark(q - 12, q + b - 17, 1'b1);
                if (reset_domain == "processing") begin
                    burst_first = frame_edge(q + b) - 8;
                    burst_last = frame_edge(q + b) + 8;
                end
            end

            for (k = 0; k < 2; k = k + 1) begin
                indexed_plusarg("command", k, found, text);
                if (found && $sscanf(text, "%d,%d,%d", a, b, c) == 3) begin
                    command_code[k] = a;
                    command_edge[k] = frame_edge(line_frame[b]);
                    command_bad[k] = c != 0;
                    if (a == 3 && c == 0)
                        mark(line_frame[b] - 17, line_frame[b] + recovery, 1'b0);
                end
            end

            if ($value$plusargs("plant=%s", text) && $sscanf(text, "%d,%d,%d", a, b, c) == 3) begin
                plant_pair = a;
                plant_frame = line_frame[b];
                plant_bit = c;
            end
        end
    endtask

    // Place the phases, one pair at the latest phase and the rest up to the spread earlier
    task place_phases;
        integer p;
        begin
            pair_phase[0] = latest_phase_ps / 1000.0;
            for (p = 1; p < 32; p = p + 1)
                pair_phase[p] = latest_phase_ps / 1000.0 - ((mix(7, p, 0) % (phase_spread_ps + 1)) / 1000.0);
            receiver_phase = (mix(8, 0, 0) % 24000) / 1000.0;
        end
    endtask

    // ------------------------------------------------------------------
    // Sequence

    integer progress_step;
    integer k;
    integer q;
    integer missing;
    integer unobserved;
    real    end_time;

    // Hold a domain reset over its crossings in mid-traffic
    initial begin : reset_sequence
        wait (sources_ready);
        if (reset_frame >= 0 && !not_run) begin
            wait (edges_made > frame_edge(reset_frame) + 1);
            #(ttc_edge[frame_edge(reset_frame)] - $realtime);
            $display("[%0.1f ns] %0s domain reset asserted at frame %0d", $realtime, reset_domain, reset_frame);
            drive_reset(1'b1);
            wait (edges_made > frame_edge(reset_frame + reset_length) + 1);
            #(ttc_edge[frame_edge(reset_frame + reset_length)] - $realtime);
            drive_reset(1'b0);
            $display("[%0.1f ns] %0s domain reset released", $realtime, reset_domain);
            next_epoch({reset_domain, " reset"});
        end
    end

    // Close a latency epoch and hold it to the power-up latency
    real    power_up_min = 0.0;
    real    power_up_max = 0.0;
    integer power_up_frames = 0;

    task next_epoch(input string name);
        begin
            if (epoch_frames > 0)
                $display("latency in epoch '%0s': 16 crossings and %0.3f to %0.3f ns over %0d frames",
                         epoch_name, epoch_min, epoch_max, epoch_frames);
            else
                fail({"no frame compared in epoch '", epoch_name, "', so its latency is unknown"});
            if (epoch == 0) begin
                power_up_min = epoch_min;
                power_up_max = epoch_max;
                power_up_frames = epoch_frames;
            end else if (epoch_frames > 0 && power_up_frames > 0 &&
                         (epoch_max - power_up_min > 1.0 || power_up_max - epoch_min > 1.0)) begin
                fail($sformatf("latency in epoch '%0s' is %0.3f to %0.3f ns against %0.3f to %0.3f ns after power-up",
                               epoch_name, epoch_min, epoch_max, power_up_min, power_up_max));
            end
            epoch = epoch + 1;
            epoch_name = name;
            epoch_min = 1.0e9;
            epoch_max = -1.0e9;
            epoch_frames = 0;
        end
    endtask

    // Skip the word check from a phase jump until the receiver locks again
    // The jump moves the outputs against the trigger's clock, so until then a
    // received frame can straddle two of the board's frames.
    initial begin : phase_jump_framing
        wait (sources_ready);
        if (jump_edge >= 0) begin
            wait (edges_made > jump_edge + 1);
            #(ttc_edge[jump_edge] - $realtime);
            framing_stale = 1'b1;
            wait (rx_aligned != 4'b1111);
            wait (rx_aligned == 4'b1111);
            framing_stale = 1'b0;
            $display("[%0.1f ns] trigger receiver locked again after the phase jump", $realtime);
        end
    end

    // Mark the end of clock faults for the latency epochs
    initial begin : clock_events
        wait (sources_ready);
        if (stop_edge >= 0) begin
            wait (edges_made > stop_edge + stop_length + 1);
            #(ttc_edge[stop_edge + stop_length] - $realtime);
            $display("[%0.1f ns] crossing clock restarted", $realtime);
            next_epoch("relock after clock stop");
        end else if (jump_edge >= 0) begin
            wait (edges_made > jump_edge + 1);
            #(ttc_edge[jump_edge] - $realtime);
            $display("[%0.1f ns] crossing clock phase jumped by %0.1f ns", $realtime, jump_size);
            next_epoch("relock after phase jump");
        end
    end

    // Invert one output bit of one frame once the output timing is known
    initial begin : planted_fault
        real when;
        wait (sources_ready);
        if (plant_pair >= 0) begin
            wait (latency_known);
            when = arrival[plant_frame] + latency_reference + plant_bit * UI;
            if (when > $realtime) begin
                #(when - $realtime);
                plant_mask[plant_pair] = 1'b1;
                #(UI);
                plant_mask[plant_pair] = 1'b0;
                $display("[%0.1f ns] planted: inverted bit %0d of pair %0d in frame %0d", $realtime,
                         plant_bit, plant_pair, plant_frame);
            end else begin
                fail("planted fault came too late to place");
            end
        end
    end

    // Report progress as the run goes on
    initial begin : progress
        wait (sources_ready);
        forever begin
            #(progress_step * CROSSING);
            $display("[%0.1f ns] progress: frame %0d of %0d sent, %0d received, %0d exact, %0d flagged, %0d mismatches, trigger aligned %b",
                     $realtime, frame_sent_now(), frame_total, frames_received, frames_exact + frames_training,
                     frames_flagged_required + frames_flagged_allowed, mismatches, rx_aligned);
            $fflush;
        end
    end

    function integer frame_sent_now;
        integer low;
        integer high;
        integer middle;
        begin
            low = 0;
            high = frame_total - 1;
            while (high - low > 1) begin
                middle = (low + high) / 2;
                if (arrival[middle] <= $realtime)
                    low = middle;
                else
                    high = middle;
            end
            frame_sent_now = low;
        end
    endfunction

    initial begin : main
        read_settings;
        load_vectors;
        build_schedule;
        place_phases;
        read_faults;
        if ($test$plusargs("host")) begin
`ifdef TB_HOST
            if ($test$plusargs("host_rejoin"))
                plan_rejoin;
            else
                plan_host;
`elsif TB_STANDIN
            not_run = 1;
            not_run_reason = "the stand-in top level has no Ethernet port";
`else
            not_run = 1;
            not_run_reason = "this build of the testbench has no RGMII host model";
`endif
        end
`ifndef TB_MARGINS
        if (procedure_on) begin
            not_run = 1;
            not_run_reason = "this build of the testbench reads no arrival margin";
        end
`endif

        // Fix every edge, arrival and fault time before the sources start
        make_edges(frame_total + FIRST_EDGE + arrival_offset + 64);
        for (q = 0; q < frame_total; q = q + 1)
            arrival[q] = ttc_edge[frame_edge(q)] + pair_phase[0];
        for (k = 0; k < fault_count; k = k + 1) begin
            if (fault_side_of[k] >= 0)
                fault_time[k] = frame_end(fault_frame_of[k], fault_side_of[k]);
            else if (fault_side_of[k] == -1)
                fault_time[k] = ttc_edge[frame_edge(fault_frame_of[k])];
            else
                fault_time[k] = base_edge[frame_edge(fault_frame_of[k])];
            if (fault_side_of[k] < 0 && fault_time[k] + 2.0 * CROSSING < zero_watch_from)
                zero_watch_from = fault_time[k] + 2.0 * CROSSING;
        end

        progress_step = 8 * ORBIT_LENGTH;
        $display("scenario %0s: case %0s, orbit %0d, training %0d, %0d vector lines, %0d frames (%0d warm-up orbits, %0d passes)",
                 scenario, case_path, ORBIT_LENGTH, TRAINING_LENGTH, line_count, frame_total, warmup_orbits, passes);
        $display("arrival offset %0d crossings%0s, link offset %0d, counter lead %0d, phase spread %0d ps, drift %0d ppm over %0d ns",
                 arrival_offset, offset_compensated ? " (counter reset moved to match)" : "",
                 link_offset, counter_lead, phase_spread_ps, drift_ppm, drift_period_ns);
        if (not_run) begin
            $display("NOT RUN: %0s", not_run_reason);
            $display("RESULT: NOT RUN");
            $finish;
        end
        if (errors > 0) begin
            $display("RESULT: FAIL (%0d errors in the set-up)", errors);
            $finish;
        end
        sources_ready = 1'b1;
        $fflush;

        // End a smoke run early with the unknown-value check alone
        if (smoke_ns > 0) begin
            #(smoke_ns);
            $display("smoke run: %0d output changes after %0d ns, %0d unknown output events, %0d control groups seen unknown",
                     output_toggles, xcheck_after_ns, unknown_events, unknown_controls);
            if (output_toggles == 0)
                fail("trig_out never changed after reset");
            if (errors == 0)
                $display("RESULT: PASS");
            else
                $display("RESULT: FAIL (%0d errors)", errors);
            $finish;
        end

        end_time = arrival[check_end - 1] + 20.0 * CROSSING;
        #(end_time - $realtime);
        finish_run;
    end

    task finish_run;
        begin
            next_epoch("end");
`ifdef TB_HOST
            finish_host;
`endif
            missing = 0;
            unobserved = 0;
            for (q = 0; q < check_end; q = q + 1) begin
                if (frame_line[q] >= 0 && !may_flag[q] && !compared[q]) begin
                    missing = missing + 1;
                    if (missing <= 5)
                        $display("frame %0d (line %0d, crossing %0d) was never compared", q, frame_line[q], frame_number[q]);
                end
                if (must_flag[q] && !observed[q])
                    unobserved = unobserved + 1;
            end
            if (missing > 0)
                fail($sformatf("%0d vector frames were never compared", missing));
            if (unobserved > 0)
                fail($sformatf("%0d frames that must be flagged were not received", unobserved));
            if (frames_exact == 0)
                fail("no frame was compared");
            if (latency_known && latency_max - latency_min > 1.0)
                fail($sformatf("latency moved by %0.3f ns over the run", latency_max - latency_min));

            for (k = 0; k < fault_count; k = k + 1) begin
                if (fault_flag[k] >= 0.0)
                    $display("fault to flag: %0s: %0.2f ns (%0.3f crossings) from %0s to the first flagged bit",
                             fault_name[k], fault_flag[k] - fault_time[k], (fault_flag[k] - fault_time[k]) / CROSSING,
                             fault_side_of[k] >= 0 ? "the end of the first failing frame" : "the first missing clock edge");
                else
                    $display("fault to flag: %0s: no flagged word seen", fault_name[k]);
                if (fault_side_of[k] < 0 && fault_dead[k] >= 0.0)
                    $display("fault to dead line: %0s: %0.2f ns (%0.3f crossings)", fault_name[k],
                             fault_dead[k] - fault_time[k], (fault_dead[k] - fault_time[k]) / CROSSING);
                if (fault_flag[k] < 0.0 || fault_flag[k] - fault_time[k] > 2.0 * CROSSING)
                    fail($sformatf("%0s: outputs not flagged within two crossings", fault_name[k]));
                if (fault_side_of[k] < 0)
                    check_zero_runs(k);
            end

            $display("frames: %0d received, %0d exact, %0d training (%0d more near faults unchecked), %0d flagged as required, %0d flagged where allowed, %0d unmatched, %0d pair frames dropped",
                     frames_received, frames_exact, frames_training, frames_training_skipped, frames_flagged_required, frames_flagged_allowed,
                     frames_unmatched, pair_frames_dropped);
            $display("mismatches %0d, latency errors %0d, unknown output bits %0d, trigger alignments %0d, losses %0d, accepts sent %0d",
                     mismatches, latency_errors, rx_unknown[31:0] + rx_unknown[63:32] + rx_unknown[95:64] + rx_unknown[127:96],
                     rx_alignments[31:0], rx_losses[31:0], accepts_sent);
            if (latency_known)
                $display("latency: 16 crossings and %0.3f to %0.3f ns (first frame %0.3f ns)", latency_min, latency_max, first_latency);
            if (alignment_orbits >= 0.0)
                $display("alignment: every pair after %0.1f orbits of the %0d-orbit warm-up", alignment_orbits, warmup_orbits);
            else if (alignment_checked)
                $display("alignment: not every pair aligned in the %0d-orbit warm-up", warmup_orbits);
            if (rx_unknown[31:0] + rx_unknown[63:32] + rx_unknown[95:64] + rx_unknown[127:96] > 0 && xcheck_after_ns < $realtime)
                $display("note: unknown bits counted by the receiver include any before the check start");
            if (errors == 0)
                $display("RESULT: PASS");
            else
                $display("RESULT: FAIL (%0d errors)", errors);
            $finish;
        end
    endtask

`ifdef TB_HOST
`include "host_sequence.svh"
`endif

endmodule
