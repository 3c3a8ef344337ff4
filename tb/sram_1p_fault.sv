// Read data faults in a single-port macro model

module sram_1p_fault;

    int macro = -1;
    logic short_source = 1'b0;

    // Find the macro's BIST_FAIL bit from the instance path
    initial begin
        macro = bist_fault_tb.macro_index($sformatf("%m"));
    end

    // Copy bit 5 between clock edges, so a short of bit 4 to it settles before capture
    always @(negedge bist_fault_tb.us_rx_clk) begin
        short_source = SRAM_1P_behavioral_bm_bist.dr_r[5];
    end

    // Hold one stored bit of word 77 at 1. It is set again between clock edges, so a write never clears it for the
    // next read.
    always @(negedge bist_fault_tb.us_rx_clk) begin
        if (macro >= 0 && bist_fault_tb.cell_macro == macro) SRAM_1P_behavioral_bm_bist.memory[77][21] = 1'b1;
    end

    // Apply the faults that the bench selects
    always @(bist_fault_tb.stuck_macro or bist_fault_tb.short_macro) begin
        if (macro >= 0 && bist_fault_tb.stuck_macro == macro) force SRAM_1P_behavioral_bm_bist.dr_r[13] = 1'b1;
        else release SRAM_1P_behavioral_bm_bist.dr_r[13];
        if (macro >= 0 && bist_fault_tb.short_macro == macro) force SRAM_1P_behavioral_bm_bist.dr_r[4] = short_source;
        else release SRAM_1P_behavioral_bm_bist.dr_r[4];
    end

endmodule
