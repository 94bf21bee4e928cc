// Register bus and Ethernet-domain registers
module register_bus #(
    parameter [31:0] BUILD           = 32'd0,
    parameter        TARGET_PATIENCE = 255
) (
    input  wire        clk_eth,
    input  wire        rst_eth,

    input  wire        request_valid,
    input  wire        request_write,
    input  wire [31:0] request_address,
    input  wire [31:0] request_data,
    input  wire        request_cancel,
    output reg         response_valid,
    output reg  [1:0]  response_status,
    output reg  [31:0] response_data,

    input  wire [15:0] epoch,
    input  wire        crossing_present,
    input  wire        crossing_lost,
    output reg         crossing_lost_clear,
    input  wire        locked_left,
    input  wire        locked_right,
    input  wire        locked_proc,
    input  wire        locked_eth,
    output reg  [3:0]  domain_reset,
    output reg  [31:0] readout_address,
    output reg  [15:0] readout_port,
    input  wire [15:0] truncated_events,
    input  wire [15:0] datagrams_sent,
    input  wire [15:0] receive_bad,
    input  wire [15:0] receive_dropped,

    input  wire        clk_proc,
    input  wire        rst_proc,
    output reg  [15:0] proc_address,
    output reg  [31:0] proc_write_data,
    output reg         proc_write,
    output reg         proc_read,
    input  wire [31:0] proc_read_data,
    input  wire        proc_acknowledge,
    input  wire        proc_reject
);

    localparam STATUS_OK      = 2'd0;
    localparam STATUS_REJECT  = 2'd1;
    localparam STATUS_TIMEOUT = 2'd2;

    localparam BOARD_ID = 32'h53434331;

    localparam IDLE   = 3'd0;
    localparam DECODE = 3'd1;
    localparam READ   = 3'd2;
    localparam LOCAL  = 3'd3;
    localparam REMOTE = 3'd4;

    wire [4:0] locks;

    level_crossing #(
        .WIDTH (4)
    ) lock_crossing (
        .target_clock (clk_eth),
        .source_level ({locked_eth, locked_proc, locked_right, locked_left}),
        .target_level (locks[4:1])
    );

    // Register the monitor outputs, which may come from far across the device
    reg present_registered;
    reg lost_registered;

    always @(posedge clk_eth) begin
        present_registered <= crossing_present;
        lost_registered    <= crossing_lost;
    end

    assign locks[0] = present_registered;

    // Hold a request until its answer or its withdrawal
    reg  [2:0]  state;
    reg         write;
    reg  [31:0] address;
    reg  [31:0] data;
    reg  [1:0]  request_tag;
    wire [1:0]  response_tag_sync;
    reg  [1:0]  response_tag_eth;
    reg         response_executed_eth;
    reg  [31:0] remote_data;
    reg         remote_reject;

    // Power-up values of the registers that an Ethernet reset keeps
    // The request fields and tag are kept too, so that an Ethernet reset in the
    // middle of an access cannot look like a new request to the target.
    initial begin
        domain_reset    = 4'd0;
        readout_address = 32'd0;
        readout_port    = 16'd0;
        write           = 1'b0;
        address         = 32'd0;
        data            = 32'd0;
        request_tag     = 2'b00;
    end

    wire local_address = address[31:16] != 16'd0 || address[15:8] == 8'h00 || address[15:8] == 8'h05;

    // Answer at once for a processing domain that is held in reset or has lost its clock
    wire proc_reset_sync;

    level_crossing proc_reset_crossing (
        .target_clock (clk_eth),
        .source_level (rst_proc),
        .target_level (proc_reset_sync)
    );

    wire proc_unavailable = domain_reset[2] || proc_reset_sync || !locks[3];

    function [1:0] gray_increment;
        input [1:0] value;
        case (value)
            2'b00:   gray_increment = 2'b01;
            2'b01:   gray_increment = 2'b11;
            2'b11:   gray_increment = 2'b10;
            default: gray_increment = 2'b00;
        endcase
    endfunction

    // Read an Ethernet-domain register in two registered steps
    // The address is decoded to one select bit per register first, and the
    // selected word is picked in the next cycle.
    reg [8:0]  select;
    reg        local_known_registered;
    reg        local_writable_registered;
    reg [31:0] local_data_registered;
    reg        local_registered;
    reg        set_domain_reset;
    reg        set_readout;
    reg        set_readout_port;
    reg        clear_clock_status;

    wire [31:0] words [0:8];

    assign words[0] = BOARD_ID;
    assign words[1] = BUILD;
    assign words[2] = {16'd0, epoch};
    assign words[3] = {23'd0, lost_registered, 3'd0, locks};
    assign words[4] = {28'd0, domain_reset};
    assign words[5] = readout_address;
    assign words[6] = {16'd0, readout_port};
    assign words[7] = {datagrams_sent, truncated_events};
    assign words[8] = {receive_dropped, receive_bad};

    integer w;
    reg [31:0] picked;

    always @* begin
        picked = 32'd0;
        for (w = 0; w < 9; w = w + 1)
            if (select[w])
                picked = picked | words[w];
    end

    always @(posedge clk_eth) begin
        select[0] <= address == 32'h0000;
        select[1] <= address == 32'h0001;
        select[2] <= address == 32'h0002;
        select[3] <= address == 32'h0003;
        select[4] <= address == 32'h0004;
        select[5] <= address == 32'h0500;
        select[6] <= address == 32'h0501;
        select[7] <= address == 32'h0502;
        select[8] <= address == 32'h0503;
        local_data_registered     <= picked;
        local_known_registered    <= |select;
        local_writable_registered <= select[4] || select[5] || select[6];
    end

    always @(posedge clk_eth)
        if (rst_eth) begin
            state               <= IDLE;
            response_valid      <= 1'b0;
            response_status     <= STATUS_OK;
            response_data       <= 32'd0;
            crossing_lost_clear <= 1'b0;
        end else begin
            response_valid      <= 1'b0;
            crossing_lost_clear <= 1'b0;

            case (state)
                IDLE:
                    if (request_valid) begin
                        write   <= request_write;
                        address <= request_address;
                        data    <= request_data;
                        state   <= DECODE;
                    end

                READ:
                    state <= LOCAL;

                DECODE: begin
                    state              <= READ;
                    local_registered   <= local_address;
                    set_domain_reset   <= write && address == 32'h0004;
                    set_readout        <= write && address == 32'h0500;
                    set_readout_port   <= write && address == 32'h0501;
                    clear_clock_status <= !write && address == 32'h0003;
                end

                LOCAL:
                    if (local_registered) begin
                        state           <= IDLE;
                        response_valid  <= 1'b1;
                        response_status <= (write ? local_writable_registered : local_known_registered)
                                           ? STATUS_OK : STATUS_REJECT;
                        response_data   <= write ? 32'd0 : local_data_registered;
                        if (set_domain_reset)
                            domain_reset <= data[3:0];
                        if (set_readout)
                            readout_address <= data;
                        if (set_readout_port)
                            readout_port <= data[15:0];
                        crossing_lost_clear <= clear_clock_status;
                    end else if (proc_unavailable) begin
                        state           <= IDLE;
                        response_valid  <= 1'b1;
                        response_status <= STATUS_TIMEOUT;
                        response_data   <= 32'd0;
                    end else begin
                        state       <= REMOTE;
                        request_tag <= gray_increment(request_tag);
                    end

                default:
                    if (request_cancel) begin
                        state <= IDLE;
                    end else if (response_tag_eth == request_tag) begin
                        state           <= IDLE;
                        response_valid  <= 1'b1;
                        response_status <= !response_executed_eth ? STATUS_TIMEOUT
                                         : remote_reject ? STATUS_REJECT : STATUS_OK;
                        response_data   <= response_executed_eth && !write ? remote_data : 32'd0;
                    end
            endcase
        end

    // Processing side target
    wire [1:0]  request_tag_sync;
    reg  [1:0]  seen_tag;
    reg  [1:0]  target_tag;
    reg         target_executed;
    reg  [31:0] target_data;
    reg         target_reject;
    reg         busy;
    reg  [7:0]  patience;

    // Take the answer once its tag has crossed
    // The data and the executed flag are stable in the processing domain from the edge that
    // changed the tag, so they are sampled here without a synchronizer.
    always @(posedge clk_eth)
        if (rst_eth) begin
            response_tag_eth      <= 2'b00;
            response_executed_eth <= 1'b0;
            remote_data           <= 32'd0;
            remote_reject         <= 1'b0;
        end else begin
            response_tag_eth      <= response_tag_sync;
            response_executed_eth <= target_executed;
            remote_data           <= target_data;
            remote_reject         <= target_reject;
        end

    level_crossing #(
        .WIDTH (2)
    ) response_crossing (
        .target_clock (clk_eth),
        .source_level (target_tag),
        .target_level (response_tag_sync)
    );

    // Execute on the processing register port
    // While its domain is in reset the target follows the request tag and answers
    // that nothing was executed, so a request sent before or during the reset never
    // runs after it ends.
    level_crossing #(
        .WIDTH (2)
    ) request_crossing (
        .target_clock (clk_proc),
        .source_level (request_tag),
        .target_level (request_tag_sync)
    );

    always @(posedge clk_proc)
        if (rst_proc) begin
            seen_tag        <= request_tag_sync;
            target_tag      <= request_tag_sync;
            target_executed <= 1'b0;
            busy            <= 1'b0;
            patience        <= 8'd0;
            proc_write      <= 1'b0;
            proc_read       <= 1'b0;
        end else begin
            proc_write <= 1'b0;
            proc_read  <= 1'b0;
            if (!busy && request_tag_sync != seen_tag) begin
                seen_tag        <= request_tag_sync;
                proc_address    <= address[15:0];
                proc_write_data <= data;
                proc_write      <= write;
                proc_read       <= !write;
                busy            <= 1'b1;
                patience        <= 8'd0;
            end else if (busy && proc_acknowledge) begin
                busy            <= 1'b0;
                target_tag      <= seen_tag;
                target_executed <= 1'b1;
                target_data     <= proc_read_data;
                target_reject   <= proc_reject;
            end else if (busy) begin
                patience <= patience + 8'd1;
                if (patience == TARGET_PATIENCE - 1) begin
                    busy            <= 1'b0;
                    target_tag      <= seen_tag;
                    target_executed <= 1'b0;
                end
            end
        end

endmodule
