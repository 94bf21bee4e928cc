// Stand-in top level for testbench bring-up
`timescale 1ns / 1ps

module standin_requests (
    input  wire       left_reset_request,
    input  wire       right_reset_request,
    input  wire       processing_reset_request,
    input  wire       output_reset_request,
    input  wire       ethernet_reset_request,
    output wire [4:0] requests
);
    assign requests = {ethernet_reset_request, output_reset_request, processing_reset_request,
                       right_reset_request, left_reset_request};
endmodule

module standin_top #(
    parameter ORBIT_LENGTH    = 3564,
    parameter TRAINING_LENGTH = 64,
    parameter LINK_OFFSET     = 0
) (
    input  wire [31:0] link_in,
    input  wire        crossing_clk,
    input  wire        timing_in,
    output reg  [3:0]  trig_out,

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

    localparam integer MAX_LINES = 8192;
    localparam integer WINDOW_FIRST = ORBIT_LENGTH - TRAINING_LENGTH;
    localparam [13:0]  PATTERN = 14'b11101010100100;
    localparam [13:0]  MARKER  = 14'b11111000011000;
    localparam [215:0] EMPTY_HITS = {18{12'hFF0}};
    localparam integer LOCK_EDGES = 40;
    localparam integer FORCE_HOLD = 20;
    localparam integer HOLDOVER = 400;
    localparam real    OUTPUT_DELAY = 0.5;

    assign rgmii_txc = osc_125;
    assign rgmii_tx_ctl = 1'b0;
    assign rgmii_txd = 4'd0;
    assign mdc = 1'b0;
    assign mdio = 1'bz;
    assign phy_reset_n = 1'b1;

    // Reset requests, driven only by testbench forces
    reg        left_request = 1'b0;
    reg        right_request = 1'b0;
    reg        processing_request = 1'b0;
    reg        output_request = 1'b0;
    reg        ethernet_request = 1'b0;
    wire [4:0] requests;

    standin_requests clocks (
        .left_reset_request       (left_request),
        .right_reset_request      (right_request),
        .processing_reset_request (processing_request),
        .output_reset_request     (output_request),
        .ethernet_reset_request   (ethernet_request),
        .requests                 (requests)
    );

    // Plant a bug on request, to show that the testbench sees it
    string bug = "";
    integer output_delay = 16;

    initial begin
        if (!$value$plusargs("standin_bug=%s", bug))
            bug = "";
        if (bug == "late")
            output_delay = 17;
    end

    // Load the vectors that the outputs replay
    integer     line_count = 0;
    integer     line_number   [0:MAX_LINES-1];
    reg         line_training [0:MAX_LINES-1];
    reg [223:0] line_left     [0:MAX_LINES-1];
    reg [223:0] line_right    [0:MAX_LINES-1];
    reg [27:0]  line_seg0     [0:MAX_LINES-1];
    reg [27:0]  line_seg1     [0:MAX_LINES-1];
    integer     pointer = 0;

    initial begin : load
        string path;
        string text;
        integer fd;
        integer status;
        integer count;
        integer number;
        integer index;
        reg [223:0] left;
        reg [223:0] right;
        reg [27:0] seg0;
        reg [27:0] seg1;
        if (!$value$plusargs("case=%s", path))
            path = "tests/cases/ci_short";
        fd = $fopen({path, "/frames.txt"}, "r");
        status = 1;
        while (fd != 0 && status != 0) begin
            text = "";
            status = $fgets(text, fd);
            if (text.len() > 1 && text.substr(0, 0) != "#") begin
                count = $sscanf(text, "%d %h %h", number, left, right);
                line_number[line_count] = number;
                line_training[line_count] = count < 3;
                line_left[line_count] = left;
                line_right[line_count] = right;
                line_count = line_count + 1;
            end
        end
        if (fd != 0)
            $fclose(fd);
        fd = $fopen({path, "/expected.txt"}, "r");
        status = 1;
        index = 0;
        while (fd != 0 && status != 0) begin
            text = "";
            status = $fgets(text, fd);
            if (text.len() > 1 && text.substr(0, 0) != "#") begin
                count = $sscanf(text, "%d %h %h", number, seg0, seg1);
                line_seg0[index] = count == 3 ? seg0 : 28'd0;
                line_seg1[index] = count == 3 ? seg1 : 28'd0;
                index = index + 1;
            end
        end
        if (fd != 0)
            $fclose(fd);
    end

    // Find the vector line that a received frame replays
    // The search starts at the line after the last one found and wraps, so a
    // second pass of the vectors is found again.
    function integer find_line(input integer number, input [223:0] left, input [223:0] right);
        integer k;
        integer step;
        begin
            find_line = -1;
            k = pointer;
            while (k < line_count && line_training[k])
                k = k + 1;
            if (k < line_count && line_number[k] == number && line_left[k] == left && line_right[k] == right)
                find_line = k;
            else if (left[223:8] != EMPTY_HITS || right[223:8] != EMPTY_HITS)
                for (step = 0; step < line_count && find_line < 0; step = step + 1) begin
                    k = (pointer + step) % line_count;
                    if (!line_training[k] && line_number[k] == number && line_left[k] == left && line_right[k] == right)
                        find_line = k;
                end
        end
    endfunction

    function [7:0] frame_crc(input [11:0] number, input [215:0] hits);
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

    function integer wrap(input integer value);
        begin
            wrap = value % ORBIT_LENGTH;
            if (wrap < 0)
                wrap = wrap + ORBIT_LENGTH;
        end
    endfunction

    // Follow the crossing clock and declare loss a fifth of a crossing after a missing edge
    real    last_edge = -1.0;
    real    period = 24.9507;
    integer stable = 0;
    integer edge_count = 0;
    reg     locked = 1'b0;
    reg     clock_lost = 1'b0;
    reg     relocked = 1'b0;
    integer relock_edge = 0;

    always @(posedge crossing_clk) begin : follow
        real gap;
        gap = $realtime - last_edge;
        if (last_edge > 0.0 && gap > 0.998 * period && gap < 1.002 * period)
            stable = stable + 1;
        else
            stable = 0;
        if (last_edge > 0.0 && gap > 0.5 * 24.9507 && gap < 2.0 * 24.9507)
            period = gap;
        last_edge = $realtime;
        edge_count = edge_count + 1;
        if (stable >= LOCK_EDGES && !locked) begin
            if (clock_lost) begin
                relocked = 1'b1;
                relock_edge = edge_count;
            end
            locked = 1'b1;
            clock_lost = 1'b0;
        end else if (stable == 0 && locked) begin
            locked = 1'b0;
            clock_lost = 1'b1;
        end
    end

    initial forever begin
        #1.0;
        if (locked && $realtime - last_edge > 1.2 * period) begin
            locked = 1'b0;
            clock_lost = 1'b1;
            stable = 0;
        end
    end

    // Receive the links
    wire [31:0]  pair_aligned;
    wire [31:0]  pair_event;
    wire [447:0] pair_bits;
    wire [383:0] pair_number;
    reg  [1:0]   side_reset = 2'b11;

    // Show the alignment as the link status would, four orbits late on request
    reg        status_release = 1'b0;
    reg [31:0] status_aligned = 32'd0;

    initial begin : status_delay
        #1;
        if (bug == "slowalign")
            #(4.0 * ORBIT_LENGTH * 24.9507);
        status_release = 1'b1;
    end

    always @(pair_aligned or status_release)
        status_aligned = status_release ? pair_aligned : 32'd0;

    reg [13:0] ring_bits   [0:31][0:7];
    integer    ring_number [0:31][0:7];
    integer    ring_stamp  [0:31][0:7];

    genvar gp;
    generate
        for (gp = 0; gp < 32; gp = gp + 1) begin : link
            integer slot;

            initial
                for (slot = 0; slot < 8; slot = slot + 1)
                    ring_number[gp][slot] = -1;

            serial_receiver #(
                .ORBIT_LENGTH    (ORBIT_LENGTH),
                .TRAINING_LENGTH (TRAINING_LENGTH)
            ) receiver (
                .line         (link_in[gp]),
                .reference    (crossing_clk),
                .reset        (side_reset[gp / 16]),
                .aligned      (pair_aligned[gp]),
                .frame_event  (pair_event[gp]),
                .frame_bits   (pair_bits[14*gp +: 14]),
                .frame_number (pair_number[12*gp +: 12]),
                .frame_time   (),
                .alignments   (),
                .losses       (),
                .unknown_bits ()
            );

            always @(pair_event[gp]) begin
                ring_bits[gp][pair_number[12*gp +: 12] % 8] = pair_bits[14*gp +: 14];
                ring_number[gp][pair_number[12*gp +: 12] % 8] = pair_number[12*gp +: 12];
                ring_stamp[gp][pair_number[12*gp +: 12] % 8] = edge_count;
            end
        end
    endgenerate

    // Count crossings and decode the timing pair
    integer counter = 0;
    reg     counter_valid = 1'b0;
    integer load_pending = 0;
    integer command_bits = 0;
    reg [6:0] command_word = 7'd0;
    reg     collecting = 1'b0;

    always @(negedge crossing_clk) begin : commands
        reg [3:0] code;
        if (!collecting) begin
            collecting = timing_in;
            command_bits = 0;
        end else begin
            command_word = {command_word[5:0], timing_in};
            command_bits = command_bits + 1;
            if (command_bits == 7) begin
                collecting = 1'b0;
                code = command_word[6:3];
                if (code == 4'd1 && command_word[2:0] == {code[3] ^ code[2] ^ code[1], code[3] ^ code[2] ^ code[0],
                                                          code[3] ^ code[1] ^ code[0]})
                    load_pending = 2;
            end
        end
    end

    // Read each frame two crossings after it starts and replay its segments
    reg [27:0]  out_seg0   [0:63];
    reg [27:0]  out_seg1   [0:63];
    reg         out_failed [0:63];
    integer     force_until = 0;
    integer     valid_from = 0;
    reg [13:0]  frame_bits [0:3];
    reg [13:0]  frame_word1 [0:3];
    reg         frame_force = 1'b1;
    reg         processing_reset = 1'b0;
    reg         output_reset = 1'b0;

    always @(posedge crossing_clk) begin : process
        integer number;
        integer side;
        integer p;
        integer line;
        integer m;
        reg [223:0] frame [0:1];
        reg failed [0:1];
        reg training;
        reg flag;
        reg [27:0] seg0;
        reg [27:0] seg1;

        side_reset[0] = requests[0] || clock_lost || !locked;
        side_reset[1] = requests[1] || clock_lost || !locked;
        processing_reset = requests[2] || !locked;
        output_reset = requests[3];

        if (load_pending == 1) begin
            counter = LINK_OFFSET;
            if (!counter_valid)
                valid_from = edge_count + 24;
            counter_valid = 1'b1;
        end else begin
            counter = wrap(counter + 1);
        end
        if (load_pending > 0)
            load_pending = load_pending - 1;
        if (processing_reset)
            counter_valid = 1'b0;

        // Assemble both sides of frame counter-2 and check them
        number = wrap(counter - 2);
        training = number >= WINDOW_FIRST;
        for (side = 0; side < 2; side = side + 1) begin
            failed[side] = 1'b0;
            for (p = 16 * side; p < 16 * side + 16; p = p + 1) begin
                if (!pair_aligned[p] || ring_number[p][number % 8] != number ||
                    edge_count - ring_stamp[p][number % 8] > 3)
                    failed[side] = 1'b1;
                else
                    frame[side][223 - 14 * (p % 16) -: 14] = ring_bits[p][number % 8];
            end
            if (!failed[side] && !training && frame_crc(number[11:0], frame[side][223:8]) != frame[side][7:0])
                failed[side] = 1'b1;
        end
        seg0 = 28'd0;
        seg1 = 28'd0;
        if (!training && !failed[0] && !failed[1]) begin
            line = find_line(number, frame[0], frame[1]);
            if (line >= 0) begin
                seg0 = line_seg0[line];
                seg1 = line_seg1[line];
                pointer = (line + 1) % line_count;
            end
        end
        out_seg0[number % 64] = seg0;
        out_seg1[number % 64] = seg1;
        out_failed[number % 64] = !training && (failed[0] || failed[1]) && bug != "noflag";
        if (out_failed[number % 64] && counter_valid)
            force_until = edge_count + FORCE_HOLD;
        if (out_failed[number % 64] && bug == "slowflag")
            force_until = 0;

        // Build output frame counter-16
        m = wrap(counter - output_delay);
        flag = processing_reset || !counter_valid || edge_count < valid_from;
        for (p = -2; p <= 2; p = p + 1)
            if (out_failed[wrap(m + p) % 64])
                flag = 1'b1;
        for (p = 0; p < 4; p = p + 1) begin
            if (m >= WINDOW_FIRST) begin
                frame_bits[p] = m == ORBIT_LENGTH - 1 ? MARKER : PATTERN;
            end else if (flag) begin
                frame_bits[p] = 14'h3FFF;
            end else begin
                frame_bits[p] = {out_seg0[m % 64][27 - 7 * p -: 7], out_seg1[m % 64][27 - 7 * p -: 7]};
            end
        end
        frame_force = edge_count < force_until || output_reset || ((clock_lost || !locked) && bug != "noflag");
    end

    // Serialize each frame just after its crossing edge, with flagged idle in holdover
    initial begin : serializer
        real start;
        real bit_period;
        integer held;
        integer j;
        integer p;
        reg force_word;
        reg [13:0] word [0:3];
        trig_out = 4'b0000;
        held = 0;
        forever begin
            if (!clock_lost) begin
                @(posedge crossing_clk or posedge clock_lost);
                held = 0;
            end else if (held < HOLDOVER) begin
                #(period);
                held = held + 1;
            end else begin
                wait (!clock_lost);
            end
            if (!clock_lost || held < HOLDOVER) begin
                // Send 1.2 ns later after a relock on request, which still ends the frame before the next edge
                start = $realtime + OUTPUT_DELAY + (bug == "relockshift" && relocked ? 1.2 : 0.0);
                bit_period = period / 14.0;
                #(start - $realtime);
                for (p = 0; p < 4; p = p + 1)
                    word[p] = frame_bits[p];
                force_word = frame_force || (clock_lost && bug != "noflag");
                for (j = 0; j < 14; j = j + 1) begin
                    if (j == 7 && (frame_force || (clock_lost && bug != "noflag")))
                        force_word = 1'b1;

                    // Release a forced frame after word 0, or stay silent after a relock, on request
                    if (j == 7 && bug == "wordrelease")
                        force_word = 1'b0;
                    #(start + j * bit_period - $realtime);
                    for (p = 0; p < 4; p = p + 1)
                        trig_out[p] = bug == "deadrelock" && relocked && edge_count < relock_edge + 18 ? 1'b0
                                    : force_word ? 1'b1 : word[p][13 - j];
                    if (bug == "unknown" && $realtime > 30000.0 && $realtime < 30002.0)
                        trig_out[1] = 1'bx;
                end
            end
        end
    end

endmodule
