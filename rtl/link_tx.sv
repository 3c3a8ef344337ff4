// Link transmitter

module link_tx (
    input  logic        clk,
    input  logic        rst_n,

    // Link state and counts from this end's receiver
    input  logic        link_up,
    input  logic        request_toggle,
    input  logic [11:0] returned,
    input  logic [11:0] limit,
    output logic [11:0] credit_available,

    // Packet bytes, taken every cycle without stall
    input  logic        stream_valid,
    input  logic        stream_frame,
    input  logic [7:0]  stream_data,
    input  logic        stream_crc_bad,

    // BIST mode: frame held low and this data shown instead
    input  logic        override_en,
    input  logic [7:0]  override_data,

    // Packet in progress from the stream
    output logic        stream_busy,

    // Falling-edge output registers
    output logic        tx_frame,
    output logic [7:0]  tx_data
);

    localparam logic [2:0] CMD_INIT = 3'd1;
    localparam logic [2:0] CMD_WRITE = 3'd3;
    localparam logic [2:0] CMD_READ_RESP = 3'd4;
    localparam logic [5:0] STREAM_CHARGE = 6'd6;

    typedef enum logic [1:0] {
        MODE_IDLE,
        MODE_STREAM,
        MODE_OWN
    } mode_t;

    mode_t       mode_q;
    logic        own_init_q;
    logic        own_answer_q;
    logic        answered_q;
    logic [5:0]  index_q;
    logic        size_known_q;
    logic [2:0]  tail_word_q;
    logic [7:0]  byte0_q;
    logic        bad_q;
    logic [11:0] charged_q;
    logic [11:0] returned_latch_q;
    logic [11:0] returned_sent_q;
    logic        fresh_q;
    logic [7:0]  idle_count_q;
    logic [11:0] returned_seen_q;
    logic [5:0]  wait_count_q;
    logic [9:0]  start_count_q;
    logic        frame_q;
    logic [7:0]  data_q;
    logic        covered_q;
    logic [31:0] crc_q;

    logic        stream_start;
    logic        stream_continue;
    logic        own_start;
    logic        own_init_next;
    logic        own_answer_next;
    logic        answer_due;
    logic        own_answer_now;
    logic        init_end;
    logic        in_packet_next;
    logic        frame_next;
    logic [7:0]  data_next;
    logic        covered_next;
    logic        in_tail;
    logic [2:0]  tail_byte;
    logic        last_byte;
    logic        bad_now;
    logic [7:0]  body_byte;
    logic [7:0]  own_byte;
    logic [2:0]  size_command;
    logic [2:0]  size_length;
    logic [2:0]  data_words;
    logic [31:0] crc_base;
    logic [31:0] crc_full;
    logic [11:0] available_raw;
    logic        null_due;

    // Offer credit to the sources, and none while an INIT answer waits, since its counts restart at zero
    assign answer_due = (request_toggle != answered_q);
    assign available_raw = limit - charged_q;
    assign credit_available = (available_raw[11] | answer_due) ? 12'd0 : available_raw;

    // Find the tail
    assign in_tail = size_known_q & (index_q[5:3] == tail_word_q);
    assign tail_byte = index_q[2:0];
    assign last_byte = in_tail & (tail_byte == 3'd7);
    assign bad_now = bad_q | (stream_continue & stream_crc_bad & in_tail & tail_byte[2]);

    // Add the output byte to the CRC
    assign crc_base = frame_q ? 32'hFFFFFFFF : crc_q;

    crc32_byte u_crc (
        .crc_in (crc_base),
        .data (data_q),
        .crc_out (crc_full)
    );

    // Decide what leaves next
    assign null_due = ((returned != returned_sent_q || fresh_q) && returned == returned_seen_q &&
                       wait_count_q == 6'd32) || (start_count_q == 10'h3FF);

    // Start every packet that the source offers. A source offers one only on credit, which was zero while an answer
    // was due or the link was down, and the answer waits behind it, since the credit was given a cycle earlier.
    assign stream_start = stream_valid & stream_frame;
    assign stream_busy = (mode_q == MODE_STREAM);
    assign stream_continue = (mode_q == MODE_STREAM) & stream_valid & ~stream_frame;
    assign own_start = (mode_q == MODE_IDLE) & ~stream_start &
                       (answer_due | (link_up ? null_due : (idle_count_q >= 8'd240)));
    assign own_init_next = own_start ? (answer_due | ~link_up) : own_init_q;
    assign own_answer_next = own_start ? answer_due : own_answer_q;

    // Build NULL and INIT headers
    always_comb begin
        own_byte = 8'd0;
        if (index_q == 6'd0 || own_start) begin
            own_byte = own_init_next ? {2'b00, CMD_INIT, 3'b000} : 8'd0;
        end else if (index_q == 6'd3) begin
            own_byte = {2'b00, own_init_q & own_answer_q, 5'd0};
        end
    end

    // Rewrite the tail with this hop's counts and CRC
    always_comb begin
        case (tail_byte)
            3'd0: body_byte = returned[7:0];
            3'd1: body_byte = {charged_q[3:0], returned_latch_q[11:8]};
            3'd2: body_byte = charged_q[11:4];
            3'd3: body_byte = 8'd0;
            3'd4: body_byte = ~crc_full[7:0] ^ {8{bad_now}};
            3'd5: body_byte = ~crc_q[15:8] ^ {8{bad_now}};
            3'd6: body_byte = ~crc_q[23:16] ^ {8{bad_now}};
            default: body_byte = ~crc_q[31:24] ^ {8{bad_now}};
        endcase
        if (!in_tail) begin
            body_byte = (mode_q == MODE_STREAM) ? stream_data : own_byte;
        end
    end

    always_comb begin
        frame_next = 1'b0;
        data_next = 8'd0;
        in_packet_next = 1'b0;
        if (stream_start) begin
            frame_next = 1'b1;
            data_next = stream_data;
            in_packet_next = 1'b1;
        end else if (stream_continue || mode_q == MODE_OWN) begin
            data_next = body_byte;
            in_packet_next = 1'b1;
        end else if (own_start) begin
            frame_next = 1'b1;
            data_next = own_byte;
            in_packet_next = 1'b1;
        end
    end

    assign covered_next = in_packet_next & ~(~frame_next & in_tail & tail_byte[2]);

    // Take the size from the first two bytes
    assign size_command = byte0_q[5:3];
    assign size_length = {stream_data[0], byte0_q[7:6]};
    assign data_words = (size_command == CMD_WRITE || size_command == CMD_READ_RESP) ?
                        ((size_length > 3'd4) ? 3'd4 : size_length) : 3'd0;

    // Track the packet
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mode_q <= MODE_IDLE;
            own_init_q <= 1'b0;
            own_answer_q <= 1'b0;
            answered_q <= 1'b0;
            index_q <= 6'd0;
            size_known_q <= 1'b0;
            tail_word_q <= 3'd1;
            byte0_q <= 8'd0;
            bad_q <= 1'b0;
        end else begin
            if (stream_start) begin
                mode_q <= MODE_STREAM;
                index_q <= 6'd1;
                size_known_q <= 1'b0;
                byte0_q <= stream_data;
                bad_q <= 1'b0;
            end else if (stream_continue || mode_q == MODE_OWN) begin
                index_q <= index_q + 6'd1;
                bad_q <= bad_now;
                if (stream_continue && index_q == 6'd1) begin
                    size_known_q <= 1'b1;
                    tail_word_q <= data_words + 3'd1;
                end
                if (last_byte) begin
                    mode_q <= MODE_IDLE;
                end
            end else if (own_start) begin
                mode_q <= MODE_OWN;
                own_init_q <= own_init_next;
                own_answer_q <= own_answer_next;
                answered_q <= request_toggle;
                index_q <= 6'd1;
                size_known_q <= 1'b1;
                tail_word_q <= 3'd1;
                bad_q <= 1'b0;
            end else begin
                // A stream gap inside a packet means its source was cut short
                mode_q <= MODE_IDLE;
            end
        end
    end

    // Count charged words
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            charged_q <= 12'd0;
        end else if (!link_up || (own_start && answer_due)) begin
            charged_q <= 12'd0;
        end else if (stream_start) begin
            charged_q <= charged_q + 12'(STREAM_CHARGE);
        end else if (stream_continue && index_q == 6'd1) begin
            charged_q <= charged_q - 12'(STREAM_CHARGE) + 12'(data_words) + 12'd2;
        end
    end

    // Remember the returned count of the last complete tail. The first tail after link start is always due,
    // so that the far end learns the whole free buffer. An INIT's tail is not read, so it counts for nothing.
    assign init_end = (mode_q == MODE_OWN) & own_init_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            returned_latch_q <= 12'd0;
            returned_sent_q <= 12'd0;
            fresh_q <= 1'b1;
        end else begin
            if (in_packet_next && !frame_next && in_tail && tail_byte == 3'd0) begin
                returned_latch_q <= returned;
            end
            if (!link_up || (own_start && answer_due)) begin
                fresh_q <= 1'b1;
            end else if (in_packet_next && !frame_next && last_byte && !init_end) begin
                returned_sent_q <= returned_latch_q;
                fresh_q <= 1'b0;
            end
        end
    end

    // Count idle, credit wait and keepalive cycles. An answer sent in SYNC does not restart the idle count, so
    // requests keep their own 256-cycle rhythm. Credits wait 32 cycles from their last change with nothing sent,
    // so that a read's own freed credits never start a NULL just before its response.
    assign own_answer_now = (own_start & answer_due) | ((mode_q == MODE_OWN) & own_answer_q);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            idle_count_q <= 8'd0;
            wait_count_q <= 6'd0;
            returned_seen_q <= 12'd0;
            start_count_q <= 10'd0;
        end else begin
            if (in_packet_next && (link_up || !own_answer_now)) begin
                idle_count_q <= 8'd0;
            end else if (idle_count_q != 8'hFF) begin
                idle_count_q <= idle_count_q + 8'd1;
            end
            if (in_packet_next || returned != returned_seen_q) begin
                wait_count_q <= 6'd0;
            end else if (wait_count_q != 6'd32) begin
                wait_count_q <= wait_count_q + 6'd1;
            end
            returned_seen_q <= returned;
            if (frame_next) begin
                start_count_q <= 10'd0;
            end else if (start_count_q != 10'h3FF) begin
                start_count_q <= start_count_q + 10'd1;
            end
        end
    end

    // Register the output byte
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_q <= 1'b0;
            data_q <= 8'd0;
            covered_q <= 1'b0;
            crc_q <= 32'd0;
        end else begin
            frame_q <= frame_next;
            data_q <= data_next;
            covered_q <= covered_next;
            if (covered_q) begin
                crc_q <= crc_full;
            end
        end
    end

    // Launch on the falling edge
    always_ff @(negedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tx_frame <= 1'b0;
            tx_data <= 8'd0;
        end else begin
            tx_frame <= frame_q & ~override_en;
            tx_data <= override_en ? override_data : data_q;
        end
    end

endmodule
