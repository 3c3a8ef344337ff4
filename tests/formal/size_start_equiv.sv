// Size-flag own_start mutant equivalence

module size_start_equiv (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        link_up,
    input  logic        request_next,
    input  logic [11:0] returned,
    input  logic [11:0] limit,
    input  logic        stream_valid,
    input  logic        stream_frame,
    input  logic [7:0]  stream_data,
    input  logic        stream_crc_bad,
    input  logic        override_en,
    input  logic [7:0]  override_data
);

    localparam logic [1:0] MODE_IDLE = 2'd0;

    logic [11:0] credit_design;
    logic [11:0] credit_mutant;
    logic        busy_design;
    logic        busy_mutant;
    logic        frame_design;
    logic        frame_mutant;
    logic [7:0]  data_design;
    logic [7:0]  data_mutant;
    logic        request_toggle;
    logic        started = 1'b0;

    // Drive the request toggle from a register on the transmitter's clock and reset that resets to 0, as both
    // instances in the chip do (the upstream receiver's toggle, and the downstream receiver's copy into clk_core).
    // A toggle already high at the first clock edge after a reset would start an INIT answer while the mutant's
    // size flag is still at its reset value, and that packet would have no tail.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_toggle <= 1'b0;
        end else begin
            request_toggle <= request_next;
        end
    end

    link_tx u_design (
        .*,
        .credit_available (credit_design),
        .stream_busy (busy_design),
        .tx_frame (frame_design),
        .tx_data (data_design)
    );

    link_tx_size_start u_mutant (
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

    // Hold every other register equal, and the size flag equal inside a packet. While idle, the mutant's flag is
    // set except in the reset state, in which no own packet can start.
    always @* begin
        if (started) begin
            assert (u_design.mode_q == u_mutant.mode_q);
            assert (u_design.own_init_q == u_mutant.own_init_q);
            assert (u_design.own_answer_q == u_mutant.own_answer_q);
            assert (u_design.answered_q == u_mutant.answered_q);
            assert (u_design.index_q == u_mutant.index_q);
            assert (u_design.tail_word_q == u_mutant.tail_word_q);
            assert (u_design.byte0_q == u_mutant.byte0_q);
            assert (u_design.bad_q == u_mutant.bad_q);
            assert (u_design.charged_q == u_mutant.charged_q);
            assert (u_design.returned_latch_q == u_mutant.returned_latch_q);
            assert (u_design.returned_sent_q == u_mutant.returned_sent_q);
            assert (u_design.fresh_q == u_mutant.fresh_q);
            assert (u_design.idle_count_q == u_mutant.idle_count_q);
            assert (u_design.returned_seen_q == u_mutant.returned_seen_q);
            assert (u_design.wait_count_q == u_mutant.wait_count_q);
            assert (u_design.start_count_q == u_mutant.start_count_q);
            assert (u_design.frame_q == u_mutant.frame_q);
            assert (u_design.data_q == u_mutant.data_q);
            assert (u_design.covered_q == u_mutant.covered_q);
            assert (u_design.crc_q == u_mutant.crc_q);
            if (u_design.mode_q != MODE_IDLE) begin
                assert (u_design.size_known_q == u_mutant.size_known_q);
            end else if (!u_mutant.size_known_q) begin
                assert (u_design.idle_count_q == 8'd0);
                assert (u_design.wait_count_q == 6'd0);
                assert (u_design.start_count_q == 10'd0);
                assert (u_design.answered_q == request_toggle);
            end
        end
    end

endmodule
