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

The picture is the routed layout of release 1.8 (made by `make picture
LAYOUT_PICTURE=build/nsb/6_final.png`):
basis macros along the north and south edges, the weight array in the
middle with a gap between neighbouring macros, the application strip
along the east edge.

## Release 1.8

Release 1.8 widens the seam between the weight array's A and B columns
from 9.6 to 14.4 um, with the RTL and every other script of release 1.7
(runs/r39_seam.rst). On the layout of release 1.7 three gcell edges of the
seam were short of tracks at the last global route, where the weight
write data and read capture wires run upright across the array. With the
wider seam none is, at the default placement seed and at three others,
setup at slow gains 0.22 ns, and the drop with BIST falls from 11.56 to
7.17 mV. The pattern sets of the logic test were generated again for the
new netlist.

Release 1.8 is commit 18bc440. `make signoff` from a clean clone of that
commit, in a new build folder beside the lock, gave `SIGNOFF PASS nsb: 30
passed` with nothing pending, the lock and the record checks among the
30, and every project check and bad twin, the pattern checks among them,
and the hand-off check passed in 85 minutes (runs/r40_release.rst,
runs/r40_signoff_excerpt.txt). CI passed its 15 steps from a clean clone
with an empty home folder in 16 minutes. Later commits change runs/,
doc/, this file and the tree stage's port buffers (46400e3), after which
the rebuilt layout is the release DEF byte for byte (R39, section 3).

Earlier releases: 1.7 (R37, commit 9b41e64) mended the commit take and
the TAP's update edge; 1.6 (R35, commit f78725f) added the logic test
patterns to the layout of 1.5; 1.5 (R33, commit 947b0dc) widened the
weight array's seam to 9.6 um, ended the scan chains at the north side
and gave the basis and weight macros clock branches of their own
(runs/r32_routing_margin.rst); 1.4 (R31) and 1.3 (R28) changed placement
and the clock tree.

The figures below come from the release runs R37 and R40, the project's
checks on their routed netlists in the same runs, the pattern runs of
R36, R39 and R40, and the testbench.

