// Vault controller

module vault_ctrl #(
    parameter int WINDOW_DEPTH = 8,
    parameter bit VAULT = 1'b0
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic [2:0]  cube_id,

    // Requests
    input  logic        req_valid,
    output logic        req_ready,
    input  logic        req_write,
    input  logic        req_bank,
    input  logic [9:0]  req_addr,
    input  logic [2:0]  req_len,
    input  logic [7:0]  req_tag,

    // Write data
    input  logic        wdata_valid,
    input  logic [63:0] wdata,
    input  logic        wdata_commit,
    input  logic        wdata_rewind,

    // Responses
    output logic        rsp_valid,
    output logic [63:0] rsp_header,
    input  logic [1:0]  rsp_index,
    output logic [63:0] rsp_data,
    input  logic        rsp_done,

    // BIST
    input  logic        bist_en,
    input  logic        bist_bank_men,
    input  logic        bist_wdq_men,
    input  logic        bist_wen,
    input  logic        bist_ren,
    input  logic [9:0]  bist_addr,
    input  logic [63:0] bist_data,
    output logic [63:0] bist_bank0_dout,
    output logic [63:0] bist_bank1_dout,
    output logic [31:0] bist_wdq0_dout,
    output logic [31:0] bist_wdq1_dout
);

    logic [7:0]       queue_write_ptr;
    logic [7:0]       queue_commit_ptr;
    logic [7:0]       queue_alloc_ptr;
    logic [7:0]       queue_read_ptr;
    logic [7:0]       queue_pick_ptr;
    logic [2:0]       queue_remaining;
    logic             queue_free;
    logic             queue_read;
    logic [7:0]       queue_addr;
    logic [63:0]      queue_dout;

    logic [1:0]       bank_idle;
    logic             slots_both_free;
    logic             slots_one_free;
    logic             slot_next;
    logic [1:0]       read_issue;
    logic [1:0]       write_issue;
    logic [1:0][9:0]  read_addr;
    logic [1:0][2:0]  read_len;
    logic [1:0]       issue_slot;
    logic [1:0][9:0]  issue_addr;
    logic [1:0][2:0]  issue_len;
    logic [1:0][7:0]  issue_tag;
    logic             queue_issue;
    logic [2:0]       queue_issue_len;

    logic [1:0]       first_word;
    logic [1:0]       first_slot;
    logic [1:0]       write_done;
    logic [1:0]       write_slot;
    logic [1:0]       capture_valid;
    logic [1:0]       capture_slot;
    logic [1:0][1:0]  capture_word;
    logic [1:0][63:0] capture_data;

    logic             bist_clk;

    // Request window
    vault_window #(
        .WINDOW_DEPTH (WINDOW_DEPTH)
    ) u_window (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .req_valid       (req_valid),
        .req_ready       (req_ready),
        .req_write       (req_write),
        .req_bank        (req_bank),
        .req_addr        (req_addr),
        .req_len         (req_len),
        .req_tag         (req_tag),
        .req_queue_ptr   (queue_alloc_ptr),
        .bank_idle       (bank_idle),
        .queue_free      (queue_free),
        .slots_both_free (slots_both_free),
        .slots_one_free  (slots_one_free),
        .slot_next       (slot_next),
        .read_issue      (read_issue),
        .write_issue     (write_issue),
        .read_addr       (read_addr),
        .read_len        (read_len),
        .issue_slot      (issue_slot),
        .issue_addr      (issue_addr),
        .issue_len       (issue_len),
        .issue_tag       (issue_tag),
        .queue_read_ptr  (queue_pick_ptr)
    );

    // Track the write data queue
    // Each write owns the next len committed words, so its queue pointer is taken at enqueue.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_write_ptr <= 8'd0;
            queue_commit_ptr <= 8'd0;
            queue_alloc_ptr <= 8'd0;
        end else begin
            if (wdata_rewind) begin
                queue_write_ptr <= queue_commit_ptr;
            end else if (wdata_valid) begin
                queue_write_ptr <= queue_write_ptr + 8'd1;
            end
            if (wdata_commit) begin
                queue_commit_ptr <= queue_write_ptr + {7'd0, wdata_valid};
            end
            if (req_valid & req_write) begin
                queue_alloc_ptr <= queue_alloc_ptr + {5'd0, req_len};
            end
        end
    end

    // Read the queue from the pick, then from the sequencer
    // The queue's read data goes straight to both banks' data pins and is written one edge later.
    assign queue_issue = |write_issue;
    assign queue_issue_len = write_issue[0] ? issue_len[0] : issue_len[1];
    assign queue_read = queue_issue | ~queue_free;
    assign queue_addr = queue_free ? queue_pick_ptr : queue_read_ptr;

    // Reset the queue's read state at a clock edge, because the window's pick reads queue_free
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            queue_remaining <= 3'd0;
            queue_free <= 1'b1;
            queue_read_ptr <= 8'd0;
        end else begin
            if (queue_issue) begin
                queue_remaining <= queue_issue_len - 3'd1;
                queue_free <= (queue_issue_len == 3'd1);
                queue_read_ptr <= queue_pick_ptr + 8'd1;
            end else if (!queue_free) begin
                queue_remaining <= queue_remaining - 3'd1;
                queue_free <= (queue_remaining == 3'd1);
                queue_read_ptr <= queue_read_ptr + 8'd1;
            end
        end
    end

    sram_2p_256x32 u_wdq0 (
        .a_clk       (clk),
        .a_bist_clk  (clk),
        .a_men       (wdata_valid),
        .a_wen       (wdata_valid),
        .a_addr      (queue_write_ptr),
        .a_din       (wdata[31:0]),
        .a_bm        ({32{1'b1}}),
        .b_clk       (clk),
        .b_men       (queue_read),
        .b_ren       (queue_read),
        .b_addr      (queue_addr),
        .b_dout      (queue_dout[31:0]),
        .bist_en     (bist_en),
        .bist_a_men  (bist_wdq_men & bist_wen),
        .bist_a_wen  (bist_wen),
        .bist_a_addr (bist_addr[7:0]),
        .bist_a_din  (bist_data[31:0]),
        .bist_a_bm   ({32{1'b1}}),
        .bist_b_men  (bist_wdq_men & bist_ren),
        .bist_b_ren  (bist_ren),
        .bist_b_addr (bist_addr[7:0])
    );

    sram_2p_256x32 u_wdq1 (
        .a_clk       (clk),
        .a_bist_clk  (clk),
        .a_men       (wdata_valid),
        .a_wen       (wdata_valid),
        .a_addr      (queue_write_ptr),
        .a_din       (wdata[63:32]),
        .a_bm        ({32{1'b1}}),
        .b_clk       (clk),
        .b_men       (queue_read),
        .b_ren       (queue_read),
        .b_addr      (queue_addr),
        .b_dout      (queue_dout[63:32]),
        .bist_en     (bist_en),
        .bist_a_men  (bist_wdq_men & bist_wen),
        .bist_a_wen  (bist_wen),
        .bist_a_addr (bist_addr[7:0]),
        .bist_a_din  (bist_data[31:0]),
        .bist_a_bm   ({32{1'b1}}),
        .bist_b_men  (bist_wdq_men & bist_ren),
        .bist_b_ren  (bist_ren),
        .bist_b_addr (bist_addr[7:0])
    );

    // Banks
    bank u_bank0 (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .read_issue    (read_issue[0]),
        .read_addr     (read_addr[0]),
        .read_len      (read_len[0]),
        .write_issue   (write_issue[0]),
        .write_addr    (issue_addr[0]),
        .write_len     (issue_len[0]),
        .issue_slot    (issue_slot[0]),
        .write_data    (queue_dout),
        .idle          (bank_idle[0]),
        .first_word    (first_word[0]),
        .first_slot    (first_slot[0]),
        .capture_valid (capture_valid[0]),
        .capture_slot  (capture_slot[0]),
        .capture_word  (capture_word[0]),
        .capture_data  (capture_data[0]),
        .write_done    (write_done[0]),
        .write_slot    (write_slot[0]),
        .bist_en       (bist_en),
        .bist_men      (bist_bank_men),
        .bist_wen      (bist_wen),
        .bist_ren      (bist_ren),
        .bist_addr     (bist_addr),
        .bist_data     (bist_data)
    );

    bank u_bank1 (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .read_issue    (read_issue[1]),
        .read_addr     (read_addr[1]),
        .read_len      (read_len[1]),
        .write_issue   (write_issue[1]),
        .write_addr    (issue_addr[1]),
        .write_len     (issue_len[1]),
        .issue_slot    (issue_slot[1]),
        .write_data    (queue_dout),
        .idle          (bank_idle[1]),
        .first_word    (first_word[1]),
        .first_slot    (first_slot[1]),
        .capture_valid (capture_valid[1]),
        .capture_slot  (capture_slot[1]),
        .capture_word  (capture_word[1]),
        .capture_data  (capture_data[1]),
        .write_done    (write_done[1]),
        .write_slot    (write_slot[1]),
        .bist_en       (bist_en),
        .bist_men      (bist_bank_men),
        .bist_wen      (bist_wen),
        .bist_ren      (bist_ren),
        .bist_addr     (bist_addr),
        .bist_data     (bist_data)
    );

    // Response slots
    response_slots #(
        .VAULT (VAULT)
    ) u_slots (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .cube_id         (cube_id),
        .issue           (read_issue | write_issue),
        .issue_write     (write_issue),
        .issue_slot      (issue_slot),
        .issue_addr      (issue_addr),
        .issue_len       (issue_len),
        .issue_tag       (issue_tag),
        .slots_both_free (slots_both_free),
        .slots_one_free  (slots_one_free),
        .slot_next       (slot_next),
        .first_word      (first_word),
        .first_slot      (first_slot),
        .write_done      (write_done),
        .write_slot      (write_slot),
        .capture_valid   (capture_valid),
        .capture_slot    (capture_slot),
        .capture_word    (capture_word),
        .capture_data    (capture_data),
        .rsp_valid       (rsp_valid),
        .rsp_header      (rsp_header),
        .rsp_index       (rsp_index),
        .rsp_data        (rsp_data),
        .rsp_done        (rsp_done)
    );

    // BIST read copies
    assign bist_bank0_dout = capture_data[0];
    assign bist_bank1_dout = capture_data[1];

    clock_gate u_bist_gate (
        .clk     (clk),
        .enable  (bist_en),
        .scan_en (scan_en),
        .gclk    (bist_clk)
    );

    always_ff @(posedge bist_clk) begin
        bist_wdq0_dout <= queue_dout[31:0];
        bist_wdq1_dout <= queue_dout[63:32];
    end

endmodule
