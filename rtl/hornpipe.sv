// Hornpipe-AMB chip with its pad ring

module hornpipe #(
    parameter int WINDOW_DEPTH = 8
) (
    input  logic us_rx_clk,
    input  logic us_rx_frame,
    input  logic [7:0] us_rx_data,
    input  logic ds_rx_clk,
    input  logic ds_rx_frame,
    input  logic [7:0] ds_rx_data,
    input  logic spi_sck,
    input  logic spi_cs_n,
    input  logic spi_mosi,
    input  logic rst_n,
    input  logic [2:0] cube_id,
    input  logic test_mode,
    input  logic scan_en,
    input  logic bist_mode,
    output logic us_tx_clk,
    output logic us_tx_frame,
    output logic [7:0] us_tx_data,
    output logic ds_tx_clk,
    output logic ds_tx_frame,
    output logic [7:0] ds_tx_data,
    output logic spi_miso
);

    logic us_rx_clk_core;
    logic us_rx_frame_core;
    logic [7:0] us_rx_data_core;
    logic ds_rx_clk_core;
    logic ds_rx_frame_core;
    logic [7:0] ds_rx_data_core;
    logic spi_sck_core;
    logic spi_cs_n_core;
    logic spi_mosi_core;
    logic rst_n_core;
    logic [2:0] cube_id_core;
    logic test_mode_core;
    logic scan_en_pad;
    logic scan_en_core;
    logic bist_mode_core;
    logic us_tx_clk_core;
    logic us_tx_frame_core;
    logic [7:0] us_tx_data_core;
    logic ds_tx_clk_core;
    logic ds_tx_frame_core;
    logic [7:0] ds_tx_data_core;
    logic spi_miso_core;

    // Input pads
    sg13g2_IOPadIn u_pad_us_rx_clk (
        .pad (us_rx_clk),
        .p2c (us_rx_clk_core)
    );

    sg13g2_IOPadIn u_pad_us_rx_frame (
        .pad (us_rx_frame),
        .p2c (us_rx_frame_core)
    );

    sg13g2_IOPadIn u_pad_us_rx_data_0 (
        .pad (us_rx_data[0]),
        .p2c (us_rx_data_core[0])
    );

    sg13g2_IOPadIn u_pad_us_rx_data_1 (
        .pad (us_rx_data[1]),
        .p2c (us_rx_data_core[1])
    );

    sg13g2_IOPadIn u_pad_us_rx_data_2 (
        .pad (us_rx_data[2]),
        .p2c (us_rx_data_core[2])
    );

    sg13g2_IOPadIn u_pad_us_rx_data_3 (
        .pad (us_rx_data[3]),
        .p2c (us_rx_data_core[3])
    );

    sg13g2_IOPadIn u_pad_us_rx_data_4 (
        .pad (us_rx_data[4]),
        .p2c (us_rx_data_core[4])
    );

    sg13g2_IOPadIn u_pad_us_rx_data_5 (
        .pad (us_rx_data[5]),
        .p2c (us_rx_data_core[5])
    );

    sg13g2_IOPadIn u_pad_us_rx_data_6 (
        .pad (us_rx_data[6]),
        .p2c (us_rx_data_core[6])
    );

    sg13g2_IOPadIn u_pad_us_rx_data_7 (
        .pad (us_rx_data[7]),
        .p2c (us_rx_data_core[7])
    );

    sg13g2_IOPadIn u_pad_ds_rx_clk (
        .pad (ds_rx_clk),
        .p2c (ds_rx_clk_core)
    );

    sg13g2_IOPadIn u_pad_ds_rx_frame (
        .pad (ds_rx_frame),
        .p2c (ds_rx_frame_core)
    );

    sg13g2_IOPadIn u_pad_ds_rx_data_0 (
        .pad (ds_rx_data[0]),
        .p2c (ds_rx_data_core[0])
    );

    sg13g2_IOPadIn u_pad_ds_rx_data_1 (
        .pad (ds_rx_data[1]),
        .p2c (ds_rx_data_core[1])
    );

    sg13g2_IOPadIn u_pad_ds_rx_data_2 (
        .pad (ds_rx_data[2]),
        .p2c (ds_rx_data_core[2])
    );

    sg13g2_IOPadIn u_pad_ds_rx_data_3 (
        .pad (ds_rx_data[3]),
        .p2c (ds_rx_data_core[3])
    );

    sg13g2_IOPadIn u_pad_ds_rx_data_4 (
        .pad (ds_rx_data[4]),
        .p2c (ds_rx_data_core[4])
    );

    sg13g2_IOPadIn u_pad_ds_rx_data_5 (
        .pad (ds_rx_data[5]),
        .p2c (ds_rx_data_core[5])
    );

    sg13g2_IOPadIn u_pad_ds_rx_data_6 (
        .pad (ds_rx_data[6]),
        .p2c (ds_rx_data_core[6])
    );

    sg13g2_IOPadIn u_pad_ds_rx_data_7 (
        .pad (ds_rx_data[7]),
        .p2c (ds_rx_data_core[7])
    );

    sg13g2_IOPadIn u_pad_spi_sck (
        .pad (spi_sck),
        .p2c (spi_sck_core)
    );

    sg13g2_IOPadIn u_pad_spi_cs_n (
        .pad (spi_cs_n),
        .p2c (spi_cs_n_core)
    );

    sg13g2_IOPadIn u_pad_spi_mosi (
        .pad (spi_mosi),
        .p2c (spi_mosi_core)
    );

    sg13g2_IOPadIn u_pad_rst_n (
        .pad (rst_n),
        .p2c (rst_n_core)
    );

    sg13g2_IOPadIn u_pad_cube_id_0 (
        .pad (cube_id[0]),
        .p2c (cube_id_core[0])
    );

    sg13g2_IOPadIn u_pad_cube_id_1 (
        .pad (cube_id[1]),
        .p2c (cube_id_core[1])
    );

    sg13g2_IOPadIn u_pad_cube_id_2 (
        .pad (cube_id[2]),
        .p2c (cube_id_core[2])
    );

    sg13g2_IOPadIn u_pad_test_mode (
        .pad (test_mode),
        .p2c (test_mode_core)
    );

    sg13g2_IOPadIn u_pad_scan_en (
        .pad (scan_en),
        .p2c (scan_en_pad)
    );

    // Pass scan enable in test mode alone, so that the pin can float or toggle in functional use
    scan_enable_gate u_scan_enable (
        .scan_en (scan_en_pad),
        .test_mode (test_mode_core),
        .scan_enable (scan_en_core)
    );

    sg13g2_IOPadIn u_pad_bist_mode (
        .pad (bist_mode),
        .p2c (bist_mode_core)
    );

    // Output pads
    sg13g2_IOPadOut30mA u_pad_us_tx_clk (
        .pad (us_tx_clk),
        .c2p (us_tx_clk_core)
    );

    sg13g2_IOPadOut30mA u_pad_us_tx_frame (
        .pad (us_tx_frame),
        .c2p (us_tx_frame_core)
    );

    sg13g2_IOPadOut30mA u_pad_us_tx_data_0 (
        .pad (us_tx_data[0]),
        .c2p (us_tx_data_core[0])
    );

    sg13g2_IOPadOut30mA u_pad_us_tx_data_1 (
        .pad (us_tx_data[1]),
        .c2p (us_tx_data_core[1])
    );

    sg13g2_IOPadOut30mA u_pad_us_tx_data_2 (
        .pad (us_tx_data[2]),
        .c2p (us_tx_data_core[2])
    );

    sg13g2_IOPadOut30mA u_pad_us_tx_data_3 (
        .pad (us_tx_data[3]),
        .c2p (us_tx_data_core[3])
    );

    sg13g2_IOPadOut30mA u_pad_us_tx_data_4 (
        .pad (us_tx_data[4]),
        .c2p (us_tx_data_core[4])
    );

    sg13g2_IOPadOut30mA u_pad_us_tx_data_5 (
        .pad (us_tx_data[5]),
        .c2p (us_tx_data_core[5])
    );

    sg13g2_IOPadOut30mA u_pad_us_tx_data_6 (
        .pad (us_tx_data[6]),
        .c2p (us_tx_data_core[6])
    );

    sg13g2_IOPadOut30mA u_pad_us_tx_data_7 (
        .pad (us_tx_data[7]),
        .c2p (us_tx_data_core[7])
    );

    sg13g2_IOPadOut30mA u_pad_ds_tx_clk (
        .pad (ds_tx_clk),
        .c2p (ds_tx_clk_core)
    );

    sg13g2_IOPadOut30mA u_pad_ds_tx_frame (
        .pad (ds_tx_frame),
        .c2p (ds_tx_frame_core)
    );

    sg13g2_IOPadOut30mA u_pad_ds_tx_data_0 (
        .pad (ds_tx_data[0]),
        .c2p (ds_tx_data_core[0])
    );

    sg13g2_IOPadOut30mA u_pad_ds_tx_data_1 (
        .pad (ds_tx_data[1]),
        .c2p (ds_tx_data_core[1])
    );

    sg13g2_IOPadOut30mA u_pad_ds_tx_data_2 (
        .pad (ds_tx_data[2]),
        .c2p (ds_tx_data_core[2])
    );

    sg13g2_IOPadOut30mA u_pad_ds_tx_data_3 (
        .pad (ds_tx_data[3]),
        .c2p (ds_tx_data_core[3])
    );

    sg13g2_IOPadOut30mA u_pad_ds_tx_data_4 (
        .pad (ds_tx_data[4]),
        .c2p (ds_tx_data_core[4])
    );

    sg13g2_IOPadOut30mA u_pad_ds_tx_data_5 (
        .pad (ds_tx_data[5]),
        .c2p (ds_tx_data_core[5])
    );

    sg13g2_IOPadOut30mA u_pad_ds_tx_data_6 (
        .pad (ds_tx_data[6]),
        .c2p (ds_tx_data_core[6])
    );

    sg13g2_IOPadOut30mA u_pad_ds_tx_data_7 (
        .pad (ds_tx_data[7]),
        .c2p (ds_tx_data_core[7])
    );

    sg13g2_IOPadOut16mA u_pad_spi_miso (
        .pad (spi_miso),
        .c2p (spi_miso_core)
    );

    // Supply pads, one core pair per side and an I/O pair north and south
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_w ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_w ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_e ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_e ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_n ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_n ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_s ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_s ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s ();

    hornpipe_core #(
        .WINDOW_DEPTH (WINDOW_DEPTH)
    ) u_core (
        .us_rx_clk (us_rx_clk_core),
        .us_rx_frame (us_rx_frame_core),
        .us_rx_data (us_rx_data_core),
        .ds_rx_clk (ds_rx_clk_core),
        .ds_rx_frame (ds_rx_frame_core),
        .ds_rx_data (ds_rx_data_core),
        .spi_sck (spi_sck_core),
        .spi_cs_n (spi_cs_n_core),
        .spi_mosi (spi_mosi_core),
        .rst_n (rst_n_core),
        .cube_id (cube_id_core),
        .test_mode (test_mode_core),
        .scan_en (scan_en_core),
        .bist_mode (bist_mode_core),
        .us_tx_clk (us_tx_clk_core),
        .us_tx_frame (us_tx_frame_core),
        .us_tx_data (us_tx_data_core),
        .ds_tx_clk (ds_tx_clk_core),
        .ds_tx_frame (ds_tx_frame_core),
        .ds_tx_data (ds_tx_data_core),
        .spi_miso (spi_miso_core)
    );

endmodule
