R25: the solve widened to s28 for weak pivots at DIAG_LOAD 1, placed with a free site each side of every cell
==============================================================================================================

RTL 3e6cf84 (tests 6498aee), flow 157c899, made by ``make`` from an empty build folder in a clone of the flow. The
run is the layout of the RTL whose solve neither clamps a weak pivot nor saturates a weight on 10,000 draws of the
weak-pivot case, with placement changed at the cause that run R24's first detailed-routing pass showed.

Cause
-----

Design review case SR-3 at DIAG_LOAD 1, on draws of the weak-pivot slots (``weak_pivot_slots`` of the test vectors:
channels with parts up to 7,000 over an interferer with gains up to 200, four slots) that the s26 solve's self-test
did not run. Two limits remained:

- Rounding of the factorization's updates. Each update leaves up to 2.5 units of A in its entry, and an error in a
  column entry is carried into later updates multiplied by a_ij / d_j, which is well above one here. The weak
  block's pivots are about 2^-20 of the largest diagonal, so errors of tens of units made them too small or
  negative (draw 3576, slot 3, RB 2: last three pivots 80, 13 and clamped, against 121.0, 21.7 and 18.7 in a
  floating-point LDL^H of the same A).
- Range of Wm. With z = -2 a weight w was held as w 2^(34 + e_r) in s26. Draw 776 needs -3.38e7 there, beyond 2^25.

Over draws 0 to 9,999 (``scripts/weak_pivot_sweep.py``, model at 0ac1df7; ``--solve-bits 26`` runs the arithmetic
of 9e08700, which the RTL of that commit matched bit for bit):

.. list-table::
   :header-rows: 1

   * - Solve
     - Failed draws
     - Clamped pivot
     - Solve entry saturated
     - Layer saturated
     - Over 2e-3 rms
     - Over 128 LSB from the own F
     - Largest rms
     - Worst layer against the MMSE-IRC (LSB)
     - Worst layer against the own F (LSB)
   * - s26 (before)
     - 24
     - 6
     - 16
     - 11
     - 12
     - 21
     - 0.376
     - 49,169.9
     - 49,176.6
   * - s28 (after)
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 7.27e-4
     - 74.3
     - 63.8

The own F is each RB's matrix HH^H + 64 C + 64 DIAG_LOAD I with C as the covariance store holds it, solved in
floating point. The layers are those of slots 2 to 4.

