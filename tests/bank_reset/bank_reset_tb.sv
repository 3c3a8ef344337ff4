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

    int errors = 0;
    int runs = 0;

    task automatic fail(string text);
        errors++;
        $display("ERROR %0t %s", $time, text);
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

    initial begin
        bit [STATE_BITS-1:0] moved;
        bit [STATE_BITS-1:0] reset_state;
        bit [STATE_BITS-1:0] unused;
        bit [STATE_BITS-1:0] unused_state;
        int changed;
        int corrupting;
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
        if (errors == 0) $display("BANK RESET PASS");
        else $display("BANK RESET FAIL");
        $finish;
    end

endmodule
