// Ethernet, ARP, IPv4 and UDP header check
module ethernet_parser #(
    parameter [47:0] BOARD_MAC     = 48'h025343430001,
    parameter [31:0] BOARD_ADDRESS = 32'hC0A80A02,
    parameter [15:0] REGISTER_PORT = 16'd50624
) (
    input  wire         clock,
    input  wire         reset,

    input  wire         read_valid,
    input  wire [7:0]   read_data,
    input  wire         read_last,
    output wire         read_ready,

    output reg          arp_valid,
    output reg          arp_is_request,
    output wire [47:0]  arp_sender_mac,
    output wire [31:0]  arp_sender_address,

    output reg          request_valid,
    output wire [47:0]  request_mac,
    output wire [31:0]  request_address,
    output wire [15:0]  request_port,
    output wire [127:0] request_payload,
    output reg          request_dropped,
    output reg          frame_seen
);

    localparam [15:0] TYPE_IPV4 = 16'h0800;
    localparam [15:0] TYPE_ARP  = 16'h0806;

    // Register every byte before the checks, and pause after a frame's last
    // byte until the frame has been judged
    // The fields of a frame are passed on straight from the parsing registers,
    // and the next frame changes none of them before its seventh byte.
    reg        hold;
    reg  [2:0] ending;
    reg        take;
    reg  [7:0] in_data;
    reg        in_last;

    assign read_ready = !hold;

    reg  [10:0] position;
    reg  [10:0] frame_length;

    // Decode the position of each byte as it is registered
    // The flags below belong to the byte in in_data, so the checks read only
    // registers. They are decoded from the load count, which leads the byte by
    // one cycle and therefore needs no adder in front of the decode.
    reg  [10:0] load_index;
    wire        near = load_index[10:6] == 5'd0;
    wire [5:0]  index = load_index[5:0];

    reg        at_target_mac;
    reg        at_source_mac;
    reg        at_type;
    reg        at_type_low;
    reg        at_arp_fixed;
    reg        at_operation;
    reg        at_sender_mac;
    reg        at_sender_address;
    reg        at_target_address;
    reg        at_ip_check;
    reg        at_total_length;
    reg        at_ip_source;
    reg        at_ip_target;
    reg        at_source_port;
    reg        at_target_port;
    reg        at_udp_length;
    reg        at_udp_checksum;
    reg        at_payload;
    reg        at_ip_word;
    reg        at_udp_word;
    reg  [7:0] expected_mac;
    reg  [7:0] expected_address;
    reg  [7:0] expected_fixed;
    reg  [7:0] expected_ip;
    reg  [7:0] ip_mask;

    // Look positions up as bits of constant masks
    // Yosys maps a comparison with a constant onto a carry chain, and a bit of a
    // constant picked by the index takes far fewer cells.
    function [63:0] span;
        input integer low;
        input integer high;
        integer k;
        begin
            span = 64'd0;
            for (k = 0; k < 64; k = k + 1)
                if (k >= low && k < high)
                    span[k] = 1'b1;
        end
    endfunction

    localparam [63:0] ODD = {32{2'b10}};
    localparam [63:0] TARGET_MAC_BYTES     = span(0, 6);
    localparam [63:0] SOURCE_MAC_BYTES     = span(6, 12);
    localparam [63:0] TYPE_BYTES           = span(12, 14);
    localparam [63:0] ARP_FIXED_BYTES      = span(14, 21);
    localparam [63:0] OPERATION_BYTES      = span(20, 22);
    localparam [63:0] SENDER_MAC_BYTES     = span(22, 28);
    localparam [63:0] SENDER_ADDRESS_BYTES = span(28, 32);
    localparam [63:0] TARGET_ADDRESS_BYTES = span(38, 42);
    localparam [63:0] IP_CHECK_BYTES       = span(14, 15) | span(20, 22) | span(23, 24);
    localparam [63:0] TOTAL_LENGTH_BYTES   = span(16, 18);
    localparam [63:0] IP_SOURCE_BYTES      = span(26, 30);
    localparam [63:0] IP_TARGET_BYTES      = span(30, 34);
    localparam [63:0] SOURCE_PORT_BYTES    = span(34, 36);
    localparam [63:0] TARGET_PORT_BYTES    = span(36, 38);
    localparam [63:0] UDP_LENGTH_BYTES     = span(38, 40);
    localparam [63:0] PAYLOAD_BYTES        = span(42, 58);
    localparam [63:0] IP_WORD_BYTES        = span(15, 34) & ODD;
    localparam [63:0] UDP_WORD_BYTES       = span(27, 58) & ODD;

    function [7:0] mac_byte;
        input [47:0] value;
        input [2:0]  lane;
        mac_byte = value[47 - 8 * lane -: 8];
    endfunction

    function [7:0] address_byte;
        input [31:0] value;
        input [1:0]  lane;
        address_byte = value[31 - 8 * lane -: 8];
    endfunction

    // Count the bytes as they are registered, from 0 at each frame
    always @(posedge clock)
        if (reset) begin
            hold       <= 1'b0;
            take       <= 1'b0;
            in_data    <= 8'd0;
            in_last    <= 1'b0;
            load_index <= 11'd0;
        end else begin
            if (read_valid && !hold)
                load_index <= read_last ? 11'd0 : load_index == 11'h7FF ? load_index : load_index + 11'd1;
            take    <= read_valid && !hold;
            in_data <= read_data;
            in_last <= read_valid && !hold && read_last;
            if (read_valid && !hold && read_last)
                hold <= 1'b1;
            else if (ending == 3'd3)
                hold <= 1'b0;
        end

    always @(posedge clock) begin
        at_target_mac     <= near && TARGET_MAC_BYTES[index];
        at_source_mac     <= near && SOURCE_MAC_BYTES[index];
        at_type           <= near && TYPE_BYTES[index];
        at_type_low       <= near && index == 6'd13;
        at_arp_fixed      <= near && ARP_FIXED_BYTES[index];
        at_operation      <= near && OPERATION_BYTES[index];
        at_sender_mac     <= near && SENDER_MAC_BYTES[index];
        at_sender_address <= near && SENDER_ADDRESS_BYTES[index];
        at_target_address <= near && TARGET_ADDRESS_BYTES[index];
        at_ip_check       <= near && IP_CHECK_BYTES[index];
        at_total_length   <= near && TOTAL_LENGTH_BYTES[index];
        at_ip_source      <= near && IP_SOURCE_BYTES[index];
        at_ip_target      <= near && IP_TARGET_BYTES[index];
        at_source_port    <= near && SOURCE_PORT_BYTES[index];
        at_target_port    <= near && TARGET_PORT_BYTES[index];
        at_udp_length     <= near && UDP_LENGTH_BYTES[index];
        at_udp_checksum   <= near && index == 6'd41;
        at_payload        <= near && PAYLOAD_BYTES[index];
        at_ip_word        <= near && IP_WORD_BYTES[index];
        at_udp_word       <= near && UDP_WORD_BYTES[index];
        expected_mac      <= mac_byte(BOARD_MAC, index[2:0]);
        expected_address  <= address_byte(BOARD_ADDRESS, index[1:0] - 2'd2);
        case (index)
            6'd15:   expected_fixed <= 8'h01;
            6'd16:   expected_fixed <= 8'h08;
            6'd18:   expected_fixed <= 8'h06;
            6'd19:   expected_fixed <= 8'h04;
            default: expected_fixed <= 8'h00;
        endcase
        expected_ip <= index == 6'd14 ? 8'h45 : index == 6'd23 ? 8'h11 : 8'h00;
        ip_mask     <= index == 6'd20 ? 8'h3F : 8'hFF;
    end

    reg          unicast;
    reg          broadcast;
    reg  [47:0]  source_mac;
    reg  [7:0]   type_high;
    reg          header_good;
    reg  [15:0]  operation;
    reg  [31:0]  source_address;
    reg          target_match;
    reg  [15:0]  total_length;
    reg  [15:0]  ip_sum;
    reg  [15:0]  udp_sum;
    reg  [15:0]  source_port;
    reg  [15:0]  target_port;
    reg  [15:0]  udp_length;
    reg          udp_checksum_zero;
    reg  [7:0]   previous;
    reg  [127:0] payload;

    assign arp_sender_mac     = source_mac;
    assign arp_sender_address = source_address;
    assign request_mac        = source_mac;
    assign request_address    = source_address;
    assign request_port       = source_port;
    assign request_payload    = payload;

    function [15:0] fold;
        input [16:0] sum;
        fold = sum[15:0] + {15'd0, sum[16]};
    endfunction

    // Add each 16-bit word a cycle after its second byte arrives
    reg  [15:0] word;
    reg         add_ip;
    reg         add_udp;

    reg  is_arp;
    reg  is_ipv4;
    wire for_board = is_ipv4 && header_good && target_match && unicast && ip_sum == 16'hFFFF;
    reg  length_minimum;
    reg  length_inside;
    reg  length_present;
    wire register_datagram = target_port == REGISTER_PORT && udp_length == 16'd24;

    // Judge the frame after its last byte
    reg        arp_done;
    reg        addressed;
    reg        datagram_done;
    reg        register_done;
    reg [16:0] udp_total;

    always @(posedge clock)
        if (reset) begin
            position          <= 11'd0;
            frame_length      <= 11'd0;
            ending            <= 3'd0;
            unicast           <= 1'b1;
            broadcast         <= 1'b1;
            source_mac        <= 48'd0;
            type_high         <= 8'd0;
            is_arp            <= 1'b0;
            is_ipv4           <= 1'b0;
            header_good       <= 1'b1;
            operation         <= 16'd0;
            source_address    <= 32'd0;
            target_match      <= 1'b1;
            total_length      <= 16'd0;
            ip_sum            <= 16'd0;
            udp_sum           <= 16'd0;
            source_port       <= 16'd0;
            target_port       <= 16'd0;
            udp_length        <= 16'd0;
            udp_checksum_zero <= 1'b0;
            previous          <= 8'd0;
            payload           <= 128'd0;
            word              <= 16'd0;
            add_ip            <= 1'b0;
            add_udp           <= 1'b0;
            arp_done          <= 1'b0;
            addressed         <= 1'b0;
            length_minimum    <= 1'b0;
            length_inside     <= 1'b0;
            length_present    <= 1'b0;
            datagram_done     <= 1'b0;
            register_done     <= 1'b0;
            udp_total         <= 17'd0;
            arp_valid         <= 1'b0;
            arp_is_request    <= 1'b0;
            request_valid     <= 1'b0;
            request_dropped   <= 1'b0;
            frame_seen        <= 1'b0;
        end else begin
            arp_valid       <= 1'b0;
            request_valid   <= 1'b0;
            request_dropped <= 1'b0;
            frame_seen      <= 1'b0;
            add_ip          <= 1'b0;
            add_udp         <= 1'b0;

            if (take) begin
                previous <= in_data;
                word     <= {previous, in_data};
                if (position != 11'h7FF)
                    position <= position + 11'd1;

                // Addresses and type
                if (at_target_mac) begin
                    unicast   <= unicast && in_data == expected_mac;
                    broadcast <= broadcast && in_data == 8'hFF;
                end
                if (at_source_mac)
                    source_mac <= {source_mac[39:0], in_data};
                if (at_type)
                    type_high <= in_data;
                if (at_type_low) begin
                    is_arp  <= {type_high, in_data} == TYPE_ARP;
                    is_ipv4 <= {type_high, in_data} == TYPE_IPV4;
                end

                // ARP body
                if (is_arp) begin
                    if (at_arp_fixed)
                        header_good <= header_good && in_data == expected_fixed;
                    if (at_operation)
                        operation <= {operation[7:0], in_data};
                    if (at_sender_mac)
                        source_mac <= {source_mac[39:0], in_data};
                    if (at_sender_address)
                        source_address <= {source_address[23:0], in_data};
                    if (at_target_address)
                        target_match <= target_match && in_data == expected_address;
                end

                // IPv4 and UDP headers
                if (is_ipv4) begin
                    add_ip  <= at_ip_word;
                    add_udp <= at_udp_word;
                    if (at_ip_check)
                        header_good <= header_good && (in_data & ip_mask) == expected_ip;
                    if (at_total_length)
                        total_length <= {total_length[7:0], in_data};
                    if (at_ip_source)
                        source_address <= {source_address[23:0], in_data};
                    if (at_ip_target)
                        target_match <= target_match && in_data == expected_address;
                    if (at_source_port)
                        source_port <= {source_port[7:0], in_data};
                    if (at_target_port)
                        target_port <= {target_port[7:0], in_data};
                    if (at_udp_length)
                        udp_length <= {udp_length[7:0], in_data};
                    if (at_udp_checksum)
                        udp_checksum_zero <= previous == 8'd0 && in_data == 8'd0;
                    if (at_payload)
                        payload <= {payload[119:0], in_data};
                end

                if (in_last) begin
                    position     <= 11'd0;
                    frame_length <= position + 11'd1;
                    ending       <= 3'd1;
                end
            end

            // Sum the IPv4 header, and the UDP pseudo-header, header and payload
            if (add_ip)
                ip_sum <= fold({1'b0, ip_sum} + {1'b0, word});
            if (add_udp)
                udp_sum <= fold({1'b0, udp_sum} + {1'b0, word});

            // Judge the frame in three steps once its last byte is in
            case (ending)
                3'd1: begin
                    ending        <= 3'd2;
                    arp_done      <= is_arp && header_good && target_match && (unicast || broadcast)
                                     && (operation == 16'd1 || operation == 16'd2);
                    addressed      <= for_board;
                    length_minimum <= (total_length[15:5] != 11'd0 || total_length[4:2] == 3'b111)
                                      && udp_length[15:3] != 13'd0;
                    length_inside  <= udp_length <= total_length - 16'd20;
                    length_present <= frame_length >= udp_length[10:0] + 11'd34;
                    register_done  <= register_datagram;
                    udp_total     <= {1'b0, udp_sum} + {1'b0, udp_length};
                end
                3'd2: begin
                    ending        <= 3'd3;
                    udp_total     <= {1'b0, fold(udp_total)} + 17'h00011;
                    datagram_done <= addressed && length_minimum && length_inside && length_present;
                end
                3'd3: begin
                    ending          <= 3'd0;
                    frame_seen      <= 1'b1;
                    arp_valid       <= arp_done;
                    arp_is_request  <= operation == 16'd1;
                    request_valid   <= datagram_done && register_done
                                       && (udp_checksum_zero || fold(udp_total) == 16'hFFFF);
                    request_dropped <= datagram_done && !register_done;

                    // Clear the frame's checks
                    unicast           <= 1'b1;
                    broadcast         <= 1'b1;
                    header_good       <= 1'b1;
                    target_match      <= 1'b1;
                    type_high         <= 8'd0;
                    is_arp            <= 1'b0;
                    is_ipv4           <= 1'b0;
                    ip_sum            <= 16'd0;
                    udp_sum           <= 16'd0;
                    total_length      <= 16'd0;
                    udp_length        <= 16'd0;
                    target_port       <= 16'd0;
                    udp_checksum_zero <= 1'b0;
                end
                default: ;
            endcase
        end

endmodule
