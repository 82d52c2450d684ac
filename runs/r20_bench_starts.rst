..
   ----------------------------------------------------------------------
   r20_bench_starts.rst    Bench from the random starts that R10 saw fail
   ----------------------------------------------------------------------

=====================================================
R20. Bench from the random starts that R10 saw fail
=====================================================

R10 listed three random start states in which bench runs failed before or
at reset: Verilator starts 124 and 558 (``+verilator+rand+reset+2
+verilator+seed+31N`` with ``+seed=N``, N = 4 and 18), and random
two-state start 3 of the core in the second simulator. They were run
again on the RTL of commit c3f1fd3, which is the frozen RTL of 57ef775
with the bench of R10.

1. Verilator starts
===================

The workload, frames and refresh runs passed from both starts, with
``+seed`` 4 and 18 and also with ``+seed=1``:

.. code-block:: text

   n=4 workload: BENCH PASS
   n=4 frames: BENCH PASS
   n=4 refresh: BENCH PASS
   n=18 workload: BENCH PASS
   n=18 frames: BENCH PASS
   n=18 refresh: BENCH PASS

The failure that R10 saw there, the macro model's enable rule broken
before the first reset, no longer occurs. Which later change of the
bench's macro models removed it was not traced.

2. Two-state start 3
====================

The workload run in the second simulator's two-state trial from random
start 3 still fails, and now runs from the checkout as ``make
bench-two-state`` (tools/README.rst names the simulator):

.. code-block:: text

   BENCH FAIL 463858.4 ns cycle 60304: commit 0 was not shown within 60000 cycles
   BENCH FAIL 926970.6 ns cycle 120511: commit 1 was not shown within 60000 cycles
   BENCH FAIL 1390082.9 ns cycle 180718: commit 2 was not shown within 60000 cycles
   BENCH FAIL 1853195.1 ns cycle 240925: commit 3 was not shown within 60000 cycles
   BENCH FAIL 1854433.5 ns cycle 241086: STATUS active_set reads 0, expected 1 (STATUS 040)

The cause is that of R10, section 4: the synchronized core reset starts at
0, so the asynchronous reset of the BIST sequencer sees no falling edge
and the sequencer stays in its drain phase. The same rule with start 2
passes. The miss stands in signoff/pending under ``bench-two-state``. The
sign-off command's own gate-level runs, from three random starts and from
all ones, pass (R19, ``gatesim``).
