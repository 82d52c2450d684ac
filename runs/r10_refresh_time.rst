..
   ----------------------------------------------------------------------
   r10_refresh_time.rst    Exact refresh time, and mutant 98
   ----------------------------------------------------------------------

=======================================
R10. Exact refresh time
=======================================

Mutant 98 was the last survivor of R06. It sets the value after
``MODE_UPDATE, MODE_INNER: begin`` in the logic of
``u_solver.u_ctrl.basis_table`` (rtl/solver_ctrl.sv:618) stuck at 1. Norm and
taper steps then reserve basis read slots that they never use, and later
reads wait for them. R06 found that a full refresh ended 6 cycles later but
the new set still reached the outputs on the same cycle, because the bank
swap waits for a frame start. Plan section 4.3 gave only an upper bound on
the refresh time, so no pin check could see the delay.

1. Cause
========

The bench measured the refresh time in one way only: ``refresh_cycles`` of
the workload run, from the commit beat to the first output with the new
set. That figure includes the wait for the next frame beat, which absorbed
the 6 cycles. The specification had no exact figure to check against,
because whether the schedule is fixed had not been established.

It is fixed. A scratch copy of the bench (``build/h1/probe/probe_tb.sv``,
with a monitor inside ``dut``, which only a scratch bench may do) recorded
for each refresh, relative to the commit beat, the cycles of ``starting``,
``refresh_done`` and the complete mark. It also recorded a hash of every
step issue (cycle, lane, context, mode) and every steering issue. It ran
96 simulations of two refreshes each over eight cases: 0, 1 and 3 nulls,
and dg_look with nulls 2 and 3 dropped. They took seeds 1 to 3, Verilator
random start seeds, 0 to 40% gaps in ``in_valid`` and 0 to 60%
configuration words among the samples before the commit. The commit fell
20 to 620 cycles after reset, and 0 to 50% gaps followed it. Another 23
simulations wrote null counts 0 to 3 over four cases and ran refreshes back
to back with no reset between them. In every refresh of a null count the
start (3 cycles after the commit beat), the end, the complete mark and the
issue hash were the same. Dropped nulls change nothing. Only gaps after the
commit moved the pin figure, because the swap needs a valid frame beat.

.. code-block:: text

   make -f tb/sim.mk BENCH_DIR=build/h1/probe/sim BENCH_TB="tb/sg13g2_slgcp_1.sv build/h1/probe/probe_tb.sv" build/h1/probe/sim/obj/Vnsb_tb
   build/h1/probe/sim/obj/Vnsb_tb +test=probe +probe_case=C +nulls=N +gap=G +gap_after=A +mix=M +pre_rand=600 ...

   null count   start   refresh_done   complete   issues   issue hash
   0            +3      +1,058         +1,059     256      361057b681eae52c
   1            +3      +5,212         +5,213     1,280    0d3eaa94a7849336
   2            +3      +11,603        +11,604    2,816    40bf29b6f5364800
   3            +3      +20,182        +20,183    4,864    b15b985ccae9bf24

2. Fix
======

The refresh time from an idle block is now part of the specification. The
RTL is unchanged.

- Plan section 4.3 gives the exact refresh time T of each null count at two
  lanes (1,059, 5,213, 11,604 and 20,183 cycles). It says how T shows at
  the pins: with ``in_valid`` and ``in_frame`` high on every beat after the
  commit beat, the new set reaches the output T + 8 cycles after it. The
  interface document allows this, because the block does not count the
  bins of a frame.
- The model has the same figures as ``REFRESH_CYCLES`` and
  ``refresh_cycles(null_count, lanes=2)``, with a self-test against the
  bound of 47,250 lane cycles (``python3 model/nsb_model.py --selftest``
  passes).
- The bench has a new run, ``+test=refresh +seed=1``, listed in
  ``design.json``. It commits five sets, each from an idle block after
  ``rst_n``: fr_1 (0 nulls), cm_1 (1), the new case rt_2 (2), wl_1 (3) and
  dg_look (3, two dropped). Each commit falls at a random phase, with the
  set's configuration words, samples and gaps mixed before it. From the
  commit word on, the stream driver sets ``in_frame`` on every beat and
  stops the gaps. The run checks that ``refresh_cycles`` equals T exactly,
  and it checks STATUS active_set and dropped. It takes 61,000 cycles
  (2.4 s).
- tb/gen_cases.py appends the case rt_2 (two nulls), so the bench has a
  set of every null count. The other 23 case files came out byte for byte
  the same.

The old runs draw the same stimulus as before. Their logs, with the
sign-off's own lines removed, are identical to those of the run before
the change.

3. Figures
==========

