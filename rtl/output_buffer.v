// Output latency buffer
module output_buffer #(
    parameter ORBIT_LENGTH = 3564,
    parameter READ_DELAY   = 13
) (
    input  wire        clock,
    input  wire        reset,
    input  wire [1:0]  tick,
    input  wire [11:0] crossing,
    input  wire        segment_strobe,
    input  wire [11:0] segment_crossing,
    input  wire [27:0] segment0,
    input  wire [27:0] segment1,
    input  wire        segment_flagged,

    input  wire        word_clock,
    input  wire        word_zero,
    input  wire [11:0] word_crossing,
    input  wire        word_crossing_valid,

    output reg  [11:0] read_crossing,
    output reg         read_valid,
    output wire [56:0] read_entry,
    output wire        read_match,
    output reg         window_fault
);

    localparam [11:0] NO_CROSSING = 12'hFFF;
    localparam signed [13:0] LATEST = READ_DELAY + 1;
    localparam signed [13:0] LATEST_WRAPPED = READ_DELAY + 1 - ORBIT_LENGTH;
    localparam integer REUSE = ORBIT_LENGTH % 16 == 0 ? 16 : ORBIT_LENGTH % 16;
    localparam integer EARLIEST = READ_DELAY + 3 - REUSE;
    localparam integer EARLIEST_WRAPPED = EARLIEST - ORBIT_LENGTH;
    localparam signed [13:0] FLOOR = EARLIEST > 0 ? EARLIEST[13:0] : 14'sd0;
    localparam signed [13:0] FLOOR_WRAPPED = EARLIEST_WRAPPED[13:0];

    // Sixteen entries by crossing number, tags in their own memory
    reg [56:0] entries [0:15];
    reg [11:0] tags [0:15];

    // Accept a segment up to tick 0 of crossing N + READ_DELAY + 1
    // The word clock reads crossing N at least 8 ns after that tick ends, so data
    // and tag can be written on the same edge. A later strobe is dropped and leaves
    // the old tag, which can never match, so the frame faults whatever the phase.
    // A strobe more than REUSE - 2 crossings early is dropped too, because its slot
    // may still be read for an older crossing, only REUSE crossings back at the
    // orbit wrap.
    wire signed [13:0] age = $signed({2'b00, crossing}) - $signed({2'b00, segment_crossing});
    wire on_time = (age >= FLOOR && age < LATEST) || (age >= FLOOR_WRAPPED && age < LATEST_WRAPPED) ||
                   ((age == LATEST || age == LATEST_WRAPPED) && tick == 2'd0);

    // Clear every tag after a reset, so stale entries never match
    reg [4:0] sweep;

    always @(posedge clock)
        if (reset)
            sweep <= 5'd16;
        else if (sweep != 5'd0)
            sweep <= sweep - 5'd1;

    wire accept = segment_strobe && on_time && !reset && sweep == 5'd0;

    always @(posedge clock)
        if (reset || sweep != 5'd0)
            tags[sweep[3:0]] <= NO_CROSSING;
        else if (accept)
            tags[segment_crossing[3:0]] <= segment_crossing;

    always @(posedge clock)
        if (accept)
            entries[segment_crossing[3:0]] <= {segment_flagged, segment0, segment1};

    // Point at crossing N in word 1 while the word clock holds N + READ_DELAY
    wire [11:0] back = word_crossing >= READ_DELAY ? word_crossing - READ_DELAY
                                                   : word_crossing + ORBIT_LENGTH - READ_DELAY;

    always @(posedge word_clock)
        if (word_zero) begin
            read_crossing <= back;
            read_valid    <= word_crossing_valid;
        end

    // Read the entry and its tag without a register
    assign read_entry = entries[read_crossing[3:0]];
    assign read_match = tags[read_crossing[3:0]] == read_crossing;

    // Keep the fault of the last frame read as status
    always @(posedge word_clock)
        if (!word_zero)
            window_fault <= !read_valid || !read_match;

endmodule
