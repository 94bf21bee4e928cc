// Merge of two sorted candidate lists
module candidate_merge #(
    parameter LEFT_LENGTH = 4,
    parameter RIGHT_LENGTH = 4,
    parameter STAGES = 1,
    parameter LAST = 0
) (
    input  wire                      clock,
    input  wire [2:0]                pair,
    input  wire [LEFT_LENGTH*8-1:0]  left_score,
    input  wire [LEFT_LENGTH*8-1:0]  left_key,
    input  wire [RIGHT_LENGTH*8-1:0] right_score,
    input  wire [RIGHT_LENGTH*8-1:0] right_key,
    output wire [6*8-1:0]            merged_score,
    output wire [6*8-1:0]            merged_key,
    output wire [2:0]                current_pair,
    output wire [2*8-1:0]            current_score,
    output wire [2*8-1:0]            current_key
);

    // The lists arrive two places per tick, places 0 and 1 when pair[0] is
    // set, and the merged places 2p and 2p + 1 are built from the input places
    // 0 to 2p + 1, which have all arrived by the tick of pair[p]. With STAGES
    // at 2 the choice of entries and a copy of both lists are registered
    // first, so long routes between levels end at registers, and every place
    // leaves one tick later. Every left key is below every right key, so the
    // left entry wins a tie of scores. An entry's place is its own index plus
    // the number of entries on the other side that beat it. With LAST set,
    // places 4 and 5 are left unregistered and hold only in their own tick.

    // compare the entries that can meet within the first six places
    wire [LEFT_LENGTH*RIGHT_LENGTH-1:0] wins;

    genvar left, right;
    generate
        for (left = 0; left < LEFT_LENGTH; left = left + 1) begin : lefts
            for (right = 0; right < RIGHT_LENGTH; right = right + 1) begin : rights
                if (left + right < 6) begin : compared
                    assign wins[left*RIGHT_LENGTH + right] = left_score[8*left +: 8] >= right_score[8*right +: 8];
                end else begin : unused
                    assign wins[left*RIGHT_LENGTH + right] = 1'b0;
                end
            end
        end
    endgenerate

    // decide whether a left or right entry takes a place
    function left_takes(input [LEFT_LENGTH*RIGHT_LENGTH-1:0] won, input integer index, input integer place);
        begin
            left_takes = 1'b0;
            if (index <= place && place - index <= RIGHT_LENGTH) begin
                left_takes = 1'b1;
                if (place > index)
                    if (won[index*RIGHT_LENGTH + place - index - 1])
                        left_takes = 1'b0;
                if (place - index < RIGHT_LENGTH)
                    if (!won[index*RIGHT_LENGTH + place - index])
                        left_takes = 1'b0;
            end
        end
    endfunction

    function right_takes(input [LEFT_LENGTH*RIGHT_LENGTH-1:0] won, input integer index, input integer place);
        begin
            right_takes = 1'b0;
            if (index <= place && place - index <= LEFT_LENGTH) begin
                right_takes = 1'b1;
                if (place > index)
                    if (!won[(place - index - 1)*RIGHT_LENGTH + index])
                        right_takes = 1'b0;
                if (place - index < LEFT_LENGTH)
                    if (won[(place - index)*RIGHT_LENGTH + index])
                        right_takes = 1'b0;
            end
        end
    endfunction

    // choose the entries of the even and the odd place of the current pair
    // Bit i of a side's choice is left entry i, and bit LEFT_LENGTH + j is right entry j.
    localparam SOURCES = LEFT_LENGTH + RIGHT_LENGTH;

    reg [2*SOURCES-1:0] choice;
    integer index, step, side;

    always @* begin
        choice = {2*SOURCES{1'b0}};
        for (side = 0; side < 2; side = side + 1)
            for (step = 0; step < 3; step = step + 1) begin
                for (index = 0; index < LEFT_LENGTH; index = index + 1)
                    if (pair[step] && left_takes(wins, index, 2*step + side))
                        choice[SOURCES*side + index] = 1'b1;
                for (index = 0; index < RIGHT_LENGTH; index = index + 1)
                    if (pair[step] && right_takes(wins, index, 2*step + side))
                        choice[SOURCES*side + LEFT_LENGTH + index] = 1'b1;
            end
    end

    // register the choice and the lists for the second stage
    wire [2*SOURCES-1:0]      use_choice;
    wire [2:0]                use_pair;
    wire [SOURCES*8-1:0]      use_score;
    wire [SOURCES*8-1:0]      use_key;

    generate
        if (STAGES == 2) begin : staged
            reg [2*SOURCES-1:0] held_choice;
            reg [2:0]           held_pair;
            reg [SOURCES*8-1:0] copy_score;
            reg [SOURCES*8-1:0] copy_key;

            always @(posedge clock) begin
                held_choice <= choice;
                held_pair <= pair;
                copy_score <= {right_score, left_score};
                copy_key <= {right_key, left_key};
            end

            assign use_choice = held_choice;
            assign use_pair = held_pair;
            assign use_score = copy_score;
            assign use_key = copy_key;
        end else begin : direct
            assign use_choice = choice;
            assign use_pair = pair;
            assign use_score = {right_score, left_score};
            assign use_key = {right_key, left_key};
        end
    endgenerate

    // select the chosen entries
    reg [8*2-1:0] score;
    reg [8*2-1:0] key;
    integer source, place;

    always @* begin
        score = 16'd0;
        key = 16'd0;
        for (place = 0; place < 2; place = place + 1)
            for (source = 0; source < SOURCES; source = source + 1)
                if (use_choice[SOURCES*place + source]) begin
                    score[8*place +: 8] = score[8*place +: 8] | use_score[8*source +: 8];
                    key[8*place +: 8] = key[8*place +: 8] | use_key[8*source +: 8];
                end
    end

    assign current_pair = use_pair;
    assign current_score = score;
    assign current_key = key;

    // hold each pair as it is built
    localparam HELD = LAST ? 2 : 3;

    reg [HELD*16-1:0] held_score;
    reg [HELD*16-1:0] held_key;

    integer held;
    always @(posedge clock)
        for (held = 0; held < HELD; held = held + 1)
            if (use_pair[held]) begin
                held_score[16*held +: 16] <= score;
                held_key[16*held +: 16] <= key;
            end

    generate
        if (LAST) begin : open_last
            assign merged_score = {score, held_score};
            assign merged_key = {key, held_key};
        end else begin : registered
            assign merged_score = held_score;
            assign merged_key = held_key;
        end
    endgenerate

endmodule
