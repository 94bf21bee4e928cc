// Hit unpacking, calibration and hit maps
module hit_maps #(
    parameter integer LATENCY = 3
) (
    input  wire              clock,
    input  wire              reset,
    input  wire [1:0]        tick,

    input  wire              frame_valid,
    input  wire [11:0]       frame_crossing,
    input  wire [223:0]      frame_left,
    input  wire [223:0]      frame_right,
    input  wire              frame_fault_left,
    input  wire              frame_fault_right,
    input  wire              frame_training,

    input  wire [15:0]       orbit,
    input  wire              copy_select,
    input  wire              calibration_write,
    input  wire [11:0]       calibration_address,
    input  wire [7:0]        calibration_data,
    output wire              calibration_ready,
    output reg               calibration_done,
    output reg               calibration_refused,
    output reg               copy_in_use,
    output reg  [15:0]       copy_orbit,

    output reg               map_strobe,
    output reg  [11:0]       map_crossing,
    output wire [6*224-1:0]  lookback_map,
    output wire [6*224-1:0]  rematch_map,
    output wire [6*6*21-1:0] hits,
    output reg               failed,
    output wire [6*32-1:0]   invalid_hits
);

    // The strobe fixes the phase, so the tick count is not needed here
    wire unused = &{1'b0, tick};

    // Follow the ticks after each frame strobe
    reg  second;
    reg  finish;
    wire last = LATENCY == 3 ? finish : second;

    always @(posedge clock)
        if (reset) begin
            second <= 1'b0;
            finish <= 1'b0;
        end else begin
            second <= frame_valid;
            finish <= second;
        end

    // Empty the whole frame when either side failed, and every training crossing
    // The good side is dropped too, so that its hits cannot make matches whose
    // kept keys block segments after the flagged crossings.
    wire use_frame = !frame_fault_left && !frame_fault_right && !frame_training;

    // Switch the calibration copy at the first crossing of a training window
    reg  was_training;
    wire window_opens = last && frame_training && !was_training;

    always @(posedge clock)
        if (reset)
            was_training <= 1'b1;
        else if (last)
            was_training <= frame_training;

    // Keep the copy through every reset but power-up
    initial begin
        copy_in_use = 1'b0;
        copy_orbit  = 16'd0;
    end

    always @(posedge clock)
        if (window_opens) begin
            copy_in_use <= copy_select;
            if (copy_select != copy_in_use)
                copy_orbit <= orbit;
        end

    // Take one host write at a time and check it in the next cycle
    // Every table has a port of its own for writes, so a write never waits for
    // the lookups. A write is refused to the copy in use and to the selected copy
    // alike, because the selected copy goes into use at the next window.
    reg        write_pending;
    reg [11:0] write_address;
    reg [7:0]  write_data;
    wire       write_copy = write_address[11];
    wire [2:0] write_layer = write_address[10:8];
    wire [7:0] write_half_strip = write_address[7:0];
    wire       write_refused = write_copy == copy_in_use || write_copy == copy_select ||
                               write_layer > 3'd5 || write_half_strip > 8'd223;

    assign calibration_ready = !write_pending && !reset;

    always @(posedge clock)
        if (reset) begin
            write_pending       <= 1'b0;
            calibration_done    <= 1'b0;
            calibration_refused <= 1'b0;
        end else begin
            calibration_done <= write_pending;
            if (write_pending) begin
                write_pending       <= 1'b0;
                calibration_refused <= write_refused;
            end else if (calibration_write) begin
                write_pending <= 1'b1;
                write_address <= calibration_address;
                write_data    <= calibration_data;
            end
        end

    // Strobe the write into the layer's tables a cycle after its check
    // The 36 tables are spread over the device, so each layer's strobe leaves a
    // register instead of the refusal logic. The selected copy refuses writes from
    // the select on, so the delay never lets a write reach the copy in use.
    reg [5:0] layer_write;
    integer   w;

    always @(posedge clock)
        for (w = 0; w < 6; w = w + 1)
            layer_write[w] <= write_pending && !write_refused && write_layer == w[2:0];

    // Unpack and map each layer
    genvar l;
    generate
        for (l = 0; l < 6; l = l + 1) begin : layer
            wire [71:0] slots = l < 3 ? frame_left[223 - 72 * (l % 3) -: 72]
                                      : frame_right[223 - 72 * (l % 3) -: 72];

            hit_map_layer #(
                .LATENCY (LATENCY)
            ) unpack (
                .clock            (clock),
                .reset            (reset),
                .slots            (slots),
                .frame_valid      (frame_valid),
                .frame_used       (use_frame),
                .copy             (copy_in_use),
                .write_enable     (layer_write[l]),
                .write_copy       (write_copy),
                .write_half_strip (write_half_strip),
                .write_data       (write_data),
                .lookback         (lookback_map[224 * l +: 224]),
                .rematch          (rematch_map[224 * l +: 224]),
                .hits             (hits[126 * l +: 126]),
                .invalid_count    (invalid_hits[32 * l +: 32])
            );
        end
    endgenerate

    // Stop elaboration for an unsupported latency
    generate
        if (LATENCY != 2 && LATENCY != 3) begin : unsupported_latency
            hit_map_latency_must_be_two_or_three missing ();
        end
    endgenerate

    // Leave the check fields to the link buffer
    wire unused_check = &{1'b0, frame_left[7:0], frame_right[7:0]};

    // Present the crossing LATENCY ticks after its frame
    always @(posedge clock)
        if (reset) begin
            map_strobe   <= 1'b0;
            map_crossing <= 12'd0;
            failed       <= 1'b0;
        end else begin
            map_strobe <= last;
            if (last) begin
                map_crossing <= frame_crossing;
                failed       <= frame_fault_left || frame_fault_right;
            end
        end

endmodule
