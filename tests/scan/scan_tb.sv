// ----------------------------------------------------------------------
// scan_tb.sv    Scan shift through every chain of the nsb netlist
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module scan_tb;

  localparam int  CHAINS      = 16;
  localparam real CLK_PERIOD  = 40.0;
  localparam real TCK_PERIOD  = 50.0;
  localparam real TCK_PHASE   = 7.0;
  localparam logic [3:0] IR_SCAN_CTRL = 4'h2;

  `include "scan_harness.svh"

  // ====================================================================
  // Chain lengths
  // ====================================================================

  // One hex length a line, chain 0 first, from the chain order
  logic [15:0] length [CHAINS];
  int          longest = 0;

  task automatic read_lengths();
    string path;
    if (!$value$plusargs("lengths=%s", path)) begin
      $fatal(1, "no +lengths= file");
    end
    for (int c = 0; c < CHAINS; c++) begin
      length[c] = 16'hFFFF;
    end
    $readmemh(path, length);
    for (int c = 0; c < CHAINS; c++) begin
      if (length[c] == 16'hFFFF || length[c] == 0) begin
        $fatal(1, "no length for chain %0d in %s", c, path);
      end
      if (int'(length[c]) > longest) begin
        longest = int'(length[c]);
      end
    end
  endtask

  // ====================================================================
  // Shift
  // ====================================================================

  // Bits shifted in, one word a cycle, so that scan_out at cycle t is
  // compared with the word of cycle t minus the chain length
  localparam int HISTORY = 8192;
  logic [CHAINS-1:0] history [HISTORY];
  int shifted = 0;
  int errors [CHAINS];
  int compared [CHAINS];

  task automatic shift(input string name, input int cycles, input bit random);
    int first_errors [CHAINS];
    for (int c = 0; c < CHAINS; c++) begin
      first_errors[c] = errors[c];
    end
    for (int n = 0; n < cycles; n++) begin
      int t = shifted;
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (t >= int'(length[c])) begin
          logic [CHAINS-1:0] word;
          word = history[t - int'(length[c])];
          compared[c]++;
          if (scan_out[c] !== word[c]) begin
            if (errors[c] < 3) begin
              $display("chain %0d: scan_out %b at shift %0d, expected %b", c, scan_out[c], t, word[c]);
            end
            errors[c]++;
          end
        end
      end
      if (random) begin
        scan_in = CHAINS'($urandom);
      end else begin
        scan_in = {CHAINS{t[1]}};
      end
      history[t] = scan_in;
      shifted++;
    end
    for (int c = 0; c < CHAINS; c++) begin
      if (errors[c] != first_errors[c]) begin
        $display("%s: chain %0d has %0d mismatches", name, c, errors[c] - first_errors[c]);
      end
    end
  endtask

  initial begin
    logic [31:0] read_back;
    int failed;

    read_lengths();
    if (4 * longest + 16 > HISTORY) begin
      $fatal(1, "chains of %0d flops are longer than the bench holds", longest);
    end

    // test_mode through the TAP, with the core held in reset
    #(2 * TCK_PERIOD);
    trst_n = 1'b1;
    tap_reset();
    tap_access(IR_SCAN_CTRL, 1, 32'h1, read_back);
    tap_dr(1, 32'h1, read_back);
    if (read_back[0] !== 1'b1) begin
      $fatal(1, "SCAN_CTRL reads %b after writing 1", read_back[0]);
    end

    // In test mode rst_n drives the clk resets directly
    @(negedge clk);
    rst_n = 1'b1;
    scan_en = 1'b1;
    $urandom(1);

    // Flush 0011, then random data, each filling the longest chain twice
    shift("flush", 2 * longest + 8, 1'b0);
    shift("random", 2 * longest + 8, 1'b1);

    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %2d  %4d flops  %5d bits compared  %0d mismatches", c, length[c], compared[c], errors[c]);
      if (errors[c] != 0 || compared[c] < 2 * longest) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $display("SCAN SHIFT FAIL: %0d chains", failed);
      $fatal(1, "scan shift failed");
    end
    $display("SCAN SHIFT PASS");
    $finish;
  end

  initial begin
    #(5.0e5);
    $fatal(1, "SCAN SHIFT FAIL: time-out");
  end

endmodule
