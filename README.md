# Fuengirola-IRC

Fuengirola-IRC is the uplink MMSE interference-rejection combiner of a massive-MIMO TDD baseband SoC. One instance
serves 137 resource blocks of a 100 MHz, 30 kHz carrier: it takes eight beams on a 256-bit sample stream, estimates
the interference covariance in the guard period, solves the 8x4 MMSE weights of every resource block once a slot, and
gives four layers on a 128-bit stream. It is hardened flat in ASAP7 at 983.04 MHz as one level, `irc`, with eight SRAM
macros. The design is described in [doc/specification.rst](doc/specification.rst) and
[doc/interface.rst](doc/interface.rst); chip integration takes it by [doc/integration.rst](doc/integration.rst).

![Layout of run R22 by unit](runs/r22_layout.png)

*Run R22's final layout, of RTL 8345f0c, cells coloured by unit, macros outlined and named, pins marked by port
group on the die edge (`scripts/layout_map_png.py` on its final DEF, as `make picture` draws it).*

## Status

The design is **not signed off**, and release 1.0 has not been made. RTL freeze: commit 8345f0c.

Six defects found at the ports changed the RTL after the earlier freeze (3562b96): a stream hang on a one-beat
estimate set ended by a data beat, data combined with weight words that no solve since reset had written, the pivot
unit's reciprocal (design review case SR-3), SOLVE_CYCLES leaving out the time that the last estimate beat waits in
the input buffer, the status crossing under the AHB reset, and `smp_ready` at the edge at which the core's reset
acts. Each mend has a test at the ports (or in the model's self-test, for the arithmetic) that failed before it.
On the current tree the testbench, coverage and mutant checks pass, with the figures that the table marks as at
efaf626.

Run R22 ([runs/r22_rtl_mends.rst](runs/r22_rtl_mends.rst)) lays out this RTL from an empty build folder with
`make signoff`. It has not been signed, so **no layout of the current RTL is signed off**. The table gives the
layout figures of run R19 (signed at 69bb94b, RTL 3562b96, verdict **SIGNOFF FAIL**: routing, drc, lvs), whose
netlist predates the mends, beside R22's. R19 was R17's routing after its first ECO round, then the second ECO round routed
beside the kept wires. Its drc, lvs and routing misses lay between that round's routed nets and kept wires, which the
installed router does not see or check in full (run R21,
[runs/r21_eco_routing_rounds.rst](runs/r21_eco_routing_rounds.rst)); since c98e60b the flow drops the second ECO
round when its routing misses remain and keeps the first round's clean routing. `runs/signoff.csv` has R19's
figures.

R22 has run to its final database: the first ECO round routed every net again with no marker left, the second round
found every target met and changed nothing, and the flow's final timing on the extracted routing reads setup +9.5 ps
at slow and hold +5.6 ps at fast, with no slew pin over the limit. Its sign-off (`make signoff`, started 00:46 UTC on RTL 8345f0c with the flow as of 53be409) ended at 02:44 UTC with **SIGNOFF FAIL** (28 passed; failed: clocks): every other check passed, routing 6 of 6 among them (slack, electrical, drc, lvs, rtl, crossings,
rebuilt and the rest) except clocks, which fails on the clock-pin slew at TT (22 of 16,279 pins over 60 ps, the worst
80.969 ps on the front end's head register).
The router's database before the ECO, signed in part (drc, lvs, crossings, rtl, slack, electrical, parasitics and
corners), is clean in drc and lvs, passes crossings, rtl, parasitics and corners, and fails slack and slew as expected
before an ECO. R20's drc and lvs rows in `signoff/pending` no longer failed there and are removed, with its routing row of the old
netlist; `signoff/pending` now holds R22's clocks miss. Sign-off's routing, clocks, power,
ir, rebuilt and remaining checks have not yet given a verdict on R22.

| Target | Specification | Figure | Run |
|---|---|---|---|
| Setup, core clock | 1017 ps at SS and FF, `func` and `shift` | R19 met: worst +17.5 ps at SS in `func` (+177.0 at TT, +245.3 at FF; `shift` +805.0 at SS). R22's routing without an ECO: -19.7 ps at SS, 4 endpoints; R22's final database: +9.5 ps at slow in the flow's final timing, slack check 36 of 36 at sign-off | R19, R22 (8345f0c) |
| Setup, AHB clock | 2500 ps | met at SS, TT and FF (R19); slack check passes (R22) | R19, R22 (8345f0c) |
| Hold | no violation | R19 met at SS, TT and FF in both modes (worst +4.7 ps at FF). R22 without an ECO: -9.3 ps at FF, 66 endpoints; R22's final database: +5.6 ps at fast in the flow's final timing, slack check 36 of 36 at sign-off | R19, R22 (8345f0c) |
| Signal slew | at most 320 ps | R19 met; worst 302.7 ps at SS (`wire16734/A`). R22 without an ECO: 168 pins over at SS, worst 495.9 ps; R22's final database: no pin over, electrical check 13 of 13 at sign-off | R19, R22 (8345f0c) |
| Clock tree | port registers within 50.85 ps of the mean; clock-pin slew at most 60 ps | R19: clocks check passes, 16 of 16 items. R22: fails, 14 of 16 (clock-pin slew at TT in both modes, 22 of 16,279 pins over, worst 80.969 ps at `u_core.u_front.head_data[206]_reg/CLK`; in `signoff/pending`) | R19, R22 (8345f0c) |
| Routing | no overflow, no marker, no open or short | R19 fails on the re-encoded wires (corner spacing and shorts); R20 fails, 4 of 13 items (corner spacing, a V2 cut short and end-of-line keep-outs at the routed nets). R22: 0 overflow and 0 router markers; sign-off's routing check passes, 6 of 6 items | R19, R20, R22 (8345f0c) |
| DRC, LVS | clean | R19 fails both (re-encoded wires); R20: 9 DRC markers (M2.S.6, M3.S.6, M4.S.2), 1 short. R22's final layout: drc 3 of 3, lvs 7 of 7 items at sign-off | R19, R20, R22 (8345f0c) |
| Crossings, RTL equivalence | every crossing has its listed structure; the final netlist matches the RTL | R22's final netlist: crossings 8 of 8 items, rtl 7 of 7, equiv 6 of 6 at sign-off | R22 (8345f0c) |
| Static IR drop | at most 2% per rail | ir check passes, 2 of 2 items (R17: 0.86% VDD, 0.84% VSS; R22 passes 2 of 2) | R19, R22 (8345f0c) |
| `re_cycles` | at most 11 | 10.995 | efaf626 (bench), R19 |
| `solve_cycles` | at most 80,000 | 57,146 | efaf626 (bench), R19 |
| `passthru_latency` | exactly 2 | 2 | efaf626 (bench), R19 |
| Pivot loop | at most 18 cycles, from a pivot's register-file read to the next pivot's write-back | pivot loop check passes: 1,096 loops of 137 RBs, 16 cycles (13 for an RB's last pivot) | 8345f0c (`make pivot-loop`); R13 and R19 passed on the RTL before |
| Coverage | 90% of lines and branches | coverage check passes, 3 of 3 items: 99.60% of lines, 98.92% of branches | ff2a3d0 (`make function`) |
| Mutants | 85% caught | 29 of 30, control 20 of 20 | efaf626 (mutants check) |
| SLVT share | at most 25% of cells | 0.27% (371 of 136,020) on R17; R19 changed one more cell's threshold | R19 |
| Slice placement | every slice-placed register within 1 um of its map position on the routed design | slice check passes on R19's routed design (R13: all 4,658 registers within 1 um); R22's detailed placement: all 4,658 within 1 um | R19, R13, R22 (8345f0c) |
| Die area | at most 56,236 um2 | 289.278 x 194.400 um, 56,236 um2 (frozen outline) | R19 |
| Power | | power check passes (R17: 97.0 mW at TT over the workload; R22 passes 4 of 4) | R19, R22 (8345f0c) |

## Open items

- **Sign-off of the current RTL's layout**: run R22 laid out the RTL of 8345f0c, with the six mends, to its final
  database (flow final timing: setup +9.5 ps at slow, hold +5.6 ps at fast, no slew miss). Its sign-off fails the
  clocks check on the clock-pin slew at TT (22 pins over 60 ps, worst 80.969 ps, on the gated head clock of the
  front end), whose cause is not yet traced; verdict SIGNOFF FAIL, 28 passed, failed: clocks. `views/` holds the timing models of R22's final database (`make views`); its abstract came
  out the same as R19's.
- **Weak pivots at a small diagonal load**: layers of amplitude 14000 over an interferer of 200 at DIAG_LOAD 1
  still clamp two weak pivots (9 to 53 units of A in floating point), as they do with an exact reciprocal, since
  the factorization's own update rounding is that large; the reset DIAG_LOAD of 256 clamps none.
- **ECO routing beside the kept wires**: the router does not see or check every kept wire beside the nets that it
  routes (R20, R21), and routing the nets at each miss again in a new round did not make the misses fall. The second
  ECO round is therefore dropped when its routing misses remain, and the first round's timing misses stand (R17:
  setup -2.0 ps at SS on one endpoint, one slew pin at 340.6 ps).
- **Signal slew**: closed on R19 only through the second ECO round, with the slew net's driver sized to BUFx24, since
  its routed wire detours 35 um north and back (35.0 fF); a buffer on the detour would fix the cause. A threshold
  swap alone, which needs no routing, brings the pin from 340.6 to 328.0 ps at SS (the flow's timing of R17's
  extracted routing, SLVT for LVT): not enough.
- **Clock tree**: skew 153.3 ps at SS on R17 (insertion 343.3 to 496.6 ps; R13 129.5 ps), against an aim of half R13's.
  The repair after the tree inserts 2,318 hold cells (R15, R16; R13 11,369). Port registers meet their window after
  the ECO moves them.
- **Run time**: one `make signoff` from a clean checkout took about nine hours on R17 and R19, against an aim of
  five. Its pieces there: first ECO round 22 minutes and its whole routing 172 minutes at a 41.9 GB router peak, the
  second round 14 minutes and its routing 21 minutes at 16.7 GB, sign-off about 150 minutes. R22, on this machine,
  reached the ECO's repair in 2 hours 32 minutes (placement repair 28 minutes, detailed routing 71 minutes).
- **Reproducibility**: the tree's repair is not bit-reproducible, a fault of the installed OpenROAD
  ([runs/reproducibility.rst](runs/reproducibility.rst)).
- **Release 1.0**: not made. It needs one clean `make signoff` at the release commit with SIGNOFF PASS.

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
simulation, the pivot loop, clock gate and four-lane bench checks with their failing cases, the flow through global
placement and scan stitching with its checks, `signoff run --early` on the placed database, and the floorplan check's
failing case.
From a clean checkout with an empty `HOME` it took 27 minutes (1,632 s) on the tree of commit 74940a6, beside a
detailed routing.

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

Open items stand in the list above (`signoff/pending` holds R22's clocks miss), and the locked limits in `signoff/irc.limits.toml`.
[doc/design_review.rst](doc/design_review.rst) keeps the review findings and the tests that cover them.

Probe scripts of earlier runs stay in `scripts/`, outside the build and continuous integration, and run on the
databases of RTL 3562b96 at the commits named: `route_drift.tcl` (run R15's tree and routing steps, cbab492),
`eco_route_incremental.tcl` (R16's trial of the ECO's routing, f5c6758), and `mirror_repro.sh`, `mirror_repro.tcl`
and `compare_placement.py` (the reproducibility study, 2ea94fb). The flow's ECO stages are not tied to a layout and
serve the current one.
