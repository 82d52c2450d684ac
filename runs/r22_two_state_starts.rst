..
   ----------------------------------------------------------------------
   r22_two_state_starts.rst    Bench from random two-state starts, and the layout after
   ----------------------------------------------------------------------

=============================================================
R22. Bench from random two-state starts, and the layout after
=============================================================

R20 left the workload run failing from random two-state start 3 of the
second simulator (tools/README.rst), listed in signoff/pending. This run
took every bench run from more starts, traced each failure, changed the
BIST controller's clock gate and the bench's macro model, and built the
layout again.

1. Failures
===========

The workload run was simulated from two-state starts 1 to 12 on the RTL
of commit 9679b77 (frozen RTL of 57ef775), with the design under
``nsb_tb.dut`` drawn at random:

.. code-block:: text

   start   result
   1, 2, 5 to 8, 10 to 12   BENCH PASS
   3, 9    BENCH FAIL: commits 0 to 3 not shown, STATUS active_set 0
   4       BENCH PASS, but 6 errors from the macro model, so the run fails

A monitor in a scratch bench printed the reset synchronizer and the BIST
sequencer at 0.5 ns and 1.5 ns (the bench lowers ``rst_n`` at 1 ns):

.. code-block:: text

   start 3: stage2=0 test_mode=0 rst_sync=0 phase=4 busy=0
   start 4: stage2=0 test_mode=0 rst_sync=0 phase=5 busy=1
   start 9: stage2=0 test_mode=0 rst_sync=0 phase=3 busy=0
   start 2: stage2=0 test_mode=1 rst_sync=1 phase=5 busy=1   (rst_sync falls at 1 ns)

Where the synchronized reset starts low, it has no falling edge, and the
simulator applies the asynchronous reset of each register only at its
next clock edge. Two effects follow.

- Starts 3 and 9: the sequencer's gate opened only on ``start`` or
  ``busy_q``. With the phase out of idle and ``busy_q`` low, the gated
  clock never ran, the phase stayed in drain or run with ``bist_hold``
  high, and no refresh started. In the hardware the reset acts on its
  level and clears the phase, so this is a difference between the
  simulation and the circuit, but one that the RTL can avoid.
- Start 4, and starts 3 and 9 too: the collars' registers take the reset
  at the first clock edge, and the bench's macro model compared that
  edge with an assumed idle history, so it reported an access next to an
  ``A_BIST_EN`` change. It also counted the power-up level of
  ``A_BIST_EN`` as a BIST run, so the ``bist_fault`` run injected the
  faults of run 1 into run 2 and failed from starts 3 and 4.

2. Fix
======

- RTL, commit e666d43: the BIST controller's gate is also open while the
  sequencer's phase is not idle (``sequencer_enable``). From reset the
  sequencer behaves as before, cycle for cycle, because the phase is idle
  whenever ``busy_q`` is low. Plan section 13 lists the change with this
  run as its reason.
- Bench model, commits 167f4d4 and 7d82302: the first ``A_CLK`` edge has
  no cycle before it, so the enable rule is judged and a run is counted
  only from the second edge. Every later edge is checked as before.
- ``make bench-two-state`` (commit e9fce8c) now runs the workload from
  starts 1 to 8, four at a time, and fails when any start fails.

A copy with the model fix alone, on the RTL of 9679b77, still failed
starts 3 and 9, so both parts are needed. The check was seen to fail on a
bad input: with the RTL of 9679b77 (``BENCH_RTL`` set to that tree),
``make bench-two-state`` failed start 3 and exited 2.

.. code-block:: text

   start 3: FAIL (exit 0, last line: BENCH FAIL: 10 errors)
   bench-two-state: 1 of 8 starts failed

3. Figures
==========

Every run of the bench (workload, bist, commits, nulls, bist_stream,
resets, frames, bist_fault with its fault arguments, refresh) was
simulated from two-state starts 1 to 8, and the workload from starts 1
to 14. The sign-off command's checks of the sources, bench, coverage and
mutants ran on the changed tree (``signoff run signoff/nsb.toml --only
lock,design,bench,mutants,coverage -j 6``).

.. table:: Before and after

   =============================== ================= =================
   Figure                          Before (9679b77)  After
   =============================== ================= =================
   Workload, two-state starts      9 of 12 pass      14 of 14 pass
   Every run, starts 1 to 8        not run           72 of 72 pass
   bist_fault, starts 3 and 4      fail              pass
   ``make bench-two-state``        start 3 fails     8 of 8 pass
   Bench (Verilator)               13 of 13          13 of 13
   Mutants, all                    30 of 30          30 of 30 (4 equivalent)
   Mutants, control                20 of 20          20 of 20
   Line coverage                   not run           98.75%
   Branch coverage                 not run           96.97%
   =============================== ================= =================

The bench figures are unchanged: latency 8 cycles, refresh 20,225 cycles
in the workload, 2 lanes, BIST 9,276 cycles.

4. Layout
=========

The first layout built with the changed RTL gave two results that called
for changes to the flow.

- Sign-off's ``goals`` failed: die width 3,011 um against 3,009.6 and
  area 5.6681 mm2 against 5,666,000 um2. The floorplan computed the
  outline from the synthesized cell area, which the change had raised.
  The outline fixed at freeze is now a setting (commit be5e5a6).
- Setup was met by less than before: +0.048 ns in the flow and +0.076 ns
  in a sign-off run of ``slack,electrical,clocks``, on a path from
  ``u_solver.g_lane[0].u_lane.m3_weight`` to
  ``u_solver.u_ctrl.basis_wdata[175]`` through two buffers driving
  0.46 and 0.53 pF. The ECO stage, whose timing is within 0.05 ns of
  sign-off's, now repairs setup to 0.3 ns (commit 27b05f0). That layout
  read +0.425 ns setup and +0.109 ns hold in the flow, with 2,595 nets
  routed again and no router violation, and sign-off's record run gave
  +0.528 ns setup and +0.110 ns hold, with the goals above failing.

The layout of the fixed outline is recorded in R23.

5. Not checked
==============

- Two-state starts beyond 14 for the workload and beyond 8 for the other
  runs.
- The solver lanes' registers sit behind gates that are open only while
  a context is valid or draining. From the starts above no lane state
  left from power-up affected a result, but no run set out to show that
  it cannot.
