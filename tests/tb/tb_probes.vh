// Board state probes for debugging
// Built only with TB_PROBES, because the names are those of the real top level.
always @(dut.pair_aligned)
    $display("[%0.1f ns] probe: board pairs aligned %b", $realtime, dut.pair_aligned);

always @(dut.counter_valid)
    $display("[%0.1f ns] probe: crossing counter valid %b", $realtime, dut.counter_valid);

initial forever begin
    #(ORBIT_LENGTH * CROSSING);
    $display("[%0.1f ns] probe: crossing %0d, tick %0d, margins %h, faults left %0d right %0d, window faults %0d %0d, rst_proc %b rst_word %b locked %b%b%b",
             $realtime, dut.crossing, dut.tick, dut.arrival_margin, dut.check_failures_left, dut.check_failures_right,
             dut.window_failures_left, dut.window_failures_right, dut.rst_proc, dut.rst_word,
             dut.locked_left, dut.locked_right, dut.locked_proc);
    $display("[%0.1f ns] probe: pair 0 margin %0d, word window %0d, tap %0d, tracked window %0d, early %b, probes %b%b",
             $realtime, dut.arrival_margin[1:0], dut.link[0].input_cell.deserializer.window_offset,
             dut.link[0].input_cell.input_delay.tap, dut.left_receivers.pair[0].word_window,
             dut.left_receivers.pair[0].early, dut.frame_buffer.two_ticks[0], dut.frame_buffer.one_tick[0]);
    $fflush;
end

initial forever begin
    #(ORBIT_LENGTH * CROSSING / 4.0);
    $display("[%0.1f ns] probe: output window fault %b, missing edge %b, segment flagged %b, word flagged %b, frame faults %b%b",
             $realtime, dut.output_window_fault, dut.edge_missing, dut.segment_flagged, dut.word_flagged,
             dut.frame_fault_left, dut.frame_fault_right);
end

