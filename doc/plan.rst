..
   ----------------------------------------------------------------------
   plan.rst    NSB specification, floorplan and clocking
   ----------------------------------------------------------------------

=======================================
NSB Wideband Transmit Null Steerer
=======================================

1. Design
=========

The NSB block forms the eight element signals of one transmit beam and
places up to three exact nulls in it. The beam-processing ASIC carries two
copies, one for each polarization, each between the channelizer on its west
side and the synthesis filter bank on its east side. The block is one flat
level named ``nsb`` in IHP SG13G2, clocked at 130 MHz, with 22 SRAM macros.

A beam arrives as 256 interleaved frequency bins, one 12-bit I/Q sample a
cycle. For every sample the block reads the eight weights of its bin from
the active weight bank and forms eight complex products, which leave on the
east edge as 192 bits a cycle, 8 cycles after the sample entered.
Configuration packets share the input port. When a set is committed, the
solver computes new weights for all 256 bins into the shadow bank, and the
banks swap at the next frame start.

The ports, the configuration registers, the set and swap rules seen from
outside, the TAP and the resets are specified in the NSB Interface document.
This document gives the arithmetic, the structure and the physical plan.

2. Units
========

The RTL is SystemVerilog, one module a file. SRAMs, clock gates,
synchronizers and the reset synchronizer stand behind wrappers. The units
are listed below.

.. table:: Units

   ================ ===============================================================
   Unit             Function
   ================ ===============================================================
   ``in_port``      Stage 1 input registers
   ``cfg_regs``     Staging, pending and running sets, commit
   ``solver``       ``solver_ctrl`` and ``SOLVER_LANES`` instances of ``solver_lane``
   ``solver_ctrl``  Refresh sequencing, bin dispatch, scoreboard, reservation table
   ``solver_lane``  CORDIC rotation, complex multiply-accumulate, reciprocal square root, four bin contexts
   ``basis_mem``    Six 512x64 macros, transport and capture registers, BIST collars
   ``weight_mem``   Sixteen 256x32 macros, stages 2 to 4, bank marks and swap, BIST collars
   ``apply``        Stages 5 to 8: bank multiplexer, eight complex multipliers, output registers
   ``mbist``        BIST controller and sequencing of ``A_BIST_EN``
   ``tap``          IEEE 1149.1 controller and data registers
   ================ ===============================================================

``SOLVER_LANES`` in the design package sizes the solver. It is accepted
from 1 to 4 and set from the first synthesis count (section 12.2).

3. Arithmetic
=============

The reference model and the RTL agree bit for bit on every weight and every
output. All values below are integers. R(x, n) is rounding by n bits, half
up: floor((x + 2^(n-1)) / 2^n). Sat(x, b) clamps x to the range of a b-bit
two's complement number. Complex values are pairs (I, Q), and each component
is rounded or clamped separately.

3.1 Formats
-----------

The formats are listed below.

.. table:: Number formats

   ===================== ========= ====================================================
   Quantity              Bits      Format
   ===================== ========= ====================================================
   Sample                12 + 12   Two's complement integers
   Delay word d          24        Unsigned, 2^-24 turn per bin spacing
   Carrier c             16        Unsigned, in bin spacings
   Taper t               16        Unsigned, 2^-15 units, at most 32768
   Steering element      16 + 16   Two's complement, 14 fraction bits
   Basis element u       16 + 16   Two's complement, 14 fraction bits
   Working vectors       18 + 18   Two's complement, 14 fraction bits
   Weight W              16 + 16   Two's complement, 13 fraction bits
   Output y              12 + 12   Two's complement integers
   ===================== ========= ====================================================

3.2 Steering phase
------------------

For bin k (0 to 255), element e (0 to 7) and direction s (0 for the look
direction, 1 to 3 for the nulls), the phase is

   m = (c + k - 128) mod 2^24

   p = (m x d[s][e]) mod 2^24

in units of 2^-24 turn. The carrier term keeps the look and null vectors
apart at the band centre, where (k - 128) alone would make every direction's
phase 0. The CORDIC angle is theta = floor(p / 2^8), 16 bits in units of
2^-16 turn.

3.3 CORDIC rotation
-------------------

The steering element a[s][e] = (cos, sin) of theta is computed by 16
iterations of rotation-mode CORDIC in the first quadrant, followed by a
quadrant turn.

1. The quadrant is qd = floor(theta / 2^14), and the residual angle is
   z = (theta mod 2^14) x 16, in units of 2^-20 turn.
2. Start from x = 39797 (the product of (1 + 2^-2i)^-1/2 over the 16
   iterations, 0.6072529, times 2^16, rounded), y = 0.
3. For i = 0 to 15: if z >= 0, x, y, z become x - floor(y / 2^i),
   y + floor(x / 2^i), z - A[i]; else x + floor(y / 2^i), y - floor(x / 2^i),
   z + A[i]. The shifts are arithmetic.
4. Round to 14 fraction bits: cx = R(x, 2), cy = R(y, 2).
5. Turn by the quadrant: qd 0 gives (cx, cy), 1 gives (-cy, cx), 2 gives
   (-cx, -cy), 3 gives (cy, -cx).

A[i] is round(atan(2^-i) / 2pi x 2^20), as below. x and y stay within 18
bits and z within 20 bits plus sign. The result is within 3.3 LSB of the
exact cosine and sine over all 65,536 angles. That error moves a null's
direction by about 2e-4 radian but not its depth, because the nulls are
formed on the same rounded steering vectors.

.. table:: CORDIC angle table

   ===== ======== ===== ======== ===== ======== ===== ========
   i     A[i]     i     A[i]     i     A[i]     i     A[i]
   ===== ======== ===== ======== ===== ======== ===== ========
   0     131072   4     10417    8     652      12    41
   1     77376    5     5213     9     326      13    20
   2     40884    6     2607     10    163      14    10
   3     20753    7     1304     11    81       15    5
   ===== ======== ===== ======== ===== ======== ===== ========

3.4 Quiescent weights
---------------------

The quiescent vector is the taper times the look vector:
q[e] = R(t[e] x a[0][e], 15), each component.

3.5 Gram-Schmidt and projection
-------------------------------

The inner product of u with r is <u, r> = sum over e of conj(u[e]) r[e],
each component summed exactly over the eight elements and then rounded by
14 bits. The update r - c u rounds each product c u[e] by 14 bits before the
subtraction. In full, with c = <u, r>:

   c.I = R(sum (u.I r.I + u.Q r.Q), 14),  c.Q = R(sum (u.I r.Q - u.Q r.I), 14)

   r[e] = r[e] - (R(c.I u.I - c.Q u.Q, 14), R(c.I u.Q + c.Q u.I, 14))

