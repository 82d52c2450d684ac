..
   ----------------------------------------------------------------------
   design_review.rst    Review findings on the NSB plan and their cover
   ----------------------------------------------------------------------

=====================
NSB Design Review
=====================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it,
recomputed its budgets and reported only the faults that they could show
with a failing case. A second review of the revised plan followed in the
same way. Each finding was fixed in the plan, and the tables below give the
test or run that covers it. Sections without a document name are those of
the NSB Wideband Transmit Null Steerer specification.

1. First review
===============

The findings of the first review are listed below. A high finding gives
wrong results or a layout that cannot be built, and a medium one a missed
margin, limit or test.

.. table:: First review

   ===== ======== ================================== ================================== ==================================
   ID    Severity Failing case                       Fix                                Covered by
   ===== ======== ================================== ================================== ==================================
   DR-01 High     Two lanes whose issued steps reach A registered reservation table of  Bench run with three nulls and a
                  one basis macro in the same cycle. the next 16 cycles of every basis  bin order that makes all lanes
                  The losing step drops its words,   and shadow weight macro. A step    contend, checked bit for bit
                  or its write lands after the busy  issues only when all its slots are against the model. Assertion that
                  bit has cleared and a later step   free and is never stopped. Busy    no macro sees two requests in one
                  reads a stale word. Lanes that     bits clear once the macro write is cycle, active in all runs.
                  finish a bin together collide on   done (section 4.2).
                  the weight writes as well.

   DR-02 High     Set 1 completes into bank B and    One refresh at a time, always run  Bench run with commits in every
                  frames pause. Set 2 is committed   to its end. A complete mark and a  phase, frames stopped between
                  and refreshes into B before the    set number for each bank. A commit completion and swap. Each output
                  swap, so the swap shows a bank     during a refresh or a waiting swap frame must carry one whole set
                  mixing two sets under one          is held, and the newest held       that matches ``out_set``.
                  ``out_set``, and the active bank   commit wins (NSB Interface,
                  is written.                        section 4).

   DR-03 Medium   Commits that arrive faster than a  As DR-02. The running refresh      Bench run with commits at
                  refresh abandon each refresh, so   finishes, and a commit reaches the intervals shorter than a refresh,
                  no swap ever happens.              output within two refresh times    checking that swaps still occur
                                                     and two frames.                    and measuring the delay.

   DR-04 High     With a phase of (k - 128) d, every Phase ((c + k - 128) d) mod 2^24   Bench and model case at bins 127,
                  direction has phase 0 at bin 128.  with a 16-bit carrier register c   128 and 129 with nulls and a
                  The nulls equal the look vector    (section 3.2).                     carrier, checking null depth and
                  there and are dropped, and a                                          look gain.
                  uniform taper gives zero output at
                  the band centre.

   DR-05 Medium   Taper 1 with one null gives a      The product drops 15 fraction bits Bench run at full-scale samples
                  weight of 1.75 on element 7. A     and cannot clip for a taper up to  with the worst-case weight,
                  sample of 1,400 saturates at       1.0. Saturation stays as a guard   checking null depth and that
                  2,047, and the null depth falls to with a sticky status bit (section  STATUS saturated stays 0.
                  about -21 dB.                      3.6).

   DR-06 High     After one BIST run the TAP's start A level request with acknowledge,  Bench run with each reset alone in
                  toggle is 1. An ``rst_n`` pulse    a start on a rising edge only, an  each phase of the handshake and
                  alone resets the clk side to 0,    edge detector loaded rather than   during a run, and a TAP access
                  and a false start follows 2 to 3   reset, the request cleared by      just after each reset. No run may
                  cycles after release and erases    ``trst_n`` and BIST_CTRL ignored   start unbidden.
                  both banks during traffic. A       during core reset (section 7.3).
                  ``trst_n`` pulse alone does the
                  same.

   DR-07 Medium   BIST started during streaming      The controller idles all enables   Assertion in the macro wrapper,
                  raises ``A_BIST_EN`` while the     for one cycle on each side of each active in all bench runs and in
                  eight weight macros read, against  ``A_BIST_EN`` change, in both      the final-netlist BIST simulation.
                  the datasheet rule of an idle      directions (section 8.1).          Bench run starting BIST during
                  cycle before and after. The kit's                                     streaming.
                  model ignores the rule, so
                  simulation passes.

   DR-08 Medium   Placement-order stitching puts a   Each synchronizer is stitched as   The project's scan check in CI,
                  lockup latch after the first stage one unit on one tree (section      which flags any chain element
                  of a synchronizer. The latch is    8.2).                              after a first stage other than its
                  transparent in ``func``, so the                                       second stage. Sign-off crossing
                  crossing check sees stage 1                                           check on the scanned netlist.
                  driving something other than stage
                  2.

   DR-09 High     With the weight array between B2   B2 and B5 moved to the east        First floorplan run: legal macro
                  and B5 and 20 um halos, the array  corners. Halos on pin edges only,  placement without overlap, global
                  needs 626 um of height where 572   back-to-back rows without halos,   route without channel overflow,
                  um are left.                       and a written vertical budget      and the floorplan check of keep-
                                                     (section 9.3).                     outs and orientation.

   DR-10 High     A 450 um application strip holds   The strip is widened to about 600  Placement density map and
                  the apply cells at 72% before the  um (section 9.2).                  utilization by region from the
                  clock tree and repair, and at 83                                      floorplan check at the first
                  to 86% after.                                                         placement.

   DR-11 Medium   The SRAM input hold was taken as   Macro clocks 1.0 ns early at slow  Placed and routed timing at slow
                  0.85 ns, but data and mask need    and 0.45 ns at fast, derived from  and fast, with the hold slack at
                  0.91 to 1.05 ns at slow. A macro   the kit's tables with the derates, each macro input pin and the hold
                  clock 0.3 ns early misses hold by  and hold cells in the channels     buffer count by channel.
                  about 0.5 ns on 3,584 pins.        (section 10.2).

   DR-12 Medium   BIST on all 22 macros draws about  The grid is sized for both loads,  IR script on both workloads at the
                  three times the macros' streaming  the IR script reports both at 1.25 first routed layout, with the
                  power. BIST may be the heavier     times against 2%, and the locked   figures in its run record.
                  load, while the sign-off limit     limit is tightened at RTL freeze
                  bounds the streaming workload      if BIST is heavier (section 11).
                  only.

   DR-13 Medium   A north pin field of 200 um cannot The pin field is the 700 um of     First floorplan and placement run,
                  hold the TAP and the BIST          north edge between B1 and B2       with utilization by region.
                  controller.                        (section 9.2).
   ===== ======== ================================== ================================== ==================================

