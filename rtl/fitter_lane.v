// Fitter lane, one candidate per tick
module fitter_lane (
    input  wire               clock,
    input  wire               candidate_valid,
    input  wire [7:0]         candidate_key,
    input  wire [6*8-1:0]     slice_keys,
    input  wire [1343:0]      map,
    input  wire [5*36*9-1:0]  positions,
    input  wire [5*3-1:0]     ring,
    input  wire               write_enable,
    input  wire [3:0]         write_address,
    input  wire [6*3*12-1:0]  write_data,
    output wire [17:0]        order,
    output wire [27:0]        word
);

    genvar l, q, s;

    // Delay the key and valid flag beside the rematch and the hit choice
    reg [7:0] key_delay [1:7];
    reg [4:1] valid_delay;
    integer k;

    always @(posedge clock) begin
        key_delay[1] <= candidate_key;
        for (k = 2; k <= 7; k = k + 1)
            key_delay[k] <= key_delay[k - 1];
        valid_delay <= {valid_delay[3:1], candidate_valid};
    end

    // Cut the map slices and rematch every pattern
    wire [5:0]     pattern;
    wire [2:0]     layers;
    wire [6*5-1:0] low;
    wire [5:0]     mask;
    wire [6*7-1:0] pair_start_inverse;
    wire [6*4-1:0] place_mask;
    wire [6*2-1:0] start_phase;

    pattern_rematch rematch (
        .clock(clock),
        .keys(slice_keys),
        .key(key_delay[4]),
        .map(map),
        .pattern(pattern),
        .layers(layers),
        .low(low),
        .mask(mask),
        .pair_start_inverse(pair_start_inverse),
        .place_mask(place_mask),
        .start_phase(start_phase)
    );

    // Give the order of the best-two choice as soon as the rematch has its count and pattern
    reg [17:0] order_early;

    always @(posedge clock)
        order_early <= {~valid_delay[4], 3'd7 - layers, pattern, key_delay[4]};

    assign order = order_early;

    // Carry the rematch results beside the hit choice. Each window start is widened to the four
    // starts less one, plus none, plus one and plus two, of which the chosen hit's place and the
    // sign of its calibration pick one. The sums are written as bit logic to keep them off carry
    // chains.
    function [5:0] increment(input [5:0] value);
        increment = value ^ {&value[4:0], &value[3:0], &value[2:0], &value[1:0], value[0], 1'b1};
    endfunction

    function [5:0] decrement(input [5:0] value);
        decrement = value ^ {~|value[4:0], ~|value[3:0], ~|value[2:0], ~|value[1:0], ~value[0], 1'b1};
    endfunction

    reg [6*5-1:0]  low_7;
    reg [6*24-1:0] starts_8;
    reg [6*2-1:0]  phase_7, phase_8;
    reg [5:0] pattern_6, pattern_7, pattern_8;
    reg [2:0] layers_6, layers_7, layers_8;
    integer w;

    always @(posedge clock) begin : carry_results
        reg [5:0] wide;
        low_7 <= low;
        for (w = 0; w < 6; w = w + 1) begin
            wide = {low_7[5 * w + 4], low_7[5 * w +: 5]};
            starts_8[24 * w +: 24] <= {increment(increment(wide)), increment(wide), wide, decrement(wide)};
        end
        phase_7 <= start_phase;
        phase_8 <= phase_7;
        pattern_6 <= pattern;
        pattern_7 <= pattern_6;
        pattern_8 <= pattern_7;
        layers_6 <= layers;
        layers_7 <= layers_6;
        layers_8 <= layers_7;
    end

    // Register the RAM write port near the lane
    reg              lane_write_enable;
    reg [3:0]        lane_write_address;
    reg [6*3*12-1:0] lane_write_data;

    always @(posedge clock) begin
        lane_write_enable <= write_enable;
        lane_write_address <= write_address;
        lane_write_data <= write_data;
    end

    // Choose one hit per layer, bins in the order N, N-1, N+1, N-2, N+2
    wire [5:0]      found;
    wire [6*3-1:0]  bin;
    wire [6*12-1:0] chosen;

    generate
        for (l = 0; l < 6; l = l + 1) begin : choice
            wire [30*9-1:0] layer_positions;
            for (q = 0; q < 5; q = q + 1) begin : rank
                for (s = 0; s < 6; s = s + 1) begin : slot
                    assign layer_positions[9 * (6 * q + s) +: 9] = positions[9 * (36 * q + 6 * l + s) +: 9];
                end
            end
            hit_choice pick (
                .clock(clock),
                .pair_start_inverse(pair_start_inverse[7 * l +: 7]),
                .place_mask(place_mask[4 * l +: 4]),
                .positions(layer_positions),
                .ring(ring),
                .write_enable(lane_write_enable),
                .write_address(lane_write_address),
                .write_data(lane_write_data[36 * l +: 36]),
                .found(found[l]),
                .bin(bin[3 * l +: 3]),
                .chosen(chosen[12 * l +: 12])
            );
        end
    endgenerate

    // Fit the chosen hits
    segment_fit fit (
        .clock(clock),
        .key(key_delay[7]),
        .pattern(pattern_8),
        .layers(layers_8),
        .mask(mask),
        .found(found),
        .starts(starts_8),
        .phase(phase_8),
        .bin(bin),
        .chosen(chosen),
        .word(word)
    );

endmodule
