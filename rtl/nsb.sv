// ----------------------------------------------------------------------
// nsb.sv    NSB wideband transmit null steerer, top level
// ----------------------------------------------------------------------

module nsb
  import nsb_pkg::*;
(
  // West: input stream
  input  logic                in_valid,
  input  logic                in_tag,
  input  logic                in_frame,
  input  logic [7:0]          in_bin,
  input  logic [11:0]         in_i,
  input  logic [11:0]         in_q,

  // East: output stream
  output logic                out_valid,
  output logic                out_frame,
  output logic [7:0]          out_bin,
  output logic [SET_W-1:0]    out_set,
  output logic [191:0]        out_data,

  // North: clock, reset, TAP and scan
  input  logic                clk,
  input  logic                rst_n,
  input  logic                tck,
  input  logic                trst_n,
  input  logic                tap_tms,
  input  logic                tap_tdi,
  output logic                tap_tdo,
  input  logic                scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // Test control from the TAP
  logic test_mode;
  logic bist_request;

  // Core reset
  logic core_rst_n;

  reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_n)
  );

  // Stage 1: input capture
  logic                s1_valid;
  logic                s1_tag;
  logic                s1_frame;
  logic [7:0]          s1_bin;
  logic [23:0]         s1_data;

  in_port u_in_port (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .in_valid (in_valid),
    .in_tag   (in_tag),
    .in_frame (in_frame),
    .in_bin   (in_bin),
    .in_i     (in_i),
    .in_q     (in_q),
    .s1_valid (s1_valid),
    .s1_tag   (s1_tag),
    .s1_frame (s1_frame),
    .s1_bin   (s1_bin),
    .s1_data  (s1_data)
  );

  // Configuration sets
  logic                                     commit;
  logic                                     pending_valid;
  logic [SET_W-1:0]                         pending_set;
  logic                                     take_pending;
  logic                                     run_valid;
  logic [SET_W-1:0]                         run_set;
  logic [CARRIER_W-1:0]                     run_carrier;
  logic [1:0]                               run_null_count;
  logic [NULLS:0][ELEMENTS-1:0][DELAY_W-1:0] run_delay;
  logic [ELEMENTS-1:0][TAPER_W-1:0]         run_taper;

  cfg_regs u_cfg_regs (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .s1_valid       (s1_valid),
    .s1_tag         (s1_tag),
    .s1_bin         (s1_bin),
    .s1_data        (s1_data),
    .commit         (commit),
    .pending_valid  (pending_valid),
    .pending_set    (pending_set),
    .take_pending   (take_pending),
    .run_valid      (run_valid),
    .run_set        (run_set),
    .run_carrier    (run_carrier),
    .run_null_count (run_null_count),
    .run_delay      (run_delay),
    .run_taper      (run_taper)
  );

  // Memory BIST bus
  logic                      bist_hold;
  logic                      bist_en;
  logic                      bist_men;
  logic                      bist_wen;
  logic                      bist_ren;
  logic [BASIS_ADDR_W-1:0]   bist_addr;
  logic [1:0]                bist_kind;
  logic                      bist_invert;
  logic                      bist_clear;
  logic [MACROS-1:0]         bist_fail;

  // Solver
  logic                                          swap;
  logic                                          shadow_complete;
  logic                                          refresh_done;
  logic [SET_W-1:0]                              refresh_set;
  logic                                          refresh_busy;
  logic [NULLS-1:0]                              null_dropped;
  logic [BASIS_MACROS-1:0]                       basis_en;
  logic [BASIS_MACROS-1:0]                       basis_we;
  logic [BASIS_MACROS-1:0][BASIS_ADDR_W-1:0]     basis_addr;
  logic [BASIS_MACROS-1:0][BASIS_DATA_W-1:0]     basis_wdata;
  logic [BASIS_MACROS-1:0][BASIS_DATA_W-1:0]     basis_rdata;
  logic [ELEMENTS-1:0]                           weight_we;
  logic [ELEMENTS-1:0][WEIGHT_ADDR_W-1:0]        weight_addr;
  logic [ELEMENTS-1:0][WEIGHT_DATA_W-1:0]        weight_wdata;

  solver u_solver (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .commit          (commit),
    .pending_valid   (pending_valid),
    .take_pending    (take_pending),
    .run_valid       (run_valid),
    .run_set         (run_set),
    .run_carrier     (run_carrier),
    .run_null_count  (run_null_count),
    .run_delay       (run_delay),
    .run_taper       (run_taper),
    .swap            (swap),
    .shadow_complete (shadow_complete),
    .refresh_done    (refresh_done),
    .refresh_set     (refresh_set),
    .bist_hold       (bist_hold),
    .basis_en        (basis_en),
    .basis_we        (basis_we),
    .basis_addr      (basis_addr),
    .basis_wdata     (basis_wdata),
    .basis_rdata     (basis_rdata),
    .weight_we       (weight_we),
    .weight_addr     (weight_addr),
    .weight_wdata    (weight_wdata),
    .refresh_busy    (refresh_busy),
    .null_dropped    (null_dropped)
  );

  // Basis memory
  basis_mem u_basis_mem (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .basis_en    (basis_en),
    .basis_we    (basis_we),
    .basis_addr  (basis_addr),
    .basis_wdata (basis_wdata),
    .basis_rdata (basis_rdata),
    .bist_hold   (bist_hold),
    .bist_en     (bist_en),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_kind   (bist_kind),
    .bist_invert (bist_invert),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[BASIS_MACROS-1:0])
  );

  // Weight memory, stages 2 to 4
  logic                                      s4_valid;
  logic                                      s4_frame;
  logic [7:0]                                s4_bin;
  logic [23:0]                               s4_sample;
  logic [SET_W-1:0]                          s4_set;
  logic                                      s4_bank;
  logic [WEIGHT_MACROS-1:0][WEIGHT_DATA_W-1:0] s4_rdata;
  logic [SET_W-1:0]                          active_set;

  weight_mem u_weight_mem (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .s1_valid        (s1_valid),
    .s1_tag          (s1_tag),
    .s1_frame        (s1_frame),
    .s1_bin          (s1_bin),
    .s1_data         (s1_data),
    .s4_valid        (s4_valid),
    .s4_frame        (s4_frame),
    .s4_bin          (s4_bin),
    .s4_sample       (s4_sample),
    .s4_set          (s4_set),
    .s4_bank         (s4_bank),
    .s4_rdata        (s4_rdata),
    .weight_we       (weight_we),
    .weight_addr     (weight_addr),
    .weight_wdata    (weight_wdata),
    .refresh_done    (refresh_done),
    .refresh_set     (refresh_set),
    .swap            (swap),
    .shadow_complete (shadow_complete),
    .active_set      (active_set),
    .bist_hold       (bist_hold),
    .bist_en         (bist_en),
    .bist_men        (bist_men),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_addr       (bist_addr),
    .bist_kind       (bist_kind),
    .bist_invert     (bist_invert),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail[MACROS-1:BASIS_MACROS])
  );

  // Application, stages 5 to 8
  logic saturated;

  apply u_apply (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .s4_valid  (s4_valid),
    .s4_frame  (s4_frame),
    .s4_bin    (s4_bin),
    .s4_sample (s4_sample),
    .s4_set    (s4_set),
    .s4_bank   (s4_bank),
    .s4_rdata  (s4_rdata),
    .out_valid (out_valid),
    .out_frame (out_frame),
    .out_bin   (out_bin),
    .out_set   (out_set),
    .out_data  (out_data),
    .saturated (saturated)
  );

  // Memory BIST controller
  logic                       bist_ack;
  logic                       bist_busy;
  logic                       bist_done;
  logic                       bist_pass;
  logic [MACROS-1:0]          bist_fail_flags;
  logic                       fail_valid;
  logic [4:0]                 fail_macro;
  logic [BASIS_ADDR_W-1:0]    fail_addr;

  mbist u_mbist (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .bist_request    (bist_request),
    .bist_ack        (bist_ack),
    .bist_busy       (bist_busy),
    .bist_done       (bist_done),
    .bist_pass       (bist_pass),
    .bist_fail_flags (bist_fail_flags),
    .fail_valid      (fail_valid),
    .fail_macro      (fail_macro),
    .fail_addr       (fail_addr),
    .bist_hold       (bist_hold),
    .bist_en         (bist_en),
    .bist_men        (bist_men),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_addr       (bist_addr),
    .bist_kind       (bist_kind),
    .bist_invert     (bist_invert),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail)
  );

  // TAP
  tap u_tap (
    .tck             (tck),
    .trst_n          (trst_n),
    .tap_tms         (tap_tms),
    .tap_tdi         (tap_tdi),
    .tap_tdo         (tap_tdo),
    .test_mode       (test_mode),
    .bist_request    (bist_request),
    .core_rst_n      (core_rst_n),
    .bist_ack        (bist_ack),
    .bist_busy       (bist_busy),
    .bist_done       (bist_done),
    .bist_pass       (bist_pass),
    .bist_fail_flags (bist_fail_flags),
    .fail_valid      (fail_valid),
    .fail_macro      (fail_macro),
    .fail_addr       (fail_addr),
    .active_set      (active_set),
    .shadow_complete (shadow_complete),
    .refresh_busy    (refresh_busy),
    .pending_valid   (pending_valid),
    .null_dropped    (null_dropped),
    .saturated       (saturated)
  );

  // Scan chain ends, stitched after placement
  assign scan_out = '0;

endmodule
