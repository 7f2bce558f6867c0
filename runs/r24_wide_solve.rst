R24: the solve widened to s26 for weak pivots at DIAG_LOAD 1, laid out from an empty build folder
===================================================================================================

RTL 559c61e (tests 973c239), flow 84e2b20 up to the tree's repair and 2909c87 from global routing on. The run is
not finished: it is the layout of the RTL whose arithmetic no longer clamps weak pivots, made by ``make`` from an
empty build folder in a clone of the flow, and it was stopped in its detailed routing, which did not converge.

Cause
-----

Design review case SR-3 at a small diagonal load. With strong channels (parts up to 7,000) over a weak interferer
(gains up to 200) at DIAG_LOAD 1, the float LDL^H pivots of the block after the four strong layers are a few units
of A (smallest 4.5 to 7.4 over eight draws). Each update of a strong pivot rounded q to s24 (``rne(p, 24 - z_j)``),
which, scaled by Y2_j 2^-21 (up to 4), put up to 2 units on u, and u itself was rounded to a unit. Four strong pivots
left about 10 units on every entry of the weak block, so its pivots went negative, were clamped, and the layers had
nothing to do with the MMSE-IRC. The reciprocal was not at fault: it is within one unit of round(2^45 / n).

Trials in the model, on 16 draws of the four-slot case, before the arithmetic was chosen:

.. list-table::
   :header-rows: 1

   * - Arithmetic
     - Worst layer error (LSB)
     - Largest rms error
     - Clamps
   * - s24 entries and q (before)
     - 49,195
     - 1.29
     - 131
   * - s24 entries, exact division, float substitution
     - 93
     - 6.5e-4
     - 0
   * - s26 entries, q, T, Z and W (chosen)
     - 47
     - 6.1e-4
     - 0
   * - s27 entries and the rest
     - 35
     - 4.5e-4
     - 0
   * - floating-point solve of A as formed (the first 8 draws)
     - 54
     - 4.4e-4
     - 0

Rounding A to integers of the formed scale limits the result even with exact updates, so the entries take two more
bits, and with them q, the substitution's T, Zm, S and Wm, and the lane operands, whose products must stay exact. A
26-bit Booth operand keeps the multiplier's three carry-save levels; a 27-bit one would need 14 digits.

The mend
--------

