..
   ----------------------------------------------------------------------
   integration.rst    NSB integration notes for the chip team
   ----------------------------------------------------------------------

=======================
NSB Integration Notes
=======================

1. Placement
============

The NSB block is delivered as one flat hard macro, ``nsb``, with its 22 SRAM
macros inside. The beam-processing ASIC carries two copies, one for each
polarization. Each copy is placed east of the channelizer and west of the
synthesis filter bank, so that the input stream enters on the west edge and
the output stream leaves on the east edge without crossing the block. Both
copies are placed in R0, the orientation for which the views and the pin
order are written.

The outline is 3,009.6 by 1,882.44 um (5.665 mm2). It was fixed at RTL
freeze from the synthesized cell area (NSB Wideband Transmit Null Steerer
specification, section 9.1) and is given by the LEF view. The figures of
these notes are those of release 1.8, whose layout was made and recorded
in run R39 and signed off unchanged in run R40.

2. Pins
=======

Every signal pin is a shape 0.2 um wide that reaches 0.72 um into the
block from its edge. The tables below give the order, layer, pitch and
position that a neighbour's pins must match. Positions are pin centres in
um from the lower-left corner of the block in R0, and the pin-order files
of section 8 give every pin.

2.1 West edge, channelizer side
-------------------------------

The 35 input pins lie on Metal3 at a pitch of 4.2 um, from south to north in
the order below, each bus in rising bit order.

.. table:: West pins

   ======= ================= ================= =================
   Order   Pins              First pin, y (um) Last pin, y (um)
   ======= ================= ================= =================
   1 to 3  ``in_valid``,     869.82            878.22
           ``in_tag``,
           ``in_frame``
   4-11    ``in_bin[7:0]``   882.42            911.82
   12-23   ``in_i[11:0]``    916.02            962.22
   24-35   ``in_q[11:0]``    966.42            1,012.62
   ======= ================= ================= =================

2.2 East edge, synthesis filter bank side
-----------------------------------------

The 206 output pins lie on Metal3, from south to north in the order below.
Within a group the pitch is 4.2 um. Each element's 24 bits of ``out_data``
sit at the height of its weight row and multiplier, and the control pins sit
between elements 2 and 3.

.. table:: East pins

   ======= ========================== ================= =================
   Order   Pins                       First pin, y (um) Last pin, y (um)
   ======= ========================== ================= =================
   1-24    ``out_data[23:0]``, e 0    327.18            423.78
   25-48   ``out_data[47:24]``, e 1   518.28            614.88
   49-72   ``out_data[71:48]``, e 2   640.92            737.52
   73      ``out_valid``              757.26            757.26
   74      ``out_frame``              761.46            761.46
   75-82   ``out_bin[7:0]``           765.66            795.06
   83-86   ``out_set[3:0]``           799.26            811.86
   87-110  ``out_data[95:72]``, e 3   832.02            928.62
   111-134 ``out_data[119:96]``, e 4  954.66            1,051.26
   135-158 ``out_data[143:120]``, e 5 1,145.76          1,242.36
   159-182 ``out_data[167:144]``, e 6 1,268.40          1,365.00
   183-206 ``out_data[191:168]``, e 7 1,459.50          1,556.10
   ======= ========================== ================= =================

2.3 North pin field
-------------------

The 40 north pins lie on Metal4 at a pitch of 9.6 um, from x = 1,726.56 to
2,100.96 um, in the 635 um of north edge between basis macros B1 and B2. From
west to east they are ``scan_in[0]`` to ``scan_in[15]``, ``scan_en``,
``rst_n``, ``clk``, ``tck``, ``trst_n``, ``tap_tms``, ``tap_tdi``,
``tap_tdo`` (x = 1,947.36 um) and ``scan_out[0]`` to ``scan_out[15]``. They
connect as listed below.

