# Fuengirola-IRC

Fuengirola-IRC is the uplink MMSE interference-rejection combiner of a massive-MIMO TDD baseband SoC. One instance
serves 137 resource blocks of a 100 MHz, 30 kHz carrier: it takes eight beams on a 256-bit sample stream, estimates
the interference covariance in the guard period, solves the 8x4 MMSE weights of every resource block once a slot, and
gives four layers on a 128-bit stream. It is hardened flat in ASAP7 at 983.04 MHz as one level, `irc`, with eight SRAM
macros. The design is described in [doc/specification.rst](doc/specification.rst) and
[doc/interface.rst](doc/interface.rst).

![Placement by unit, run R5](runs/r05_placed.png)

## Status

The design is **not signed off**. RTL is frozen (below), and the flow runs from synthesis through the clock tree,
timing repair at SS and FF, and global routing, with 16 stitched scan chains. Detailed routing, fill, the GDS and
the whole sign-off run in both modes have not yet been run on the frozen RTL, so every layout, timing and deck check
stays in `signoff/pending`. The figures below name their run and commit. Runs R7 and R8 were made in copies of the
repository at the commits named in [runs/index.rst](runs/index.rst).

**RTL freeze: commit 3562b96.** Later RTL changes need a reason from a report, a review or a failing test. Since the
previous figures (00fe7d4) the RTL gained registered drop compares in the front end (the broadcast clock gate's
enable missed by 213 ps after the tree, run R6), a reset on `lyr_last` (unknown after reset in the four-state
simulation), and solve tables built at elaboration (the sign-off RTL check ran out of memory reading them).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock at SS, placed | 983.04 MHz (1017 ps) | WNS +40.0 ps, TNS 0, ideal clocks | run R8 |
| Core clock at SS, after the tree and repair | 1017 ps | WNS +13.7 ps, TNS 0, propagated clocks, estimated wires | run R8 |
| Hold after the tree and repair | no violation | +7.0 ps worst, 7,250 hold buffers, estimated wires | run R8 |
| AHB clock at SS, after the tree | 400 MHz | WNS +719.0 ps | run R8 |
| Setup and hold at SS and FF, routed, both modes | no violation | not run | |
| Global routing | no overflow | not converged: 680 edges after three iterations (R8); R7 and R8 each ran 50 iterations, then the router took the non-default rule off a clock net and started again, and both were stopped | runs R7, R8 |
| `re_cycles` | at most 11 | 10.995 | bench on 3562b96, workload run |
| `solve_cycles` | at most 80,000 | 57,146 | bench on 3562b96, workload run |
| `passthru_latency` | exactly 2 | 2 | bench on 3562b96, workload run |
| Pivot loop | at most 18 cycles | 1,096 loops of 137 RBs, 13 to 16 cycles (`make pivot-loop`) | workload run on 3562b96 |
| Control outputs after reset | never unknown | known in every cycle after the 4th clock edge of reset, RTL and synthesized netlist (`make xcheck`, `xcheck-gate`) | 3562b96 |
| Clock tree | port registers within 50.9 ps of the mean, clock-pin slew at most 60 ps at TT | see the clock report below | run R8 |
| Outline | 3:2, 52% at first floorplan | die 289.278 x 194.400 um (56,236 um2), core 284.958 x 190.080 um (54,165 um2) | frozen, `flow/outline.tcl` |
| SLVT share | at most 25% of cells | 0.0% | run R8, placed |
| Slice-placed registers | within 1 um of the map | all 4,655 within 1 um after placement (routed: not run) | run R8 |
| Scan | 16 chains, shift through every chain | 16 chains stitched and checked by `make check-floorplan`; the shift simulation was last run on R4 and R5 | runs R4, R5, R8 |
| Cells | planned 52,000 (estimate) | 119,509 synthesized, 119,017 placed | run R8 |
| Coverage | 90% of lines and branches | 99.55% lines, 98.83% branches | signoff `--only coverage` on 3562b96 |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20; one survivor (the solve clock gate's enable) | signoff `--only mutants` on 3562b96 |
| Static IR drop | within 2% per rail | not run | |
| DRC, LVS | clean | not run | |

The clock report of run R8 after the tree and repair, on estimated wires (`make clock-report`; ps, `func` mode;
`shift` gives the same latencies with a 500 ps port window). It fails on 22 port registers at SS, up to 52.2 ps
from the mean against 50.9 ps: repair after the tree moved them, and the tree stage moves port registers only before
repair. Utilization is 42.1% of the core less macros (55.0% with them).

| Corner | Clock | Registers | Insertion min | max | mean | Skew | Worst port register | Worst clock-pin slew |
|---|---|---|---|---|---|---|---|---|
| TT | core_clk | 16,090 | 235.2 | 345.6 | 304.7 | 110.4 | 40.9 | 56.3 |
| SS | core_clk | 16,090 | 324.7 | 470.9 | 418.7 | 146.2 | 52.2 | 66.2 |
| FF | core_clk | 16,090 | 186.5 | 279.3 | 242.2 | 92.8 | 37.1 | 53.5 |
| TT | ahb_clk | 166 | 88.4 | 99.7 | 90.9 | 11.3 | 8.7 | 38.1 |
| SS | ahb_clk | 166 | 125.2 | 137.4 | 128.4 | 12.2 | 9.0 | 40.8 |
| FF | ahb_clk | 166 | 68.2 | 79.4 | 70.6 | 11.3 | 8.9 | 37.7 |

Open items and weaknesses:

- Detailed routing, fill, the GDS, extraction and the whole sign-off run (`make signoff`) have not run on the frozen
  RTL. `signoff/pending` lists every check that waits for them.
- The project's clock report fails on R8 after repair: 22 port registers lie up to 52.2 ps from the mean arrival at SS
  against 50.9 ps. Sign-off's pending list takes only its own checks, so this miss stands here and under `clocks`.
- Global routing does not converge: R8 still had 680 overflowed edges after three iterations, over the inner west
  weight macro, and its full run was stopped after 50 iterations and a restart. The
  third weight macro's read data crosses that macro on M6 to reach the data engine.
- The enable of the sample head's clock gate is the worst setup path after the tree (+3.6 ps in R7 with the repair's
  10 ps margin unmet).
