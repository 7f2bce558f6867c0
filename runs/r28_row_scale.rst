R28: the back substitution held at each row's scale
===================================================

The run is the layout of the RTL whose back substitution holds the weights of a row with a strong pivot at a scale
set by the load, not by the row's pivot. This record gives the cause, the arithmetic chosen, the tests before and
after, the sweeps, and the layout as far as it went.

Cause
-----

The s30 solve (RTL d04395d) kept the weights of row i at the scale of that row's own pivot: Wm[i][l] 2^(z_i - 40 - e_r)
is the weight, so a row with a strong pivot (z_i = 0) held only weights below 2^(-11 - e_r). The size of an MMSE
weight is set by the load and by how close the layers are: where two layers differ by delta on a strong beam, the
weight that separates them is about 1/delta on that beam and on its partner, and one of them has a strong pivot. For
a positive semidefinite covariance every weight is below 1/(16 sqrt(DIAG_LOAD)) (specification, section
Substitution), which at a strong pivot needs Wm up to about 2^(36 + e_r) at DIAG_LOAD 1 and 2^(32 + e_r) at the
reset's 0x100, against the 2^29 of s30.

The case (``close_layer_slot`` of the test vectors, seed 1; vector case ``close_layers``): both resets, NUM_RB 4 and
the other registers at their reset values (DIAG_LOAD 0x100, OUT_SHIFT 12); one guard symbol of 48 beats of noise in
[-8, 8]; in every RB, layer 0 16000 + 16000j on beams 0 and 4, layer 1 16000 + 16000j on beam 0 and
(16000 - delta) + 16000j on beam 4, layers 2 and 3 on beams 1 and 5 and on beams 2 and 6, delta 8000, 4000, 2000
and 500 in RBs 0 to 3; one data symbol of QPSK-axis layers and noise in [-8, 8]. Worst layer part against the
floating-point solve of each RB's own F (``python3`` on the model, the same figures as ``model/selftest.py``):

.. list-table::
   :header-rows: 1

   * - Arithmetic
     - RB 0
     - RB 1
     - RB 2
     - RB 3
     - Solve saturations
     - SAT_COUNT
   * - s30 solve, rows at their own pivot's scale (model of 2fc5cfc, and ``--inject-row-scale``)
     - 1.1
     - 646.6
     - 32,529.3
     - 36,925.6
     - 7
     - 10
   * - rows at z' = max(z, 9 + e_r - p) (model of 9d7e9ad)
     - 1.1
     - 2.5
     - 2.8
     - 8.2
     - 0
     - 0
   * - float32 LDL^H solve of F
     - 0.0
     - 0.1
     - 0.2
     - 1.5
     -
     -

The arithmetic chosen
---------------------

Row i of the back substitution is held at z'_i = max(z_i, f), f = 9 + e_r - p clamped to 0 to 27, where
2^p <= sqrt(DIAG_LOAD). With every weight below 2^(-4 - p), Wm at z'_i >= f stays below 2^27, two bits under its
range, which covers the rounding of C and A at small loads. S is summed at the row's scale, each term shifted by
30 - z'_k + x_i (x_i = z'_i - z_i, from 2 to 30, within the lanes' shifter), and Z of the row is rounded by x_i as the
lane loads it as the scaling pass's bias, so Wm[i] = rne(Zm[i], x_i) - rne(S Y2_i, 27). Row 7 has no back sum and no
bias; its T Y2_7 is accumulated at 2^(x_7 - 27) and rounded by x_7 in a second pass on the lane's accumulator, which
makes window 8 of the substitution three slots longer. The forward substitution is unchanged, so rows whose pivot
needs no floor, the weak ones among them, keep the precision of the s30 solve; a row held at the floor keeps its
weight to 2^(-31 - p) of a weight unit. The weight words take Wc = Wm 2^z'. No operand or accumulator is wider.

A fixed widening does not hold the range: the bound grows with e_r and falls with DIAG_LOAD, and a floor of S and W
at s32 or s34 would still fail at DIAG_LOAD 1. The self-test's close-layer draws at DIAG_LOAD 1 (deltas 500 to 1 and
4 to 0) need weights of up to 90.2 times 2^29 at their own pivot's scale; the chosen arithmetic holds them at
0.088 of 2^29 at most.

Tests before and after the mend
-------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - s30 solve (2fc5cfc: RTL d04395d and its model)
     - Rows at z' (9d7e9ad)
   * - ``model/selftest.py``, close layers: the vector case, and deltas 500 to 1 and 4 to 0 at DIAG_LOAD 1
     - all three fail (``--inject-row-scale``, which ``make model-check`` requires to fail): up to 36,925.6,
       37,175.6 and 37,018.2 LSB from the own F, 7, 16 and 12 solve saturations
     - all three pass: worst 8.2, 55.5 and 29.8 LSB from the own F, no saturation, largest Wm 0.102 of 2^29;
       the whole self-test passes 46 of 46 checks with ``--every-pivot`` (``make model-check``)
   * - Testbench case ``close_layers`` (bounds from the float solve of each RB's own F, chained in run
       ``cholesky_range`` after ``beam_weak_pivots``), 3 lanes
     - fails (``make bench-close-layers-bad``): 58 of 384 layer values outside the float solve's bounds, up to
       36,798 LSB past; the other eleven runs pass
     - sign-off bench 16 of 16 items; ``scripts/bench_lanes.py --lanes 3`` 12 of 12 runs
   * - The same, 4 lanes
     - fails the same way, 58 of 384 values, up to 36,798 LSB past (``scripts/bench_lanes.py --lanes 4`` on the
       same copy of 2fc5cfc)
     - 12 of 12 runs (``scripts/bench_lanes.py --lanes 4``)

