// Output frame builder and idle force
module output_framer #(
    parameter ORBIT_LENGTH    = 3564,
    parameter TRAINING_LENGTH = 64
) (
    input  wire        clock,
    input  wire        reset,
    input  wire        word_zero,

    input  wire [11:0] read_crossing,
    input  wire        read_valid,
    input  wire [56:0] read_entry,
    input  wire        read_match,

    input  wire        force_left,
    input  wire        force_right,
    input  wire        edge_gap,
    input  wire        edge_gap_fall,
    input  wire        edge_held,
    input  wire [2:0]  locked,
    input  wire        processing_reset,

    output wire [27:0] serial_word,
    output reg         word_flagged
);

    localparam [11:0] WINDOW_FIRST = ORBIT_LENGTH - TRAINING_LENGTH;
    localparam [11:0] LAST_CROSSING = ORBIT_LENGTH - 1;
    localparam [13:0] PATTERN = 14'b11101010100100;
    localparam [13:0] MARKER = 14'b11111000011000;

    // Bring the lock flags and the processing reset over
    wire [3:0] synchronized;

    level_crossing #(.WIDTH(4)) status_crossing (
        .target_clock (clock),
        .source_level ({processing_reset, locked}),
        .target_level (synchronized)
    );

    wire held_in_reset = synchronized[3] || synchronized[2:0] != 3'b111;

    // Spread a segment over the four pairs, pair q taking bits 27-7q down
    function [27:0] spread;
        input [27:0] segment;
        integer q;
        begin
            for (q = 0; q < 4; q = q + 1)
                spread[7 * q +: 7] = segment[27 - 7 * q -: 7];
        end
    endfunction

    // Pick the word that the next edge loads, word 0 when word_zero is low
    wire        training = read_valid && read_crossing >= WINDOW_FIRST;
    wire [13:0] training_word = read_crossing == LAST_CROSSING ? MARKER : PATTERN;
    wire [6:0]  training_half = word_zero ? training_word[6:0] : training_word[13:7];
    wire [27:0] segment = word_zero ? read_entry[27:0] : read_entry[55:28];
    wire        slow_force = reset || held_in_reset || !read_valid ||
                             (!training && (!read_match || read_entry[56]));

    // Take the left side's force into a register of its own
    // The left check sits at the far side of the die, so this register is placed
    // midway and drives the serializer inputs through their one slice, which splits
    // the route into two halves without adding a word. The word registers take
    // the force a word later and hold it to the frame boundary.
    reg left_force_word;

    always @(posedge clock)
        left_force_word <= force_left && !training;

    // Let the right side's force reach the serializer inputs in the word it fails
    // The right check sits beside the outputs, so its force passes one slice and
    // no register, which saves a word on its path to the pins. The training mask
    // is formed a word ahead, so each gate has five inputs and fits one slice.
    reg  right_enable;
    wire right_force_now = force_right && right_enable;

    always @(posedge clock)
        right_enable <= !training;

    // Register the word with its force beside the serializers
    // The missing-edge detector has a second force register on the falling edge,
    // which takes a run of samples that ends on a rising edge half a word sooner.
    // Its force and the left side's pass one slice after their registers.
    reg  [27:0] content;
    reg         content_first;
    reg         force_word;

    // Keep a word 0 forced into its word 1, so the force is released only before word 0
    // The left force register carries the training mask of the word before, so it is
    // masked again with this word's flag to keep it out of the first word of the window.
    wire        force_next = slow_force || edge_held || (left_force_word && !training) ||
                             (force_right && !training) || (force_word && content_first);
    wire        force_set = edge_gap || (edge_gap_fall && content_first);

    // Set the word from the gap through the synchronous set of its registers
    // The gap and the falling-edge force change half a word before this edge, so
    // they must not pass the wide data logic in front of the registers.
    always @(posedge clock) begin
        if (force_set) begin
            content    <= {28{1'b1}};
            force_word <= 1'b1;
        end else begin
            content    <= (training ? {4{training_half}} : spread(segment)) | {28{force_next}};
            force_word <= force_next;
        end
        content_first <= !word_zero;
        word_flagged  <= force_word || edge_gap_fall || left_force_word || right_force_now;
    end

    genvar serial_bit;
    generate
        for (serial_bit = 0; serial_bit < 28; serial_bit = serial_bit + 1) begin : serial_bits
            force_gate gate (
                .data         (content[serial_bit]),
                .gap          (edge_gap_fall),
                .left         (left_force_word),
                .right        (force_right),
                .right_enable (right_enable),
                .serial       (serial_word[serial_bit])
            );
        end
    endgenerate

endmodule
