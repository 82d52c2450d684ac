..
   ----------------------------------------------------------------------
   r13_closing.rst    Hold margin, macro gaps, worst paths and record
   ----------------------------------------------------------------------

=====================================================
R13. Hold margin, macro gaps, worst paths and record
=====================================================

This run took the layout of R09 through the closing items of the layout
review. Two changes were made to the layout scripts: the ECO stage repairs
hold up to the margin (commit 5125f97), and neighbouring SRAM macros stand
a gap apart (commit 5cead15), after a whole sign-off run on the first
change found DRC markers wherever two macros abut. The record was then
written once from the final layout by the checks that give the recorded
figures:

.. code-block:: text

   signoff run signoff/nsb.toml --record --out build/signoff/record \
     --only lock,design,bench,size,structure,placement,routing,power,slack,clocks,constrained,exceptions,sdc,goals
   SIGNOFF PARTIAL nsb (not signed off): 14 passed; not applicable: record; ...

1. Hold margin
==============

The tree and global-route stages repair hold to a margin of 0.1 ns. After
detailed routing the extracted wires took about 0.06 ns from the data
inputs of the basis macros, and the ECO stage repaired only negative
slack, so sign-off read +0.035 ns at the fast corner in ``func`` and
``capture`` (R07 to R09). The worst endpoints were ``A_DIN`` pins of B0,
B3 and B5 (``u_basis_mem.gen_macro[5].pin_data[34]`` to
``u_ram.u_macro/A_DIN[34]``, the class SRAM input hold). 84 endpoints were
under 0.1 ns at the flow's extraction, 256 ``A_DIN`` and 42
``A_BIST_ADDR`` pins among the 956 under 0.15 ns, with scan data inputs
(``SCD``) the next class.

Setup had 0.7 ns to spare, so the ECO stage now also repairs when hold is
under the margin. On the layout of R09 it found 112 endpoints, inserted
1,840 hold buffers and routed 2,986 nets again with no router violation.
Sign-off's slack check then read hold +0.111 ns and setup +0.723 ns. The
worst hold of every mode is now a TAP synchronizer's first to second stage
on ``tck``, which the repair leaves at its margin.

2. Macro gaps
=============

A whole run with ``--record`` on that layout (``make signoff-record``) was
stopped in its DRC check, which had found 5,890 markers, all where macros
abut:

.. table:: DRC markers at the abutting macros

   ======== ======= =====================================================
   Rule     Markers Place
   ======== ======= =====================================================
   M2.b     3,891   Between back-to-back weight rows (y = 629.66, 939.62
                    and 1,249.58 um), along both macros
   M1.b     1,211   Between A and B of each weight row (x = 1,936.32 um)
                    and between B0 and B1, B3 and B4 (x = 792.16 um)
   NW.b1    788     Between back-to-back weight rows
   ======== ======= =====================================================

The kit's macros keep edge shapes 0.06 um inside their outline (for
example ``RM_IHPSG13_1P_BITKIT_EDGE_LR`` on Metal1), so two abutting macros
hold them 0.12 um apart, under the 0.18 um of M1.b. The sign-off command
checks spacing to the macros' own metal, and the markers are real: a
chip's DRC on the merged GDS finds them too. R08 and R09 passed DRC on the
same abutments, so the command did not then reach the macros' metal.

Neighbouring macros now stand 4.8 um apart across, ten sites over the
3.2 um of PWell that NBL.c needs between buried layers, and one row of
3.78 um apart between back-to-back weight rows. The rows in the gaps are
cut, and no cell stands in them. A first layout moved the B column of the
weight array east by the gap. Its detailed route stopped on ``DRT-0073``
(no access point) at ``A_DOUT[31]`` of two bank B macros, whose pins then
met the grid's stacks in the channel, so the A column takes the gap on its
west side instead and the B column keeps its place. That layout routes
with no violation. The floorplan check now requires the gaps.

