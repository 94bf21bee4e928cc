// Slice shifter netlist testbench

module tb_window_slice;

    parameter integer WIDTH = 25;
    parameter integer REACH_LOW = -14;

    reg clock = 1'b0;
    always #4 clock = ~clock;

    reg  [7:0]       key = 8'd0;
    reg  [223:0]     map = 224'd0;
    wire [WIDTH-1:0] expected;
    wire [WIDTH-1:0] slice;

    // Compare the behavioural shifter with the synthesized one built from LUT4 and PFUMX pairs
    window_slice #(.REACH_LOW(REACH_LOW), .WIDTH(WIDTH)) reference (
        .clock(clock), .key(key), .map(map), .slice(expected));
    window_slice_netlist synthesized (
        .clock(clock), .key(key), .map(map), .slice(slice));

    integer trial;
    integer passed = 0;
    integer failures = 0;

    initial begin
        for (trial = 0; trial < 2000; trial = trial + 1) begin
            @(negedge clock);
            key = trial < 224 ? trial : $unsigned($random) % 224;
            map = {$random, $random, $random, $random, $random, $random, $random};
            @(negedge clock);
            if (slice === expected) begin
                passed = passed + 1;
            end else begin
                failures = failures + 1;
                if (failures <= 10)
                    $display("FAIL key %0d: slice %h, expected %h", key, slice, expected);
            end
            if (trial % 500 == 499)
                $display("trial %0d: %0d passed, %0d failed", trial + 1, passed, failures);
        end
        $display("%0d passed, %0d failed", passed, failures);
        $finish;
    end

endmodule
