// Segment fit testbench
module tb_segment_fit;

    parameter integer MAX_VECTORS = 8192;
    localparam integer LATENCY = 4;

    reg clock = 1'b0;
    always #4 clock = ~clock;

    reg  [7:0]     key = 8'd0;
    reg  [5:0]     pattern = 6'd0;
    reg  [2:0]     layers = 3'd4;
    reg  [5:0]     mask = 6'd0;
    reg  [5:0]     found = 6'd0;
    reg  [6*24-1:0] starts = 144'd0;
    reg  [6*2-1:0] phase = 12'd0;
    reg  [6*3-1:0] bin = 18'd0;
    reg  [6*12-1:0] chosen = 72'd0;
    wire [27:0]    word;

    segment_fit dut (
        .clock(clock),
        .key(key),
        .pattern(pattern),
        .layers(layers),
        .mask(mask),
        .found(found),
        .starts(starts),
        .phase(phase),
        .bin(bin),
        .chosen(chosen),
        .word(word)
    );

    reg [7:0]     vector_key [0:MAX_VECTORS-1];
    reg [5:0]     vector_pattern [0:MAX_VECTORS-1];
    reg [2:0]     vector_layers [0:MAX_VECTORS-1];
    reg [5:0]     vector_found [0:MAX_VECTORS-1];
    reg [6*24-1:0] vector_starts [0:MAX_VECTORS-1];
    reg [6*2-1:0] vector_phase [0:MAX_VECTORS-1];
    reg [6*3-1:0] vector_bin [0:MAX_VECTORS-1];
    reg [6*12-1:0] vector_chosen [0:MAX_VECTORS-1];
    reg [27:0]    expected [0:MAX_VECTORS-1];

    integer vectors, passed, failures, file, fields, index, layer;
    integer read_key, read_pattern, read_layers;
    integer read_found, read_low, read_offset, read_bin, read_late, read_position;
    reg [27:0] read_word;
    reg [1:0]  start_phase, place;
    reg [5:0]  wide;
    reg [1023:0] case_directory;

    // Read the vectors and the model's words
    initial begin
        if (!$value$plusargs("case=%s", case_directory)) begin
            $display("FAIL: no +case=<directory> given");
            $display("0 passed, 1 failed");
            $finish;
        end
        file = $fopen({case_directory, "/fit_inputs.txt"}, "r");
        if (file == 0) begin
            $display("FAIL: cannot open %0s/fit_inputs.txt", case_directory);
            $display("0 passed, 1 failed");
            $finish;
        end
        vectors = 0;
        fields = 3;
        while (fields == 3) begin
            fields = $fscanf(file, "%d %d %d", read_key, read_pattern, read_layers);
            if (fields == 3) begin
                vector_key[vectors] = read_key[7:0];
                vector_pattern[vectors] = read_pattern[5:0];
                vector_layers[vectors] = read_layers[2:0];
                for (layer = 0; layer < 6; layer = layer + 1) begin
                    fields = $fscanf(file, "%d %d %d %d %d %d", read_found, read_low, read_offset, read_bin,
                                     read_late, read_position);
                    vector_found[vectors][layer] = read_found[0];
                    // Draw the window start's low two bits and give the hit the low bits that
                    // put it at the vector's offset from that start
                    wide = read_low;
                    start_phase = $random;
                    place = read_offset + start_phase[0];
                    vector_starts[vectors][24 * layer +: 24] = {wide + 6'd2, wide + 6'd1, wide, wide - 6'd1};
                    vector_phase[vectors][2 * layer +: 2] = start_phase;
                    vector_bin[vectors][3 * layer +: 3] = read_bin[2:0];
                    vector_chosen[vectors][12 * layer +: 12] = {place[1] ^ start_phase[1], place[0], read_late[5:0],
                                                                read_position[3:0]};
                end
                fields = 3;
                vectors = vectors + 1;
            end
        end
        $fclose(file);
        file = $fopen({case_directory, "/fit_expected.txt"}, "r");
        for (index = 0; index < vectors; index = index + 1) begin
            fields = $fscanf(file, "%h", read_word);
            expected[index] = read_word;
        end
        $fclose(file);
        $display("read %0d fit vectors from %0s", vectors, case_directory);
    end

    // Apply one vector per tick, its layer mask two ticks ahead, and check the word four ticks later
    integer tick_count;

    initial begin
        passed = 0;
        failures = 0;
        #1;
        @(negedge clock);
        for (tick_count = -2; tick_count < vectors + LATENCY - 1; tick_count = tick_count + 1) begin
            if (tick_count + 2 < vectors)
                mask = vector_found[tick_count + 2];
            if (tick_count >= 0 && tick_count < vectors) begin
                key = vector_key[tick_count];
                pattern = vector_pattern[tick_count];
                layers = vector_layers[tick_count];
                found = vector_found[tick_count];
                starts = vector_starts[tick_count];
                phase = vector_phase[tick_count];
                bin = vector_bin[tick_count];
                chosen = vector_chosen[tick_count];
            end
            @(negedge clock);
            index = tick_count - LATENCY + 1;
            if (index >= 0) begin
                if (word === expected[index]) begin
                    passed = passed + 1;
                end else begin
                    failures = failures + 1;
                    $display("FAIL vector %0d: word %07h, expected %07h", index, word, expected[index]);
                end
                if (index % 1000 == 999)
                    $display("vector %0d: %0d passed, %0d failed", index + 1, passed, failures);
            end
        end
        $display("%0d passed, %0d failed", passed, failures);
        $finish;
    end

endmodule
