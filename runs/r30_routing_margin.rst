..
   ----------------------------------------------------------------------
   r30_routing_margin.rst    Bay screens on the new tree, and a wider seam
   ----------------------------------------------------------------------

===================================================
R30. Bay screens on the new tree, and a wider seam
===================================================

R29 held the bays east of B1 and B4 to 20% and fenced the weight capture
registers in their channel halves during global placement, on the tree of
release 1.2. This run carried that placement onto the tree of release 1.3
(commit 3dd5b60 on 023c365) and then tried a wider seam between the A and
B columns of the weight array, where R29 had found most of the edges that
were still short of tracks. Both were built through the whole flow at the
placement's default seed and judged at the route stage's global route on
four seeds, counted as in R29 (the last pass of the route stage's first
global route).

1. Screens and fences on the release 1.3 tree
=============================================

The flow of commit 3dd5b60 ran from synthesis to GDS in 5 minutes 21
seconds at 8 threads. Its global route left 1,431 edges over the derated
capacity, 4 of them short of tracks, against 3,907 and 97 for the release
1.3 layout. The router's last report of that global route, read by region,
put the edges that have no free track at the A/B seam and in channel 2:

.. code-block:: text

   route: last pass 1431 edges over (4 short), 2352 tracks
   6_2_congestion.rpt 1072 edges: SW corner 213, channel 1 175, NW corner 156,
     channel 0 124, channel 3 102, channel 2 100, north bay 62, A/B seam 59,
     east strip 58, south bay 19, over array rows 4

The nets through the seam's 59 edges are vertical wires across the array:
two chain ends of lane 1 on their way to ``scan_out`` in the north pin
field, a scan hop from a lockup latch to lane 1, write data to the B
column's macros and repair buffers strung along those nets. The seam is
4.8 um wide, has a derated vertical capacity of 11 tracks, and carried
11 to 19.

The ECO stage closed at +0.491 ns of setup at slow (a chain end, which
the flow holds to half a period) and +0.111 ns of hold at fast, with 751
hold buffers. The sign-off command's timing checks alone (``--only
parasitics,corners,slack,clocks,electrical,power``) passed on this
layout, with +0.666 ns of setup at slow (a chain end in capture; +0.811
ns in ``func``) and +0.112 ns of hold at fast, worst of every mode. This
layout became release 1.4 (R31).

2. A seam of two macro gaps
===========================

The gap between the A and B columns was set to 9.6 um (``ARRAY_SEAM``),
taken from the A column's west side so that the B column's pins keep
their place against the grid's stacks in the channels. The gaps
between the basis rows' east ends and the array narrow by 4.8 um. The
floorplan check's rule for the A and B macros of a row followed. At the default seed the global route left 1,083 edges over the
derated capacity and 1 short of tracks.

.. table:: Route stage's global route, edges over the derated capacity (short of tracks)

   ====== ====================== ======================
   Seed   Seam of 4.8 um         Seam of 9.6 um
   ====== ====================== ======================
   1      1,431 (4)              1,083 (1)
   2      1,620 (20)             1,335 (0)
   3      1,105 (9)              1,128 (0)
   4      1,193 (0)              919 (0)
   ====== ====================== ======================

The wider seam removed the shorts at three seeds of four and left one at
the fourth, and it cut the edges over the derated capacity at three of
them. At the default seed, however, the register tree came out deeper
than at any other placement of this run (path depth 10 to 13, against 8
to 9 in section 1 and at most 11 elsewhere), with 0.3 ns more insertion delay at slow. The tree stage
then delayed the macro branch by four buffers to keep the slow offset in
its window, the fast offset rose to 0.727 ns, and the ECO stage put in
1,539 hold buffers, 274 of them at output ports and 535 at basis macro
inputs. Forbidding the tree builder any skew on purpose gave the same tree
on the same placement. The builder's own report gave the cause: it kept
0.29 ns of the 0.3 ns skew limit back for what cells, legalizing and
routing might add, and balanced the rest of the tree to 0.15 ns, while at
every other placement it built a tree of about 0.24 ns and kept 0.13 ns
back. The same report named 0.35 ns as a limit that leaves room.

