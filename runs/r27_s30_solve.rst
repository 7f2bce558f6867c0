R27: the solve widened to s30, with a pivot reciprocal from every bit of the pivot
=================================================================================

The run is the layout of the RTL whose solve neither clamps a weak pivot nor saturates on 10,000 draws of the
weak-pivot slots with beam-concentrated channels. This record gives the cause, the arithmetic chosen with its
trials, the tests before and after, and the layout as far as it went.

Cause
-----

Design review case SR-3 at DIAG_LOAD 1, on the weak-pivot slots (``weak_pivot_slots`` of the test vectors: NUM_RB 16,
FORGET_K 8, OUT_SHIFT 14, an interferer with gains up to 200, four slots) with channels concentrated on their own
beams: each channel part of beam i and layer l up to 24,000 where i mod 4 = l and up to 2,000 elsewhere. Beams l and
l + 4 then see nearly the same strong layer, and the weak block's pivots come out at 10 to 50 units of the s28 A,
down to 2^-23 of the largest diagonal. Three errors of the s28 factorization are of that size:

- The rounding of the updated entries, carried from column to column and multiplied by a_ij / d_j. After the four
  strong pivots the weak block's entries were 5 to 9 units off an exact elimination of the same A.
- The reciprocal Y2 (u2.21), good to 2^-22 of 1/d at a strong pivot, which scales every update of that pivot.
- The normalization of a strong pivot: n = floor(d 2^z) with z = -4 dropped up to four bits of d, also 2^-22 of it.

Over draws 0 to 9,999 (``scripts/weak_pivot_sweep.py --beam-channel``; model of db0e65a) 284 draws fail: 103 clamp a
pivot, 234 saturate a solve value, 181 saturate a layer, 224 have a layer more than 128 LSB from a floating-point
solve of the RB's own F (worst 49,181.7 LSB) and 175 exceed 2e-3 rms against the floating-point MMSE-IRC (worst
0.527). Draw 491, slot 3, RB 8: weak pivots 769, 30, 3 and -46 (clamped), against 776.3, 29.9, 48.8 and 24.8 in a
floating-point LDL^H of the same A.

The arithmetic chosen
---------------------

Model trials on the 284 failing draws, with a patched copy of the model's solve at s30 (A's largest diagonal in
[2^28, 2^29), T from H 2^10, Y2 u2.27):

.. list-table::
   :header-rows: 1

   * - Reciprocal
     - Failing draws left
     - Worst layer against the own F (LSB)
   * - exact round(2^51 / n), n = floor(d 2^z) with z from -6
     - 0
     - 33.8
   * - series to e^3 at 2^-32 on that n (Y2 within 0.81 units of 2^51 / n)
     - 0
     - 33.8
   * - series to e^3 at 2^-32, n = d 2^z in [2^28, 2^30) with z even from 0 (chosen)
     - 0
     - 11.2

The chosen pivot unit keeps every bit of d, so a strong pivot's reciprocal is as precise as a weak one's. Y2 lies
within 0.8604 units of 2^57 / n over every n in (2^28, 2^30), found by an exhaustive check, and is 2^29 - 1 at
n = 2^28. The same series held at 2^-30 in place of 2^-32 gave errors up to 1.29 units. The specification (sections
Formats, Pivot unit, Factorization, Substitution and Weight words) and the model were changed in 751d4eb.

Sweeps of the mended model over draws 0 to 9,999 (``scripts/weak_pivot_sweep.py``, 6 processes):

.. list-table::
   :header-rows: 1

   * - Channels
     - Solve
     - Failed draws
     - Largest rms against the MMSE-IRC
     - Worst layer against the own F (LSB)
   * - beam-concentrated
     - s28 (db0e65a)
     - 284
     - 0.527
     - 49,181.7
   * - beam-concentrated
     - s30 (751d4eb)
     - 0
     - 2.89e-4
     - 15.1
   * - uniform, up to 7,000
     - s28 (run R25)
     - 0
     - 7.27e-4
     - 63.8
   * - uniform, up to 7,000
     - s30 (751d4eb)
     - 0
     - 5.17e-4
     - 13.0

A draw passes with no clamp and no saturation, slots 2 to 4 within 2e-3 rms of the floating-point MMSE-IRC, and
every layer value within 128 LSB of the solve of the own F or no further from it than a float32 LDL^H solve of F.
