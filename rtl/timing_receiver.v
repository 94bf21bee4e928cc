// Timing pair receiver and crossing counter
module timing_receiver #(
    parameter ORBIT_LENGTH    = 3564,
    parameter TRAINING_LENGTH = 64
) (
    input  wire        crossing_clock,
    input  wire        crossing_reset,
    input  wire        accept_sample,
    input  wire        command_sample,

    input  wire        clock,
    input  wire        reset,
    input  wire [11:0] link_offset,

    output reg  [1:0]  tick,
    output reg  [11:0] crossing,
    output wire        in_training,
    output reg         counter_valid,

    output reg         accept,
    output reg  [11:0] accept_crossing,
    output reg         counter_reset,
    output reg         event_counter_reset,
    output reg         resync,

    output reg  [15:0] rejected_words,
    output reg  [15:0] reserved_commands
);

    localparam [11:0] LAST_CROSSING = ORBIT_LENGTH - 1;
    localparam [11:0] WINDOW_FIRST = ORBIT_LENGTH - TRAINING_LENGTH;

    // Mark every crossing clock edge
    reg crossing_toggle;

    always @(posedge crossing_clock)
        if (crossing_reset)
            crossing_toggle <= 1'b0;
        else
            crossing_toggle <= !crossing_toggle;

    // Sample the mark half a tick after the shared edge
    // The crossing clock and this clock leave one PLL in phase, so their rising
    // edges coincide. Sampling on the falling edge keeps the tick phase away from
    // that race, and the next rising edge is the second tick of the crossing.
    reg toggle_falling;
    reg toggle_seen;
    reg toggle_last;

    always @(negedge clock)
        toggle_falling <= crossing_toggle;

    always @(posedge clock) begin
        toggle_seen <= toggle_falling;
        toggle_last <= toggle_seen;
    end

    wire crossing_edge_seen = toggle_seen != toggle_last;

    // Take both samples at the end of tick 0, a full tick after they change
    reg bit_accept;
    reg bit_command;

    always @(posedge clock)
        if (tick == 2'd0) begin
            bit_accept  <= accept_sample;
            bit_command <= command_sample;
        end

    // Collect the start bit and the seven code bits
    reg        collecting;
    reg [2:0]  count;
    reg [5:0]  code;
    reg        reset_pending;

    wire [6:0] code_word = {code, bit_command};
    wire [3:0] command = code_word[6:3];
    wire       parity_good = code_word[2] == (command[3] ^ command[2] ^ command[1]) &&
                             code_word[1] == (command[3] ^ command[2] ^ command[0]) &&
                             code_word[0] == (command[3] ^ command[1] ^ command[0]);
    wire       word_done = tick == 2'd1 && collecting && count == 3'd6;

    always @(posedge clock) begin
        if (reset) begin
            tick                <= 2'd3;
            crossing            <= 12'd0;
            counter_valid       <= 1'b0;
            accept              <= 1'b0;
            accept_crossing     <= 12'd0;
            counter_reset       <= 1'b0;
            event_counter_reset <= 1'b0;
            resync              <= 1'b0;
            rejected_words      <= 16'd0;
            reserved_commands   <= 16'd0;
            collecting          <= 1'b0;
            count               <= 3'd0;
            code                <= 6'd0;
            reset_pending       <= 1'b0;
        end else begin
            accept              <= 1'b0;
            counter_reset       <= 1'b0;
            event_counter_reset <= 1'b0;
            resync              <= 1'b0;

            // Follow the crossing clock with three ticks
            // After a reset the tick stays at 3, which is no tick, until the first
            // crossing clock edge is seen, so no unit acts on a guessed phase.
            if (crossing_edge_seen)
                tick <= 2'd2;
            else if (tick != 2'd3)
                tick <= tick == 2'd2 ? 2'd0 : tick + 2'd1;

            // Step the counter at tick 0, or load the offset after a reset command
            if (tick == 2'd2) begin
                reset_pending <= 1'b0;
                if (reset_pending) begin
                    crossing      <= link_offset;
                    counter_valid <= 1'b1;
                end else begin
                    crossing <= crossing == LAST_CROSSING ? 12'd0 : crossing + 12'd1;
                end
            end

            // Decode both bits once per crossing
            // The bits of a crossing at the pins are decoded in the next one, and the
            // counter runs one crossing behind the pins, so it holds their crossing here.
            if (tick == 2'd1) begin
                if (bit_accept) begin
                    accept          <= 1'b1;
                    accept_crossing <= crossing;
                end
                if (!collecting) begin
                    collecting <= bit_command;
                    count      <= 3'd0;
                end else begin
                    code  <= code_word[5:0];
                    count <= count + 3'd1;
                    if (count == 3'd6)
                        collecting <= 1'b0;
                end
            end

            if (word_done) begin
                if (!parity_good) begin
                    if (rejected_words != 16'hFFFF)
                        rejected_words <= rejected_words + 16'd1;
                end else begin
                    case (command)
                        4'd1: begin
                            reset_pending <= 1'b1;
                            counter_reset <= 1'b1;
                        end
                        4'd2:    event_counter_reset <= 1'b1;
                        4'd3:    resync <= 1'b1;
                        default:
                            if (reserved_commands != 16'hFFFF)
                                reserved_commands <= reserved_commands + 16'd1;
                    endcase
                end
            end
        end
    end

    assign in_training = crossing >= WINDOW_FIRST;

endmodule
