# Fuengirola-IRC

Fuengirola-IRC is the uplink MMSE interference-rejection combiner of a massive-MIMO TDD baseband SoC. One instance
serves 137 resource blocks of a 100 MHz, 30 kHz carrier: it takes eight beams on a 256-bit sample stream, estimates
the interference covariance in the guard period, solves the 8x4 MMSE weights of every resource block once a slot, and
gives four layers on a 128-bit stream. It is hardened flat in ASAP7 at 983.04 MHz as one level, `irc`, with eight SRAM
macros. The design is described in [doc/specification.rst](doc/specification.rst) and
[doc/interface.rst](doc/interface.rst); chip integration takes it by [doc/integration.rst](doc/integration.rst).

![Placed layout of run R28 by unit](runs/r28_placed.png)

*Run R28's placement as global routing leaves it, of the current RTL 9d7e9ad with the flow of a24d993, not routed
in detail when this picture was made and not signed off: cells coloured by unit, macros outlined and named, pins
marked by port group on the die edge (`scripts/layout_map_png.py` on a DEF of `6_1_global_route.odb`). The
signed-off layout of an older RTL is run R23's ([runs/r23_layout.png](runs/r23_layout.png)).*

## Status

The current RTL, 9d7e9ad, is **not signed off**. Its solve is s30 (entries A, T, Z, S and W, q and the lane
operands 30 bits wide, a pivot reciprocal within 6.5e-9 from every bit of the pivot; commits 751d4eb, 3064cbe and
d04395d), and its back substitution holds the weights of row i at the scale shift z'_i = max(z_i, 9 + e_r - p), with
2^p <= sqrt(DIAG_LOAD) (commit 9d7e9ad; specification, section Substitution). The s30 solve before it held each row
at its own pivot's scale, so a strong pivot's weights saturated S and W wherever two layers differed by a few percent
on a strong beam: in case `close_layers` (reset DIAG_LOAD) its layers missed the floating-point solve of each RB's own
matrix by up to 36,925.6 LSB. For a positive semidefinite covariance every weight is below
1/(16 sqrt(DIAG_LOAD)), which the row scale keeps below 2^27 in W at any DIAG_LOAD of 1 or more; at DIAG_LOAD 0
nothing bounds the weights. The mended solve is within 8.2 LSB of the own matrix's solve on `close_layers`, and
within 55.5 LSB on the self-test's close-layer draws at DIAG_LOAD 1, with no solve value saturated. The model's
self-test and the bench case `close_layers` fail on the s30 solve and pass on the mended one, at 3 and 4 lanes
(record [runs/r28_row_scale.rst](runs/r28_row_scale.rst)). Over draws 0 to 9,999 with uniform channels
(`scripts/weak_pivot_sweep.py`) the mended model clamps no pivot and saturates nothing, and the layers of slots 2 to 4
stay within 5.18e-4 rms of the floating-point MMSE-IRC and 13.0 LSB of the own matrix's solve; over draws 0 to 99,999
with beam-concentrated channels, within 3.16e-4 rms and 27.7 LSB.

The layout of this RTL is run R28, made by `make final` from an empty build folder at 9d7e9ad. It reached detailed
routing with no global-routing overflow and setup at -24.8 ps at SS over 76 endpoints at global routing (-2.7 ps over
6 after detailed placement, all 5,561 slice registers within 1 um). Its detailed routing was still running when this
commit was made (13 router violations after 31 iterations), and its ECO, fill, final stages, hand-off views and
sign-off are not recorded. No layout of this RTL has been signed off, and `signoff/pending` lists the open sign-off and the utilization miss. The
layouts of the earlier RTLs d04395d (R27, which reached detailed routing) and 3e6cf84 (R26, routed) were not signed
off and are superseded. RTL freeze: commit 9d7e9ad.

The last signed-off layout, run R23 (SIGNOFF PASS, 29 passed; RTL 8345f0c, flow e83136f, signed at ce8e091;
[runs/r23_clock_slew.rst](runs/r23_clock_slew.rst)), is of an RTL three solve changes back, and `views/` still holds
its timing models and abstract. Its layout figures in the table below are of that RTL, not of the current one.
Release 1.0 has not been made: it needs a clean `make signoff` from an empty build folder at the release commit with
SIGNOFF PASS.

