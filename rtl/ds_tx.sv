// Downstream transmitter

module ds_tx (
    input  logic        clk,
    input  logic        rst_n,

    // Downstream link state and counts from ds_rx and the FIFO
    input  logic        link_up,
    input  logic        request_toggle,
    input  logic [11:0] limit,
    input  logic [11:0] fifo_read_pointer,
    input  logic [11:0] returned_offset,
    output logic [11:0] credit_available,

    // Foreign requests from pass_through
    input  logic        stream_valid,
    input  logic        stream_frame,
    input  logic [7:0]  stream_data,
    input  logic        stream_crc_bad,
    output logic        stream_busy,

    // Pins
    input  logic        bist_mode,
    output logic        tx_clk,
    output logic        tx_frame,
    output logic [7:0]  tx_data
);

    logic [11:0] returned;

    // Every word read from the FIFO is returned, and ds_rx keeps the rest in the offset
    assign returned = fifo_read_pointer + returned_offset;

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
        .override_data (8'd0),
        .stream_busy (stream_busy),
        .tx_frame (tx_frame),
        .tx_data (tx_data)
    );

    // Forward the clock inverted
    assign tx_clk = ~clk;

endmodule
