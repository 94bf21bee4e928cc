// ARP replies and readout host lookup
module address_resolution #(
    parameter RETRY_CYCLES = 131072
) (
    input  wire        clock,
    input  wire        reset,

    input  wire        arp_valid,
    input  wire        arp_is_request,
    input  wire [47:0] arp_sender_mac,
    input  wire [31:0] arp_sender_address,

    input  wire [31:0] readout_address,
    output reg  [47:0] readout_mac,
    output reg         readout_resolved,

    output wire        send_valid,
    output wire        send_is_reply,
    output wire [47:0] send_mac,
    output wire [31:0] send_address,
    input  wire        send_accept
);

    reg        reply_pending;
    reg [47:0] reply_mac;
    reg [31:0] reply_address;
    reg        query_pending;
    reg [31:0] looked_up;
    reg [17:0] retry_timer;
    reg        retry_due;

    // Register the address comparisons a cycle ahead of their use
    reg        arp_seen;
    reg        arp_request_seen;
    reg [47:0] seen_mac;
    reg [31:0] seen_address;
    reg        from_readout;
    reg        readout_on;
    reg        readout_changed;

    always @(posedge clock) begin
        arp_seen         <= arp_valid && !reset;
        arp_request_seen <= arp_is_request;
        seen_mac         <= arp_sender_mac;
        seen_address     <= arp_sender_address;
        from_readout     <= arp_sender_address == readout_address;
        readout_on       <= readout_address != 32'd0;
        readout_changed  <= readout_address != looked_up && !readout_changed;
    end

    // Compare the retry timer a cycle ahead
    always @(posedge clock)
        retry_due <= !reset && retry_timer == RETRY_CYCLES - 2;

    assign send_valid    = reply_pending || query_pending;
    assign send_is_reply = reply_pending;
    assign send_mac      = reply_mac;
    assign send_address  = reply_pending ? reply_address : readout_address;

    always @(posedge clock)
        if (reset) begin
            reply_pending    <= 1'b0;
            reply_mac        <= 48'd0;
            reply_address    <= 32'd0;
            query_pending    <= 1'b0;
            looked_up        <= 32'd0;
            retry_timer      <= 18'd0;
            readout_mac      <= 48'd0;
            readout_resolved <= 1'b0;
        end else begin
            // Answer the latest request for the board's address
            if (send_accept && reply_pending)
                reply_pending <= 1'b0;
            if (arp_seen && arp_request_seen) begin
                reply_pending <= 1'b1;
                reply_mac     <= seen_mac;
                reply_address <= seen_address;
            end

            // Ask for the readout host until it answers, and again after the address changes
            if (send_accept && !reply_pending)
                query_pending <= 1'b0;
            retry_timer <= retry_timer + 18'd1;
            if (readout_changed) begin
                looked_up        <= readout_address;
                readout_resolved <= 1'b0;
                query_pending    <= readout_address != 32'd0;
                retry_timer      <= 18'd0;
            end else if (!readout_resolved && readout_on && retry_due) begin
                query_pending <= 1'b1;
                retry_timer   <= 18'd0;
            end

            // Learn the readout host from anything it sends by ARP
            if (arp_seen && readout_on && from_readout && !readout_changed) begin
                readout_mac      <= seen_mac;
                readout_resolved <= 1'b1;
                query_pending    <= 1'b0;
            end
        end

endmodule
