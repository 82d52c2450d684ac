// ----------------------------------------------------------------------
// weight_mem.sv    Weight banks, stages 2 to 4, bank swap
// ----------------------------------------------------------------------

module weight_mem
  import nsb_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic                                        test_mode,
  input  logic                                        scan_en,

  // Stage 1 beat
  input  logic                                        s1_valid,
  input  logic                                        s1_tag,
  input  logic                                        s1_frame,
  input  logic [7:0]                                  s1_bin,
  input  logic [2*SAMPLE_W-1:0]                       s1_data,

  // Stage 4 beat and read data
  output logic                                        s4_valid,
  output logic                                        s4_frame,
  output logic [7:0]                                  s4_bin,
  output logic [2*SAMPLE_W-1:0]                       s4_sample,
  output logic [SET_W-1:0]                            s4_set,
  output logic                                        s4_bank,
  output logic [WEIGHT_MACROS-1:0][WEIGHT_DATA_W-1:0] s4_rdata,

  // Shadow bank writes from the solver
  input  logic [ELEMENTS-1:0]                         weight_we,
  input  logic [ELEMENTS-1:0][WEIGHT_ADDR_W-1:0]      weight_addr,
  input  logic [ELEMENTS-1:0][WEIGHT_DATA_W-1:0]      weight_wdata,
  input  logic                                        refresh_done,
  input  logic [SET_W-1:0]                            refresh_set,

  // Bank state
  output logic                                        swap,
  output logic                                        shadow_complete,
  output logic [SET_W-1:0]                            active_set,

  // Memory BIST
  input  logic                                        bist_hold,
  input  logic                                        bist_en,
  input  logic                                        bist_men,
  input  logic                                        bist_wen,
  input  logic                                        bist_ren,
  input  logic [BASIS_ADDR_W-1:0]                     bist_addr,
  input  logic [1:0]                                  bist_kind,
  input  logic                                        bist_invert,
  input  logic                                        bist_clear,
  output logic [WEIGHT_MACROS-1:0]                    bist_fail
);

  localparam int BANKS = WEIGHT_MACROS / ELEMENTS;

  logic [SET_W-1:0]                       next_set;
  logic [SET_W-1:0]                       shadow_set;
  logic                                   active_bank;
  logic                                   read;

  logic                                   s2_sample;
  logic                                   s2_frame;
  logic [7:0]                             s2_bin;
  logic [2*SAMPLE_W-1:0]                  s2_data;

  logic                                   s3_sample;
  logic                                   s3_frame;
  logic [7:0]                             s3_bin;
  logic [2*SAMPLE_W-1:0]                  s3_data;
  logic [SET_W-1:0]                       s3_set;
  logic                                   s3_bank;

  logic [ELEMENTS-1:0]                    write_enable;
  logic [ELEMENTS-1:0][WEIGHT_ADDR_W-1:0] write_addr;
  logic [ELEMENTS-1:0][WEIGHT_DATA_W-1:0] write_data;
  logic                                   refresh_written;

  // ====================================================================
  // Bank marks and swap
  // ====================================================================

  // Swap on a frame beat of any tag once the shadow bank is complete
  assign swap     = s1_valid & s1_frame & shadow_complete;
  assign next_set = bist_hold ? '0 : swap ? shadow_set : active_set;

  // The shadow bank is marked complete a cycle after refresh_done, when its
  // last write has reached the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_bank     <= 1'b0;
      active_set      <= '0;
      shadow_complete <= 1'b0;
    end else begin
      active_bank     <= active_bank ^ swap;
      active_set      <= next_set;
      shadow_complete <= ~bist_hold & ~swap & (shadow_complete | refresh_written);
    end
  end

  always_ff @(posedge clk) begin
    if (refresh_done) begin
      shadow_set <= refresh_set;
    end
  end

  // ====================================================================
  // Stages 2 to 4
  // ====================================================================

  // Stage 2, with active_bank and active_set as the beat's bank select and set
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_sample <= 1'b0;
      s2_frame  <= 1'b0;
    end else begin
      s2_sample <= s1_valid & ~s1_tag;
      s2_frame  <= s1_valid & s1_frame;
    end
  end

  always_ff @(posedge clk) begin
    s2_bin  <= s1_bin;
    s2_data <= s1_data;
  end

  // A bank without a set is not read, which also stops the reads under bist_hold
  assign read = s2_sample && active_set != '0;

  // Stage 3, address latched in the macros
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_sample <= 1'b0;
      s3_frame  <= 1'b0;
    end else begin
      s3_sample <= s2_sample;
      s3_frame  <= s2_frame;
    end
  end

  always_ff @(posedge clk) begin
    s3_bin  <= s2_bin;
    s3_data <= s2_data;
    s3_set  <= active_set;
    s3_bank <= active_bank;
  end

  // Stage 4 sideband
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
      s4_frame <= 1'b0;
    end else begin
      s4_valid <= s3_sample;
      s4_frame <= s3_frame;
    end
  end

  always_ff @(posedge clk) begin
    s4_bin    <= s3_bin;
    s4_sample <= s3_data;
    s4_set    <= s3_set;
    s4_bank   <= s3_bank;
  end

  // ====================================================================
  // Solver writes to the shadow bank
  // ====================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable    <= '0;
      refresh_written <= 1'b0;
    end else begin
      write_enable    <= weight_we & {ELEMENTS{~bist_hold}};
      refresh_written <= refresh_done & ~bist_hold;
    end
  end

  always_ff @(posedge clk) begin
    write_addr <= weight_addr;
    write_data <= weight_wdata;
  end

  // No write or refresh end into a bank that is complete. rst_n only
  // disables the checks, so its synchronous use is waived.
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n) write_enable != '0 |-> !shadow_complete);
  assert property (@(posedge clk) disable iff (!rst_n) refresh_done |-> !shadow_complete);
  /* verilator lint_on SYNCASYNCNET */

  // ====================================================================
  // Macros, capture registers and collars
  // ====================================================================

  for (genvar b = 0; b < BANKS; b++) begin : gen_bank
    for (genvar e = 0; e < ELEMENTS; e++) begin : gen_element
      logic                     read_here;
      logic                     write_here;
      logic [WEIGHT_ADDR_W-1:0] addr;
      logic [WEIGHT_DATA_W-1:0] dout;
      logic [WEIGHT_DATA_W-1:0] capture;
      logic                     ram_bist_en;
      logic                     ram_bist_men;
      logic                     ram_bist_wen;
      logic                     ram_bist_ren;
      logic [WEIGHT_ADDR_W-1:0] ram_bist_addr;
      logic [WEIGHT_DATA_W-1:0] ram_bist_din;

      // Reads go to the active bank, writes to the other
      assign read_here  = read && active_bank == 1'(b);
      assign write_here = write_enable[e] && active_bank != 1'(b);
      assign addr       = write_here ? write_addr[e] : s2_bin;

      /* verilator lint_off SYNCASYNCNET */
      assert property (@(posedge clk) disable iff (!rst_n) !(read_here && write_here));
      /* verilator lint_on SYNCASYNCNET */

      sram_weight u_ram (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .men       (read_here | write_here),
        .wen       (write_here),
        .ren       (read_here),
        .addr      (addr),
        .din       (write_data[e]),
        .dout      (dout),
        .bist_en   (ram_bist_en),
        .bist_men  (ram_bist_men),
        .bist_wen  (ram_bist_wen),
        .bist_ren  (ram_bist_ren),
        .bist_addr (ram_bist_addr),
        .bist_din  (ram_bist_din)
      );

      // Stage 4 capture at the macro pins, no logic in front
      always_ff @(posedge clk) begin
        capture <= dout;
      end

      assign s4_rdata[ELEMENTS*b+e] = capture;

      mbist_collar #(
        .ADDR_W (WEIGHT_ADDR_W),
        .DATA_W (WEIGHT_DATA_W),
        .WORDS  (WEIGHT_WORDS)
      ) u_collar (
        .clk           (clk),
        .rst_n         (rst_n),
        .bist_en       (bist_en),
        .bist_men      (bist_men),
        .bist_wen      (bist_wen),
        .bist_ren      (bist_ren),
        .bist_addr     (bist_addr),
        .bist_kind     (bist_kind),
        .bist_invert   (bist_invert),
        .bist_clear    (bist_clear),
        .ram_bist_en   (ram_bist_en),
        .ram_bist_men  (ram_bist_men),
        .ram_bist_wen  (ram_bist_wen),
        .ram_bist_ren  (ram_bist_ren),
        .ram_bist_addr (ram_bist_addr),
        .ram_bist_din  (ram_bist_din),
        .captured      (capture),
        .fail          (bist_fail[ELEMENTS*b+e])
      );
    end
  end

endmodule