Trials in the model on the named draws, before the arithmetic was chosen (a patched copy of the model's solve; the
copy at s26 gave the model's own figures):

.. list-table::
   :header-rows: 1

   * - Arithmetic
     - Draws 699, 3576, 1634, 2587, 776, 3169
   * - s28 entries, q, T, Zm, S and Wm, forward substitution from H 2^10
     - draw 776 saturates Wm (worst 5,919.9 LSB), the others within 26.3 LSB
   * - s28, forward substitution from H 2^8 (chosen)
     - every draw within 62.3 LSB of the MMSE-IRC and 37.9 LSB of the own F, no clamp or saturation

Starting the forward substitution at H 2^10 keeps Wm's range where it was, since Wm grows with T. Starting it at
H 2^8 gives a strong pivot's weight four times the range that s26 had.

The mend
--------

- Arithmetic (specification sections Formats, Matrix formation, Pivot unit, Factorization, Substitution and Weight
  words; the model): the solve entries A, T, Z and W and q are 2 x s28, e_r = max(0, bitlen(max Re F_ii) - 27),
  the pivot's z runs from -4 to 22, Wc = Wm 2^(z + 4) and X = 36 + e_r - sh - OUT_SHIFT. The forward substitution
  starts from H 2^8 as before.
- RTL (d6105a0, 3e6cf84): lane operands s28 (29 bits after the pre-add), fourteen Booth digits reduced 14, 10, 7, 5
  and 4 rows in four carry-save levels, 58-bit accumulators; the pivot unit registers -n for E, so that the Booth
  digits of its first product come from a register. The schedule is unchanged: the pivot loop takes 16 cycles and
  ``solve_cycles`` stays 57,146.
- Synthesis (``make synth``): 125,318 to 134,133 cells, 16,154.5 to 17,228.2 um2 of standard cells (unit table).
  OpenSTA on the synthesized netlist (slow corner, ideal clocks, no wires; an estimate): the lanes' worst stage
  grew from 678.4 to 689.5 ps, and the block's worst path is the next pivot's subtraction and write-back into the
  register file, 907.0 ps.
- The slice map is written again for 58 bit columns a lane: 5,252 registers (81f87c8).

Tests, before and after:

.. list-table::
   :header-rows: 1

   * - Test
     - Before (s26, 9e08700)
     - After (s28)
   * - Model self-test, nine draws named above and draws 0 to 7, slots 2 to 4 against the float MMSE-IRC and the
       own F
     - draws 699 and 3576: CLAMP_COUNT 1, SAT_COUNT 12 and 11, 0.376 and 0.368 rms, 49,176.6 and 49,160.5 LSB from
       the own F; draws 1634, 2587, 776 and 3169 saturate solve entries (worst 49,141.3, 35,907.6, 3,859.6 and
       1,212.6 LSB); draws 2051, 2489 and 3775 reach 161.2, 137.2 and 134.8 LSB (all nine FAIL)
     - every draw within 5.9e-4 rms, 65.0 LSB of the MMSE-IRC and 46.6 LSB of the own F, no clamp or saturation
       (31 of 31 checks pass)
   * - Testbench cases ``weak_pivots_clamp`` (draw 699) and ``weak_pivots_range`` (draw 776), at 3 and 4 lanes
     - RTL of 9e08700 with the new testbench and vectors: the first checked layer beat (data beat 448) and every
       one after it that the bench reports differ, at both lane counts
     - bit-exact at both lane counts
   * - Sign-off's mutant check on the s28 netlist
     - survivor 4: bit 5 of i inverted in the diagonal pass's covariance entry of beam 2 (C[0,0] added in place
       of C[2,2]); at an interferer of 2^26 F_22 had 27 bits, so e_r was 0 either way
     - ``beam_interferer`` at 2^27 (e_r 1) catches it (6498aee): 29 of 30, control 20 of 20; survivor 16, the
       solve engine's gate enable stuck at 1, stays listed

Placement: room for pin access
------------------------------

R24's detailed routing had not converged after three passes, and its violations were not located. This run's
probe repeated that routing's first pass alone on R24's global-routing database, with its marker report
(``detailed_route -droute_end_iter 0 -output_drc``, 8 threads, 32 minutes, 43.2 GB peak)::

    [INFO DRT-0199]   Number of violations = 53193.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    EOL                  0   2891      0    588      0    590      0     64      0     24      0      0
    Metal Spacing      320   1253      0   2660      0   1321      0    112      0     86      0      3
    Recheck             18   7187      0   4436      0   1352      0    359      0    140      0     23
    Short                0   4389    138    958     42   1804     46    264     33    504     15     19
    eolKeepOut           0  14583      0   2031      0   2955      0    751      0    126      0      0

