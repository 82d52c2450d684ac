..
   ----------------------------------------------------------------------
   r17_release.rst    Closing release run of release 1.0
   ----------------------------------------------------------------------

=============================================
R17. Closing release run of release 1.0
=============================================

R16 passed DRC and LVS and failed the electrical check on a missing port
buffer. This record covers the two layout changes that followed, the
record written from the final layout, and the release run from a clean
clone of commit 2a1834c.

1. Layout changes
=================

The clock tree stage holds every port buffer (c3d0962), and the repairs
after placement keep each load 15% under its capacitance limit, with the
ECO stage's repair running on every layout (5625956). The release run of
that layout, from a clean clone of 2a176d7, was stopped after its antenna
check failed:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed, 213 s
         fail nets: 1 nets break an antenna rule: scan_in[0] on Metal5 at rebuffer37760/A (ratio 887.86, at most 200.00)

The first version held the port nets as well as the buffers, and antenna
repair leaves held nets alone. ``scan_in[0]`` drove a buffer that the
placement had put far from the pin, and its Metal5 wire had nothing to
discharge it. Commit e0e3f58 holds the buffers only. The same layout of
2a176d7 also showed why a port's hold slack fell under the repair margin:
the ECO stage read the constraints before extraction, so the register
that the port budgets count from (the one nearest the mean clock arrival)
was picked from arrivals without wires. The repair then left
``scan_in[15]`` into a B2 capture register at +0.038 ns at the flow's
fast corner, and sign-off, which picks the register on extracted wires,
read +0.049 ns. The ECO stage now reads the constraints again after
extraction. Every input port path then has +0.15 ns of hold or more at
the flow's fast corner.

The layouts of the three release runs are compared below. The figures
come from each layout's record run (sign-off ``--record``), the flow's own
reports and, for DRC and the electrical check, the release runs (section 6).

.. table:: Layouts of R15, R16 and R17

   ============================== ============= ============= =============
   Figure                         R15 (85eb5ab) R16 (15e126b) R17 (e0e3f58)
   ============================== ============= ============= =============
   Setup, sign-off                +0.832 ns     +0.769 ns     +0.540 ns
   Hold, sign-off                 +0.111 ns     +0.066 ns     +0.108 ns
   Placed cells, without fill     119,644       118,783       118,950
   Cell area                      1.969 mm2     1.965 mm2     1.970 mm2
   Wire length                    7.44 m        7.37 m        7.36 m
   Power, workload                188.0 mW      187.2 mW      187.3 mW
   Hold buffers of the ECO stage  1,840         1,616         1,714
   Global route, edges over       2,405 (51)    2,091 (41)    2,382 (43)
   derated capacity (short of
   tracks), last pass
   DRC markers                    264           0             0
   Electrical items failed        0             1             0
   ============================== ============= ============= =============

Setup fell by 0.23 ns from R16. The worst setup path of R17 is the bank
select register ``u_weight_mem.active_set[0]`` to the ``A_MEN`` pin of
weight macro B(1), the class SRAM input, in ``func``, ``bist`` and
``capture`` at slow. On the intermediate layout of 5625956 it had been a
solver path to ``u_solver.u_ctrl.basis_wdata[251]`` at +0.172 ns, whose
last two buffers drove 535 and 325 fF of wire: the flow read +0.509 ns
there, because the slow corner's 1.12 times the nominal capacitance added
0.33 ns to that stage alone. The flow's timing still uses the nominal
extraction at both corners, so setup paths through long, heavily loaded
nets read better in the flow than at sign-off. Reading sign-off's
parasitics in an ECO round, as the closing notes of the sign-off command
describe, is the fix that remains; it was not made here.

2. Worst paths
==============

``make excerpts`` on the record run lists the worst setup and hold path
of each mode at slow and fast with its class (r17_worst_paths.txt):

