..
   ----------------------------------------------------------------------
   r40_release.rst    Release run of release 1.8
   ----------------------------------------------------------------------

================================
R40. Release run of release 1.8
================================

Release 1.8 is the RTL of release 1.7 laid out with the wider A/B seam of
R39. This record covers ``make signoff`` from a clean clone of commit
18bc440, which holds the record of R39, beside the lock in an empty build
folder, the CI run of the same commit, and the pattern runs on its routed
netlist.

1. Sign-off
===========

``make signoff`` took 84 minutes 56 seconds, beside the CI run and the
pattern simulations, on the same 15 cores. It rebuilt the layout from
synthesis, ran the sign-off command at the release bars, then the
project's checks with the two pattern sets, which it made first, their bad
twins and the hand-off views with their check. The sign-off command passed
every check, the lock and the record among them (r40_signoff_excerpt.txt):

.. code-block:: text

   PASS  lvs          11 of 11 items passed, 1541 s
   PASS  drc          3 of 3 items passed, 1542 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS nsb: 30 passed; not applicable: frozen, rebuilt, levels, faults

The command listed nothing as pending, and tb/pending is empty. The routed
DEF of the release clone and that of the record run of R39 are the same
file (MD5 ``e8fe6008...``), so every layout figure of R39 is that of this
release, and so are the pattern sets (MD5 ``38c75f3e...`` and
``d3530464...``). The pin-order files are those of release 1.7, byte for
byte.

``make ci`` (15 steps) passed from a clean clone of 18bc440 with an empty
home folder in 15 minutes 33 seconds, beside the release run.

2. Project checks
=================

Every project check and every bad twin passed. The lines below are from
the release run's log.

.. code-block:: text

   chains: 16, 15607 flops, lengths 975 to 976, 33 lockup latches, 2 synchronizer first stages
   SCAN CHAIN CHECK PASSED
   SCAN SHIFT PASS
   done read 9308 clk cycles after the request
   BIST NETLIST PASS
   RESET X PASS: control outputs known for 400 cycles after reset
   load bist      VDD power  254.6 mW, at 1.25 times  318.2 mW: drop  7.17 mV (0.60%), limit 24.0 mV  pass
   IR BOTH PASS
   LATENCY PASS
   24 loads, 19584 bits compared of 19584 planned, 0 mismatches
   MACRO PORT PASS
   96 patterns, 1433412 bits compared, 0 mismatches
   96 patterns, 1353300 bits compared, 0 mismatches
   HANDOFF CHECK PASS
   make signoff: PASS

The planted fault of ``make checks-bad`` (``_088027_`` output Y stuck at
0, named for pattern 9) gave 1 mismatch in pattern 9. The hand-off check
passed 35 items on the views and failed on the bad copies, as it must,
the bad ``bist`` view's BIST enable among them.

3. Patterns
===========

On the routed netlist of R39, whose DEF is this release's, every pattern
of both sets passed through the TAP setup and the serial chains, and 200
detected faults of each set, drawn with seed 1 and each planted alone with
the pattern that the generator names for it, all gave mismatches:

.. code-block:: text

   stuck: 1545 patterns, 23048145 bits compared, 0 mismatches
   transition: 3773 patterns, 53135599 bits compared, 0 mismatches
   FAULTS 200 planted, 200 with mismatches
   FAULTS 200 planted, 200 with mismatches

50 faults of the stuck-at set's ND and AB classes (of 9,437), drawn with
seed 1 and each planted alone under the whole set, gave no mismatch, so
no disagreement with the generator's own simulation was found:

.. code-block:: text

   50 of 50 without mismatches

4. Density and extra DRC rules
==============================

The kit's density deck, with the command of R12, ran on the hand-off GDS
of the release clone (MD5 ``fd6c159b...``). It took 23 minutes beside the
other runs and failed the same nine rules as R33 and R38, every one below
a minimum.

.. table:: Density of release 1.8

   ========== ============ =================== =====================
   Layer      Limit        Global, R40         800 um windows below
   ========== ============ =================== =====================
   Activ      35% to 55%   34.66% (AFil.g)     none
   Metal1     35% to 60%   29.64% (M1.j)       none
   Metal2     35% to 60%   17.23% (M2.j)       26 (M2Fil.h)
   Metal3     35% to 60%   21.21% (M3.j)       23 (M3Fil.h)
   Metal4     35% to 60%   21.27% (M4.j)       23 (M4Fil.h)
   Metal5     35% to 60%   35.82%              none
   TopMetal1  25% to 70%   42.96%              none
   TopMetal2  25% to 70%   0.00% (TM2.c)       no window rule
   ========== ============ =================== =====================

The kit's extra DRC rules were started on the release clone's layout with
the sign-off command's DRC check alone (``signoff run signoff/nsb.toml
--only drc -j 8``) and had not ended when this record was written.

``make ci`` also passed its 15 steps from a clean clone of commit 15633e7,
which holds the tree stage's port buffer of commit 46400e3, with an empty
home folder, in 15 minutes 7 seconds.
