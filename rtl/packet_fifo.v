// Frame FIFO between clocks with drop on the write side
module packet_fifo #(
    parameter ADDRESS_WIDTH = 11
) (
    input  wire       write_clock,
    input  wire       write_reset,
    input  wire       write_valid,
    input  wire [7:0] write_data,
    input  wire       write_end,
    input  wire       write_good,
    output reg        dropped_bad,
    output reg        dropped_full,

    input  wire       read_clock,
    input  wire       read_reset,
    output reg        read_valid,
    output reg  [7:0] read_data,
    output reg        read_last,
    input  wire       read_ready
);

    localparam DEPTH = 1 << ADDRESS_WIDTH;

    function [ADDRESS_WIDTH:0] to_gray;
        input [ADDRESS_WIDTH:0] value;
        to_gray = value ^ (value >> 1);
    endfunction

    // Convert each bit with its own reduction, which keeps the XOR chain short
    function [ADDRESS_WIDTH:0] from_gray;
        input [ADDRESS_WIDTH:0] value;
        integer bit_index;
        for (bit_index = 0; bit_index <= ADDRESS_WIDTH; bit_index = bit_index + 1)
            from_gray[bit_index] = ^(value >> bit_index);
    endfunction

    reg [8:0] memory [0:DEPTH-1];

    // Write and commit whole frames
    // A frame becomes visible to the reader only at its end, so a frame that fails its
    // check or finds the memory full is dropped by moving the write pointer back.
    reg  [ADDRESS_WIDTH:0] write_pointer;
    reg  [ADDRESS_WIDTH:0] commit_pointer;
    reg  [ADDRESS_WIDTH:0] commit_gray;
    reg                    overflow;
    wire [ADDRESS_WIDTH:0] read_gray_sync;
    reg  [ADDRESS_WIDTH:0] read_pointer_sync;
    reg                    full;

    // Call the memory full a few bytes early, since the flag lags the pointers
    wire [ADDRESS_WIDTH:0] used = write_pointer - read_pointer_sync;

    always @(posedge write_clock) begin
        read_pointer_sync <= from_gray(read_gray_sync);
        full              <= used[ADDRESS_WIDTH] || &used[ADDRESS_WIDTH-1:2];
    end

    always @(posedge write_clock)
        if (write_valid && !full && !overflow)
            memory[write_pointer[ADDRESS_WIDTH-1:0]] <= {write_end, write_data};

    always @(posedge write_clock)
        if (write_reset) begin
            write_pointer  <= {(ADDRESS_WIDTH + 1){1'b0}};
            commit_pointer <= {(ADDRESS_WIDTH + 1){1'b0}};
            commit_gray    <= {(ADDRESS_WIDTH + 1){1'b0}};
            overflow       <= 1'b0;
            dropped_bad    <= 1'b0;
            dropped_full   <= 1'b0;
        end else begin
            dropped_bad  <= 1'b0;
            dropped_full <= 1'b0;
            if (write_end) begin
                overflow <= 1'b0;
                if (write_good && !overflow && !(write_valid && full)) begin
                    write_pointer  <= write_pointer + 1'b1;
                    commit_pointer <= write_pointer + 1'b1;
                    commit_gray    <= to_gray(write_pointer + 1'b1);
                end else begin
                    write_pointer <= commit_pointer;
                    dropped_bad   <= !write_good;
                    dropped_full  <= write_good;
                end
            end else if (write_valid) begin
                if (full || overflow)
                    overflow <= 1'b1;
                else
                    write_pointer <= write_pointer + 1'b1;
            end
        end

    // Read committed bytes, one a cycle
    // A fabric register follows the memory's output, because the block RAM's own
    // clock-to-output delay leaves too little of the cycle for the header checks.
    reg  [ADDRESS_WIDTH:0] read_pointer;
    reg  [ADDRESS_WIDTH:0] read_gray;
    reg  [8:0]             memory_data;
    reg                    memory_valid;
    wire [ADDRESS_WIDTH:0] commit_gray_sync;
    wire                   empty;
    wire                   move = memory_valid && (!read_valid || read_ready);
    wire                   advance = !empty && (!memory_valid || move);

    level_crossing #(
        .WIDTH (ADDRESS_WIDTH + 1)
    ) commit_pointer_crossing (
        .target_clock (read_clock),
        .source_level (commit_gray),
        .target_level (commit_gray_sync)
    );

    level_crossing #(
        .WIDTH (ADDRESS_WIDTH + 1)
    ) read_pointer_crossing (
        .target_clock (write_clock),
        .source_level (read_gray),
        .target_level (read_gray_sync)
    );

    // Compare the read and commit pointers two bits at a time
    // Each pair's result is kept, so that the comparison maps as a shallow tree.
    // Without the keep, synthesis built it as a chain of six LUTs on the path into
    // the read enables.
    localparam PAIRS = (ADDRESS_WIDTH + 2) / 2;
    wire [2*PAIRS-1:0] read_padded = read_gray;
    wire [2*PAIRS-1:0] commit_padded = commit_gray_sync;
    (* keep *) wire [PAIRS-1:0] pair_differs;

    genvar pair;
    generate
        for (pair = 0; pair < PAIRS; pair = pair + 1) begin : pairs
            assign pair_differs[pair] = read_padded[2*pair +: 2] != commit_padded[2*pair +: 2];
        end
    endgenerate

    assign empty = pair_differs == {PAIRS{1'b0}};

    always @(posedge read_clock)
        if (advance)
            memory_data <= memory[read_pointer[ADDRESS_WIDTH-1:0]];

    always @(posedge read_clock)
        if (move)
            {read_last, read_data} <= memory_data;

    always @(posedge read_clock)
        if (read_reset) begin
            read_pointer <= {(ADDRESS_WIDTH + 1){1'b0}};
            read_gray    <= {(ADDRESS_WIDTH + 1){1'b0}};
            memory_valid <= 1'b0;
            read_valid   <= 1'b0;
        end else begin
            if (advance) begin
                read_pointer <= read_pointer + 1'b1;
                read_gray    <= to_gray(read_pointer + 1'b1);
                memory_valid <= 1'b1;
            end else if (move) begin
                memory_valid <= 1'b0;
            end
            if (move)
                read_valid <= 1'b1;
            else if (read_ready)
                read_valid <= 1'b0;
        end

endmodule
