// Hornpipe-AMB core

module hornpipe_core #(
    parameter int WINDOW_DEPTH = 8
) (
    input  logic       us_rx_clk,
    input  logic       us_rx_frame,
    input  logic [7:0] us_rx_data,
    input  logic       ds_rx_clk,
    input  logic       ds_rx_frame,
    input  logic [7:0] ds_rx_data,
    input  logic       spi_sck,
    input  logic       spi_cs_n,
    input  logic       spi_mosi,
    input  logic       rst_n,
    input  logic [2:0] cube_id,
    input  logic       test_mode,
    input  logic       scan_en,
    input  logic       bist_mode,
    output logic       us_tx_clk,
    output logic       us_tx_frame,
    output logic [7:0] us_tx_data,
    output logic       ds_tx_clk,
    output logic       ds_tx_frame,
    output logic [7:0] ds_tx_data,
    output logic       spi_miso
);

    // Clocks
    logic clk_core;
    logic clk_ds;
    logic clk_spi;

    assign clk_core = us_rx_clk;

    clock_mux u_clk_ds_mux (
        .clk_func (ds_rx_clk),
        .clk_test (clk_core),
        .select_test (test_mode),
        .clk_out (clk_ds)
    );

    clock_mux u_clk_spi_mux (
        .clk_func (spi_sck),
        .clk_test (clk_core),
        .select_test (test_mode),
        .clk_out (clk_spi)
    );

    // Resets
    logic rst_core_n;
    logic rst_ds_n;
    logic rst_ds_core_n;
    logic ds_reset_active;
    logic ds_rst_async_n;

    reset_sync u_rst_core (
        .clk (clk_core),
        .rst_async_n (rst_n),
        .test_mode (test_mode),
        .rst_n (rst_core_n)
    );

    assign ds_rst_async_n = rst_n & ~ds_reset_active;

    reset_sync u_rst_ds (
        .clk (clk_ds),
        .rst_async_n (ds_rst_async_n),
        .test_mode (test_mode),
        .rst_n (rst_ds_n)
    );

    reset_sync u_rst_ds_core (
        .clk (clk_core),
        .rst_async_n (ds_rst_async_n),
        .test_mode (test_mode),
        .rst_n (rst_ds_core_n)
    );

    // Static inputs
    logic [2:0] cube_id_core;
    logic       bist_mode_core;

    sync_2ff #(
        .WIDTH (4)
    ) u_static_sync (
        .clk (clk_core),
        .rst_n (rst_core_n),
        .d ({bist_mode, cube_id}),
        .q ({bist_mode_core, cube_id_core})
    );

    // Upstream receiver
    logic        us_link_up;
    logic        us_request_toggle;
    logic [11:0] us_returned;
    logic [11:0] us_limit;
    logic        ds_link_up;
    logic        ds_request_toggle;
    logic        ds_open;
    logic        fwd_valid;
    logic        fwd_frame;
    logic [7:0]  fwd_data;
    logic        fwd_crc_bad;
    logic        fwd_take;
    logic [1:0]  req_valid;
    logic [1:0]  req_ready;
    logic        req_write;
    logic        req_bank;
    logic [9:0]  req_addr;
    logic [2:0]  req_len;
    logic [7:0]  req_tag;
    logic [1:0]  wdata_valid;
    logic [63:0] wdata;
    logic [1:0]  wdata_commit;
    logic [1:0]  wdata_rewind;
    logic        err_load;
    logic [63:0] err_header;
    logic        err_busy;
    logic [15:0] us_drops;
    logic        us_drops_clear;

    us_rx u_us_rx (
        .clk (clk_core),
        .rst_n (rst_core_n),
        .scan_en (scan_en),
        .cube_id (cube_id_core),
        .rx_frame (us_rx_frame),
        .rx_data (us_rx_data),
        .link_up (us_link_up),
        .request_toggle (us_request_toggle),
        .returned (us_returned),
        .limit (us_limit),
        .ds_open (ds_open),
        .fwd_valid (fwd_valid),
        .fwd_frame (fwd_frame),
        .fwd_data (fwd_data),
        .fwd_crc_bad (fwd_crc_bad),
        .fwd_take (fwd_take),
        .req_valid (req_valid),
        .req_ready (req_ready),
        .req_write (req_write),
        .req_bank (req_bank),
        .req_addr (req_addr),
        .req_len (req_len),
        .req_tag (req_tag),
        .wdata_valid (wdata_valid),
        .wdata (wdata),
        .wdata_commit (wdata_commit),
        .wdata_rewind (wdata_rewind),
        .err_load (err_load),
        .err_header (err_header),
        .err_busy (err_busy),
        .drops (us_drops),
        .drops_clear (us_drops_clear)
    );

    // Pass-through path and downstream transmitter
    logic [11:0] ds_credit_available;
    logic        ds_stream_valid;
    logic        ds_stream_frame;
    logic [7:0]  ds_stream_data;
    logic        ds_stream_crc_bad;
    logic        ds_stream_busy;
    logic [11:0] ds_limit;
    logic [11:0] ds_returned_offset;
    logic [11:0] fifo_read_pointer;
    logic        ds_tx_frame_out;
    logic [7:0]  ds_tx_data_out;

    pass_through u_pass_through (
        .clk (clk_core),
        .rst_n (rst_core_n),
        .fwd_valid (fwd_valid),
        .fwd_frame (fwd_frame),
        .fwd_data (fwd_data),
        .fwd_crc_bad (fwd_crc_bad),
        .fwd_take (fwd_take),
        .ds_open (ds_open),
        .ds_credit_available (ds_credit_available),
        .stream_valid (ds_stream_valid),
        .stream_frame (ds_stream_frame),
        .stream_data (ds_stream_data),
        .stream_crc_bad (ds_stream_crc_bad)
    );

    ds_tx u_ds_tx (
        .clk (clk_core),
        .rst_n (rst_ds_core_n),
        .link_up (ds_link_up),
        .request_toggle (ds_request_toggle),
        .limit (ds_limit),
        .fifo_read_pointer (fifo_read_pointer),
        .returned_offset (ds_returned_offset),
        .credit_available (ds_credit_available),
        .stream_valid (ds_stream_valid),
        .stream_frame (ds_stream_frame),
        .stream_data (ds_stream_data),
        .stream_crc_bad (ds_stream_crc_bad),
        .stream_busy (ds_stream_busy),
        .bist_mode (bist_mode_core),
        .tx_clk (ds_tx_clk),
        .tx_frame (ds_tx_frame_out),
        .tx_data (ds_tx_data_out)
    );

    // BIST pattern to every macro
    logic        bist_en;
    logic        bist_bank_men;
    logic        bist_wdq_men;
    logic        bist_fifo_men;
    logic        bist_wen;
    logic        bist_ren;
    logic [9:0]  bist_addr;
    logic [63:0] bist_data;
    logic [1:0][63:0] bist_bank0_dout;
    logic [1:0][63:0] bist_bank1_dout;
    logic [1:0][31:0] bist_wdq0_dout;
    logic [1:0][31:0] bist_wdq1_dout;
    logic [31:0] bist_fifo0_dout;
    logic [31:0] bist_fifo1_dout;

    // Vaults
    logic [1:0]       rsp_valid;
    logic [1:0][63:0] rsp_header;
    logic [1:0][1:0]  rsp_index;
    logic [1:0][63:0] rsp_data;
    logic [1:0]       rsp_done;

    vault_ctrl #(
        .WINDOW_DEPTH (WINDOW_DEPTH),
        .VAULT (1'b0)
    ) u_vault0 (
        .clk (clk_core),
        .rst_n (rst_core_n),
        .scan_en (scan_en),
        .cube_id (cube_id_core),
        .req_valid (req_valid[0]),
        .req_ready (req_ready[0]),
        .req_write (req_write),
        .req_bank (req_bank),
        .req_addr (req_addr),
        .req_len (req_len),
        .req_tag (req_tag),
        .wdata_valid (wdata_valid[0]),
        .wdata (wdata),
        .wdata_commit (wdata_commit[0]),
        .wdata_rewind (wdata_rewind[0]),
        .rsp_valid (rsp_valid[0]),
        .rsp_header (rsp_header[0]),
        .rsp_index (rsp_index[0]),
        .rsp_data (rsp_data[0]),
        .rsp_done (rsp_done[0]),
        .bist_en (bist_en),
        .bist_bank_men (bist_bank_men),
        .bist_wdq_men (bist_wdq_men),
        .bist_wen (bist_wen),
        .bist_ren (bist_ren),
        .bist_addr (bist_addr),
        .bist_data (bist_data),
        .bist_bank0_dout (bist_bank0_dout[0]),
        .bist_bank1_dout (bist_bank1_dout[0]),
        .bist_wdq0_dout (bist_wdq0_dout[0]),
        .bist_wdq1_dout (bist_wdq1_dout[0])
    );

    vault_ctrl #(
        .WINDOW_DEPTH (WINDOW_DEPTH),
        .VAULT (1'b1)
    ) u_vault1 (
        .clk (clk_core),
        .rst_n (rst_core_n),
        .scan_en (scan_en),
        .cube_id (cube_id_core),
        .req_valid (req_valid[1]),
        .req_ready (req_ready[1]),
        .req_write (req_write),
        .req_bank (req_bank),
        .req_addr (req_addr),
        .req_len (req_len),
        .req_tag (req_tag),
        .wdata_valid (wdata_valid[1]),
        .wdata (wdata),
        .wdata_commit (wdata_commit[1]),
        .wdata_rewind (wdata_rewind[1]),
        .rsp_valid (rsp_valid[1]),
        .rsp_header (rsp_header[1]),
        .rsp_index (rsp_index[1]),
        .rsp_data (rsp_data[1]),
        .rsp_done (rsp_done[1]),
        .bist_en (bist_en),
        .bist_bank_men (bist_bank_men),
        .bist_wdq_men (bist_wdq_men),
        .bist_wen (bist_wen),
        .bist_ren (bist_ren),
        .bist_addr (bist_addr),
        .bist_data (bist_data),
        .bist_bank0_dout (bist_bank0_dout[1]),
        .bist_bank1_dout (bist_bank1_dout[1]),
        .bist_wdq0_dout (bist_wdq0_dout[1]),
        .bist_wdq1_dout (bist_wdq1_dout[1])
    );

    // Downstream receiver and FIFO
    logic        fifo_write;
    logic [63:0] fifo_data;
    logic        fifo_commit;
    logic        fifo_rewind;
    logic        fifo_full;
    logic [11:0] fifo_write_pointer;
    logic [11:0] fifo_commit_pointer;
    logic        fifo_head_valid;
    logic [63:0] fifo_head_word;
    logic [11:0] fifo_visible;
    logic        fifo_pop;
    logic [15:0] ds_drops;
    logic        ds_drops_clear;

    ds_rx u_ds_rx (
        .clk_ds (clk_ds),
        .rst_ds_n (rst_ds_n),
        .scan_en (scan_en),
        .rx_frame (ds_rx_frame),
        .rx_data (ds_rx_data),
        .fifo_write (fifo_write),
        .fifo_data (fifo_data),
        .fifo_commit (fifo_commit),
        .fifo_rewind (fifo_rewind),
        .fifo_full (fifo_full),
        .fifo_write_pointer (fifo_write_pointer),
        .fifo_commit_pointer (fifo_commit_pointer),
        .clk_core (clk_core),
        .rst_core_n (rst_ds_core_n),
        .rst_drops_n (rst_core_n),
        .link_up (ds_link_up),
        .request_toggle (ds_request_toggle),
        .limit (ds_limit),
        .returned_offset (ds_returned_offset),
        .drops (ds_drops),
        .drops_clear (ds_drops_clear)
    );

    ds_fifo u_ds_fifo (
        .scan_en (scan_en),
        .clk_ds (clk_ds),
        .rst_ds_n (rst_ds_n),
        .write (fifo_write),
        .write_data (fifo_data),
        .commit (fifo_commit),
        .rewind (fifo_rewind),
        .full (fifo_full),
        .write_pointer (fifo_write_pointer),
        .commit_pointer (fifo_commit_pointer),
        .clk_core (clk_core),
        .rst_core_n (rst_ds_core_n),
        .head_valid (fifo_head_valid),
        .head_word (fifo_head_word),
        .visible_words (fifo_visible),
        .pop (fifo_pop),
        .read_pointer (fifo_read_pointer),
        .bist_en (bist_en),
        .bist_fifo_men (bist_fifo_men),
        .bist_wen (bist_wen),
        .bist_ren (bist_ren),
        .bist_addr (bist_addr),
        .bist_data (bist_data),
        .bist_fifo0_dout (bist_fifo0_dout),
        .bist_fifo1_dout (bist_fifo1_dout)
    );

    // Response merge and upstream transmitter
    logic [11:0] us_credit_available;
    logic        us_stream_valid;
    logic        us_stream_frame;
    logic [7:0]  us_stream_data;
    logic        us_stream_crc_bad;
    logic        fifo_hold;
    logic        fifo_active;
    logic        bist_done;
    logic        bist_pass;
    logic        us_tx_frame_out;
    logic [7:0]  us_tx_data_out;

    resp_merge u_resp_merge (
        .clk (clk_core),
        .rst_n (rst_core_n),
        .scan_en (scan_en),
        .vault_valid (rsp_valid),
        .vault_header (rsp_header),
        .vault_index (rsp_index),
        .vault_data (rsp_data),
        .vault_done (rsp_done),
        .fifo_head_valid (fifo_head_valid),
        .fifo_head_word (fifo_head_word),
        .fifo_visible (fifo_visible),
        .fifo_pop (fifo_pop),
        .fifo_hold (fifo_hold),
        .fifo_active (fifo_active),
        .err_load (err_load),
        .err_header (err_header),
        .err_busy (err_busy),
        .link_up (us_link_up),
        .credit_available (us_credit_available),
        .stream_valid (us_stream_valid),
        .stream_frame (us_stream_frame),
        .stream_data (us_stream_data),
        .stream_crc_bad (us_stream_crc_bad)
    );

    us_tx u_us_tx (
        .clk (clk_core),
        .rst_n (rst_core_n),
        .link_up (us_link_up),
        .request_toggle (us_request_toggle),
        .returned (us_returned),
        .limit (us_limit),
        .credit_available (us_credit_available),
        .stream_valid (us_stream_valid),
        .stream_frame (us_stream_frame),
        .stream_data (us_stream_data),
        .stream_crc_bad (us_stream_crc_bad),
        .bist_mode (bist_mode_core),
        .bist_done (bist_done),
        .bist_pass (bist_pass),
        .tx_clk (us_tx_clk),
        .tx_frame (us_tx_frame_out),
        .tx_data (us_tx_data_out)
    );

    // Downstream link reset
    logic ds_link_reset_req;
    logic ds_link_reset_busy;

    ds_link_reset u_ds_link_reset (
        .clk (clk_core),
        .rst_n (rst_core_n),
        .request (ds_link_reset_req),
        .fifo_active (fifo_active),
        .stream_active (ds_stream_valid | ds_stream_busy),
        .fifo_hold (fifo_hold),
        .reset_active (ds_reset_active),
        .busy (ds_link_reset_busy)
    );

    // Forward nothing new once a downstream link reset is asked for
    assign ds_open = ds_link_up & ~ds_link_reset_busy;

    // Register port
    logic        bist_start;
    logic [2:0]  bist_backgrounds;
    logic        bist_busy;
    logic [9:0]  bist_fail;

    spi_regs u_spi_regs (
        .clk (clk_core),
        .rst_n (rst_core_n),
        .rst_async_n (rst_n),
        .test_mode (test_mode),
        .spi_sck (clk_spi),
        .spi_cs_n (spi_cs_n),
        .spi_mosi (spi_mosi),
        .spi_miso (spi_miso),
        .us_link_up (us_link_up),
        .ds_link_up (ds_link_up),
        .bist_done (bist_done),
        .bist_pass (bist_pass),
        .bist_busy (bist_busy),
        .bist_fail (bist_fail),
        .cube_id (cube_id_core),
        .bist_mode (bist_mode_core),
        .ds_link_reset_busy (ds_link_reset_busy),
        .us_drops (us_drops),
        .ds_drops (ds_drops),
        .ds_link_reset_req (ds_link_reset_req),
        .bist_start (bist_start),
        .bist_backgrounds (bist_backgrounds),
        .us_drops_clear (us_drops_clear),
        .ds_drops_clear (ds_drops_clear)
    );

    // Memory BIST
    mbist u_mbist (
        .clk (clk_core),
        .rst_n (rst_core_n),
        .bist_mode (bist_mode_core),
        .start (bist_start),
        .backgrounds (bist_backgrounds),
        .bist_en (bist_en),
        .bist_bank_men (bist_bank_men),
        .bist_wdq_men (bist_wdq_men),
        .bist_fifo_men (bist_fifo_men),
        .bist_wen (bist_wen),
        .bist_ren (bist_ren),
        .bist_addr (bist_addr),
        .bist_data (bist_data),
        .vault0_bank0_dout (bist_bank0_dout[0]),
        .vault0_bank1_dout (bist_bank1_dout[0]),
        .vault0_wdq0_dout (bist_wdq0_dout[0]),
        .vault0_wdq1_dout (bist_wdq1_dout[0]),
        .vault1_bank0_dout (bist_bank0_dout[1]),
        .vault1_bank1_dout (bist_bank1_dout[1]),
        .vault1_wdq0_dout (bist_wdq0_dout[1]),
        .vault1_wdq1_dout (bist_wdq1_dout[1]),
        .fifo0_dout (bist_fifo0_dout),
        .fifo1_dout (bist_fifo1_dout),
        .busy (bist_busy),
        .done (bist_done),
        .pass (bist_pass),
        .fail (bist_fail)
    );

    // Scan chain ends share the link data outputs in test mode
    logic [15:0] scan_out;

    scan_tie u_scan_tie (
        .scan_out (scan_out)
    );

    // Mark when the transmit registers show the BIST result, on their own falling edge
    logic bist_result_shown;

    always_ff @(negedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            bist_result_shown <= 1'b0;
        end else begin
            bist_result_shown <= bist_mode_core;
        end
    end

    // assertion
    // The register rises on the edge at which the transmit registers take the BIST status, which is still zero, so
    // the gate that it opens passes no transition. The bist-mode constraints leave its output paths untimed for this.
    assert property (@(negedge clk_core) disable iff (!rst_core_n) $rose(bist_result_shown) |-> us_tx_data_out == 8'h00);

    // Hold the frames and data low from the static pin until the synchronized bist_mode reaches the transmitters
    assign us_tx_frame = us_tx_frame_out & ~test_mode & ~bist_mode;
    assign us_tx_data = test_mode ? scan_out[7:0] : (bist_mode & ~bist_result_shown) ? 8'h00 : us_tx_data_out;
    assign ds_tx_frame = ds_tx_frame_out & ~test_mode & ~bist_mode;
    assign ds_tx_data = test_mode ? scan_out[15:8] : ds_tx_data_out;

endmodule
