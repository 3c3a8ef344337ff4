// Host end of the upstream link

module link_host (
    output logic us_rx_clk,
    output logic us_rx_frame,
    output logic [7:0] us_rx_data,
    input  logic us_tx_clk,
    input  logic us_tx_frame,
    input  logic [7:0] us_tx_data
);

    import link_pkg::*;

    realtime half_period = 5.0;
    realtime high_time = 0.0;
    bit hold = 1'b0;
    packet_t responses[$];

    // Drive clk_core, with a high phase of high_time when it is set
    initial begin
        us_rx_clk = 1'b0;
        forever begin
            if (high_time <= 0.0) #(half_period);
            else if (us_rx_clk) #(high_time);
            else #(2.0 * half_period - high_time);
            us_rx_clk = ~us_rx_clk;
        end
    end

    logic port_frame;
    logic [7:0] port_data;

    link_port #(
        .HOST (1'b1),
        .NAME ("host")
    ) port (
        .launch_clk (us_rx_clk),
        .tx_frame   (port_frame),
        .tx_data    (port_data),
        .sample_clk (us_tx_clk),
        .rx_frame   (us_tx_frame),
        .rx_data    (us_tx_data)
    );

    // Data window at the chip's us_rx pins, counted from the rising edge of us_rx_clk
    bit window_only = 1'b0;
    realtime window_open = 5.0;

    // The complement starts 1 ns after the edge, so that it never races the capture at that edge in a zero-delay
    // netlist
    realtime settle_start = 1.0;
    logic window_frame;
    logic [7:0] window_data;

    assign us_rx_frame = window_only ? window_frame : port_frame;
    assign us_rx_data = window_only ? window_data : port_data;

    // Drive the complement of every beat between its launch and the window, where the pins may carry anything
    always @(posedge us_rx_clk) begin
        if (window_only) begin
            #(settle_start);
            window_frame = ~port_frame;
            window_data = ~port_data;
            #(window_open - settle_start);
            window_frame = port_frame;
            window_data = port_data;
        end
    end

    // Switch inside the window, where the beat on the pins is already valid
    task automatic keep_to_window(input bit on);
        @(posedge us_rx_clk);
        #(window_open + 0.5);
        window_frame = port_frame;
        window_data = port_data;
        window_only = on;
    endtask

    // Take responses out of the receive buffer unless held
    always @(posedge us_rx_clk) begin
        if (!hold && port.rx_queue.size() > 0) responses.push_back(port.consume());
    end

endmodule
