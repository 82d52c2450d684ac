..
   ----------------------------------------------------------------------
   r23_release.rst    Release run of release 1.1
   ----------------------------------------------------------------------

=============================================
R23. Release run of release 1.1
=============================================

R22 changed the BIST controller's clock gate, fixed the outline in the
floorplan's settings and had the ECO stage repair setup to 0.3 ns. This
record covers the release run of the resulting layout, from a clean clone
of commit c010c77 beside the lock folder, in an empty build folder, the CI
run of the same commit, and the checks run beside them on the same layout:
the kit's DRC deck with its extra rules, and its density deck.

1. Sign-off
===========

``make signoff`` took 56 minutes 50 seconds. The sign-off command passed
every check, the lock and the record among them (r23_signoff_excerpt.txt):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1565 s
   PASS  lvs          11 of 11 items passed, 1750 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS nsb: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check compared the 20 figures of runs/signoff.csv, written by a
record run on the same layout in the working checkout (commit 1fc2641).
signoff/pending is empty. The run took ten minutes longer than R19, with a
second sign-off run and the CI run on the other cores.

2. Layout
=========

The routed layout of the clean clone had the same DEF, byte for byte, as
the layouts built from the same files in the CI clone and in the working
checkout (MD5 ``df8dfbe8...``). The layouts of R19 and R23 compare as
follows.

.. table:: Layouts of R19 and R23

   ============================== ============= =============
   Figure                         R19 (15fe5d6) R23 (c010c77)
   ============================== ============= =============
   Setup, sign-off                +0.535 ns     +0.464 ns
   Hold, sign-off                 +0.108 ns     +0.109 ns
   Setup, flow's own timing       +0.418 ns     +0.402 ns
   Placed cells, without fill     119,061       119,673
   Cell area                      1.972 mm2     1.979 mm2
   Wire length                    7.36 m        7.39 m
   Power, workload                187.3 mW      189.3 mW
   Hold buffers of the ECO stage  1,821         1,113
   Global route, edges over       2,382 (43)    3,166 (85)
   IR drop, sign-off, worst rail  0.254% (VDD)  0.278% (VSS)
   DRC markers, 590 rules         0             0
   ============================== ============= =============

Global routing ends with more edges over the derated capacity than in
R19, 85 of them short of tracks, most at the south-west corner of the
weight array (doc/congestion.png). Detailed routing is clean. ``make
congestion`` finds at least one free track on the two layers of each of
the 25 hottest edges, against two in R19, so a later ECO there has less
room than before.

3. Worst paths and clocks
=========================

``make excerpts`` on this run's reports lists the worst setup and hold
path of each mode at slow and fast with its class (r23_worst_paths.txt).
The worst setup path is the bank select register
``u_weight_mem.active_bank`` to ``A_MEN`` of weight macro B(7), at
+0.464 ns in ``func``, ``bist`` and ``capture`` at slow. The worst hold
path is a TAP synchronizer at +0.109 ns at fast. The lane-to-controller
path that R22 found at +0.076 ns is no longer among the worst. The clock
figures below are in the integration notes, section 3.

.. code-block:: text

   CLOCK clk  slow  registers  15638  insertion min 2.452 mean 2.633 max 3.006 ns  skew 0.555 ns
   CLOCK clk  slow  macros        22  insertion min 1.599 mean 1.650 max 1.727 ns  offset 0.984 ns
   CLOCK clk  fast  registers  15638  insertion min 1.010 mean 1.102 max 1.315 ns  skew 0.304 ns
   CLOCK clk  fast  macros        22  insertion min 0.640 mean 0.686 max 0.753 ns  offset 0.416 ns

The skew at the 257 ``clk`` port registers is 0.230 ns at slow and
0.087 ns at fast (R19: 0.102 and 0.066 ns), within the 0.5 ns that
sign-off allows.

4. Project checks and hand-off
==============================

Every project check passed on the routed netlist, and every bad twin
failed as it must. The scan and BIST results are in r23_test_results.rst.
The IR check of both loads at 1.25 times gave the figures below.

.. code-block:: text

   load streaming VDD power  179.8 mW, at 1.25 times  224.8 mW: drop  7.00 mV (0.58%), limit 24.0 mV  pass
   load streaming VSS power  179.8 mW, at 1.25 times  224.8 mW: drop  7.15 mV (0.60%), limit 24.0 mV  pass
   load bist      VDD power  260.7 mW, at 1.25 times  325.9 mW: drop  7.28 mV (0.61%), limit 24.0 mV  pass
   load bist      VSS power  260.7 mW, at 1.25 times  325.9 mW: drop  7.37 mV (0.61%), limit 24.0 mV  pass

The drops are 1.4 mV (VDD) and 0.6 mV (VSS) below those of R19 at about
the same power. The worst points moved: on VDD from a cell in the
application strip at (2,725, 729) um to a filler at the east edge at
(2,984, 956) um, and on VSS from the weight array's west face at
(1,512, 1,497) um to the application strip at (2,782, 657) um. Why the
drop fell with the new placement was not traced.

The hand-off holds 18 views, with a SPEF for each corner. The hand-off
check passed, and its bad twin failed. The last lines of the run were

.. code-block:: text

   handoff-check-bad: the check failed the bad views, as it must
   make signoff: PASS

5. Extra DRC rules
==================

A release of this size leaves out the kit's extra DRC rules. The sign-off
command's DRC check alone, not as a release (``signoff run
signoff/nsb.toml --only drc -j 7``), ran the deck with them on the layout
built in the working checkout, whose DEF equals this run's. It took 68
minutes beside the release run and found nothing:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4079 s
   deck ran 862 KLayout rules

6. Metal density
================

The kit's density deck was run alone on the hand-off GDS of this run
(``nsb.gds``, SHA-256 ``7b883ea74f9e84f4...``), with the command of R12.
It took 19 minutes and failed the same nine rules as R12 and R19, every
one below a minimum:

.. table:: Density of the released layout

   ========== ============ =================== ===================
   Layer      Limit        Global, R23         Lowest 800 um window
   ========== ============ =================== ===================
   Activ      35% to 55%   34.81% (AFil.g)     none below 25%
   Metal1     35% to 60%   29.83% (M1.j)       none below 25%
   Metal2     35% to 60%   17.10% (M2.j)       8.41%, 26 windows
   Metal3     35% to 60%   21.44% (M3.j)       9.60%, 19 windows
   Metal4     35% to 60%   20.87% (M4.j)       6.74%, 18 windows
   Metal5     35% to 60%   35.52%              none below 25%
   TopMetal1  25% to 70%   42.96%              none below 25%
   TopMetal2  25% to 70%   0.00% (TM2.c)       no window rule
   ========== ============ =================== ===================

No layer is over a maximum, so the chip's fill must add Metal2 to Metal4
inside the block's outline, on the merged layout, as the integration notes
say (section 7).

7. CI
=====

``make ci`` (14 steps) passed from a clean clone of c010c77 with an empty
home folder in 11 minutes 41 seconds, beside the release run.

8. Not run
==========

No fill was drawn, so density after fill was not checked; the chip's fill
covers the block (integration notes, section 7). No ATPG patterns for the
logic are delivered. ``make bench-two-state`` is not part of ``make
signoff``; it passed on the same RTL in R22.