2. Second review
================

The findings of the second review are listed below.

.. table:: Second review

   ===== ======== ================================== ================================== ==================================
   ID    Severity Failing case                       Fix                                Covered by
   ===== ======== ================================== ================================== ==================================
   DR-14 High     BIST interrupts a refresh, which   BIST start abandons the refresh    Bench run starting BIST during a
                  then resumes where it stopped. The and clears the contexts, busy      refresh. The outputs stay zero
                  bins written before BIST hold BIST bits, reservations and bin count.  with ``out_set`` 0 until the
                  patterns when the bank is marked   After BIST the latest committed    restarted refresh swaps in, and
                  complete, and they are swapped in  set refreshes from bin 0 (NSB      the weights then match the model.
                  as weights.                        Interface, section 4).

   DR-15 High     A commit held during a refresh     Three copies of a set, staging,    Bench run writing the staging
                  reads the configuration registers  pending and running. A commit      registers of a later set while a
                  when its refresh starts, so words  copies staging into pending in one commit is held. The held set must
                  written for the next configuration cycle (NSB Interface, section 4).  be used whole.
                  in the meantime are mixed into it.

   DR-16 Medium   The March and checkerboard         An alternate-bits pass and its     BIST unit simulation with a
                  backgrounds give all bits of a     complement, which makes the run    coupling forced between two bits
                  word the same value, so a bridge   18N = 9,216 cycles of operations   of one word in one macro model,
                  or coupling between bits of one    (section 8.1).                     expecting that macro and address.
                  word escapes.                                                         Bench BIST run with the cycle
                                                                                        count against 10,000.

   DR-17 Medium   Test mode holds all macro enables  Enables are held low only while    Scan patterns that write and read
                  low, so no production test reaches ``scan_en`` is 1, and              every macro through its functional
                  the macros' functional address,    ``A_BIST_EN`` is held low in test  port on the routed netlist, and a
                  data and mask inputs.              mode, so capture patterns can      run with a stuck address bit that
                                                     write and read through the         must fail (``macro-port``).
                                                     functional port (section 5.3, NSB
                                                     Interface, section 7).

   DR-18 High     A core reset while the BIST        Four cycles of loading after the   Bench run with ``rst_n`` pulses of
                  request is high starts a run,      internal reset ends, and an        minimum length while the request
                  because the two-cycle load window  acknowledge that follows the       is high, in each cycle of the
                  ends before the edge detector sees request level even when no run     handshake. No run starts and ack
                  the refilled synchronizer.         starts (section 7.3).              follows the request.

   DR-19 Medium   A configuration word in the first  ``in_frame`` marks the first beat  Bench run with ``in_frame`` on a
                  slot of a frame leaves the frame   whatever its tag. The swap takes   configuration word, checking the
                  start undefined, for the swap and  place there, and ``out_frame``     swap beat and ``out_frame`` with
                  for ``out_frame``.                 follows 8 cycles later with        ``out_valid`` low.
                                                     ``out_valid`` low (NSB Interface,
                                                     section 2.1).
   ===== ======== ================================== ================================== ==================================

