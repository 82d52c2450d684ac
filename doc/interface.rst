..
   ----------------------------------------------------------------------
   interface.rst    NSB ports, registers and TAP as seen from outside
   ----------------------------------------------------------------------

=====================
NSB Interface
=====================

1. Ports
========

The block has the ports below. The west and east streams are synchronous to
``clk`` and sampled or launched on its rising edge. The TAP ports are
synchronous to ``tck``. Neighbors drive with an ``sg13g2_buf_4`` and load each
output with 10 fF.

.. table:: Ports

   ========= ===================== ===== ====== ==========================================
   Edge      Port                  Dir   Width  Function
   ========= ===================== ===== ====== ==========================================
   West      ``in_valid``          in    1      Beat valid
   West      ``in_tag``            in    1      0 for a bin sample, 1 for a configuration word
   West      ``in_frame``          in    1      First beat of a frame
   West      ``in_bin``            in    8      Bin index, or register address of a configuration word
   West      ``in_i``              in    12     Sample I, or configuration data bits 23 to 12
   West      ``in_q``              in    12     Sample Q, or configuration data bits 11 to 0
   East      ``out_valid``         out   1      Result valid
   East      ``out_frame``         out   1      Frame start, 8 cycles after ``in_frame``
   East      ``out_bin``           out   8      Bin index of the result
   East      ``out_set``           out   4      Configuration set whose weights made the result
   East      ``out_data``          out   192    Element e at bits 24e+23 to 24e, I above Q
   North     ``clk``               in    1      Core clock, 130 MHz
   North     ``rst_n``             in    1      Core reset, asynchronous, active low
   North     ``tck``               in    1      TAP clock, 20 MHz
   North     ``trst_n``            in    1      TAP reset, asynchronous, active low
   North     ``tap_tms``           in    1      TAP mode select
   North     ``tap_tdi``           in    1      TAP data in
   North     ``tap_tdo``           out   1      TAP data out, changes on the falling edge of ``tck``
   North     ``scan_en``           in    1      Scan shift enable
   North     ``scan_in``           in    16     Scan chain inputs
   North     ``scan_out``          out   16     Scan chain outputs
   ========= ===================== ===== ====== ==========================================

2. Input stream
===============

2.1 Beats
---------

A beat is a cycle with ``in_valid`` high. The block has no back-pressure and
accepts one beat in every cycle. A beat with ``in_tag`` low is a bin sample:
``in_bin`` is its bin index and ``in_i`` and ``in_q`` are 12-bit two's
complement values. A beat with ``in_tag`` high is a configuration word:
``in_bin`` is a register address and the 24 data bits are ``{in_i, in_q}``.
All inputs are ignored while ``in_valid`` is low, ``in_frame`` included.

``in_frame`` marks the first beat of a frame, whatever its tag. The bank swap
of section 4 takes place at that beat, and ``out_frame`` follows it exactly
8 cycles later, also when that beat is a configuration word.

Bins may arrive in any order and may repeat. Each sample is weighted by the
weights of its own bin. A frame normally holds the 256 bins once, but the
block does not count them, so a missing ``in_frame`` only delays the next
swap.

2.2 Latency
-----------

A beat sampled at the rising edge that ends cycle n gives its result in
cycle n+8: it is launched by the rising edge that ends cycle n+7 and sampled
by the east neighbor at the edge that ends cycle n+8. The latency is the
same for every bin and does not change during a refresh, a bank swap or a
memory BIST run. ``latency_cycles`` is 8.

2.3 Outputs
-----------

The outputs of a beat are listed below. In a cycle whose beat was not a
sample, ``out_valid``, ``out_bin``, ``out_set`` and ``out_data`` are all
zero, and ``out_frame`` still follows ``in_frame``.

.. table:: Output of one beat

   ================= =============================================================
   Output            Value
   ================= =============================================================
   ``out_valid``     1 for a sample beat, else 0
   ``out_frame``     ``in_frame`` of the beat (with ``in_valid`` high)
   ``out_bin``       ``in_bin`` of a sample, else 0
   ``out_set``       Set number of the active bank at the beat, 0 if it holds none
   ``out_data``      The eight products of plan section 3.6, or 0 when ``out_set`` is 0
   ================= =============================================================

