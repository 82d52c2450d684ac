<!-- README.md    NSB wideband transmit null steerer -->

# NSB wideband transmit null steerer

NSB forms the eight element signals of one transmit beam and places up to
three exact nulls in it. A beam arrives as 256 interleaved frequency bins,
one 12-bit I/Q sample a cycle; every sample leaves 8 cycles later as eight
weighted complex products, 192 bits a cycle. A solver with CORDIC steering,
Gram-Schmidt and projection computes the weights of a committed
configuration into a shadow bank, which is swapped in at a frame start. The
block is one flat level, `nsb`, in IHP SG13G2 at 130 MHz, with 22 SRAM
macros, scan, memory BIST and an IEEE 1149.1 TAP.

![Routed layout](doc/layout.png)

The picture is the routed layout of release 1.3 (made by `make picture
LAYOUT_PICTURE=build/nsb/6_final.png`):
basis macros along the north and south edges, the weight array in the
middle with a gap between neighbouring macros, the application strip
along the east edge.

## Release 1.3

Release 1.3 is the layout of commit 37df4ff. `make signoff` from a clean
clone of that commit, in a new build folder beside the lock, gave
`SIGNOFF PASS nsb: 30 passed` with nothing pending, the lock and the
record checks among the 30, and every project check and bad twin and the
hand-off check passed (runs/r28_release.rst,
runs/r28_signoff_excerpt.txt). tb/pending was empty in that run; it now
holds one project row, the routing margin below, which no sign-off check
judges. Later commits change only runs/, doc/, tb/pending and this file.

Release 1.3 has the frozen RTL of release 1.2. Its tree stage was
rebuilt after the drift of the clock figures from release to release was
traced (runs/r26_clock_tree.rst): the register tree's wires to the weight
pin channels crossed the array, where Metal1 to Metal4 are blocked, so
the channel registers reached the clock up to 0.5 ns late by an amount
that followed the tree's topology, and that lateness had also been
hiding the SRAM input hold. Each channel's registers now hang on a branch
rooted at its west mouth, the rest of the tree is built with the array
closed to its buffers, leaf clusters are filled to 8 registers with
`sg13g2_buf_2` leaves, and the macro clock offset is derived again for
the routed tree (doc/plan.rst, section 10.2; review DR-20 to DR-22). The
ECO stage repairs setup to 0.45 ns, because the lane to controller path
had kept weak drivers on its die-wide select net (runs/r27_setup.rst).

The figures below come from the release run (R28), the project's checks
on its routed netlist in the same run (runs/r28_test_results.rst), and
the testbench on the frozen RTL.

| Target | Specification | Release 1.2 (R25) | Release 1.3 | Run | State |
|---|---|---|---|---|---|
| Setup | 130 MHz at slow, 230 ps uncertainty, 5% OCV, four modes | +0.408 ns | +0.614 ns, worst of every mode and corner (controller to basis write data) | R28 | met |
| Hold | slow and fast, 50 ps uncertainty | +0.111 ns | +0.113 ns at fast, a TAP synchronizer | R28 | met |
| Latency | fixed, at most 8 cycles | 8 | 8 on every beat, RTL and routed netlist | R28 | met |
| Refresh | refresh x lanes at most 47,250 | 40,450 | 20,225 x 2 = 40,450 | R10, R28 | met |
| BIST | at most 10,000 clk cycles through the TAP | 9,308 | 9,308 on the routed netlist, 9,276 on the RTL | R28 | met |
| Size | about 105,000 placed cells | 120,243 | 119,437 after routing without fill, 2 lanes | R28 | recorded |
| Outline | 1.6:1, 62% start, under 7 mm2 | 5.665 mm2 | 3,009.6 x 1,882.4 um, 5.665 mm2 | R28 | met |
| Scan | 16 chains within 1%, lockup latches, shift on the routed netlist | 975 and 976, 32 latches | 975 and 976, 32 latches, shift passes | R28 | met |
| IR drop | 2% at 1.25 times the heavier load; sign-off 1.09% at the workload | 7.58 mV of 24 mV | 7.81 mV of 24 mV (BIST, 255 mW, VSS); sign-off ir 0.265% of 1.09% | R28 | met |
| Reset | no control output unknown after reset | none | none in 400 cycles (routed netlist) | R28 | met |
| Macro ports | production test beyond BIST | all but weight A_MEN stuck at 1 | every functional pin, both stuck-at values, but weight A_MEN stuck at 1 | R28 | met in part |
| DRC, LVS | no marker, clean LVS | clean | no marker from the deck's 590 rules; LVS clean | R28 | met |
| Sign-off | SIGNOFF PASS, nothing pending | 30 checks | SIGNOFF PASS, 30 checks; nothing pending | R28 | met |

The targets of the recovery, on the same run's parasitics:

| Figure | Aim | Release 1.2 (R25) | Release 1.3 | State |
|---|---|---|---|---|
| Port-register skew, `clk`, slow | at most 0.25 ns | 0.495 ns | 0.114 ns (sign-off) | met |
| Register skew, `clk`, slow | at most 0.443 ns | 0.758 ns | 0.261 ns | met |
| Macro clock offset, slow | 1.25 ns within 0.1 ns (plan, 10.2) | 1.159 ns against 1.0 | 1.241 ns (0.565 ns at fast) | met |
| Clock network cells, workload power | as few as the skew allows | 4,018, 32.2 mW (17.3%) | 2,967, 28.5 mW (15.7%) | reduced |
| Hold buffers of the ECO stage | fewer than 1,078 | 1,078 (2,537 in all) | 731 (1,212 in all) | met |
| Hold at fast, every mode | at least +0.1 ns | +0.111 ns | +0.113 ns | met |
| Setup at slow, every mode | at least +0.535 ns | +0.408 ns | +0.614 ns | met |
| Global route, edges over the derated capacity (short of tracks), last pass | under 2,382, none short | 3,959 (103) | 3,907 (97) | open |

