// Position and time fit of one segment
module segment_fit (
    input  wire            clock,
    input  wire [7:0]      key,
    input  wire [5:0]      pattern,
    input  wire [2:0]      layers,
    input  wire [5:0]      found,
    input  wire [6*5-1:0]  low,
    input  wire [6*2-1:0]  offset,
    input  wire [6*3-1:0]  bin,
    input  wire [6*10-1:0] chosen,
    output reg  [27:0]     word
);

    `include "fit_tables.vh"

    genvar t, q;

    // Tabulate each layer's weights by the other five mask bits. A layer without a hit has a zero
    // position, so its own bit can be taken as set, which halves every table.
    function [32*18-1:0] layer_table(input [64*8*18-1:0] weights, input integer layer);
        integer entry, mask;
        begin
            for (entry = 0; entry < 32; entry = entry + 1) begin
                mask = ((entry >> layer) << (layer + 1)) | (1 << layer) | (entry & ((1 << layer) - 1));
                layer_table[18 * entry +: 18] = weights[18 * (8 * mask + layer) +: 18];
            end
        end
    endfunction

    // Look up the weights
    wire [17:0] weight_a [0:5];
    wire [17:0] weight_b [0:5];

    generate
        for (t = 0; t < 6; t = t + 1) begin : weight_layer
            wire [4:0] others;
            for (q = 0; q < 5; q = q + 1) begin : other
                assign others[q] = q < t ? found[q] : found[q + 1];
            end
            fit_weight_rom #(.CONTENTS(layer_table(FIT_WEIGHT_A, t))) table_a (
                .index(others), .weight(weight_a[t]));
            fit_weight_rom #(.CONTENTS(layer_table(FIT_WEIGHT_B, t))) table_b (
                .index(others), .weight(weight_b[t]));
        end
    endgenerate

    // Calibrate positions and times on their way into the multipliers. A time can only fall below
    // zero in bin N-2, whose start is 0, so the clamp tests the sign of the calibrated time alone,
    // and the time times the layer count is formed from its parts without waiting for the clamp.
    wire [1:0] extra = layers == 3'd6 ? 2'd2 : layers == 3'd5 ? 2'd1 : 2'd0;
    reg  [8:0] position [0:5];
    reg  [5:0] time_bin [0:5];
    reg  [8:0] time_scaled_bin [0:5];
    integer l, r;

    always @* begin
        for (l = 0; l < 6; l = l + 1) begin : prepare
            reg signed [5:0] place;
            reg signed [5:0] late;
            reg        [5:0] time_raw;
            reg        [8:0] scaled_base;
            reg        [8:0] scaled_raw;
            reg              early;
            place = $signed({low[5 * l + 4], low[5 * l +: 5]}) + $signed({4'b0000, offset[2 * l +: 2]});
            late = $signed(chosen[10 * l + 4 +: 6]);
            time_raw = {bin[3 * l +: 3], 3'b000} + late;
            scaled_base = {1'b0, bin[3 * l +: 3], 5'b00000} + (extra == 2'd2 ? {2'b00, bin[3 * l +: 3], 4'b0000} :
                                                              extra == 2'd1 ? {3'b000, bin[3 * l +: 3], 3'b000} : 9'd0);
            scaled_raw = scaled_base + {{1{late[5]}}, late, 2'b00} +
                         (extra == 2'd2 ? {{2{late[5]}}, late, 1'b0} : extra == 2'd1 ? {{3{late[5]}}, late} : 9'd0);
            early = bin[3 * l +: 3] == 3'd0 && late < 0;
            if (found[l] && !early) begin
                time_bin[l] = time_raw;
                time_scaled_bin[l] = scaled_raw;
            end else begin
                time_bin[l] = 6'd0;
                time_scaled_bin[l] = 9'd0;
            end
            if (found[l])
                position[l] = $signed({place, 3'b000}) + $signed({{5{chosen[10 * l + 3]}}, chosen[10 * l +: 4]});
            else
                position[l] = 9'd0;
        end
    end

    // Multiply weights and positions, and square the times times the layer count
    wire [26:0] product_a [0:5];
    wire [26:0] product_b [0:5];
    wire [14:0] square [0:5];

    generate
        for (t = 0; t < 6; t = t + 1) begin : multiply
            fit_product #(.A_WIDTH(18), .B_WIDTH(9), .SIGNED(1)) times_a (
                .clock(clock), .a(weight_a[t]), .b(position[t]), .product(product_a[t]));
            fit_product #(.A_WIDTH(18), .B_WIDTH(9), .SIGNED(1)) times_b (
                .clock(clock), .a(weight_b[t]), .b(position[t]), .product(product_b[t]));
            fit_product #(.A_WIDTH(6), .B_WIDTH(9), .SIGNED(0)) squared (
                .clock(clock), .a(time_bin[t]), .b(time_scaled_bin[t]), .product(square[t]));
        end
    endgenerate

    // Sum the times beside the multipliers
    reg  [5:0] time_copy [0:5];
    wire [8:0] time_sum = {3'd0, time_copy[0]} + {3'd0, time_copy[1]} + {3'd0, time_copy[2]} +
                          {3'd0, time_copy[3]} + {3'd0, time_copy[4]} + {3'd0, time_copy[5]};
    reg [7:0] key_1, key_2, key_3, key_4;
    reg [5:0] pattern_1, pattern_2, pattern_3, pattern_4;
    reg [2:0] layers_1, layers_2, layers_3, layers_4;

    always @(posedge clock) begin
        for (r = 0; r < 6; r = r + 1)
            time_copy[r] <= time_bin[r];
        key_1 <= key;
        key_2 <= key_1;
        key_3 <= key_2;
        key_4 <= key_3;
        pattern_1 <= pattern;
        pattern_2 <= pattern_1;
        pattern_3 <= pattern_2;
        pattern_4 <= pattern_3;
        layers_1 <= layers;
        layers_2 <= layers_1;
        layers_3 <= layers_2;
        layers_4 <= layers_3;
    end

    // Scale and square the time sum
    wire [21:0] time_scaled;
    wire [17:0] time_sum_square;

    fit_product #(.A_WIDTH(9), .B_WIDTH(13), .SIGNED(0)) scale (
        .clock(clock), .a(time_sum), .b(fit_mean_scale(layers_1)), .product(time_scaled));
    fit_product #(.A_WIDTH(9), .B_WIDTH(9), .SIGNED(0)) time_squared (
        .clock(clock), .a(time_sum), .b(time_sum), .product(time_sum_square));

    // Add the products in pairs, with the rounding constants and the key folded into the first pair
    // and each spread limit taken off a copy of the first square pair
    function signed [29:0] widen(input [26:0] value);
        widen = {{3{value[26]}}, value};
    endfunction

    wire [9:0] limit = layers_2 == 3'd6 ? 10'd36 : layers_2 == 3'd5 ? 10'd25 : 10'd16;
    reg signed [29:0] pair_a [0:2];
    reg signed [29:0] pair_b [0:2];
    reg signed [18:0] pair_square [0:2];
    reg signed [18:0] pair_limit [0:2];
    integer h;

    always @(posedge clock) begin
        pair_a[0] <= widen(product_a[0]) + widen(product_a[1]) + $signed({5'd0, key_2, 3'b100, 14'd8192});
        pair_b[0] <= widen(product_b[0]) + widen(product_b[1]) + 30'sd16384;
        for (h = 1; h < 3; h = h + 1) begin
            pair_a[h] <= widen(product_a[2 * h]) + widen(product_a[2 * h + 1]);
            pair_b[h] <= widen(product_b[2 * h]) + widen(product_b[2 * h + 1]);
            pair_square[h] <= {4'd0, square[2 * h]} + {4'd0, square[2 * h + 1]};
        end
        pair_limit[0] <= {4'd0, square[0]} + {4'd0, square[1]} - {9'd0, limit};
        pair_limit[1] <= {4'd0, square[0]} + {4'd0, square[1]} - {7'd0, limit, 2'b00};
        pair_limit[2] <= {4'd0, square[0]} + {4'd0, square[1]} - {5'd0, limit, 4'b0000};
    end

    // Complete the sums. Each spread margin is n*S2 - limit, to be set against S1*S1.
    reg signed [29:0] sum_a;
    reg signed [29:0] sum_b;
    reg signed [18:0] margin_best, margin_good, margin_fair;
    reg        [17:0] square_sum;
    reg signed [22:0] mean;

    always @(posedge clock) begin
        sum_a <= pair_a[0] + pair_a[1] + pair_a[2];
        sum_b <= pair_b[0] + pair_b[1] + pair_b[2];
        margin_best <= pair_limit[0] + pair_square[1] + pair_square[2];
        margin_good <= pair_limit[1] + pair_square[1] + pair_square[2];
        margin_fair <= pair_limit[2] + pair_square[1] + pair_square[2];
        square_sum <= time_sum_square;
        mean <= $signed({1'b0, time_scaled}) - 23'sd131072;
    end

    wire unused_pair = &{1'b0, pair_square[0]};

    // Clamp the key, bend and time offset and grade the spread
    wire signed [12:0] key_raw = sum_a[29:17];
    wire signed [14:0] bend_raw = sum_b[29:15];
    wire signed [7:0]  offset_raw = mean[22:15];
    wire signed [19:0] square_signed = $signed({2'b00, square_sum});
    reg [7:0] key_field;
    reg [5:0] bend_field;
    reg [3:0] time_offset;
    reg [1:0] quality;

    always @* begin
        if (key_raw < 0)
            key_field = 8'd0;
        else if (key_raw > 223)
            key_field = 8'd223;
        else
            key_field = key_raw[7:0];
        if (bend_raw < -32)
            bend_field = 6'b100000;
        else if (bend_raw > 31)
            bend_field = 6'b011111;
        else
            bend_field = bend_raw[5:0];
        if (offset_raw < 0)
            time_offset = 4'd0;
        else if (offset_raw > 15)
            time_offset = 4'd15;
        else
            time_offset = offset_raw[3:0];
        if ($signed({margin_best[18], margin_best}) <= square_signed)
            quality = 2'd3;
        else if ($signed({margin_good[18], margin_good}) <= square_signed)
            quality = 2'd2;
        else if ($signed({margin_fair[18], margin_fair}) <= square_signed)
            quality = 2'd1;
        else
            quality = 2'd0;
        word = {key_field, pattern_4, bend_field, layers_4[1:0] + 2'd1, time_offset, quality};
    end

    wire unused_fit = &{1'b0, sum_a[16:0], sum_b[14:0], mean[14:0], layers_4[2], key_4};

endmodule