The basis is built in the order of the nulls (modified Gram-Schmidt). For
each null n from 1 to the null count:

1. r = a[n].
2. For i = 1 to n-1: c = <u[i], r>, then r = r - c u[i].
3. N = sum over e of r.I^2 + r.Q^2, exactly.
4. If N < 2^24, the null is dropped: u[n] = 0 and its status bit is set.
   The threshold is a residual norm of 0.25 against the steering vector's
   2.83, about 5 degrees from the span of the earlier nulls. A repeated or
   dependent null is dropped rather than divided by a small norm.
5. Otherwise s = isqrt(16 N) (the integer square root, rounded down),
   g = floor(2^32 / s), and u[n][e] = Sat(R(r[e] g, 16), 16).

A null beyond the null count gives u[n] = 0 with no status bit. The weights
are the projection of q onto the complement of the basis:

1. w = q.
2. For i = 1 to 3: c = <u[i], w>, then w = w - c u[i].
3. W[e] = Sat(R(w[e], 1), 16).

s needs 18 bits and g 19 bits, unsigned (g reaches 2^18 at the drop
threshold). A zero basis vector leaves w unchanged, so a dropped or unused null costs
nothing in the result. Every working value stays within 18 bits, and every
product and sum within 40 bits.

3.6 Application
---------------

For a sample x = (x.I, x.Q) and the weight W of element e:

   y.I = Sat(R(x.I W.I - x.Q W.Q, 15), 12),  y.Q = Sat(R(x.I W.Q + x.Q W.I, 15), 12)

A weight element is bounded by the norm of q, sqrt(8) times the largest
taper, and the largest seen in the reference model's self-test is 0.52 of
that bound.
The product with a full-scale sample, shifted by 15, then stays within 12
bits for any taper up to 1.0; only a weight at the full sqrt(8) bound, which
the projection cannot produce, would clip by one LSB. Saturation stays as a guard and sets the sticky status
bit. When the active bank holds no set, y is 0.

4. Solver
=========

4.1 Steps
---------

Each lane holds four bins in flight, one in each context. The dispatcher
gives the next bin of the refresh to any free context. A bin's work is a
fixed sequence of steps, each an 8-element vector operation at one element
a cycle: steering (CORDIC), scaling, norm, inner product and update (r - c
u). The reciprocal square root runs beside them. A step's memory accesses
fall on fixed cycles after its issue. The basis vector u[n] of a bin is
written to the basis macros when it is formed and read back by the later
steps of that bin. The weights are written to the shadow bank as the last
update produces them.

4.2 Scoreboard and reservation table
------------------------------------

The scoreboard keeps a busy bit for each context result and for each basis
vector of that context's bin. ``solver_ctrl`` keeps a reservation table of
the next 16 cycles of every basis macro and every shadow weight macro. A
step issues only when no bit that it reads is set and every slot that it will
read or write is free, with the lane priority rotating. Once issued, a step
is never stopped. Busy bits are set at issue and cleared when the macro
write has been done. The table and the bits are registered, so the issue
decision depends on registered state alone and the loop with the lanes'
results is broken. No two requests reach one macro in one cycle, which an
assertion checks in every run.

4.3 Refresh time
----------------

A refresh of all bins with three nulls takes about 15,000 cycles at three
lanes and scales inversely with the lane count. The specification's bound
is 184 lane cycles a bin: ``refresh_cycles`` times ``solver_lanes`` at most
47,250. ``refresh_cycles`` is measured at the pins, as the cycles from the
commit beat to the first output beat that carries the new set, less the
latency of 8. It therefore includes the wait for a frame start, at most 255
cycles in continuous streaming.

From an idle block, with no refresh running and no complete bank waiting,
the step schedule of a refresh is fixed. It depends on the null count alone:
not on the samples, the values of the set, dropped nulls, gaps in
``in_valid``, or the phase of the commit among other beats. The exact
refresh time T of each null count at ``SOLVER_LANES`` = 2 is given below.
The first frame beat T or more cycles after the commit beat swaps the new
set in, and a frame beat fewer than T cycles after it does not.

.. table:: Refresh time from an idle block, two lanes

   ========== ========== =================
   Null count T, cycles  T x solver_lanes
   ========== ========== =================
   0          1,059      2,118
   1          5,213      10,426
   2          11,604     23,208
   3          20,183     40,366
   ========== ========== =================

T is measured at the pins with ``in_valid`` and ``in_frame`` high on every
beat after the commit beat: the first output beat that carries the new set
then comes T + 8 cycles after the commit beat, and ``refresh_cycles`` is T
with no wait for a frame start. The figures hold after ``rst_n`` and after an
earlier refresh has been swapped in. A commit while a refresh runs, a
complete bank waits or BIST runs starts its refresh later (interface
document, section 4), so T holds for commits to an idle block only. A
refresh that starts at a swap takes T from the swap beat, and one that
starts when a BIST run ends is complete at most T cycles after done is set.

5. Memories
===========

5.1 Basis memory
----------------

The basis vectors u1 to u3 of every bin, 16-bit I/Q, sit in six
``RM_IHPSG13_1P_512x64_c2_bm_bist`` macros. Macro 2i+h (B0 to B5) holds
elements 4h to 4h+3 of u(i+1). The address is {k, e[1]}, the bin index
followed by element bit 1. A word holds two elements, the odd one in bits 63
to 32, and an element holds I in its upper 16 bits. The lanes share the
macros through the reservation table, so no access is refused after issue.
Every basis access has the same latency of ``BASIS_READ_LATENCY`` (5)
cycles from request to data at the lane, which is what B2 and B5 need for
the extra transport stage to the corners.

5.2 Weight memory
-----------------

The weights sit in two banks, A and B, of eight
``RM_IHPSG13_1P_256x32_c2_bm_bist`` macros. Macro (b, e) holds element e of
every bin, addressed by bin, with W.I in bits 31 to 16. The application reads
the eight macros of the active bank in every sample cycle. The solver writes
the shadow bank, and a single-port macro is never read and written in one
cycle.

5.3 Macro pins
--------------

``A_CLK`` and ``A_BIST_CLK`` of a macro share one clock net, and ``A_DLY``
is tied high as the datasheet requires. ``A_BM`` is all ones. The datasheet
allows no access in the cycle before and after ``A_BIST_EN`` changes, with
``A_MEN`` and ``A_BIST_MEN`` low. An assertion in the macro wrapper checks
this rule in every simulation. While ``scan_en`` is 1, ``A_MEN`` and
``A_BIST_MEN`` are held low; in test mode ``A_BIST_EN`` is held low.

