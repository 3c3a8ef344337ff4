// Discard-flag reset mutant equivalence

module discard_reset_equiv (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       rx_frame,
    input  logic [7:0] rx_data
);

    typedef struct packed {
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
        logic        answer;
        logic [11:0] returned;
        logic [11:0] charged;
        logic        link_up;
        logic        request_toggle;
        logic        init_clear;
        logic        tail_accept;
    } outputs_t;

    outputs_t design_out;
    outputs_t mutant_out;
    logic     started = 1'b0;

    link_rx u_design (
        .clk            (clk),
        .rst_n          (rst_n),
        .rx_frame       (rx_frame),
        .rx_data        (rx_data),
        .beat_valid     (design_out.beat_valid),
        .beat_first     (design_out.beat_first),
        .beat_index     (design_out.beat_index),
        .beat_data      (design_out.beat_data),
        .beat_word_end  (design_out.beat_word_end),
        .beat_last      (design_out.beat_last),
        .beat_crc       (design_out.beat_crc),
        .crc_mismatch   (design_out.crc_mismatch),
        .crc_good       (design_out.crc_good),
        .cut_short      (design_out.cut_short),
        .format_bad     (design_out.format_bad),
        .command        (design_out.command),
        .length         (design_out.length),
        .cube           (design_out.cube),
        .vault          (design_out.vault),
        .bank           (design_out.bank),
        .address        (design_out.address),
        .tag            (design_out.tag),
        .answer         (design_out.answer),
        .returned       (design_out.returned),
        .charged        (design_out.charged),
        .link_up        (design_out.link_up),
        .request_toggle (design_out.request_toggle),
        .init_clear     (design_out.init_clear),
        .tail_accept    (design_out.tail_accept)
    );

    link_rx_discard_reset u_mutant (
        .clk            (clk),
        .rst_n          (rst_n),
        .rx_frame       (rx_frame),
        .rx_data        (rx_data),
        .beat_valid     (mutant_out.beat_valid),
        .beat_first     (mutant_out.beat_first),
        .beat_index     (mutant_out.beat_index),
        .beat_data      (mutant_out.beat_data),
        .beat_word_end  (mutant_out.beat_word_end),
        .beat_last      (mutant_out.beat_last),
        .beat_crc       (mutant_out.beat_crc),
        .crc_mismatch   (mutant_out.crc_mismatch),
        .crc_good       (mutant_out.crc_good),
        .cut_short      (mutant_out.cut_short),
        .format_bad     (mutant_out.format_bad),
        .command        (mutant_out.command),
        .length         (mutant_out.length),
        .cube           (mutant_out.cube),
        .vault          (mutant_out.vault),
        .bank           (mutant_out.bank),
        .address        (mutant_out.address),
        .tag            (mutant_out.tag),
        .answer         (mutant_out.answer),
        .returned       (mutant_out.returned),
        .charged        (mutant_out.charged),
        .link_up        (mutant_out.link_up),
        .request_toggle (mutant_out.request_toggle),
        .init_clear     (mutant_out.init_clear),
        .tail_accept    (mutant_out.tail_accept)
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
            assert (design_out == mutant_out);
        end
    end

    // Hold every other register equal, and the discard flag equal while a packet is active. The mutant's flag
    // keeps any value through a reset, which clears the active flag, and the frame beat that sets the active flag
    // clears the discard flag in both.
    always @* begin
        if (started) begin
            assert (u_design.frame_q == u_mutant.frame_q);
            assert (u_design.data_q == u_mutant.data_q);
            assert (u_design.active_q == u_mutant.active_q);
            assert (u_design.next_index_q == u_mutant.next_index_q);
            assert (u_design.size_known_q == u_mutant.size_known_q);
            assert (u_design.tail_word_q == u_mutant.tail_word_q);
            assert (u_design.header_q == u_mutant.header_q);
            assert (u_design.tail_q == u_mutant.tail_q);
            assert (u_design.crc_q == u_mutant.crc_q);
            assert (u_design.crc_bad_q == u_mutant.crc_bad_q);
            assert (u_design.up_q == u_mutant.up_q);
            assert (u_design.toggle_q == u_mutant.toggle_q);
            assert (u_design.guard_q == u_mutant.guard_q);
            if (u_design.active_q) begin
                assert (u_design.discard_q == u_mutant.discard_q);
            end
        end
    end

endmodule