.. table:: North pins

   ==================== ===== ========================================================
   Pin                  Dir   Connection
   ==================== ===== ========================================================
   ``clk``              in    Chip clock tree, 130 MHz
   ``rst_n``            in    Chip core reset, asynchronous, at least 200 ns low
   ``tck``              in    Chip TAP clock, 20 MHz
   ``trst_n``           in    Chip TAP reset, asynchronous, at least 100 ns low
   ``tap_tms``          in    TMS of the chip's TAP chain
   ``tap_tdi``          in    TDO of the previous TAP in the chain
   ``tap_tdo``          out   TDI of the next TAP in the chain
   ``scan_en``          in    Chip scan enable
   ``scan_in[15:0]``    in    Chip scan chain sources
   ``scan_out[15:0]``   out   Chip scan chain sinks
   ==================== ===== ========================================================

The TAP adds a 4-bit instruction register to the chain's instruction scan
and one bit (BYPASS) to its data scan. ``tap_tdo`` changes on the falling
edge of ``tck`` and is driven in all states. Outside Shift-IR and Shift-DR
it is 0 from the first falling edge, so it holds the last shifted bit for
the first half of Exit1-IR and Exit1-DR. The chain needs no pull-up. The
IDCODE is delivered with manufacturer field 0 in bits 11 to 1. The chip team
supplies its code, which is set in the design package, after which the
layout, the views and the pattern sets, whose setup reads IDCODE, are built
again for hand-off.

3. Clocks
=========

Each clock has its own tree inside the block, from its north pin to every
register. The macros' clock pins sit on two early branches of the ``clk``
tree, one for the basis and one for the weight macros (specification,
section 10). The insertion delays below, in ns, are the late arrivals from
the pin, with the 5% late derate, on the routed layout with the parasitics
of the sign-off record run of R39 (``make excerpts``). Skew is the spread of the
arrivals over all registers of the clock. The offsets are counted between
midway arrivals, which are the arrivals without the derates.

.. table:: Clock insertion delay

   ======= ======= ============================ ============ ============ ============
   Clock   Corner  Registers, mean (min to max) Register     Macros, mean Offset,
                                                skew         basis,       basis,
                                                             weight       weight
   ======= ======= ============================ ============ ============ ============
   ``clk`` slow    3.006 (2.834 to 3.229)       0.394        1.343,       1.566,
                                                             1.530        1.390
   ``clk`` fast    1.263 (1.198 to 1.389)       0.190        0.560,       0.660,
                                                             0.656        0.569
   ``tck`` slow    0.840 (0.818 to 0.877)       0.058
   ``tck`` fast    0.343 (0.330 to 0.391)       0.060
   ======= ======= ============================ ============ ============ ============

The port budgets of section 5 count from the mean arrival at the block's
registers without the derates, and the Liberty views carry the insertion
delay in their arcs. In the sign-off record run of R39 that mean is
2.839 ns at slow and 1.188 ns at fast on ``clk``, and 0.792 and 0.321 ns
on ``tck``.
The chip's ``clk`` tree must therefore reach the block's ``clk`` pin earlier
than the channelizer's and the synthesis bank's register clocks by that
mean, at both corners, or the chip's timing must be closed with the Liberty
views or the SPEF, which include it. The same holds for ``tck`` against the
chip's TAP. In every mode each register on a port path lies within
0.140 ns of the mean at slow and 0.078 ns at fast on ``clk``, and within
0.023 and 0.034 ns on ``tck`` (the same run, ``clocks`` check).

4. Supply
=========

Each rail (VDD and VSS) enters at six TopMetal1 tap pins, three on the north
edge and three on the south. These are the block's only supply pins, and
the chip's grid joins all twelve from TopMetal2. Each tap pin is five
TopMetal1 shapes, 30 um wide at a pitch of 92 um, each reaching 10 um into
the block from its edge. The block uses Metal1 to TopMetal1, so TopMetal2 is
left free over the block for the chip's grid and routing. The tap pins are
listed below by the centre of their five shapes.