6. Streaming pipeline
=====================

The streaming path has exactly eight register stages from the input pins to
the output pins, so the latency is 8 cycles for every bin. The stages are
listed below.

.. table:: Streaming stages

   ===== ================================================== ======================================
   Stage Register                                           Placed at
   ===== ================================================== ======================================
   1     Input capture of all ``in_*``                      West pins
   2     Read address, bank select, set and sample          West face of the weight array
   3     Address latched inside the weight macros           Weight macros
   4     Read data captured, no logic before it             Pin edge of each weight macro
   5     Bank multiplexer and transport to the multiplier   West side of the application strip
   6     Partial products and first compression             Application strip
   7     Final addition, complex sum, rounding, saturation  Application strip
   8     Output registers                                   East pins
   ===== ================================================== ======================================

Each beat carries its bank select and set number from stage 2, so a swap
takes effect on one beat boundary. A swap at stage 2 of a frame beat waits
until no solver write to the new active bank is in flight, which holds by
construction because a bank is marked complete only after its last write has
reached the macro.

7. Clocks, resets and modes
===========================

7.1 Clocks
----------

The two clocks are asynchronous to each other.

.. table:: Clocks

   ======= ======= ================================ ============ ========== ======================================
   Clock   Port    Period                           Setup unc.   Hold unc.  Domain
   ======= ======= ================================ ============ ========== ======================================
   ``clk`` ``clk`` 7.692 ns, 40 ns in scan shift    230 ps       50 ps      All logic and macros but the TAP
   ``tck`` ``tck`` 50 ns                            230 ps       50 ps      TAP controller and its registers
   ======= ======= ================================ ============ ========== ======================================

Clock gating is explicit: one ``sg13g2_slgcp_1`` gate, behind the clock gate
wrapper, for each solver lane and one for the BIST controller, with its test
enable on ``scan_en``. Synthesis infers no gates. The BIST controller's gate
is open from the start of a run until its end, and while the core reset is
low.

7.2 Crossings
-------------

The crossings between the domains are listed below.

.. table:: Crossings

   ========================== ============ ============ ===================================================
   Signal                     From         To           Scheme
   ========================== ============ ============ ===================================================
   BIST request               ``tck``      ``clk``      Two-stage synchronizer, level with acknowledge
   Acknowledge, busy, done,   ``clk``      ``tck``      Two-stage synchronizer each
   pass, fail flags
   BIST_FAIL fields           ``clk``      ``tck``      Synchronized bit by bit, stable while done is 1
   STATUS fields              ``clk``      ``tck``      Two-stage synchronizer each
   Core reset flag            ``clk``      ``tck``      Two-stage synchronizer
   ``test_mode``              ``tck``      ``clk``      Static during test, set before ``clk`` patterns start
   ========================== ============ ============ ===================================================

7.3 BIST start
--------------

The ``clk`` side starts a run only on a rising edge of the synchronized
request. For four cycles after the internal core reset ends, its edge
detector is loaded from the synchronizer output and no run can start, so the
detector holds the refilled synchronizer's value before it is compared. The
acknowledge is the detector's value, so it follows the request level also
when no run starts, and the TAP can always withdraw the request. ``trst_n``
clears the request, and the TAP ignores BIST_CTRL writes while its
synchronized core reset flag is set. A reset of either domain alone therefore
never starts a run.

7.4 Modes
---------

The four sign-off modes are listed below.

.. table:: Modes

   =========== ========= ================================================ ===================================
   Mode        ``clk``   Held by case analysis                            Purpose
   =========== ========= ================================================ ===================================
   ``func``    130 MHz   ``test_mode`` 0, ``scan_en`` 0, BIST idle         Mission operation
   ``bist``    130 MHz   ``test_mode`` 0, ``scan_en`` 0                    March and checkerboard on all macros
   ``shift``   25 MHz    ``test_mode`` 1, ``scan_en`` 1                    Scan shift
   ``capture`` 130 MHz   ``test_mode`` 1, ``scan_en`` 0                    At-speed scan capture
   =========== ========= ================================================ ===================================

8. Test
=======

8.1 Memory BIST
---------------

Memory BIST runs on all 22 macros at once through their BIST ports, with the
passes below. N is 512 words; a 256-word macro idles while the address is
256 or more, so every pass takes 512 cycles an operation on all macros.

.. table:: BIST passes

   ================== ====== ============================================================
   Pass               Ops    Sequence
   ================== ====== ============================================================
   March C-           10N    up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0
   Checkerboard       4N     up w CB; up r CB; up w not CB; up r not CB
   Alternate bits     4N     up w AB; up r AB; up w not AB; up r not AB
   ================== ====== ============================================================

The physical checkerboard CB follows the macros' column multiplexing of 2:
every bit of word a holds a[1] xor a[0], so adjacent cells in a row and in
a column differ. Because that gives every bit of one word the same value,
the alternate-bits background AB (bit j holds j mod 2) is added, which puts
a 0 and a 1 on every pair of neighboring bits in a word and catches bridges
and coupling between them. March C- catches stuck-at, transition,
address-decoder and coupling faults between words, the fault models listed
in Xilinx SRAM Based FPGA Testing, Testability, and Reliability Issues
(section Memory Fault Models). Stuck-open and pattern-sensitive faults, also
listed there, are not targeted.

The run is 18 x 512 = 9,216 cycles of operations plus the entry and exit
sequence and the read pipeline, under the 10,000-cycle bound. A collar at
each macro registers the BIST address, data and controls next to the macro,
and compares the read data one cycle after its capture register. On entry
the controller stops the solver (abandoning any refresh) and the application
reads, holds every enable low for one cycle, raises ``A_BIST_EN``, waits one
idle cycle and starts. On exit it does the reverse.

8.2 Scan
--------

Every ``clk``-domain flip-flop becomes an ``sg13g2_sdfrbpq_1`` scan flop,
stitched into 16 chains in placement order with lengths within one flop of
each other. The TAP's registers stay off the chains, because they hold
``test_mode`` during shift and capture. A clock tree is the network below
the ``clk`` root or below one clock gate, and an ``sg13g2_dllrq_1`` lockup
latch is inserted wherever consecutive chain elements are clocked from
different trees. Each synchronizer is stitched as one unit on one tree, its
first stage feeding the next stage's scan input, so that no lockup latch or
chain end follows a first stage.

