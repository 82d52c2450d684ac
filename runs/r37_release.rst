..
   ----------------------------------------------------------------------
   r37_release.rst    Release run of release 1.7
   ----------------------------------------------------------------------

================================
R37. Release run of release 1.7
================================

Release 1.7 is the RTL of d60bed3, with the commit take and the TAP
update edge mended (R36), laid out with the scripts of release 1.5. This
record covers ``make signoff`` from a clean clone of commit 9b41e64, which
holds the record of R36, beside the lock in an empty build folder, and
the CI run of the same commit.

1. Sign-off
===========

``make signoff`` took 73 minutes 49 seconds, beside the CI run and the
pattern simulations of R36, on the same 15 cores. It rebuilt the layout
from synthesis, ran the sign-off command at the release bars, then the
project's checks with the two pattern sets, which it made first, their
bad twins and the hand-off views with their check. The sign-off command
passed every check, the lock and the record among them
(r37_signoff_excerpt.txt):

.. code-block:: text

   PASS  lvs          11 of 11 items passed, 1514 s
   PASS  drc          3 of 3 items passed, 1552 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS nsb: 30 passed; not applicable: frozen, rebuilt, levels, faults

The command listed nothing as pending, and tb/pending is empty. The
routed DEF of the release clone, of the CI clone and of the working
checkout of R36 are the same file (MD5 ``99c4c849...``), so every layout
figure of R36 is that of this release.

``make ci`` (15 steps) passed from a clean clone of 9b41e64 with an empty
home folder in 15 minutes 29 seconds, beside the release run.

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
   load bist      VDD power  254.2 mW, at 1.25 times  317.8 mW: drop 11.56 mV (0.96%), limit 24.0 mV  pass
   IR BOTH PASS
   LATENCY PASS
   24 loads, 19584 bits compared of 19584 planned, 0 mismatches
   MACRO PORT PASS
   96 patterns, 1433412 bits compared, 0 mismatches
   96 patterns, 1353398 bits compared, 0 mismatches
   HANDOFF CHECK PASS
   make signoff: PASS

BIST ran through the TAP on the final netlist, with BIST_CTRL now taking
the falling ``tck`` edge, and done was read 9,308 ``clk`` cycles after
the request, within the 10,000 of the specification. The two pattern
lines are the first 64 patterns and 32 sampled ones of the stuck-at and
at-speed sets, each after the 222 setup vectors with no ``tap_tdo``
mismatch. The sets that the release run made are the same files as those
of R36 (MD5 ``0c3be992...`` and ``728aa1cc...``), whose every pattern
passes on the routed netlist. The planted fault of ``make checks-bad``
(``_087895_`` input A1 stuck at 0, named for pattern 20) gave 1 mismatch
in pattern 20. The hand-off check passed 35 items on the views and failed
on the bad copies, as it must.

3. Not run
==========

The kit's extra DRC rules and its density deck were not run on this
layout. The bench from two-state starts ran after this run and led to
commit d4caaa8, which changes one assertion and leaves the netlist the
same (R36, section 6).
