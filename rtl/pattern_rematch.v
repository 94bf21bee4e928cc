// Rematch of every pattern at one key
module pattern_rematch (
    input  wire                  clock,
    input  wire [6*8-1:0]        keys,
    input  wire [7:0]            key,
    input  wire [6*224-1:0]      map,
    output reg  [5:0]            pattern,
    output reg  [2:0]            layers,
    output reg  [6*5-1:0]        low,
    output reg  [5:0]            mask,
    output reg  [6*7-1:0]        pair_start_inverse,
    output reg  [6*4-1:0]        place_mask,
    output reg  [6*2-1:0]        start_phase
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

    // Count the layers of every pattern and keep the layers present beside the counts. The layers
    // present are registered before the counts, because the slices of the six layers lie far
    // apart and their route to every pattern takes most of a tick.
    wire [REMATCH_PATTERNS-1:0] four, five, six;
    reg  [6*REMATCH_PATTERNS-1:0] present_held, present_counted, present_picked;

    generate
        for (p = 0; p < REMATCH_PATTERNS; p = p + 1) begin : count
            wire [REMATCH_SLICE_BITS-1:0] covered = slices & REMATCH_WINDOWS[REMATCH_SLICE_BITS * p +: REMATCH_SLICE_BITS];
            wire [5:0] present;
            for (l = 0; l < 6; l = l + 1) begin : layer
                localparam integer WIDTH = {24'd0, REMATCH_SLICE_WIDTH[8 * l +: 8]};
                localparam integer BASE = {24'd0, REMATCH_SLICE_BASE[8 * l +: 8]};
                assign present[l] = |covered[BASE +: WIDTH];
            end
            always @(posedge clock)
                present_held[6 * p +: 6] <= present;
            pattern_levels levels (
                .present(present_held[6 * p +: 6]),
                .four(four[p]),
                .five(five[p]),
                .six(six[p])
            );
            always @(posedge clock) begin
                present_counted[6 * p +: 6] <= present_held[6 * p +: 6];
                present_picked[6 * p +: 6] <= present_counted[6 * p +: 6];
            end
        end
    endgenerate

    // Find the lowest pattern at each count, with the first search level registered beside the
    // counts, and keep the best count's pattern
    wire [6:0] found_four, found_five, found_six;
    wire       unused_rematch = &{1'b0, found_four[6]};

    lowest_flag #(.WIDTH(REMATCH_PATTERNS)) find_four (
        .clock(clock), .flags(four), .found(found_four[6]), .index(found_four[5:0]));
    lowest_flag #(.WIDTH(REMATCH_PATTERNS)) find_five (
        .clock(clock), .flags(five), .found(found_five[6]), .index(found_five[5:0]));
    lowest_flag #(.WIDTH(REMATCH_PATTERNS)) find_six (
        .clock(clock), .flags(six), .found(found_six[6]), .index(found_six[5:0]));

    wire [5:0] best = found_six[6] ? found_six[5:0] : found_five[6] ? found_five[5:0] : found_four[5:0];

    always @(posedge clock) begin
        pattern <= best;
        layers <= found_six[6] ? 3'd6 : found_five[6] ? 3'd5 : 3'd4;
    end

    // Tabulate the place marks by start bits 1:0 and window width
    function [63:0] place_marks(input integer unused);
        integer o, code, relative;
        begin
            for (o = 0; o < 4; o = o + 1)
                for (code = 0; code < 16; code = code + 1) begin
                    relative = o ^ ((code >> 2) & 2);
                    place_marks[16 * o + code] = relative >= ((code >> 2) & 1) && relative < ((code >> 2) & 1) + (code & 3);
                end
        end
    endfunction

    localparam [63:0] PLACE_TABLE = place_marks(0);

    // Look up the window of the best pattern in each layer and register it with its absolute
    // start, in the form the hit comparison takes. Each layer's table reads its own kept copy of
    // the pattern register, placed near that layer's table, because one register would drive all
    // six tables across the lane. The kept copy also stops synthesis from folding a table into a
    // ROM behind the register.
    generate
        for (l = 0; l < 6; l = l + 1) begin : place
            wire [64*7-1:0] places;
            wire [63:0]     layer_present;
            wire [7:0]      table_pattern;
            wire [4:0]      table_low;
            wire [1:0]      table_width;
            wire [7:0]      start;
            reg  [3:0]      inside;
            integer o;
            key_copy pattern_copy (.clock(clock), .next_key({2'b00, best}), .key(table_pattern));
            for (p = 0; p < 64; p = p + 1) begin : place_pattern
                assign places[7 * p +: 7] = REMATCH_PLACES[7 * (6 * p + l) +: 7];
                assign layer_present[p] = p < REMATCH_PATTERNS ? present_picked[6 * (p < REMATCH_PATTERNS ? p : 0) + l] : 1'b0;
            end
            assign {table_low, table_width} = places[7 * table_pattern[5:0] +: 7];
            assign start = key + {{3{table_low[4]}}, table_low};

            // Mark the places 0 to 3 from the even half-strip at or below the start that lie in
            // the window, indexed by the low two bits of a hit. A constant table keeps each mark
            // in one LUT4 instead of a comparison chain.
            always @* begin
                for (o = 0; o < 4; o = o + 1)
                    inside[o] = PLACE_TABLE[16 * o + {28'd0, start[1:0], table_width}];
            end

            always @(posedge clock) begin
                low[5 * l +: 5] <= table_low;
                mask[l] <= layer_present[table_pattern[5:0]];
                pair_start_inverse[7 * l +: 7] <= ~start[7:1];
                place_mask[4 * l +: 4] <= inside;
                start_phase[2 * l +: 2] <= start[1:0];
            end
        end
    endgenerate

    wire unused_copies = &{1'b0, place[0].table_pattern[7:6], place[1].table_pattern[7:6], place[2].table_pattern[7:6],
                           place[3].table_pattern[7:6], place[4].table_pattern[7:6], place[5].table_pattern[7:6]};

endmodule