57% of them lie on M2. By 10 um rows of the north part, the markers and the placed cell area of R24's detailed
placement (a bin is 30 x 10 um; share of the bin's area):

.. list-table::
   :header-rows: 1

   * - Rows (um)
     - Band
     - Markers
     - Densest bins
   * - 170 to 180
     - lane 0
     - 2,280
     - 58 to 66%
   * - 150 to 160
     - lane 1
     - 2,241
     - 61 to 64%
   * - 130 to 140
     - solve
     - 4,441
     - 55 to 60%
   * - 120 to 130
     - solve
     - 4,435
     - 55 to 62%
   * - 110 to 120
     - solve and lane 2
     - 4,621
     - 57 to 62%
   * - 90 to 100
     - lane 2 and weights
     - 3,807
     - 56 to 66%

The solve band holds most of the solve register file's 2,070 named registers and its read multiplexers, and it
gathers twice the markers of the lane bands at the same cell density. Global placement had packed the north part
to its density target of 0.62 and left the bins of its eastern 50 um at 5 to 43%, though the part holds 46% cell area on
average. Shorts and end-of-line misses on M2 between densely packed cells point at pin access, so the flow now
keeps one free site each side of every cell in global placement and in every legalization up to global routing
(e3e637d, 157c899).

Trial on R24's netlist, from R24's floorplan (the stages of this flow run by hand in a scratch clone): after global
placement the north part's densest bins fell from 62% to 56%, and the bins at x 240 to 270 um went from 11 to 46%
to 32 to 54%. The first attempt stopped in detailed placement on its own check::

    [WARNING DPL-0011] Padding check failed (218).
    [ERROR DPL-0033] detailed placement checks failed.

since the slice registers stand at their map pitch; the checks now run without the padding (157c899). Against R24:

.. list-table::
   :header-rows: 1

   * - Stage (R24's netlist)
     - R24
     - With the padding
   * - Repair, core_clk setup WNS
     - +39.5 ps
     - +26.0 ps
   * - Detailed placement, core_clk setup WNS
     - +32.3 ps
     - +22.2 ps
   * - Slice check
     - 4,943 within 1 um
     - 4,943 within 1 um (worst 0.828 um)

The padding cost about 10 ps of setup at placement. Whether it brought the detailed routing's first pass down was to
be judged on this run, which did not reach detailed routing (below).

The layout run
--------------

From the stage logs (``build/irc/logs``), with the padding in every placement stage::

    global_place core_clk setup WNS -557.1 ps TNS -308506.7 ps over 2753 endpoints
    repair core_clk setup WNS 20.0 ps TNS 0.0 ps over 0 endpoints
    detail_place core_clk setup WNS 7.4 ps TNS 0.0 ps over 0 endpoints
    place: 141063 core cells, 95 SLVT (0.1%)
    check_slices: PASS, 5252 registers within 1 um of their map positions
    cts core_clk setup WNS -284.8 ps TNS -8503.6 ps over 472 endpoints
    cts_repair core_clk setup WNS 9.5 ps TNS 0.0 ps over 0 endpoints

Global routing did not finish. After its 50 congestion iterations and the extra ones it stopped::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              933957        520488           55.73%             1 /  0 /  1
    M4             1306798        695125           53.19%             2 /  0 / 17
    M6             1183264        488251           41.26%             1 /  0 /  9
    Total          7156557       2794395           39.05%             4 /  1 / 28
    [INFO GRT-0018] Total wirelength: 1917502 um
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
    global_route: 5442.68 s wall, 3834892 kB peak

.. list-table::
   :header-rows: 1

   * - Figure
     - R24 (s26, no padding)
     - R25 (s28, padding)
   * - Setup at detailed placement
     - +32.3 ps
     - +7.4 ps
   * - Setup after the tree's repair
     - +12.9 ps
     - +9.5 ps
   * - Global routing: resources used, overflow
     - 30.94%, 0
     - 39.05%, 28 edges
   * - Global routing wirelength
     - 1,531,968 um
     - 1,917,502 um
   * - Global routing stage time
     - 425 s
     - 5,443 s

The netlist grew by 7% of cells, and the wires by 25%. Spreading the north part to about 52% a bin lengthened the
wires more than the room for pin access could be worth: M4 and M2, the horizontal layers under the densest
traffic, overflowed, and setup at detailed placement lost 25 ps against R24. f4234cc takes the padding out of the
flow again. Whether it would have eased the detailed routing was not measured, since the run did not reach it, and
the cause of R24's slow routing over the solve's register file stays open.

.. image:: r25_placed.png

R25's design after the tree's repair by unit (``scripts/layout_map_png.py`` on a DEF written from
``5_2_cts_repair.odb``).

Not run: detailed routing, the ECO, the final stages, the hand-off views and sign-off of this RTL. The next layout
of RTL 3e6cf84 starts from the placement without the padding; the step after its global routing is a first
detailed-routing pass with markers, to judge a change local to the solve's register file (for instance a lower
density there alone) against R24's 53,193.
