..
   ----------------------------------------------------------------------
   r16_release.rst    Release run of the face-clear layout
   ----------------------------------------------------------------------

=============================================
R16. Release run of the face-clear layout
=============================================

R15 failed DRC on 264 NW.b1 markers along the weight array's south face.
The floorplan of commit db92fe3 cuts the rows within one row height of the
array's south and north faces, over the array's width and a macro gap
beyond each side, in the same loop that clears the macro gaps (15 gaps,
7 rows split). The floorplan check requires every gap and both face bands
to hold no row and no cell, and its bad twin, which puts one row back
under the south face, fails on that item.

The record of that layout was written in the project's checkout and
committed (8d85a37), the DRC row was taken out of signoff/pending
(15e126b), and ``make signoff`` was run from a clean clone of 15e126b
beside the lock folder, in a new build folder. The excerpt of the report
is r16_signoff_excerpt.txt.

1. Sign-off
===========

DRC and LVS passed, and with them every check but one. The lock was
compared this time and passed. The record check compared all 20 figures
with the committed record and passed.

.. code-block:: text

   PASS  lvs          11 of 11 items passed, 2353 s
   PASS  drc          3 of 3 items passed, 2508 s
   FAIL  electrical   36 of 37 items passed, 881 s
         fail port_buffers: 1 ports meet logic with no buffer or pad between: trst_n
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL nsb (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults

The face bands cleared every NW.b1 marker, and the deck's 590 rules found
nothing else. The kit's extra rules are not run in a release of this size.

2. Port buffer of trst_n
========================

The electrical item had passed in every earlier run. On this layout
``trst_n`` drove the reset pin of ``u_tap.tdo_q`` directly, beside a slew
buffer. The stage databases show the change in the clock tree stage:
after placement ``trst_n`` drove one buffer (``rebuffer15668``), and
after that stage's repairs it drove the register and ``load_slew40973``.
The setup repair there removed 2,549 buffers, among them the port's, and
the slew repair then split the port net.

The clock tree stage (commit c3d0962) now finds the single buffer of every
port other than the clock ports after ``buffer_ports``, stops with an
error where there is none, and sets the buffer and its port net
``dont_touch`` (279 held), which every later repair keeps. On the rebuilt
layout ``trst_n`` drives its buffer again.

3. Load capacitance at the slow corner
======================================

The sign-off electrical check alone (``signoff run --only electrical``)
on the layout of c3d0962 then failed two items:

.. code-block:: text

   FAIL  electrical   35 of 37 items passed, 899 s
         fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst rebuffer19361/Y 305.7 fF (at most 300)
         fail capacitance/capture/slow_1p08V_125C: 1 pins over; worst rebuffer19361/Y 305.7 fF (at most 300)

``rebuffer19361`` is an ``sg13g2_inv_1`` that drives the BIST enable
registers of four weight collars (elements 2 and 3 of both banks). Those
registers are held by case analysis in ``func`` and ``bist``, so only the
test modes check the net. The sign-off command's slow corner takes the
extraction rules' nominal capacitance times 1.12, and the flow repairs
against the nominal extraction, so a load of 273 fF passed the flow and
read 306 fF at sign-off. The same margin had been missed by chance before.

The repairs after placement now keep each load 15% under its limit
(``CAP_MARGIN`` in the flow settings, ``repair_design -cap_margin``), and
the ECO stage's repair runs on every layout, since a load under its limit
at the flow's extraction raises no violation count there. The closing
release run, after one more change, is R17.

4. Project checks
=================

The project's checks ran on the routed netlist of this layout as part of
the same ``make signoff``, and in the project's checkout before it. Every
check passed in both (chains, shift, BIST through the TAP, reset-x, IR of
both loads, floorplan, latency and the macro port test), every bad twin
failed as it must, and the hand-off views were written and read back
(``HANDOFF CHECK PASS``). The whole run took 79 minutes and ended with
``make signoff: FAIL`` for the electrical item alone.

5. Not run
==========

The hand-off views of this layout were written by the run but not
delivered, since R17 replaced the layout. The kit's extra DRC rules were
started on this layout outside the release run and stopped unfinished
when the layout changed; the release bars do not run them.
