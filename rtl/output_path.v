// Output links from the fitters to the serializer inputs
module output_path #(
    parameter ORBIT_LENGTH    = 3564,
    parameter TRAINING_LENGTH = 64,
    parameter READ_DELAY      = 13,
    parameter RECOVERY_WORDS  = 64,
    parameter LAUNCH_TICK     = 1,
    parameter FIRST_WORD      = 1
) (
    input  wire        clock,
    input  wire        reset,
    input  wire [1:0]  tick,
    input  wire [11:0] crossing,
    input  wire        counter_valid,

    input  wire        segment_strobe,
    input  wire [11:0] segment_crossing,
    input  wire [27:0] segment0,
    input  wire [27:0] segment1,
    input  wire        segment_flagged,

    input  wire        word_clock,
    input  wire        word_reset,
    input  wire        divider_reset,
    input  wire        crossing_clock,
    input  wire        force_left,
    input  wire        force_right,
    input  wire [2:0]  locked,

    output wire [27:0] serial_word,
    output wire        word_flagged,
    output wire        window_fault,
    output wire        edge_missing
);

    // Carry the crossing counter into the word clock
    wire        word_zero;
    wire [11:0] word_crossing;
    wire        word_crossing_valid;

    output_phase #(
        .LAUNCH_TICK (LAUNCH_TICK),
        .FIRST_WORD  (FIRST_WORD)
    ) phase (
        .clock               (clock),
        .reset               (reset),
        .tick                (tick),
        .crossing            (crossing),
        .counter_valid       (counter_valid),
        .word_clock          (word_clock),
        .divider_reset       (divider_reset),
        .word_zero           (word_zero),
        .word_crossing       (word_crossing),
        .word_crossing_valid (word_crossing_valid)
    );

    // Hold each crossing's segments until its read point
    wire [11:0] read_crossing;
    wire        read_valid;
    wire [56:0] read_entry;
    wire        read_match;

    output_buffer #(
        .ORBIT_LENGTH (ORBIT_LENGTH),
        .READ_DELAY   (READ_DELAY)
    ) buffer (
        .clock               (clock),
        .reset               (reset),
        .tick                (tick),
        .crossing            (crossing),
        .segment_strobe      (segment_strobe),
        .segment_crossing    (segment_crossing),
        .segment0            (segment0),
        .segment1            (segment1),
        .segment_flagged     (segment_flagged),
        .word_clock          (word_clock),
        .word_zero           (word_zero),
        .word_crossing       (word_crossing),
        .word_crossing_valid (word_crossing_valid),
        .read_crossing       (read_crossing),
        .read_valid          (read_valid),
        .read_entry          (read_entry),
        .read_match          (read_match),
        .window_fault        (window_fault)
    );

    // Watch the crossing clock from the word clock
    wire edge_gap;
    wire edge_gap_fall;
    wire edge_held;

    crossing_edge_monitor #(
        .RECOVERY_WORDS (RECOVERY_WORDS)
    ) edge_monitor (
        .crossing_clock (crossing_clock),
        .clock          (word_clock),
        .edge_gap       (edge_gap),
        .gap_fall       (edge_gap_fall),
        .held           (edge_held),
        .missing        (edge_missing)
    );

    // Build the frames and force idle
    output_framer #(
        .ORBIT_LENGTH    (ORBIT_LENGTH),
        .TRAINING_LENGTH (TRAINING_LENGTH)
    ) framer (
        .clock            (word_clock),
        .reset            (word_reset),
        .word_zero        (word_zero),
        .read_crossing    (read_crossing),
        .read_valid       (read_valid),
        .read_entry       (read_entry),
        .read_match       (read_match),
        .force_left       (force_left),
        .force_right      (force_right),
        .edge_gap         (edge_gap),
        .edge_gap_fall    (edge_gap_fall),
        .edge_held        (edge_held),
        .locked           (locked),
        .processing_reset (reset),
        .serial_word      (serial_word),
        .word_flagged     (word_flagged)
    );

endmodule
