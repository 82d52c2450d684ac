..
   ----------------------------------------------------------------------
   r33_test_results.rst    Scan and BIST results of the final netlist
   ----------------------------------------------------------------------

=====================================================
R33. Scan and BIST results of the final netlist
=====================================================

These are the scan and memory BIST results that the hand-off of release
1.5 delivers. They come from ``make checks`` and ``make checks-bad`` in the
release run R33, from a clean clone of commit 947b0dc, on the routed
netlist of its layout, written from its DEF without fill and decap cells,
and simulated in four states with the kit's cell and SRAM models. They
replace R31. Release 1.5 changed the floorplan and the order of the clock
trees within each chain, so the chain order and the lockup latches differ
from those of release 1.4.

1. Chains
=========

All 15,607 ``clk``-domain flip-flops are scan flops on 16 chains, stitched
in placement order. The chain check traced every chain in the netlist from
``scan_in[c]`` through each scan input, lockup latch and buffer to the AND
gate with ``test_mode`` before ``scan_out[c]``, and compared it element by
element with the chain order file:

.. code-block:: text

   chains: 16, 15607 flops, lengths 975 to 976, 30 lockup latches, 2 synchronizer first stages
   SCAN CHAIN CHECK PASSED

The lengths are 976 on chains 0 to 6 and 975 on chains 7 to 15, a spread
of one flop, 0.10% of the mean against the 1% allowed. Each of the six
synchronizer pairs on ``clk`` is stitched as one unit, first stage into
second, and no chain ends on a first stage.

A ``sg13g2_dllrq_1`` lockup latch stands wherever consecutive elements of
a chain are clocked from different trees (the ``clk`` root, or one of the
clock gates of the two solver lanes and of the BIST controller). The
latches are listed below by chain and by their element number from
``scan_in[c]``.

.. code-block:: text

   chain  element  latch            joins
   0      655      scan_lockup_0    clk root to lane 1 gate
   0      808      scan_lockup_1    lane 1 gate to lane 0 gate
   1      594      scan_lockup_2    clk root to lane 1 gate
   1      740      scan_lockup_3    lane 1 gate to lane 0 gate
   2      562      scan_lockup_4    clk root to lane 1 gate
   2      727      scan_lockup_5    lane 1 gate to lane 0 gate
   3      656      scan_lockup_6    clk root to lane 1 gate
   3      784      scan_lockup_7    lane 1 gate to lane 0 gate
   4      506      scan_lockup_8    clk root to lane 1 gate
   4      746      scan_lockup_9    lane 1 gate to lane 0 gate
   5      429      scan_lockup_10   clk root to lane 1 gate
   5      675      scan_lockup_11   lane 1 gate to lane 0 gate
   6      365      scan_lockup_12   clk root to BIST gate
   6      366      scan_lockup_13   BIST gate to lane 1 gate
   6      687      scan_lockup_14   lane 1 gate to lane 0 gate
   7      347      scan_lockup_15   clk root to lane 1 gate
   7      807      scan_lockup_16   lane 1 gate to lane 0 gate
   8      256      scan_lockup_17   clk root to lane 1 gate
   8      654      scan_lockup_18   lane 1 gate to lane 0 gate
   9      178      scan_lockup_19   clk root to lane 1 gate
   9      594      scan_lockup_20   lane 1 gate to lane 0 gate
   10     207      scan_lockup_21   clk root to lane 1 gate
   10     589      scan_lockup_22   lane 1 gate to lane 0 gate
   11     297      scan_lockup_23   lane 0 gate to lane 1 gate
   11     460      scan_lockup_24   lane 1 gate to clk root
   12     32       scan_lockup_25   lane 0 gate to BIST gate
   12     33       scan_lockup_26   BIST gate to lane 1 gate
   12     65       scan_lockup_27   lane 1 gate to clk root
   13     947      scan_lockup_28   clk root to BIST gate
   14     930      scan_lockup_29   clk root to BIST gate

2. Shift
========

