// Request window and pick

module vault_window #(
    parameter int WINDOW_DEPTH = 8
) (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            scan_en,

    // Requests
    input  logic            req_valid,
    output logic            req_ready,
    input  logic            req_write,
    input  logic            req_bank,
    input  logic [9:0]      req_addr,
    input  logic [2:0]      req_len,
    input  logic [7:0]      req_tag,
    input  logic [7:0]      req_queue_ptr,

    // Resources
    input  logic [1:0]      bank_idle,
    input  logic            queue_free,
    input  logic            slots_both_free,
    input  logic            slots_one_free,
    input  logic            slot_next,

    // Issue per bank
    output logic [1:0]      read_issue,
    output logic [1:0]      write_issue,
    output logic [1:0][9:0] read_addr,
    output logic [1:0][2:0] read_len,
    output logic [1:0]      issue_slot,
    output logic [1:0][9:0] issue_addr,
    output logic [1:0][2:0] issue_len,
    output logic [1:0][7:0] issue_tag,
    output logic [7:0]      queue_read_ptr
);

    localparam int DEPTH = WINDOW_DEPTH;

    // Test whether two word ranges share a word, wrapping from 1023 to 0
    function automatic logic words_touch(logic [9:0] first_addr, logic [2:0] first_len,
                                         logic [9:0] second_addr, logic [2:0] second_len);
        logic [9:0] distance;
        distance = second_addr - first_addr;
        return (distance < {7'd0, first_len}) | ((11'd1024 - {8'd0, second_len}) < {1'b0, distance});
    endfunction

    logic [DEPTH-1:0]            valid;
    logic [DEPTH-1:0]            ready;
    logic [DEPTH-1:0]            is_write;
    logic [DEPTH-1:0]            in_bank1;
    logic [DEPTH-1:0][9:0]       addr;
    logic [DEPTH-1:0][2:0]       len;
    logic [DEPTH-1:0][7:0]       tag;
    logic [DEPTH-1:0][7:0]       queue_ptr;
    logic [DEPTH-1:0][DEPTH-1:0] overlaps;
    logic [DEPTH-1:0][DEPTH-1:0] older;
    logic [DEPTH-1:0][DEPTH-1:0] older_same_bank;

    logic [DEPTH-1:0]            enqueue;
    logic [DEPTH-1:0]            entry_clk;
    logic [DEPTH-1:0]            new_overlaps;
    logic [DEPTH-1:0]            issued;
    logic [DEPTH-1:0]            valid_next;
    logic [DEPTH-1:0]            blocked_next;

    logic [DEPTH-1:0]            candidate;
    logic [DEPTH-1:0]            candidate_read;
    logic [DEPTH-1:0]            oldest;
    logic [DEPTH-1:0]            oldest_read;
    logic [DEPTH-1:0]            oldest_vault;

    logic [1:0]                  pick_read;
    logic [1:0]                  pick_write;
    logic [1:0]                  any_read;
    logic [1:0]                  first_in;
    logic [1:0]                  lose_write;
    logic [1:0]                  bank_issue;
    logic [1:0][7:0]             write_queue_ptr;

    // Enqueue into the lowest free entry
    assign req_ready = ~&valid;
    assign enqueue = req_valid ? (~valid & (valid + DEPTH'(1))) : '0;

    // Compare the request with every entry of its bank
    always_comb begin
        for (int entry = 0; entry < DEPTH; entry++) begin
            new_overlaps[entry] = valid[entry] & (in_bank1[entry] == req_bank)
                                & words_touch(req_addr, req_len, addr[entry], len[entry]);
        end
    end

    // Store entry fields under a gated clock
    for (genvar entry = 0; entry < DEPTH; entry++) begin : gen_entry
        clock_gate u_gate (
            .clk     (clk),
            .enable  (enqueue[entry]),
            .scan_en (scan_en),
            .gclk    (entry_clk[entry])
        );

        always_ff @(posedge entry_clk[entry]) begin
            is_write[entry] <= req_write;
            in_bank1[entry] <= req_bank;
            addr[entry] <= req_addr;
            len[entry] <= req_len;
            tag[entry] <= req_tag;
            queue_ptr[entry] <= req_queue_ptr;
            overlaps[entry] <= new_overlaps;
        end
    end

    // Age matrix, one flop per pair
    // older[row][column] is set when entry column entered the window before entry row.
    for (genvar row = 0; row < DEPTH; row++) begin : gen_age_row
        for (genvar column = 0; column < DEPTH; column++) begin : gen_age_column
            if (row < column) begin : gen_pair
                logic row_first;

                always_ff @(posedge clk) begin
                    if (!rst_n) begin
                        row_first <= 1'b0;
                    end else if (enqueue[row]) begin
                        row_first <= 1'b0;
                    end else if (enqueue[column]) begin
                        row_first <= 1'b1;
                    end
                end

                assign older[row][column] = ~row_first;
                assign older[column][row] = row_first;
            end else if (row == column) begin : gen_self
                assign older[row][column] = 1'b0;
            end
        end
    end

    always_comb begin
        for (int row = 0; row < DEPTH; row++) begin
            for (int column = 0; column < DEPTH; column++) begin
                older_same_bank[row][column] = older[row][column] & (in_bank1[row] == in_bank1[column]);
            end
        end
    end

    // Update valid and ready after the issue
    // Overlap bits stay set after the older entry leaves. The age mask drops them once that entry is
    // reused, because the new request is younger.
    assign valid_next = enqueue | (valid & ~issued);

    always_comb begin
        for (int entry = 0; entry < DEPTH; entry++) begin
            if (enqueue[entry]) begin
                blocked_next[entry] = |(new_overlaps & ~issued);
            end else begin
                blocked_next[entry] = |(overlaps[entry] & older[entry] & valid & ~issued);
            end
        end
    end

    // Reset the pick's registers at a clock edge
    // The pick drives the bank macros' enables and address with no register between, so an asynchronous
    // clear here would move those pins between edges.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid <= '0;
            ready <= '0;
        end else begin
            valid <= valid_next;
            ready <= valid_next & ~blocked_next;
        end
    end

    // Candidates of idle banks
    always_comb begin
        for (int entry = 0; entry < DEPTH; entry++) begin
            logic idle;
            idle = bank_idle[in_bank1[entry]];
            candidate_read[entry] = ready[entry] & ~is_write[entry] & idle;
            candidate[entry] = ready[entry] & idle & (~is_write[entry] | queue_free);
        end
    end

    // Find the oldest candidates per bank and in the vault
    always_comb begin
        for (int entry = 0; entry < DEPTH; entry++) begin
            oldest[entry] = candidate[entry] & ~|(candidate & older_same_bank[entry]);
            oldest_read[entry] = candidate_read[entry] & ~|(candidate_read & older_same_bank[entry]);
            oldest_vault[entry] = candidate[entry] & ~|(candidate & older[entry]);
        end
    end

    // Summarize per bank
    always_comb begin
        for (int side = 0; side < 2; side++) begin
            logic [DEPTH-1:0] in_side;
            in_side = side[0] ? in_bank1 : ~in_bank1;
            pick_read[side] = |(oldest & in_side & ~is_write);
            pick_write[side] = |(oldest & in_side & is_write);
            any_read[side] = |(candidate_read & in_side);
            first_in[side] = |(oldest_vault & in_side);
        end
    end

    // Arbitrate slots and the queue read port
    // When both banks pick a write, the younger bank falls back to its oldest ready read.
    assign lose_write[0] = pick_write[0] & pick_write[1] & first_in[1];
    assign lose_write[1] = pick_write[0] & pick_write[1] & first_in[0];

    always_comb begin
        for (int side = 0; side < 2; side++) begin
            read_issue[side] = (slots_both_free & (pick_read[side] | (lose_write[side] & any_read[side])))
                             | (slots_one_free & first_in[side] & pick_read[side]);
            write_issue[side] = (slots_both_free & pick_write[side] & ~lose_write[side])
                              | (slots_one_free & first_in[side] & pick_write[side]);
        end
    end

    // Give the next slot to the older issue
    assign bank_issue = read_issue | write_issue;
    assign issue_slot[0] = slot_next ^ (bank_issue[1] & first_in[1]);
    assign issue_slot[1] = slot_next ^ (bank_issue[0] & first_in[0]);

    // Mark the issued entries
    always_comb begin
        for (int entry = 0; entry < DEPTH; entry++) begin
            issued[entry] = (read_issue[in_bank1[entry]] & oldest_read[entry])
                          | (write_issue[in_bank1[entry]] & oldest[entry]);
        end
    end

    // Select the macro and queue addresses ahead of arbitration
    // A read that issues is always the oldest ready read of its bank, so only the enables wait for
    // the arbitration.
    always_comb begin
        read_addr = '0;
        read_len = '0;
        write_queue_ptr = '0;
        for (int side = 0; side < 2; side++) begin
            for (int entry = 0; entry < DEPTH; entry++) begin
                if (oldest_read[entry] & (in_bank1[entry] == side[0])) begin
                    read_addr[side] = read_addr[side] | addr[entry];
                    read_len[side] = read_len[side] | len[entry];
                end
                if (oldest[entry] & is_write[entry] & (in_bank1[entry] == side[0])) begin
                    write_queue_ptr[side] = write_queue_ptr[side] | queue_ptr[entry];
                end
            end
        end
    end

    assign queue_read_ptr = write_issue[0] ? write_queue_ptr[0] : write_queue_ptr[1];

    // Select the issued fields
    always_comb begin
        issue_addr = '0;
        issue_len = '0;
        issue_tag = '0;
        for (int side = 0; side < 2; side++) begin
            for (int entry = 0; entry < DEPTH; entry++) begin
                if (issued[entry] & (in_bank1[entry] == side[0])) begin
                    issue_addr[side] = issue_addr[side] | addr[entry];
                    issue_len[side] = issue_len[side] | len[entry];
                    issue_tag[side] = issue_tag[side] | tag[entry];
                end
            end
        end
    end

    // assertion
    assert property (@(posedge clk) disable iff (!rst_n) !(write_issue[0] & write_issue[1]));

    // assertion
    assert property (@(posedge clk) disable iff (!rst_n) !(req_valid & ~req_ready));

    // assertion
    for (genvar side = 0; side < 2; side++) begin : gen_bank_check
        assert property (@(posedge clk) disable iff (!rst_n) !((read_issue[side] | write_issue[side]) & ~bank_idle[side]));
    end

    // assertion
    for (genvar row = 0; row < DEPTH; row++) begin : gen_order_check
        for (genvar column = 0; column < DEPTH; column++) begin : gen_against
            assert property (@(posedge clk) disable iff (!rst_n)
                !(issued[row] & valid[column] & older[row][column] & (in_bank1[row] == in_bank1[column])
                  & words_touch(addr[row], len[row], addr[column], len[column])));
        end
    end

endmodule
