# Fuengirola-IRC

Fuengirola-IRC is the uplink MMSE interference-rejection combiner of a massive-MIMO TDD baseband SoC. One instance
serves 137 resource blocks of a 100 MHz, 30 kHz carrier: it takes eight beams on a 256-bit sample stream, estimates
the interference covariance in the guard period, solves the 8x4 MMSE weights of every resource block once a slot, and
gives four layers on a 128-bit stream. It is hardened flat in ASAP7 at 983.04 MHz as one level, `irc`, with eight SRAM
macros. The design is described in [doc/specification.rst](doc/specification.rst) and
[doc/interface.rst](doc/interface.rst); chip integration takes it by [doc/integration.rst](doc/integration.rst).

![Layout of run R17 by unit](runs/r17_layout.png)

*Run R17's final layout, cells coloured by unit, macros outlined and named, pins marked by port group on the die edge
(`make picture`, `scripts/layout_map_png.py`).*

## Status

The design is **not signed off**, and release 1.0 has not been made. RTL freeze: commit 3562b96.

Run R18 (a second ECO round on R17's routing, routed beside the kept wires) was stopped on memory in its routing and
has no routed database; it changes none of the figures below. The latest sign-off is run R17 ([runs/r17_eco_signoff.rst](runs/r17_eco_signoff.rst)), signed at commit 9e46f46 in 148 minutes: R16's
routing, the ECO of the flow at commit 7db0da6 and its whole re-route, so not a clean run. Its verdict is
**SIGNOFF FAIL** (26 passed; failed: clocks; open: slack, electrical). Setup misses by 2.0 ps at SS on one endpoint and one pin misses the slew limit by 20.6 ps at SS, both
in `signoff/pending`. The clocks check failed only on its pending row (irc:clocks): R16 had written it, and the ECO's port register moves left it with nothing to judge. Every other item of that check passed, and the row is removed since. Nothing else failed. Every other check of the sign-off command passed or had nothing to judge, and
every own check passed except the timing models' output hold, which passes on R17's routed design since the models
carry the early clock-to-output (see the integration notes). The table gives R17's figures, and
`runs/signoff.csv` has them all.

| Target | Specification | Sign-off figure | Run |
|---|---|---|---|
| Setup, core clock | 1017 ps at SS and FF, `func` and `shift` | SS `func` -2.0 ps over 1 of 33,335 endpoints; met elsewhere | R17 |
| Setup, AHB clock | 2500 ps | met at SS, TT and FF | R17 |
| Hold | no violation | met at SS, TT and FF in both modes (worst +2.1 ps at FF) | R17 |
| Signal slew | at most 320 ps | 1 pin over at SS (340.6 ps), none at TT and FF | R17 |
| Clock tree | port registers within 50.85 ps of the mean; clock-pin slew at most 60 ps | worst port register 33.1 ps (SS); clock-pin slew 45.7 ps (TT) | R17 |
| Routing | no overflow, no marker, no open or short | met | R17 |
| DRC, LVS | clean | DRC clean on the windows that sign-off drew; LVS clean | R17 |
| Static IR drop | at most 2% per rail | 0.86% VDD, 0.84% VSS | R17 |
| `re_cycles` | at most 11 | 10.995 | R17 |
| `solve_cycles` | at most 80,000 | 57,146 | R17 |
| `passthru_latency` | exactly 2 | 2 | R17 |
| Coverage | 90% of lines and branches | 99.55% of lines, 98.83% of branches | R17 |
| Mutants | 85% caught | 29 of 30, control 20 of 20 | R17 |
| SLVT share | at most 25% of cells | 0.27% (371 of 136,020) | R17 |
| Die area | at most 56,236 um2 | 289.278 x 194.400 um, 56,236 um2 (frozen outline) | R17 |
| Power | | 97.0 mW at TT over the workload | R17 |

## Open items

- **Setup** (`irc:slack`): -2.0 ps at SS on R17, from the weight store's read select to the register file's read
  data. The ECO left +24.8 ps with its 25 ps margin, and routing every net again after it moved setup by 26.8 ps. The
  margin is 27 ps since c6d9ec6; R18's ECO used it (+27.0 ps estimated after its repair), but R18 was not routed.
- **Signal slew** (`irc:electrical`): one net on R17, whose global route detours 39 um into the lanes and back. Three
  attempts have missed this class (R13's ECO at 10%, the calibrated wire RC from placement on, R17's ECO at 30%), so
  it stays listed with its cause.
- **Clock tree**: skew 153.3 ps at SS on R17 (insertion 343.3 to 496.6 ps; R13 129.5 ps), against an aim of half R13's.
  The repair after the tree inserts 2,318 hold cells (R15, R16; R13 11,369). Port registers meet their window after
  the ECO moves them.
- **ECO routing**: the ECO routes every net again after a large change (172 minutes in R17). Since 7b4de30 a change
  of at most 200 nets without wires is routed beside the kept wires, which the router sees as special wiring and
  which go back unchanged. Run R18, a second ECO round on R17's routing with 643 nets without wires, tried that
  method and was stopped five times on memory (44 to 48 GB at 12, 8 and 6 threads), so it has no routed database;
  [runs/r18_eco_changed_nets.rst](runs/r18_eco_changed_nets.rst) has the attempts, and a trial on R17's routing in
  which 68 nets were routed to no marker and the 137,472 held wires came back identical. R17's one slew pin still
  bars the round of threshold swaps alone.
- **Run time**: one `make signoff` from a clean checkout takes about seven hours here, against an aim of five. R17's
  pieces: ECO 22 minutes, its routing 172 minutes at a 41.9 GB router peak, sign-off 148 minutes.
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
simulation, the pivot loop and clock gate checks with their failing cases, the flow through global placement and
scan stitching with its checks, `signoff run --early` on the placed database, and the floorplan check's failing case.
From a clean checkout with an empty `HOME` it took 35 minutes (2,087 s) at commit 9e46f46, beside R17's sign-off run.

| Command | What it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route` | the flow by stage; each stage reruns when its inputs' content changes and saves a database in `build/irc` |
| `make eco` | the timing ECO on the extracted routing and the routing after it |
| `make final` | fill, the final database, DEF, netlist, SPEF and GDS |
| `make handoff`, `make views` | the hand-off views in `build/irc/handoff`; `views` copies the abstract and timing models to `views/` |
| `make handoff-checks`, `make own-checks` | the project's own checks of the views and of the final design, each with its failing case |
| `make signoff` | the whole flow, then `signoff run signoff/irc.toml` with every check and the own checks beside it (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |
| `make picture` | the layout picture of the final DEF |

Each stage writes its wall time and peak memory to `build/irc/logs/STAGE.time` (`python3 scripts/stage_times.py`
tabulates them). `build/` is not committed. [doc/build.rst](doc/build.rst) lists every target of the Makefile, the
own checks one by one among them.

## Records

Open items stand in `signoff/pending`, and the locked limits in `signoff/irc.limits.toml`.
[doc/design_review.rst](doc/design_review.rst) keeps the review findings and the tests that cover them.
