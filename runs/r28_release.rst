..
   ----------------------------------------------------------------------
   r28_release.rst    Release run of release 1.3
   ----------------------------------------------------------------------

=================================
R28. Release run of release 1.3
=================================

Release 1.3 has the frozen RTL of release 1.2 and the tree stage of R26
and R27. This record covers ``make signoff`` from a clean clone of commit
37df4ff beside the lock, in an empty build folder, the CI run of the same
commit, and the checks run beside them on the same layout: the kit's DRC
deck with its extra rules, and its density deck.

1. Sign-off
===========

``make signoff`` took 103 minutes 35 seconds, beside the CI run and the
extra DRC rules on the same 15 cores (R25 took 54 minutes alone). The
sign-off command passed every check, the lock and the record among them
(r28_signoff_excerpt.txt):

.. code-block:: text

   PASS  lvs          11 of 11 items passed, 3085 s
   PASS  drc          3 of 3 items passed, 3288 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS nsb: 30 passed; not applicable: frozen, rebuilt, levels, faults

tb/pending is empty. ``make ci`` (14 steps) passed from a clean clone of
37df4ff with an empty home folder in 33 minutes, beside the release run
and the extra DRC rules on 15 cores. The routed DEF of the release clone,
the CI clone and the working checkout are the same file (MD5
``25120c17...``), and equal to the layout on which runs/signoff.csv was
recorded.

2. Layout
=========

The layouts of R25 and R28 compare as follows. The global route figures
are the last overflow line of the route stage's first global route, as in
earlier records (R29, section 1).

.. table:: Layouts of R25 and R28

   ================================== ============= =============
   Figure                             R25 (c480c99) R28 (37df4ff)
   ================================== ============= =============
   Setup, sign-off, worst mode        +0.408 ns     +0.614 ns
   Hold, sign-off, worst mode         +0.111 ns     +0.113 ns
   Setup, flow's own timing           +0.178 ns     +0.434 ns
   Register skew, ``clk``, slow       0.758 ns      0.261 ns
   Port-register skew, slow, sign-off 0.495 ns      0.114 ns
   Macro offset, slow and fast        1.159, 0.489  1.241, 0.565
   Clock slew at typical, worst       71.7 ps       94.1 ps
   Clock network cells                4,018         2,967
   Clock network power                32.2 mW       28.5 mW
   Power, workload                    186.1 mW      181.7 mW
   Placed cells, without fill         120,243       119,437
   Cell area                          1.970 mm2     1.957 mm2
   Wire length                        7.46 m        7.40 m
   Hold buffers of the ECO stage      1,078         731
   Hold buffers in the layout         2,537         1,212
   Global route, edges over derated   3,959 (103)   3,907 (97)
   capacity (short of tracks)
   Edges in the congestion report     4,183         4,138
   IR drop, sign-off, worst rail      0.260%        0.265%
   DRC markers, 590 rules             0             0
   Lockup latches                     32            32
   ================================== ============= =============

The placement is that of R25, so the scan chains and their lockup latches
are unchanged, and so is the routing margin at the weight array
(section 6).

3. Worst paths and clocks
=========================

``make excerpts`` on this run's reports lists the worst setup and hold
path of each mode at slow and fast with its class, the clock figures, the
clock network power and the hold buffers by class (r28_worst_paths.txt).
The worst setup path is ``u_solver.u_ctrl.write_age[12]`` to
``u_solver.u_ctrl.basis_wdata[346]`` at +0.614 ns in ``func``, ``bist`` and
``capture`` at slow, and the worst hold path a TAP synchronizer at +0.113
ns at fast. In ``shift`` the worst setup path starts at the ``rst_n`` pin
and ends at the BIST controller's clock gate, with 4.29 ns to spare.

4. Project checks and hand-off
==============================

Every project check passed on the routed netlist, and every bad twin
failed as it must. The scan and BIST results are in r28_test_results.rst:
chains of 975 and 976 flops with 32 lockup latches, shift without a
mismatch on all 16, BIST done 9,308 cycles after the request through the
TAP, no control output unknown in 400 cycles after reset, latency 8 on
every beat, and the macro port test with the weakness of R25 (weight
macro W0.5's ``A_MEN`` stuck at 1 not shown). The IR check of both loads
at 1.25 times gave the figures below.

.. code-block:: text

   load streaming VDD power  174.5 mW, at 1.25 times  218.1 mW: drop  7.30 mV (0.61%), limit 24.0 mV  pass
   load streaming VSS power  174.5 mW, at 1.25 times  218.1 mW: drop  7.29 mV (0.61%), limit 24.0 mV  pass
   load bist      VDD power  255.4 mW, at 1.25 times  319.2 mW: drop  7.60 mV (0.63%), limit 24.0 mV  pass
   load bist      VSS power  255.4 mW, at 1.25 times  319.2 mW: drop  7.81 mV (0.65%), limit 24.0 mV  pass

The hand-off holds 18 views, with a SPEF and a Liberty view for each
corner. The hand-off check passed, and its bad twin failed. The last lines
of the run were

.. code-block:: text

   handoff-check-bad: the check failed the bad views, as it must
   make signoff: PASS

5. DRC extra rules and density
==============================

The kit's density deck, with the command of R12, was run on the routed
GDS of the working checkout, whose DEF is this run's (the hand-off's
``nsb.gds`` is a copy of that GDS). It took 43 minutes beside the other
runs and failed the same nine rules as R25, every one below a minimum:

.. table:: Density of the released layout

   ========== ============ =================== =====================
   Layer      Limit        Global, R28         800 um windows below
   ========== ============ =================== =====================
   Activ      35% to 55%   34.72% (AFil.g)     none
   Metal1     35% to 60%   29.70% (M1.j)       none
   Metal2     35% to 60%   17.26% (M2.j)       26 (M2Fil.h)
   Metal3     35% to 60%   21.75% (M3.j)       18 (M3Fil.h)
   Metal4     35% to 60%   20.53% (M4.j)       19 (M4Fil.h)
   Metal5     35% to 60%   35.43%              none
   TopMetal1  25% to 70%   42.96%              none
   TopMetal2  25% to 70%   0.00% (TM2.c)       no window rule
   ========== ============ =================== =====================

The lowest window densities were not read from the report this time.

The kit's extra DRC rules were started beside the release run with the
sign-off command's DRC check alone (``signoff run signoff/nsb.toml --only
drc -j 4``), on the layout of the working checkout, whose DEF equals this
run's. The deck runs them in six parts. Five of them (extra1 to extra5)
ended with no marker, after 24 to 79 minutes each on the loaded machine.
The first part (extra0) had run for 1 hour 45 minutes and not ended when
this record was written, so the check has no verdict and the extra rules
stand as not yet run in full on the release 1.3 layout.

6. Not met
==========

The routing margin at the weight array (no gcell edge short of tracks,
and fewer edges over the derated capacity than release 1.0's 2,382) is
not met. A density screen over the corridors kept through placement
failed outright (R27). Screens and fences lifted after global placement
were tried on the release 1.2 tree (R29); the best gave 1,103 to 1,758
edges with 3 to 21 short over four placement seeds, and was not carried
into this release. No ATPG patterns for the logic are delivered.
