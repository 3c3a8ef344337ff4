// Link end: framing, CRC, credits, NULL and INIT

module link_port #(
    parameter bit HOST = 1'b1,
    parameter string NAME = "link"
) (
    input  logic launch_clk,
    output logic tx_frame,
    output logic [7:0] tx_data,
    input  logic sample_clk,
    input  logic rx_frame,
    input  logic [7:0] rx_data
);

    import link_pkg::*;

    // Beyond its first request or its repeat, a request from the far end may wait for the reset synchronizer, the
    // output register and an answer that goes ahead of it
    localparam int REQUEST_SLACK = 24;

    // Settings
    bit enabled = 1'b0;
    bit strict = 1'b1;
    bit drops_allowed = 1'b0;
    bit check_idle = 1'b1;
    bit corrupt_next_rx_null = 1'b0;
    bit corrupt_next_tx_null = 1'b0;
    bit corrupt_next_rx_request = 1'b0;
    bit corrupt_next_rx_answer = 1'b0;
    bit corrupt_next_tx_answer = 1'b0;
    bit [7:0] misread_next_tx_null = 8'd0;
    bit send_null = 1'b0;
    bit hold_null = 1'b0;
    bit ignore_credits_next = 1'b0;
    bit reset_at_init = 1'b0;
    int reset_at_init_beat = 0;
    int answer_delay = 0;
    int capacity = 64;
    int far_capacity = 16;
    int six_word_check = 0;
    realtime period = 10.0;
    bit trace = 1'b0;

    // Link state
    bit up = 1'b0;
    bit [11:0] charged = 0;
    bit [11:0] limit = 0;
    bit [11:0] taken = 0;
    bit [11:0] returned = 0;
    bit returned_dirty = 1'b0;
    int occupancy = 0;
    bit drop_since_good = 1'b0;
    int answers_owed = 0;
    int answer_wait = 0;
    longint next_request_cycle = 0;
    int guard = 0;

    // Statistics
    int errors = 0;
    int drops = 0;
    int good_packets = 0;
    int ups = 0;
    int sync_discards = 0;
    int nulls_sent = 0;
    int nulls_abandoned = 0;
    realtime bad_null_time = 0;
    realtime first_credit_time = 0;
    int nulls_received = 0;
    int requests_sent = 0;
    int requests_received = 0;
    int answers_sent = 0;
    int answers_received = 0;
    int answers_ignored = 0;
    int inits_sent = 0;
    bit first_init_answer = 1'b0;
    int resets_at_init = 0;
    longint up_cycle = 0;
    realtime last_null_time = 0;
    realtime first_null_after_up = 0;

    // Queues to and from the owner
    packet_t tx_queue[$];
    packet_t rx_queue[$];
    packet_t steered[$];
    realtime sent_first[bit [7:0]];
    realtime sent_last[bit [7:0]];

    // Transmitter state
    longint cycle = 0;
    longint last_start_cycle = 0;
    int idle_cycles = 0;
    bit sending = 1'b0;
    bit sending_null = 1'b0;
    packet_t current;
    bit [7:0] body[$];
    int beat = 0;
    int total_beats = 0;
    bit [31:0] crc_state = 0;
    bit [63:0] tail = 0;
    int far_resets_at_start = 0;
    bit steer_pending = 1'b0;
    bit [11:0] steer_returned = 0;

    // Receiver state
    bit collecting = 1'b0;
    bit [7:0] rx_bytes[$];
    int expected_beats = 0;
    bit header_parsed = 1'b0;
    packet_t rx_header;
    realtime rx_first_time = 0;
    bit rx_cut_null = 1'b0;
    int rx_free_at_start = 0;
    bit rx_synced = 1'b0;
    int reset_countdown = -1;

    // Far end as seen at the pins
    bit far_in_reset = 1'b1;
    int far_resets = 0;
    realtime far_reset_end = 0;
    bit far_reset_exact = 1'b1;
    realtime far_optional_until = 0;
    bit far_sync = 1'b1;
    realtime far_sync_since = 0;
    bit far_requested = 1'b0;
    realtime far_last_request = 0;
    realtime pending_end[$];
    bit pending_optional[$];
    int far_requests = 0;
    int far_answers = 0;
    realtime far_answer_delay_max = 0;
    int far_beat = -1;
    bit [7:0] far_bytes[16];
    bit [31:0] far_crc = 0;
    realtime far_start = 0;

    // Far end's NULL causes
    localparam int KEEPALIVE_CYCLES = 1024;
    localparam int NULL_IDLE_CYCLES = 32;
    localparam int NULL_SLACK = 3;
    bit check_null_cause = 1'b1;
    bit far_tail_known = 1'b0;
    bit [11:0] far_tail_returned = 0;
    bit far_end_known = 1'b0;
    realtime far_end = 0;
    bit far_frame_known = 1'b0;
    realtime far_frame = 0;
    bit far_frame_before_known = 1'b0;
    realtime far_frame_before = 0;
    int nulls_checked = 0;
    int nulls_kept_alive = 0;

    function automatic void report_error(string text);
        errors++;
        $display("ERROR %0t %s: %s", $time, NAME, text);
    endfunction

    // Credits available to this transmitter
    function automatic int available();
        int difference;
        difference = int'(12'(limit - charged));
        return difference >= 2048 ? 0 : difference;
    endfunction

    function automatic void zero_counts();
        taken = 0;
        charged = 0;
        limit = 0;
        returned = wrap(capacity - occupancy);
        returned_dirty = 1'b1;
    endfunction

    // Own reset of this end
    function automatic void reset_end();
        up = 1'b0;
        charged = 0;
        limit = 0;
        taken = 0;
        returned = wrap(capacity);
        returned_dirty = 1'b1;
        occupancy = 0;
        rx_queue.delete();
        tx_queue.delete();
        drop_since_good = 1'b0;
        sending = 1'b0;
        collecting = 1'b0;
        rx_synced = 1'b0;
        first_credit_time = 0;
        answers_owed = 0;
        answer_wait = 0;
        next_request_cycle = cycle + FIRST_REQUEST_CYCLES;
        guard = 0;
        idle_cycles = 0;
        inits_sent = 0;
        first_init_answer = 1'b0;
        forget_far_tail();
    endfunction

    // Free the oldest received packet's words
    function automatic packet_t consume();
        packet_t packet;
        packet = rx_queue.pop_front();
        occupancy -= packet_words(packet);
        returned += wrap(packet_words(packet));
        returned_dirty = 1'b1;
        return packet;
    endfunction

    function automatic bit head_can_start();
        if (tx_queue.size() == 0) return 1'b0;
        if (ignore_credits_next) return 1'b1;
        return packet_words(tx_queue[0]) <= available();
    endfunction

    function automatic bit answer_ready();
        return answers_owed > 0 && answer_wait == 0;
    endfunction

    function automatic bit null_due();
        if (hold_null) return 1'b0;
        return (returned_dirty && idle_cycles >= 32) || (cycle - last_start_cycle >= 1024) || send_null;
    endfunction

    function automatic void start_packet(packet_t packet);
        bit [63:0] header;
        current = packet;
        if (trace) $display("%0t %s sends %s charged %0d limit %0d", $time, NAME, describe(packet), charged, limit);
        header = header_word(packet);
        body.delete();
        for (int i = 0; i < 8; i++) body.push_back(header[8*i +: 8]);
        for (int word = 0; word < data_words(packet.command, packet.length); word++) begin
            bit [63:0] value;

            // Pad a length beyond four with words of its own index
            value = word < 4 ? packet.data[word] : 64'(word);
            for (int i = 0; i < 8; i++) body.push_back(value[8*i +: 8]);
        end
        total_beats = body.size() + 8;
        beat = 0;
        crc_state = 32'hFFFFFFFF;
        sending = 1'b1;
        sending_null = packet.command == CMD_NULL;
        last_start_cycle = cycle;
        far_resets_at_start = far_resets;
        if (packet.command == CMD_INIT) begin
            if (inits_sent == 0) first_init_answer = packet.answer;
            inits_sent++;
            if (packet.answer) answers_sent++;
        end
        if (packet.command != CMD_NULL && packet.command != CMD_INIT) charged += wrap(packet_words(packet));
        if (packet.idle_crc_beat >= 0) steer_idle_crc();
    endfunction

    // Rewrite the top half of the last data word so that the CRC, run on from the tail over idle zeros, is good on
    // the four beats from idle_crc_beat. The tail's counts are those of now, so returned must hold until the tail.
    function automatic void steer_idle_crc();
        int words;
        int last;
        bit [63:0] counts;
        bit [31:0] needed;
        bit [31:0] reached;
        words = data_words(current.command, current.length);
        if (words == 0 || current.idle_crc_beat < total_beats) begin
            report_error($sformatf("cannot steer the CRC of %s to beat %0d", describe(current), current.idle_crc_beat));
            return;
        end

        // Work back from a good CRC through the idle zeros and the tail's counts
        counts = 0;
        counts[11:0] = returned;
        counts[23:12] = charged;
        needed = 32'hFFFFFFFF;
        repeat (current.idle_crc_beat - total_beats) needed = crc_unstep(needed, 8'd0);
        for (int i = 3; i >= 0; i--) needed = crc_unstep(needed, counts[8*i +: 8]);
        repeat (4) needed = crc_unstep(needed, 8'd0);

        // Four free bytes move the CRC to any value
        last = body.size() - 4;
        reached = 32'hFFFFFFFF;
        for (int i = 0; i < last; i++) reached = crc_step(reached, body[i]);
        needed = needed ^ reached;
        for (int i = 0; i < 4; i++) body[last + i] = needed[8*i +: 8];
        current.data[words - 1][63:32] = needed;
        steer_returned = returned;
        steer_pending = 1'b1;
        steered.push_back(current);
    endfunction

    // A request whose beats all reached the far end out of reset must be answered
    function automatic void request_finished();
        requests_sent++;
        if (current.flip_beat >= 0 || current.extra_frame_beat >= 0 || current.no_frame) return;
        if (far_in_reset || far_resets != far_resets_at_start) return;
        if ($realtime - far_reset_end < (INIT_BEATS + 8) * period) return;
        pending_end.push_back($realtime);
        pending_optional.push_back($realtime < far_optional_until);
    endfunction

    // An answer that the far end accepts ends its SYNC at the pins. One that arrives early in the far end's guard
    // is ignored there, so SYNC is kept only for those.
    function automatic void answer_finished();
        if (current.flip_beat >= 0 || current.extra_frame_beat >= 0 || current.no_frame || far_in_reset) return;
        if ($realtime - far_reset_end >= (ANSWER_GUARD - 8) * period) far_sync = 1'b0;
    endfunction

    function automatic void send_beat();
        bit [7:0] value;
        bit frame;
        if (beat < body.size()) begin
            value = body[beat];
            crc_state = crc_step(crc_state, value);
        end else begin
            if (beat == body.size()) begin
                tail = 0;
                if (steer_pending && returned != steer_returned)
                    report_error("returned count moved while a steered packet was sent");
                steer_pending = 1'b0;
                tail[11:0] = returned + wrap(current.returned_offset);
                tail[23:12] = charged;
                if (current.returned_offset != 0)
                    $display("%0t %s: tail of %s claims %0d words beyond returned %0d", $time, NAME, describe(current),
                             current.returned_offset, returned);
                for (int i = 0; i < 4; i++) crc_state = crc_step(crc_state, tail[8*i +: 8]);
                tail[63:32] = ~crc_state;
                if (current.command != CMD_INIT) returned_dirty = 1'b0;
            end
            value = tail[8*(beat - body.size()) +: 8];
        end
        if (beat == current.flip_beat) value = value ^ current.flip_mask;
        frame = (beat == 0 && !current.no_frame) || beat == current.extra_frame_beat;
        tx_frame <= frame;
        tx_data <= value;
        if (beat == 0 && is_request(current.command) || beat == 0 && is_response(current.command)) sent_first[current.tag] = $realtime;
        beat++;
        if (beat == total_beats) begin
            sending = 1'b0;
            if (is_request(current.command) || is_response(current.command)) sent_last[current.tag] = $realtime;
            if (current.command == CMD_NULL) nulls_sent++;
            if (current.command == CMD_INIT && !current.answer) request_finished();
            if (current.command == CMD_INIT && current.answer) answer_finished();
        end
    endfunction

    function automatic packet_t link_packet(bit [2:0] command, bit answer = 1'b0);
        packet_t packet;
        packet = blank_packet();
        packet.command = command;
        packet.answer = answer;
        return packet;
    endfunction

    always @(negedge launch_clk) begin
        cycle++;
        if (answer_wait > 0) answer_wait--;
        if (!enabled) begin
            tx_frame <= 1'b0;
            tx_data <= 8'd0;
            sending = 1'b0;
        end else begin
            // Abandon a NULL once an answer or a packet can start
            if (sending && sending_null && (answer_ready() || up && answers_owed == 0 && head_can_start())) begin
                sending = 1'b0;
                nulls_abandoned++;
            end

            // Pick the next packet: an owed answer first, requests in SYNC, traffic and NULLs in UP
            if (!sending) begin
                if (answers_owed > 0) begin
                    if (answer_wait == 0) begin
                        packet_t answer;
                        answer = link_packet(CMD_INIT, 1'b1);
                        if (corrupt_next_tx_answer) begin
                            answer.flip_beat = 13;
                            answer.flip_mask = 8'h04;
                            corrupt_next_tx_answer = 1'b0;
                            $display("%0t %s: corrupting own INIT answer", $time, NAME);
                        end
                        answers_owed--;
                        start_packet(answer);
                    end
                end else if (!up) begin
                    if (cycle >= next_request_cycle) begin
                        start_packet(link_packet(CMD_INIT));
                        next_request_cycle = cycle + REQUEST_INTERVAL;
                    end
                end else if (head_can_start()) begin
                    if (ignore_credits_next) $display("%0t %s: %s sent past the credit limit", $time, NAME, describe(tx_queue[0]));
                    ignore_credits_next = 1'b0;
                    start_packet(tx_queue.pop_front());
                end else if (null_due()) begin
                    packet_t null_packet;
                    null_packet = link_packet(CMD_NULL);
                    if (corrupt_next_tx_null) begin
                        null_packet.flip_beat = 13;
                        null_packet.flip_mask = 8'h10;
                        corrupt_next_tx_null = 1'b0;
                        $display("%0t %s: corrupting own NULL", $time, NAME);
                    end
                    if (misread_next_tx_null != 0) begin
                        null_packet.flip_beat = 0;
                        null_packet.flip_mask = misread_next_tx_null;
                        misread_next_tx_null = 8'd0;
                        $display("%0t %s: NULL header turned into %s", $time, NAME,
                                 describe(parse_header(64'(null_packet.flip_mask))));
                    end
                    send_null = 1'b0;
                    start_packet(null_packet);
                end
            end

            if (sending) begin
                send_beat();
                idle_cycles = 0;
            end else begin
                tx_frame <= 1'b0;
                tx_data <= 8'd0;
                idle_cycles++;
            end
        end
    end

    // Pins driven by the owner while launch_clk is stopped
    task automatic drive_pins(input bit frame, input bit [7:0] value);
        tx_frame <= frame;
        tx_data <= value;
    endtask

    // Treat the far end's next NULL as due, after anything that may hide its last tail
    function automatic void forget_far_tail();
        far_tail_known = 1'b0;
        far_end_known = 1'b0;
    endfunction

    function automatic void note_far_frame();
        far_frame_before = far_frame;
        far_frame_before_known = far_frame_known;
        far_frame = $realtime;
        far_frame_known = 1'b1;
    endfunction

    // A NULL needs a changed returned count after 32 idle cycles, or 1024 cycles since the previous start
    function automatic void null_cause(packet_t packet, bit [11:0] count);
        realtime since_start;
        realtime since_end;
        bit changed;
        bit kept_alive;
        nulls_checked++;
        since_start = far_frame_before_known ? (packet.first_time - far_frame_before) / period : 0;
        changed = !far_tail_known || count != far_tail_returned;
        kept_alive = !far_frame_before_known || since_start >= KEEPALIVE_CYCLES - NULL_SLACK;
        if (far_frame_before_known && kept_alive) nulls_kept_alive++;
        if (!changed && !kept_alive)
            report_error($sformatf("NULL without cause: returned %0d as in the last tail, %0.1f cycles after the last start",
                                   count, since_start));
        if (changed && !kept_alive && far_end_known) begin
            since_end = (packet.first_time - far_end) / period;
            if (since_end < NULL_IDLE_CYCLES - NULL_SLACK)
                report_error($sformatf("NULL with returned %0d only %0.1f cycles after the last packet, before %0d idle cycles",
                                       count, since_end, NULL_IDLE_CYCLES));
        end
    endfunction

    // Follow the far end's good tails
    function automatic void watch_far_tail(packet_t packet, bit [63:0] tail_word, bit good);
        if (!good || !up || packet.command == CMD_INIT) begin
            forget_far_tail();
            return;
        end
        if (packet.command == CMD_NULL && check_null_cause) null_cause(packet, tail_word[11:0]);
        far_tail_returned = tail_word[11:0];
        far_tail_known = 1'b1;
        far_end = packet.last_time;
        far_end_known = 1'b1;
    endfunction

    // Forget all while disabled
    always @(negedge sample_clk) begin
        if (!enabled) begin
            forget_far_tail();
            far_frame_known = 1'b0;
        end
    end

    function automatic void drop(string why);
        if (trace) $display("%0t %s drops a packet (%s)", $time, NAME, why);
        drops++;
        drop_since_good = 1'b1;
        collecting = 1'b0;
        forget_far_tail();
        if (!drops_allowed) report_error($sformatf("dropped a packet from the far end (%s)", why));
    endfunction

    function automatic void enter_up();
        up = 1'b1;
        ups++;
        up_cycle = cycle;
        first_null_after_up = 0;
        forget_far_tail();
        $display("%0t %s: link up", $time, NAME);
    endfunction

    // A request zeroes the counts and is answered once, in either state
    function automatic void take_request();
        requests_received++;
        if (up) $display("%0t %s: INIT request from the far end, counts cleared", $time, NAME);
        zero_counts();

        // The far end was reset, so the packets waiting for it are lost
        tx_queue.delete();
        answers_owed++;
        answer_wait = answer_delay;
    endfunction

    function automatic void take_answer();
        answers_received++;
        if (up) return;
        if (guard < ANSWER_GUARD) begin
            answers_ignored++;
            $display("%0t %s: INIT answer ignored %0d cycles after reset", $time, NAME, guard);
            return;
        end
        enter_up();
    endfunction

    function automatic void handle_tail(bit [63:0] word);
        int difference;
        difference = count_difference(word[23:12], taken);
        if (difference != 0) begin
            if (strict && !drop_since_good)
                report_error($sformatf("tail charged %0d but %0d words taken", word[23:12], taken));
            taken += wrap(difference);
            returned += wrap(difference);
            returned_dirty = 1'b1;
        end
        if (count_difference(word[11:0], charged) > far_capacity)
            report_error($sformatf("far end returned %0d with %0d charged, over its %0d-word buffer",
                                   word[11:0], charged, far_capacity));
        limit = word[11:0];
        if (first_credit_time == 0 && limit != charged) first_credit_time = $realtime;
        drop_since_good = 1'b0;
    endfunction

    function automatic void finish_packet();
        bit [7:0] covered[$];
        bit [63:0] tail_word;
        bit [31:0] crc;
        packet_t packet;
        int words;
        collecting = 1'b0;
        covered = rx_bytes[0:rx_bytes.size() - 5];
        crc = crc_of(covered);
        for (int i = 0; i < 8; i++) tail_word[8*i +: 8] = rx_bytes[rx_bytes.size() - 8 + i];
        packet = rx_header;
        words = packet_words(packet);
        for (int word = 0; word < words - 2; word++) begin
            for (int i = 0; i < 8; i++) packet.data[word][8*i +: 8] = rx_bytes[8 + 8*word + i];
        end
        packet.first_time = rx_first_time;
        packet.last_time = $realtime;
        packet.cut_null = rx_cut_null;
        watch_far_tail(packet, tail_word, crc == tail_word[63:32]);
        if (crc != tail_word[63:32]) begin
            drop("CRC");
            return;
        end
        if (up && packet.command == CMD_NULL && corrupt_next_rx_null) begin
            corrupt_next_rx_null = 1'b0;
            bad_null_time = packet.first_time;
            drops++;
            drop_since_good = 1'b1;
            $display("%0t %s: NULL from the far end taken as bad", $time, NAME);
            return;
        end
        if (packet.command == CMD_INIT && (packet.answer ? corrupt_next_rx_answer : corrupt_next_rx_request)) begin
            if (packet.answer) corrupt_next_rx_answer = 1'b0;
            else corrupt_next_rx_request = 1'b0;
            drops++;
            $display("%0t %s: %s from the far end taken as bad", $time, NAME, describe(packet));
            return;
        end
        good_packets++;
        if (trace) $display("%0t %s got %s returned %0d charged %0d", $time, NAME, describe(packet), tail_word[11:0],
                            tail_word[23:12]);

        // Reserved bits are sent as zero
        if (rx_bytes[3][7:6] != 0 || rx_bytes[4] != 0 || rx_bytes[5] != 0 || rx_bytes[6] != 0 || rx_bytes[7] != 0 ||
            tail_word[31:24] != 0)
            report_error($sformatf("reserved bits set in %s", describe(packet)));

        // Link start
        if (packet.command == CMD_INIT) begin
            if (packet.answer) take_answer();
            else take_request();
            return;
        end
        if (!up) begin
            sync_discards++;
            return;
        end

        // Body and tail in UP
        if (packet.command == CMD_NULL) begin
            nulls_received++;
            last_null_time = packet.first_time;
            if (first_null_after_up == 0) first_null_after_up = packet.first_time;
        end else if (HOST ? is_response(packet.command) : is_request(packet.command)) begin
            if (occupancy + words > capacity)
                report_error($sformatf("%s overflows the buffer (%0d of %0d words held)", describe(packet), occupancy, capacity));
            occupancy += words;
            taken += wrap(words);
            rx_queue.push_back(packet);
        end else begin
            report_error($sformatf("%s received in the wrong direction", describe(packet)));
            drop("direction");
            return;
        end
        handle_tail(tail_word);
    endfunction

    // Sample mid-beat on the falling edge, since the far end launches on the rising edge of its forwarded clock
    always @(negedge sample_clk) begin
        if (guard < ANSWER_GUARD) guard++;
        if (!enabled) begin
            collecting = 1'b0;
            reset_countdown = -1;
        end else begin
            // Reset this end at a chosen beat of the far end's next INIT
            if (reset_at_init && rx_frame && rx_data == {2'b00, CMD_INIT, 3'b000}) begin
                reset_at_init = 1'b0;
                reset_countdown = reset_at_init_beat;
            end
            if (reset_countdown == 0) begin
                reset_end();
                resets_at_init++;
            end
            if (reset_countdown >= 0) reset_countdown--;

            if (rx_frame) begin
                note_far_frame();
                rx_synced = 1'b1;

                // A packet's frame beat may cut a NULL short
                rx_cut_null = collecting && rx_bytes[0][5:3] == CMD_NULL;
                if (collecting && !rx_cut_null) drop("cut short");
                collecting = 1'b1;
                header_parsed = 1'b0;
                rx_bytes.delete();
                rx_first_time = $realtime;
                expected_beats = 16;
                rx_free_at_start = capacity - occupancy;
            end
            if (collecting) begin
                rx_bytes.push_back(rx_data);
                if (rx_bytes.size() == 8) begin
                    bit [63:0] header;
                    for (int i = 0; i < 8; i++) header[8*i +: 8] = rx_bytes[i];
                    rx_header = parse_header(header);
                    header_parsed = 1'b1;
                    if (rx_header.command == CMD_RESERVED || !length_valid(rx_header.command, rx_header.length)) begin
                        drop($sformatf("bad header %h", header));
                    end else begin
                        expected_beats = 8 * packet_words(rx_header);
                        if (six_word_check > 0 && up && is_request(rx_header.command) && rx_free_at_start < six_word_check)
                            report_error($sformatf("%s started with %0d free words, fewer than %0d", describe(rx_header),
                                                   rx_free_at_start, six_word_check));
                    end
                end
                if (collecting && rx_bytes.size() == expected_beats) finish_packet();
            end else if (check_idle && rx_synced && rx_data != 0) begin
                report_error($sformatf("idle beat carries %h", rx_data));
            end
        end
    end

    // The far end's reset asserts, so it forgets every request and is in SYNC
    function automatic void far_reset_start();
        far_in_reset = 1'b1;
        far_resets++;
        pending_end.delete();
        pending_optional.delete();
        far_sync = 1'b1;
        far_sync_since = $realtime;
        far_requested = 1'b0;
        forget_far_tail();
    endfunction

    function automatic void far_reset_release();
        far_in_reset = 1'b0;
        far_reset_end = $realtime;
        far_reset_exact = 1'b1;
    endfunction

    // The far end's side of this link is reset some time after ordered, and is held for 16 cycles. Only the earliest
    // end of the reset is known. Requests up to 120 cycles after ordered may go unanswered, which covers the
    // reset's wait for a FIFO packet while the upstream link is idle.
    function automatic void far_link_reset(realtime ordered);
        foreach (pending_optional[i]) pending_optional[i] = 1'b1;
        far_optional_until = ordered + 120 * period;
        far_reset_end = ordered + 16 * period;
        far_reset_exact = 1'b0;
        far_requested = 1'b0;
        forget_far_tail();
    endfunction

    // Request from the far end: its timing since the reset and since its last request
    function automatic void far_request(realtime start);
        realtime span;
        far_requests++;
        if (!far_requested) begin
            span = (start - far_reset_end) / period;
            if (span < FIRST_REQUEST_CYCLES)
                report_error($sformatf("far end's first request %0.1f cycles after its reset, before %0d", span,
                                       FIRST_REQUEST_CYCLES));
            else if (far_reset_exact && span > FIRST_REQUEST_CYCLES + REQUEST_SLACK)
                report_error($sformatf("far end's first request %0.1f cycles after its reset, later than %0d", span,
                                       FIRST_REQUEST_CYCLES + REQUEST_SLACK));
        end else begin
            span = (start - far_last_request) / period;
            if (span < REQUEST_INTERVAL - 0.5)
                report_error($sformatf("far end repeats its request after %0.1f cycles, before %0d", span,
                                       REQUEST_INTERVAL));
            else if (span > REQUEST_INTERVAL + REQUEST_SLACK)
                report_error($sformatf("far end repeats its request after %0.1f cycles, later than %0d", span,
                                       REQUEST_INTERVAL + REQUEST_SLACK));
        end
        far_requested = 1'b1;
        far_last_request = start;
        if (!far_sync) begin
            far_sync = 1'b1;
            far_sync_since = start;
        end
    endfunction

    // Answer from the far end: it must follow one of this end's requests within the limit
    function automatic void far_answer(realtime start);
        realtime delay;
        far_answers++;
        while (pending_end.size() > 0 && pending_optional[0] && start - pending_end[0] > ANSWER_LIMIT * period) begin
            void'(pending_end.pop_front());
            void'(pending_optional.pop_front());
        end
        if (pending_end.size() == 0) begin
            report_error("far end sent an INIT answer with no request outstanding");
            return;
        end
        delay = (start - pending_end.pop_front()) / period;
        void'(pending_optional.pop_front());
        if (delay > far_answer_delay_max) far_answer_delay_max = delay;
        if (delay > ANSWER_LIMIT)
            report_error($sformatf("far end started its answer %0.1f cycles after the request, later than %0d", delay,
                                   ANSWER_LIMIT));
    endfunction

    // Watch the far end's INITs and packet starts at the pins, whatever this end's state
    always @(negedge sample_clk) begin
        if (rx_frame === 1'b1) begin
            if (trace) $display("%0t %s: far end starts a %s", $time, NAME, command_name(rx_data[5:3]));
            far_beat = -1;
            if (rx_data[5:3] == CMD_INIT) begin
                far_beat = 0;
                far_start = $realtime;
            end else if (far_sync && $realtime > far_sync_since) begin
                report_error($sformatf("far end started a %s in SYNC", command_name(rx_data[5:3])));
            end
        end
        if (far_beat >= 0) begin
            far_bytes[far_beat] = rx_data;
            far_beat++;
            if (far_beat == INIT_BEATS) begin
                far_beat = -1;
                far_crc = 32'hFFFFFFFF;
                for (int i = 0; i < 12; i++) far_crc = crc_step(far_crc, far_bytes[i]);
                if (~far_crc == {far_bytes[15], far_bytes[14], far_bytes[13], far_bytes[12]} && far_bytes[0] == 8'h08) begin
                    if (far_bytes[3][5]) far_answer(far_start);
                    else far_request(far_start);
                end
            end
        end

        // Every request counted at the far end is answered within the limit
        while (pending_end.size() > 0 && $realtime - pending_end[0] > (ANSWER_LIMIT + INIT_BEATS + 4) * period) begin
            if (!pending_optional[0])
                report_error($sformatf("no answer to the request that ended at %0t", pending_end[0]));
            void'(pending_end.pop_front());
            void'(pending_optional.pop_front());
        end
    end

endmodule
