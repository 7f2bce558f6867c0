Fuengirola-IRC specification
============================

Fuengirola-IRC is the uplink MMSE interference-rejection combiner of a massive-MIMO TDD baseband SoC. One instance
serves 137 resource blocks (RBs) of a 30 kHz carrier, which is 1644 subcarriers a symbol. It takes eight beams on a
256-bit sample stream and gives four layers on a 128-bit layer stream. It estimates the covariance of the interference
from the guard period, solves the MMSE weights for every RB once a slot, and applies them to the data symbols. The
block is hardened flat in ASAP7 as one level, named ``irc``, at 983.04 MHz.

The ports, the stream protocols and the register map are given in the interface description (Fuengirola-IRC
interface). This document gives the function, the arithmetic to the bit, the schedules, the memories, and the
floorplan, clock and power plan.

Operation
---------

The sample stream carries one subcarrier a beat. Each beat is tagged as a guard-period sample, a channel estimate or a
data sample. The stream is processed in order, and each phase runs to completion before a beat of the next phase is
accepted. At every change of tag the pipelines drain first. A beat with tag 3 is dropped as if it had not been sent.
Its ``smp_last`` is ignored, and every rule that refers to the previous beat (start of a symbol, start of a slot, end
of the estimates) looks past it to the last beat of tag 0, 1 or 2.

.. list-table::
   :header-rows: 1

   * - Phase
     - Input beats
     - Work
     - Result
   * - Guard period
     - one sample a subcarrier
     - 36 outer-product terms a sample, summed per 16-RB subband in the lane regfiles
     - folded into the covariance store when the guard period ends
   * - Channel estimate
     - one column of H (8 beams, one layer) a beat, 4 beats an RB, RB-major
     - written into the weight store; after the slot's last estimate the solve forms
       A = HH^H + R + diagonal load, factors it and substitutes for the 8x4 weights of every RB
     - weights in the weight store
   * - Data
     - one subcarrier a beat
     - 32 complex multiply-accumulates a subcarrier
     - one 4-layer beat on the layer stream

A slot normally is: one or more guard symbols, the slot's estimates (``4 x NUM_RB`` beats, the last with
``smp_last``), then the data symbols. The solve runs between the last estimate and the first data beat, with
``smp_ready`` low. The upstream data buffer holds 80,000 cycles, which bounds the solve.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Contents
   * - Stream front end
     - skid buffer, tag and order checks, phase control, the 256-bit broadcast register
   * - Lane array
     - ``LANES`` lanes (3, range 3 to 4). Each lane has operand registers, a complex multiplier of three 31x30 signed
       multipliers, a rounding shifter, two 62-bit complex accumulators, two bias registers that round their value
       by a shift loaded with it, and a forward path to its own and the pivot unit's operand inputs
   * - Guard-period accumulator
     - read-modify-write of each lane's 128x64 regfile, one term a lane a cycle
   * - Fold engine
     - sample-count reciprocal, scaling, forgetting, written to the other covariance copy
   * - Solve engine
     - scratch register file, pivot unit, sequencer for matrix formation, factorization and substitution
   * - Pivot unit
     - normalization, 256-entry reciprocal-square-root seed, one Newton step, square, next-pivot update
   * - Data engine
     - weight fetch into a two-word weight register, the fixed lane schedule, cross-lane sum
   * - Output stage
     - rounding, saturation, output skid buffer
   * - Pass-through
     - 272-bit west register and 272-bit east register, nothing between
   * - AHB slave and crossings
     - registers in the ``hclk`` domain, configuration and status moved by handshakes with held data

Arithmetic
----------

All arithmetic is two's complement integer arithmetic. A complex value has a real (I) and an imaginary (Q) part of
the same width, and every operation below acts on both parts. The reference model (``model/irc_model.py``) follows this
section literally, and the RTL is bit-exact with it.

Rounding and saturation
~~~~~~~~~~~~~~~~~~~~~~~

``rne(x, s)`` divides x by 2^s and rounds to nearest, ties to even. For s = 0 it returns x. For s > 0, with
q = floor(x / 2^s) and r = x - q 2^s, it returns q + 1 when r > 2^(s-1), or when r = 2^(s-1) and q is odd, and q
otherwise. Note that ``rne(-x, s) = -rne(x, s)``.

``satN(x)`` clamps x to the range -2^(N-1) to 2^(N-1) - 1.

Complex products are exact: ``a b = (ar br - ai bi, ar bi + ai br)`` and
``a conj(b) = (ar br + ai bi, ai br - ar bi)``. Sums of rounded terms are exact in the 58-bit accumulators, so the
order of the terms of one sum does not change the result.

Formats
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - Sample, channel estimate
     - s16 I and Q
   * - Lane multiplier operands
     - s30 (31 bits after the complex pre-add), exact products
   * - Lane accumulator
     - 2 x s62
   * - Guard-period entry, covariance entry
     - 2 x s32
   * - Solve entries (A, q, T, Z, S, W)
     - 2 x s30, one exponent an RB; the back substitution holds S and W of row i at a scale shift z'_i of the row
   * - Pivot mantissas
     - Y0 and S0 u2.14 (16 bits), Ek s26, Esq u17 and Ec s10 (e, e^2 and e^3 at 2^-32), Y2 u2.27 (29 bits), shift z
       even, 0 to 28
   * - Weight
     - 2 x s16, with one 5-bit output exponent E an RB
   * - Layer output
     - 2 x s16

