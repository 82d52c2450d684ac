..
   ----------------------------------------------------------------------
   r25_release.rst    BIST gate open in reset, and release 1.2
   ----------------------------------------------------------------------

=============================================
R25. BIST gate open in reset, and release 1.2
=============================================

R24 left the bench failing from two-state starts 25 and 31, because the
BIST sequencer's broadcast registers sit behind its clock gate, which
the change of R22 opened only while the phase was out of idle. This record
covers the RTL change that followed, its bench and trial figures, and the
release run of the resulting layout from a clean clone of commit c480c99.

1. Change
=========

Commit 3b04481 makes the gate enable ``start | busy_q | ~rst_n``, where
``rst_n`` is the core's synchronized reset (the pin in test mode). While
the reset is low the sequencer's clock runs, so every one of its registers
takes the reset on a clock edge as well as on the level. After the reset
the enable is that of release 1.0, so the block behaves as before, cycle
for cycle. Plan section 13 lists the change.

2. Bench
========

.. table:: Before and after

   =============================== ================= =================
   Figure                          Before (4b60cde)  After (3b04481)
   =============================== ================= =================
   Every run, starts 1 to 32       286 of 288        288 of 288
   ``make bench-two-state``        1 of 32 fail      32 of 32 pass
   Bench (Verilator)               13 of 13          13 of 13
   Mutants, all                    30 of 30          30 of 30
   Mutants, control                20 of 20          20 of 20
   Line coverage                   98.75%            98.75%
   Branch coverage                 96.97%            96.97%
   =============================== ================= =================

The "before" runs of starts 9 to 32 are those of R24; starts 1 to 8
passed in R22. The mutants and coverage figures are from ``signoff run
signoff/nsb.toml --only lock,design,bench,mutants,coverage -j 6`` on the
changed tree. The bench figures are unchanged: latency 8 cycles, refresh
20,225 cycles, 2 lanes, BIST 9,276 cycles.

3. Trial layout and record
==========================

A layout of the change, built in a scratch clone, was taken through
``signoff run ... --only crossings,structure,equiv,rtl,slack,clocks,
electrical`` before the change was committed. Every check passed: the
synchronized reset in the gate's enable raised nothing in the crossings
check (13 of 13), and setup and hold were +0.408 and +0.111 ns. The
comment of the committed RTL differs from that of the trial; synthesis
of the committed file gave the same netlist, byte for byte, so the trial
layout is the layout of 3b04481. A record run on it wrote
runs/signoff.csv (commit c480c99).

4. Sign-off
===========

``make signoff`` took 54 minutes 4 seconds. The sign-off command passed
every check, the lock and the record among them (r25_signoff_excerpt.txt):

.. code-block:: text

   PASS  lvs          11 of 11 items passed, 1661 s
   PASS  drc          3 of 3 items passed, 1714 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS nsb: 30 passed; not applicable: frozen, rebuilt, levels, faults

signoff/pending is empty. ``make ci`` (14 steps) passed from a clean clone
of c480c99 with an empty home folder in 13 minutes 46 seconds, beside the
release run. The routed DEF of the release clone, the CI clone and the
scratch clone of section 3 are the same file (MD5 ``09c0de3d...``).

5. Layout
=========

The layouts of R23 and R25 compare as follows.

.. table:: Layouts of R23 and R25

   ============================== ============= =============
   Figure                         R23 (c010c77) R25 (c480c99)
   ============================== ============= =============
   Setup, sign-off                +0.464 ns     +0.408 ns
   Hold, sign-off                 +0.109 ns     +0.111 ns
   Setup, flow's own timing       +0.402 ns     +0.178 ns
   Placed cells, without fill     119,673       120,243
   Cell area                      1.979 mm2     1.970 mm2
   Wire length                    7.39 m        7.46 m
   Power, workload                189.3 mW      186.1 mW
   Hold buffers of the ECO stage  1,113         1,078
   Global route, edges over       3,166 (85)    3,959 (103)
   Port skew, clk, slow           0.230 ns      0.495 ns
   IR drop, sign-off, worst rail  0.278% (VSS)  0.260% (VDD)
   DRC markers, 590 rules         0             0
   Lockup latches                 31            32
   ============================== ============= =============