## Closed and open

Closed: the sign-off of release 1.3 (R28), the specification, the review
table, the reference model, the RTL at two lanes, frozen at commit 57ef775
with the changes since listed in doc/plan.rst, section 13, the
testbench (nine runs, mutants 30 of 30 and control 20 of 20 with no
survivor; every run passes from two-state random starts 1 to 32 of the
second simulator, `make bench-two-state`, R25), the constraints of the
four modes, the flow from synthesis to GDS with timing met in every mode
and corner and no router violation, the clock tree's skew, offset and
hold targets (R26), the setup target (R27), the locked limits and the
locked testbench of the latest lock, whose open-item list is tb/pending,
the hand-off views with their read-back check, the integration
notes, and the project's checks on the routed netlist: chain check, scan
shift, BIST through the TAP, reset-x, IR of both loads, floorplan,
latency and the macro port test, each with a bad twin that fails.

The block is one flat level with no hardened partition, so no timing
across a hierarchy arises, and the IR limit is not shared with a lower
level.

Open, or met with a reservation:
- Routing margin at the weight array: the last pass of global routing
  leaves 3,907 edges over the derated capacity, 97 of them short of
  tracks, most at the north-west and south-west corners of the weight
  array (R28, doc/congestion.png). Detailed routing is clean. A quarter
  of each lane sits in the bays east of B1 and B4, and its wires crowd the
  gap between the basis row and the array; the count also moves by up to
  a factor of 1.8 with the placement's seed (R29). Holding the bays to
  20% and fencing the capture registers in their channels during global
  placement gave 1,103 to 1,758 edges and 3 to 21 short over four seeds
  on the release 1.2 tree (commit c2fc08c, branch `congestion`), but it
  was not combined with the new tree nor signed off, and edges short of
  tracks remain at the array's A/B seam (R29).
- The macro offset counts from the mean register, so the basis macros'
  data inputs, whose registers reach the clock early, still take most of
  the ECO stage's hold buffers (460 of 731); tuning the offset for each
  macro was not tried (R26, review DR-21).
- The clock power fell by less than the cells: the leaves drive 8
  registers over up to 100 um. The lanes' gated branches still have
  edges that cross the array (R26).
- The macro port test can't show a weight macro's A_MEN stuck at 1 in a
  capture edge, only through accesses in shift, and for weight macro W0.5
  not at all (R25, R28). No ATPG patterns for the logic are delivered.
- Sign-off does not check metal density: the kit's deck finds Metal1 to
  Metal4, Activ and TopMetal2 below their minimum, so the chip's fill must
  cover the block (R28, section 5, doc/integration.rst, section 7). Of
  the kit's extra DRC rules, run on the release 1.3 layout in six parts,
  five ended with no marker and the first had not ended when R28 was
  written, so they have no verdict on this layout; on that of release 1.1
  they found nothing (R23).
- The grid script's comment on overlapping via arrays is exact for
  TopVia1 only (R11).

## Use

The test command, which CI runs, is

    make ci

It synthesizes, places, runs the testbench, the sign-off command's lock,
design, bench, mutant and coverage checks, its early check on the placed
layout and the project's floorplan check, then builds the clock tree,
routes, runs the ECO stage and writes the GDS, holds the routed database
to the routing gate (no unrouted net, unconnected supply, router DRC
violation or negative slack that tb/pending doesn't list) and proves
the routed netlist equal to the RTL with scan held off. From a clean clone
with an empty home folder it took 33 minutes at commit 37df4ff, beside
a release run, with all 14 steps passing (R28).

`make signoff` rebuilds the layout from the committed files and runs the
sign-off command at the release bars (`signoff run signoff/nsb.toml
--release`), which compares its figures with the committed record
runs/signoff.csv, then the project's checks on the routed netlist (`make
checks`: chain check, scan shift, BIST through the TAP, reset-x, IR of
both loads, latency, macro port test), their bad twins (`make
checks-bad`, each of which must fail), and the hand-off views with their
check (`make handoff handoff-check handoff-check-bad`). Each step runs
even when one before it fails. From a clean clone it took 104 minutes
beside the CI run (R28), and 54 minutes alone (R25). When everything passes, its last lines are

    handoff-check-bad: the check failed the bad views, as it must
    make signoff: PASS

with `SIGNOFF PASS, 30 checks; nothing pending PASS nsb: ...` as the sign-off command's verdict before the
project's checks. `make signoff-record` writes the record from a layout,
in a run of its own. `make handoff` writes the views of
doc/integration.rst, section 8, into build/handoff; `make excerpts` and
`make congestion` write the worst paths, clock figures, clock network
power, hold buffer classes and congestion picture that runs/ quotes.

The project needs the sign-off command `signoff`, which is its only
judge, OpenROAD, Verilator, KLayout, Python 3, ImageMagick for the
pictures, the IHP SG13G2 kit in `$PDK_ROOT`, and the team's synthesis,
layout, simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst).

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog, one module a file |
| tb/ | Testbench, the macro models it runs with, and the open items (tb/pending) |
| tests/ | The bench's generated cases, and the netlist testbenches of the project's checks |
| model/ | Bit-exact reference model |
| constraints/ | Constraints by mode |
| flow/ | Layout scripts, one a stage, and the hand-off views |
| tools/ | Tool commands, synthesis script, tool notes |
| scripts/ | The project's own checks and report excerpts |
| signoff/ | Sign-off configuration, locked limits |
| doc/ | Specification, interface, review table, integration notes, pictures |
| runs/ | Run table and records |