3. Review of the clock tree change
==================================

The clock tree change of release 1.3 (plan, sections 10.1 and 10.2) was
reviewed in the same way, by a reviewer who had no part in it and had the
requirements, the plan and the layout of release 1.2. Its findings are
listed below.

.. table:: Review of the clock tree change

   ===== ======== ================================== ================================== ==================================
   ID    Severity Failing case                       Fix                                Covered by
   ===== ======== ================================== ================================== ==================================
   DR-20 Medium   The routed tree of release 1.2 had The offset is checked on the       Sign-off hold at fast, and the
                  a fast to slow ratio of 0.40, not  routed tree at both corners in     hold buffer classes of each run
                  0.45 to 0.48, so 1.25 ns at slow   each run. The new tree gave 0.46.  (``make excerpts``).
                  gives 0.46 to 0.54 ns at fast,     Hold cells cover the pins that
                  short of the 0.55 ns that the      fall short.
                  data and mask hold needs.

   DR-21 Medium   The offset counts from the mean    None in the tree. The pins that    Hold buffer classes, SRAM input by
                  register, while the registers that fall short take hold cells beside  macro kind, in each run.
                  drive the basis macros reach the   the basis macros. Tuning the
                  clock up to 0.17 ns earlier, so    offset for each macro against its
                  basis data pins fall 0.03 to 0.12  own input registers is left open.
                  ns short at fast.

   DR-22 Medium   Chain steps between a channel      None needed: the branches lie      Sign-off hold in ``shift``, and
                  branch and the rest of the tree    below the ``clk`` root, one tree   the scan shift through every chain
                  have no lockup latch, and their    in the sense of section 10.1, and  on the routed netlist.
                  shift hold margin at fast is about the flow repairs shift hold with
                  0.04 ns before repair.             ``scan_en`` left free.
   ===== ======== ================================== ================================== ==================================

The reviewer also found the read path table of section 10.2 still using
the old register branch, which was corrected. The offset of 1.0 ns had
itself failed once the channel registers were balanced (R26): 801 of the
ECO stage's hold buffers went to macro data inputs.

4. Review of the release 1.5 change
===================================

Release 1.5 widens the seam of the weight array, reorders the scan chains
within their strips and gives the basis and weight macros clock branches
of their own (plan, sections 8.2, 9.3 and 10.2). The table below gives the
failing cases that led to the change, DR-23 and DR-24, and the findings of
a review of it by a reviewer who had no part in it and had the
requirements, the plan and the change, DR-25 and DR-26.

