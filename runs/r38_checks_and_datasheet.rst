..
   ----------------------------------------------------------------------
   r38_checks_and_datasheet.rst    Release 1.7: further checks, datasheet
   ----------------------------------------------------------------------

===============================================
R38. Release 1.7: further checks and datasheet
===============================================

This record covers the checks that release 1.7 had left out, the project's
checks after their results were tied to content, a probe of NSB Interface
against the RTL and a comparison of the integration notes with the views. The layout is that of release 1.7: every run
below used the working checkout's routed DEF, which is the release's file
(MD5 ``99c4c849...``, R37). No RTL, test, constraint or layout script
changed.

1. Extra DRC rules and density
==============================

The kit's extra DRC rules ran with the sign-off command's DRC check alone
(``signoff run signoff/nsb.toml --only drc -j 6``), which runs them on a
layout of this size outside a release run. All parts ended after 61
minutes with no marker:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3689 s
   pass deck: ran 862 KLayout rules; markers in .../signoff/drc_extra/drc

The kit's density deck, with the command of R12, ran on the hand-off GDS
(the routed GDS with the macros merged, MD5 ``70b02bc6...``). It took 18
minutes and failed the same nine rules as R33, every one below a minimum.

.. table:: Density of release 1.7

   ========== ============ =================== =====================
   Layer      Limit        Global, R38         800 um windows below
   ========== ============ =================== =====================
   Activ      35% to 55%   34.69% (AFil.g)     none
   Metal1     35% to 60%   29.65% (M1.j)       none
   Metal2     35% to 60%   17.22% (M2.j)       26 (M2Fil.h)
   Metal3     35% to 60%   21.25% (M3.j)       22 (M3Fil.h)
   Metal4     35% to 60%   21.39% (M4.j)       22 (M4Fil.h)
   Metal5     35% to 60%   35.86%              none
   TopMetal1  25% to 70%   42.96%              none
   TopMetal2  25% to 70%   0.00% (TM2.c)       no window rule
   ========== ============ =================== =====================

The block is still delivered without fill, and the chip's fill must cover
it (doc/integration.rst, section 7).

2. Two-state starts
===================

``make bench-two-state`` ran only the workload run, and the other eight
runs of R36, section 6, were run by hand. It now runs all nine bench runs,
each with the arguments of its Verilator run, from two-state random starts
1 to 32 (commit ae066e9). On the RTL of this release all 288 runs passed
in 67 s, four at a time. On a copy of the RTL of d60bed3 the two
``bist_stream`` runs tried (starts 1 and 2) failed on the STATUS
assertion and the target failed, as the runs by hand had in R36:

.. code-block:: text

   bist_stream.s1: FAIL (exit 1, last line: BENCH PASS)
   ERROR: rtl/solver_ctrl.sv:952: [ProcAssertFail] concurrent assertion failed
   bench-two-state: 2 of 4 runs failed

3. Results by content
=====================

The checks' netlist, the IR check's workload window and both pattern sets
were made again when an input file was newer, so a fresh checkout made
the patterns again. Each now keeps a hash of its inputs' content beside it
(commit 8f57fa5). Under the new rule the generator made both sets again
once, giving the same files as R36 (stuck-at MD5 ``0c3be992...``,
at-speed ``728aa1cc...``). After the netlist, the chain order and the
generator's sources were touched, ``make atpg`` rebuilt the generator and
made no set again. ``make checks`` then passed every check in 13 minutes,
with the workload window simulated again and the IR figures of R37
(11.56 mV with BIST and 11.29 mV streaming, on VDD).

``make ci`` passed its 15 steps from a clean clone of commit 95aa31c with
an empty home folder in 11 minutes.

4. Datasheet against the RTL
============================

Each statement of NSB Interface was checked by simulation of the RTL in
Verilator, judged at the ports and through TAP reads, with internal
registers used only as timing references. Sections 2 to 4 were driven
from stimulus files, with every beat compared with the reference model and
475 checks in the last run. Sections 5 to 7 were driven with ``tck`` and
``clk`` asynchronous at up to ten phase pairs, against a reference TAP
that follows IEEE Std 1149.1, clause 6, checked at every ``tck`` period.
The probes are not committed.

Every statement held except those below, which the text now states as
the RTL behaves (commits 95aa31c and b00a2ed). No RTL fault was found.

