// Link receivers of one side
module link_receiver #(
    parameter PAIRS           = 16,
    parameter ORBIT_LENGTH    = 3564,
    parameter TRAINING_LENGTH = 64,
    parameter DELAY_START     = 0,
    parameter SCAN_STEP       = 4,
    parameter DWELL_WORDS     = 8,
    parameter SETTLE_WORDS    = 6,
    parameter HUNT_STEP       = 32,
    parameter MINIMUM_EYE     = 8,
    parameter PROBE_TAPS      = 16,
    parameter LOSS_CROSSINGS  = 4,
    // Word window of the IDDR71B after its reset and the bits that one ALIGNWD pulse
    // moves it, as the primitive models have them
    parameter WINDOW_START    = 5,
    parameter SLIP_BITS       = 2,
    // One bit time in quarter DELAYF taps, and the word window and tap, in quarter
    // taps, from which a pair's first bit comes early enough for 16 crossings
    parameter UI_QUARTER_TAPS = 285,
    parameter EARLY_QUARTER_TAPS = 1565
) (
    input  wire                clock,
    input  wire                reset,
    input  wire                gearbox_reset,

    input  wire [7*PAIRS-1:0]  word,
    input  wire                restart,

    output wire [PAIRS-1:0]    slip,
    output wire [PAIRS-1:0]    delay_load_n,
    output wire [PAIRS-1:0]    delay_move,
    output wire [PAIRS-1:0]    delay_direction,

    output wire [7*PAIRS-1:0]  data_word,
    output wire [PAIRS-1:0]    data_index,
    output wire [12*PAIRS-1:0] data_crossing,
    output wire [PAIRS-1:0]    data_valid,
    output wire [PAIRS-1:0]    data_locking,
    output wire [PAIRS-1:0]    in_training,

    output wire [PAIRS-1:0]    aligned,
    output wire [7*PAIRS-1:0]  tap,
    output wire [4*PAIRS-1:0]  slips,
    output wire [16*PAIRS-1:0] errors,
    output wire [PAIRS-1:0]    early_start
);

    localparam [13:0] PATTERN = 14'b11101010100100;
    localparam [13:0] MARKER  = 14'b11111000011000;
    localparam [6:0]  PATTERN_0 = PATTERN[13:7];
    localparam [6:0]  PATTERN_1 = PATTERN[6:0];
    localparam [6:0]  MARKER_0  = MARKER[13:7];
    localparam [6:0]  MARKER_1  = MARKER[6:0];

    localparam [11:0] WINDOW_FIRST  = ORBIT_LENGTH - TRAINING_LENGTH;
    localparam [11:0] LAST_CROSSING = ORBIT_LENGTH - 1;
    // Open the dwell four crossings into the window
    // The side's count is taken from the first pair that sees its marker, and the clean
    // test looks three words back. Opening two crossings in failed every scan point of a
    // pair whose window begins two words after the count, while four crossings allow five.
    localparam [11:0] DWELL_FIRST   = WINDOW_FIRST + 4;
    localparam [11:0] DWELL_LAST    = ORBIT_LENGTH - 4;
    localparam [11:0] ACCEPT_FIRST  = ORBIT_LENGTH - 3;
    localparam [11:0] ACCEPT_LAST   = 12'd1;

    localparam integer POINTS      = (127 - DELAY_START) / SCAN_STEP + 1;
    localparam integer POINT_BITS  = POINTS > 32 ? 7 : POINTS > 16 ? 5 : POINTS > 8 ? 4 : 3;
    localparam integer EYE_POINTS  = (MINIMUM_EYE + SCAN_STEP - 1) / SCAN_STEP;
    localparam integer DWELL_END   = DWELL_WORDS - 1;
    localparam integer LOSS_END    = LOSS_CROSSINGS - 1;
    localparam integer LAST_INDEX  = POINTS - 1;
    localparam [POINT_BITS-1:0] LAST_POINT = LAST_INDEX[POINT_BITS-1:0];
    localparam [6:0]  START_TAP    = DELAY_START;
    localparam integer END_VALUE   = DELAY_START + (POINTS - 1) * SCAN_STEP;
    localparam integer HALF_VALUE  = (DELAY_START + END_VALUE) / 2;
    localparam [6:0]  END_TAP      = END_VALUE[6:0];
    localparam [6:0]  HALF_TAP     = HALF_VALUE[6:0];
    localparam [6:0]  STEP         = SCAN_STEP;
    localparam [6:0]  PROBE_STEP   = PROBE_TAPS;
    localparam [2:0]  SETTLE_COUNT = SETTLE_WORDS;
    localparam [2:0]  DWELL_COUNT  = DWELL_END[2:0];
    localparam integer LOSS_BITS   = LOSS_CROSSINGS > 4 ? 3 : 2;
    localparam [LOSS_BITS-1:0] LOSS_LAST = LOSS_END[LOSS_BITS-1:0];
    localparam [POINT_BITS:0] EYE_LIMIT = EYE_POINTS[POINT_BITS:0];

    // Give the smallest centre tap at which a word window's first bit is early
    // The rule is UI_QUARTER_TAPS * w + 4 * tap >= EARLY_QUARTER_TAPS. Each window's tap
    // is a constant, so the rule costs a compare and no multiplier; 128 means never.
    function integer window_tap;
        input integer window;
        integer need;
        begin
            need = EARLY_QUARTER_TAPS - UI_QUARTER_TAPS * window;
            if (need <= 0)
                window_tap = 0;
            else if ((need + 3) / 4 > 128)
                window_tap = 128;
            else
                window_tap = (need + 3) / 4;
        end
    endfunction

    localparam integer EARLY_TAP_0 = window_tap(0);
    localparam integer EARLY_TAP_1 = window_tap(1);
    localparam integer EARLY_TAP_2 = window_tap(2);
    localparam integer EARLY_TAP_3 = window_tap(3);
    localparam integer EARLY_TAP_4 = window_tap(4);
    localparam integer EARLY_TAP_5 = window_tap(5);
    localparam integer EARLY_TAP_6 = window_tap(6);

    function [7:0] early_tap;
        input [2:0] window;
        case (window)
            3'd0:    early_tap = EARLY_TAP_0[7:0];
            3'd1:    early_tap = EARLY_TAP_1[7:0];
            3'd2:    early_tap = EARLY_TAP_2[7:0];
            3'd3:    early_tap = EARLY_TAP_3[7:0];
            3'd4:    early_tap = EARLY_TAP_4[7:0];
            3'd5:    early_tap = EARLY_TAP_5[7:0];
            default: early_tap = EARLY_TAP_6[7:0];
        endcase
    endfunction

    // Tell training from a dead line or quiet data by its short runs
    // No window of the pattern holds four equal bits in a row, while a stuck pair
    // and every word of an empty frame do. A word without such a run that equals
    // the word two before it is clean training at any word alignment.
    function short_runs;
        input [6:0] value;
        integer k;
        reg found;
        begin
            found = 1'b0;
            for (k = 0; k < 4; k = k + 1)
                if (value[k +: 4] == 4'b0000 || value[k +: 4] == 4'b1111)
                    found = 1'b1;
            short_runs = !found;
        end
    endfunction

    // Scanner state seen by every pair
    localparam [2:0] IDLE    = 3'd0;
    localparam [2:0] SETTLE  = 3'd1;
    localparam [2:0] DWELL   = 3'd2;
    localparam [2:0] STEP_UP = 3'd3;
    localparam [2:0] ANALYSE = 3'd4;
    localparam [2:0] SWEEP   = 3'd5;
    localparam [2:0] HOP     = 3'd6;

    reg  [2:0]       scan_state;
    reg              move_down;
    reg  [PAIRS-1:0] member;
    reg  [6:0]       position;
    reg              load_request;
    reg              move_request;
    reg              dwell_zone;
    reg              scan_wrap;
    reg              result_strobe;
    reg              result_ok;
    reg  [6:0]       result_tap;
    reg  [PAIRS-1:0] cursor;
    reg              hop_done;
    reg              probing;
    reg  [1:0]       probe_leg;
    reg              probe_done;
    reg              scan_begin;

    wire dwelling    = scan_state == DWELL && dwell_zone;
    wire dwell_clear = scan_state != DWELL || !dwell_zone;
    reg  [2:0] count;
    wire point_end   = dwelling && count == DWELL_COUNT;
    wire shifting;
    wire sweep_finish;
    reg  sweeping;
    reg  [PAIRS-1:0] sweep_cursor;
    reg  [6:0] sweep_tap;

    wire [PAIRS-1:0] locked_pair;
    wire [PAIRS-1:0] marked_pair;
    wire [PAIRS-1:0] centred_pair;
    wire [PAIRS-1:0] suspect_pair;
    wire [PAIRS-1:0] placed_pair;
    wire [PAIRS-1:0] chain_out;

    localparam [1:0] ALIGN  = 2'd0;
    localparam [1:0] MARK   = 2'd1;
    localparam [1:0] LOCKED = 2'd2;

    genvar p;
    generate
        for (p = 0; p < PAIRS; p = p + 1) begin : pair
            wire [6:0] line = word[7*p +: 7];

            // Register the word with its comparisons
            reg [6:0] word_now;
            reg [6:0] word_before;
            reg [6:0] word_earlier;
            reg       now_window;
            reg       now_pattern_0;
            reg       now_pattern_1;
            reg       now_marker_0;
            reg       now_marker_1;
            reg       before_pattern_0;
            reg       before_pattern_1;
            reg       before_marker_0;

            always @(posedge clock) begin
                word_now         <= line;
                word_before      <= word_now;
                word_earlier     <= word_before;
                now_window       <= short_runs(line);
                now_pattern_0    <= line == PATTERN_0;
                now_pattern_1    <= line == PATTERN_1;
                now_marker_0     <= line == MARKER_0;
                now_marker_1     <= line == MARKER_1;
                before_pattern_0 <= now_pattern_0;
                before_pattern_1 <= now_pattern_1;
                before_marker_0  <= now_marker_0;
            end

            wire clean = now_window && word_now == word_earlier;
            wire pattern_pair = (before_pattern_0 && now_pattern_1) || (before_pattern_1 && now_pattern_0);
            wire marker_end = before_marker_0 && now_marker_1;
            wire marker_start = before_pattern_1 && now_marker_0;

            // Follow the crossing zones with the count
            // The flags describe the input word. Their copies one word later describe the
            // registered word that the checks see.
            reg        index;
            reg [11:0] crossing;
            reg        training;
            reg        last_zone;
            reg        index_now;
            reg        window_now;
            reg        window_before;
            reg        last_now;

            always @(posedge clock) begin
                index_now     <= index;
                window_now    <= training;
                window_before <= window_now;
                last_now      <= last_zone;
            end

            wire window_ended = window_before && !window_now;
            wire expected_word = index_now ? (last_now ? now_marker_1 : now_pattern_1)
                                           : (last_now ? now_marker_0 : now_pattern_0);
            wire word_wrong = !expected_word;

            wire scanned = member[p] && scan_state != IDLE;

            reg [1:0]  state;
            reg        locked;
            reg        locking;
            reg        troubled;
            reg        forget;
            reg [2:0]  settle;
            reg [1:0]  confirm;
            reg [3:0]  slip_tries;
            reg [3:0]  slip_count;
            reg        slip_pulse;
            reg        crossing_bad;
            reg [LOSS_BITS-1:0] bad_crossings;
            reg [15:0] error_count;

            // Saturate the error count on the carry of its adder
            wire [16:0] error_next = {1'b0, error_count} + 17'd1;

            // Decode the alignment steps
            // The word after the marker's second half opens crossing 0, so the next
            // input word is word 1 of crossing 0. A pair that is not yet centred leaves
            // the lock to the scanner. Words that are not clean training leave the slip
            // search where it is, so it goes on in the next window, and a pair under the
            // scanner does not slip, because a slip would break the words of its dwell.
            wire aligning  = state == ALIGN;
            wire settled   = settle == 3'd0;
            wire confirmed = aligning && settled && pattern_pair && confirm == 2'd3;
            wire slip_now  = aligning && settled && !pattern_pair && clean && !scanned;
            wire mark_load = state == MARK && marker_end;
            wire mark_fail = state == MARK && !marker_end && !pattern_pair && !marker_start;
            wire ready     = centred_pair[p] && !suspect_pair[p];
            wire lock_now  = mark_load && ready;

            // Decode the checks of a locked pair
            // A window with bad crossings after another one, or a loss after a loss,
            // means that the eye has moved, so the scanner takes the pair again. The
            // checks start once the data is valid, after the window of the lock.
            wire checking    = locked && window_now;
            wire failing     = checking && index_now && (crossing_bad || word_wrong);
            wire loss_count  = failing && bad_crossings == LOSS_LAST;
            wire window_done = locked && window_ended;
            wire loss_window = window_done && bad_crossings != {LOSS_BITS{1'b0}} && troubled;
            wire loss        = loss_count || loss_window;

            // Step the alignment, the lock and the word count
            always @(posedge clock) begin
                if (reset || restart || loss || mark_fail || (mark_load && !ready))
                    state <= ALIGN;
                else if (confirmed)
                    state <= MARK;
                else if (lock_now)
                    state <= LOCKED;

                if (reset || restart || loss)
                    locked <= 1'b0;
                else if (locking && index)
                    locked <= 1'b1;

                if (reset || restart || loss || (locking && index))
                    locking <= 1'b0;
                else if (lock_now)
                    locking <= 1'b1;

                if (reset)
                    index <= 1'b0;
                else
                    index <= mark_load || !index;

                if (reset || mark_load || (index && last_zone))
                    crossing <= 12'd0;
                else if (index)
                    crossing <= crossing + 12'd1;

                if (reset || mark_load) begin
                    training  <= 1'b0;
                    last_zone <= 1'b0;
                end else if (index) begin
                    training  <= crossing == WINDOW_FIRST - 12'd1 || (training && !last_zone);
                    last_zone <= crossing == LAST_CROSSING - 12'd1;
                end
            end

            // Slip the gearbox until the words are the pattern's halves
            always @(posedge clock) begin
                slip_pulse <= !reset && slip_now;

                if (reset || slip_now)
                    settle <= SETTLE_COUNT;
                else if (aligning && !settled)
                    settle <= settle - 3'd1;

                if (reset || !aligning || !settled || !pattern_pair)
                    confirm <= 2'd0;
                else
                    confirm <= confirm + 2'd1;

                if (reset || mark_load)
                    slip_tries <= 4'd0;
                else if (slip_now)
                    slip_tries <= slip_tries + 4'd1;

                if (reset)
                    slip_count <= 4'd0;
                else if (confirmed)
                    slip_count <= slip_tries;
            end

            // Follow the gearbox's word window through every slip
            // Only the gearbox reset, at the first start after configuration, returns
            // the window to its start, so the count runs through link resets and relocks.
            // The reset is already high at configuration and no word clock edge comes
            // while it is, so the power-up value equals the reset value.
            reg [2:0] word_window = WINDOW_START[2:0];

            always @(posedge clock or posedge gearbox_reset)
                if (gearbox_reset)
                    word_window <= WINDOW_START[2:0];
                else if (slip_pulse)
                    word_window <= word_window >= SLIP_BITS[2:0] ? word_window - SLIP_BITS[2:0]
                                                                 : word_window + 3'd7 - SLIP_BITS[2:0];

            // Count bad training words and crossings while locked
            always @(posedge clock) begin
                crossing_bad <= checking && !index_now && word_wrong;

                if (reset || !checking)
                    bad_crossings <= {LOSS_BITS{1'b0}};
                else if (failing)
                    bad_crossings <= bad_crossings + 1'b1;

                if (reset)
                    troubled <= 1'b0;
                else if (loss_count)
                    troubled <= 1'b1;
                else if (window_done)
                    troubled <= bad_crossings != {LOSS_BITS{1'b0}};

                forget <= !reset && ((loss_count && troubled) || loss_window);

                if (reset)
                    error_count <= 16'd0;
                else if (checking && word_wrong && !error_next[16])
                    error_count <= error_next[15:0];
            end

            // Keep the tap, the target and the centring through a link reset
            // The DELAYF holds its tap through the reset, so the side realigns at the next
            // window instead of scanning again. Configuration gives the power-up values.
            /* verilator lint_off PROCASSINIT */
            reg              centred = 1'b0;
            reg              suspect = 1'b0;
            reg [6:0]        target = START_TAP;
            reg [POINTS-1:0] eye_map = {POINTS{1'b0}};
            reg              load_n = 1'b1;
            reg              move = 1'b0;
            /* verilator lint_on PROCASSINIT */
            reg              fault;
            reg              placed;
            reg              seen;
            reg              stale;
            wire             chain_in;

            wire selected = member[p] && ((scan_state != ANALYSE && scan_state != SWEEP) || sweep_cursor[p]);

            // Record each scan point and pass the records along the chain for the analysis
            if (p == 0) begin : chain_start
                assign chain_in = chain_out[PAIRS-1];
            end else begin : chain_link
                assign chain_in = chain_out[p - 1];
            end

            // A probe wants the pattern in its own word places, not only clean words,
            // because an offset past an eye edge reads the next bit's eye cleanly but
            // one bit later.
            wire dwell_good = probing ? pattern_pair : clean;

            always @(posedge clock) begin
                if (point_end)
                    eye_map <= {eye_map[POINTS-2:0], !(fault || !dwell_good)};
                else if (shifting)
                    eye_map <= {eye_map[POINTS-2:0], chain_in};
                fault <= !dwell_clear && (fault || !dwell_good);
            end

            // Take the analysis result and finish the centring
            // A probe that fails at either offset has found an eye edge within PROBE_TAPS
            // of the tap, so the pair is scanned again.
            wire probe_edge = probe_done && member[p] && !(eye_map[1] && eye_map[0]);

            always @(posedge clock) begin
                if ((result_strobe && result_ok && cursor[p] && member[p]) || (hop_done && member[p]))
                    target <= result_tap;
                if ((hop_done && member[p]) || forget || (scan_wrap && stale) || probe_edge ||
                    (scan_begin && member[p]))
                    centred <= 1'b0;
                else if (sweep_finish && sweep_cursor[p])
                    centred <= 1'b1;
            end

            // Doubt the centring of a pair that loses its lock until a probe has passed
            // A loss can mean that the eye has moved while the sampling point still reads
            // clean near its edge, which a relock at the old tap would not notice. The probe
            // waits until the pair has found its word boundary again, so that its words can
            // be compared with the pattern in place.
            always @(posedge clock) begin
                if (loss && centred)
                    suspect <= 1'b1;
                else if ((probe_done && member[p]) || !centred)
                    suspect <= 1'b0;

                if (reset || restart || loss || slip_now)
                    placed <= 1'b0;
                else if (confirmed)
                    placed <= 1'b1;
            end

            // Watch for a centred pair that goes without training for a whole orbit
            // Clean words inside the side's window count until the pair has lost its
            // lock once, so a pair that needs more than one short window to slip into
            // place is not scanned again, while one whose eye has moved is. A pair that
            // is not centred, or is under the scanner, counts as seen, so a scan that
            // ends just before a wrap leaves the pair a full orbit.
            always @(posedge clock) begin
                if (reset) begin
                    seen  <= 1'b0;
                    stale <= 1'b0;
                end else if (scan_wrap) begin
                    seen  <= 1'b0;
                    stale <= !seen;
                end else if (locked || (state == MARK && marker_end) || !centred || member[p] ||
                             (clean && dwell_zone && !troubled)) begin
                    seen  <= 1'b1;
                    stale <= 1'b0;
                end
            end

            // Drive the delay from the scanner's requests
            always @(posedge clock) begin
                load_n <= !(load_request && selected);
                move   <= move_request && selected;
            end

            // Tell whether the frame's first bit reaches the pin early within its word
            // The pin-to-word time is (14.5 + window) bit times plus the tap delay, so a
            // larger window or tap means an earlier first bit for the same write.
            reg early;

            always @(posedge clock)
                early <= {1'b0, target} >= early_tap(word_window);

            assign locked_pair[p]  = locked;
            assign marked_pair[p]  = marker_end && (state == MARK || (locked && last_now));
            assign centred_pair[p] = centred;
            assign suspect_pair[p] = suspect;
            assign placed_pair[p]  = placed;
            assign chain_out[p]    = eye_map[POINTS-1];

            assign slip[p]                = slip_pulse;
            assign delay_load_n[p]        = load_n;
            assign delay_move[p]          = move;
            assign delay_direction[p]     = move_down;
            assign data_word[7*p +: 7]    = line;
            assign data_index[p]          = index;
            assign data_crossing[12*p +: 12] = crossing;
            assign data_valid[p]          = locked && !training;
            assign data_locking[p]        = locking;
            assign in_training[p]         = training;
            assign aligned[p]             = locked;
            assign tap[7*p +: 7]          = target;
            assign slips[4*p +: 4]        = slip_count;
            assign errors[16*p +: 16]     = error_count;
            assign early_start[p]         = early;
        end
    endgenerate

    // Keep the side's own crossing count from the first marker
    // Later markers only keep the count alive, and only near its own wrap, so a
    // marker-like word in the data cannot move it. Without one for three idle orbits
    // the count is dropped and taken again from the next marker. A scan keeps it,
    // because its members do not slip and so send no markers.
    reg        scan_index;
    reg [11:0] scan_crossing;
    reg        scan_last;
    reg        accept_zone;
    reg        timed;
    reg [1:0]  untimed_wraps;
    reg [1:0]  hop_count;

    wire marker_seen = |marked_pair;

    always @(posedge clock) begin
        if (reset) begin
            scan_index    <= 1'b0;
            scan_crossing <= 12'd0;
            scan_last     <= 1'b0;
            dwell_zone    <= 1'b0;
            accept_zone   <= 1'b0;
            scan_wrap     <= 1'b0;
            timed         <= 1'b0;
            untimed_wraps <= 2'd0;
        end else begin
            scan_index <= !scan_index;
            scan_wrap  <= scan_index && scan_last;
            if (scan_index) begin
                scan_crossing <= scan_last ? 12'd0 : scan_crossing + 12'd1;
                scan_last     <= scan_crossing == LAST_CROSSING - 12'd1;
                dwell_zone    <= scan_crossing == DWELL_FIRST - 12'd1 || (dwell_zone && scan_crossing != DWELL_LAST);
                accept_zone   <= scan_crossing == ACCEPT_FIRST - 12'd1 || (accept_zone && scan_crossing != ACCEPT_LAST);
            end
            if (marker_seen && !timed) begin
                scan_index    <= 1'b1;
                scan_crossing <= 12'd0;
                scan_last     <= 1'b0;
                dwell_zone    <= 1'b0;
                accept_zone   <= 1'b1;
                timed         <= 1'b1;
                untimed_wraps <= 2'd0;
            end else if (marker_seen && accept_zone) begin
                untimed_wraps <= 2'd0;
            end else if (scan_wrap && scan_state == IDLE) begin
                if (untimed_wraps != 2'd2)
                    untimed_wraps <= untimed_wraps + 2'd1;
                else
                    timed <= 1'b0;
            end
        end
    end

    // Scan the pairs that need it together, one common tap at a time
    reg [POINT_BITS-1:0] point;
    reg [POINT_BITS-1:0] bit_index;
    reg [6:0]            goal;
    reg                  move_phase;
    reg                  analyse_gap;
    reg [POINT_BITS:0]   run;
    reg [POINT_BITS:0]   best_length;
    reg [POINT_BITS-1:0] best_end;

    wire [PAIRS-1:0] need = ~centred_pair & ~locked_pair;
    wire [PAIRS-1:0] doubted = centred_pair & suspect_pair & ~locked_pair;
    wire [PAIRS-1:0] probe_due = doubted & placed_pair;
    wire chain_bit = chain_out[PAIRS-1];
    wire [POINT_BITS:0] run_next = run + 1'b1;
    wire [POINT_BITS:0] centre_half = {best_end, 1'b1} - best_length;
    wire [31:0] centre_offset = ({{(31-POINT_BITS){1'b0}}, centre_half} * SCAN_STEP) >> 1;
    wire [6:0]  centre_tap = START_TAP + centre_offset[6:0];

    assign shifting = scan_state == ANALYSE && !analyse_gap && !result_strobe;
    wire   cursor_member = |(cursor & member);

    // Centre the member in the clock that ends its sweep, so the scanner, back in
    // its idle state, never takes a member that is about to be centred
    assign sweep_finish = sweeping && position == sweep_tap && !move_request && !load_request;

    always @(posedge clock) begin
        if (reset) begin
            scan_state    <= IDLE;
            move_down     <= 1'b0;
            member        <= {PAIRS{1'b0}};
            position      <= START_TAP;
            load_request  <= 1'b0;
            move_request  <= 1'b0;
            move_phase    <= 1'b0;
            count         <= 3'd0;
            point         <= {POINT_BITS{1'b0}};
            result_strobe <= 1'b0;
            hop_done      <= 1'b0;
            hop_count     <= 2'd0;
            sweeping      <= 1'b0;
            probing       <= 1'b0;
            probe_leg     <= 2'd0;
            probe_done    <= 1'b0;
            scan_begin    <= 1'b0;
        end else begin
            load_request  <= 1'b0;
            result_strobe <= 1'b0;
            hop_done      <= 1'b0;
            probe_done    <= 1'b0;
            scan_begin    <= 1'b0;

            case (scan_state)
                // Start a scan when a pair needs one, or hop the unlocked pairs without timing
                // A scan takes every doubted pair along, and a probe waits for a free scanner.
                IDLE: begin
                    move_down <= 1'b0;
                    if (timed && |need) begin
                        member       <= need | doubted;
                        scan_begin   <= 1'b1;
                        load_request <= 1'b1;
                        position     <= START_TAP;
                        point        <= {POINT_BITS{1'b0}};
                        count        <= SETTLE_COUNT;
                        scan_state   <= SETTLE;
                    end else if (!timed && untimed_wraps == 2'd2 && scan_wrap && |(~locked_pair)) begin
                        member       <= ~locked_pair;
                        load_request <= 1'b1;
                        position     <= START_TAP;
                        goal         <= START_TAP + HUNT_STEP[6:0] * {5'd0, hop_count + 2'd1};
                        hop_count    <= hop_count + 2'd1;
                        scan_state   <= HOP;
                    end else if (timed && |probe_due) begin
                        member     <= probe_due;
                        probing    <= 1'b1;
                        probe_leg  <= 2'd0;
                        position   <= 7'd0;
                        goal       <= PROBE_STEP;
                        move_down  <= 1'b1;
                        scan_state <= STEP_UP;
                    end
                end

                // Let the delay settle after a load or a move
                SETTLE: begin
                    if (count != 3'd0) begin
                        count <= count - 3'd1;
                    end else begin
                        scan_state <= DWELL;
                    end
                end

                // Dwell inside the training window, starting again if the window ends
                DWELL: begin
                    if (!dwell_zone) begin
                        count <= 3'd0;
                    end else if (count != DWELL_COUNT) begin
                        count <= count + 3'd1;
                    end else if (probing) begin
                        probe_leg  <= probe_leg + 2'd1;
                        position   <= 7'd0;
                        goal       <= probe_leg == 2'd0 ? 2 * PROBE_STEP : PROBE_STEP;
                        move_down  <= probe_leg != 2'd0;
                        scan_state <= STEP_UP;
                    end else if (point == LAST_POINT) begin
                        bit_index   <= {POINT_BITS{1'b0}};
                        analyse_gap <= 1'b0;
                        run         <= {(POINT_BITS+1){1'b0}};
                        best_length <= {(POINT_BITS+1){1'b0}};
                        best_end    <= {POINT_BITS{1'b0}};
                        cursor      <= {1'b1, {(PAIRS-1){1'b0}}};
                        scan_state  <= ANALYSE;
                    end else begin
                        point      <= point + 1'b1;
                        goal       <= position + STEP;
                        scan_state <= STEP_UP;
                    end
                end

                // Step the delay of every member up to the next point, or by a leg of a probe
                // MOVE is high for one clock and low for one, and the DELAYF steps as it falls.
                // A probe moves every member by the same steps from its own tap, so there the
                // position only counts steps, and the last leg returns each member to its tap.
                STEP_UP: begin
                    move_phase   <= !move_phase;
                    move_request <= !move_phase;
                    if (move_phase) begin
                        position <= position + 7'd1;
                        if (position + 7'd1 == goal && probing && probe_leg == 2'd2) begin
                            probing    <= 1'b0;
                            probe_done <= 1'b1;
                            scan_state <= SWEEP;
                        end else if (position + 7'd1 == goal) begin
                            count      <= SETTLE_COUNT;
                            scan_state <= SETTLE;
                        end
                    end
                end

                // Find the widest run of clean points of each member in turn
                // The records leave the chain end pair by pair, the oldest point first. A
                // gap of one clock after each pair forms the result, and the next clock
                // sends a member with a wide enough eye to its centre before the chain
                // moves on.
                ANALYSE: begin
                    if (result_strobe && cursor_member && result_ok && sweeping) begin
                        result_strobe <= 1'b1;
                    end else if (result_strobe) begin
                        if (cursor_member && result_ok) begin
                            sweeping     <= 1'b1;
                            sweep_cursor <= cursor;
                            sweep_tap    <= result_tap;
                            load_request <= result_tap < HALF_TAP;
                            move_down    <= result_tap >= HALF_TAP;
                            position     <= result_tap < HALF_TAP ? START_TAP : END_TAP;
                        end
                        cursor <= cursor >> 1;
                        if (cursor[0])
                            scan_state <= SWEEP;
                    end else if (analyse_gap) begin
                        analyse_gap   <= 1'b0;
                        result_strobe <= 1'b1;
                        result_ok     <= best_length >= EYE_LIMIT;
                        result_tap    <= centre_tap;
                        run           <= {(POINT_BITS+1){1'b0}};
                        best_length   <= {(POINT_BITS+1){1'b0}};
                        best_end      <= {POINT_BITS{1'b0}};
                    end else begin
                        if (chain_bit) begin
                            run <= run_next;
                            if (run_next > best_length) begin
                                best_length <= run_next;
                                best_end    <= bit_index;
                            end
                        end else begin
                            run <= {(POINT_BITS+1){1'b0}};
                        end
                        bit_index <= bit_index == LAST_POINT ? {POINT_BITS{1'b0}} : bit_index + 1'b1;
                        if (bit_index == LAST_POINT)
                            analyse_gap <= 1'b1;
                    end
                end

                // Wait for the last member's sweep, or let the probed members take their results
                SWEEP: begin
                    if (!sweeping) begin
                        member     <= {PAIRS{1'b0}};
                        scan_state <= IDLE;
                    end
                end

                // Move the unlocked pairs to the next hunting tap
                default: begin
                    if (position == goal && !move_request) begin
                        move_phase <= 1'b0;
                        result_tap <= goal;
                        hop_done   <= 1'b1;
                        scan_state <= IDLE;
                    end else if (!load_request) begin
                        move_phase   <= !move_phase;
                        move_request <= !move_phase;
                        if (move_phase)
                            position <= position + 7'd1;
                    end
                end
            endcase

            // Step the swept member to its centre from the nearer end of the scan
            // Every member waits at the last scan point, so a centre in the upper half
            // is reached by stepping down from there, and one in the lower half by
            // stepping up from a load. The next member is analysed meanwhile.
            // DIRECTION is common to the side, because only the swept member moves.
            if (sweeping) begin
                if (sweep_finish) begin
                    sweeping   <= 1'b0;
                    move_phase <= 1'b0;
                end else if (!load_request) begin
                    move_phase   <= !move_phase;
                    move_request <= !move_phase;
                    if (move_phase)
                        position <= move_down ? position - 7'd1 : position + 7'd1;
                end
            end
        end
    end

endmodule