3. Configuration registers
==========================

3.1 Register map
----------------

Configuration words write the staging set. The solver never reads it: a
commit copies it as a whole into the pending set (section 4). Addresses not
listed are ignored. Data bits not listed are ignored.

.. table:: Configuration registers

   ============ ======================== ======== ============================================
   Address      Register                 Bits     Meaning
   ============ ======================== ======== ============================================
   0x00 + e     Look delay of element e  23:0     Unsigned delay word d, 2^-24 turn per bin spacing
   0x08 + e     Null 1 delay, element e  23:0     As the look delay
   0x10 + e     Null 2 delay, element e  23:0     As the look delay
   0x18 + e     Null 3 delay, element e  23:0     As the look delay
   0x20 + e     Taper of element e       15:0     Unsigned, 0x8000 is 1.0; larger values are stored as 0x8000
   0x28         Carrier                  15:0     Carrier frequency in bin spacings, unsigned
   0x29         Null count               1:0      Nulls in use, 0 to 3; null n is used when n is at most the count
   0x2F         Commit                   3:0      Set number, 1 to 15; a commit with set number 0 is ignored
   ============ ======================== ======== ============================================

After ``rst_n`` every staging register is 0, no set is pending and none has
been committed.

3.2 Requests that meet
----------------------

The outcome where two requests meet on one register or resource is given
below.

.. table:: Meeting requests

   ================================================ ===========================================================
   Case                                             Outcome
   ================================================ ===========================================================
   Configuration word and sample in adjacent slots  Independent. The word takes one slot, which gives ``out_valid`` low 8 cycles later
   Write to a register after a commit               Changes staging only. The committed set keeps its values
   Commit while a refresh runs                      Held as pending. The running refresh finishes with its own set
   Commit while a complete bank waits for its swap  Held as pending until the swap
   Commit on a frame beat that swaps                The commit is taken first: it replaces a pending set, and the swap starts the refresh of the committed set
   Two commits before the first is taken            The later replaces the earlier, which is never used
   Commit of set 0                                  Ignored
   Frame beat at the end of a refresh               A frame beat sampled at the edge that marks the bank complete swaps, and one sampled an edge earlier does not. These are the beats T and T-1 cycles after the commit beat to an idle block, or after the swap beat that starts a pending set (plan section 4.3)
   Frame beat while no bank is complete             No swap
   ``in_frame`` on a configuration word             Swap at that beat, ``out_frame`` 8 cycles later with ``out_valid`` low
   BIST started during streaming                    Streaming continues at the same latency with ``out_set`` 0 and ``out_data`` 0
   BIST started during a refresh                    The refresh is abandoned (section 4)
   TAP access while ``rst_n`` is low                The TAP works. From the second rising ``tck`` edge after ``rst_n`` falls, BIST_CTRL writes are refused and STATUS bit 11 is set (section 5.3). A write before that edge sets the request, which starts no run when the reset ends
   ``rst_n`` pulse while the BIST request is high   No run starts. The acknowledge follows the request, which must fall and rise again
   ``trst_n`` pulse during a BIST run               The run finishes. The request is cleared and no new run starts
   ================================================ ===========================================================

4. Sets, refresh and bank swap
==============================

A set has three copies: staging, which configuration words write; pending,
which a commit fills from staging in one cycle; and running, which a refresh
start fills from pending in one cycle. The weights live in two banks, one
active and one shadow. Each bank has a complete mark and a set number.

1. A commit copies staging into pending with its set number. If no refresh
   runs, no complete bank waits and no BIST run is in progress, a refresh
   of it starts at once.
2. A refresh computes the weights of bins 0 to 255 of the running set into
   the shadow bank. A commit never stops it, and only a BIST run or
   ``rst_n`` ends it early. When all 256 bins are written, the shadow bank
   is marked complete with the set number.
3. The first beat with ``in_frame`` high that is sampled at or after the
   edge that marks the bank complete swaps the banks: that beat and every
   later one read the new active bank, and ``out_set`` shows its set
   number. A pending set then starts its refresh into the new shadow bank.
4. The active bank is never written.

A new commit therefore reaches the output within the refresh time of the
set that runs when it arrives, its own refresh time and two frames. After
``rst_n`` both banks are unmarked and the outputs are zero with ``out_set``
0 until the first swap.