.. table:: Statements changed

   ============================== ===================================== ======================================
   Statement                      Case that broke it                    Now
   ============================== ===================================== ======================================
   A commit to a block with no    A commit during a BIST run waited     BIST named beside refresh and
   refresh starts at once         6,300 cycles for the run's end        complete bank
   A refresh always runs to its   BIST and ``rst_n`` stop it            A commit never stops it
   end
   Swap row of section 3.2        A frame beat sampled at the marking   Stated by the mark and by T
                                  edge swaps at once
   A new commit within two        Whose refresh times was not said      The running set's and its own
   refresh times
   Outputs zero from the next     The beat after the Update-DR still    From the beat sampled as busy
   beat after BIST starts         carried the set                       rises
   STATUS refresh falls one       With a pending set and a frame on     Stays 1 when the next refresh
   cycle after complete           the next beat it never fell           starts one cycle later
   BIST_CTRL refused while        A write 3 to 70 ns after ``rst_n``    Refused from the second rising
   ``rst_n`` is low               fell was taken; STATUS bit 11 read 0  ``tck`` edge; the early write
                                                                        starts no run
   Start by writing 1 while ack   A write up to 75 ns after ``rst_n``   Also STATUS bit 11 must read 0
   reads 0                        rose was refused, with ack 0
   A request that rises while     A write landing 0.3 to 14.6 ns        A request seen after busy falls
   busy is ignored                before busy fell started a second     starts a run; wait for done
                                  run
   Run starts within four cycles  Busy rose at edge 3, ``A_BIST_EN``    Each edge given, and the bound
   and ends within 10,000         at edge 8; the bound assumed reads    for back-to-back reads
                                  back to back
   ``tap_tdo`` 0 in other states  Holds the last bit for half of Exit1  From the falling edge
   ``trst_n`` 100 ns so that      5 ns also cleared the request         Reason taken out; ``tck`` must
   ``clk`` sees the request fall                                        not rise within 10 ns
   Every register reset           Datapath registers have no reset      Control registers; examples
   Every macro enable low in      ``A_REN`` and ``A_WEN`` are not       ``A_MEN`` and ``A_BIST_MEN``
   shift
   Capture as in mission mode     BIST in test mode fails every macro   BIST named as the exception
   ============================== ===================================== ======================================

Two cases are weaknesses of the design rather than of the text, and are
listed as open. A BIST request written within about 15 ns of the end of a
run starts a second run that the host cannot foresee, because
BIST_STATUS shows busy two ``tck`` periods late. A BIST_CTRL write up to
about 115 ns after ``rst_n`` rises is refused while ack already reads 0.
The interface tells the host to wait for done and for STATUS bit 11.

5. Integration notes against the views
======================================

Every figure and statement of doc/integration.rst was compared with the
hand-off views of release 1.7 (whose checksums in ``views.txt`` all
held), the layout reports, the IR log and the records. Eleven figures or
statements disagreed and eleven could be read two ways. The pin positions
of six east groups (3.8 to 7.6 um) and of the north field (2.4 um) were
those of an earlier layout, the density paragraph still said the deck had
not run on release 1.7, and the stuck-at table lacked the two ND faults of
class test enable. The clock reference now names the mean arrival without
derates (2.799 and 1.180 ns on ``clk``) that the port budgets use, and the
port-register skew its shift and capture figure (0.147 ns at slow). The
notes were mended in commits 528155c and fdf1839.

The notes said that the hand-off check compares the case values of each
mode, but it did not compare the BIST enable in the ``bist`` view. Commit
49d38f1 adds it. ``make handoff-check`` passes on the release views with
``u_mbist.bist_en 1`` in ``bist``, and the bad ``bist`` view of ``make
handoff-check-bad``, which now also holds the enable at 0, fails:

.. code-block:: text

   FAIL sdc-modes nsb_bist.sdc: scan_en 0, u_tap.test_mode_q 0, u_mbist.bist_en 1, u_mbist.bist_en held at 0, not 1
   handoff-check-bad: the check failed the bad views, as it must

6. Not run
==========

The mix of old and new values of a multi-bit STATUS field during
Capture-DR was not probed, since the simulator has no metastability.
STATUS bit 10 was set only by forcing a multiplier's clip flag, because no
legal set clips. The scan chains are stitched after placement, so the RTL
probe did not reach them; they are checked on the routed netlist by
``make checks``. No sign-off run was made, since the layout and the RTL
are those of release 1.7.
