..
   ----------------------------------------------------------------------
   r33_release.rst    Release run of release 1.5
   ----------------------------------------------------------------------

=================================
R33. Release run of release 1.5
=================================

Release 1.5 has the frozen RTL and the layout scripts of R32: a 9.6 um
seam in the weight array, scan chains that start and end on their
northmost clock trees, separate clock branches for the basis and weight
macros with offsets held at both corners, and timing repair at every
global route. This record covers ``make signoff`` from a clean clone of
commit 947b0dc beside the lock, in an empty build folder, the CI run of
the same commit, and the checks run beside them: the kit's DRC deck with
its extra rules and its density deck on the same layout.

1. Sign-off
===========

``make signoff`` took 85 minutes 12 seconds, beside the CI run and the
extra DRC rules on the same 15 cores. The sign-off command passed every
check, the lock and the record among them (r33_signoff_excerpt.txt):

.. code-block:: text

   PASS  lvs          11 of 11 items passed, 2507 s
   PASS  drc          3 of 3 items passed, 2654 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS nsb: 30 passed; not applicable: frozen, rebuilt, levels, faults

The command listed nothing as pending. tb/pending at that commit still
held the project's own ``routing-margin`` row of release 1.4, which has no
colon and which no sign-off check reads; it was removed after this run,
since the layout meets the target. ``make ci`` (14 steps) passed from a
clean clone of 947b0dc with an empty home folder in 23 minutes 6 seconds,
beside the release run. The routed DEF of the release clone, the CI clone
and the working checkout on which runs/signoff.csv was recorded are the
same file (MD5 ``11b8d502...``).

2. Layout
=========

The layouts of R28, R31 and R33 compare as follows. The clock figures are
those of ``make excerpts`` on each release run's parasitics, and the
global route figures the last pass of the route stage's first global
route (tools/README.rst, section 6). The offsets of R28 and R31 were
counted between late arrivals, which give figures 5% higher than the
midway arrivals of R33 (plan, section 10.2); R33's late figures are given
beside them.

.. table:: Layouts of R28, R31 and R33

   ================================== ============= ============= ======================
   Figure                             R28 (37df4ff) R31 (644e244) R33 (947b0dc)
   ================================== ============= ============= ======================
   Setup, sign-off, worst mode        +0.614 ns     +0.666 ns     +1.061 ns
   Hold, sign-off, worst mode         +0.113 ns     +0.112 ns     +0.113 ns
   Register skew, ``clk``, slow       0.261 ns      0.345 ns      0.256 ns
   Port-register skew, slow, sign-off 0.114 ns      0.188 ns      0.135 ns
   Macro offset, slow and fast, late  1.241, 0.565  1.224, 0.498  basis 1.608, 0.672;
                                                                  weight 1.444, 0.587
   Macro offset, slow and fast,       not counted   not counted   basis 1.514, 0.630;
   midway                                                         weight 1.360, 0.550
   Clock network cells                2,967         2,875         2,852
   Clock network power                28.5 mW       27.8 mW       28.0 mW
   Power, workload                    181.7 mW      178.6 mW      179.4 mW
   ECO stage hold buffers             731           751           636
   Hold buffers in the layout         1,212         1,381         968
   Placed cells, without fill         119,437       117,912       118,553
   Global route, over (short)         3,907 (97)    1,431 (4)     1,260 (0)
   ================================== ============= ============= ======================

The worst setup path of ``func``, ``bist`` and ``capture`` is now inside
lane 1 (``delay_step[5]`` to ``m1_multiplicand[2]``, +1.061 ns). The chain
ends of release 1.4, whose ``scan_out`` paths ran from lane 1 to the north
pin field, now lie at the north side, and the worst output path in
``capture`` is +1.470 ns (``scan_out[7]``). The basis SRAM inputs took 7
of the layout's 968 hold buffers, against 458 of 1,381 in release 1.4; the
output ports (313) and scan data between neighbours on different leaves
(300) are now the largest classes.

The register tree's insertion delay rose by 0.13 ns at slow, since it
carries the delay buffers that raise both offsets: four in the tree
stage, against three steps down on the weight branch. The ECO stage then
took one step down on each macro branch. Both offsets lie within 0.1 ns of their
aims at slow (1.50 and 1.35 ns) and above their least figures at fast
(0.54 and 0.49 ns). The extraction of the sign-off run put the weight
offset 0.035 ns and the basis offset 0.027 ns above the flow's own
(1.325 and 1.487 ns).

3. Project checks
=================

The project's checks ran on the routed netlist of the release clone, and
each bad twin failed as it must. The scan and BIST results are in
r33_test_results.rst.

.. table:: Project checks on the routed netlist

   ========================== =================================================
   Check                      Result
   ========================== =================================================
   Chain check                16 chains of 975 and 976 flops, 30 lockup latches
   Scan shift                 0 mismatches on every chain
   BIST through the TAP       pass, done 9,308 ``clk`` cycles after the request
   Reset-x                    control outputs known for 400 cycles
   IR, both loads             BIST 8.88 mV (VDD), streaming 8.61 mV, limit 24 mV
   Latency                    8 cycles on all 20,224 outputs
   Macro port test            every functional pin both stuck-at values, but
                              weight ``A_MEN`` stuck at 1 only through shift
                              accesses, and B2's ``A_MEN`` stuck at 1 only in
                              the capture edges alone
   Floorplan                  cells and macros fill 63.3% of the die
   ========================== =================================================

The drop of both loads rose by about 1.5 mV against R31. The worst point
of VDD is now an output port buffer at the east edge (x = 2,996 um, y =
1,017 um). The sign-off
command's own drop at the workload was 0.266% against its 1.09%.

4. DRC extra rules and density
==============================

The kit's extra DRC rules ran with the sign-off command's DRC check alone
(``signoff run signoff/nsb.toml --only drc -j 3``) in the working checkout
whose DEF is this run's (MD5 ``11b8d502...``), beside the release run
and the density deck. All six parts ended after 2 hours 6 minutes with no
marker:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 7535 s
   pass deck: ran 862 KLayout rules; markers in .../signoff/drc_extra/drc

The kit's density deck, with the command of R12, ran on the hand-off GDS
of the release clone. It took 27 minutes and failed the same nine rules
as R25, R28 and R31, every one below a minimum:

.. table:: Density of the released layout

   ========== ============ =================== =====================
   Layer      Limit        Global, R33         800 um windows below
   ========== ============ =================== =====================
   Activ      35% to 55%   34.73% (AFil.g)     none
   Metal1     35% to 60%   29.73% (M1.j)       none
   Metal2     35% to 60%   17.10% (M2.j)       26 (M2Fil.h)
   Metal3     35% to 60%   21.17% (M3.j)       23 (M3Fil.h)
   Metal4     35% to 60%   20.87% (M4.j)       24 (M4Fil.h)
   Metal5     35% to 60%   35.75%              none
   TopMetal1  25% to 70%   42.96%              none
   TopMetal2  25% to 70%   0.00% (TM2.c)       no window rule
   ========== ============ =================== =====================

The block is delivered without fill, and the chip's fill must cover it
(doc/integration.rst, section 7).

5. Not met
==========

No ATPG patterns for the logic are delivered, and basis macro B2's
``A_MEN`` stuck at 1 is not shown once the accesses that it causes in
shift are counted (r33_test_results.rst, section 5).
