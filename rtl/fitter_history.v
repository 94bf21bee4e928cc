// Fitter history of maps, hits and failed frames
module fitter_history #(
    parameter integer MAP_ENTRY = 2,
    parameter integer POSITION_ENTRY = 4,
    parameter integer DATA_ENTRY = 3
) (
    input  wire                 clock,
    input  wire                 reset,
    input  wire                 map_strobe,
    input  wire [6*224-1:0]     rematch_map,
    input  wire [6*6*21-1:0]    hits,
    input  wire                 failed,
    input  wire                 load_map,
    input  wire                 load_positions,
    output reg  [6*224-1:0]     window_map,
    output reg  [5*36*9-1:0]    window_positions,
    output reg  [5*3-1:0]       window_ring,
    output reg                  window_failed,
    output reg                  write_enable,
    output reg  [3:0]           write_address,
    output reg  [6*3*12-1:0]    write_data
);

    // Every entry moves on at the map strobe, so entry i holds crossing M-i after the strobe of M.
    // The window registers take the five bins of one crossing at a fixed tick before the lanes use
    // them and hold them for the three pair ticks of that crossing.
    localparam integer POSITION_DEPTH = POSITION_ENTRY + 4;

    integer i, j, n;

    // Split each hit into position, with a valid flag on top, and data with the low two bits of the
    // position on top
    reg [36*9-1:0]  position_in;
    reg [36*12-1:0] data_in;

    always @* begin
        for (i = 0; i < 36; i = i + 1) begin : convert
            reg [20:0] hit;
            reg signed [5:0] late;
            hit = hits[21 * i +: 21];
            late = $signed({2'b00, hit[11:8]}) - $signed({{2{hit[3]}}, hit[3:0]});
            position_in[9 * i +: 9] = {hit[20], hit[19:12]};
            data_in[12 * i +: 12] = {hit[13:12], late, hit[7:4]};
        end
    end

    reg [6*224-1:0]  map_history [0:MAP_ENTRY];
    reg [36*9-1:0]   position_history [0:POSITION_DEPTH];
    reg [36*12-1:0]  data_history [0:DATA_ENTRY];
    reg [2:0]        ring_history [0:POSITION_DEPTH];
    reg [POSITION_DEPTH:0] failed_history;
    reg [2:0]        ring_count;

    // Shift at the map strobe. Reset empties the maps and positions, so a restart sees no old hits
    // and the RAM data behind an empty position is never read.
    always @(posedge clock) begin
        if (reset) begin
            for (j = 0; j <= MAP_ENTRY; j = j + 1)
                map_history[j] <= {6*224{1'b0}};
            for (j = 0; j <= POSITION_DEPTH; j = j + 1)
                position_history[j] <= {36*9{1'b0}};
            failed_history <= {POSITION_DEPTH+1{1'b0}};
            ring_count <= 3'd0;
        end else if (map_strobe) begin
            map_history[0] <= rematch_map;
            position_history[0] <= position_in;
            failed_history <= {failed_history[POSITION_DEPTH-1:0], failed};
            ring_count <= ring_count + 3'd1;
            for (j = 1; j <= MAP_ENTRY; j = j + 1)
                map_history[j] <= map_history[j - 1];
            for (j = 1; j <= POSITION_DEPTH; j = j + 1)
                position_history[j] <= position_history[j - 1];
        end
        if (map_strobe) begin
            data_history[0] <= data_in;
            ring_history[0] <= ring_count;
            for (j = 1; j <= DATA_ENTRY; j = j + 1)
                data_history[j] <= data_history[j - 1];
            for (j = 1; j <= POSITION_DEPTH; j = j + 1)
                ring_history[j] <= ring_history[j - 1];
        end
    end

    // Load the window of one crossing, bins in the order N, N-1, N+1, N-2, N+2
    always @(posedge clock) begin
        if (reset) begin
            window_map <= {6*224{1'b0}};
            window_positions <= {5*36*9{1'b0}};
            window_failed <= 1'b0;
        end else begin
            if (load_map)
                window_map <= map_history[MAP_ENTRY];
            if (load_positions) begin
                window_positions <= {position_history[POSITION_ENTRY], position_history[POSITION_ENTRY + 4],
                                     position_history[POSITION_ENTRY + 1], position_history[POSITION_ENTRY + 3],
                                     position_history[POSITION_ENTRY + 2]};
                window_failed <= |failed_history[POSITION_ENTRY +: 5];
            end
        end
        if (load_positions)
            window_ring <= {ring_history[POSITION_ENTRY], ring_history[POSITION_ENTRY + 4],
                            ring_history[POSITION_ENTRY + 1], ring_history[POSITION_ENTRY + 3],
                            ring_history[POSITION_ENTRY + 2]};
    end

    // Write the hit data two slots a tick, slots s and s+3 into RAM s, at the bin's ring place
    reg strobe_late;
    reg strobe_last;

    always @(posedge clock) begin
        strobe_late <= map_strobe;
        strobe_last <= strobe_late;
        write_enable <= strobe_late | strobe_last;
        write_address <= {ring_history[DATA_ENTRY], strobe_last};
        for (n = 0; n < 18; n = n + 1)
            write_data[12 * n +: 12] <= strobe_last ? data_history[DATA_ENTRY][12 * (6 * (n / 3) + n % 3 + 3) +: 12]
                                                    : data_history[DATA_ENTRY][12 * (6 * (n / 3) + n % 3) +: 12];
    end

endmodule
