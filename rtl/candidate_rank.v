// Ranking of the zone candidates of neighbouring engines
module candidate_rank #(
    parameter ZONES = 16,
    parameter FIRST_ENGINE = 0
) (
    input  wire               clock,
    input  wire               compare,
    input  wire [ZONES*8-1:0] zone_score,
    input  wire [ZONES*2-1:0] zone_member,
    input  wire [ZONES-1:0]   zone_valid,
    output reg  [6*8-1:0]     list_score,
    output reg  [6*8-1:0]     list_key
);

    // The zones arrive in key order and hold for three ticks from the compare
    // tick. Every pair is compared in that tick, the ranks are counted in the
    // next, and the six places leave two per tick in the three after it. A
    // zone's rank is the number of valid zones that beat it, so the ranks of
    // the valid zones are their places.

    // compare every pair of zones
    // Bit (i, j), i < j, is set when zone i holds against zone j, which
    // includes a tie because zone i has the lower key. The valid flag leads
    // the score, so a zone that was not kept never beats a kept one.
    localparam PAIRS = ZONES*(ZONES - 1)/2;

    function integer pair_bit(input integer first, input integer second);
        begin
            pair_bit = first*(2*ZONES - first - 1)/2 + second - first - 1;
        end
    endfunction

    reg [PAIRS-1:0] holds;
    reg [4:1]       phase;
    integer lower, upper;

    always @(posedge clock) begin
        for (lower = 0; lower < ZONES; lower = lower + 1)
            for (upper = lower + 1; upper < ZONES; upper = upper + 1)
                holds[pair_bit(lower, upper)] <= {zone_valid[lower], zone_score[8*lower +: 8]}
                                                 >= {zone_valid[upper], zone_score[8*upper +: 8]};
        phase <= {phase[3:1], compare};
    end

    // count the set bits in a tree of small sums
    function [3:0] ones(input [ZONES-2:0] bits);
        integer index;
        reg [1:0] pair_sum [0:7];
        reg [2:0] quad_sum [0:3];
        begin
            for (index = 0; index < 8; index = index + 1)
                pair_sum[index] = (2*index < ZONES - 1 ? {1'b0, bits[2*index]} : 2'd0)
                                  + (2*index + 1 < ZONES - 1 ? {1'b0, bits[2*index + 1]} : 2'd0);
            for (index = 0; index < 4; index = index + 1)
                quad_sum[index] = {1'b0, pair_sum[2*index]} + {1'b0, pair_sum[2*index + 1]};
            ones = ({1'b0, quad_sum[0]} + {1'b0, quad_sum[1]}) + ({1'b0, quad_sum[2]} + {1'b0, quad_sum[3]});
        end
    endfunction

    // count the zones that beat each zone, up to six
    reg [3*ZONES-1:0] rank;
    reg [ZONES-1:0]   ranked_valid;
    reg [ZONES*8-1:0] ranked_score;
    reg [ZONES*8-1:0] ranked_key;
    reg [ZONES-2:0]   beaten;
    reg [3:0]         count;
    reg [3:0]         engine;
    integer zone, other;

    always @(posedge clock)
        if (phase[1])
            for (zone = 0; zone < ZONES; zone = zone + 1) begin
                for (other = 0; other < ZONES; other = other + 1)
                    if (other < zone)
                        beaten[other] = holds[pair_bit(other, zone)];
                    else if (other > zone)
                        beaten[other - 1] = !holds[pair_bit(zone, other)];
                count = ones(beaten);
                rank[3*zone +: 3] <= (count > 4'd6) ? 3'd6 : count[2:0];
                ranked_valid[zone] <= zone_valid[zone];
                ranked_score[8*zone +: 8] <= zone_score[8*zone +: 8];
                engine = FIRST_ENGINE + zone/4;
                ranked_key[8*zone +: 8] <= {engine, zone[1:0], zone_member[2*zone +: 2]};
            end

    // send the places two per tick
    reg [2*8-1:0] pair_score;
    reg [2*8-1:0] pair_key;
    reg [2:0]     target;
    integer side, source;

    always @* begin
        pair_score = 16'd0;
        pair_key = 16'd0;
        for (side = 0; side < 2; side = side + 1) begin
            target = {phase[4], phase[3], side[0]};
            for (source = 0; source < ZONES; source = source + 1)
                if (ranked_valid[source] && rank[3*source +: 3] == target) begin
                    pair_score[8*side +: 8] = pair_score[8*side +: 8] | ranked_score[8*source +: 8];
                    pair_key[8*side +: 8] = pair_key[8*side +: 8] | ranked_key[8*source +: 8];
                end
        end
    end

    integer held;
    always @(posedge clock)
        for (held = 0; held < 3; held = held + 1)
            if (phase[2 + held]) begin
                list_score[16*held +: 16] <= pair_score;
                list_key[16*held +: 16] <= pair_key;
            end

endmodule