The flow's own worst setup, +0.178 ns, is a path from lane 1 to the
controller's basis write data, which sign-off reads at +0.408 ns, so the
ECO stage's margin of 0.3 ns was not reached on it and sign-off's figure
is the better one there. The skew at the 257 ``clk`` port registers is
0.495 ns at slow, against the 0.5 ns that sign-off allows, with a weight
memory register latest; it was 0.230 ns in R23. The register skew over
the whole ``clk`` tree grew from 0.555 to 0.758 ns at slow. Neither was
traced further. Global routing ends with more edges over the derated
capacity than in R23, at the weight array's north-west and south-west
corners (doc/congestion.png). Detailed routing is clean, and ``make
congestion`` finds at least two free tracks on the two layers of each of
the 25 hottest edges.

6. Worst paths and clocks
=========================

``make excerpts`` on this run's reports lists the worst setup and hold
path of each mode at slow and fast with its class (r25_worst_paths.txt).
The worst setup path is ``u_solver.g_lane[1].u_lane.m3_mode[0]`` to
``u_solver.u_ctrl.basis_wdata[165]``, at +0.408 ns in ``func``, ``bist``
and ``capture`` at slow. The worst hold path is a TAP synchronizer at
+0.111 ns at fast. In ``shift`` the worst setup path now starts at the
``rst_n`` pin and ends at the BIST controller's clock gate, with 4.85 ns
to spare. The clock figures below are in the integration notes, section 3.

.. code-block:: text

   CLOCK clk  slow  registers  15639  insertion min 2.603 mean 2.798 max 3.361 ns  skew 0.758 ns
   CLOCK clk  slow  macros        22  insertion min 1.584 mean 1.640 max 1.672 ns  offset 1.159 ns
   CLOCK clk  fast  registers  15639  insertion min 1.057 mean 1.151 max 1.438 ns  skew 0.381 ns
   CLOCK clk  fast  macros        22  insertion min 0.640 mean 0.662 max 0.684 ns  offset 0.489 ns

The macros' clock offset at slow is 1.159 ns, above the 1.0 ns (with a
tolerance of 0.1 ns) that the tree stage aims at on estimated wires.
Setup and hold at every macro pin are met at both corners in sign-off.

7. Project checks and hand-off
==============================

Every project check passed on the routed netlist, and every bad twin
failed as it must. The scan and BIST results are in r25_test_results.rst.
The IR check of both loads at 1.25 times gave the figures below.

.. code-block:: text

   load streaming VDD power  177.3 mW, at 1.25 times  221.7 mW: drop  6.86 mV (0.57%), limit 24.0 mV  pass
   load streaming VSS power  177.3 mW, at 1.25 times  221.7 mW: drop  7.06 mV (0.59%), limit 24.0 mV  pass
   load bist      VDD power  258.2 mW, at 1.25 times  322.7 mW: drop  7.14 mV (0.59%), limit 24.0 mV  pass
   load bist      VSS power  258.2 mW, at 1.25 times  322.7 mW: drop  7.58 mV (0.63%), limit 24.0 mV  pass

The hand-off holds 18 views, with a SPEF for each corner. The hand-off
check passed, and its bad twin failed. The last lines of the run were

.. code-block:: text

   handoff-check-bad: the check failed the bad views, as it must
   make signoff: PASS

8. Metal density
================

The kit's density deck, with the command of R12, was run on the hand-off
GDS built by ``make handoff`` in the scratch clone of section 3, whose DEF
is this run's (SHA-256 ``0b85fcf7438c2795...``; the release's own
``nsb.gds`` differs in its time stamps only, as R19 found for two such
builds). It took 19 minutes and failed the same nine rules as R23, every
one below a minimum:

.. table:: Density of the released layout

   ========== ============ =================== ===================
   Layer      Limit        Global, R25         Lowest 800 um window
   ========== ============ =================== ===================
   Activ      35% to 55%   34.75% (AFil.g)     none below 25%
   Metal1     35% to 60%   29.77% (M1.j)       none below 25%
   Metal2     35% to 60%   17.28% (M2.j)       8.23%, 26 windows
   Metal3     35% to 60%   21.81% (M3.j)       9.87%, 18 windows
   Metal4     35% to 60%   20.58% (M4.j)       6.51%, 19 windows
   Metal5     35% to 60%   35.51%              none below 25%
   TopMetal1  25% to 70%   42.96%              none below 25%
   TopMetal2  25% to 70%   0.00% (TM2.c)       no window rule
   ========== ============ =================== ===================

9. Not run
==========

The kit's extra DRC rules were not run on this layout; they found nothing
on the layout of R23 (68 minutes). No fill was drawn, so density after
fill was not checked. No ATPG patterns for the logic are delivered.
