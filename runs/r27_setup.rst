..
   ----------------------------------------------------------------------
   r27_setup.rst    Lane to controller setup path traced and recovered
   ----------------------------------------------------------------------

=======================================================
R27. Lane to controller setup path traced and recovered
=======================================================

The worst setup path of every release since 1.0 runs from a lane's stage 3
mode register to the solver controller's basis write data, and its slack
fell from +0.535 ns (R19, where an SRAM enable path was worst) to +0.408
ns (R25). This run traced the path on the rebuilt layouts of R19 and R25
(section 1 of R26) and on the layouts of the new tree.

1. Trace
========

The path leaves ``u_solver.g_lane[1].u_lane.m3_mode``, goes through the
controller's lane select, and ends on the select of the basis write data
multiplexers. Those registers sit beside the six basis macros, so the
select net spans the die. The figures below are the flow's own timing on
its slow extraction.

.. table:: The path in three layouts

   ============================================ =============== ================ ================
   Figure                                       R19 (15fe5d6)   R25 (c480c99)    R26 (d1c5709)
   ============================================ =============== ================ ================
   Place of ``m3_mode[0]`` of lane 1, um        (938, 401)      (1,892, 284)     (1,892, 284)
   Worst path to ``basis_wdata``, slack         +0.62 ns        +0.18 ns         +0.31 ns
   Two longest stages of the path               0.61, 1.41 ns   0.97, 1.22 ns    0.97, 1.22 ns
   Cells on those stages                        inv_4, inv_1    inv_2, inv_4     inv_2, inv_4
   Loads of those stages                        0.42, 0.22 pF   0.43, 0.34 pF    0.43, 0.34 pF
   Sign-off slack of the design, slow           +0.535 ns       +0.408 ns        +0.418 ns
   ============================================ =============== ================ ================

In R25 the placer put lane 1's mode registers in the corridor south of
the weight array, 950 um east of their place in R19, with 561 other lane 1
registers (lane 0 had 1,151 in the north corridor). The select net then
runs from under the array to the controller's registers at the north-west
basis macros, about 1,000 um further than in R19. The repair that follows
placement sized its drivers to meet the clock with the ECO stage's margin
of 0.3 ns on the flow's extraction, and stopped there, with a 0.43 pF load
on an ``sg13g2_inv_2`` (1.34 ns of slew). The 0.13 ns lost since R19 is
therefore the placement of lane 1, and the repair that stopped at its
margin kept it.

2. Attempts
===========

Density screen over the corridors. A blockage of 40% density over both
corridors, kept through placement, pushed the lane logic back into the
solver band. Placement ended at -1.53 ns (against 0.00 ns), and global
routing stopped on congestion, with 2,121 gcell edges short of tracks near
the mouth of channel 3. The band cannot take the lanes' logic at the
outline fixed at freeze, and the attempt was dropped.

Repair margin. The ECO stage repairs setup to 0.45 ns on its own
extraction, which reads about 0.1 ns below sign-off on these paths. On
the R26 layout this took the flow's worst setup from +0.312 to +0.466 ns,
with no new cell and 56 um2 more area, by sizing the drivers of the select
net. On the layout with buf_2 leaves (commit 1d3b49b) the flow read
+0.434 ns.

3. Result
=========

A sign-off run (``--only parasitics,corners,slack,clocks,electrical,
power``) on the layout of commit 1d3b49b, which has the ECO margin of
0.45 ns and the tree of R26, gave the figures below. The lane path was
timed with the flow's timer on that run's slow parasitics.

.. table:: Setup before and after

   ============================================ ================ ================
   Figure                                       R25 (c480c99)    1d3b49b
   ============================================ ================ ================
   Worst setup, ``func``, ``bist``, ``capture``  +0.408 ns        +0.614 ns
   Worst lane 1 to ``basis_wdata`` path         +0.408 ns        +0.59 ns
   Flow's own worst setup, ECO stage            +0.178 ns        +0.434 ns
   Worst setup, ``shift``                       +4.85 ns         +4.29 ns
   ============================================ ================ ================

The worst path of the design is now another controller path to the basis
write data, ``u_solver.u_ctrl.write_age[12]`` to
``u_solver.u_ctrl.basis_wdata[346]``. The gap between the flow's figure
and sign-off's is 0.18 ns, against 0.23 ns in R25, both on the side of
sign-off. The target of +0.535 ns at slow in every mode is met.

4. Not done
===========

The lanes' spill into the corridors stands. Holding the lanes' cells in
the solver band needs their combinational cells to be known by name,
which the flat netlist does not give.
