..
   ----------------------------------------------------------------------
   r36_commit_and_tap.rst    Commit take and TAP update edge, new layout
   ----------------------------------------------------------------------

===================================================
R36. Commit take and TAP update edge, new layout
===================================================

The testbench of the lock added cases to its ``commits`` and ``bist``
runs, and both failed on the frozen RTL. Commit d60bed3 mends the two
causes. This record covers the bench runs before and after, the layout of
d60bed3 in the working checkout, its sign-off record and the project's
checks on it.

1. Lost commit
==============

A commit filled pending at the edge after its beat. ``solver_ctrl`` decided
the take from ``pending_valid`` in the next cycle and registered it, so
running was copied from pending one cycle after the decision. A commit
sampled in between overwrote pending, and the take then copied the later
set and cleared ``pending_valid``. A commit on the beat after a commit to
an idle block, or after the frame beat that swaps, therefore lost the set
being started, with no sign at the ports.

.. code-block:: text

   BENCH FAIL 362685.5 ns cycle 47151: set 10 was skipped for set 11
   BENCH FAIL 465819.8 ns cycle 60559: set 13 was skipped for set 14
   BENCH FAIL 480065.4 ns cycle 62411: committed set 10 was never shown

The take is now the decision itself, so running is copied at the edge at
which the next commit lands in pending. A first attempt also took a commit
to an idle block in its own cycle, through a multiplexer from staging.
That ended every refresh one cycle earlier, and the ``refresh`` run failed
on the specification's T (1,058 against 1,059 cycles with no null); it was
dropped. With the take at the decision, T is unchanged for every null
count.

STATUS read pending 1 with refresh and complete 0 between a commit or a
swap and the refresh start, and at the end of a refresh before the bank
was marked. The refresh bit is now a register, set at the edge before a
take that is certain (a commit to an idle block, or a swap with a set to
start) and cleared when the bank is marked complete. An assertion in
``solver_ctrl`` holds a pending set to a refresh or a complete bank
outside BIST and its last cycle. With the early set removed from a copy
of the RTL, the ``commits`` run failed on that assertion at 2,350 ns.

2. TAP update edge
==================

The instruction register, ``test_mode`` and the BIST request were
clocked on the rising ``tck`` edge and updated when the state register
already held Update-IR, Update-DR or Test-Logic-Reset, which is the edge
that leaves the state. With ``tck`` stopped low in Update-DR no run
started, and with it stopped in Test-Logic-Reset ``test_mode`` stayed 1,
so a core reset bypassed the synchronizer.

.. code-block:: text

   BENCH FAIL 228821.6 ns cycle 29748: out_set 1 with tck stopped in Update-DR after a BIST request

The three registers now take the falling ``tck`` edge, as IEEE Std
1149.1, clause 6 gives. The constraints name them by register, and no
constraint or crossing row changed. A probe simulation of the RTL, not
committed, wrote BIST_CTRL with ``tck`` stopped after the falling edge in
Update-DR at 40 phases spread over one ``clk`` period: the BIST
controller's busy rose at the third rising ``clk`` edge after that
falling edge in every phase. Over the same runs, 800 Capture-DR reads of
BIST_STATUS and STATUS each took the ``clk``-side value of two rising
``tck`` edges before. NSB Interface, section 5.3 states both figures.

3. Bench and sign-off groups
============================

The bench runs before and after the change are listed below.

.. table:: Bench runs, seed 1

   =============== ============================== =================
   Run             Release 1.6 RTL (2169ec2)      d60bed3
   =============== ============================== =================
   commits         fail, 6 errors                 pass
   bist            fail, 5 errors                 pass
   other seven     pass                           pass
   =============== ============================== =================

The sign-off command's lock, design, bench, mutants and coverage checks
passed on d60bed3 once the rows of the two runs and of mutants had left
tb/pending (the command failed each row under which nothing failed).
``gatesim`` passed on the netlists of the new layout in the record run,
and its row was removed with the others.

4. Layout
=========

The layout of d60bed3 was built from synthesis with the release 1.5
scripts, unchanged. Synthesis counted 101,194 cells, against 101,455 at
the frozen RTL. The sign-off command then ran with ``--record`` on every
check that gives a figure (DRC, LVS, mutants and coverage left to the
release run, R37), all 23 groups passing, and wrote runs/signoff.csv.
The layouts compare as follows. Clock figures are from ``make excerpts``
on that run's parasitics.

