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

The picture is the routed layout of release 1.4 (made by `make picture
LAYOUT_PICTURE=build/nsb/6_final.png`):
basis macros along the north and south edges, the weight array in the
middle with a gap between neighbouring macros, the application strip
along the east edge.

## Release 1.4

Release 1.4 is the layout of commit 644e244. `make signoff` from a clean
clone of that commit, in a new build folder beside the lock, gave
`SIGNOFF PASS nsb: 30 passed` with nothing pending, the lock and the
record checks among the 30, and every project check and bad twin and the
hand-off check passed (runs/r31_release.rst,
runs/r31_signoff_excerpt.txt). tb/pending holds one row, the project's
own `routing-margin`, which no sign-off check reads. Later commits change
only runs/, doc/, tb/pending, tools/README.rst, a comment in
flow/place.tcl and this file.

Release 1.4 has the frozen RTL and the clock tree stage of release 1.3.
Its global placement holds the bays east of basis macros B1 and B4 to 20%
cell density and fences each weight macro's capture registers in its half
of its pin channel; both rules are lifted before the scan chains are
stitched (doc/plan.rst, section 9.5). A quarter of each solver lane had
spread into those bays, and its wires crowded the gap between the basis
row's end and the weight array (runs/r29_routing_margin.rst). The edges
over the derated capacity at global route fell from 3,907 to 1,431 and
those short of tracks from 97 to 4, and setup rose by 0.05 ns
(runs/r30_routing_margin.rst). Release 1.3, the layout of commit 37df4ff
(R28), changed the clock tree stage: channel branches for the weight pin
channels, an array closed to the register tree, full leaf clusters of
`sg13g2_buf_2` and a macro clock offset of 1.25 ns (runs/r26_clock_tree.rst,
runs/r27_setup.rst).

The figures below come from the release run (R31), the project's checks
on its routed netlist in the same run, and the testbench on the frozen
RTL.

| Target | Specification | Release 1.2 (R25) | Release 1.3 (R28) | Release 1.4 (R31) | State |
|---|---|---|---|---|---|
| Setup | 130 MHz at slow, 230 ps uncertainty, 5% OCV, four modes | +0.408 ns | +0.614 ns | +0.666 ns, worst of every mode and corner (a chain end in capture); +0.811 ns in `func` | met |
| Hold | slow and fast, 50 ps uncertainty | +0.111 ns | +0.113 ns | +0.112 ns at fast, a TAP synchronizer | met |
| Latency | fixed, at most 8 cycles | 8 | 8 | 8 on every beat, RTL and routed netlist | met |
| Refresh | refresh x lanes at most 47,250 | 40,450 | 40,450 | 20,225 x 2 = 40,450 | met |
| BIST | at most 10,000 clk cycles through the TAP | 9,308 | 9,308 | 9,308 on the routed netlist, 9,276 on the RTL | met |
| Size | about 105,000 placed cells | 120,243 | 119,437 | 117,912 after routing without fill, 2 lanes | recorded |
| Outline | 1.6:1, 62% start, under 7 mm2 | 5.665 mm2 | 5.665 mm2 | 3,009.6 x 1,882.4 um, 5.665 mm2 | met |
| Scan | 16 chains within 1%, lockup latches, shift on the routed netlist | 975 and 976, 32 latches | 975 and 976, 32 latches | 975 and 976, 31 latches, shift passes | met |
| IR drop | 2% at 1.25 times the heavier load; sign-off 1.09% at the workload | 7.58 mV of 24 mV | 7.81 mV of 24 mV | 7.42 mV of 24 mV (BIST, 254 mW, VDD); sign-off ir 0.268% of 1.09% | met |
| Reset | no control output unknown after reset | none | none | none in 400 cycles (routed netlist) | met |
| Macro ports | production test beyond BIST | all but weight A_MEN stuck at 1 | the same | every functional pin, both stuck-at values; weight A_MEN stuck at 1 only through accesses in shift | met in part |
| DRC, LVS | no marker, clean LVS | clean | clean | no marker from the deck's 590 rules; LVS clean | met |
| Sign-off | SIGNOFF PASS, nothing pending | 30 checks | 30 checks | SIGNOFF PASS, 30 checks; nothing pending | met |

The targets of the recovery, on each release run's parasitics:

