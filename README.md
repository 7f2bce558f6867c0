# Fuengirola-IRC

Fuengirola-IRC is the uplink MMSE interference-rejection combiner of a massive-MIMO TDD baseband SoC. One instance
serves 137 resource blocks of a 100 MHz, 30 kHz carrier: it takes eight beams on a 256-bit sample stream, estimates
the interference covariance in the guard period, solves the 8x4 MMSE weights of every resource block once a slot, and
gives four layers on a 128-bit stream. It is hardened flat in ASAP7 at 983.04 MHz as one level, `irc`, with eight SRAM
macros. The design is described in [doc/specification.rst](doc/specification.rst) and
[doc/interface.rst](doc/interface.rst).

![Routed layout, run R12](runs/r12_routed.png)

## Status

The design is **not signed off**. The last full sign-off run is R10's; the current flow is R12's.

Run R10 took the frozen RTL, with the synthesis of commit 9f51aa0, through the whole chain to the GDS with a timing
ECO on the routed and extracted design ([runs/r10_eco_signoff.rst](runs/r10_eco_signoff.rst)). At commit 575cd68,
`make eco` ran the ECO and its routing, and `make signoff` ran fill, the final views, the project's own checks and
every check of the sign-off command in `func` and `shift` at SS, TT and FF (figures in `runs/signoff.csv`). Its
misses: setup at SS in `func` (-91.7 ps, 113 endpoints), one hold endpoint at FF in both modes (-3.9 ps), and signal
slew (173 pins over 320 ps at SS). Every other check passed on R10, among them rtl, clocks, equiv, structure,
crossings, gatesim, mutants, coverage, placement, macros, grid, power, LVS (metal traced to the cells' pins, since the
kit has no deck) and DRC on the windows that sign-off draws. The project's own checks all passed on R10 except the
gated shift timing, which found the same hold endpoint.

Runs R11 and R12 kept R10's stages up to the first detailed routing and changed the ECO
([runs/r11_eco_estimates.rst](runs/r11_eco_estimates.rst), [runs/r12_eco_global_route.rst](runs/r12_eco_global_route.rst)).
R10's ECO had timed the nets that it made or changed with no wire at all (EST-0027); R11 gave them Steiner estimates
with a wire RC calibrated on R10's extracted nets, and routed setup fell to -250.1 ps, since those nets, routed
globally last into the old routes' congestion, ran up to 2.3 times their span. R12 (commit 3424655) routes every net
globally again after the repair, the nets of least slack first and resistance-aware within 100 ps of a miss: routed
and extracted, setup at SS is -13.2 ps over 6 endpoints (TNS -43.5 ps), hold -14.5 ps at SS over 4 endpoints and
-5.2 ps at FF over 5, with 98 slew misses in the flow's final report (worst 532.6 ps). Sign-off's slack and electrical checks on R12
(`signoff run --only`, own output folder) gave the same figures, with hold -9.6 ps at TT and 47 and 45 slew misses at TT
and FF, in both modes; `signoff/pending` now states R12's figures. Its clocks and routing checks passed (port registers near the mean,
clock-pin slew; no open, short or unrouted net). The own checks and sign-off's other checks have not run on R12.

The chain has not yet run in one go from a clean checkout. A clean clone of commit 621bbeb rebuilt synthesis through
global routing into an empty build folder by `make route` (about two hours): the synthesized netlist and the
checkpoints through detailed placement equal R10's byte for byte, and the stage logs through the clock tree match;
from the tree's repair on the run differs (the detailed placer mirrored 52,323 cells against R10's 52,320), and its
global routing read -48.4 ps of setup and -27.8 ps of hold after repair (R10: -57.1 and -53.2). Its detailed routing
was stopped to leave the machine's memory to R12's. By these stage times the whole chain with `make signoff` takes
about seven hours here. The block has one level, so there is no flat timing across levels to run.

