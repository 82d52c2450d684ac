..
   ----------------------------------------------------------------------
   r06_mutants.rst    Fault models for the BIST survivors
   ----------------------------------------------------------------------

=======================================
R06. Mutants with macro fault models
=======================================

R03 left six survivors. Four of them (4, 30, 105 and 108) change only what
the BIST collars write to or compare from the macros, so they show only with
a failing macro or at the macro pins. Mutant 9 changes only the ``A_MEN``
pin of B0, and mutant 98 only the reservation table of the solver.

The testbench cannot reach either place. The sign-off function forbids a
bench to reach inside ``dut`` (its design check counts such places as
``bench/inside``, and CI runs that check), and the mutants and gate-level
runs simulate flattened netlists, in which the collars no longer exist and
a macro stands as ``\u_basis_mem.gen_macro[0].u_ram.u_macro``. A fault
forced through a hierarchical path would therefore break the build of
every mutant run.

1. Fix
======

The faults are injected by a model of the two macro types instead. The
model ``tb/sram_models.sv`` wraps the kit's behavioural core, so a
fault-free macro behaves exactly as the kit's model. It reads
``+sram_fault_M=RUN:WORD:BIT:VALUE`` and makes bit BIT of word WORD of macro
M (numbered as in BIST_STATUS) read VALUE during BIST run RUN. It takes M
from its instance path, which is the same in the RTL and in every netlist.
It also checks the datasheet rule of plan section 5.3 (no access in the
cycle next to an ``A_BIST_EN`` change), which the wrapper assertion checks
in the RTL but which the mutant runs lose with the assertions. Only the
cycle after a fall is checked, because ``rst_n`` lowers ``A_BIST_EN`` in
the middle of an access when it abandons a run.

The new bench run ``+test=bist_fault`` runs BIST three times through the
TAP, with the faults below, and derives each expected result from the
March C- sequence of plan section 8.1 and the BIST_STATUS and BIST_FAIL
tables of the interface document.

.. table:: Faults of the bist_fault run

   ===== ======== ====== ==== ===== =========================================
   Run   Macro    Word   Bit  Reads Expected
   ===== ======== ====== ==== ===== =========================================
   1     B1 (1)   90     37   1     Flags 1, 8 and 17, pass 0, first fail
   1     17       90     9    1     macro 1 address 90 (1 and 17 fail in the
   1     8        12     20   0     same read; 8 fails later, in r1)
   2     B5 (5)   300    50   0     Flag 5 only, first fail macro 5 address 300
   3     None                       Pass, no flag, BIST_FAIL valid 0
   ===== ======== ====== ==== ===== =========================================

``run_bist`` now takes the expected flags and first failing read. Its
existing calls expect none, so the seven runs check what they checked
before.

2. Figures
==========

The sign-off command was run with ``-j 4``. ``--only bench`` passed its 11
items with the seven runs of ``design.json`` (7.0 s of simulation), and
``--only design`` passed with 0 places where the bench reaches inside the
design. ``--only mutants,coverage`` then gave:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 65 s
   PASS  mutants      2 of 2 items passed, 475 s
   figures: lines_percent=98.05 branches_percent=96.162 mutants_percent=90 control_mutants_percent=85

These are the figures of R03, with the same six survivors, because
sign-off still simulates the kit's macro model and the new run is not in
its list (section 3). The same checks were run on a trial configuration
under ``build/hB/trial``, equal to ``signoff/nsb.toml`` but for the model
named in both ``[[macro]]`` entries, and with the run added to a copy of
``design.json``:

.. code-block:: text

   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        12 of 12 items passed, 68 s
   PASS  coverage     3 of 3 items passed, 79 s
   PASS  mutants      2 of 2 items passed, 419 s
   note: survivor 4 (all): rtl/mbist_collar.sv:40: ... u_basis_mem.gen_macro[1].u_collar.checkerboard
   note: survivor 98 (control): rtl/solver_ctrl.sv:618: ... u_solver.u_ctrl.basis_table

The results are compared in the table below.

.. table:: Before and after

   ===================== =============== =============== ===============
   Figure                R03             Committed runs  With the model
   ===================== =============== =============== ===============
   Mutants, all          27 of 30        27 of 30        29 of 30
   Mutants, control      17 of 20        17 of 20        19 of 20
   Survivors             4 9 30 98 105   4 9 30 98 105   4 98
                         108             108
   Lines covered         98.05%          98.05%          98.67%
   Branches covered      96.16%          96.16%          96.77%
   Bench simulation      6 s             7.0 s           6.6 s, 8 runs
   ===================== =============== =============== ===============

Mutants 30, 105 and 108 were caught by ``bist_fault``, and mutant 9 by the
model's enable rule in ``bist`` (``access next to an A_BIST_EN change
(A_MEN 1 A_BIST_MEN 0, before 1)``). With the kit's model, ``bist_fault``
fails as it must (``BIST pass 1, fail flags 0000000000000000000000,
expected pass 0 and flags 0000100000000100000010``). ``make bench``
builds with the model and passes all eight runs.

3. Adoption
===========

The configuration now names the model in both ``[[macro]]`` entries and
lists the run among the bench's plusargs, which must land together: the run
fails on the kit's model and would then also stop the mutants check.
``signoff run --only design,bench,gatesim,macros,mutants,coverage,rtl`` on
the committed configuration passed every check (bench 12 items, gatesim 16,
macros 11, logic check 7), with survivors 4 and 98 alone.

