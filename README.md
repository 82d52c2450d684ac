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

The picture is the routed layout of release 1.0 (made by `make picture
LAYOUT_PICTURE=build/nsb/6_final.png`):
basis macros along the north and south edges, the weight array in the
middle with a gap between neighbouring macros, the application strip
along the east edge.

## Release 1.0

Release 1.0 is the layout of commit 15fe5d6. `make signoff` from a clean
clone of that commit, in a new build folder beside the lock, gave
`SIGNOFF PASS nsb: 30 passed` with nothing pending, the lock and the
record checks among the 30, and every project check and bad twin and the
hand-off check passed (runs/r19_release.rst, runs/r19_signoff_excerpt.txt).
signoff/pending holds no sign-off item, only the project's own row for
the bench miss listed under open items. The same run from a clean clone of
5e2dcb6, with that row, passed again and built the same routed DEF
(runs/r21_repeat_release.rst).

The figures below come from that layout: the release run (R19), the
project's checks on its routed netlist in the same run
(runs/r19_test_results.rst), and the testbench on the RTL of commit
57ef775.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Setup | 130 MHz at slow, 230 ps uncertainty, 5% OCV, four modes | +0.535 ns, worst of every mode and corner (an SRAM enable) | R19 | met |
| Hold | slow and fast, 50 ps uncertainty | +0.108 ns at fast, a TAP synchronizer | R19 | met |
| Latency | fixed, at most 8 cycles | 8 on every beat, RTL and routed netlist | R19 | met |
| Refresh | refresh x lanes at most 47,250 | 20,225 x 2 = 40,450; exactly 20,183 from idle with three nulls | R10 | met |
| BIST | at most 10,000 clk cycles through the TAP | 9,276 (bench), 9,308 on the routed netlist | R19 | met |
| Size | about 105,000 placed cells | 119,061 after routing without fill, 2 lanes | R19 | recorded |
| Outline | 1.6:1, 62% start, under 7 mm2 | 3,009.6 x 1,882.4 um, 5.665 mm2 | R19 | met |
| Scan | 16 chains within 1%, lockup latches, shift on the routed netlist | 975 and 976, 31 latches, shift passes | R19 | met |
| IR drop | 2% at 1.25 times the heavier load; sign-off 1.09% at the workload | 8.66 mV of 24 mV (BIST, 260 mW, VDD); sign-off ir 0.254% of 1.09% (VDD) | R19 | met |
| Reset | no control output unknown after reset | none in 400 cycles (routed netlist) | R19 | met |
| Macro ports | production test beyond BIST | every functional pin, both stuck-at values, but weight A_MEN stuck at 1 | R19 | met in part |
| DRC, LVS | no marker, clean LVS | no marker from the deck's 590 rules, nor from 862 with the extra rules; LVS clean | R19 | met |
| Sign-off | SIGNOFF PASS, nothing pending | SIGNOFF PASS, 30 checks; nothing pending | R19 | met |

## Closed and open

Closed: the sign-off of release 1.0 (R19), the specification, the review
table, the reference model, the RTL at two lanes, frozen at commit 57ef775
(doc/plan.rst, section 13), the testbench (nine runs, mutants 30 of 30 and
control 20 of 20 with no survivor, R10), the constraints of the four
modes, the flow from synthesis to GDS with timing met in every mode and
corner and no router violation, the locked limits of the latest lock (IR
1.09% at the streaming power, outline area), the hand-off views with their
read-back check, the integration notes, and the project's checks on the
routed netlist: chain check, scan shift, BIST through the TAP, reset-x, IR
of both loads, floorplan, latency and the macro port test, each with a bad
twin that fails.

The block is one flat level with no hardened partition, so no timing
across a hierarchy arises, and the IR limit is not shared with a lower
level.

Open, or met with a reservation:
- Global routing ends with 2,382 gcell edges over the derated capacity,
  43 of them short of tracks; detailed routing is clean, and each of the
  25 hottest edges keeps at least 2 free tracks on its two layers, though
  one layer alone can be full (R17 and R19, doc/congestion.png).
- The macro port test can't show a weight macro's A_MEN stuck at 1 in a
  capture edge, only through accesses in shift, and for weight macro W0.5
  not at all (R19). No ATPG patterns for the logic are delivered.
- Sign-off does not check metal density: the kit's deck finds Metal1 to
  Metal4, Activ and TopMetal2 below their minimum, so the chip's fill must
  cover the block (R19, section 6, doc/integration.rst, section 7).
- The workload run fails from the second simulator's random two-state
  start 3, in which the synchronized reset is low from time zero and its
  registers see no falling edge (`make bench-two-state`, R10 and R20). It
  stands in signoff/pending as the project's own row. The two Verilator
  starts that R10 saw fail now pass (R20).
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
violation or negative slack that signoff/pending doesn't list) and proves
the routed netlist equal to the RTL with scan held off. From a clean clone
with an empty home folder it took 12 minutes at commit 5e2dcb6, beside
a release run, with all 14 steps passing (R21).

`make signoff` rebuilds the layout from the committed files and runs the
sign-off command at the release bars (`signoff run signoff/nsb.toml
--release`), which compares its figures with the committed record
runs/signoff.csv, then the project's checks on the routed netlist (`make
checks`: chain check, scan shift, BIST through the TAP, reset-x, IR of
both loads, latency, macro port test), their bad twins (`make
checks-bad`, each of which must fail), and the hand-off views with their
check (`make handoff handoff-check handoff-check-bad`). Each step runs
even when one before it fails. From a clean clone it took 47 minutes
(R19). When everything passes, its last lines are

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