The s30 solve's layers match its own model bit for bit, so only the bounds from floating-point solves catch it. The
mended RTL is bit-exact with the mended model on every vector case at 3 and 4 lanes. Sign-off's function checks on
the tree of e9c82ed (``signoff run --only lock,design,bench,coverage,mutants``): bench 16 of 16 items,
``re_cycles`` 10.995, ``solve_cycles`` 57,557 (57,146 before; three slots more for each of 137 RBs),
``passthru_latency`` 2; coverage 99.49% of lines and 98.51% of branches; mutants 28 of 30 caught, control 20 of 20.
The two survivors are the solve clock gate's enable and the pivot unit's unreachable overflow arm (weakness list);
the bit-5 mutant of the diagonal pass, which survived at fe58ee5, is caught.

Sweeps
------

``scripts/weak_pivot_sweep.py`` on the model of 9d7e9ad. A draw passes with no clamp and no saturation, slots 2 to 4
within 2e-3 rms of the floating-point MMSE-IRC, and every layer value within 128 LSB of the solve of the own F or no
further from it than a float32 LDL^H solve. The last column is the largest weight at its own pivot's scale, where
the s30 solve held it, as a fraction of 2^29: a draw over 1 is one on which the s30 solve saturates.

.. list-table::
   :header-rows: 1

   * - Channels
     - Draws
     - Failed
     - Largest rms against the MMSE-IRC
     - Worst layer against the own F (LSB)
     - Largest Wm, S (of 2^29)
     - Largest weight at its own pivot's scale
   * - uniform, up to 7,000
     - 0 to 9,999
     - 0
     - 5.18e-4
     - 13.0 (float32 14.5)
     - 0.0015, 0.0020
     - 0.214
   * - beam-concentrated
     - 0 to 99,999
     - 0
     - 3.16e-4
     - 27.7 (float32 2,402.6)
     - 0.0024, 0.0028
     - 0.925

No draw of either sweep needs a weight past 2^29 at its own pivot's scale, so neither sweep has a draw on which the
s30 solve saturates; the largest comes to 0.925 of the range. The s30 solve's saturations are shown by the
close-layer case and draws above, not by these sweeps.

RTL and synthesis
-----------------

RTL 9d7e9ad: each lane's two bias registers keep a 5-bit shift loaded with the bias and round a held bias by it to
nearest even; the solve keeps tables of z' and x for the eight rows, the floor from e_r and DIAG_LOAD, the back terms'
shifts a stage ahead of the lane issue, and window 8's second pass. Synthesis (``make synth``, run R28) gives 153,037 cells
and 19,482.8 um2 of standard cells (s30 solve of R27: 147,940 and 18,934.3), the lanes 74,941 cells and 9,626.2 um2,
the solve engine 48,313 and 6,054.9. The scan netlist fills the frozen outline to 0.611 at the floorplan (R27: 0.600),
a listed miss. The slice map is unchanged: 5,561 registers placed.

Layout
------

``make final`` from an empty build folder at 9d7e9ad (the flow's stages are those of a24d993), 8 threads a stage, 12
for the detailed router. Setup of ``core_clk`` at the slow corner, from each stage's log:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - TNS (ps)
     - Endpoints
     - Wall time
   * - synthesis
     -
     -
     -
     - 356 s
   * - global placement
     - -581.5
     - -628,231.9
     - 3,763
     - 202 s
   * - placement repair
     - +4.2
     - 0
     - 0
     - 2,995 s
   * - detailed placement
     - -2.7
     - -6.3
     - 6
     - 37 s
   * - clock tree
     - -83.4
     - -6,141.8
     - 323
     - 290 s
   * - clock tree repair
     - -23.8
     - -220.7
     - 28
     - 663 s
   * - global routing, before its repair
     - -72.7
     - -1,982.1
     - 109
     -
   * - global routing
     - -24.8
     - -513.2
     - 76
     - 1,714 s

``ahb_clk`` has at least +735.1 ps at every stage. Detailed placement: 163,606 core cells, 2,709 SLVT (1.7%), and
all 5,561 slice registers within 1 um of their map positions (worst 0.726 um). Global routing: no overflow, 35.06% of
the resources, 1,808,450 um of wire; its hold repair inserted 11 buffers and could not repair every hold check within
its margin (RSZ-0064). The five worst setup paths in the stage's report (``reports/global_route.timing.txt``, which
lists five) run in lane 0 from the multiplier's partial-product register ``u_cmul.prod_re_y[0]`` through the row
adder to ``term_re``, the lanes' known critical path (R27: -29.3 ps there); R27's worst path at global routing, the
pivot loop's next pivot (-37.3 ps), is not among those five. The other 71 failing endpoints were not listed.

