// Link latency buffers and frame check
module link_frame_buffer #(
    parameter ORBIT_LENGTH    = 3564,
    parameter TRAINING_LENGTH = 64,
    parameter READ_DELAY      = 1
) (
    input  wire          left_clock,
    input  wire          left_reset,
    input  wire [111:0]  left_word,
    input  wire [15:0]   left_index,
    input  wire [95:0]   left_slot,
    input  wire [15:0]   left_valid,
    input  wire [15:0]   left_locking,
    input  wire [15:0]   left_aligned,
    input  wire [15:0]   left_early,
    input  wire          left_verdict_write,
    input  wire [11:0]   left_verdict_crossing,
    input  wire          left_verdict_pass,

    input  wire          right_clock,
    input  wire          right_reset,
    input  wire [111:0]  right_word,
    input  wire [15:0]   right_index,
    input  wire [95:0]   right_slot,
    input  wire [15:0]   right_valid,
    input  wire [15:0]   right_locking,
    input  wire [15:0]   right_aligned,
    input  wire [15:0]   right_early,
    input  wire          right_verdict_write,
    input  wire [11:0]   right_verdict_crossing,
    input  wire          right_verdict_pass,

    input  wire          clock,
    input  wire          reset,
    input  wire [1:0]    tick,
    input  wire [11:0]   crossing,
    input  wire          counter_valid,

    output reg           frame_valid,
    output reg  [11:0]   frame_crossing,
    output reg  [223:0]  frame_left,
    output reg  [223:0]  frame_right,
    output reg           frame_fault_left,
    output reg           frame_fault_right,

    output reg  [63:0]   arrival_margin,
    output reg  [15:0]   check_failures_left,
    output reg  [15:0]   check_failures_right,
    output reg  [15:0]   window_failures_left,
    output reg  [15:0]   window_failures_right
);

    localparam [11:0]  WINDOW_FIRST = ORBIT_LENGTH - TRAINING_LENGTH;
    localparam [223:0] EMPTY_SIDE = {{18{12'hFF0}}, 8'h00};

    // Add a small count to a crossing number within the orbit
    function [11:0] crossing_plus;
        input [11:0] value;
        input integer count;
        integer sum;
        begin
            sum = {20'd0, value} + count;
            if (sum >= ORBIT_LENGTH)
                sum = sum - ORBIT_LENGTH;
            if (sum < 0)
                sum = sum + ORBIT_LENGTH;
            crossing_plus = sum[11:0];
        end
    endfunction

    // Keep the buffer address and tag bits of a crossing number
    // The upper bits only take part in the wrap at the orbit's end.
    /* verilator lint_off UNUSEDSIGNAL */
    function [5:0] slot_of;
        input [11:0] value;
        slot_of = value[5:0];
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    wire [223:0] all_word = {right_word, left_word};
    wire [31:0]  all_index = {right_index, left_index};
    wire [191:0] all_slot = {right_slot, left_slot};
    wire [31:0]  all_valid = {right_valid, left_valid};
    wire [31:0]  all_locking = {right_locking, left_locking};
    wire [31:0]  all_aligned = {right_aligned, left_aligned};

    // Choose the read crossing for this tick
    // Tick 0 reads the frame of the next strobe, and ticks 1 and 2 probe the
    // crossing after it, two ticks and one tick before its own read, for the
    // arrival margin.
    reg  [5:0]  read_crossing;
    wire [11:0] frame_to_read = crossing_plus(crossing, 1 - READ_DELAY);
    wire [5:0]  frame_after = slot_of(crossing_plus(crossing, 2 - READ_DELAY));

    always @(posedge clock)
        read_crossing <= frame_after;

    // Follow each read address to its data
    // The block RAM takes the address at the end of the tick that shows it, which
    // is the moment the frame is read, and gives its data late in the next tick.
    // The tag is compared there into a flip-flop of its own beside the RAM, so the
    // frame's tags and data are both at hand in tick 2, and the probes of ticks 1
    // and 2 in ticks 0 and 1 of the next crossing.
    reg  [1:0]   asked_tag;

    always @(posedge clock)
        asked_tag <= read_crossing[5:4];

    // Keep the slot that the frame was read from
    // A counter load between the read and the numbering, as after a processing
    // reset, leaves a frame read at the old count under the new number, and its
    // verdict at the new number can pass, so the slot must match the number too.
    reg  [5:0]   frame_slot;

    always @(posedge clock)
        if (tick == 2'd0)
            frame_slot <= read_crossing;

    wire [447:0] entry;
    reg  [31:0]  present;
    wire [31:0]  lock_entry;
    reg  [31:0]  two_ticks;
    reg  [31:0]  one_tick;

    // Write each pair at its own crossing number and read it at the counter's
    genvar p;
    generate
        for (p = 0; p < 32; p = p + 1) begin : pair
            wire write_clock;
            wire write_reset;
            if (p < 16) begin : left_side
                assign write_clock = left_clock;
                assign write_reset = left_reset;
            end else begin : right_side
                assign write_clock = right_clock;
                assign write_reset = right_reset;
            end

            wire [6:0]  word_in = all_word[7*p +: 7];
            wire [5:0]  crossing_in = all_slot[6*p +: 6];
            reg  [6:0]  first_word;
            reg  [16:0] read_data;
            reg  [16:0] read_out;
            (* ram_style = "block" *) reg [16:0] entries [0:15];

            always @(posedge write_clock)
                if (!write_reset && all_valid[p] && !all_index[p])
                    first_word <= word_in;

            // Mark the entry of the crossing in which the pair locks
            // Its word 0 came before the lock, so the frame fails for the alignment alone.
            // The entry carries the tag of the crossing 32 away, so it faults the frame
            // as a missing entry does, and its lock bit keeps it out of the counts. A stale
            // entry of the same tag would otherwise pass for the crossing.
            always @(posedge write_clock)
                if (!write_reset && (all_valid[p] || all_locking[p]) && all_index[p])
                    entries[crossing_in[3:0]] <= {crossing_in[5] ^ all_locking[p], crossing_in[4], all_locking[p],
                                                  first_word, word_in};

            always @(posedge clock) begin
                read_data <= entries[read_crossing[3:0]];
                read_out  <= read_data;
            end

            // Compare the stored tag with the crossing that was asked for
            assign entry[14*p +: 14] = read_out[13:0];

            // Tell a lock entry of the frame from its registered copy, off the RAM's output
            assign lock_entry[p] = read_out[14] && read_out[16:15] == (frame_slot[5:4] ^ 2'b10);

            always @(posedge clock) begin
                present[p]    <= read_data[16:15] == asked_tag;
                if (tick == 2'd0)
                    two_ticks[p] <= present[p];
                if (tick == 2'd1)
                    one_tick[p] <= present[p];
            end
        end
    endgenerate

    // Bring the alignment flags and the early first bits over
    // The early flags change only when a pair slips or is centred again.
    (* async_reg = "true" *) reg [31:0] aligned_meta;
    (* async_reg = "true" *) reg [31:0] aligned_sync;
    (* async_reg = "true" *) reg [31:0] early_meta;
    (* async_reg = "true" *) reg [31:0] early_sync;

    always @(posedge clock) begin
        aligned_meta <= all_aligned;
        aligned_sync <= aligned_meta;
        early_meta   <= {right_early, left_early};
        early_sync   <= early_meta;
    end

    // Keep each side's check result at its crossing
    // The side check writes a result for every frame that all 16 pairs completed,
    // with the upper bits of the crossing as its tag. The tag read back must equal
    // the crossing asked for, so a frame without a passing result, or one numbered
    // otherwise than the counter, faults its side.
    reg  [11:0] checked_crossing;
    wire [1:0]  verdict_good;
    wire [1:0]  verdict_write = {right_verdict_write, left_verdict_write};
    wire [23:0] verdict_crossing = {right_verdict_crossing, left_verdict_crossing};
    wire [1:0]  verdict_pass = {right_verdict_pass, left_verdict_pass};

    // Compare the result at the end of tick 2, two ticks after the read
    // The result is written a word clock (1.5 ticks) after the latest pair's entry,
    // so it is in place half a tick before the compare whenever the entry was in
    // place at the read. Compared at the read, a side whose latest pair realigns
    // one word later would take the result of crossing n - 16 and fail every frame.
    genvar v;
    generate
        for (v = 0; v < 2; v = v + 1) begin : side
            wire        write_clock = v == 0 ? left_clock : right_clock;
            wire        write_reset = v == 0 ? left_reset : right_reset;
            wire [11:0] number = verdict_crossing[12*v +: 12];
            reg  [8:0]  results [0:15];

            // Store a failed result as the complement of a passing one
            // A read torn by the write then never gives the passing word unless that
            // word was stored before, so a failed frame is never read as good.
            always @(posedge write_clock)
                if (!write_reset && verdict_write[v])
                    results[number[3:0]] <= verdict_pass[v] ? {1'b1, number[11:4]} : {1'b0, ~number[11:4]};

            wire [8:0] result = results[checked_crossing[3:0]];

            assign verdict_good[v] = result == {1'b1, checked_crossing[11:4]};
        end
    endgenerate

    // Place pair p of a side at S[223-14p -: 14]
    wire [447:0] entry_sides;
    genvar q;
    generate
        for (q = 0; q < 32; q = q + 1) begin : place
            assign entry_sides[224*(q/16) + 223 - 14*(q%16) -: 14] = entry[14*q +: 14];
        end
    endgenerate

    // Keep the crossing from tick 1 until the frame is taken at tick 2
    always @(posedge clock)
        if (tick == 2'd1)
            checked_crossing <= frame_to_read;

    wire training = checked_crossing >= WINDOW_FIRST;
    wire aligned_left = &aligned_sync[15:0];
    wire aligned_right = &aligned_sync[31:16];
    wire same_slot = frame_slot == checked_crossing[5:0];
    wire window_left = &present[15:0] && same_slot;
    wire window_right = &present[31:16] && same_slot;

    // Saturate the failure counts on the carries of their adders
    wire [16:0] check_left_next = {1'b0, check_failures_left} + 17'd1;
    wire [16:0] check_right_next = {1'b0, check_failures_right} + 17'd1;
    wire [16:0] window_left_next = {1'b0, window_failures_left} + 17'd1;
    wire [16:0] window_right_next = {1'b0, window_failures_right} + 17'd1;

    // Note each failure with the fault flags and count it two clocks later
    // The counter enables would otherwise follow the verdict compare in the same tick.
    // A frame with a lock entry on its side is left out there, after a register per
    // pair and one per side, because the lock entries lie beside RAMs over the die.
    reg [3:0]  failing;
    reg [3:0]  counted;
    reg [31:0] lock_seen;
    reg [1:0]  locking;

    always @(posedge clock) begin
        lock_seen <= lock_entry;
        locking   <= {|lock_seen[31:16], |lock_seen[15:0]};
        counted   <= failing;
    end

    always @(posedge clock)
        if (reset || tick != 2'd2 || !counter_valid || training)
            failing <= 4'd0;
        else
            failing <= {aligned_right && !window_right, aligned_left && !window_left,
                        aligned_right && window_right && !verdict_good[1],
                        aligned_left && window_left && !verdict_good[0]};

    // Blank the frames with the register's own set and reset
    // The blanking condition is kept apart from the tick enable, so it maps to the
    // flip-flops' set and reset inputs instead of a multiplexer per bit.
    wire blank = reset || (tick == 2'd2 && (!counter_valid || training));

    always @(posedge clock)
        if (blank) begin
            frame_left  <= EMPTY_SIDE;
            frame_right <= EMPTY_SIDE;
        end else if (tick == 2'd2) begin
            frame_left  <= entry_sides[223:0];
            frame_right <= entry_sides[447:224];
        end

    always @(posedge clock) begin
        if (reset) begin
            frame_valid           <= 1'b0;
            frame_crossing        <= 12'd0;
            frame_fault_left      <= 1'b1;
            frame_fault_right     <= 1'b1;
            arrival_margin        <= 64'd0;
            check_failures_left   <= 16'd0;
            check_failures_right  <= 16'd0;
            window_failures_left  <= 16'd0;
            window_failures_right <= 16'd0;
        end else begin
            frame_valid <= tick == 2'd2;
            if (tick == 2'd2) begin
                frame_crossing <= checked_crossing;
                if (!counter_valid) begin
                    frame_fault_left  <= 1'b1;
                    frame_fault_right <= 1'b1;
                end else if (training) begin
                    frame_fault_left  <= !aligned_left;
                    frame_fault_right <= !aligned_right;
                end else begin
                    frame_fault_left  <= !aligned_left || !window_left || !verdict_good[0];
                    frame_fault_right <= !aligned_right || !window_right || !verdict_good[1];
                end
            end
            if (counted[0] && !locking[0] && !check_left_next[16])
                check_failures_left <= check_left_next[15:0];
            if (counted[1] && !locking[1] && !check_right_next[16])
                check_failures_right <= check_right_next[15:0];
            if (counted[2] && !locking[0] && !window_left_next[16])
                window_failures_left <= window_left_next[15:0];
            if (counted[3] && !locking[1] && !window_right_next[16])
                window_failures_right <= window_right_next[15:0];
            // Grade each pair's arrival against the 16-crossing latency
            // An entry written two ticks before its read gives 16 crossings or more at
            // any first-bit position, and one written one tick before gives it when the
            // first bit came early within its word.
            if (tick == 2'd2) begin : margins
                integer k;
                for (k = 0; k < 32; k = k + 1)
                    arrival_margin[2*k +: 2] <= two_ticks[k] ? 2'd2 : one_tick[k] && early_sync[k] ? 2'd1 : 2'd0;
            end
        end
    end

endmodule