| Figure | Aim | Release 1.2 (R25) | Release 1.3 (R28) | Release 1.4 (R31) | State |
|---|---|---|---|---|---|
| Port-register skew, `clk`, slow | at most 0.25 ns | 0.495 ns | 0.114 ns | 0.188 ns (sign-off) | met |
| Register skew, `clk`, slow | at most 0.443 ns | 0.758 ns | 0.261 ns | 0.345 ns | met |
| Macro clock offset, slow | 1.25 ns within 0.1 ns (plan, 10.2) | 1.159 ns against 1.0 | 1.241 ns | 1.224 ns (0.498 ns at fast) | met |
| Clock network cells, workload power | as few as the skew allows | 4,018, 32.2 mW (17.3%) | 2,967, 28.5 mW (15.7%) | 2,875, 27.8 mW (15.6%) | reduced |
| Hold buffers of the ECO stage | fewer than 1,078 | 1,078 (2,537 in all) | 731 (1,212 in all) | 751 (1,381 in all) | met |
| Hold at fast, every mode | at least +0.1 ns | +0.111 ns | +0.113 ns | +0.112 ns | met |
| Setup at slow, every mode | at least +0.535 ns | +0.408 ns | +0.614 ns | +0.666 ns | met |
| Global route, edges over the derated capacity (short of tracks), last pass | under 2,382, none short | 3,959 (103) | 3,907 (97) | 1,431 (4) | open |

## Closed and open

Closed: the sign-off of release 1.4 (R31), the specification, the review
table, the reference model, the RTL at two lanes, frozen at commit 57ef775
with the changes since listed in doc/plan.rst, section 13, the
testbench (nine runs, mutants 30 of 30 and control 20 of 20 with no
survivor; every run passes from two-state random starts 1 to 32 of the
second simulator, `make bench-two-state`, R25), the constraints of the
four modes, the flow from synthesis to GDS with timing met in every mode
and corner and no router violation, the clock tree's skew, offset and
hold targets (R26), the setup target (R27, R31), the locked limits and the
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
  leaves 1,431 edges over the derated capacity, under release 1.0's
  2,382, but 4 of them short of tracks, at the weight array's A/B seam
  and in channel 2 (R31, doc/congestion.png). Detailed routing is clean.
  Three attempts missed the target: a corridor screen kept
  through placement (R27), bay screens and capture fences lifted after
  global placement (R29, R30; in release 1.4) and a seam of 9.6 um alone
  (R30). The wider seam with a register tree skew limit of 0.35 ns left
  no edge short of tracks at the default seed, but took 1,143 ECO hold
  buffers against the aim of fewer than 1,078, and its routed macro
  offset was 1.381 ns at slow, outside 1.25 +- 0.1 ns; it stands on
  branch `seam` (commit 7d7878b), and only sign-off's timing checks ran on
  it. Aiming the tree stage's offset lower on the same branch (004a10e)
  kept the offset in its window but raised the ECO hold buffers to 1,283
  (R30). The figures move with
  the placement's seed (R29, R30).
- The macro offset counts from the mean register, so the basis macros'
  data inputs, whose registers reach the clock early, still take 241 of
  the ECO stage's 751 hold buffers, second to scan data between
  neighbours on different leaves (286); tuning the offset for each macro
  was not tried (R26, R31, review DR-21).
- The clock power fell by less than the cells: the leaves drive 8
  registers over up to 100 um. The lanes' gated branches still have
  edges that cross the array (R26).
- The macro port test can't show a weight macro's A_MEN stuck at 1 in a
  capture edge, only through accesses in shift. On this netlist those
  show it for all 16 weight macros; on the netlists of releases 1.0 to 1.3
  one macro was not shown at all (R28, R31). No ATPG patterns for the
  logic are delivered.
- Sign-off does not check metal density: the kit's deck finds Metal1 to
  Metal4, Activ and TopMetal2 below their minimum, so the chip's fill must
  cover the block (R31, section 4, doc/integration.rst, section 7). The
  kit's extra DRC rules, which a release of this size leaves out, found
  nothing on the layouts of releases 1.3 and 1.4 (R31, section 4).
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
with an empty home folder it took 31 minutes at commit 644e244, beside
a release run, with all 14 steps passing (R31).

`make signoff` rebuilds the layout from the committed files and runs the
sign-off command at the release bars (`signoff run signoff/nsb.toml
--release`), which compares its figures with the committed record
runs/signoff.csv, then the project's checks on the routed netlist (`make
checks`: chain check, scan shift, BIST through the TAP, reset-x, IR of
both loads, latency, macro port test), their bad twins (`make
checks-bad`, each of which must fail), and the hand-off views with their
check (`make handoff handoff-check handoff-check-bad`). Each step runs
even when one before it fails. From a clean clone it took 100 minutes
beside the CI run (R31), and 54 minutes alone (R25). When everything passes, its last lines are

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
