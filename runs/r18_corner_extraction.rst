..
   ----------------------------------------------------------------------
   r18_corner_extraction.rst    Repeat release run, flow extraction by corner
   ----------------------------------------------------------------------

=====================================================
R18. Repeat release run and extraction by corner
=====================================================

R18 repeated the release run of R17 on a new build machine, from a clean
clone of commit 97d84af (the layout of 2a1834c with later documents). It
passed. Its reports were then used to measure how far the flow's own
timing stood from sign-off's, which R17 had left as an open item, and the
flow's extraction was changed at the cause.

1. Repeat release run
=====================

``make signoff`` ran from a clean clone of 97d84af beside the lock folder,
in an empty build folder, with the flow at 8 threads. It took 48 minutes,
against 76 for R17 on the earlier machine.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1472 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS nsb: 30 passed; not applicable: frozen, rebuilt, levels, faults
   HANDOFF CHECK PASS
   handoff-check-bad: the check failed the bad views, as it must
   make signoff: PASS

Every project check and bad twin gave the result it must. CI (``make
ci``, 14 steps) passed from another clean clone of the same commit with an
empty home folder in 11 minutes. The routed DEF of the two clones was the
same file, byte for byte, so the flow repeats at its fixed thread count.

2. Flow timing against sign-off
===============================

The ECO stage extracted the routed layout once with the kit's rules and
read that SPEF into both corners. The kit's rules hold one nominal process
model, and the sign-off command takes 1.12 times their capacitance at the
slow corner and 0.88 times at the fast one (its ``corners`` note). The
flow therefore repaired and reported setup on wires 12% lighter than
sign-off's, and hold on wires 12% heavier. The worst sign-off paths of
the R18 layout were read again in the flow's own timing session at the
flow's parasitics:

.. table:: Slow setup slack of the worst sign-off paths, R18 layout

   ========================================== ============ ============
   Endpoint                                   Flow         Sign-off
   ========================================== ============ ============
   Weight macro B(1) element 0, ``A_MEN``     +1.074 ns    +0.541 ns
   Weight macro B(1) element 1, ``A_MEN``     +1.074 ns    +0.540 ns
   ``u_solver.u_ctrl.basis_wdata[251]``       +0.853 ns    +0.586 ns
   ========================================== ============ ============

The ``A_MEN`` path runs from the bank select register through two
inverters that drive 260 and 224 fF at slews over 0.8 ns, so the extra
capacitance costs each stage several times its own share and lengthens the
macro's setup time through the slew at its pin.

3. Fix
======

The ECO stage now writes a copy of the kit's rules for each corner into
the layout folder, with every coupling and fringe capacitance scaled by
the corner's factor (1.12 slow, 0.88 fast) and the resistance kept, and
extracts each corner with its own copy (``write_corner_rules`` and
``extract_corners`` in the flow's procedures, ``CORNER_CAP_SCALE`` in the
settings). Every repair of the stage, and its final report, then works on
sign-off's corners. The hand-off writes a SPEF for each corner in the same
way (``nsb_slow.spef``, ``nsb_fast.spef``), and each Liberty view and mode
SDC is written from its own corner's SPEF.

On the layout of the fix, built in a working checkout and timed by the
sign-off command alone (``--only slack``), the same paths read as below.

.. table:: Slow setup slack after the fix

   ========================================== ============ ============
   Endpoint                                   Flow         Sign-off
   ========================================== ============ ============
   Weight macro B(1) element 0, ``A_MEN``     +0.568 ns    +0.535 ns
   Weight macro B(1) element 1, ``A_MEN``     +0.570 ns    +0.536 ns
   ``u_solver.u_ctrl.basis_wdata[251]``       +0.535 ns    +0.586 ns
   ========================================== ============ ============

The flow now stands within 0.05 ns of sign-off on these paths, on either
side. The flow's own worst slow path is ``scan_out[11]`` at +0.418 ns,
held by the flow to half the ``func`` period, a budget that sign-off's
modes do not set. Hold at fast was +0.108 ns in both timings.

The layout itself changed only in the ECO stage's repairs, as below.

.. table:: ECO stage before and after the fix

   ================================= ============ ============
   Figure                            R18 layout   Fix
   ================================= ============ ============
   Hold endpoints under the margin   149          274
   Hold buffers inserted             1,714        1,821
   Cells resized by hold repair      206          381
   Load repairs (buffers, resized)   0, 0         4, 5
   Cells after routing, no fill      118,950      119,061
   Setup, sign-off                   +0.540 ns    +0.535 ns
   Hold, sign-off                    +0.108 ns    +0.108 ns
   ================================= ============ ============

The record of the new layout was written by the sign-off command's record
run in that checkout (14 checks passed) and committed (15fe5d6). The
release run of that commit is R19.

4. Not run
==========

The kit's extra DRC rules were started on the R18 layout and stopped when
the layout changed; they were started again on the layout of the fix.
