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

The picture is the routed layout of release 1.2 (made by `make picture
LAYOUT_PICTURE=build/nsb/6_final.png`):
basis macros along the north and south edges, the weight array in the
middle with a gap between neighbouring macros, the application strip
along the east edge.

## Release 1.2

Release 1.2 is the layout of commit c480c99. `make signoff` from a clean
clone of that commit, in a new build folder beside the lock, gave
`SIGNOFF PASS nsb: 30 passed` with nothing pending, the lock and the
record checks among the 30, and every project check and bad twin and the
hand-off check passed (runs/r25_release.rst, runs/r25_signoff_excerpt.txt).
tb/pending is empty.

Release 1.2 differs from release 1.0 (commit 15fe5d6, R19) by one RTL
change, made in two steps: the BIST controller's clock gate is also open
while the core reset is low, after the bench failed from random two-state
starts of the second simulator (R22, R24, R25, doc/plan.rst, section 13).
Release 1.1 (commit c010c77, R23) had the first step only. The layout was
built again with the outline fixed at freeze and the ECO stage repairing
setup to 0.3 ns.

The figures below come from that layout: the release run (R25), the
project's checks on its routed netlist in the same run
(runs/r25_test_results.rst), and the testbench on the RTL of commit
3b04481.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Setup | 130 MHz at slow, 230 ps uncertainty, 5% OCV, four modes | +0.408 ns, worst of every mode and corner (lane to controller) | R25 | met |
| Hold | slow and fast, 50 ps uncertainty | +0.111 ns at fast, a TAP synchronizer | R25 | met |
| Latency | fixed, at most 8 cycles | 8 on every beat, RTL and routed netlist | R25 | met |
| Refresh | refresh x lanes at most 47,250 | 20,225 x 2 = 40,450; exactly 20,183 from idle with three nulls | R10, R25 | met |
| BIST | at most 10,000 clk cycles through the TAP | 9,276 (bench), 9,308 on the routed netlist | R25 | met |
| Size | about 105,000 placed cells | 120,243 after routing without fill, 2 lanes | R25 | recorded |
| Outline | 1.6:1, 62% start, under 7 mm2 | 3,009.6 x 1,882.4 um, 5.665 mm2 | R25 | met |
| Scan | 16 chains within 1%, lockup latches, shift on the routed netlist | 975 and 976, 32 latches, shift passes | R25 | met |
| IR drop | 2% at 1.25 times the heavier load; sign-off 1.09% at the workload | 7.58 mV of 24 mV (BIST, 258 mW, VSS); sign-off ir 0.260% of 1.09% (VDD) | R25 | met |
| Reset | no control output unknown after reset | none in 400 cycles (routed netlist); every bench run passes from two-state random starts 1 to 32 | R25 | met |
| Macro ports | production test beyond BIST | every functional pin, both stuck-at values, but weight A_MEN stuck at 1 | R25 | met in part |
| DRC, LVS | no marker, clean LVS | no marker from the deck's 590 rules; LVS clean | R25 | met |
| Sign-off | SIGNOFF PASS, nothing pending | SIGNOFF PASS, 30 checks; nothing pending | R25 | met |

## Closed and open

Closed: the sign-off of release 1.2 (R25), the specification, the review
table, the reference model, the RTL at two lanes, frozen at commit 57ef775
with the changes since listed in doc/plan.rst, section 13, the
testbench (nine runs, mutants 30 of 30 and control 20 of 20 with no
survivor; every run passes from two-state random starts 1 to 32 of the
second simulator, `make bench-two-state`, R25), the constraints of the
four modes, the flow from synthesis to GDS with timing met in every mode
and corner and no router violation, the locked limits of the latest lock
(IR 1.09% at the streaming power, outline area), the hand-off views with
their read-back check, the integration notes, and the project's checks on
the routed netlist: chain check, scan shift, BIST through the TAP,
reset-x, IR of both loads, floorplan, latency and the macro port test,
each with a bad twin that fails.

The block is one flat level with no hardened partition, so no timing
across a hierarchy arises, and the IR limit is not shared with a lower
level.

Open, or met with a reservation:
- Global routing ends with 3,959 gcell edges over the derated capacity,
  103 of them short of tracks, most at the north-west and south-west
  corners of the weight array; detailed routing is clean, and each of the
  25 hottest edges keeps at least 2 free tracks on its two layers, though
  one layer alone can be full (R25, doc/congestion.png). Release 1.0 had
  2,382 and 43.
- The skew at the `clk` port registers is 0.495 ns at slow, within the
  0.5 ns that sign-off allows but up from 0.230 ns in release 1.1, and the
  macros' clock offset at slow is 1.159 ns against the 1.0 ns aimed at;
  neither was traced (R25).
- The macro port test can't show a weight macro's A_MEN stuck at 1 in a
  capture edge, only through accesses in shift, and for weight macro W0.5
  not at all (R25). No ATPG patterns for the logic are delivered.
- Sign-off does not check metal density: the kit's deck finds Metal1 to
  Metal4, Activ and TopMetal2 below their minimum, so the chip's fill must
  cover the block (R25, section 8, doc/integration.rst, section 7). The
  kit's extra DRC rules were run on the layout of release 1.1 (no marker,
  R23), not on that of release 1.2.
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
with an empty home folder it took 14 minutes at commit c480c99, beside
a release run, with all 14 steps passing (R25).

`make signoff` rebuilds the layout from the committed files and runs the
sign-off command at the release bars (`signoff run signoff/nsb.toml
--release`), which compares its figures with the committed record
runs/signoff.csv, then the project's checks on the routed netlist (`make
checks`: chain check, scan shift, BIST through the TAP, reset-x, IR of
both loads, latency, macro port test), their bad twins (`make
checks-bad`, each of which must fail), and the hand-off views with their
check (`make handoff handoff-check handoff-check-bad`). Each step runs
even when one before it fails. From a clean clone it took 54 minutes
(R25). When everything passes, its last lines are

    handoff-check-bad: the check failed the bad views, as it must
    make signoff: PASS

with `SIGNOFF PASS nsb: ...` as the sign-off command's verdict before the
project's checks. `make signoff-record` writes the record from a layout,
in a run of its own. `make handoff` writes the views of
doc/integration.rst, section 8, into build/handoff; `make excerpts` and
`make congestion` write the worst paths, clock figures and congestion
picture that runs/ quotes.

The project needs the sign-off command `signoff`, which is its only
judge, OpenROAD, Verilator, KLayout, Python 3, ImageMagick for the
pictures, the IHP SG13G2 kit in `$PDK_ROOT`, and the team's synthesis,
layout, simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst).

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog, one module a file |
| tb/ | Testbench and the macro models it runs with |
| tests/ | The bench's generated cases, and the netlist testbenches of the project's checks |
| model/ | Bit-exact reference model |
| constraints/ | Constraints by mode |
| flow/ | Layout scripts, one a stage, and the hand-off views |
| tools/ | Tool commands, synthesis script, tool notes |
| scripts/ | The project's own checks and report excerpts |
| signoff/ | Sign-off configuration, locked limits, open items |
| doc/ | Specification, interface, review table, integration notes, pictures |
| runs/ | Run table and records |
