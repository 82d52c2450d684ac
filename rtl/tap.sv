// ----------------------------------------------------------------------
// tap.sv    IEEE 1149.1 controller and data registers
// ----------------------------------------------------------------------

module tap
  import nsb_pkg::*;
(
  input  logic                    tck,
  input  logic                    trst_n,
  input  logic                    tap_tms,
  input  logic                    tap_tdi,
  output logic                    tap_tdo,

  // Test control
  output logic                    test_mode,
  output logic                    bist_request,

  // Status from the clk domain
  input  logic                    core_rst_n,
  input  logic                    bist_ack,
  input  logic                    bist_busy,
  input  logic                    bist_done,
  input  logic                    bist_pass,
  input  logic [MACROS-1:0]       bist_fail_flags,
  input  logic                    fail_valid,
  input  logic [4:0]              fail_macro,
  input  logic [BASIS_ADDR_W-1:0] fail_addr,
  input  logic [SET_W-1:0]        active_set,
  input  logic                    shadow_complete,
  input  logic                    refresh_busy,
  input  logic                    pending_valid,
  input  logic [NULLS-1:0]        null_dropped,
  input  logic                    saturated
);

  // ====================================================================
  // Read-only registers
  // ====================================================================

  localparam int BIST_STATUS_W = 4 + MACROS;
  localparam int BIST_FAIL_W   = 1 + 5 + BASIS_ADDR_W;
  localparam int STATUS_W      = SET_W + 3 + NULLS + 2;
  localparam int CROSSING_W    = BIST_STATUS_W + BIST_FAIL_W + STATUS_W;
  localparam int DR_W          = 32;

  logic [CROSSING_W-1:0]    crossing_async;
  logic [CROSSING_W-1:0]    crossing_sync;
  logic [BIST_STATUS_W-1:0] bist_status_sync;
  logic [BIST_FAIL_W-1:0]   bist_fail_sync;
  logic [STATUS_W-1:0]      status_sync;
  logic                     core_reset_sync;

  assign crossing_async = {
    ~core_rst_n,
    saturated,
    null_dropped,
    pending_valid,
    refresh_busy,
    shadow_complete,
    active_set,
    fail_valid,
    fail_macro,
    fail_addr,
    bist_fail_flags,
    bist_pass,
    bist_done,
    bist_busy,
    bist_ack
  };

  for (genvar i = 0; i < CROSSING_W; i++) begin : gen_sync
    sync_2ff u_sync (
      .clk   (tck),
      .rst_n (trst_n),
      .d     (crossing_async[i]),
      .q     (crossing_sync[i])
    );
  end

  assign bist_status_sync = crossing_sync[BIST_STATUS_W-1:0];
  assign bist_fail_sync   = crossing_sync[BIST_STATUS_W+BIST_FAIL_W-1:BIST_STATUS_W];
  assign status_sync      = crossing_sync[CROSSING_W-1:BIST_STATUS_W+BIST_FAIL_W];
  assign core_reset_sync  = status_sync[STATUS_W-1];

  // ====================================================================
  // Controller
  // ====================================================================

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR_SCAN,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR_SCAN,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  tap_state_t state_q;
  tap_state_t state_next;

  always_comb begin
    if (tap_tms) begin
      unique case (state_q)
        TEST_LOGIC_RESET: state_next = TEST_LOGIC_RESET;
        RUN_TEST_IDLE:    state_next = SELECT_DR_SCAN;
        SELECT_DR_SCAN:   state_next = SELECT_IR_SCAN;
        CAPTURE_DR:       state_next = EXIT1_DR;
        SHIFT_DR:         state_next = EXIT1_DR;
        EXIT1_DR:         state_next = UPDATE_DR;
        PAUSE_DR:         state_next = EXIT2_DR;
        EXIT2_DR:         state_next = UPDATE_DR;
        UPDATE_DR:        state_next = SELECT_DR_SCAN;
        SELECT_IR_SCAN:   state_next = TEST_LOGIC_RESET;
        CAPTURE_IR:       state_next = EXIT1_IR;
        SHIFT_IR:         state_next = EXIT1_IR;
        EXIT1_IR:         state_next = UPDATE_IR;
        PAUSE_IR:         state_next = EXIT2_IR;
        EXIT2_IR:         state_next = UPDATE_IR;
        UPDATE_IR:        state_next = SELECT_DR_SCAN;
      endcase
    end else begin
      unique case (state_q)
        TEST_LOGIC_RESET: state_next = RUN_TEST_IDLE;
        RUN_TEST_IDLE:    state_next = RUN_TEST_IDLE;
        SELECT_DR_SCAN:   state_next = CAPTURE_DR;
        CAPTURE_DR:       state_next = SHIFT_DR;
        SHIFT_DR:         state_next = SHIFT_DR;
        EXIT1_DR:         state_next = PAUSE_DR;
        PAUSE_DR:         state_next = PAUSE_DR;
        EXIT2_DR:         state_next = SHIFT_DR;
        UPDATE_DR:        state_next = RUN_TEST_IDLE;
        SELECT_IR_SCAN:   state_next = CAPTURE_IR;
        CAPTURE_IR:       state_next = SHIFT_IR;
        SHIFT_IR:         state_next = SHIFT_IR;
        EXIT1_IR:         state_next = PAUSE_IR;
        PAUSE_IR:         state_next = PAUSE_IR;
        EXIT2_IR:         state_next = SHIFT_IR;
        UPDATE_IR:        state_next = RUN_TEST_IDLE;
      endcase
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state_q <= TEST_LOGIC_RESET;
    end else begin
      state_q <= state_next;
    end
  end

  // ====================================================================
  // Instruction register
  // ====================================================================

  logic [IR_W-1:0] ir_shift_q;
  logic [IR_W-1:0] ir_q;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift_q <= '0;
    end else if (state_q == CAPTURE_IR) begin
      ir_shift_q <= 4'b0001;
    end else if (state_q == SHIFT_IR) begin
      ir_shift_q <= {tap_tdi, ir_shift_q[IR_W-1:1]};
    end
  end

  // The instruction, test_mode and the BIST request change on the falling
  // edge inside Update-IR, Update-DR and Test-Logic-Reset, as IEEE 1149.1
  // asks, so that they act even when tck stops low in that state.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_q <= IR_IDCODE;
    end else if (state_q == TEST_LOGIC_RESET) begin
      ir_q <= IR_IDCODE;
    end else if (state_q == UPDATE_IR) begin
      ir_q <= ir_shift_q;
    end
  end

  // ====================================================================
  // Data registers
  // ====================================================================

  logic            test_mode_q;
  logic            bist_request_q;
  logic [DR_W-1:0] dr_capture;
  logic [DR_W-1:0] dr_shifted;
  logic [DR_W-1:0] dr_shift_q;

  // One shift register serves every instruction, right aligned, with
  // tap_tdi entering at the top bit of the selected length.
  always_comb begin
    dr_capture = '0;
    dr_shifted = {1'b0, dr_shift_q[DR_W-1:1]};
    unique case (ir_q)
      IR_IDCODE: begin
        dr_capture         = IDCODE;
        dr_shifted[DR_W-1] = tap_tdi;
      end
      IR_SCAN_CTRL: begin
        dr_capture[0] = test_mode_q;
        dr_shifted[0] = tap_tdi;
      end
      IR_BIST_CTRL: begin
        dr_capture[0] = bist_request_q;
        dr_shifted[0] = tap_tdi;
      end
      IR_BIST_STATUS: begin
        dr_capture[BIST_STATUS_W-1:0] = bist_status_sync;
        dr_shifted[BIST_STATUS_W-1]   = tap_tdi;
      end
      IR_BIST_FAIL: begin
        dr_capture[BIST_FAIL_W-1:0] = bist_fail_sync;
        dr_shifted[BIST_FAIL_W-1]   = tap_tdi;
      end
      IR_STATUS: begin
        dr_capture[STATUS_W-1:0] = status_sync;
        dr_shifted[STATUS_W-1]   = tap_tdi;
      end
      default: begin
        dr_shifted[0] = tap_tdi;
      end
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift_q <= '0;
    end else if (state_q == CAPTURE_DR) begin
      dr_shift_q <= dr_capture;
    end else if (state_q == SHIFT_DR) begin
      dr_shift_q <= dr_shifted;
    end
  end

  // BIST_CTRL writes are refused while the clk domain is in reset
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      test_mode_q    <= 1'b0;
      bist_request_q <= 1'b0;
    end else if (state_q == TEST_LOGIC_RESET) begin
      test_mode_q    <= 1'b0;
      bist_request_q <= 1'b0;
    end else if (state_q == UPDATE_DR) begin
      if (ir_q == IR_SCAN_CTRL) begin
        test_mode_q <= dr_shift_q[0];
      end
      if (ir_q == IR_BIST_CTRL && !core_reset_sync) begin
        bist_request_q <= dr_shift_q[0];
      end
    end
  end

  assign test_mode    = test_mode_q;
  assign bist_request = bist_request_q;

  // ====================================================================
  // Data out, on the falling edge
  // ====================================================================

  logic tdo_q;

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo_q <= 1'b0;
    end else if (state_q == SHIFT_IR) begin
      tdo_q <= ir_shift_q[0];
    end else if (state_q == SHIFT_DR) begin
      tdo_q <= dr_shift_q[0];
    end else begin
      tdo_q <= 1'b0;
    end
  end

  assign tap_tdo = tdo_q;

endmodule
