// Scan enable gate

module scan_enable_gate (
    input  logic scan_en,
    input  logic test_mode,
    output logic scan_enable
);

    sg13g2_and2_1 u_cell (
        .A (scan_en),
        .B (test_mode),
        .X (scan_enable)
    );

endmodule