The chains take 16 strips of the die from west to east, each with an equal
share of the flops. Within a strip, the flops of each clock tree are
stitched in a serpentine over eight columns that starts and ends at the
tree's north side, so that a chain changes tree, and takes a lockup latch,
once for each tree. The chain starts on the tree that reaches farthest
north and ends on the next farthest, so that both chain ends lie near the
north pin field. In name order, 13 chains ended on lane 1 in the south half
of the solver band, and their ``scan_out`` wires crossed the weight array.

Each chain ends in an AND gate with ``test_mode`` ahead of its ``scan_out``
pin. The last flop of a chain may have no reset, so in mission mode the scan
outputs are held low from reset instead of following it.

8.3 Logic test
--------------

The standard-cell logic is tested with scan patterns made by the project's
own pattern generator (``atpg/``, section 8.6) on the routed netlist. Two
sets are delivered: a stuck-at set with one capture pulse, and an at-speed
set for transition faults with two capture pulses at 130 MHz. Memory BIST
tests the macro arrays, and the logic patterns test the logic around them.
The targets are a test coverage of at least 98% for stuck-at faults and
85% for transition faults.

A fault site is every pin of every standard cell and every pin of the 22
macros. Each site carries stuck-at-0 and stuck-at-1 faults, and slow-to-rise
and slow-to-fall faults at the same sites. Stuck-at faults are collapsed by
equivalence. An input pin on a net with one load is equivalent to the
driving pin, a buffer's or inverter's input to its output, and an input
stuck at a value that forces the cell's output (the function taken from the
kit's Liberty) to the output stuck at that forced value. Transition faults
are collapsed along one-load nets, buffers and inverters only. The report
gives the fault count before and after collapsing.

Each collapsed fault ends in exactly one class. The classes are listed
below.

.. table:: Fault classes

   ===== ============================ ===========================================================
   Class Name                         Meaning
   ===== ============================ ===========================================================
   DS    Detected by simulation       A delivered pattern shows the fault at a strobed bit
   DI    Detected by the chain test   A scan-path pin, shown by the flush pattern that every
                                      chain shifts before the first load (section 8.4)
   UT    Untestable                   Tied, unused, blocked by a value that test mode holds, or
                                      redundant. Each has a structural reason or a SAT proof
   AB    Aborted                      The SAT step reached its conflict limit
   ND    Not detected                 None of the above
   ===== ============================ ===========================================================

Test coverage is (DS + DI) / (all - UT) and fault coverage (DS + DI) / all,
both over the collapsed list. AB counts as not detected.

For stuck-at faults the scan-path pins are the scan input and the output of
every scan flop, the buffers and inverters between chain elements, the
lockup latches, the chain input and output of the ``scan_out`` AND gates,
and every cell of the ``clk`` tree that clocks a scan flop. A stuck value on
any of these stops a chain or fixes its bits, which the flush pattern
shows. So do a scan enable or reset pin stuck at 0 and the buffers of those
trees. A lockup latch's enable stuck open leaves the chain shifting, and
is left ND. The ``test_mode`` input of a ``scan_out`` gate stuck at 1 and a
lockup latch's tied reset stuck at 1 are UT. A reset pin stuck at 1 needs
the reset pattern of section 8.4. A clock gate's test enable stuck at 0
shows only in shift, when the gate's own enable is 0, and is left ND. Clock
buffers that clock only macros are not scan-path cells.

For transition faults only the shift-only path counts as DI: the scan
inputs, the cells between chain elements, the lockup latches and the
``scan_out`` gates, whose rated speed is the 25 MHz shift that the flush
runs at. A flop's output is simulated like any other site. Transitions of
the clock tree, of the scan enable tree and of reset pins that ``rst_n``
drives are left ND, and tied reset pins are UT.

Tied pins are UT only for the stuck value that their tie gives. An
antenna diode has no function, so its pin's faults join those of the net's
driver, and a diode does not count as a load when nets are collapsed.

The report gives the classes for the whole block and for each unit: the
solver lanes, the solver controller, the application strip, the basis and
weight memory wrappers, the BIST controller and collars, the TAP, the input
port and configuration registers, and the scan cells, clock tree and clock
gates. A cell belongs to the unit of its instance name. Most cells carry a
name that synthesis or the flow gave (``_086926_``, ``rebuffer41171``), and
these take the unit of the first named cell, macro or port that their
output reaches, or else of the first named cell in their fan-in.

8.4 Test protocol
-----------------

Every pattern set begins with the test setup through the TAP, with
``rst_n`` held low and ``clk`` stopped. ``trst_n`` is pulsed low, IDCODE is
read, a byte is shifted through BYPASS, BIST_CTRL is written and read with
0, the status registers are read, and SCAN_CTRL is loaded with 1, which
sets ``test_mode``. The setup is a fixed sequence of 222 ``tck`` periods,
given in the pattern files, and its ``tap_tdo`` bits are compared.

The patterns then follow the steps below. ``clk`` shifts at 25 MHz (40 ns)
and captures at 130 MHz (7.692 ns).

1. Load. ``scan_en`` is 1 and the 16 chains shift 976 bits in parallel.
   The first load follows the flush pattern, which shifts 0011 repeated
   through every chain and compares it at ``scan_out`` with no capture.
2. Apply. ``scan_en`` falls, and the primary inputs take the pattern's
   values. ``rst_n`` stays at 1. Throughout the patterns ``trst_n`` is held
   at 1 and ``tck``, ``tap_tms`` and ``tap_tdi`` at 0, so that the TAP keeps
   ``test_mode`` set. These are fixed values, never pattern bits.
3. Strobe. In a stuck-at pattern the outputs are compared 35 ns into the
   apply cycle, 55 ns after the last shift edge and before any capture
   pulse.
4. Capture. The first capture pulse comes at least 40 ns after ``scan_en``
   falls, five capture periods, as the flow's constraints give ``scan_en``
   at the shift period. A stuck-at pattern has one pulse. An at-speed
   pattern has two, 7.692 ns apart, the first launching the transitions and
   the second capturing them.
5. Unload. ``scan_en`` rises at least 40 ns after the last pulse, and the
   next pattern's load shifts out the captured bits, which are compared
   where they are not masked.

The at-speed patterns hold the primary inputs through both pulses and strobe
no output, because a tester cannot follow an output at 130 MHz. At the
second pulse they mask the first stage of every synchronizer, whose input
the capture mode's constraints time only against a 7.692 ns maximum delay
from the ``tck`` domain.

One reset pattern closes the stuck-at set. It loads every chain with 1,
holds ``rst_n`` low for 200 ns, the reset's minimum length, in place of the
capture pulse, and unloads. It shows a reset pin or reset tree stuck at 1.

8.5 Non-scan elements and unknown values
----------------------------------------

