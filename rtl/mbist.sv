// Memory BIST

module mbist (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        bist_mode,
    input  logic        start,
    input  logic [2:0]  backgrounds,
    output logic        bist_en,
    output logic        bist_bank_men,
    output logic        bist_wdq_men,
    output logic        bist_fifo_men,
    output logic        bist_wen,
    output logic        bist_ren,
    output logic [9:0]  bist_addr,
    output logic [63:0] bist_data,
    input  logic [63:0] vault0_bank0_dout,
    input  logic [63:0] vault0_bank1_dout,
    input  logic [31:0] vault0_wdq0_dout,
    input  logic [31:0] vault0_wdq1_dout,
    input  logic [63:0] vault1_bank0_dout,
    input  logic [63:0] vault1_bank1_dout,
    input  logic [31:0] vault1_wdq0_dout,
    input  logic [31:0] vault1_wdq1_dout,
    input  logic [31:0] fifo0_dout,
    input  logic [31:0] fifo1_dout,
    output logic        busy,
    output logic        done,
    output logic        pass,
    output logic [9:0]  fail
);

    localparam logic [2:0] LAST_ELEMENT = 3'd5;

    function automatic logic [63:0] background_pattern(input logic [2:0] index);
        case (index)
            3'd1: background_pattern = 64'h5555_5555_5555_5555;
            3'd2: background_pattern = 64'h3333_3333_3333_3333;
            3'd3: background_pattern = 64'h0F0F_0F0F_0F0F_0F0F;
            3'd4: background_pattern = 64'h00FF_00FF_00FF_00FF;
            3'd5: background_pattern = 64'h0000_FFFF_0000_FFFF;
            3'd6: background_pattern = 64'h0000_0000_FFFF_FFFF;
            default: background_pattern = 64'h0000_0000_0000_0000;
        endcase
    endfunction

    // Start at reset release in BIST mode
    logic mode_synced;
    logic mode_seen;
    logic auto_start;
    logic start_run;

    sync_2ff u_mode_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (bist_mode),
        .q     (mode_synced)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mode_seen <= 1'b0;
        end else begin
            mode_seen <= mode_synced;
        end
    end

    assign auto_start = mode_synced & !mode_seen;
    assign start_run = (start | auto_start) & !busy;

    // Track the position in the march
    logic       running;
    logic [2:0] element;
    logic       phase;
    logic [9:0] address;
    logic [2:0] background;
    logic [2:0] background_last;

    // Decode the March C- element
    logic two_ops;
    logic descending;
    logic op_is_write;
    logic op_is_read;
    logic op_inverted;
    logic last_address;
    logic address_done;
    logic final_op;
    logic hold_address;

    assign two_ops = (element != 3'd0) && (element != LAST_ELEMENT);
    assign descending = (element == 3'd3) || (element == 3'd4);
    assign op_is_write = (element == 3'd0) || (two_ops && phase);
    assign op_is_read = !op_is_write;
    assign op_inverted = (element == 3'd1 || element == 3'd3) ? phase : (element == 3'd2 || element == 3'd4) ? !phase : 1'b0;
    assign last_address = descending ? (address == 10'd0) : (address == 10'd1023);
    assign address_done = !two_ops || phase;
    assign hold_address = (element == 3'd2) || (element == 3'd4);
    assign final_op = (element == LAST_ELEMENT) && last_address && (background == background_last);

    // Step through elements, addresses and backgrounds
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            element <= '0;
            phase <= 1'b0;
            address <= '0;
            background <= '0;
            background_last <= '0;
        end else if (start_run) begin
            running <= 1'b1;
            element <= '0;
            phase <= 1'b0;
            address <= '0;
            background <= '0;
            background_last <= (auto_start || backgrounds == 3'd0) ? 3'd6 : backgrounds - 3'd1;
        end else if (running) begin
            phase <= two_ops && !phase;
            // Keep the address when the next element starts from the same end
            if (address_done && !(last_address && hold_address)) begin
                address <= descending ? address - 10'd1 : address + 10'd1;
            end
            if (address_done && last_address) begin
                element <= (element == LAST_ELEMENT) ? 3'd0 : element + 3'd1;
            end
            if (address_done && last_address && element == LAST_ELEMENT) begin
                background <= background + 3'd1;
            end
            if (address_done && final_op) begin
                running <= 1'b0;
            end
        end
    end

    // Register the macro controls
    logic       op_final;
    logic [2:0] op_background;
    logic       op_inverted_q;

    // Reset the macro controls at a clock edge, so a chip reset never moves a macro's pins between edges
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            bist_wen <= 1'b0;
            bist_ren <= 1'b0;
            bist_bank_men <= 1'b0;
            bist_wdq_men <= 1'b0;
            bist_fifo_men <= 1'b0;
            bist_addr <= '0;
            bist_data <= '0;
            op_final <= 1'b0;
            op_background <= '0;
            op_inverted_q <= 1'b0;
        end else begin
            bist_wen <= running && op_is_write;
            bist_ren <= running && op_is_read;
            bist_bank_men <= running;
            bist_wdq_men <= running && (address[9:8] == 2'd0);
            bist_fifo_men <= running && !address[9];
            bist_addr <= address;
            bist_data <= background_pattern(background) ^ {64{running && op_inverted}};
            op_final <= running && final_op;
            op_background <= background;
            op_inverted_q <= op_inverted;
        end
    end

    // Follow each read to its registered data
    logic [1:0] read_bank_delay;
    logic [1:0] read_wdq_delay;
    logic [1:0] read_fifo_delay;
    logic [1:0] final_delay;
    logic [2:0] background_delay [2];
    logic [1:0] inverted_delay;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_bank_delay <= '0;
            read_wdq_delay <= '0;
            read_fifo_delay <= '0;
            final_delay <= '0;
            background_delay[0] <= '0;
            background_delay[1] <= '0;
            inverted_delay <= '0;
        end else begin
            read_bank_delay <= {read_bank_delay[0], bist_ren && bist_bank_men};
            read_wdq_delay <= {read_wdq_delay[0], bist_ren && bist_wdq_men};
            read_fifo_delay <= {read_fifo_delay[0], bist_ren && bist_fifo_men};
            final_delay <= {final_delay[0], op_final};
            background_delay[0] <= op_background;
            background_delay[1] <= background_delay[0];
            inverted_delay <= {inverted_delay[0], op_inverted_q};
        end
    end

    // Compare read data with the expected word
    logic [63:0] expected;
    logic [9:0]  mismatch;
    logic [9:0]  mismatch_q;
    logic        final_compared;

    assign expected = background_pattern(background_delay[1]) ^ {64{inverted_delay[1]}};

    assign mismatch[0] = read_bank_delay[1] && (vault0_bank0_dout != expected);
    assign mismatch[1] = read_bank_delay[1] && (vault0_bank1_dout != expected);
    assign mismatch[2] = read_bank_delay[1] && (vault1_bank0_dout != expected);
    assign mismatch[3] = read_bank_delay[1] && (vault1_bank1_dout != expected);
    assign mismatch[4] = read_wdq_delay[1] && (vault0_wdq0_dout != expected[31:0]);
    assign mismatch[5] = read_wdq_delay[1] && (vault0_wdq1_dout != expected[31:0]);
    assign mismatch[6] = read_wdq_delay[1] && (vault1_wdq0_dout != expected[31:0]);
    assign mismatch[7] = read_wdq_delay[1] && (vault1_wdq1_dout != expected[31:0]);
    assign mismatch[8] = read_fifo_delay[1] && (fifo0_dout != expected[31:0]);
    assign mismatch[9] = read_fifo_delay[1] && (fifo1_dout != expected[31:0]);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mismatch_q <= '0;
            final_compared <= 1'b0;
        end else begin
            mismatch_q <= mismatch;
            final_compared <= final_delay[1];
        end
    end

    // Hand the macros to BIST for one run
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            bist_en <= 1'b0;
        end else if (start_run) begin
            bist_en <= 1'b1;
        end else if (final_compared) begin
            bist_en <= 1'b0;
        end
    end

    // Collect sticky flags and the result
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            done <= 1'b0;
            pass <= 1'b0;
            fail <= '0;
        end else if (start_run) begin
            busy <= 1'b1;
            done <= 1'b0;
            pass <= 1'b0;
            fail <= '0;
        end else begin
            fail <= fail | mismatch_q;
            if (final_compared) begin
                busy <= 1'b0;
                done <= 1'b1;
                pass <= (fail | mismatch_q) == 10'd0;
            end
        end
    end

endmodule