| Target | Specification | Release 1.7 (R37) | Release 1.8 (R40) | State |
|---|---|---|---|---|
| Setup | 130 MHz at slow, 230 ps uncertainty, 5% OCV, four modes | +0.724 ns, recovery of the BIST hold register from the reset synchronizer; register setup +0.902 ns | +0.949 ns, register to register (a committed set's null count into the solver controller) | met |
| Hold | slow and fast, 50 ps uncertainty | +0.112 ns at fast, a TAP synchronizer | +0.114 ns at fast, a TAP synchronizer | met |
| Latency | fixed, at most 8 cycles | 8 on every beat, RTL and routed netlist | 8 on every beat, RTL and routed netlist | met |
| Refresh | refresh x lanes at most 47,250 | 20,225 x 2 = 40,450 | 20,225 x 2 = 40,450 | met |
| BIST | at most 10,000 clk cycles through the TAP | 9,308 on the routed netlist, 9,275 on the RTL | 9,308 on the routed netlist, 9,275 on the RTL | met |
| Size | about 105,000 placed cells | 117,913 after routing without fill, 2 lanes | 117,920 after routing without fill, 2 lanes | recorded |
| Outline | 1.6:1, 62% start, under 7 mm2 | 3,009.6 x 1,882.4 um, 5.665 mm2 | 3,009.6 x 1,882.4 um, 5.665 mm2 | met |
| Scan | 16 chains within 1%, lockup latches, shift on the routed netlist | 975 and 976, 33 latches, shift passes | 975 and 976, 33 latches, shift passes | met |
| IR drop | 2% at 1.25 times the heavier load; sign-off 1.09% at the workload | 11.56 mV of 24 mV (BIST, 254 mW, VDD); sign-off ir 0.257% of 1.09% | 7.17 mV of 24 mV (BIST, 255 mW, VDD); sign-off ir 0.248% of 1.09% | met |
| Reset | no control output unknown after reset | none in 400 cycles (routed netlist) | none in 400 cycles (routed netlist) | met |
| Macro ports | production test beyond BIST | every functional pin, both stuck-at values; weight A_MEN stuck at 1 through shift only | every functional pin, both stuck-at values; weight A_MEN stuck at 1 through shift only | met in part |
| Logic test, stuck-at | test coverage at least 98% on the routed netlist | 98.41% (fault coverage 94.71%), 1,601 patterns (R36) | 98.41% (fault coverage 94.71%), 1,545 patterns (R39) | met |
| Logic test, at-speed | transition test coverage at least 85%, launch on capture at 130 MHz | 89.04% (fault coverage 77.02%), 3,718 patterns (R36) | 89.07% (fault coverage 77.07%), 3,773 patterns (R39) | met |
| DRC, LVS | no marker, clean LVS | no marker from the deck's 590 rules, nor from 862 with the extra rules (R38); LVS clean | no marker from the deck's 590 rules; LVS clean | met |
| Sign-off | SIGNOFF PASS, nothing pending | SIGNOFF PASS, 30 checks; nothing pending | SIGNOFF PASS, 30 checks; nothing pending | met |

Every pattern of both sets of release 1.8 passes on the routed netlist
through the TAP setup and the serial chains (23,048,145 and 53,135,599
bits compared, 0 mismatches), and 200 detected faults of each set, each
planted alone with its named pattern, all mismatch (R40). 50 faults of
the stuck-at set's ND and AB classes, each planted alone under the whole
set, give no mismatch, so no disagreement with the generator was found
(R40).

The targets of the recovery, on each release run's parasitics:

| Figure | Aim | Release 1.7 (R36 layout) | Release 1.8 (R39 layout) | State |
|---|---|---|---|---|
| Port-register skew, `clk`, slow | at most 0.25 ns | 0.140 ns in `func` and `bist`, 0.147 ns in `shift` and `capture` | 0.140 ns in every mode | met |
| Register skew, `clk`, slow | at most 0.443 ns | 0.271 ns | 0.394 ns | met |
| Macro clock offset, slow | within 0.1 ns of the aim (plan, 10.2) | basis 1.525 ns against 1.50, weight 1.367 ns against 1.35 (midway) | basis 1.566 ns, weight 1.390 ns (midway) | met |
| Macro clock offset, fast | at least the hold figure (plan, 10.2) | basis 0.658 ns (least 0.54), weight 0.575 ns (least 0.49) | basis 0.660 ns, weight 0.569 ns | met |
| Clock network cells, workload power | as few as the skew allows | 2,909, 28.3 mW (15.8%) | 2,877, 28.4 mW (15.8%) | recorded |
| Hold buffers of the ECO stage | fewer than 1,078 | 469 (1,017 in all) | 657 (1,188 in all) | met |
| Hold at fast, every mode | at least +0.1 ns | +0.112 ns | +0.114 ns | met |
| Setup at slow, every mode | at least +0.535 ns | +0.724 ns | +0.949 ns | met |
| Global route, edges over the derated capacity (short of tracks), last pass | under 2,382, none short | 1,370 (3) | 1,460 (0) | met |

## Closed and open

Closed: the sign-off of release 1.8 (R40) with the wider seam of R39,
which leaves no edge short of tracks, the sign-off of release 1.7 (R37)
with the two RTL mends of d60bed3, the production test patterns of the logic
with their plan, review, generator and tests, the specification, the
review table, the reference model, the RTL at two lanes, frozen at commit
57ef775 with the changes since listed in doc/plan.rst, section 13, the
testbench (nine runs, mutants and coverage passing in the sign-off
command; all nine runs pass from two-state random starts 1 to 32 of the
second simulator, `make bench-two-state`, R38), NSB Interface checked
statement by statement against the RTL by simulation and the integration
notes figure by figure against the hand-off views (R38), the
constraints of the four modes,
the flow from synthesis to GDS with timing met in every mode and corner
and no router violation, the clock and hold targets of the recovery, the
locked limits and the locked testbench of the latest lock, whose open-item
list tb/pending is empty, the hand-off views with their read-back check,
the integration notes, and the project's checks on the routed netlist:
chain check, scan shift, BIST through the TAP, reset-x, IR of both loads,
floorplan, latency, the macro port test and the delivered patterns, each
with a bad twin that fails.

The block is one flat level with no hardened partition, so no timing
across a hierarchy arises, and the IR limit is not shared with a lower
level.

Open, or met with a reservation:
- Two BIST start cases that the interface now states, and that a host
  avoids by waiting: a request written within about 15 ns of the end of
  a run starts a second run, since BIST_STATUS shows busy two `tck`
  periods late, and a BIST_CTRL write up to about 115 ns after `rst_n`
  rises is refused while ack already reads 0 (R38, section 4).
- The macro port test can't show a weight macro's A_MEN stuck at 1 in a
  capture edge, only through accesses in shift. Which basis enable is
  hidden, if any, moves with the chain order; on the netlist of release
  1.8 all six show it in a capture edge (R39).
- The logic patterns leave the macro pins and the logic that only they
  load as ND (5,322 stuck-at and 4,228 at-speed faults), because the
  generator has no memory model and makes no write-read pattern. The
  weight memory wrappers therefore reach 63.81% stuck-at test coverage
  and the basis wrappers 88.23%. Faults shown only through macro read
  data stay ND as well (2,793 and 15,326), and the SAT step aborted 466
  and 2,343 (R39).
- At speed, the clock tree's transitions are not modelled (42,724 ND), and
  43,950 transition faults on nets that `scan_en`, `rst_n` or the TAP hold
  through launch and capture are counted untestable, so the at-speed
  fault coverage is 77.07% against 89.07% test coverage. Transition
  faults on the shift-only scan path count as detected by the chain test
  at its 25 MHz rated speed (31,920, DR-27).
- The TAP's setup shows its status registers only at their reset values,
  so 820 stuck-at faults of the `tck` domain stay ND and the TAP reaches
  45.47%, and no at-speed pattern runs the TAP (R39).
- The pattern checks' own limits: the hand-off check compares the STIL
  with the plain file only at patterns 0, 1, the last and the final
  unload, and tied macro pins carry the reason "test mode" instead of
  "tied" in the stuck-at report, UT either way (R34).
- The clock network's power stays at 28.4 mW (15.8%) with 2,877 cells
  (R39). The register skew at slow rose from 0.271 to 0.394 ns with the
  wider seam, within its aim of 0.443 ns, and its latest register was not
  traced (R39).
- Sign-off does not check metal density: the kit's deck finds Metal1 to
  Metal4, Activ and TopMetal2 below their minimum on release 1.5's layout,
  so the chip's fill must cover the block (R33, doc/integration.rst,
  section 7). On release 1.8's layout the density deck fails the same
  nine rules (R40). The kit's extra DRC rules were started on that layout
  and had not ended at this commit, so no result is claimed for them; on
  release 1.7's layout they found no marker (R38).