559c61e widens the solve (specification sections Formats, Matrix formation, Pivot unit, Factorization, Substitution
and Weight words; the model; the design review's SR-3 row). The schedule is unchanged: the pivot loop takes 16
cycles and ``solve_cycles`` stays 57,146. Synthesis grows from 118,912 cells (15,281.9 um2) to 125,318 cells
(16,154.5 um2). 84e2b20 writes the slice map again with 54 bit columns a lane (4,943 registers).

Tests, before and after:

.. list-table::
   :header-rows: 1

   * - Test
     - Before (RTL and model of 2971fd9)
     - After (559c61e)
   * - Model self-test, eight draws of four slots at DIAG_LOAD 1, slots 2 to 4 against the float MMSE-IRC
     - rms 0.51 to 1.29, worst 49,172.9 to 49,195.0 LSB, CLAMP_COUNT 5 to 13, SAT_COUNT 68 to 180 (8 FAIL)
     - rms 4.57e-4 to 6.09e-4, worst 25.6 to 47.5 LSB, no clamp or saturation (8 PASS)
   * - Model self-test, single RB of amplitude 14000 over an interferer of 200 at DIAG_LOAD 1
     - pivots ..., 84, 38, -155, -66074 against float 52.7, 51.7, 25.8, 8.9; 3 clamps (FAIL)
     - pivots ..., 255, 186, 90, 48 against float 249.6, 215.5, 105.6, 45.4; no clamp (PASS)
   * - Testbench case ``weak_pivots`` (draw 0), at 3 and 4 lanes
     - all 768 layer beats differ; SAT_COUNT reads 0x44, CLAMP_COUNT 5, model 0 (FAIL at both lane counts)
     - 768 layer beats checked, bit-exact (PASS at both lane counts)

On the changed netlist sign-off's mutant check left two new survivors, which the cases ``beam_interferer`` and
``solve_reset`` now catch (973c239): mutants 29 of 30, control 20 of 20, coverage 99.60% of lines and 98.83% of
branches.

The layout run
--------------

From the stage logs (``build/irc/logs``)::

    repair core_clk setup WNS 39.5 ps TNS 0.0 ps over 0 endpoints
    detail_place core_clk setup WNS 32.3 ps TNS 0.0 ps over 0 endpoints
    check_slices: PASS, 4943 registers within 1 um of their map positions
    cts core_clk setup WNS -154.8 ps TNS -284.2 ps over 4 endpoints
    cts_repair core_clk setup WNS 12.9 ps TNS 0.0 ps over 0 endpoints

Against R22 (RTL 8345f0c) the placement's margin is 21 ps smaller (+32.3 against +53.4 ps) and the tree's repair
leaves +12.9 ps (R22: +6.4 ps).

The first global routing stage stopped in its legalization::

    Total          7159764       2215472           30.94%             0 /  0 /  0
    global_route_before_repair core_clk setup WNS -106.1 ps TNS -3273.8 ps over 102 endpoints
    [INFO RSZ-0051] Resized 470 instances: 118 up, 0 up match, 0 down, 352 VT
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [WARNING DPL-0005] Overlap check failed (4).
     u_core.u_guard_acc.count\[0\]\[9\]_reg (SDFHx4_ASAP7_75t_SL) overlaps u_core.u_guard_acc.count\[0\]\[11\]_reg (SDFHx1_ASAP7_75t_L)
    [ERROR DPL-0033] detailed placement checks failed.

The setup repair had upsized registers in place, and the legalization held every cell on a clock net, registers
too, so the upsized ones could not move. 2909c87 holds only the cells on clock nets whose master the repair left
unchanged. Global routing itself had no overflow (30.94% of the resources, R22 28.85%). The hold repair in that
stage ended at -41.9 ps on ``u_core.u_weight_store.read_select[0]_reg/SI`` (-118.6 ps before it), short of its
10 ps margin; the second global routing below shows why.

Global routing again at 2909c87 (the stages before it kept; the content stamps showed only the stage's script
changed)::

    Total          7159764       2215472           30.94%             0 /  0 /  0
    global_route_before_repair core_clk setup WNS -106.1 ps TNS -3273.8 ps over 102 endpoints
    [INFO RSZ-0051] Resized 470 instances: 118 up, 0 up match, 0 down, 352 VT
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    global_route: 13638 cells on clock nets held for the legalization, 76 resized or new left free
    global_route core_clk setup WNS -36.6 ps TNS -68.9 ps over 4 endpoints
    global_route ahb_clk setup WNS 733.9 ps TNS 0.0 ps over 0 endpoints

The setup repair had reached +50.1 ps; the legalization and the routing of the changed nets after it took that to
-36.6 ps. A timing session on the stage's database (OpenROAD, both flow corners, global-route parasitics) shows:

- setup: the three worst of the four misses (-36.6, -20.9 and -8.6 ps) start at ``u_core.u_weight_store.read_select[0]_reg``,
  whose clock arrives 586 ps after the source against 390 ps at the capturing ``u_rf.lane_read_data`` registers, the
  path shape of R17's miss. The ECO repairs setup on the routed design with a 27 ps margin (R22 went from -19.7 to
  +27.7 ps there).
- hold: -42.6 ps at FF on the scan input of the same register, from ``u_guard_acc.g_rmw[0].term1[34]_reg`` (clock
  244 ps), and -29.8 ps on ``u_front.ready_q_reg``'s scan input (clock 389 ps, source 223 ps): scan neighbours on
  clocks 141 and 166 ps apart, each behind seven hold buffers that the repair stopped at.

.. image:: r24_global_route.png

The globally routed design by unit (``scripts/layout_map_png.py`` on a DEF written from ``6_1_global_route.odb``).

With no overflow and the worst setup misses on one start point that the ECO has repaired before, the detailed routing was
started (19:40 UTC, 12 threads). It does not converge as R22's did: R22's whole detailed routing took 71 minutes,
while R24's router was still at about 10,000 violations after three passes of about 22 minutes each, every pass
peaking at 42 GB::

    [INFO DRT-0199]   Number of violations = 53193.
    [INFO DRT-0199]   Number of violations = 11253.
    [INFO DRT-0199]   Number of violations = 9879.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
    Metal Spacing      202    168      0   1222      0    285      0     20      0     14      0
    Short                0    535     18    264      9    472      3     32      1     24      0
    eolKeepOut           0   2397      0    577      0   1357      0    105      0     39      0

The run was stopped there, so no marker report was written and the violations were not located. Two causes are
likely and neither is checked yet: the lanes grew by 4,683 synthesized cells (52,795 to 57,478) within the same
slice bands, so their rows are denser, and global routing uses 30.94% of the resources against R22's 28.85%. The
next step is a detailed routing that writes its markers early, to place them against the bands before a change to
the floorplan or the placement density.

