..
   ----------------------------------------------------------------------
   r12_density.rst    Kit density check on the block's GDS
   ----------------------------------------------------------------------

=======================================
R12. Metal density of the block
=======================================

The block is delivered without metal fill, and the sign-off does not
check density. The kit's KLayout density deck was run alone on the
delivered GDS view (``nsb.gds``, SHA-256 ``4f7b062c...``, the copy of the
routed layout with the SRAM macros merged) with the command below. It took
30 minutes, nearly all of it in the 800 um window rules, which run on one
thread. The layout is that of commit 5125f97, whose ECO stage repairs hold
up to the margin.

.. code-block:: text

   python3 $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py \
     --path=build/handoff/nsb.gds --topcell=nsb --density_only \
     --density_thr=4 --mp=4 --run_dir=build/h3/density

The GDS has no prBoundary shape, so the deck took the layout extent as the
area, 3,009.6 by 1,882.44 um (5,665,391 um2). It ran 37 rules and failed
nine:

.. code-block:: text

   Violated rules are : {'TM2.c', 'M2Fil.h', 'M4.j', 'M1.j', 'M4Fil.h',
                         'AFil.g', 'M3Fil.h', 'M2.j', 'M3.j'}
   Metal2     Density % = 17.22%  [Min = 35.00%,  Max = 60.00%]
   TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]

1. Results
==========

The results of each rule are listed below. A global rule takes the layer
over the whole block, and a window rule every 800 by 800 um window, on a
400 um step and with the deck's extra windows at the far edges. For a
failed global rule the last column gives the area that the layer lacks
over the block. For a failed window rule it gives the number of failing
windows and the lowest density among them.

.. table:: Density rules

   ============ ============ ============ ========== ====== =======================
   Rule         Layer        Limit        Measured   Result Short
   ============ ============ ============ ========== ====== =======================
   AFil.g       Activ        min 35%      34.86%     fail   8,031 um2
   AFil.g1      Activ        max 55%      34.86%     pass
   AFil.g2      Activ        window 25%   none below pass
   AFil.g3      Activ        window 65%   none above pass
   GFil.g       GatPoly      min 15%      22.73%     pass
   M1.j         Metal1       min 35%      29.78%     fail   295,820 um2
   M1.k         Metal1       max 60%      29.78%     pass
   M1Fil.h      Metal1       window 25%   none below pass
   M1Fil.k      Metal1       window 75%   none above pass
   M2.j         Metal2       min 35%      17.22%     fail   1,007,550 um2
   M2.k         Metal2       max 60%      17.22%     pass
   M2Fil.h      Metal2       window 25%   26 below   fail   lowest 8.41%
   M2Fil.k      Metal2       window 75%   none above pass
   M3.j         Metal3       min 35%      21.47%     fail   766,626 um2
   M3.k         Metal3       max 60%      21.47%     pass
   M3Fil.h      Metal3       window 25%   20 below   fail   lowest 9.77%
   M3Fil.k      Metal3       window 75%   none above pass
   M4.j         Metal4       min 35%      20.66%     fail   812,453 um2
   M4.k         Metal4       max 60%      20.66%     pass
   M4Fil.h      Metal4       window 25%   20 below   fail   lowest 6.37%
   M4Fil.k      Metal4       window 75%   none above pass
   M5.j         Metal5       min 35%      35.30%     pass
   M5.k         Metal5       max 60%      35.30%     pass
   M5Fil.h      Metal5       window 25%   none below pass
   M5Fil.k      Metal5       window 75%   none above pass
   TM1.c        TopMetal1    min 25%      42.96%     pass
   TM1.d        TopMetal1    max 70%      42.96%     pass
   TM2.c        TopMetal2    min 25%      0.00%      fail   1,416,348 um2
   TM2.d        TopMetal2    max 70%      0.00%      pass
   LBE.i        LBE          max 20%      0.00%      pass
   Slt.i        Metal1 to    slits 6% in  no plate   pass
                TopMetal2    plates over  flagged
                             35 um
   ============ ============ ============ ========== ====== =======================

2. Meaning for the chip
=======================

No layer is over a maximum, globally or in any window. Every layer that
fails is below its minimum, so the chip's fill has only to add metal over
the block.

Metal2, Metal3 and Metal4 fail in windows as well as globally. The window
rules hold in every 800 um window of the chip, so the fill must go inside
the block's outline on these layers, and the worst window (Metal4, 6.37%)
needs about 119,000 um2 more of its 640,000 um2. The emptiest windows of
all three layers lie within 1,200 um of the west edge, between 400 and
1,600 um up. Metal1 is 5.2 points short globally but meets every window,
and Activ is 0.14 points short globally, so fill elsewhere on the chip can
make up both. Metal5 passes by only 0.3 points. TopMetal2 is empty because it is left to the
chip, whose grid and fill over the block must bring it to 25%.

The abstract LEF blocks every layer up to TopMetal1 over the whole die, so
a fill step that reads only the abstract puts nothing inside the block. The
chip's fill has to run on the merged layout, or the block must be filled
before hand-off. The delivered SPEF holds no fill, so any fill inside the block
adds coupling that its timing views do not carry.

3. Not checked
==============

The window densities of the rules that passed are not written by the deck,
so only the failing windows are listed. A separate area sum of the same
layers in KLayout over 800 um windows gave the same lowest window values
for Metal2 to Metal4, and is not part of the project. No fill was drawn,
so density after fill, and the timing and DRC of a filled block, were not
run.
