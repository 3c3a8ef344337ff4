// Upstream transmitter

module us_tx (
    input  logic        clk,
    input  logic        rst_n,

    // Upstream link state and counts from us_rx
    input  logic        link_up,
    input  logic        request_toggle,
    input  logic [11:0] returned,
    input  logic [11:0] limit,
    output logic [11:0] credit_available,

    // Responses from the merge
    input  logic        stream_valid,
    input  logic        stream_frame,
    input  logic [7:0]  stream_data,
    input  logic        stream_crc_bad,

    // BIST result shown on the data pins
    input  logic        bist_mode,
    input  logic        bist_done,
    input  logic        bist_pass,

    // Pins
    output logic        tx_clk,
    output logic        tx_frame,
    output logic [7:0]  tx_data
);

    link_tx u_link (
        .clk (clk),
        .rst_n (rst_n),
        .link_up (link_up),
        .request_toggle (request_toggle),
        .returned (returned),
        .limit (limit),
        .credit_available (credit_available),
        .stream_valid (stream_valid),
        .stream_frame (stream_frame),
        .stream_data (stream_data),
        .stream_crc_bad (stream_crc_bad),
        .override_en (bist_mode),
        .override_data ({6'd0, bist_pass, bist_done}),
        .stream_busy (),
        .tx_frame (tx_frame),
        .tx_data (tx_data)
    );

    // Forward the clock inverted
    assign tx_clk = ~clk;

endmodule