.. table:: Before and after

   ====================== ============= =============== ===============
   Figure                 R09           Hold repair     Macro gaps
   ====================== ============= =============== ===============
   Hold, sign-off         +0.035 ns     +0.111 ns       +0.111 ns
   Setup, sign-off        +0.747 ns     +0.723 ns       +0.832 ns
   Placed cells           117,052       118,892         119,644
   Cell area              1.947 mm2     1.962 mm2       1.969 mm2
   Wire length            7.32 m        7.33 m          7.44 m
   Power, workload        186.4 mW      186.5 mW        188.0 mW
   DRC markers            0 (R08)       5,890           see R15
   Global route, edges    1,910         1,910           2,410
   over derated capacity
   ====================== ============= =============== ===============

3. Worst paths
==============

``make excerpts`` lists the worst setup and hold path of each mode at the
slow and fast corners from the sign-off run's own reports, with its class
(r13_worst_paths.txt). Its head is below.

.. code-block:: text

   mode     corner check   slack_ns  class                          path
   func     slow   setup     0.8318  register to register           u_solver.g_lane[0].u_lane.m3_mode[1]$_DFF_P_/Q -> u_solver.u_ctrl.weight_wdata[24]$_DFF_P_/D
   func     slow   hold      0.3318  crossing (synchronizer)        u_tap.gen_sync[37].u_sync.stage1$_DFF_PN0_/Q -> u_tap.gen_sync[37].u_sync.stage2$_DFF_PN0_/D
   func     fast   setup     2.6395  port                           scan_in[10] -> u_basis_mem.gen_macro[1].capture[63]$_DFF_P_/SCD
   func     fast   hold      0.1109  crossing (synchronizer)        u_tap.gen_sync[37].u_sync.stage1$_DFF_PN0_/Q -> u_tap.gen_sync[37].u_sync.stage2$_DFF_PN0_/D
   bist     slow   setup     0.8318  register to register           u_solver.g_lane[0].u_lane.m3_mode[1]$_DFF_P_/Q -> u_solver.u_ctrl.weight_wdata[24]$_DFF_P_/D
   bist     slow   hold      0.3318  crossing (synchronizer)        u_tap.gen_sync[37].u_sync.stage1$_DFF_PN0_/Q -> u_tap.gen_sync[37].u_sync.stage2$_DFF_PN0_/D
   bist     fast   setup     2.6395  port                           scan_in[10] -> u_basis_mem.gen_macro[1].capture[63]$_DFF_P_/SCD
   bist     fast   hold      0.1109  crossing (synchronizer)        u_tap.gen_sync[37].u_sync.stage1$_DFF_PN0_/Q -> u_tap.gen_sync[37].u_sync.stage2$_DFF_PN0_/D
   shift    slow   setup     6.1512  crossing (synchronizer)        u_mbist.fail_sample_q[0]$_DFF_PP0_/Q -> u_tap.gen_sync[4].u_sync.stage1$_DFF_PN0_/D
   shift    slow   hold      0.3318  crossing (synchronizer)        u_tap.gen_sync[37].u_sync.stage1$_DFF_PN0_/Q -> u_tap.gen_sync[37].u_sync.stage2$_DFF_PN0_/D
   shift    fast   setup     7.1371  port                           rst_n -> u_tap.gen_sync[52].u_sync.stage1$_DFF_PN0_/D
   shift    fast   hold      0.1109  crossing (synchronizer)        u_tap.gen_sync[37].u_sync.stage1$_DFF_PN0_/Q -> u_tap.gen_sync[37].u_sync.stage2$_DFF_PN0_/D
   capture  slow   setup     0.8318  register to register           u_solver.g_lane[0].u_lane.m3_mode[1]$_DFF_P_/Q -> u_solver.u_ctrl.weight_wdata[24]$_DFF_P_/D
   capture  slow   hold      0.3318  crossing (synchronizer)        u_tap.gen_sync[37].u_sync.stage1$_DFF_PN0_/Q -> u_tap.gen_sync[37].u_sync.stage2$_DFF_PN0_/D
   capture  fast   setup     2.6395  port                           scan_in[10] -> u_basis_mem.gen_macro[1].capture[63]$_DFF_P_/SCD
   capture  fast   hold      0.1109  crossing (synchronizer)        u_tap.gen_sync[37].u_sync.stage1$_DFF_PN0_/Q -> u_tap.gen_sync[37].u_sync.stage2$_DFF_PN0_/D

