..
   ----------------------------------------------------------------------
   r11_ir_trace.rst    IR drop before and after the grid via clean-up
   ----------------------------------------------------------------------

=====================================================
R11. IR drop before and after the grid via clean-up
=====================================================

The worst BIST drop fell from 13.67 mV (VDD, R04) to 7.58 mV (VSS, R07)
when the grid script began to remove the smaller of two overlapping via
arrays of one net (commit 7cb48e3). This run traced the change. The grid
stage was run twice from the present layout's ``3_scan.odb``: once with
flow/pdn.tcl as committed and once with a scratch copy that skips the
removal loop. The old grid's special nets were then put into a copy of the
final DEF in place of the new ones, so that both grids carry the same
instances, and the IR script ran on both with the activity of one workload
window. R04 was rebuilt from commit 78c3d74 in a scratch folder with
``make final`` and ``make ir-both`` of that commit.

1. Cause
========

The via clean-up did not lower the drop. On one layout and one load the
two grids give the same VDD figures to 0.01 mV, and the VSS drop is
0.03 mV higher without the 72 Via4 arrays, as it should be (table 1).
The 2,278 TopVia1 arrays that were removed lay inside a stripe's own
larger array, and the 72 Via4 arrays lay on the VSS! pins of the two
weight macros of element 4, where they abut element 3 at y = 939.62 um
and a VSS stripe crosses both macros' pins.

R04 reproduced exactly (13.67 mV BIST, 13.40 mV streaming, both on VDD).
Its worst point was not in the grid but at the east end of one row
(y = 759.78 um, x = 2957 to 3002 um), beyond the last VDD TopMetal1
stripe at x = 2954.1 um, and it appeared in both loads alike, so macro
current played no part. The solver's drop there steps by 7 mV within
10 um east of the rail's stack, while its branch file gives 27 uA along
the rail. That is about 260 ohm, against about 15 ohm for 5 um of the
0.44 um rail even at the solver's Metal1 resistance. The follow-pin rail
at that height is one continuous shape from 0.72 to 3001.92 um in both
layouts, so the step lies in the solver's slicing of the rail where it
merges with the pins of the cells placed there. R07 placed other cells
at that row end, which now reads 2.4 mV at the load itself, and the
worst point moved elsewhere. The change from 13.67 to 7.58 mV therefore
came from placement, through one local solver artefact, and not from the
vias.

The trace found a fault of the IR script itself. The solver adds the
power that timing finds in each instance to the power given with
``set_pdnsim_inst_power``, so every macro was counted twice, at its
Liberty power from the workload (28.8 mW for the 22) and at the load's
figure. The pins carried 24.0 mA more than either load (28.8 mW at
1.2 V), in both grids:

.. code-block:: text

   sum   streaming VDD 172.53 mA through the pins, load 148.51 mA
   sum   bist      VDD 239.92 mA through the pins, load 215.91 mA

2. Macro supply pins
====================

Every macro supply pin shape is joined to the grid in both layouts. A
scratch odb script (not kept) counted the Via4 arrays on each Metal4 pin
shape of the 22 macros (984 VDD!, 896 VDDARRAY! and 984 VSS! shapes).

.. table:: Via4 arrays on the macro supply pins

   ============================ ============ ============ ============
   Figure                       Old grid     Final grid   R04
   ============================ ============ ============ ============
   Pin shapes                   2,864        2,864        2,864
   Shapes without a Via4 array  0            0            0
   Least overlap of one shape   16.86 um2    16.86 um2    16.86 um2
   Via4 arrays, VDD / VSS       10044/10160  10044/10088  10044/10160
   ============================ ============ ============ ============

The least overlap is one whole array (2.81 by 6.0 um). The 72 VSS! pins
of element 4 kept three arrays each, and the pins of element 3 below them
kept the larger array at the abutment. Within one macro the VDD! and
VDDARRAY! shapes of a column are 6.64 um apart, wider than a 6.0 um
stripe, so two arrays met only where two macros abut, and no shape was
left floating. The grid script says that the larger array joins the same
two shapes. That holds for TopVia1, but at the abutment the larger Via4
array joins the stripe to the lower macro's pin only, and the upper pin
is joined where the two pins touch and through its other three arrays.

Each analysis of both grids reported ``PSM-0040 All shapes on net VDD
(VSS) are connected``, which covers every Metal5 stripe, and the grid
stage's ``check_power_grid`` did the same for both.

3. Fix
======

scripts/ir_both.tcl now gives each macro its load less its own activity
power, so that the solver's sum is the load. It also reports the worst
point's instance and place, and the current out of each tap pin, summed
over the branches that leave the pin's source nodes in the solver's
branch file (``-enable_em -em_outfile``). The six pins of a rail must
carry the load to within 1%, or the script fails, which catches load
that the solver leaves out as well as load it adds. The currents also go
to ``tap_currents.csv`` in the report folder. The grid was not changed,
so flow/pdn.tcl, the layout and the router's figures are unchanged. The
grid script's comment that the larger of two overlapping arrays joins the
same two shapes is exact for TopVia1 only: at the 72 abutting Via4 pairs
the arrays lie on the pins of two macros, and each pin keeps three other
arrays. The comment was left as it is, because any edit of the grid
script rebuilds the layout from the grid stage on.