**RTL freeze: commit 3562b96.** Later RTL changes need a reason from a report, a review or a failing test.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock at SS, placed | 983.04 MHz (1017 ps) | WNS +58.9 ps, TNS 0, ideal clocks | run R10 |
| Core clock at SS, after the tree and repair | 1017 ps | WNS +15.1 ps, TNS 0, estimated wires | run R10 |
| Core clock at SS, global routing | 1017 ps | WNS -57.1 ps after repair (-196.8 ps before), hold -53.2 ps | run R10 |
| Core clock at SS, ECO on the routed design | 1017 ps | WNS -116.3 ps before, +10.2 ps after, on the old wires, with no wire on the changed nets (EST-0027) in R10 and calibrated estimates in R11 and R12 | runs R10 to R12 |
| Setup, routed again and extracted | no violation | SS `func`: WNS -91.7 ps, TNS -3,634 ps, 113 endpoints; SS `shift` and FF: met (FF +200.6 ps) | R10, sign-off slack |
| Hold, routed again and extracted | no violation | FF: -3.9 ps, 1 endpoint (a scan-in pin), both modes; TT and SS met (SS +10.9 ps) | R10, sign-off slack |
| Setup and hold after the ECO of R12, routed and extracted | no violation | SS setup -13.2 ps, TNS -43.5 ps, 6 endpoints; hold -14.5 ps at SS (4 endpoints), -5.2 ps at FF (5 endpoints); FF setup +221.5 ps | R12, flow's final report (flow SDC) |
| Signal slew after the ECO of R12 | at most 320 ps | 98 pins over at SS, worst 532.6 ps | R12, flow's final report |
| AHB clock at SS, routed | 400 MHz | met, WNS +730.8 ps | R10 |
| Global routing | no overflow | none; 29.8% of the capacity used (R10), 30.0% after R12's ECO | R10, R12 |
| Detailed routing | no marker | none, both the first routing and the routing after the ECO; 1,264,989 um of wire, 1,577,036 vias (R12: 1,250,971 um, 1,585,289 vias) | R10, sign-off routing; R12, router |
| `re_cycles` | at most 11 | 10.995 | bench on 3562b96, workload run |
| `solve_cycles` | at most 80,000 | 57,146 | bench on 3562b96, workload run |
| `passthru_latency` | exactly 2 | 2 | bench on 3562b96, workload run |
| Pivot loop | at most 18 cycles | 1,096 loops of 137 RBs, 13 to 16 cycles (`make pivot-loop`) | 3562b96, R10's sign-off run |
| Control outputs after reset | never unknown | known after the 4th clock edge of reset, RTL and synthesized netlist (`make xcheck`, `xcheck-gate`) | R10's sign-off run |
| Clock tree, routed | port registers within 50.85 ps of the mean, clock-pin slew at most 60 ps at TT | worst port register 40.6 ps from the mean (FF), 34.6 ps at SS; worst clock-pin slew 45.0 ps at TT | R10, clock report and sign-off clocks |
| Outline | 3:2, 52% at first floorplan | die 289.278 x 194.400 um (56,236 um2), core 284.958 x 190.080 um (54,165 um2) | frozen, `flow/outline.tcl` |
| Utilization | | standard cells 18,193 um2, 43.2% of the core less macros, 55.8% with macros (sign-off's cell area figure: 17,988 um2) | R10, routed, clock report |
| SLVT share | at most 25% of cells | 0.44% (597 of 136,371) | R10, routed |
| Slice-placed registers | within 1 um of the map | all 4,658 within 1 um, routed | R10 |
| Scan | 16 chains, shift through every chain | a pattern shifted through all 16 chains (16,248 flops) of the routed netlist at 100 MHz (`make scan-shift`) | R10 |
| Static IR drop | within 2% per rail | 0.86% (6.0 mV) on VDD, 0.85% (5.9 mV) on VSS, fed over the M9 pins | R10, sign-off ir |
| Power | | 96.1 mW at TT over the workload | R10, sign-off power |
| DRC, LVS | clean | DRC clean on the 116 of 580 windows that sign-off drew; LVS traced clean | R10, sign-off drc and lvs |
| Cells | planned 52,000 (estimate) | 117,996 synthesized (16,248 flops), 117,584 placed | R10 |
| Coverage | 90% of lines and branches | 99.55% lines, 98.83% branches | signoff `--only coverage` on 3562b96 |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20; one survivor (the solve clock gate's enable) | R10's sign-off run |

The clock report of run R10 on the routed and extracted design (`make clock-report`; ps, `func` mode; `shift` gives
the same latencies with a 500 ps port window).

| Corner | Clock | Registers | Insertion min | max | mean | Skew | Worst port register | Worst clock-pin slew |
|---|---|---|---|---|---|---|---|---|
| TT | core_clk | 16,082 | 251.8 | 381.0 | 297.4 | 129.1 | 35.8 | 45.0 |
| SS | core_clk | 16,082 | 331.3 | 493.6 | 391.2 | 162.3 | 34.6 | 54.1 |
| FF | core_clk | 16,082 | 208.4 | 317.6 | 245.7 | 109.2 | 40.6 | 41.4 |
| TT | ahb_clk | 166 | 67.2 | 72.8 | 70.5 | 5.6 | 3.4 | 13.3 |
| SS | ahb_clk | 166 | 95.4 | 100.9 | 98.6 | 5.5 | 3.2 | 18.2 |
| FF | ahb_clk | 166 | 51.6 | 57.5 | 55.2 | 5.9 | 3.6 | 11.2 |

Open items and weaknesses:

- Setup at SS still misses after R12's ECO: -13.2 ps over 6 endpoints, all from a lane's `shift_4[1]_reg` to the top
  bits of its accumulators in lanes 0 to 2. On R10 it missed by 91.7 ps (113 endpoints) on the solve register file's
  read paths, whose nets the ECO had made or changed and which the routing after the ECO detoured; R12 meets those.
  No ECO has yet run on R12's routing: each ECO ends with every net routed again, which moves slack by tens of ps
  (the ECO's own estimate was +10.2 ps in R10 to R12).
- Hold after R12's ECO: -14.5 ps at SS and -5.2 ps at FF on the pass-through's port registers
  (`u_passthru.out_stage[0]_reg`, `in_stage[0]_reg`), one lane accumulator and two write-address pins of a covariance
  store macro (-0.1 ps at FF). On R10 one scan-in pin missed by 3.9 ps at FF, which the gated shift timing also found.
- 98 pins over the 320 ps slew limit at SS after R12 (worst 532.6 ps), 173 on R10 at sign-off (110 at TT, 107 at FF).
- Routing only the ECO's changed nets beside the old wires fails here: with every net's global route left in the
  database the router routed every net again over its old wires (over two million markers in its first pass, R10);
  with the kept nets' global routes cleared it routed only the changed nets but took 45 GB at a fifth of its first
  pass, against 27 GB for a whole routing, and swapped (R11). So the ECO's routing takes every wire up.
- The chain is not bit-reproducible from the clock tree's repair on: a clean rebuild's detailed placer after the
  tree's repair mirrored 3 cells more than R10's, and its global routing differs by a few ps (see Status).
- The tree's skew is 162 ps at SS (129 ps at TT); the hold repair
  after the tree inserted 11,369 buffers. The tree is built on estimated M5 wires, and the routed clock wires move its
  arrivals.
- The rtl check passes, but 35 of its 51,400 compare points (bits of the fold engine's partial sums and 32 more) rest on
  20,000 random cycles, not a proof.
- Detailed routing of 120,000 cells took 82 to 87 minutes at 12 threads with a peak of 47.8 GB, the machine's memory;
  the ECO's routing beside the old wires reached 56 GB and swapped. Two swap files (16 and 24 GB) were added on the
  build machine for these runs. No other large job can run beside a routing.
- Sign-off's DRC ran its deck on the windows that it draws; the rest of the die was not checked.
- Mutant survivor: `solve_busy` stuck at 1 in the solve clock gate's enable. Every register behind the gate is reloaded
  before use, so no test can observe it, but no proof was completed either.
- The pivot loop's read-to-write-back is a fixed 16 cycles, so its check can only catch a change of the pivot
  pipeline; the lane operand arrives in cycle 11, the last cycle the pivot unit takes it. The start-to-start period of
  pivot 0 to pivot 1 is 24 cycles (18 from pivots 1 to 4, 16 after), so the factorization takes about 139 cycles a
  resource block against the plan's 128; the specification bounds the loop, not this period.
- The four-state simulation's bad case (a missing reset on `ready_q`) shows only during reset and three cycles after,
  since that register reloads every cycle. The gate-level run uses the kit's RVT models with zero delay for every
  flavour, on the synthesized netlist only.
- `duplicates` lists: the clock report and the gated shift timing's shared session setup (about 25 lines each); the
  clock tree stage's two passes over the register clock pins (the gate centring and the port-register move, 8 lines);
  the list of physical-only cells that both the final report and the scan shift simulation build (8 lines); the
  ECO's leaf-buffer creation beside the tree stage's branch-register lift (8 lines); and the loop that takes every
  signal and clock wire off, in the ECO (since R12) and again in the ECO's routing stage, where it now finds none
  (9 lines). They were left apart, since
  merging them would change the scripts of stages that R10 reused.
- With strong layers leaking into weak beams, the weak pivots can deviate by up to 26% from floating point (the model's
  self-test), while the layer outputs stay within 1e-5 in the metric of A.

## Using the repository

The tools that the project needs are installed on the build machine: Yosys (with `read_slang`), OpenROAD, OpenSTA,
Verilator, Icarus Verilog, KLayout, Python 3, and the sign-off command `signoff`, which is the project's sign-off.
`$FLOW_HOME` must point at the OpenROAD flow scripts' folder, whose ASAP7 platform views the flow reads in place.

The test command, which continuous integration runs, is:

    make test

It runs `signoff run signoff/irc.toml --only lock,design,bench,coverage,mutants`, the model's self-test and its
failing case, the four-state reset simulation and the pivot loop check with their failing cases, the flow through
global placement and scan stitching with its checks (unconstrained endpoints, constraints that match nothing, macros,
supplies, the floorplan and scan targets), `signoff run --early` on the placed database, and the floorplan check's
failing case. From a clean checkout with an empty `HOME` it took 33 minutes (commit 3424655, beside the routing of run R12).

| Command | What it does |
|---|---|
| `make synth` | synthesis, with a cell table by unit in `build/irc/reports/synth_units.txt` |
| `make floorplan` | scan swap, floorplan, macros, power grid, pins and slices |
| `make place` | global placement, repair and detailed placement |
| `make cts` | clock tree (with the adjustments of the specification, section Clock tree and scan) and repair at SS and FF |
| `make route` | global routing with repair, and detailed routing |
| `make eco` | the timing ECO on the extracted routed design (port registers, slew, setup, hold), global routing of every net again (least slack first), and detailed routing of every net |
| `make final` | fill, the final database, DEF, netlist and SPEF (OpenRCX), and the GDS |
| `make wire-rc-calibration` | extracted against estimated wire capacitance and resistance of the 400 widest signal nets of the final design, the figures behind the ECO's wire RC |
| `make signoff` | the whole flow, then the project's own checks beside `signoff run signoff/irc.toml -D build=BUILD` with every check (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |
| `make own-checks` | the own checks on the final design, each with its failing case |
| `make ci` | the flow through global placement and scan stitching, its checks and `signoff --early` |
| `make scan-shift` | shifts a pattern through every scan chain of the placed netlist (`SCAN_ODB` names another) |
| `make xcheck`, `xcheck-gate` | four-state reset simulation of the RTL and of the synthesized netlist |
| `make pivot-loop` | every pivot loop of the workload's full solve, at most 18 cycles |
| `make slvt-share` | SLVT share of the standard cells of a database (`SLVT_ODB`) |
| `make check-slices` | slice registers within 1 um of the map on a database (`SLICE_ODB`) |
| `make clock-report` | insertion delay, skew, port registers and clock-pin slew by mode and corner (`CLOCK_ODB`) |
| `make shift-gated-sta` | shift paths behind the clock gates and the scan enable pins, with `test_se` free (`GATED_ODB`) |
| `$PYTHON_EXE scripts/layout_png.py GDS PNG` | draws a GDS's routing layers to a PNG with the platform's layer colours |
| `python3 model/gen_cases.py` | writes the test vectors in `tests/cases` from the reference model |
| `python3 model/selftest.py` | the model's floating-point and review-case checks |

Stages rerun when the content of their inputs changes. `build/` holds every result and is not committed.

## Records

[runs/index.rst](runs/index.rst) lists every deciding run. Open items stand in `signoff/pending`; sign-off accepts
only one list of open items, so the project keeps no `tb/pending`. The locked limits are in `signoff/irc.limits.toml`.
[doc/design_review.rst](doc/design_review.rst) keeps the review findings and the tests that cover them.
