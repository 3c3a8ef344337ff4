// BIST fault detection bench

module bist_fault_tb;

    localparam bit [6:0] REG_STATUS = 7'h01;
    localparam bit [6:0] REG_CONTROL = 7'h02;
    localparam bit [6:0] REG_BIST_CONFIG = 7'h03;
    localparam bit [6:0] REG_BIST_FAIL = 7'h04;

    // Chip pins
    logic us_rx_clk = 1'b0;
    logic us_rx_frame = 1'b0;
    logic [7:0] us_rx_data = 8'd0;
    logic us_tx_clk;
    logic us_tx_frame;
    logic [7:0] us_tx_data;
    logic ds_rx_clk = 1'b0;
    logic ds_rx_frame = 1'b0;
    logic [7:0] ds_rx_data = 8'd0;
    logic ds_tx_clk;
    logic ds_tx_frame;
    logic [7:0] ds_tx_data;
    logic spi_sck;
    logic spi_cs_n;
    logic spi_mosi;
    logic spi_miso;
    logic rst_n = 1'b0;
    logic [2:0] cube_id = 3'd2;
    logic test_mode = 1'b0;
    logic scan_en = 1'b0;
    logic bist_mode = 1'b0;

    hornpipe dut (
        .us_rx_clk   (us_rx_clk),
        .us_rx_frame (us_rx_frame),
        .us_rx_data  (us_rx_data),
        .ds_rx_clk   (ds_rx_clk),
        .ds_rx_frame (ds_rx_frame),
        .ds_rx_data  (ds_rx_data),
        .spi_sck     (spi_sck),
        .spi_cs_n    (spi_cs_n),
        .spi_mosi    (spi_mosi),
        .rst_n       (rst_n),
        .cube_id     (cube_id),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .bist_mode   (bist_mode),
        .us_tx_clk   (us_tx_clk),
        .us_tx_frame (us_tx_frame),
        .us_tx_data  (us_tx_data),
        .ds_tx_clk   (ds_tx_clk),
        .ds_tx_frame (ds_tx_frame),
        .ds_tx_data  (ds_tx_data),
        .spi_miso    (spi_miso)
    );

    spi_host u_spi (
        .spi_sck  (spi_sck),
        .spi_cs_n (spi_cs_n),
        .spi_mosi (spi_mosi),
        .spi_miso (spi_miso)
    );

    realtime period = 10.0;
    int errors = 0;
    string step = "start";

    task automatic fail(string text);
        errors++;
        $display("ERROR %0t [%s] %s", $time, step, text);
    endtask

    task automatic progress(string text);
        $display("%0t [%s] %s", $time, step, text);
    endtask

    // Clocks, the downstream one slightly slower
    initial begin
        #(1.0);
        forever #(period / 2.0) us_rx_clk = ~us_rx_clk;
    end

    initial begin
        #(3.0);
        forever #(period / 2.0 * 1.0003) ds_rx_clk = ~ds_rx_clk;
    end

    // Faults on the macros' read data and stored bits, placed by the probes bound into the macro models
    int stuck_macro = -1;
    int short_macro = -1;
    int cell_macro = -1;

    bind SRAM_1P_behavioral_bm_bist sram_1p_fault u_fault ();
    bind SRAM_2P_behavioral_bm_bist sram_2p_fault u_fault ();

    // Name the BIST_FAIL bit of the macro on an instance path, the same in the RTL and a flat netlist
    function automatic int macro_index(input string path);
        string names[10] = '{"u_vault0.u_bank0.", "u_vault0.u_bank1.", "u_vault1.u_bank0.", "u_vault1.u_bank1.",
                             "u_vault0.u_wdq0.", "u_vault0.u_wdq1.", "u_vault1.u_wdq0.", "u_vault1.u_wdq1.",
                             "u_ds_fifo.u_ram0.", "u_ds_fifo.u_ram1."};
        for (int macro = 0; macro < 10; macro++) begin
            for (int start = 0; start + names[macro].len() <= path.len(); start++) begin
                if (path.substr(start, start + names[macro].len() - 1) == names[macro]) return macro;
            end
        end
        $display("ERROR no macro on the path %s", path);
        errors++;
        return -1;
    endfunction

    // Run a BIST over SPI and check its result
    task automatic run_bist(input int backgrounds, input bit expect_pass, input bit [9:0] expect_fail);
        bit [15:0] value;
        bit [15:0] status;
        int polls;
        u_spi.write_register(REG_BIST_CONFIG, 16'(backgrounds));
        u_spi.write_register(REG_CONTROL, 16'h0002);
        for (polls = 0; polls < 200; polls++) begin
            u_spi.read_register(REG_STATUS, status);
            if (status[2]) break;
        end
        if (!status[2]) begin
            fail("BIST never finished");
            return;
        end
        if (status[3] !== expect_pass)
            fail($sformatf("STATUS 0x%04h shows pass %b, expected %b", status, status[3], expect_pass));
        u_spi.read_register(REG_BIST_FAIL, value);
        progress($sformatf("%0d background(s): pass %b, BIST_FAIL 0x%03h", backgrounds, status[3], value[9:0]));
        if (value !== {6'd0, expect_fail})
            fail($sformatf("BIST_FAIL reads 0x%04h, expected 0x%04h", value, {6'd0, expect_fail}));
    endtask

    initial begin
        string text;
        string fault = "stuck";
        if ($value$plusargs("fault=%s", text)) fault = text;
        if ($value$plusargs("period_ns=%s", text)) period = text.atoreal();

        // Leave reset with the links idle
        #(200.0);
        rst_n = 1'b1;
        repeat (20) @(posedge us_rx_clk);

        if (fault == "stuck") begin

            // Stick one read data bit of each macro in turn
            for (int macro = 0; macro < 10; macro++) begin
                step = $sformatf("macro %0d", macro);
                stuck_macro = macro;
                run_bist(1, 1'b0, 10'(1 << macro));
                stuck_macro = -1;
            end

            // Stick one stored bit of each bank macro in turn
            for (int macro = 0; macro < 4; macro++) begin
                step = $sformatf("macro %0d cell", macro);
                cell_macro = macro;
                run_bist(1, 1'b0, 10'(1 << macro));
                cell_macro = -1;
            end

            // Pass again once the faults are gone, with the flags cleared by the start
            step = "fault-free";
            run_bist(1, 1'b1, 10'd0);
        end else if (fault == "short") begin

            // Short two bits that agree in the first background and differ in the second
            step = "short";
            short_macro = 3;
            run_bist(1, 1'b1, 10'd0);
            run_bist(2, 1'b0, 10'b0000001000);
            short_macro = -1;
            run_bist(2, 1'b1, 10'd0);
        end else begin
            fail($sformatf("unknown fault %s", fault));
        end

        step = "end";
        progress($sformatf("%0d errors", errors + u_spi.errors));
        if (errors + u_spi.errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL");
        $finish;
    end

    // Stop a hung run
    initial begin
        #(5_000_000.0);
        $display("ERROR %0t [%s] watchdog expired", $time, step);
        $display("BENCH FAIL");
        $finish;
    end

endmodule
