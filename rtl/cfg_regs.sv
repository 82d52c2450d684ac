// ----------------------------------------------------------------------
// cfg_regs.sv    Staging, pending and running configuration sets
// ----------------------------------------------------------------------

module cfg_regs
  import nsb_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,

  // Configuration words from stage 1
  input  logic                                      s1_valid,
  input  logic                                      s1_tag,
  input  logic [7:0]                                s1_bin,
  input  logic [2*SAMPLE_W-1:0]                     s1_data,

  // Pending set
  output logic                                      commit,
  output logic                                      pending_valid,
  output logic [SET_W-1:0]                          pending_set,
  input  logic                                      take_pending,

  // Running set
  output logic                                      run_valid,
  output logic [SET_W-1:0]                          run_set,
  output logic [CARRIER_W-1:0]                      run_carrier,
  output logic [1:0]                                run_null_count,
  output logic [NULLS:0][ELEMENTS-1:0][DELAY_W-1:0] run_delay,
  output logic [ELEMENTS-1:0][TAPER_W-1:0]          run_taper
);

  localparam logic [7:0] DELAY_BASE [NULLS+1] = '{ADDR_LOOK_DELAY, ADDR_NULL1_DELAY,
                                                  ADDR_NULL2_DELAY, ADDR_NULL3_DELAY};
  localparam logic [TAPER_W-1:0] TAPER_ONE = TAPER_W'(1) << (TAPER_W - 1);

  logic                                      config_word;
  logic [TAPER_W-1:0]                        taper_word;

  logic [CARRIER_W-1:0]                      staging_carrier;
  logic [1:0]                                staging_null_count;
  logic [NULLS:0][ELEMENTS-1:0][DELAY_W-1:0] staging_delay;
  logic [ELEMENTS-1:0][TAPER_W-1:0]          staging_taper;

  logic [CARRIER_W-1:0]                      pending_carrier;
  logic [1:0]                                pending_null_count;
  logic [NULLS:0][ELEMENTS-1:0][DELAY_W-1:0] pending_delay;
  logic [ELEMENTS-1:0][TAPER_W-1:0]          pending_taper;

  // ====================================================================
  // Staging set
  // ====================================================================

  assign config_word = s1_valid & s1_tag;
  assign commit      = config_word && s1_bin == ADDR_COMMIT && s1_data[SET_W-1:0] != '0;

  // Tapers above 1.0 are stored as 1.0
  assign taper_word = s1_data[TAPER_W-1:0] > TAPER_ONE ? TAPER_ONE : s1_data[TAPER_W-1:0];

  // Register writes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staging_carrier    <= '0;
      staging_null_count <= '0;
      staging_delay      <= '0;
      staging_taper      <= '0;
    end else if (config_word) begin
      for (int d = 0; d <= NULLS; d++) begin
        for (int e = 0; e < ELEMENTS; e++) begin
          if (s1_bin == DELAY_BASE[d] + 8'(e)) begin
            staging_delay[d][e] <= s1_data[DELAY_W-1:0];
          end
        end
      end
      for (int e = 0; e < ELEMENTS; e++) begin
        if (s1_bin == ADDR_TAPER + 8'(e)) begin
          staging_taper[e] <= taper_word;
        end
      end
      if (s1_bin == ADDR_CARRIER) begin
        staging_carrier <= s1_data[CARRIER_W-1:0];
      end
      if (s1_bin == ADDR_NULL_COUNT) begin
        staging_null_count <= s1_data[1:0];
      end
    end
  end

  // ====================================================================
  // Pending set, replaced by every commit
  // ====================================================================

  // A commit in the cycle of a take becomes the new pending set
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= commit | (pending_valid & ~take_pending);
    end
  end

  always_ff @(posedge clk) begin
    if (commit) begin
      pending_set        <= s1_data[SET_W-1:0];
      pending_carrier    <= staging_carrier;
      pending_null_count <= staging_null_count;
      pending_delay      <= staging_delay;
      pending_taper      <= staging_taper;
    end
  end

  // ====================================================================
  // Running set
  // ====================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_valid <= 1'b0;
    end else begin
      run_valid <= run_valid | take_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (take_pending) begin
      run_set        <= pending_set;
      run_carrier    <= pending_carrier;
      run_null_count <= pending_null_count;
      run_delay      <= pending_delay;
      run_taper      <= pending_taper;
    end
  end

  // rst_n only disables the check, so its synchronous use is waived
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n) take_pending |-> pending_valid);
  /* verilator lint_on SYNCASYNCNET */

endmodule