- Mutant survivor: `solve_busy` stuck at 1 in the solve clock gate's enable. Every register behind the gate is reloaded
  before use, so no test can observe it, but no proof was completed either.
- The pivot loop's read-to-write-back is a fixed 16 cycles, so its check can only catch a change of the pivot
  pipeline; the lane operand arrives in cycle 11, the last cycle the pivot unit takes it. The start-to-start period of
  pivot 0 to pivot 1 is 24 cycles (18 from pivots 1 to 4, 16 after), so the factorization takes about 139 cycles a
  resource block against the plan's 128; the specification bounds the loop, not this period.
- The four-state simulation's bad case (a missing reset on `ready_q`) shows only during reset and three cycles after,
  since that register reloads every cycle. The gate-level run uses the kit's RVT models with zero delay for every
  flavour, on the synthesized netlist only.
- The clock report and the gated shift timing share their session setup (about 25 lines each), which `duplicates`
  lists; they were left apart.
- With strong layers leaking into weak beams, the weak pivots can deviate by up to 26% from floating point (the model's
  self-test), while the layer outputs stay within 1e-5 in the metric of A.
- The block has one level, so there is no flat timing across levels to run.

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
failing case. From a clean checkout with an empty `HOME` it took 31 minutes (commit c3d413e, beside a routing run).

| Command | What it does |
|---|---|
| `make synth` | synthesis, with a cell table by unit in `build/irc/reports/synth_units.txt` |
| `make floorplan` | scan swap, floorplan, macros, power grid, pins and slices |
| `make place` | global placement, repair and detailed placement |
| `make cts` | clock tree (with the adjustments of the specification, section Clock tree and scan) and repair at SS and FF |
| `make route` | global routing with repair, and detailed routing |
| `make final` | fill, the final database, DEF, netlist and SPEF (OpenRCX), and the GDS |
| `make signoff` | the whole flow, the project's own checks, and `signoff run signoff/irc.toml` with every check |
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