On the tree of e9c82ed, sign-off's function checks (`signoff run --only lock,design,bench,coverage,mutants`) pass:
bench 16 of 16 items, coverage, and mutants 28 of 30; `scripts/bench_lanes.py` passes 12 of 12 runs at 3 and at 4
lanes on 9d7e9ad.

| Target | Specification | Figure | Run |
|---|---|---|---|
| Setup, core clock | 1017 ps at SS and FF, `func` and `shift` | R23: +9.653 ps at SS in `func` at sign-off (slack 36 of 36 items); +9.7 ps at slow in the flow's final timing. R22: +9.5 ps in the flow's final timing, slack 36 of 36 | R23 (RTL 8345f0c, flow e83136f, signed at ce8e091), R22 (RTL 8345f0c, flow 6905a1e with 74ab4ca and 53be409) |
| Setup, AHB clock | 2500 ps | met at SS, TT and FF (slack check passes) | R23 (RTL 8345f0c, flow e83136f, signed at ce8e091) |
| Hold | no violation | R23: +5.486 ps at FF in both modes at sign-off (`smp_data[156]` to `u_core.u_front.skid_data[156]_reg`); +6.0 ps at fast in the flow's final timing | R23 (RTL 8345f0c, flow e83136f, signed at ce8e091) |
| Signal slew | at most 320 ps | R23: no pin over at any corner, worst 307.5 ps at SS; electrical 13 of 13 items | R23 (RTL 8345f0c, flow e83136f, signed at ce8e091) |
| Clock tree | port registers within 50.85 ps of the mean; clock-pin slew at most 60 ps at TT | R23: every item passes, 16 of 16: clock-pin slew 46.59 ps at TT (`u_core.u_front.skid_data[156]_reg/CLK`, 0 of 16,279 pins over), port skew 38.2 ps at SS (0 of 1,242 port registers over); skew 134.8 ps at SS (`make clock-report`). R22: 80.969 ps, 22 pins over | R23 (RTL 8345f0c, flow e83136f, signed at ce8e091), R22 (RTL 8345f0c, flow 6905a1e with 74ab4ca and 53be409) |
| Routing | no overflow, no marker, no open or short | R23: 0 router markers after the ECO's whole re-route; routing check 6 of 6 (no open among 138,539 signal nets, no short, no rule violation) | R23 (RTL 8345f0c, flow e83136f, signed at ce8e091) |
| DRC, LVS | clean | R23's final layout: drc 3 of 3, lvs 7 of 7 items | R23 (RTL 8345f0c, flow e83136f, signed at ce8e091) |
| Crossings, RTL equivalence | every crossing has its listed structure; the final netlist matches the RTL | R23: crossings 8 of 8, rtl 7 of 7, equiv 6 of 6, gate-level simulation 24 of 24 | R23 (RTL 8345f0c, flow e83136f, signed at ce8e091) |
| Static IR drop | at most 2% per rail | 0.86% on VDD, 0.88% on VSS (ir 2 of 2) | R23 (RTL 8345f0c, flow e83136f, signed at ce8e091) |
| `re_cycles` | at most 11 | 10.995 | e9c82ed (bench); R23 (RTL 8345f0c) the same |
| `solve_cycles` | at most 80,000 | 57,557 | e9c82ed (bench); R23 (RTL 8345f0c): 57,146 |
| `passthru_latency` | exactly 2 | 2 | e9c82ed (bench); R23 (RTL 8345f0c) the same |
| Pivot loop | at most 18 cycles, from a pivot's register-file read to the next pivot's write-back | pivot loop check passes: 1,096 loops of 137 RBs, 16 cycles (13 for an RB's last pivot) | e9c82ed (`make pivot-loop`); R23's own checks (RTL 8345f0c) the same |
| Coverage | 90% of lines and branches | coverage check passes, 3 of 3 items: 99.49% of lines, 98.51% of branches | e9c82ed (`signoff run --only lock,design,bench,coverage,mutants`) |
| Mutants | 85% caught | 28 of 30, control 20 of 20 (survivors in the weakness list) | e9c82ed (mutants check) |
| SLVT share | at most 25% of cells | 0.19% (267 of 137,005) | R23 (RTL 8345f0c, flow e83136f, signed at ce8e091) |
| Slice placement | every slice-placed register within 1 um of its map position on the routed design | all 4,658 within 1 um on the final database | R23 (RTL 8345f0c, flow e83136f, signed at ce8e091) |
| Die area | at most 56,236 um2 | 289.278 x 194.400 um, 56,236 um2 (frozen outline) | R23 (RTL 8345f0c, flow e83136f, signed at ce8e091) |
| Power | | 97.0 mW at TT over the workload (power 4 of 4) | R23 (RTL 8345f0c, flow e83136f, signed at ce8e091) |

## Open items

- **Clock-pin slew at TT, at its cause**: the tree stage's port-register moves can still hang registers far from a
  leaf buffer; the ECO now splits such leaves on the routed design (e83136f), and the tree stage is unchanged, since
  a change there needs a run from the tree. Clock gates' clock pins and the head clock's root net, which sign-off's
  clock-pin count leaves out, read over 60 ps at TT on R22 (weakness list).
- **Layout and sign-off of RTL 9d7e9ad**: run R28, made by `make final` from an empty build folder, reached
  detailed routing: +4.2 ps after placement's repair, -2.7 ps on 6 endpoints at detailed placement, -23.8 ps on 28
  after the tree's repair, -24.8 ps on 76 at global routing with no overflow; the worst paths listed at global
  routing run through lane 0's multiplier row adder into `term_re`. Its detailed routing was still running at this
  commit (13 violations after 31 iterations, about 3 hours in, peak 46.8 GB); the ECO, fill, final stages, hand-off views and
  `make signoff` were not reached, so no clean `make signoff` of this RTL has reached SIGNOFF PASS. Setup, hold, slew and every sign-off check of this RTL are open (`signoff/pending`, row `layout-signoff`).
- **Utilization on the frozen outline**: the scan netlist of RTL 9d7e9ad fills the outline to 61.1% at the
  floorplan (cells, taps and macros over the core), against the 52% within 3 points at which it was sized from the
  first full-size synthesis (s30 solve before the row scale: 60.0%; s28: 56.8%). The die area is a locked limit, so
  the floorplan check reports this as a listed miss up to 0.611 and fails above it, and `signoff/pending` lists it
  (row `floorplan-utilization`).
- **Range of the weights**: the row scale holds every weight of a positive semidefinite covariance at DIAG_LOAD 1 or
  more with a factor of four to spare. The covariance as held is rounded, so it can fall a little short of positive
  semidefinite, and A's rounding takes up to a few units off the load; where 64 DIAG_LOAD 2^-e_r is not large against
  those, the bound rests on the factor of four and on the sweeps, not on the argument. At DIAG_LOAD 0 nothing bounds
  the weights. The forward substitution's T and Z have no such bound; none saturates over the sweeps.
- **Weak pivots' precision**: the weak pivots of the self-test's constructed weak blocks deviate by up to 4% from a
  floating-point LDL^H (weakness list); the layers stay within 13.0 LSB (uniform channels) and 27.7 LSB
  (beam-concentrated) of a floating-point solve of each RB's own matrix over the sweeps.
- **ECO routing beside the kept wires**: the router does not see or check every kept wire beside the nets that it
  routes (R20, R21), and routing the nets at each miss again in a new round did not make the misses fall. The second
  ECO round is therefore dropped when its routing misses remain, and the first round's timing misses stand (R17:
  setup -2.0 ps at SS on one endpoint, one slew pin at 340.6 ps).
