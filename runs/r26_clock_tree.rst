..
   ----------------------------------------------------------------------
   r26_clock_tree.rst    Clock skew and hold drift traced to the weight array
   ----------------------------------------------------------------------

=========================================================
R26. Clock skew and hold drift traced to the weight array
=========================================================

The clock figures moved from release to release while the RTL changed by
one gate enable, and the drift had not been traced. This run rebuilt the
layouts of releases 1.0, 1.1 and 1.2 from their commits (15fe5d6,
c010c77, c480c99) in scratch folders, traced every ``clk`` register's
arrival to the tree buffers above it, and changed the tree stage until
the figures held. Every layout of this record was built by ``make final``
at 8 threads, and each release layout was the same as in its release run
(119,061, 119,673 and 120,243 cells, and the same hold buffer counts).

1. Trace
========

Each register's late arrival at slow was read on the routed database
with the flow's own slow extraction, together with the chain of tree
buffers above it, their places and their output arrival. The registers
were grouped by the part of the floorplan they sit in. The four weight
pin channels hold 1,300 of the 15,639 ``clk`` registers (capture
registers, collars, write data and some controller registers).

.. table:: Mean arrival at slow by region, flow extraction (ns)

   ====================== ========= ========= ========= =========
   Region                 R19       R23       R25       R26
   ====================== ========= ========= ========= =========
   Solver band, west      2.769     2.530     2.579     2.910
   Application strip      2.771     2.581     2.535     2.886
   Channel 0              2.824     2.797     2.968     2.941
   Channel 1              2.827     2.745     3.003     2.886
   Channel 2              2.856     2.727     2.984     2.877
   Channel 3              2.826     2.703     3.149     2.933
   Latest register        2.968     2.912     3.259     3.045
   Skew                   0.376     0.526     0.711     0.292
   Channels less the rest +0.06     +0.19     +0.40     +0.01
   ====================== ========= ========= ========= =========

The latest registers of R23 and R25 all sit in the channels, and outside
the array the tree spread by about 0.25 ns in every release. In R25 the
tree reached channel 0 from a buffer in channel 1 at (1,992, 752) that
drove a buffer in channel 0 at (1,970, 484), 268 um straight across two
macro rows. The macros block Metal1 to Metal4, and Metal5 runs east to
west only, so the router took that wire out of the array's west mouth and
back. The tree builder estimates its wires straight across, so it saw a
balanced tree (173 ps of skew with 145 ps reserved for routing), and the
routed wires made the channel registers late. Higher up, the R25 tree
zig-zagged across the array (level 3 buffer at (2,003, 813) fed from
(1,442, 1,119)), and 1,391 registers sat below one level 3 edge whose
detour round the array was about 700 um. In R23 one such edge near the
root carried 5,662 registers, and in R19 no edge over 1,108 registers had
a detour over 421 um. Where the wires cross depends on the tree's
topology, which follows the placement, so a one-gate change of the
netlist moved the figure by 0.2 ns.

The same lateness had hidden a hold cost. The channel registers drive the
weight macros' inputs, and their late clock widened the macro offset seen
by those inputs. R19, with the channels nearly balanced, needed 1,821
hold buffers in the ECO stage, and R25 with late channels 1,078. The skew
drift and the fall in hold buffers are one effect.

The clock network of R25 held 3,973 buffers for 15,639 registers. The
leaf buffers drove 4.7 registers on average, because the 60 um cluster
diameter closed most clusters before they reached the fanout limit of 8.

2. Changes
==========

The tree stage was changed in four steps, each judged on the routed and
extracted layout.

.. table:: Steps of the tree stage, flow extraction at slow

   ======================================== ======== ========== ======== ========= ========
   Step                                     Skew     Port regs  Macro    Clock     ECO hold
                                            ns       from mean  offset   buffers   buffers
   ======================================== ======== ========== ======== ========= ========
   R25                                      0.711    0.479      1.130    3,973     1,078
   Channel branches of clk, array closed    0.724    0.216      0.921    4,001     not read
   Branches of the gates and the macro      0.565    0.142      0.962    4,085     730
   pins too, no copies of gates
   Branches held in place, macro branch     0.372    0.178      0.984    3,399     1,750
   as before
   Leaf clusters of 100 um                  0.264    0.148      0.977    2,717     1,385
   Macro offset aim 1.25 ns                 0.292    0.136      1.268    2,720     888
   ======================================== ======== ========== ======== ========= ========

Channel branches. Before the register tree is built, the registers in
each channel are moved to a net of their own, one for ``clk`` and one for
each clock gate with registers there, driven by a ``sg13g2_buf_16`` at the
channel's west mouth. The tree builder builds those branches first, along
the channels. The register tree is then built with a placement blockage
over the array. In the first try the tree builder copied the branch
roots to 20 other places, so that parts of the channels were fed from
outside the array, and the ECO stage ended at -0.50 ns of setup on a
reset recovery path, so its hold buffers were not read. With the copies
barred (tools/layout_hooks.tcl) and branches for the clock gates' and the
weight macros' pins too, the channels were still late, because the tree
builder had moved the branch buffers out of the blocked array (channel
0's branch stood under the array at y = 280 to 302 um and fed the channel
across row 0). The branch cells are therefore held FIRM while the
register tree is built. The weight macros' branches were dropped, because
they left the weight macros 0.6 ns later than the basis macros, with a
clock pin slew of 0.66 ns against the 0.60 ns limit.

