// Hornpipe-AMB chip testbench

module hornpipe_tb;

    import link_pkg::*;
    import hornpipe_ref_pkg::*;
    import scoreboard_pkg::*;

    localparam bit [2:0] CUBE = 3'd2;
    localparam bit [6:0] REG_ID = 7'h00;
    localparam bit [6:0] REG_STATUS = 7'h01;
    localparam bit [6:0] REG_CONTROL = 7'h02;
    localparam bit [6:0] REG_BIST_CONFIG = 7'h03;
    localparam bit [6:0] REG_BIST_FAIL = 7'h04;
    localparam bit [6:0] REG_US_DROPS = 7'h05;
    localparam bit [6:0] REG_DS_DROPS = 7'h06;
    localparam bit [6:0] REG_SCRATCH = 7'h07;

    // Idle accesses meet the design latencies exactly (Hornpipe-AMB interface, Fixed latencies)
    localparam real READ_LATENCY = 5.5;
    localparam real PASSTHROUGH_LATENCY = 3.5;

    // BIST length
    localparam int BIST_BACKGROUND_CYCLES = 10240;

    // Chip pins
    logic us_rx_clk;
    logic us_rx_frame;
    logic [7:0] us_rx_data;
    logic us_tx_clk;
    logic us_tx_frame;
    logic [7:0] us_tx_data;
    logic ds_rx_clk;
    logic ds_rx_frame;
    logic [7:0] ds_rx_data;
    logic ds_tx_clk;
    logic ds_tx_frame;
    logic [7:0] ds_tx_data;
    logic spi_sck;
    logic spi_cs_n;
    logic spi_mosi;
    logic spi_miso;
    logic rst_n = 1'b0;
    logic [2:0] cube_id = CUBE;
    logic test_mode = 1'b0;
    logic scan_en = 1'b0;
    logic bist_mode = 1'b0;

    hornpipe dut (
        .us_rx_clk   (us_rx_clk),
        .us_rx_frame (us_rx_frame),
        .us_rx_data  (us_rx_data),
        .ds_rx_clk   (ds_rx_clk),
        .ds_rx_frame (ds_rx_frame),
        .ds_rx_data  (ds_rx_data),
        .spi_sck     (spi_sck),
        .spi_cs_n    (spi_cs_n),
        .spi_mosi    (spi_mosi),
        .rst_n       (rst_n),
        .cube_id     (cube_id),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .bist_mode   (bist_mode),
        .us_tx_clk   (us_tx_clk),
        .us_tx_frame (us_tx_frame),
        .us_tx_data  (us_tx_data),
        .ds_tx_clk   (ds_tx_clk),
        .ds_tx_frame (ds_tx_frame),
        .ds_tx_data  (ds_tx_data),
        .spi_miso    (spi_miso)
    );

    link_host u_host (
        .us_rx_clk   (us_rx_clk),
        .us_rx_frame (us_rx_frame),
        .us_rx_data  (us_rx_data),
        .us_tx_clk   (us_tx_clk),
        .us_tx_frame (us_tx_frame),
        .us_tx_data  (us_tx_data)
    );

    link_neighbour u_neighbour (
        .ds_rx_clk   (ds_rx_clk),
        .ds_rx_frame (ds_rx_frame),
        .ds_rx_data  (ds_rx_data),
        .ds_tx_clk   (ds_tx_clk),
        .ds_tx_frame (ds_tx_frame),
        .ds_tx_data  (ds_tx_data)
    );

    spi_host u_spi (
        .spi_sck  (spi_sck),
        .spi_cs_n (spi_cs_n),
        .spi_mosi (spi_mosi),
        .spi_miso (spi_miso)
    );

    // Run state
    string test_name = "workload";
    int seed = 1;
    realtime period = 10.0;
    int errors = 0;
    hornpipe_ref model;
    scoreboard board;
    bit ds_expected_up = 1'b0;
    bit record_reads = 1'b0;
    bit measure_latency = 1'b0;
    realtime read_times[$];
    realtime read_latency_max = 0;
    realtime passthrough_latency_max = 0;
    int read_null_cases = 0;
    int passthrough_null_cases = 0;
    realtime read_null_latency_max = 0;
    realtime passthrough_null_latency_max = 0;
    packet_t last_read_response;
    packet_t last_forwarded;
    realtime neighbour_first[bit [7:0]];
    bit [7:0] forbidden_tags[$];
    packet_t forward_expected[bit [7:0]];

    task automatic fail(string text);
        errors++;
        $display("ERROR %0t [%s] %s", $time, test_name, text);
    endtask

    task automatic progress(string text);
        $display("%0t [%s] %s", $time, test_name, text);
    endtask

    task automatic cycles(int count);
        repeat (count) @(posedge us_rx_clk);
    endtask

    function automatic realtime in_cycles(realtime span);
        return span / period;
    endfunction

    // Registers
    task automatic read_register(input bit [6:0] address, output bit [15:0] value);
        u_spi.read_register(address, value);
    endtask

    task automatic write_register(input bit [6:0] address, input bit [15:0] value);
        u_spi.write_register(address, value);
    endtask

    task automatic expect_register(input bit [6:0] address, input bit [15:0] mask, input bit [15:0] value, input string what);
        bit [15:0] actual;
        read_register(address, actual);
        if ((actual & mask) != (value & mask))
            fail($sformatf("%s: register 0x%02h reads 0x%04h, expected 0x%04h under mask 0x%04h", what, address, actual,
                           value, mask));
    endtask

    // Requests
    function automatic packet_t make_request(bit [2:0] command, bit [2:0] cube, bit vault, bit bank, bit [9:0] address,
                                             bit [2:0] length);
        packet_t request;
        request = blank_packet();
        request.command = command;
        request.cube = cube;
        request.vault = vault;
        request.bank = bank;
        request.address = address;
        request.length = length;
        request.tag = board.allocate_tag();
        for (int i = 0; i < 4; i++) request.data[i] = {$urandom(), $urandom()};
        return request;
    endfunction

    function automatic packet_t random_request(bit allow_foreign, bit [9:0] base, int span);
        bit [2:0] cube;
        cube = (allow_foreign && $urandom_range(0, 3) == 0) ? 3'(3 + $urandom_range(0, 2)) : CUBE;
        return make_request($urandom_range(0, 1) ? CMD_WRITE : CMD_READ, cube, 1'($urandom()), 1'($urandom()),
                            base + 10'($urandom_range(0, span - 1)), 3'($urandom_range(1, 4)));
    endfunction

    task automatic issue(packet_t request);
        expectation_t expectation;
        expectation = (request.cube == CUBE || ds_expected_up) ? EXPECT_DONE : EXPECT_ERROR;
        board.expect_request(request, expectation);
        u_host.port.sent_last.delete(request.tag);
        u_host.port.sent_first.delete(request.tag);
        u_host.port.tx_queue.push_back(request);
    endtask

    task automatic issue_uncertain(packet_t request);
        board.expect_request(request, EXPECT_EITHER);
        u_host.port.tx_queue.push_back(request);
    endtask

    // A corrupted request expects no answer
    task automatic issue_bad(packet_t request);
        forbidden_tags.push_back(request.tag);
        u_host.port.tx_queue.push_back(request);
    endtask

    task automatic issue_paced(packet_t request, int queue_limit = 2);
        while (u_host.port.tx_queue.size() >= queue_limit) cycles(1);
        issue(request);
    endtask

    task automatic wait_sent(bit [7:0] tag, int limit = 2000);
        for (int i = 0; i < limit && !u_host.port.sent_last.exists(tag); i++) cycles(1);
        if (!u_host.port.sent_last.exists(tag)) fail($sformatf("request tag %0d never left the host", tag));
    endtask

    task automatic wait_answered(bit [7:0] tag, int limit = 3000);
        for (int i = 0; i < limit && board.outstanding.exists(tag); i++) cycles(1);
        if (board.outstanding.exists(tag)) fail($sformatf("no response for tag %0d", tag));
    endtask

    // Check every response as it arrives
    always @(posedge us_rx_clk) begin
        while (u_host.responses.size() > 0) begin
            packet_t response;
            response = u_host.responses.pop_front();
            foreach (forbidden_tags[i]) begin
                if (forbidden_tags[i] == response.tag && !board.outstanding.exists(response.tag))
                    fail($sformatf("%s answers a corrupted request", describe(response)));
            end
            if (response.command == CMD_READ_RESP && response.cube == CUBE && board.outstanding.exists(response.tag) &&
                !board.outstanding[response.tag].stale) begin
                if (record_reads) read_times.push_back(response.first_time);
                if (measure_latency && u_host.port.sent_last.exists(response.tag)) begin
                    realtime latency;

                    // Both stamps sit half a cycle into their beats, so the difference is pin to pin
                    latency = in_cycles(response.first_time - u_host.port.sent_last[response.tag]);
                    if (latency > read_latency_max) read_latency_max = latency;
                    if (response.cut_null) read_null_cases++;
                    if (response.cut_null && latency > read_null_latency_max) read_null_latency_max = latency;
                    progress($sformatf("read latency %0.1f cycles%s", latency, response.cut_null ? ", NULL cut short" : ""));
                    if (latency < READ_LATENCY - 0.25 || latency > READ_LATENCY + 0.25)
                        fail($sformatf("read latency %0.1f cycles differs from the fixed %0.1f", latency, READ_LATENCY));
                end
                last_read_response = response;
            end
            board.check(response);
        end
        while (u_neighbour.lost_tags.size() > 0) begin
            bit [7:0] tag;
            tag = u_neighbour.lost_tags.pop_front();
            if (board.outstanding.exists(tag)) board.outstanding.delete(tag);
        end
        while (u_neighbour.received.size() > 0) begin
            packet_t request;
            request = u_neighbour.received.pop_front();
            foreach (forbidden_tags[i]) begin
                if (forbidden_tags[i] == request.tag && !board.outstanding.exists(request.tag))
                    fail($sformatf("corrupted %s reached the neighbour as a good packet", describe(request)));
            end
            if (request.cube == CUBE) fail($sformatf("local %s forwarded downstream", describe(request)));
            if (measure_latency && u_host.port.sent_first.exists(request.tag)) begin
                realtime latency;
                latency = in_cycles(request.first_time - u_host.port.sent_first[request.tag]);
                if (latency > passthrough_latency_max) passthrough_latency_max = latency;
                if (request.cut_null) passthrough_null_cases++;
                if (request.cut_null && latency > passthrough_null_latency_max) passthrough_null_latency_max = latency;
                progress($sformatf("pass-through latency %0.1f cycles%s", latency,
                                   request.cut_null ? ", NULL cut short" : ""));
                if (latency < PASSTHROUGH_LATENCY - 0.25 || latency > PASSTHROUGH_LATENCY + 0.25)
                    fail($sformatf("pass-through latency %0.1f cycles differs from the fixed %0.1f", latency,
                                   PASSTHROUGH_LATENCY));
            end
            last_forwarded = request;
            neighbour_first[request.tag] = request.first_time;

            // Compare a tracked request with the packet that the host sent
            if (forward_expected.exists(request.tag)) begin
                packet_t sent;
                sent = forward_expected[request.tag];
                forward_expected.delete(request.tag);
                if (request.command != sent.command || request.cube != sent.cube || request.length != sent.length ||
                    request.vault != sent.vault || request.bank != sent.bank || request.address != sent.address)
                    fail($sformatf("%s reached the neighbour as %s", describe(sent), describe(request)));
                for (int i = 0; i < int'(sent.length); i++) begin
                    if (request.data[i] != sent.data[i])
                        fail($sformatf("forwarded %s word %0d is %h, expected %h", describe(sent), i, request.data[i],
                                       sent.data[i]));
                end
            end
        end
    end

    // Chip reset and link start
    always @(negedge rst_n) begin
        u_host.port.far_reset_start();
        u_neighbour.port.far_reset_start();
    end

    always @(posedge rst_n) begin
        u_host.port.far_reset_release();
        u_neighbour.port.far_reset_release();
    end

    task automatic assert_chip_reset();
        rst_n = 1'b0;
        board.make_stale(1'b0);
    endtask

    // Order of the first INIT request on each link at bring-up
    localparam int START_TOGETHER = 0;
    localparam int START_CHIP_FIRST = 1;
    localparam int START_BENCH_FIRST = 2;

    // Credits come with the chip's first NULL after both ends are up. From the later reset that takes the wait for
    // the first request, the request, the longest answer delay, the answer, 32 idle cycles and the NULL, with 14
    // cycles through the pads and registers each way.
    localparam int START_CYCLES = FIRST_REQUEST_CYCLES + INIT_BEATS + ANSWER_LIMIT + INIT_BEATS + 32 + INIT_BEATS + 2 * 14;

    task automatic start_bench_ends(input bit neighbour_on);
        u_host.port.reset_end();
        u_host.port.enabled = 1'b1;
        if (neighbour_on) begin
            u_neighbour.port.reset_end();
            u_neighbour.port.enabled = 1'b1;
        end
    endtask

    task automatic bring_up(input bit neighbour_on, input int host_capacity = 64, input int start_order = START_TOGETHER);
        realtime start;
        realtime granted;
        rst_n = 1'b0;
        u_host.port.enabled = 1'b0;
        u_neighbour.port.enabled = 1'b0;
        board.make_stale(1'b0);
        u_host.port.capacity = host_capacity;
        u_host.port.far_capacity = US_BUFFER_WORDS;
        u_neighbour.port.capacity = US_BUFFER_WORDS;
        u_neighbour.port.far_capacity = DS_BUFFER_WORDS;
        u_neighbour.port.six_word_check = BIGGEST_PACKET;
        #(200.0);
        @(posedge us_rx_clk);

        // Start the bench ends 40 cycles ahead of the chip, so that the chip answers their requests first
        if (start_order == START_BENCH_FIRST) begin
            start_bench_ends(neighbour_on);
            cycles(40);
        end
        #(1.0);
        rst_n = 1'b1;
        start = $realtime;

        // Or 40 cycles behind it, so that the bench ends answer the chip before they ask
        if (start_order != START_BENCH_FIRST) begin
            cycles(start_order == START_CHIP_FIRST ? 40 : 3);
            start_bench_ends(neighbour_on);
            start = $realtime;
        end
        wait_up(neighbour_on);
        if (start_order == START_TOGETHER) return;

        // Both buffers must be granted by the first NULLs
        granted = u_host.port.first_credit_time;
        if (neighbour_on && u_neighbour.port.first_credit_time > granted) granted = u_neighbour.port.first_credit_time;
        progress($sformatf("credits granted %0.0f cycles after the later reset", in_cycles(granted - start)));
        if (in_cycles(granted - start) > START_CYCLES)
            fail($sformatf("credits not granted within %0d cycles of the later reset", START_CYCLES));
        if (start_order == START_CHIP_FIRST) begin
            if (u_host.port.inits_sent == 0 || !u_host.port.first_init_answer)
                fail("the host's first INIT did not answer the chip's request");
            if (neighbour_on && (u_neighbour.port.inits_sent == 0 || !u_neighbour.port.first_init_answer))
                fail("the neighbour's first INIT did not answer the chip's request");
        end else begin
            if (u_host.port.first_init_answer || u_host.port.answers_received == 0)
                fail("the chip did not answer the host's first request");
            if (neighbour_on && (u_neighbour.port.first_init_answer || u_neighbour.port.answers_received == 0))
                fail("the chip did not answer the neighbour's first request");
        end
    endtask

    task automatic wait_up(input bit neighbour_on, input int limit = 3000);
        bit [15:0] status;
        int count;
        for (count = 0; count < limit; count++) begin
            if (u_host.port.up && !u_host.port.far_sync && u_host.port.available() >= US_BUFFER_WORDS &&
                (!neighbour_on || u_neighbour.port.up && !u_neighbour.port.far_sync &&
                 u_neighbour.port.available() >= DS_BUFFER_WORDS)) break;
            cycles(1);
        end
        if (count == limit) begin
            fail($sformatf("links not up: host up %0b credits %0d chip in SYNC %0b, neighbour up %0b credits %0d chip in SYNC %0b",
                           u_host.port.up, u_host.port.available(), u_host.port.far_sync, u_neighbour.port.up,
                           u_neighbour.port.available(), u_neighbour.port.far_sync));
            return;
        end
        for (count = 0; count < 8; count++) begin
            read_register(REG_STATUS, status);
            if (status[0] && status[1] == neighbour_on) break;
        end
        if (!status[0] || status[1] != neighbour_on) fail($sformatf("STATUS 0x%04h after link start", status));
        ds_expected_up = neighbour_on;
        progress($sformatf("links up, STATUS 0x%04h", status));
    endtask

    task automatic drain(input int limit = 20000);
        int count;
        for (count = 0; count < limit; count++) begin
            if (board.pending() == 0 && u_host.port.tx_queue.size() == 0) break;
            cycles(1);
        end
        if (count == limit) begin
            fail($sformatf("%0d requests unanswered", board.pending()));
            foreach (board.outstanding[tag]) begin
                if (!board.outstanding[tag].stale) $display("  outstanding %s", describe(board.outstanding[tag].request));
            end
        end
    endtask

    // Credits come back to the whole buffer once traffic stops
    task automatic check_credits(input bit neighbour_on);
        cycles(150);
        if (u_host.port.available() != US_BUFFER_WORDS)
            fail($sformatf("host holds %0d upstream credits after traffic, expected %0d", u_host.port.available(),
                           US_BUFFER_WORDS));
        if (neighbour_on && u_neighbour.port.available() != DS_BUFFER_WORDS)
            fail($sformatf("neighbour holds %0d downstream credits after traffic, expected %0d",
                           u_neighbour.port.available(), DS_BUFFER_WORDS));
    endtask

    // Random local and foreign traffic in a small address window
    task automatic random_traffic(input int count, input bit allow_foreign, input bit [9:0] base, input int span);
        for (int i = 0; i < count; i++) begin
            while (board.outstanding.size() > 200) cycles(1);
            issue_paced(random_request(allow_foreign, base, span));
            if ($urandom_range(0, 7) == 0) cycles($urandom_range(1, 40));
        end
    endtask

    // Background traffic for the reset runs
    bit traffic_on = 1'b0;
    bit foreign_uncertain = 1'b0;

    task automatic start_background_traffic();
        fork
            forever begin
                if (traffic_on && board.outstanding.size() < 200 && u_host.port.tx_queue.size() < 2 && u_host.port.up) begin
                    packet_t request;
                    request = random_request(1'b1, 10'd0, 128);
                    if (request.cube != CUBE && foreign_uncertain) issue_uncertain(request);
                    else issue(request);
                end
                cycles(1 + $urandom_range(0, 6));
            end
        join_none
    endtask

    // Sustained reads with pass-through traffic
    task automatic test_workload();
        realtime interval;
        realtime mixed_interval;
        int first;
        int last;
        bring_up(1'b1);

        progress("32-byte local reads with pass-through writes downstream");
        u_neighbour.hold_answers = 1'b1;
        record_reads = 1'b1;
        for (int n = 0; n < 64; n++) begin
            while (board.pending_local() >= 8) cycles(1);
            issue_paced(make_request(CMD_READ, CUBE, 1'(n), 1'(n >> 1), 10'(16 * ((n >> 2) % 4)), 3'd4));
            issue_paced(make_request(CMD_WRITE, 3'(3 + n % 3), 1'(n), 1'(n >> 1), 10'(n * 2), 3'd2));
        end
        for (int i = 0; i < 3000 && board.pending_local() > 0; i++) cycles(1);
        record_reads = 1'b0;
        first = 8;
        last = read_times.size() - 4;
        interval = 0;
        if (last > first) interval = in_cycles(read_times[last] - read_times[first]) / (last - first);
        else fail($sformatf("only %0d local read responses", read_times.size()));
        progress($sformatf("read interval %0.2f cycles over %0d responses", interval, last - first));

        progress("reads with pass-through traffic in both directions");
        read_times.delete();
        record_reads = 1'b1;
        u_neighbour.hold_answers = 1'b0;
        for (int n = 0; n < 48; n++) begin
            while (board.pending_local() >= 8) cycles(1);
            issue_paced(make_request(CMD_READ, CUBE, 1'(n), 1'(n >> 1), 10'(16 * ((n >> 2) % 4)), 3'd4));
            issue_paced(make_request(CMD_READ, 3'(3 + n % 3), 1'(n), 1'(n >> 1), 10'(n * 2), 3'd4));
            if (n % 4 == 3) issue_paced(make_request(CMD_WRITE, CUBE, 1'(n >> 2), 1'(n >> 3), 10'(16 * (n % 4) + 1), 3'd2));
        end
        drain();
        record_reads = 1'b0;
        if (read_times.size() > 12) begin
            mixed_interval = in_cycles(read_times[read_times.size() - 4] - read_times[8]) / (read_times.size() - 12);
            progress($sformatf("read interval with upstream pass-through %0.2f cycles", mixed_interval));
        end
        check_credits(1'b1);
        $display("FIGURE read_interval_cycles %0.2f", interval);
    endtask

    // Pin-to-pin latencies, also with a NULL in flight
    task automatic test_latency();
        packet_t request;
        packet_t trigger;
        realtime plain_read;
        realtime plain_passthrough;
        realtime null_delay;
        realtime start;
        int nulls;
        bit [7:0] tag;
        bring_up(1'b1);
        measure_latency = 1'b1;

        progress("idle chip");
        for (int n = 0; n < 4; n++) begin
            cycles(60);
            request = make_request(CMD_READ, CUBE, 1'(n), 1'(n >> 1), 10'(n * 7), 3'd1);
            issue(request);
            wait_answered(request.tag);
        end
        for (int n = 0; n < 4; n++) begin
            cycles(60);
            request = make_request(CMD_READ, 3'(3 + n), 1'(n), 1'(n >> 1), 10'(n * 7), 3'd1);
            issue(request);
            wait_answered(request.tag);
        end
        plain_read = read_latency_max;
        plain_passthrough = passthrough_latency_max;

        progress("read response against a NULL on the upstream transmitter");
        u_neighbour.hold_answers = 1'b1;
        cycles(100);
        nulls = u_host.port.nulls_received;
        trigger = make_request(CMD_READ, 3'd4, 1'b0, 1'b0, 10'd0, 3'd1);
        issue(trigger);
        wait_sent(trigger.tag);
        for (int i = 0; i < 400 && u_host.port.nulls_received == nulls; i++) cycles(1);
        if (u_host.port.nulls_received == nulls) fail("no NULL upstream after forwarded words were returned");
        null_delay = u_host.port.last_null_time - u_host.port.sent_last[trigger.tag];
        progress($sformatf("NULL starts %0.1f cycles after a forwarded request", in_cycles(null_delay)));
        for (int k = -2; k < 18; k++) begin
            cycles(120);
            trigger = make_request(CMD_READ, 3'd4, 1'b0, 1'b1, 10'(k + 20), 3'd1);
            issue(trigger);
            wait_sent(trigger.tag);

            // Time the read so that its response meets beat k of the NULL
            start = u_host.port.sent_last[trigger.tag] + null_delay + (k - plain_read - 15.5) * period;
            if (start > $realtime) #(start - $realtime);
            request = make_request(CMD_READ, CUBE, 1'(k), 1'b0, 10'(k + 100), 3'd1);
            issue(request);
            wait_answered(request.tag);
        end

        progress("pass-through beat against a NULL on the downstream transmitter");
        cycles(150);
        nulls = u_neighbour.port.nulls_received;
        tag = u_neighbour.answers[0].tag;
        u_neighbour.port.sent_last.delete(tag);
        u_neighbour.release_count = 1;
        for (int i = 0; i < 400 && !u_neighbour.port.sent_last.exists(tag); i++) cycles(1);
        for (int i = 0; i < 400 && u_neighbour.port.nulls_received == nulls; i++) cycles(1);
        if (u_neighbour.port.nulls_received == nulls) fail("no NULL downstream after FIFO words were returned");
        null_delay = u_neighbour.port.last_null_time - u_neighbour.port.sent_last[tag];
        progress($sformatf("NULL starts %0.1f cycles after a response from downstream", in_cycles(null_delay)));
        for (int k = -2; k < 18; k++) begin
            cycles(150);
            tag = u_neighbour.answers[0].tag;
            u_neighbour.port.sent_last.delete(tag);
            u_neighbour.release_count = 1;
            for (int i = 0; i < 400 && !u_neighbour.port.sent_last.exists(tag); i++) #(1.0);
            start = u_neighbour.port.sent_last[tag] + null_delay + (k - plain_passthrough - 0.5) * period;
            if (start > $realtime) #(start - $realtime);
            request = make_request(CMD_READ, 3'd5, 1'b1, 1'b0, 10'(k + 40), 3'd1);
            issue(request);
            wait_sent(request.tag);
        end
        u_neighbour.hold_answers = 1'b0;
        drain();
        measure_latency = 1'b0;
        if (read_null_cases == 0) fail("no read response met a NULL in flight");
        if (passthrough_null_cases == 0) fail("no pass-through beat met a NULL in flight");
        if (read_null_latency_max > plain_read) fail("a NULL in flight delayed a read response");
        if (passthrough_null_latency_max > plain_passthrough) fail("a NULL in flight delayed a pass-through beat");
        nulls_after_lone_requests();
        check_credits(1'b1);
        $display("FIGURE passthrough_latency_cycles %0.1f", passthrough_latency_max);
        $display("FIGURE read_latency_cycles %0.1f", read_latency_max);
    endtask

    // Fill the host's credits with two held responses
    task automatic fill_host_credits();
        u_host.hold = 1'b1;
        issue(make_request(CMD_READ, CUBE, 1'b1, 1'b0, 10'd900, 3'd4));
        issue(make_request(CMD_READ, CUBE, 1'b1, 1'b1, 10'd900, 3'd4));
        for (int i = 0; i < 600 && u_host.port.rx_queue.size() < 2; i++) cycles(1);
        if (u_host.port.rx_queue.size() < 2) fail("held responses did not arrive");
    endtask

    // Requests leaving downstream, by tag
    realtime request_forwarded[bit [7:0]];
    int ds_header_beat = -1;
    bit [63:0] ds_header = 0;
    realtime ds_frame_time = 0;

    always @(negedge ds_tx_clk) begin
        if (ds_tx_frame === 1'b1) begin
            ds_header_beat = 0;
            ds_frame_time = $realtime;
        end
        if (ds_header_beat >= 0) begin
            ds_header[8*ds_header_beat +: 8] = ds_tx_data;
            ds_header_beat++;
            if (ds_header_beat == 8) begin
                if (is_request(ds_header[5:3])) request_forwarded[ds_header[28:21]] = ds_frame_time;
                ds_header_beat = -1;
            end
        end
    end

    // Responses leaving upstream, by tag
    realtime response_started[bit [7:0]];
    int us_header_beat = -1;
    bit [63:0] us_header = 0;
    realtime us_frame_time = 0;

    always @(negedge us_tx_clk) begin
        if (us_tx_frame === 1'b1) begin
            us_header_beat = 0;
            us_frame_time = $realtime;
        end
        if (us_header_beat >= 0) begin
            us_header[8*us_header_beat +: 8] = us_tx_data;
            us_header_beat++;
            if (us_header_beat == 8) begin
                if (is_response(us_header[5:3])) response_started[us_header[28:21]] = us_frame_time;
                us_header_beat = -1;
            end
        end
    end

    // Requests leaving downstream whole, with a good CRC, by tag
    bit ds_whole[bit [7:0]];
    bit [7:0] ds_bytes[$];
    int ds_beats = 0;
    packet_t ds_packet;

    always @(negedge ds_tx_clk) begin
        if (ds_tx_frame === 1'b1) begin
            ds_bytes.delete();
            ds_beats = 8 * 2;
        end
        if (ds_beats > 0) begin
            ds_bytes.push_back(ds_tx_data);
            if (ds_bytes.size() == 8) begin
                bit [63:0] header;
                for (int i = 0; i < 8; i++) header[8*i +: 8] = ds_bytes[i];
                ds_packet = parse_header(header);
                ds_beats = length_valid(ds_packet.command, ds_packet.length) ? 8 * packet_words(ds_packet) : 0;
            end
            if (ds_bytes.size() == ds_beats) begin
                bit [31:0] crc;
                for (int i = 0; i < 4; i++) crc[8*i +: 8] = ds_bytes[ds_beats - 4 + i];
                if (is_request(ds_packet.command) && crc == crc_of(ds_bytes[0:ds_beats - 5])) ds_whole[ds_packet.tag] = 1'b1;
                ds_beats = 0;
            end
        end
    end

    // NULL starts at both transmit pins while watched
    bit watch_nulls = 1'b0;
    realtime us_null_starts[$];
    realtime ds_null_starts[$];

    always @(negedge us_tx_clk) begin
        if (watch_nulls && us_tx_frame === 1'b1 && us_tx_data[5:3] == CMD_NULL) us_null_starts.push_back($realtime);
    end

    always @(negedge ds_tx_clk) begin
        if (watch_nulls && ds_tx_frame === 1'b1 && ds_tx_data[5:3] == CMD_NULL) ds_null_starts.push_back($realtime);
    end

    // Returned words wait this long before a NULL may carry them
    localparam int RETURNED_WAIT = 32;

    // Cycles from a beat to the first NULL start after it, or -1 with none
    function automatic realtime first_null_after(input realtime starts[$], input realtime beat);
        foreach (starts[i]) if (starts[i] > beat) return in_cycles(starts[i] - beat);
        return -1.0;
    endfunction

    // Fail a NULL that starts within the wait after the last beat of the packet whose words it returns
    task automatic expect_no_early_null(input bit downstream, input realtime last_beat, input string what);
        realtime starts[$];
        string side;
        starts = downstream ? ds_null_starts : us_null_starts;
        side = downstream ? "downstream" : "upstream";
        foreach (starts[i]) begin
            if (starts[i] > last_beat && in_cycles(starts[i] - last_beat) < RETURNED_WAIT)
                fail($sformatf("%s: %s NULL starts %0.1f cycles after the last beat, before its returned count has waited %0d",
                               what, side, in_cycles(starts[i] - last_beat), RETURNED_WAIT));
        end
    endtask

    // A lone request on idle links frees its words in the chip. A local READ's response must carry them in its tail,
    // with no NULL started ahead of it. A foreign READ's words and the FIFO words of its response come back in NULLs
    // that wait until the count has been still for 32 cycles.
    task automatic nulls_after_lone_requests();
        packet_t request;
        realtime last_beat;
        bit [7:0] tag;
        progress("NULLs after a lone request on idle links");
        drain();
        watch_nulls = 1'b1;

        // Send local READs of each length
        for (int n = 0; n < 4; n++) begin
            string what;
            int credits;
            what = $sformatf("lone %0d-word local READ", n + 1);
            cycles(100);
            us_null_starts.delete();
            request = make_request(CMD_READ, CUBE, 1'(n >> 1), 1'(n), 10'(300 + 8 * n), 3'(n + 1));
            issue(request);
            wait_answered(request.tag);
            last_beat = u_host.port.sent_last[request.tag];
            credits = u_host.port.available();
            cycles(RETURNED_WAIT + 8);
            progress($sformatf("%s: %0d NULLs started upstream, host holds %0d credits after the response", what,
                               us_null_starts.size(), credits));
            expect_no_early_null(1'b0, last_beat, what);
            if (credits != US_BUFFER_WORDS)
                fail($sformatf("%s: the response's tail left the host %0d credits, expected %0d", what, credits,
                               US_BUFFER_WORDS));
        end

        // Send a foreign READ whose answer the neighbour holds
        cycles(100);
        us_null_starts.delete();
        ds_null_starts.delete();
        u_neighbour.hold_answers = 1'b1;
        request = make_request(CMD_READ, 3'd4, 1'b1, 1'b0, 10'd340, 3'd2);
        issue(request);
        wait_sent(request.tag);
        last_beat = u_host.port.sent_last[request.tag];
        for (int i = 0; i < 200 && u_host.port.available() != US_BUFFER_WORDS; i++) cycles(1);
        progress($sformatf("lone foreign READ: first upstream NULL %0.1f cycles after its last beat",
                           first_null_after(us_null_starts, last_beat)));
        expect_no_early_null(1'b0, last_beat, "lone foreign READ");
        if (u_host.port.available() != US_BUFFER_WORDS) fail("lone foreign READ: its words never came back to the host");

        // Release its answer alone on the downstream link
        cycles(60);
        tag = request.tag;
        u_neighbour.port.sent_last.delete(tag);
        u_neighbour.release_count = 1;
        for (int i = 0; i < 4000 && !u_neighbour.port.sent_last.exists(tag); i++) #(1.0);
        if (!u_neighbour.port.sent_last.exists(tag)) begin
            fail("the neighbour never sent the held answer");
        end else begin
            last_beat = u_neighbour.port.sent_last[tag];
            wait_answered(tag);
            for (int i = 0; i < 200 && u_neighbour.port.available() != DS_BUFFER_WORDS; i++) cycles(1);
            progress($sformatf("answer from downstream: first downstream NULL %0.1f cycles after its last beat",
                               first_null_after(ds_null_starts, last_beat)));
            expect_no_early_null(1'b1, last_beat, "answer from downstream");
            if (u_neighbour.port.available() != DS_BUFFER_WORDS)
                fail("answer from downstream: its words never came back to the neighbour");
        end
        u_neighbour.hold_answers = 1'b0;
        watch_nulls = 1'b0;
        drain();
    endtask

    // Foreign writes that wait whole in the upstream buffer, read back. Eight 6-word writes in a row carry data
    // through every byte slot.
    task automatic foreign_writes_through_full_buffer();
        localparam int WRITES = 12;
        packet_t writes[$];
        int run;
        int longest;
        progress("foreign writes through the full upstream receiver buffer, read back");

        // Fill the held neighbour
        u_neighbour.hold = 1'b1;
        issue(make_request(CMD_WRITE, 3'd3, 1'b0, 1'b0, 10'd600, 3'd4));
        issue(make_request(CMD_WRITE, 3'd4, 1'b0, 1'b0, 10'd600, 3'd4));
        for (int n = 0; n < WRITES; n++) begin
            packet_t request;
            request = make_request(CMD_WRITE, 3'(3 + n % 3), 1'(n), 1'(n >> 1), 10'(620 + 4 * n), 3'd4);
            request_forwarded.delete(request.tag);
            issue(request);
            writes.push_back(request);
        end

        // Fill the chip's buffer
        for (int i = 0; i < 1000 && u_host.port.tx_queue.size() > WRITES - 2; i++) cycles(1);
        cycles(100);
        if (u_host.port.tx_queue.size() != WRITES - 2)
            fail($sformatf("%0d foreign writes left the host behind the held neighbour, expected 2",
                           WRITES - u_host.port.tx_queue.size()));

        // Drain one packet per 150 cycles
        u_neighbour.service_cycles = 150;
        u_neighbour.hold = 1'b0;
        for (int i = 0; i < 20000 && u_host.port.tx_queue.size() > 0; i++) cycles(1);
        for (int i = 0; i < 2000 && !request_forwarded.exists(writes[WRITES - 1].tag); i++) cycles(1);
        u_neighbour.service_cycles = 0;
        drain();

        // Check that each write waited whole
        run = 0;
        longest = 0;
        foreach (writes[n]) begin
            bit [7:0] tag;
            tag = writes[n].tag;
            if (request_forwarded.exists(tag) && u_host.port.sent_last.exists(tag) &&
                in_cycles(request_forwarded[tag] - u_host.port.sent_last[tag]) > 4)
                run++;
            else
                run = 0;
            if (run > longest) longest = run;
        end
        progress($sformatf("%0d of %0d foreign writes in a row waited whole in the buffer", longest, WRITES));
        if (longest < 8) fail("fewer than eight foreign writes in a row waited whole in the upstream buffer");

        // Read every word back
        foreach (writes[n])
            issue(make_request(CMD_READ, writes[n].cube, writes[n].vault, writes[n].bank, writes[n].address, 3'd4));
        drain();
    endtask

    // Layouts of a batch queued behind a held foreign read
    localparam int LAYOUT_PLAIN = 0;
    localparam int LAYOUT_SPACER = 1;
    localparam int LAYOUT_READ_BEFORE = 2;
    localparam int LAYOUT_READ_BETWEEN = 3;

    // A write and a read of its word queue behind a 4-word write to the other bank, and enter the window on
    // successive cycles once the foreign read ahead of them leaves. The long write keeps the queue's read port for
    // three cycles, in which the short write waits while the read's bank is idle. A request to the other vault, or a
    // read of the busy bank, goes between them in some layouts, so that the short write and the read land in other
    // window entries.
    task automatic read_behind_waiting_write(input bit vault, input bit bank, input int layout);
        packet_t blocker;
        packet_t write;
        packet_t read;
        packet_t other;

        // Build the batch
        write = make_request(CMD_WRITE, CUBE, vault, bank, 10'(460 + 2 * layout), 3'd1);
        read = make_request(CMD_READ, CUBE, vault, bank, write.address, 3'd1);
        other = make_request(CMD_READ, CUBE, layout == LAYOUT_SPACER ? ~vault : vault,
                             layout == LAYOUT_SPACER ? bank : ~bank, 10'd450, 3'd1);

        // Queue it behind a held foreign read
        block_forwarding(10'd680);
        blocker = make_request(CMD_READ, 3'd3, 1'b0, 1'b0, 10'd690, 3'd1);
        request_forwarded.delete(blocker.tag);
        issue(blocker);
        issue(make_request(CMD_WRITE, CUBE, vault, ~bank, 10'd440, 3'd4));
        if (layout == LAYOUT_SPACER || layout == LAYOUT_READ_BEFORE) issue(other);
        issue(write);
        if (layout == LAYOUT_READ_BETWEEN) issue(other);
        issue(read);
        wait_sent(read.tag);
        cycles(20);
        if (request_forwarded.exists(blocker.tag))
            fail($sformatf("the foreign read left before the batch for vault %0d bank %0d was queued", vault, bank));

        // Free the neighbour
        u_neighbour.hold = 1'b0;
        drain();
    endtask

    // A 1-word write and a read of another word of the same bank queue behind a 4-word write to the other bank, and
    // enter the window on successive cycles. The read takes the entry that the long write has just left and is ready
    // while the short write still waits for the queue's read port, so it must issue first and be answered first.
    task automatic read_ahead_of_waiting_write(input bit vault, input bit bank);
        packet_t blocker;
        packet_t write;
        packet_t read;

        // Build the batch
        write = make_request(CMD_WRITE, CUBE, vault, bank, 10'd470, 3'd1);
        read = make_request(CMD_READ, CUBE, vault, bank, 10'd478, 3'd1);
        response_started.delete(write.tag);
        response_started.delete(read.tag);

        // Queue it behind a held foreign read
        block_forwarding(10'd680);
        blocker = make_request(CMD_READ, 3'd3, 1'b0, 1'b0, 10'd690, 3'd1);
        request_forwarded.delete(blocker.tag);
        issue(blocker);
        issue(make_request(CMD_WRITE, CUBE, vault, ~bank, 10'd440, 3'd4));
        issue(write);
        issue(read);
        wait_sent(read.tag);
        cycles(20);
        if (request_forwarded.exists(blocker.tag))
            fail($sformatf("the foreign read left before the batch for vault %0d bank %0d was queued", vault, bank));

        // Free the neighbour and compare the response order
        u_neighbour.hold = 1'b0;
        drain();
        if (!response_started.exists(write.tag) || !response_started.exists(read.tag)) begin
            fail($sformatf("vault %0d bank %0d: responses to the short write and the read not seen", vault, bank));
            return;
        end
        progress($sformatf("vault %0d bank %0d: READ answered %0.1f cycles before the waiting WRITE", vault, bank,
                           in_cycles(response_started[write.tag] - response_started[read.tag])));
        if (response_started[read.tag] > response_started[write.tag])
            fail($sformatf("vault %0d bank %0d: READ tag %0d answered %0.1f cycles after the waiting WRITE tag %0d",
                           vault, bank, read.tag, in_cycles(response_started[read.tag] - response_started[write.tag]),
                           write.tag));
    endtask

    // Of ten reads of one word, two take the response slots and eight fill the window while credits are zero. A read
    // of another word then follows every eighth one, so that each takes the entry the oldest read left, one entry
    // further each round, and waits there while every other entry in turn holds the bank's oldest ready read.
    task automatic lone_reads_among_same_word(input bit vault, input bit bank);
        fill_host_credits();

        // Queue the reads while credits are zero
        for (int n = 0; n < 10; n++) issue(make_request(CMD_READ, CUBE, vault, bank, 10'd960, 3'd1));
        for (int round = 0; round < 8; round++) begin
            issue(make_request(CMD_READ, CUBE, vault, bank, 10'(964 + 2 * round), 3'd1));
            if (round < 7) begin
                for (int n = 0; n < 8; n++) issue(make_request(CMD_READ, CUBE, vault, bank, 10'd960, 3'd1));
            end
        end
        cycles(300);

        // Release the credits
        u_host.hold = 1'b0;
        drain();
    endtask

    // Same-word order, response slots and the write data queue port
    task automatic test_ordering();
        packet_t held[$];
        packet_t request;
        bring_up(1'b1, 12);

        progress("same-word traffic across the address wrap");
        random_traffic(160, 1'b1, 10'd1020, 8);
        drain();

        progress("reads over both banks with the response slots full");
        fill_host_credits();
        for (int n = 0; n < 8; n++) issue(make_request(CMD_READ, CUBE, 1'b0, 1'(n), 10'(100 + n), 3'(n % 4 + 1)));
        for (int n = 0; n < 4; n++) issue(make_request(CMD_WRITE, CUBE, 1'b0, 1'(n), 10'(102 + n), 3'd2));
        cycles(300);
        if (board.pending_local() < 8) fail("responses left the chip without upstream credits");
        u_host.hold = 1'b0;
        drain();

        progress("back-to-back writes to both banks of a vault");
        for (int n = 0; n < 8; n++) begin
            issue(make_request(CMD_WRITE, CUBE, 1'(n), 1'b0, 10'(300 + n), 3'(n % 4 + 1)));
            issue(make_request(CMD_WRITE, CUBE, 1'(n), 1'b1, 10'(300 + n), 3'((n + 1) % 4 + 1)));
            issue(make_request(CMD_READ, CUBE, 1'(n), 1'b0, 10'(300 + n), 3'd4));
            issue(make_request(CMD_READ, CUBE, 1'(n), 1'b1, 10'(300 + n), 3'd4));
        end
        drain();

        progress("a write on each bank becoming ready in one cycle");
        for (int delay = 0; delay < 33; delay += 3) begin
            fill_host_credits();
            issue(make_request(CMD_READ, CUBE, 1'b0, 1'b1, 10'd400, 3'd1));
            issue(make_request(CMD_READ, CUBE, 1'b0, 1'b1, 10'd401, 3'd1));
            issue(make_request(CMD_READ, CUBE, 1'b0, 1'b0, 10'd10, 3'd1));
            issue(make_request(CMD_WRITE, CUBE, 1'b0, 1'b0, 10'd10, 3'd1));
            cycles(80);
            u_host.hold = 1'b0;
            cycles(delay);
            issue(make_request(CMD_WRITE, CUBE, 1'b0, 1'b1, 10'd10, 3'd1));
            drain();
            issue(make_request(CMD_READ, CUBE, 1'b0, 1'b0, 10'd10, 3'd1));
            issue(make_request(CMD_READ, CUBE, 1'b0, 1'b1, 10'd10, 3'd1));
            drain();
        end

        // Vault 1's window is full, so the read at the head of the upstream queue and the two writes behind it
        // enter their windows on successive cycles. The long write then issues a cycle before the short one is
        // ready, while it still reads the write data queue.
        progress("a multi-word write on bank 0 issuing a cycle before a 1-word write on bank 1");
        for (int length = 2; length <= 4; length++) begin
            packet_t long_write;
            packet_t short_write;
            fill_host_credits();
            for (int n = 0; n < 19; n++) issue(make_request(CMD_READ, CUBE, 1'b1, 1'(n), 10'(20 * n), 3'd1));
            long_write = make_request(CMD_WRITE, CUBE, 1'b0, 1'b0, 10'(720 + 8 * length), 3'(length));
            short_write = make_request(CMD_WRITE, CUBE, 1'b0, 1'b1, 10'(720 + 8 * length), 3'd1);
            issue(long_write);
            issue(short_write);
            for (int i = 0; i < 2000 && u_host.port.tx_queue.size() > 0; i++) cycles(1);
            cycles(100);
            u_host.hold = 1'b0;
            drain();
            issue(make_request(CMD_READ, CUBE, 1'b0, 1'b0, long_write.address, 3'(length)));
            issue(make_request(CMD_READ, CUBE, 1'b0, 1'b1, short_write.address, 3'd1));
            drain();
        end

        progress("writes while both slots hold read responses and credits are zero");
        fill_host_credits();
        issue(make_request(CMD_READ, CUBE, 1'b0, 1'b0, 10'd500, 3'd4));
        issue(make_request(CMD_READ, CUBE, 1'b0, 1'b1, 10'd500, 3'd4));
        for (int n = 0; n < 8; n++) issue(make_request(CMD_WRITE, CUBE, 1'(n >> 2), 1'(n), 10'(500 + n), 3'(n % 4 + 1)));
        cycles(300);
        u_host.hold = 1'b0;
        drain();
        for (int n = 0; n < 8; n++) issue(make_request(CMD_READ, CUBE, 1'(n >> 2), 1'(n), 10'(500 + n), 3'd4));
        drain();

        // The first two reads of each vault hold its response slots. Vault 0 then fills its window with a bank 0
        // read at each end and bank 1 reads between them, and vault 1 takes eight bank 0 reads.
        progress("full request windows while credits are zero");
        fill_host_credits();
        for (int v = 0; v < 2; v++) begin
            issue(make_request(CMD_READ, CUBE, 1'(v), 1'b0, 10'd650, 3'd4));
            issue(make_request(CMD_READ, CUBE, 1'(v), 1'b1, 10'd650, 3'd4));
        end
        issue(make_request(CMD_READ, CUBE, 1'b0, 1'b0, 10'd600, 3'd2));
        for (int n = 0; n < 14; n++) begin
            issue(make_request(CMD_READ, CUBE, 1'b0, 1'b1, 10'(600 + 5 * n), 3'(n % 4 + 1)));
            if (n < 8) issue(make_request(CMD_READ, CUBE, 1'b1, 1'b0, 10'(800 + 5 * n), 3'(n % 4 + 1)));
        end
        issue(make_request(CMD_READ, CUBE, 1'b0, 1'b0, 10'd700, 3'd2));
        for (int i = 0; i < 2000 && u_host.port.tx_queue.size() > 0; i++) cycles(1);
        cycles(100);
        if (board.pending_local() < 30) fail("responses left the chip without upstream credits");
        u_host.hold = 1'b0;
        drain();

        // Each bank in turn fills its vault's response slots and then the whole window with 2- and 3-word reads,
        // so that every window entry becomes the oldest read of that bank while its length is picked.
        progress("windows full of 2- and 3-word reads on each bank while credits are zero");
        for (int v = 0; v < 2; v++) begin
            for (int b = 0; b < 2; b++) begin
                for (int n = 0; n < 12; n++) issue(make_request(CMD_WRITE, CUBE, 1'(v), 1'(b), 10'(200 + 4 * n), 3'd4));
                drain();
                fill_host_credits();
                for (int n = 0; n < 12; n++) issue(make_request(CMD_READ, CUBE, 1'(v), 1'(b), 10'(200 + 4 * n), 3'(n % 2 + 2)));
                for (int i = 0; i < 2000 && u_host.port.tx_queue.size() > 0; i++) cycles(1);
                cycles(100);
                if (board.pending_local() < 12) fail("responses left the chip without upstream credits");
                u_host.hold = 1'b0;
                drain();
            end
        end

        progress("reads of a word queued right behind a write to it that waits for the write data queue");
        for (int v = 0; v < 2; v++) begin
            for (int layout = LAYOUT_PLAIN; layout <= LAYOUT_READ_BETWEEN; layout++)
                read_behind_waiting_write(1'(v), 1'(layout), layout);
        end

        progress("a read passing a 1-word write that waits for the write data queue");
        for (int v = 0; v < 2; v++) begin
            for (int b = 0; b < 2; b++) read_ahead_of_waiting_write(1'(v), 1'(b));
        end

        progress("a lone read in each window entry behind reads of one word");
        for (int v = 0; v < 2; v++) begin
            for (int b = 0; b < 2; b++) lone_reads_among_same_word(1'(v), 1'(b));
        end

        foreign_writes_through_full_buffer();
        check_credits(1'b1);
    endtask

    function automatic packet_t corrupted(packet_t request, int beat, bit [7:0] mask);
        request.flip_beat = beat;
        request.flip_mask = mask;
        return request;
    endfunction

    // Check a drop counter against the packets injected and the NULLs cut short on that link
    task automatic expect_drops(input bit [6:0] address, input int injected, input int abandoned, input string what);
        bit [15:0] count;
        read_register(address, count);
        progress($sformatf("%s: %0d drops counted, %0d injected, %0d NULLs cut short", what, count, injected, abandoned));
        if (count < injected || count > injected + abandoned)
            fail($sformatf("%s: drop counter reads %0d for %0d corrupted packets", what, count, injected));
        write_register(address, 16'd0);
    endtask

    // Credits of forwarded words come back in a NULL from the chip, with no further packet from the host. The
    // wait stays well inside the host's 1024-cycle keepalive.
    task automatic expect_credits_home(input string what);
        longint starts;
        int count;
        starts = u_host.port.last_start_cycle;
        for (count = 0; count < 400 && u_host.port.available() != US_BUFFER_WORDS; count++) cycles(1);
        progress($sformatf("%s: host holds %0d of %0d credits after %0d cycles", what, u_host.port.available(),
                           US_BUFFER_WORDS, count));
        if (u_host.port.last_start_cycle != starts)
            fail($sformatf("%s: the host sent a packet while its credits were due, so the case went untested", what));
        else if (u_host.port.available() != US_BUFFER_WORDS)
            fail($sformatf("%s: %0d words forwarded and checked were not returned to the host", what,
                           US_BUFFER_WORDS - u_host.port.available()));
    endtask

    // The neighbour has returned its whole buffer in a packet already sent
    function automatic bit neighbour_settled();
        return u_neighbour.port.occupancy == 0 && !u_neighbour.port.returned_dirty &&
               count_difference(u_neighbour.port.returned, u_neighbour.port.taken) == u_neighbour.port.capacity;
    endfunction

    // Hold the neighbour with 12 words of foreign writes, leaving the chip four words of downstream credit
    task automatic block_forwarding(input bit [9:0] address);
        u_neighbour.hold = 1'b1;
        for (int n = 0; n < 2; n++) issue(make_request(CMD_WRITE, 3'(3 + n), 1'b1, 1'(n), address + 10'(8 * n), 3'd4));
        for (int i = 0; i < 1000 && u_neighbour.port.occupancy < 12; i++) cycles(1);
        cycles(150);
        if (u_neighbour.port.occupancy != 12 || u_host.port.available() != US_BUFFER_WORDS)
            fail($sformatf("neighbour holds %0d words and host %0d credits behind two forwarded writes",
                           u_neighbour.port.occupancy, u_host.port.available()));
    endtask

    // Quiet the host: full credits, no NULL, no answers
    task automatic hold_host_tails(output int seen, output int dropped);
        drain();
        for (int i = 0; i < 1000 && u_host.port.available() != US_BUFFER_WORDS; i++) cycles(1);
        if (u_host.port.available() != US_BUFFER_WORDS)
            fail($sformatf("host holds %0d upstream credits before a failed-packet case", u_host.port.available()));
        u_neighbour.hold_answers = 1'b1;
        u_host.port.hold_null = 1'b1;
        while (u_host.port.sending) cycles(1);
        seen = u_neighbour.requests_seen;
        dropped = u_neighbour.port.drops;
    endtask

    // Wait for count packets at the neighbour
    task automatic wait_neighbour_packets(input int seen, input int dropped, input int count);
        int arrived;
        arrived = 0;
        for (int i = 0; i < 3000 && arrived < count; i++) begin
            cycles(1);
            arrived = u_neighbour.requests_seen - seen + u_neighbour.port.drops - dropped;
        end
        if (arrived < count) fail($sformatf("only %0d of %0d forwarded packets reached the neighbour", arrived, count));
    endtask

    // Check the host's credits before and after its NULL
    task automatic expect_failed_words(input int words, input string what);
        int low;
        int high;
        cycles(150);
        low = US_BUFFER_WORDS;
        high = 0;
        for (int i = 0; i < 400; i++) begin
            if (u_host.port.available() < low) low = u_host.port.available();
            if (u_host.port.available() > high) high = u_host.port.available();
            cycles(1);
        end
        progress($sformatf("%s: host credits %0d to %0d before its next NULL, %0d words failed", what, low, high,
                           words));
        if (low != US_BUFFER_WORDS - words || high != US_BUFFER_WORDS - words)
            fail($sformatf("%s: host credits %0d to %0d before its next NULL, expected %0d", what, low, high,
                           US_BUFFER_WORDS - words));

        // Release the host's NULL
        u_host.port.hold_null = 1'b0;
        u_host.port.send_null = 1'b1;
        for (int i = 0; i < 300 && u_host.port.available() != US_BUFFER_WORDS; i++) cycles(1);
        if (u_host.port.available() != US_BUFFER_WORDS)
            fail($sformatf("%s: host credits %0d after its NULL, expected %0d", what, u_host.port.available(),
                           US_BUFFER_WORDS));
        u_neighbour.hold_answers = 1'b0;
        drain();
    endtask

    task automatic send_bad(input packet_t request);
        u_host.port.sent_first.delete(request.tag);
        u_host.port.sent_last.delete(request.tag);
        request_forwarded.delete(request.tag);
        issue_bad(request);
    endtask

    // Check when the failing packet left the chip
    task automatic check_departure(input packet_t request, input bit open, input string what);
        realtime after_first;
        realtime after_last;
        if (!request_forwarded.exists(request.tag) || !u_host.port.sent_last.exists(request.tag)) begin
            fail($sformatf("%s: the failing packet was not seen leaving the chip", what));
            return;
        end
        after_first = in_cycles(request_forwarded[request.tag] - u_host.port.sent_first[request.tag]);
        after_last = in_cycles(request_forwarded[request.tag] - u_host.port.sent_last[request.tag]);
        progress($sformatf("%s: failing packet forwarded %0.1f cycles after its first beat, %0.1f after its last", what,
                           after_first, after_last));
        if (open && (after_first < PASSTHROUGH_LATENCY + 0.75 || after_last > PASSTHROUGH_LATENCY + 0.25))
            fail($sformatf("%s: the failing packet did not wait in the queue and leave before its tail", what));
        if (!open && after_last < PASSTHROUGH_LATENCY + 0.75)
            fail($sformatf("%s: the failing packet left before its tail was checked", what));
    endtask

    // Failed foreign packets and the host's credits
    task automatic test_errors_credits_timing();
        int seen;
        int dropped;
        progress("failed foreign packets and the host's credits");

        // A local write ahead delays the good packet by a cycle, so the failing one queues behind it and leaves
        // before its own tail arrives
        for (int kind = 0; kind < 2; kind++) begin
            packet_t failing;
            string what;
            what = kind == 0 ? "foreign write failing behind a good one" : "foreign read failing behind a good one";
            hold_host_tails(seen, dropped);
            issue(make_request(CMD_WRITE, CUBE, 1'b0, 1'(kind), 10'd524, 3'd1));
            if (kind == 0) begin
                issue(make_request(CMD_WRITE, 3'd4, 1'b1, 1'b0, 10'd524, 3'd4));
                failing = corrupted(make_request(CMD_WRITE, 3'd4, 1'b1, 1'b0, 10'd528, 3'd4), 44, 8'h01);
            end else begin
                issue(make_request(CMD_READ, 3'd5, 1'b0, 1'b1, 10'd532, 3'd2));
                failing = corrupted(make_request(CMD_READ, 3'd5, 1'b0, 1'b1, 10'd534, 3'd2), 13, 8'h20);
            end
            send_bad(failing);
            wait_neighbour_packets(seen, dropped, 2);
            check_departure(failing, 1'b1, what);
            expect_failed_words(kind == 0 ? 6 : 2, what);
        end

        // Queue a good and a failing write behind the held neighbour, so that both are checked before they leave,
        // with the failing one second and then first
        for (int order = 0; order < 2; order++) begin
            packet_t failing;
            packet_t good;
            string what;
            what = order == 0 ? "stalled foreign write failing behind a good one" :
                                "stalled foreign write failing ahead of a good one";
            hold_host_tails(seen, dropped);
            u_neighbour.hold = 1'b1;
            issue(make_request(CMD_WRITE, 3'd3, 1'b1, 1'b1, 10'(540 + 16 * order), 3'd4));
            issue(make_request(CMD_WRITE, 3'd4, 1'b1, 1'b1, 10'(544 + 16 * order), 3'd4));
            good = make_request(CMD_WRITE, 3'd5, 1'b0, 1'b1, 10'(548 + 16 * order), 3'd4);
            failing = corrupted(make_request(CMD_WRITE, 3'd5, 1'b1, 1'b0, 10'(552 + 16 * order), 3'd4), 30, 8'h02);
            if (order == 0) issue(good);
            send_bad(failing);
            if (order == 1) issue(good);
            wait_sent(order == 0 ? failing.tag : good.tag);
            cycles(40);
            if (u_neighbour.port.rx_queue.size() != 2 || u_neighbour.port.drops != dropped)
                fail($sformatf("%s: the chip did not hold both writes behind the neighbour", what));
            u_neighbour.hold = 1'b0;
            wait_neighbour_packets(seen, dropped, 4);
            check_departure(failing, 1'b0, what);
            expect_failed_words(6, what);
        end

        // Send the lone failing write last. Nothing answers it, so the chip's downstream credit stays short by its
        // words until the chip's next good tail downstream, and a packet sent after it would wait for credit.
        hold_host_tails(seen, dropped);
        send_bad(corrupted(make_request(CMD_WRITE, 3'd3, 1'b0, 1'b0, 10'd520, 3'd4), 20, 8'h08));
        wait_neighbour_packets(seen, dropped, 1);
        expect_failed_words(6, "lone foreign write");
    endtask

    // Sweep the arrival of downstream credit across a queued foreign write's tail, so that the write starts to leave
    // in the cycle its own check passes. The neighbour's credit comes back with its next NULL, so only release
    // points early in the write move the departure one cycle at a time.
    task automatic credits_at_own_tail();
        progress("credits of a queued foreign write that starts to leave as its tail is checked");
        for (int offset = 20; offset <= 26; offset++) begin
            packet_t write;

            // Queue a write behind the held neighbour
            block_forwarding(10'd600);
            u_neighbour.hold_answers = 1'b1;
            write = make_request(CMD_WRITE, 3'd3, 1'b0, 1'b1, 10'd620, 3'd4);
            neighbour_first.delete(write.tag);
            issue(write);

            // Free the neighbour offset cycles into the write
            for (int i = 0; i < 200 && !u_host.port.sent_first.exists(write.tag); i++) cycles(1);
            cycles(offset);
            u_neighbour.hold = 1'b0;
            wait_sent(write.tag);
            expect_credits_home($sformatf("neighbour freed %0d cycles into the write", offset));

            // Report where the write left against its tail
            for (int i = 0; i < 200 && !neighbour_first.exists(write.tag); i++) cycles(1);
            if (!neighbour_first.exists(write.tag)) fail("the write never reached the neighbour");
            else progress($sformatf("write left %0.1f cycles after its tail",
                                    in_cycles(neighbour_first[write.tag] - u_host.port.sent_last[write.tag])));
            u_neighbour.hold_answers = 1'b0;
            drain();
        end
    endtask

    // Requests with a good CRC and a length outside the command's range, each sent alone with the host's NULL held,
    // so that its words are missing from the host's credits until the host's next tail
    task automatic requests_out_of_range();
        bit [2:0] commands[6] = '{CMD_READ, CMD_READ, CMD_READ, CMD_READ, CMD_WRITE, CMD_WRITE};
        bit [2:0] cubes[6] = '{CUBE, CUBE, 3'd3, 3'd4, CUBE, 3'd5};
        int lengths[6] = '{5, 7, 5, 7, 6, 5};
        progress("requests with a good CRC and a length outside the command's range");
        write_register(REG_US_DROPS, 16'd0);
        for (int kind = 0; kind < 6; kind++) begin
            packet_t request;
            string what;
            int seen;
            int dropped;
            int abandoned;
            what = $sformatf("%s with length %0d", command_name(commands[kind]), lengths[kind]);
            if (cubes[kind] == CUBE) what = {"local ", what};
            else what = {"foreign ", what};
            request = make_request(commands[kind], cubes[kind], 1'(kind), 1'(kind >> 1), 10'(700 + 8 * kind),
                                   3'(lengths[kind]));

            // Send it alone and wait for its tail
            hold_host_tails(seen, dropped);
            abandoned = u_host.port.nulls_abandoned;
            send_bad(request);
            wait_sent(request.tag);

            // Check the credits, then the one drop
            expect_failed_words(packet_words(request), what);
            cycles(40);
            progress($sformatf("%s: %0d good packets and %0d drops at the neighbour", what,
                               u_neighbour.requests_seen - seen, u_neighbour.port.drops - dropped));
            expect_drops(REG_US_DROPS, 1, u_host.port.nulls_abandoned - abandoned, what);
        end
    endtask

    // Byte of a packet at one beat, within its header and data
    function automatic bit [7:0] beat_byte(packet_t packet, int beat);
        bit [63:0] word;
        word = beat < 8 ? header_word(packet) : packet.data[beat / 8 - 1];
        return word[8 * (beat % 8) +: 8];
    endfunction

    // A second frame beat that starts a packet with the given first byte
    function automatic packet_t cut_by(packet_t packet, int beat, bit [7:0] first_byte);
        packet.extra_frame_beat = beat;
        packet.flip_beat = beat;
        packet.flip_mask = beat_byte(packet, beat) ^ first_byte;
        return packet;
    endfunction

    // A packet cut short by the frame beat of a packet that is itself dropped at once makes two drops in one cycle.
    // The bench ends hold their NULLs, so that no NULL cut short adds to the counts.
    task automatic drops_in_one_cycle();
        int beats[8] = '{1, 5, 8, 14, 21, 27, 34, 39};
        bit [7:0] upstream_heads[4] = '{{2'b00, CMD_RESERVED, CUBE}, {2'b01, CMD_READ_RESP, 3'd3},
                                        {2'b00, CMD_WRITE_RESP, CUBE}, {2'b00, CMD_ERROR_RESP, 3'd5}};
        bit [7:0] downstream_heads[2] = '{{2'b01, CMD_READ, 3'd3}, {2'b10, CMD_WRITE, CUBE}};
        int pairs;
        progress("local WRITEs cut short by a packet of command 7 or a response, two drops each");
        drain();
        while (u_host.port.sending || u_neighbour.port.sending) cycles(1);
        u_host.port.hold_null = 1'b1;
        u_neighbour.port.hold_null = 1'b1;
        write_register(REG_US_DROPS, 16'd0);
        pairs = 0;
        foreach (beats[i]) begin
            issue_bad(cut_by(make_request(CMD_WRITE, CUBE, 1'(i), 1'(i >> 1), 10'(40 + 4 * i), 3'd4), beats[i],
                             upstream_heads[i % 4]));
            issue(random_request(1'b0, 10'd0, 16));
            pairs++;
        end
        drain();
        cycles(40);
        expect_drops(REG_US_DROPS, 2 * pairs, 0, "WRITEs cut short by packets dropped on their first beat");

        // Store words that hold a request's first byte at the cut beat, then read them back cut there
        progress("READ_RESPs cut short by a request, two drops each");
        write_register(REG_DS_DROPS, 16'd0);
        pairs = 0;
        for (int i = 2; i < 8; i++) begin
            packet_t write;
            write = make_request(CMD_WRITE, 3'(3 + i % 3), 1'(i), 1'(i >> 1), 10'(80 + 4 * i), 3'd4);
            write.data[beats[i] / 8 - 1][8 * (beats[i] % 8) +: 8] = downstream_heads[i % 2];
            issue(write);
            drain();
            u_neighbour.frame_beats.push_back(beats[i]);
            issue(make_request(CMD_READ, write.cube, write.vault, write.bank, write.address, 3'd4));
            drain();
            pairs++;
        end
        cycles(40);
        expect_drops(REG_DS_DROPS, 2 * pairs, 0, "READ_RESPs cut short by requests");
        u_host.port.hold_null = 1'b0;
        u_neighbour.port.hold_null = 1'b0;
    endtask

    // Corrupted packets on both receivers
    task automatic test_errors();
        int injected;
        int abandoned;
        int neighbour_drops;
        bit [15:0] count;
        bit [2:0] foreign;
        bring_up(1'b1, 64, START_BENCH_FIRST);
        u_neighbour.port.drops_allowed = 1'b1;
        random_traffic(20, 1'b1, 10'd0, 16);
        drain();
        test_errors_credits_timing();
        write_register(REG_US_DROPS, 16'd0);
        write_register(REG_DS_DROPS, 16'd0);

        progress("CRC, command and length errors on the upstream receiver");
        write_register(REG_US_DROPS, 16'd0);
        abandoned = u_host.port.nulls_abandoned;
        injected = 0;
        for (int kind = 0; kind < 9; kind++) begin
            case (kind)
                0: issue_bad(corrupted(make_request(CMD_READ, CUBE, 1'b0, 1'b0, 10'd4, 3'd2), 2, 8'h04));
                1: issue_bad(corrupted(make_request(CMD_WRITE, CUBE, 1'b1, 1'b0, 10'd4, 3'd3), 19, 8'h80));
                2: issue_bad(corrupted(make_request(CMD_READ, CUBE, 1'b0, 1'b1, 10'd4, 3'd1), 9, 8'h01));
                3: issue_bad(corrupted(make_request(CMD_READ, CUBE, 1'b1, 1'b1, 10'd4, 3'd1), 14, 8'h20));
                4: issue_bad(corrupted(make_request(CMD_READ, CUBE, 1'b0, 1'b0, 10'd5, 3'd1), 0, 8'h28));
                5: issue_bad(corrupted(make_request(CMD_READ, CUBE, 1'b0, 1'b0, 10'd5, 3'd1), 0, 8'h30));
                6: issue_bad(corrupted(make_request(CMD_READ, CUBE, 1'b0, 1'b0, 10'd5, 3'd1), 0, 8'h40));
                7: issue_bad(corrupted(make_request(CMD_WRITE, CUBE, 1'b0, 1'b0, 10'd6, 3'd2), 0, 8'h40));
                default: issue_bad(corrupted(make_request(CMD_WRITE, CUBE, 1'b0, 1'b1, 10'd6, 3'd3), 0, 8'h80));
            endcase
            issue(random_request(1'b1, 10'd0, 16));
            drain();
            cycles(40);
            expect_drops(REG_US_DROPS, 1, u_host.port.nulls_abandoned - abandoned, $sformatf("upstream error %0d", kind));
            abandoned = u_host.port.nulls_abandoned;
        end
        requests_out_of_range();

        progress("frame errors on the upstream receiver");
        begin
            packet_t request;
            request = make_request(CMD_WRITE, CUBE, 1'b1, 1'b1, 10'd8, 3'd2);
            request.extra_frame_beat = 20;
            issue_bad(request);
            issue(random_request(1'b0, 10'd0, 16));
            request = make_request(CMD_READ, CUBE, 1'b1, 1'b0, 10'd8, 3'd2);
            request.no_frame = 1'b1;
            issue_bad(request);
            issue(random_request(1'b0, 10'd0, 16));

            // Cut a forwarded write short with a NULL header at beat 20, so that its stream downstream stops early.
            // The dropped write must not reach the neighbour (Hornpipe-AMB interface, Packets).
            request = make_request(CMD_WRITE, 3'd4, 1'b0, 1'b1, 10'd8, 3'd4);
            request.data[1][63:32] = 32'd0;
            request.extra_frame_beat = 20;
            issue_bad(request);
            issue(random_request(1'b0, 10'd0, 16));
        end
        drain();
        cycles(100);
        read_register(REG_US_DROPS, count);
        if (count < 2) fail("packets with a second frame beat were not counted as dropped");
        write_register(REG_US_DROPS, 16'd0);

        progress("corrupted foreign requests");
        neighbour_drops = u_neighbour.port.drops;
        issue_bad(corrupted(make_request(CMD_WRITE, 3'd3, 1'b0, 1'b1, 10'd12, 3'd2), 20, 8'h08));
        issue(make_request(CMD_READ, 3'd3, 1'b0, 1'b1, 10'd12, 3'd2));
        issue_bad(corrupted(make_request(CMD_READ, 3'd4, 1'b1, 1'b1, 10'd12, 3'd1), 15, 8'h01));
        issue(make_request(CMD_READ, 3'd4, 1'b1, 1'b1, 10'd12, 3'd1));
        issue_bad(corrupted(make_request(CMD_READ, 3'd5, 1'b1, 1'b0, 10'd12, 3'd1), 3, 8'h02));
        issue(make_request(CMD_READ, 3'd5, 1'b1, 1'b0, 10'd12, 3'd1));
        drain();
        cycles(100);
        read_register(REG_US_DROPS, count);
        progress($sformatf("neighbour dropped %0d, upstream receiver %0d", u_neighbour.port.drops - neighbour_drops, count));
        if (u_neighbour.port.drops - neighbour_drops + count < 3) fail("a corrupted foreign request was neither dropped nor failed downstream");
        write_register(REG_US_DROPS, 16'd0);

        progress("corrupted responses on the downstream receiver");
        write_register(REG_DS_DROPS, 16'd0);
        abandoned = u_neighbour.port.nulls_abandoned;
        injected = 0;
        for (int kind = 0; kind < 7; kind++) begin
            packet_t request;
            int beats[7] = '{3, 13, 41, 47, 0, 0, 0};
            bit [7:0] masks[7] = '{8'h10, 8'h01, 8'h01, 8'h80, 8'h18, 8'h30, 8'h40};
            foreign = 3'(3 + kind % 3);
            u_neighbour.flip_beats.push_back(beats[kind]);
            u_neighbour.flip_masks.push_back(masks[kind]);
            request = make_request(CMD_READ, foreign, 1'(kind), 1'(kind >> 1), 10'(kind * 4), 3'd4);
            issue(request);
            for (int i = 0; i < 2000 && board.outstanding.exists(request.tag); i++) cycles(1);
            issue(make_request(CMD_READ, foreign, 1'(kind), 1'(kind >> 1), 10'(kind * 4), 3'd4));
            issue(random_request(1'b1, 10'd0, 16));
            drain();
            cycles(40);
            expect_drops(REG_DS_DROPS, 1, u_neighbour.port.nulls_abandoned - abandoned, $sformatf("downstream error %0d", kind));
            abandoned = u_neighbour.port.nulls_abandoned;
        end

        progress("corrupted responses back to back");
        for (int kind = 0; kind < 4; kind++) begin
            u_neighbour.flip_beats.push_back(kind == 3 ? 0 : 9 + kind);
            u_neighbour.flip_masks.push_back(kind == 3 ? 8'h40 : 8'h08);
        end
        for (int n = 0; n < 8; n++) issue(make_request(CMD_READ, 3'(3 + n % 3), 1'(n), 1'b1, 10'(n * 4), 3'(n % 4 + 1)));
        drain();
        cycles(40);
        expect_drops(REG_DS_DROPS, 4, u_neighbour.port.nulls_abandoned - abandoned, "four downstream errors in a burst");
        abandoned = u_neighbour.port.nulls_abandoned;

        progress("frame error on the downstream receiver");
        u_neighbour.frame_beats.push_back(20);
        issue(make_request(CMD_READ, 3'd3, 1'b1, 1'b1, 10'd40, 3'd4));
        issue(make_request(CMD_READ, 3'd3, 1'b1, 1'b1, 10'd40, 3'd4));
        drain();
        cycles(100);
        read_register(REG_DS_DROPS, count);
        if (count < 1) fail("a response with a second frame beat was not counted as dropped");
        write_register(REG_DS_DROPS, 16'd0);

        drops_in_one_cycle();

        progress("responses with a good CRC and a length outside the command's range");
        abandoned = u_neighbour.port.nulls_abandoned;
        for (int kind = 0; kind < 5; kind++) begin
            packet_t request;
            bit [2:0] commands[5] = '{CMD_READ, CMD_WRITE, CMD_WRITE, CMD_READ, CMD_READ};
            int lengths[5] = '{0, 3, 1, 5, 7};
            u_neighbour.header_lengths.push_back(lengths[kind]);
            request = make_request(commands[kind], 3'(3 + kind), 1'(kind), 1'b0, 10'(60 + kind * 4), 3'd2);
            issue(request);
            drain();
            cycles(40);
            expect_drops(REG_DS_DROPS, 1, u_neighbour.port.nulls_abandoned - abandoned,
                         $sformatf("%s with length %0d", command_name(commands[kind] + 3'd2), lengths[kind]));
            abandoned = u_neighbour.port.nulls_abandoned;
        end

        // A dropped packet's tail must not move the credit limit. The held neighbour sends no NULL to correct it,
        // so a chip that took the claimed 16 words would forward a third 6-word write into its 16-word buffer.
        progress("dropped response whose tail claims 16 more returned words");
        begin
            packet_t request;
            int room;
            abandoned = u_neighbour.port.nulls_abandoned;

            // Hold a READ's answer at the neighbour until its credits are back at the chip
            u_neighbour.hold_answers = 1'b1;
            request = make_request(CMD_READ, 3'd3, 1'b1, 1'b0, 10'd80, 3'd2);
            issue(request);
            for (int i = 0; i < 1000 && u_neighbour.answers.size() == 0; i++) cycles(1);
            cycles(100);

            // Release it as a READ_RESP of length 0, then freeze the neighbour
            u_neighbour.hold = 1'b1;
            u_neighbour.port.hold_null = 1'b1;
            u_neighbour.header_lengths.push_back(0);
            u_neighbour.returned_offsets.push_back(16);
            u_neighbour.port.sent_last.delete(request.tag);
            u_neighbour.release_count = 1;
            for (int i = 0; i < 400 && !u_neighbour.port.sent_last.exists(request.tag); i++) cycles(1);
            if (!u_neighbour.port.sent_last.exists(request.tag)) fail("the neighbour never sent the response of length 0");
            cycles(20);

            // Offer 30 words of foreign writes
            for (int n = 0; n < 5; n++) issue(make_request(CMD_WRITE, 3'(3 + n % 3), 1'b0, 1'(n), 10'(200 + 8 * n), 3'd4));
            for (int i = 0; i < 1000 && u_neighbour.port.occupancy <= US_BUFFER_WORDS - BIGGEST_PACKET; i++) cycles(1);
            cycles(300);
            room = u_neighbour.port.capacity - u_neighbour.port.occupancy;
            progress($sformatf("neighbour holds %0d words, %0d free", u_neighbour.port.occupancy, room));
            if (room >= BIGGEST_PACKET)
                fail($sformatf("the neighbour kept %0d words free, so the chip's credit never ran out", room));

            // Release the neighbour and count the one drop
            u_neighbour.hold = 1'b0;
            u_neighbour.port.hold_null = 1'b0;
            u_neighbour.hold_answers = 1'b0;
            drain();
            cycles(40);
            expect_drops(REG_DS_DROPS, 1, u_neighbour.port.nulls_abandoned - abandoned, "response of length 0 claiming credits");
        end

        // The same on the upstream receiver: the held host sends nothing after the dropped READ, and 84 words of
        // responses wait for its 64-word buffer
        progress("dropped request whose tail claims 16 more returned words");
        begin
            packet_t request;
            int room;
            write_register(REG_US_DROPS, 16'd0);
            abandoned = u_host.port.nulls_abandoned;

            // Fill the chip with reads while the host holds its buffer
            u_host.hold = 1'b1;
            for (int n = 0; n < 14; n++) issue(make_request(CMD_READ, CUBE, 1'(n), 1'(n >> 1), 10'(40 + 4 * n), 3'd4));
            for (int i = 0; i < 2000 && u_host.port.tx_queue.size() > 0; i++) cycles(1);

            // Send a READ of length 0 as the host's last packet
            request = make_request(CMD_READ, CUBE, 1'b0, 1'b1, 10'd120, 3'd0);
            request.returned_offset = 16;
            issue_bad(request);
            u_host.port.hold_null = 1'b1;
            wait_sent(request.tag);
            for (int i = 0; i < 2000 && u_host.port.occupancy <= u_host.port.capacity - BIGGEST_PACKET; i++) cycles(1);
            cycles(300);
            room = u_host.port.capacity - u_host.port.occupancy;
            progress($sformatf("host holds %0d words, %0d free", u_host.port.occupancy, room));
            if (room >= BIGGEST_PACKET)
                fail($sformatf("the host kept %0d words free, so the chip's credit never ran out", room));

            // Release the host and count the one drop
            u_host.hold = 1'b0;
            u_host.port.hold_null = 1'b0;
            drain();
            cycles(40);
            expect_drops(REG_US_DROPS, 1, u_host.port.nulls_abandoned - abandoned, "READ of length 0 claiming credits");
        end

        // A receiver whose 6-bit beat count ran on after the tail would take beats 64 to 79 of a packet as a NULL.
        // The response's data make that NULL's CRC good, and taking it would set the credit limit to zero.
        progress("idle beats after a response that would pass as a NULL");
        begin
            packet_t request;
            longint starts;
            int seen;
            u_neighbour.idle_crc_beats.push_back(64 + 12);
            request = make_request(CMD_READ, 3'd4, 1'b1, 1'b1, 10'd900, 3'd4);
            u_neighbour.port.sent_last.delete(request.tag);
            issue(request);
            for (int i = 0; i < 400 && !u_neighbour.port.sent_last.exists(request.tag); i++) cycles(1);
            starts = u_neighbour.port.last_start_cycle;
            cycles(40);
            if (u_neighbour.port.last_start_cycle != starts)
                fail("the neighbour sent a packet within 40 cycles of the response, so its idle beats went untested");
            wait_answered(request.tag);

            // Credits are due, so the next foreign request must pass through at once
            seen = u_neighbour.requests_seen;
            request = make_request(CMD_READ, 3'd5, 1'b0, 1'b1, 10'd901, 3'd1);
            issue(request);
            wait_sent(request.tag);
            for (int i = 0; i < 40 && u_neighbour.requests_seen == seen; i++) cycles(1);
            if (u_neighbour.requests_seen == seen)
                fail("a foreign request waited at the chip after idle beats that ended like a NULL");
            drain();
            cycles(40);
            expect_drops(REG_DS_DROPS, 0, u_neighbour.port.nulls_abandoned - abandoned, "idle beats after a response");
        end

        progress("credits of a single forwarded write");
        begin
            packet_t request;
            // Send one write while the neighbour holds its answers
            u_neighbour.hold_answers = 1'b1;
            cycles(100);
            request = make_request(CMD_WRITE, 3'd4, 1'b1, 1'b1, 10'd480, 3'd4);
            issue(request);
            wait_sent(request.tag);
            expect_credits_home("single write");
            u_neighbour.hold_answers = 1'b0;
            drain();
        end

        // Eight READs fail their check while queued behind the held neighbour, so that every place in the chip's
        // queue has last held a failed packet. Two writes then wait for downstream credit, so that the second is
        // queued behind the first and starts leaving before its own tail arrives.
        progress("credits of a queued cut-through write after eight failed queued READs");
        begin
            packet_t writes[2];
            bit [15:0] up_drops;
            write_register(REG_US_DROPS, 16'd0);
            abandoned = u_host.port.nulls_abandoned;
            neighbour_drops = u_neighbour.port.drops;

            // Queue eight READs with a bad CRC byte
            block_forwarding(10'd500);
            for (int n = 0; n < 8; n++)
                issue_bad(corrupted(make_request(CMD_READ, 3'(3 + n % 3), 1'(n), 1'b0, 10'(520 + n), 3'd1), 12, 8'h01));
            for (int i = 0; i < 1000 && u_host.port.tx_queue.size() > 0; i++) cycles(1);
            cycles(100);

            // Let them through to fail at the neighbour. It returns the words of the first six only after a good
            // tail from the chip, which may be the chip's keepalive, so the last two can wait 1024 cycles.
            u_neighbour.hold = 1'b0;
            drain();
            for (int i = 0; i < 1500 && u_neighbour.port.drops - neighbour_drops < 8; i++) cycles(1);
            cycles(50);
            read_register(REG_US_DROPS, up_drops);
            abandoned = u_host.port.nulls_abandoned - abandoned;
            progress($sformatf("neighbour dropped %0d, upstream receiver %0d with %0d NULLs cut short",
                               u_neighbour.port.drops - neighbour_drops, up_drops, abandoned));
            if (u_neighbour.port.drops - neighbour_drops + (up_drops > abandoned ? int'(up_drops) - abandoned : 0) < 8)
                fail("a failed foreign READ was neither dropped nor failed downstream");
            write_register(REG_US_DROPS, 16'd0);
            write_register(REG_DS_DROPS, 16'd0);

            // Settle the credits on both links. The failed words come back only with the host's next tail, so the
            // host sends a NULL rather than wait for its keepalive.
            u_host.port.send_null = 1'b1;
            for (int i = 0; i < 1200 && !(u_host.port.available() == US_BUFFER_WORDS && neighbour_settled()); i++)
                cycles(1);
            cycles(50);
            if (u_host.port.available() != US_BUFFER_WORDS || !neighbour_settled())
                fail($sformatf("credits not settled after the failed READs: host %0d, neighbour %0d words returned",
                               u_host.port.available(), count_difference(u_neighbour.port.returned, u_neighbour.port.taken)));

            // Send two writes back to back and free the neighbour 8 cycles into the first. Its NULL takes about 25
            // cycles to reach the chip, so the second write leaves some 30 cycles late. It is then queued and starts
            // before its tail arrives, yet several of its words leave after that tail, whose count comparison would
            // have made up for any word of the packet taken back before it.
            block_forwarding(10'd560);
            u_neighbour.hold_answers = 1'b1;
            writes[0] = make_request(CMD_WRITE, 3'd3, 1'b0, 1'b1, 10'd540, 3'd4);
            writes[1] = make_request(CMD_WRITE, 3'd5, 1'b1, 1'b0, 10'd540, 3'd4);
            for (int n = 0; n < 2; n++) begin
                neighbour_first.delete(writes[n].tag);
                issue(writes[n]);
            end
            for (int i = 0; i < 200 && !u_host.port.sent_first.exists(writes[0].tag); i++) cycles(1);
            cycles(8);
            u_neighbour.hold = 1'b0;
            wait_sent(writes[1].tag);
            expect_credits_home("queued write");

            // Check the second write's timing at the pins
            for (int i = 0; i < 200 && !neighbour_first.exists(writes[1].tag); i++) cycles(1);
            if (!neighbour_first.exists(writes[1].tag)) begin
                fail("the second write never reached the neighbour");
            end else begin
                realtime latency;
                realtime ahead;
                latency = in_cycles(neighbour_first[writes[1].tag] - u_host.port.sent_first[writes[1].tag]);
                ahead = in_cycles(u_host.port.sent_last[writes[1].tag] - neighbour_first[writes[1].tag]);
                progress($sformatf("second write left %0.1f cycles after it began and %0.1f cycles before its tail",
                                   latency, ahead));
                if (latency < PASSTHROUGH_LATENCY + 2)
                    fail("the second write passed straight through, so it was never queued");
                if (ahead <= 0)
                    fail("the second write left after its tail, so it was never forwarded unchecked");
            end

            // Release the answers and read the writes back
            u_neighbour.hold_answers = 1'b0;
            drain();
            for (int n = 0; n < 2; n++)
                issue(make_request(CMD_READ, writes[n].cube, writes[n].vault, writes[n].bank, writes[n].address, 3'd4));
            drain();
        end

        credits_at_own_tail();

        progress("traffic after the errors");
        random_traffic(40, 1'b1, 10'd0, 16);
        drain();
        check_credits(1'b1);
    endtask

    // Wait until the neighbour has started every answer released to it
    task automatic wait_neighbour_sent(input int limit = 600);
        for (int i = 0; i < limit && (u_neighbour.release_count > 0 || u_neighbour.port.tx_queue.size() > 0); i++)
            cycles(1);
    endtask

    // Move the neighbour's newest answer to the front of its queue
    task automatic answer_first(input packet_t request);
        packet_t answer;
        for (int i = 0; i < 2000 && (u_neighbour.answers.size() == 0 || u_neighbour.answers[$].tag != request.tag); i++)
            cycles(1);
        if (u_neighbour.answers.size() == 0 || u_neighbour.answers[$].tag != request.tag) begin
            fail($sformatf("no answer to %s at the neighbour", describe(request)));
            return;
        end
        answer = u_neighbour.answers.pop_back();
        u_neighbour.answers.push_front(answer);
    endtask

    // The host's NULL misread as a local request while the chip's buffer has four words free. A 6-word write
    // waits at the host, and only credit returned for the dropped words would let it start.
    task automatic misread_null_upstream(input bit [7:0] mask);
        packet_t waiting;
        int abandoned;
        progress($sformatf("host NULL misread as %s, buffer 4 words short of full", describe(parse_header(64'(mask)))));
        write_register(REG_US_DROPS, 16'd0);
        abandoned = u_host.port.nulls_abandoned;

        // Fill the chip's buffer behind the held neighbour
        u_neighbour.hold = 1'b1;
        for (int n = 0; n < 4; n++) issue(make_request(CMD_WRITE, 3'(3 + n % 3), 1'b0, 1'(n), 10'(40 + 8 * n), 3'd4));
        for (int i = 0; i < 1000 && u_host.port.tx_queue.size() > 0; i++) cycles(1);
        cycles(150);
        if (u_host.port.available() != US_BUFFER_WORDS - 12)
            fail($sformatf("host holds %0d credits with 12 words waiting in the chip", u_host.port.available()));

        // Misread NULL, then a write one packet past the credit limit
        waiting = make_request(CMD_WRITE, 3'd4, 1'b1, 1'b0, 10'd80, 3'd4);
        issue(waiting);
        u_host.port.misread_next_tx_null = mask;
        u_host.port.send_null = 1'b1;
        cycles(300);
        if (u_host.port.sent_first.exists(waiting.tag)) fail("a write left the host on credit returned for a dropped packet");
        u_neighbour.hold = 1'b0;
        drain();
        cycles(40);
        expect_drops(REG_US_DROPS, 1, u_host.port.nulls_abandoned - abandoned, "misread NULL upstream");
    endtask

    // The host's NULL misread as a foreign READ behind a held neighbour. Its two words wait in the chip's buffer
    // although the host never charged them, so a write sent on the host's last four credits overflows the buffer.
    // The write must be dropped and counted, the READ must fail its CRC at the neighbour, and the credits of both
    // must come back once traffic stops.
    task automatic misread_null_foreign();
        packet_t lost;
        packet_t retry;
        bit neighbour_drops_allowed;
        int neighbour_drops;
        int abandoned;
        progress("host NULL misread as a foreign READ, buffer 4 words short of full");
        write_register(REG_US_DROPS, 16'd0);
        abandoned = u_host.port.nulls_abandoned;
        neighbour_drops = u_neighbour.port.drops;
        neighbour_drops_allowed = u_neighbour.port.drops_allowed;
        u_neighbour.port.drops_allowed = 1'b1;

        // Fill the chip's buffer behind the held neighbour
        u_neighbour.hold = 1'b1;
        for (int n = 0; n < 4; n++) issue(make_request(CMD_WRITE, 3'(3 + n % 3), 1'b1, 1'(n), 10'(120 + 8 * n), 3'd4));
        for (int i = 0; i < 1000 && u_host.port.tx_queue.size() > 0; i++) cycles(1);
        cycles(150);
        if (u_host.port.available() != US_BUFFER_WORDS - 12)
            fail($sformatf("host holds %0d credits with 12 words waiting in the chip", u_host.port.available()));

        // Misread NULL, then a 4-word write on the host's last credits
        u_host.port.misread_next_tx_null = 8'h50;
        u_host.port.send_null = 1'b1;
        cycles(100);
        lost = make_request(CMD_WRITE, CUBE, 1'b1, 1'b0, 10'd160, 3'd2);
        issue_bad(lost);
        wait_sent(lost.tag);
        cycles(100);

        // Release the neighbour and let both packets settle
        u_neighbour.hold = 1'b0;
        drain();
        cycles(100);
        expect_drops(REG_US_DROPS, 1, u_host.port.nulls_abandoned - abandoned, "write overflowing behind a misread NULL");
        progress($sformatf("neighbour dropped %0d packets", u_neighbour.port.drops - neighbour_drops));
        if (u_neighbour.port.drops - neighbour_drops != 1)
            fail("the misread NULL did not reach the neighbour as one packet that fails its CRC");
        u_neighbour.port.drops_allowed = neighbour_drops_allowed;
        check_credits(1'b1);

        // Retry the lost write as the host does after its time-out, and read it back
        retry = lost;
        retry.tag = board.allocate_tag();
        issue(retry);
        issue(make_request(CMD_READ, CUBE, 1'b1, 1'b0, 10'd160, 3'd2));
        drain();
    endtask

    // Eight host NULLs misread as foreign READs of no words behind the held neighbour. Each is dropped on its second
    // beat, but its first beat waits in the chip to be forwarded, so they hold eight words between them. A local
    // READ then fits the buffer. It may be answered, or dropped and counted, but never both.
    task automatic misread_nulls_before_read();
        packet_t read;
        packet_t retry;
        bit [15:0] count;
        int abandoned;
        int neighbour_drops;
        bit neighbour_drops_allowed;
        progress("eight host NULLs misread as foreign READs of no words, then a local READ");
        write_register(REG_US_DROPS, 16'd0);
        neighbour_drops_allowed = u_neighbour.port.drops_allowed;
        u_neighbour.port.drops_allowed = 1'b1;
        block_forwarding(10'd240);
        abandoned = u_host.port.nulls_abandoned;

        // Send the NULLs one after another
        for (int n = 0; n < 8; n++) begin
            int sent;
            sent = u_host.port.nulls_sent;
            u_host.port.misread_next_tx_null = 8'h10;
            u_host.port.send_null = 1'b1;
            for (int i = 0; i < 200 && u_host.port.nulls_sent == sent; i++) cycles(1);
            if (u_host.port.nulls_sent == sent) fail("the host sent no NULL when asked");
        end
        cycles(40);

        // Send the READ and read the drop count before the neighbour is freed
        read = make_request(CMD_READ, CUBE, 1'b0, 1'b1, 10'd250, 3'd1);
        issue(read);
        wait_sent(read.tag);
        cycles(100);
        read_register(REG_US_DROPS, count);
        if (u_host.port.nulls_abandoned != abandoned)
            fail("the host cut a NULL short during the misread NULLs, so the case went untested");
        progress($sformatf("US_DROPS reads %0d after eight misread NULLs and the READ", count));
        if (count == 9) begin
            if (!board.outstanding.exists(read.tag)) fail($sformatf("READ tag %0d answered although counted as dropped", read.tag));
            board.outstanding.delete(read.tag);
            forbidden_tags.push_back(read.tag);
        end else if (count != 8) begin
            fail($sformatf("US_DROPS reads %0d after eight misread NULLs and a good READ, expected 8 or 9", count));
        end

        // Free the neighbour. The chip forwards the eight lone first beats as downstream credit comes back, which
        // for the last ones is the neighbour's keepalive NULL, and the neighbour drops each of them.
        neighbour_drops = u_neighbour.port.drops;
        u_neighbour.hold = 1'b0;
        for (int i = 0; i < 3000 && u_neighbour.port.drops - neighbour_drops < 8; i++) cycles(1);
        progress($sformatf("neighbour dropped %0d packets", u_neighbour.port.drops - neighbour_drops));

        // Repeat the READ as the host does after its time-out, beside a foreign one
        retry = read;
        retry.tag = board.allocate_tag();
        issue(retry);
        issue(make_request(CMD_READ, 3'd3, 1'b0, 1'b1, 10'd250, 3'd1));
        drain();
        cycles(100);
        u_neighbour.port.drops_allowed = neighbour_drops_allowed;
        write_register(REG_US_DROPS, 16'd0);
        check_credits(1'b1);
    endtask

    // The neighbour's NULL misread as a 1-word READ_RESP while the FIFO has two or three words free
    task automatic misread_null_downstream();
        packet_t request;
        int abandoned;
        int quiet;
        int free_words;
        progress("neighbour NULL misread as READ_RESP, FIFO a few words short of full");
        write_register(REG_DS_DROPS, 16'd0);
        abandoned = u_neighbour.port.nulls_abandoned;

        // Collect answers while the host holds its buffer full
        u_host.hold = 1'b1;
        u_neighbour.hold_answers = 1'b1;
        for (int n = 0; n < 100; n++) issue_paced(make_request(CMD_READ, 3'(3 + n % 3), 1'(n), 1'(n >> 1), 10'(n * 4), 3'd4), 4);
        for (int i = 0; i < 4000 && u_neighbour.answers.size() < 100; i++) cycles(1);

        // Release 6-word answers while eight words are free
        quiet = 0;
        while (quiet < 300 && u_neighbour.answers.size() > 0) begin
            if (u_neighbour.port.available() >= 8) begin
                u_neighbour.release_count = 1;
                wait_neighbour_sent();
                quiet = 0;
            end else begin
                quiet++;
            end
            cycles(1);
        end

        // Top up with 2-word answers
        for (int n = 0; n < 4 && u_neighbour.port.available() >= 4; n++) begin
            request = make_request(CMD_WRITE, 3'd5, 1'b0, 1'b1, 10'd300, 3'd1);
            issue(request);
            answer_first(request);
            u_neighbour.release_count = 1;
            wait_neighbour_sent();
            cycles(60);
        end
        free_words = u_neighbour.port.available();
        progress($sformatf("FIFO holds all but %0d words", free_words));
        if (free_words < 2 || free_words > 3) begin
            fail("the FIFO did not fill to two or three free words");
        end else begin
            // An answer one word larger than the space left waits at the neighbour
            request = make_request(CMD_READ, 3'd3, 1'b1, 1'b1, 10'd310, 3'(free_words - 1));
            issue(request);
            answer_first(request);
            u_neighbour.release_count = 1;
            cycles(100);
            u_neighbour.port.misread_next_tx_null = 8'h60;
            u_neighbour.port.send_null = 1'b1;
            cycles(400);
            if (u_neighbour.port.tx_queue.size() == 0)
                fail("a response left the neighbour on credit returned for a dropped packet");

            // Send that answer anyway. Its tail finds the FIFO full, so it must be dropped and never reach the host.
            u_neighbour.lost_tags.push_back(request.tag);
            u_neighbour.port.ignore_credits_next = 1'b1;
            cycles(100);
        end
        u_host.hold = 1'b0;
        u_neighbour.hold_answers = 1'b0;
        drain(30000);
        cycles(100);
        expect_drops(REG_DS_DROPS, 2, u_neighbour.port.nulls_abandoned - abandoned, "misread NULL and overrun downstream");
    endtask

    // Downstream NULL after a response, over the idle time. The response's three words leave the FIFO as it goes
    // upstream, and the NULL that returns them waits until the count has been still for 32 cycles, so the limit
    // allows the response's 24 beats, the wait and 8 cycles for the crossing and the merge.
    localparam int NULL_AFTER_RESPONSE_LIMIT = 3 * 8 + 32 + 8;

    task automatic null_after_long_idle();
        int targets[$];
        int offset;
        realtime low;
        realtime high;
        realtime longest_idle;
        progress("downstream NULL after a response, 40 to 940 idle cycles");
        for (int t = 40; t < 244; t += 60) targets.push_back(t);
        for (int t = 244; t <= 304; t += 4) targets.push_back(t);
        for (int t = 360; t < 500; t += 60) targets.push_back(t);
        for (int t = 500; t <= 560; t += 4) targets.push_back(t);
        for (int t = 620; t < 756; t += 60) targets.push_back(t);
        for (int t = 756; t <= 816; t += 4) targets.push_back(t);
        for (int t = 880; t <= 940; t += 60) targets.push_back(t);
        drain();
        cycles(100);
        u_neighbour.hold_answers = 1'b1;
        offset = 0;
        low = 1.0e9;
        high = 0;
        longest_idle = 0;
        foreach (targets[n]) begin
            packet_t request;
            realtime read_end;
            realtime idle;
            realtime latency;
            int delay;
            int nulls;

            // Forward one READ
            request = make_request(CMD_READ, 3'(3 + n % 3), 1'(n), 1'(n >> 1), 10'(700 + n), 3'd1);
            issue(request);
            for (int i = 0; i < 1000; i++) begin
                if (u_neighbour.answers.size() > 0 && u_neighbour.answers[$].tag == request.tag) break;
                cycles(1);
            end
            cycles(1);
            if (last_forwarded.tag != request.tag) begin
                fail($sformatf("%s did not reach the neighbour", describe(request)));
                break;
            end
            read_end = last_forwarded.last_time;

            // Hold the answer. The first pass holds none and measures the fixed part of the idle time.
            delay = n == 0 ? 0 : targets[n] - offset;
            if (delay < 0) delay = 0;
            cycles(delay);
            u_neighbour.port.sent_last.delete(request.tag);
            nulls = u_neighbour.port.nulls_received;
            u_neighbour.release_count = 1;
            for (int i = 0; i < 400 && u_neighbour.port.nulls_received == nulls; i++) cycles(1);
            if (u_neighbour.port.nulls_received == nulls || !u_neighbour.port.sent_last.exists(request.tag) ||
                u_neighbour.port.last_null_time < u_neighbour.port.sent_last[request.tag]) begin
                fail($sformatf("no NULL downstream after the response to %s", describe(request)));
                break;
            end
            latency = in_cycles(u_neighbour.port.last_null_time - u_neighbour.port.sent_last[request.tag]);
            idle = in_cycles(u_neighbour.port.last_null_time - read_end);
            if (n == 0) offset = int'(idle);
            if (latency < low) low = latency;
            if (latency > high) high = latency;
            if (idle > longest_idle) longest_idle = idle;
            progress($sformatf("NULL %0.1f cycles after the response, %0.0f idle cycles after the READ", latency,
                               idle));
            if (latency > NULL_AFTER_RESPONSE_LIMIT)
                fail($sformatf("downstream NULL %0.1f cycles after the response, later than %0d", latency,
                               NULL_AFTER_RESPONSE_LIMIT));

            // Wait for a quiet link
            wait_answered(request.tag);
            do begin
                nulls = u_neighbour.port.nulls_received;
                cycles(64);
            end while (u_neighbour.port.nulls_received != nulls);
        end
        u_neighbour.hold_answers = 1'b0;
        progress($sformatf("downstream NULL %0.1f to %0.1f cycles after the response, up to %0.0f idle cycles", low,
                           high, longest_idle));
        if (high - low > 8)
            fail($sformatf("downstream NULL delay varies by %0.1f cycles with the idle time", high - low));
        if (longest_idle > 1024 - 48) fail("the longest idle time reached the keepalive");
    endtask

    // A forwarded write cut short at the host's beat 20 leaves the chip as 20 beats. The NULL after it is allowed the
    // same three cycles of slack as the bench ends' NULL cause check.
    localparam int CUT_WRITE_BEATS = 20;
    localparam int NULL_IDLE_LIMIT = 32 + 3;

    // Downstream NULL cut in its tail by a forwarded write that the host then cuts short. The NULL's returned count
    // never reached the neighbour in a whole tail, so the chip must send it again once 32 cycles pass idle.
    task automatic null_cut_in_tail(input int launch_beat);
        packet_t request;
        packet_t write;
        bit [7:0] null_beats[16];
        bit [11:0] limit_before;
        bit [11:0] carried;
        bit found;
        bit drops_allowed;
        int beat;
        int cut_at;
        int idle;
        progress("downstream NULL cut in its tail by a forwarded write that is cut short in turn");
        drain();
        cycles(100);
        drops_allowed = u_neighbour.port.drops_allowed;
        u_neighbour.port.drops_allowed = 1'b1;

        // Fail a response at the chip and send the neighbour's NULL, which returns its six words in one step
        u_neighbour.flip_beats.push_back(47);
        u_neighbour.flip_masks.push_back(8'h80);
        request = make_request(CMD_READ, 3'd4, 1'b0, 1'b1, 10'd720, 3'd4);
        u_neighbour.port.sent_last.delete(request.tag);
        issue(request);
        for (int i = 0; i < 1000 && !u_neighbour.port.sent_last.exists(request.tag); i++) cycles(1);
        u_neighbour.port.send_null = 1'b1;

        // Find the chip's NULL that returns them
        found = 1'b0;
        for (int i = 0; i < 400 && !found; i++) begin
            @(negedge ds_tx_clk);
            found = ds_tx_frame && ds_tx_data[5:3] == CMD_NULL;
        end
        limit_before = u_neighbour.port.limit;
        if (!found) begin
            fail("no downstream NULL after a failed response, so the case went untested");
            u_neighbour.port.drops_allowed = drops_allowed;
            return;
        end

        // Launch the write so that its frame lands in the NULL's tail, after the returned count
        write = make_request(CMD_WRITE, 3'd5, 1'b1, 1'b0, 10'd720, 3'd4);
        write.data[1][63:32] = 32'd0;
        write.extra_frame_beat = CUT_WRITE_BEATS;
        beat = 0;
        cut_at = -1;
        null_beats[0] = ds_tx_data;
        while (cut_at < 0 && beat < 40) begin
            if (beat == launch_beat) issue_bad(write);
            @(negedge ds_tx_clk);
            beat++;
            if (ds_tx_frame) cut_at = beat;
            else if (beat < 16) null_beats[beat] = ds_tx_data;
        end
        carried = {null_beats[9][3:0], null_beats[8]};
        progress($sformatf("write cut the NULL at beat %0d, after returned %0d, neighbour's limit %0d", cut_at,
                           carried, limit_before));
        if (cut_at < 10 || cut_at > 15 || carried == limit_before) begin
            fail("the write did not cut the NULL after a new returned count, so the case went untested");
            u_neighbour.port.drops_allowed = drops_allowed;
            drain();
            return;
        end

        // Expect the next NULL after the write's 20 beats and 32 idle cycles
        found = 1'b0;
        for (idle = 0; idle < 1200 && !found; idle++) begin
            @(negedge ds_tx_clk);
            found = ds_tx_frame && ds_tx_data[5:3] == CMD_NULL;
        end
        idle = idle - CUT_WRITE_BEATS;
        progress($sformatf("next downstream NULL %0d cycles after the cut write's last beat", idle));
        if (!found || idle > NULL_IDLE_LIMIT)
            fail($sformatf("downstream NULL %0d cycles after a cut write, later than %0d, though the NULL it cut carried returned %0d",
                           idle, NULL_IDLE_LIMIT, carried));
        cycles(30);
        if (u_neighbour.port.limit != carried)
            fail($sformatf("neighbour's limit %0d after the chip's NULL, expected %0d", u_neighbour.port.limit, carried));
        u_neighbour.port.drops_allowed = drops_allowed;
        drain();
    endtask

    // Foreign writes of all ones, then of all zeros, wait in the upstream receiver's 128-byte buffer behind the held
    // neighbour. Every foreign byte takes the next slot, so the bench's count of foreign bytes sent, modulo 128,
    // names one fixed slot whatever slot the count starts at. A round sends 28 words, so each backlog starts 12
    // words further round the buffer and four rounds put data bytes of each value into every slot.
    localparam int BUFFER_BYTES = 8 * US_BUFFER_WORDS;
    localparam int BACKLOG_ROUNDS = 4;

    task automatic backlog_through_every_slot();
        bit carried[2][BUFFER_BYTES];
        int reached[2];
        int position;
        progress("foreign writes of all ones and all zeros waiting in every slot of the upstream buffer");
        position = 0;
        for (int round = 0; round < 2 * BACKLOG_ROUNDS; round++) begin
            packet_t backlog[$];
            bit value;
            bit held;
            int start;
            value = round < BACKLOG_ROUNDS;

            // Wait for the neighbour's whole buffer
            for (int i = 0; i < 2000 && !neighbour_settled(); i++) cycles(1);
            cycles(60);

            // Fill the neighbour with two forwarded 6-word writes
            block_forwarding(10'd360);
            position += 2 * 8 * BIGGEST_PACKET;

            // Queue 6, 6 and 4 words behind them, the host's whole credit
            start = position;
            for (int n = 0; n < 3; n++) begin
                packet_t request;
                request = make_request(CMD_WRITE, 3'(3 + n), 1'b0, 1'(n), 10'(380 + 8 * n), n < 2 ? 3'd4 : 3'd2);
                for (int i = 0; i < 4; i++) request.data[i] = {64{value}};
                request_forwarded.delete(request.tag);
                forward_expected[request.tag] = request;
                issue(request);
                backlog.push_back(request);
                position += 8 * (int'(request.length) + 2);
            end
            foreach (backlog[n]) wait_sent(backlog[n].tag);
            cycles(20);

            // Count the data bytes only if the whole backlog waited
            held = u_neighbour.port.occupancy == 12 && u_host.port.available() == 0;
            foreach (backlog[n]) if (request_forwarded.exists(backlog[n].tag)) held = 1'b0;
            if (!held) begin
                fail($sformatf("backlog round %0d did not wait whole: neighbour holds %0d words, host %0d credits",
                               round, u_neighbour.port.occupancy, u_host.port.available()));
            end else begin
                foreach (backlog[n]) begin
                    for (int b = 8; b < 8 * (int'(backlog[n].length) + 1); b++)
                        carried[value][(start + b) % BUFFER_BYTES] = 1'b1;
                    start += 8 * (int'(backlog[n].length) + 2);
                end
            end

            // Release the neighbour and let the backlog drain
            u_neighbour.hold = 1'b0;
            drain();
        end
        if (forward_expected.size() != 0)
            fail($sformatf("%0d backlog writes never reached the neighbour", forward_expected.size()));

        // Report the slots reached
        reached = '{0, 0};
        foreach (carried[value, slot]) reached[value] += carried[value][slot];
        progress($sformatf("backlog data bytes through the upstream buffer: 0xFF in %0d of %0d slots, 0x00 in %0d",
                           reached[1], BUFFER_BYTES, reached[0]));
        if (reached[1] != BUFFER_BYTES || reached[0] != BUFFER_BYTES)
            fail("the backlog did not carry both data values through every slot of the upstream buffer");
    endtask

    // Credit exhaustion and recovery
    task automatic test_credits();
        packet_t request;
        packet_t good;
        realtime gap;
        int low;
        u_host.port.corrupt_next_rx_null = 1'b1;
        u_host.port.corrupt_next_tx_null = 1'b1;
        bring_up(1'b1);
        gap = in_cycles(u_host.port.first_credit_time - u_host.port.bad_null_time);
        progress($sformatf("upstream credits arrived %0.0f cycles after the lost NULL", gap));
        if (u_host.port.bad_null_time == 0) fail("the first NULL after link start was not seen");
        else if (gap > 1024 + 48) fail("no NULL within 1024 cycles of the lost one");
        request = make_request(CMD_READ, CUBE, 1'b0, 1'b0, 10'd0, 3'd1);
        issue(request);
        wait_answered(request.tag);

        progress("zero credits upstream");
        u_host.hold = 1'b1;
        for (int n = 0; n < 80; n++) issue(make_request(CMD_READ, CUBE, 1'(n), 1'(n >> 1), 10'(n * 5), 3'd4));
        low = 100;
        for (int i = 0; i < 1500; i++) begin
            if (u_host.port.available() < low) low = u_host.port.available();
            cycles(1);
        end
        progress($sformatf("host credits fell to %0d with its own buffer full", low));
        if (low >= 2) fail("the chip's buffer never filled");
        u_host.hold = 1'b0;
        drain();

        misread_null_upstream(8'h52);
        misread_null_upstream(8'h9A);
        misread_null_foreign();
        misread_nulls_before_read();
        misread_null_downstream();
        null_after_long_idle();
        null_cut_in_tail(9);

        progress("back-pressure from the neighbour");
        u_neighbour.hold = 1'b1;
        for (int n = 0; n < 3; n++) issue(make_request(CMD_WRITE, 3'(3 + n), 1'b0, 1'b0, 10'(n * 8), 3'd4));
        request = make_request(CMD_READ, CUBE, 1'b1, 1'b0, 10'd77, 3'd1);
        issue(request);
        cycles(400);
        if (!board.outstanding.exists(request.tag)) fail("a local read passed a foreign packet waiting for credits");
        u_neighbour.hold = 1'b0;
        drain();

        // Read back the writes that waited in the upstream receiver's buffer
        for (int n = 0; n < 3; n++) issue(make_request(CMD_READ, 3'(3 + n), 1'b0, 1'b0, 10'(n * 8), 3'd4));
        drain();
        backlog_through_every_slot();

        progress("full downstream FIFO");
        u_host.hold = 1'b1;
        for (int n = 0; n < 100; n++) issue(make_request(CMD_READ, 3'(3 + n % 3), 1'(n), 1'(n >> 1), 10'(n * 3), 3'd4));
        low = DS_BUFFER_WORDS;
        for (int i = 0; i < 8000 && low >= BIGGEST_PACKET; i++) begin
            if (u_neighbour.port.available() < low) low = u_neighbour.port.available();
            cycles(1);
        end
        progress($sformatf("neighbour credits fell to %0d", low));
        if (low >= BIGGEST_PACKET) fail("the downstream FIFO never filled");
        cycles(200);
        u_host.hold = 1'b0;
        drain(30000);

        progress("two corrupted 6-word writes in a row");
        good = make_request(CMD_WRITE, CUBE, 1'b1, 1'b1, 10'd600, 3'd4);
        issue(good);
        drain();
        issue_bad(corrupted(make_request(CMD_WRITE, CUBE, 1'b1, 1'b1, 10'd600, 3'd4), 30, 8'h40));
        issue_bad(corrupted(make_request(CMD_WRITE, CUBE, 1'b1, 1'b1, 10'd600, 3'd4), 44, 8'h01));
        issue(make_request(CMD_READ, CUBE, 1'b1, 1'b1, 10'd600, 3'd4));
        drain();
        random_traffic(30, 1'b1, 10'd590, 16);
        drain();
        check_credits(1'b1);
    endtask

    // The neighbour restarts its end, and a foreign request reaches us_rx_data offset cycles after the last beat of
    // the neighbour's INIT request. The request may leave ahead of the chip's answer, where the neighbour in SYNC
    // discards it, or after the answer on the new credit, but it must leave at the ds_tx pins whole.
    task automatic foreign_after_neighbour_request(input int offset);
        packet_t request;
        realtime request_end;
        int requests;
        int answers;
        string what;
        drain();
        while (u_neighbour.port.sending) cycles(1);
        requests = u_neighbour.port.requests_sent;
        reset_bench_end(1'b1);

        // Wait for the end of the neighbour's request
        for (int i = 0; i < 4000 && u_neighbour.port.requests_sent == requests; i++) #(1.0);
        request_end = $realtime;
        if (u_neighbour.port.requests_sent == requests) begin
            fail("no INIT request from the neighbour after its reset");
            return;
        end

        // Send the foreign request offset cycles later
        answers = u_neighbour.port.far_answers;
        cycles(offset);
        request = make_request(offset % 2 ? CMD_WRITE : CMD_READ, 3'(3 + offset % 3), 1'(offset), 1'(offset >> 1),
                               10'(500 + 4 * offset), 3'(1 + offset % 4));
        ds_whole.delete(request.tag);
        request_forwarded.delete(request.tag);
        issue_uncertain(request);
        wait_sent(request.tag);
        what = $sformatf("%s %0.1f cycles after the neighbour's request", describe(request),
                         in_cycles(u_host.port.sent_first[request.tag] - request_end));

        // Wait for the departure and the chip's answer, then for the neighbour's answer if the request left after it
        for (int i = 0; i < 800 && !ds_whole.exists(request.tag); i++) cycles(1);
        for (int i = 0; i < 200 && u_neighbour.port.far_answers == answers; i++) cycles(1);
        if (!ds_whole.exists(request.tag) || !request_forwarded.exists(request.tag)) begin
            fail($sformatf("%s never left at ds_tx whole", what));
        end else if (request_forwarded[request.tag] < u_neighbour.port.far_start) begin
            progress($sformatf("%s left ahead of the chip's answer", what));
        end else begin
            for (int i = 0; i < 300 && board.outstanding.exists(request.tag); i++) cycles(1);
            progress($sformatf("%s left after the chip's answer", what));
        end
        if (board.outstanding.exists(request.tag)) board.outstanding.delete(request.tag);
    endtask

    // Sweep foreign requests over the neighbour's INIT request at four phases of ds_rx_clk, a quarter cycle apart.
    // The clock runs at the clk_core period in each sweep, so that the offsets keep their place against the request's
    // crossing, which decides whether the chip sees the request before or after the forwarded packet's credit check.
    task automatic foreign_requests_over_init();
        progress("foreign requests 0 to 12 cycles after the neighbour's INIT request, at four ds_rx_clk phases");
        for (int phase = 0; phase < 4; phase++) begin
            if (phase > 0) begin
                u_neighbour.half_period = period / 2.0 * 1.05;
                cycles(5);
            end
            u_neighbour.half_period = period / 2.0;
            for (int offset = 0; offset <= 12; offset++) foreign_after_neighbour_request(offset);
        end
        u_neighbour.half_period = period / 2.0 * 1.0003;
        wait_up(1'b1);
    endtask

    // Last chip of a chain, then a neighbour that starts late
    task automatic test_chain_end();
        packet_t request;
        int nulls;
        u_neighbour.clock_running = 1'b0;
        bring_up(1'b0);
        u_neighbour.port.enabled = 1'b0;

        progress("foreign requests with the downstream link down");
        random_traffic(40, 1'b1, 10'd0, 32);
        for (int n = 0; n < 8; n++) issue(make_request(n % 2 ? CMD_WRITE : CMD_READ, 3'(3 + n % 5), 1'(n), 1'(n >> 1), 10'(n), 3'd4));
        drain();
        request = corrupted(make_request(CMD_READ, 3'd6, 1'b0, 1'b0, 10'd0, 3'd1), 13, 8'h04);
        issue_bad(request);
        issue(make_request(CMD_READ, 3'd6, 1'b0, 1'b0, 10'd0, 3'd1));
        issue_bad(corrupted(make_request(CMD_WRITE, 3'd7, 1'b1, 1'b0, 10'd0, 3'd2), 21, 8'h04));
        issue(make_request(CMD_READ, CUBE, 1'b0, 1'b0, 10'd0, 3'd1));
        drain();
        cycles(200);
        check_credits(1'b0);

        progress("downstream link comes up late");
        u_neighbour.clock_running = 1'b1;
        cycles(40);
        u_neighbour.port.reset_end();
        u_neighbour.port.enabled = 1'b1;
        wait_up(1'b1);

        progress("neighbour restarts its end of the link");
        u_neighbour.port.reset_end();
        wait_up(1'b1, 800);

        // With the FIFO idle, only the keepalive may send a NULL (Hornpipe-AMB interface, Credits)
        cycles(100);
        nulls = u_neighbour.port.nulls_received;
        cycles(1100);
        progress($sformatf("%0d NULLs on the idle downstream link", u_neighbour.port.nulls_received - nulls));
        if (u_neighbour.port.nulls_received - nulls > 2)
            fail("NULLs sent downstream with no change in the returned count");
        foreign_requests_over_init();
        random_traffic(80, 1'b1, 10'd0, 32);
        drain();
        check_credits(1'b1);
    endtask

    // Chip reset of the minimum length, with an access in the first cycle after it
    task automatic pulse_chip_reset(input bit stop_downstream_clock);
        packet_t access;
        assert_chip_reset();
        if (stop_downstream_clock) u_neighbour.clock_running = 1'b0;
        #(100.0);
        rst_n = 1'b1;
        u_neighbour.clock_running = 1'b1;
        access = make_request(CMD_READ, CUBE, 1'b0, 1'b0, 10'd1, 3'd1);
        u_host.port.tx_queue.push_front(access);
        forbidden_tags.push_back(access.tag);
        wait_up(1'b1);
        board.clear_stale();
    endtask

    // Reset the bench end of one link, losing what is in flight
    task automatic reset_bench_end(input bit downstream);
        board.make_stale(downstream);
        if (downstream) begin
            u_neighbour.port.reset_end();
            u_neighbour.answers.delete();
        end else begin
            u_host.port.reset_end();
        end
    endtask

    // Reset the bench end at a beat of the chip's next INIT, if one starts within limit cycles
    task automatic reset_at_chip_init(input bit downstream, input int limit, output bit done, input int beat = 0);
        int resets;
        resets = downstream ? u_neighbour.port.resets_at_init : u_host.port.resets_at_init;
        u_host.port.reset_at_init_beat = beat;
        u_neighbour.port.reset_at_init_beat = beat;
        if (downstream) u_neighbour.port.reset_at_init = 1'b1;
        else u_host.port.reset_at_init = 1'b1;
        for (int i = 0; i < limit && (downstream ? u_neighbour.port.resets_at_init : u_host.port.resets_at_init) == resets; i++)
            cycles(1);
        done = (downstream ? u_neighbour.port.resets_at_init : u_host.port.resets_at_init) != resets;
        u_host.port.reset_at_init = 1'b0;
        u_neighbour.port.reset_at_init = 1'b0;
        u_host.port.reset_countdown = -1;
        u_neighbour.port.reset_countdown = -1;
        if (done) begin
            board.make_stale(downstream);
            if (downstream) u_neighbour.answers.delete();
        end
    endtask

    // Wait for the next request of the bench end, or of the chip, on one link to end
    task automatic wait_bench_request(input bit downstream, input int limit, output bit found);
        int sent;
        sent = downstream ? u_neighbour.port.requests_sent : u_host.port.requests_sent;
        found = 1'b0;
        for (int i = 0; i < limit && !found; i++) begin
            cycles(1);
            found = (downstream ? u_neighbour.port.requests_sent : u_host.port.requests_sent) != sent;
        end
    endtask

    task automatic wait_chip_request(input bit downstream, input int limit, output bit found);
        int seen;
        seen = downstream ? u_neighbour.port.far_requests : u_host.port.far_requests;
        found = 1'b0;
        for (int i = 0; i < limit && !found; i++) begin
            cycles(1);
            found = (downstream ? u_neighbour.port.far_requests : u_host.port.far_requests) != seen;
        end
    endtask

    // Reset the chip's downstream side over SPI. The reset starts after the write's last clock edge.
    task automatic reset_downstream_link();
        write_register(REG_CONTROL, 16'h0001);
        u_neighbour.port.far_link_reset(u_spi.last_rise);
    endtask

    // Chip reset of the minimum length
    task automatic chip_reset();
        assert_chip_reset();
        #(100.0);
        rst_n = 1'b1;
    endtask

    // Traffic after a link start must neither overflow nor lose credits. No packet may be dropped apart from the
    // NULLs that the bench ends cut short.
    task automatic check_traffic(input int span);
        bit [15:0] drops_before[2];
        bit [15:0] drops_after[2];
        int abandoned[2];
        read_register(REG_US_DROPS, drops_before[0]);
        read_register(REG_DS_DROPS, drops_before[1]);
        abandoned[0] = u_host.port.nulls_abandoned;
        abandoned[1] = u_neighbour.port.nulls_abandoned;
        traffic_on = 1'b1;
        cycles(span);
        traffic_on = 1'b0;
        drain();
        check_credits(1'b1);
        board.clear_stale();
        read_register(REG_US_DROPS, drops_after[0]);
        read_register(REG_DS_DROPS, drops_after[1]);
        abandoned[0] = u_host.port.nulls_abandoned - abandoned[0];
        abandoned[1] = u_neighbour.port.nulls_abandoned - abandoned[1];
        if (drops_after[0] - drops_before[0] > abandoned[0] || drops_after[1] - drops_before[1] > abandoned[1])
            fail($sformatf("packets dropped after the link start: US_DROPS %0d to %0d, DS_DROPS %0d to %0d, NULLs cut short %0d and %0d",
                           drops_before[0], drops_after[0], drops_before[1], drops_after[1], abandoned[0], abandoned[1]));
    endtask

    function automatic string end_name(input bit downstream);
        if (downstream) return "neighbour";
        return "host";
    endfunction

    function automatic string chip_side(input bit downstream);
        if (downstream) return "chip's downstream side reset";
        return "chip reset";
    endfunction

    // Reset one bench end twice. The second reset comes gap cycles after the first, or with gap below zero as the
    // chip's answer to the first request starts, so that this answer arrives in the guard time after the second reset.
    task automatic reset_end_twice(input bit downstream, input int gap);
        bit found;
        int ignored;
        string when;
        when = $sformatf("%0d cycles later", gap);
        if (gap < 0) when = "as the chip's answer starts";
        progress($sformatf("%s end reset twice, second reset %s", end_name(downstream), when));
        ignored = downstream ? u_neighbour.port.answers_ignored : u_host.port.answers_ignored;

        reset_bench_end(downstream);
        if (gap >= 0) begin
            cycles(gap);
            reset_bench_end(downstream);
        end else begin
            reset_at_chip_init(downstream, 400, found);
            if (!found) fail("no INIT answer from the chip after the bench end was reset");
        end

        // Whole buffers on both links again
        wait_up(1'b1, 1500);
        cycles(200);
        if (gap < 0 && (downstream ? u_neighbour.port.answers_ignored : u_host.port.answers_ignored) == ignored)
            fail("the chip's answer to the request from before the second reset was not ignored");
        check_traffic(400);
    endtask

    // Reset one bench end between packets on a quiet link. Its INIT request then reaches a chip end in UP, which
    // takes it as a good packet and counts no drop.
    task automatic quiet_bench_end_reset(input bit downstream);
        bit [6:0] address;
        int abandoned;
        int requests;
        progress($sformatf("%s reset between packets on a quiet link", end_name(downstream)));
        address = downstream ? REG_DS_DROPS : REG_US_DROPS;
        drain();
        cycles(100);
        write_register(address, 16'd0);
        abandoned = downstream ? u_neighbour.port.nulls_abandoned : u_host.port.nulls_abandoned;
        requests = downstream ? u_neighbour.port.requests_sent : u_host.port.requests_sent;

        // Reset the bench end while it sends nothing
        while (downstream ? u_neighbour.port.sending : u_host.port.sending) cycles(1);
        reset_bench_end(downstream);
        wait_up(1'b1, 1500);
        board.clear_stale();
        cycles(100);

        abandoned = (downstream ? u_neighbour.port.nulls_abandoned : u_host.port.nulls_abandoned) - abandoned;
        requests = (downstream ? u_neighbour.port.requests_sent : u_host.port.requests_sent) - requests;
        if (requests == 0 || abandoned != 0)
            fail($sformatf("%0d requests and %0d NULLs cut short at the %s, so the case went untested", requests,
                           abandoned, end_name(downstream)));
        expect_drops(address, 0, abandoned, $sformatf("INIT request from the %s to a chip end in UP",
                                                      end_name(downstream)));
    endtask

    // The bench end is reset, and reset again around the chip's answer to its request: at a beat of the answer, or
    // offset cycles after the request's last beat. With lead at zero or more, a foreign write is sent so that the chip
    // starts forwarding it lead cycles before the neighbour's request ends, and the answer waits behind it.
    task automatic reset_around_answer(input bit downstream, input bit at_beat, input int offset, input int lead = -1);
        bit found;
        int ignored;
        string when;
        if (at_beat) when = $sformatf("at beat %0d of the chip's answer", offset);
        else when = $sformatf("%0d cycles after its request", offset);
        if (lead >= 0) when = {when, $sformatf(", foreign write forwarded %0d cycles before the request ends", lead)};
        progress($sformatf("%s reset again %s", end_name(downstream), when));
        ignored = downstream ? u_neighbour.port.answers_ignored : u_host.port.answers_ignored;
        reset_bench_end(downstream);

        // Time the foreign write by the neighbour's own cycle count, allowing five cycles from the host to the chip's
        // downstream pins
        if (lead >= 0) begin
            longint target;
            target = u_neighbour.port.next_request_cycle + INIT_BEATS - lead - 5;
            while (u_neighbour.port.cycle < target) cycles(1);
            issue_uncertain(make_request(CMD_WRITE, 3'd3, 1'b0, 1'b0, 10'(lead), 3'd4));
        end

        // Second reset
        if (at_beat) begin
            reset_at_chip_init(downstream, 600, found, offset);
        end else begin
            wait_bench_request(downstream, 600, found);
            cycles(offset);
            reset_bench_end(downstream);
        end
        if (!found) fail("no INIT from the chip or the bench end after the first reset");
        if (lead >= 0) begin
            cycles(100);
            board.make_stale(1'b1);
        end

        // Restart and traffic
        wait_up(1'b1, 1500);
        if (at_beat && offset == 0 && (downstream ? u_neighbour.port.answers_ignored : u_host.port.answers_ignored) == ignored)
            fail("the chip's answer to the request from before the second reset was not ignored");
        check_traffic(300);
    endtask

    // The chip's side of the link is reset, and the bench end is reset around the chip's request: at a beat of it, or
    // offset cycles after its last beat, while the bench end's answer is on the wire or, with delay, still owed
    task automatic reset_around_request(input bit downstream, input bit at_beat, input int offset, input int delay);
        bit found;
        string when;
        if (at_beat) when = $sformatf("at beat %0d of the chip's request", offset);
        else when = $sformatf("%0d cycles after it", offset);
        if (delay > 0) when = {when, $sformatf(", answer due after %0d", delay)};
        progress($sformatf("%s, %s reset %s", chip_side(downstream), end_name(downstream), when));
        if (downstream) u_neighbour.port.answer_delay = delay;
        else u_host.port.answer_delay = delay;
        if (downstream) reset_downstream_link();
        else chip_reset();

        // Reset the bench end
        if (at_beat) begin
            reset_at_chip_init(downstream, 600, found, offset);
        end else begin
            wait_chip_request(downstream, 600, found);
            cycles(offset);
            reset_bench_end(downstream);
        end
        u_host.port.answer_delay = 0;
        u_neighbour.port.answer_delay = 0;
        if (!found) fail("no request from the chip after its reset");

        // Restart and traffic
        wait_up(1'b1, 1500);
        check_traffic(300);
    endtask

    // The chip's answer to the bench end's first request is taken as bad, so the bench end asks again
    task automatic lost_chip_answer(input bit downstream);
        int sent;
        int answers;
        progress($sformatf("%s reset, the chip's first answer lost", end_name(downstream)));
        sent = downstream ? u_neighbour.port.requests_sent : u_host.port.requests_sent;
        answers = downstream ? u_neighbour.port.far_answers : u_host.port.far_answers;
        if (downstream) u_neighbour.port.corrupt_next_rx_answer = 1'b1;
        else u_host.port.corrupt_next_rx_answer = 1'b1;
        reset_bench_end(downstream);
        wait_up(1'b1, 1500);
        if ((downstream ? u_neighbour.port.requests_sent : u_host.port.requests_sent) - sent != 2)
            fail("the bench end did not go up on the answer to its second request");
        if ((downstream ? u_neighbour.port.far_answers : u_host.port.far_answers) - answers != 2)
            fail("the chip did not answer both requests");
        check_traffic(300);
    endtask

    // The bench end's answer to the chip's first request is corrupted, so the chip asks again
    task automatic lost_bench_answer(input bit downstream);
        bit found;
        progress($sformatf("%s, the %s's first answer corrupted", chip_side(downstream), end_name(downstream)));
        if (downstream) u_neighbour.port.corrupt_next_tx_answer = 1'b1;
        else u_host.port.corrupt_next_tx_answer = 1'b1;
        if (downstream) reset_downstream_link();
        else chip_reset();
        wait_chip_request(downstream, 600, found);
        if (found) wait_chip_request(downstream, 600, found);
        if (!found) fail("the chip did not repeat its request after a corrupted answer");
        wait_up(1'b1, 1500);
        check_traffic(300);
    endtask

    // The chip is reset again while the bench ends' late answers to its first requests are on their way, so the
    // answers arrive in its guard time and must be ignored
    task automatic late_answers_to_chip(input int offset);
        bit found;
        progress($sformatf("chip reset, and reset again %0d cycles after its request while late answers are owed", offset));
        u_host.port.answer_delay = ANSWER_LIMIT - 16;
        u_neighbour.port.answer_delay = ANSWER_LIMIT - 16;
        chip_reset();
        wait_chip_request(1'b0, 600, found);
        if (!found) fail("no request from the chip after its reset");
        cycles(offset);
        chip_reset();
        u_host.port.answer_delay = 0;
        u_neighbour.port.answer_delay = 0;
        wait_up(1'b1, 1500);
        check_traffic(300);
    endtask

    // Answers and requests that the bench ends saw from the chip
    task automatic report_link_start();
        progress($sformatf("upstream: %0d chip answers, longest %0.1f cycles after the request, %0d chip requests, %0d answers ignored",
                           u_host.port.far_answers, u_host.port.far_answer_delay_max, u_host.port.far_requests,
                           u_host.port.answers_ignored));
        progress($sformatf("downstream: %0d chip answers, longest %0.1f cycles after the request, %0d chip requests, %0d answers ignored",
                           u_neighbour.port.far_answers, u_neighbour.port.far_answer_delay_max,
                           u_neighbour.port.far_requests, u_neighbour.port.answers_ignored));
    endtask

    // Resets of either end while INITs of the link start are in flight
    task automatic test_stale_init();
        int beats[3] = '{0, 5, 15};
        int offsets[5] = '{0, 4, 8, 16, 40};
        int late[3] = '{8, 30, 60};
        realtime start;
        realtime granted;
        bring_up(1'b1);

        // With no traffic since the first link start, the chip's returned count is the same after the restart, and
        // only the rule that the first tail after a link start is due sends it
        progress("bench end reset on an idle link");
        for (int downstream = 1; downstream >= 0; downstream--) begin
            start = $realtime;
            reset_bench_end(1'(downstream));
            wait_up(1'b1, 1500);
            granted = downstream ? u_neighbour.port.first_credit_time : u_host.port.first_credit_time;
            progress($sformatf("%s: credits granted %0.0f cycles after its reset", end_name(1'(downstream)),
                               in_cycles(granted - start)));
            if (granted == 0 || in_cycles(granted - start) > START_CYCLES)
                fail($sformatf("credits not granted within %0d cycles of the %s's reset", START_CYCLES,
                               end_name(1'(downstream))));
        end

        start_background_traffic();
        u_host.port.drops_allowed = 1'b1;
        u_neighbour.port.drops_allowed = 1'b1;

        progress("bench end reset again around the chip's answer");
        for (int downstream = 1; downstream >= 0; downstream--) begin
            foreach (beats[i]) reset_around_answer(1'(downstream), 1'b1, beats[i]);
            foreach (offsets[i]) reset_around_answer(1'(downstream), 1'b0, offsets[i]);
        end
        reset_around_answer(1'b1, 1'b1, 0, 8);
        reset_around_answer(1'b1, 1'b1, 5, 40);
        reset_around_answer(1'b1, 1'b0, 30, 8);
        reset_around_answer(1'b1, 1'b0, 80, 2);

        progress("bench end reset around the chip's request");
        for (int downstream = 1; downstream >= 0; downstream--) begin
            reset_around_request(1'(downstream), 1'b1, 0, 0);
            reset_around_request(1'(downstream), 1'b1, 8, 0);
            reset_around_request(1'(downstream), 1'b0, 4, 0);
            reset_around_request(1'(downstream), 1'b0, 12, 0);
            reset_around_request(1'(downstream), 1'b0, 40, 0);
            reset_around_request(1'(downstream), 1'b0, 30, 60);
        end

        progress("two requests before an answer");
        for (int downstream = 1; downstream >= 0; downstream--) begin
            lost_chip_answer(1'(downstream));
            lost_bench_answer(1'(downstream));
        end

        progress("chip reset while answers to its requests are owed");
        foreach (late[i]) late_answers_to_chip(late[i]);

        report_link_start();
        if (u_host.port.answers_ignored == 0 || u_neighbour.port.answers_ignored == 0)
            fail("no stale answer from the chip reached a bench end in its guard time");
    endtask

    // Chip reset at each cycle around a counted drop
    task automatic reset_over_drop();
        packet_t request;
        bit [15:0] counts[2];
        int abandoned[2];
        progress("chip reset 0 to 16 cycles after a corrupted request");
        for (int offset = 0; offset <= 16; offset++) begin
            request = corrupted(make_request(CMD_READ, CUBE, 1'b0, 1'b1, 10'(200 + offset), 3'd1), 12, 8'h01);
            send_bad(request);
            wait_sent(request.tag);

            // Reset mid-cycle, clear of the edges
            cycles(offset);
            #(period / 2.0);
            chip_reset();
            abandoned[0] = u_host.port.nulls_abandoned;
            abandoned[1] = u_neighbour.port.nulls_abandoned;
            wait_up(1'b1);
            board.clear_stale();
            read_register(REG_US_DROPS, counts[0]);
            read_register(REG_DS_DROPS, counts[1]);
            abandoned[0] = u_host.port.nulls_abandoned - abandoned[0];
            abandoned[1] = u_neighbour.port.nulls_abandoned - abandoned[1];
            progress($sformatf("reset %0d cycles after a corrupted request: US_DROPS %0d, DS_DROPS %0d", offset,
                               counts[0], counts[1]));
            if (counts[0] > abandoned[0] || counts[1] > abandoned[1])
                fail($sformatf("drop counters not cleared by a chip reset, %0d and %0d NULLs cut short since",
                               abandoned[0], abandoned[1]));
        end

        // Count one without a reset
        request = corrupted(make_request(CMD_READ, CUBE, 1'b0, 1'b1, 10'd220, 3'd1), 12, 8'h01);
        abandoned[0] = u_host.port.nulls_abandoned;
        send_bad(request);
        wait_sent(request.tag);
        cycles(40);
        expect_drops(REG_US_DROPS, 1, u_host.port.nulls_abandoned - abandoned[0], "corrupted request without a reset");
    endtask

    // Each vault's first write after a chip reset fails its check, so its data queue rewinds before any write has
    // committed there. Writes ahead of the reset leave the queues away from zero, and the good writes that follow
    // must be read back whole.
    task automatic writes_across_reset();
        packet_t writes[$];
        int abandoned;
        progress("chip reset between writes, a failed write first on each vault after it");
        for (int round = 0; round < 2; round++) begin
            // Move the write data queues
            for (int n = 0; n < 4; n++)
                issue(make_request(CMD_WRITE, CUBE, 1'(n), 1'(n >> 1), 10'(300 + 8 * n), 3'(1 + (n + round) % 4)));
            drain();
            cycles(20);

            // Reset with nothing in flight
            #(period / 2.0);
            chip_reset();
            wait_up(1'b1);
            board.clear_stale();
            abandoned = u_host.port.nulls_abandoned;

            // Fail a write on each vault
            for (int vault = 0; vault < 2; vault++)
                send_bad(corrupted(make_request(CMD_WRITE, CUBE, 1'(vault), 1'(round), 10'(320 + 8 * vault), 3'd3), 19,
                                   8'h80));

            // Write known data and read it back
            writes.delete();
            for (int n = 0; n < 4; n++) begin
                writes.push_back(make_request(CMD_WRITE, CUBE, 1'(n), 1'(n >> 1), 10'(300 + 8 * n),
                                              3'(4 - (n + round) % 4)));
                issue(writes[n]);
            end
            drain();
            foreach (writes[n])
                issue(make_request(CMD_READ, CUBE, writes[n].vault, writes[n].bank, writes[n].address, writes[n].length));
            drain();
            cycles(40);
            expect_drops(REG_US_DROPS, 2, u_host.port.nulls_abandoned - abandoned,
                         $sformatf("failed writes after reset %0d", round));
        end
    endtask

    // A foreign READ waits for downstream credit behind the held neighbour, with local requests queued behind it.
    // The downstream link is then reset and the neighbour never answers again, so the READ, whose CRC passed, must
    // get ERROR_RESP and the local requests must go on.
    task automatic foreign_read_over_hung_link();
        packet_t read;
        packet_t behind[$];
        realtime reset_time;
        progress("foreign READ waiting for credit over a downstream link reset, neighbour hung");
        drain();

        // Fill the neighbour, whose held writes are lost with it
        block_forwarding(10'd880);
        board.make_stale(1'b1);

        // Queue the READ and four local requests
        read = make_request(CMD_READ, 3'd4, 1'b0, 1'b1, 10'd896, 3'd2);
        request_forwarded.delete(read.tag);
        board.expect_request(read, EXPECT_ERROR);
        u_host.port.tx_queue.push_back(read);
        for (int n = 0; n < 4; n++) begin
            behind.push_back(make_request(n % 2 ? CMD_WRITE : CMD_READ, CUBE, 1'(n >> 1), 1'(n), 10'(900 + 4 * n),
                                          3'(n + 1)));
            issue(behind[n]);
        end
        wait_sent(behind[3].tag);
        cycles(40);
        if (request_forwarded.exists(read.tag))
            fail("the foreign READ left before the link reset, so the case went untested");

        // Hang the neighbour and reset the link
        u_neighbour.port.enabled = 1'b0;
        u_neighbour.answers.delete();
        reset_downstream_link();
        reset_time = $realtime;
        for (int i = 0; i < 1000 && board.pending() > 0; i++) cycles(1);
        progress($sformatf("%0d of five requests answered %0.0f cycles after the link reset", 5 - board.pending(),
                           in_cycles($realtime - reset_time)));
        if (board.outstanding.exists(read.tag)) fail($sformatf("no ERROR_RESP for the waiting %s", describe(read)));
        foreach (behind[n]) begin
            if (board.outstanding.exists(behind[n].tag))
                fail($sformatf("no response for %s queued behind it", describe(behind[n])));
        end

        // Bring the neighbour back
        u_neighbour.hold = 1'b0;
        u_neighbour.port.reset_end();
        u_neighbour.port.enabled = 1'b1;
        wait_up(1'b1, 1500);
        drain();
        board.clear_stale();
    endtask

    // Expect ERROR_RESP for a foreign request, whatever the link state when it is queued
    task automatic issue_refused(packet_t request);
        request_forwarded.delete(request.tag);
        response_started.delete(request.tag);
        board.expect_request(request, EXPECT_ERROR);
        u_host.port.tx_queue.push_back(request);
    endtask

    // Hang the neighbour and reset the link
    task automatic hang_neighbour_over_reset();
        u_neighbour.port.enabled = 1'b0;
        u_neighbour.answers.delete();
        reset_downstream_link();
    endtask

    // Bring the neighbour back
    task automatic revive_neighbour();
        u_neighbour.hold = 1'b0;
        u_neighbour.port.reset_end();
        u_neighbour.port.enabled = 1'b1;
        wait_up(1'b1, 1500);
        drain();
        board.clear_stale();
    endtask

    // Foreign packets waiting for credit over a downstream link reset, neighbour hung: two good ones, one with a
    // corrupted CRC, and a foreign WRITE whose beats are still arriving when CONTROL takes effect, then a foreign
    // READ cut to its first beat by a length out of range. Local requests follow each group.
    task automatic foreign_packets_over_hung_link();
        packet_t waiting[$];
        packet_t failing;
        packet_t arriving;
        packet_t cut;
        packet_t behind[$];
        realtime last_rise;
        realtime started;
        realtime ended;
        progress("foreign packets waiting or arriving over a downstream link reset, neighbour hung");
        drain();
        block_forwarding(10'd880);
        board.make_stale(1'b1);

        // Hold the host's NULLs, so that none is cut short and counted
        u_host.port.hold_null = 1'b1;
        while (u_host.port.sending) cycles(1);
        write_register(REG_US_DROPS, 16'd0);

        // Queue two foreign requests and a corrupted one
        waiting.push_back(make_request(CMD_READ, 3'd4, 1'b0, 1'b1, 10'd896, 3'd2));
        waiting.push_back(make_request(CMD_WRITE, 3'd5, 1'b1, 1'b0, 10'd900, 3'd1));
        foreach (waiting[n]) issue_refused(waiting[n]);
        failing = corrupted(make_request(CMD_READ, 3'd3, 1'b1, 1'b1, 10'd904, 3'd1), 13, 8'h01);
        send_bad(failing);
        wait_sent(failing.tag);
        cycles(20);
        foreach (waiting[n]) begin
            if (request_forwarded.exists(waiting[n].tag))
                fail($sformatf("%s left before the link reset, so the case went untested", describe(waiting[n])));
        end

        // Start the foreign WRITE two SPI clocks before the last rising edge of the CONTROL write. The write takes
        // effect a few cycles after that edge, behind the request synchronizer, well inside the 48 beats.
        arriving = make_request(CMD_WRITE, 3'd6, 1'b0, 1'b0, 10'd908, 3'd4);
        for (int n = 0; n < 3; n++)
            behind.push_back(make_request(n == 1 ? CMD_WRITE : CMD_READ, CUBE, 1'b1, 1'(n == 0), 10'd912, 3'(n + 1)));
        fork
            hang_neighbour_over_reset();
            begin
                repeat (30) @(posedge spi_sck);
                issue_refused(arriving);
                foreach (behind[n]) issue(behind[n]);
            end
        join
        last_rise = u_spi.last_rise;

        // Check that the write straddled the CONTROL write
        wait_sent(arriving.tag);
        started = in_cycles(u_host.port.sent_first[arriving.tag] - last_rise);
        ended = in_cycles(u_host.port.sent_last[arriving.tag] - last_rise);
        progress($sformatf("foreign WRITE sent from %0.1f to %0.1f cycles around the last SPI edge", started, ended));
        if (started > -8 || ended < 16)
            fail("the foreign WRITE did not straddle the CONTROL write, so the case went untested");

        // Expect ERROR_RESP for each good one after its tail, and nothing for the corrupted one
        for (int i = 0; i < 1500 && board.pending() > 0; i++) cycles(1);
        waiting.push_back(arriving);
        foreach (waiting[n]) begin
            if (board.outstanding.exists(waiting[n].tag))
                fail($sformatf("no ERROR_RESP for the waiting %s", describe(waiting[n])));
        end
        if (!response_started.exists(arriving.tag) || response_started[arriving.tag] < u_host.port.sent_last[arriving.tag])
            fail($sformatf("ERROR_RESP for %s missing or ahead of its tail", describe(arriving)));
        foreach (behind[n]) begin
            if (board.outstanding.exists(behind[n].tag))
                fail($sformatf("no response for %s sent behind them", describe(behind[n])));
        end
        expect_drops(REG_US_DROPS, 1, 0, "foreign request with a corrupted CRC drained");
        u_host.port.hold_null = 1'b0;
        revive_neighbour();

        // Leave only the first beat of a foreign READ in the buffer, as the last foreign packet there. The drain
        // reads that beat and must then wait for bytes that never come.
        progress("foreign READ cut to its first beat by its length, waiting over a downstream link reset");
        block_forwarding(10'd920);
        board.make_stale(1'b1);
        u_host.port.hold_null = 1'b1;
        while (u_host.port.sending) cycles(1);
        write_register(REG_US_DROPS, 16'd0);
        cut = make_request(CMD_READ, 3'd4, 1'b1, 1'b0, 10'd936, 3'd5);
        send_bad(cut);
        behind.delete();
        behind.push_back(make_request(CMD_READ, CUBE, 1'b0, 1'b1, 10'd940, 3'd2));
        issue(behind[0]);
        wait_sent(behind[0].tag);
        cycles(40);
        if (!board.outstanding.exists(behind[0].tag) || request_forwarded.exists(cut.tag))
            fail("the READ cut short did not wait for credit ahead of a local READ, so the case went untested");
        hang_neighbour_over_reset();
        for (int i = 0; i < 1000 && board.pending() > 0; i++) cycles(1);
        if (board.outstanding.exists(behind[0].tag))
            fail($sformatf("no response for %s sent behind a foreign READ cut short", describe(behind[0])));
        expect_drops(REG_US_DROPS, 1, 0, "foreign READ with a length out of range drained");

        // Check that foreign traffic goes on once the link is up again
        u_host.port.hold_null = 1'b0;
        revive_neighbour();
        for (int n = 0; n < 2; n++) issue(make_request(n ? CMD_READ : CMD_WRITE, 3'd3, 1'b0, 1'b1, 10'd944, 3'd4));
        drain();
        board.clear_stale();
    endtask

    task automatic test_resets();
        bit [15:0] value;
        int gaps[4] = '{-1, 6, 30, 70};
        bring_up(1'b1, 64, START_CHIP_FIRST);
        u_host.port.drops_allowed = 1'b1;
        u_neighbour.port.drops_allowed = 1'b1;
        start_background_traffic();

        reset_over_drop();
        writes_across_reset();

        progress("chip reset alone in mid-traffic");
        for (int round = 0; round < 3; round++) begin
            traffic_on = 1'b1;
            cycles($urandom_range(100, 300));
            traffic_on = 1'b0;
            @(posedge us_rx_clk);
            #($urandom_range(0, 9) * 1.0);
            u_host.port.answer_delay = round == 2 ? ANSWER_LIMIT - 8 : 0;
            pulse_chip_reset(1'b0);
            progress($sformatf("round %0d: links up again", round));
        end
        u_host.port.answer_delay = 0;
        traffic_on = 1'b1;
        cycles(200);
        traffic_on = 1'b0;
        drain();

        foreach (gaps[i]) begin
            traffic_on = 1'b1;
            cycles(150);
            traffic_on = 1'b0;
            reset_end_twice(1'b0, gaps[i]);
            traffic_on = 1'b1;
            cycles(150);
            traffic_on = 1'b0;
            reset_end_twice(1'b1, gaps[i]);
        end

        quiet_bench_end_reset(1'b0);
        quiet_bench_end_reset(1'b1);

        progress("downstream link reset in mid-traffic");
        traffic_on = 1'b1;
        cycles(200);
        foreign_uncertain = 1'b1;
        board.make_stale(1'b1);
        reset_downstream_link();
        board.make_stale(1'b1);
        for (int i = 0; i < 20; i++) begin
            read_register(REG_CONTROL, value);
            if (!value[0]) break;
        end
        if (value[0]) fail("CONTROL bit 0 stays set");
        for (int i = 0; i < 20; i++) begin
            read_register(REG_STATUS, value);
            if (value[1]) break;
        end
        if (!value[1]) fail("downstream link not up again after its reset");
        cycles(300);
        traffic_on = 1'b0;
        foreign_uncertain = 1'b0;
        drain();
        board.clear_stale();
        traffic_on = 1'b1;
        cycles(300);
        traffic_on = 1'b0;
        drain();

        // Sixteen foreign reads return as 6-word responses that leave the FIFO back to back, and the reset request
        // lands among them, so it must wait for the packet that the merge has started
        for (int n = 0; n < 16; n++) issue(make_request(CMD_WRITE, 3'd3, 1'(n), 1'(n >> 1), 10'(100 + 4 * n), 3'd4));
        drain();
        for (int round = 0; round < 3; round++) begin
            progress($sformatf("downstream link reset while responses leave the FIFO, round %0d", round));
            for (int n = 0; n < 16; n++)
                issue_uncertain(make_request(CMD_READ, 3'd3, 1'(n), 1'(n >> 1), 10'(100 + 4 * n), 3'd4));
            cycles(16 * round);
            board.make_stale(1'b1);
            reset_downstream_link();
            for (int i = 0; i < 20; i++) begin
                read_register(REG_CONTROL, value);
                if (!value[0]) break;
            end
            if (value[0]) fail("CONTROL bit 0 stays set");
            for (int i = 0; i < 20; i++) begin
                read_register(REG_STATUS, value);
                if (value[1]) break;
            end
            if (!value[1]) fail("downstream link not up again after its reset");
            drain();
            board.clear_stale();
        end

        foreign_read_over_hung_link();
        foreign_packets_over_hung_link();

        progress("SPI frames cut short at every bit");
        traffic_on = 1'b1;
        write_register(REG_SCRATCH, 16'h1234);
        for (int cut = 1; cut < 32; cut++) u_spi.transfer(1'b0, REG_SCRATCH, 16'hFF00 ^ 16'(cut), value, cut);
        for (int cut = 4; cut < 32; cut += 9) u_spi.transfer(1'b1, REG_ID, 16'd0, value, cut);
        expect_register(REG_SCRATCH, 16'hFFFF, 16'h1234, "SCRATCH after frames cut short");
        expect_register(REG_ID, 16'hFFFF, 16'h4850, "ID after frames cut short");
        traffic_on = 1'b0;
        drain();

        progress("chip reset released over a downstream response crossing");
        for (int phase = 0; phase < 8; phase++) begin
            bit [7:0] tag;
            for (int n = 0; n < 4; n++) issue(make_request(CMD_READ, 3'(3 + n % 3), 1'(n), 1'(phase), 10'(n * 9), 3'd4));
            for (int i = 0; i < 500 && u_neighbour.port.tx_queue.size() == 0; i++) cycles(1);
            tag = u_neighbour.port.tx_queue[0].tag;
            u_neighbour.port.sent_last.delete(tag);
            for (int i = 0; i < 500 && !u_neighbour.port.sent_last.exists(tag); i++) #(1.0);
            #(phase * period * 0.65);
            pulse_chip_reset(phase % 2 == 1);
            drain();
        end

        // A foreign request that meets the downstream link in reset gets ERROR_RESP
        progress("all resets together");
        traffic_on = 1'b1;
        cycles(150);
        foreign_uncertain = 1'b1;
        board.make_stale(1'b1);
        reset_downstream_link();
        board.make_stale(1'b1);
        fork
            u_spi.transfer(1'b0, REG_SCRATCH, 16'h5A5A, value, 12);
            begin
                #(300.0);
                traffic_on = 1'b0;
                pulse_chip_reset(1'b1);
            end
        join
        expect_register(REG_CONTROL, 16'h0001, 16'h0000, "CONTROL after all resets");
        foreign_uncertain = 1'b0;
        traffic_on = 1'b1;
        cycles(300);
        traffic_on = 1'b0;
        drain();
        check_credits(1'b1);
        report_link_start();
    endtask

    // One launch cycle of the bench end on one link
    task automatic bench_end_cycle(input bit downstream);
        if (downstream) @(posedge ds_rx_clk);
        else @(posedge us_rx_clk);
    endtask

    // The chip's side of one link is reset while the bench end stays up. The bench end starts a NULL lead beats
    // before it owes the answer to the chip's request, so the answer's frame cuts that NULL short at the chip while
    // the chip is in SYNC. With lead at zero no NULL is sent, which gives the count without a cut.
    task automatic cut_null_in_sync(input bit downstream, input int lead);
        bit [6:0] address;
        bit [15:0] count;
        bit [15:0] other;
        bit cut;
        bit host_drops_allowed;
        bit neighbour_drops_allowed;
        string what;
        realtime launch_period;
        realtime reset_end;
        realtime seen_before;
        realtime request_start;
        realtime request_end;
        realtime null_start;
        realtime answer_start;
        realtime chip_null;
        longint null_cycle;
        longint answer_cycle;
        int abandoned;
        int answers;
        int nulls;
        int after_up;
        address = downstream ? REG_DS_DROPS : REG_US_DROPS;
        launch_period = downstream ? 2.0 * u_neighbour.half_period : period;
        what = lead > 0 ? $sformatf("%s, NULL %0d beats ahead of the answer", chip_side(downstream), lead)
                        : $sformatf("%s, no NULL at the answer", chip_side(downstream));
        progress(what);
        write_register(REG_US_DROPS, 16'd0);
        write_register(REG_DS_DROPS, 16'd0);

        // Hold the bench end's own NULLs until the one under test
        if (downstream) u_neighbour.port.hold_null = 1'b1;
        else u_host.port.hold_null = 1'b1;
        seen_before = downstream ? u_neighbour.port.far_start : u_host.port.far_start;
        nulls = downstream ? u_neighbour.port.nulls_received : u_host.port.nulls_received;
        abandoned = downstream ? u_neighbour.port.nulls_abandoned : u_host.port.nulls_abandoned;
        answers = downstream ? u_neighbour.port.answers_sent : u_host.port.answers_sent;

        // Reset the chip's side. The reset may cut short a NULL that the chip is sending, which the bench end drops.
        host_drops_allowed = u_host.port.drops_allowed;
        neighbour_drops_allowed = u_neighbour.port.drops_allowed;
        u_host.port.drops_allowed = 1'b1;
        u_neighbour.port.drops_allowed = 1'b1;
        if (downstream) reset_downstream_link();
        else chip_reset();
        reset_end = downstream ? u_neighbour.port.far_reset_end : $realtime;

        // Find the frame of the chip's request at the bench end's pins
        for (int i = 0; i < 600 && (downstream ? u_neighbour.port.far_start : u_host.port.far_start) == seen_before; i++)
            bench_end_cycle(downstream);
        request_start = downstream ? u_neighbour.port.far_start : u_host.port.far_start;
        u_host.port.drops_allowed = host_drops_allowed;
        u_neighbour.port.drops_allowed = neighbour_drops_allowed;
        if (request_start == seen_before) begin
            fail($sformatf("%s: no request from the chip after its reset", what));
            u_host.port.hold_null = 1'b0;
            u_neighbour.port.hold_null = 1'b0;
            wait_up(1'b1, 1500);
            return;
        end

        // Start the NULL in the launch cycle that lies lead cycles before the first launch after the request's last
        // beat, where the answer becomes due
        request_end = request_start + (INIT_BEATS - 1) * period;
        null_cycle = -1;
        null_start = 0;
        if (lead > 0) begin
            while ($realtime <= request_end - (lead + 0.5) * launch_period) bench_end_cycle(downstream);
            if (downstream) begin
                u_neighbour.port.hold_null = 1'b0;
                u_neighbour.port.send_null = 1'b1;
            end else begin
                u_host.port.hold_null = 1'b0;
                u_host.port.send_null = 1'b1;
            end
            bench_end_cycle(downstream);
            if (downstream ? u_neighbour.port.sending_null && u_neighbour.port.sending
                           : u_host.port.sending_null && u_host.port.sending) begin
                null_cycle = downstream ? u_neighbour.port.last_start_cycle : u_host.port.last_start_cycle;
                null_start = $realtime - launch_period / 2.0;
            end
        end

        // Wait for the answer
        for (int i = 0; i < 200 && (downstream ? u_neighbour.port.answers_sent : u_host.port.answers_sent) == answers; i++)
            bench_end_cycle(downstream);
        answer_cycle = downstream ? u_neighbour.port.last_start_cycle : u_host.port.last_start_cycle;
        answer_start = $realtime - launch_period / 2.0;
        if (downstream) u_neighbour.port.hold_null = 1'b0;
        else u_host.port.hold_null = 1'b0;
        if ((downstream ? u_neighbour.port.answers_sent : u_host.port.answers_sent) == answers) begin
            fail($sformatf("%s: the %s never answered the chip's request", what, end_name(downstream)));
            wait_up(1'b1, 1500);
            return;
        end
        cut = null_cycle >= 0 && answer_cycle > null_cycle && answer_cycle - null_cycle < INIT_BEATS &&
              (downstream ? u_neighbour.port.nulls_abandoned : u_host.port.nulls_abandoned) == abandoned + 1;

        // Note the chip's first NULL, which it sends only in UP
        for (int i = 0; i < 600 && (downstream ? u_neighbour.port.nulls_received : u_host.port.nulls_received) == nulls; i++)
            bench_end_cycle(downstream);
        chip_null = downstream ? u_neighbour.port.last_null_time : u_host.port.last_null_time;
        if ((downstream ? u_neighbour.port.nulls_received : u_host.port.nulls_received) == nulls) chip_null = 0;
        wait_up(1'b1, 1500);
        board.clear_stale();

        if (downstream)
            progress($sformatf("%s: reset ends at the earliest %0t, request at the %s %0t (%0.1f cycles later), answer due %0t",
                               what, reset_end, end_name(downstream), request_start, in_cycles(request_start - reset_end),
                               request_end));
        else
            progress($sformatf("%s: reset ends %0t, request at the %s %0t (%0.1f cycles later), answer due %0t", what,
                               reset_end, end_name(downstream), request_start, in_cycles(request_start - reset_end),
                               request_end));
        if (null_cycle >= 0)
            progress($sformatf("%s: NULL starts %0t, answer starts %0t after %0d NULL beats, chip's first NULL in UP %0t",
                               what, null_start, answer_start, answer_cycle - null_cycle, chip_null));
        else
            progress($sformatf("%s: no NULL, answer starts %0t, chip's first NULL in UP %0t", what, answer_start, chip_null));

        // Only NULLs cut short after the chip went up may be counted
        after_up = (downstream ? u_neighbour.port.nulls_abandoned : u_host.port.nulls_abandoned) - abandoned - (cut ? 1 : 0);
        read_register(address, count);
        read_register(downstream ? REG_US_DROPS : REG_DS_DROPS, other);
        progress($sformatf("%s: %s reads %0d, %0d NULLs cut short after the chip went up, %s reads %0d", what,
                           downstream ? "DS_DROPS" : "US_DROPS", count, after_up, downstream ? "US_DROPS" : "DS_DROPS",
                           other));
        if (lead > 0 && !cut)
            fail($sformatf("%s: the answer did not cut the %s's NULL short, so the case went untested", what,
                           end_name(downstream)));
        else if (lead == 0 && (downstream ? u_neighbour.port.nulls_abandoned : u_host.port.nulls_abandoned) != abandoned)
            fail($sformatf("%s: a NULL was cut short at the answer, so the count without a cut went untested", what));
        if (count > after_up)
            fail($sformatf("%s: %s counts %0d drops after the link start, with %0d NULLs cut short after the chip went up",
                           what, downstream ? "DS_DROPS" : "US_DROPS", count, after_up));
    endtask

    // NULLs cut short at the chip by INIT answers in SYNC, on each link
    task automatic sync_null_drops();
        int leads[4] = '{0, 2, 5, 9};
        for (int downstream = 0; downstream <= 1; downstream++) begin
            foreach (leads[i]) cut_null_in_sync(1'(downstream), leads[i]);
        end
    endtask

    task automatic test_sync_drops();
        bring_up(1'b1);
        sync_null_drops();
    endtask

    // Downstream clock off frequency
    task automatic test_crossings();
        real factors[2] = '{1.01, 0.99};
        bring_up(1'b1);
        foreach (factors[f]) begin
            u_neighbour.half_period = period / 2.0 * factors[f];
            progress($sformatf("ds_rx_clk period %0.2f ns", period * factors[f]));
            for (int n = 0; n < 48; n++) begin
                bit [2:0] foreign;
                foreign = 3'(3 + n % 3);
                if (n % 6 == 0) issue_paced(make_request(CMD_WRITE, foreign, 1'(n), 1'b0, 10'(n), 3'd4), 4);
                issue_paced(make_request(CMD_READ, foreign, 1'(n), 1'b0, 10'(n), 3'd4), 4);
                if (n % 3 == 0) issue_paced(make_request(CMD_READ, CUBE, 1'(n), 1'(n >> 1), 10'(n), 3'd2), 4);
            end
            drain();
        end
        links_window_only();
        check_credits(1'b1);
    endtask

    // Drive a frame beat on every beat, so each one starts a NULL header that the next one cuts short. The last one
    // runs on over idle zeros and fails its CRC.
    task automatic flood_frame_beats(input int beats);
        while (u_host.port.sending) cycles(1);
        u_host.port.enabled = 1'b0;
        u_host.port.check_idle = 1'b0;
        @(negedge us_rx_clk);
        force us_rx_frame = 1'b1;
        force us_rx_data = 8'd0;
        cycles(beats);
        @(negedge us_rx_clk);
        release us_rx_frame;
        release us_rx_data;
        u_host.port.enabled = 1'b1;

        // Hold off the host's idle check for a NULL's length, since it may wake in the middle of a keepalive
        cycles(INIT_BEATS + 4);
        u_host.port.check_idle = 1'b1;
    endtask

    // Flood the downstream receiver the same way on clk_ds_rx, with the neighbour quiet. Its idle check is held off
    // for a NULL's length after the flood, because it may wake in the middle of one of the chip's keepalives.
    task automatic flood_downstream_frame_beats(input int beats);
        @(posedge ds_rx_clk);
        while (u_neighbour.port.sending) @(posedge ds_rx_clk);
        u_neighbour.port.enabled = 1'b0;
        u_neighbour.port.check_idle = 1'b0;
        @(negedge ds_rx_clk);
        force ds_rx_frame = 1'b1;
        force ds_rx_data = 8'd0;
        repeat (beats) @(posedge ds_rx_clk);
        @(negedge ds_rx_clk);
        release ds_rx_frame;
        release ds_rx_data;
        u_neighbour.port.enabled = 1'b1;
        repeat (INIT_BEATS + 4) @(posedge ds_rx_clk);
        u_neighbour.port.check_idle = 1'b1;
    endtask

    // Saturate both drop counters in one flood. The cheapest drop is a packet cut short after one beat, so 65,536
    // drops take 655 us.
    task automatic drop_counters_saturating();
        progress("US_DROPS and DS_DROPS saturating");
        write_register(REG_US_DROPS, 16'd0);
        write_register(REG_DS_DROPS, 16'd0);
        fork
            flood_frame_beats(65536 + 100);
            flood_downstream_frame_beats(65536 + 100);
        join
        cycles(100);
        expect_register(REG_US_DROPS, 16'hFFFF, 16'hFFFF, "US_DROPS after 65,636 drops");
        expect_register(REG_DS_DROPS, 16'hFFFF, 16'hFFFF, "DS_DROPS after 65,636 drops");
        write_register(REG_US_DROPS, 16'd0);
        write_register(REG_DS_DROPS, 16'd0);
        expect_register(REG_US_DROPS, 16'hFFFF, 16'h0000, "US_DROPS cleared after saturating");
        expect_register(REG_DS_DROPS, 16'hFFFF, 16'h0000, "DS_DROPS cleared after saturating");

        // Both links stay up and carry traffic
        expect_register(REG_STATUS, 16'h0003, 16'h0003, "STATUS after the floods");
        check_credits(1'b1);
        begin
            int abandoned_up;
            int abandoned_down;
            abandoned_up = u_host.port.nulls_abandoned;
            abandoned_down = u_neighbour.port.nulls_abandoned;
            random_traffic(20, 1'b1, 10'd0, 32);
            drain();
            check_credits(1'b1);
            expect_drops(REG_US_DROPS, 0, u_host.port.nulls_abandoned - abandoned_up, "US_DROPS after the flood's traffic");
            expect_drops(REG_DS_DROPS, 0, u_neighbour.port.nulls_abandoned - abandoned_down,
                         "DS_DROPS after the flood's traffic");
        end
    endtask

    // Chip ID 5 takes cube 5 as local and passes on 4, 7 and 1, which differ from it in one bit each
    task automatic cube_id_pins();
        packet_t local_read;
        packet_t foreign_reads[$];
        bit [2:0] others[3] = '{3'd4, 3'd7, 3'd1};
        progress("cube ID pins at 5");
        rst_n = 1'b0;
        #(1.0);
        cube_id = 3'd5;

        // Forget cube 5's words, which the neighbour held until now
        model.local_cube = 3'd5;
        model.forget_cube(3'd5);
        bring_up(1'b1);
        expect_register(REG_STATUS, 16'h0070, 16'h0050, "STATUS with cube ID 5");

        // Read one word of each cube
        local_read = make_request(CMD_READ, 3'd5, 1'b1, 1'b0, 10'd12, 3'd1);
        neighbour_first.delete(local_read.tag);
        issue(local_read);
        foreach (others[i]) begin
            packet_t read;
            read = make_request(CMD_READ, others[i], 1'b1, 1'b0, 10'd12, 3'd1);
            neighbour_first.delete(read.tag);
            issue(read);
            foreign_reads.push_back(read);
        end
        drain();
        if (neighbour_first.exists(local_read.tag)) fail("READ for cube 5 forwarded by chip 5");
        foreach (foreign_reads[i]) begin
            if (!neighbour_first.exists(foreign_reads[i].tag))
                fail($sformatf("READ for cube %0d not forwarded by chip 5", foreign_reads[i].cube));
        end

        // Return to cube ID 2
        rst_n = 1'b0;
        #(1.0);
        cube_id = CUBE;
        model.local_cube = CUBE;
        model.forget_cube(3'd5);
        bring_up(1'b1);
        expect_register(REG_STATUS, 16'h0070, 16'(CUBE) << 4, "STATUS with cube ID 2");
    endtask

    int window_abandoned_ds = 0;
    int window_abandoned_us = 0;

    // Both links' data valid only in its window, with forwarded clocks at the shortest high phase each receiver
    // accepts that still ends before the window opens (30% on ds_rx_clk, 45% on us_rx_clk), so that a receiver
    // sampling on the falling edge takes in the complement that the bench drives before the window
    task automatic links_window_only();
        int failures;
        failures = errors;
        write_register(REG_DS_DROPS, 16'd0);
        write_register(REG_US_DROPS, 16'd0);
        window_abandoned_ds = u_neighbour.port.nulls_abandoned;
        window_abandoned_us = u_host.port.nulls_abandoned;
        u_neighbour.half_period = period / 2.0;
        u_neighbour.high_time = 0.3 * period;
        u_host.high_time = 0.45 * period;
        u_neighbour.keep_to_window(1'b1);
        u_host.keep_to_window(1'b1);
        progress($sformatf("link data valid from %0.1f ns on ds_rx_* and %0.1f ns on us_rx_*, clocks high for %0.1f and %0.1f ns",
                           u_neighbour.window_open, u_host.window_open, u_neighbour.high_time, u_host.high_time));

        // Idle beats first, since a receiver on the wrong edge stops every packet and the traffic would wait
        cycles(200);
        window_drops("idle beats");
        if (errors == failures) begin
            for (int n = 0; n < 24; n++) begin
                bit [2:0] foreign;
                foreign = 3'(3 + n % 3);
                if (n % 6 == 0) issue_paced(make_request(CMD_WRITE, foreign, 1'(n), 1'b1, 10'(n), 3'd4), 4);
                issue_paced(make_request(CMD_READ, foreign, 1'(n), 1'b1, 10'(n), 3'(1 + n % 4)), 4);
                if (n % 4 == 0) issue_paced(make_request(CMD_WRITE, CUBE, 1'(n), 1'(n >> 1), 10'(100 + n), 3'd2), 4);
                if (n % 4 == 2) issue_paced(make_request(CMD_READ, CUBE, 1'(n), 1'(n >> 1), 10'(98 + n), 3'd2), 4);
            end
            drain();
            window_drops("traffic");
        end
        u_neighbour.keep_to_window(1'b0);
        u_host.keep_to_window(1'b0);
        u_neighbour.high_time = 0.0;
        u_host.high_time = 0.0;
    endtask

    // Read and clear both drop counters. Only NULLs cut short by a packet may count.
    task automatic window_drops(input string what);
        expect_drops(REG_DS_DROPS, 0, u_neighbour.port.nulls_abandoned - window_abandoned_ds,
                     $sformatf("ds_rx_* held to its window, %s", what));
        expect_drops(REG_US_DROPS, 0, u_host.port.nulls_abandoned - window_abandoned_us,
                     $sformatf("us_rx_* held to its window, %s", what));
        window_abandoned_ds = u_neighbour.port.nulls_abandoned;
        window_abandoned_us = u_host.port.nulls_abandoned;
    endtask

    // Register map over SPI
    task automatic test_registers();
        bit [15:0] value;
        bit [6:0] unmapped[8] = '{7'h08, 7'h09, 7'h0F, 7'h10, 7'h20, 7'h40, 7'h55, 7'h7F};
        realtime sck_half_periods[4] = '{50.0, 55.556, 71.429, 100.0};
        realtime fast_half_period = u_spi.half_period;
        bring_up(1'b1);
        start_background_traffic();
        traffic_on = 1'b1;

        progress("read-only registers");
        expect_register(REG_ID, 16'hFFFF, 16'h4850, "ID");
        expect_register(REG_STATUS, 16'h00FF, {8'd0, 1'b0, CUBE, 4'b0011}, "STATUS");
        write_register(REG_ID, 16'h0000);
        write_register(REG_STATUS, 16'hFFFF);
        expect_register(REG_ID, 16'hFFFF, 16'h4850, "ID after a write");
        expect_register(REG_STATUS, 16'h00FF, {8'd0, 1'b0, CUBE, 4'b0011}, "STATUS after a write");
        expect_register(REG_BIST_FAIL, 16'h03FF, 16'h0000, "BIST_FAIL");
        expect_register(REG_CONTROL, 16'h0003, 16'h0000, "CONTROL");
        write_register(REG_CONTROL, 16'h0000);
        expect_register(REG_CONTROL, 16'h0003, 16'h0000, "CONTROL after writing zero");

        progress("read-write registers");
        for (int n = 0; n < 8; n++) begin
            write_register(REG_BIST_CONFIG, 16'(n));
            expect_register(REG_BIST_CONFIG, 16'h0007, 16'(n), "BIST_CONFIG");
        end
        write_register(REG_SCRATCH, 16'hFFFF);
        expect_register(REG_SCRATCH, 16'hFFFF, 16'hFFFF, "SCRATCH");
        for (int bit_index = 0; bit_index < 16; bit_index += 5) begin
            write_register(REG_SCRATCH, 16'(1 << bit_index));
            expect_register(REG_SCRATCH, 16'hFFFF, 16'(1 << bit_index), "SCRATCH walking one");
        end

        // Move SCK off the clk_core grid: 10 MHz a quarter cycle late, then 9, 7 and 5 MHz, which drift against it
        progress("SCRATCH over SPI clocks off the clk_core grid");
        #(period / 4.0);
        foreach (sck_half_periods[i]) begin
            u_spi.half_period = sck_half_periods[i];
            write_register(REG_SCRATCH, 16'h6C93 ^ 16'(i));
            expect_register(REG_SCRATCH, 16'hFFFF, 16'h6C93 ^ 16'(i),
                            $sformatf("SCRATCH with a %0.1f ns SCK period", 2.0 * sck_half_periods[i]));
        end

        // Return to 10 MHz on the clk_core grid
        u_spi.half_period = fast_half_period;
        @(posedge us_rx_clk);

        write_register(REG_SCRATCH, 16'hA55A);
        expect_register(REG_SCRATCH, 16'hFFFF, 16'hA55A, "SCRATCH");

        progress("unmapped addresses");
        foreach (unmapped[i]) begin
            write_register(unmapped[i], 16'hFFFF);
            expect_register(unmapped[i], 16'hFFFF, 16'h0000, $sformatf("unmapped 0x%02h", unmapped[i]));
        end
        expect_register(REG_SCRATCH, 16'hFFFF, 16'hA55A, "SCRATCH after unmapped writes");
        expect_register(REG_BIST_CONFIG, 16'h0007, 16'h0007, "BIST_CONFIG after unmapped writes");

        progress("frames cut short");
        u_spi.transfer(1'b0, REG_SCRATCH, 16'h0F0F, value, 31);
        u_spi.transfer(1'b0, REG_SCRATCH, 16'h0F0F, value, 16);
        u_spi.transfer(1'b1, REG_SCRATCH, 16'h0000, value, 20);
        expect_register(REG_SCRATCH, 16'hFFFF, 16'hA55A, "SCRATCH after cut frames");

        progress("drop counters");
        traffic_on = 1'b0;
        drain();
        write_register(REG_US_DROPS, 16'd0);
        write_register(REG_DS_DROPS, 16'd0);
        u_neighbour.port.drops_allowed = 1'b1;
        begin
            int abandoned_up;
            int abandoned_down;
            abandoned_up = u_host.port.nulls_abandoned;
            abandoned_down = u_neighbour.port.nulls_abandoned;
            issue_bad(corrupted(make_request(CMD_READ, CUBE, 1'b0, 1'b0, 10'd3, 3'd1), 12, 8'h01));
            issue_bad(corrupted(make_request(CMD_READ, CUBE, 1'b0, 1'b0, 10'd3, 3'd1), 12, 8'h01));
            u_neighbour.flip_beats.push_back(12);
            u_neighbour.flip_masks.push_back(8'h01);
            issue(make_request(CMD_READ, 3'd3, 1'b0, 1'b0, 10'd3, 3'd1));
            issue(make_request(CMD_READ, CUBE, 1'b0, 1'b0, 10'd3, 3'd1));
            drain();
            cycles(100);
            expect_drops(REG_US_DROPS, 2, u_host.port.nulls_abandoned - abandoned_up, "US_DROPS");
            expect_drops(REG_DS_DROPS, 1, u_neighbour.port.nulls_abandoned - abandoned_down, "DS_DROPS");
            expect_register(REG_US_DROPS, 16'hFFFF, 16'h0000, "US_DROPS after clearing");
        end

        // A read takes its register after the 8th SCK edge, so a drop counted before the 16th waits for the next read
        progress("a drop counted while US_DROPS is being read");
        begin
            bit [15:0] earlier;
            int abandoned_up;
            realtime sixteenth;
            packet_t bad;
            read_register(REG_US_DROPS, earlier);
            abandoned_up = u_host.port.nulls_abandoned;
            bad = corrupted(make_request(CMD_READ, CUBE, 1'b0, 1'b0, 10'd3, 3'd1), 12, 8'h01);
            u_host.port.sent_last.delete(bad.tag);
            fork
                read_register(REG_US_DROPS, value);
                begin
                    repeat (8) @(posedge spi_sck);
                    cycles(10);
                    issue_bad(bad);
                    repeat (8) @(posedge spi_sck);
                    sixteenth = $realtime;
                end
            join
            if (!u_host.port.sent_last.exists(bad.tag) || u_host.port.sent_last[bad.tag] > sixteenth - 20 * period)
                fail("the corrupted READ ended too late to be dropped inside the read, so the case went untested");
            if (value != earlier)
                fail($sformatf("US_DROPS reads 0x%04h with a drop after its 8th SCK edge, expected 0x%04h from that edge",
                               value, earlier));
            cycles(100);
            expect_drops(REG_US_DROPS, earlier + 1, u_host.port.nulls_abandoned - abandoned_up, "US_DROPS after that read");
        end

        drop_counters_saturating();

        cube_id_pins();
        check_credits(1'b1);
    endtask

    // BIST_CONFIG rewritten during a run
    // The count is taken at the start, so a one-background run must end after one background even though
    // BIST_CONFIG asks for all seven before it has finished.
    task automatic bist_config_during_run();
        bit [15:0] value;
        realtime started;
        progress("BIST_CONFIG rewritten to all seven backgrounds while a one-background BIST runs");
        write_register(REG_BIST_CONFIG, 16'd1);
        write_register(REG_CONTROL, 16'h0002);
        started = u_spi.posted;
        write_register(REG_BIST_CONFIG, 16'd0);
        expect_register(REG_CONTROL, 16'h0002, 16'h0002, "CONTROL after BIST_CONFIG was rewritten");

        // Poll for done, giving up after three backgrounds
        do begin
            read_register(REG_STATUS, value);
        end while (!value[2] && in_cycles($realtime - started) < 3 * BIST_BACKGROUND_CYCLES);
        progress($sformatf("STATUS 0x%04h after about %0.0f cycles", value, in_cycles($realtime - started)));
        if (!value[2])
            fail("one-background BIST still running after three backgrounds, so it took the BIST_CONFIG written after its start");
        else if (!value[3])
            fail("BIST failed on fault-free macros after BIST_CONFIG was rewritten");
        expect_register(REG_BIST_CONFIG, 16'h0007, 16'h0000, "BIST_CONFIG written during the run");
        model.forget_cube(CUBE);
    endtask

    // Short BIST over SPI and the bist_mode pin
    task automatic test_bist();
        bit [15:0] value;
        int polls;
        realtime started;
        realtime start_posted;
        realtime last_running;
        bring_up(1'b1);
        random_traffic(20, 1'b0, 10'd0, 32);
        drain();

        progress("one background selected over SPI");
        write_register(REG_BIST_CONFIG, 16'd1);
        write_register(REG_CONTROL, 16'h0002);
        started = $realtime;
        start_posted = u_spi.posted;
        expect_register(REG_CONTROL, 16'h0002, 16'h0002, "CONTROL while BIST runs");
        last_running = u_spi.posted;

        // Poll back to back, so the last reading of a running BIST comes within one SPI frame of its end
        for (polls = 0; polls < 100; polls++) begin
            read_register(REG_STATUS, value);
            if (value[2]) break;
            last_running = u_spi.posted;
        end
        progress($sformatf("BIST done after about %0.0f cycles, STATUS 0x%04h", in_cycles($realtime - started), value));
        if (!value[2]) fail("BIST never finished");
        if (!value[3]) fail("BIST failed on fault-free macros");
        if (in_cycles($realtime - started) > 3 * BIST_BACKGROUND_CYCLES)
            fail("one background took far longer than 10,240 cycles");
        if (in_cycles($realtime - started) < 0.9 * BIST_BACKGROUND_CYCLES)
            fail("one background took far fewer than 10,240 cycles");
        expect_register(REG_BIST_FAIL, 16'h03FF, 16'h0000, "BIST_FAIL");
        expect_register(REG_CONTROL, 16'h0002, 16'h0000, "CONTROL after BIST");

        // Mark the power window, from the posted start to the last STATUS read that found BIST running
        $display("FIGURE bist_start_ns %0.1f", start_posted);
        $display("FIGURE bist_end_ns %0.1f", last_running);

        model.forget_cube(CUBE);
        random_traffic(30, 1'b1, 10'd0, 32);
        drain();

        progress("chip reset clears the BIST result");
        u_host.port.enabled = 1'b0;
        u_neighbour.port.enabled = 1'b0;
        board.make_stale(1'b0);
        rst_n = 1'b0;
        #(200.0);
        rst_n = 1'b1;
        cycles(4);
        expect_register(REG_STATUS, 16'h000C, 16'h0000, "STATUS after a chip reset");

        progress("bist_mode pin");
        rst_n = 1'b0;
        bist_mode = 1'b1;
        #(200.0);
        rst_n = 1'b1;
        for (int i = 0; i < 400; i++) begin
            @(posedge us_rx_clk);
            if (us_tx_frame !== 1'b0 || ds_tx_frame !== 1'b0)
                fail($sformatf("frame outputs us %b ds %b in BIST mode, cycle %0d after reset", us_tx_frame, ds_tx_frame, i));
            if (us_tx_data[7:2] !== 6'd0 || us_tx_data[0] !== 1'b0)
                fail($sformatf("us_tx_data %b in BIST mode before BIST could finish, cycle %0d after reset", us_tx_data, i));
        end
        read_register(REG_STATUS, value);
        if (!value[7]) fail("STATUS does not show bist_mode");
        if (value[2]) fail("full BIST reports done far too early");

        // Wait for done on us_tx_data[0], with the frames and the other data bits low all the way
        progress("full BIST from the bist_mode pin, done and pass on us_tx_data[1:0]");
        started = $realtime;
        while (us_tx_data[0] !== 1'b1 && in_cycles($realtime - started) < 8 * BIST_BACKGROUND_CYCLES) begin
            @(posedge us_rx_clk);
            if (us_tx_frame !== 1'b0 || ds_tx_frame !== 1'b0)
                fail($sformatf("frame outputs us %b ds %b while the full BIST runs", us_tx_frame, ds_tx_frame));
            if (us_tx_data[7:2] !== 6'd0)
                fail($sformatf("us_tx_data %b while the full BIST runs", us_tx_data));
        end
        progress($sformatf("full BIST done after about %0.0f more cycles, us_tx_data %b",
                           in_cycles($realtime - started), us_tx_data));
        if (us_tx_data[0] !== 1'b1) fail("full BIST never showed done on us_tx_data[0]");
        if (in_cycles($realtime - started) < 6.5 * BIST_BACKGROUND_CYCLES)
            fail("full BIST finished before seven backgrounds could run");
        repeat (4) @(posedge us_rx_clk);
        if (us_tx_data !== 8'h03) fail($sformatf("us_tx_data %b after the full BIST, expected done and pass", us_tx_data));
        if (us_tx_frame !== 1'b0 || ds_tx_frame !== 1'b0) fail("frame outputs high after the full BIST");
        expect_register(REG_STATUS, 16'h008C, 16'h008C, "STATUS after the full BIST");
        expect_register(REG_BIST_FAIL, 16'h03FF, 16'h0000, "BIST_FAIL after the full BIST");
        rst_n = 1'b0;
        bist_mode = 1'b0;
        model.forget_cube(CUBE);
        bring_up(1'b1);
        random_traffic(30, 1'b1, 10'd0, 32);
        drain();
        check_credits(1'b1);
        bist_config_during_run();
    endtask

    // Capture mode after a functional reset. With test_mode high every flip-flop runs on clk_core, so the downstream
    // receiver and the SPI shifter must work with ds_rx_clk and spi_sck stopped and their pins driven on clk_core.
    task automatic test_capture();
        packet_t stray;
        bit [63:0] header;
        bit [63:0] tail;
        bit [7:0] beats[$];
        bit [31:0] frame;
        int abandoned;
        bring_up(1'b1);
        random_traffic(20, 1'b1, 10'd0, 32);
        drain();
        check_credits(1'b1);
        write_register(REG_DS_DROPS, 16'd0);
        write_register(REG_SCRATCH, 16'h0000);
        abandoned = u_neighbour.port.nulls_abandoned;

        // A READ on the downstream receiver is dropped and counted. Its tail repeats the neighbour's counts.
        stray = make_request(CMD_READ, 3'd3, 1'b0, 1'b1, 10'd77, 3'd1);
        header = header_word(stray);
        tail = 0;
        tail[11:0] = u_neighbour.port.returned;
        tail[23:12] = u_neighbour.port.charged;
        for (int i = 0; i < 8; i++) beats.push_back(header[8*i +: 8]);
        for (int i = 0; i < 4; i++) beats.push_back(tail[8*i +: 8]);
        tail[63:32] = crc_of(beats);
        for (int i = 4; i < 8; i++) beats.push_back(tail[8*i +: 8]);
        frame = {1'b0, REG_SCRATCH, 8'h00, 16'hC3A5};

        // Quiet both bench ends between packets and stop the downstream clock
        while (u_host.port.sending || u_neighbour.port.sending) cycles(1);
        u_host.port.enabled = 1'b0;
        u_neighbour.port.enabled = 1'b0;
        u_host.port.check_idle = 1'b0;
        u_neighbour.port.check_idle = 1'b0;
        u_neighbour.clock_running = 1'b0;
        cycles(3);
        u_neighbour.port.drive_pins(1'b0, 8'd0);

        // Switch while clk_core is low, so that neither clock multiplexer makes a short pulse. The SPI bit counter
        // has no frame reset in test mode and counts from the first clk_core edge.
        progress("capture mode: a SCRATCH write over SPI and a READ on the downstream receiver, both on clk_core");
        @(negedge us_rx_clk);
        scan_en = 1'b0;
        test_mode = 1'b1;
        u_spi.drive_pins(1'b0, frame[31]);
        for (int beat = 1; beat < 80; beat++) begin
            @(negedge us_rx_clk);
            u_spi.drive_pins(1'b0, beat < 32 ? frame[31 - beat] : 1'b0);
            if (beat >= 8 && beat < 8 + beats.size()) u_neighbour.port.drive_pins(beat == 8, beats[beat - 8]);
            else u_neighbour.port.drive_pins(1'b0, 8'd0);
            if (us_tx_frame !== 1'b0 || ds_tx_frame !== 1'b0)
                fail($sformatf("frame outputs us %b ds %b in test mode", us_tx_frame, ds_tx_frame));
        end
        @(negedge us_rx_clk);
        test_mode = 1'b0;
        u_spi.drive_pins(1'b1, 1'b0);

        // Back to func mode
        u_neighbour.clock_running = 1'b1;
        cycles(3);
        u_host.port.enabled = 1'b1;
        u_neighbour.port.enabled = 1'b1;
        cycles(100);
        u_host.port.check_idle = 1'b1;
        u_neighbour.port.check_idle = 1'b1;
        expect_register(REG_SCRATCH, 16'hFFFF, 16'hC3A5, "SCRATCH written in test mode");
        expect_drops(REG_DS_DROPS, 1, u_neighbour.port.nulls_abandoned - abandoned, "READ on the downstream receiver in test mode");
        expect_register(REG_STATUS, 16'h0003, 16'h0003, "STATUS after test mode");

        progress("traffic after test mode");
        random_traffic(30, 1'b1, 10'd0, 32);
        drain();
        check_credits(1'b1);
        scan_enable_in_func();
    endtask

    // Functional traffic with scan_en held high and then toggled at random, test_mode low all along
    bit scan_toggling = 1'b0;

    task automatic scan_enable_in_func();
        int abandoned_up;
        int abandoned_down;
        drain();
        write_register(REG_US_DROPS, 16'd0);
        write_register(REG_DS_DROPS, 16'd0);
        abandoned_up = u_host.port.nulls_abandoned;
        abandoned_down = u_neighbour.port.nulls_abandoned;

        progress("local and foreign traffic with scan_en high and test_mode low");
        @(negedge us_rx_clk);
        scan_en = 1'b1;
        random_traffic(30, 1'b1, 10'd0, 32);
        drain();

        // Change scan_en only while clk_core is low
        progress("local and foreign traffic with scan_en toggled at random");
        scan_toggling = 1'b1;
        fork
            while (scan_toggling) begin
                @(negedge us_rx_clk);
                scan_en = 1'($urandom_range(0, 1));
            end
        join_none
        random_traffic(30, 1'b1, 10'd0, 32);
        drain();
        scan_toggling = 1'b0;
        @(negedge us_rx_clk);
        @(negedge us_rx_clk);
        scan_en = 1'b0;

        check_credits(1'b1);
        expect_drops(REG_US_DROPS, 0, u_host.port.nulls_abandoned - abandoned_up, "US_DROPS after traffic with scan_en");
        expect_drops(REG_DS_DROPS, 0, u_neighbour.port.nulls_abandoned - abandoned_down,
                     "DS_DROPS after traffic with scan_en");
    endtask

    // NULLs that the bench ends checked for a cause
    task automatic report_null_checks();
        progress($sformatf("NULLs checked for a cause: %0d at the host, %0d at the neighbour, %0d and %0d on the keepalive",
                           u_host.port.nulls_checked, u_neighbour.port.nulls_checked, u_host.port.nulls_kept_alive,
                           u_neighbour.port.nulls_kept_alive));
    endtask

    // Watchdog, longer for the runs with many link starts
    realtime watchdog_ns = 600_000.0;

    initial begin
        realtime limit;
        #(1.0);
        limit = watchdog_ns;
        #(limit);
        $display("ERROR %0t [%s] watchdog expired", $time, test_name);
        $display("BENCH FAIL");
        $finish;
    end

    initial begin
        string text;
        int total;
        $timeformat(-9, 1, " ns", 0);
        if ($value$plusargs("test=%s", text)) test_name = text;
        if ($value$plusargs("seed=%d", seed)) begin end
        if ($value$plusargs("period_ns=%s", text)) period = text.atoreal();
        if (test_name == "resets" || test_name == "stale_init" || test_name == "bist" || test_name == "registers")
            watchdog_ns = 2_000_000.0;
        if (test_name == "credits" || test_name == "errors") watchdog_ns = 1_200_000.0;
        void'($urandom(seed));
        if ($test$plusargs("trace")) begin
            u_host.port.trace = 1'b1;
            u_neighbour.port.trace = 1'b1;
        end
        u_host.half_period = period / 2.0;
        u_host.port.period = period;
        u_neighbour.port.period = period;
        // Let the downstream clock drift slowly against clk_core
        u_neighbour.half_period = period / 2.0 * 1.0003;
        u_neighbour.start_offset = period * $urandom_range(0, 99) / 100.0;
        model = new(CUBE);
        board = new(model);
        progress($sformatf("seed %0d, clk_core period %0.2f ns", seed, period));

        case (test_name)
            "workload": test_workload();
            "latency": test_latency();
            "ordering": test_ordering();
            "errors": test_errors();
            "sync_drops": test_sync_drops();
            "credits": test_credits();
            "chain_end": test_chain_end();
            "resets": test_resets();
            "stale_init": test_stale_init();
            "crossings": test_crossings();
            "registers": test_registers();
            "bist": test_bist();
            "test_mode": test_capture();
            default: fail($sformatf("unknown test %s", test_name));
        endcase
        report_null_checks();

        total = errors + board.errors + u_host.port.errors + u_neighbour.port.errors + u_spi.errors;
        progress($sformatf("%0d responses checked, %0d stale, %0d errors", board.checked, board.stale_answers, total));
        if (total == 0) $display("BENCH PASS");
        else $display("BENCH FAIL");
        $finish;
    end

endmodule