- **Signal slew**: met on R23 after the first ECO round alone (worst 307.5 ps at SS, 12.5 ps under the limit). On
  R19 it was closed only through the second ECO round, with a detoured net's driver sized to BUFx24; the ECO does
  not repair a detoured route as such.
- **Clock tree**: skew 134.8 ps at SS on R23 (insertion 339.8 to 474.6 ps; R13 129.5 ps), against an aim of half
  R13's. The repair after the tree inserts 2,664 hold cells (R22). Port registers meet their window after the ECO
  moves them (R23: 38.2 ps at SS, limit 50.85).
- **Run time**: one `make signoff` from a clean checkout took about nine hours on R17 and R19, against an aim of
  five. Its pieces there: first ECO round 22 minutes and its whole routing 172 minutes at a 41.9 GB router peak, the
  second round 14 minutes and its routing 21 minutes at 16.7 GB, sign-off about 150 minutes. R22, on this machine,
  reached the ECO's repair in 2 hours 32 minutes (placement repair 28 minutes, detailed routing 71 minutes); R23's
  first ECO round took 9 minutes with its extraction and TT listing, its whole routing 86 minutes at a 41.9 GB peak, the second round 10 minutes, and
  the sign-off command 105 minutes.
- **Reproducibility**: the tree's repair is not bit-reproducible, a fault of the installed OpenROAD
  ([runs/reproducibility.rst](runs/reproducibility.rst)).
