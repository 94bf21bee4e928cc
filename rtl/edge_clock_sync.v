// Edge clock start-up sequencer
module edge_clock_sync (
    input  wire clk,
    input  wire locked,
    output reg  stop = 1'b0,
    output reg  gearbox_reset = 1'b1,
    output reg  ready = 1'b0
);

    // The lock release is asserted at once and released on this clock, so it
    // can clear the count asynchronously and gate the reset register as well.
    /* verilator lint_off SYNCASYNCNET */
    wire waiting;
    /* verilator lint_on SYNCASYNCNET */
    reg [5:0] step = 6'd0;

    // Wait on this clock until every PLL has locked
    reset_synchronizer lock_release (
        .clk   (clk),
        .hold  (!locked),
        .reset (waiting)
    );

    // Count the steps and drive the stop and ready flags
    // A loss of lock clears the count and ready at once but leaves the edge and
    // word clocks running on the PLL outputs, so the output framer can still send
    // flagged idle. The sequence runs again only after the relock.
    always @(posedge clk or posedge waiting)
        if (waiting) begin
            step  <= 6'd0;
            stop  <= 1'b0;
            ready <= 1'b0;
        end else begin
            if (step != 6'd63)
                step <= step + 6'd1;
            stop  <= step >= 6'd32 && step < 6'd48;
            ready <= step == 6'd63;
        end

    // Reset the dividers and gearboxes from step 30 and release them while stopped
    // The reset holds its level while waiting, so it stays high from configuration
    // to the first release and stays low through a loss of lock. The restart edge
    // at step 48 is taken from this clock, which fixes the word phase against the
    // crossing after power-up and after every relock alike.
    always @(posedge clk)
        if (!waiting)
            gearbox_reset <= (gearbox_reset || step >= 6'd30) && step < 6'd40;

endmodule
