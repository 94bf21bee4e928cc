// Serial link receiver model
`timescale 1ns / 1ps

module serial_receiver #(
    parameter ORBIT_LENGTH    = 3564,
    parameter TRAINING_LENGTH = 64,
    parameter LOSS_FRAMES     = 2
) (
    input  wire        line,
    input  wire        reference,
    input  wire        reset,

    output reg         aligned,
    output reg         frame_event,
    output reg  [13:0] frame_bits,
    output reg  [11:0] frame_number,
    output reg  [63:0] frame_time,
    output reg  [31:0] alignments,
    output reg  [31:0] losses,
    output reg  [31:0] unknown_bits
);

    localparam [13:0] PATTERN = 14'b11101010100100;
    localparam [13:0] MARKER  = 14'b11111000011000;
    localparam real   NOMINAL_UI = 24.9507 / 14.0;
    localparam real   GAIN = 0.125;

    localparam integer HUNT   = 0;
    localparam integer TRAIN  = 1;
    localparam integer LOCKED = 2;

    real    ui;
    real    boundary;
    real    last_reference;
    real    last_sample;
    real    start_time;
    reg     have_boundary;
    reg     [13:0] history;
    integer history_bits;
    integer state;
    integer position;
    integer pattern_count;
    integer bad_frames;
    integer next_number;

    initial begin
        ui = NOMINAL_UI;
        boundary = 0.0;
        last_reference = -1.0;
        last_sample = 0.0;
        start_time = 0.0;
        have_boundary = 1'b0;
        history = 14'd0;
        history_bits = 0;
        state = HUNT;
        position = 0;
        pattern_count = 0;
        bad_frames = 0;
        next_number = 0;
        aligned = 1'b0;
        frame_event = 1'b0;
        frame_bits = 14'd0;
        frame_number = 12'd0;
        frame_time = 64'd0;
        alignments = 0;
        losses = 0;
        unknown_bits = 0;
    end

    // Take the bit period from the reference clock
    always @(posedge reference) begin : measure
        real period;
        if (last_reference > 0.0) begin
            period = $realtime - last_reference;
            if (period > 0.8 * 14.0 * NOMINAL_UI && period < 1.25 * 14.0 * NOMINAL_UI)
                ui = period / 14.0;
        end
        last_reference = $realtime;
    end

    // Pull the start of the current bit towards every transition
    // The boundary advances by the current bit period once per bit. Extrapolating
    // an old boundary with today's period instead drifts by more than a bit over a
    // long run of zeros when the clock wanders by 400 ppm.
    always @(line) begin : track
        if (!have_boundary) begin
            boundary = $realtime;
            have_boundary = 1'b1;
        end else begin
            boundary = boundary + GAIN * ($realtime - boundary);
        end
    end

    // Start the hunt again on reset
    always @(posedge reset) begin
        state = HUNT;
        history_bits = 0;
        if (aligned)
            losses = losses + 1;
        aligned = 1'b0;
    end

    // Sample every bit at the centre of its eye, then step to the next bit
    initial begin : sample
        real next;
        wait (have_boundary);
        forever begin
            next = boundary + 0.5 * ui;
            if (next > $realtime)
                #(next - $realtime);
            last_sample = $realtime;
            take_bit(line, boundary);
            boundary = boundary + ui;
        end
    end

    // Frame the bits on the training pattern and number them from the marker
    task take_bit(input value, input real edge_time);
        reg clean;
        reg [13:0] wanted;
        begin
            clean = value;
            if (value !== 1'b0 && value !== 1'b1) begin
                unknown_bits = unknown_bits + 1;
                clean = 1'b0;
            end
            history = {history[12:0], clean};
            if (history_bits < 14)
                history_bits = history_bits + 1;
            if (position == 0)
                start_time = edge_time;

            if (reset === 1'b1) begin
                position = 0;
            end else if (state == HUNT) begin
                position = 0;
                if (history_bits == 14 && history == PATTERN) begin
                    state = TRAIN;
                    pattern_count = 1;
                end
            end else begin
                position = position + 1;
                if (position == 14) begin
                    position = 0;
                    if (state == TRAIN) begin
                        if (history == PATTERN) begin
                            pattern_count = pattern_count + 1;
                        end else if (history == MARKER && pattern_count >= 2) begin
                            state = LOCKED;
                            next_number = 0;
                            bad_frames = 0;
                            aligned = 1'b1;
                            alignments = alignments + 1;
                        end else begin
                            state = HUNT;
                        end
                    end else begin
                        frame_bits = history;
                        frame_number = next_number[11:0];
                        frame_time = $rtoi(start_time * 1000.0);
                        next_number = (next_number + 1) % ORBIT_LENGTH;

                        // Count wrong training words and drop the lock after a few
                        if (frame_number >= ORBIT_LENGTH - TRAINING_LENGTH) begin
                            wanted = frame_number == ORBIT_LENGTH - 1 ? MARKER : PATTERN;
                            if (history != wanted)
                                bad_frames = bad_frames + 1;
                            else
                                bad_frames = 0;
                        end
                        frame_event = !frame_event;
                        if (bad_frames >= LOSS_FRAMES) begin
                            state = HUNT;
                            aligned = 1'b0;
                            losses = losses + 1;
                            history_bits = 0;
                        end
                    end
                end
            end
        end
    endtask

endmodule