Each chain was shifted at 25 MHz (40 ns ``clk``) with ``scan_en`` at 1 and
``test_mode`` set through the TAP, first with the flush pattern 0011 and
then with random data, each for twice the longest chain and eight more
cycles. Every bit that left ``scan_out[c]`` was compared with the bit that
entered ``scan_in[c]`` the chain's length earlier:

.. code-block:: text

   chain  flops  bits compared  mismatches
   0      976    2944           0
   1      976    2944           0
   2      976    2944           0
   3      976    2944           0
   4      976    2944           0
   5      976    2944           0
   6      976    2944           0
   7      975    2945           0
   8      975    2945           0
   9      975    2945           0
   10     975    2945           0
   11     975    2945           0
   12     975    2945           0
   13     975    2945           0
   14     975    2945           0
   15     975    2945           0
   SCAN SHIFT PASS

3. Memory BIST through the TAP
==============================

Both resets were held for their minimum lengths, the TAP was reset, and
BIST was started by writing 1 to BIST_CTRL with ``test_mode`` at 0. The
bench polled BIST_STATUS until done and read BIST_STATUS and BIST_FAIL:

.. code-block:: text

   BIST_STATUS ack 1 busy 0 done 1 pass 1 fail flags 000000
   BIST_FAIL valid 0 macro 0 address 0
   done read 9308 clk cycles after the request
   BIST NETLIST PASS

The run took 9,308 ``clk`` cycles from the Update-DR that raised the
request to the poll that read done, against the 10,000 allowed. The
testbench's own BIST run on the RTL gives ``bist_cycles`` 9,276, counted
to done itself.

4. Faults that BIST must find
=============================

``make checks-bad`` sticks bit 9 of word 90 of weight macro 17 (bank 1,
element 3) at 1 in a copy of the netlist's macro model and runs the same
BIST test, which must fail and locate the fault:

.. code-block:: text

   fault: macro 17 (\u_weight_mem.gen_bank[1].gen_element[3].u_ram.u_macro) word 90 bit 9 stuck at 1
   BIST_STATUS ack 1 busy 0 done 1 pass 0 fail flags 020000
   BIST_FAIL valid 1 macro 17 address 90
   bist-netlist-bad: the check failed the bad input, as it must

The testbench's ``bist_fault`` run on the RTL sticks four bits at once, in
B1 and weight macros 17 and 8 in one run and in B5 above word 255 in a
second, and checks that BIST reports each failing macro and the first
failing address (runs R06 and R10, and R25 from two-state starts 1 to 32).
The shift check also fails, as it
must, with the last flop of chain 9 left out of the order (1,466
mismatches on that chain).

5. Macro port test
==================

BIST reaches the macros through their BIST ports only. The macro port test
loads patterns through the chains, writes and reads every macro's
functional port in three capture edges, and compares the captured read
data (24 loads of 976 shifts):

.. code-block:: text

   macros   pin       pins  toggled    sa0    sa1  sa1 capture
   512x64   A_MEN        6        6      6      5            6
   256x32   A_MEN       16       16     16     16            0
   24 loads, 19584 bits compared of 19584 planned, 0 mismatches
   MACRO PORT PASS

Every functional pin of every macro is seen stuck at 0 and stuck at 1,
with two weaknesses. A weight macro's ``A_MEN`` stuck at 1 shows only
through accesses while ``scan_en`` is 1, where the enables are held low by
design, and not in a capture edge. On this netlist those accesses show it
for all 16 weight macros. Basis macro B2's ``A_MEN`` stuck at 1 shows in
the capture edges alone, but the accesses that it causes in shift change
the words that those edges read, and with them counted it is not shown
(the ``sa1`` column counts them, ``sa1 capture`` does not). On the netlists
of R19, R23, R25 and R28 one weight macro (W0.5, in R23 W0.4) was not shown
at all, and on that of R31 every macro was, so whether a stuck enable shows
depends on the chain order, and no pattern aimed at it is written.

6. Not run
==========

No ATPG patterns for the logic are delivered; the chains and the macro
ports are tested, the logic between the flops is not graded for fault
coverage. The simulations have no timing (``-nospecify``), so shift hold
between neighbours rests on the sign-off timing of mode ``shift``
(+0.113 ns worst hold, R33).