Starting memory BIST abandons any refresh, clears every bin in flight and
both banks' complete marks, so the outputs are zero with ``out_set`` 0 from
the beat sampled at the ``clk`` edge at which BIST_STATUS busy rises. When
BIST ends, a refresh of the latest committed set (the pending set if there
is one, else the last set that began a refresh) starts again from bin 0.
The outputs stay zero until that refresh is complete and swapped in. If no
set has been committed since ``rst_n``, none starts.

5. TAP
======

5.1 Controller
--------------

The TAP follows IEEE Std 1149.1 (Standard Test Access Port and Boundary-Scan
Architecture), clause 6, with a 4-bit instruction register. It has no
boundary-scan register, because the chip's own TAP owns the pins. The
instruction register captures 0001 in Capture-IR. Test-Logic-Reset, reached by
``trst_n`` or by five ``tck`` cycles with ``tap_tms`` high, selects IDCODE and
clears ``test_mode`` and the BIST request. ``tap_tdo`` shifts out on the
falling edge of ``tck`` in Shift-IR and Shift-DR, and is 0 from the falling
edge in every other state, so it still holds the last bit in the first half
of Exit1-IR and Exit1-DR. Data registers shift least significant bit first.

5.2 Instructions
----------------

The instructions and their data registers are listed below. Opcodes not
listed select BYPASS.

.. table:: Instructions

   ============= ====== ====== ========================================================
   Instruction   Opcode Length Data register
   ============= ====== ====== ========================================================
   IDCODE        0x1    32     0x14E53001; reset value of the instruction register
   SCAN_CTRL     0x2    1      ``test_mode``; captures its value, sets it at Update-DR
   BIST_CTRL     0x3    1      BIST request level; captures its value, sets it at Update-DR
   BIST_STATUS   0x4    26     Read only, below
   BIST_FAIL     0x5    15     Read only, below
   STATUS        0x6    12     Read only, below
   BYPASS        0xF    1      Captures 0
   ============= ====== ====== ========================================================

The IDCODE holds version 1 in bits 31 to 28, part number 0x4E53 in bits 27 to
12, manufacturer field 0 in bits 11 to 1, and 1 in bit 0. The chip sets the
manufacturer field at integration.

.. table:: BIST_STATUS

   ======== ============ =======================================================
   Bits     Field        Meaning
   ======== ============ =======================================================
   0        ack          The ``clk`` side has taken the current request level
   1        busy         A run is in progress
   2        done         The last run has ended; cleared when a run starts
   3        pass         Done with no failing read
   25:4     fail         One bit a macro, bit 4+m for macro m, set by any failing read
   ======== ============ =======================================================

.. table:: BIST_FAIL, stable once done is 1

   ======== ============ =======================================================
   Bits     Field        Meaning
   ======== ============ =======================================================
   8:0      address      Word address of the first failing read
   13:9     macro        Index of the first failing macro, the lowest if several fail at once
   14       valid        A failing read has been seen in the last run
   ======== ============ =======================================================

.. table:: STATUS

   ======== =============== ====================================================
   Bits     Field           Meaning
   ======== =============== ====================================================
   3:0      active_set      Set number of the active bank, 0 for none
   4        complete        The shadow bank is complete and waits for a frame
   5        refresh         A refresh runs. The bit can rise one cycle before the refresh starts. It falls one cycle after complete rises, unless the next refresh starts one cycle later, and when a BIST run abandons the refresh
   6        pending         A committed set waits for its refresh, behind a refresh, a complete bank or a BIST run
   9:7      dropped         Null n+1 was dropped in some bin of the last finished refresh
   10       saturated       An output component has been clipped since ``rst_n``
   11       core_reset      The ``clk`` domain is in reset
   ======== =============== ====================================================

Every read-only field reaches ``tck`` through a two-stage synchronizer, bit by
bit. A multi-bit STATUS field that changes during Capture-DR can read as a mix
of its old and new values, so a value is taken when two reads agree.
BIST_FAIL does not change while done is 1. A run without a failing read
clears valid and leaves address and macro as the last failing run set them,
so those two fields have a meaning only while valid is 1.

