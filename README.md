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

The picture is the routed design of run R07 (made by `make picture`):
basis macros along the north and south edges, the weight array in the
middle, the application strip along the east edge.

## Targets and results

The design is signed off: the whole sign-off run R08, on the configuration
of commit 62b08c3 and the layout that the scripts of commit 7cb48e3 build,
gave SIGNOFF PASS on 29 checks, and the project's checks on the routed
netlist passed (runs/r08_signoff_pass.rst, with an excerpt of the report
in runs/r08_signoff_excerpt.txt). The figures below come from that layout
(runs R07 and R08), the testbench on the RTL of commit 57ef775, and the
project's checks. A second whole run (R09) at commit cab4963, with the
final bench model, CI and hand-off views on the same layout, gave SIGNOFF
PASS again, and the project's checks passed; the commits after it change
only documents and the scan benches' shared harness, which those checks
ran with.

| Target | Specification | Measured | State |
|---|---|---|---|
| Setup | 130 MHz at slow, 230 ps uncertainty, 5% OCV, four modes | +0.747 ns, every mode and corner (R07) | met |
| Hold | slow and fast, 50 ps uncertainty | +0.035 ns, capture and func at fast (R07) | met |
| Latency | fixed, at most 8 cycles | 8 on every beat, RTL and routed netlist | met |
| Refresh | refresh x lanes at most 47,250 | 20,225 x 2 = 40,450 (bench) | met |
| BIST | at most 10,000 clk cycles through the TAP | 9,276 (bench), 9,308 on the routed netlist | met |
| Size | about 105,000 placed cells | 117,052 after routing, 2 lanes (R07) | recorded |
| Outline | 1.6:1, 62% start, under 7 mm2 | 3,009.6 x 1,882.4 um, 5.665 mm2 | met |
| Scan | 16 chains within 1%, lockup latches, shift on the routed netlist | 975 and 976, 31 latches, shift passes | met |
| IR drop | 2% at 1.25 times the heavier load | 7.58 mV of 24 mV (BIST, 259 mW, VSS) | met |
| Reset | no control output unknown after reset | none in 400 cycles (routed netlist) | met |
| Macro ports | production test beyond BIST | every functional pin, both stuck-at values, one exception | met in part |
| DRC, LVS | no marker, clean LVS | 0 markers, LVS clean (R07) | met |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks (R08) | met |

## Closed and open

Closed: the specification, the review table (every finding with its test
and result), the reference model, the RTL at two lanes, frozen at commit
57ef775 (doc/plan.rst, section 13), the testbench (eight runs passing,
mutants and coverage passing, one survivor listed in R06), the
constraints of the four modes, the flow from synthesis to GDS with timing
met in every mode and corner and no router or DRC violation, and the
project's checks on the routed netlist: chain check, scan shift, BIST
through the TAP, reset-x, IR of both loads, latency and the macro port
test.

The block is one flat level with no hardened partition, so no timing
across a hierarchy arises: the sign-off timing of the flat layout is the
whole of it, and the IR limit is not shared with a lower level.

Open, or met with a reservation:
- signoff/pending lists the locked IR limit, which bounds only the
  streaming load; memory BIST is heavier, and the project's IR script holds
  both loads to 2% at 1.25 times in its place.
- Global routing ends with 1,910 gcell edges over the derated capacity,
  none over the track count (R07); detailed routing is clean.
- The macro port test can't show a weight macro's A_MEN stuck at 1 in a
  capture edge, and no ATPG patterns for the logic are delivered beyond it.
- Mutant 98 survives: it delays some solver steps by a few cycles and
  breaks no rule that the pins show (R06).
- Hold margin is thin (+0.035 ns at fast).
- Sign-off does not check metal density, and treats the macros as black
  boxes in DRC and LVS.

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
with an empty home folder it took 13 minutes at commit 8b26ea4. `make handoff`
writes the hand-off views (GDS, LEF, Liberty at slow and fast, netlists,
SPEF, the SDC of the four modes, pin orders and chain order) into
build/handoff. `make signoff` rebuilds the
layout, runs the whole sign-off with its record and then the project's
checks on the routed netlist (`make checks`; each has a `-bad` twin that
must fail, run by `make checks-bad`).

The project needs the sign-off command `signoff`, which is its only
judge, OpenROAD, Verilator, KLayout, Python 3, the IHP SG13G2 kit in
`$PDK_ROOT`, and the team's synthesis, layout, simulation and
equivalence tools listed in [tools/README.rst](tools/README.rst).

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog, one module a file |
| tb/ | Testbench and the macro models it runs with |
| tests/ | The bench's generated cases, and the netlist testbenches of the project's checks |
| model/ | Bit-exact reference model |
| constraints/ | Constraints by mode |
| flow/ | Layout scripts, one a stage |
| tools/ | Tool commands, synthesis script, tool notes |
| scripts/ | The project's own checks |
| signoff/ | Sign-off configuration, locked limits, open items |
| doc/ | Specification, interface, review table, integration notes |
| runs/ | Run table and records |
