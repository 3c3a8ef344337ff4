// Read data faults in a two-port macro model

module sram_2p_fault;

    int macro = -1;

    // Find the macro's BIST_FAIL bit from the instance path
    initial begin
        macro = bist_fault_tb.macro_index($sformatf("%m"));
    end

    // Stick one port B read data bit low when the bench selects this macro
    always @(bist_fault_tb.stuck_macro) begin
        if (macro >= 0 && bist_fault_tb.stuck_macro == macro) force SRAM_2P_behavioral_bm_bist.dr_b_r[7] = 1'b0;
        else release SRAM_2P_behavioral_bm_bist.dr_b_r[7];
    end

endmodule