With the limit at 0.35 ns (branch ``seam``, commit 7d7878b), the same
placement gave a tree of depth 10 to 12 and 2.80 ns of register latency at
slow, one macro delay buffer, no edge short of tracks and 1,214 over the
derated capacity. The ECO stage still put in 1,143 hold buffers, 231 of
them at output ports, whose registers sat nearer the mean arrival at fast
than in the layout of section 1 and came under the repair's margin.

.. table:: Default seed, by attempt

   ================================== =============== =============== ===============
   Figure                             Seam of 4.8 um  Seam of 9.6 um  Seam of 9.6 um,
                                                                      limit 0.35 ns
   ================================== =============== =============== ===============
   Register tree path depth           8 to 9          10 to 13        10 to 12
   Register latency, slow (tree)      2.682 ns        3.019 ns        2.801 ns
   Macro offset, slow and fast (tree) 1.151, 0.495    1.266, 0.727    1.335, 0.634
   Global route, over (short)         1,431 (4)       1,083 (1)       1,214 (0)
   ECO stage hold buffers             751             1,539           1,143
   Setup at slow, ECO stage           +0.491 ns       +0.503 ns       +0.595 ns
   Hold at fast, ECO stage            +0.111 ns       +0.112 ns       +0.111 ns
   ================================== =============== =============== ===============

The last column meets the routing target and misses the hold buffer
target of release 1.3 (fewer than 1,078) by 65. Its layout as a whole
holds 1,424 hold buffers against 1,381 in section 1's, since the route
stage's repair had already covered the output ports there. The sign-off
command's timing checks alone, run on it after release 1.4 had been
chosen, passed with +0.836 ns of setup at slow and +0.112 ns of hold at
fast, worst of every mode. With that run's parasitics the clock figures
are the following.

.. code-block:: text

   CLOCK clk  slow  registers  15637  insertion min 2.783 mean 2.923 max 3.109 ns  skew 0.326 ns
   CLOCK clk  slow  macros        22  insertion min 1.518 mean 1.542 max 1.564 ns  offset 1.381 ns
   CLOCK clk  slow  ports        257  farthest from the mean 0.186 ns  u_basis_mem.gen_macro[1].capture[5]$_DFF_P_
   CLOCK clk  fast  macros        22  insertion min 0.619 mean 0.645 max 0.671 ns  offset 0.563 ns
   CLOCKPOWER cells 2913 cell_power_mw 28.105 clock_power_mw 28.105 power_mw 178.711 share 15.7%

The routed macro offset, 1.381 ns at slow, lies outside the tree stage's
window of 1.25 +- 0.1 ns, which the tree stage met on its own estimate
(1.335 ns) and the routed, extracted tree did not. That is a second
target missed, so this layout was not taken into release 1.4.

After the release run, the limit of 0.35 ns was tried where it had not
bound. The flow of release 1.4 with it gave the same routed DEF (MD5
``162f5546...``), and the wider seam with it gave the same tree stage
report and the same global route at seeds 2 to 4 as with 0.3 ns (1,335,
1,128 and 919 edges, none short). The looser limit therefore changed only
the one tree that the old limit had bound.

A last run on the wider seam at the default seed (branch ``seam``, commit
004a10e) had the tree stage aim 0.06 ns below 1.25 ns, the rise from its
estimate to the routed offset in R28 and R31, and add buffers until the
offset lay within half a buffer step of that aim. The stage stopped at
1.144 ns in place of 1.335 ns, and the routed offset with the flow's own
parasitics was 1.148 ns. Global route left 1,108 edges over the derated
capacity and none short, setup was +0.703 ns and hold +0.112 ns at the
ECO stage, but the ECO stage put in 1,283 hold buffers, 544 of them at
basis macro inputs, whose hold the lower offset takes away. On the
wider seam the offset window and the hold buffer target pull against
each other, and no offset met both in these runs.

3. Result
=========

The routing target (no edge short of tracks, and fewer than 2,382 over the
derated capacity) was missed by a corridor screen kept through placement
(R27), by screens and fences lifted after global placement (R29, and
section 1 here on the new tree) and by the wider seam alone (section 2).
The wider seam with a looser tree limit met it at the default seed, at
the cost of 1,143 ECO hold buffers and a routed macro offset of 1.381 ns,
and is left on its branch. Release 1.4 takes section 1's layout, with 1,431 edges and
4 short.

Not run: the rest of sign-off, DRC and LVS on the wider seam's layouts,
the limit of 0.35 ns at seeds 2 to 4 of section 1's placement, and
placement seeds beyond 4.
