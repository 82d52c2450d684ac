..
   ----------------------------------------------------------------------
   r21_repeat_release.rst    Release run at the commit that lists the bench miss
   ----------------------------------------------------------------------

========================================================
R21. Release run at the commit that lists the bench miss
========================================================

After R19, signoff/pending gained the project's own row for the bench
miss of R20, the hand-off rule names its SPEF files from the corner list,
and a comment in the flow's settings changed, which makes every layout
stage run again. ``make signoff`` was run from a clean clone of commit
5e2dcb6 beside the lock folder, in an empty build folder, and CI from
another clean clone with an empty home folder, side by side.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1454 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS nsb: 30 passed; not applicable: frozen, rebuilt, levels, faults
   HANDOFF CHECK PASS
   handoff-check-bad: the check failed the bad views, as it must
   make signoff: PASS

The run took 47 minutes 31 seconds. Every project check passed and every
bad twin failed as it must. The project's pending row does not change the
sign-off command's verdict. The routed DEF of both clones was the same
file as that of R19, so release 1.0 stays the layout of R19 and every
figure of R19 holds for this commit. ``make ci`` passed its 14 steps in
12 minutes.