Guard-period accumulation
~~~~~~~~~~~~~~~~~~~~~~~~~

A guard sample carries y_0 to y_7. Its subcarrier index s counts the guard beats since the start of the symbol. A
guard symbol starts at the first guard beat after a beat of another tag, and after a guard beat with ``smp_last``. A
sample with s >= 12 NUM_RB is dropped and sets flag GUARD_LENGTH. Otherwise its subband is sb = floor(s / 192)
(0 to 8), and for each of the 36 entries (i, j) with i <= j:

* t = rne(y_i conj(y_j), 6), each part of t fits in 27 bits
* G[sb][i,j] = sat32(G[sb][i,j] + t), where an empty subband reads as zero
* N[sb] = N[sb] + 1 once a sample (16 bits, saturating at 65,535)

Entries are numbered row by row over the upper triangle, e(i, j) = 8i - i(i-1)/2 + (j - i), so (0,0) is 0, (0,7) is
7, (1,1) is 8 and (7,7) is 35. The diagonal entries have zero imaginary parts.

Fold
~~~~

The fold starts when a beat with tag 1 or 2 arrives and a guard sample has been accumulated since the last fold. That
beat waits until the fold ends. The fold uses the forgetting shift k of the slot's configuration. For every subband sb
from 0 to 8:

* If N[sb] = 0, the new copy takes the old copy's entries and valid flag unchanged.
* Otherwise Q = floor((2^24 + floor(N/2)) / N) (25 bits, 2^24 at N = 1), and for each entry
  M = sat32(rne(G[sb][e] Q, 24)). If the old copy's subband is valid, the new entry is
  R = sat32(R_old + rne(M - R_old, k)), otherwise R = M. The new subband is valid.

Then the new copy becomes the current copy, every N[sb] and every lane-regfile valid flag is cleared. The update
converges to within 2^(k-1) of M, with a gain of one, at any k.

Matrix formation
~~~~~~~~~~~~~~~~

The solve starts when the slot's estimates end: at an estimate beat with ``smp_last``, or at the first beat of tag 0
or 2 after estimate beats. It processes RB r from 0 to NUM_RB - 1. RB r is missing if fewer than 4r + 4 estimate beats
arrived in the set. An estimate beat that follows an estimate beat with ``smp_last`` starts a new set of estimates in
the same slot. It waits until the solve ends, it is written to word 0, and the new set is counted and solved like the
first, so its weights replace the earlier ones. A missing RB gets words 5r to 5r+4 written as zero and is not solved.

For RB r, H[i][l] is beam i of estimate beat 4r + l (word 5r + l of the weight store). The subband is sb = floor(r/16),
and C[e] are the current covariance copy's entries of that subband (zero if it is empty). For i >= j:

* F_ij = sum over l of H[i][l] conj(H[j][l]) + 64 conj(C[e(j, i)]) + (64 DIAG_LOAD if i = j)
* e_r = max(0, bitlen(max over i of Re F_ii) - 29), where bitlen(0) = 0
* a_ij = sat30(rne(F_ij, e_r))

Re F_ii is never negative. Only the lower triangle, i >= j, is stored. The imaginary parts of the diagonal are zero.

Pivot unit
~~~~~~~~~~

For a pivot d = Re a_jj:

1. If d < 1, d is replaced by 1, and the pivot counts in CLAMP_COUNT.
2. z is the smallest even number, 0 or more, with n = d 2^z >= 2^28, so n lies in [2^28, 2^30) and keeps every bit of
   d.
3. The seed index is 128 + bits 28 to 22 of n if n >= 2^29, and bits 27 to 21 of n otherwise.
4. Y0 = SEED[index]. SEED[i] = floor(2^14 / sqrt(f) + 0.5), with f = (128 + i + 0.5) / 512 for i < 128 and
   f = (i + 0.5) / 256 for i >= 128. The table is written by ``scripts/gen_rsqrt_seed.py``.
5. S0 = rne(Y0 Y0, 14), which the seed table holds in place of Y0, and E = 2^44 - n S0, which is exact.
6. Ek = rne(E, 12), Eh = rne(|E|, 19), Esq = rne(Eh Eh, 18), Et = rne(E, 28) and Ec = rne(Esq Et, 16).
7. Y2 = min(rne(S0 (2^32 + Ek + Esq + Ec), 19), 2^29 - 1).

Write e = E 2^-44 for the seed's residual, so that n S0 = 2^44 (1 - e). The Newton step of the reciprocal square root
is Y1 = Y0 (1 + e/2), and the solve needs only its square, S0 (1 + e + e^2/4). The unit forms that square from S0 and e
instead of rounding and squaring Y1, and it completes the series to the third order, because
2^57 / n = 2^13 S0 / (1 - e) = 2^13 S0 (1 + e + e^2 + e^3 + ...). Ek, Esq and Ec hold e, e^2 and e^3 at 2^-32, and
the error left is about e^4. |E| is at most 2^36 (|e| <= 2^-8) for every n, which the seed table's generator
checks. Y2 lies within 0.87 units of 2^57 / n for every n in (2^28, 2^30), and is 2^29 - 1 at n = 2^28. So 1/d is
Y2 2^(z - 57) to a relative error below 6.5e-9. The solve uses only z and Y2.

