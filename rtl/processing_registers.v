// Processing-domain register decoder
module processing_registers #(
    parameter [11:0] LINK_OFFSET_DEFAULT = 12'd0,
    parameter [8:0]  LATENCY_DEFAULT     = 9'd100
) (
    input  wire          clock,
    input  wire          reset,

    input  wire [15:0]   address,
    input  wire [31:0]   write_data,
    input  wire          write,
    input  wire          read,
    output reg  [31:0]   read_data,
    output reg           acknowledge,
    output reg           reject,

    output reg  [11:0]   link_offset,
    output reg  [8:0]    level0_latency,
    output reg           calibration_select,
    output reg           calibration_write,
    output reg  [11:0]   calibration_address,
    output reg  [7:0]    calibration_data,
    input  wire          calibration_done,
    input  wire          calibration_refused,

    input  wire [11:0]   crossing,
    input  wire [15:0]   orbit,
    input  wire [15:0]   rejected_commands,
    input  wire [15:0]   reserved_commands,
    input  wire [31:0]   accept_count,
    output wire [4:0]    link_pair,
    input  wire [31:0]   link_pair_status,
    input  wire [63:0]   side_errors,
    input  wire [31:0]   candidate_overflow,
    input  wire [6*32-1:0] invalid_hits,
    input  wire          copy_in_use,
    input  wire [15:0]   copy_orbit
);

    // Keep the settings through every reset but power-up
    initial begin
        link_offset        = LINK_OFFSET_DEFAULT;
        level0_latency     = LATENCY_DEFAULT;
        calibration_select = 1'b0;
    end

    // Decode the address
    wire       link_page = address[15:7] == 9'h004 && address[1:0] == 2'd0;
    wire       invalid_page = address >= 16'h0301 && address <= 16'h0306;
    wire       calibration_page = address[15:12] == 4'h1 && address[10:8] <= 3'd5
                                  && address[7:0] <= 8'd223;

    // Pick the wide status words a cycle ahead of the answer
    // The address is held for the whole access, so the registered words are
    // those of this address when the answer is formed.
    reg [31:0] link_word;
    reg [31:0] invalid_word;
    integer    layer;

    assign link_pair = address[6:2];

    always @(posedge clock) begin
        link_word    <= link_pair_status;
        invalid_word <= 32'd0;
        for (layer = 0; layer < 6; layer = layer + 1)
            if (address[2:0] == layer[2:0] + 3'd1)
                invalid_word <= invalid_hits[32 * layer +: 32];
    end

    reg [31:0] status_word;
    reg        status_known;

    always @* begin
        status_known = 1'b1;
        status_word  = 32'd0;
        case (address)
            16'h0100: status_word = {20'd0, link_offset};
            16'h0101: status_word = {23'd0, level0_latency};
            16'h0102: status_word = {orbit, 4'd0, crossing};
            16'h0103: status_word = {reserved_commands, rejected_commands};
            16'h0104: status_word = accept_count;
            16'h0280: status_word = side_errors[31:0];
            16'h0281: status_word = side_errors[63:32];
            16'h0300: status_word = candidate_overflow;
            16'h0400: status_word = {31'd0, calibration_select};
            16'h0401: status_word = {copy_orbit, 15'd0, copy_in_use};
            default:
                if (invalid_page)
                    status_word = invalid_word;
                else if (link_page)
                    status_word = link_word;
                else
                    status_known = 1'b0;
        endcase
    end

    // Answer every access, a calibration write once the table has taken it
    reg waiting;
    reg reading;

    always @(posedge clock)
        if (reset) begin
            read_data         <= 32'd0;
            acknowledge       <= 1'b0;
            reject            <= 1'b0;
            calibration_write <= 1'b0;
            waiting           <= 1'b0;
            reading           <= 1'b0;
        end else begin
            acknowledge       <= 1'b0;
            reject            <= 1'b0;
            calibration_write <= 1'b0;

            reading <= read;
            if (reading) begin
                acknowledge <= 1'b1;
                read_data   <= status_word;
                reject      <= !status_known;
            end

            if (write) begin
                read_data <= 32'd0;
                if (calibration_page) begin
                    calibration_write   <= 1'b1;
                    calibration_address <= address[11:0];
                    calibration_data    <= write_data[7:0];
                    waiting             <= 1'b1;
                end else begin
                    acknowledge <= 1'b1;
                    reject      <= 1'b0;
                    case (address)
                        16'h0100: link_offset <= write_data[11:0];
                        16'h0101:
                            if (write_data >= 32'd20 && write_data <= 32'd400)
                                level0_latency <= write_data[8:0];
                            else
                                reject <= 1'b1;
                        16'h0400: calibration_select <= write_data[0];
                        default: reject <= 1'b1;
                    endcase
                end
            end

            if (waiting && calibration_done) begin
                waiting     <= 1'b0;
                acknowledge <= 1'b1;
                reject      <= calibration_refused;
            end
        end

endmodule