.. table:: Tap pins

   ====== ================ ==========================
   Rail   Edges            Centre x (um)
   ====== ================ ==========================
   VDD    north and south  478.7, 1,481.8, 2,484.9
   VSS    north and south  524.7, 1,527.8, 2,530.9
   ====== ================ ==========================

The block holds its static drop, from the taps inward, to 2% of the 1.2 V
supply (24.0 mV) at 1.25 times its heavier load (specification, section 11).
The chip's drop up to the taps adds to it and belongs to the chip's budget.
The drops below are the project's own analysis of both loads (``make
ir-both``) on the routed netlist of R39, the release 1.8 layout, with the
six tap pins of each rail as the only sources. The power is that of the
load itself, and the drops are at 1.25 times it.

.. table:: Static drop at 1.25 times each load

   ========== ========== ========= ========= ===========
   Load       Power      VDD       VSS       Limit
   ========== ========== ========= ========= ===========
   Streaming  173.7 mW   6.90 mV   5.32 mV   24.0 mV (2%)
   BIST       254.6 mW   7.17 mV   5.46 mV   24.0 mV (2%)
   ========== ========== ========= ========= ===========

Memory BIST on all 22 macros is the heavier load. The current that each tap
pin carries with BIST running is listed below for one block, from the same
analysis. When both copies run BIST together, as a chip-level memory test
will, the chip's grid feeds two such sets of taps, 424.3 mA on each rail at
the load and 530.4 mA at 1.25 times. The largest current of one tap pin is
48.8 mA at 1.25 times, on the VDD pin of the middle column at the north
edge.

.. table:: Tap current with BIST on all 22 macros, one block

   ====== ====== ============= =========== ======================
   Rail   Edge   Centre x (um) At the load At 1.25 times the load
   ====== ====== ============= =========== ======================
   VDD    south  478.7         30.58 mA    38.22 mA
   VDD    north  478.7         29.04 mA    36.30 mA
   VDD    south  1,481.8       37.01 mA    46.27 mA
   VDD    north  1,481.8       39.08 mA    48.84 mA
   VDD    south  2,484.9       38.70 mA    48.37 mA
   VDD    north  2,484.9       37.76 mA    47.20 mA
   VSS    south  524.7         31.33 mA    39.16 mA
   VSS    north  524.7         29.68 mA    37.10 mA
   VSS    south  1,527.8       38.97 mA    48.71 mA
   VSS    north  1,527.8       38.93 mA    48.67 mA
   VSS    south  2,530.9       36.61 mA    45.76 mA
   VSS    north  2,530.9       36.63 mA    45.79 mA
   VDD    all                  212.16 mA   265.20 mA
   VSS    all                  212.16 mA   265.20 mA
   ====== ====== ============= =========== ======================

5. Timing at the ports
======================

The port budgets below are those of the specification, section 12.1, seen
from the chip. They count from the block's mean clock arrival (section 3).

.. table:: Chip side of the port budgets

   ============================ ===================================================================
   Ports                        Budget of the chip's side
   ============================ ===================================================================
   ``in_*``                     Channelizer, at most 3.1 ns from its ``clk`` edge to the pins
   ``out_*``                    Synthesis bank, at most 3.1 ns from the pins to its registers,
                                setup included
   ``tap_tms``, ``tap_tdi``     At most 22.5 ns from the rising edge of ``tck`` to the pins
   ``tap_tdo``                  At most 22.5 ns from the pin to the next TAP, setup included
   ``scan_*``                   At most 20 ns on each side of the pins, in the 40 ns shift period
   ============================ ===================================================================

The budgets hold for a driver no weaker than ``sg13g2_buf_4`` and a load of
at most 10 fF at each port. ``rst_n`` and ``trst_n`` are asynchronous.
``rst_n`` is released inside through a synchronizer, except in test mode.

6. Test
=======

6.1 Test-mode constraints
-------------------------

Each sign-off mode has its own SDC view (section 8). Scan shift is timed
with ``nsb_shift.sdc`` and scan capture with ``nsb_capture.sdc``. The modes
hold the values below by case analysis. ``test_mode`` is a bit of the TAP,
and the BIST enable is the controller's own register.

