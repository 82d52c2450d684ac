// ----------------------------------------------------------------------
// scan_harness.svh    nsb netlist, clocks and TAP for scan benches
// ----------------------------------------------------------------------

// The including module sets CHAINS, CLK_PERIOD, TCK_PERIOD and TCK_PHASE.
// Every stream input stays at 0, as the scan patterns expect in capture.

  logic clk     = 1'b0;
  logic tck     = 1'b0;
  logic rst_n   = 1'b0;
  logic trst_n  = 1'b0;
  logic tap_tms = 1'b1;
  logic tap_tdi = 1'b0;
  logic tap_tdo;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  logic         out_valid;
  logic         out_frame;
  logic [7:0]   out_bin;
  logic [3:0]   out_set;
  logic [191:0] out_data;

  nsb dut (
    .in_valid  (1'b0),
    .in_tag    (1'b0),
    .in_frame  (1'b0),
    .in_bin    (8'h0),
    .in_i      (12'h0),
    .in_q      (12'h0),
    .out_valid (out_valid),
    .out_frame (out_frame),
    .out_bin   (out_bin),
    .out_set   (out_set),
    .out_data  (out_data),
    .clk       (clk),
    .rst_n     (rst_n),
    .tck       (tck),
    .trst_n    (trst_n),
    .tap_tms   (tap_tms),
    .tap_tdi   (tap_tdi),
    .tap_tdo   (tap_tdo),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(TCK_PHASE);
    forever begin
      tck = 1'b1;
      #(TCK_PERIOD / 2.0);
      tck = 1'b0;
      #(TCK_PERIOD / 2.0);
    end
  end

  `include "tap_driver.svh"
