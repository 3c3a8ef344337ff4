// Storage bank

module bank (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // Pick
    input  logic        read_issue,
    input  logic [9:0]  read_addr,
    input  logic [2:0]  read_len,
    input  logic        write_issue,
    input  logic [9:0]  write_addr,
    input  logic [2:0]  write_len,
    input  logic        issue_slot,
    input  logic [63:0] write_data,
    output logic        idle,

    // Read words and write completion
    output logic        first_word,
    output logic        first_slot,
    output logic        capture_valid,
    output logic        capture_slot,
    output logic [1:0]  capture_word,
    output logic [63:0] capture_data,
    output logic        write_done,
    output logic        write_slot,

    // BIST
    input  logic        bist_en,
    input  logic        bist_men,
    input  logic        bist_wen,
    input  logic        bist_ren,
    input  logic [9:0]  bist_addr,
    input  logic [63:0] bist_data
);

    logic [2:0] remaining;
    logic [2:0] remaining_next;
    logic       busy;
    logic       sequence_write;
    logic [9:0] sequence_addr;
    logic [1:0] sequence_word;
    logic       sequence_slot;

    logic       macro_men;
    logic       macro_wen;
    logic       macro_ren;
    logic [9:0] macro_addr;
    logic [63:0] macro_dout;

    logic       read_valid;
    logic       read_slot;
    logic [1:0] read_word;
    logic       capture_clk;

    // Drive the macro from the pick when idle, else from the sequencer
    assign busy = ~idle;
    assign macro_men = read_issue | busy;
    assign macro_ren = read_issue | (busy & ~sequence_write);
    assign macro_wen = busy & sequence_write;
    assign macro_addr = busy ? sequence_addr : read_addr;

    sram_1024x64 u_sram (
        .clk       (clk),
        .men       (macro_men),
        .wen       (macro_wen),
        .ren       (macro_ren),
        .addr      (macro_addr),
        .din       (write_data),
        .bm        ({64{1'b1}}),
        .dout      (macro_dout),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_data),
        .bist_bm   ({64{1'b1}})
    );

    // Count the words left for the sequencer
    // A read's first word goes out with the pick, a write's first word one cycle later, when the
    // queue's data is valid.
    always_comb begin
        remaining_next = remaining;
        if (read_issue) begin
            remaining_next = read_len - 3'd1;
        end else if (write_issue) begin
            remaining_next = write_len;
        end else if (busy) begin
            remaining_next = remaining - 3'd1;
        end
    end

    // Reset the sequencer's enables at a clock edge and leave its address without reset. The macro's enables and
    // address then change only at clock edges, so a chip reset in the middle of a write never moves the write
    // to another word.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            remaining <= 3'd0;
            idle <= 1'b1;
            sequence_write <= 1'b0;
        end else begin
            remaining <= remaining_next;
            idle <= (remaining_next == 3'd0);
            if (read_issue) begin
                sequence_write <= 1'b0;
            end else if (write_issue) begin
                sequence_write <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (read_issue) begin
            sequence_addr <= read_addr + 10'd1;
            sequence_word <= 2'd1;
            sequence_slot <= issue_slot;
        end else if (write_issue) begin
            sequence_addr <= write_addr;
            sequence_word <= 2'd0;
            sequence_slot <= issue_slot;
        end else if (busy) begin
            sequence_addr <= sequence_addr + 10'd1;
            sequence_word <= sequence_word + 2'd1;
        end
    end

    // Track each macro read to its capture
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
            read_slot <= 1'b0;
            read_word <= 2'd0;
            capture_valid <= 1'b0;
            capture_slot <= 1'b0;
            capture_word <= 2'd0;
        end else begin
            read_valid <= macro_ren;
            read_slot <= busy ? sequence_slot : issue_slot;
            read_word <= busy ? sequence_word : 2'd0;
            capture_valid <= read_valid;
            capture_slot <= read_slot;
            capture_word <= read_word;
        end
    end

    assign first_word = read_valid & (read_word == 2'd0);
    assign first_slot = read_slot;

    // Capture straight from the macro pins
    // No logic sits in front of this register, because the macro's clock-to-output is 7.3 ns at the
    // slow corner. It also serves as the BIST read copy.
    clock_gate u_capture_gate (
        .clk     (clk),
        .enable  (read_valid | bist_en),
        .scan_en (scan_en),
        .gclk    (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
        capture_data <= macro_dout;
    end

    // Flag the last write of a sequence
    assign write_done = busy & sequence_write & (remaining == 3'd1);
    assign write_slot = sequence_slot;

    // assertion
    assert property (@(posedge clk) disable iff (!rst_n) !((read_issue | write_issue) & busy));

    // assertion
    assert property (@(posedge clk) disable iff (!rst_n) !(read_issue & write_issue));

endmodule