The generator simulates the capture in three-valued logic. Every element
that is not a scan flop is modelled or gives an unknown (X) value. Captured
bits that are X in the fault-free machine are masked, and the report counts
them for each set.

.. table:: Elements outside the scan model

   ============================= ====================================================================
   Element                       Model in capture
   ============================= ====================================================================
   Macro outputs                 X. A macro output is captured by a scan flop with no logic between,
                                 so the capture register's bit is masked in patterns whose macro
                                 read is not written first
   Macro inputs                  Not observed by a one-pulse pattern. Graded only through patterns
                                 that write and read the macro (section 8.6)
   BIST ports of the macros      Blocked: ``A_BIST_EN`` is ``bist_en`` and not ``test_mode``, so 0
   ``tck``-domain registers      Held at the values that the setup leaves. Status synchronizer
                                 stages hold X, because ``clk``-domain values reach them only
                                 in mission mode
   ``test_mode``                 1
   Lockup latches                On the scan path only, transparent in shift, no effect in capture
   Clock gates                   The gated flops capture only when the gate's enable (its enable or
                                 test enable pin) is 1 at the pulse. In shift the test enable,
                                 ``scan_en``, opens every gate
   Undriven nets                 X
   ============================= ====================================================================

The ``tck`` domain is graded by a functional TAP pattern of its own. It
resets the TAP, reads IDCODE, shifts a word through BYPASS, writes and reads
SCAN_CTRL and BIST_CTRL, and reads STATUS, BIST_STATUS and BIST_FAIL with
``rst_n`` held low. The generator simulates it ``tck`` period by ``tck``
period, with the falling edge of ``tap_tdo``, and grades every ``tck``
fault against the compared ``tap_tdo`` bits. Bits fed by ``clk``-domain
status are X and masked.

8.6 Generator and fault simulator
---------------------------------

The generator (``atpg/``) is a C++ program. It reads the routed netlist, the
chain order and the cell functions of the kit's slow Liberty, and stops with
an error on a cell that it cannot model, a line it cannot parse, or a chain
that does not match the netlist. Cells without signal outputs, the antenna
diodes, are read as loads without a function. Its steps are listed below.

1. Build the capture model. Scan flops are the pseudo inputs and outputs,
   the cells are levelized, and constants from tie cells and the setup are
   propagated.
2. Build the fault list, collapse it, and set the structural classes (DI
   for scan-path pins, UT for tied, unused and blocked pins).
3. Random patterns, 64 at a time with a fixed seed, fault-simulated with
   fault dropping. A block of 64 that detects fewer than 0.1% of the open
   faults ends this step.
4. Deterministic patterns. Each open fault becomes a SAT problem over its
   fan-in and fan-out cones (CaDiCaL from the Debian package), with a
   conflict limit. A satisfying assignment is a pattern, unsatisfiable is a
   redundancy proof (UT), and a reached limit is AB. Test cubes are merged
   into patterns where their specified bits agree, and every new pattern is
   fault-simulated against all open faults.
5. Compaction. The patterns are simulated again in reverse order, and a
   pattern that detects no fault first is dropped.

The fault simulator is bit-parallel, 64 patterns a word with two words for
three values, with event-driven propagation of one fault at a time through
its fan-out cone (parallel-pattern single-fault propagation). The faults are
shared among a fixed number of threads, and every run uses 8 threads and
seed 1, so two runs give the same patterns. The at-speed set is simulated
in two frames. A slow-to-rise fault is detected where the site is 0 in the
first frame and a stuck-at-0 at the site is detected in the second.

The macro pins and the logic whose only load is a macro pin are observed
only through a write and a later read of the same macro, in a pattern of
three capture pulses. The generator has no memory model, so it classes
these faults ND with the reason "macro port" and delivers no such
pattern. The project's macro port test writes and reads every macro
through its functional port in three capture edges at the shift period,
and checks every functional pin for both stuck values on its own. Its
results are not merged into the generator's report.

8.7 Pattern files and checks
----------------------------

The generator writes each set in the project's plain format and in STIL
(IEEE 1450). The plain format gives, for each pattern, its kind, the
primary input values, the 16 load and 16 unload strings in shift order with
X for a masked bit, and the output strobes. The STIL file holds the test
setup as a procedure, the shift and capture timing and the same vectors.
The chain order that the patterns assume is delivered beside them.

The patterns are applied to the routed netlist in the simulator of the
project's scan check, through the TAP setup and the serial chains, with
every strobed bit compared. ``make checks`` runs the first 64 patterns of
each set and a fixed sample of the rest, and ``make checks-bad`` plants a
stuck-at fault that those patterns detect and must fail. The whole sets
run in a recorded run on the release layout. A second check draws 200
faults from the DS class with a fixed seed, plants each alone in the
netlist simulation with the pattern that the generator names for it, and
requires a mismatch. It also runs 50 faults from ND and AB against the
whole set and reports what it finds. The generator's own tests run on small
circuits written for them, in CI.

9. Floorplan
============

9.1 Outline
-----------

The outline is a rectangle with its long axis west to east and an aspect
ratio of 1.6. Its area A is the synthesized standard-cell area, scan flops
included, plus the 1.69 mm2 of the 22 macros, at a starting utilization of
0.62, which gives

   A = (A_cells + 1.69 mm2) / 0.62,  W = sqrt(1.6 A),  H = sqrt(A / 1.6)

A was computed from the synthesized netlist up to the design freeze, and
the outline has been fixed since (section 13). For the
planned 1.9 mm2 of cells, A is 5.79 mm2 and the outline is about 3,050 by
1,905 um once rounded up to whole rows. The outline must stay under 7 mm2,
so the cell area may grow to 2.65 mm2. The positions in this section are
for the planned outline. The macro positions follow from the macro sizes and
the core edges, and the east regions move with the east edge.

9.2 Regions
-----------

The floorplan follows the data flow from west to east. Its regions are
listed below.

.. table:: Regions

   ================= =========================================== ==============================================
   Region            Contents                                    Position
   ================= =========================================== ==============================================
   Input edge        ``in_port``, ``cfg_regs``                   Middle of the west edge
   Solver band       Solver lanes, ``solver_ctrl``               Between the basis rows, from the west edge to
                                                                 the weight array at x = 1,505 um
   Basis rows        B0 and B1 on the north edge (R0), B3 and    x up to 1,582 um, flush with the core
                     B4 on the south edge (MX)                   edges
   Basis corners     B2 (R0) and B5 (MX)                         Flush with the north-east and south-east
                                                                 corners, over the ends of the application strip
   North pin field   Clock, reset, TAP and scan pins, with       The 635 um of north edge between B1 and B2
                     ``tap`` and the ``mbist`` controller
   Weight array      The sixteen weight macros (section 9.3)     x from 1,505 to 2,353 um, y from 316 to
                                                                 1,567 um
   Application strip ``apply`` and the output registers          600 um wide along the east edge, between B2
                                                                 and B5
   ================= =========================================== ==============================================

