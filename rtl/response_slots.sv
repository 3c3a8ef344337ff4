// Response slots

module response_slots #(
    parameter bit VAULT = 1'b0
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,
    input  logic [2:0]       cube_id,

    // Allocation at issue
    input  logic [1:0]       issue,
    input  logic [1:0]       issue_write,
    input  logic [1:0]       issue_slot,
    input  logic [1:0][9:0]  issue_addr,
    input  logic [1:0][2:0]  issue_len,
    input  logic [1:0][7:0]  issue_tag,
    output logic             slots_both_free,
    output logic             slots_one_free,
    output logic             slot_next,

    // Bank results
    input  logic [1:0]       first_word,
    input  logic [1:0]       first_slot,
    input  logic [1:0]       write_done,
    input  logic [1:0]       write_slot,
    input  logic [1:0]       capture_valid,
    input  logic [1:0]       capture_slot,
    input  logic [1:0][1:0]  capture_word,
    input  logic [1:0][63:0] capture_data,

    // Response merge
    output logic             rsp_valid,
    output logic [63:0]      rsp_header,
    input  logic [1:0]       rsp_index,
    output logic [63:0]      rsp_data,
    input  logic             rsp_done
);

    localparam logic [2:0] READ_RESP = 3'd4;
    localparam logic [2:0] WRITE_RESP = 3'd5;

    logic [1:0]            busy;
    logic [1:0]            done;
    logic                  head;
    logic                  tail;

    logic [1:0]            allocate;
    logic [1:0]            finish;
    logic [1:0]            release_slot;
    logic [1:0]            header_clk;
    logic [1:0]            slot_write;
    logic [1:0]            slot_bank;
    logic [1:0][9:0]       slot_addr;
    logic [1:0][2:0]       slot_len;
    logic [1:0][7:0]       slot_tag;
    logic [1:0][3:0][63:0] slot_data;

    // Slot state
    always_comb begin
        for (int slot = 0; slot < 2; slot++) begin
            allocate[slot] = (issue[0] & (issue_slot[0] == slot[0])) | (issue[1] & (issue_slot[1] == slot[0]));
            finish[slot] = (first_word[0] & (first_slot[0] == slot[0]))
                         | (first_word[1] & (first_slot[1] == slot[0]))
                         | (write_done[0] & (write_slot[0] == slot[0]))
                         | (write_done[1] & (write_slot[1] == slot[0]));
            release_slot[slot] = rsp_done & (head == slot[0]);
        end
    end

    // Reset the busy bits at a clock edge, because the window's pick reads them
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            busy <= 2'b00;
        end else begin
            busy <= (busy | allocate) & ~release_slot;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done <= 2'b00;
            head <= 1'b0;
            tail <= 1'b0;
        end else begin
            done <= (done | finish) & ~release_slot;
            head <= head ^ rsp_done;
            tail <= tail ^ issue[0] ^ issue[1];
        end
    end

    assign slots_both_free = ~busy[0] & ~busy[1];
    assign slots_one_free = busy[0] ^ busy[1];
    assign slot_next = tail;

    // Headers under a gated clock
    for (genvar slot = 0; slot < 2; slot++) begin : gen_header
        logic from_bank1;

        assign from_bank1 = ~(issue[0] & (issue_slot[0] == slot));

        clock_gate u_gate (
            .clk     (clk),
            .enable  (allocate[slot]),
            .scan_en (scan_en),
            .gclk    (header_clk[slot])
        );

        always_ff @(posedge header_clk[slot]) begin
            slot_write[slot] <= issue_write[from_bank1];
            slot_bank[slot] <= from_bank1;
            slot_addr[slot] <= issue_addr[from_bank1];
            slot_len[slot] <= issue_len[from_bank1];
            slot_tag[slot] <= issue_tag[from_bank1];
        end
    end

    // Data words under gated clocks
    for (genvar slot = 0; slot < 2; slot++) begin : gen_slot
        for (genvar word = 0; word < 4; word++) begin : gen_word
            logic [1:0] load;
            logic       word_clk;

            assign load[0] = capture_valid[0] & (capture_slot[0] == slot) & (capture_word[0] == word);
            assign load[1] = capture_valid[1] & (capture_slot[1] == slot) & (capture_word[1] == word);

            clock_gate u_gate (
                .clk     (clk),
                .enable  (|load),
                .scan_en (scan_en),
                .gclk    (word_clk)
            );

            always_ff @(posedge word_clk) begin
                slot_data[slot][word] <= load[0] ? capture_data[0] : capture_data[1];
            end
        end
    end

    // Present the oldest slot
    assign rsp_valid = busy[head] & done[head];
    assign rsp_data = slot_data[head][rsp_index];

    always_comb begin
        rsp_header = '0;
        rsp_header[2:0] = cube_id;
        rsp_header[5:3] = slot_write[head] ? WRITE_RESP : READ_RESP;
        rsp_header[8:6] = slot_write[head] ? 3'd0 : slot_len[head];
        rsp_header[9] = VAULT;
        rsp_header[10] = slot_bank[head];
        rsp_header[20:11] = slot_addr[head];
        rsp_header[28:21] = slot_tag[head];
    end

    // assertion
    assert property (@(posedge clk) disable iff (!rst_n) !(issue[0] & issue[1] & (issue_slot[0] == issue_slot[1])));

    // assertion
    assert property (@(posedge clk) disable iff (!rst_n) !(|(allocate & busy)));

    // assertion
    assert property (@(posedge clk) disable iff (!rst_n) !(rsp_done & ~rsp_valid));

endmodule