.. table:: Layouts of R33 and R36

   ================================== ====================== ======================
   Figure                             R33 (947b0dc)          R36 (d60bed3)
   ================================== ====================== ======================
   Setup and recovery, sign-off       +1.061 ns              +0.724 ns, recovery
                                                             (register setup +0.902)
   Hold, sign-off, fast               +0.113 ns              +0.112 ns
   Register skew, ``clk``, slow       0.256 ns               0.271 ns
   Port-register skew, slow           0.135 ns               0.140 ns
   Macro offset, slow, midway         basis 1.514,           basis 1.525,
                                      weight 1.360 ns        weight 1.367 ns
   Macro offset, fast, midway         basis 0.630,           basis 0.658,
                                      weight 0.550 ns        weight 0.575 ns
   Clock network cells and power      2,852, 28.0 mW         2,909, 28.3 mW
   Power, workload                    179.4 mW               179.2 mW
   ECO stage hold buffers (all)       636 (968)              469 (1,017)
   Placed cells, without fill         118,553                117,913
   Lockup latches                     30                     33
   Global route, over (short)         1,260 (0)              1,370 (3)
   Router violations                  0                      0
   ================================== ====================== ======================

The worst setup-type check is now the recovery of ``u_mbist.bist_hold``
from the reset synchronizer's second stage (+0.724 ns in ``func`` at
slow); the worst register setup is a basis capture register to its collar
(+0.902 ns). The last global route left three edges short of tracks,
where release 1.5's seed 1 left none. Detailed routing ended with no
violation, so the layout was kept; the routing margin is listed as open.

5. Project checks
=================

``make checks`` on the working checkout's routed netlist passed every
check.

.. code-block:: text

   chains: 16, 15607 flops, lengths 975 to 976, 33 lockup latches, 2 synchronizer first stages
   SCAN SHIFT PASS
   done read 9308 clk cycles after the request
   load bist      VDD power  254.2 mW, at 1.25 times  317.8 mW: drop 11.56 mV (0.96%), limit 24.0 mV  pass
   load streaming VDD power  173.4 mW, at 1.25 times  216.7 mW: drop 11.29 mV (0.94%), limit 24.0 mV  pass
   24 loads, 19584 bits compared of 19584 planned, 0 mismatches
   96 patterns, 1433412 bits compared, 0 mismatches
   96 patterns, 1353398 bits compared, 0 mismatches

The worst VDD point of both loads is a row end at the east edge (x =
2,989 um, y = 457 um) beside a clock leaf buffer, where the sign-off
command's own drop also peaks (0.257% against 1.09%). The drop there is
2.7 mV above R33's worst point, and within the 24 mV limit. The macro port
test now shows every basis ``A_MEN`` stuck at 1 in the capture edges;
the weight ``A_MEN`` stuck at 1 is still shown only through shift
accesses.

The pattern sets were generated again for the new netlist at 8 threads
and seed 1. They are listed below.

.. table:: Pattern sets of R36

   ============ ========= ============= ============== ==================
   Set          Patterns  Test coverage Fault coverage Collapsed faults
   ============ ========= ============= ============== ==================
   Stuck-at     1,601     98.41%        94.71%         616,032
   At-speed     3,718     89.04%        77.02%         689,234
   ============ ========= ============= ============== ==================

Every pattern of both sets passed on the routed netlist through the TAP
setup and the serial chains (``make atpg-patterns-all``, six ranges side
by side, 264 s), and 200 detected faults of each set, drawn with seed 1
and each planted alone with its named pattern, all mismatched (``make
atpg-injection``).

.. code-block:: text

   stuck: 1601 patterns, 23883497 bits compared, 0 mismatches
   transition: 3718 patterns, 52365102 bits compared, 0 mismatches
   FAULTS 200 planted, 200 with mismatches
   FAULTS 200 planted, 200 with mismatches

50 faults of the stuck-at set's ND and AB classes, drawn with seed 1 and
each planted alone under the whole set (``make atpg-undetected``, six
runs side by side, 58 minutes), gave no mismatch, so no disagreement with
the generator's own simulation was found.

.. code-block:: text

   50 of 50 without mismatches

6. Two-state starts
===================

After the release run, the nine bench runs were run in the second
simulator from two-state random starts 1 to 32 of the design (288 runs,
eight at a time, by hand with the options of ``make bench-two-state``).
Every run of ``bist_stream`` failed on the STATUS assertion at
134,237 ns, at the edge that ends the first cycle after BIST, while
Verilator had passed it. That simulator reads a disable clause after the
edge's own updates, as the language standard has it, so ``hold_q``, just
fallen, no longer disabled the attempt. Commit d4caaa8 moves the BIST
terms into the property's sampled body. After it, 288 of 288 runs pass,
the nine Verilator runs pass, and the copy without the early set still
fails the ``commits`` run on the assertion in both simulators. Synthesis
of d4caaa8 gives the netlist of d60bed3 byte for byte (MD5
``8d358995...``), so the layout is unchanged.

.. table:: Second simulator, two-state starts 1 to 32

   =============== ============================== =================
   Run             d60bed3                        d4caaa8
   =============== ============================== =================
   bist_stream     0 of 32 pass (assertion)       32 of 32 pass
   other eight     256 of 256 pass                256 of 256 pass
   =============== ============================== =================

7. Not run
==========

The kit's extra DRC rules and its density deck were not run on the new
layout.
