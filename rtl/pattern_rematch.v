// Rematch of every pattern at one key
module pattern_rematch (
    input  wire                  clock,
    input  wire [6*8-1:0]        keys,
    input  wire [7:0]            late_key,
    input  wire [6*224-1:0]      map,
    output reg  [5:0]            pattern,
    output reg  [2:0]            layers,
    output reg  [6*5-1:0]        low,
    output reg  [6*2-1:0]        width,
    output reg  [6*9-1:0]        start
);

    `include "rematch_bank.vh"

    genvar p, l;

    // Cut the slices around the key
    wire [REMATCH_SLICE_BITS-1:0] slices;

    generate
        for (l = 0; l < 6; l = l + 1) begin : slice
            localparam integer LOW = {{24{REMATCH_REACH_LOW[8 * l + 7]}}, REMATCH_REACH_LOW[8 * l +: 8]};
            localparam integer WIDTH = {24'd0, REMATCH_SLICE_WIDTH[8 * l +: 8]};
            localparam integer BASE = {24'd0, REMATCH_SLICE_BASE[8 * l +: 8]};
            window_slice #(
                .REACH_LOW(LOW),
                .WIDTH(WIDTH)
            ) cut (
                .clock(clock),
                .key(keys[8 * l +: 8]),
                .map(map[224 * l +: 224]),
                .slice(slices[BASE +: WIDTH])
            );
        end
    endgenerate

    // Count the layers of every pattern
    reg [REMATCH_PATTERNS-1:0] four, five, six;

    generate
        for (p = 0; p < REMATCH_PATTERNS; p = p + 1) begin : count
            wire [REMATCH_SLICE_BITS-1:0] covered = slices & REMATCH_WINDOWS[REMATCH_SLICE_BITS * p +: REMATCH_SLICE_BITS];
            wire [5:0] present;
            for (l = 0; l < 6; l = l + 1) begin : layer
                localparam integer WIDTH = {24'd0, REMATCH_SLICE_WIDTH[8 * l +: 8]};
                localparam integer BASE = {24'd0, REMATCH_SLICE_BASE[8 * l +: 8]};
                assign present[l] = |covered[BASE +: WIDTH];
            end
            wire level_four, level_five, level_six;
            pattern_levels levels (
                .present(present),
                .four(level_four),
                .five(level_five),
                .six(level_six)
            );
            always @(posedge clock) begin
                four[p] <= level_four;
                five[p] <= level_five;
                six[p] <= level_six;
            end
        end
    endgenerate

    // Find the lowest pattern at each count and keep the best count's pattern
    wire [6:0] found_four, found_five, found_six;
    reg  [5:0] best;
    reg  [2:0] best_layers;
    wire       unused_rematch = &{1'b0, found_four[6]};

    lowest_flag #(.WIDTH(REMATCH_PATTERNS)) find_four (
        .flags(four), .found(found_four[6]), .index(found_four[5:0]));
    lowest_flag #(.WIDTH(REMATCH_PATTERNS)) find_five (
        .flags(five), .found(found_five[6]), .index(found_five[5:0]));
    lowest_flag #(.WIDTH(REMATCH_PATTERNS)) find_six (
        .flags(six), .found(found_six[6]), .index(found_six[5:0]));

    always @(posedge clock) begin
        if (found_six[6]) begin
            best <= found_six[5:0];
            best_layers <= 3'd6;
        end else if (found_five[6]) begin
            best <= found_five[5:0];
            best_layers <= 3'd5;
        end else begin
            best <= found_four[5:0];
            best_layers <= 3'd4;
        end
    end

    // Split the window table by layer
    wire [64*7-1:0] places [0:5];

    generate
        for (l = 0; l < 6; l = l + 1) begin : place_layer
            for (p = 0; p < 64; p = p + 1) begin : place_pattern
                assign places[l][7 * p +: 7] = REMATCH_PLACES[7 * (6 * p + l) +: 7];
            end
        end
    endgenerate

    // Look up the windows of the best pattern and place them on the half-strips
    integer k;

    always @(posedge clock) begin
        pattern <= best;
        layers <= best_layers;
        for (k = 0; k < 6; k = k + 1) begin : place
            reg [6:0] window;
            window = places[k][7 * best +: 7];
            {low[5 * k +: 5], width[2 * k +: 2]} <= window;
            start[9 * k +: 9] <= $signed({1'b0, late_key}) + $signed({{4{window[6]}}, window[6:2]});
        end
    end

endmodule