.. table:: Review of the release 1.5 change

   ===== ======== ================================== ================================== ==================================
   ID    Severity Failing case                       Fix                                Covered by
   ===== ======== ================================== ================================== ==================================
   DR-23 Medium   The 4.8 um seam between the A and  The seam is 9.6 um, and the A      Floorplan check (a seam apart) and
                  B columns is the only path for     column stands 4.8 um further west. global route at three seeds, no
                  vertical wires across the array.   Each chain ends on the tree that   edge short of tracks.
                  It has a derated capacity of 11    reaches next farthest north, so
                  tracks and carried 11 to 19, 4     that no chain end wire crosses the
                  edges short at global route (R30,  array (DR-24).
                  R31).

   DR-24 Medium   Chains took their clock trees in   The serpentines run from the tree  Chain listing of each run: every
                  name order, so 13 ended on lane 1  that reaches farthest north to the chain ends within 350 um of the
                  in the south of the band. Their    next farthest.                     north edge. The project's chain
                  ``scan_out`` wires crossed the                                        check and the scan shift on the
                  array and the west corners, and                                       routed netlist.
                  one was the worst setup path of
                  release 1.4.

   DR-25 Medium   The offsets were held at slow      Least offsets at fast of 0.54 ns   The tree and ECO stages fail when
                  only, and hold binds at fast. The  (basis) and 0.49 ns (weight), from an offset is outside its tolerance
                  extracted offsets at fast are      the fast hold figures. Aims of     at slow or under its least offset
                  0.387 to 0.407 of those at slow,   1.50 and 1.35 ns. No step may take at fast, and a run with a raised
                  not 0.45 to 0.48, so a weight      an offset under its least at fast. least offset must fail.
                  offset of 1.15 ns gives 0.45 ns
                  at fast, 0.03 to 0.04 ns short on
                  every weight data and mask pin.

   DR-26 Medium   The clock figures took late        The figures give the offsets       The clock figures of the release
                  arrivals, 5% above the midway      between midway arrivals, and the   run against the ECO stage's own
                  ones that the tree stage and the   late ones beside them. The         measure.
                  port budgets count, so a basis     integration notes name the
                  offset of 1.487 ns printed as      arrivals they give.
                  1.561 ns, outside its window.
   ===== ======== ================================== ================================== ==================================

The reviewer found no fault in the seam's site grid, well and buried-layer
spacing, halos, supply stripes or vertical budget, in the chain lengths,
lockup latches and synchronizer pairs after the reorder, in the input
setup, read path and capture hold at the new basis aim, in the
convergence of either stage's offset loop, or in a register step at the
ECO stage, which moves the port budgets' reference with every register.

5. Review of the production test plan
=====================================

The plan's production test of the logic (plan, sections 8.3 to 8.7) was
read against the routed netlist of release 1.5, the constraints and the
integration notes before the pattern generator was written, by a reviewer
who had no part in the plan. The findings are listed below.

.. table:: Review of the production test plan

   ===== ======== ================================== ================================== ==================================
   ID    Severity Failing case                       Fix                                Covered by
   ===== ======== ================================== ================================== ==================================
   DR-27 High     Every scan-path pin took chain-    Only the shift-only path (scan     Classes of the transition report,
                  test credit for transition faults  inputs, cells between elements,    by reason.
                  too, though the flush runs at 25   lockup latches, ``scan_out``
                  MHz without capture and the at-    gates) is DI, at its rated shift
                  speed patterns never reach a scan  speed. Flop outputs are simulated.
                  input, reset or clock pin: 99,312  Clock-tree transitions are ND.
                  of 684,434 transition faults.      Nets that ``scan_en``, ``rst_n``
                  13,713 flops have a tied reset.    or a tie hold through launch and
                                                     capture are UT.

   DR-28 High     98,847 of 118,575 cells carry a    A cell without a unit name takes   The coverage report by unit.
                  synthesis or flow name such as     the unit of the first named cell,
                  ``_086926_``, so the report by     macro or port its output reaches,
                  unit could not be made, and the    else of its fan-in. The input port
                  unit list had no place for the     and configuration registers form a
                  input port and configuration       unit.
                  registers.

   DR-29 High     The protocol fixed only ``rst_n``  ``trst_n`` 1 and ``tck``,          The delivered patterns on the
                  and ``scan_en``. ``trst_n`` at 0   ``tap_tms`` and ``tap_tdi`` 0      routed netlist through the TAP
                  in a random fill clears            throughout the patterns, never     setup and the serial chains.
                  ``test_mode``, gating every        pattern bits. The reset pattern
                  ``scan_out`` to 0. The reset       holds ``rst_n`` low for 200 ns.
                  pattern's 40 ns pulse was under
                  the 200 ns minimum.

   DR-30 Medium   122 faults took chain-test credit  Clock buffers that clock only      The stuck-at fault list by class
                  that the flush cannot earn: 28     macros are not scan-path cells.    and reason.
                  macro-only clock buffers, lockup   A lockup latch held open is ND,
                  latch resets and enables, and      its tied reset stuck at 1 UT, and
                  ``test_mode`` stuck at 1 on the    the ``scan_out`` gates'
                  ``scan_out`` gates. ``A_BIST_EN``  ``test_mode`` input stuck at 1 UT.
                  stuck at 1 was called blocked,     ``A_BIST_EN`` stuck at 1 is a
                  and "tied pins are UT" named no    macro port fault. A tied pin is
                  polarity, which would have         UT only at its tie's value.
                  covered ``A_BM`` stuck at 0 on
                  896 pins.

   DR-31 Medium   The six antenna diodes have no     Cells without signal outputs are   The generator's run on the routed
                  function in the Liberty, so the    read as loads without a function.  netlist.
                  planned reader would stop on the   A diode's pin is a point of its
                  routed netlist, and they stopped   net, and a diode is not counted as
                  five input nets from collapsing.   a load when nets are collapsed.
   ===== ======== ================================== ================================== ==================================

