// ----------------------------------------------------------------------
// solver.sv    Weight solver, controller and lanes
// ----------------------------------------------------------------------

module solver
  import nsb_pkg::*;
#(
  parameter int LANES = SOLVER_LANES
) (
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      scan_en,

  // Sets
  input  logic                                      commit,
  input  logic                                      pending_valid,
  output logic                                      take_pending,
  input  logic                                      run_valid,
  input  logic [SET_W-1:0]                          run_set,
  input  logic [CARRIER_W-1:0]                      run_carrier,
  input  logic [1:0]                                run_null_count,
  input  logic [NULLS:0][ELEMENTS-1:0][DELAY_W-1:0] run_delay,
  input  logic [ELEMENTS-1:0][TAPER_W-1:0]          run_taper,

  // Banks and BIST
  input  logic                                      swap,
  input  logic                                      shadow_complete,
  output logic                                      refresh_done,
  output logic [SET_W-1:0]                          refresh_set,
  input  logic                                      bist_hold,

  // Basis memory
  output logic [BASIS_MACROS-1:0]                   basis_en,
  output logic [BASIS_MACROS-1:0]                   basis_we,
  output logic [BASIS_MACROS-1:0][BASIS_ADDR_W-1:0] basis_addr,
  output logic [BASIS_MACROS-1:0][BASIS_DATA_W-1:0] basis_wdata,
  input  logic [BASIS_MACROS-1:0][BASIS_DATA_W-1:0] basis_rdata,

  // Shadow weight bank
  output logic [ELEMENTS-1:0]                       weight_we,
  output logic [ELEMENTS-1:0][WEIGHT_ADDR_W-1:0]    weight_addr,
  output logic [ELEMENTS-1:0][WEIGHT_DATA_W-1:0]    weight_wdata,

  // Status
  output logic                                      refresh_busy,
  output logic [NULLS-1:0]                          null_dropped
);

  logic [LANES-1:0]                   lane_enable;
  logic                               lane_flush;
  logic [LANES-1:0]                   steer_start;
  logic [LANES-1:0][1:0]              steer_context;
  logic [LANES-1:0][1:0]              steer_direction;
  logic [LANES-1:0][7:0]              steer_bin;
  logic [LANES-1:0]                   step_start;
  logic [LANES-1:0][1:0]              step_context;
  logic [LANES-1:0][2:0]              step_mode;
  logic [LANES-1:0][1:0]              step_vector;
  logic [LANES-1:0]                   step_store;
  logic [LANES-1:0]                   step_weight;
  logic [LANES-1:0][BASIS_DATA_W-1:0] result_word;
  logic [LANES-1:0][NULLS-1:0]        dropped;

  solver_ctrl #(
    .LANES (LANES)
  ) u_ctrl (
    .clk             (clk),
    .rst_n           (rst_n),
    .commit          (commit),
    .pending_valid   (pending_valid),
    .take_pending    (take_pending),
    .run_valid       (run_valid),
    .run_set         (run_set),
    .run_null_count  (run_null_count),
    .swap            (swap),
    .shadow_complete (shadow_complete),
    .bist_hold       (bist_hold),
    .refresh_done    (refresh_done),
    .refresh_set     (refresh_set),
    .refresh_busy    (refresh_busy),
    .null_dropped    (null_dropped),
    .lane_enable     (lane_enable),
    .lane_flush      (lane_flush),
    .steer_start     (steer_start),
    .steer_context   (steer_context),
    .steer_direction (steer_direction),
    .steer_bin       (steer_bin),
    .step_start      (step_start),
    .step_context    (step_context),
    .step_mode       (step_mode),
    .step_vector     (step_vector),
    .step_store      (step_store),
    .step_weight     (step_weight),
    .result_word     (result_word),
    .dropped         (dropped),
    .basis_en        (basis_en),
    .basis_we        (basis_we),
    .basis_addr      (basis_addr),
    .basis_wdata     (basis_wdata),
    .weight_we       (weight_we),
    .weight_addr     (weight_addr),
    .weight_wdata    (weight_wdata)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic lane_clk;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (lane_enable[l]),
      .scan_en (scan_en),
      .gclk    (lane_clk)
    );

    solver_lane u_lane (
      .clk             (lane_clk),
      .rst_n           (rst_n),
      .flush           (lane_flush),
      .run_carrier     (run_carrier),
      .run_delay       (run_delay),
      .run_taper       (run_taper),
      .steer_start     (steer_start[l]),
      .steer_context   (steer_context[l]),
      .steer_direction (steer_direction[l]),
      .steer_bin       (steer_bin[l]),
      .step_start      (step_start[l]),
      .step_context    (step_context[l]),
      .step_mode       (step_mode[l]),
      .step_vector     (step_vector[l]),
      .step_store      (step_store[l]),
      .step_weight     (step_weight[l]),
      .basis_rdata     (basis_rdata),
      .result_word     (result_word[l]),
      .dropped         (dropped[l])
    );
  end

endmodule