Both runs used ``signoff run signoff/nsb.toml --only design,bench,mutants
-j 4``. The run before the change used an unchanged copy of the tree in
``build/h1/base`` (``--out build/h1/base_mut``), and the run after it used
the working tree (``--out build/h1/mut``).

.. code-block:: text

   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        13 of 13 items passed, 109 s
   PASS  mutants      2 of 2 items passed, 488 s
   all: 100 % (at least 85), 30 of 30 caught (3 others proved equivalent, 1 set aside)
   control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

   98,control,caught,"test=refresh,seed=1","rtl/solver_ctrl.sv:618: the value after 'MODE_UPDATE, MODE_INNER: begin' stuck at 1, in the logic of u_solver.u_ctrl.basis_table"
   BENCH FAIL 305964.7 ns cycle 39777: refresh of 3 nulls took 20189 cycles, expected 20183
   BENCH FAIL 466473.6 ns cycle 60644: refresh of 3 nulls took 20189 cycles, expected 20183

The refresh run of the bench check printed:

.. code-block:: text

   case fr_1, 0 nulls: set 1 shown 1059 cycles after its commit, expected 1059
   case cm_1, 1 nulls: set 2 shown 5213 cycles after its commit, expected 5213
   case rt_2, 2 nulls: set 3 shown 11604 cycles after its commit, expected 11604
   case wl_1, 3 nulls: set 4 shown 20183 cycles after its commit, expected 20183
   case dg_look, 3 nulls: set 5 shown 20183 cycles after its commit, expected 20183

Mutant 98 delays only the refreshes with three nulls. A copy of
solver_ctrl.sv with the same phantom reservations (``build/h1/m98``) gave
1,059, 5,213, 11,604 and 20,189 cycles, as the mutants check did. Every
other mutant has the same verdict as before. The figures are compared in
the table below.

.. table:: Before and after

   ===================== =============== ===============
   Figure                Before          After
   ===================== =============== ===============
   Mutants, all          30 of 30        30 of 30
   Mutants, control      19 of 20        20 of 20
   Survivors             98              none
   Bench runs            8               9
   Bench simulation      14.8 s          20.1 s
   Workload refresh      20,225 cycles   20,225 cycles
   ===================== =============== ===============

The bench simulation time is the figure ``rtl_simulation_s`` of the two
reports. The check was also seen to fail on a bad input. A scratch copy of
the bench that expects 20,184 cycles for three nulls
(``build/h1/bad/nsb_tb.sv``, not committed) failed the run:

.. code-block:: text

   BENCH FAIL 305918.5 ns cycle 39771: refresh of 3 nulls took 20183 cycles, expected 20184
   BENCH FAIL 466427.5 ns cycle 60638: refresh of 3 nulls took 20183 cycles, expected 20184
   BENCH FAIL: 2 errors

The run passed with seeds N = 1 to 24 and Verilator random starts
(``+verilator+rand+reset+2 +verilator+seed+31N``), except starts 124 and
558 (section 4). It also passed in the second simulator (tools/README.rst),
with the same five figures, from its four-state start and from random
two-state starts 2 and 5.

``signoff run signoff/nsb.toml --only gatesim -j 4 --out build/h1/gate``
passed 18 items: each of the nine runs on the synthesized and on the
final netlist, from three random starts and from all ones. The refresh
run therefore gives the same figures on both netlists.

.. code-block:: text

   PASS  gatesim      18 of 18 items passed, 511 s

4. Not checked
==============

- Coverage, which was not run again. The change only adds a run.
- Other lane counts. The figures hold at ``SOLVER_LANES`` = 2, the package
  value; the run fails at any other value until its figures are measured.
- Refreshes that do not start from an idle block: a pending set that starts
  at a swap, and a refresh restarted after BIST. The specification claims
  T for commits to an idle block only.
- Some random start states fail old runs as well as the new one; they
  were not pursued further. Verilator starts 124 and 558 stop workload,
  frames and refresh at 4 ns, before reset, on the macro model's enable
  rule (``access next to an A_BIST_EN change``). In the second
  simulator from random two-state start 3 of the core, workload and frames
  never show a set, and refresh misses its first one. There the synchronized
  core reset starts at 0 and so never falls when ``rst_n`` does. The BIST
  sequencer, whose registers are reset on that fall and clocked by a gated
  clock that stays off, keeps ``phase_q`` in its drain phase with
  ``bist_hold`` high, so no refresh starts until a later ``rst_n`` pulse. This is a property of
  the simulation, not of the hardware: the registers' reset is
  asynchronous and acts on its level, which the simulator's event on the
  falling edge misses when the level is low from time zero. The enable
  rule of the macro model is likewise checked before the first reset,
  where random enables can break it.
