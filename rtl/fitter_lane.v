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
    input  wire [6*3*10-1:0]  write_data,
    output wire [17:0]        order,
    output wire [27:0]        word
);

    genvar l, q, s;

    // Delay the key and valid flag beside the rematch and the hit choice
    reg [7:0] key_delay [1:6];
    reg [3:1] valid_delay;
    integer k;

    always @(posedge clock) begin
        key_delay[1] <= candidate_key;
        for (k = 2; k <= 6; k = k + 1)
            key_delay[k] <= key_delay[k - 1];
        valid_delay <= {valid_delay[2:1], candidate_valid};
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
        .key(key_delay[3]),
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
        order_early <= {~valid_delay[3], 3'd7 - layers, pattern, key_delay[3]};

    assign order = order_early;

    // Carry the rematch results beside the hit choice, with each window start less one for the
    // positions of negative calibration
    reg [6*5-1:0] low_6, low_7, low_less_7;
    reg [5:0] pattern_5, pattern_6, pattern_7;
    reg [2:0] layers_5, layers_6, layers_7;
    integer w;

    always @(posedge clock) begin
        low_6 <= low;
        low_7 <= low_6;
        for (w = 0; w < 6; w = w + 1)
            low_less_7[5 * w +: 5] <= low_6[5 * w +: 5] - 5'd1;
        pattern_5 <= pattern;
        pattern_6 <= pattern_5;
        pattern_7 <= pattern_6;
        layers_5 <= layers;
        layers_6 <= layers_5;
        layers_7 <= layers_6;
    end

    // Register the RAM write port near the lane
    reg              lane_write_enable;
    reg [3:0]        lane_write_address;
    reg [6*3*10-1:0] lane_write_data;

    always @(posedge clock) begin
        lane_write_enable <= write_enable;
        lane_write_address <= write_address;
        lane_write_data <= write_data;
    end

    // Choose one hit per layer, bins in the order N, N-1, N+1, N-2, N+2
    wire [5:0]      found;
    wire [6*2-1:0]  offset;
    wire [6*3-1:0]  bin;
    wire [6*10-1:0] chosen;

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
                .start_phase(start_phase[2 * l +: 2]),
                .positions(layer_positions),
                .ring(ring),
                .write_enable(lane_write_enable),
                .write_address(lane_write_address),
                .write_data(lane_write_data[30 * l +: 30]),
                .found(found[l]),
                .offset(offset[2 * l +: 2]),
                .bin(bin[3 * l +: 3]),
                .chosen(chosen[10 * l +: 10])
            );
        end
    endgenerate

    // Fit the chosen hits
    segment_fit fit (
        .clock(clock),
        .key(key_delay[6]),
        .pattern(pattern_7),
        .layers(layers_7),
        .mask(mask),
        .found(found),
        .low(low_7),
        .low_less(low_less_7),
        .offset(offset),
        .bin(bin),
        .chosen(chosen),
        .word(word)
    );

endmodule