6. Review of the release 1.8 change
===================================

Release 1.8 widens the seam of the weight array from 9.6 to 14.4 um (plan,
section 9.3). The table below gives the failing case that led to it,
DR-32, and the findings of a review of it by a reviewer who had no part in
it and had the plan, the scripts and both layouts, DR-33 and DR-34.

.. table:: Review of the release 1.8 change

   ===== ======== ================================== ================================== ==================================
   ID    Severity Failing case                       Fix                                Covered by
   ===== ======== ================================== ================================== ==================================
   DR-32 Medium   On the layout of release 1.7 the   The seam is 14.4 um, and the A     Global route at five seeds: none
                  seam's vertical edges at the       column stands another 4.8 um       short where the tree stage
                  array's south and north ends       further west.                      finished (R39), and the
                  carried 29 wires against a                                            floorplan check.
                  derated capacity of 16, and 3
                  were short of tracks (R36).

   DR-33 Low      Plan sections 9.2 and 9.3 gave     The figures restated from the      Floorplan report of R39.
                  the array as 842.8 um wide and     floorplan report, DR-09 given the
                  from x = 1,540 um, the layout      new seam, and R39 written.
                  847.7 um from 1,505 um; row DR-09
                  named the 9.6 um seam, and no
                  record held the figures.

   DR-34 Low      The change was judged at one       Seeds 2 to 5 run for both seams.   R39, section 3.
                  placement seed, where the seam of
                  9.6 um had left 18 edges short at
                  seed 5 of release 1.5's scripts
                  (R32).
   ===== ======== ================================== ================================== ==================================

The reviewer found no fault in the layout, the grid or the keep-outs. The
seeds of DR-34 showed the tree stage stopping on ``trst_n`` at three of the
eight other placements, which the tree script now prevents (R39,
section 3).

7. Results
==========

The test or run that covers each finding, and its result so far, are
listed below. Bench runs are those of the NSB testbench, run on the RTL of
commit 57ef775, where all eight pass. Runs R01 to R07 are recorded in
runs/, and the netlist checks ran on the routed netlist of run R07.