B1 and B4 abut B0 and B3. The basis master is not a whole number of sites
wide, and a gap rounded to whole sites would leave a sliver of well between
the two macros that breaks the well and buried-layer spacing rules.

A macro in R0 has all its signal pins on Metal2 along its south edge, so a
macro in MX has them on its north edge. Each macro is oriented so that its
pin edge faces the logic it serves, and halos stand on pin edges only. No
macro lies between the application strip and the east pins, so the output
bus and the weight reads reach the east edge without crossing the macros'
Metal1 to Metal4 blockages.

9.3 Weight array
----------------

Row e of the array holds A(e) and B(e) side by side, 847.7 um wide, and the
rows are numbered from the south. A(e) and B(e) stand 14.4 um apart. This
seam is the only path for vertical wires across the array, since the
macros block Metal1 to Metal4. At 4.8 um it was short of tracks at global
route (runs, R30), and at 9.6 um three of its edges still were, at both
ends of the array (R39). The A column stands 9.6 um further west for it
than with a 4.8 um seam, so that the B column's pins keep their place
against the grid. Rows 2p (MX) and 2p+1 (R0) face pin
channel p, which is about 70 um high and opens east. Back-to-back rows carry no
halo and stand 10 um apart. The vertical budget is listed below.

.. table:: Vertical budget of the weight array

   ===================================== ======== ==========
   Item                                  Count    Height
   ===================================== ======== ==========
   Weight macro rows, 118.78 um each     8        950 um
   Pin channels                          4        280 um
   Gaps between back-to-back rows        3        30 um
   Array                                          1,260 um
   ===================================== ======== ==========

This leaves a corridor of about 130 um between the array and each basis
row. The corridors carry the sample bus to the application strip and the
lanes' accesses to B2 and B5, which take the extra transport stage of
section 5.1.

A channel holds the 128 read capture registers of its four macros, their
four BIST collars and the hold cells of their inputs (section 10.2), about
35,000 um2 in 58,000 um2. The read data leave through the channel's east
mouth to stage 5 on the west side of the application strip.

9.4 Pins and layers
-------------------

The pin sides are listed below. The output pins of element e sit at the
height of weight row e, beside its multiplier in the application strip.

.. table:: Pin sides

   ====== ========================================= ===== ==================================================
   Edge   Ports                                     Pins  Placement
   ====== ========================================= ===== ==================================================
   West   ``in_*``                                  35    Middle of the edge, at the input edge region
   East   ``out_*``                                 206   ``out_data`` by element, element 0 southmost, and
                                                          the other outputs at the mouth of channel 1
   North  ``clk``, ``rst_n``, ``tck``, ``trst_n``,  40    North pin field
          ``tap_*``, ``scan_*``
   South  None                                      0
   ====== ========================================= ===== ==================================================

Signals route on Metal1 to Metal5, and they cross the macros on Metal5
only. The supply grid uses Metal5 and TopMetal1 (section 11.3). TopMetal2 is
left to the chip.

9.5 Global placement
--------------------

Two placement rules hold during global placement only, and are removed
before the scan chains are stitched, so that the repairs can still put
buffers anywhere and the floorplan check sees no keep-out beyond its own.

The bays east of B1 and B4, between the ends of the basis rows and B2 and
B5, are held to a cell density of 20%. Without this, about a quarter of
each lane spread into the bays, and every wire back to the rest of the lane
passed the 113 um gap between the basis row's end and the weight array,
which then carried about 390 horizontal tracks against 250 to 280 after
derating.

With the bays held, lane and controller logic moved into the weight pin
channels instead and pushed the capture registers out of them. Each weight
macro's 32 capture registers are therefore held in its half of its pin
channel, the half next to its pin edge. Other cells may still be placed
there, since the region binds only the registers.

10. Clock tree
==============

10.1 Structure
--------------

``clk`` enters in the north pin field and runs to a root buffer near the die
centre. Separate branches from the root feed the solver band, the weight
array and the application strip, and the macro clock pins hang on two early
branches of their own, one for the basis macros and one for the weight
macros (section 10.2). The port registers of stages 1 and 8
are balanced to the mean arrival of the tree, which is the reference of the
port budgets in section 12.1. No clock buffer drives more than 8 loads,
the fanout limit of the kit's Liberty.

Each lane's clock gate and the BIST controller's gate sit at the root of the
branch they feed, and the gated branches are balanced with the free-running
ones. ``tck`` has a small tree of its own below the north pin field.

The weight macros block Metal1 to Metal4, so a clock wire can't cross the
weight array from north to south. The registers in each of the four pin
channels (capture registers, collars, write data) therefore hang on a
branch of their own, one for ``clk`` and one for each clock gate with
registers there, rooted at the channel's west mouth, within 20 um of the
die's north-south centre line. Each branch runs along its channel only.
The rest of the tree is built with the array closed to its buffers, and it
balances the channel branches with their own insertion delay. Leaf
clusters take up to 8 registers within 100 um, so that nearly every leaf
buffer drives the fanout limit, and the leaves are ``sg13g2_buf_2``, the
smallest buffer that meets the clock slew.

10.2 Macro clock offset
-----------------------

The registers that drive the SRAM inputs launch after little delay, while
the SRAMs need long hold times. Each macro clock pin therefore receives the
clock earlier than the registers around it, by an offset D. The kit's
figures at the smallest table slews are listed below. The slow corner is
1.08 V at 125 C, and the fast corner 1.32 V at -40 C for the cells and -55 C
for the macros.

.. table:: Hold figures

   ==================================================== ========= =========
   Figure                                               Slow      Fast
   ==================================================== ========= =========
   SRAM hold, address                                   0.85 ns   0.34 ns
   SRAM hold, data and mask, 512x64                     1.05 ns   0.41 ns
   SRAM hold, data and mask, 256x32                     0.91 ns   0.36 ns
   Clock to output of ``sg13g2_sdfrbpq_1``, light load  0.30 ns   0.13 ns
   Register branch below the split, L (routed tree)     2.9 ns    1.25 ns
   Hold margin that the repairs keep, m                 0.10 ns   0.10 ns
   ==================================================== ========= =========

With the 50 ps hold uncertainty and the 5% derates on the launch path and on
both branches below their split, the hold check at a macro input requires

   1.05 D >= t_hold + 0.05 - 0.95 t_cq + 0.10 L + m

