// Bank reset skew bench

module bank_reset_tb;

    localparam realtime PERIOD = 10.0;
    localparam realtime SKEW = 0.3;
    localparam realtime RESET_LENGTH = 100.0;
    localparam int WORDS = 1024;
    localparam bit [9:0] WRITE_ADDRESS = 10'h2B7;

    // Probed registers, packed as idle, sequence_write, sequence_addr, remaining, sequence_word, sequence_slot
    localparam int STATE_BITS = 18;
    localparam int REGISTERS = 6;
    localparam string NAMES[REGISTERS] = '{"idle", "sequence_write", "sequence_addr", "remaining", "sequence_word",
                                           "sequence_slot"};
    localparam int LOW_BIT[REGISTERS] = '{17, 16, 6, 3, 1, 0};

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic read_issue = 1'b0;
    logic [9:0] read_addr = 10'd0;
    logic [2:0] read_len = 3'd0;
    logic write_issue = 1'b0;
    logic [9:0] write_addr = 10'd0;
    logic [2:0] write_len = 3'd0;
    logic issue_slot = 1'b0;
    logic [63:0] write_data = 64'd0;
    logic idle;
    logic first_word;
    logic first_slot;
    logic capture_valid;
    logic capture_slot;
    logic [1:0] capture_word;
    logic [63:0] capture_data;
    logic write_done;
    logic write_slot;
    logic bist_en = 1'b0;
    logic bist_men = 1'b0;
    logic bist_wen = 1'b0;
    logic bist_ren = 1'b0;
    logic [9:0] bist_addr = 10'd0;
    logic [63:0] bist_data = 64'd0;

    bank u_bank (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (1'b0),
        .read_issue    (read_issue),
        .read_addr     (read_addr),
        .read_len      (read_len),
        .write_issue   (write_issue),
        .write_addr    (write_addr),
        .write_len     (write_len),
        .issue_slot    (issue_slot),
        .write_data    (write_data),
        .idle          (idle),
        .first_word    (first_word),
        .first_slot    (first_slot),
        .capture_valid (capture_valid),
        .capture_slot  (capture_slot),
        .capture_word  (capture_word),
        .capture_data  (capture_data),
        .write_done    (write_done),
        .write_slot    (write_slot),
        .bist_en       (bist_en),
        .bist_men      (bist_men),
        .bist_wen      (bist_wen),
        .bist_ren      (bist_ren),
        .bist_addr     (bist_addr),
        .bist_data     (bist_data)
    );

    always #(PERIOD / 2.0) clk = ~clk;

    // Vault under the core reset
    localparam int WINDOW_DEPTH = 16;
    localparam bit [9:0] READ_ADDRESS = 10'h2B7;
    localparam bit [9:0] HELD_ADDRESS = 10'h155;
    localparam bit [9:0] WAITING_ADDRESS = 10'h0C4;
    localparam bit [9:0] RUN_ADDRESS = 10'h3FE;

    logic chip_rst_n = 1'b0;
    logic rst_core_n;
    logic req_valid = 1'b0;
    logic req_ready;
    logic req_write = 1'b0;
    logic req_bank = 1'b0;
    logic [9:0] req_addr = 10'd0;
    logic [2:0] req_len = 3'd0;
    logic [7:0] req_tag = 8'd0;
    logic wdata_valid = 1'b0;
    logic [63:0] wdata = 64'd0;
    logic wdata_commit = 1'b0;
    logic wdata_rewind = 1'b0;
    logic rsp_valid;
    logic [63:0] rsp_header;
    logic [1:0] rsp_index;
    logic [63:0] rsp_data;
    logic rsp_done;
    logic [63:0] bist_bank0_dout;
    logic [63:0] bist_bank1_dout;
    logic [31:0] bist_wdq0_dout;
    logic [31:0] bist_wdq1_dout;

    reset_sync u_rst_core (
        .clk         (clk),
        .rst_async_n (chip_rst_n),
        .test_mode   (1'b0),
        .rst_n       (rst_core_n)
    );

    vault_ctrl #(
        .WINDOW_DEPTH (WINDOW_DEPTH),
        .VAULT        (1'b0)
    ) u_vault (
        .clk             (clk),
        .rst_n           (rst_core_n),
        .scan_en         (1'b0),
        .cube_id         (3'd0),
        .req_valid       (req_valid),
        .req_ready       (req_ready),
        .req_write       (req_write),
        .req_bank        (req_bank),
        .req_addr        (req_addr),
        .req_len         (req_len),
        .req_tag         (req_tag),
        .wdata_valid     (wdata_valid),
        .wdata           (wdata),
        .wdata_commit    (wdata_commit),
        .wdata_rewind    (wdata_rewind),
        .rsp_valid       (rsp_valid),
        .rsp_header      (rsp_header),
        .rsp_index       (rsp_index),
        .rsp_data        (rsp_data),
        .rsp_done        (rsp_done),
        .bist_en         (1'b0),
        .bist_bank_men   (1'b0),
        .bist_wdq_men    (1'b0),
        .bist_wen        (1'b0),
        .bist_ren        (1'b0),
        .bist_addr       (10'd0),
        .bist_data       (64'd0),
        .bist_bank0_dout (bist_bank0_dout),
        .bist_bank1_dout (bist_bank1_dout),
        .bist_wdq0_dout  (bist_wdq0_dout),
        .bist_wdq1_dout  (bist_wdq1_dout)
    );

    int errors = 0;
    int runs = 0;

    task automatic fail(string text);
        errors++;
        $display("ERROR %0t %s", $realtime, text);
    endtask

    function automatic bit [63:0] stored_word(bit [9:0] address);
        return {6'd0, address, 16'h5A3C, ~address, 6'h2B, 16'hC0DE} ^ {address, 54'd0};
    endfunction

    function automatic bit [63:0] queue_word(int word);
        return {32'hDEAD0000 + 32'(word), 32'hF00DFACE};
    endfunction

    function automatic bit [STATE_BITS-1:0] snapshot();
        return {u_bank.idle, u_bank.sequence_write, u_bank.sequence_addr, u_bank.remaining, u_bank.sequence_word,
                u_bank.sequence_slot};
    endfunction

    function automatic int register_of(int index);
        for (int r = 0; r < REGISTERS; r++) if (index >= LOW_BIT[r]) return r;
        return REGISTERS - 1;
    endfunction

    function automatic string bit_name(int index);
        int r;
        r = register_of(index);
        if (r == 2 || r == 3 || r == 4) return $sformatf("%s[%0d]", NAMES[r], index - LOW_BIT[r]);
        return NAMES[r];
    endfunction

    // Held values for a forced register, one bit moved to its reset value
    logic idle_held;
    logic write_held;
    logic [9:0] addr_held;
    logic [2:0] remaining_held;
    logic [1:0] word_held;
    logic slot_held;

    task automatic force_bit(input int index, input bit value);
        bit [STATE_BITS-1:0] state;
        state = snapshot();
        state[index] = value;
        {idle_held, write_held, addr_held, remaining_held, word_held, slot_held} = state;
        case (register_of(index))
            0: force u_bank.idle = idle_held;
            1: force u_bank.sequence_write = write_held;
            2: force u_bank.sequence_addr = addr_held;
            3: force u_bank.remaining = remaining_held;
            4: force u_bank.sequence_word = word_held;
            default: force u_bank.sequence_slot = slot_held;
        endcase
    endtask

    task automatic release_bits();
        release u_bank.idle;
        release u_bank.sequence_write;
        release u_bank.sequence_addr;
        release u_bank.remaining;
        release u_bank.sequence_word;
        release u_bank.sequence_slot;
    endtask

    // Macro access through the BIST port, launched after the falling edge
    task automatic bist_write(input bit [9:0] address, input bit [63:0] value);
        @(negedge clk);
        bist_en = 1'b1;
        bist_men = 1'b1;
        bist_wen = 1'b1;
        bist_ren = 1'b0;
        bist_addr = address;
        bist_data = value;
    endtask

    task automatic bist_idle();
        @(negedge clk);
        bist_men = 1'b0;
        bist_wen = 1'b0;
        bist_ren = 1'b0;
        @(negedge clk);
        bist_en = 1'b0;
    endtask

    task automatic fill_bank();
        for (int a = 0; a < WORDS; a++) bist_write(10'(a), stored_word(10'(a)));
        bist_idle();
    endtask

    // Read every word back and restore the ones that differ
    task automatic check_bank(input bit [9:0] first, input int length, input string what, output int changed);
        bit [63:0] words[WORDS];
        bit [9:0] restore[$];
        changed = 0;
        for (int a = 0; a <= WORDS + 1; a++) begin
            @(negedge clk);
            bist_en = 1'b1;
            bist_men = a < WORDS;
            bist_wen = 1'b0;
            bist_ren = a < WORDS;
            bist_addr = 10'(a);
            if (a >= 2) words[a - 2] = capture_data;
        end
        bist_idle();
        for (int a = 0; a < WORDS; a++) begin
            bit [9:0] offset;
            offset = 10'(a) - first;
            if (words[a] == stored_word(10'(a))) continue;
            restore.push_back(10'(a));
            if (int'(offset) < length) continue;
            changed++;
            if (changed <= 4)
                fail($sformatf("%s: word %0d reads %h, stored %h", what, a, words[a], stored_word(10'(a))));
        end
        foreach (restore[i]) bist_write(restore[i], stored_word(restore[i]));
        if (restore.size() > 0) bist_idle();
    endtask

    // Reset a write of length words at one of its write edges. With index at zero or more, that state bit takes its
    // reset value just ahead of the edge, as through a fast branch of a skewed reset tree, and the real reset follows
    // the edge. Otherwise rst_n falls just ahead of the edge, and moved returns the bits that it changed at once.
    task automatic reset_during_write(input int length, input int edge_index, input int index, input bit value,
                                      output bit [STATE_BITS-1:0] moved, output bit [STATE_BITS-1:0] reset_state,
                                      output int changed);
        bit [STATE_BITS-1:0] held_state;
        string what;
        runs++;
        if (index < 0) what = $sformatf("%0d-word write, rst_n %0.1f ns before write edge %0d", length, SKEW, edge_index);
        else what = $sformatf("%0d-word write, %s early at write edge %0d", length, bit_name(index), edge_index);
        moved = 0;
        reset_state = 0;

        // Issue the write
        @(negedge clk);
        write_issue = 1'b1;
        write_addr = WRITE_ADDRESS;
        write_len = 3'(length);
        issue_slot = 1'(length);
        write_data = queue_word(0);
        @(negedge clk);
        write_issue = 1'b0;
        write_len = 3'd0;

        // Feed the queue's words up to the edge under test
        for (int word = 1; word < edge_index; word++) begin
            @(negedge clk);
            write_data = queue_word(word);
        end
        #(PERIOD / 2.0 - SKEW);

        if (index < 0) begin
            // Find the registers that the reset changes with no clock edge
            held_state = snapshot();
            rst_n = 1'b0;
            #(0.01);
            reset_state = snapshot();
            moved = held_state ^ reset_state;
        end else begin
            // Move one bit early, let the edge pass, then reset
            force_bit(index, value);
            @(posedge clk);
            #(SKEW);
            release_bits();
            rst_n = 1'b0;
        end

        // Hold the reset, release it mid-cycle and read back
        #(RESET_LENGTH);
        @(negedge clk);
        rst_n = 1'b1;
        write_data = 64'd0;
        repeat (2) @(negedge clk);
        check_bank(WRITE_ADDRESS, length, what, changed);
        if (idle !== 1'b1) fail($sformatf("%s: bank not idle after the reset", what));
        $display("%0t %s: %0d other words changed", $time, what, changed);
    endtask

    // Watch the vault's bank macro pins
    // A pin may change only in the time step of a rising clk edge. Any other change means that the reset, or a
    // glitch, reached the macro between edges.
    logic [12:0] bank0_pins;
    logic [12:0] bank1_pins;
    logic [12:0] last_pins[2];
    realtime rise_time = -1.0;
    bit watching = 1'b0;

    assign bank0_pins = {u_vault.u_bank0.u_sram.u_macro.A_MEN, u_vault.u_bank0.u_sram.u_macro.A_REN,
                         u_vault.u_bank0.u_sram.u_macro.A_WEN, u_vault.u_bank0.u_sram.u_macro.A_ADDR};
    assign bank1_pins = {u_vault.u_bank1.u_sram.u_macro.A_MEN, u_vault.u_bank1.u_sram.u_macro.A_REN,
                         u_vault.u_bank1.u_sram.u_macro.A_WEN, u_vault.u_bank1.u_sram.u_macro.A_ADDR};

    always @(posedge clk) rise_time = $realtime;

    // Ignore the power-up values ahead of the first edge
    initial begin
        @(posedge clk);
        watching = 1'b1;
    end

    function automatic string pin_text(logic [12:0] pins);
        return $sformatf("MEN %b REN %b WEN %b ADDR %h", pins[12], pins[11], pins[10], pins[9:0]);
    endfunction

    task automatic pin_change(int bank_index, logic [12:0] pins);
        if (watching && $realtime != rise_time)
            fail($sformatf("bank %0d macro pins went from %s to %s, %0.1f ns before the rising edge", bank_index,
                           pin_text(last_pins[bank_index]), pin_text(pins), rise_time + PERIOD - $realtime));
        last_pins[bank_index] = pins;
    endtask

    always @(bank0_pins) pin_change(0, bank0_pins);
    always @(bank1_pins) pin_change(1, bank1_pins);

    // Response merge model
    // It sends the header, the data words and the closing word a byte per cycle, as the chip's merge does, and
    // raises rsp_done in the last byte. With merge_hold set, responses stay pending and keep their slots busy.
    typedef struct packed {
        logic [63:0] header;
        logic [3:0][63:0] data;
    } response_t;

    bit merge_hold = 1'b0;
    logic merge_active = 1'b0;
    logic [2:0] merge_word = 3'd0;
    logic [2:0] merge_byte = 3'd0;
    logic [2:0] merge_last = 3'd1;
    response_t merge_response;
    response_t responses[$];

    assign rsp_index = (merge_word == 3'd0) ? 2'd0 : 2'(merge_word - 3'd1);
    assign rsp_done = merge_active & (merge_word == merge_last) & (merge_byte == 3'd7);

    always @(posedge clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            merge_active <= 1'b0;
            merge_word <= 3'd0;
            merge_byte <= 3'd0;
        end else if (!merge_active) begin
            if (rsp_valid && !merge_hold) begin
                merge_active <= 1'b1;
                merge_word <= 3'd0;
                merge_byte <= 3'd1;
                merge_last <= (rsp_header[5:3] == 3'd4) ? rsp_header[8:6] + 3'd1 : 3'd1;
                merge_response = '0;
                merge_response.header = rsp_header;
            end
        end else begin
            merge_byte <= merge_byte + 3'd1;
            if (merge_byte == 3'd7) merge_word <= merge_word + 3'd1;
            if (merge_byte == 3'd7 && merge_word != 3'd0 && merge_word != merge_last)
                merge_response.data[rsp_index] = rsp_data;
            if (rsp_done) begin
                merge_active <= 1'b0;
                responses.push_back(merge_response);
            end
        end
    end

    // Stored words of the vault
    logic [63:0] expected[2][WORDS];
    int next_tag = 0;
    int vault_runs = 0;
    int vault_failing = 0;

    function automatic logic [63:0] vault_word(bit bank_select, bit [9:0] address);
        return {5'd0, bank_select, address, 16'hB00C, ~address, 6'h15, 16'h1A7E};
    endfunction

    function automatic logic [63:0] write_word(logic [7:0] tag, int word);
        return {8'hA5, tag, 16'(word), 32'h600DF00D};
    endfunction

    function automatic logic [63:0] macro_word(bit bank_select, bit [9:0] address);
        if (bank_select) return u_vault.u_bank1.u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
        return u_vault.u_bank0.u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
    endfunction

    // Load the kit model's arrays directly, because the BIST port stays off in the vault
    task automatic preload_vault();
        for (int a = 0; a < WORDS; a++) begin
            u_vault.u_bank0.u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a] = vault_word(1'b0, 10'(a));
            u_vault.u_bank1.u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a] = vault_word(1'b1, 10'(a));
            expected[0][a] = vault_word(1'b0, 10'(a));
            expected[1][a] = vault_word(1'b1, 10'(a));
        end
        @(negedge clk);
    endtask

    // Launch the request and write-data strobes from clk, as us_rx's registers do
    // The tasks below set the values at a falling edge. Driving the ports straight from a task at the rising
    // edge would race the window's gated entry clocks, which then capture the next request's fields.
    bit request_valid = 1'b0;
    bit request_write = 1'b0;
    bit request_bank = 1'b0;
    bit [9:0] request_addr = 10'd0;
    bit [2:0] request_len = 3'd0;
    bit [7:0] request_tag = 8'd0;
    bit data_valid = 1'b0;
    bit [63:0] data_word = 64'd0;
    bit data_commit = 1'b0;

    always @(posedge clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            req_valid <= 1'b0;
            req_write <= 1'b0;
            wdata_valid <= 1'b0;
            wdata_commit <= 1'b0;
        end else begin
            req_valid <= request_valid;
            req_write <= request_write;
            wdata_valid <= data_valid;
            wdata_commit <= data_commit;
        end
    end

    always @(posedge clk) begin
        req_bank <= request_bank;
        req_addr <= request_addr;
        req_len <= request_len;
        req_tag <= request_tag;
        wdata <= data_word;
    end

    // Present a request for one cycle
    task automatic send_request(bit write, bit bank_select, bit [9:0] address, int length);
        request_valid = 1'b1;
        request_write = write;
        request_bank = bank_select;
        request_addr = address;
        request_len = 3'(length);
        request_tag = 8'(next_tag);
        next_tag++;
        @(negedge clk);
        if (req_ready !== 1'b1) fail("window full at a request");
        request_valid = 1'b0;
        request_write = 1'b0;
    endtask

    // Queue the write data a word per eight cycles, commit it, then present the request
    task automatic send_write(bit bank_select, bit [9:0] address, int length, output logic [7:0] tag);
        tag = 8'(next_tag);
        for (int word = 0; word < length; word++) begin
            repeat (7) @(negedge clk);
            data_valid = 1'b1;
            data_word = write_word(tag, word);
            @(negedge clk);
            data_valid = 1'b0;
        end
        data_commit = 1'b1;
        @(negedge clk);
        data_commit = 1'b0;
        send_request(1'b1, bank_select, address, length);
    endtask

    task automatic wait_response(output response_t response, output bit found);
        found = 1'b0;
        for (int cycle = 0; cycle < 200 && responses.size() == 0; cycle++) @(negedge clk);
        if (responses.size() == 0) return;
        response = responses.pop_front();
        found = 1'b1;
    endtask

    task automatic wait_pending(string what);
        for (int cycle = 0; cycle < 50 && rsp_valid !== 1'b1; cycle++) @(negedge clk);
        if (rsp_valid !== 1'b1) fail($sformatf("%s: held response never pending", what));
    endtask

    // Read words back through the request port and compare them with the model
    task automatic read_back(string what, bit bank_select, bit [9:0] address, int length);
        response_t response;
        bit found;
        logic [7:0] tag;
        tag = 8'(next_tag);
        send_request(1'b0, bank_select, address, length);
        wait_response(response, found);
        if (!found) begin
            fail($sformatf("%s: no response to the read of bank %0d at %h", what, bank_select, address));
            return;
        end
        if (response.header[28:21] != tag || response.header[20:11] != address || response.header[10] != bank_select
            || response.header[5:3] != 3'd4 || response.header[8:6] != 3'(length))
            fail($sformatf("%s: read response header %h", what, response.header));
        for (int word = 0; word < length; word++) begin
            bit [9:0] at;
            at = address + 10'(word);
            if (response.data[word] !== expected[bank_select][at])
                fail($sformatf("%s: bank %0d word %h reads %h, stored %h", what, bank_select, at, response.data[word],
                               expected[bank_select][at]));
        end
    endtask

    // Write words through the request port and take them into the model on the response
    task automatic write_through(string what, bit bank_select, bit [9:0] address, int length);
        response_t response;
        bit found;
        logic [7:0] tag;
        send_write(bank_select, address, length, tag);
        wait_response(response, found);
        if (!found) begin
            fail($sformatf("%s: no response to the write of bank %0d at %h", what, bank_select, address));
            return;
        end
        if (response.header[28:21] != tag || response.header[5:3] != 3'd5)
            fail($sformatf("%s: write response header %h", what, response.header));
        for (int word = 0; word < length; word++) expected[bank_select][address + 10'(word)] = write_word(tag, word);
    endtask

    // Compare both banks with the model
    // Words of the write in progress may hold either data, so they are taken into the model as found.
    task automatic check_vault(string what, bit bank_select, bit [9:0] first, int length, output int changed);
        changed = 0;
        for (int side = 0; side < 2; side++) begin
            for (int a = 0; a < WORDS; a++) begin
                logic [63:0] word;
                bit [9:0] offset;
                word = macro_word(1'(side), 10'(a));
                if (word === expected[side][a]) continue;
                offset = 10'(a) - first;
                if (side == int'(bank_select) && int'(offset) < length) begin
                    expected[side][a] = word;
                    continue;
                end
                changed++;
                if (changed <= 4)
                    fail($sformatf("%s: bank %0d word %h reads %h, stored %h", what, side, a, word, expected[side][a]));
            end
        end
    endtask

    // Assert the chip reset skew before the next rising edge, hold it and wait for the core reset's release
    // Call this from a falling edge. us_rx clears at once under the same reset, so its strobes fall with it.
    task automatic core_reset(realtime skew);
        if (skew < PERIOD / 2.0) #(PERIOD / 2.0 - skew);
        chip_rst_n = 1'b0;
        request_valid = 1'b0;
        request_write = 1'b0;
        data_valid = 1'b0;
        data_commit = 1'b0;
        #(RESET_LENGTH);
        chip_rst_n = 1'b1;
        @(posedge rst_core_n);
    endtask

    // Check the vault after the release, then read the case's words back
    task automatic finish_vault_case(string what, int errors_before, bit bank_select, bit [9:0] first, int length,
                                     bit [9:0] read_address, int read_length);
        int changed;
        merge_hold = 1'b0;
        repeat (2) @(negedge clk);
        responses.delete();
        if (u_vault.bank_idle !== 2'b11 || rsp_valid !== 1'b0 || req_ready !== 1'b1)
            fail($sformatf("%s: vault not idle after the reset", what));
        check_vault(what, bank_select, first, length, changed);
        read_back(what, bank_select, read_address, read_length);
        vault_runs++;
        if (errors > errors_before) begin
            vault_failing++;
            $display("%0t %s: %0d other words changed, FAILED", $time, what, changed);
        end else begin
            $display("%0t %s: %0d other words changed, ok", $time, what, changed);
        end
    endtask

    // Reset in the cycle of a read pick
    task automatic vault_read_pick(bit bank_select, bit slot_busy, realtime skew);
        string what;
        int errors_before;
        logic [12:0] pins;
        string setting;
        errors_before = errors;
        setting = "slots free";
        if (slot_busy) setting = "one slot busy";
        what = $sformatf("vault read pick, bank %0d, %s, rst_core_n %0.1f ns before the edge", bank_select, setting,
                         skew);
        @(negedge clk);

        // Hold a read of the other bank in one slot
        if (slot_busy) begin
            merge_hold = 1'b1;
            send_request(1'b0, !bank_select, HELD_ADDRESS, 2);
            wait_pending(what);
        end

        // Take one word from the window into the macro
        send_request(1'b0, bank_select, READ_ADDRESS, 1);
        @(negedge clk);
        pins = bank_select ? bank1_pins : bank0_pins;
        if (u_vault.u_window.read_issue[bank_select] !== 1'b1 || pins !== {3'b110, READ_ADDRESS})
            fail($sformatf("%s: no read pick, macro sees %s", what, pin_text(pins)));
        if (u_vault.slots_one_free !== slot_busy || u_vault.slots_both_free !== !slot_busy)
            fail($sformatf("%s: slots not as set up", what));

        core_reset(skew);
        finish_vault_case(what, errors_before, bank_select, 10'd0, 0, READ_ADDRESS, 1);
    endtask

    // Reset in the cycle of a write pick, before the bank takes the write
    task automatic vault_write_pick(bit read_behind, realtime skew);
        string what;
        int errors_before;
        logic [7:0] tag;
        int cycle;
        string setting;
        errors_before = errors;
        setting = "bank idle";
        if (read_behind) setting = "younger read waiting";
        what = $sformatf("vault write pick, bank 0, %s, rst_core_n %0.1f ns before the edge", setting, skew);
        @(negedge clk);

        // Fill both slots so that the write and a younger read wait together
        if (read_behind) begin
            merge_hold = 1'b1;
            send_request(1'b0, 1'b1, HELD_ADDRESS, 1);
            send_request(1'b0, 1'b1, HELD_ADDRESS + 10'd4, 1);
        end
        send_write(1'b0, WRITE_ADDRESS, 2, tag);
        if (read_behind) begin
            send_request(1'b0, 1'b0, WAITING_ADDRESS, 1);
            merge_hold = 1'b0;
        end

        // Wait for the pick
        cycle = 0;
        do begin
            @(negedge clk);
            cycle++;
        end while (u_vault.u_window.write_issue[0] !== 1'b1 && cycle < 300);
        if (u_vault.u_window.write_issue[0] !== 1'b1) fail($sformatf("%s: no write pick", what));
        if (read_behind && bank0_pins !== {3'b000, WAITING_ADDRESS})
            fail($sformatf("%s: macro sees %s", what, pin_text(bank0_pins)));

        core_reset(skew);
        finish_vault_case(what, errors_before, 1'b0, 10'd0, 0, WRITE_ADDRESS, 2);
    endtask

    // Reset ahead of one write edge of a write in progress
    task automatic vault_write_run(int length, int edge_index, bit read_waiting, realtime skew);
        string what;
        int errors_before;
        logic [7:0] tag;
        int cycle;
        string setting;
        errors_before = errors;
        setting = "no other request";
        if (read_waiting) setting = "bank 1 read waiting for a slot";
        what = $sformatf("vault %0d-word write, bank 0, %s, rst_core_n %0.1f ns before write edge %0d", length,
                         setting, skew, edge_index);
        @(negedge clk);

        // Hold one slot, so that a read of bank 1 behind the write finds none
        if (read_waiting) begin
            merge_hold = 1'b1;
            send_request(1'b0, 1'b1, HELD_ADDRESS, 1);
            wait_pending(what);
        end
        send_write(1'b0, RUN_ADDRESS, length, tag);
        if (read_waiting) send_request(1'b0, 1'b1, WAITING_ADDRESS, 1);

        // Find the first write edge, then step to the one under test
        cycle = 0;
        do begin
            @(negedge clk);
            cycle++;
        end while (!(u_vault.u_bank0.busy === 1'b1 && u_vault.u_bank0.sequence_write === 1'b1) && cycle < 50);
        repeat (edge_index - 1) @(negedge clk);
        if (u_vault.u_bank0.busy !== 1'b1 || u_vault.u_bank0.sequence_write !== 1'b1
            || bank0_pins !== {3'b101, RUN_ADDRESS + 10'(edge_index - 1)})
            fail($sformatf("%s: no write in progress, macro sees %s", what, pin_text(bank0_pins)));
        if (read_waiting && bank1_pins !== {3'b000, WAITING_ADDRESS})
            fail($sformatf("%s: bank 1 macro sees %s", what, pin_text(bank1_pins)));

        core_reset(skew);
        finish_vault_case(what, errors_before, 1'b0, RUN_ADDRESS, length, RUN_ADDRESS, length);
    endtask

    initial begin
        bit [STATE_BITS-1:0] moved;
        bit [STATE_BITS-1:0] reset_state;
        bit [STATE_BITS-1:0] unused;
        bit [STATE_BITS-1:0] unused_state;
        int changed;
        int corrupting;
        realtime skews[3] = '{0.1, SKEW, PERIOD / 2.0};
        $timeformat(-9, 1, " ns", 0);

        // Leave reset and fill the macro
        #(RESET_LENGTH);
        @(negedge clk);
        rst_n = 1'b1;
        $display("%0t filling the bank through the BIST port", $time);
        fill_bank();
        check_bank(10'd0, 0, "fill", changed);

        corrupting = 0;
        for (int length = 1; length <= 4; length++) begin
            for (int edge_index = 1; edge_index <= length; edge_index++) begin
                reset_during_write(length, edge_index, -1, 1'b0, moved, reset_state, changed);
                if (changed > 0) corrupting++;
                if (moved == 0) begin
                    $display("%0t no register changes at once on rst_n", $time);
                    continue;
                end
                for (int index = STATE_BITS - 1; index >= 0; index--) begin
                    if (!moved[index]) continue;
                    $display("%0t %s changes at once on rst_n", $time, bit_name(index));
                end
                for (int index = STATE_BITS - 1; index >= 0; index--) begin
                    if (!moved[index]) continue;
                    reset_during_write(length, edge_index, index, reset_state[index], unused, unused_state, changed);
                    if (changed > 0) corrupting++;
                end
            end
        end

        $display("%0d runs, %0d of them changed words outside the write, %0d errors", runs, corrupting, errors);

        // Leave the core reset and check normal operation of the vault
        chip_rst_n = 1'b1;
        @(posedge rst_core_n);
        $display("%0t preloading both banks of the vault", $time);
        preload_vault();
        write_through("vault write", 1'b1, 10'h100, 4);
        write_through("vault write", 1'b0, 10'h3FF, 3);
        read_back("vault read", 1'b1, 10'h100, 4);
        read_back("vault read", 1'b0, 10'h3FF, 3);
        check_vault("vault before the resets", 1'b0, 10'd0, 0, changed);
        $display("%0t vault writes and reads back, %0d errors", $time, errors);

        // Reset the vault at its picks and writes
        foreach (skews[s]) begin
            vault_read_pick(1'b0, 1'b0, skews[s]);
            vault_read_pick(1'b0, 1'b1, skews[s]);
            vault_read_pick(1'b1, 1'b0, skews[s]);
            vault_write_pick(1'b0, skews[s]);
            vault_write_pick(1'b1, skews[s]);
        end
        foreach (skews[s]) begin
            for (int length = 1; length <= 4; length++) begin
                for (int edge_index = 1; edge_index <= length; edge_index++) begin
                    vault_write_run(length, edge_index, 1'b0, skews[s]);
                    vault_write_run(length, edge_index, 1'b1, skews[s]);
                end
            end
        end
        $display("%0d vault runs, %0d of them failed, %0d errors in all", vault_runs, vault_failing, errors);
        if (errors == 0) $display("BANK RESET PASS");
        else $display("BANK RESET FAIL");
        $finish;
    end

endmodule