.. table:: Modes and case values

   ========= ======== ========= ============= ============= ====================
   Mode      SDC view ``clk``   ``test_mode`` ``scan_en``   BIST enable
   ========= ======== ========= ============= ============= ====================
   func      func     130 MHz   0             0             0
   bist      bist     130 MHz   0             0             1
   shift     shift    25 MHz    1             1             no case, see below
   capture   capture  130 MHz   1             0             no case, see below
   ========= ======== ========= ============= ============= ====================

The chip's test controller must keep to the rules below.

1. ``scan_en`` is 0 whenever ``test_mode`` is 0, in mission operation
   and during memory BIST.
2. ``test_mode`` is set to 1 through the TAP (SCAN_CTRL) before the first
   scan pattern. It stays set until SCAN_CTRL clears it or the TAP is reset.
3. The 16 chains shift with ``scan_en`` at 1 and ``clk`` at up to 25 MHz.
   Capture runs with ``scan_en`` at 0 and ``clk`` at up to 130 MHz.
4. In test mode ``rst_n`` drives the ``clk``-domain resets directly,
   without the synchronizer, so the tester holds it high except where a
   pattern asks for a reset.

In test mode the design holds every macro's ``A_BIST_EN`` low whatever the
BIST enable register holds, so the shift and capture views set no case on
it. While ``scan_en`` is 1 every macro's ``A_MEN`` and ``A_BIST_MEN`` are
held low, and in capture the macros' functional ports work, so capture
patterns can write and read them.
The 16 chains hold 975 or 976 scan flops each, with 33 lockup latches, and
their order is delivered in ``nsb_scan_chains.txt`` (section 8). The TAP's
registers are not on the chains.

6.2 TAP instructions
--------------------

The instruction register is 4 bits long and selects the data registers
below. Opcodes not listed select BYPASS, and data registers shift least
significant bit first. The fields are given in NSB Interface, section 5.2.

.. table:: Instructions

   ============= ====== =========== ==============================================
   Instruction   Opcode DR length   Use
   ============= ====== =========== ==============================================
   IDCODE        0x1    32          Reset value of the instruction register
   SCAN_CTRL     0x2    1           ``test_mode``
   BIST_CTRL     0x3    1           BIST request level
   BIST_STATUS   0x4    26          ack, busy, done, pass, one fail flag a macro
   BIST_FAIL     0x5    15          First failing macro and word address
   STATUS        0x6    12          Active set, refresh state, dropped nulls
   BYPASS        0xF    1           Captures 0
   ============= ====== =========== ==============================================

6.3 Memory BIST
---------------

Memory BIST runs on all 22 macros at once, with ``test_mode`` at 0 and
``scan_en`` at 0. Streaming may go on during a run and gives zero outputs.
A run is started and read through the TAP as follows.

1. Read BIST_STATUS and check that ack (bit 0) and busy (bit 1) are 0,
   and STATUS and check that ``core_reset`` (bit 11) is 0. A write while
   bit 11 is 1 is refused (NSB Interface, section 5.3).
2. Write 1 to BIST_CTRL. The run counts from that Update-DR.
3. Poll BIST_STATUS until done (bit 2) is 1. The run takes at most
   10,000 ``clk`` cycles, and done was read 9,308 cycles after the
   request on the routed netlist of R39 (``make checks``).
4. Read BIST_STATUS (26 bits) and BIST_FAIL (15 bits).
5. Write 0 to BIST_CTRL before the next run, which starts only on a rising
   request. A request written 1 again before done is read can start a
   second run if it reaches the ``clk`` side just after busy falls.

The values read in step 4 are listed below. Macro m is numbered 0 to 5 for
basis macros B0 to B5, and 6 + 8b + e for the weight macro of bank b and
element e.

