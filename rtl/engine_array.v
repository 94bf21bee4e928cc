// Engine array with ghost cancellation and six-best merge
module engine_array #(
    parameter FANOUT_STAGES = 2,
    parameter LATENCY = 19
) (
    input  wire             clock,
    input  wire             reset,
    /* verilator lint_off UNUSEDSIGNAL */
    // The array takes its crossing phase from map_strobe alone.
    input  wire [1:0]       tick,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire             map_strobe,
    input  wire [11:0]      map_crossing,
    input  wire [6*224-1:0] lookback_map,
    output reg  [2:0]       candidate_pair,
    output reg  [11:0]      candidate_crossing,
    output reg  [1:0]       candidate_valid,
    output reg  [15:0]      candidate_key,
    output reg  [11:0]      candidate_pattern,
    output reg  [5:0]       candidate_layers,
    output reg  [5:0]       overflow
);

    localparam ENGINES = 14;
    localparam REACH = 14;
    localparam VIEW_WIDTH = 2*REACH + 6;
    localparam SHIFT_WIDTH = 16*(ENGINES - 1) + VIEW_WIDTH;
    localparam LIST = 9;
    localparam DEPTH = FANOUT_STAGES + LIST + 8;

    // stop elaboration when LATENCY differs from the pipeline
    generate
        if (LATENCY != DEPTH) begin : latency_mismatch
            engine_array_latency_mismatch stop ();
        end
    endgenerate

    // delay the strobe and crossing number to the output
    reg [DEPTH+1:1] strobe_delay;
    reg [12*DEPTH-1:12] crossing_delay;

    always @(posedge clock)
        if (reset)
            strobe_delay <= {DEPTH+1{1'b0}};
        else
            strobe_delay <= {strobe_delay[DEPTH:1], map_strobe};

    always @(posedge clock)
        crossing_delay <= {crossing_delay[12*(DEPTH-1)-1:12], map_crossing};

    // carry the map toward the engines through the plain fan-out stages
    // The map is sampled in the strobe tick, so each stage holds it for the
    // whole crossing. The shifting stage comes next, and with two or more
    // stages the last one is the copy of its view that each engine keeps.
    localparam PLAIN_STAGES = FANOUT_STAGES > 2 ? FANOUT_STAGES - 2 : 0;
    localparam SHIFT_STAGE = PLAIN_STAGES + 1;

    wire [6*224-1:0] stage_map [0:PLAIN_STAGES];
    wire [DEPTH-1:0] strobe_at = {strobe_delay, map_strobe};

    assign stage_map[0] = lookback_map;

    genvar stage;
    generate
        for (stage = 1; stage <= PLAIN_STAGES; stage = stage + 1) begin : fanout
            reg [6*224-1:0] map_register;
            always @(posedge clock)
                if (strobe_at[stage - 1])
                    map_register <= stage_map[stage - 1];
            assign stage_map[stage] = map_register;
        end
    endgenerate

    wire [6*224-1:0] near_map = stage_map[PLAIN_STAGES];
    wire load = strobe_at[SHIFT_STAGE - 1];

    // shift the map by six keys per tick
    // Index i of a layer holds half-strip i - REACH + 6t at tick t of the
    // view. Half-strips outside 0 to 223 read zero.
    reg [6*SHIFT_WIDTH-1:0] shifted;

    integer layer, position;
    always @(posedge clock)
        for (layer = 0; layer < 6; layer = layer + 1)
            for (position = 0; position < SHIFT_WIDTH; position = position + 1)
                if (load)
                    shifted[layer*SHIFT_WIDTH + position] <=
                        (position >= REACH && position < REACH + 224) ? near_map[224*layer + position - REACH] : 1'b0;
                else
                    shifted[layer*SHIFT_WIDTH + position] <=
                        (position + 6 < SHIFT_WIDTH) ? shifted[layer*SHIFT_WIDTH + position + 6] : 1'b0;

    wire view_strobe = strobe_at[FANOUT_STAGES];

    // connect the engines and their edges
    // Each edge bus carries one unused engine's worth of bits at the chamber
    // end it faces, and zeros come in at the other end.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [(ENGINES+1)*16-1:0] raw_to_left;
    wire [(ENGINES+1)*10-1:0] holds_to_right;
    wire [(ENGINES+1)*4-1:0]  recent_to_left;
    wire [(ENGINES+1)*4-1:0]  recent_to_right;
    wire [(ENGINES+1)*4-1:0]  remaining_to_left;
    wire [(ENGINES+1)*4-1:0]  remaining_to_right;
    /* verilator lint_on UNUSEDSIGNAL */

    assign raw_to_left[16*ENGINES +: 16] = 16'd0;
    assign holds_to_right[0 +: 10] = 10'd0;
    assign recent_to_left[4*ENGINES +: 4] = 4'd0;
    assign recent_to_right[0 +: 4] = 4'd0;
    assign remaining_to_left[4*ENGINES +: 4] = 4'd0;
    assign remaining_to_right[0 +: 4] = 4'd0;
    wire [ENGINES*4*8-1:0] list_score;
    wire [ENGINES*4*4-1:0] list_key;
    wire [ENGINES*3-1:0]  kept_count;

    genvar engine, layer_index;
    generate
        for (engine = 0; engine < ENGINES; engine = engine + 1) begin : engines
            wire [6*VIEW_WIDTH-1:0] shifted_view;

            for (layer_index = 0; layer_index < 6; layer_index = layer_index + 1) begin : layers
                assign shifted_view[layer_index*VIEW_WIDTH +: VIEW_WIDTH] =
                    shifted[layer_index*SHIFT_WIDTH + 16*engine +: VIEW_WIDTH];
            end

            pattern_engine #(
                .REACH(REACH),
                .COPY_VIEW(FANOUT_STAGES > 1)
            ) matcher (
                .clock(clock),
                .reset(reset),
                .view_strobe(view_strobe),
                .shifted_view(shifted_view),
                .raw_from_right(raw_to_left[16*(engine + 1) +: 16]),
                .raw_to_left(raw_to_left[16*engine +: 16]),
                .holds_from_left(holds_to_right[10*engine +: 10]),
                .holds_to_right(holds_to_right[10*(engine + 1) +: 10]),
                .recent_from_left(recent_to_right[4*engine +: 4]),
                .recent_from_right(recent_to_left[4*(engine + 1) +: 4]),
                .recent_to_left(recent_to_left[4*engine +: 4]),
                .recent_to_right(recent_to_right[4*(engine + 1) +: 4]),
                .remaining_from_left(remaining_to_right[4*engine +: 4]),
                .remaining_from_right(remaining_to_left[4*(engine + 1) +: 4]),
                .remaining_to_left(remaining_to_left[4*engine +: 4]),
                .remaining_to_right(remaining_to_right[4*(engine + 1) +: 4]),
                .list_score(list_score[32*engine +: 32]),
                .list_key(list_key[16*engine +: 16]),
                .kept_count(kept_count[3*engine +: 3])
            );
        end
    endgenerate

    // merge pairs of engine lists
    // Lists move two places per tick. Each merge level registers its inputs
    // and their comparisons first, so the routes between levels end at
    // registers, and takes two ticks. An engine's list leaves two places at a
    // time from tick LIST after its view strobe.

    wire [2:0] first_pair = strobe_delay[FANOUT_STAGES + LIST +: 3];
    wire [2:0] second_pair = strobe_delay[FANOUT_STAGES + LIST + 2 +: 3];
    wire [2:0] third_pair = strobe_delay[FANOUT_STAGES + LIST + 4 +: 3];
    wire [2:0] final_pair = strobe_delay[FANOUT_STAGES + LIST + 6 +: 3];

    wire [7*6*8-1:0] first_score;
    wire [7*6*8-1:0] first_key;

    genvar pair, slot;
    generate
        for (pair = 0; pair < 7; pair = pair + 1) begin : first_level
            localparam [3:0] LEFT_ENGINE = 2*pair;
            localparam [3:0] RIGHT_ENGINE = 2*pair + 1;
            wire [4*8-1:0] left_key;
            wire [4*8-1:0] right_key;

            for (slot = 0; slot < 4; slot = slot + 1) begin : keys
                assign left_key[8*slot +: 8] = {LEFT_ENGINE, list_key[16*LEFT_ENGINE + 4*slot +: 4]};
                assign right_key[8*slot +: 8] = {RIGHT_ENGINE, list_key[16*RIGHT_ENGINE + 4*slot +: 4]};
            end

            candidate_merge #(
                .LEFT_LENGTH(4),
                .RIGHT_LENGTH(4),
                .STAGES(2)
            ) merge (
                .clock(clock),
                .pair(first_pair),
                .left_score(list_score[32*(2*pair) +: 32]),
                .left_key(left_key),
                .right_score(list_score[32*(2*pair + 1) +: 32]),
                .right_key(right_key),
                .merged_score(first_score[48*pair +: 48]),
                .merged_key(first_key[48*pair +: 48])
            );
        end
    endgenerate

    // merge the pairs down to one list
    wire [4*48-1:0] second_score;
    wire [4*48-1:0] second_key;
    reg  [47:0]     last_score;
    reg  [47:0]     last_key;

    generate
        for (pair = 0; pair < 3; pair = pair + 1) begin : second_level
            candidate_merge #(
                .LEFT_LENGTH(6),
                .RIGHT_LENGTH(6),
                .STAGES(2)
            ) merge (
                .clock(clock),
                .pair(second_pair),
                .left_score(first_score[48*(2*pair) +: 48]),
                .left_key(first_key[48*(2*pair) +: 48]),
                .right_score(first_score[48*(2*pair + 1) +: 48]),
                .right_key(first_key[48*(2*pair + 1) +: 48]),
                .merged_score(second_score[48*pair +: 48]),
                .merged_key(second_key[48*pair +: 48])
            );
        end
    endgenerate

    // delay the unpaired list by one level
    reg [47:0] last_score_early;
    reg [47:0] last_key_early;

    always @(posedge clock) begin
        last_score_early <= first_score[48*6 +: 48];
        last_key_early <= first_key[48*6 +: 48];
        last_score <= last_score_early;
        last_key <= last_key_early;
    end

    assign second_score[48*3 +: 48] = last_score;
    assign second_key[48*3 +: 48] = last_key;

    wire [2*48-1:0] third_score;
    wire [2*48-1:0] third_key;

    generate
        for (pair = 0; pair < 2; pair = pair + 1) begin : third_level
            candidate_merge #(
                .LEFT_LENGTH(6),
                .RIGHT_LENGTH(6),
                .STAGES(2)
            ) merge (
                .clock(clock),
                .pair(third_pair),
                .left_score(second_score[48*(2*pair) +: 48]),
                .left_key(second_key[48*(2*pair) +: 48]),
                .right_score(second_score[48*(2*pair + 1) +: 48]),
                .right_key(second_key[48*(2*pair + 1) +: 48]),
                .merged_score(third_score[48*pair +: 48]),
                .merged_key(third_key[48*pair +: 48])
            );
        end
    endgenerate

    wire [2:0]  output_pair;
    wire [15:0] output_score;
    wire [15:0] output_key;

    /* verilator lint_off PINCONNECTEMPTY */
    candidate_merge #(
        .LEFT_LENGTH(6),
        .RIGHT_LENGTH(6),
        .STAGES(2),
        .LAST(1)
    ) final_merge (
        .clock(clock),
        .pair(final_pair),
        .left_score(third_score[0 +: 48]),
        .left_key(third_key[0 +: 48]),
        .right_score(third_score[48 +: 48]),
        .right_key(third_key[48 +: 48]),
        .merged_score(),
        .merged_key(),
        .current_pair(output_pair),
        .current_score(output_score),
        .current_key(output_key)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // count the kept candidates beyond the six best
    // The sum is a registered tree of two-input adders, and the count waits
    // in a short delay line for the merged list.
    reg [7*4-1:0] count_pairs;
    reg [4*5-1:0] count_quads;
    reg [2*6-1:0] count_halves;
    reg [6:0]     count_total;
    reg [5:0]     count_over;
    reg [3*6-1:0] count_late;

    integer pair_index, quad_index;
    always @(posedge clock) begin
        for (pair_index = 0; pair_index < 7; pair_index = pair_index + 1)
            count_pairs[4*pair_index +: 4] <= {1'b0, kept_count[3*(2*pair_index) +: 3]}
                                              + {1'b0, kept_count[3*(2*pair_index + 1) +: 3]};
        for (quad_index = 0; quad_index < 3; quad_index = quad_index + 1)
            count_quads[5*quad_index +: 5] <= {1'b0, count_pairs[4*(2*quad_index) +: 4]}
                                              + {1'b0, count_pairs[4*(2*quad_index + 1) +: 4]};
        count_quads[5*3 +: 5] <= {1'b0, count_pairs[4*6 +: 4]};
        count_halves[0 +: 6] <= {1'b0, count_quads[0 +: 5]} + {1'b0, count_quads[5 +: 5]};
        count_halves[6 +: 6] <= {1'b0, count_quads[10 +: 5]} + {1'b0, count_quads[15 +: 5]};
        count_total <= {1'b0, count_halves[0 +: 6]} + {1'b0, count_halves[6 +: 6]};
        count_over <= (count_total >= 7'd7) ? count_total[5:0] - 6'd6 : 6'd0;
        count_late <= {count_late[0 +: 12], count_over};
    end

    // stream the six best two places per tick
    // The overflow count is shown only in the first pair tick, so a sum taken
    // every tick counts each dropped candidate once.
    integer slot_index;

    always @(posedge clock)
        if (reset) begin
            candidate_pair <= 3'd0;
            candidate_crossing <= 12'd0;
            candidate_valid <= 2'd0;
            candidate_key <= 16'd0;
            candidate_pattern <= 12'd0;
            candidate_layers <= 6'd0;
            overflow <= 6'd0;
        end else begin
            candidate_pair <= output_pair;
            overflow <= output_pair[0] ? count_late[12 +: 6] : 6'd0;
            if (output_pair[0])
                candidate_crossing <= crossing_delay[12*(DEPTH-1) +: 12];
            for (slot_index = 0; slot_index < 2; slot_index = slot_index + 1)
                if (output_pair != 3'd0 && |output_score[8*slot_index + 6 +: 2]) begin
                    candidate_valid[slot_index] <= 1'b1;
                    candidate_key[8*slot_index +: 8] <= output_key[8*slot_index +: 8];
                    candidate_pattern[6*slot_index +: 6] <= ~output_score[8*slot_index +: 6];
                    candidate_layers[3*slot_index +: 3] <= {1'b0, output_score[8*slot_index + 6 +: 2]} + 3'd3;
                end else begin
                    candidate_valid[slot_index] <= 1'b0;
                    candidate_key[8*slot_index +: 8] <= 8'd0;
                    candidate_pattern[6*slot_index +: 6] <= 6'd0;
                    candidate_layers[3*slot_index +: 3] <= 3'd0;
                end
        end

endmodule
