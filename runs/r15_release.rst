..
   ----------------------------------------------------------------------
   r15_release.rst    Closing release run from a clean clone
   ----------------------------------------------------------------------

=======================================
R15. Closing release run
=======================================

``make signoff`` was run from a clean clone of commit 85eb5ab in a new
build folder, with an empty home folder. It rebuilt the layout from the
committed files (synthesis to GDS), ran ``signoff run signoff/nsb.toml
--release``, which compares with the committed record, and then the
project's checks, their bad twins and the hand-off views. The excerpt of
the sign-off report is r15_signoff_excerpt.txt.

1. Sign-off
===========

Every check passed but DRC. The record check compared all 20 recorded
figures with the record written in R13 and passed. The lock check is N/A
in a clone outside the project's own folder, which has no lock to compare
with; ``signoff lock`` passes in the project's checkout.

.. code-block:: text

   PASS  lvs          11 of 11 items passed, 2472 s
   FAIL  drc          3 of 4 items passed, 2588 s
         fail rule/NW.b1: 264 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um'
              at (2248.78, 315.02) in nsb, (2184.15, 315.02) in nsb, (2203.82, 315.02) in nsb and 261 more
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL nsb (not signed off): 28 passed; failed: drc; not applicable: lock, frozen, rebuilt, levels, faults

The macro gaps of R13 cleared every M1.b and M2.b marker and the NW.b1
markers between back-to-back rows. The NW.b1 markers left lie along the
south face of the weight array, between y = 314.1 and 315.9 um, over the
width of both columns, and one beside the east edge of B(0). That face is
not a pin edge and has no keep-out: the cell row below the array ends
2.18 um under the macros, and the PWell between the cells' NWell and the
macros' is narrower than the 1.8 um of NW.b1. Whether the 788 NW.b1
markers of the abutting layout (R13) included this face was not checked.

The sign-off command's own IR check, at the streaming workload's power
with the 30 TopMetal1 pin shapes of each rail as sources, is listed below
beside the project's figures for the same load. The project's script reads
about twice the drop: its solver takes Metal1's resistance from the
signal-wire RC file (R11), and it places the macros' estimated load on
their pins.

.. table:: Static drop at the streaming load

   ===== ================================ =========================================
   Net   Sign-off ``ir``, at the load      Project ``ir-both``, at the load (1.25x)
   ===== ================================ =========================================
   VDD   3.28 mV, 0.274% (limit 1.09%)    6.13 mV (7.66 mV), 0.51%
   VSS   2.85 mV, 0.237% (limit 1.09%)    5.98 mV (7.47 mV), 0.50%
   ===== ================================ =========================================

2. Project checks
=================

Every project check passed on the routed netlist of the rebuilt layout,
and every bad twin failed as it must. The figures are those of R14
(chains 975 and 976 with 31 lockup latches, shift with no mismatch, BIST
done 9,308 cycles after the request, the fault in macro 17 located at
word 90, reset-x, latency 8 on 20,224 outputs, macro port test on 19,584
bits) and of R13 for IR (8.09 mV of 24 mV at 1.25 times the BIST load).
The hand-off views were written from the rebuilt layout and read back
(``HANDOFF CHECK PASS``), and each of the 16 bad views failed.

3. Fix and what remains
=======================

A fix was built in a scratch checkout but is not in the repository: the
floorplan also cut the two rows under the weight array's south face and
over its north face, over the array's width and 4.8 um beyond each side,
in the same way as the rows in the macro gaps. That layout routed with no
router violation. The checks that give the record read setup +0.769 ns
and hold +0.066 ns on it (hold lower than the +0.111 ns of R15, not
traced), and its DRC run had not finished when the work stopped. The
release is not signed off until a whole run gives SIGNOFF PASS.