Detailed routing (12 threads, ``make final``'s next stage) went from 68,437 violations after its first iteration to
17,405 and 15,394 after the next two, to 29 after 18 iterations and to 13 after 31, at a memory peak of 46,817 MB
(of the machine's 48 GB) in its first iterations. The 13 left after iteration 30 (``detail_route_drc.rpt-30.rpt``)
are 4 shorts, 4 metal spacings, 3 end-of-line keep-outs, one end-of-line spacing and one cut spacing; five of them
are between a signal net and VDD or VSS, and five between the same two signal nets. It was still running, in its
stubborn-tiles iterations, about three hours in, when this record was written (R26 needed 20 iterations and 5,991
s); its end, the ECO, fill, final stages, hand-off views and sign-off of R28 are not recorded here.

Tool lines
----------

From ``make final`` (``build/irc/logs``, the stage logs of R28):

.. code-block:: text

   synth: 355.99 s wall, 1152340 kB peak
   total                                            irc                        153037    19482.8
   floorplan: die 289.278 x 194.400 um, core 284.958 x 190.080 um
   slices: placed 5561 registers
   global_place core_clk setup WNS -581.5 ps TNS -628231.9 ps over 3763 endpoints
   repair core_clk setup WNS 4.2 ps TNS 0.0 ps over 0 endpoints
   detail_place core_clk setup WNS -2.7 ps TNS -6.3 ps over 6 endpoints
   place: 163606 core cells, 2709 SLVT (1.7%)
   check_slices: PASS, 5561 registers within 1 um of their map positions
   cts core_clk setup WNS -83.4 ps TNS -6141.8 ps over 323 endpoints
   cts_repair core_clk setup WNS -23.8 ps TNS -220.7 ps over 28 endpoints
   global_route_before_repair core_clk setup WNS -72.7 ps TNS -1982.1 ps over 109 endpoints
   global_route core_clk setup WNS -24.8 ps TNS -513.2 ps over 76 endpoints
   global_route ahb_clk setup WNS 736.4 ps TNS 0.0 ps over 0 endpoints
   Total          7451414       2612137           35.06%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1808450 um
   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 68437.
   [INFO DRT-0199]   Number of violations = 17405.
   [INFO DRT-0199]   Number of violations = 13.
   [INFO DRT-0199]   Number of violations = 5.

The last two are iterations 30 and 31 of the detailed router, which was still running.

``make check-floorplan`` on ``4_2_scan_chains.odb``:

.. code-block:: text

   MISS  utilization 0.611 in 3_5_slices.odb (target 0.52 within 0.03), listed up to 0.611 for the frozen outline
   floorplan check: passed, 1 listed miss

``signoff run --only lock,design,bench,coverage,mutants`` on the tree of e9c82ed:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 54 s
   PASS  coverage     3 of 3 items passed, 58 s
   PASS  mutants      2 of 2 items passed, 301 s
   figures: bench_re_cycles=10.995 bench_solve_cycles=57557 bench_passthru_latency=2

``scripts/weak_pivot_sweep.py --draws 100000 --processes 4 --beam-channel`` and ``--draws 10000 --processes 2``:

.. code-block:: text

   largest rms 3.16e-04, worst layer 100.5 LSB against the float MMSE-IRC, 27.7 LSB against the own F (float32 LDL^H solve 2402.6)
   largest |Wm| part 0.0024 of 2^29, largest |S| part 0.0028 of 2^29, before saturation; largest weight at its own pivot's scale 0.9245 of 2^29
   PASS: 100000 draws, 0 failed
   largest rms 5.18e-04, worst layer 66.0 LSB against the float MMSE-IRC, 13.0 LSB against the own F (float32 LDL^H solve 14.5)
   largest |Wm| part 0.0015 of 2^29, largest |S| part 0.0020 of 2^29, before saturation; largest weight at its own pivot's scale 0.2140 of 2^29
   PASS: 10000 draws, 0 failed

``make bench-close-layers-bad`` (a41cee6) and the same copy at 4 lanes:

.. code-block:: text

   bench_lanes: FAIL test=cholesky_range at 3 lanes in 19.7 s: ERROR cycle 244346: close_layers: 58 of 384 layer values outside the float solve's bounds, up to 36798 LSB past
   bench_lanes rejected the solve of 2fc5cfc, as it must
   bench_lanes: FAIL test=cholesky_range at 4 lanes in 17.7 s: ERROR cycle 214186: close_layers: 58 of 384 layer values outside the float solve's bounds, up to 36798 LSB past

Continuous-integration rehearsal of a41cee6 (clean clone, empty ``HOME``, ``.ci/run``):

.. code-block:: text

   model/selftest.py rejected the back substitution at each row's own pivot scale, as it must
   ci_rehearse: exit 0 in 2131 s

