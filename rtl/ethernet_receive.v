// Ethernet frame receive and check
module ethernet_receive #(
    parameter MAXIMUM_LENGTH = 1522
) (
    input  wire       clock,
    input  wire       reset,
    input  wire [7:0] rx_data,
    input  wire       rx_valid,
    input  wire       rx_error,

    output reg        byte_valid,
    output reg  [7:0] byte_data,
    output reg        frame_end,
    output reg        frame_good
);

    localparam IDLE     = 2'd0;
    localparam PREAMBLE = 2'd1;
    localparam FRAME    = 2'd2;
    localparam SKIP     = 2'd3;

    // Residue of the reflected register after a frame and its check sequence
    localparam [31:0] RESIDUE = 32'hDEBB20E3;

    reg  [1:0]  state;
    reg  [31:0] crc;
    reg  [10:0] length;
    wire        past_delay = length[10:3] != 8'd0 || length[2:0] >= 3'd5;
    reg         damaged;
    reg  [39:0] delay;

    wire [31:0] crc_next;

    ethernet_crc frame_check (
        .crc_in  (crc),
        .data    (rx_data),
        .crc_out (crc_next)
    );

    // Hold the last four bytes back so that the check sequence never leaves
    always @(posedge clock)
        if (reset) begin
            state      <= IDLE;
            crc        <= 32'hFFFFFFFF;
            length     <= 11'd0;
            damaged    <= 1'b0;
            delay      <= 40'd0;
            byte_valid <= 1'b0;
            byte_data  <= 8'd0;
            frame_end  <= 1'b0;
            frame_good <= 1'b0;
        end else begin
            byte_valid <= 1'b0;
            frame_end  <= 1'b0;
            frame_good <= 1'b0;

            case (state)
                IDLE, PREAMBLE:
                    if (rx_valid) begin
                        crc     <= 32'hFFFFFFFF;
                        length  <= 11'd0;
                        damaged <= 1'b0;
                        if (rx_error)
                            state <= SKIP;
                        else if (rx_data == 8'hD5)
                            state <= FRAME;
                        else if (rx_data == 8'h55)
                            state <= PREAMBLE;
                        else
                            state <= SKIP;
                    end else begin
                        state <= IDLE;
                    end

                FRAME:
                    if (rx_valid) begin
                        crc   <= crc_next;
                        delay <= {delay[31:0], rx_data};
                        if (length != 11'h7FF)
                            length <= length + 11'd1;
                        if (rx_error || length >= MAXIMUM_LENGTH)
                            damaged <= 1'b1;
                        if (past_delay) begin
                            byte_valid <= 1'b1;
                            byte_data  <= delay[39:32];
                        end
                    end else begin
                        state      <= IDLE;
                        byte_valid <= past_delay;
                        byte_data  <= delay[39:32];
                        frame_end  <= 1'b1;
                        frame_good <= !damaged && crc == RESIDUE && length >= 11'd64;
                    end

                default:
                    if (!rx_valid)
                        state <= IDLE;
            endcase
        end

endmodule
