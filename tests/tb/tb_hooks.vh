// Hooks into the top level
// Each domain reset is forced on the net that the domain_reset register drives,
// and the pair alignment is read from the net behind the link status registers,
// until the testbench can reach the registers over Ethernet. A domain without a
// net here is reported as not run.
`ifdef TB_STANDIN
`define TB_RESET_LEFT       dut.clocks.left_reset_request
`define TB_RESET_RIGHT      dut.clocks.right_reset_request
`define TB_RESET_PROCESSING dut.clocks.processing_reset_request
`define TB_RESET_OUTPUT     dut.clocks.output_reset_request
`define TB_RESET_ETHERNET   dut.clocks.ethernet_reset_request
`define TB_ALIGNED          dut.status_aligned
`elsif TB_NETLIST
`else
`define TB_RESET_LEFT       dut.domain_reset[0]
`define TB_RESET_RIGHT      dut.domain_reset[1]
`define TB_RESET_PROCESSING dut.domain_reset[2]
`define TB_RESET_OUTPUT     dut.domain_reset[3]
`define TB_ALIGNED          dut.pair_aligned
`define TB_MARGINS          dut.arrival_margin
`define TB_CROSSING         dut.crossing
`endif

// Control nets of the real top level that must be known after reset
`ifdef TB_FOUR_STATE
`define TB_CONTROL_CHECKS \
    check_known(0,  ^{dut.rst_proc, dut.rst_word, dut.rst_output, dut.rst_crossing, dut.rst_eth}, "resets"); \
    check_known(1,  ^{dut.locked_left, dut.locked_proc, dut.locked_eth, dut.gearbox_reset}, "locks and gearbox reset"); \
    check_known(2,  ^dut.domain_reset, "domain_reset"); \
    check_known(3,  ^{dut.tick, dut.counter_valid, dut.in_training}, "tick and counter_valid"); \
    check_known(4,  ^{dut.accept, dut.counter_reset, dut.event_counter_reset, dut.resync}, "timing commands"); \
    check_known(5,  ^dut.pair_aligned, "pair_aligned"); \
    check_known(6,  ^dut.pair_valid, "pair_valid"); \
    check_known(7,  ^{dut.force_left, dut.force_right}, "side forces"); \
    check_known(8,  ^{dut.frame_valid, dut.frame_fault_left, dut.frame_fault_right}, "frame_valid and frame faults"); \
    check_known(9,  ^{dut.map_strobe, dut.map_failed}, "map_strobe"); \
    check_known(10, ^{dut.segment_strobe, dut.segment_flagged}, "segment_strobe"); \
    check_known(11, ^{dut.word_flagged, dut.output_window_fault, dut.edge_missing}, "output flags"); \
    check_known(12, ^{dut.event_valid, dut.event_ready, dut.event_byte_valid, dut.event_byte_ready}, "event handshakes"); \
    check_known(13, ^{dut.proc_write, dut.proc_read, dut.proc_acknowledge, dut.proc_reject}, "register bus"); \
    check_known(14, ^{dut.rx_valid, dut.rx_error, dut.tx_enable, dut.tx_error}, "Ethernet handshakes"); \
    check_known(15, ^{dut.crossing_present, dut.crossing_lost, dut.copy_in_use}, "clock and copy status");
`define TB_CONTROL_PLANT dut.segment_flagged
`endif
