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

The outline follows from the synthesized cell area (NSB Wideband Transmit
Null Steerer specification, section 9.1) and is given by the LEF view. For
the planned cell area it is about 3,050 by 1,905 um.

2. Pins
=======

2.1 West and east edges
-----------------------

The stream pins are grouped as listed below. The exact order, with the pin
positions, is written from the routed layout by ``make handoff`` and
delivered with the views (section 6), and the channelizer and the
synthesis bank route to those files.

.. table:: Stream pins

   ====== ================================================ ==========================================
   Edge   Order                                            Position
   ====== ================================================ ==========================================
   West   ``in_valid``, ``in_tag``, ``in_frame``,          Middle of the edge
          ``in_bin``, ``in_i``, ``in_q`` from south to
          north, each bus in rising bit order
   East   ``out_data`` in rising bit order from south to   Each element's 24 bits at the height of
          north, element 0 southmost                       its weight row and multiplier
   East   ``out_valid``, ``out_frame``, ``out_bin``,       Between elements 2 and 3, at the mouth of
          ``out_set``                                      weight channel 1
   ====== ================================================ ==========================================

2.2 North pin field
-------------------

The north pins sit in the 700 um of north edge between basis macros B1 and
B2, and connect as listed below.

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
edge of ``tck`` and is driven in all states, 0 outside Shift-IR and
Shift-DR, so the chain needs no pull-up. The IDCODE is delivered with
manufacturer field 0 in bits 11 to 1. The chip team supplies its code,
which is set in the design package before the views are built for
hand-off.

3. Supply
=========

Each rail (VDD and VSS) enters at six TopMetal1 tap pins, three on the north
edge and three on the south, at W/6, W/2 and 5W/6 of the block width. These
are the block's only supply pins, and the chip's grid joins all twelve from
TopMetal2. The block uses Metal1 to TopMetal1, so TopMetal2 is left free
over the block for the chip's grid and routing.

The block holds its static drop, from the taps inward, to 2% of the
supply at 1.25 times its heavier load (specification, section 11). The
chip's drop up to the taps adds to it and belongs to the chip's budget. The
heavier load is memory BIST on all 22 macros, which the chip sees twice when
both copies run BIST at once.

4. Timing at the ports
======================

The port budgets below are those of the specification, section 12.1, seen
from the chip. They count from the block's mean clock arrival. The Liberty
view carries the clock insertion delay inside the block, so the chip
balances its tree to the neighbors' registers with that delay included.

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

5. Test mode
============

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

While ``scan_en`` is 1 the macros' enables are held low, and in capture the
macros' functional ports work, so capture patterns can write and read them.
The chain order is written at layout and delivered with the netlist. Memory
BIST is started and read through the TAP with ``test_mode`` at 0 (NSB
Interface, section 5.3). Streaming goes on during a run, with zero outputs.

6. Views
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
   Supplies     ``nsb_pg.v``            The same netlist with every cell and its supply
                                        connections
   SPEF         ``nsb.spef``            Parasitics of the routed block, for flat timing of
                                        the chip at both corners
   SDC          ``nsb_func.sdc``,       Constraints of the four modes, ``func``, ``bist``,
                ``nsb_bist.sdc``,       ``shift`` and ``capture``
                ``nsb_shift.sdc``,
                ``nsb_capture.sdc``
   Pin order    ``nsb_pins_west.csv``,  Order, edge, layer and position of the pins of each
                ``nsb_pins_east.csv``,  edge
                ``nsb_pins_north.csv``
   Scan chains  ``nsb_scan_chains.txt`` Order of each chain, from ``scan_in[c]`` to
                                        ``scan_out[c]``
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

The kit's extraction rules hold one process model, so one SPEF file
serves both corners. The SDC files are written flat from the routed
layout, and their port delays name as reference pin the register clock pin
nearest the mean clock arrival at both corners (section 4).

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
   SDC, netlist                   Clocks, uncertainties, the port budgets of section 4 and
                                  their reference pins, and the case values of each mode
   ============================== ==========================================================

7. Latency and alignment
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
Each copy swaps its banks at the first frame start after its refresh is
complete, so two copies whose commits or refresh times differ can swap in
different frames. ``out_set`` names the set of each beat, so the chip can
tell when both polarizations carry a new set.
