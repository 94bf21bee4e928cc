// Edge clock start-up sequencer
module edge_clock_sync (
    input  wire clk,
    input  wire word_clock,
    input  wire locked,
    output wire stop,
    output reg  gearbox_reset = 1'b1,
    output reg  ready = 1'b0
);

    // The lock release is asserted at once and released on this clock, so it
    // can clear the count asynchronously and gate the reset register as well.
    /* verilator lint_off SYNCASYNCNET */
    wire waiting;
    /* verilator lint_on SYNCASYNCNET */
    reg [5:0] step = 6'd0;
    reg       starting = 1'b1;
    reg       hold = 1'b0;
    reg       park_request = 1'b0;
    reg       resume = 1'b0;

    // Wait on this clock until every PLL has locked
    reset_synchronizer lock_release (
        .clk   (clk),
        .hold  (!locked),
        .reset (waiting)
    );

    // Count the steps and drive the stop requests and ready
    // A loss of lock clears the count and ready at once but leaves the edge and
    // word clocks running on the PLL outputs, so the output framer can still send
    // flagged idle. The sequence runs again only after the relock.
    always @(posedge clk or posedge waiting)
        if (waiting) begin
            step         <= 6'd0;
            hold         <= 1'b0;
            park_request <= 1'b0;
            resume       <= 1'b0;
            ready        <= 1'b0;
        end else begin
            if (step != 6'd63)
                step <= step + 6'd1;
            hold         <= starting && step >= 6'd32 && step < 6'd48;
            park_request <= step >= 6'd50 && step < 6'd56;
            resume       <= step >= 6'd56 && step < 6'd60;
            ready        <= step == 6'd63;
        end

    // Mark the first start after configuration as done at its restart
    always @(posedge clk)
        if (!waiting && step == 6'd48)
            starting <= 1'b0;

    // Release the dividers and gearboxes while the first start holds the clock
    // The reset is high from configuration and is never raised again. Everything
    // that the edge clock drives then stays in step, because a stop gates whole
    // edge clock periods and a loss of lock leaves the PLL output running.
    always @(posedge clk)
        if (!waiting)
            gearbox_reset <= gearbox_reset && !(hold && step >= 6'd40);

    // Bring the park request over to the word clock
    (* async_reg = "true" *) reg park_meta = 1'b0;
    (* async_reg = "true" *) reg park_sync = 1'b0;

    always @(posedge word_clock) begin
        park_meta <= park_request;
        park_sync <= park_meta;
    end

    // Count word parity, in step with the divider from its reset
    reg word_odd = 1'b0;

    always @(posedge word_clock)
        word_odd <= !word_odd;

    // Park the edge clock on a falling word clock edge of odd words only
    // Launching the stop from the word clock stops the divider, the gearboxes and
    // the word count at the same state every time, and the restart edge taken from
    // this clock then fixes the word phase against the crossing. Of the four word
    // clock edges in a crossing, this one leaves the word phase nearest that of the
    // first start (1.8 ns ahead in the primitive models), which keeps the frames
    // inside the 16th crossing. The word clock stops with the edge clock, so the
    // resume clears the flag asynchronously. The request has left the synchronizer
    // before the resume falls, so the flag cannot set again at the release.
    reg parked = 1'b0;

    always @(negedge word_clock or posedge resume)
        if (resume)
            parked <= 1'b0;
        else if (park_sync && word_odd)
            parked <= 1'b1;

    assign stop = hold || parked;

endmodule