``make ir-both-bad`` now has two bad inputs, and both failed as they
must. With the macros at 25 times the estimates every drop is over the
limit (51.71 mV worst). With the active weight macro of bank 1 element 0
unplaced in a copy of the DEF, the solver leaves out its current:

.. code-block:: text

   sum   streaming VDD 145.22 mA through the pins, load 148.51 mA
   IR FAIL: the pins of VDD carry other than the streaming load
   ir-both-bad unplaced macro: the check failed the bad input, as it must

4. Results
==========

Table 1 gives the worst drop at 1.25 times each load from
scripts/ir_both.tcl as fixed here. The final column is ``make ir-both``
on the copy of the final DEF, with its own netlist and workload window.
The old grid ran on the same DEF with the old special nets and the
window of the previous netlist, which gave the final grid the same
figures to 0.01 mV. R04 ran on its own layout and window. The committed
script gave 6.13, 6.78, 6.43 and 7.58 mV on the final layout.

.. table:: Table 1. Worst drop at 1.25 times the load

   ========= ==== ========= ========= ========= ===============================
   Load      Net  Old grid  Final     R04       Worst point on the final grid
   ========= ==== ========= ========= ========= ===============================
   Streaming VDD  5.92 mV   5.92 mV   13.23 mV  rebuffer31066, (2717.3, 805.3)
   Streaming VSS  6.44 mV   6.47 mV   4.81 mV   FILLER_121_3026, (1460.6, 468.7)
   BIST      VDD  6.22 mV   6.22 mV   13.50 mV  rebuffer31066, (2717.3, 805.3)
   BIST      VSS  7.24 mV   7.27 mV   5.27 mV   FILLER_121_3026, (1460.6, 468.7)
   ========= ==== ========= ========= ========= ===============================

The limit is 24.0 mV. The worst points are instance supply nodes on
Metal1. The VDD point lies in the logic east of the weight array, under
the last trunk of the east tap bundle and near mid-height, the farthest
from its pins. The VSS point lies in the rows 59 um west of the weight
array, under the middle tap bundle, level with the channel between
elements 0 and 1. R04's VDD point was clkbuf_leaf_525_clk at
(2988.0, 760.3), and its VSS point rebuffer25143 at (1307.2, 1337.9).

Table 2 gives the current out of each tap pin of one block, from the
same runs, at the load itself and for BIST also at 1.25 times. The chip
carries two blocks. The pins are named by edge and by the centre of
their five trunk stripes.

.. table:: Table 2. Current per tap pin

   ===== ====== ========= ========= ========= ========= ============
   Net   Edge   x (um)    Streaming BIST      BIST 1.25 BIST, old
                          final     final     final     grid
   ===== ====== ========= ========= ========= ========= ============
   VDD   south  478.7     19.75 mA  27.57 mA  34.46 mA  27.57 mA
   VDD   north  478.7     20.66 mA  28.19 mA  35.24 mA  28.19 mA
   VDD   south  1481.8    27.14 mA  41.83 mA  52.29 mA  41.82 mA
   VDD   north  1481.8    28.29 mA  42.66 mA  53.33 mA  42.66 mA
   VDD   south  2484.9    26.43 mA  37.99 mA  47.49 mA  38.00 mA
   VDD   north  2484.9    26.24 mA  37.67 mA  47.08 mA  37.67 mA
   VSS   south  524.7     20.03 mA  28.01 mA  35.01 mA  26.77 mA
   VSS   north  524.7     21.13 mA  28.76 mA  35.95 mA  29.69 mA
   VSS   south  1527.8    27.49 mA  43.08 mA  53.85 mA  41.92 mA
   VSS   north  1527.8    28.26 mA  43.42 mA  54.27 mA  44.87 mA
   VSS   south  2530.9    25.67 mA  36.20 mA  45.25 mA  35.38 mA
   VSS   north  2530.9    25.93 mA  36.43 mA  45.54 mA  37.28 mA
   Sum                    148.51 mA 215.91 mA 269.89 mA 215.91 mA
   ===== ====== ========= ========= ========= ========= ============

The sums are those of each rail. The loads are 178.2 mW streaming and
259.1 mW BIST (logic 140.2 mW, macros 38.0 and 118.8 mW), and each
rail's pins carry them to 0.01 mA.
The old grid, which keeps the 72 Via4 arrays, draws 0.8 to 1.5 mA more
VSS current through the north pin of each column than the final grid.
The VDD currents of both grids match.

5. Not checked
==============

The slicing step in R04 was located from the branch file and the drawn
rail, not in the solver's code. The solver takes the resistance of
Metal1 to Metal5 from the platform's RC file, which holds signal-wire
correlation values (Metal1 about 1.4 ohm per square at its 0.16 um
width, against 0.135 in the technology LEF), so the rail part of each
drop is likely overstated. This was not pursued. The worst point is
taken over instance nodes, as before. The sign-off command's own IR
check was not run. The layout in the shared build folder was rerun
through its ECO stage during this work, so all comparisons were made on
one copy of the final DEF (md5 f544fdf6).