The register branch L is taken from the routed tree, whose split lies at
the clock port, so its derates count in full. For data and mask of the
512x64, the worst inputs, this gives
D >= (1.05 + 0.05 - 0.285 + 0.29 + 0.10) / 1.05 = 1.15 ns at slow and
D >= (0.41 + 0.05 - 0.12 + 0.125 + 0.10) / 1.05 = 0.54 ns at fast. For the
256x32 the same sum gives 0.49 ns at fast. The kit's buffer delays at fast
are 0.45 to 0.48 of those at slow, but on the extracted trees of R31 and
R32 the offsets at fast were only 0.39 to 0.41 of those at slow, since the
branches differ in wire as well as in cells. The fast figures therefore
bind, at 1.32 to 1.38 ns at slow for the 512x64 and 1.20 to 1.26 ns for
the 256x32.

The offset counts from the mean of all registers, while the registers that
drive the basis macros reach the clock up to 0.17 ns earlier than the mean
at slow, and their data pins fell 0.03 to 0.12 ns short at fast with a
common offset of 1.25 ns (review DR-21). The macro clock pins therefore hang
on two branches with offsets of their own, listed below. The aims lie
0.09 ns (weight) and 0.12 ns (basis, for the early registers) above the
slow figures at the lowest ratio, and the least offset at fast is the hold
figure above.

.. table:: Macro clock offsets

   ============== ======== ============= ========== =================
   Branch         Macros   Aim at slow   Tolerance  Least at fast
   ============== ======== ============= ========== =================
   Basis          6        1.50 ns       0.1 ns     0.54 ns
   Weight         16       1.35 ns       0.1 ns     0.49 ns
   ============== ======== ============= ========== =================

An offset is the mean midway arrival at the registers less the mean midway
arrival at the branch's macro clock pins, where the midway arrival lies
between the early and the late one and equals the arrival without the
derates. The port budgets count from the same midway mean. Late arrivals,
which the clock figures of releases 1.0 to 1.4 used, give offsets 5%
higher.

The offsets are set one buffer at a time, a buffer ahead of the register
tree raising both and one ahead of a branch root lowering that branch's.
One ``sg13g2_buf_8`` there is about 0.095 ns at slow and 0.043 ns at
fast. Each offset is brought within half a step of its aim at slow, and no
step may take it under its least offset at fast. The tree stage does so on
estimated wires. The extracted tree differs by up to 0.17 ns, so the ECO
stage measures the offsets again on the extracted wires and adds whole
steps at the die centre before it repairs hold. Both stages fail when an
offset ends outside its tolerance at slow or under its least offset at
fast. Hold cells beside the macros cover the pins that still fall short.

An offset of 1.0 ns, the aim of the first layouts, met the data and mask
holds only while the channel registers reached the clock 0.3 ns after the
rest of the tree. Once the channel branches balanced them, 540 of the last
repair's hold buffers went to weight macro inputs and 261 to basis macro
inputs (runs, R26).

The macro inputs lose 0.95 D of their setup window. Launched from a register
at slow, against the largest SRAM setup at small slews (0.46 ns, on
``A_MEN``), they keep about 5.0 ns for wire and buffering at the weight
macros and 4.9 ns at the basis macros.

The read path gains the offset. The table below gives the slack at slow of a
macro output captured at the pin edge, with the macros' clock-to-output of
6.42 ns (512x64) and 5.13 ns (256x32) from the kit's Liberty, the late
derate on it and 0.2 ns of register setup.

.. table:: Read path at slow

   ========================================= =========== ===========
   Term                                      512x64      256x32
   ========================================= =========== ===========
   Period less setup uncertainty             7.46 ns     7.46 ns
   Clock to output, times 1.05               6.74 ns     5.39 ns
   Register setup                            0.20 ns     0.20 ns
   Branch derates, 0.10 L                    0.29 ns     0.29 ns
   Slack without offset                      0.23 ns     1.58 ns
   Slack with the offset, plus 1.05 D        1.81 ns     3.00 ns
   ========================================= =========== ===========

At fast, the macros' clock-to-output of at least 1.84 ns covers the offset
in the hold check of the capture registers.

11. Power
=========

11.1 IR budget
--------------

The static IR drop limit is 2% of the supply at 1.25 times the heavier of
two loads: full-rate streaming with every lane refreshing, and memory BIST
on all 22 macros. The drop of a resistive grid scales with its current, so
the limit equals 1.6% at the heavier load's own power. BIST is the heavier
load (259 mW against 178 mW for streaming at the frozen RTL), and sign-off's
power run uses the streaming workload, so the sign-off limit is
1.6% x 178 / 259, rounded down to 1.09% at the streaming power. The shares
of the 1.6% are listed below.

.. table:: IR budget

   ===================================== ======
   Part of the grid                      Drop
   ===================================== ======
   TopMetal1 trunks from the taps        0.8%
   Metal5 spreading                      0.5%
   Via stacks and Metal1 rails           0.3%
   Total at the heavier load's power     1.6%
   ===================================== ======

11.2 Loads
----------

The macro power of both loads is estimated from the datasheets' total
typical power per access at the slow corner, 71.40 pJ for a 512x64 and
30.36 pJ for a 256x32 macro, at 130 MHz. The estimates are listed below.

.. table:: Macro power (estimates)

   ========= ================================================ ============== ========
   Load      Accesses                                         Rate           Power
   ========= ================================================ ============== ========
   Streaming Reads of the eight active weight macros          8 a cycle      31.6 mW
   Streaming Basis words, 12 writes and 24 reads a bin        0.61 a cycle   5.7 mW
   Streaming Weight writes, 8 a bin                           0.14 a cycle   0.5 mW
   Streaming Total                                                           38 mW
   BIST      All 22 macros, while the address is below 256    22 a cycle     119 mW
   ========= ================================================ ============== ========

The streaming rates are for three lanes, which refresh 256 bins in 15,000
cycles, and grow with the lane count. The basis count takes one read of a
basis vector for each projection that uses it. A lane that reads the vector
again for the update adds 3.8 mW. The 256-word macros idle for the upper
half of each BIST pass, which brings the mean to 87 mW, but each half lasts
256 cycles, long enough for the static drop to follow, so the BIST load is
taken as 119 mW. The datasheets' typical-corner figures are about 25% higher
for both loads and leave their ratio unchanged. The standard cells add to
both loads, and their power comes from the power run on the testbench's
workload activity.

BIST is the heavier load in the macros, by a factor of three, and its
current is drawn in the weight array at mid-height, farthest from the taps.
The grid is sized for both loads. Sign-off's power run uses the streaming
workload, and the project's IR script computes the drop of both loads at
1.25 times against 2%. BIST proved the heavier load in total as well, so
the sign-off limit was tightened in proportion (section 11.1).

