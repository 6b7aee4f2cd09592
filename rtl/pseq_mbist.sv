// ============================================================================
// pseq_mbist.sv    March C- memory BIST for all macros
// ============================================================================

module pseq_mbist (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         mbist_req,
    input  logic         player_idle,
    input  logic         host_mem_busy,
    output logic         bist_busy,
    output logic         bist_done,
    output logic         bist_pass,
    output logic [14:0]  bist_fail,
    output logic         bank_bist_en,
    output logic         bank_bist_men,
    output logic         bank_bist_wen,
    output logic         bank_bist_ren,
    output logic [9:0]   bank_bist_addr,
    output logic         bank_bist_data,
    input  logic [255:0] bank_bist_dout,
    output logic         dict_bist_en,
    output logic         dict_bist_men,
    output logic         dict_bist_wen,
    output logic         dict_bist_ren,
    output logic [7:0]   dict_bist_addr,
    output logic         dict_bist_data,
    input  logic [255:0] dict_bist_dout,
    output logic         log_bist_en,
    output logic         log_bist_men,
    output logic         log_bist_wen,
    output logic         log_bist_ren,
    output logic [8:0]   log_bist_addr,
    output logic         log_bist_data,
    input  logic [95:0]  log_bist_dout
);

    // ------------------------------------------------------------------------
    // Request
    // ------------------------------------------------------------------------

    logic       request;
    logic [1:0] settle;
    logic       request_prev;
    logic       request_rise;
    logic       accept;

    pseq_sync #(
        .STAGES (2),
        .WIDTH  (1)
    ) u_request_sync (
        .clk    (clk),
        .rst_n  (rst_n),
        .d      (mbist_req),
        .q      (request)
    );

    // The synchronizer reads 0 for two cycles after reset whatever the request
    // is, so it is ignored until settled. The previous sample starts high, so a
    // request parked high through a pattern reset must be seen low before it
    // can start a run.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            settle       <= '0;
            request_prev <= 1'b1;
        end else begin
            settle <= {settle[0], 1'b1};
            if (settle[1])
                request_prev <= request;
        end
    end

    assign request_rise = settle[1] && request && !request_prev;

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------

    typedef enum logic [3:0] {
        IDLE,
        LEAD,
        ENTER,
        RUN,
        EXIT,
        LEAVE,
        DRAIN,
        FOLD,
        FINISH
    } step_t;

    step_t      step;
    logic [2:0] element;
    logic [9:0] address;
    logic       second;

    assign accept = request_rise && player_idle && !host_mem_busy && (step == IDLE);

    // March C- elements
    //   0 up (w0)   1 up (r0,w1)   2 up (r1,w0)
    //   3 down (r0,w1)   4 down (r1,w0)   5 up (r0)
    logic two_ops;
    logic descending;
    logic op_read;
    logic op_data;
    logic last_op;
    logic last_address;
    logic last_element;
    logic next_descending;

    assign two_ops         = (element != 3'd0) && (element != 3'd5);
    assign descending      = (element == 3'd3) || (element == 3'd4);
    assign next_descending = (element == 3'd2) || (element == 3'd3);
    assign op_read         = two_ops ? !second : (element == 3'd5);
    assign op_data         = two_ops && ((element == 3'd2 || element == 3'd4) ^ second);
    assign last_op         = !two_ops || second;
    assign last_address    = descending ? (address == 10'd0) : (address == 10'd1023);
    assign last_element    = element == 3'd5;

    // LEAD and the last steps keep bist_busy high for two cycles on each side
    // of BIST_EN, so a functional MEN registered from bist_busy is also low
    // around every BIST_EN change.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step    <= IDLE;
            element <= '0;
            address <= '0;
            second  <= 1'b0;
        end else begin
            case (step)
                IDLE: begin
                    if (accept) begin
                        step    <= LEAD;
                        element <= '0;
                        address <= '0;
                        second  <= 1'b0;
                    end
                end
                LEAD: step <= ENTER;
                ENTER: step <= RUN;
                RUN: begin
                    if (!last_op) begin
                        second <= 1'b1;
                    end else begin
                        second <= 1'b0;
                        if (!last_address) begin
                            address <= descending ? address - 10'd1 : address + 10'd1;
                        end else if (!last_element) begin
                            element <= element + 3'd1;
                            address <= next_descending ? 10'd1023 : 10'd0;
                        end else begin
                            step <= EXIT;
                        end
                    end
                end
                EXIT: step <= LEAVE;
                LEAVE: step <= DRAIN;
                DRAIN: step <= FOLD;
                FOLD: step <= FINISH;
                FINISH: step <= IDLE;
                default: step <= IDLE;
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Macro control buses
    // ------------------------------------------------------------------------

    // BIST_EN is held over ENTER and EXIT, in which MEN is low, so every MEN
    // stays low for one cycle on each side of a BIST_EN change. The smaller
    // macros sit out the addresses above their size.
    logic enabled;
    logic active;
    logic dict_active;
    logic log_active;

    assign enabled     = (step == ENTER) || (step == RUN) || (step == EXIT);
    assign active      = step == RUN;
    assign dict_active = active && (address[9:8] == 2'd0);
    assign log_active  = active && !address[9];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_bist_en   <= 1'b0;
            bank_bist_men  <= 1'b0;
            bank_bist_wen  <= 1'b0;
            bank_bist_ren  <= 1'b0;
            bank_bist_addr <= '0;
            bank_bist_data <= 1'b0;
            dict_bist_en   <= 1'b0;
            dict_bist_men  <= 1'b0;
            dict_bist_wen  <= 1'b0;
            dict_bist_ren  <= 1'b0;
            dict_bist_addr <= '0;
            dict_bist_data <= 1'b0;
            log_bist_en    <= 1'b0;
            log_bist_men   <= 1'b0;
            log_bist_wen   <= 1'b0;
            log_bist_ren   <= 1'b0;
            log_bist_addr  <= '0;
            log_bist_data  <= 1'b0;
        end else begin
            bank_bist_en   <= enabled;
            bank_bist_men  <= active;
            bank_bist_wen  <= active && !op_read;
            bank_bist_ren  <= active && op_read;
            bank_bist_addr <= address;
            bank_bist_data <= op_data;
            dict_bist_en   <= enabled;
            dict_bist_men  <= dict_active;
            dict_bist_wen  <= dict_active && !op_read;
            dict_bist_ren  <= dict_active && op_read;
            dict_bist_addr <= address[7:0];
            dict_bist_data <= op_data;
            log_bist_en    <= enabled;
            log_bist_men   <= log_active;
            log_bist_wen   <= log_active && !op_read;
            log_bist_ren   <= log_active && op_read;
            log_bist_addr  <= address[8:0];
            log_bist_data  <= op_data;
        end
    end

    // ------------------------------------------------------------------------
    // Compare pipeline
    // ------------------------------------------------------------------------

    // A read sampled by the macros at edge t gives DOUT after t. Stage 1 marks
    // the read at t, stage 2 compares DOUT byte by byte at t+1, and stage 3
    // folds the bytes of each macro into its sticky fail bit at t+2. The banks
    // are compared from their capture registers, one cycle later, because
    // their DOUT arrives too late to cross the floorplan. The fail-log macros
    // are compared one cycle later too, from the read-data capture register
    // of their B_DOUT, because their access and the byte compare do not fit
    // one period at the 125 MHz grade. Both reach the fold two cycles ahead
    // of done, as the bank compare always did.
    logic        bank_check;
    logic        bank_expect;
    logic        bank_check_late;
    logic        bank_expect_late;
    logic        dict_check;
    logic        dict_expect;
    logic        log_check;
    logic        log_expect;
    logic        log_check_late;
    logic        log_expect_late;
    logic [31:0] bank_slice;
    logic [31:0] dict_slice;
    logic [11:0] log_slice;
    logic [14:0] run_fail;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_check       <= 1'b0;
            bank_expect      <= 1'b0;
            bank_check_late  <= 1'b0;
            bank_expect_late <= 1'b0;
            dict_check       <= 1'b0;
            dict_expect      <= 1'b0;
            log_check        <= 1'b0;
            log_expect       <= 1'b0;
            log_check_late   <= 1'b0;
            log_expect_late  <= 1'b0;
        end else begin
            bank_check       <= bank_bist_men && bank_bist_ren;
            bank_expect      <= bank_bist_data;
            bank_check_late  <= bank_check;
            bank_expect_late <= bank_expect;
            dict_check  <= dict_bist_men && dict_bist_ren;
            dict_expect <= dict_bist_data;
            log_check   <= log_bist_men && log_bist_ren;
            log_expect  <= log_bist_data;
            log_check_late  <= log_check;
            log_expect_late <= log_expect;
        end
    end
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_slice <= '0;
            dict_slice <= '0;
            log_slice  <= '0;
        end else begin
            for (int i = 0; i < 32; i++)
                bank_slice[i] <= bank_check_late && (bank_bist_dout[8*i +: 8] != {8{bank_expect_late}});
            for (int i = 0; i < 32; i++)
                dict_slice[i] <= dict_check && (dict_bist_dout[8*i +: 8] != {8{dict_expect}});
            for (int i = 0; i < 12; i++)
                log_slice[i] <= log_check_late && (log_bist_dout[8*i +: 8] != {8{log_expect_late}});
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run_fail <= '0;
        end else if (accept) begin
            run_fail <= '0;
        end else begin
            for (int m = 0; m < 4; m++)
                run_fail[m] <= run_fail[m] || (bank_slice[8*m +: 8] != '0);
            for (int m = 0; m < 8; m++)
                run_fail[4+m] <= run_fail[4+m] || (dict_slice[4*m +: 4] != '0);
            for (int m = 0; m < 3; m++)
                run_fail[12+m] <= run_fail[12+m] || (log_slice[4*m +: 4] != '0);
        end
    end

    // ------------------------------------------------------------------------
    // Status
    // ------------------------------------------------------------------------

    // Pass and fail change only at the edge where done rises, never while the
    // TAP may still hold an earlier done, so the TAP can take them as data.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_busy <= 1'b0;
            bist_done <= 1'b0;
            bist_pass <= 1'b0;
            bist_fail <= '0;
        end else if (accept) begin
            bist_busy <= 1'b1;
            bist_done <= 1'b0;
        end else if (step == FINISH) begin
            bist_busy <= 1'b0;
            bist_done <= 1'b1;
            bist_pass <= run_fail == '0;
            bist_fail <= run_fail;
        end
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    // Busy qualifies the guard checks in place of a reset condition, because
    // a pattern reset drops BIST_EN and MEN together.
    bank_men_guard: assert property (
        @(posedge clk)
        bist_busy && $changed(bank_bist_en) |-> !bank_bist_men && !$past(bank_bist_men)
    );

    dict_men_guard: assert property (
        @(posedge clk)
        bist_busy && $changed(dict_bist_en) |-> !dict_bist_men && !$past(dict_bist_men)
    );

    log_men_guard: assert property (
        @(posedge clk)
        bist_busy && $changed(log_bist_en) |-> !log_bist_men && !$past(log_bist_men)
    );

    // The last read must have passed both compare stages before done rises.
    logic any_check;

    assign any_check = bank_check || bank_check_late || dict_check || log_check || log_check_late;

    done_after_drain: assert property (
        @(posedge clk)
        $rose(bist_done) |-> !$past(any_check, 1) && !$past(any_check, 2)
    );

endmodule