.. table:: BIST results read through the TAP

   ====================== ==================================== ===================================
   Result                 BIST_STATUS                          BIST_FAIL
   ====================== ==================================== ===================================
   Every macro passes     0x000000D: ack 1, busy 0, done 1,    valid (bit 14) 0
                          pass 1, no fail flag
   Macro m fails first,   0x0000005 with bit 4+m set, and the  0x4000 + 512 m + a: valid 1, macro
   at word a              bit of every other failing macro     m in bits 13 to 9, address a in
                                                               bits 8 to 0
   ====================== ==================================== ===================================

After a passing run BIST_FAIL keeps the macro and address fields of the last
failing run, so they have a meaning only while valid is 1. In the fault run
of the project's own test (``make checks-bad``), weight macro 17 with bit 9
of word 90 stuck read back BIST_STATUS 0x0200005 (done, fail flag of macro
17) and BIST_FAIL 0x625A (valid, macro 17, address 90).

6.4 Logic test patterns
-----------------------

Two scan pattern sets test the standard-cell logic: a stuck-at set with one
capture pulse and an at-speed set with two capture pulses 7.692 ns apart
(launch on capture). They are delivered in STIL (IEEE 1450) and in the
project's plain format (section 8), for the chain order of
``nsb_scan_chains.txt``. Each set begins with the test setup through the
TAP as a procedure of ``tck`` vectors, which resets the TAP, reads IDCODE,
shifts a byte through BYPASS, writes and reads BIST_CTRL and SCAN_CTRL and
reads the status registers, with ``rst_n`` low throughout. It leaves
``test_mode`` set.

After the setup the tester must hold ``trst_n`` at 1 and ``tck``,
``tap_tms`` and ``tap_tdi`` at 0. Each pattern then runs in the cycles below.

.. table:: Cycles of one pattern

   ============ ========= ===========================================================
   Cycle        Period    Action
   ============ ========= ===========================================================
   Shift        40 ns     976 cycles with ``scan_en`` at 1, ``clk`` high from 20 to
                          40 ns. Inputs change at 0 ns, and ``scan_out`` is strobed
                          at 10 ns against the previous pattern's unload
   Apply        40 ns     ``scan_en`` 0 and the pattern's ``in_*`` values; the
                          stuck-at set strobes the ``out_*`` pins at 35 ns
   Capture      7.692 ns  ``clk`` high from 3.846 ns, one cycle (stuck-at) or two
                          (at-speed)
   Reset        40 ns     In the reset pattern only: ``rst_n`` low for five cycles
                          (200 ns), then high for one, with no ``clk`` pulse
   Idle         40 ns     No ``clk`` pulse, ``scan_en`` still 0
   ============ ========= ===========================================================

The first capture pulse therefore comes 43.8 ns after ``scan_en`` falls, and
``scan_en`` rises 40 ns after the last pulse ends. The capture view holds
``scan_en`` at 0 by case analysis, so these margins are set by the tester's
cycles alone, and the shift view times ``scan_en`` at 20 ns, half the shift
period (section 6.1). The at-speed set holds the inputs through both pulses,
strobes no ``out_*`` pin and masks the first stage of every synchronizer at
the second pulse.

The sets generated on the released layout (run R39) are listed below.
Test coverage counts the detected faults over all faults less the
untestable ones, fault coverage over all faults, both on the collapsed
fault list.

.. table:: Pattern sets

   ============ ======== ============= ============== ============== =============
   Set          Patterns Tester time   Test coverage  Fault coverage Collapsed
                                                                     faults
   ============ ======== ============= ============== ============== =============
   Stuck-at     1,545    60.5 ms       98.41%         94.71%         615,805
   At-speed     3,773    147.7 ms      89.07%         77.07%         689,106
   ============ ======== ============= ============== ============== =============

Each count holds the flush pattern, and the stuck-at set the reset
pattern. The tester time is that of the setup, the shifts at 25 MHz and the
capture cycles. The coverage reports give the classes by unit and reason.

Memory BIST tests the macro arrays, and the patterns leave it the macros'
functional and BIST pins. The faults that these patterns leave are listed
below.

