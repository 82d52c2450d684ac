// ----------------------------------------------------------------------
// mbist.sv    Memory BIST controller and pass sequencer
// ----------------------------------------------------------------------

module mbist
  import nsb_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // Request level from the TAP
  input  logic                    bist_request,

  // Status
  output logic                    bist_ack,
  output logic                    bist_busy,
  output logic                    bist_done,
  output logic                    bist_pass,
  output logic [MACROS-1:0]       bist_fail_flags,
  output logic                    fail_valid,
  output logic [4:0]              fail_macro,
  output logic [BASIS_ADDR_W-1:0] fail_addr,

  // Broadcast to the memory units and collars
  output logic                    bist_hold,
  output logic                    bist_en,
  output logic                    bist_men,
  output logic                    bist_wen,
  output logic                    bist_ren,
  output logic [BASIS_ADDR_W-1:0] bist_addr,
  output logic [1:0]              bist_kind,
  output logic                    bist_invert,
  output logic                    bist_clear,
  input  logic [MACROS-1:0]       bist_fail
);

  // ====================================================================
  // Pass elements
  // ====================================================================

  localparam int         ELEMENT_COUNT = 14;
  localparam logic [3:0] LAST_ELEMENT  = 4'(ELEMENT_COUNT - 1);

  // Cycles from a read on the broadcast to its flag in fail_sample_q
  localparam int FAIL_LATENCY = 5;

  typedef struct packed {
    logic       two_operations;
    logic       down;
    logic       write;
    logic       invert;
    logic [1:0] kind;
  } element_t;

  // The second operation of a two-operation element writes the
  // complement of what the first one read.
  function automatic element_t element_entry(input logic [3:0] element);
    unique case (element)
      4'd0:    element_entry = '{1'b0, 1'b0, 1'b1, 1'b0, 2'd0};  // up w0
      4'd1:    element_entry = '{1'b1, 1'b0, 1'b0, 1'b0, 2'd0};  // up r0 w1
      4'd2:    element_entry = '{1'b1, 1'b0, 1'b0, 1'b1, 2'd0};  // up r1 w0
      4'd3:    element_entry = '{1'b1, 1'b1, 1'b0, 1'b0, 2'd0};  // down r0 w1
      4'd4:    element_entry = '{1'b1, 1'b1, 1'b0, 1'b1, 2'd0};  // down r1 w0
      4'd5:    element_entry = '{1'b0, 1'b0, 1'b0, 1'b0, 2'd0};  // up r0
      4'd6:    element_entry = '{1'b0, 1'b0, 1'b1, 1'b0, 2'd1};  // up w CB
      4'd7:    element_entry = '{1'b0, 1'b0, 1'b0, 1'b0, 2'd1};  // up r CB
      4'd8:    element_entry = '{1'b0, 1'b0, 1'b1, 1'b1, 2'd1};  // up w not CB
      4'd9:    element_entry = '{1'b0, 1'b0, 1'b0, 1'b1, 2'd1};  // up r not CB
      4'd10:   element_entry = '{1'b0, 1'b0, 1'b1, 1'b0, 2'd2};  // up w AB
      4'd11:   element_entry = '{1'b0, 1'b0, 1'b0, 1'b0, 2'd2};  // up r AB
      4'd12:   element_entry = '{1'b0, 1'b0, 1'b1, 1'b1, 2'd2};  // up w not AB
      default: element_entry = '{1'b0, 1'b0, 1'b0, 1'b1, 2'd2};  // up r not AB
    endcase
  endfunction

  // ====================================================================
  // Request and start
  // ====================================================================

  logic       request_sync;
  logic       detector_q;
  logic [2:0] settle_q;
  logic       settled;
  logic       busy_q;
  logic       start;

  sync_2ff u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (bist_request),
    .q     (request_sync)
  );

  // No run starts in the first four cycles after reset, while the
  // detector takes up the refilled synchronizer. A request that stayed
  // high through the reset is then no edge.
  assign settled = settle_q[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_q <= 3'd0;
    end else if (!settled) begin
      settle_q <= settle_q + 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      detector_q <= 1'b0;
    end else begin
      detector_q <= request_sync;
    end
  end

  assign start    = settled & request_sync & ~detector_q & ~busy_q;
  assign bist_ack = detector_q;

  // ====================================================================
  // Sequencer clock
  // ====================================================================

  logic sequencer_clk;
  logic sequencer_enable;

  clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (sequencer_enable),
    .scan_en (scan_en),
    .gclk    (sequencer_clk)
  );

  // ====================================================================
  // Phases
  // ====================================================================

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_HOLD,
    PHASE_ENABLE,
    PHASE_RUN,
    PHASE_DRAIN,
    PHASE_DISABLE,
    PHASE_RELEASE
  } phase_t;

  phase_t                  phase_q;
  phase_t                  phase_next;
  logic [1:0]              wait_q;
  logic                    phase_end;
  logic [3:0]              element_q;
  logic [3:0]              element_next;
  element_t                entry_next;
  logic                    two_operations_q;
  logic                    down_q;
  logic                    second_q;
  logic                    second_next;
  logic [BASIS_ADDR_W-1:0] address_q;
  logic [BASIS_ADDR_W-1:0] address_next;
  logic                    last_address;
  logic                    first_of_two;
  logic                    element_end;
  logic                    run_end;

  // The gate is also open while rst_n is low, so that every sequencer
  // register takes the reset on a clock edge too. Simulation applies the
  // reset only on its falling edge, which a reset low from time zero lacks.
  assign sequencer_enable = start | busy_q | ~rst_n;

  // Hold lasts four cycles before A_BIST_EN, every other wait two
  assign phase_end = (phase_q == PHASE_HOLD) ? (wait_q == 2'd3) : wait_q[0];

  always_comb begin
    phase_next = phase_q;
    unique case (phase_q)
      PHASE_IDLE: begin
        if (start) begin
          phase_next = PHASE_HOLD;
        end
      end
      PHASE_HOLD: begin
        if (phase_end) begin
          phase_next = PHASE_ENABLE;
        end
      end
      PHASE_ENABLE: begin
        if (phase_end) begin
          phase_next = PHASE_RUN;
        end
      end
      PHASE_RUN: begin
        if (run_end) begin
          phase_next = PHASE_DRAIN;
        end
      end
      PHASE_DRAIN: begin
        if (phase_end) begin
          phase_next = PHASE_DISABLE;
        end
      end
      PHASE_DISABLE: begin
        if (phase_end) begin
          phase_next = PHASE_RELEASE;
        end
      end
      PHASE_RELEASE: begin
        if (phase_end) begin
          phase_next = PHASE_IDLE;
        end
      end
      default: begin
        phase_next = PHASE_IDLE;
      end
    endcase
  end

  // ====================================================================
  // Operation, element and address
  // ====================================================================

  // The element in progress keeps its direction and operation count
  assign last_address = down_q ? (address_q == '0) : (address_q == '1);
  assign first_of_two = two_operations_q & ~second_q;
  assign element_end  = ~first_of_two & last_address;
  assign run_end      = element_end & (element_q == LAST_ELEMENT);
  assign second_next  = (phase_q == PHASE_RUN) & first_of_two;

  always_comb begin
    element_next = element_q;
    if (phase_q == PHASE_ENABLE) begin
      element_next = 4'd0;
    end else if ((phase_q == PHASE_RUN) && element_end && !run_end) begin
      element_next = element_q + 4'd1;
    end
  end

  assign entry_next = element_entry(element_next);

  always_comb begin
    address_next = address_q;
    if (phase_q == PHASE_ENABLE) begin
      address_next = '0;
    end else if ((phase_q == PHASE_RUN) && !first_of_two) begin
      if (!last_address) begin
        address_next = down_q ? address_q - 1'b1 : address_q + 1'b1;
      end else begin
        address_next = entry_next.down ? '1 : '0;
      end
    end
  end

  // ====================================================================
  // Sequencer registers and broadcast
  // ====================================================================

  logic run_next;
  logic write_next;

  assign run_next   = (phase_next == PHASE_RUN);
  assign write_next = second_next | entry_next.write;

  always_ff @(posedge sequencer_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q          <= PHASE_IDLE;
      wait_q           <= 2'd0;
      element_q        <= 4'd0;
      two_operations_q <= 1'b0;
      down_q           <= 1'b0;
      second_q         <= 1'b0;
      address_q        <= '0;
      bist_hold        <= 1'b0;
      bist_en          <= 1'b0;
      bist_men         <= 1'b0;
      bist_wen         <= 1'b0;
      bist_ren         <= 1'b0;
      bist_kind        <= 2'd0;
      bist_invert      <= 1'b0;
      bist_clear       <= 1'b0;
    end else begin
      phase_q          <= phase_next;
      wait_q           <= (phase_next == phase_q) ? wait_q + 2'd1 : 2'd0;
      element_q        <= element_next;
      two_operations_q <= entry_next.two_operations;
      down_q           <= entry_next.down;
      second_q         <= second_next;
      address_q        <= address_next;
      bist_hold        <= (phase_next != PHASE_IDLE) && (phase_next != PHASE_RELEASE);
      bist_en          <= (phase_next == PHASE_ENABLE) || (phase_next == PHASE_RUN) || (phase_next == PHASE_DRAIN);
      bist_men         <= run_next;
      bist_wen         <= run_next & write_next;
      bist_ren         <= run_next & ~write_next;
      bist_kind        <= entry_next.kind;
      bist_invert      <= entry_next.invert ^ second_next;
      bist_clear       <= start;
    end
  end

  assign bist_addr = address_q;

  // ====================================================================
  // First failing read
  // ====================================================================

  logic [FAIL_LATENCY-1:0][BASIS_ADDR_W-1:0] address_line_q;
  logic [MACROS-1:0]                         fail_sample_q;
  logic                                      any_fail;
  logic                                      armed;
  logic [4:0]                                first_macro;
  logic                                      fail_valid_q;
  logic [4:0]                                fail_macro_q;
  logic [BASIS_ADDR_W-1:0]                   fail_addr_q;

  always_ff @(posedge sequencer_clk) begin
    address_line_q[0] <= address_q;
    for (int i = 1; i < FAIL_LATENCY; i++) begin
      address_line_q[i] <= address_line_q[i-1];
    end
  end

  // Flags of the previous run read back until the hold phase has
  // cleared them, so capture waits for its end.
  assign any_fail = |fail_sample_q;
  assign armed    = (phase_q != PHASE_IDLE) && (phase_q != PHASE_HOLD);

  always_comb begin
    first_macro = 5'd0;
    for (int m = MACROS - 1; m >= 0; m--) begin
      if (fail_sample_q[m]) begin
        first_macro = 5'(m);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_sample_q <= '0;
      fail_valid_q  <= 1'b0;
      fail_macro_q  <= 5'd0;
      fail_addr_q   <= '0;
    end else begin
      fail_sample_q <= bist_fail;
      if (start) begin
        fail_valid_q <= 1'b0;
      end else if (armed && any_fail && !fail_valid_q) begin
        fail_valid_q <= 1'b1;
        fail_macro_q <= first_macro;
        fail_addr_q  <= address_line_q[FAIL_LATENCY-1];
      end
    end
  end

  assign bist_fail_flags = fail_sample_q;
  assign fail_valid      = fail_valid_q;
  assign fail_macro      = fail_macro_q;
  assign fail_addr       = fail_addr_q;

  // ====================================================================
  // Run status
  // ====================================================================

  logic finish;
  logic done_q;
  logic pass_q;

  assign finish = (phase_q == PHASE_RELEASE) && phase_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      done_q <= 1'b0;
      pass_q <= 1'b0;
    end else if (start) begin
      busy_q <= 1'b1;
      done_q <= 1'b0;
      pass_q <= 1'b0;
    end else if (finish) begin
      busy_q <= 1'b0;
      done_q <= 1'b1;
      pass_q <= ~any_fail;
    end
  end

  assign bist_busy = busy_q;
  assign bist_done = done_q;
  assign bist_pass = pass_q;

endmodule
