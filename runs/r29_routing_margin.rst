..
   ----------------------------------------------------------------------
   r29_routing_margin.rst    Congestion at the weight array's west corners
   ----------------------------------------------------------------------

==================================================
R29. Congestion at the weight array's west corners
==================================================

Global routing has ended with more edges over the derated capacity in
every release since 1.0, most of them at the north-west and south-west
corners of the weight array. This run found what crowds those corners and
tried placement changes on the layout of release 1.2 (commit ae38aff, the
tree of R25), each judged at the route stage's global route. None of them
is in release 1.3.

1. Counts
=========

The figures of earlier records (2,382 edges, 43 short of tracks, in R17;
3,959 and 103 in R25) are the router's overflow count after the last pass
of the route stage's first full global route, in ``logs/6_3_route.log``
(tools/README.rst names the line). The entries of the congestion report,
which ``make congestion`` reads, are another count (4,183 on the layout
of R25). The table below uses the first.

2. Diagnosis
============

The nets through the overflowing edges of the release 1.2 layout were
sorted by the units at their ends.

.. table:: Nets through the corner edges

   ============================== =================== ===================
   Figure                         South-west corner   North-west corner
   ============================== =================== ===================
   Edges in the report            328                 274
   Nets through them              790                 584
   Lane-internal nets             511 (lane 1)        323 (lane 0)
   Basis read data to the lane    116                 not counted
   Transport to B5 or B2          73                  96
   Nets of B4 or B1 itself        about 30            about 25
   Lane to controller             6                   about 43
   ============================== =================== ===================

A quarter of each lane sits in the bays east of B1 and B4, past the ends of
the basis rows: lane 1's multiply-accumulate pipeline in the south bay
(107,000 of its 414,000 um2) and 1,278 of lane 0's 1,318 ``vector_store``
registers in the north bay. Every wire back to the rest of the lane passes
the 113 um gap between the basis row's end and the array, where about 390
horizontal tracks are used against 250 to 280 after derating. The west
column's macro faces at the corners are not pin edges and play no part.

The count moves with the placement's random seed. The unchanged flow gave
3,959 (103), 3,065 (39), 2,398 (86) and 2,198 (57) at seeds 1 to 4, so the
rise from release 1.0's 2,382 lies within one draw, and every attempt was
judged on two to four seeds.

3. Attempts
===========

.. table:: Placement attempts, route stage's global route

   =============================================== ============================ ===================
   Attempt                                         Edges over (short), by seed  Result
   =============================================== ============================ ===================
   Release 1.2 placement, seed 1                   3,959 (103)                  Baseline
   Bays east of B1 and B4 held to 20% density      7,364 (746); 4,671 (130)     The lanes and the
   during global placement                                                      controller moved
                                                                                into the channels
   Gaps between basis rows and array at 25%        3,406 (82); 2,473 (30);      Worse than the
                                                   3,363 (80)                   baseline at seed 4
   Bays at 20%, capture and collar registers       2,026 (40); 1,381 (13)       A collar compare
   fenced                                                                       path failed setup
                                                                                (-0.835 ns)
   Bays at 20%, capture registers fenced in the    1,678 (5); 1,758 (21);       Best
   whole of their channel half                     1,103 (3); 1,231 (3)
   The same with gap screens                       1,312 (23); 1,395 (0);       More shorts on
                                                   1,319 (16); 1,460 (11)       average
   =============================================== ============================ ===================

The best attempt is commit c2fc08c on the branch ``congestion``. Its
screens and fences are removed after global placement, because the
floorplan check counts any other hard blockage as a keep-out. At seed 1 it
routed without a router violation, the congestion report fell from 4,183
to 1,304 entries, and the ECO stage read +0.755 ns of setup at slow and
+0.108 ns of hold at fast; ``make check-floorplan`` passed.

4. Not done
===========

The best attempt leaves 3 to 21 edges short of tracks, most at the A/B
seam of the array, whose 4.8 um gap has a vertical capacity of 11 and
carried up to 19. Widening the seam needs the floorplan check's gap rule
changed, and was not tried. At seed 3 a scan output path ended at -0.111
ns after the route stage. The attempt was not combined with the clock tree
of release 1.3, and no sign-off run, CI run, DRC or LVS was made on it.
With some other placements the tree stage stopped on ``trst_n`` driving
two buffers instead of one.