.. table:: Faults not detected by the patterns

   ========================= ========= ========= =================================================
   Reason                    Stuck-at  At-speed  Cause
   ========================= ========= ========= =================================================
   Macro port                5,322     4,228     A macro pin, or logic whose only load is one. It
                                                 is observed only by a write and a read, which no
                                                 delivered pattern makes. The project's macro port
                                                 test exercises the functional pins in a test of
                                                 its own.
   Unknown source            2,793     15,326    Shown only through a macro's read data or
                                                 another unknown value
   TAP                       820       562       ``tck``-domain logic that the setup does not show
                                                 (status bits held in reset), and, at speed, the
                                                 whole ``tck`` domain
   Test enable               3         0         The test enable (SCE) of the two solver lanes'
                                                 and the BIST controller's clock gates stuck at 0
   Clock                     0         42,724    Slow edges in the ``clk`` tree, not modelled
   Lockup latch open         33        0         A lockup latch held open still shifts
   Aborted                   466       2,343     The SAT step's conflict limit
   ========================= ========= ========= =================================================

7. Metal density
================

The block is delivered without metal fill, and the sign-off command does
not check density. The kit's density deck on the hand-off GDS of release
1.8 (run R40, section 4) found no layer over a maximum. Metal1 to Metal4,
Activ and TopMetal2 are below their global minimum, and Metal2, Metal3 and
Metal4 are also below 25% in 26, 23 and 23 of the 800 um windows inside
the block, down to 6.5% on Metal4 in release 1.2 (R25). The chip's
fill must therefore add Metal2, Metal3 and Metal4 inside the block's
outline, not only around it, and must bring TopMetal2, which is left to the
chip, to 25% over the block with its grid and fill. The abstract LEF blocks
every layer up to TopMetal1 over the whole die, so the fill must run on the
merged GDS. The delivered SPEF holds no fill, so the block's timing must be
checked again with the fill in.

8. Views
========

The hand-off views are listed below. All are written from the routed
layout.

.. table:: Hand-off views

   ============ ======================= ===================================================
   View         File                    Content
   ============ ======================= ===================================================
   DEF          ``nsb.def``             Routed layout of the block: die area, pins, cells,
                                        wires and supply grid
   Database     ``nsb.odb``             Routed design as saved by the layout flow, readable
                                        by the same router version only
   GDS          ``nsb.gds``             Layout of the block with the SRAM macros merged in
   LEF          ``nsb.lef``             Outline, pins, routing blockages and the TopMetal1
                                        supply taps
   Liberty      ``nsb_slow.lib``,       Port timing at the slow and fast corners, one view
                ``nsb_fast.lib``        a corner
   Netlist      ``nsb.v``               Verilog netlist of the routed block, scan chains
                                        included, without fill and decap cells
   Netlist      ``nsb_pg.v``            The same netlist with every cell and its supply
                                        connections
   SPEF         ``nsb_slow.spef``,      Parasitics of the routed block at the slow and fast
                ``nsb_fast.spef``       corners, for flat timing of the chip
   SDC          ``nsb_func.sdc``,       Constraints of the four modes, ``func``, ``bist``,
                ``nsb_bist.sdc``,       ``shift`` and ``capture``
                ``nsb_shift.sdc``,
                ``nsb_capture.sdc``
   Pins         ``nsb_pins_west.csv``,  Order, edge, layer and position of the pins of each
                ``nsb_pins_east.csv``,  edge
                ``nsb_pins_north.csv``
   Scan         ``nsb_scan_chains.txt`` Order of each chain, from ``scan_in[c]`` to
                                        ``scan_out[c]``
   Patterns     ``nsb_stuck.pat``,      Stuck-at and at-speed scan patterns with the TAP
                ``nsb_transition.pat``  setup, in the plain format of the NSB Scan Pattern
                                        Format document (section 6.4)
   STIL         ``nsb_stuck.stil``,     The same patterns in STIL, with the setup as a
                ``nsb_transition.stil`` procedure and the shift and capture timing
   Coverage     ``nsb_stuck_``          Fault counts by class, reason and unit, coverage,
                ``coverage.txt``,       pattern counts and tester time of each set
                ``nsb_transition_``
                ``coverage.txt``
   View list    ``views.txt``           View, file name and SHA-256 checksum of each file
   ============ ======================= ===================================================