- The tree stage's extra port buffer (46400e3) mends a placement that
  leaves an input port driving several buffers. The placement repair that
  adds those buffers is left as it is, since buffering the ports before it
  would change the release layout.
- The grid script's comment on overlapping via arrays is exact for
  TopVia1 only (R11).

## Use

The test command, which CI runs, is

    make ci

It builds the pattern generator and runs its tests, then synthesizes,
places, runs the testbench, the sign-off command's lock,
design, bench, mutant and coverage checks, its early check on the placed
layout and the project's floorplan check, then builds the clock tree,
routes, runs the ECO stage and writes the GDS, holds the routed database
to the routing gate (no unrouted net, unconnected supply, router DRC
violation or negative slack that tb/pending doesn't list) and proves
the routed netlist equal to the RTL with scan held off. From a clean clone
with an empty home folder it took 16 minutes at commit 18bc440, beside
the release run, with all 15 steps passing (R40).

`make signoff` rebuilds the layout from the committed files and runs the
sign-off command at the release bars (`signoff run signoff/nsb.toml
--release`), which compares its figures with the committed record
runs/signoff.csv, then the project's checks on the routed netlist (`make
checks`: chain check, scan shift, BIST through the TAP, reset-x, IR of
both loads, latency, macro port test, and the first 64 and 32 sampled
patterns of each pattern set, which `make atpg` makes first), their bad
twins (`make checks-bad`, each of which must fail), and the hand-off
views with their
check (`make handoff handoff-check handoff-check-bad`). Each step runs
even when one before it fails. From a clean clone it took 85 minutes
beside the CI run and pattern simulations (R40). When everything passes,
its last lines are

    handoff-check-bad: the check failed the bad views, as it must
    make signoff: PASS

with `SIGNOFF PASS nsb: ...` as the sign-off command's verdict before the
project's checks. `make signoff-record` writes the record from a layout,
in a run of its own. `make handoff` writes the views of
doc/integration.rst, section 8, into build/handoff; `make excerpts` and
`make congestion` write the worst paths, clock figures, clock network
power, hold buffer classes and congestion picture that runs/ quotes.

`make atpg-patterns-all`, `make atpg-injection` and `make
atpg-undetected` run every delivered pattern, 200 planted faults of each
set and 50 undetected faults against the whole stuck-at set on the routed
netlist (R34, R36, R40); they take from a few minutes to several hours and
are run by hand. `make bench-two-state` runs the nine bench runs from
two-state random starts 1 to 32 of the second simulator in about a minute
(R38).

The project needs the sign-off command `signoff`, which is its only
judge, OpenROAD, Verilator, KLayout, Python 3, ImageMagick for the
pictures, g++ and the CaDiCaL SAT library (Debian package
`libcadical-dev`) for the pattern generator, the IHP SG13G2 kit in
`$PDK_ROOT`, and the team's synthesis,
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
| atpg/ | Scan pattern generator, its tests and the pattern format |
| scripts/ | The project's own checks and report excerpts |
| signoff/ | Sign-off configuration, locked limits |
| doc/ | Specification, interface, review table, integration notes, pictures |
| runs/ | Run table and records |
