// Hit choice in one layer
module hit_choice (
    input  wire              clock,
    input  wire [7:0]        key,
    input  wire [4:0]        low,
    input  wire [1:0]        width,
    input  wire [30*9-1:0]   positions,
    input  wire [5*3-1:0]    ring,
    input  wire              write_enable,
    input  wire [3:0]        write_address,
    input  wire [3*10-1:0]   write_data,
    output reg               found,
    output reg  [1:0]        offset,
    output reg  [2:0]        bin,
    output reg  [9:0]        chosen
);

    // Positions arrive in priority order: six slots of bin N, then N-1, N+1, N-2 and N+2, each
    // with an empty flag above its half-strip. The hit data sit in small RAMs, one per
    // slot pair (s, s+3), addressed by the ring place of the bin, so that the choice reads one
    // entry instead of multiplexing thirty.
    reg [30*6-1:0] near_offset;
    reg [29:0]     near;
    reg [29:0]     match;
    reg [30*2-1:0] place;

    integer i, j, k, n;

    // Take every hit's offset from the key while the rematch finds the pattern. Only offsets of
    // -32 to 31 are kept, which covers every window with room to spare. Eight bits of difference
    // are enough, because a half-strip and a key differ by less than 224.
    always @(posedge clock) begin
        for (i = 0; i < 30; i = i + 1) begin : offset_from_key
            reg [7:0] distance;
            distance = positions[9 * i +: 8] - key;
            near[i] <= !positions[9 * i + 8] && (distance[7:5] == 3'b000 || distance[7:5] == 3'b111);
            near_offset[6 * i +: 6] <= distance[5:0];
        end
    end

    // Compare every offset with the window
    always @(posedge clock) begin
        for (k = 0; k < 30; k = k + 1) begin : compare
            reg [5:0] inside;
            inside = near_offset[6 * k +: 6] - {low[4], low};
            match[k] <= near[k] && inside[5:2] == 4'd0 && inside[1:0] < width;
            place[2 * k +: 2] <= inside[1:0];
        end
    end

    // Take the lowest matching slot of the first bin with a match, with its RAM address. The ring
    // places come with the positions and follow them.
    reg [5*3-1:0] ring_offset;
    reg [5*3-1:0] ring_compare;
    reg           found_1;
    reg  [2:0]    rank_1;
    reg  [1:0]    place_1;
    reg  [3:0]    address_1;
    reg  [1:0]    pair_1;

    always @(posedge clock) begin
        ring_offset <= ring;
        ring_compare <= ring_offset;
    end

    always @(posedge clock) begin : pick
        reg [4:0] bin_found;
        reg [4:0] bin_upper;
        reg [9:0] bin_pair;
        reg [9:0] bin_place;
        reg [2:0] rank;
        for (j = 0; j < 5; j = j + 1) begin
            bin_found[j] = |match[6 * j +: 6];
            bin_upper[j] = 1'b1;
            bin_pair[2 * j +: 2] = 2'd2;
            bin_place[2 * j +: 2] = place[2 * (6 * j + 5) +: 2];
            for (n = 4; n >= 0; n = n - 1)
                if (match[6 * j + n]) begin
                    bin_upper[j] = n >= 3;
                    bin_pair[2 * j +: 2] = n % 3 == 0 ? 2'd0 : n % 3 == 1 ? 2'd1 : 2'd2;
                    bin_place[2 * j +: 2] = place[2 * (6 * j + n) +: 2];
                end
        end
        rank = bin_found[0] ? 3'd0 : bin_found[1] ? 3'd1 : bin_found[2] ? 3'd2 : bin_found[3] ? 3'd3 : 3'd4;
        found_1 <= |bin_found;
        rank_1 <= rank;
        case (rank)
            3'd0: {place_1, pair_1, address_1} <= {bin_place[1:0], bin_pair[1:0], ring_compare[2:0], bin_upper[0]};
            3'd1: {place_1, pair_1, address_1} <= {bin_place[3:2], bin_pair[3:2], ring_compare[5:3], bin_upper[1]};
            3'd2: {place_1, pair_1, address_1} <= {bin_place[5:4], bin_pair[5:4], ring_compare[8:6], bin_upper[2]};
            3'd3: {place_1, pair_1, address_1} <= {bin_place[7:6], bin_pair[7:6], ring_compare[11:9], bin_upper[3]};
            default: {place_1, pair_1, address_1} <= {bin_place[9:8], bin_pair[9:8], ring_compare[14:12], bin_upper[4]};
        endcase
    end

    // Keep the hit data of six bins
    reg [9:0] ram_0 [0:15];
    reg [9:0] ram_1 [0:15];
    reg [9:0] ram_2 [0:15];

    always @(posedge clock) begin
        if (write_enable) begin
            ram_0[write_address] <= write_data[0 +: 10];
            ram_1[write_address] <= write_data[10 +: 10];
            ram_2[write_address] <= write_data[20 +: 10];
        end
    end

    // Read the chosen hit and give its rank as the bin from N-2. The data leave unregistered,
    // because the fit registers them inside its multipliers.
    wire [9:0] read_0 = ram_0[address_1];
    wire [9:0] read_1 = ram_1[address_1];
    wire [9:0] read_2 = ram_2[address_1];

    always @* begin
        found = found_1;
        offset = place_1;
        chosen = pair_1 == 2'd0 ? read_0 : pair_1 == 2'd1 ? read_1 : read_2;
        case (rank_1)
            3'd0: bin = 3'd2;
            3'd1: bin = 3'd1;
            3'd2: bin = 3'd3;
            3'd3: bin = 3'd0;
            default: bin = 3'd4;
        endcase
    end

endmodule