The corners of the Liberty views are those of the kit's libraries listed
below. Each view is written with its own corner alone loaded, from the
extracted parasitics and the ``func`` constraints without the driving cell
on the inputs.

.. table:: Liberty corners

   ======== ======================== ========================
   Corner   Standard cells           SRAM macros
   ======== ======================== ========================
   slow     1.08 V, 125 C            1.08 V, 125 C
   fast     1.32 V, -40 C            1.32 V, -55 C
   ======== ======================== ========================

The kit's extraction rules hold one process model. The slow SPEF takes 1.12
times its capacitance and the fast SPEF 0.88 times, with the resistance
unchanged, which are the corners at which the block was signed off and at
which its layout flow repairs after routing. The SDC files are written flat
from the routed layout, and their port delays name as reference pin the
register clock pin nearest the mean clock arrival at both corners (section
5).

Each pin-order file lists the pins of one edge, south to north on the
west and east edges and west to east on the north edge. A position is the
centre of the pin shape in um from the lower-left corner of the block in
R0.

Tools other than the router take the routed layout from the DEF view. The
scan chain file holds a line ``chain c`` for each chain, followed by its
elements from ``scan_in[c]`` on, one a line: a scan flop by its instance
name, and a lockup latch or the output gate by ``lockup`` or ``gate`` and
its instance name.

Before hand-off every view is read back by ``make handoff-check``, which
compares the views below and fails on any line it can't read.

.. table:: Hand-off check

   ============================== ==========================================================
   Views                          Compared
   ============================== ==========================================================
   View list                      Every required view listed, present and with its checksum
   LEF, DEF, Liberty, netlist,    Port names and directions, pin shapes, die size and
   pin order                      design name
   Scan chains, netlist           Each chain traced in the netlist from ``scan_in[c]``
                                  through scan inputs, lockup latches and buffers to the
                                  AND gate with ``test_mode`` before ``scan_out[c]``,
                                  element by element
   SDC, netlist                   Clocks, uncertainties, the port budgets of section 5 and
                                  their reference pins, and the case values of each mode
   Database                       The database header
   Patterns, scan chains          Format and pattern count of each set, chain count and
                                  lengths against the scan view
   STIL, patterns                 Signals, chains and setup, and patterns 0, 1, the last
                                  and the final unload compared with the plain file
   Coverage, patterns             Every fault class present and summing to the collapsed
                                  list, set name, pattern and setup counts against the
                                  plain file, and both coverages from the classes
   ============================== ==========================================================

9. Latency and alignment
========================

A beat sampled at the west pins leaves on the east pins 8 cycles later, for
every bin, whatever the solver, a bank swap or a BIST run is doing (NSB
Interface, section 2.2). The two copies have the same latency, so beats that
enter both copies in one cycle leave both in one cycle, and the synthesis
bank receives the polarizations aligned. ``out_frame`` marks the first beat
of each frame 8 cycles after ``in_frame``, and ``out_bin`` gives each beat's
bin, so the synthesis bank can take its frame timing from the outputs. Any
signal that passes beside the block and must stay aligned with its outputs
is delayed by 8 registers.

A configuration word takes one slot and gives a beat with ``out_valid`` low
8 cycles later at that copy only. To keep the polarizations aligned beat for
beat, the chip sends configuration words to both copies in the same slots.
Each copy swaps its banks at the first frame start sampled at or after the
edge that marks its refresh complete (NSB Interface, section 4), so two
copies whose commits or refresh times differ can swap in different frames.
``out_set`` names the set of each beat, so the chip can tell when both
polarizations carry a new set.
