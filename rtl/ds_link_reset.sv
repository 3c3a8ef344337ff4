// Downstream link reset

module ds_link_reset (
    input  logic clk,
    input  logic rst_n,
    input  logic request,
    input  logic fifo_active,
    input  logic stream_active,
    output logic fifo_hold,
    output logic reset_active,
    output logic busy
);

    localparam logic [4:0] RESET_CYCLES = 5'd16;

    typedef enum logic [1:0] {
        STATE_IDLE,
        STATE_DRAIN,
        STATE_RESET
    } state_t;

    state_t     state_q;
    logic [4:0] count_q;
    logic       reset_q;

    // Let the merge finish a FIFO packet and the downstream transmitter a forwarded one, then hold the downstream
    // side in reset
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state_q <= STATE_IDLE;
            count_q <= 5'd0;
            reset_q <= 1'b0;
        end else begin
            case (state_q)
                STATE_IDLE: begin
                    if (request) begin
                        state_q <= STATE_DRAIN;
                    end
                end
                STATE_DRAIN: begin
                    if (!fifo_active && !stream_active) begin
                        state_q <= STATE_RESET;
                        count_q <= 5'd0;
                        reset_q <= 1'b1;
                    end
                end
                default: begin
                    count_q <= count_q + 5'd1;
                    if (count_q == RESET_CYCLES - 5'd1) begin
                        state_q <= STATE_IDLE;
                        reset_q <= 1'b0;
                    end
                end
            endcase
        end
    end

    assign fifo_hold = (state_q != STATE_IDLE);
    // Drive the asynchronous resets from a flop of its own, never from a state decode
    assign reset_active = reset_q;
    assign busy = (state_q != STATE_IDLE);

endmodule