.. code-block:: text

   mode     corner check   slack_ns  class                          path
   func     slow   setup     0.5401  SRAM input                     u_weight_mem.active_set[0]$_DFFE_PP0P_/Q -> u_weight_mem.gen_bank[1].gen_element[1].u_ram.u_macro/A_MEN
   func     slow   hold      0.3236  crossing (synchronizer)        u_tap.gen_sync[21].u_sync.stage1$_DFF_PN0_/Q -> u_tap.gen_sync[21].u_sync.stage2$_DFF_PN0_/D
   func     fast   setup     2.6710  scan shift between neighbours  scan_lockup_24/Q -> u_solver.g_lane[1].u_lane.vector_store[210]$_DFFE_PP_/SCD
   func     fast   hold      0.1082  crossing (synchronizer)        u_tap.gen_sync[36].u_sync.stage1$_DFF_PN0_/Q -> u_tap.gen_sync[36].u_sync.stage2$_DFF_PN0_/D
   shift    slow   setup     5.8046  crossing (synchronizer)        u_mbist.fail_sample_q[0]$_DFF_PP0_/Q -> u_tap.gen_sync[4].u_sync.stage1$_DFF_PN0_/D
   shift    fast   setup     7.0034  crossing (synchronizer)        u_mbist.fail_sample_q[0]$_DFF_PP0_/Q -> u_tap.gen_sync[4].u_sync.stage1$_DFF_PN0_/D

``bist`` and ``capture`` share the worst paths of ``func``, and the hold
paths of ``shift`` are those of ``func``. The worst hold of every mode is
again a TAP synchronizer's first to second stage on ``tck``, which the
repair leaves at its 0.1 ns margin. None of the 15 worst hold paths at
fast is a port path.

3. Clock tree
=============

The clock figures of the routed layout with the record run's parasitics
(``make excerpts``, late arrivals without OCV derates), and the sign-off
command's skew at the port registers in ``func``:

.. code-block:: text

   CLOCK clk  slow  registers  15638  insertion min 2.749 mean 2.954 max 3.186 ns  skew 0.437 ns
   CLOCK clk  slow  macros        22  insertion min 1.838 mean 1.889 max 1.974 ns  offset 1.065 ns
   CLOCK tck  slow  registers    153  insertion min 0.878 mean 0.889 max 0.912 ns  skew 0.034 ns
   CLOCK clk  fast  registers  15638  insertion min 1.206 mean 1.315 max 1.466 ns  skew 0.259 ns
   CLOCK clk  fast  macros        22  insertion min 0.736 mean 0.794 max 0.872 ns  offset 0.521 ns
   CLOCK tck  fast  registers    153  insertion min 0.393 mean 0.401 max 0.438 ns  skew 0.045 ns
   port_skew clk slow 0.101 ns, fast 0.066 ns; tck slow 0.023 ns, fast 0.034 ns

The macro offset is 1.07 ns at slow and 0.52 ns at fast, against the
planned 1.0 and 0.45 ns.

4. Congestion
=============

The congestion picture (doc/congestion.png) is of this layout. The
detailed route leaves 2 free tracks or more at each of the 25 hottest
gcell edges on their two layers together (1,959 edges in the repair's
congestion report), but a single layer can be full: Metal5 at
(1,508.4, 306.0) um and Metal3 at (1,573.2, 226.8) um, beside the south
face of the weight array and at the east end of B4. An ECO there should
move logic out of the corridor mouths rather than add wires.

5. Metal density
================

The kit's density deck was run alone on the hand-off GDS of this layout
(``nsb.gds`` from ``make handoff`` in the project's checkout, SHA-256
``3021ee7dd1039f4d...``), with the command of R12. It took 31 minutes and
failed the same nine rules as R12, every one below a minimum:

.. table:: Density of the released layout against R12

   ========== ============ ============ =================== ===================
   Layer      Limit        Global, R12  Global, R17         Lowest 800 um window
   ========== ============ ============ =================== ===================
   Activ      35% to 55%   34.86%       34.79% (AFil.g)     none below 25%
   Metal1     35% to 60%   29.78%       29.79% (M1.j)       none below 25%
   Metal2     35% to 60%   17.22%       17.17% (M2.j)       8.32%, 26 windows
   Metal3     35% to 60%   21.47%       21.58% (M3.j)       10.06%, 20 windows
   Metal4     35% to 60%   20.66%       20.57% (M4.j)       6.29%, 20 windows
   Metal5     35% to 60%   35.30%       35.50%              none below 25%
   TopMetal1  25% to 70%   42.96%       42.96%              none below 25%
   TopMetal2  25% to 70%   0.00%        0.00% (TM2.c)       no window rule
   ========== ============ ============ =================== ===================

No layer is over a maximum, globally or in a window, so the meaning for
the chip in R12, section 2, stands: the chip's fill must add Metal2 to
Metal4 inside the block's outline, on the merged layout.

6. Sign-off
===========

The record was written from this layout in the project's checkout
(2a1834c), and ``make signoff`` was then run from a clean clone of 2a1834c
beside the lock, in a new build folder. The sign-off command passed every
check at the release bars, with nothing pending (r17_signoff_excerpt.txt):

.. code-block:: text

   PASS  electrical   37 of 37 items passed, 700 s
   PASS  antenna      1 of 1 items passed, 219 s
   PASS  ir           2 of 2 items passed, 1416 s
   PASS  lvs          11 of 11 items passed, 2286 s
   PASS  drc          3 of 3 items passed, 2411 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS nsb: 30 passed; not applicable: frozen, rebuilt, levels, faults

The lock was compared and passed. The four checks that are not applicable
have nothing to judge in this project: no ``[frozen]`` table, no
``[[rebuilt]]`` view, no hardened partition and no listed fault. The
command's own static drop at the streaming workload, with the 30 TopMetal1
pin shapes of each rail as sources, is listed beside the project's figures
for both loads:

.. table:: Static drop of the released layout

   ===== ============================== ============================== ==============================
   Net   Sign-off ``ir``, streaming     Project, streaming at 1.25x    Project, BIST at 1.25x
   ===== ============================== ============================== ==============================
   VDD   3.05 mV, 0.254% (limit 1.09%)  8.36 mV, 0.70% (limit 2%)      8.66 mV, 0.72% (limit 2%)
   VSS   3.03 mV, 0.252% (limit 1.09%)  7.44 mV, 0.62% (limit 2%)      7.93 mV, 0.66% (limit 2%)
   ===== ============================== ============================== ==============================

The project's figure is higher because its solver takes Metal1's
resistance from the signal-wire RC file and places the macros' estimated
load on their pins (R11, R15).

7. Project checks and hand-off
==============================

The same ``make signoff`` then ran the project's checks on the routed
netlist of the rebuilt layout, their bad twins and the hand-off views.
Every check passed and every bad twin failed as it must:

.. code-block:: text

   SCAN CHAIN CHECK PASSED
   SCAN SHIFT PASS
   done read 9308 clk cycles after the request
   BIST NETLIST PASS
   RESET X PASS: control outputs known for 400 cycles after reset
   load bist      VDD power  259.7 mW, at 1.25 times  324.6 mW: drop  8.66 mV (0.72%), limit 24.0 mV  pass
   IR BOTH PASS
   FLOORPLAN CHECK PASSED
   LATENCY PASS
   24 loads, 19584 bits compared of 19584 planned, 0 mismatches
   MACRO PORT PASS
   HANDOFF CHECK PASS
   handoff-check-bad: the check failed the bad views, as it must
   make signoff: PASS

The scan and BIST results are recorded in r17_test_results.rst. The whole
run took 76 minutes. CI (``make ci``, 14 steps) passed from a clean clone
of 2a1834c with an empty home folder in 19 minutes.

8. Not run
==========

The kit's extra DRC rules, which the release bars leave out at this size,
were not run to the end on this layout. No fill was drawn, so density
after fill was not checked. The flow's setup figure rests on the nominal
extraction (section 1).
