// Missing crossing clock edge detector
module crossing_edge_monitor #(
    parameter RECOVERY_WORDS = 64
) (
    input  wire crossing_clock,
    input  wire clock,
    output wire edge_gap,
    output reg  gap_fall,
    output wire held,
    output wire missing
);

    // Rebuild the crossing clock level from a toggle on each of its edges
    // Two toggles give one clean transition per edge, so the sampled signal is
    // ordinary data and never the clock net itself.
    reg rise_toggle;
    reg fall_toggle;

    initial begin
        rise_toggle = 1'b0;
        fall_toggle = 1'b0;
    end

    always @(posedge crossing_clock)
        rise_toggle <= !rise_toggle;

    always @(negedge crossing_clock)
        fall_toggle <= !fall_toggle;

    wire level = rise_toggle ^ fall_toggle;

    // Sample the level on both edges of the word clock
    // The first samples feed the decision directly and settle in the force
    // registers, which take them half a word later.
    (* async_reg = "true" *) reg rise_first;
    (* async_reg = "true" *) reg fall_first;
    reg rise_previous;
    reg fall_previous;

    initial begin
        rise_first    = 1'b0;
        fall_first    = 1'b0;
        rise_previous = 1'b0;
        fall_previous = 1'b0;
    end

    always @(posedge clock) begin
        rise_first    <= level;
        rise_previous <= rise_first;
    end

    always @(negedge clock) begin
        fall_first    <= level;
        fall_previous <= fall_first;
    end

    // Call an edge missing when four samples in a row agree
    // A level of the running clock lasts 12.5 ns and covers at most three
    // samples, so a duty cycle up to 75 % never trips this. The same four
    // registers hold the newest run at either edge of the word clock.
    assign edge_gap = rise_first == fall_first && fall_first == rise_previous && rise_previous == fall_previous;

    // Take a run that ends on a rising-edge sample at the falling edge
    initial gap_fall = 1'b0;

    always @(negedge clock)
        gap_fall <= edge_gap;

    // Keep the force until the edges have run for the recovery time
    reg [7:0] recovery;

    initial recovery = 8'd0;

    always @(posedge clock)
        if (edge_gap || gap_fall)
            recovery <= RECOVERY_WORDS[7:0];
        else if (recovery != 8'd0)
            recovery <= recovery - 8'd1;

    assign held = recovery != 8'd0;
    assign missing = edge_gap || gap_fall || held;

endmodule
