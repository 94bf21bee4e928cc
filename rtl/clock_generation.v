// Clock generation and reset sequencing
module clock_generation #(
    parameter SHARED_EDGE_CLOCK = 0
) (
    input  wire crossing_clk,
    input  wire osc_125,
    input  wire clk_eth_rx,

    input  wire left_reset_request,
    input  wire right_reset_request,
    input  wire processing_reset_request,
    input  wire ethernet_reset_request,

    output wire clk_crossing,
    output wire eclk_left,
    output wire clk_word_left,
    output wire eclk_right,
    output wire clk_word_right,
    output wire clk_proc,
    output wire clk_crossing_pll,
    output wire clk_eth,
    output wire clk_eth_90,

    output wire locked_left,
    output wire locked_right,
    output wire locked_proc,
    output wire locked_eth,

    output wire gearbox_reset_left,
    output wire gearbox_reset_right,
    output wire rst_word_left,
    output wire rst_word_right,
    output wire rst_proc,
    output wire rst_crossing,
    output wire rst_eth,
    output wire rst_eth_rx
);

    // Put the crossing clock on the primary clock network
    // The left PLL takes the pin on its dedicated input. The processing and right
    // PLLs take this buffered copy, which keeps their reference off a long fabric
    // route across the die.
    wire crossing_clk_global;

    DCCA crossing_buffer (
        .CLKI (crossing_clk),
        .CE   (1'b1),
        .CLKO (crossing_clk_global)
    );

    assign clk_crossing = crossing_clk_global;

    // Multiply the crossing clock to the left edge clock, 280.55 MHz, VCO 561.1 MHz
    // Each crossing-fed PLL feeds back from an output at the crossing frequency with
    // CLKFB_DIV 1. With a larger feedback divider the loop can settle on any of its
    // counts, and the slower outputs would move against the crossing by whole
    // periods from one lock to the next.
    // Every PLL is pinned to its site. The placer would otherwise hand the PLLs fed
    // through the clock network any free site, and only the lower right one can
    // reach the right edge clocks once the oscillator holds the upper right one.
    wire left_pll_clkop;
    wire left_pll_feedback;

    (* BEL = "X1/Y4/EHXPLL_UL", ICP_CURRENT = "12", LPF_RESISTOR = "8",
       MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .CLKI_DIV      (1),
        .CLKFB_DIV     (1),
        .FEEDBK_PATH   ("INT_OS2"),
        .CLKOP_ENABLE  ("ENABLED"),
        .CLKOP_DIV     (2),
        .CLKOP_CPHASE  (1),
        .CLKOP_FPHASE  (0),
        .CLKOS2_ENABLE ("ENABLED"),
        .CLKOS2_DIV    (14),
        .CLKOS2_CPHASE (13),
        .CLKOS2_FPHASE (0)
    ) left_pll (
        .CLKI         (crossing_clk),
        .CLKFB        (left_pll_feedback),
        .CLKINTFB     (left_pll_feedback),
        .RST          (1'b0),
        .STDBY        (1'b0),
        .PHASESEL0    (1'b0),
        .PHASESEL1    (1'b0),
        .PHASEDIR     (1'b0),
        .PHASESTEP    (1'b0),
        .PHASELOADREG (1'b0),
        .PLLWAKESYNC  (1'b0),
        .ENCLKOP      (1'b0),
        .ENCLKOS      (1'b0),
        .ENCLKOS2     (1'b0),
        .ENCLKOS3     (1'b0),
        .CLKOP        (left_pll_clkop),
        .CLKOS        (),
        .CLKOS2       (),
        .CLKOS3       (),
        .LOCK         (locked_left),
        .INTLOCK      (),
        .REFCLK       ()
    );

    // Derive the processing clock and the crossing copy, 120.24 and 40.079 MHz, VCO 721.4 MHz
    wire processing_pll_feedback;

    (* BEL = "X2/Y94/EHXPLL_LL", ICP_CURRENT = "12", LPF_RESISTOR = "8",
       MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .CLKI_DIV     (1),
        .CLKFB_DIV    (1),
        .FEEDBK_PATH  ("INT_OS"),
        .CLKOP_ENABLE ("ENABLED"),
        .CLKOP_DIV    (6),
        .CLKOP_CPHASE (5),
        .CLKOP_FPHASE (0),
        .CLKOS_ENABLE ("ENABLED"),
        .CLKOS_DIV    (18),
        .CLKOS_CPHASE (17),
        .CLKOS_FPHASE (0)
    ) processing_pll (
        .CLKI         (crossing_clk_global),
        .CLKFB        (processing_pll_feedback),
        .CLKINTFB     (processing_pll_feedback),
        .RST          (1'b0),
        .STDBY        (1'b0),
        .PHASESEL0    (1'b0),
        .PHASESEL1    (1'b0),
        .PHASEDIR     (1'b0),
        .PHASESTEP    (1'b0),
        .PHASELOADREG (1'b0),
        .PLLWAKESYNC  (1'b0),
        .ENCLKOP      (1'b0),
        .ENCLKOS      (1'b0),
        .ENCLKOS2     (1'b0),
        .ENCLKOS3     (1'b0),
        .CLKOP        (clk_proc),
        .CLKOS        (clk_crossing_pll),
        .CLKOS2       (),
        .CLKOS3       (),
        .LOCK         (locked_proc),
        .INTLOCK      (),
        .REFCLK       ()
    );

    // Derive the Ethernet clock and its 90 degree copy, 125 MHz, VCO 625 MHz
    // CLKOS is 1.25 VCO periods (one coarse and two eighth steps) behind CLKOP.
    wire ethernet_pll_feedback;

    (* BEL = "X125/Y4/EHXPLL_UR", ICP_CURRENT = "12", LPF_RESISTOR = "8",
       MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .CLKI_DIV     (1),
        .CLKFB_DIV    (1),
        .FEEDBK_PATH  ("INT_OP"),
        .CLKOP_ENABLE ("ENABLED"),
        .CLKOP_DIV    (5),
        .CLKOP_CPHASE (4),
        .CLKOP_FPHASE (0),
        .CLKOS_ENABLE ("ENABLED"),
        .CLKOS_DIV    (5),
        .CLKOS_CPHASE (5),
        .CLKOS_FPHASE (2)
    ) ethernet_pll (
        .CLKI         (osc_125),
        .CLKFB        (ethernet_pll_feedback),
        .CLKINTFB     (ethernet_pll_feedback),
        .RST          (1'b0),
        .STDBY        (1'b0),
        .PHASESEL0    (1'b0),
        .PHASESEL1    (1'b0),
        .PHASEDIR     (1'b0),
        .PHASESTEP    (1'b0),
        .PHASELOADREG (1'b0),
        .PLLWAKESYNC  (1'b0),
        .ENCLKOP      (1'b0),
        .ENCLKOS      (1'b0),
        .ENCLKOS2     (1'b0),
        .ENCLKOS3     (1'b0),
        .CLKOP        (clk_eth),
        .CLKOS        (clk_eth_90),
        .CLKOS2       (),
        .CLKOS3       (),
        .LOCK         (locked_eth),
        .INTLOCK      (),
        .REFCLK       ()
    );

    // Reset the processing and crossing domains
    reset_synchronizer processing_reset (
        .clk   (clk_proc),
        .hold  (!locked_proc || processing_reset_request),
        .reset (rst_proc)
    );

    reset_synchronizer crossing_reset (
        .clk   (clk_crossing_pll),
        .hold  (!locked_proc || processing_reset_request),
        .reset (rst_crossing)
    );

    // Reset the Ethernet domains
    reset_synchronizer ethernet_reset (
        .clk   (clk_eth),
        .hold  (!locked_eth || ethernet_reset_request),
        .reset (rst_eth)
    );

    reset_synchronizer ethernet_receive_reset (
        .clk   (clk_eth_rx),
        .hold  (!locked_eth || ethernet_reset_request),
        .reset (rst_eth_rx)
    );

    // Start the left edge clock and word clock, and park them after every lock
    // A link reset never stops an edge clock. The shared one also drives the
    // output serializers, which must keep sending flagged idle through it.
    wire stop_left;
    wire ready_left;
    wire left_edge_source;

    edge_clock_sync left_sync (
        .clk           (clk_crossing_pll),
        .word_clock    (clk_word_left),
        .locked        (locked_left && locked_proc),
        .stop          (stop_left),
        .gearbox_reset (gearbox_reset_left),
        .ready         (ready_left)
    );

    generate
        if (SHARED_EDGE_CLOCK != 0) begin : bridged
            // Carry the left PLL to both sides through the edge clock bridge
            // CLK1 stays open because a tied input cannot reach the bridge.
            ECLKBRIDGECS edge_bridge (
                .CLK0   (left_pll_clkop),
                .CLK1   (),
                .SEL    (1'b0),
                .ECSOUT (left_edge_source)
            );
        end else begin : separate
            assign left_edge_source = left_pll_clkop;
        end
    endgenerate

    ECLKSYNCB left_edge_sync (
        .ECLKI (left_edge_source),
        .STOP  (stop_left),
        .ECLKO (eclk_left)
    );

    CLKDIVF #(
        .DIV ("3.5")
    ) left_divider (
        .CLKI    (eclk_left),
        .RST     (gearbox_reset_left),
        .ALIGNWD (1'b0),
        .CDIVX   (clk_word_left)
    );

    // Reset the left word logic on its own request
    reset_synchronizer left_word_reset (
        .clk   (clk_word_left),
        .hold  (!ready_left || left_reset_request),
        .reset (rst_word_left)
    );

    generate
        if (SHARED_EDGE_CLOCK != 0) begin : shared_right
            // Share the left clocks and sequence on the right side
            assign eclk_right          = eclk_left;
            assign clk_word_right      = clk_word_left;
            assign locked_right        = locked_left;
            assign gearbox_reset_right = gearbox_reset_left;

            // Reset the right word logic on its own request in the shared clock
            reset_synchronizer right_word_reset (
                .clk   (clk_word_left),
                .hold  (!ready_left || right_reset_request),
                .reset (rst_word_right)
            );
        end else begin : own_right
            // Multiply the crossing clock for the right side as on the left
            wire right_pll_clkop;
            wire right_pll_feedback;
            wire stop_right;
            wire ready_right;

            (* BEL = "X124/Y94/EHXPLL_LR", ICP_CURRENT = "12", LPF_RESISTOR = "8",
               MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
            EHXPLLL #(
                .CLKI_DIV      (1),
                .CLKFB_DIV     (1),
                .FEEDBK_PATH   ("INT_OS2"),
                .CLKOP_ENABLE  ("ENABLED"),
                .CLKOP_DIV     (2),
                .CLKOP_CPHASE  (1),
                .CLKOP_FPHASE  (0),
                .CLKOS2_ENABLE ("ENABLED"),
                .CLKOS2_DIV    (14),
                .CLKOS2_CPHASE (13),
                .CLKOS2_FPHASE (0)
            ) right_pll (
                .CLKI         (crossing_clk_global),
                .CLKFB        (right_pll_feedback),
                .CLKINTFB     (right_pll_feedback),
                .RST          (1'b0),
                .STDBY        (1'b0),
                .PHASESEL0    (1'b0),
                .PHASESEL1    (1'b0),
                .PHASEDIR     (1'b0),
                .PHASESTEP    (1'b0),
                .PHASELOADREG (1'b0),
                .PLLWAKESYNC  (1'b0),
                .ENCLKOP      (1'b0),
                .ENCLKOS      (1'b0),
                .ENCLKOS2     (1'b0),
                .ENCLKOS3     (1'b0),
                .CLKOP        (right_pll_clkop),
                .CLKOS        (),
                .CLKOS2       (),
                .CLKOS3       (),
                .LOCK         (locked_right),
                .INTLOCK      (),
                .REFCLK       ()
            );

            edge_clock_sync right_sync (
                .clk           (clk_crossing_pll),
                .word_clock    (clk_word_right),
                .locked        (locked_right && locked_proc),
                .stop          (stop_right),
                .gearbox_reset (gearbox_reset_right),
                .ready         (ready_right)
            );

            ECLKSYNCB right_edge_sync (
                .ECLKI (right_pll_clkop),
                .STOP  (stop_right),
                .ECLKO (eclk_right)
            );

            CLKDIVF #(
                .DIV ("3.5")
            ) right_divider (
                .CLKI    (eclk_right),
                .RST     (gearbox_reset_right),
                .ALIGNWD (1'b0),
                .CDIVX   (clk_word_right)
            );

            reset_synchronizer right_word_reset (
                .clk   (clk_word_right),
                .hold  (!ready_right || right_reset_request),
                .reset (rst_word_right)
            );
        end
    endgenerate

endmodule
