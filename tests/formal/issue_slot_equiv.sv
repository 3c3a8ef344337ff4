// Issue-slot mutant equivalence

// The mutant gives bank 1 the response slot slot_next ^ first_in[0] in place of
// slot_next ^ (bank_issue[0] & first_in[0]). Bank 1 and the response slots take issue_slot[1] only in a cycle in
// which bank 1 issues (the bank's read slot register also loads it when idle, but is then never marked valid), so
// the mutant equals the design at every output when the two expressions agree whenever bank 1 issues.
module issue_slot_equiv (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            req_valid,
    input  logic            req_write,
    input  logic            req_bank,
    input  logic [9:0]      req_addr,
    input  logic [2:0]      req_len,
    input  logic [7:0]      req_tag,
    input  logic [7:0]      req_queue_ptr,
    input  logic [1:0]      bank_idle,
    input  logic            queue_free,
    input  logic            slots_both_free,
    input  logic            slots_one_free,
    input  logic            slot_next
);

    localparam int DEPTH = 8;

    logic       req_ready;
    logic [1:0] read_issue;
    logic [1:0] write_issue;
    logic [1:0] issue_slot;
    logic       started = 1'b0;

    vault_window #(
        .WINDOW_DEPTH (DEPTH)
    ) u_design (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (1'b0),
        .req_valid       (req_valid),
        .req_ready       (req_ready),
        .req_write       (req_write),
        .req_bank        (req_bank),
        .req_addr        (req_addr),
        .req_len         (req_len),
        .req_tag         (req_tag),
        .req_queue_ptr   (req_queue_ptr),
        .bank_idle       (bank_idle),
        .queue_free      (queue_free),
        .slots_both_free (slots_both_free),
        .slots_one_free  (slots_one_free),
        .slot_next       (slot_next),
        .read_issue      (read_issue),
        .write_issue     (write_issue),
        .read_addr       (),
        .read_len        (),
        .issue_slot      (issue_slot),
        .issue_addr      (),
        .issue_len       (),
        .issue_tag       (),
        .queue_read_ptr  ()
    );

    // Start from a reset, then let every input run free
    always @(posedge clk) begin
        if (!rst_n) begin
            started <= 1'b1;
        end
    end

    always @* begin
        if (!started) begin
            assume (!rst_n);
        end
    end

    // Compare the mutant's slot with the design's whenever bank 1 issues
    always @* begin
        if (started && (read_issue[1] || write_issue[1])) begin
            assert (issue_slot[1] == (slot_next ^ u_design.first_in[0]));
        end
    end

    // Hold the age matrix transitive, so that at most one candidate is the oldest in the vault
    always @* begin
        if (started) begin
            for (int first = 0; first < DEPTH; first++) begin
                for (int second = 0; second < DEPTH; second++) begin
                    for (int third = 0; third < DEPTH; third++) begin
                        if (first != second && second != third && first != third
                            && u_design.older[first][second] && u_design.older[second][third]) begin
                            assert (u_design.older[first][third]);
                        end
                    end
                end
            end
        end
    end

endmodule
