// Hit choice netlist testbench

module tb_hit_choice;

    reg clock = 1'b0;
    always #4 clock = ~clock;

    reg  [6:0]      pair_start_inverse = 7'd0;
    reg  [3:0]      place_mask = 4'd0;
    reg  [30*9-1:0] positions = 270'd0;
    reg  [5*3-1:0]  ring = 15'd0;
    reg             write_enable = 1'b0;
    reg  [3:0]      write_address = 4'd0;
    reg  [35:0]     write_data = 36'd0;
    wire            expected_found, found;
    wire [2:0]      expected_bin, bin;
    wire [11:0]     expected_chosen, chosen;

    // Compare the behavioural choice with the synthesized one, whose comparisons are carry chains
    hit_choice reference (
        .clock(clock), .pair_start_inverse(pair_start_inverse), .place_mask(place_mask),
        .positions(positions), .ring(ring), .write_enable(write_enable), .write_address(write_address),
        .write_data(write_data), .found(expected_found), .bin(expected_bin), .chosen(expected_chosen));
    hit_choice_netlist synthesized (
        .clock(clock), .pair_start_inverse(pair_start_inverse), .place_mask(place_mask),
        .positions(positions), .ring(ring), .write_enable(write_enable), .write_address(write_address),
        .write_data(write_data), .found(found), .bin(bin), .chosen(chosen));

    integer trial, k, o, start, width;
    integer passed = 0;
    integer failures = 0;
    reg [7:0] place;

    // Fill every RAM entry so that both models read defined data
    initial begin
        write_enable = 1'b1;
        for (trial = 0; trial < 16; trial = trial + 1) begin
            @(negedge clock);
            write_address = trial;
            write_data = {$random, $random};
        end
        @(negedge clock);
        write_enable = 1'b0;

        // Draw a window the way the rematch forms it, and hits around it, one trial a tick
        for (trial = 0; trial < 4000; trial = trial + 1) begin
            @(negedge clock);
            start = $unsigned($random) % 255 - 16;
            width = 1 + $unsigned($random) % 3;
            pair_start_inverse = ~start[7:1];
            for (o = 0; o < 4; o = o + 1)
                place_mask[o ^ {start[1], 1'b0}] = o >= start[0] && o < start[0] + width;
            for (k = 0; k < 30; k = k + 1) begin
                place = ($random % 2) ? start + $unsigned($random) % 5 - 1 : $unsigned($random) % 224;
                positions[9 * k +: 9] = {($unsigned($random) % 4) != 0, place};
            end
            ring = $random;
            if (trial >= 2) begin
                if ({found, bin, chosen} === {expected_found, expected_bin, expected_chosen}) begin
                    passed = passed + 1;
                end else begin
                    failures = failures + 1;
                    if (failures <= 10)
                        $display("FAIL trial %0d: found %b bin %0d data %h, expected %b %0d %h", trial,
                                 found, bin, chosen, expected_found, expected_bin, expected_chosen);
                end
            end
            if (trial % 1000 == 999)
                $display("trial %0d: %0d passed, %0d failed", trial + 1, passed, failures);
        end
        $display("%0d passed, %0d failed", passed, failures);
        $finish;
    end

endmodule
