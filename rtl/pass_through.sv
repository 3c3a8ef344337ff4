// Pass-through path

module pass_through (
    input  logic        clk,
    input  logic        rst_n,

    // Foreign bytes from us_rx
    input  logic        fwd_valid,
    input  logic        fwd_frame,
    input  logic [7:0]  fwd_data,
    input  logic        fwd_crc_bad,
    output logic        fwd_take,

    // Downstream link up and not being reset
    input  logic        ds_open,
    input  logic [11:0] ds_credit_available,

    // Byte stream to ds_tx
    output logic        stream_valid,
    output logic        stream_frame,
    output logic [7:0]  stream_data,
    output logic        stream_crc_bad
);

    // Start a packet only when the largest request fits, since its length arrives one beat later
    assign fwd_take = fwd_valid & (~fwd_frame | (ds_open & (ds_credit_available >= 12'd6)));

    // Register the forwarded byte
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stream_valid <= 1'b0;
            stream_frame <= 1'b0;
            stream_data <= 8'd0;
            stream_crc_bad <= 1'b0;
        end else begin
            stream_valid <= fwd_take;
            stream_frame <= fwd_take & fwd_frame;
            stream_data <= fwd_take ? fwd_data : 8'd0;
            stream_crc_bad <= fwd_take & fwd_crc_bad;
        end
    end

endmodule
