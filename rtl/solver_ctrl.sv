// ----------------------------------------------------------------------
// solver_ctrl.sv    Refresh sequencing, bin dispatch and step issue
// ----------------------------------------------------------------------

module solver_ctrl
  import nsb_pkg::*;
#(
  parameter int LANES = SOLVER_LANES
) (
  input  logic                                      clk,
  input  logic                                      rst_n,

  // Sets
  input  logic                                      commit,
  input  logic                                      pending_valid,
  output logic                                      take_pending,
  input  logic                                      run_valid,
  input  logic [SET_W-1:0]                          run_set,
  input  logic [1:0]                                run_null_count,

  // Banks and BIST
  input  logic                                      swap,
  input  logic                                      shadow_complete,
  input  logic                                      bist_hold,
  output logic                                      refresh_done,
  output logic [SET_W-1:0]                          refresh_set,
  output logic                                      refresh_busy,
  output logic [NULLS-1:0]                          null_dropped,

  // Lanes
  output logic [LANES-1:0]                          lane_enable,
  output logic                                      lane_flush,
  output logic [LANES-1:0]                          steer_start,
  output logic [LANES-1:0][1:0]                     steer_context,
  output logic [LANES-1:0][1:0]                     steer_direction,
  output logic [LANES-1:0][7:0]                     steer_bin,
  output logic [LANES-1:0]                          step_start,
  output logic [LANES-1:0][1:0]                     step_context,
  output logic [LANES-1:0][2:0]                     step_mode,
  output logic [LANES-1:0][1:0]                     step_vector,
  output logic [LANES-1:0]                          step_store,
  output logic [LANES-1:0]                          step_weight,
  input  logic [LANES-1:0][BASIS_DATA_W-1:0]        result_word,
  input  logic [LANES-1:0][NULLS-1:0]               dropped,

  // Basis memory
  output logic [BASIS_MACROS-1:0]                   basis_en,
  output logic [BASIS_MACROS-1:0]                   basis_we,
  output logic [BASIS_MACROS-1:0][BASIS_ADDR_W-1:0] basis_addr,
  output logic [BASIS_MACROS-1:0][BASIS_DATA_W-1:0] basis_wdata,

  // Shadow weight bank
  output logic [ELEMENTS-1:0]                       weight_we,
  output logic [ELEMENTS-1:0][WEIGHT_ADDR_W-1:0]    weight_addr,
  output logic [ELEMENTS-1:0][WEIGHT_DATA_W-1:0]    weight_wdata
);

  // ====================================================================
  // Step programs
  // ====================================================================
  //
  // A bin runs one program, chosen by the null count. Steer n writes the
  // steering vector a(n) into the context. An update step forms r - c u,
  // an inner step c = <u, r>, a norm step N = |r|^2 and a scale step
  // u = r g. A taper step forms q = t a. With three nulls:
  //
  //   steer 1, norm, scale 1,
  //   steer 2, <u1>, -u1, norm, scale 2,
  //   steer 3, <u1>, -u1, <u2>, -u2, norm, scale 3,
  //   steer 0, taper, <u1>, -u1, <u2>, -u2, <u3>, -u3 to the weights
  //
  // A step waits for the result of the step before it, for the number of
  // cycles that the table entry holds, counted from that step's issue.

  localparam int STEPS  = 23;
  localparam int LANE_W = LANES > 2 ? 2 : 1;

  localparam logic [2:0] MODE_STEER  = 3'd0;
  localparam logic [2:0] MODE_UPDATE = 3'd1;
  localparam logic [2:0] MODE_INNER  = 3'd2;
  localparam logic [2:0] MODE_NORM   = 3'd3;
  localparam logic [2:0] MODE_SCALE  = 3'd4;
  localparam logic [2:0] MODE_TAPER  = 3'd5;

  // The first basis word of an update or inner step is requested in
  // cycle 1 and returns in cycle READ + 1.
  localparam int READ = BASIS_READ_LATENCY;

  // Cycles, less one, from an issue to the earliest issue of the next
  // step of the same context. A steering element e is stored at the end of
  // cycle 20 + e, an update element at READ + 4 + e, c is in its register
  // from cycle READ + 11 and g from cycle 34. The last step keeps its
  // context until its basis reads are done.
  function automatic logic [5:0] hold_after(logic [2:0] mode, logic [2:0] next, logic last);
    logic [5:0] hold;
    hold = '0;
    if (last) begin
      hold = 6'd7;
    end else begin
      case (mode)
        MODE_STEER:  hold = (next == MODE_NORM) ? 6'd22 : (next == MODE_TAPER) ? 6'd18 : 6'(19 - READ);
        MODE_UPDATE: hold = (next == MODE_NORM) ? 6'(READ + 6) : 6'd3;
        MODE_INNER:  hold = 6'd9;
        MODE_NORM:   hold = 6'd31;
        default:     hold = 6'd0;
      endcase
    end
    return hold;
  endfunction

  typedef struct packed {
    logic [2:0] mode;
    logic [1:0] index;
    logic       store;
    logic       weight;
    logic       last;
    logic [5:0] hold;
  } step_t;

  typedef step_t [STEPS-1:0] program_t;

  function automatic step_t make_step(logic [2:0] mode, logic [1:0] index, logic store, logic weight);
    step_t step;
    step        = '0;
    step.mode   = mode;
    step.index  = index;
    step.store  = store;
    step.weight = weight;
    step.last   = weight;
    return step;
  endfunction

  function automatic program_t build_program(int nulls);
    program_t steps;
    int       count;
    steps = '0;
    count = 0;
    for (int n = 1; n <= nulls; n++) begin
      steps[count] = make_step(MODE_STEER, 2'(n), 1'b0, 1'b0);
      count++;
      if (n > 1) begin
        steps[count] = make_step(MODE_INNER, 2'd0, 1'b0, 1'b0);
        count++;
        for (int i = 1; i < n; i++) begin
          steps[count] = make_step(MODE_UPDATE, 2'(i - 1), 1'b1, 1'b0);
          count++;
          if (i < n - 1) begin
            steps[count] = make_step(MODE_INNER, 2'(i), 1'b0, 1'b0);
            count++;
          end
        end
      end
      steps[count] = make_step(MODE_NORM, 2'(n - 1), 1'b0, 1'b0);
      count++;
      steps[count] = make_step(MODE_SCALE, 2'(n - 1), 1'b0, 1'b0);
      count++;
    end
    steps[count] = make_step(MODE_STEER, 2'd0, 1'b0, 1'b0);
    count++;
    steps[count] = make_step(MODE_TAPER, 2'd0, nulls > 0, nulls == 0);
    count++;
    for (int i = 1; i <= nulls; i++) begin
      steps[count] = make_step(MODE_INNER, 2'(i - 1), 1'b0, 1'b0);
      count++;
      steps[count] = make_step(MODE_UPDATE, 2'(i - 1), i < nulls, i == nulls);
      count++;
    end
    for (int k = 0; k < STEPS; k++) begin
      steps[k].hold = hold_after(steps[k].mode, k + 1 < STEPS ? steps[k+1].mode : MODE_STEER, steps[k].last);
    end
    return steps;
  endfunction

  localparam program_t PROGRAM0 = build_program(0);
  localparam program_t PROGRAM1 = build_program(1);
  localparam program_t PROGRAM2 = build_program(2);
  localparam program_t PROGRAM3 = build_program(3);

  // Slots of the multiplier in a lane row: an update or inner step holds
  // it from cycle READ + 2, a norm, scale or taper step from cycle 3
  localparam logic [15:0] LANE_LONG  = 16'h00FF << (READ + 1);
  localparam logic [15:0] LANE_SHORT = 16'h03FC;
  localparam logic [15:0] LANE_NORM  = 16'h003C;

  // Basis slots of the even and odd macro of a vector: reads at cycles
  // 1, 3, 5 and 7, writes of a scale step at 7, 9, 11 and 13
  localparam logic [15:0] READ_EVEN  = 16'h0005;
  localparam logic [15:0] READ_ODD   = 16'h0050;
  localparam logic [15:0] WRITE_EVEN = 16'h0140;
  localparam logic [15:0] WRITE_ODD  = 16'h1400;

  // Weight e is written in cycle READ + 5 + e by an update step and in
  // cycle 6 + e by a taper step (weight row bit READ + 3 + e or 4 + e).
  // Weight sequences count ages from the update step's timing.
  localparam int          WEIGHT_LONG  = READ + 3;
  localparam int          WEIGHT_SHORT = 4;
  localparam int          WEIGHT_AGE   = READ + 4;
  localparam logic [4:0]  TAPER_AGE    = 5'(WEIGHT_AGE - 4);

  // A steering result reaches the context store 20 cycles after its
  // issue, and a stored element of a multiply step READ + 4 or 5 cycles
  // after its issue. Both write the store through one port per element,
  // so a storing step does not issue 16 - READ or 15 cycles after a
  // steering step of its lane.
  localparam int STEER_CLASH_LONG  = 16 - READ;
  localparam int STEER_CLASH_SHORT = 15;

  // Busy cycles of the lane's CORDIC entry and root unit, less one
  localparam logic [2:0] CORDIC_BUSY = 3'd7;
  localparam logic [3:0] ROOT_BUSY   = 4'd11;

  // Lane clock after its last issue
  localparam logic [4:0] DRAIN = 5'd24;

  // ====================================================================
  // Refresh sequencing
  // ====================================================================

  logic       hold_q;
  logic       starting;
  logic       running;
  logic       marking;
  logic       busy;
  logic       resume;
  logic [8:0] next_bin;
  logic       idle;
  logic       go_take;
  logic       go_rerun;
  logic       take_next;
  logic       finished;
  logic       dispatch;

  // After its end a refresh counts as running until the weight memory
  // has marked the bank complete, so that no new take slips in before it.
  assign idle     = !running && !starting && !marking;
  assign go_take  = idle && !bist_hold && pending_valid && !shadow_complete;
  assign go_rerun = idle && !bist_hold && resume && !pending_valid && run_valid;

  // The take copies pending in the cycle of the decision. A commit on the
  // beat after a commit or a swap then lands behind the set being taken.
  assign take_pending = go_take;

  // A commit to an idle block, or a swap with a set to start, is taken at
  // the next edge
  assign take_next = (commit && idle && !shadow_complete) || (swap && (commit || pending_valid));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_q   <= 1'b0;
      starting <= 1'b0;
      running  <= 1'b0;
      marking  <= 1'b0;
      busy     <= 1'b0;
      resume   <= 1'b0;
      next_bin <= '0;
    end else begin
      hold_q <= bist_hold;
      if (bist_hold) begin
        starting <= 1'b0;
        running  <= 1'b0;
        marking  <= 1'b0;
        busy     <= 1'b0;
        resume   <= 1'b1;
        next_bin <= '0;
      end else begin
        starting <= go_take || go_rerun;
        if (starting) begin
          running  <= 1'b1;
          next_bin <= '0;
        end else if (finished) begin
          running  <= 1'b0;
          marking  <= 1'b1;
        end else if (dispatch) begin
          next_bin <= next_bin + 9'd1;
        end
        if (marking && shadow_complete) begin
          marking <= 1'b0;
        end
        if (go_take || go_rerun || take_next) begin
          busy <= 1'b1;
        end else if (marking && shadow_complete) begin
          busy <= 1'b0;
        end
        if (go_take || go_rerun || (idle && !pending_valid && !run_valid)) begin
          resume <= 1'b0;
        end
      end
    end
  end

  // STATUS shows a refresh from the edge before its take until its bank is
  // marked complete, so a pending set is never seen beside an idle solver.
  assign refresh_busy = busy;

  // ====================================================================
  // Contexts and scoreboard
  // ====================================================================

  logic [LANES-1:0][CONTEXTS-1:0]            context_valid;
  logic [LANES-1:0][CONTEXTS-1:0]            context_last;
  logic [LANES-1:0][CONTEXTS-1:0][7:0]       context_bin;
  logic [LANES-1:0][CONTEXTS-1:0][4:0]       context_step;
  logic [LANES-1:0][CONTEXTS-1:0][5:0]       context_wait;
  logic [LANES-1:0][CONTEXTS-1:0][NULLS-1:0] basis_busy;

  logic [LANES-1:0][2:0]  cordic_wait;
  logic [LANES-1:0][16:1] steer_history;
  logic [LANES-1:0][3:0] root_wait;
  logic [LANES-1:0][4:0] drain;

  step_t [LANES-1:0][CONTEXTS-1:0] step_now;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int c = 0; c < CONTEXTS; c++) begin
        case (run_null_count)
          2'd0:    step_now[l][c] = PROGRAM0[context_step[l][c]];
          2'd1:    step_now[l][c] = PROGRAM1[context_step[l][c]];
          2'd2:    step_now[l][c] = PROGRAM2[context_step[l][c]];
          default: step_now[l][c] = PROGRAM3[context_step[l][c]];
        endcase
      end
    end
  end

  // ====================================================================
  // Reservation table
  // ====================================================================
  //
  // Bit k of a basis or lane row is the cycle k+1 after the current one.
  // Weight rows start one cycle later, at k+2, because no step writes a
  // weight before cycle 5, so 16 bits reach the last write at cycle 17.

  logic [BASIS_MACROS-1:0][15:0] basis_table;
  logic [ELEMENTS-1:0][15:0]     weight_table;
  logic [LANES-1:0][15:0]        lane_table;

  logic [NULLS-1:0] read_free;
  logic [NULLS-1:0] write_free;
  logic             weight_long_free;
  logic             weight_short_free;
  logic [LANES-1:0] lane_long_free;
  logic [LANES-1:0] lane_short_free;
  logic [LANES-1:0] lane_norm_free;

  always_comb begin
    for (int n = 0; n < NULLS; n++) begin
      read_free[n]  = ((basis_table[2*n] & READ_EVEN) | (basis_table[2*n+1] & READ_ODD)) == '0;
      write_free[n] = ((basis_table[2*n] & WRITE_EVEN) | (basis_table[2*n+1] & WRITE_ODD)) == '0;
    end
    weight_long_free  = 1'b1;
    weight_short_free = 1'b1;
    for (int e = 0; e < ELEMENTS; e++) begin
      if (weight_table[e][WEIGHT_LONG + e]) begin
        weight_long_free = 1'b0;
      end
      if (weight_table[e][WEIGHT_SHORT + e]) begin
        weight_short_free = 1'b0;
      end
    end
    for (int l = 0; l < LANES; l++) begin
      lane_long_free[l]  = (lane_table[l] & LANE_LONG) == '0;
      lane_short_free[l] = (lane_table[l] & LANE_SHORT) == '0;
      lane_norm_free[l]  = (lane_table[l] & LANE_NORM) == '0;
    end
  end

  // ====================================================================
  // Issue
  // ====================================================================

  // Readiness of each context's next step
  logic [LANES-1:0][CONTEXTS-1:0] multiply_ready;
  logic [LANES-1:0][CONTEXTS-1:0] steer_ready;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int c = 0; c < CONTEXTS; c++) begin
        logic waiting;
        logic slots_free;
        waiting = !context_valid[l][c] || context_last[l][c] || context_wait[l][c] != '0 || bist_hold;
        case (step_now[l][c].mode)
          MODE_UPDATE, MODE_INNER: begin
            slots_free = lane_long_free[l] && read_free[step_now[l][c].index]
                      && !basis_busy[l][c][step_now[l][c].index]
                      && (!step_now[l][c].weight || weight_long_free)
                      && !(step_now[l][c].store && steer_history[l][STEER_CLASH_LONG]);
          end
          MODE_NORM: begin
            slots_free = lane_norm_free[l] && root_wait[l] == '0;
          end
          MODE_SCALE: begin
            slots_free = lane_short_free[l] && write_free[step_now[l][c].index];
          end
          default: begin
            slots_free = lane_short_free[l] && (!step_now[l][c].weight || weight_short_free)
                      && !(step_now[l][c].store && steer_history[l][STEER_CLASH_SHORT]);
          end
        endcase
        multiply_ready[l][c] = !waiting && step_now[l][c].mode != MODE_STEER && slots_free;
        steer_ready[l][c]    = !waiting && step_now[l][c].mode == MODE_STEER && cordic_wait[l] == '0;
      end
    end
  end

  // One multiply step a cycle over all lanes, lane priority rotating
  logic [LANE_W-1:0]     rotation;
  logic                  issue;
  logic [LANE_W-1:0]     issue_lane;
  logic [1:0]            issue_context;
  logic [LANES-1:0][1:0] lane_choice;
  logic [LANES-1:0]      lane_ready;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_ready[l]  = multiply_ready[l] != '0;
      lane_choice[l] = '0;
      for (int c = CONTEXTS - 1; c >= 0; c--) begin
        if (multiply_ready[l][c]) begin
          lane_choice[l] = 2'(c);
        end
      end
    end
    issue      = 1'b0;
    issue_lane = '0;
    for (int k = LANES - 1; k >= 0; k--) begin
      logic [LANE_W-1:0] candidate;
      candidate = LANE_W'((int'(rotation) + k) % LANES);
      if (lane_ready[candidate]) begin
        issue      = 1'b1;
        issue_lane = candidate;
      end
    end
    issue_context = lane_choice[issue_lane];
  end

  step_t      issue_step;
  logic [7:0] issue_bin;
  logic       issue_long;

  assign issue_step = step_now[issue_lane][issue_context];
  assign issue_bin  = context_bin[issue_lane][issue_context];
  assign issue_long = issue_step.mode == MODE_UPDATE || issue_step.mode == MODE_INNER;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotation <= '0;
    end else if (issue) begin
      rotation <= (int'(issue_lane) == LANES - 1) ? '0 : issue_lane + LANE_W'(1);
    end
  end

  // Steering, one a lane a cycle
  logic [LANES-1:0]      steer_issue;
  logic [LANES-1:0][1:0] steer_choice;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      steer_issue[l]  = steer_ready[l] != '0;
      steer_choice[l] = '0;
      for (int c = CONTEXTS - 1; c >= 0; c--) begin
        if (steer_ready[l][c]) begin
          steer_choice[l] = 2'(c);
        end
      end
    end
  end

  // Dispatch of the next bin to the first free context
  logic              dispatch_free;
  logic [LANE_W-1:0] dispatch_lane;
  logic [1:0]        dispatch_context;

  always_comb begin
    dispatch_free    = 1'b0;
    dispatch_lane    = '0;
    dispatch_context = '0;
    for (int l = LANES - 1; l >= 0; l--) begin
      for (int c = CONTEXTS - 1; c >= 0; c--) begin
        if (!context_valid[l][c]) begin
          dispatch_free    = 1'b1;
          dispatch_lane    = LANE_W'(l);
          dispatch_context = 2'(c);
        end
      end
    end
  end

  assign dispatch = running && !bist_hold && next_bin != 9'd256 && dispatch_free;

  // ====================================================================
  // Request sequences
  // ====================================================================

  // Basis reads of an update or inner step up to age 6. Such steps of a
  // lane are at least 8 cycles apart, so one sequence a lane is enough.
  logic [LANES-1:0]            read_active;
  logic [LANES-1:0][2:0]       read_age;
  logic [LANES-1:0][7:0]       read_bin;
  logic [LANES-1:0][1:0]       read_context;
  logic [LANES-1:0][1:0]       read_vector;

  // Basis writes of a scale step up to age 12, and weight writes up to
  // age 16, so two sequences of each a lane
  logic [LANES-1:0][1:0]       write_active;
  logic [LANES-1:0][1:0][3:0]  write_age;
  logic [LANES-1:0][1:0][7:0]  write_bin;
  logic [LANES-1:0][1:0][1:0]  write_context;
  logic [LANES-1:0][1:0][1:0]  write_vector;
  logic [LANES-1:0]            write_toggle;

  logic [LANES-1:0][1:0]       store_active;
  logic [LANES-1:0][1:0][4:0]  store_age;
  logic [LANES-1:0][1:0][7:0]  store_bin;
  logic [LANES-1:0]            store_toggle;

  // ====================================================================
  // State updates
  // ====================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      context_valid <= '0;
      context_last  <= '0;
      context_step  <= '0;
      context_wait  <= '0;
      basis_busy    <= '0;
      cordic_wait   <= '0;
      root_wait     <= '0;
      drain         <= '0;
      basis_table   <= '0;
      weight_table  <= '0;
      lane_table    <= '0;
      read_active   <= '0;
      write_active  <= '0;
      write_toggle  <= '0;
      store_active  <= '0;
      store_toggle  <= '0;
    end else if (bist_hold) begin
      context_valid <= '0;
      context_last  <= '0;
      context_wait  <= '0;
      basis_busy    <= '0;
      cordic_wait   <= '0;
      root_wait     <= '0;
      basis_table   <= '0;
      weight_table  <= '0;
      lane_table    <= '0;
      read_active   <= '0;
      write_active  <= '0;
      store_active  <= '0;
      if (!hold_q) begin
        drain <= {LANES{DRAIN}};
      end else begin
        for (int l = 0; l < LANES; l++) begin
          if (drain[l] != '0) begin
            drain[l] <= drain[l] - 5'd1;
          end
        end
      end
    end else begin
      // Timers
      for (int l = 0; l < LANES; l++) begin
        if (cordic_wait[l] != '0) begin
          cordic_wait[l] <= cordic_wait[l] - 3'd1;
        end
        if (root_wait[l] != '0) begin
          root_wait[l] <= root_wait[l] - 4'd1;
        end
        if (drain[l] != '0) begin
          drain[l] <= drain[l] - 5'd1;
        end
        for (int c = 0; c < CONTEXTS; c++) begin
          if (context_wait[l][c] != '0) begin
            context_wait[l][c] <= context_wait[l][c] - 6'd1;
          end else if (context_last[l][c]) begin
            context_valid[l][c] <= 1'b0;
            context_last[l][c]  <= 1'b0;
          end
        end
      end

      // Table shift
      for (int m = 0; m < BASIS_MACROS; m++) begin
        basis_table[m] <= basis_table[m] >> 1;
      end
      for (int e = 0; e < ELEMENTS; e++) begin
        weight_table[e] <= weight_table[e] >> 1;
      end
      for (int l = 0; l < LANES; l++) begin
        lane_table[l] <= lane_table[l] >> 1;
      end

      // Sequence ends
      for (int l = 0; l < LANES; l++) begin
        if (read_active[l] && read_age[l] == 3'd6) begin
          read_active[l] <= 1'b0;
        end
        for (int s = 0; s < 2; s++) begin
          if (write_active[l][s] && write_age[l][s] == 4'd12) begin
            write_active[l][s] <= 1'b0;
            basis_busy[l][write_context[l][s]][write_vector[l][s]] <= 1'b0;
          end
          if (store_active[l][s] && store_age[l][s] == 5'(WEIGHT_AGE + ELEMENTS - 1)) begin
            store_active[l][s] <= 1'b0;
          end
        end
      end

      // Dispatch
      if (dispatch) begin
        context_valid[dispatch_lane][dispatch_context] <= 1'b1;
        context_step[dispatch_lane][dispatch_context]  <= '0;
        context_wait[dispatch_lane][dispatch_context]  <= '0;
        basis_busy[dispatch_lane][dispatch_context]    <= '1;
        drain[dispatch_lane]                           <= DRAIN;
      end

      // Steering issues
      for (int l = 0; l < LANES; l++) begin
        if (steer_issue[l]) begin
          context_step[l][steer_choice[l]] <= context_step[l][steer_choice[l]] + 5'd1;
          context_wait[l][steer_choice[l]] <= step_now[l][steer_choice[l]].hold;
          cordic_wait[l]                   <= CORDIC_BUSY;
          drain[l]                         <= DRAIN;
        end
      end

      // Multiply issue: reserve its slots
      if (issue) begin
        context_step[issue_lane][issue_context] <= context_step[issue_lane][issue_context] + 5'd1;
        context_wait[issue_lane][issue_context] <= issue_step.hold;
        context_last[issue_lane][issue_context] <= issue_step.last;
        drain[issue_lane]                       <= DRAIN;

        case (issue_step.mode)
          MODE_UPDATE, MODE_INNER: begin
            lane_table[issue_lane]                <= (lane_table[issue_lane] | LANE_LONG) >> 1;
            basis_table[2 * issue_step.index]     <= (basis_table[2 * issue_step.index] | READ_EVEN) >> 1;
            basis_table[2 * issue_step.index + 1] <= (basis_table[2 * issue_step.index + 1] | READ_ODD) >> 1;
            read_active[issue_lane]               <= 1'b1;
          end
          MODE_NORM: begin
            lane_table[issue_lane] <= (lane_table[issue_lane] | LANE_NORM) >> 1;
            root_wait[issue_lane]  <= ROOT_BUSY;
          end
          MODE_SCALE: begin
            lane_table[issue_lane]                <= (lane_table[issue_lane] | LANE_SHORT) >> 1;
            basis_table[2 * issue_step.index]     <= (basis_table[2 * issue_step.index] | WRITE_EVEN) >> 1;
            basis_table[2 * issue_step.index + 1] <= (basis_table[2 * issue_step.index + 1] | WRITE_ODD) >> 1;
            write_active[issue_lane][write_toggle[issue_lane]] <= 1'b1;
            write_toggle[issue_lane]                           <= !write_toggle[issue_lane];
          end
          default: begin
            lane_table[issue_lane] <= (lane_table[issue_lane] | LANE_SHORT) >> 1;
          end
        endcase

        if (issue_step.weight) begin
          for (int e = 0; e < ELEMENTS; e++) begin
            weight_table[e] <= (weight_table[e] | (16'h0001 << ((issue_long ? WEIGHT_LONG : WEIGHT_SHORT) + e))) >> 1;
          end
          store_active[issue_lane][store_toggle[issue_lane]] <= 1'b1;
          store_toggle[issue_lane]                           <= !store_toggle[issue_lane];
        end
      end
    end
  end

  // Context bins and sequence data, qualified by the bits above
  always_ff @(posedge clk) begin
    if (dispatch) begin
      context_bin[dispatch_lane][dispatch_context] <= next_bin[7:0];
    end

    for (int l = 0; l < LANES; l++) begin
      read_age[l] <= read_age[l] + 3'd1;
      for (int s = 0; s < 2; s++) begin
        write_age[l][s] <= write_age[l][s] + 4'd1;
        store_age[l][s] <= store_age[l][s] + 5'd1;
      end
    end

    if (issue && issue_long) begin
      read_age[issue_lane]     <= 3'd1;
      read_bin[issue_lane]     <= issue_bin;
      read_context[issue_lane] <= issue_context;
      read_vector[issue_lane]  <= issue_step.index;
    end

    if (issue && issue_step.mode == MODE_SCALE) begin
      write_age[issue_lane][write_toggle[issue_lane]]     <= 4'd1;
      write_bin[issue_lane][write_toggle[issue_lane]]     <= issue_bin;
      write_context[issue_lane][write_toggle[issue_lane]] <= issue_context;
      write_vector[issue_lane][write_toggle[issue_lane]]  <= issue_step.index;
    end

    if (issue && issue_step.weight) begin
      store_age[issue_lane][store_toggle[issue_lane]] <= issue_long ? 5'd1 : TAPER_AGE;
      store_bin[issue_lane][store_toggle[issue_lane]] <= issue_bin;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      steer_history <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        steer_history[l] <= {steer_history[l][15:1], steer_issue[l]};
      end
    end
  end

  // ====================================================================
  // Lane controls
  // ====================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      steer_start <= '0;
      step_start  <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        steer_start[l] <= steer_issue[l];
        step_start[l]  <= issue && issue_lane == LANE_W'(l);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      steer_context[l]   <= steer_choice[l];
      steer_direction[l] <= step_now[l][steer_choice[l]].index;
      steer_bin[l]       <= context_bin[l][steer_choice[l]];
      step_context[l]    <= issue_context;
      step_mode[l]       <= issue_step.mode;
      step_vector[l]     <= issue_step.index;
      step_store[l]      <= issue_step.store;
      step_weight[l]     <= issue_step.weight;
    end
  end

  assign lane_flush = hold_q;

  for (genvar l = 0; l < LANES; l++) begin : g_enable
    assign lane_enable[l] = context_valid[l] != '0 || drain[l] != '0;
  end

  // ====================================================================
  // Basis requests
  // ====================================================================

  // Request sources: word 0 of a step issued now, words 1 to 3 of each
  // lane's read sequence, and the words of its scale steps. The two write
  // sequences of a lane are 8 cycles apart or more, so at most one of them
  // writes in a cycle and they share one source.
  localparam int SOURCES = 1 + 2 * LANES;

  logic [SOURCES-1:0]                   source_valid;
  logic [SOURCES-1:0][2:0]              source_macro;
  logic [SOURCES-1:0][BASIS_ADDR_W-1:0] source_addr;
  logic [SOURCES-1:0]                   source_write;
  logic [SOURCES-1:0][BASIS_DATA_W-1:0] source_wdata;

  always_comb begin
    source_valid = '0;
    source_macro = '0;
    source_addr  = '0;
    source_write = '0;
    source_wdata = '0;

    source_valid[0] = issue && issue_long;
    source_macro[0] = {issue_step.index, 1'b0};
    source_addr[0]  = {issue_bin, 1'b0};

    for (int l = 0; l < LANES; l++) begin
      // Words 1 to 3 at ages 2, 4 and 6
      source_valid[2 * l + 1] = read_active[l] && !read_age[l][0];
      source_macro[2 * l + 1] = {read_vector[l], read_age[l][2]};
      source_addr[2 * l + 1]  = {read_bin[l], read_age[l][1]};

      // Words 0 to 3 at ages 6, 8, 10 and 12
      source_write[2 * l + 2] = 1'b1;
      source_wdata[2 * l + 2] = result_word[l];
      for (int s = 0; s < 2; s++) begin
        if (write_active[l][s] && !write_age[l][s][0] && write_age[l][s] >= 4'd6) begin
          source_valid[2 * l + 2] = 1'b1;
          source_macro[2 * l + 2] = {write_vector[l][s], write_age[l][s] >= 4'd10};
          source_addr[2 * l + 2]  = {write_bin[l][s], write_age[l][s] == 4'd8 || write_age[l][s] == 4'd12};
        end
      end
    end
  end

  logic [BASIS_MACROS-1:0]                   request_en;
  logic [BASIS_MACROS-1:0]                   request_we;
  logic [BASIS_MACROS-1:0][BASIS_ADDR_W-1:0] request_addr;
  logic [BASIS_MACROS-1:0][BASIS_DATA_W-1:0] request_wdata;
  logic [BASIS_MACROS-1:0][2:0]              request_count;

  always_comb begin
    request_en    = '0;
    request_we    = '0;
    request_addr  = '0;
    request_wdata = '0;
    request_count = '0;
    for (int m = 0; m < BASIS_MACROS; m++) begin
      for (int x = 0; x < SOURCES; x++) begin
        if (source_valid[x] && source_macro[x] == 3'(m)) begin
          request_en[m]    = 1'b1;
          request_we[m]    = request_we[m] | source_write[x];
          request_addr[m]  = request_addr[m] | source_addr[x];
          request_wdata[m] = request_wdata[m] | source_wdata[x];
          request_count[m] = request_count[m] + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      basis_en <= '0;
      basis_we <= '0;
    end else begin
      basis_en <= bist_hold ? '0 : request_en;
      basis_we <= bist_hold ? '0 : request_we;
    end
  end

  always_ff @(posedge clk) begin
    basis_addr  <= request_addr;
    basis_wdata <= request_wdata;
  end

  // ====================================================================
  // Weight writes
  // ====================================================================

  logic [ELEMENTS-1:0]                    store_we;
  logic [ELEMENTS-1:0][WEIGHT_ADDR_W-1:0] store_addr;
  logic [ELEMENTS-1:0][WEIGHT_DATA_W-1:0] store_wdata;
  logic [ELEMENTS-1:0][2:0]               store_count;

  // The two weight sequences of a lane never write one port in one cycle
  always_comb begin
    store_we    = '0;
    store_addr  = '0;
    store_wdata = '0;
    store_count = '0;
    for (int l = 0; l < LANES; l++) begin
      for (int e = 0; e < ELEMENTS; e++) begin
        logic       hit;
        logic [7:0] bin;
        hit = 1'b0;
        bin = '0;
        for (int s = 0; s < 2; s++) begin
          if (store_active[l][s] && store_age[l][s] == 5'(WEIGHT_AGE + e)) begin
            hit = 1'b1;
            bin = store_bin[l][s];
          end
        end
        if (hit) begin
          store_we[e]    = 1'b1;
          store_addr[e]  = store_addr[e] | bin;
          store_wdata[e] = store_wdata[e] | result_word[l][63:32];
          store_count[e] = store_count[e] + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_we <= '0;
    end else begin
      weight_we <= bist_hold ? '0 : store_we;
    end
  end

  always_ff @(posedge clk) begin
    weight_addr  <= store_addr;
    weight_wdata <= store_wdata;
  end

  // ====================================================================
  // Refresh end and status
  // ====================================================================

  logic [NULLS-1:0] dropped_seen;
  logic [NULLS-1:0] dropped_now;

  always_comb begin
    dropped_now = '0;
    for (int l = 0; l < LANES; l++) begin
      dropped_now = dropped_now | dropped[l];
    end
  end

  assign finished = running && next_bin == 9'd256 && context_valid == '0 && store_active == '0 && write_active == '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refresh_done <= 1'b0;
      dropped_seen <= '0;
      null_dropped <= '0;
    end else begin
      refresh_done <= finished && !bist_hold;
      if (starting) begin
        dropped_seen <= '0;
      end else begin
        dropped_seen <= dropped_seen | dropped_now;
      end
      if (finished && !bist_hold) begin
        null_dropped <= dropped_seen | dropped_now;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (finished) begin
      refresh_set <= run_set;
    end
  end

  // ====================================================================
  // Checks
  // ====================================================================

  // rst_n only disables the checks, so its synchronous use is waived.
  /* verilator lint_off SYNCASYNCNET */
  for (genvar m = 0; m < BASIS_MACROS; m++) begin : g_basis_check
    assert property (@(posedge clk) disable iff (!rst_n) request_count[m] <= 3'd1);
  end

  for (genvar e = 0; e < ELEMENTS; e++) begin : g_weight_check
    assert property (@(posedge clk) disable iff (!rst_n) store_count[e] <= 3'd1);
  end

  // A basis word is read only after the scale step of its bin wrote it
  assert property (@(posedge clk) disable iff (!rst_n || bist_hold)
    !(issue && issue_long) || !basis_busy[issue_lane][issue_context][issue_step.index]);

  for (genvar l = 0; l < LANES; l++) begin : g_read_check
    assert property (@(posedge clk) disable iff (!rst_n || bist_hold)
      !read_active[l]
      || (context_valid[l][read_context[l]] && context_bin[l][read_context[l]] == read_bin[l]
          && !basis_busy[l][read_context[l]][read_vector[l]]));
  end

  // Outside BIST and its last cycle, a pending set waits only behind a
  // refresh or a complete bank. The BIST terms stay in the sampled body,
  // since a disable term is read after the edge's own updates.
  assert property (@(posedge clk) disable iff (!rst_n)
    !pending_valid || busy || shadow_complete || bist_hold || hold_q);
  /* verilator lint_on SYNCASYNCNET */

endmodule
