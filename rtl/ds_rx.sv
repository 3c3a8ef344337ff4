// Downstream receiver

module ds_rx (
    // clk_ds_rx side
    input  logic        clk_ds,
    input  logic        rst_ds_n,
    input  logic        scan_en,

    // Pins
    input  logic        rx_frame,
    input  logic [7:0]  rx_data,

    // FIFO write side
    output logic        fifo_write,
    output logic [63:0] fifo_data,
    output logic        fifo_commit,
    output logic        fifo_rewind,
    input  logic        fifo_full,
    input  logic [11:0] fifo_write_pointer,
    input  logic [11:0] fifo_commit_pointer,

    // clk_core side
    input  logic        clk_core,
    input  logic        rst_core_n,
    input  logic        rst_drops_n,
    output logic        link_up,
    output logic        request_toggle,
    output logic [11:0] limit,
    output logic [11:0] returned_offset,
    output logic [15:0] drops,
    input  logic        drops_clear
);

    localparam logic [2:0] CMD_NULL = 3'd0;
    localparam logic [2:0] CMD_INIT = 3'd1;
    localparam logic [2:0] CMD_READ_RESP = 3'd4;
    localparam logic [2:0] CMD_WRITE_RESP = 3'd5;
    localparam logic [2:0] CMD_ERROR_RESP = 3'd6;
    localparam logic [11:0] DEPTH = 12'd512;

    // Frame the beats
    logic        beat_valid;
    logic        beat_first;
    logic [7:0]  beat_data;
    logic        beat_word_end;
    logic        beat_last;
    logic        crc_good;
    logic        cut_short;
    logic        format_bad;
    logic [11:0] tail_returned;
    logic [11:0] tail_charged;
    logic        rx_link_up;
    logic        rx_request_toggle;
    logic        init_clear;
    logic        tail_accept;

    link_rx u_link (
        .clk (clk_ds),
        .rst_n (rst_ds_n),
        .rx_frame (rx_frame),
        .rx_data (rx_data),
        .beat_valid (beat_valid),
        .beat_first (beat_first),
        .beat_index (),
        .beat_data (beat_data),
        .beat_word_end (beat_word_end),
        .beat_last (beat_last),
        .beat_crc (),
        .crc_mismatch (),
        .crc_good (crc_good),
        .cut_short (cut_short),
        .format_bad (format_bad),
        .command (),
        .length (),
        .cube (),
        .vault (),
        .bank (),
        .address (),
        .tag (),
        .answer (),
        .returned (tail_returned),
        .charged (tail_charged),
        .link_up (rx_link_up),
        .request_toggle (rx_request_toggle),
        .init_clear (init_clear),
        .tail_accept (tail_accept)
    );

    // Keep responses received while the link is up
    logic [2:0]  first_command;
    logic        first_response;
    logic        first_link;
    logic        keep_q;
    logic        keep_now;
    logic        dropped_q;
    logic        overflow;
    logic        drop_now;
    logic        drop_count;
    logic        first_drop_count;
    logic        drop_previous;
    logic        drop_previous_count;

    assign first_command = beat_data[5:3];
    assign first_response = (first_command == CMD_READ_RESP) || (first_command == CMD_WRITE_RESP) ||
                            (first_command == CMD_ERROR_RESP);
    assign first_link = (first_command == CMD_NULL) || (first_command == CMD_INIT);

    assign keep_now = beat_first ? (first_response & rx_link_up) : keep_q;
    assign overflow = beat_word_end & keep_now & fifo_full;
    assign drop_now = beat_valid & keep_now & (format_bad | overflow | (beat_last & ~crc_good));
    assign drop_previous = cut_short & keep_q;
    assign drop_previous_count = cut_short & ~dropped_q;

    // Count each dropped packet once
    assign first_drop_count = beat_first & ~first_response & ~first_link & rx_link_up & (first_command != 3'd7);
    assign drop_count = beat_valid & ~beat_first & ~dropped_q & (format_bad | overflow | (beat_last & ~crc_good));

    always_ff @(posedge clk_ds or negedge rst_ds_n) begin
        if (!rst_ds_n) begin
            keep_q <= 1'b0;
            dropped_q <= 1'b1;
        end else begin
            if (beat_first) begin
                keep_q <= keep_now;
                dropped_q <= ~rx_link_up | ~(first_link | (first_command == 3'd7) | first_response);
            end else if (beat_valid) begin
                if (drop_now || beat_last) begin
                    keep_q <= 1'b0;
                end
                if (drop_count || beat_last) begin
                    dropped_q <= 1'b1;
                end
            end
        end
    end

    // Assemble words
    logic [55:0] assembly_q;
    logic        assembly_clk;

    clock_gate u_assembly_gate (
        .clk (clk_ds),
        .enable (beat_valid & keep_now),
        .scan_en (scan_en),
        .gclk (assembly_clk)
    );

    always_ff @(posedge assembly_clk or negedge rst_ds_n) begin
        if (!rst_ds_n) begin
            assembly_q <= 56'd0;
        end else begin
            assembly_q <= {beat_data, assembly_q[55:8]};
        end
    end

    assign fifo_write = beat_word_end & keep_now & ~drop_now;
    assign fifo_data = {beat_data, assembly_q};
    assign fifo_commit = beat_last & keep_now & ~drop_now;
    assign fifo_rewind = (drop_now & ~beat_first) | drop_previous;

    // Keep the credit counts. The returned count is the FIFO read pointer plus this offset, because words
    // are read in clk_core. A rewound packet is taken back, and only committed words can be read.
    logic [11:0] taken_q;
    logic [11:0] offset_q;
    logic [11:0] limit_q;
    logic [7:0]  drop_total_q;
    logic [11:0] rewound;
    logic [11:0] taken_step;

    assign rewound = fifo_rewind ? (fifo_write_pointer - fifo_commit_pointer) : 12'd0;
    assign taken_step = taken_q + 12'(fifo_write) - rewound;

    always_ff @(posedge clk_ds or negedge rst_ds_n) begin
        if (!rst_ds_n) begin
            taken_q <= 12'd0;
            offset_q <= DEPTH;
            limit_q <= 12'd0;
            drop_total_q <= 8'd0;
        end else begin
            if (init_clear) begin
                taken_q <= 12'd0;
                offset_q <= DEPTH - fifo_commit_pointer;
                limit_q <= 12'd0;
            end else if (tail_accept) begin
                taken_q <= tail_charged;
                offset_q <= offset_q + tail_charged - taken_step;
                limit_q <= tail_returned;
            end else begin
                taken_q <= taken_step;
            end
            drop_total_q <= drop_total_q + 8'(drop_count | first_drop_count) + 8'(drop_previous_count);
        end
    end

    // Load the holding register once the previous copy is acknowledged
    typedef struct packed {
        logic        up;
        logic        request_toggle;
        logic [11:0] limit;
        logic [11:0] offset;
        logic [7:0]  drop_total;
    } hold_t;

    hold_t       hold_q;
    logic        request_q;
    logic        acknowledge_sync;
    logic        acknowledge_q;
    logic        hold_load;

    assign hold_load = (request_q == acknowledge_sync);

    always_ff @(posedge clk_ds or negedge rst_ds_n) begin
        if (!rst_ds_n) begin
            hold_q <= '0;
            request_q <= 1'b0;
        end else if (hold_load) begin
            hold_q <= '{
                up: rx_link_up,
                request_toggle: rx_request_toggle,
                limit: limit_q,
                offset: offset_q,
                drop_total: drop_total_q
            };
            request_q <= ~request_q;
        end
    end

    sync_2ff u_acknowledge_sync (
        .clk (clk_ds),
        .rst_n (rst_ds_n),
        .d (acknowledge_q),
        .q (acknowledge_sync)
    );

    // Copy into clk_core
    logic        request_sync;
    hold_t       core_q;
    logic [7:0]  drop_step;

    sync_2ff u_request_sync (
        .clk (clk_core),
        .rst_n (rst_core_n),
        .d (request_q),
        .q (request_sync)
    );

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            core_q <= '0;
            acknowledge_q <= 1'b0;
        end else if (request_sync != acknowledge_q) begin
            core_q <= hold_q;
            acknowledge_q <= request_sync;
        end
    end

    assign link_up = core_q.up;
    assign request_toggle = core_q.request_toggle;
    assign limit = core_q.limit;
    assign returned_offset = core_q.offset;

    // Count drops in clk_core from the running total
    assign drop_step = (request_sync != acknowledge_q) ? hold_q.drop_total - core_q.drop_total : 8'd0;

    always_ff @(posedge clk_core or negedge rst_drops_n) begin
        if (!rst_drops_n) begin
            drops <= 16'd0;
        end else if (drops_clear) begin
            drops <= 16'd0;
        end else if ({8'd0, drop_step} > 16'hFFFF - drops) begin
            drops <= 16'hFFFF;
        end else begin
            drops <= drops + {8'd0, drop_step};
        end
    end

endmodule
