..
   ----------------------------------------------------------------------
   r31_release.rst    Release run of release 1.4
   ----------------------------------------------------------------------

=================================
R31. Release run of release 1.4
=================================

Release 1.4 has the frozen RTL and the tree stage of release 1.3, and the
placement of R30, section 1: the bays east of B1 and B4 are held to 20%
and the weight capture registers are fenced in their channel halves during
global placement. This record covers ``make signoff`` from a clean clone
of commit 644e244 beside the lock, in an empty build folder, the CI run of
the same commit, and the checks run beside them: the kit's DRC deck with
its extra rules on the layouts of release 1.3 and 1.4, and its density
deck on that of release 1.4.

1. Sign-off
===========

``make signoff`` took 100 minutes 14 seconds, beside the CI run and the extra DRC rules
on the same 15 cores. The sign-off command passed every check, the lock
and the record among them (r31_signoff_excerpt.txt):

.. code-block:: text

   PASS  lvs          11 of 11 items passed, 2847 s
   PASS  drc          3 of 3 items passed, 3006 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS nsb: 30 passed; not applicable: frozen, rebuilt, levels, faults

tb/pending holds one row, the project's own ``routing-margin``, which has
no colon and which no sign-off check reads; the command listed nothing as
pending. ``make ci`` (14 steps) passed from a clean clone of 644e244 with
an empty home folder in 30 minutes 54 seconds, beside the release run. The
routed DEF of the release clone, the CI clone and the working checkout on
which runs/signoff.csv was recorded are the same file (MD5
``162f5546...``).

2. Layout
=========

The layouts of R25, R28 and R31 compare as follows. The clock figures are
those of ``make excerpts`` on each release run's parasitics, and the
global route figures the last pass of the route stage's first global
route (tools/README.rst, section 6).

.. table:: Layouts of R25, R28 and R31

   ================================== ============= ============= =============
   Figure                             R25 (c480c99) R28 (37df4ff) R31 (644e244)
   ================================== ============= ============= =============
   Setup, sign-off, worst mode        +0.408 ns     +0.614 ns     +0.666 ns
   Hold, sign-off, worst mode         +0.111 ns     +0.113 ns     +0.112 ns
   Register skew, ``clk``, slow       0.758 ns      0.261 ns      0.345 ns
   Port-register skew, slow, sign-off 0.495 ns      0.114 ns      0.188 ns
   Macro offset, slow and fast        1.159, 0.489  1.241, 0.565  1.224, 0.498
   Clock network cells                4,018         2,967         2,875
   Clock network power                32.2 mW       28.5 mW       27.8 mW
   Power, workload                    186.1 mW      181.7 mW      178.6 mW
   ECO stage hold buffers             1,078         731           751
   Placed cells, without fill         120,243       119,437       117,912
   Global route, over (short)         3,959 (103)   3,907 (97)    1,431 (4)
   ================================== ============= ============= =============

The worst setup path is now a chain end in capture mode
(``u_solver.g_lane[1].u_lane.m2_sum_i[24]`` to ``scan_out[11]``, +0.666
ns), which runs from lane 1's south-west corner to the north pin field; in
``func`` the worst is +0.811 ns inside the controller. The setup path of
releases 1.2 and 1.3, lane to controller write data, is no worse than that.
The register skew and the port-register skew grew, and both stay under
their targets (0.443 and 0.25 ns). The farthest port register is now one of
B1's read capture registers, 0.19 ns after the mean at slow, on a branch
whose third level is an ``sg13g2_buf_2``. The tree stage was not changed.

3. Project checks
=================

The project's checks ran on the routed netlist of the release clone, and
each bad twin failed as it must. The scan and BIST results are in
r31_test_results.rst.

.. table:: Project checks on the routed netlist

   ========================== =================================================
   Check                      Result
   ========================== =================================================
   Chain check                16 chains of 975 and 976 flops, 31 lockup latches
   Scan shift                 0 mismatches on every chain
   BIST through the TAP       pass, done 9,308 ``clk`` cycles after the request
   Reset-x                    control outputs known for 400 cycles
   IR, both loads             BIST 7.42 mV (VDD), streaming 7.12 mV, limit 24 mV
   Latency                    8 cycles on all 20,224 outputs
   Macro port test            every functional pin both stuck-at values, weight
                              ``A_MEN`` stuck at 1 only through shift accesses
   Floorplan                  cells and macros fill 63.3% of the die
   ========================== =================================================

The tap currents and drops with BIST running, the heavier load, are in
doc/integration.rst, section 4.

4. DRC extra rules and density
==============================

The kit's extra DRC rules ran with the sign-off command's DRC check alone
(``signoff run signoff/nsb.toml --only drc``) on the working checkouts of
both releases. On the layout of release 1.3 (DEF MD5 ``25120c17...``,
that of R28) all six parts ended, after 2 hours 23 minutes beside the
other runs, with no marker:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 8570 s
   pass deck: ran 862 KLayout rules; markers in .../signoff/drc_extra/drc

On the layout of release 1.4, run with ``-j 3`` in the working checkout
whose DEF is this run's (MD5 ``162f5546...``), all six parts ended after
2 hours 25 minutes beside the other runs, with no marker:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 8726 s
   pass deck: ran 862 KLayout rules; markers in .../signoff/drc_extra/drc

The kit's density deck, with the command of R12, ran on the routed GDS of
the working checkout, whose DEF is this run's. It took 39 minutes beside
the other runs and failed the same nine rules as R25 and R28, every one
below a minimum:

.. table:: Density of the released layout

   ========== ============ =================== =====================
   Layer      Limit        Global, R31         800 um windows below
   ========== ============ =================== =====================
   Activ      35% to 55%   34.71% (AFil.g)     none
   Metal1     35% to 60%   29.68% (M1.j)       none
   Metal2     35% to 60%   17.21% (M2.j)       26 (M2Fil.h)
   Metal3     35% to 60%   21.34% (M3.j)       22 (M3Fil.h)
   Metal4     35% to 60%   20.92% (M4.j)       24 (M4Fil.h)
   Metal5     35% to 60%   35.63%              none
   TopMetal1  25% to 70%   42.96%              none
   TopMetal2  25% to 70%   0.00% (TM2.c)       no window rule
   ========== ============ =================== =====================

5. Not met
==========

The routing margin at the weight array is not met: the layout leaves 1,431
edges over the derated capacity, under release 1.0's 2,382, but 4 short of
tracks. The router's report of that route puts the edges without a free
track at the A/B seam and in channel 2 (doc/congestion.png). The wider
seam of R30 met it at the default seed and missed the hold buffer and
macro offset targets; only sign-off's timing checks ran on it.
No ATPG patterns for the logic are delivered.
