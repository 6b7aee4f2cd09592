// ============================================================================
// pseq_tap.sv    IEEE 1149.1 test access port
// ============================================================================

module pseq_tap (
    input  logic        tck,
    input  logic        trst_n,
    input  logic        tap_tms,
    input  logic        tap_tdi,
    output logic        tap_tdo,
    input  logic        scan_en,
    output logic        test_mode,
    output logic        sram_hold,
    output logic        mbist_req,
    input  logic        bist_done,
    input  logic        bist_pass,
    input  logic [14:0] bist_fail
);

    localparam logic [3:0]  IR_CAPTURE   = 4'b0101;
    localparam logic [3:0]  IDCODE       = 4'b0001;
    localparam logic [3:0]  SCAN_MODE    = 4'b0100;
    localparam logic [3:0]  MBIST        = 4'b1000;
    localparam logic [31:0] IDCODE_VALUE = 32'h10A5_E001;

    // ------------------------------------------------------------------------
    // Controller
    // ------------------------------------------------------------------------

    typedef enum logic [3:0] {
        EXIT2_DR         = 4'h0,
        EXIT1_DR         = 4'h1,
        SHIFT_DR         = 4'h2,
        PAUSE_DR         = 4'h3,
        SELECT_IR_SCAN   = 4'h4,
        UPDATE_DR        = 4'h5,
        CAPTURE_DR       = 4'h6,
        SELECT_DR_SCAN   = 4'h7,
        EXIT2_IR         = 4'h8,
        EXIT1_IR         = 4'h9,
        SHIFT_IR         = 4'hA,
        PAUSE_IR         = 4'hB,
        RUN_TEST_IDLE    = 4'hC,
        UPDATE_IR        = 4'hD,
        CAPTURE_IR       = 4'hE,
        TEST_LOGIC_RESET = 4'hF
    } tap_state_t;

    tap_state_t state;
    tap_state_t state_next;

    always_comb begin
        case (state)
            TEST_LOGIC_RESET: state_next = tap_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
            RUN_TEST_IDLE:    state_next = tap_tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
            SELECT_DR_SCAN:   state_next = tap_tms ? SELECT_IR_SCAN   : CAPTURE_DR;
            CAPTURE_DR:       state_next = tap_tms ? EXIT1_DR         : SHIFT_DR;
            SHIFT_DR:         state_next = tap_tms ? EXIT1_DR         : SHIFT_DR;
            EXIT1_DR:         state_next = tap_tms ? UPDATE_DR        : PAUSE_DR;
            PAUSE_DR:         state_next = tap_tms ? EXIT2_DR         : PAUSE_DR;
            EXIT2_DR:         state_next = tap_tms ? UPDATE_DR        : SHIFT_DR;
            UPDATE_DR:        state_next = tap_tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
            SELECT_IR_SCAN:   state_next = tap_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
            CAPTURE_IR:       state_next = tap_tms ? EXIT1_IR         : SHIFT_IR;
            SHIFT_IR:         state_next = tap_tms ? EXIT1_IR         : SHIFT_IR;
            EXIT1_IR:         state_next = tap_tms ? UPDATE_IR        : PAUSE_IR;
            PAUSE_IR:         state_next = tap_tms ? EXIT2_IR         : PAUSE_IR;
            EXIT2_IR:         state_next = tap_tms ? UPDATE_IR        : SHIFT_IR;
            UPDATE_IR:        state_next = tap_tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
            default:          state_next = TEST_LOGIC_RESET;
        endcase
    end

    // The controller is reset by trst_n directly. A synchronized release would
    // lose the first TMS bits after reset, and TMS is high while trst_n rises.
    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n)
            state <= TEST_LOGIC_RESET;
        else
            state <= state_next;
    end

    // ------------------------------------------------------------------------
    // Instruction register
    // ------------------------------------------------------------------------

    logic [3:0] ir_shift;
    logic [3:0] instruction;

    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n)
            ir_shift <= IR_CAPTURE;
        else if (state == CAPTURE_IR)
            ir_shift <= IR_CAPTURE;
        else if (state == SHIFT_IR)
            ir_shift <= {tap_tdi, ir_shift[3:1]};
    end

    // Instruction outputs are registered so that test_mode never glitches
    // into the reset multiplexers while the instruction changes.
    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            instruction <= IDCODE;
            test_mode   <= 1'b0;
        end else if (state == TEST_LOGIC_RESET) begin
            instruction <= IDCODE;
            test_mode   <= 1'b0;
        end else if (state == UPDATE_IR) begin
            instruction <= ir_shift;
            test_mode   <= (ir_shift == SCAN_MODE);
        end
    end

    // Every SRAM port is held idle while SCAN_MODE shifts the chains, because
    // the enables come from scan flops and would follow the shifted data.
    assign sram_hold = test_mode && scan_en;

    // ------------------------------------------------------------------------
    // BIST request
    // ------------------------------------------------------------------------

    // Raised in Run-Test/Idle and kept in every other state, so a poll of the
    // result never restarts or cancels a run.
    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n)
            mbist_req <= 1'b0;
        else if (instruction != MBIST)
            mbist_req <= 1'b0;
        else if (state == RUN_TEST_IDLE)
            mbist_req <= 1'b1;
    end

    // ------------------------------------------------------------------------
    // BIST result
    // ------------------------------------------------------------------------

    logic        done_sync;
    logic        request_rise;
    logic        result_hidden;
    logic        done_seen;
    logic        done_q;
    logic        pass_q;
    logic [14:0] fail_q;

    pseq_sync #(
        .STAGES (2),
        .WIDTH  (1)
    ) u_done_sync (
        .clk    (tck),
        .rst_n  (trst_n),
        .d      (bist_done),
        .q      (done_sync)
    );

    // The previous result is hidden from the request's rise until done has
    // been seen low. A refused request, or a done still crossing after the
    // start, would otherwise read as a fresh pass.
    assign request_rise = (instruction == MBIST) && (state == RUN_TEST_IDLE) && !mbist_req;

    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n)
            result_hidden <= 1'b0;
        else if (request_rise)
            result_hidden <= 1'b1;
        else if (!done_sync)
            result_hidden <= 1'b0;
    end

    assign done_seen = done_sync && !result_hidden && !request_rise;

    // Pass and fail are sampled once, in the first cycle after done is seen,
    // and cleared when it falls.
    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            done_q <= 1'b0;
            pass_q <= 1'b0;
            fail_q <= '0;
        end else begin
            done_q <= done_seen;
            if (!done_seen) begin
                pass_q <= 1'b0;
                fail_q <= '0;
            end else if (!done_q) begin
                pass_q <= bist_pass;
                fail_q <= bist_fail;
            end
        end
    end

    pass_stable_while_done: assert property (
        @(posedge tck)
        done_q && $past(done_q) |-> $stable(pass_q)
    );

    // ------------------------------------------------------------------------
    // Data registers
    // ------------------------------------------------------------------------

    // IDCODE, the BIST result and the bypass bit share one shift register.
    // The instruction selects where TDI enters.
    logic [31:0] dr_shift;
    logic [31:0] dr_shifted;

    always_comb begin
        dr_shifted = {1'b0, dr_shift[31:1]};
        case (instruction)
            IDCODE:  dr_shifted[31] = tap_tdi;
            MBIST:   dr_shifted[16] = tap_tdi;
            default: dr_shifted[0]  = tap_tdi;
        endcase
    end

    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            dr_shift <= '0;
        end else if (state == CAPTURE_DR) begin
            case (instruction)
                IDCODE:  dr_shift <= IDCODE_VALUE;
                MBIST:   dr_shift <= {15'b0, fail_q, pass_q, done_q};
                default: dr_shift <= '0;
            endcase
        end else if (state == SHIFT_DR) begin
            dr_shift <= dr_shifted;
        end
    end

    // ------------------------------------------------------------------------
    // TDO
    // ------------------------------------------------------------------------

    always_ff @(negedge tck or negedge trst_n) begin
        if (!trst_n)
            tap_tdo <= 1'b0;
        else if (state == SHIFT_IR)
            tap_tdo <= ir_shift[0];
        else if (state == SHIFT_DR)
            tap_tdo <= dr_shift[0];
        else
            tap_tdo <= 1'b0;
    end

endmodule
