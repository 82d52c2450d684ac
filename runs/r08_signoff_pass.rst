..
   ----------------------------------------------------------------------
   r08_signoff_pass.rst    Whole sign-off run after the stale rows went
   ----------------------------------------------------------------------

=======================================
R08. SIGNOFF PASS
=======================================

R07 passed every check but failed on pending rows under which nothing
failed any more. Commit 62b08c3 removed those rows, named the bench's
macro model in the configuration, added the bist_fault run and fixed the
outline as two goals. ``make signoff`` was run on it (the layout of R07,
unchanged, so no stage was redone) and gave SIGNOFF PASS on 29 checks
with none failing (79 minutes). The record check is not applicable in a
run that writes the record, and runs/signoff.csv came out unchanged. An
excerpt is in r08_signoff_excerpt.txt.

.. code-block:: text

   PASS  slack        78 of 78 items passed, 396 s
   PASS  drc          3 of 3 items passed, 4350 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS nsb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's checks that followed in the same make call passed again.
``make checks-bad`` had been run on the same netlist before, and each of
its seven bad inputs failed as it must.

The figures are those of R07 (setup +0.747 ns, hold +0.035 ns, 186.4 mW,
0 DRC markers). Sign-off notes what it left out: the macros are black
boxes to DRC and LVS, density was not checked, the logic check rests 4 of
51,655 compare points on 20,000 random cycles, and equivalence compares
only with ``scan_en`` at 0.

Not in this run: the macro model's check of the BIST sequence, which came
later (commit cd902b6) and was run with ``--only design,bench,gatesim,
mutants,rtl`` (all passed, 30 of 30 mutants caught).

R09. Confirmation at the final scripts
======================================

``make signoff`` was run again at commit cab4963, which adds the macro
model's BIST sequence check, the hand-off views, CI through routing and the
ECO stage's date fix to R08. The ECO stage ran once more, because its
script changed, and gave the same database. The run gave SIGNOFF PASS on
29 checks again (90 minutes with the project's checks), and every
project check passed, the macro port test included (19,584 bits, no
mismatch). runs/signoff.csv came out unchanged.

.. code-block:: text

   SIGNOFF PASS nsb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SCAN SHIFT PASS
   BIST NETLIST PASS
   RESET X PASS: control outputs known for 400 cycles after reset
   IR BOTH PASS
   LATENCY PASS
   MACRO PORT PASS