Factorization
~~~~~~~~~~~~~

The factorization is an LDL^H decomposition in place, written so that only 1/d is needed. For j from 0 to 7, with z_j
and Y2_j from the pivot unit, for every i and k with j < k <= i <= 7:

* p = a_ij conj(a_kj)
* q = sat30(rne(p, 30 - z_j))
* u = rne(q Y2_j, 27)
* a_ik = sat30(a_ik - u)

Pivot j updates only columns after j, so each entry takes the updates of pivots 0, 1, 2 and so on in that order. The
next pivot, d_j+1 = a_j+1,j+1, is the case i = k = j + 1. Because q is formed after the shift by 30 - z_j, a small
pivot keeps the product's precision, and no product underflows before it is scaled by 1/d_j.

Each update u leaves an error of up to 2.5 units of A from rounding (the rounding of q, scaled by Y2_j 2^-27, which is
at most 4, and the rounding of u) and up to 6.5e-9 of u from the reciprocal, which is 3.5 units for the largest
update. An error in a column entry is carried into the later updates multiplied by a_ij / d_j, which can be well
above one. With beam-concentrated channels, where two beams see nearly the same strong layer, the four strong pivots
leave errors of several units on the entries of the weak block after them, and the weak pivots can be as small as
2^-23 of the largest diagonal. A is formed with its largest diagonal in [2^28, 2^29), so that those pivots are still
some tens to hundreds of units of A, well above the errors.

Substitution
~~~~~~~~~~~~

The back substitution holds row i at the scale shift z'_i = max(z_i, f), with the floor f = 9 + e_r - p clamped to 0
to 27, where p = floor((bitlen(DIAG_LOAD) - 1) / 2) for DIAG_LOAD >= 1 and p = 0 for DIAG_LOAD = 0, so that
2^p <= sqrt(DIAG_LOAD). Write x_i = z'_i - z_i.

For each layer l (0 to 3), forward substitution for i from 0 to 7:

* T = sat30((H[i][l] 2^10) - sum over k < i of rne(a_ik Zm[k][l], 30 - z_k))
* Zm[i][l] = sat30(rne(T Y2_i, 27))

Back substitution, first row 7, whose T is T_7:

* Wm[7][l] = sat30(rne(rne(T_7 Y2_7, 27 - x_7), x_7))

then for i from 6 down to 0:

