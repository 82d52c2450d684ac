..
   ----------------------------------------------------------------------
   r19_release.rst    Release run of release 1.0
   ----------------------------------------------------------------------

=============================================
R19. Release run of release 1.0
=============================================

R18 changed the flow's ECO stage and the hand-off to extract each corner
at the capacitance that sign-off takes. This record covers the release run
of the resulting layout, from a clean clone of commit 15fe5d6 beside the
lock folder, in an empty build folder, the CI run of the same commit, and
the checks run beside them on the same layout: the kit's DRC deck with its
extra rules, and its density deck.

1. Sign-off
===========

``make signoff`` took 47 minutes 26 seconds. The sign-off command passed
every check, the lock and the record among them (r19_signoff_excerpt.txt):

.. code-block:: text

   PASS  lvs          11 of 11 items passed, 1389 s
   PASS  drc          3 of 3 items passed, 1455 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS nsb: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check compared the 20 figures of runs/signoff.csv, written by
the record run of R18 on the same layout. signoff/pending is empty.

2. Layout
=========

The routed layout of the clean clone had the same DEF, byte for byte, as
the layouts built from the same files in the CI clone and in the working
checkout of R18. The database before the ECO stage is the same file as
in R18, which rebuilt the layout of R17, so global routing, the congestion
picture and the route margin of R17 stand (2,382 gcell edges over the derated capacity, 43 short of
tracks, at least 2 free tracks at each of the 25 hottest edges, ``make
congestion`` on this layout). The layouts of R17 and R19 compare as
follows.

.. table:: Layouts of R17 and R19

   ============================== ============= =============
   Figure                         R17 (e0e3f58) R19 (15fe5d6)
   ============================== ============= =============
   Setup, sign-off                +0.540 ns     +0.535 ns
   Hold, sign-off                 +0.108 ns     +0.108 ns
   Setup, flow's own timing       +0.652 ns     +0.418 ns
   Placed cells, without fill     118,950       119,061
   Cell area                      1.970 mm2     1.972 mm2
   Wire length                    7.36 m        7.36 m
   Power, workload                187.3 mW      187.3 mW
   Hold buffers of the ECO stage  1,714         1,821
   IR drop, sign-off, VDD         0.254%        0.254%
   DRC markers, 590 rules         0             0
   ============================== ============= =============

The flow's own worst setup is the port ``scan_out[11]``, which the flow
holds to half the ``func`` period. On the paths that sign-off finds worst,
the flow now reads within 0.05 ns of sign-off (R18, section 3).

3. Worst paths and clocks
=========================

``make excerpts`` on this run's reports lists the worst setup and hold
path of each mode at slow and fast with its class (r19_worst_paths.txt).
The worst setup path is still the bank select register
``u_weight_mem.active_set[0]`` to ``A_MEN`` of weight macro B(1), now
element 0, at +0.535 ns in ``func``, ``bist`` and ``capture`` at slow. The
worst hold path is a TAP synchronizer at +0.108 ns at fast. The clock
figures below are in the integration notes, section 3.

.. code-block:: text

   CLOCK clk  slow  registers  15638  insertion min 2.749 mean 2.954 max 3.192 ns  skew 0.443 ns
   CLOCK clk  slow  macros        22  insertion min 1.837 mean 1.889 max 1.974 ns  offset 1.065 ns
   CLOCK clk  fast  registers  15638  insertion min 1.206 mean 1.315 max 1.466 ns  skew 0.259 ns
   CLOCK clk  fast  macros        22  insertion min 0.736 mean 0.793 max 0.872 ns  offset 0.521 ns

4. Project checks and hand-off
==============================

Every project check passed on the routed netlist, and every bad twin
failed as it must. The scan and BIST results are in r19_test_results.rst.
The IR check of both loads at 1.25 times gave the figures below.

.. code-block:: text

   load streaming VDD power  178.8 mW, at 1.25 times  223.5 mW: drop  8.36 mV (0.70%), limit 24.0 mV  pass
   load streaming VSS power  178.8 mW, at 1.25 times  223.5 mW: drop  7.44 mV (0.62%), limit 24.0 mV  pass
   load bist      VDD power  259.7 mW, at 1.25 times  324.6 mW: drop  8.66 mV (0.72%), limit 24.0 mV  pass
   load bist      VSS power  259.7 mW, at 1.25 times  324.6 mW: drop  7.93 mV (0.66%), limit 24.0 mV  pass

The hand-off now holds 18 views, with a SPEF for each corner. The hand-off
check passed, and its bad twin failed. The last lines of the run were

.. code-block:: text

   handoff-check-bad: the check failed the bad views, as it must
   make signoff: PASS

5. Extra DRC rules
==================

A release of this size leaves out the kit's extra DRC rules. The sign-off
command's DRC check alone, not as a release (``signoff run
signoff/nsb.toml --only drc``), ran the deck with them on the layout built
in the working checkout of R18, whose DEF equals this run's and whose GDS
differs from it only in the time stamps of its library and cell records.
It took 60 minutes at 7 processes and found nothing:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3597 s
   deck ran 862 KLayout rules

6. Metal density
================

The kit's density deck was run alone on the hand-off GDS of this run
(``nsb.gds``, SHA-256 ``6bbcd1b406cdd804...``), with the command of R12.
It took 15 minutes and failed the same nine rules as R12 and R17, every
one below a minimum:

.. table:: Density of the released layout

   ========== ============ =================== ===================
   Layer      Limit        Global, R19         Lowest 800 um window
   ========== ============ =================== ===================
   Activ      35% to 55%   34.80% (AFil.g)     none below 25%
   Metal1     35% to 60%   29.80% (M1.j)       none below 25%
   Metal2     35% to 60%   17.17% (M2.j)       8.32%, 26 windows
   Metal3     35% to 60%   21.58% (M3.j)       10.06%, 20 windows
   Metal4     35% to 60%   20.57% (M4.j)       6.29%, 20 windows
   Metal5     35% to 60%   35.50%              none below 25%
   TopMetal1  25% to 70%   42.96%              none below 25%
   TopMetal2  25% to 70%   0.00% (TM2.c)       no window rule
   ========== ============ =================== ===================

No layer is over a maximum, so the chip's fill must add Metal2 to Metal4
inside the block's outline, on the merged layout, as the integration notes
say (section 7).

7. CI
=====

``make ci`` (14 steps) passed from a clean clone of 15fe5d6 with an empty
home folder in 16 minutes, beside the release run.

8. Not run
==========

No fill was drawn, so density after fill was not checked; the chip's fill
covers the block (integration notes, section 7). No ATPG patterns for the
logic are delivered.
