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

Tests before and after the mend
-------------------------------

The model's self-test and the testbench each gained a check that the s28 solve fails and the s30 solve passes.

.. list-table::
   :header-rows: 1

   * - Check
     - s28 solve (db0e65a)
     - s30 solve (model 751d4eb, RTL d04395d)
   * - ``model/selftest.py``, beam-concentrated weak pivots: draws 491, 9531, 272, 17, 42, 3560, 583, 324, 2806 and
       4088, then draws 0 to 63
     - all eleven checks fail (the current self-test run with the model file of db0e65a): draw 491 0.440 rms and
       49,166.1 LSB from the own F; draw 324 by its clamp in slot 1; draws 0 to 63: 3 of 64 fail (11, 17, 42).
       The same run fails three checks more that test the s30 formats themselves (the pivot unit's range, and the
       two constructed factorization ranges): 14 of 42 checks fail
     - 43 of 43 checks pass with ``--every-pivot`` (continuous-integration rehearsal of fe58ee5); draw 491 1.88e-4
       rms and 5.8 LSB from the own F, draws 0 to 63 0 of 64 failing, worst 10.8 LSB
   * - Testbench case ``beam_weak_pivots`` (draw 491 drawn from the bench's own source, chained in run
       ``cholesky_range``), 3 lanes
     - fails (``make bench-beam-pivots-bad``): 96 of 4,608 layer values outside the float solve's bounds, up to
       49,039 LSB past; CLAMP_COUNT 1, SAT_COUNT 12; the other eleven runs pass
     - sign-off bench 16 of 16 items (continuous-integration rehearsal of fe58ee5)
   * - The same, 4 lanes
     - fails the same way: 96 of 4,608 values, up to 49,039 LSB past (``scripts/bench_lanes.py --lanes 4`` on the
       same copy of db0e65a)
     - 12 of 12 runs (``make bench-lanes4`` in the same rehearsal)

The bench's bounds for ``beam_weak_pivots`` come from floating-point solves of each RB's own F, not from the model, so
the s28 solve fails them although its layers match its own model bit for bit. The testbench figures of the s30 solve
are unchanged: ``re_cycles`` 10.995, ``solve_cycles`` 57,146, ``passthru_latency`` 2. Coverage is 99.60% of lines and
98.83% of branches; the mutant check catches 27 of 30 (control 20 of 20), and its three survivors are listed in the
weakness list.

RTL and synthesis
-----------------

RTL d04395d: entries, q and the lane operands s30 (31 bits after the pre-add), 62-bit accumulators, fifteen Booth
digits, and the pivot unit of the specification's section Pivot unit, with its carry chains split over its cycles.
The pivot loop keeps 16 cycles (13 for an RB's last pivot; ``make pivot-loop``). Synthesis gives 147,940 cells and
18,934.3 um2 of standard cells (s28: 134,133 and 17,228.2), and the scan netlist fills the frozen outline to 0.600
at the floorplan (s28: 0.568). The slice map has 5,561 registers (s28: 5,252; a24d993).

Layout
------

``make`` from synthesis with the flow of a24d993 (the stages are the same at fe58ee5), 8 threads a stage, 12 for the
detailed router. Setup of ``core_clk`` at the slow corner, from each stage's log:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - TNS (ps)
     - Endpoints
     - Wall time
   * - global placement
     - -663.6
     - -481,740.1
     - 3,825
     - 170 s
   * - timing repair
     - -6.7
     - -25.2
     - 4
     - 2,674 s
   * - detailed placement (5,561 slice registers within 1 um)
     - -16.1
     - -64.2
     - 5
     - 31 s
   * - clock tree
     - -122.8
     - -2,773.5
     - 230
     - 287 s
   * - the tree's repair
     - -12.2
     - -39.0
     - 8
     - 403 s
   * - global routing, before its repair
     - -49.3
     - -1,002.2
     - 65
     -
   * - global routing
     - -37.3
     - -517.5
     - 44
     - 2,578 s

Global routing ends with no overflow (M2 54.1%, M4 50.2%, M6 41.3% used, 35.89% of the resources, 1,841,361 um). The
worst path at global routing runs from the pivot read register ``u_rf.pivot_read_data[1]`` through the subtraction
of the next pivot and its saturation into the register file (``a_re[20][27]``), 966 ps of data against a capture
clock 73 ps earlier than the launch; the lanes' complex products follow at -29.3 ps.

Detailed routing of R27 started but ended unfinished: the build machine was replaced while it ran, and its
databases went with it, so no routed figure of R27 exists. The RTL was then changed (the back substitution's row
scale, 9d7e9ad), so R27 is superseded by run R28 (``runs/r28_row_scale.rst``) and was not run again.
