// Sent-count mutant equivalence

module sent_count_equiv (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        link_up,
    input  logic        request_toggle,
    input  logic [11:0] returned,
    input  logic [11:0] limit,
    input  logic        stream_valid,
    input  logic        stream_frame,
    input  logic [7:0]  stream_data,
    input  logic        stream_crc_bad,
    input  logic        override_en,
    input  logic [7:0]  override_data
);

    logic [11:0] credit_design;
    logic [11:0] credit_mutant;
    logic        busy_design;
    logic        busy_mutant;
    logic        frame_design;
    logic        frame_mutant;
    logic [7:0]  data_design;
    logic [7:0]  data_mutant;
    logic        started = 1'b0;

    link_tx u_design (
        .*,
        .credit_available (credit_design),
        .stream_busy (busy_design),
        .tx_frame (frame_design),
        .tx_data (data_design)
    );

    link_tx_mutant u_mutant (
        .*,
        .credit_available (credit_mutant),
        .stream_busy (busy_mutant),
        .tx_frame (frame_mutant),
        .tx_data (data_mutant)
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

    // Compare the outputs
    always @* begin
        if (started) begin
            assert (credit_design == credit_mutant);
            assert (busy_design == busy_mutant);
            assert (frame_design == frame_mutant);
            assert (data_design == data_mutant);
        end
    end

    // Hold every register equal, and the sent count wherever the fresh flag is clear. The mutant loads the sent
    // count also while the link is down or an INIT answer starts, and both set the fresh flag then, which makes
    // the comparison ignore the count until the next tail loads it in both.
    always @* begin
        if (started) begin
            assert (u_design.mode_q == u_mutant.mode_q);
            assert (u_design.own_init_q == u_mutant.own_init_q);
            assert (u_design.own_answer_q == u_mutant.own_answer_q);
            assert (u_design.answered_q == u_mutant.answered_q);
            assert (u_design.index_q == u_mutant.index_q);
            assert (u_design.size_known_q == u_mutant.size_known_q);
            assert (u_design.tail_word_q == u_mutant.tail_word_q);
            assert (u_design.byte0_q == u_mutant.byte0_q);
            assert (u_design.bad_q == u_mutant.bad_q);
            assert (u_design.charged_q == u_mutant.charged_q);
            assert (u_design.returned_latch_q == u_mutant.returned_latch_q);
            assert (u_design.fresh_q == u_mutant.fresh_q);
            assert (u_design.idle_count_q == u_mutant.idle_count_q);
            assert (u_design.returned_seen_q == u_mutant.returned_seen_q);
            assert (u_design.wait_count_q == u_mutant.wait_count_q);
            assert (u_design.start_count_q == u_mutant.start_count_q);
            assert (u_design.frame_q == u_mutant.frame_q);
            assert (u_design.data_q == u_mutant.data_q);
            assert (u_design.covered_q == u_mutant.covered_q);
            assert (u_design.crc_q == u_mutant.crc_q);
            if (!u_design.fresh_q) begin
                assert (u_design.returned_sent_q == u_mutant.returned_sent_q);
            end
        end
    end

endmodule
