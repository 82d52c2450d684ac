// ----------------------------------------------------------------------
// macro_port_tb.sv    SRAM functional ports through the scan chains
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module macro_port_tb;

  localparam int  CHAINS      = 16;
  localparam int  MAX_WORDS   = 65536;
  localparam real CLK_PERIOD  = 40.0;
  localparam real TCK_PERIOD  = 50.0;
  localparam real TCK_PHASE   = 7.0;
  localparam logic [3:0] IR_SCAN_CTRL = 4'h2;

  `include "scan_harness.svh"

`ifdef MACRO_PORT_FAULT
  `include "macro_port_fault.svh"
`endif

  // ====================================================================
  // Patterns
  // ====================================================================

  // From the pattern folder: loads, shifts a load, capture edges and
  // compared bits, then one word a shift cycle for each load
  logic [31:0]       sizes [4];
  logic [CHAINS-1:0] shift_in [MAX_WORDS];
  logic [CHAINS-1:0] expect_out [MAX_WORDS];
  logic [CHAINS-1:0] mask [MAX_WORDS];
  int loads;
  int shifts;
  int edges;
  int planned;

  task automatic read_patterns();
    string folder;
    if (!$value$plusargs("patterns=%s", folder)) begin
      $fatal(1, "no +patterns= folder");
    end
    sizes[0] = 'x;
    $readmemh({folder, "/sizes.hex"}, sizes);
    if ($isunknown(sizes[3]) || sizes[0] == 0 || sizes[0] * sizes[1] > MAX_WORDS) begin
      $fatal(1, "no pattern sizes in %s", folder);
    end
    loads   = int'(sizes[0]);
    shifts  = int'(sizes[1]);
    edges   = int'(sizes[2]);
    planned = int'(sizes[3]);
    expect_out[loads * shifts - 1] = 'x;
    mask[loads * shifts - 1] = 'x;
    shift_in[loads * shifts - 1] = 'x;
    $readmemh({folder, "/shift_in.hex"}, shift_in);
    $readmemh({folder, "/expect.hex"}, expect_out);
    $readmemh({folder, "/mask.hex"}, mask);
    if ($isunknown(shift_in[loads * shifts - 1]) || $isunknown(expect_out[loads * shifts - 1]) ||
        $isunknown(mask[loads * shifts - 1])) begin
      $fatal(1, "pattern files in %s are shorter than %0d words", folder, loads * shifts);
    end
  endtask

  // ====================================================================
  // Shift and capture
  // ====================================================================

  int compared = 0;
  int errors = 0;
  int load_errors [];

  // Loads pattern `load` while the chains unload the one before it
  task automatic shift(input int load);
    for (int t = 0; t < shifts; t++) begin
      @(negedge clk);
      scan_en = 1'b1;
      if (load > 0) begin
        int word = (load - 1) * shifts + t;
        for (int c = 0; c < CHAINS; c++) begin
          if (mask[word][c]) begin
            compared++;
            if (scan_out[c] !== expect_out[word][c]) begin
              if (errors < 10) begin
                $display("load %0d chain %0d cycle %0d: scan_out %b, expected %b",
                         load - 1, c, t, scan_out[c], expect_out[word][c]);
              end
              errors++;
              load_errors[load - 1]++;
            end
          end
        end
      end
      scan_in = (load < loads) ? shift_in[load * shifts + t] : '0;
    end
  endtask

  task automatic capture();
    @(negedge clk);
    scan_en = 1'b0;
    scan_in = '0;
    repeat (edges) @(posedge clk);
  endtask

  initial begin
    logic [31:0] read_back;

    read_patterns();
    load_errors = new[loads];

    // test_mode through the TAP, with the core held in reset
    #(2 * TCK_PERIOD);
    trst_n = 1'b1;
    tap_reset();
    tap_access(IR_SCAN_CTRL, 1, 32'h1, read_back);
    tap_dr(1, 32'h1, read_back);
    if (read_back[0] !== 1'b1) begin
      $fatal(1, "SCAN_CTRL reads %b after writing 1", read_back[0]);
    end

    @(negedge clk);
    rst_n = 1'b1;

    for (int load = 0; load < loads; load++) begin
      shift(load);
      capture();
    end
    shift(loads);

    for (int load = 0; load < loads; load++) begin
      if (load_errors[load] != 0) begin
        $display("load %0d: %0d mismatches", load, load_errors[load]);
      end
    end
    $display("%0d loads, %0d bits compared of %0d planned, %0d mismatches", loads, compared, planned, errors);
    if (errors != 0 || compared != planned || compared == 0) begin
      $display("MACRO PORT FAIL");
      $fatal(1, "macro port patterns failed");
    end
    $display("MACRO PORT PASS");
    $finish;
  end

  initial begin
    #(2.0e6);
    $fatal(1, "MACRO PORT FAIL: time-out");
  end

endmodule