- **Release 1.0**: not made. It needs one clean `make signoff` from an empty build folder at the release commit
  with SIGNOFF PASS, then `signoff run --release`; R23 was made from R22's databases, so it does not serve.

[runs/weaknesses.rst](runs/weaknesses.rst) gives the evidence for each and the smaller weaknesses;
[runs/index.rst](runs/index.rst) lists every deciding run with its record.

## Building and testing

The tools that the project needs are installed on the build machine: Yosys (with `read_slang`), OpenROAD, OpenSTA,
Verilator, Icarus Verilog, KLayout, Python 3, and the sign-off command `signoff`, which is the project's sign-off:
only its SIGNOFF PASS signs the design off. `$FLOW_HOME` must point at the OpenROAD flow scripts' folder, whose ASAP7
platform views the flow reads in place.

The test command, which continuous integration runs, is:

    make test

It runs sign-off's lock, design, bench, coverage and mutant checks, the model's self-test, the four-state reset
simulation, the pivot loop, clock gate, four-lane bench and fold-copy checks with their failing cases, the flow through global
placement and scan stitching with its checks, `signoff run --early` on the placed database, and the floorplan check's
failing case.
From a clean checkout with an empty `HOME` it took 36 minutes (2,131 s) on the tree of commit a41cee6, beside the
detailed routing of run R28. The model's self-test is `make model-check`; `scripts/weak_pivot_sweep.py` runs its weak-pivot
figures over many draws (100,000 beam-concentrated draws took about 2 hours 40 minutes on four processes) and is not
part of `make test`.

| Command | What it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route` | the flow by stage; each stage reruns when its inputs' content changes and saves a database in `build/irc` |
| `make eco` | the timing ECO's two rounds on the extracted routing, each with the routing after it |
| `make final` | fill, the final database, DEF, netlist, SPEF and GDS |
| `make handoff`, `make views` | the hand-off views in `build/irc/handoff`; `views` copies the abstract and timing models to `views/` |
| `make handoff-checks`, `make own-checks` | the project's own checks of the views and of the final design, each with its failing case |
| `make signoff` | the whole flow, then `signoff run signoff/irc.toml` with every check and the own checks beside it (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |
| `make picture` | the layout picture of the final DEF |

Each stage writes its wall time and peak memory to `build/irc/logs/STAGE.time` (`python3 scripts/stage_times.py`
tabulates them). `build/` is not committed. [doc/build.rst](doc/build.rst) lists every target of the Makefile, the
own checks one by one among them.

## Records

Open items stand in the list above and in `signoff/pending`, and the locked limits in `signoff/irc.limits.toml`.
[doc/design_review.rst](doc/design_review.rst) keeps the review findings and the tests that cover them.

Probe scripts of earlier runs stay in `scripts/`, outside the build and continuous integration, and run on the
databases of RTL 3562b96 at the commits named: `route_drift.tcl` (run R15's tree and routing steps, cbab492),
`eco_route_incremental.tcl` (R16's trial of the ECO's routing, f5c6758), and `mirror_repro.sh`, `mirror_repro.tcl`
and `compare_placement.py` (the reproducibility study, 2ea94fb). The flow's ECO stages are not tied to a layout and
serve the current one.
