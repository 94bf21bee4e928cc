// Readout datagram packing
module readout_packetizer #(
    parameter TIMEOUT_CYCLES = 12500,
    parameter MAXIMUM_EVENTS = 7,
    parameter EVENT_BYTES    = 208
) (
    input  wire        clock,
    input  wire        reset,

    input  wire        event_valid,
    input  wire [7:0]  event_data,
    input  wire        event_last,
    output wire        event_ready,

    input  wire [31:0] readout_address,
    input  wire        readout_resolved,
    input  wire [15:0] epoch,

    output wire        send_request,
    output wire [10:0] send_length,
    input  wire        send_accept,
    input  wire        send_done,
    input  wire [10:0] send_byte_address,
    output wire [7:0]  send_data,

    output reg  [31:0] last_number,
    output reg  [15:0] truncated_events,
    output reg  [15:0] datagrams_sent
);

    localparam HEADER_BYTES = 11'd8;

    // Datagram stores, one being filled while the other is sent
    reg [7:0] store [0:4095];

    reg        fill;
    reg [10:0] fill_length [0:1];
    reg [2:0]  fill_count [0:1];
    reg [1:0]  closed;
    reg [1:0]  open_events;
    reg [13:0] timer;
    reg [10:0] offset;
    reg [7:0]  event_offset;
    reg        in_event;
    reg        sending;
    reg        sender;
    reg [31:0] datagram_number;
    reg        truncated_seen;
    reg [1:0]  truncated_flag;

    // Register the enable, a cycle late as the register write itself
    reg enabled;

    always @(posedge clock)
        enabled <= !reset && readout_address != 32'd0;

    // Decide at the first byte of an event whether it is kept
    reg  keep_event;
    wire keep = in_event ? keep_event : enabled;

    // Take events into the open store unless it is closed or the time is nearly up
    // An event is only begun when it can end before the timeout, so the timeout
    // never waits on a half-copied event.
    wire fill_open = !closed[fill];

    // Compare the timer a cycle ahead, which moves both limits by one cycle
    reg  timer_near;
    reg  timer_expired;
    wire timer_restart;

    always @(posedge clock) begin
        timer_near    <= !timer_restart && timer >= TIMEOUT_CYCLES - EVENT_BYTES - 9;
        timer_expired <= !timer_restart && timer >= TIMEOUT_CYCLES - 2;
    end

    wire near_end = open_events[fill] && timer_near;
    assign event_ready = in_event ? (!keep_event || fill_open) : (!enabled || (fill_open && !near_end));
    wire take = event_valid && event_ready;
    wire store_byte = take && keep;
    assign timer_restart = store_byte && !in_event && !open_events[fill];

    // Close the store at seven events or at the timeout
    wire close_full = store_byte && event_last && fill_count[fill] == MAXIMUM_EVENTS - 1;
    wire close_time = enabled && fill_open && open_events[fill] && !in_event && !take
                      && timer_expired;

    always @(posedge clock)
        if (store_byte)
            store[{fill, offset}] <= event_data;

    always @(posedge clock)
        if (reset) begin
            fill             <= 1'b0;
            fill_length[0]   <= HEADER_BYTES;
            fill_length[1]   <= HEADER_BYTES;
            fill_count[0]    <= 3'd0;
            fill_count[1]    <= 3'd0;
            closed           <= 2'b00;
            open_events      <= 2'b00;
            timer            <= 14'd0;
            offset           <= HEADER_BYTES;
            event_offset     <= 8'd0;
            in_event         <= 1'b0;
            keep_event       <= 1'b0;
            sending          <= 1'b0;
            sender           <= 1'b0;
            datagram_number  <= 32'd0;
            last_number      <= 32'd0;
            truncated_seen   <= 1'b0;
            truncated_flag   <= 2'b00;
            truncated_events <= 16'd0;
            datagrams_sent   <= 16'd0;
        end else begin
            if (open_events[fill] && timer != 14'h3FFF)
                timer <= timer + 14'd1;

            // Copy and count the events
            if (take) begin
                in_event     <= !event_last;
                keep_event   <= keep;
                event_offset <= event_last ? 8'd0 : event_offset + 8'd1;
                if (event_offset == 8'd1 && event_data[0]) begin
                    truncated_events <= truncated_events + 16'd1;
                    truncated_seen   <= 1'b1;
                end
            end
            if (store_byte) begin
                offset <= offset + 11'd1;
                if (timer_restart) begin
                    open_events[fill] <= 1'b1;
                    timer             <= 14'd0;
                end
                if (event_last) begin
                    fill_length[fill] <= offset + 11'd1;
                    fill_count[fill]  <= fill_count[fill] + 3'd1;
                end
            end

            if (close_full || close_time) begin
                closed[fill]         <= 1'b1;
                open_events[fill]    <= 1'b0;
                truncated_flag[fill] <= truncated_seen;
                truncated_seen       <= 1'b0;
                fill              <= !fill;
                offset            <= HEADER_BYTES;
            end

            // Send a closed store, or drop it while readout is off
            if (!sending && closed[sender] && enabled && readout_resolved)
                sending <= 1'b1;
            if (!sending && closed[sender] && !enabled) begin
                closed[sender]      <= 1'b0;
                fill_length[sender] <= HEADER_BYTES;
                fill_count[sender]  <= 3'd0;
                sender              <= !sender;
            end
            if (send_done) begin
                sending             <= 1'b0;
                closed[sender]      <= 1'b0;
                fill_length[sender] <= HEADER_BYTES;
                fill_count[sender]  <= 3'd0;
                sender              <= !sender;
                datagram_number     <= datagram_number + 32'd1;
                last_number         <= datagram_number;
                datagrams_sent      <= datagrams_sent + 16'd1;
            end

            // Drop a partly filled store when readout is off between events
            if (!enabled && !closed[fill] && !in_event) begin
                open_events[fill] <= 1'b0;
                fill_length[fill] <= HEADER_BYTES;
                fill_count[fill]  <= 3'd0;
                offset            <= HEADER_BYTES;
            end
        end

    // Present the datagram header and the stored events
    reg        requested;
    reg [7:0]  header_byte;
    reg [7:0]  stored_byte;
    reg        header_select;
    reg        select_delayed;
    reg [7:0]  data;

    always @(posedge clock)
        if (reset)
            requested <= 1'b0;
        else if (send_accept)
            requested <= 1'b0;
        else if (!sending && closed[sender] && enabled && readout_resolved)
            requested <= 1'b1;

    assign send_request = requested;
    assign send_length  = fill_length[sender];
    assign send_data    = data;

    // Take the block RAM's output into a register before the header select,
    // because its clock-to-output delay leaves too little of the cycle for logic,
    // and register the shared address before the header's own select.
    reg [7:0]  stored_delayed;
    reg [2:0]  header_lane;

    always @(posedge clock) begin
        stored_byte    <= store[{sender, send_byte_address}];
        header_lane    <= send_byte_address[2:0];
        header_select  <= send_byte_address[10:3] == 8'd0;
        stored_delayed <= stored_byte;
        select_delayed <= header_select;
        data           <= select_delayed ? header_byte : stored_delayed;
        case (header_lane)
            3'd0: header_byte <= epoch[15:8];
            3'd1: header_byte <= epoch[7:0];
            3'd2: header_byte <= {5'd0, fill_count[sender]};
            3'd3: header_byte <= {7'd0, truncated_flag[sender]};
            3'd4: header_byte <= datagram_number[31:24];
            3'd5: header_byte <= datagram_number[23:16];
            3'd6: header_byte <= datagram_number[15:8];
            default: header_byte <= datagram_number[7:0];
        endcase
    end

endmodule