Leaf clusters. A cluster diameter of 100 um fills 1,408 of 2,009 leaf
buffers to 8 registers, and the tree falls by 680 buffers.

Macro offset. Once the channel registers reached the clock with the rest,
the 1.0 ns offset left the weight and basis macros' data and mask inputs
short of hold at fast: 540 of the ECO stage's 1,385 hold buffers went to
weight macro inputs and 261 to basis macro inputs. The plan's derivation
(section 10.2) had taken the register branch as 1.5 ns and no repair
margin. With the routed tree's 2.9 ns and the repairs' 0.1 ns margin the
fast corner needs 0.55 ns, or 1.15 to 1.22 ns at slow, and the aim is
now 1.25 ns within 0.1 ns. The write path keeps about 5.1 ns of setup
and the read path gains.

3. Leaf buffers
===============

The sign-off power run on the layout of d1c5709 counted 2,758 cells in the
clock networks against 4,018, but 35.0 mW against 32.2 mW: the tree
builder had sized the full leaves to ``sg13g2_buf_4`` (1,817) and
``sg13g2_buf_8`` (749), whose internal power outweighed the 1,260 cells
saved. The leaves are now ``sg13g2_buf_2`` (``-sink_clustering_buffer``),
with up to 159 ps of slew at slow in the tree builder's estimate. In the
same commit the ECO stage's setup margin went from 0.3 to 0.45 ns (R27).

4. Result
=========

The figures below come from sign-off runs (``--only parasitics,corners,
slack,clocks,electrical,power``) on the layouts of d1c5709 and 1d3b49b,
from ``scripts/clock_figures.tcl`` on those runs' parasitics,
``scripts/clock_power.py`` on their power reports and
``scripts/hold_classes.py`` on the layouts. The R25 column comes from the
same commands on the rebuilt layout of release 1.2.

.. table:: Release 1.2 layout against the new tree

   ========================================== ============== ============== ==============
   Figure                                     R25 (c480c99)  d1c5709        1d3b49b
   ========================================== ============== ============== ==============
   Register skew, slow                        0.758 ns       0.284 ns       0.261 ns
   Register skew, fast                        0.381 ns       0.170 ns       0.147 ns
   Port-register skew, slow, sign-off         0.495 ns       0.133 ns       0.114 ns
   Port-register skew, fast, sign-off         0.249 ns       0.083 ns       0.045 ns
   Macro offset, slow                         1.159 ns       1.284 ns       1.241 ns
   Macro offset, fast                         0.489 ns       0.563 ns       0.565 ns
   Setup, worst of every mode, slow           +0.408 ns      +0.418 ns      +0.614 ns
   Hold, worst of every mode, fast            +0.111 ns      +0.109 ns      +0.113 ns
   Clock network cells, power run             4,018          2,758          2,967
   Clock network power, workload              32.2 mW        35.0 mW        28.5 mW
   Workload power                             186.1 mW       188.6 mW       181.7 mW
   Clock share of the workload power          17.3%          18.6%          15.7%
   Hold buffers of the ECO stage              1,078          888            731
   Hold buffers in the layout                 2,537          1,339          1,212
   Placed cells, without fill                 120,243        117,959        119,437
   ========================================== ============== ============== ==============

The clock check passed 32 of 32 items and the electrical check 37 of 37 on
both new layouts. The worst hold path is a TAP synchronizer in ``tck``,
not a ``clk`` path, in all three.

The hold buffers of the ECO stage by the class of the pins that they
delay, from ``scripts/hold_classes.py``, are listed below. The middle
column is the tree with channel branches and 100 um clusters at the old
offset aim of 1.0 ns.

.. table:: Hold buffers of the ECO stage by class

   =================================== ========= ========= =========
   Class                               R25       1.0 ns    1d3b49b
                                                 aim
   =================================== ========= ========= =========
   SRAM input, basis macro             513       261       460
   SRAM input, weight macro            133       540       20
   Output port                         0         229       1
   Scan data, different clock leaves   261       194       133
   Other register data                 106       101       62
   Crossing, synchronizer              29        28        35
   Scan data from a port or logic      14        14        13
   Several classes                     21        18        6
   Input port capture                  1         0         1
   All                                 1,078     1,385     731
   =================================== ========= ========= =========

Most of what is left sits at the basis macros' data inputs, whose
registers reach the clock earlier than the mean register that the offset
counts from (design review DR-21). In the whole layout the output ports
hold 230 buffers (609 in R25), placed by the tree stage's repair.

5. Not done
===========

The offset counts from the mean of all registers. The registers that
launch into the basis macros reach the clock earlier than the mean, so 199
basis data pins still take hold cells in the layout of 1d3b49b. Tuning
the offset for each macro against its own input registers was not tried.
The gated branches of the lanes still have edges that cross the array
(1,173 registers below one of lane 0's, with about 710 um of detour); the
routed skew is within the targets all the same. The figures of the
release layout are in R28.
