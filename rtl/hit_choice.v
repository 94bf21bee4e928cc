// Hit choice in one layer
module hit_choice (
    input  wire              clock,
    input  wire [6:0]        pair_start_inverse,
    input  wire [3:0]        place_mask,
    input  wire [30*9-1:0]   positions,
    input  wire [5*3-1:0]    ring,
    input  wire              write_enable,
    input  wire [3:0]        write_address,
    input  wire [3*12-1:0]   write_data,
    output reg               found,
    output reg  [2:0]        bin,
    output reg  [11:0]       chosen
);

    // Positions arrive in priority order: six slots of bin N, then N-1, N+1, N-2 and N+2, each
    // with a valid flag above its half-strip. The hit data sit in small RAMs, one per slot pair
    // (s, s+3), addressed by the ring place of the bin, so that the choice reads one entry
    // instead of multiplexing thirty.
    wire [29:0] inside;

    // Compare every stored hit with the window. A hit h is inside when its pair index h >> 1 is
    // the start's pair index or the next one and the place mask accepts its low two bits.
    // Synthesis builds the comparisons of three hits as one carry chain of AND terms, eight per
    // hit. The six pair terms test that bits 6:1 of h >> 1 less the start pair index are zero,
    // without forming the difference, and the valid flag enters as the carry. Between two hits
    // a half with a zero LUT passes the carry out on its sum and loads the next valid flag,
    // because each chain costs two extra CCU2C for its feed-in and feed-out.
    genvar g, b;

    generate
        for (g = 0; g < 10; g = g + 1) begin : compare
            wire [3*9-1:0] hit = positions[27 * g +: 27];
`ifdef SYNTHESIS
            wire [25:0] in_a, in_b, in_c, in_d;
            wire [25:0] sum;
            wire [13:0] carry;

            // Route the inputs of every half: eight terms of a hit, or a pass between two hits
            for (b = 0; b < 26; b = b + 1) begin : half
                localparam integer SLOT = b < 9 ? 0 : b < 18 ? 1 : 2;
                localparam integer TERM = b - 9 * SLOT;
                if (TERM == 8) begin : pass
                    assign {in_d[b], in_c[b], in_b[b], in_a[b]} = {3'b100, hit[9 * SLOT + 17]};
                end else if (TERM < 6) begin : pair_term
                    assign in_a[b] = hit[9 * SLOT + TERM + 1];
                    assign in_b[b] = pair_start_inverse[TERM];
                    assign in_c[b] = hit[9 * SLOT + TERM + 2];
                    assign in_d[b] = pair_start_inverse[TERM + 1];
                end else begin : place_term
                    assign in_a[b] = hit[9 * SLOT];
                    assign in_b[b] = hit[9 * SLOT + 1];
                    assign in_c[b] = place_mask[2 * (TERM - 6)];
                    assign in_d[b] = place_mask[2 * (TERM - 6) + 1];
                end
            end
            assign carry[0] = hit[8];

            for (b = 0; b < 13; b = b + 1) begin : cell
                localparam [15:0] LOW_INIT = b == 4 ? 16'h000A : (2 * b) % 9 == 6 ? 16'hFEDC : (2 * b) % 9 == 7 ? 16'hFB73 : 16'h1EE1;
                localparam [15:0] HIGH_INIT = b == 8 ? 16'h000A : (2 * b + 1) % 9 == 6 ? 16'hFEDC : (2 * b + 1) % 9 == 7 ? 16'hFB73 : 16'h1EE1;
                if (b == 4) begin : pass_low
                    CCU2C #(.INIT0(LOW_INIT), .INIT1(HIGH_INIT), .INJECT1_0("NO"), .INJECT1_1("YES")) terms (
                        .CIN(carry[b]),
                        .A0(in_a[2 * b]), .B0(in_b[2 * b]), .C0(in_c[2 * b]), .D0(in_d[2 * b]),
                        .A1(in_a[2 * b + 1]), .B1(in_b[2 * b + 1]), .C1(in_c[2 * b + 1]), .D1(in_d[2 * b + 1]),
                        .S0(sum[2 * b]), .S1(sum[2 * b + 1]), .COUT(carry[b + 1]));
                end else if (b == 8) begin : pass_high
                    CCU2C #(.INIT0(LOW_INIT), .INIT1(HIGH_INIT), .INJECT1_0("YES"), .INJECT1_1("NO")) terms (
                        .CIN(carry[b]),
                        .A0(in_a[2 * b]), .B0(in_b[2 * b]), .C0(in_c[2 * b]), .D0(in_d[2 * b]),
                        .A1(in_a[2 * b + 1]), .B1(in_b[2 * b + 1]), .C1(in_c[2 * b + 1]), .D1(in_d[2 * b + 1]),
                        .S0(sum[2 * b]), .S1(sum[2 * b + 1]), .COUT(carry[b + 1]));
                end else begin : and_only
                    CCU2C #(.INIT0(LOW_INIT), .INIT1(HIGH_INIT), .INJECT1_0("YES"), .INJECT1_1("YES")) terms (
                        .CIN(carry[b]),
                        .A0(in_a[2 * b]), .B0(in_b[2 * b]), .C0(in_c[2 * b]), .D0(in_d[2 * b]),
                        .A1(in_a[2 * b + 1]), .B1(in_b[2 * b + 1]), .C1(in_c[2 * b + 1]), .D1(in_d[2 * b + 1]),
                        .S0(sum[2 * b]), .S1(sum[2 * b + 1]), .COUT(carry[b + 1]));
                end
            end
            assign inside[3 * g +: 3] = {carry[13], sum[17], sum[8]};
`else
            for (b = 0; b < 3; b = b + 1) begin : slot
                wire [8:0] single = hit[9 * b +: 9];
                wire [6:0] pair_offset = single[7:1] + pair_start_inverse + 7'd1;
                assign inside[3 * g + b] = single[8] && pair_offset[6:1] == 6'd0 && place_mask[single[1:0]];
            end
