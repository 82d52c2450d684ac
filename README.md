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

The picture is the routed layout of release 1.0 (made by `make picture`):
basis macros along the north and south edges, the weight array in the
middle with a gap between neighbouring macros, the application strip
along the east edge.

## Release 1.0

Release 1.0 is not signed off. Its closing run, `make signoff` from a
clean clone of commit 85eb5ab in a new build folder (R15), passed 28
sign-off checks, the record check against the committed record among
them, and every project check and bad twin, but failed DRC on 264 NW.b1
markers along the south face of the weight array, where the cell row
under the macros leaves too narrow a PWell (runs/r15_release.rst,
runs/r15_signoff_excerpt.txt). The earlier whole runs that passed (R08,
R09) were on a layout whose abutting macros the sign-off command now
fails; the macro gaps of R13 cleared those markers. signoff/pending lists
the DRC item with its figure. A fix that keeps one row clear along the
array's faces routed clean in a scratch build, but its DRC had not been
run to the end, and it is not in the repository (R15, section 3).

The figures below come from the layout of commit 85eb5ab: the sign-off
checks that give the record (R13), the release run (R15), the project's
checks on its routed netlist (R14), and the testbench on the RTL of
commit 57ef775.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Setup | 130 MHz at slow, 230 ps uncertainty, 5% OCV, four modes | +0.832 ns, worst of every mode and corner | R13 | met |
| Hold | slow and fast, 50 ps uncertainty | +0.111 ns at fast, a TAP synchronizer | R13 | met |
| Latency | fixed, at most 8 cycles | 8 on every beat, RTL and routed netlist | R13 | met |
| Refresh | refresh x lanes at most 47,250 | 20,225 x 2 = 40,450; exactly 20,183 from idle with three nulls | R10 | met |
| BIST | at most 10,000 clk cycles through the TAP | 9,276 (bench), 9,308 on the routed netlist | R14 | met |
| Size | about 105,000 placed cells | 119,644 after routing, 2 lanes | R13 | recorded |
| Outline | 1.6:1, 62% start, under 7 mm2 | 3,009.6 x 1,882.4 um, 5.665 mm2 | R13 | met |
| Scan | 16 chains within 1%, lockup latches, shift on the routed netlist | 975 and 976, 31 latches, shift passes | R14 | met |
| IR drop | 2% at 1.25 times the heavier load; sign-off 1.09% at the workload | 8.09 mV of 24 mV (BIST, 260 mW, VSS); sign-off ir passes | R13, R15 | met |
| Reset | no control output unknown after reset | none in 400 cycles (routed netlist) | R13 | met |
| Macro ports | production test beyond BIST | every functional pin, both stuck-at values, one exception | R14 | met in part |
| DRC, LVS | no marker, clean LVS | LVS clean; 264 NW.b1 markers at the array's south face (5,890 before the macro gaps) | R15 | open |
| Sign-off | SIGNOFF PASS, nothing pending | SIGNOFF FAIL on drc alone; 28 checks and the record pass | R15 | open |

## Closed and open

Closed: the specification, the review table, the reference model, the
RTL at two lanes, frozen at commit 57ef775 (doc/plan.rst, section 13), the
testbench (nine runs, mutants 30 of 30 and control 20 of 20 with no
survivor, R10), the constraints of the four modes, the flow from synthesis
to GDS with timing met in every mode and corner and no router violation,
the locked limits of the latest lock (IR 1.09% at the streaming power,
outline area), the hand-off views with their read-back check, the
integration notes, and the project's checks on the routed netlist: chain
check, scan shift, BIST through the TAP, reset-x, IR of both loads,
latency and the macro port test, each with a bad twin that fails.

The block is one flat level with no hardened partition, so no timing
across a hierarchy arises, and the IR limit is not shared with a lower
level.

Open, or met with a reservation:
- DRC: 264 NW.b1 markers at the weight array's south face (R15, listed
  in signoff/pending). The fix of R15, section 3, must be landed, checked
  by DRC and followed by a new whole run.
- Global routing ends with 2,410 gcell edges over the derated capacity,
  none over the track count; detailed routing is clean, and the hottest
  edges keep 2 to 11 free tracks for an ECO (R13, doc/congestion.png).
- The macro port test can't show a weight macro's A_MEN stuck at 1 in a
  capture edge, and no ATPG patterns for the logic are delivered.
- Sign-off does not check metal density: the kit's deck finds Metal1 to
  Metal4, Activ and TopMetal2 below their minimum, so the chip's fill must
  cover the block (R12, doc/integration.rst, section 7).
- Random two-state starts of the simulator in which the synchronized reset
  is low from time zero, and two random Verilator starts that break the
  macro model's enable rule before reset, fail the bench; both are
  properties of the simulation, not of the hardware (R10).
- The grid script's comment on overlapping via arrays is exact for
  TopVia1 only (R11).
- The floorplan's row splitting in the macro gaps splits nothing at the
  present macro positions, because cutting the rows at the macros
  already leaves none there; that no cell stands in a gap was checked
  once on the routed DEF, and the floorplan check does not yet test it.
- The tree stage's report reads 0 buffers in the `scan_en` tree on the
  final layout (3,092 before): hold repair made the port's input buffer a
  delay cell, which the report's count does not follow. The tree below
  it is in place; the fanout and slew checks and the shift simulation
  pass.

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
with an empty home folder it took 17 minutes at commit a861dce, with all
14 steps passing.

`make signoff` rebuilds the layout from the committed files and runs the
sign-off command at the release bars (`signoff run signoff/nsb.toml
--release`), which compares its figures with the committed record
runs/signoff.csv, then the project's checks on the routed netlist (`make
checks`: chain check, scan shift, BIST through the TAP, reset-x, IR of
both loads, latency, macro port test), their bad twins (`make
checks-bad`, each of which must fail), and the hand-off views with their
check (`make handoff handoff-check handoff-check-bad`). Each step runs
even when one before it fails. From a clean clone it took 79 minutes
(R15). When everything passes, its last lines are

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
