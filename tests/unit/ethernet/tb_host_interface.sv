// Host interface testbench
`timescale 1ns / 1ps

module tb_host_interface;

    localparam [47:0] BOARD_MAC     = 48'h025343430001;
    localparam [31:0] BOARD_ADDRESS = 32'hC0A80A02;
    localparam [15:0] REGISTER_PORT = 16'd50624;
    localparam [15:0] READOUT_PORT  = 16'd50625;
    localparam [47:0] READOUT_MAC   = 48'h02CC00000003;
    localparam [31:0] READOUT_IP    = 32'hC0A80A14;
    localparam        SECOND_CYCLES = 2500;
    localparam        AGE_SECONDS   = 10;

    // Board clocks, with TXC a quarter period late and the processing clock apart
    reg clk_eth = 1'b0;
    reg clk_eth_90 = 1'b0;
    reg clk_proc = 1'b0;
    bit proc_running = 1;

    always #4 clk_eth = !clk_eth;
    initial begin
        #2;
        forever #4 clk_eth_90 = !clk_eth_90;
    end
    initial forever begin
        #4.1585;
        if (proc_running)
            clk_proc = !clk_proc;
    end

    wire       rgmii_txc;
    wire       rgmii_tx_ctl;
    wire [3:0] rgmii_txd;
    wire       rgmii_rxc;

`include "host_model.svh"
`include "protocol_model.svh"

    assign #2 rgmii_rxc = phy_clock;

    // Resets as the clock generation makes them
    reg  ethernet_hold = 1'b1;
    reg  processing_hold = 1'b1;
    wire rst_eth;
    wire rst_eth_rx;
    wire rst_proc;
    wire [3:0] domain_reset;

    reset_synchronizer ethernet_reset (
        .clk   (clk_eth),
        .hold  (ethernet_hold),
        .reset (rst_eth)
    );

    reset_synchronizer receive_reset (
        .clk   (rgmii_rxc),
        .hold  (ethernet_hold),
        .reset (rst_eth_rx)
    );

    reset_synchronizer processing_reset (
        .clk   (clk_proc),
        .hold  (processing_hold || domain_reset[2]),
        .reset (rst_proc)
    );

    // Pins and the host interface
    wire [7:0] tx_data;
    wire       tx_enable;
    wire       tx_error;
    wire [7:0] rx_data;
    wire       rx_valid;
    wire       rx_error;

    rgmii_io pins (
        .clk_eth      (clk_eth),
        .clk_eth_90   (clk_eth_90),
        .rst_eth      (rst_eth),
        .tx_data      (tx_data),
        .tx_enable    (tx_enable),
        .tx_error     (tx_error),
        .rgmii_txc    (rgmii_txc),
        .rgmii_tx_ctl (rgmii_tx_ctl),
        .rgmii_txd    (rgmii_txd),
        .clk_eth_rx   (rgmii_rxc),
        .rst_eth_rx   (rst_eth_rx),
        .rgmii_rx_ctl (phy_rx_ctl),
        .rgmii_rxd    (phy_rxd),
        .rx_data      (rx_data),
        .rx_valid     (rx_valid),
        .rx_error     (rx_error)
    );

    reg         event_valid = 1'b0;
    reg  [7:0]  event_data = 8'd0;
    reg         event_last = 1'b0;
    wire        event_ready;
    reg         crossing_present = 1'b1;
    reg         locked_proc = 1'b1;
    reg         crossing_lost = 1'b0;
    wire        crossing_lost_clear;
    wire [15:0] epoch;
    wire [15:0] proc_address;
    wire [31:0] proc_write_data;
    wire        proc_write;
    wire        proc_read;
    wire [31:0] proc_read_data;
    wire        proc_acknowledge;
    wire        proc_reject;

    host_interface #(
        .BOARD_MAC        (BOARD_MAC),
        .BOARD_ADDRESS    (BOARD_ADDRESS),
        .REGISTER_PORT    (REGISTER_PORT),
        .READOUT_PORT     (READOUT_PORT),
        .BUILD            (32'h0000BEEF),
        .SECOND_CYCLES    (SECOND_CYCLES),
        .AGE_SECONDS      (AGE_SECONDS),
        .ARP_RETRY_CYCLES (4000)
    ) dut (
        .clk_eth_rx          (rgmii_rxc),
        .rst_eth_rx          (rst_eth_rx),
        .rx_data             (rx_data),
        .rx_valid            (rx_valid),
        .rx_error            (rx_error),
        .clk_eth             (clk_eth),
        .rst_eth             (rst_eth),
        .tx_data             (tx_data),
        .tx_enable           (tx_enable),
        .tx_error            (tx_error),
        .event_valid         (event_valid),
        .event_data          (event_data),
        .event_last          (event_last),
        .event_ready         (event_ready),
        .crossing_present    (crossing_present),
        .crossing_lost       (crossing_lost),
        .crossing_lost_clear (crossing_lost_clear),
        .locked_left         (1'b1),
        .locked_right        (1'b0),
        .locked_proc         (locked_proc),
        .locked_eth          (1'b1),
        .domain_reset        (domain_reset),
        .epoch               (epoch),
        .clk_proc            (clk_proc),
        .rst_proc            (rst_proc),
        .proc_address        (proc_address),
        .proc_write_data     (proc_write_data),
        .proc_write          (proc_write),
        .proc_read           (proc_read),
        .proc_read_data      (proc_read_data),
        .proc_acknowledge    (proc_acknowledge),
        .proc_reject         (proc_reject)
    );

    // Processing registers with a calibration table that takes two cycles
    // The table refuses the copy in use and the selected copy, as the hit maps do.
    wire        calibration_write;
    wire [11:0] calibration_address;
    wire [7:0]  calibration_data;
    reg         calibration_pending = 1'b0;
    reg         calibration_done = 1'b0;
    reg         calibration_refused = 1'b0;
    reg         copy_in_use = 1'b0;
    reg  [7:0]  calibration_table [0:4095];
    wire [11:0] link_offset;
    wire [8:0]  level0_latency;
    wire        calibration_select;
    integer     processing_writes = 0;

    always @(posedge clk_proc) begin
        calibration_done <= calibration_pending;
        calibration_pending <= calibration_write;
        if (calibration_write) begin
            calibration_refused <= calibration_address[11] == copy_in_use ||
                                   calibration_address[11] == calibration_select;
            if (calibration_address[11] != copy_in_use && calibration_address[11] != calibration_select)
                calibration_table[calibration_address] <= calibration_data;
        end
        if (proc_write && !rst_proc)
            processing_writes = processing_writes + 1;
    end

    processing_registers registers (
        .clock               (clk_proc),
        .reset               (rst_proc),
        .address             (proc_address),
        .write_data          (proc_write_data),
        .write               (proc_write),
        .read                (proc_read),
        .read_data           (proc_read_data),
        .acknowledge         (proc_acknowledge),
        .reject              (proc_reject),
        .link_offset         (link_offset),
        .level0_latency      (level0_latency),
        .calibration_select  (calibration_select),
        .calibration_write   (calibration_write),
        .calibration_address (calibration_address),
        .calibration_data    (calibration_data),
        .calibration_done    (calibration_done),
        .calibration_refused (calibration_refused),
        .crossing            (12'd1234),
        .orbit               (16'd77),
        .rejected_commands   (16'd3),
        .reserved_commands   (16'd4),
        .accept_count        (32'd5000),
        .link_pair           (),
        .link_pair_status    (32'h00030401),
        .side_errors         (64'h0000000200000001),
        .candidate_overflow  (32'd9),
        .invalid_hits        ({6{32'd0}}),
        .copy_in_use         (copy_in_use),
        .copy_orbit          (16'd0)
    );

    // Count accesses that the bus issues in the first cycle after it sees the
    // processing domain come out of reset
    reg     unavailable_last = 1'b1;
    integer first_cycle_hits = 0;

    always @(posedge clk_eth) begin
        unavailable_last <= dut.bus.proc_unavailable;
        if (unavailable_last && !dut.bus.proc_unavailable && dut.bus.state == 3'd3 && !dut.bus.local_address)
            first_cycle_hits = first_cycle_hits + 1;
    end

    // Keep the clock loss until the host reads it, as the clock monitor does
    always @(posedge clk_eth)
        if (crossing_lost_clear)
            crossing_lost <= 1'b0;

    // Offer events byte by byte
    frame_t event_queue[$];
    frame_t expected_events[$];
    frame_t current_event;
    integer event_position = 0;

    always @(posedge clk_eth) begin
        if (event_valid && event_ready) begin
            event_position = event_position + 1;
            if (event_position == current_event.size()) begin
                event_position = 0;
                void'(event_queue.pop_front());
            end
        end
        if (event_queue.size() != 0) begin
            current_event = event_queue[0];
            event_valid <= 1'b1;
            event_data  <= current_event[event_position];
            event_last  <= event_position == current_event.size() - 1;
        end else begin
            event_valid <= 1'b0;
            event_last  <= 1'b0;
        end
    end

    function automatic frame_t make_event(input int number, input bit truncated);
        frame_t bytes;
        reg [31:0] hash;
        bytes.push_back(8'hE5);
        bytes.push_back({7'd0, truncated});
        hash = number * 32'h9E3779B1 + 1;
        for (int i = 2; i < (truncated ? 16 : 208); i++) begin
            hash = hash ^ (hash << 13);
            hash = hash ^ (hash >> 17);
            hash = hash ^ (hash << 5);
            bytes.push_back(hash[7:0]);
        end
        return bytes;
    endfunction

    task automatic offer_event(input int number, input bit truncated = 0);
        frame_t bytes;
        bytes = make_event(number, truncated);
        event_queue.push_back(bytes);
        expected_events.push_back(bytes);
    endtask

`include "protocol_tests.svh"

    initial begin
        #200000000;
        $display("time-out");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "time-out");
    end

endmodule
