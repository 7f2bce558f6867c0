# Fuengirola-IRC

Fuengirola-IRC is the uplink MMSE interference-rejection combiner of a massive-MIMO TDD baseband SoC. One instance
serves 137 resource blocks of a 100 MHz, 30 kHz carrier: it takes eight beams on a 256-bit sample stream, estimates
the interference covariance in the guard period, solves the 8x4 MMSE weights of every resource block once a slot, and
gives four layers on a 128-bit stream. It is hardened flat in ASAP7 at 983.04 MHz as one level, `irc`, with eight SRAM
macros. The design is described in [doc/specification.rst](doc/specification.rst) and
[doc/interface.rst](doc/interface.rst).

![Routed layout, run R9](runs/r09_routed.png)

## Status

The design is **not signed off**. Run R9 took the frozen RTL through the whole flow to the GDS for the first time, and
the whole sign-off run (`make signoff`, every check in `func` and `shift` at SS, TT and FF) ended with the misses
listed in `signoff/pending`, and its figures are recorded in `runs/signoff.csv`: setup and hold on the routed tree, port-register skew and one clock pin's slew, signal
slew, and the RTL check. Every other check passed on R9, among them equiv, structure, crossings, gatesim, mutants,
coverage, placement, macros, grid, power, LVS (metal traced to the cells' pins, since the kit has no deck) and DRC on
the windows that sign-off draws. R9 ran the flow of commit badab89 with the detailed-routing options of 6c71e52, on
RTL 3562b96, in a copy of the repository. The block has one level, so there is no flat timing across levels to run.

Two flow changes came after R9 and have not yet been routed: the synthesis of commit 9f51aa0, which keeps register
names and unmerged flops so that the RTL check can pair every register (on its scan netlist that check proves 16,902
of 16,936 next states and equiv proves all 16,249), and the branch-register lift behind the tree builder's repeaters.
A run with them reached global routing (no overflow, setup -57.1 ps, hold -53.2 ps with estimated parasitics) and was
not routed further.

**RTL freeze: commit 3562b96.** Later RTL changes need a reason from a report, a review or a failing test.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock at SS, placed | 983.04 MHz (1017 ps) | WNS +47.7 ps, TNS 0, ideal clocks | run R9 |
| Core clock at SS, after the tree and repair | 1017 ps | WNS +13.1 ps, TNS 0, estimated wires | run R9 |
| Setup, routed and extracted | no violation | SS: WNS -95.8 ps, TNS -3,697 ps, 163 endpoints; FF: +216.1 ps; the same in `func` and `shift` | R9, sign-off slack |
| Hold, routed and extracted | no violation | FF: -27.8 ps, 50 endpoints; TT: -16.3 ps; SS: -5.0 ps, 3 endpoints; the same in both modes | R9, sign-off slack |
| AHB clock at SS, routed | 400 MHz | WNS +750.6 ps | R9 |
| Global routing | no overflow | none, after 13 extra iterations | R9 |
| Detailed routing | no marker | none; 1,245,695 um of wire, 1,538,498 vias | R9, sign-off routing |
| `re_cycles` | at most 11 | 10.995 | bench on 3562b96, workload run |
| `solve_cycles` | at most 80,000 | 57,146 | bench on 3562b96, workload run |
| `passthru_latency` | exactly 2 | 2 | bench on 3562b96, workload run |
| Pivot loop | at most 18 cycles | 1,096 loops of 137 RBs, 13 to 16 cycles (`make pivot-loop`) | 3562b96, R9's sign-off run |
| Control outputs after reset | never unknown | known after the 4th clock edge of reset, RTL and synthesized netlist (`make xcheck`, `xcheck-gate`) | R9's sign-off run |
| Clock tree, routed | port registers within 50.85 ps of the mean, clock-pin slew at most 60 ps at TT | 67 of 1,226 port registers over at SS (worst 105.7 ps), 5 at TT and FF; worst slew 87.4 ps at TT on one pin | R9, clock report and sign-off clocks |
| Outline | 3:2, 52% at first floorplan | die 289.278 x 194.400 um (56,236 um2), core 284.958 x 190.080 um (54,165 um2) | frozen, `flow/outline.tcl` |
| Utilization | | standard cells 17,944 um2, 42.6% of the core less macros, 55.3% with macros | R9, routed |
| SLVT share | at most 25% of cells | 0.10% (131 of 132,946) | R9, routed |
| Slice-placed registers | within 1 um of the map | all 4,655 within 1 um, routed | R9 |
| Scan | 16 chains, shift through every chain | a pattern shifted through all 16 chains of the routed netlist at 100 MHz (`make scan-shift`) | R9 |
| Static IR drop | within 2% per rail | 0.86% (6.0 mV), fed over the M9 pins | R9, sign-off ir |
| Power | | 95.6 mW at TT over the workload, 49.5 mW of it in the macros | R9, sign-off power |
| DRC, LVS | clean | DRC clean on the 116 windows drawn; LVS traced clean | R9, sign-off drc and lvs |
| Cells | planned 52,000 (estimate) | 119,543 synthesized, 118,896 placed | R9 |
| Coverage | 90% of lines and branches | 99.55% lines, 98.83% branches | signoff `--only coverage` on 3562b96 |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20; one survivor (the solve clock gate's enable) | R9's sign-off run |

The clock report of run R9 on the routed and extracted design (`make clock-report`; ps, `func` mode; `shift` gives
the same latencies with a 500 ps port window).

| Corner | Clock | Registers | Insertion min | max | mean | Skew | Worst port register | Worst clock-pin slew |
|---|---|---|---|---|---|---|---|---|
| TT | core_clk | 16,090 | 256.0 | 392.5 | 300.7 | 136.6 | 91.9 | 87.4 |
| SS | core_clk | 16,090 | 336.0 | 501.3 | 395.6 | 165.3 | 105.7 | 88.4 |
| FF | core_clk | 16,090 | 212.4 | 330.8 | 248.4 | 118.5 | 82.4 | 89.5 |
| TT | ahb_clk | 166 | 65.2 | 73.6 | 69.9 | 8.3 | 4.7 | 14.3 |
| SS | ahb_clk | 166 | 92.8 | 100.9 | 97.3 | 8.1 | 4.5 | 19.1 |
| FF | ahb_clk | 166 | 50.1 | 59.0 | 55.0 | 8.9 | 5.0 | 12.0 |

Open items and weaknesses:

- Setup and hold miss on the routed design, from clock skew: the worst setup path launches 86.5 ps after it captures,
  and the hold misses lie between neighbouring registers of the first guard regfile's logic in the west pin channel.
  The tree was built on estimated M5 wires, and the routed tree's skew is 165 ps at SS against 95 ps estimated after
  repair. The ECO stage (`make eco`) repaired both on R9's extracted design (setup +0.2 ps, hold +5.0 ps), but its
  routing ran out of memory beside the sign-off run, so it is not yet a step of the chain.
- Port registers: 67 lie more than 50.85 ps from the mean at SS on the routed tree, the front end's input tag and skid
  registers the worst. The project's clock report fails on the same registers.
- 281 pins break the 320 ps slew limit at SS (sign-off electrical).
- The RTL check fails on R9's netlist (1,161 RTL registers without a partner); the synthesis of 9f51aa0 answers it on
  its scan netlist but has not been through layout.
- The project's gated shift timing (`make shift-gated-sta`) fails on R9 with the same hold misses as sign-off on the
  scan-in pins (worst -21.1 ps at FF), and on four ungated scan-in pins at the edges (worst -10.2 ps).
- In R9's sign-off run the scan shift simulation stopped on the final database, because the fill cells had no model.
  The script now leaves physical-only cells out, and run again on R9 it passed on all 16 chains.
- Detailed routing of 120,000 cells took 80 minutes at 12 threads with a peak of 47 GB, the machine's memory, so no
  other large job can run beside it.
- Sign-off's DRC ran its deck on 116 of the die's 580 windows, as it draws them; the rest were not checked.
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
  lists; they were left apart. `duplicates` also lists the clock tree stage's two passes over the register clock pins
  (the gate centring and the port-register move, 8 lines), and the list of physical-only cells that both the final
  report and the scan shift simulation build (8 lines).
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
failing case. From a clean checkout with an empty `HOME` it took 33 minutes (commit ee15c90, beside the sign-off run).

| Command | What it does |
|---|---|
| `make synth` | synthesis, with a cell table by unit in `build/irc/reports/synth_units.txt` |
| `make floorplan` | scan swap, floorplan, macros, power grid, pins and slices |
| `make place` | global placement, repair and detailed placement |
| `make cts` | clock tree (with the adjustments of the specification, section Clock tree and scan) and repair at SS and FF |
| `make route` | global routing with repair, and detailed routing |
| `make eco` | timing repair on the extracted routed design, and routing of the touched nets (not yet in the chain) |
| `make final` | fill, the final database, DEF, netlist and SPEF (OpenRCX), and the GDS |
| `make signoff` | the whole flow, the project's own checks, and `signoff run signoff/irc.toml` with every check (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |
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
