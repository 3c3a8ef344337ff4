// Clock gate with a free enable

// Each gated clock pulses whenever the solver chooses, so the registers behind it can take any value in any cycle.
module clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic scan_en,
    output logic gclk
);

    (* anyseq *) logic pulse;

    assign gclk = clk & pulse;

endmodule