* S = sat30(sum over k > i of rne(Wm[k][l] conj(a_ki), 30 - z'_k + x_i))
* Wm[i][l] = sat30(rne(Zm[i][l], x_i) - rne(S Y2_i, 27))

Each sum is exact before the saturation. Every shift 30 - z'_k + x_i lies in 2 to 30, since z'_k >= f >= x_i.
Wm[i][l] 2^(z'_i - 40 - e_r) is the weight of beam i for layer l, the entry of A^-1 H, and S is the row's back sum at
the same scale, times d_i 2^z_i 2^-30, which lies in [1/4, 1).

The size of a weight is set by the load and by how close the layers are, not by the pivot of its row. For a
positive semidefinite covariance, F^-1 H = Q^-1/2 G (I + G^H G)^-1 with Q = 64 C + 64 DIAG_LOAD I and G = Q^-1/2 H,
and the last two factors have a norm of at most 1/2, so every weight is below 1/(16 sqrt(DIAG_LOAD)). In Wm that is
below 2^(36 + e_r - z'_i - p), which z'_i >= f keeps below 2^27, a quarter of the range, for every row at
DIAG_LOAD >= 1. A row whose pivot needs no floor (z_i >= f) keeps Wm at its own pivot's scale, as the forward
substitution does, so weak pivots lose no precision; a row held at the floor keeps its weight to
2^(f - 40 - e_r) = 2^(-31 - p) of a weight unit. The bound assumes the covariance as held is positive semidefinite;
rounding of C and of A can take a little off the load, which the factor of four below the range covers at DIAG_LOAD
1 only where it is small against 64 DIAG_LOAD 2^-e_r units of A. At DIAG_LOAD 0 nothing bounds the weights, and
Wm, S and the layers saturate where they must.

Weight words
~~~~~~~~~~~~

For RB r, Wc[i][l] = Wm[i][l] 2^z'_i, which is exact in 58 bits. With bl(x) = bitlen(x) for x >= 0 and
bitlen(-x - 1) for x < 0, b is the largest bl over the 64 parts, and sh = max(0, b - 15). Then:

* w[i][l] = sat16(rne(Wc[i][l], sh))
* X = 40 + e_r - sh - OUT_SHIFT, and E = X clamped to 0 to 31. A clamped E counts in CLAMP_COUNT.

Word 5r + j (j from 0 to 3) holds beams 2j and 2j + 1 of all four layers. Weight w[b][l] lies in slot
m = 4(b - 2j) + l, I in bits 32m + 15 to 32m and Q in bits 32m + 31 to 32m + 16. Word 5r + 4 holds E in bits 4 to 0
and zeros above.

Data combining
~~~~~~~~~~~~~~

A data sample carries y_0 to y_7. Its subcarrier index s counts the data beats since the start of the symbol (the first
data beat after a beat of another tag, or after a data beat with ``smp_last``), and its RB is r = floor(s / 12). If
the weight store holds no valid weights, or r >= NUM_RB, or no solve since the core's reset has covered RB r, the beat
gives four zero layers and sets flag DATA_NO_WEIGHTS. The RBs covered are those below the largest NUM_RB solved since
the core's reset. Otherwise, for each layer l:

* x_l = sum over b of y_b conj(w[b][l])
* layer l = sat16(rne(x_l, E))

An output beat in which any part saturates counts once in SAT_COUNT. ``lyr_last`` repeats the data beat's
``smp_last``.

Lane schedules
--------------

The lane array does the multiplications of every phase. Lane n of L lanes takes the following work.

.. list-table::
   :header-rows: 1

   * - Phase
     - 3 lanes
     - 4 lanes
   * - Guard sample
     - lane n takes entries e = n, n+3, ... (12 each), one a cycle, 12 cycles a sample
     - entries e = n, n+4, ... (9 each), 9 cycles a sample
   * - Data sample
     - lane 0: layer 0 and layer-3 beams 0, 2, 4; lane 1: layer 1 and layer-3 beams 3, 6, 7; lane 2: layer 2 and
       layer-3 beams 1 and 5; each in beam order, layer l before layer 3 for the same beam, 11 cycles a sample
     - lane n takes layer n in beam order, 8 cycles a sample

In the 3-lane data schedule, the lanes need weight words 0, 0, 0-1, 1, 1, 1-2, 2, 2-3, 2-3, 3 and 3 in cycles 0 to
10, so a two-word weight register is refilled with the next subcarrier's words while the current one is in use, and
a change of RB causes no bubble. Layer 3 is the sum of the three lanes' second accumulators.

The guard entry e of subband sb lies in lane e mod L, at regfile address sb x 12 + floor(e / 3) at three lanes and
sb x 9 + floor(e / 4) at four. Its word holds I in bits 31 to 0 and Q in bits 63 to 32.

Solve schedule
--------------

The solve handles one RB at a time. At three lanes the planned cost of an RB is:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - Read H into the register file
     - 6
   * - Form A (diagonals first for e_r, then all 36 entries)
     - 54
   * - Factorization, 8 pivots at the pivot loop's 16
     - 128
   * - Forward substitution, 4 columns interleaved
     - 56
   * - Back substitution, row 7 in two passes
     - 59
   * - Write 5 weight words
     - 5
   * - Total
     - 308, or 42,196 cycles for 137 RBs

A slot's weights must be complete within 80,000 cycles of its last estimate beat (583 cycles an RB). The pivot loop,
from the register-file read of pivot d_j to the write-back of d_j+1, takes at most 18 cycles including any wait for a
lane result. Its steps are:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - Register-file read
     - 1
   * - Normalize (leading-zero count, even shift)
     - 1
   * - Seed read
     - 1
   * - E and Ek on the pivot multiplier
     - 3
   * - Eh, Esq and Ek + Esq
     - 3
   * - Y2 on the pivot multiplier
     - 3
   * - Scale |a_j+1,j|^2 by Y2
     - 3
   * - Subtract, write back
     - 1
   * - Total
     - 16

So that a_j+1,j is final when loop j needs it, the lanes form a_j+2,j conj(a_j+1,j) while loop j computes Y2_j, and
apply Y2_j to it in one pass (at most 7 cycles) with priority over all other lane work. The rest of column j and the
trailing matrix are updated in the lanes' remaining slots.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Store
     - Macro
     - Count
     - Words used
     - Use
   * - Lane regfile
     - ``fakeregfile_128x64`` (1R1W)
     - one a lane
     - 108 at 3 lanes (81 at 4)
     - guard-period entries, 2 x s32
   * - Covariance
     - ``fakeram_256x128`` (1RW)
     - 2
     - 162 (9 subbands x 18)
     - ping-pong copies; word sb x 18 + floor(e/2) holds entry e (even e in bits 63 to 0, odd in 127 to 64, each
       I in the lower 32 bits)
   * - Weight store
     - ``fakeram7_256x256`` (1RW)
     - 3
     - 685 of 768
     - word w lies in macro floor(w/256) at address w mod 256; words 5r to 5r+3 take RB r's estimate beats, the
       solve overwrites them with weights, word 5r+4 holds E

Each macro sits behind a wrapper that holds its enables low while ``test_mode`` is 1. The macros keep their contents
through a reset. The lane regfiles' subbands are valid while their sample count is non-zero, and there is one valid
flag for each subband of each covariance copy and one for the weight store. All reset to zero. An empty subband reads
as zero, and its first write replaces instead of adding. The weight store's flag clears at the first beat of each set
of estimates and sets when the solve ends.

The kit's macro views are typical only, so every timing and power figure that rests on them is an estimate. The
project's own behavioural models of the three macros are in ``tb/macros``, because the kit's RAM models OR each write
into the old word.

Configuration and status
------------------------

The configuration (NUM_RB, FORGET_K, DIAG_LOAD, OUT_SHIFT) is written over AHB and sent to the core as a whole. The
core keeps the last configuration it received as pending, and applies it at every slot start, so CONFIG_CLAMP is set
again at each slot start while a field is out of range. A slot starts at the first guard beat after a beat of another
tag, or at the first estimate beat after a beat that is neither a guard beat nor an estimate beat. The applied
values hold through that slot's accumulation, fold, solve and data. The core clamps NUM_RB to 1 to 137 and FORGET_K
to 1 to 8 when it applies them, and a clamp sets flag CONFIG_CLAMP.

After its reset the core waits for a complete configuration from the AHB side before it accepts a beat
(``smp_ready`` stays low), so a slot never starts on reset values while the registers hold others.

.. list-table::
   :header-rows: 1

   * - Flag
     - Bit
     - Set when
   * - RESERVED_TAG
     - 0
     - a beat with tag 3 is accepted; it is dropped and changes no phase, count or fold
   * - ESTIMATE_COUNT
     - 1
     - a slot's estimates end with a count other than 4 NUM_RB; beats beyond 4 NUM_RB are dropped
   * - DATA_NO_WEIGHTS
     - 2
     - a data beat finds no valid weights, or its RB is at or above NUM_RB, or no solve since the core's reset has
       covered its RB
   * - CONFIG_CLAMP
     - 3
     - an applied configuration field was out of range
   * - SOLVE_OVERRUN
     - 4
     - a slot's SOLVE_CYCLES count exceeds 80,000
   * - GUARD_LENGTH
     - 5
     - a guard sample lies at or beyond subcarrier 12 NUM_RB

The flags are sticky. SOLVE_CYCLES holds the last slot's count of cycles from the acceptance of its last estimate beat
at the port (``smp_valid`` and ``smp_ready`` high at a rising edge) to the end of the solve. SAT_COUNT and
CLAMP_COUNT saturate at 65,535. A write of 1 to CLEAR clears the flags and both counts.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Frequency
     - SDC period
   * - ``core_clk``
     - ``clk``
     - 983.04 MHz, 32 times the 30.72 MHz radio reference
     - 1017 ps, 0.25 ps under the true period
   * - ``ahb_clk``
     - ``hclk``
     - 400 MHz, asynchronous to ``clk``
     - 2500 ps
   * - both, in mode ``shift``
     - ``clk``, ``hclk``
     - 100 MHz
     - 10000 ps

Mode ``func`` holds ``test_se`` and ``test_mode`` at 0 and mode ``shift`` at 1. In ``shift`` both clock ports carry
the tester clock.

The core reset ``rst_n`` is active low and asynchronous at the port. It passes a two-flop synchronizer in the core
domain, and the core's control registers then reset synchronously. ``test_mode`` overrides the synchronizer's output
so that a shift never resets a chain. The AHB reset ``ahb_hresetn`` is asserted and released on ``hclk`` edges by the
fabric, so it is timed like any AHB input and used directly as the AHB domain's synchronous reset. Each domain sees
the other's reset through a synchronizer.

Only control state resets: phase and sequencer state, counters, valid bits, handshake flags, configuration and
status. The stream outputs' control bits (``smp_ready``, ``lyr_valid`` and ``lyr_last``) reset too, so that no
control output is unknown after reset. Datapath registers have no reset, because they are written before they are
read. The pass-through registers
have neither reset nor clock gate, because they are the precoder's pipeline. Every clock gate in front of registers
that reset is held open while the core's synchronized reset is asserted, so the registers behind it see the reset
(section Clock gating).

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n`` alone
     - 16 ``clk`` cycles
     - core control state, flags and counts cleared; covariance empty and weights invalid; ``smp_ready`` and
       ``lyr_valid`` low until the configuration has arrived again; AHB reads of status return zeros while the core
       is in reset; ``dl_out`` keeps following ``dl_in``
   * - ``ahb_hresetn`` alone
     - 8 ``hclk`` cycles
     - AHB registers return to their reset values; a handshake in flight is abandoned; after the reset the whole
       configuration (now the reset values) is sent to the core again; the core's data path keeps running
   * - both
     - both lengths
     - both of the above

Both minimum lengths cover the two synchronizer stages of the other domain, which must see the reset to cancel a
handshake in flight. While ``ahb_hresetn`` is asserted, the core side sees it through its own synchronizer, drops its
status request and samples the status again, so the AHB side never captures a status word held from before the reset.

Clock gating
~~~~~~~~~~~~

The guard accumulator, the fold engine, the solve engine and the data engine each have a clock gate of their own,
which passes a rising edge of ``clk`` only in the engine's phase or next to it, so the engine's registers hold their
values while another phase runs. The table gives, for each gate, the edges that it passes. The phase before an edge is
the core phase (STATUS bits 2:0) in the cycle that the edge ends, and the phase after it is the core phase in the
cycle that the edge starts. Apart from the two cases below, in reset and in scan shift, a gate passes no other edge.

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers behind it
     - Passes the edge when
   * - Guard accumulator
     - guard-period accumulator with the lane regfiles' read-modify-write
     - the phase before the edge is guard period or fold
   * - Fold engine
     - fold engine
     - the phase before or after the edge is fold
   * - Solve engine
     - scratch register file, pivot unit and solve sequencer
     - the phase before or after the edge is solve
   * - Data engine
     - data engine and output stage
     - the phase before the edge, or in the cycle before that one, is data, or a data beat that the block took in
       the data phase has not yet had its layer beat accepted on the layer stream

The solve engine's gated clock therefore has its first rising edge at the edge that enters the solve phase and its
last at the edge that returns the core to idle, and no rising edge while no solve runs. The fold engine's clock
follows the fold in the same way. The guard accumulator's clock starts at the edge after the one that enters the
guard period, and its last edge is the one that ends the guard period or, where a fold follows, the fold. The data
engine's clock runs from the edge after the one that enters the data phase to the edge after the one that leaves it,
and beyond that for as long as layer beats wait for ``lyr_ready``.

The gates are also held open in two cases, whatever the phase:

* While the core's synchronized reset is asserted, every phase gate and lane gate is open. The reset takes effect two
  edges after ``rst_n`` is sampled low, so these gates pass every edge that comes two edges after one at which
  ``rst_n`` is low, unless ``test_mode`` is 1.
* While ``test_se`` is 1, every clock gate is open. Mode ``shift`` holds it at 1, so every register is clocked while
  the chains shift. ``test_mode`` alone opens no gate, so a capture cycle sees the functional gating.

Each lane's gate passes an edge while the lane takes or holds an operation. The ten gates on wide data registers (the
input skid and head registers, the broadcast register, the two words of the weight register, each lane's own-layer
result in the data engine, the layer-3 sum and the layer output register) pass only the edges at which those registers
load. These registers have no reset, so their gates stay closed in reset.

Performance
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Definition
   * - ``re_cycles``
     - at most 11 (3 lanes)
     - mean cycles between accepted data beats, over the data beats of a slot after its first, with both streams free
       of stalls
   * - ``solve_cycles``
     - at most 80,000
     - cycles from the last estimate beat to the slot's weights complete, for NUM_RB = 137
   * - ``passthru_latency``
     - exactly 2
     - cycles from ``dl_in`` to ``dl_out``
   * - Pivot loop
     - at most 18 cycles
     - from the read of d_j to the write-back of d_j+1, for every pivot of a full solve

At L lanes one subcarrier is combined every ceil(32/L) cycles, 11 at three lanes, against the 21 that 137 RBs need
(983.04 MHz over 1644 subcarriers x 28,000 symbols a second).

Floorplan
---------

The block is one flat rectangle with a 3:2 aspect ratio, its long side east to west. The first full-size synthesis with
scan flops gave 16,136 um2 of standard cells, and the eight macros take 12,031 um2. At the planned 52% starting
utilization (cells and macros over the core) the core is therefore 284.958 um by 190.080 um, and the die, with a
2.16 um margin, is 289.278 um by 194.400 um. The outline is written by ``flow/derive_outline.tcl`` into
``flow/outline.tcl`` and is frozen at RTL freeze. The netlist of RTL 9d7e9ad (the s30 solve with its rounded
back-substitution biases) fills it to 61.1% at the floorplan (run R28), past the target.

The plan's estimate of about 42,400 synthesized cells was low. The first full-size synthesis at ``LANES`` = 3, the
smallest value allowed, gave 118,227 cells, mostly because a 25x24 Booth multiplier maps to about 2,300 ASAP7 cells and
the solve register file with its read ports to about 18,000. With taps, repair buffers, hold buffers and the clock tree
the planned placed size is therefore corrected to about 130,000 cells. No logic was added or removed to reach a size.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - South band, 84 um tall (the macro height)
     - from west to east: an 8 um edge column, two lane regfiles (MY), two weight-store macros (MY, MY), the central
       channel, the third weight-store macro (R0), the two covariance macros (MY, R0) facing one pin channel, the
       third lane regfile (MY), and an 8 um edge column
   * - Central south channel
     - output stage, AHB slave, crossings, and the south pins
   * - North part, from north to south
     - broadcast register under the ``smp_*`` pins (10% of the height), lane 0 (20%), lane 1 (20%), the solve band with
       the register file and pivot unit (22%), lane 2 (20%), and the weight register over the weight store (8%); the
       ``dl_in`` registers in a 6.92 um column on the west edge and the ``dl_out`` registers in one on the east edge

The macros' pins lie on one vertical edge, so every macro is placed R0 or MY, and a 12 um pin channel opens wherever
pins face a neighbour. The two weight-store macros beside the central channel face it, because the data engine that
reads all three weight macros is placed there. Facing away, their 256-bit read data crossed the macros on M6, the only
horizontal layer above them, and global routing overflowed over the weight macros (run R6). With a covariance macro
and the regfiles' logic also west of the central channel, 984 nets had all their pins in the south band on both sides
of the inner west weight macro, against about 1,000 free M6 tracks over it, and global routing did not converge (run
R8). Both covariance macros are therefore placed east, so that the third weight macro is the only macro whose pins lie
beyond another macro on the west side. A channel holds the
macros' interface registers and room for about five hold buffers on each macro input. Each macro has a 1.08 um halo.
Lanes are east-west bands. The slice script (``flow/slices.tcl``) places the
operand, product and accumulator registers of each lane and the broadcast register bit by bit at the positions of the
committed map ``flow/slice_map.tsv``, which ``flow/gen_slice_map.tcl`` writes, so bit i of every register of a lane
shares one x position. Every slice-placed register must lie within 1 um of its map position after repair and
legalization, and on the routed design.

The ``dl_*`` pins sit on the west and east edges of the north part, from 4 um above the south band to 4 um below the
core's top, each bit's register in the row nearest its pin, and the 272 pass-through wires cross the lane rows on M4
and M6. Within the south band they took about a quarter of M6 over the macros, the only horizontal layer there, beside
the third weight macro's read data, and global routing did not converge in 50 iterations (run R7). Signals route on
M2 to M7 with M1 for pin access.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width and pitch
   * - M1, M2
     - rails on every row
     - 0.018 um
   * - M5
     - straps over the core, and over each macro to reach its M4 supply pins
     - 0.12 um at 5.4 um
   * - M6
     - straps
     - 0.288 um at 5.4 um
   * - M7
     - straps
     - 0.544 um at 10.8 um
   * - M8, M9
     - top-level grid, supply pins on M9
     - 1.6 um at 21.6 um

The vias between M6 and M7 use a cut pitch of 0.34 um by 0.08 um and those between M8 and M9 0.114 um, so the
generated arrays keep the cut spacing rules. The static IR drop must stay within 2% of the supply on each rail. The
drop analysis takes 6 mW for each 256x256 macro, 4 mW for each 256x128 and 2 mW for each 128x64.

Clock tree and scan
-------------------

Both clocks enter at the south centre. Clock gates are mapped to ``ICGx1_ASAP7_75t_R`` behind the
``irc_clock_gate`` wrapper and swapped to ``ICGx2_ASAP7_75t_L`` ahead of the tree, for a shorter enable setup: one
for each lane, one for the solve engine, one for each of the guard accumulator, the fold engine and the data engine,
and ten more on wide load-enabled data registers. The trees are built with clock wires estimated on M5, LVT buffers
(``BUFx12f`` at the root and trunk, ``BUFx8`` at the leaves) and clusters of at most 16 registers within 20 um.

The tree builder's result is then adjusted in five ways (``flow/cts.tcl``):

* The macros' clock pins are taken off the clock nets before the tree is built, because the builder would give them a
  macro tree of their own. Each macro then gets a ``BUFx12f`` beside its pins, driven from the input net of the
  nearest leaf buffer of its own branch, so the macro is clocked a little ahead of the registers, which eases hold at
  its inputs, with a sharp edge.
* Registers that hang on a branch net beside the next level's buffers get a leaf buffer of their own.
* A leaf net whose registers spread over more than 40 um (x plus y) is cut into parts, each with a sibling of the leaf
  buffer at its centre. The builder's clusters fail on registers in a long thin row, such as the sample registers
  along the north edge, whose clock pins then switch too slowly.
* The builder balances a clock gate's branch with delay buffers ahead of the gate, and these overshot by up to 36 ps
  on the sample skid registers (run R8). A gate whose registers' mean arrival is more than 8 ps after the clock's
  mean therefore has its clock input moved up the buffers ahead of it, at most three, while that brings the mean
  nearer. Buffers left without a load are removed.
* Registers on port paths sit at all four edges, and the chains' end registers count too, so every such register
  more than 35 ps from the mean arrival moves to a leaf net of its own branch within 40 um whose registers lie nearer
  the mean. Sign-off allows 5% of the period (50.9 ps).

Sign-off limits clock-pin slew to 60 ps at the typical corner.

The tree is built on estimated wires, and the routed wires move its arrivals (run R9: 165 ps of skew at SS routed,
against 95 ps estimated). The timing ECO on the routed design (``flow/eco.tcl``) therefore judges the port registers
again on the extracted wires at SS. A register more than 35 ps from the mean moves to a leaf net of its own branch
within 50 um whose registers lie within 35 ps of the mean, four at most to a leaf. The registers still beyond, by leaf
net, get a ``BUFx4`` leaf buffer of their own: a late group on a net up to four levels further up its branch, an
early group on its own leaf net, at the level that brings the group's mean nearest the clock's. The ECO then repairs
signal slew, setup and hold on the extracted wires, with buffer removal, pin swaps and cloning left out, legalizes
only the new and resized cells, takes the wires off every net whose pins or cells changed, and routes those nets
again globally. It runs in two rounds. The first, with margins of 27 ps for setup and 18 ps for hold, is followed by
a detailed routing of every net from its global route (``flow/eco_route.tcl``): routed beside the old wires, the
changed nets alone gave over two million violations in the router's first pass (run R10). The second round repairs
that routing with margins of 10 ps and 5 ps (``flow/settings/eco2.tcl``), and its change of a few nets is routed beside
the kept wires, which the router reads as fixed special wiring and which come back unchanged. The router reads the
design once in a session and does not check every rule against those wires (run R21), so the routing runs in rounds,
each in a session of its own: a round routes once, the router's own rule check then runs on the tiles that the routed
nets reach with every wire attached, and the nets at each marker between a routed net and another net are routed in
the next round. If misses remain after four rounds, the second ECO round is dropped and the first round's routing
stands, with the timing misses that sign-off then reports.

Full scan uses 16 chains of ``SDFH`` flops, stitched by placement. Chains 0 to 14 hold the core domain and chain 15 the
AHB domain, so no chain changes clock and no lockup latch is needed. No chain ends on a synchronizer's first stage.
Because ``SDFHx1`` has only an inverted output, each chain inverts at every flop. Sign-off mode ``shift`` holds
``test_se`` at 1. Stock OpenSTA then passes no clock edge through a gate, but sign-off edits the gates' timing views so
that a gate held open passes the edge, and so times the shift paths behind the gates. It does not time the scan
enable pins, which are constant in that mode. A project run (``make shift-gated-sta``) times both on the routed and
extracted design, with ``test_se`` free so that the stock views pass the clock.

Verification plan
-----------------

The self-checking testbench (``tb/irc_tb.sv``) is written from this document and the interface description. It
compares every layer beat and the final register values with the reference model's vectors in ``tests/cases``, and
checks the stream protocols, the pass-through latency in every cycle and the reset rules on its own.

.. list-table::
   :header-rows: 1

   * - Run or script
     - What it shows
   * - ``+test=workload``
     - a full slot at NUM_RB 137; prints ``re_cycles``, ``solve_cycles`` and ``passthru_latency``; activity for power
   * - ``+test=backpressure``
     - the workload with random gaps on both streams
   * - ``+test=resets``, ``+test=reset_sweep``, ``+test=registers``
     - each reset alone and both together in mid-traffic at the minimum lengths, ``ahb_hresetn`` and ``rst_n`` in
       every cycle of a configuration transfer, the first access after each reset, the register map, the edges at
       which ``smp_ready`` and ``lyr_valid`` fall after ``rst_n``, and the status registers read in every ``hclk``
       cycle after an ``ahb_hresetn`` near the end of a solve
   * - ``+test=errors``, ``+test=numrb136``, ``+test=numrb129``, ``+test=manyfold``, ``+test=config_apply``,
       ``+test=cholesky_range``, ``+test=back_to_back``
     - the model's cases for the error rules, RBs that no solve since the core's reset has covered, the subband
       scaling, the fold's gain, the configuration apply point and the factorization range, SOLVE_CYCLES while the
       last estimate beat waits in the input buffer and when a data or guard beat ends a set without ``smp_last``
       after an idle source, an estimate set that follows data at once, and short estimate sets mixed with data and
       guard beats after a finished set. ``errors`` also resets the core in every window of the back substitution in
       which a lane holds a weight result, and ``cholesky_range`` also runs weak pivots after strong layers at
       DIAG_LOAD 1 (``weak_pivots``, and the draws ``weak_pivots_clamp`` and ``weak_pivots_range``, chosen for a
       small weak pivot and a large weight) and an interferer on one beam that alone sets
       the block exponent. It ends with ``beam_weak_pivots``, a draw of the weak-pivot slots with beam-concentrated
       channels, whose weak pivots come down to about 2^-23 of the largest diagonal. For that case the testbench also checks two things that do
       not come from the model's vectors: CLAMP_COUNT and SAT_COUNT read 0, and every layer value of slots 2 to 4
       lies within the bounds of the case's ``bounds.hex``. The generator writes those bounds from a float solve of
       each RB's own F, 128 LSB either side, or as far as a float32 LDL^H solve of F lies from it where that is
       farther. So a design that matches a wrong model's vectors still fails, which ``make bench-beam-pivots-bad``
       shows on the s28 solve of commit db0e65a.
       ``manyfold`` also runs ``fold_copy``, in which two folds fill subbands 0 and 1 with different interferers and
       a third samples subband 0 alone, so subband 1 is copied, and the data that follows covers the RBs of both
       subbands
   * - ``make model-check``
     - the model against floating point: ``model/selftest.py`` checks Y2 against its bound in section Pivot unit for
       every n in (2^28, 2^30), and the weak-pivot slots at DIAG_LOAD 1 with uniform channels and with
       beam-concentrated channels (draws 0 to 63 and ten further draws that the script names). Every draw must give no clamp,
       no saturated value, layers of slots 2 to 4 within a relative rms error of 2e-3 of the float MMSE-IRC, and
       every layer value within the bounds that ``beam_weak_pivots`` uses. ``scripts/weak_pivot_sweep.py`` applies
       the same rule to 10,000 draws of each kind
   * - RTL assertions
     - the pivot loop of at most 18 cycles, the lane schedule's overwrite margins, the output queue and the estimate
       rule
   * - ``make clock-gates``
     - every bench run again, with the edges of the four phase gates judged against section Clock gating by
       hierarchical reference, which the sign-off bench may not use; its failing case holds the solve engine's gate
       open
   * - ``make scan-shift``
     - a pattern shifted through every chain of the placed netlist at 100 MHz
   * - shift timing on the routed design (planned)
     - setup and hold of every scan path, with the shift clocks propagated through every clock gate, at SS and FF;
       every scan flop clocked