11.3 Grid and taps
------------------

Each rail (VDD and VSS) enters at six TopMetal1 tap pins, three on the north
edge and three on the south, at W/6, W/2 and 5W/6 (508, 1,525 and 2,542 um
for the planned outline). These are the block's only supply pins. TopMetal1
carries vertical stripes across the core, with a wide trunk at each tap
column. Metal5 carries horizontal stripes, which spread the current from
west to east and cross the macros' Metal4 supply pins (``VDD!``,
``VDDARRAY!`` and ``VSS!``). ``VDDARRAY!`` is joined to VDD. Metal1
follow-pins feed the rows through via stacks at every TopMetal1 crossing.

12. Budgets and sizing
======================

12.1 Port budgets
-----------------

The port budgets are listed below. The ``clk`` budgets count from the mean
clock arrival, to which the port registers are balanced (section 10.1).
Each port is driven by an ``sg13g2_buf_4`` and loaded with 10 fF.

.. table:: Port budgets

   ========================= ============= =============== =============== ===================================
   Ports                     Clock edge    Input delay     Output delay    Left inside the block
   ========================= ============= =============== =============== ===================================
   ``in_*``                  ``clk`` rise  3.1 ns                          4.59 ns to the stage 1 register
   ``out_*``                 ``clk`` rise                  3.1 ns          4.59 ns from the stage 8 register
   ``tap_tms``, ``tap_tdi``  ``tck`` rise  22.5 ns (45%)                   27.5 ns
   ``tap_tdo``               ``tck`` fall                  22.5 ns (45%)   2.5 ns from the falling edge
   ``scan_*``                ``clk`` rise  20 ns (50%)     20 ns (50%)     20 ns, in ``shift`` only
   ========================= ============= =============== =============== ===================================

The setup uncertainty of 230 ps comes off each figure in the last column.
``tap_tdo`` is launched on the falling edge of ``tck`` and must arrive
22.5 ns before the next rising edge, so 2.5 ns remain for its flip-flop,
buffer and wire, and that flip-flop is placed at its pin. The scan budgets
are fractions of the 40 ns shift period.

12.2 Size
---------

The block is planned at about 105,000 placed cells. The planned unit sizes
are listed below. They are estimates, to be replaced by the synthesis count.

.. table:: Planned cells

   ================= ==========================
   Unit              Planned cells
   ================= ==========================
   ``in_port``       1,000
   ``cfg_regs``      4,000
   ``solver_lane``   16,000 each, three lanes
   ``solver_ctrl``   5,000
   ``basis_mem``     1,500
   ``weight_mem``    3,000
   ``apply``         34,000
   ``mbist``         6,000
   ``tap``           800
   Total             103,300
   ================= ==========================

The rest, up to about 105,000, is left for clock tree, hold and repair
buffers. ``SOLVER_LANES`` is the only sizing parameter. The first synthesis
of the full RTL counted the cells below, buffers and ties included, at the
slow corner with the register policy that sign-off needs.

.. table:: First synthesis count

   ============ ============ ============ =====================
   Lanes        Cells        Registers    Standard-cell area
   ============ ============ ============ =====================
   3            125,409      18,778       1.95 mm2
   2            98,623       15,446       1.56 mm2
   ============ ============ ============ =====================

A lane came to about 23,500 cells against the planned 16,000, and
``cfg_regs`` to about 9,300 against 4,000, because the kit has no flip-flop
with an enable and every held copy register takes a multiplexer. Two lanes
give the total nearest 105,000 placed cells once the tree and repair
buffers are added, so ``SOLVER_LANES`` is 2. A refresh then takes about
20,100 cycles (40,200 lane cycles, under the bound of 47,250).

12.3 Hierarchy
--------------

The block is one flat level and is signed off as such. No timing across a
hierarchy arises, and the IR limit of section 11.1 is not shared with a
lower level.

13. Design freeze
=================

The RTL is frozen at commit 57ef775, the last commit that changed rtl/.
From then on an RTL change needs a reason from a report, a review or a
failing test, and is listed in this section with that reason. The changes
made since are listed below.

========= ============================================ ==========================================
Commit    Change                                       Reason
========= ============================================ ==========================================
e666d43   The BIST controller's clock gate also stays  The workload run failed from random
          open while its sequencer is out of idle      two-state starts 3 and 9 of the simulator
                                                       (run R22). A sequencer found out of idle
                                                       with busy low got no clock edge, and its
                                                       reset, low from time zero, no falling
                                                       edge. From reset the block behaves as
                                                       before, cycle for cycle.
3b04481   The BIST controller's clock gate is open     The change of e666d43 left the BIST,
          while the core reset is low, in place of     workload and other runs failing from
          while the sequencer is out of idle           starts 25 and 31 (run R24): a broadcast
                                                       register away from its reset value
                                                       with the phase idle got no clock edge.
                                                       From reset the block behaves as before.
d60bed3   The refresh start copies pending into        A commit on the beat after a commit to
          running in the cycle of its decision, not    an idle block, or after the frame beat
          one cycle later. STATUS refresh is a         that swaps, replaced the set being
          register set at the edge before a take and   started, which was then lost (bench
          cleared when the bank is marked complete     run commits). STATUS read pending 1
                                                       with refresh and complete 0. The
                                                       refresh time T is unchanged.
d60bed3   The instruction register, ``test_mode`` and  They changed on the rising edge that
          the BIST request take the falling ``tck``    leaves Update-IR, Update-DR and
          edge inside Update-IR, Update-DR and         Test-Logic-Reset, so with ``tck``
          Test-Logic-Reset                             stopped low nothing took effect, against
                                                       IEEE Std 1149.1, clause 6 (bench run
                                                       bist).
d4caaa8   The STATUS assertion of d60bed3 holds its    The second simulator reads a disable
          BIST terms in its sampled body, not in its   clause after the edge's updates, and the
          disable clause                               bist_stream run failed on the first
                                                       cycle after BIST. Synthesis gives the
                                                       same netlist.
========= ============================================ ==========================================

The outline is fixed with the RTL at 3,009.6 by 1,882.44 um (5.665 mm2),
and the sign-off configuration holds the layout to it.

Memory BIST proved the heavier load in total (259 mW against 178 mW for the
streaming workload), so the sign-off limit of section 11.1 is 1.09% at the
streaming power, and the outline's area is bounded at 5,666,000 um2 with
its width and height. The project's IR script still holds both loads to 2%
at 1.25 times their power.
