# Fuengirola-IRC

Fuengirola-IRC is the uplink MMSE interference-rejection combiner of a massive-MIMO TDD baseband SoC. One instance
serves 137 resource blocks of a 100 MHz, 30 kHz carrier: it takes eight beams on a 256-bit sample stream, estimates
the interference covariance in the guard period, solves the 8x4 MMSE weights of every resource block once a slot, and
gives four layers on a 128-bit stream. It is hardened flat in ASAP7 at 983.04 MHz as one level, `irc`, with eight SRAM
macros. The design is described in [doc/specification.rst](doc/specification.rst) and
[doc/interface.rst](doc/interface.rst).

![Layout of run R13 by unit](runs/r13_layout.png)

*Run R13's final DEF, drawn by `scripts/layout_map_png.py` (`make picture`). Standard cells are coloured by unit,
macros are outlined and named with their size, and the pins are marked on the die edge by port group, with their
counts. No routing is drawn. Registers carry their unit in their names. Every other cell takes the unit of the
registers that it reaches over the fewest nets, so cells between units are assigned approximately.*

## Status

The design is **not signed off**. Sign-off's verdict on run R13 is SIGNOFF OPEN: setup, hold and signal slew miss, and
every other check passed or had nothing to judge.

Run R13 built the frozen RTL through the whole chain from a clean clone of the repository into an empty build folder,
with the Makefile alone, and then ran every check of the sign-off command in `func` and `shift` at SS, TT and FF, with
the project's own checks beside it ([runs/r13_clean_rebuild.rst](runs/r13_clean_rebuild.rst); sign-off's figures in
`runs/signoff.csv`). It took three calls of `make` in that clone, across commits whose stage scripts were the same up
to global routing: `make route` at 621bbeb (synthesis through global routing, two hours), `make route` at d607749
(detailed routing, 74 minutes; every earlier stage's content stamps matched), and `make signoff` at 21687ac (the ECO,
22 minutes; its routing, 92 minutes; fill, final views and GDS, 8 minutes; the own checks and the sign-off run, 79
minutes). The first `make signoff`, at d607749, stopped in the ECO's placement check, since the repair had widened a
slice-placed flop that the detailed placer may not move; 21687ac frees such flops for that step. The chain has not
yet run as one call of `make signoff`; by these stage times one call takes about seven hours here. The block has one
level, so there is no flat timing across levels to run.

R13's misses, routed again after the ECO and extracted (sign-off's slack and electrical checks):
- setup at SS in `func`: -15.4 ps over 4 of 33,335 endpoints (TNS -24.5 ps), from a lane's `shift_4[1]_reg` to its
  accumulators' top bits; met at TT and FF and in `shift`;
- hold: -8.2 ps at SS, -5.1 ps at TT and -1.6 ps at FF (3 endpoints), in both modes, on the pass-through's
  `out_stage[0]_reg` scan-in; the own gated-shift timing check finds the same endpoint and fails;
- signal slew: 148 pins over 320 ps at SS, 70 at TT and 57 at FF (worst 459.6 ps).

Every other own check passed on R13: the scan shift through all 16 chains, the four-state reset simulation of the RTL
and of the netlist, the pivot loop, the SLVT share, the slice check and the clock report; each was seen to fail on its
bad case in the same run.

R13 is the same flow as R12 from the ECO on (but for the change of 21687ac), while its routing before the ECO differs
from R10's (see the weakness on reproducibility below), and the ECO's figures moved with it: R12 read setup -13.2 ps
over 6 endpoints, hold -14.5 ps at SS and 98 slew misses. R10 (commit 575cd68) was the previous full sign-off run;
R11 and R12 changed the ECO on R10's first routing ([runs/r11_eco_estimates.rst](runs/r11_eco_estimates.rst),
[runs/r12_eco_global_route.rst](runs/r12_eco_global_route.rst)).

