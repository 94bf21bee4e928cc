// Ethernet frame transmit with ARP and UDP headers
module ethernet_transmit #(
    parameter [47:0] BOARD_MAC     = 48'h025343430001,
    parameter [31:0] BOARD_ADDRESS = 32'hC0A80A02,
    parameter [15:0] REGISTER_PORT = 16'd50000,
    parameter [15:0] READOUT_PORT  = 16'd50001
) (
    input  wire        clock,
    input  wire        reset,

    input  wire        arp_valid,
    input  wire        arp_is_reply,
    input  wire [47:0] arp_target_mac,
    input  wire [31:0] arp_target_address,
    output wire        arp_accept,

    input  wire        reply_request,
    input  wire [47:0] reply_mac,
    input  wire [31:0] reply_address,
    input  wire [15:0] reply_port,
    input  wire [10:0] reply_length,
    output wire        reply_accept,
    output reg         reply_done,
    input  wire [7:0]  reply_data,

    input  wire        readout_request,
    input  wire [47:0] readout_mac,
    input  wire [31:0] readout_address,
    input  wire [15:0] readout_port,
    input  wire [10:0] readout_length,
    output wire        readout_accept,
    output reg         readout_done,
    input  wire [7:0]  readout_data,

    output reg  [10:0] payload_address,

    output reg  [7:0]  tx_data,
    output reg         tx_enable,
    output wire        tx_error
);

    localparam IDLE     = 3'd0;
    localparam PREAMBLE = 3'd1;
    localparam FRAME    = 3'd2;
    localparam CHECK    = 3'd3;
    localparam GAP      = 3'd4;

    localparam SOURCE_ARP     = 2'd0;
    localparam SOURCE_REPLY   = 2'd1;
    localparam SOURCE_READOUT = 2'd2;

    localparam HEADER_LENGTH = 11'd42;

    // The count runs from the first preamble byte to the last frame byte, eight
    // ahead of the frame position. The header is built three cycles ahead of
    // frame_byte and its kind decided one cycle ahead, which sets these leads.
    localparam integer HEADER_LEAD = 5;
    localparam integer KIND_LEAD   = 7;
    localparam [10:0]  PAYLOAD_LEAD = HEADER_LENGTH + KIND_LEAD[10:0];

    // Fold the constant words of the IPv4 header once
    localparam [19:0] HEADER_CONSTANT = 20'h04500 + 20'h04000 + 20'h04011
                                      + {4'd0, BOARD_ADDRESS[31:16]} + {4'd0, BOARD_ADDRESS[15:0]};

    assign tx_error = 1'b0;

    reg  [2:0]  state;
    reg  [10:0] count;
    reg  [10:0] frame_length;
    reg  [1:0]  source;
    reg         arp_frame;
    reg  [7:0]  operation;
    reg  [47:0] target_mac;
    reg  [31:0] target_address;
    reg  [15:0] source_port;
    reg  [15:0] target_port;
    reg  [10:0] length;
    reg  [15:0] identification;
    reg  [19:0] checksum_sum;
    reg  [15:0] checksum;

    wire        short = length[10:5] == 6'd0 && (!length[4] || length[3:1] == 3'd0);
    reg  [15:0] ip_length;
    reg  [15:0] udp_length;

    // Ask for payload bytes three cycles ahead, for a block RAM and two registers
    // The address runs as a counter of its own, three behind the header length.
    localparam [10:0] ADDRESS_START = 11'd0 - (HEADER_LENGTH - 11'd3);

    // Pick the next frame, ARP first and readout last
    wire        start = state == IDLE;
    wire        take_arp = start && arp_valid;
    wire        take_reply = start && !take_arp && reply_request;
    wire        take_readout = start && !take_arp && !take_reply && readout_request;

    // Accept in the cycle that takes the descriptor, so a source can change it at once
    assign arp_accept     = take_arp;
    assign reply_accept   = take_reply;
    assign readout_accept = take_readout;


    // Lay out the constant bytes of both headers
    function [8*64-1:0] header_constants;
        input arp;
        integer k;
        reg [8*42-1:0] bytes;
        begin
            if (arp)
                bytes = {48'd0, BOARD_MAC, 16'h0806, 16'h0001, 16'h0800, 8'd6, 8'd4, 16'd0,
                         BOARD_MAC, BOARD_ADDRESS, 48'd0, 32'd0};
            else
                bytes = {48'd0, BOARD_MAC, 16'h0800, 8'h45, 8'h00, 16'd0, 16'd0, 16'h4000, 8'd64, 8'd17,
                         16'd0, BOARD_ADDRESS, 32'd0, 16'd0, 16'd0, 16'd0, 16'h0000};
            header_constants = {8*64{1'b0}};
            for (k = 0; k < 42; k = k + 1)
                header_constants[8*(k + HEADER_LEAD) +: 8] = bytes[8*(41 - k) +: 8];
        end
    endfunction

    // Mark header positions as count values, HEADER_LEAD ahead
    function [63:0] span;
        input integer low;
        input integer high;
        integer k;
        begin
            span = 64'd0;
            for (k = 0; k < 64; k = k + 1)
                if (k >= low + HEADER_LEAD && k < high + HEADER_LEAD)
                    span[k] = 1'b1;
        end
    endfunction

    localparam [8*64-1:0] ARP_CONSTANTS = header_constants(1'b1);
    localparam [8*64-1:0] UDP_CONSTANTS = header_constants(1'b0);
    localparam [63:0] MAC_BYTES           = span(0, 6);
    localparam [63:0] ARP_MAC_BYTES       = span(32, 38);
    localparam [63:0] ARP_ADDRESS_BYTES   = span(38, 42);
    localparam [63:0] UDP_ADDRESS_BYTES   = span(30, 34);
    localparam [63:0] OPERATION_BYTES     = span(21, 22);
    localparam [63:0] IP_LENGTH_BYTES     = span(16, 18);
    localparam [63:0] IDENTIFIER_BYTES    = span(18, 20);
    localparam [63:0] CHECKSUM_BYTES      = span(24, 26);
    localparam [63:0] SOURCE_PORT_BYTES   = span(34, 36);
    localparam [63:0] TARGET_PORT_BYTES   = span(36, 38);
    localparam [63:0] UDP_LENGTH_BYTES    = span(38, 40);

    // Build each header byte in three registered steps, three positions ahead
    // A byte is the constant of its position, or'ed with one byte of a field. The
    // position is decoded first, the field's byte picked next, and both merged last.
    // Positions are looked up as bits of constant masks, because Yosys maps a
    // comparison with a constant onto a carry chain.
    wire [5:0]  position = count[5:0];
    wire        near = count[10:6] == 5'd0;

    reg  [7:0]  constant_byte;
    reg         pick_mac;
    reg         pick_address;
    reg         pick_operation;
    reg  [5:0]  pick_pair;
    reg  [2:0]  field_lane;

    always @(posedge clock) begin
        constant_byte  <= !near ? 8'h00
                        : arp_frame ? ARP_CONSTANTS[8*position +: 8] | {8{!operation[1] && MAC_BYTES[position]}}
                        : UDP_CONSTANTS[8*position +: 8];
        pick_mac       <= near && (arp_frame ? operation[1] && (MAC_BYTES[position] || ARP_MAC_BYTES[position])
                                             : MAC_BYTES[position]);
        pick_address   <= near && (arp_frame ? ARP_ADDRESS_BYTES[position] : UDP_ADDRESS_BYTES[position]);
        pick_operation <= near && arp_frame && OPERATION_BYTES[position];
        pick_pair      <= {6{near && !arp_frame}} & {IP_LENGTH_BYTES[position], IDENTIFIER_BYTES[position],
                                                     CHECKSUM_BYTES[position], SOURCE_PORT_BYTES[position],
                                                     TARGET_PORT_BYTES[position], UDP_LENGTH_BYTES[position]};
        field_lane     <= position[2:0] - HEADER_LEAD[2:0];
    end

    // Pick the field bytes
    // Both address fields start two bytes before a four-byte boundary, and every
    // two-byte field starts on an even position.
    wire [1:0]  address_lane = {!field_lane[1], field_lane[0]};
    wire [15:0] pair_word = ({16{pick_pair[5]}} & ip_length) | ({16{pick_pair[4]}} & identification)
                          | ({16{pick_pair[3]}} & checksum) | ({16{pick_pair[2]}} & source_port)
                          | ({16{pick_pair[1]}} & target_port) | ({16{pick_pair[0]}} & udp_length);
    reg  [7:0]  constant_delayed;
    reg  [7:0]  mac_byte;
    reg  [7:0]  address_byte;
    reg  [7:0]  pair_byte;

    always @(posedge clock) begin
        constant_delayed <= constant_byte | (pick_operation ? operation : 8'h00);
        case (field_lane)
            3'd0:    mac_byte <= pick_mac ? target_mac[47:40] : 8'h00;
            3'd1:    mac_byte <= pick_mac ? target_mac[39:32] : 8'h00;
            3'd2:    mac_byte <= pick_mac ? target_mac[31:24] : 8'h00;
            3'd3:    mac_byte <= pick_mac ? target_mac[23:16] : 8'h00;
            3'd4:    mac_byte <= pick_mac ? target_mac[15:8] : 8'h00;
            default: mac_byte <= pick_mac ? target_mac[7:0] : 8'h00;
        endcase
        case (address_lane)
            2'd0:    address_byte <= pick_address ? target_address[31:24] : 8'h00;
            2'd1:    address_byte <= pick_address ? target_address[23:16] : 8'h00;
            2'd2:    address_byte <= pick_address ? target_address[15:8] : 8'h00;
            default: address_byte <= pick_address ? target_address[7:0] : 8'h00;
        endcase
        pair_byte        <= field_lane[0] ? pair_word[7:0] : pair_word[15:8];
    end

    // Prepare the header byte and the byte's kind a cycle ahead
    wire [7:0]  payload_byte = source == SOURCE_REPLY ? reply_data : readout_data;
    reg  [10:0] payload_end;
    reg  [10:0] frame_last;
    reg  [7:0]  header_next;
    reg         payload_next;
    reg         header_zone;

    // Decide the kind of the next frame byte from the count, KIND_LEAD ahead
    localparam [63:0] HEADER_SLOTS = span(KIND_LEAD - HEADER_LEAD, 42 + KIND_LEAD - HEADER_LEAD);
    localparam [63:0] PAYLOAD_SLOTS = span(42 + KIND_LEAD - HEADER_LEAD, 64 - HEADER_LEAD);
    wire in_header = near && HEADER_SLOTS[position];
    wire past_header = !near || PAYLOAD_SLOTS[position];

    always @(posedge clock) begin
        header_next  <= constant_delayed | mac_byte | address_byte | pair_byte;
        header_zone  <= in_header;
        payload_next <= !arp_frame && past_header && count < payload_end;
    end

    // Sequence the preamble, frame, check sequence and gap
    localparam KIND_NONE     = 2'd0;
    localparam KIND_PREAMBLE = 2'd1;
    localparam KIND_DATA     = 2'd2;
    localparam KIND_CHECK    = 2'd3;

    reg [1:0] kind;
    reg [7:0] frame_byte;

    always @(posedge clock)
        if (reset) begin
            state          <= IDLE;
            count          <= 11'd0;
            payload_address <= ADDRESS_START;
            frame_length   <= 11'd60;
            source         <= SOURCE_ARP;
            arp_frame      <= 1'b0;
            operation      <= 8'd0;
            target_mac     <= 48'd0;
            target_address <= 32'd0;
            source_port    <= 16'd0;
            target_port    <= 16'd0;
            length         <= 11'd0;
            identification <= 16'd0;
            checksum_sum   <= 20'd0;
            checksum       <= 16'd0;
            ip_length      <= 16'd0;
            udp_length     <= 16'd0;
            payload_end    <= 11'd0;
            frame_last     <= 11'd0;
            reply_done     <= 1'b0;
            readout_done   <= 1'b0;
            kind           <= KIND_NONE;
            frame_byte     <= 8'd0;
        end else begin
            reply_done     <= 1'b0;
            readout_done   <= 1'b0;
            kind           <= KIND_NONE;

            case (state)
                // Load the highest waiting source's descriptor in every idle cycle,
                // so the start only decides the state
                IDLE: begin
                    count           <= 11'd0;
                    payload_address <= ADDRESS_START;
                    if (take_arp || take_reply || take_readout)
                        state <= PREAMBLE;
                    if (arp_valid) begin
                        source         <= SOURCE_ARP;
                        arp_frame      <= 1'b1;
                        operation      <= arp_is_reply ? 8'd2 : 8'd1;
                        target_mac     <= arp_target_mac;
                        target_address <= arp_target_address;
                        length         <= 11'd0;
                    end else if (reply_request) begin
                        source         <= SOURCE_REPLY;
                        arp_frame      <= 1'b0;
                        operation      <= 8'd2;
                        target_mac     <= reply_mac;
                        target_address <= reply_address;
                        source_port    <= REGISTER_PORT;
                        target_port    <= reply_port;
                        length         <= reply_length;
                    end else begin
                        source         <= SOURCE_READOUT;
                        arp_frame      <= 1'b0;
                        operation      <= 8'd2;
                        target_mac     <= readout_mac;
                        target_address <= readout_address;
                        source_port    <= READOUT_PORT;
                        target_port    <= readout_port;
                        length         <= readout_length;
                    end
                end

                PREAMBLE: begin
                    kind       <= KIND_PREAMBLE;
                    frame_byte <= count == 11'd7 ? 8'hD5 : 8'h55;
                    count      <= count + 11'd1;
                    if (count == 11'd7)
                        state <= FRAME;

                    // Sum the header checksum while the preamble goes out
                    case (count[2:0])
                        3'd0: begin
                            ip_length    <= {5'd0, length} + 16'd28;
                            udp_length   <= {5'd0, length} + 16'd8;
                            payload_end  <= PAYLOAD_LEAD + length;
                            frame_length <= arp_frame || short ? 11'd60 : length + HEADER_LENGTH;
                            checksum_sum <= HEADER_CONSTANT + {4'd0, identification};
                        end
                        3'd1: begin
                            checksum_sum <= checksum_sum + {4'd0, ip_length};
                            frame_last   <= frame_length + 11'd7;
                        end
                        3'd2: checksum_sum <= checksum_sum + {4'd0, target_address[31:16]};
                        3'd3: checksum_sum <= checksum_sum + {4'd0, target_address[15:0]};
                        3'd4: checksum_sum <= {4'd0, checksum_sum[15:0]} + {16'd0, checksum_sum[19:16]};
                        3'd5: checksum <= ~(checksum_sum[15:0] + {12'd0, checksum_sum[19:16]});
                        default: ;
                    endcase
                end

                FRAME: begin
                    kind       <= KIND_DATA;
                    frame_byte <= payload_next ? payload_byte : header_zone ? header_next : 8'h00;
                    count           <= count + 11'd1;
                    payload_address <= payload_address + 11'd1;
                    if (count == frame_last) begin
                        state <= CHECK;
                        count <= 11'd0;
                        reply_done   <= source == SOURCE_REPLY;
                        readout_done <= source == SOURCE_READOUT;
                        if (!arp_frame)
                            identification <= identification + 16'd1;
                    end
                end

                CHECK: begin
                    kind  <= KIND_CHECK;
                    count <= count + 11'd1;
                    if (count == 11'd3) begin
                        state <= GAP;
                        count <= 11'd0;
                    end
                end

                default: begin
                    count <= count + 11'd1;
                    if (count == 11'd11)
                        state <= IDLE;
                end
            endcase
        end

    // Send the bytes and append the frame check sequence
    reg  [31:0] crc;
    wire [31:0] crc_next;

    ethernet_crc frame_check (
        .crc_in  (crc),
        .data    (frame_byte),
        .crc_out (crc_next)
    );

    always @(posedge clock)
        if (reset) begin
            crc       <= 32'hFFFFFFFF;
            tx_data   <= 8'd0;
            tx_enable <= 1'b0;
        end else begin
            tx_enable <= kind != KIND_NONE;
            case (kind)
                KIND_PREAMBLE: begin
                    tx_data <= frame_byte;
                    crc     <= 32'hFFFFFFFF;
                end
                KIND_DATA: begin
                    tx_data <= frame_byte;
                    crc     <= crc_next;
                end
                KIND_CHECK: begin
                    tx_data <= ~crc[7:0];
                    crc     <= {8'hFF, crc[31:8]};
                end
                default:
                    tx_data <= 8'd0;
            endcase
        end

endmodule
