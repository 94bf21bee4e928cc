// Hit choice in one layer
module hit_choice (
    input  wire              clock,
    input  wire [6:0]        pair_start_inverse,
    input  wire [3:0]        place_mask,
    input  wire [1:0]        start_phase,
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
    // with a valid flag above its half-strip. The hit data sit in small RAMs, one per slot pair
    // (s, s+3), addressed by the ring place of the bin, so that the choice reads one entry
    // instead of multiplexing thirty.
    wire [29:0] inside;

    genvar k;

    // Compare every stored hit with the window. A hit h is inside when its pair index h >> 1 is
    // the start's pair index or the next one and the place mask accepts its low two bits.
    // Synthesis builds each comparison as one carry chain of AND terms. The six pair terms test
    // that bits 6:1 of h >> 1 less the start pair index are zero, without forming the
    // difference, and the valid flag enters as the carry.
    generate
        for (k = 0; k < 30; k = k + 1) begin : compare
            wire [8:0] hit = positions[9 * k +: 9];
`ifdef SYNTHESIS
            wire [6:0] pair = hit[7:1];
            wire [6:0] start = pair_start_inverse;
            wire [3:0] carry;
            CCU2C #(.INIT0(16'h1EE1), .INIT1(16'h1EE1), .INJECT1_0("YES"), .INJECT1_1("YES")) bits_1_0 (
                .CIN(hit[8]),
                .A0(pair[0]), .B0(start[0]), .C0(pair[1]), .D0(start[1]),
                .A1(pair[1]), .B1(start[1]), .C1(pair[2]), .D1(start[2]),
                .COUT(carry[0]));
            CCU2C #(.INIT0(16'h1EE1), .INIT1(16'h1EE1), .INJECT1_0("YES"), .INJECT1_1("YES")) bits_3_2 (
                .CIN(carry[0]),
                .A0(pair[2]), .B0(start[2]), .C0(pair[3]), .D0(start[3]),
                .A1(pair[3]), .B1(start[3]), .C1(pair[4]), .D1(start[4]),
                .COUT(carry[1]));
            CCU2C #(.INIT0(16'h1EE1), .INIT1(16'h1EE1), .INJECT1_0("YES"), .INJECT1_1("YES")) bits_5_4 (
                .CIN(carry[1]),
                .A0(pair[4]), .B0(start[4]), .C0(pair[5]), .D0(start[5]),
                .A1(pair[5]), .B1(start[5]), .C1(pair[6]), .D1(start[6]),
                .COUT(carry[2]));
            CCU2C #(.INIT0(16'hFEDC), .INIT1(16'hFB73), .INJECT1_0("YES"), .INJECT1_1("YES")) places (
                .CIN(carry[2]),
                .A0(hit[0]), .B0(hit[1]), .C0(place_mask[0]), .D0(place_mask[1]),
                .A1(hit[0]), .B1(hit[1]), .C1(place_mask[2]), .D1(place_mask[3]),
                .COUT(carry[3]));
            assign inside[k] = carry[3];
`else
            wire [6:0] pair_offset = hit[7:1] + pair_start_inverse + 7'd1;
            assign inside[k] = hit[8] && pair_offset[6:1] == 6'd0 && place_mask[hit[1:0]];
`endif
        end
    endgenerate

    // Register the matches with the low bits of every hit, which give the chosen hit's place
    reg [29:0]     match;
    reg [30*2-1:0] low_bits;
    reg [1:0]      phase;
    integer i;

    always @(posedge clock) begin
        match <= inside;
        for (i = 0; i < 30; i = i + 1)
            low_bits[2 * i +: 2] <= positions[9 * i +: 2];
        phase <= start_phase;
    end

    // Take the lowest matching slot of the first bin with a match, with its RAM address. The ring
    // places come with the positions and follow them.
    reg [5*3-1:0] ring_compare;
    reg           found_1;
    reg  [2:0]    rank_1;
    reg  [1:0]    place_1;
    reg  [3:0]    address_1;
    reg  [1:0]    pair_1;

    integer j, n;

    always @(posedge clock)
        ring_compare <= ring;

    always @(posedge clock) begin : pick
        reg [4:0] bin_found;
        reg [4:0] bin_upper;
        reg [9:0] bin_pair;
        reg [9:0] bin_low;
        reg [2:0] rank;
        reg [1:0] chosen_low;
        reg [1:0] chosen_pair;
        reg [3:0] chosen_address;
        for (j = 0; j < 5; j = j + 1) begin
            bin_found[j] = |match[6 * j +: 6];
            bin_upper[j] = 1'b1;
            bin_pair[2 * j +: 2] = 2'd2;
            bin_low[2 * j +: 2] = low_bits[2 * (6 * j + 5) +: 2];
            for (n = 4; n >= 0; n = n - 1)
                if (match[6 * j + n]) begin
                    bin_upper[j] = n >= 3;
                    bin_pair[2 * j +: 2] = n % 3 == 0 ? 2'd0 : n % 3 == 1 ? 2'd1 : 2'd2;
                    bin_low[2 * j +: 2] = low_bits[2 * (6 * j + n) +: 2];
                end
        end
        rank = bin_found[0] ? 3'd0 : bin_found[1] ? 3'd1 : bin_found[2] ? 3'd2 : bin_found[3] ? 3'd3 : 3'd4;
        found_1 <= |bin_found;
        rank_1 <= rank;
        case (rank)
            3'd0: {chosen_low, chosen_pair, chosen_address} = {bin_low[1:0], bin_pair[1:0], ring_compare[2:0], bin_upper[0]};
            3'd1: {chosen_low, chosen_pair, chosen_address} = {bin_low[3:2], bin_pair[3:2], ring_compare[5:3], bin_upper[1]};
            3'd2: {chosen_low, chosen_pair, chosen_address} = {bin_low[5:4], bin_pair[5:4], ring_compare[8:6], bin_upper[2]};
            3'd3: {chosen_low, chosen_pair, chosen_address} = {bin_low[7:6], bin_pair[7:6], ring_compare[11:9], bin_upper[3]};
            default: {chosen_low, chosen_pair, chosen_address} = {bin_low[9:8], bin_pair[9:8], ring_compare[14:12], bin_upper[4]};
        endcase

        pair_1 <= chosen_pair;
        address_1 <= chosen_address;

        // Turn the hit's low bits into its offset from the window start
        place_1 <= {chosen_low[1] ^ phase[1], chosen_low[0]} - {1'b0, phase[0]};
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