.. code-block:: text

   +test=bist_fault +seed=1 +sram_fault_1=1:90:37:1 +sram_fault_17=1:90:9:1 +sram_fault_8=1:12:20:0 +sram_fault_5=2:300:50:0

4. Open
=======

Mutant 4 inverts the checkerboard of B1 in both its writes and its
compares, so B1 still passes with any fault that March C- finds first,
which covers every stuck-at, transition and coupling fault between two
cells. It needs a monitor of the data at the BIST pins, which the model
could pass to the bench only through a package in a bench file of its own.
The model now checks the BIST sequence itself, which catches it (section 5).

Mutant 98 adds read reservations to steps that make no basis access. The
refresh took 20,225 cycles in the workload run with and without it, and
every committed set of the seven runs reached the outputs on the same
cycle, so no bound on ``refresh_cycles`` can catch it. It is likely equivalent at the pins, but
the proof did not finish within its minute.

After a failing run, a passing run leaves the macro and address fields of
BIST_FAIL as the failing run set them, with valid 0 (``0b2c`` after run 2
above). The interface document defines valid alone for that case, so the
bench checks valid there and keeps its check of the whole register for
runs with no earlier failure.

The interface document now says that BIST_FAIL's macro and address fields
have a meaning only while valid is 1.

5. Pass sequence at the macro pins
==================================

Mutant 4 writes and compares the inverse checkerboard at B1, which shows
only in the data at the macro's BIST pins. The model now follows each BIST
run of its own macro at those pins and checks every write against the
background of plan section 8.1. A run is followed from a rise of
``A_BIST_EN`` that the model saw at a clock edge. From there, each access
with ``A_BIST_MEN`` high must be the next operation of the 14 elements of
March C-, checkerboard and alternate bits, at the next of the macro's 512 or
256 words in the element's direction, and each write must carry the
element's background. Word a of the checkerboard holds a[1] xor a[0] in
every bit, bit j of the alternate bits holds j mod 2, and the inverse
elements hold the complements. An access after the last read of a run is
an error too. A fall of ``A_BIST_EN`` ends the run without a check, because
``rst_n`` abandons runs.

The elements are told apart by their place in the run, since half of the
checkerboard words are solid and look like March C- data. The previous
level of ``A_BIST_EN`` starts high in the model, so a macro found enabled
at power-up is not taken for a run. Random stimulus that never starts BIST
cannot produce the 10N accesses of March C- in order, so the data check
never begins there.

The check was seen to fail on three bad inputs. Mutant 4 was caught in
the ``bist`` run of the mutants check, and two altered copies of the RTL,
built under ``build/hE/scratch``, failed ``bist`` as well:

.. code-block:: text

   mutant 4:           u_basis_mem.gen_macro[1].u_ram.u_macro.u_model: BIST write of ffffffffffffffff to word 0 in 'up w CB', expected 0000000000000000
   element 3 counts up: u_basis_mem.gen_macro[0].u_ram.u_macro.u_model: BIST read of word 0 out of sequence, expected read of word 511 in 'down r0 w1'
   a 15th element:     u_basis_mem.gen_macro[0].u_ram.u_macro.u_model: BIST access to word 0 after the last element

A copy of the model that printed each completed run showed every run that
finished followed in full on all 22 macros: 1 in ``bist``, 1 in
``bist_stream``, 3 in ``bist_fault`` and 7 in ``resets``. The other 9 runs
of ``resets`` are abandoned by ``rst_n`` pulses.

``signoff run --only design,bench,gatesim,mutants,rtl -j 4`` passed on the
committed configuration with the changed model (design 14 items, bench 12,
gatesim 16, logic check 7), while a whole sign-off run shared the machine:

.. code-block:: text

   PASS  gatesim      16 of 16 items passed, 394 s
   PASS  rtl          7 of 7 items passed, 597 s
   PASS  mutants      2 of 2 items passed, 602 s
   note: survivor 98 (control): rtl/solver_ctrl.sv:618: the value after 'MODE_UPDATE, MODE_INNER: begin' stuck at 1, in the logic of u_solver.u_ctrl.basis_table

The figures are compared in the table below.

.. table:: Mutants with the pass sequence check

   ===================== =============== ===============
   Figure                Before          With the check
   ===================== =============== ===============
   Mutants, all          29 of 30        30 of 30
   Mutants, control      19 of 20        19 of 20
   Survivors             4 98            98
   Bench simulation      6.6 s           7.8 s
   ===================== =============== ===============

Mutant 98 gives read reservations to norm and taper steps, which make no
basis access. The functional accesses of all 22 macros were logged through
a copy of the model on the flattened netlist of the mutants check, for the
eight runs with and without the mutant. They differ in ``workload``,
``nulls`` and ``bist_stream``, where the phantom reservations hold back
later steps by a few cycles, and they are identical in
``commits``, ``resets`` and ``frames``. The last shadow weight write of a
full refresh comes 6 cycles later (cycle 20,491 of ``workload`` instead of
20,485), yet the new set still reaches the outputs on the same cycle, with
``refresh_cycles`` 20,225, because the bank swap waits for a frame start.
Plan section 4 fixes neither the issue cycle of a step nor the length of a
refresh, only the bound of 47,250 lane cycles, which the mutant meets at
40,450. No rule of the specification is broken at the pins, so
mutant 98 remains a survivor. Only a recorded schedule of the present RTL
would catch it, and that would test the RTL against itself.
