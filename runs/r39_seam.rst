..
   ----------------------------------------------------------------------
   r39_seam.rst    Wider A/B seam of the weight array
   ----------------------------------------------------------------------

=======================================
R39. Wider A/B seam of the weight array
=======================================

The last global route of release 1.7 (R36) left three gcell edges short of
tracks, against none for release 1.5, and the routing margin was the one
recovery aim not met. This run found the three edges, widened the seam
between the weight array's A and B columns from 9.6 to 14.4 um (commit
d38b56e), built the layout again from synthesis, and recorded the
sign-off figures of the new layout. The RTL and every other script are
those of release 1.7.

1. Cause
========

The congestion report of the route stage's first global route on the
release 1.7 layout put every vertical edge over the derated capacity by
more than 8 tracks in one gcell column, x = 1,929.6 um, which is the seam.
The worst were at the array's south end (y = 309.6 um) and north end (y =
1,447 to 1,555 um), each carrying 29 wires against a derated capacity of
16. The nets through the 133 seam entries of the report were mostly the
weight write data (384 crossings) and the weight read capture nets (221),
with collar addresses and the weight clock branch. The seam is the only
path for vertical wires across the array, since the macros block Metal1 to
Metal4 (plan, section 9.3).

2. Change
=========

The seam is now three macro gaps, 14.4 um. The A column stands another
4.8 um further west and the B column keeps its place, so its pins keep
their place against the grid's stacks in the channels. The array spans x =
1,505.28 to 2,352.96 um (1,510.08 before). The floorplan check reads the
seam from the same setting and passed.

3. Global route at five seeds
=============================

The placer's seed was varied by a copy of the place script with
``-random_seed`` from the environment, not committed, on copies of the
floorplan, scan and grid databases of each seam. The counts are those of
the route stage's first global route, as in R29.

.. table:: Route stage's global route, edges over the derated capacity (short of tracks)

   ====== ====================== ======================
   Seed   Seam of 9.6 um         Seam of 14.4 um
   ====== ====================== ======================
   1      1,370 (3), R36         1,460 (0)
   2      1,318 (0)              1,323 (0)
   3      1,250 (0)              556 (0)
   4      1,258 (0)              694 (0)
   5      1,125 (0)              490 (0)
   ====== ====================== ======================

The wider seam left no edge short at any of the five seeds, where the old
one left three at the default seed, and at seeds 3 to 5 it roughly halved
the edges over the derated capacity. At the default seed it has 90 more
edges over, none short, and the router's tightest area fell from 120% to
107% of what detailed routing can fill.

At first the tree stage stopped at seed 2 with either seam and at seed 3
with the old one, because the placement repair had left ``trst_n``
driving three buffers and the stage's check found no buffer of the port's
own (``port trst_n has no buffer of its own``), as R29 saw with other
placements. Commit 46400e3 puts one more buffer between such a port and
its loads. The figures of seeds 2 and 3 are from runs with that commit's
tree script. At the default seed no port needs the buffer, and the layout
built with it is the release 1.8 DEF byte for byte.

4. Layout and sign-off record
=============================

The layout of d38b56e at the default seed ran from synthesis to GDS. The
sign-off command then ran with ``--record`` on every check that gives a
figure (DRC, LVS, mutants and coverage left to the release run), and all
24 checks passed. The lock check read N/A, since this checkout has no
lock beside it. ``make checks`` passed every check, with the pattern
sets made again for the new netlist. Clock figures are from ``make
excerpts`` on the record run's parasitics.

.. table:: Layouts of R36 and R39

   ================================== ====================== ======================
   Figure                             R36 (release 1.7)      R39 (d38b56e)
   ================================== ====================== ======================
   Setup, sign-off, slow              +0.724 ns, recovery    +0.949 ns, register
   Hold, sign-off, fast               +0.112 ns              +0.114 ns
   Register skew, ``clk``, slow       0.271 ns               0.394 ns
   Port-register skew, slow           0.140 ns               0.140 ns
   Macro offset, slow, midway         basis 1.525,           basis 1.566,
                                      weight 1.367 ns        weight 1.390 ns
   Macro offset, fast, midway         basis 0.658,           basis 0.660,
                                      weight 0.575 ns        weight 0.569 ns
   Clock network cells and power      2,909, 28.3 mW         2,877, 28.4 mW
   ECO hold buffers (all)             469 (1,017)            657 (1,188)
   Placed cells, without fill         117,913                117,920
   Global route, over (short)         1,370 (3)              1,460 (0)
   Router violations                  0                      0
   Wire length                        7.62 m                 7.57 m
   IR drop, BIST, VDD (project)       11.56 mV               7.17 mV
   Stuck-at patterns                  1,601, 98.41%          1,545, 98.41%
   At-speed patterns                  3,718, 89.04%          3,773, 89.07%
   ================================== ====================== ======================

Every recovery aim holds. The register skew rose by 0.12 ns, to within
0.05 ns of its aim of 0.443 ns, and the latest register was not traced;
setup gained 0.22 ns over the same layout stage. The IR script's worst
point moved from the east row end beside a clock leaf to an output buffer
at the east edge (x = 3,000.0, y = 918.0 um), and the drop with BIST fell
by 4.4 mV.

.. code-block:: text

   chains: 16, 15607 flops, lengths 975 to 976, 33 lockup latches, 2 synchronizer first stages
   done read 9308 clk cycles after the request
   load bist      VDD power  254.6 mW, at 1.25 times  318.2 mW: drop  7.17 mV (0.60%), limit 24.0 mV  pass
   FLOORPLAN CHECK PASSED
   96 patterns, 1353300 bits compared, 0 mismatches

5. Review
=========

The change was reviewed by a pass that had no part in it, with the plan,
the scripts and both layouts (doc/design_review.rst, section 6). It found
no fault in the layout, the grid or the keep-outs: the A macros moved by
exactly ten track pitches, no row or cell lies in the seam, the grid's
stripes are unchanged, and the channel roots stay within 20 um of the die's
centre line. It found four faults in the documents (the array's width and
extent in plan sections 9.2 and 9.3, the seam in review row DR-09, and a
missing record), which were mended, and asked for more seeds, which
section 3 gives.

6. Not run
==========

DRC, LVS, mutants and coverage were left to the release run. The kit's
extra DRC rules and its density deck were not run on this layout. The
seeds of section 3 were judged at the global route only.
