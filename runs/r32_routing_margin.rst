..
   ----------------------------------------------------------------------
   r32_routing_margin.rst    Chain ends, macro branches and the wider seam
   ----------------------------------------------------------------------

=====================================================
R32. Chain ends, macro branches and the wider seam
=====================================================

Release 1.4 (R31) left 4 gcell edges short of tracks at global route, at
the weight array's A/B seam and in channel 2. The wider seam of R30 removed
them at three placement seeds of four, but the ECO stage then put in 1,143
and 1,283 hold buffers, against the aim of fewer than 1,078, and its macro
offset left the tree stage's window. This run traced both misses to their
causes and fixed four of them in the layout scripts. Every figure below
comes from the flow itself at 8 threads, with the flow's own extraction,
unless a sign-off run is named. The route figure is counted as in R29 and
R30 (the last pass of the route stage's first global route).

1. Causes
=========

Scan chain ends
---------------

The seam's short edges on the wider seam carried the wires of
``scan_out_gated_3`` and ``scan_out_gated_6`` upright through the array.
The chain listing showed why. Each chain stitches the flops of each clock
tree in its strip as one serpentine, and the trees went in name order, so
13 of the 16 chains ended on lane 1's gated tree in the south half of the
solver band. Chain 11 ended at (1,569, 299) um in the south-west corner
and chain 3 at (468, 488) um, and every such ``scan_out`` wire ran to the
north pin field across the array or through the west corners. One of them
was also release 1.4's worst setup path (``scan_out[11]`` in ``capture``).
The serpentines now run so that a chain starts on the tree that reaches
farthest north and ends on the next farthest (plan, section 8.2). All 16
chains then end within 350 um of the north edge, below the north basis
row or in the pin field, with the same lengths (975 and 976) and 30
lockup latches against 31.

Hold repair at global route
---------------------------

The route stage repaired timing on the global routes only when some
endpoint was negative. On release 1.4's layout the fast hold there was
-0.009 ns, so the repair ran and covered the output ports and most basis
inputs. On the wider seam it was +0.029 ns, the repair was skipped, and
whole classes of endpoints were left to the ECO stage (1,283 hold buffers
in R30, against 1,574 in the whole layout). The repair now runs at every
global route.

Basis macro inputs
------------------

In every layout of R30 and of this run, the largest class of hold buffers
sat at basis macro data inputs, 458 to 634 in the layout. The offset
counted from the mean register, while the registers that drive the basis
macros reach the clock early (review DR-21). The basis and weight macros
now hang on branches of their own, with offsets of 1.45 and 1.25 ns at
slow (plan, section 10.2).

Offset estimate
---------------

The tree stage's offset and the routed one differed by -0.135 to +0.167
ns over the layouts of this run, far more than the 0.06 ns that R30
assumed, so no fixed aim below the window could hold the routed offset in
it. Part of the gap was a definition: the tree stage counts midway
arrivals, between early and late, and ``scripts/clock_figures.tcl``
counted late ones, 5% higher with the derates. The clock figures now give
both, and the window applies to the midway offset, as the port budgets
count from the midway mean. The rest is the estimate itself, so the ECO
stage measures both offsets on the extracted wires and adds whole buffer
steps at the die centre, predicting each step as 0.095 ns. On the layout
of commit f00a6bc the prediction and the final extraction agreed within
0.003 ns for both branches.

2. Runs
=======

Each configuration was built from placement to the final database. The
table gives the default seed and further seeds where they ran.

.. table:: Flow figures by configuration

   ============================== ===== =============== ======== ======== ================
   Configuration                  Seed  Global route,   ECO hold Hold     Routed offset,
                                        over (short)    buffers  buffers  slow (late)
                                                                 in all
   ============================== ===== =============== ======== ======== ================
   Release 1.4 (R31)              1     1,431 (4)       751      1,381    1.224
   Wider seam, tree window 0.06   1     916 (2)         893      1,456    not measured
   ns low, repair at every global
   route
   The same                       2     1,352 (0)       604      1,357    1.171
   With the chain order (7a3d6e2) 1     1,038 (0)       1,138    not      not measured
                                                                 counted
   The same                       2     981 (0)         1,089    1,642    1.228
   The same                       3     1,154 (0)       1,512    2,078    1.083
   Chain order and repair on the  1     1,238 (2)       840      not      not measured
   4.8 um seam (8e52e28)                                         counted
   Macro branches, first ECO      1     1,297 (0)       647      1,005    basis 1.478,
   trim                                                                   weight 1.409
   Macro branches and ECO trim    1     1,359 (0)       652      993      basis 1.566,
   (f00a6bc)                                                              weight 1.414
   The same                       2     1,139 (0)       836      1,236    basis 1.561,
                                                                          weight 1.392
   The same                       3     1,283 (0)       722      1,099    basis 1.506,
                                                                          weight 1.350
   Aims within half a step        1     1,293 (0)       664      1,007    basis 1.486,
   (3776a39)                                                              weight 1.241
                                                                          (midway)
   Aims of 1.50 and 1.35 ns, held 1     1,260 (0)       636      968      basis 1.489,
   at fast too (603ae9b)                                                  weight 1.327
                                                                          (midway)
   The same                       2     992 (0)         785      1,176    basis 1.482,
                                                                          weight 1.328
   The same                       3     978 (0)         803      1,336    basis 1.524,
                                                                          weight 1.367
   The same                       4     1,066 (0)       409      868      basis 1.481,
                                                                          weight 1.313
   The same                       5     1,230 (18)      711      1,206    basis 1.527,
                                                                          weight 1.372
   ============================== ===== =============== ======== ======== ================

The wider seam with the chain order left no edge short of tracks at any
of the seven layouts built with it, and fewer edges over the derated
capacity than release 1.0's 2,382 at every one. The 4.8 um seam with the
chain order still had 2 short. With the chain order alone, the ECO stage's
hold buffers went over the aim at every seed (1,089 to 1,512), the basis
inputs taking 416 to 475 of them, and at seed 3 the routed offset fell to
1.083 ns. The macro branches took the basis class from 416 to 475 down to
7 to 9 at the ECO stage, and the whole layout's hold buffers from 1,642 to
2,078 down to 993 to 1,236.

A review of the change (doc/design_review.rst, section 4) found that hold
binds at fast, where the extracted offsets were only 0.387 to 0.407 of
those at slow, so that a weight offset at the foot of its window left the
weight data pins short (DR-25), and that the clock figures still counted
late arrivals (DR-26). The aims were raised to 1.50 and 1.35 ns, and both
stages now also keep each offset at or above its least figure at fast,
0.54 and 0.49 ns, and fail when one ends below it. That check was run on
the routed database of commit 603ae9b with the weight's least figure
raised to 0.60 ns, and failed as it must:

.. code-block:: text

   check: weight offset 1.325 ns at slow, 0.510 ns at fast
   CHECK FAILED: weight offset 0.510 ns at fast, under the 0.60 ns that hold needs

The layout of commit 603ae9b at the default seed is that of release 1.5.
Its routed figures with the flow's extraction are listed below.

.. code-block:: text

   route: last pass 1260 edges over (0 short), 2078 tracks
   eco: offsets basis {1.582 0.631} weight {1.421 0.551}
   eco: offsets basis {1.487 0.588} weight {1.421 0.551}
   eco: offsets basis {1.487 0.588} weight {1.326 0.508}
   eco: basis offset 1.487 ns at slow, 0.592 ns at fast
   eco: weight offset 1.325 ns at slow, 0.510 ns at fast
   slow setup +0.929 ns, fast hold +0.112 ns, no router violation
   CLOCK clk  slow  registers  15637  insertion min 2.837 mean 2.970 max 3.133 ns  skew 0.296 ns
   CLOCK clk  slow  ports        257  farthest from the mean 0.143 ns

The predicted offsets after the ECO stage's two steps and the final
extraction agree within 0.004 ns.

3. Result
=========

The fourth attempt met the routing target at seeds 1 to 4 of the release
configuration, with 978 to 1,260 edges over the derated capacity and none
short, and with it the hold buffer aim (409 to 803 at the ECO stage) and
the offset windows at both corners. Seeds 4 and 5 ran after the release
run. At seed 5 the first routes of the global route left 6,684 edges short
of tracks, against hundreds at the other seeds, and the last pass left 18,
in the north-west corner between B1's east end and the array and at the
seam, where lane 1 wires, ``clk`` and a chain end ran (3 and 5 of the
edges that the report's tracks show short). That placement crowds the
north-west corner as the placements of R29 did, and the target is
therefore met at four seeds of five, not at every seed. Its layout is the subject
of the release run (R33). Not run here: sign-off's checks on the layouts of
the table other than that of commit 603ae9b, and seeds beyond 5. A run of
sign-off's timing checks was started on the layout of commit 3776a39 and
passed, but the flow rebuilt that build folder while it ran, so it is not
counted.
