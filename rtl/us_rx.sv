// Upstream receiver

module us_rx (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic [2:0]  cube_id,

    // Pins
    input  logic        rx_frame,
    input  logic [7:0]  rx_data,

    // Upstream link state and counts for us_tx
    output logic        link_up,
    output logic        request_toggle,
    output logic [11:0] returned,
    output logic [11:0] limit,

    // Downstream link up and not being reset
    input  logic        ds_open,

    // Foreign bytes to pass_through
    output logic        fwd_valid,
    output logic        fwd_frame,
    output logic [7:0]  fwd_data,
    output logic        fwd_crc_bad,
    input  logic        fwd_take,

    // Local requests to the vaults
    output logic [1:0]  req_valid,
    input  logic [1:0]  req_ready,
    output logic        req_write,
    output logic        req_bank,
    output logic [9:0]  req_addr,
    output logic [2:0]  req_len,
    output logic [7:0]  req_tag,

    // Write data to the vaults
    output logic [1:0]  wdata_valid,
    output logic [63:0] wdata,
    output logic [1:0]  wdata_commit,
    output logic [1:0]  wdata_rewind,

    // ERROR_RESP to the merge
    output logic        err_load,
    output logic [63:0] err_header,
    input  logic        err_busy,

    // Drop counter
    output logic [15:0] drops,
    input  logic        drops_clear
);

    localparam logic [2:0] CMD_NULL = 3'd0;
    localparam logic [2:0] CMD_INIT = 3'd1;
    localparam logic [2:0] CMD_READ = 3'd2;
    localparam logic [2:0] CMD_WRITE = 3'd3;
    localparam logic [2:0] CMD_ERROR_RESP = 3'd6;
    localparam int BUFFER_WORDS = 16;
    localparam int BUFFER_BYTES = 8 * BUFFER_WORDS;
    localparam int QUEUE_DEPTH = 8;

    typedef enum logic [2:0] {
        KIND_NONE,
        KIND_LINK,
        KIND_LOCAL,
        KIND_ERROR,
        KIND_FOREIGN
    } kind_t;

    // Queue entry: a local or error request, or the marker of a foreign packet
    typedef struct packed {
        logic       foreign;
        logic       error;
        logic       write;
        logic [2:0] cube;
        logic       vault;
        logic       bank;
        logic [9:0] address;
        logic [2:0] length;
        logic [7:0] tag;
    } entry_t;

    // Frame the beats
    logic        beat_valid;
    logic        beat_first;
    logic [5:0]  beat_index;
    logic [7:0]  beat_data;
    logic        beat_word_end;
    logic        beat_last;
    logic        beat_crc;
    logic        crc_mismatch;
    logic        crc_good;
    logic        cut_short;
    logic        format_bad;
    logic [2:0]  command;
    logic [2:0]  length;
    logic [2:0]  cube;
    logic        vault;
    logic        bank;
    logic [9:0]  address;
    logic [7:0]  tag;
    logic [11:0] tail_returned;
    logic [11:0] tail_charged;
    logic        init_clear;
    logic        tail_accept;

    link_rx u_link (
        .clk (clk),
        .rst_n (rst_n),
        .rx_frame (rx_frame),
        .rx_data (rx_data),
        .beat_valid (beat_valid),
        .beat_first (beat_first),
        .beat_index (beat_index),
        .beat_data (beat_data),
        .beat_word_end (beat_word_end),
        .beat_last (beat_last),
        .beat_crc (beat_crc),
        .crc_mismatch (crc_mismatch),
        .crc_good (crc_good),
        .cut_short (cut_short),
        .format_bad (format_bad),
        .command (command),
        .length (length),
        .cube (cube),
        .vault (vault),
        .bank (bank),
        .address (address),
        .tag (tag),
        .answer (),
        .returned (tail_returned),
        .charged (tail_charged),
        .link_up (link_up),
        .request_toggle (request_toggle),
        .init_clear (init_clear),
        .tail_accept (tail_accept)
    );

    // Route on the first beat
    logic [2:0]  first_command;
    logic [2:0]  first_cube;
    logic        first_request;
    logic        first_link;
    kind_t       first_kind;

    assign first_command = beat_data[5:3];
    assign first_cube = beat_data[2:0];
    assign first_request = (first_command == CMD_READ) || (first_command == CMD_WRITE);
    assign first_link = (first_command == CMD_NULL) || (first_command == CMD_INIT);

    always_comb begin
        if (first_link) begin
            first_kind = KIND_LINK;
        end else if (!first_request || !link_up) begin
            first_kind = KIND_NONE;
        end else if (first_cube == cube_id) begin
            first_kind = KIND_LOCAL;
        end else if (ds_open) begin
            first_kind = KIND_FOREIGN;
        end else begin
            first_kind = KIND_ERROR;
        end
    end

    // Track the packet
    kind_t       kind_q;
    logic        dropped_q;
    logic [2:0]  packet_words_q;
    logic [4:0]  occupancy_q;
    logic [7:0]  byte_write_q;
    logic [7:0]  byte_read_q;
    logic [3:0]  queue_write_q;
    logic [3:0]  queue_read_q;

    kind_t       kind_now;
    logic        accepted_now;
    logic        word_start;
    logic [7:0]  byte_count;
    logic [3:0]  queue_count;
    logic        queue_full;
    logic        queue_empty;
    logic        overflow;
    logic        drop_now;
    logic        drop_count;
    logic        drop_previous;
    logic        drop_previous_count;
    logic        packet_done;

    assign kind_now = beat_first ? first_kind : kind_q;
    assign accepted_now = (kind_now == KIND_LOCAL) || (kind_now == KIND_ERROR) || (kind_now == KIND_FOREIGN);
    assign byte_count = byte_write_q - byte_read_q;
    assign queue_count = queue_write_q - queue_read_q;
    assign queue_full = (queue_count == 4'(QUEUE_DEPTH));
    assign queue_empty = (queue_count == 4'd0);

    // Check credit words, buffer bytes and queue entries
    // A packet cut short by this frame beat frees its words at once, because its sender may never have charged
    // them.
    logic [2:0]  previous_words;

    assign previous_words = drop_previous ? packet_words_q : 3'd0;
    assign word_start = beat_valid & accepted_now & (beat_index[2:0] == 3'd0);
    assign overflow = word_start & ((occupancy_q >= 5'(BUFFER_WORDS) + 5'(previous_words)) ||
                                    (kind_now == KIND_FOREIGN && byte_count > 8'(BUFFER_BYTES - 8)) ||
                                    (kind_now == KIND_FOREIGN && beat_first && queue_full));

    // Finish requests with a good CRC
    logic        request_good;
    logic        push_request;
    logic        bypass_read;

    assign request_good = beat_last & crc_good & ((kind_q == KIND_LOCAL) || (kind_q == KIND_ERROR));

    // Drop the current packet
    assign drop_now = beat_valid & accepted_now & (format_bad | overflow |
                      (beat_last && kind_q != KIND_FOREIGN && (!crc_good || (queue_full && !bypass_read))));
    assign drop_count = beat_valid & ~dropped_q & ~beat_first &
                        (format_bad | overflow | (beat_last & ~crc_good & (kind_q != KIND_FOREIGN)) |
                         (beat_last & crc_good & request_good & queue_full & ~bypass_read));
    assign packet_done = beat_last | drop_now;

    // Drop the packet cut short by this frame beat
    assign drop_previous = cut_short & ((kind_q == KIND_LOCAL) || (kind_q == KIND_ERROR));
    assign drop_previous_count = cut_short & ~dropped_q;

    // Count drops decided on the first beat
    logic        first_drop_count;

    assign first_drop_count = beat_first & ((first_kind == KIND_NONE && first_request == 1'b0 && link_up) || overflow);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            kind_q <= KIND_NONE;
            dropped_q <= 1'b1;
            packet_words_q <= 3'd0;
        end else begin
            if (beat_first) begin
                kind_q <= overflow ? KIND_NONE : first_kind;
                dropped_q <= overflow || (first_kind == KIND_NONE) || !link_up;
                packet_words_q <= (accepted_now && !overflow) ? 3'd1 : 3'd0;
            end else if (beat_valid) begin
                if (drop_now) begin
                    kind_q <= KIND_NONE;
                end else if (word_start) begin
                    packet_words_q <= packet_words_q + 3'd1;
                end
                if (drop_count || packet_done) begin
                    dropped_q <= 1'b1;
                end
            end
        end
    end

    // Stream local write data
    logic [55:0] assembly_q;
    logic        assembly_enable;
    logic        assembly_clk;
    logic        local_write;

    assign local_write = (kind_q == KIND_LOCAL) && (command == CMD_WRITE);
    assign assembly_enable = beat_valid & local_write;

    clock_gate u_assembly_gate (
        .clk (clk),
        .enable (assembly_enable),
        .scan_en (scan_en),
        .gclk (assembly_clk)
    );

    always_ff @(posedge assembly_clk or negedge rst_n) begin
        if (!rst_n) begin
            assembly_q <= 56'd0;
        end else begin
            assembly_q <= {beat_data, assembly_q[55:8]};
        end
    end

    logic data_word;

    assign data_word = beat_word_end & local_write & (beat_index[5:3] != 3'd0) & ~beat_last & ~drop_now;
    assign wdata = {beat_data, assembly_q};
    assign wdata_valid[0] = data_word & ~vault;
    assign wdata_valid[1] = data_word & vault;
    assign wdata_commit[0] = request_good & local_write & ~vault & ~drop_now;
    assign wdata_commit[1] = request_good & local_write & vault & ~drop_now;
    assign wdata_rewind[0] = ((drop_now & ~beat_first) | drop_previous) & local_write & ~vault;
    assign wdata_rewind[1] = ((drop_now & ~beat_first) | drop_previous) & local_write & vault;

    // Queue requests in arrival order
    entry_t      queue_q [QUEUE_DEPTH];
    entry_t      queue_head;
    entry_t      request_entry;
    entry_t      marker_entry;
    entry_t      push_entry;
    logic        push_marker;
    logic        push;
    logic        pop_request;
    logic        pop_marker;
    logic        head_local;
    logic        head_error;
    logic [2:0]  head_size;
    logic [1:0]  head_ready;
    logic        head_error_load;
    logic        drain_error_q;
    logic [31:0] drain_header_q;

    assign request_entry = '{
        foreign: 1'b0,
        error: (kind_q == KIND_ERROR),
        write: (command == CMD_WRITE),
        cube: cube,
        vault: vault,
        bank: bank,
        address: address,
        length: length,
        tag: tag
    };
    assign marker_entry = '{foreign: 1'b1, default: '0};

    assign queue_head = queue_q[queue_read_q[2:0]];
    assign head_local = ~queue_empty & ~queue_head.foreign & ~queue_head.error;
    assign head_error = ~queue_empty & ~queue_head.foreign & queue_head.error;
    assign head_size = queue_head.write ? queue_head.length + 3'd2 : 3'd2;

    // A local read that passes its CRC with nothing queued goes straight to its vault
    assign bypass_read = request_good & queue_empty & (kind_q == KIND_LOCAL) & (command == CMD_READ) &
                         (vault ? req_ready[1] : req_ready[0]);
    assign push_request = request_good & ~bypass_read & ~queue_full;

    // Buffer foreign bytes
    logic        write_foreign;
    logic        byte_head_frame;
    logic        head_foreign;
    logic        bypass_frame;
    logic [8:0]  byte_head;
    logic [8:0]  byte_head_q;
    logic        byte_nonempty_q;
    logic        byte_take;
    logic [7:0]  byte_write_next;
    logic [7:0]  byte_read_next;
    logic [7:0]  byte_read_ahead;
    logic [8:0]  byte_ahead;
    logic [8:0]  byte_in;
    logic [7:0]  store_data;
    logic        fwd_pending;
    logic        drain_q;
    logic        drain_take;

    assign write_foreign = beat_valid & (kind_now == KIND_FOREIGN) & ~drop_now;
    assign store_data = beat_crc ? {7'd0, crc_mismatch} : beat_data;
    assign byte_in = {beat_first, store_data};

    assign bypass_frame = write_foreign & beat_first & queue_empty & ~byte_nonempty_q;
    assign push_marker = write_foreign & beat_first & ~(bypass_frame & fwd_take);
    assign push = push_request | push_marker;
    assign push_entry = beat_first ? marker_entry : request_entry;

    // Store each byte behind its own clock gate
    logic [8:0]  byte_q [BUFFER_BYTES];
    logic [BUFFER_BYTES-1:0] byte_clk;

    for (genvar slot = 0; slot < BUFFER_BYTES; slot++) begin : gen_byte
        clock_gate u_gate (
            .clk (clk),
            .enable (write_foreign && byte_write_q[6:0] == 7'(slot)),
            .scan_en (scan_en),
            .gclk (byte_clk[slot])
        );

        always_ff @(posedge byte_clk[slot] or negedge rst_n) begin
            if (!rst_n) begin
                byte_q[slot] <= 9'd0;
            end else begin
                byte_q[slot] <= byte_in;
            end
        end
    end

    // The head byte is fetched a cycle ahead, so the forwarding decision never waits for the buffer's read mux
    assign byte_head = byte_nonempty_q ? byte_head_q : byte_in;
    assign byte_head_frame = byte_head[8];
    assign head_foreign = queue_empty ? bypass_frame : queue_head.foreign;

    assign fwd_pending = (byte_nonempty_q | write_foreign) & (~byte_head_frame | head_foreign);
    assign fwd_valid = fwd_pending & (byte_head_frame | ~drain_q);
    assign fwd_frame = byte_head_frame;
    assign fwd_data = byte_head[7:0];
    assign fwd_crc_bad = byte_head[0];

    // A word leaves as its first byte is forwarded
    logic [2:0]  read_byte_q;
    logic        forward_word;

    assign forward_word = byte_take & (byte_head_frame | (read_byte_q == 3'd0));
    assign pop_marker = byte_take & byte_head_frame & ~queue_empty;

    assign byte_take = (fwd_valid & fwd_take) | drain_take;
    assign byte_write_next = byte_write_q + 8'(write_foreign);
    assign byte_read_ahead = byte_read_q + 8'd1;
    assign byte_read_next = byte_take ? byte_read_ahead : byte_read_q;
    assign byte_ahead = byte_q[byte_read_ahead[6:0]];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            byte_write_q <= 8'd0;
            byte_read_q <= 8'd0;
            read_byte_q <= 3'd0;
            byte_head_q <= 9'd0;
            byte_nonempty_q <= 1'b0;
        end else begin
            byte_write_q <= byte_write_next;
            byte_read_q <= byte_read_next;
            byte_nonempty_q <= (byte_write_next != byte_read_next);
            if (byte_take) begin
                read_byte_q <= byte_head_frame ? 3'd1 : read_byte_q + 3'd1;
            end

            // Next head: the byte behind the one taken, or the byte written into an empty buffer
            if (byte_take) begin
                byte_head_q <= (write_foreign && byte_write_q == byte_read_ahead) ? byte_in : byte_ahead;
            end else if (!byte_nonempty_q) begin
                byte_head_q <= byte_in;
            end
        end
    end

    // Drain foreign packets while the downstream link is closed
    // A foreign packet routed while the link was open can still wait in the buffer when the link closes. It is read
    // out here instead of forwarded, and answered with ERROR_RESP once its tail shows a good CRC, or dropped and
    // counted on a bad one.
    logic [5:0]  drain_index_q;
    logic        drain_bad_q;
    logic        drain_frame;
    logic        drain_byte;
    logic [2:0]  drain_length;
    logic [2:0]  drain_words;
    logic        drain_tail;
    logic        drain_last;
    logic        drain_bad;

    assign drain_frame = fwd_pending & byte_head_frame & ~ds_open & ~drain_error_q;
    assign drain_byte = fwd_pending & ~byte_head_frame & drain_q;
    assign drain_take = drain_frame | drain_byte;

    assign drain_length = drain_header_q[8:6];
    assign drain_words = (drain_header_q[5:3] != CMD_WRITE) ? 3'd0 : (drain_length > 3'd4) ? 3'd4 : drain_length;
    assign drain_tail = (drain_index_q[5:3] == drain_words + 3'd1);
    assign drain_last = drain_byte & drain_tail & (drain_index_q[2:0] == 3'd7);
    assign drain_bad = drain_bad_q | (drain_tail & drain_index_q[2] & fwd_crc_bad);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drain_q <= 1'b0;
            drain_index_q <= 6'd0;
            drain_bad_q <= 1'b0;
            drain_error_q <= 1'b0;
            drain_header_q <= 32'd0;
        end else begin
            if (drain_frame) begin
                drain_q <= 1'b1;
                drain_index_q <= 6'd1;
                drain_bad_q <= 1'b0;
                drain_header_q <= {24'd0, fwd_data};
            end else if (byte_take && byte_head_frame) begin
                drain_q <= 1'b0;
            end else if (drain_byte) begin
                drain_index_q <= drain_index_q + 6'd1;
                drain_bad_q <= drain_bad;
                case (drain_index_q)
                    6'd1: drain_header_q[15:8] <= fwd_data;
                    6'd2: drain_header_q[23:16] <= fwd_data;
                    6'd3: drain_header_q[31:24] <= fwd_data;
                    default: ;
                endcase
                if (drain_last) begin
                    drain_q <= 1'b0;
                end
            end

            // Hold the ERROR_RESP until the merge takes it
            if (drain_last && !drain_bad) begin
                drain_error_q <= 1'b1;
            end else if (drain_error_q && !err_busy) begin
                drain_error_q <= 1'b0;
            end
        end
    end

    // Serve the head of the queue
    assign head_ready[0] = head_local & ~queue_head.vault & req_ready[0];
    assign head_ready[1] = head_local & queue_head.vault & req_ready[1];
    assign head_error_load = head_error & ~err_busy & ~drain_error_q;
    assign err_load = head_error_load | (drain_error_q & ~err_busy);
    assign pop_request = (|head_ready) | head_error_load;

    // Select fields by queue state alone, so that the vault's checks do not wait for the CRC compare
    assign req_valid[0] = head_ready[0] | (bypass_read & ~vault);
    assign req_valid[1] = head_ready[1] | (bypass_read & vault);
    assign req_write = queue_empty ? 1'b0 : queue_head.write;
    assign req_bank = queue_empty ? bank : queue_head.bank;
    assign req_addr = queue_empty ? address : queue_head.address;
    assign req_len = queue_empty ? length : queue_head.length;
    assign req_tag = queue_empty ? tag : queue_head.tag;

    assign err_header = drain_error_q ?
                        {35'd0, drain_header_q[28:9], 3'd0, CMD_ERROR_RESP, drain_header_q[2:0]} :
                        {35'd0, queue_head.tag, queue_head.address, queue_head.bank, queue_head.vault,
                         3'd0, CMD_ERROR_RESP, queue_head.cube};

    // Store queue entries behind clock gates
    logic [QUEUE_DEPTH-1:0] queue_clk;

    for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : gen_queue
        clock_gate u_gate (
            .clk (clk),
            .enable (push && queue_write_q[2:0] == 3'(entry)),
            .scan_en (scan_en),
            .gclk (queue_clk[entry])
        );

        always_ff @(posedge queue_clk[entry] or negedge rst_n) begin
            if (!rst_n) begin
                queue_q[entry] <= '0;
            end else begin
                queue_q[entry] <= push_entry;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_write_q <= 4'd0;
            queue_read_q <= 4'd0;
        end else begin
            if (push) begin
                queue_write_q <= queue_write_q + 4'd1;
            end
            if (pop_request || pop_marker) begin
                queue_read_q <= queue_read_q + 4'd1;
            end
        end
    end

    // Track the check of each foreign packet
    // A foreign packet is forwarded before its tail is checked, so its words count as returned only once the
    // tail passes. Words of a failed packet are taken back as they leave, because until then they still fill
    // the buffer and must not come back through the next tail's signed difference.
    logic                   open_q;
    logic                   open_queued_q;
    logic [3:0]             open_entry_q;
    logic                   forward_open_q;
    logic                   forward_bad_q;
    logic [2:0]             forward_pending_q;
    logic [QUEUE_DEPTH-1:0] entry_bad_q;

    logic        foreign_start;
    logic        decide_good;
    logic        decide_bad;
    logic        forward_start;
    logic        start_bypass;
    logic        start_open;
    logic        head_bad;
    logic        open_word;
    logic        checked_word;
    logic        checked_bad;
    logic [3:0]  open_left;

    assign foreign_start = write_foreign & beat_first;
    assign decide_good = open_q & beat_last & crc_good;
    assign decide_bad = open_q & ((beat_last & ~crc_good) | (drop_now & ~beat_first) | cut_short);

    assign forward_start = byte_take & byte_head_frame;
    assign start_bypass = forward_start & queue_empty;
    assign start_open = pop_marker & open_q & open_queued_q & (queue_read_q == open_entry_q);
    assign head_bad = entry_bad_q[queue_read_q[2:0]];

    // Sort the word leaving now by the state of its packet
    assign open_word = forward_word & (forward_start ? start_open : forward_open_q);
    assign checked_word = forward_word & ~(forward_start ? (start_open | start_bypass) : forward_open_q);
    assign checked_bad = forward_start ? head_bad : forward_bad_q;
    assign open_left = (forward_open_q ? 4'(forward_pending_q) : 4'd0) + 4'(open_word);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            open_q <= 1'b0;
            open_queued_q <= 1'b0;
            open_entry_q <= 4'd0;
            forward_open_q <= 1'b0;
            forward_bad_q <= 1'b0;
            forward_pending_q <= 3'd0;
            entry_bad_q <= '0;
        end else begin
            if (open_q && open_queued_q && (decide_good || decide_bad)) begin
                entry_bad_q[open_entry_q[2:0]] <= decide_bad;
            end

            // Open the packet being received, or close it at its check
            if (foreign_start) begin
                open_q <= 1'b1;
                open_queued_q <= push_marker;
                open_entry_q <= queue_write_q;
            end else begin
                if (decide_good || decide_bad) begin
                    open_q <= 1'b0;
                end
                if (start_open) begin
                    open_queued_q <= 1'b0;
                end
            end

            // Follow the packet being forwarded
            if (start_bypass) begin
                forward_open_q <= 1'b1;
                forward_pending_q <= 3'd1;
            end else if (start_open) begin
                forward_open_q <= ~(decide_good | decide_bad);
                forward_bad_q <= decide_bad;
                forward_pending_q <= 3'd1;
            end else if (forward_start) begin
                forward_open_q <= 1'b0;
                forward_bad_q <= head_bad;
            end else if (forward_open_q && (decide_good || decide_bad)) begin
                forward_open_q <= 1'b0;
                forward_bad_q <= decide_bad;
            end else if (open_word) begin
                forward_pending_q <= forward_pending_q + 3'd1;
            end
        end
    end

    // Keep the credit counts. Words that leave are added a cycle later to keep the adder off the forwarding path.
    logic [11:0] taken_q;
    logic [11:0] returned_q;
    logic [11:0] limit_q;
    logic [3:0]  free_words;
    logic [3:0]  free_words_q;
    logic [3:0]  return_words;
    logic [3:0]  return_words_q;
    logic [3:0]  back_words;
    logic [3:0]  back_words_q;
    logic [2:0]  discard_words;
    logic        discard;
    logic        take_word;
    logic [4:0]  occupancy_base;
    logic [11:0] taken_base;

    assign take_word = word_start & ~overflow;
    assign discard = (drop_now && (kind_q == KIND_LOCAL || kind_q == KIND_ERROR) && !beat_first) || drop_previous;
    assign discard_words = discard ? packet_words_q : 3'd0;

    always_comb begin
        free_words = 4'(forward_word);
        return_words = 4'd0;
        back_words = 4'd0;
        if (pop_request) begin
            free_words = free_words + 4'(head_size);
            return_words = return_words + 4'(head_size);
        end
        if (bypass_read) begin
            free_words = free_words + 4'd2;
            return_words = return_words + 4'd2;
        end
        if (checked_word && checked_bad) begin
            back_words = back_words + 4'd1;
        end else if (checked_word) begin
            return_words = return_words + 4'd1;
        end
        if (decide_good) begin
            return_words = return_words + open_left;
        end
        if (decide_bad) begin
            back_words = back_words + open_left;
        end
    end

    // Take a dropped request back at once, so that the next packet and a good tail in the same cycle see it gone
    assign occupancy_base = occupancy_q + 5'(take_word) - 5'(free_words_q) - 5'(discard_words);
    assign taken_base = taken_q - 12'(back_words_q) - 12'(discard_words);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            free_words_q <= 4'd0;
            return_words_q <= 4'd0;
            back_words_q <= 4'd0;
            occupancy_q <= 5'd0;
            taken_q <= 12'd0;
            returned_q <= 12'(BUFFER_WORDS);
            limit_q <= 12'd0;
        end else begin
            free_words_q <= free_words;
            return_words_q <= return_words;
            back_words_q <= back_words;
            occupancy_q <= occupancy_base;
            if (init_clear) begin
                taken_q <= 12'd0;
                returned_q <= 12'(BUFFER_WORDS) - 12'(occupancy_base);
                limit_q <= 12'd0;
            end else if (tail_accept) begin
                taken_q <= tail_charged;
                returned_q <= returned_q + 12'(return_words_q) + tail_charged - taken_base;
                limit_q <= tail_returned;
            end else begin
                taken_q <= taken_base + 12'(take_word);
                returned_q <= returned_q + 12'(return_words_q);
            end
        end
    end

    assign returned = returned_q;
    assign limit = limit_q;

    // Count drops
    // A packet cut short, the packet that cut it and a drained packet can all be dropped in one cycle, so each
    // counts.
    logic [1:0]  drop_events;
    logic [1:0]  drop_events_q;
    logic [16:0] drops_sum;

    assign drop_events = 2'(drop_count | first_drop_count) + 2'(drop_previous_count) + 2'(drain_last & drain_bad);
    assign drops_sum = {1'b0, drops} + 17'(drop_events_q);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drop_events_q <= 2'd0;
            drops <= 16'd0;
        end else begin
            drop_events_q <= drop_events;
            if (drops_clear) begin
                drops <= 16'd0;
            end else begin
                drops <= drops_sum[16] ? 16'hFFFF : drops_sum[15:0];
            end
        end
    end

endmodule