`endif
        end
    endgenerate

    reg [29:0] match;

    always @(posedge clock)
        match <= inside;

    // Take the lowest matching slot of the first bin with a match, with its RAM address. The ring
    // places come with the positions and follow them.
    reg [5*3-1:0] ring_compare;
    reg           found_1;
    reg  [2:0]    rank_1;
    reg  [3:0]    address_1;
    reg  [1:0]    pair_1;

    integer j, n;

    always @(posedge clock)
        ring_compare <= ring;

    always @(posedge clock) begin : pick
        reg [4:0] bin_found;
        reg [4:0] bin_upper;
        reg [9:0] bin_pair;
        reg [2:0] rank;
        reg [1:0] chosen_pair;
        reg [3:0] chosen_address;
        for (j = 0; j < 5; j = j + 1) begin
            bin_found[j] = |match[6 * j +: 6];
            bin_upper[j] = 1'b1;
            bin_pair[2 * j +: 2] = 2'd2;
            for (n = 4; n >= 0; n = n - 1)
                if (match[6 * j + n]) begin
                    bin_upper[j] = n >= 3;
                    bin_pair[2 * j +: 2] = n % 3 == 0 ? 2'd0 : n % 3 == 1 ? 2'd1 : 2'd2;
                end
        end
        rank = bin_found[0] ? 3'd0 : bin_found[1] ? 3'd1 : bin_found[2] ? 3'd2 : bin_found[3] ? 3'd3 : 3'd4;
        found_1 <= |bin_found;
        rank_1 <= rank;
        case (rank)
            3'd0: {chosen_pair, chosen_address} = {bin_pair[1:0], ring_compare[2:0], bin_upper[0]};
            3'd1: {chosen_pair, chosen_address} = {bin_pair[3:2], ring_compare[5:3], bin_upper[1]};
            3'd2: {chosen_pair, chosen_address} = {bin_pair[5:4], ring_compare[8:6], bin_upper[2]};
            3'd3: {chosen_pair, chosen_address} = {bin_pair[7:6], ring_compare[11:9], bin_upper[3]};
            default: {chosen_pair, chosen_address} = {bin_pair[9:8], ring_compare[14:12], bin_upper[4]};
        endcase

        pair_1 <= chosen_pair;
        address_1 <= chosen_address;
    end

    // Keep the hit data of six bins, with the low two bits of each position, which give the
    // chosen hit's place in its window
    reg [11:0] ram_0 [0:15];
    reg [11:0] ram_1 [0:15];
    reg [11:0] ram_2 [0:15];

    always @(posedge clock) begin
        if (write_enable) begin
            ram_0[write_address] <= write_data[0 +: 12];
            ram_1[write_address] <= write_data[12 +: 12];
            ram_2[write_address] <= write_data[24 +: 12];
        end
    end

    // Read the chosen hit and give its rank as the bin from N-2. The data leave unregistered,
    // because the fit registers them inside its multipliers.
    wire [11:0] read_0 = ram_0[address_1];
    wire [11:0] read_1 = ram_1[address_1];
    wire [11:0] read_2 = ram_2[address_1];

    always @* begin
        found = found_1;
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