Macro m is numbered as follows. Basis macros are 0 to 5 (B0 to B5 of plan
section 5). Weight macro 6+8b+e belongs to bank b (0 for A, 1 for B) and
element e.

5.3 Memory BIST through the TAP
-------------------------------

A run is started by writing 1 to BIST_CTRL while BIST_STATUS ack and STATUS
bit 11 read 0, and by waiting for ack, busy and then done. A write while
STATUS bit 11 is set is refused and leaves the request as it was. This
holds until two rising ``tck`` edges after the ``clk`` domain leaves reset,
about 115 ns after ``rst_n`` rises at the most, although ack already reads 0.

BIST_CTRL and SCAN_CTRL take a new value at the falling ``tck`` edge in
Update-DR. The ``clk`` side sees a rising request at the second or third
rising ``clk`` edge after that edge, and starts the run at the next one: busy
rises and the outputs go to zero (section 4). ``A_BIST_EN`` of every macro
rises five ``clk`` cycles later (plan section 8.1). The run sets done 9,228
``clk`` cycles after busy rises, so a host that reads BIST_STATUS back to
back sees done within 10,000 ``clk`` cycles of the Update-DR. Capture-DR
takes each read-only field as the ``clk`` side held it at the second rising
``tck`` edge before the capture edge, two ``tck`` periods earlier while
``tck`` runs.

A run starts only on a rising edge of the request as seen by ``clk``, so the
request is written 0 before the next run. A rising request that the ``clk``
side sees while a run is busy is ignored and starts no run after it. One
that it sees after busy falls starts a new run, and since BIST_STATUS shows
busy two ``tck`` periods late, a new request is written only after done
reads 1. A request that falls during a run does not stop it. A request that
is high when ``rst_n`` ends starts no run. While the run lasts,
``test_mode`` must be 0.

6. Resets
=========

6.1 Core reset
--------------

``rst_n`` resets every ``clk``-domain control register at once, and is
released inside through a two-stage synchronizer. Datapath registers whose
contents are used only under a valid flag or a complete mark keep them (for
example the input beat, the lanes' pipelines and the BIST address). Its
minimum length is 200 ns, which is four ``tck`` periods, so that the TAP's
synchronized ``core_reset`` flag is set and BIST_CTRL writes are refused,
and 26 ``clk`` periods. In mission mode the first beat accepted after a
reset is the one sampled at the third rising edge of ``clk`` after ``rst_n``
rises; earlier beats are ignored, with the outputs low. A core reset alone
leaves the TAP's registers, ``test_mode`` and the BIST request as they are.
It abandons a BIST run, which reads back as not done and not passed. In test
mode (``test_mode`` 1) the synchronizer is bypassed and ``rst_n`` drives the
``clk``-domain resets directly, and the first beat accepted is the one
sampled at the first rising edge of ``clk`` after ``rst_n`` rises.

6.2 TAP reset
-------------

``trst_n`` resets the TAP controller and its registers at once: the
instruction becomes IDCODE, ``test_mode`` and the BIST request become 0. Its
minimum length is 100 ns, two ``tck`` periods. The ``clk`` side sees the
request fall two or three ``clk`` cycles after ``trst_n`` falls, long before
a new request can be shifted in. ``tck`` must not rise within 10 ns after
``trst_n`` rises, and the first rising edge after that is the first that the
TAP acts on. A TAP reset alone leaves the ``clk`` domain running: streaming,
refresh and a BIST run in progress continue, and the run's result can be
read once the TAP is out of reset.

7. Scan
=======

In test mode every ``clk``-domain flip-flop is on one of 16 chains from
``scan_in[c]`` to ``scan_out[c]``, shifted while ``scan_en`` is 1 at up to
25 MHz. The TAP's registers are not on the chains. ``scan_en`` must be 0
outside test mode. While ``scan_en`` is 1 every macro's ``A_MEN`` and
``A_BIST_MEN`` are held low, so no macro is accessed whatever ``A_REN`` and
``A_WEN`` show. In capture (``scan_en`` 0) the macros' functional ports
work, so capture patterns can write and read them. In capture the block
works as in mission mode, apart from the reset path of section 6.1 and
memory BIST. ``A_BIST_EN`` is held low throughout test mode, so a BIST run
started in test mode fails every macro. The chain order is written at layout
and delivered with the netlist.
