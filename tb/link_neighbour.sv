// Next chip on the downstream link

module link_neighbour (
    output logic ds_rx_clk,
    output logic ds_rx_frame,
    output logic [7:0] ds_rx_data,
    input  logic ds_tx_clk,
    input  logic ds_tx_frame,
    input  logic [7:0] ds_tx_data
);

    import link_pkg::*;

    realtime half_period = 5.0;
    realtime high_time = 0.0;
    realtime start_offset = 0.0;
    bit clock_running = 1'b1;
    bit hold = 1'b0;
    bit hold_answers = 1'b0;
    int release_count = 0;
    int service_cycles = 0;
    int requests_seen = 0;
    bit [63:0] memory[bit [14:0]];
    packet_t answers[$];
    packet_t received[$];

    // Injections for the next answers, and the tags that will never be answered
    int flip_beats[$];
    bit [7:0] flip_masks[$];
    int frame_beats[$];
    int header_lengths[$];
    int idle_crc_beats[$];
    int returned_offsets[$];
    bit [7:0] lost_tags[$];

    // Drive clk_ds_rx, with a high phase of high_time when it is set
    initial begin
        ds_rx_clk = 1'b0;
        #(1.0);
        #(start_offset);
        forever begin
            if (clock_running) begin
                if (high_time <= 0.0) #(half_period);
                else if (ds_rx_clk) #(high_time);
                else #(2.0 * half_period - high_time);
                ds_rx_clk = ~ds_rx_clk;
            end else begin
                #(half_period);
                ds_rx_clk = 1'b0;
            end
        end
    end

    logic port_frame;
    logic [7:0] port_data;

    link_port #(
        .HOST (1'b0),
        .NAME ("neighbour")
    ) port (
        .launch_clk (ds_rx_clk),
        .tx_frame   (port_frame),
        .tx_data    (port_data),
        .sample_clk (ds_tx_clk),
        .rx_frame   (ds_tx_frame),
        .rx_data    (ds_tx_data)
    );

    // Data window at the chip's ds_rx pins, counted from the rising edge of ds_rx_clk
    bit window_only = 1'b0;
    realtime window_open = 4.0;

    // The complement starts 1 ns after the edge, so that it never races the capture at that edge in a zero-delay
    // netlist
    realtime settle_start = 1.0;
    logic window_frame;
    logic [7:0] window_data;

    assign ds_rx_frame = window_only ? window_frame : port_frame;
    assign ds_rx_data = window_only ? window_data : port_data;

    // Drive the complement of every beat between its launch and the window, where the pins may carry anything.
    // A receiver that samples on the wrong edge of a short high phase then takes in the complement.
    always @(posedge ds_rx_clk) begin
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
        @(posedge ds_rx_clk);
        #(window_open + 0.5);
        window_frame = port_frame;
        window_data = port_data;
        window_only = on;
    endtask

    // Contents of a word never written
    function automatic bit [63:0] fill_word(bit [14:0] key);
        return {16'hA5C3, 17'd0, key, 16'h0F0F} ^ {key, key, key, key[14:0], 4'd0};
    endfunction

    function automatic packet_t perform(packet_t request);
        packet_t answer;
        bit [14:0] key;
        answer = blank_packet();
        answer.cube = request.cube;
        answer.vault = request.vault;
        answer.bank = request.bank;
        answer.address = request.address;
        answer.tag = request.tag;
        for (int i = 0; i < int'(request.length); i++) begin
            key = {request.cube, request.vault, request.bank, request.address + 10'(i)};
            if (request.command == CMD_WRITE) begin
                memory[key] = request.data[i];
            end else begin
                answer.data[i] = memory.exists(key) ? memory[key] : fill_word(key);
            end
        end
        answer.command = request.command == CMD_WRITE ? CMD_WRITE_RESP : CMD_READ_RESP;
        answer.length = request.command == CMD_WRITE ? 3'd0 : request.length;
        return answer;
    endfunction

    int wait_left = 0;
    int restarts_seen = 0;

    always @(posedge ds_rx_clk) begin
        // Answers queued before the chip restarted its end are lost with it
        if (port.requests_received != restarts_seen) begin
            restarts_seen = port.requests_received;
            answers.delete();
        end

        // Serve requests in arrival order
        if (wait_left > 0) begin
            wait_left--;
        end else if (!hold && port.rx_queue.size() > 0) begin
            packet_t request;
            request = port.consume();
            received.push_back(request);
            requests_seen++;
            answers.push_back(perform(request));
            wait_left = service_cycles;
        end

        // Hand answers to the transmitter
        if ((!hold_answers || release_count > 0) && answers.size() > 0 && port.tx_queue.size() < 2 && port.up) begin
            packet_t answer;
            answer = answers.pop_front();
            if (release_count > 0) release_count--;
            if (flip_beats.size() > 0) begin
                answer.flip_beat = flip_beats.pop_front();
                answer.flip_mask = flip_masks.pop_front();
                lost_tags.push_back(answer.tag);
            end else if (frame_beats.size() > 0) begin
                answer.extra_frame_beat = frame_beats.pop_front();
                lost_tags.push_back(answer.tag);
            end else if (header_lengths.size() > 0) begin
                answer.length = 3'(header_lengths.pop_front());
                lost_tags.push_back(answer.tag);
            end else if (idle_crc_beats.size() > 0) begin
                answer.idle_crc_beat = idle_crc_beats.pop_front();
            end
            if (returned_offsets.size() > 0) answer.returned_offset = returned_offsets.pop_front();
            port.tx_queue.push_back(answer);
        end

        // Keep the data that the transmitter chose for a steered answer
        while (port.steered.size() > 0) begin
            packet_t answer;
            answer = port.steered.pop_front();
            for (int i = 0; i < int'(answer.length); i++)
                memory[{answer.cube, answer.vault, answer.bank, answer.address + 10'(i)}] = answer.data[i];
        end
    end

endmodule