``func``, ``bist`` and ``capture`` share their worst paths, because the
case values change no path that limits them. Setup at slow is limited by
a solver path to the weight write data register. At fast, setup is
limited by ``scan_in[10]`` into a scan input, and in shift by the
crossings into the TAP's synchronizers. The macros' data inputs now have
more hold slack than the TAP synchronizers in every mode. No worst path
is a reset path; the reset paths pass in the sign-off report with more
slack.

4. Clock tree
=============

The clock figures of the routed layout with the sign-off run's parasitics
are below (``make excerpts``, late arrivals without OCV derates). Skew at
the port registers is the sign-off command's own figure.

.. code-block:: text

   CLOCK clk  slow  registers  15638  insertion min 2.543 mean 2.666 max 2.979 ns  skew 0.436 ns
   CLOCK clk  slow  macros        22  insertion min 1.571 mean 1.634 max 1.704 ns  offset 1.032 ns
   CLOCK tck  slow  registers    153  insertion min 0.922 mean 0.940 max 0.967 ns  skew 0.045 ns
   CLOCK clk  fast  registers  15638  insertion min 1.050 mean 1.109 max 1.302 ns  skew 0.253 ns
   CLOCK clk  fast  macros        22  insertion min 0.634 mean 0.672 max 0.731 ns  offset 0.438 ns
   CLOCK tck  fast  registers    153  insertion min 0.400 mean 0.407 max 0.427 ns  skew 0.027 ns
   port_skew clk slow 0.254 ns, fast 0.135 ns; tck slow 0.020 ns, fast 0.019 ns (sign-off clocks check, func)

The macro offset is 1.03 ns at slow and 0.44 ns at fast, against the
planned 1.0 and 0.45 ns.

5. Congestion
=============

doc/congestion.png shows the gcell edges over the derated capacity after
the repair at global route (``make congestion``). They gather at the east
ends of B1 and B4, where the corridors to B2 and B5 start, at the east
mouths of the weight channels, and now also beside the gap between the A
and B columns. The detailed route leaves free tracks at each of the 25
hottest edges, counted on the preferred-direction layers across the
gcell's centre (build/nsb/reports/route_margin.rpt):

.. code-block:: text

       x_um     y_um kind       global cap/use   layer  tracks blocked  used  free   layer  tracks blocked  used  free
     1508.4    313.2 vertical       20/33        Metal2     15       0    11     4   Metal4     15       0    13     2
     1508.4    306.0 horizontal     24/36        Metal3     18       0    15     3   Metal5     18       0    16     2
     1522.8    306.0 horizontal     20/32        Metal3     18       0    17     1   Metal5     18       0    15     3
     1573.2    205.2 horizontal     16/27        Metal3     18       0    16     2   Metal5     18       6     9     3
   route_margin: 25 hottest edges of 2073, fewest free tracks 2

An ECO at these edges has 2 to 11 free tracks an edge on the two layers
together, and Metal3 alone can be full, so it should route over Metal5 or
move logic out of the corridor mouths.

6. Record
=========

Every earlier whole run rewrote runs/signoff.csv, so its record check was
N/A. ``make signoff`` now runs at the release bars without ``--record``
and compares with the committed record, and ``make signoff-record`` writes
it in a run of its own. The record of the final layout was written by the
run named at the top and committed in 85eb5ab.

7. Not run
==========

The checks that give no recorded figure (DRC, LVS, mutants, coverage,
gate-level runs, equivalence, crossings, the grid and IR, antennas) were
not run here; the closing release run (R15) runs them all. The
project's checks passed on the netlist of the final layout (``make
checks``, 17 minutes): chains 975 and 976 with 31 lockup latches, shift,
BIST done 9,308 cycles after the request, reset-x, IR (worst 8.09 mV of
24 mV, BIST on VSS), latency 8 on 20,224 outputs and the macro port test
(19,584 bits).