.. table:: Results by finding

   ====== ================================================== ==========================================
   ID     Test or run                                        Result
   ====== ================================================== ==========================================
   DR-01  Bench run workload, and the assertions on double   Pass. Assertions silent in every run
          requests and reads before writes
   DR-02  Bench run commits                                  Pass
   DR-03  Bench run commits                                  Pass, swaps occur under fast commits
   DR-04  Bench run nulls, bins 127 to 129                   Pass
   DR-05  Bench run nulls, full-scale worst weight           Pass, STATUS saturated stays 0
   DR-06  Bench run resets                                   Pass, no unbidden run
   DR-07  Bench run bist_stream, wrapper assertion           Pass, assertion silent in every run
   DR-08  Scan chain check on the routed netlist; sign-off   Pass. 6 pairs stitched as units, no chain
          crossings check (R07)                              ends on a first stage
   DR-09  Floorplan check and routing (R33)                  Pass. Router reports no violation; global
                                                             route leaves 1,460 edges over the
                                                             derated capacity, none short of tracks
                                                             (R39). Macros stand 4.8 um apart,
                                                             14.4 um at the A/B seam (DR-32), and
                                                             3.78 um between back-to-back rows,
                                                             and no row lies within one row of the
                                                             array's south and north faces, since
                                                             abutting macros and that row broke
                                                             M1.b, M2.b and NW.b1
   DR-10  Utilization by region (R07)                        Pass, application strip at 46.1%
   DR-11  Sign-off timing at slow and fast (R33)             Pass, worst hold +0.113 ns (fast), every
                                                             SRAM input above it; offsets 1.514
                                                             (basis) and 1.360 ns (weight) at slow,
                                                             0.630 and 0.550 ns at fast
   DR-12  IR script on both loads (R11, R33); locked limit   Pass. Streaming 174 mW, 8.61 mV; BIST
          tightened to 1.09% at the streaming power          255 mW, 8.88 mV; limit 24 mV
   DR-13  Utilization by region (R07)                        Pass, north pin field at 52.9%
   DR-14  Bench run bist_stream                              Pass
   DR-15  Bench run commits                                  Pass
   DR-16  Bench runs bist (9,276 cycles) and bist_fault;     Pass. The unit simulation with an
          netlist BIST with a fault in one macro model       intra-word coupling fault is not kept
   DR-17  Macro port scan test on the routed netlist (R33)   Pass, every functional pin both stuck-at
                                                             values, but weight A_MEN stuck at 1 shows
                                                             only through accesses during shift (all
                                                             16 macros here, 15 in R28), and B2's
                                                             A_MEN stuck at 1 only without them
   DR-18  Bench run resets                                   Pass
   DR-19  Bench run frames                                   Pass
   DR-20  Sign-off hold at fast, clock figures and hold      Pass with hold cells. Offsets at fast 0.630
          buffer classes (R33)                               and 0.550 ns, ratios 0.42 and 0.40; hold
                                                             +0.113 ns
   DR-21  Hold buffer classes (R26, R31, R33)                Pass since R33. The basis macros have a
                                                             branch of their own (DR-25), and 7 of the
                                                             layout's 968 hold buffers sit at basis
                                                             data inputs, against 458 of 1,381 in R31
   DR-22  Sign-off hold in ``shift``, scan shift on the      Pass. Hold +0.113 ns in ``shift`` at fast,
          routed netlist (R33)                               16 chains shift without mismatch
   DR-23  Floorplan check, global route at five seeds        Pass at seeds 1 to 4 (1,260, 992, 978 and
          (R32, R33)                                         1,066 edges over the derated capacity,
                                                             none short). At seed 5, 18 short in the
                                                             north-west corner and at the seam
   DR-24  Chain listing, chain check and scan shift on the   Pass. Chain ends 1,535 to 1,671 um up the
          routed netlist (R32, R33)                          1,882 um die; 30 lockup latches
   DR-25  Offset checks of the tree and ECO stages, and the  Pass. The check failed with the weight's
          check run with a raised least offset (R32, R33)    least offset raised to 0.60 ns
   DR-26  Clock figures against the ECO stage's own          Pass. Within 0.004 ns on the flow's
          measure (R32)                                      extraction (R32)
   DR-27  Transition report by reason (R34)                  Pass. DI only at the shift speed (31,516);
                                                             UT for nets held by scan_en, rst_n and
                                                             test mode (43,972) or ties (35,092); clock
                                                             tree ND (42,634). 89.07% test coverage
   DR-28  Coverage reports by unit (R34)                     Pass. 14 stuck-at faults left in no unit
   DR-29  Delivered patterns on the routed netlist (R34)     Pass. Every pattern of both sets, the
                                                             reset pattern among them, with 0 mismatches
   DR-30  Stuck-at fault list by class and reason (R34)      Pass. 30 lockup latch enables ND, macro-only
                                                             clock buffers ND, 896 A_BM stuck at 0 ND
                                                             (macro port)
   DR-31  Generator run on the routed netlist (R34)          Pass. Six diodes read, their pins joined
                                                             to their nets
   ====== ================================================== ==========================================