**RTL freeze: commit 3562b96.** Later RTL changes need a reason from a report, a review or a failing test.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock at SS, placed | 983.04 MHz (1017 ps) | WNS +58.9 ps, TNS 0, ideal clocks | R13 (R10's checkpoint, byte for byte) |
| Core clock at SS, after the tree and repair | 1017 ps | WNS +15.1 ps, TNS 0, estimated wires | R13 |
| Core clock at SS, global routing | 1017 ps | WNS -48.4 ps after repair (-249.1 ps before), hold -27.8 ps | R13 |
| Core clock at SS, ECO on the routed design | 1017 ps | WNS -142.4 ps before, +7.9 ps after, on the extracted wires with calibrated estimates on the changed nets | R13 |
| Setup, routed again and extracted | no violation | SS `func`: WNS -15.4 ps, TNS -24.5 ps, 4 of 33,335 endpoints; TT, FF and `shift`: met (FF `func` +224.4 ps) | R13, sign-off slack |
| Hold, routed again and extracted | no violation | -8.2 ps at SS (1 endpoint), -5.1 ps at TT (1), -1.6 ps at FF (3, -3.1 ps in all), both modes, one scan-in pin at the worst | R13, sign-off slack |
| Signal slew | at most 320 ps | 148 pins over at SS, 70 at TT, 57 at FF, both modes; worst 459.6 ps | R13, sign-off electrical |
| AHB clock at SS, routed | 400 MHz | met, WNS +731.8 ps | R13, sign-off slack |
| Global routing | no overflow | none; 29.7% of the capacity used, 30.1% after the ECO | R13 |
| Detailed routing | no marker | none, both the first routing and the routing after the ECO; 1,253,776 um of wire, 1,585,988 vias; no open, short or rule violation | R13, router and sign-off routing |
| `re_cycles` | at most 11 | 10.995 | R13, sign-off bench (workload run) |
| `solve_cycles` | at most 80,000 | 57,146 | R13, sign-off bench (workload run) |
| `passthru_latency` | exactly 2 | 2 | R13, sign-off bench (workload run) |
| Pivot loop | at most 18 cycles | 1,096 loops of 137 RBs, 13 to 16 cycles (`make pivot-loop`) | R13's own checks |
| Control outputs after reset | never unknown | known after the 4th clock edge of reset, RTL and synthesized netlist (`make xcheck`, `xcheck-gate`) | R13's own checks |
| Clock tree, routed | port registers within 50.85 ps of the mean, clock-pin slew at most 60 ps at TT | worst port register 39.3 ps from the mean (SS); worst clock-pin slew 41.4 ps at TT | R13, clock report and sign-off clocks |
| Outline | 3:2, 52% at first floorplan | die 289.278 x 194.400 um (56,236 um2), core 284.958 x 190.080 um (54,165 um2) | frozen, `flow/outline.tcl` |
| Utilization | | standard cells 18,196 um2, 43.2% of the core less macros, 55.8% with macros (sign-off's cell area figure: 17,990 um2) | R13, routed, clock report |
| SLVT share | at most 25% of cells | 0.34% (467 of 136,010) | R13, routed |
| Slice-placed registers | within 1 um of the map | all 4,658 within 1 um, routed | R13 |
| Scan | 16 chains, shift through every chain | a pattern shifted through all 16 chains (16,248 flops) of the routed netlist at 100 MHz (`make scan-shift`) | R13 |
| Static IR drop | within 2% per rail | 0.86% (6.0 mV) on VDD, 0.85% (5.9 mV) on VSS, fed over the M9 pins | R13, sign-off ir |
| Power | | 96.1 mW at TT over the workload | R13, sign-off power |
| DRC, LVS | clean | DRC clean on the 116 of 580 windows that sign-off drew; LVS traced clean (0 opens of 137,628 nets, 0 shorts) | R13, sign-off drc and lvs |
| Cells | planned 52,000 (estimate) | 117,996 synthesized (16,248 flops; sign-off's size check counts 117,988), 136,010 routed with the tree, repair and ECO cells | R13, sign-off size and placement |
| Coverage | 90% of lines and branches | 99.55% lines, 98.83% branches | R13, sign-off coverage |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20; one survivor (the solve clock gate's enable) | R13, sign-off mutants |
| Hand-off views | GDS, LEF, Liberty at SS and FF, scan-inserted netlist, SPEF, SDC, slice script | built from R13 by `make handoff`; abstract equal to the database and the GDS; models equal to a full timing of the block within 2.6 ps in setup and at inputs, but optimistic on output hold (up to 252.7 ps at SS on `ahb_hrdata`, 20 to 27 ps on other outputs), listed in `signoff/pending`; netlist shifts through all 16 chains | R13, `make handoff-checks` |

The clock report of run R13 on the routed and extracted design (`make clock-report`; ps, `func` mode; `shift` gives
the same latencies with a 500 ps port window).

| Corner | Clock | Registers | Insertion min | max | mean | Skew | Worst port register | Worst clock-pin slew |
|---|---|---|---|---|---|---|---|---|
| TT | core_clk | 16,082 | 239.0 | 338.4 | 285.9 | 99.4 | 32.2 | 41.4 |
| SS | core_clk | 16,082 | 318.4 | 447.9 | 380.8 | 129.5 | 39.3 | 51.5 |
| FF | core_clk | 16,082 | 195.4 | 277.2 | 233.3 | 81.9 | 27.7 | 37.5 |
| TT | ahb_clk | 166 | 69.2 | 72.9 | 71.7 | 3.7 | 2.4 | 13.6 |
| SS | ahb_clk | 166 | 98.4 | 101.9 | 100.7 | 3.5 | 2.3 | 18.4 |
| FF | ahb_clk | 166 | 53.1 | 57.0 | 55.7 | 3.9 | 2.6 | 11.5 |

Open items and weaknesses:

- Setup at SS misses after the ECO: -15.4 ps over 4 endpoints on R13, three from a lane's `shift_4[1]_reg` to its
  accumulators' top bits (on R13 a 72-load net through one buffer, then 16 stages) and one from a product register to
  `term_re[40]`; R12 missed on the same path shape (-13.2 ps, 6 endpoints). Each ECO ends with every net routed
  again, which moved slack by about 23 ps between the ECO's estimate and the extraction (+7.9 to -15.4 ps on R13,
  +10.2 to -13.2 ps on R12). No ECO has run on a routing after an ECO.
- Hold after the ECO: -8.2 ps at SS, -5.1 ps at TT and -1.6 ps at FF on R13, both modes, at the pass-through's
  `out_stage[0]_reg` scan-in (from the guard accumulator's `count[7][7]_reg`); the own gated-shift timing check fails on
  the same endpoint, so `make signoff` ends with an error.
- Signal slew: 148 pins over 320 ps at SS on R13 (70 at TT, 57 at FF). They lie on 54 nets, 32 of them driven by
  buffers that the placement's repair inserted; their spans are 51 to 133 um (median 111 um) and they extract at a
  median 0.34 fF per um of span, against the 0.154 fF/um of M3 on which the placement's repair estimated them. The
  ECO's repair (10% margin) judges them on the first routing's wires, and the whole re-route after it moves them.
  Repairing from placement on with the calibrated wire RC is the next step; it has not been run.
- The chain ran in three calls of `make` (see Status), not yet in one call of `make signoff`.
- The ECO's first call on R13 stopped on an overlap: the repair had widened a slice-placed (FIRM) flop, which the
  detailed placer does not move. Since 21687ac such flops are PLACED for the ECO's legalization and FIRM again after
  it; two moved on R13, and the slice check found every slice register within 1 um of its map position.
- Routing only the ECO's changed nets beside the old wires fails here: with every net's global route left in the
  database the router routed every net again over its old wires (over two million markers in its first pass, R10);
  with the kept nets' global routes cleared it routed only the changed nets but took 45 GB at a fifth of its first
  pass, against 27 GB for a whole routing, and swapped (R11). So the ECO's routing takes every wire up.
- The chain is not bit-reproducible from the clock tree's repair on: on the same input checkpoint (equal byte for byte
  to R10's), R13's detailed placer after the tree's repair mirrored 52,323 cells against R10's 52,320, and the runs
  part from there (global routing after repair -48.4 ps on R13 against -57.1 ps on R10). OpenROAD's history has a
  change titled "dpl: make optimize_mirroring deterministic"; whether the installed build (26Q2) holds it was not
  checked.
- The tree's skew is 129.5 ps at SS (99.4 ps at TT) on R13; the hold repair after the tree inserted 11,369 buffers.
  The tree is built on estimated M5 wires, and the routed clock wires move its arrivals.
- The rtl check passes, but 34 of its 51,400 compare points on R13 (bits of the fold engine's partial sums and 31
  more) rest on 20,000 random cycles, not a proof.
- Detailed routing of 120,000 cells took 74 to 92 minutes at 12 threads with a peak of 47.8 GB, the machine's memory;
  the ECO's routing beside the old wires reached 56 GB and swapped. Two swap files (16 and 24 GB) were added on the
  build machine for these runs. No other large job can run beside a routing.
- Sign-off's DRC ran its deck on the windows that it draws; the rest of the die was not checked.
- Mutant survivor: `solve_busy` stuck at 1 in the solve clock gate's enable. Every register behind the gate is reloaded
  before use, so no test at the ports can observe it, and sign-off's proof did not finish. The sign-off bench may not
  reach inside the design, and its mutant runs simulate a flattened netlist, so the mutant stays a survivor there.
  `make clock-gates` checks every phase gate on every bench run by hierarchical reference, and fails on this mutant.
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
- The hand-off timing models (R13) hold the longest clock-to-output delay only, which OpenSTA also takes for hold, so
  hold at the top behind an output is optimistic by up to 252.7 ps at SS on `ahb_hrdata` and 20 to 27 ps on the other
  outputs; `make handoff-liberty` fails on it. They also hold no on-chip variation, since `write_timing_model` sets
  derates aside (the block's derates take up to 44.0 ps of port slack at SS). The integration notes give both as
  margins for the top level.
- With strong layers leaking into weak beams, the weak pivots can deviate by up to 26% from floating point (the model's
  self-test), while the layer outputs stay within 1e-5 in the metric of A.

## Using the repository

The tools that the project needs are installed on the build machine: Yosys (with `read_slang`), OpenROAD, OpenSTA,
Verilator, Icarus Verilog, KLayout, Python 3, and the sign-off command `signoff`, which is the project's sign-off.
`$FLOW_HOME` must point at the OpenROAD flow scripts' folder, whose ASAP7 platform views the flow reads in place.

The test command, which continuous integration runs, is:

    make test

It runs `signoff run signoff/irc.toml --only lock,design,bench,coverage,mutants`, the model's self-test and its
failing case, the four-state reset simulation, the pivot loop check and the clock gate check with their failing
cases, the flow through global placement and scan stitching with its checks (unconstrained endpoints, constraints
that match nothing, macros, supplies, the floorplan and scan targets), `signoff run --early` on the placed database,
and the floorplan check's failing case. From a clean checkout with an empty `HOME` it took 31 minutes (commit
d607749, beside the ECO of run R13), before the clock gate check, which adds about 1.5 minutes.

| Command | What it does |
|---|---|
| `make synth` | synthesis, with a cell table by unit in `build/irc/reports/synth_units.txt` |
| `make floorplan` | scan swap, floorplan, macros, power grid, pins and slices |
| `make place` | global placement, repair and detailed placement |
| `make cts` | clock tree (with the adjustments of the specification, section Clock tree and scan) and repair at SS and FF |
| `make route` | global routing with repair, and detailed routing |
| `make eco` | the timing ECO on the extracted routed design (port registers, slew, setup, hold), global routing of every net again (least slack first), and detailed routing of every net |
| `make final` | fill, the final database, DEF, netlist and SPEF (OpenRCX), and the GDS |
| `make handoff` | the hand-off views of the final database in `build/irc/handoff` (GDS, LEF, timing models at SS and FF, netlists, scan chains, SPEF, SDC by mode and corner, slice script and map); `HANDOFF_SRC=FOLDER` takes the final files of another build; see [doc/integration.rst](doc/integration.rst) |
| `make views` | copies the built LEF and timing models to `views/`, which sign-off compares with the ones it builds |
| `make handoff-checks` | the abstract against the database and the GDS, the timing models against a full timing of the routed block at SS and FF, and the scan shift of the handed-off netlist, each with its failing case |
| `make wire-rc-calibration` | extracted against estimated wire capacitance and resistance of the 400 widest signal nets of the final design, the figures behind the ECO's wire RC |
| `make signoff` | the whole flow, then the project's own checks beside `signoff run signoff/irc.toml -D build=BUILD` with every check (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |
| `make own-checks` | the own checks on the final design, each with its failing case |
| `make ci` | the flow through global placement and scan stitching, its checks and `signoff --early` |
| `make scan-shift` | shifts a pattern through every scan chain of the placed netlist (`SCAN_ODB` names another) |
| `make xcheck`, `xcheck-gate` | four-state reset simulation of the RTL and of the synthesized netlist |
| `make pivot-loop` | every pivot loop of the workload's full solve, at most 18 cycles |
| `make clock-gates` | the edges that each phase clock gate passes, on every bench run (specification, section Clock gating) |
| `make slvt-share` | SLVT share of the standard cells of a database (`SLVT_ODB`) |
| `make check-slices` | slice registers within 1 um of the map on a database (`SLICE_ODB`) |
| `make clock-report` | insertion delay, skew, port registers and clock-pin slew by mode and corner (`CLOCK_ODB`) |
| `make shift-gated-sta` | shift paths behind the clock gates and the scan enable pins, with `test_se` free (`GATED_ODB`) |
| `make picture` | draws `build/irc/final.png` from the final DEF: cells by unit, macros, pins by port group and a legend (`scripts/layout_map_png.py`) |
| `$PYTHON_EXE scripts/layout_png.py GDS PNG` | draws a GDS's routing layers to a PNG with the platform's layer colours |
| `python3 model/gen_cases.py` | writes the test vectors in `tests/cases` from the reference model |
| `python3 model/selftest.py` | the model's floating-point and review-case checks |

Stages rerun when the content of their inputs changes. `build/` holds every result and is not committed.

## Records

[runs/index.rst](runs/index.rst) lists every deciding run. Open items stand in `signoff/pending`; sign-off accepts
only one list of open items, so the project keeps no `tb/pending`. The locked limits are in `signoff/irc.limits.toml`.
[doc/design_review.rst](doc/design_review.rst) keeps the review findings and the tests that cover them.
