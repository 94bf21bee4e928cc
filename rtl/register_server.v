// Register protocol server
module register_server #(
    parameter SECOND_CYCLES  = 125000000,
    parameter AGE_SECONDS    = 10,
    parameter TIMEOUT_CYCLES = 1024
) (
    input  wire         clock,
    input  wire         reset,

    input  wire         request_valid,
    input  wire [47:0]  request_mac,
    input  wire [31:0]  request_address,
    input  wire [15:0]  request_port,
    input  wire [127:0] request_payload,
    input  wire         request_dropped,
    input  wire         frame_seen,

    output wire         reply_request,
    output wire [47:0]  reply_mac,
    output wire [31:0]  reply_address,
    output wire [15:0]  reply_port,
    output wire [10:0]  reply_length,
    input  wire         reply_accept,
    input  wire         reply_done,
    input  wire [10:0]  payload_address,
    output reg  [7:0]   reply_data,

    output reg          bus_valid,
    output reg          bus_write,
    output reg  [31:0]  bus_address,
    output reg  [31:0]  bus_data,
    output reg          bus_cancel,
    input  wire         bus_response_valid,
    input  wire [1:0]   bus_status,
    input  wire [31:0]  bus_response_data,

    input  wire [31:0]  readout_number,
    output reg  [15:0]  epoch
);

    localparam ENTRIES = 4;

    localparam [7:0] OPCODE_OPEN   = 8'h01;
    localparam [7:0] OPCODE_READ   = 8'h02;
    localparam [7:0] OPCODE_WRITE  = 8'h03;
    localparam [7:0] OPCODE_STATUS = 8'h04;

    localparam [7:0] STATUS_OK           = 8'h00;
    localparam [7:0] STATUS_OUT_OF_ORDER = 8'h01;
    localparam [7:0] STATUS_NO_SESSION   = 8'h02;
    localparam [7:0] STATUS_TIMEOUT      = 8'h03;
    localparam [7:0] STATUS_BAD_OPCODE   = 8'h04;
    localparam [7:0] STATUS_TABLE_FULL   = 8'h05;

    localparam [1:0] EXECUTE = 2'd0;
    localparam [1:0] RESEND  = 2'd1;
    localparam [1:0] REJECT  = 2'd2;

    localparam [7:0] VERSION = 8'd1;

    assign reply_length = 11'd20;

    integer e;
    integer i;
    integer j;

    // A reply: session, number, opcode, status, address, data
    // The epoch is added when the transmitter takes the reply. Every reset clears
    // the queue and raises the epoch, so a queued reply always carries the epoch
    // under which it was formed.
    localparam REPLY_BITS = 32 + 16 + 8 + 8 + 32 + 32;
    localparam SESSION_AT = 96;
    localparam NUMBER_AT  = 80;
    localparam OPCODE_AT  = 72;
    localparam STATUS_AT  = 64;
    localparam ADDRESS_AT = 32;
    localparam DATA_AT    = 0;

    function [REPLY_BITS-1:0] make_reply;
        input [31:0] session;
        input [15:0] number;
        input [7:0]  opcode;
        input [7:0]  status;
        input [31:0] address;
        input [31:0] data;
        make_reply = {session, number, opcode, status, address, data};
    endfunction

    // Client table
    reg        table_valid   [0:ENTRIES-1];
    reg [1:0]  table_rank    [0:ENTRIES-1];
    reg [3:0]  table_idle    [0:ENTRIES-1];
    reg        table_aged    [0:ENTRIES-1];
    reg [15:0] next_serial;

    // Client records in block RAM: source, session serial, token, last number and
    // stored reply
    // A stored reply is that of an executed open, read or write, so the low two
    // bits of its opcode and one bit for a timeout keep its opcode and status.
    localparam RECORD_BITS = 48 + 16 + 32 + 16 + 2 + 1 + 32 + 32;

    (* ram_style = "block", no_rw_check *)
    reg [RECORD_BITS-1:0] records [0:ENTRIES-1];
    reg [RECORD_BITS-1:0] record_read;
    reg [RECORD_BITS-1:0] scanned;
    reg [66:0]            stored_fields;

    // Receive FIFO of four requests in block RAM, without the reserved byte
    // The head is read one entry ahead, so it is ready when the parse stage takes
    // it. The empty flag follows the write pointer a cycle late, because an entry
    // written at the head's address reads back only from the next edge.
    (* ram_style = "block", no_rw_check *)
    reg  [215:0] fifo_entry [0:3];
    reg  [2:0]   fifo_write;
    reg  [2:0]   fifo_written;
    reg  [2:0]   fifo_read;
    wire         fifo_empty = fifo_written == fifo_read;
    reg          fifo_full;
    reg  [215:0] fifo_head;
    wire         fifo_take;
    wire [1:0]   fifo_read_next = fifo_read[1:0] + {1'b0, fifo_take};
    wire [7:0]   unused_reserved = request_payload[71:64];

    always @(posedge clock)
        if (request_valid && !fifo_full)
            fifo_entry[fifo_write[1:0]] <= {request_mac, request_address, request_port,
                                            request_payload[127:72], request_payload[63:0]};

    always @(posedge clock)
        fifo_head <= fifo_entry[fifo_read_next];

    // Stage registers
    reg         parse_valid;
    reg  [47:0] parse_mac;
    reg  [47:0] parse_key;
    reg  [31:0] parse_session;
    reg  [15:0] parse_number;
    reg  [7:0]  parse_opcode;
    reg  [31:0] parse_address;
    reg  [31:0] parse_data;

    reg         lookup_valid;
    reg  [47:0] lookup_mac;
    reg  [47:0] lookup_key;
    reg  [31:0] lookup_session;
    reg  [15:0] lookup_number;
    reg  [7:0]  lookup_opcode;
    reg  [31:0] lookup_address;
    reg  [31:0] lookup_data;
    reg         lookup_open;
    reg         lookup_read;
    reg         lookup_write;
    reg         lookup_status;

    reg         execute_valid;
    reg         execute_waiting;
    reg  [10:0] execute_timer;
    reg  [47:0] execute_mac;
    reg  [47:0] execute_key;
    reg  [1:0]  execute_action;
    reg         execute_has_entry;
    reg  [1:0]  execute_entry;
    reg         execute_added;
    reg  [31:0] execute_token;
    reg  [REPLY_BITS-1:0] execute_reply;

    reg         back_valid;
    reg  [47:0] back_mac;
    reg  [47:0] back_key;
    reg  [1:0]  back_entry;
    reg         back_added;
    reg  [31:0] back_token;
    reg  [REPLY_BITS-1:0] back_reply;

    reg         send_valid;
    reg  [47:0] send_mac;
    reg  [47:0] send_key;
    reg  [REPLY_BITS-1:0] send_reply;

    wire [7:0] back_opcode = back_reply[OPCODE_AT +: 8];
    wire [5:0] unused_opcode = back_opcode[7:2];
    wire [7:0] execute_opcode = execute_reply[OPCODE_AT +: 8];
    wire [7:0] back_status = back_reply[STATUS_AT +: 8];

    // Compare the request in look-up with the table
    // The look-up reads the four records one after the other, compares each with
    // the request, keeps the fields of the source's own entry, and then decides.
    // A decision is used only once nothing it reads has changed for as long as
    // that takes, so it rests on the table as it stands, and the count of quiet
    // cycles is also the record address. A write-back is such a change, and a
    // decision also waits for an empty execute stage, so a request never leaves
    // look-up while a request ahead is in execute or write-back. That holds every
    // request that the hold on the same source or entry would hold, and more. The
    // extra wait delays a request as a later arrival would, so outcomes are those
    // of the protocol.
    localparam [3:0] LOOKUP_STEPS = 4'd10;

    reg  [3:0] quiet;
    reg        epoch_match;

    // Copy each record out of the block RAM before it is used
    // The first copy drives nothing else, so it is placed next to the block RAM,
    // whose clock-to-output delay leaves little of the cycle for the route.
    reg [RECORD_BITS-1:0] record_copy;

    always @(posedge clock) begin
        record_read <= records[quiet[1:0]];
        record_copy <= record_read;
        scanned     <= record_copy;
        epoch_match <= lookup_session[31:16] == epoch;
    end

    // Compare one record a cycle, with quiet at 3 to 6
    wire [1:0]  scanned_entry = quiet[1:0] - 2'd3;
    wire        comparing = quiet >= 4'd3 && quiet <= 4'd6;
    wire [47:0] scanned_client = scanned[RECORD_BITS-1 -: 48];
    wire [15:0] scanned_serial = scanned[RECORD_BITS-49 -: 16];
    wire [31:0] scanned_token  = scanned[RECORD_BITS-65 -: 32];
    wire [15:0] scanned_last   = scanned[RECORD_BITS-97 -: 16];
    wire [31:0] token_distance = scanned_token - lookup_data;
    wire [30:0] unused_distance = token_distance[30:0];

    reg         compared;
    reg  [1:0]  compared_entry;
    reg         compared_match;
    reg         compared_unaged;
    reg  [31:0] compared_token;
    reg  [15:0] compared_serial;
    reg  [66:0] compared_stored;
    reg         compared_same_token;
    reg         compared_older_token;
    reg         compared_same_serial;
    reg         compared_repeat;
    reg         compared_next;

    always @(posedge clock) begin
        compared             <= comparing;
        compared_entry       <= scanned_entry;
        compared_match       <= table_valid[scanned_entry] && scanned_client == lookup_key;
        compared_unaged      <= !table_aged[scanned_entry];
        compared_token       <= scanned_token;
        compared_serial      <= scanned_serial;
        compared_stored      <= scanned[66:0];
        compared_same_token  <= scanned_token == lookup_data;
        compared_older_token <= scanned_token != lookup_data && !token_distance[31];
        compared_same_serial <= lookup_session[15:0] == scanned_serial;
        compared_repeat      <= lookup_number == scanned_last;
        compared_next        <= lookup_number == scanned_last + 16'd1;
    end

    // Keep the fields of the source's entry
    reg  [ENTRIES-1:0] match;
    reg  [1:0]         hit_entry;
    reg                hit_unaged;
    reg  [31:0]        hit_token;
    reg  [15:0]        hit_serial;
    reg                hit_same_token;
    reg                hit_older_token;
    reg                hit_same_serial;
    reg                hit_repeat;
    reg                hit_next;

    always @(posedge clock)
        if (compared) begin
            match[compared_entry] <= compared_match;
            if (compared_match) begin
                hit_entry       <= compared_entry;
                hit_unaged      <= compared_unaged;
                hit_token       <= compared_token;
                hit_serial      <= compared_serial;
                stored_fields   <= compared_stored;
                hit_same_token  <= compared_same_token;
                hit_older_token <= compared_older_token;
                hit_same_serial <= compared_same_serial;
                hit_repeat      <= compared_repeat;
                hit_next        <= compared_next;
            end
        end

    function [1:0] first_index;
        input [ENTRIES-2:0] flags;
        first_index = flags[0] ? 2'd0 : flags[1] ? 2'd1 : flags[2] ? 2'd2 : 2'd3;
    endfunction

    // Reduce the comparisons to the flags that the decision needs
    // A source has at most one entry, so the flags kept at its match are its own.
    reg  [ENTRIES-1:0] free;
    reg  [ENTRIES-1:0] victim;
    reg                hit;
    reg                hit_older_unaged;
    reg                hit_same_session;
    reg                free_found;
    reg                victim_found;
    reg  [1:0]         open_entry;

    always @(posedge clock) begin
        for (i = 0; i < ENTRIES; i = i + 1) begin
            free[i]   <= !table_valid[i];
            victim[i] <= table_valid[i] && table_aged[i] && table_rank[i] == 2'd3;
        end
        hit              <= |match;
        hit_older_unaged <= |match && hit_older_token && hit_unaged;
        hit_same_session <= |match && hit_same_serial && epoch_match;
        free_found       <= |free;
        victim_found     <= |victim;
        open_entry       <= |match ? hit_entry : |free ? first_index(free[2:0]) : first_index(victim[2:0]);
    end

    // Decide on the request in look-up
    reg [1:0]  decided_action;
    reg        decided_has_entry;
    reg [1:0]  decided_entry;
    reg        decided_added;
    reg [7:0]  decided_status;

    always @(posedge clock) begin
        decided_action    <= REJECT;
        decided_has_entry <= 1'b0;
        decided_entry     <= hit_entry;
        decided_added     <= 1'b0;
        decided_status    <= STATUS_OK;
        case (lookup_opcode)
            OPCODE_OPEN:
                if (hit && hit_same_token) begin
                    decided_action    <= RESEND;
                    decided_has_entry <= 1'b1;
                end else if (hit_older_unaged) begin
                    decided_has_entry <= 1'b1;
                    decided_status    <= STATUS_OUT_OF_ORDER;
                end else if (hit || free_found || victim_found) begin
                    decided_action    <= EXECUTE;
                    decided_has_entry <= 1'b1;
                    decided_entry     <= open_entry;
                    decided_added     <= !hit && free_found;
                end else begin
                    decided_status <= STATUS_TABLE_FULL;
                end
            OPCODE_READ, OPCODE_WRITE:
                if (!hit_same_session) begin
                    decided_status <= STATUS_NO_SESSION;
                end else begin
                    decided_has_entry <= 1'b1;
                    if (hit_repeat)
                        decided_action <= RESEND;
                    else if (hit_next)
                        decided_action <= EXECUTE;
                    else
                        decided_status <= STATUS_OUT_OF_ORDER;
                end
            OPCODE_STATUS:
                decided_action <= EXECUTE;
            default:
                decided_status <= STATUS_BAD_OPCODE;
        endcase
    end

    // Count the cycles since anything that the decision reads last changed
    reg        second;
    reg  [ENTRIES-1:0] touch_mask;
    reg  [ENTRIES-1:0] store_mask;
    wire               table_write = |touch_mask;
    wire       lookup_take = parse_valid && !lookup_valid;
    assign     fifo_take = !fifo_empty && (!parse_valid || lookup_take);
    reg        timer_expired;
    reg        status_ready;
    reg        execute_status;
    wire       bus_finished = bus_response_valid || timer_expired;
    wire       advance_execute = execute_valid && (!execute_waiting || bus_finished)
                                 && (!execute_status || status_ready);

    // Take a decided request only into an empty execute stage
    wire       advance_lookup = lookup_valid && quiet == LOOKUP_STEPS && !execute_valid;
    wire       moved = table_write || second || lookup_take || advance_lookup || advance_execute || back_valid;

    // Pick each field of the reply for the request in look-up
    // A repeated read or write is answered from its stored reply, and a repeated
    // open with its entry's session.
    wire        from_store = decided_action == RESEND && !lookup_open;
    wire [31:0] answer_session = !lookup_open ? lookup_session
                               : decided_action == RESEND ? {epoch, hit_serial}
                               : decided_action == EXECUTE ? {epoch, next_serial} : 32'd0;
    wire [7:0]  answer_opcode = from_store ? {6'd0, stored_fields[66:65]} : lookup_opcode;
    wire [7:0]  answer_status = decided_action == REJECT ? decided_status
                              : from_store ? {6'd0, {2{stored_fields[64]}}} : STATUS_OK;
    wire [31:0] answer_address = from_store ? stored_fields[63:32] : lookup_address;
    wire [31:0] answer_data = from_store ? stored_fields[31:0]
                            : lookup_open || (decided_action == EXECUTE && lookup_write) ? lookup_data : 32'd0;

    // Write the record of an executed open, read or write
    // The write-back enables select one entry at most. A read or a write keeps the
    // entry's source, serial and token, which its request carries.
    always @(posedge clock)
        if (!reset && |store_mask)
            records[back_entry] <= {back_key, back_reply[SESSION_AT +: 16], back_token,
                                    back_reply[NUMBER_AT +: 16], back_opcode[1:0],
                                    back_status == STATUS_TIMEOUT, back_reply[ADDRESS_AT +: 32],
                                    back_reply[DATA_AT +: 32]};

    // Read a status word
    reg [7:0]  out_of_order_count;
    reg [7:0]  no_session_count;
    reg [7:0]  bad_opcode_count;
    reg [7:0]  table_full_count;
    reg [15:0] dropped_requests;
    reg [15:0] dropped_replies;
    reg [2:0]  valid_entries;
    reg [31:0] status_word;

    // Take the word in the first cycle of a status read and answer in the second
    reg [31:0] status_registered;
    reg        execute_read;

    always @(posedge clock) begin
        status_registered <= status_word;
        status_ready      <= execute_valid && execute_status;
    end

    // Decode the status address while the request is in look-up
    reg [3:0] lookup_select;
    reg [3:0] execute_select;

    always @(posedge clock)
        for (j = 0; j < 4; j = j + 1)
            lookup_select[j] <= lookup_address == j;

    always @* begin
        status_word = 32'd0;
        if (execute_select[0])
            status_word = status_word | {epoch, VERSION, 5'd0, valid_entries};
        if (execute_select[1])
            status_word = status_word | {out_of_order_count, no_session_count, bad_opcode_count, table_full_count};
        if (execute_select[2])
            status_word = status_word | {dropped_requests, dropped_replies};
        if (execute_select[3])
            status_word = status_word | readout_number;
    end

    function [7:0] saturate8;
        input [7:0] value;
        saturate8 = value == 8'hFF ? value : value + 8'd1;
    endfunction

    function [15:0] saturate16;
        input [15:0] value;
        saturate16 = value == 16'hFFFF ? value : value + 16'd1;
    endfunction

    // Queue the replies for the transmitter
    // Eight replies cover every request that can wait behind a slow access (one in
    // each stage and four in the receive FIFO), so a burst after it loses none.
    // The queue is placed in block RAM with a fabric register behind its output,
    // and the empty flag follows the write pointer a cycle late, so the head is
    // in that register before it is offered.
    (* ram_style = "block", no_rw_check *)
    reg  [96+REPLY_BITS-1:0] queue [0:7];
    reg  [3:0]               queue_write;
    reg  [3:0]               queue_written;
    reg  [3:0]               queue_read;
    wire                     queue_empty = queue_written == queue_read;
    reg                      queue_full;
    reg  [96+REPLY_BITS-1:0] queue_data;
    reg  [96+REPLY_BITS-1:0] queue_head;
    reg                      sending;
    reg                      accepted;
    reg  [REPLY_BITS+15:0]   transmit_reply;

    always @(posedge clock)
        if (send_valid && !queue_full)
            queue[queue_write[2:0]] <= {send_mac, send_key, send_reply};

    always @(posedge clock) begin
        queue_data <= queue[queue_read[2:0]];
        queue_head <= queue_data;
    end

    // Offer the head of the queue from a register
    // The transmitter takes a reply only when idle, which it never is within
    // a frame time of its last take, so the offer may lag the queue by a cycle.
    reg offered;

    always @(posedge clock)
        offered <= !reset && !queue_empty && !sending && !accepted;

    assign reply_request = offered;
    assign reply_mac     = queue_head[96+REPLY_BITS-1 -: 48];
    assign reply_address = queue_head[REPLY_BITS+47 -: 32];
    assign reply_port    = queue_head[REPLY_BITS+15 -: 16];

    // Count seconds for the entries' idle time
    reg [26:0] second_count;

    always @(posedge clock)
        if (reset) begin
            second_count <= 27'd0;
            second       <= 1'b0;
        end else begin
            second       <= second_count == SECOND_CYCLES - 1;
            second_count <= second_count == SECOND_CYCLES - 1 ? 27'd0 : second_count + 27'd1;
        end

    // Move every stage at once
    always @(posedge clock)
        if (reset) begin
            fifo_write         <= 3'd0;
            fifo_written       <= 3'd0;
            fifo_read          <= 3'd0;
            fifo_full          <= 1'b0;
            parse_valid        <= 1'b0;
            lookup_valid       <= 1'b0;
            execute_valid      <= 1'b0;
            execute_waiting    <= 1'b0;
            execute_timer      <= 11'd0;
            timer_expired      <= 1'b0;
            back_valid         <= 1'b0;
            send_valid         <= 1'b0;
            queue_write        <= 4'd0;
            queue_written      <= 4'd0;
            queue_read         <= 4'd0;
            queue_full         <= 1'b0;
            sending            <= 1'b0;
            accepted           <= 1'b0;
            execute_status     <= 1'b0;
            execute_read       <= 1'b0;
            bus_valid          <= 1'b0;
            bus_cancel         <= 1'b0;
            touch_mask         <= {ENTRIES{1'b0}};
            store_mask         <= {ENTRIES{1'b0}};
            quiet              <= 4'd0;
            next_serial        <= 16'd1;
            out_of_order_count <= 8'd0;
            no_session_count   <= 8'd0;
            bad_opcode_count   <= 8'd0;
            table_full_count   <= 8'd0;
            dropped_requests   <= 16'd0;
            dropped_replies    <= 16'd0;
            valid_entries      <= 3'd0;
            for (e = 0; e < ENTRIES; e = e + 1) begin
                table_valid[e] <= 1'b0;
                table_rank[e]  <= 2'd0;
                table_idle[e]  <= 4'd0;
                table_aged[e]  <= 1'b0;
            end
        end else begin
            bus_valid  <= 1'b0;
            bus_cancel <= 1'b0;

            if (moved)
                quiet <= 4'd0;
            else if (quiet != LOOKUP_STEPS)
                quiet <= quiet + 4'd1;

            // Queue requests, dropping one that finds the queue full
            // The full flag is worked out for the pointers of the next cycle.
            if (request_valid && !fifo_full)
                fifo_write <= fifo_write + 3'd1;
            fifo_written <= fifo_write;
            fifo_full <= fifo_write + {2'd0, request_valid && !fifo_full}
                         == {!fifo_read[2], fifo_read[1:0]} + {2'd0, fifo_take};
            if ((request_valid && fifo_full) || request_dropped)
                dropped_requests <= saturate16(dropped_requests);

            // Hand the reply to the transmitter, or drop it when the queue is full
            // The queue moves on a cycle after the transmitter has taken the
            // addresses, which stay at the head until then. The full flag is
            // worked out for the pointers of the next cycle.
            accepted      <= reply_accept;
            queue_written <= queue_write;
            queue_full <= queue_write + {3'd0, send_valid && !queue_full}
                          == {!queue_read[3], queue_read[2:0]} + {3'd0, accepted};
            if (accepted) begin
                queue_read     <= queue_read + 4'd1;
                sending        <= 1'b1;
                transmit_reply <= {queue_head[REPLY_BITS-1:0], epoch};
            end
            if (reply_done)
                sending <= 1'b0;
            send_valid <= back_valid;
            if (back_valid) begin
                send_mac   <= back_mac;
                send_key   <= back_key;
                send_reply <= back_reply;
            end
            if (send_valid) begin
                if (!queue_full)
                    queue_write <= queue_write + 4'd1;
                else
                    dropped_replies <= saturate16(dropped_replies);
            end

            // Write back the entry and count the refusals
            back_valid <= 1'b0;
            if (back_valid) begin
                if (back_status == STATUS_OUT_OF_ORDER)
                    out_of_order_count <= saturate8(out_of_order_count);
                if (back_status == STATUS_NO_SESSION)
                    no_session_count <= saturate8(no_session_count);
                if (back_status == STATUS_BAD_OPCODE)
                    bad_opcode_count <= saturate8(bad_opcode_count);
                if (back_status == STATUS_TABLE_FULL)
                    table_full_count <= saturate8(table_full_count);
            end
            // The entry enables were decoded when the request left execute
            for (e = 0; e < ENTRIES; e = e + 1) begin
                if (store_mask[e]) begin
                    table_valid[e]    <= 1'b1;
                end
                if (touch_mask[e]) begin
                    table_rank[e] <= 2'd0;
                    table_idle[e] <= 4'd0;
                    table_aged[e] <= 1'b0;
                end else if (table_write && table_valid[e]
                             && (back_added || table_rank[e] < table_rank[back_entry])) begin
                    table_rank[e] <= table_rank[e] + 2'd1;
                end
            end
            if (table_write && back_added)
                valid_entries <= valid_entries + 3'd1;

            // Age the entries that stay idle
            for (e = 0; e < ENTRIES; e = e + 1)
                if (second && table_valid[e] && !touch_mask[e]) begin
                    if (table_idle[e] != 4'hF)
                        table_idle[e] <= table_idle[e] + 4'd1;
                    if (table_idle[e] == AGE_SECONDS)
                        table_aged[e] <= 1'b1;
                end

            // Execute an open, a register access or a status read
            if (execute_waiting && !bus_finished)
                execute_timer <= execute_timer + 11'd1;
            timer_expired <= execute_waiting && !bus_finished && !advance_lookup
                             && execute_timer == TIMEOUT_CYCLES - 1;
            touch_mask <= {ENTRIES{1'b0}};
            store_mask <= {ENTRIES{1'b0}};
            // The write-back registers follow the execute stage in every cycle and
            // count only while back_valid is set, which keeps the advance off their
            // enables.
            back_mac       <= execute_mac;
            back_key       <= execute_key;
            back_entry     <= execute_entry;
            back_added     <= execute_added;
            back_token     <= execute_token;
            back_reply     <= execute_reply;
            if (execute_status)
                back_reply[DATA_AT +: 32] <= status_registered;
            if (execute_waiting) begin
                if (bus_response_valid && bus_status == 2'd0) begin
                    if (execute_read)
                        back_reply[DATA_AT +: 32] <= bus_response_data;
                end else begin
                    back_reply[STATUS_AT +: 8] <= STATUS_TIMEOUT;
                    back_reply[DATA_AT +: 32]  <= 32'd0;
                end
            end
            if (advance_execute) begin
                for (e = 0; e < ENTRIES; e = e + 1) begin
                    touch_mask[e] <= execute_has_entry && execute_entry == e[1:0] && execute_action != REJECT
                                     && !(execute_action == EXECUTE && execute_opcode == OPCODE_STATUS);
                    store_mask[e] <= execute_has_entry && execute_entry == e[1:0] && execute_action == EXECUTE
                                     && execute_opcode != OPCODE_STATUS;
                end
                execute_valid   <= 1'b0;
                execute_waiting <= 1'b0;
                back_valid      <= 1'b1;
                bus_cancel      <= execute_waiting && !bus_response_valid;
            end

            // Look up the table and decide
            // The execute registers follow the look-up while the stage is empty, so
            // only the few control bits wait for the decision to advance.
            if (!execute_valid) begin
                execute_timer     <= 11'd0;
                execute_mac       <= lookup_mac;
                execute_key       <= lookup_key;
                execute_action    <= decided_action;
                execute_has_entry <= decided_has_entry;
                execute_entry     <= decided_entry;
                execute_added     <= decided_added;
                execute_status    <= decided_action == EXECUTE && lookup_status;
                execute_read      <= lookup_read;
                execute_select    <= lookup_select;
                execute_token     <= lookup_open ? lookup_data : hit_token;
                bus_write         <= lookup_write;
                bus_address       <= lookup_address;
                bus_data          <= lookup_data;
                execute_reply     <= make_reply(answer_session, lookup_number, answer_opcode, answer_status,
                                                answer_address, answer_data);
            end
            if (advance_lookup) begin
                lookup_valid    <= 1'b0;
                execute_valid   <= 1'b1;
                execute_waiting <= decided_action == EXECUTE
                                   && (lookup_read || lookup_write);
                bus_valid       <= decided_action == EXECUTE
                                   && (lookup_read || lookup_write);
                if (decided_action == EXECUTE && lookup_open)
                    next_serial <= next_serial == 16'hFFFF ? 16'd1 : next_serial + 16'd1;
            end

            // Take the parsed request into look-up, whose registers follow the
            // parse stage while the look-up is empty
            if (!lookup_valid) begin
                lookup_mac     <= parse_mac;
                lookup_key     <= parse_key;
                lookup_session <= parse_session;
                lookup_number  <= parse_number;
                lookup_opcode  <= parse_opcode;
                lookup_open    <= parse_opcode == OPCODE_OPEN;
                lookup_read    <= parse_opcode == OPCODE_READ;
                lookup_write   <= parse_opcode == OPCODE_WRITE;
                lookup_status  <= parse_opcode == OPCODE_STATUS;
                lookup_address <= parse_address;
                lookup_data    <= parse_data;
            end
            if (lookup_take) begin
                parse_valid  <= 1'b0;
                lookup_valid <= 1'b1;
            end

            // Parse the next request from the queue
            if (!parse_valid || lookup_take) begin
                parse_mac     <= fifo_head[215:168];
                parse_key     <= fifo_head[167:120];
                parse_session <= fifo_head[119:88];
                parse_number  <= fifo_head[87:72];
                parse_opcode  <= fifo_head[71:64];
                parse_address <= fifo_head[63:32];
                parse_data    <= fifo_head[31:0];
                if (fifo_take) begin
                    fifo_read   <= fifo_read + 3'd1;
                    parse_valid <= 1'b1;
                end
            end
        end

    // Present the reply bytes three cycles after their address
    // The bytes lie in wire order in the reply record, so a 32-bit word is picked
    // first and then its byte, each in a registered step.
    wire [5:0]  unused_address = payload_address[10:5];
    wire [159:0] reply_words = {transmit_reply, 16'd0};
    reg  [31:0] reply_word;
    reg  [1:0]  reply_lane;
    reg  [7:0]  reply_byte;

    always @(posedge clock) begin
        case (payload_address[4:2])
            3'd0:    reply_word <= reply_words[159:128];
            3'd1:    reply_word <= reply_words[127:96];
            3'd2:    reply_word <= reply_words[95:64];
            3'd3:    reply_word <= reply_words[63:32];
            3'd4:    reply_word <= reply_words[31:0];
            default: reply_word <= 32'd0;
        endcase
        reply_lane <= payload_address[1:0];
        case (reply_lane)
            2'd0:    reply_byte <= reply_word[31:24];
            2'd1:    reply_byte <= reply_word[23:16];
            2'd2:    reply_byte <= reply_word[15:8];
            default: reply_byte <= reply_word[7:0];
        endcase
        reply_data <= reply_byte;
    end

    // Keep the epoch through Ethernet resets and add one at each
    // After power-up the epoch is drawn from a free-running count on the
    // oscillator clock at the first received frame, because the host's timing is
    // the only thing that differs from one power-up to the next.
    reg [15:0] free_count;
    reg        epoch_drawn;
    reg        reset_last;

    initial begin
        free_count  = 16'd0;
        epoch       = 16'd0;
        epoch_drawn = 1'b0;
        reset_last  = 1'b1;
    end

    always @(posedge clock) begin
        free_count <= free_count + 16'd1;
        reset_last <= reset;
        if (reset_last && !reset && epoch_drawn)
            epoch <= epoch + 16'd1;
        else if (!reset && frame_seen && !epoch_drawn) begin
            epoch       <= free_count;
            epoch_drawn <= 1'b1;
        end
    end

endmodule
