..
   ----------------------------------------------------------------------
   r24_two_state_starts_9_to_32.rst    Bench from two-state starts 9 to 32
   ----------------------------------------------------------------------

=========================================
R24. Bench from two-state starts 9 to 32
=========================================

After the release run R23, every bench run was simulated once more from
random two-state starts 9 to 32 of the second simulator, on the RTL and
bench of commit 4b60cde (the RTL of release 1.1). R22 had run starts 1 to
8 for every run and 1 to 14 for the workload.

1. Failures
===========

205 of the 216 runs passed. Two starts failed:

.. code-block:: text

   start 25: bist, bist_stream, bist_fault fail (fail flags 111111 on the six basis macros before any run)
   start 31: workload, commits, nulls, frames, resets, refresh, bist_stream give wrong weights
             for set 1; bist_fault misses the faults of run 1

A monitor in a scratch bench printed the BIST sequencer at 0.5 ns and at
2 us, with the reset released:

.. code-block:: text

   start 25: stage2=0 test_mode=0 phase=0 busy=0 bist_hold=0 bist_en=0 bist_men=1 bist_ren=1
             2 us:  phase=0 busy=0 bist_en=0 bist_men=1
   start 31: stage2=0 test_mode=0 phase=0 busy=0 bist_hold=0 bist_en=1 bist_men=0 bist_ren=0
             2 us:  phase=0 busy=0 bist_en=1 bist_men=0

The cause is the one of R22. The synchronized reset starts low, so it has
no falling edge, and a register behind a closed clock gate never sees the
reset. The change of e666d43 keeps the sequencer's gate open while the
phase is out of idle, which covers starts 3 and 9 but not a start in which
the phase is idle and a broadcast register is not at its reset value. In
start 25 ``bist_men`` and ``bist_ren`` stay high, so the collars read and
set their fail flags before a run. In start 31 ``bist_en`` stays high, so
the weight macros stay on their BIST ports and the solver's weight writes
are lost. In the hardware the reset acts on its level and clears them.

2. Fix tried
============

Two scratch copies of the RTL were simulated from starts 25 and 31
(workload, bist, bist_stream):

- The sequencer's gate enable changed to ``start | busy_q | ~rst_n``: every
  run passed.
- The solver lanes' gate enables changed to ``lane_enable | ~rst_n``, the
  sequencer unchanged: start 25 failed bist and bist_stream, start 31
  failed workload and bist_stream.

With both changes, all 216 runs of starts 9 to 32 passed. The sequencer's
registers are therefore the whole cause. The change is not made in this
record: it is an RTL change after the release, and needs a new layout, a
record run and a release run. Whether sign-off's crossings check accepts
the synchronized reset in a clock gate's enable, or whether the
sequencer's phase and broadcast registers should move to the free-running
clock instead, was not tried.

3. Check
========

``make bench-two-state`` now runs the workload from starts 1 to 32 (commit
145df43) and fails, 1 of 32, on start 31. The item stands in
signoff/pending under ``bench-two-state``. The release run R23 did not
run this check, and its verdict is unchanged.

.. code-block:: text

   start 31: FAIL (exit 0, last line: BENCH FAIL: stopped after 20 errors)
   bench-two-state: 1 of 32 starts failed

4. Not checked
==============

Starts beyond 32. The gate-level runs of the sign-off command, from three
random starts and from all ones, pass (R23, ``gatesim``).
