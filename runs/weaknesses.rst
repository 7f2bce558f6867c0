Open items and known weaknesses
===============================

The README lists the open items in short. This page keeps the evidence for each, and the weaknesses that do not stop
sign-off but that you should know when you use the block. Each names the run that showed it.

Timing and electrical
---------------------

- Setup at SS missed after the ECO on R13: -15.4 ps over 4 endpoints, three from a lane's ``shift_4[1]_reg`` to its
  accumulators' top bits and one from a product register to ``term_re[40]``. On R13 the select register drives a
  72-load net through one BUFx5 (49.7 fF, 138 ps of slew), and the launch clock arrives 414 ps after the source,
  behind four delay buffers that the tree builder put ahead of the lane's clock gate. R12 missed on the same path
  shape (-13.2 ps, 6 endpoints).
- Setup on the extracted first routing of R15 (-18.9 ps, 2 endpoints) and R16 (-55.8 ps, 12 endpoints, though R16's
  global routing read +3.9 ps): the solve engine's ``shared_addr_2`` registers sit about 160 um east of the register
  file's address decode at its west edge, and the read multiplexer's last gate (an ``OR4x1``) drives 46 um of wire
  back to ``u_rf.shared_read_data`` (23.8 fF, 306.8 ps of slew on R16). Global routing's estimates do not show the
  miss (:doc:`r16_routed_hold_and_runtime`).
- Hold after the ECO on R13: -8.2 ps at SS, -5.1 ps at TT and -1.6 ps at FF, both modes, at the pass-through's
  ``out_stage[0]_reg`` scan-in (from the guard accumulator's ``count[7][7]_reg``). The own gated-shift timing fails on
  the same endpoint. The ECO's hold repair had left it at +10 ps; the global routing of every net after the ECO
  moved it.
- Signal slew on R13: 148 pins over 320 ps at SS (70 at TT, 57 at FF) on 54 nets, 32 of them driven by buffers of the
  placement's repair, spans 51 to 133 um, extracted at a median 0.34 fF per um of span where that repair estimated
  0.154 fF/um. Run R14 repairs from placement on with the calibrated wire RC, 20% margins and an 85 um wire bound
  (:doc:`r14_calibrated_rc`).
- Setup after the ECO's whole re-route on R17: -2.0 ps at SS over 1 endpoint, from the weight store's
  ``read_select[0]_reg`` (clocked 189 ps after the capturing register) to ``u_rf.lane_read_data[4]_reg``. The ECO had
  left +24.8 ps with its 25 ps margin; the re-route moved setup by 26.8 ps. The margin is 27 ps since c6d9ec6, not yet
  used by a run (:doc:`r17_eco_signoff`). Run R19's second ECO round, routed beside the kept wires, repaired it with
  one threshold swap (+17.5 ps in the flow's final timing at slow; :doc:`r19_second_eco_round`).
- Signal slew after the ECO on R17: one net over 320 ps (``net10021``, 340.6 ps at SS), a 62 um span from a BUFx3 of
  the placement's repair whose global route, kept since R16's global routing, climbs 39 um north into the lanes and
  back (34.1 fF of wire). Its slew on R16's routing of the same guide stayed under the ECO's 30% margin, and R17's
  routing along it grew it past the limit; a threshold swap of the driver leaves 328.0 ps. Detoured global routes are
  not repaired as such: the ECO sees only the extracted wires of the routing before its re-route. Since 5dcfa7d the
  ECO sizes the driver of a net that ``repair_design`` leaves over the limit. On R19 the net, routed again beside the
  kept wires, took about the same detour (35.0 fF), and only a BUFx24, the kit's largest buffer, brought it under the
  limit on its extracted wire, 20.6 ps over the 20% margin. A buffer on the detour, or a global route without it,
  would fix the cause and was not tried.

- The timing models carry each clocked output's early delay in a second timing group under ``mode (clock_to_output,
  early)``, beside the written one under ``late``, since the installed ``write_timing_model`` writes only the latest
  arrival. A top-level tool that selects one of the two modes times both setup and hold with it alone, and one that
  ignores modes and keeps the first group reads the late delay for hold, as before (up to 254.5 ps optimistic at SS
  on R17's ``ahb_hrdata``). Only OpenSTA was tried.

Clock tree
----------

- Skew 129.5 ps at SS on R13 (insertion 318 to 448 ps), and 11,369 hold buffers (BUFx2) inserted by the repair after
  the tree. On R13's tree before that repair, with the flow's 10 ps hold margin, the hold endpoints below the margin
  were, by summed deficit: input-port capture registers (``in_stage``, ``skid_data``, ``head_data``; 789 endpoints,
  median -40 to -58 ps) 38%, SRAM and register-file inputs (1,039, median -20 ps) 31%, scan-in pins (3,028, median
  +1.8 ps) 28%, other data pins 2%. The input-port registers sit at the west and north edges, far from the root at
  the south centre, and capture from ports whose minimum input delay is 0 against the mean arrival.
- The tree is built on estimated M5 wires, and the routed clock wires move its arrivals. On R15 the clock nets' wire
  capacitance at global routing matched the placement's estimate (median ratio 0.998 over 1,331 nets), but a clock
  net that global routing routes again after the others can take a long detour: R15's incremental routing at that
  stage made one guard accumulator leaf 94 ps later at FF and broke hold by 60.7 ps. Commit cbab492 holds the clock
  cells in that stage's legalization (-0.1 ps hold on the same input); the ECO's legalization already holds every
  unchanged cell. R16 routed that stage's result in detail: the worst hold on its extracted routing is -11.4 ps, and
  59 port registers lie more than 35 ps from the mean there (R15: 25).
- Clock-pin slew at the typical corner is not timed before the ECO. The tree stage's port-register moves hang a
  register on any leaf net whose buffer lies within 40 um (``cts_port_radius``), after the leaf split that keeps a
  leaf's registers within a 40 um span, and do not check the span that the leaf then has. On R22 that left two leaf
  nets of the front end's gated head clock with registers up to 40 um from their buffers: 81.0 and 59.1 ps at TT on
  the final routing (sign-off's limit 60 ps, 22 pins over, clocks failing). Since e83136f the ECO times the routing at
  TT and splits such nets (R23); the moves in the tree stage are unchanged, since a change there needs a run from the
  tree.
- The head clock's root net (``clknet_0_u_core.u_front.head_clk``) runs from one BUFx12f at the die's middle to leaf
  buffers 120 um to either side along the north edge; on R22 the leaf buffers' inputs read up to 69 ps of slew at TT.
  Sign-off's clock-pin slew counts register clock pins only, so it does not judge these inputs, and neither does the
  ECO's split list.
- Clock gates' clock pins are not counted either: on R22, ``u_core.u_gate_data/CLK`` read 64.5 ps and
  ``u_core.u_gate_guard/CLK`` 60.5 ps at TT, on a net of the core clock whose buffer lies 95 um from the first gate.

Routing and run time
--------------------

- Until 7b4de30 the ECO's detailed routing took every wire up and routed every net again inside its global route
  (172 minutes in R17, which moved setup by 26.8 ps after the ECO), and it still does for a change of more than 200
  nets without wires. Routing the changed nets alone beside kept ordinary wires failed on memory (R14's record:
  41.4 GB at 8 threads; R16's trial, ``scripts/eco_route_incremental.tcl``: 43.1 GB before 20% of the die), since
  the router routes again every net whose wires it reads as ordinary wiring, of routed or of fixed type (R18's
  record). Since 7b4de30 the kept wires can be held as special wiring for the router, their pins disconnected and
  their global routes set aside, and given back unchanged afterwards. Its first pass still follows the die: on R18's
  second ECO round (643 nets without wires, 1,824 to route, spread over the die with the hold buffers) it reached 44
  to 48 GB of machine memory at 12, 8 and 6 threads and was stopped five times, so R18 has no routed database, and a
  change of up to 200 nets without wires is the only one routed so. Loading kept shapes only near the nets to route
  (within 1 um of their global routes) left 51% of the die loaded. Whether the peak comes from the special wiring or
  from the workers' grid graphs was not traced. A second ECO round on an ECO'd routing has therefore not been routed
  by the changed-nets method at R18's size. The second ECO round of 5664fcf uses smaller margins (setup 10 ps, hold
  5 ps, slew 20%), so that its change stays small: on R19 it changed 4 cells, and 27 nets were routed beside 137,516
  kept wires in two passes of about 9 minutes at 16.7 GB (:doc:`r19_second_eco_round`). A second round that needs
  more than 200 nets without wires is still routed whole.
- The changed-nets routing is not clean. On R20 the router reported no marker while sign-off found a short, 9 DRC
  markers and 4 failed routing items between the 27 routed nets and kept nets. Causes found (R21's record,
  :doc:`r21_eco_routing_rounds`): the installed router reads the design once in a session, so a second pass saw
  none of the kept shapes loaded after the first; routed wires leave the area whose kept shapes are loaded (24 to 60
  shapes a round); and kept shapes held as special wiring are not checked for every rule (corner spacing and
  end-of-line keep-outs inside the loaded area). The router's own rule check now runs after each round with every
  wire attached, in sessions of its own, and finds the misses that sign-off found (28 on R20); the nets at each miss
  are routed in another round. On R21 the misses did not fall (26 after rounds 1 and 2), so the second ECO round's
  routing stays open.
- Until cc3d1ce the ECO extracted the routing in the session whose database it saved, and OpenRCX left every wire
  re-encoded (joined paths, patches dropped). A round that keeps wires then kept those: R19's GDS lost 16 M2 segments
  and drew 41,836 DRC markers. The extraction now runs in a session whose database is not saved.
- A threshold swap keeps every wire valid, but the installed OpenROAD's global router takes the swapped cells' nets'
  wires off when its incremental mode is started, and stops on signal 11 in ``addDirtyNet`` when it is not (R16's
  record). The ECO therefore applies a swap-only repair in a session of its own (``flow/eco_swaps.tcl``); that round
  ran on R15's routing with its hold, slew and port conditions set aside, and on R22's second ECO round, which met
  them and needed no swap (after 53be409, since the round first stopped on the resizer's missing wire RC).
- The ECO's hold margin (18 ps, the drift that R13's whole re-route gave) made its repair insert 167 delay chains of
  6,198 BUFx2 cells on R15's routing, for 5,824 endpoints within the margin; so large an edit needs the whole re-route
  whose drift the margin covers. On R16's routing it inserted 6,239 BUFx2 for 6,248 endpoints (R17; the tool's
  message counts 306 hold buffers). A second ECO round on R17's routing (R18), with one slew miss and -2.0 ps of setup,
  could not use the round of threshold swaps alone; with the changed nets alone routed it added 302 cells.
- Detailed routing of about 140,000 cells takes 74 to 92 minutes at 12 threads with a peak of 47.7 GB, the machine's
  memory; two swap files (16 and 24 GB) were added on the build machine for these runs. The first pass reached 14.6 GB
  at 10% of the die at 12 threads and 13.7 GB at 8 threads, so fewer threads do not bring the peak down. No other
  large job can run beside a routing.
- On jemalloc (R15, from commit 479408f) the router's memory fell back to under 4 GB between passes, but within a
  pass it still reached 39.8 GiB (41,725,172 kB): its peak comes from batches over a few regions of the die. Whether those regions
  are the macros, the supply grid or dense pins was not traced.
- R15's stages to global routing took longer than R14's on the same scripts (placement 36 against 22 minutes), with a
  CI rehearsal beside them; stage times on this machine vary with what runs beside them.
- One call of ``make signoff`` takes about seven hours here (R13's stage times: two hours to global routing, detailed
  routing 74 minutes, ECO and its routing about two hours, sign-off 79 minutes, of which its routing check is the
  longest). Step times (``time_step:`` lines since f5c6758, R16's record): global placement's repair took 2,177 s
  until 36ca0cf took the scan enable's pins off for it (the stage now about 7 minutes); the placement repair's
  rebuffering of every driver takes 2,357 s in one thread, and rebuffering only the drivers of paths under 100 ps
  lost 26.5 ps of slack and added 1,064 um2; global routing's repair starts an incremental global routing for each
  inserted buffer (its repair_design alone 557 s on R15's input).

Reproducibility
---------------

- The chain is not bit-reproducible from the tree's repair on. The detailed placer's ``optimize_mirroring`` breaks
  ties between nets of equal HPWL in the order of their memory addresses, which change with the thread count, the
  build folder's path and the run; the timing repair and the legalization before it repeat exactly. The installed
  OpenROAD (26Q2) predates the upstream change "dpl: make optimize_mirroring deterministic". Evidence and runs:
  :doc:`reproducibility`. This is a fault of the tool, so it stays open until a build with that change is installed.

Function and verification
-------------------------

- Sign-off's mutant check keeps survivors on RTL 9d7e9ad. Its run on the tree of e9c82ed
  (``signoff run --only lock,design,bench,coverage,mutants``) caught 28 of 30 (control 20 of 20) and left two:

  - ``solve_busy`` stuck at 1 in the solve clock gate's enable. No port of the block shows it, and sign-off's bench
    may not look inside the design. The specification (section Clock gating) states the edges that each phase gate
    passes, and ``make clock-gates`` checks them on every bench run by hierarchical reference and rejects that mutant.
  - ``difference[30]`` stuck at 0 in the pivot unit's test for a positive overflow of the next pivot. That arm is
    unreachable: the register file's d_j+1 is s30, so at most 2^29 - 1, and u is unsigned, so the difference never
    reaches 2^29 and bits 31 to 29 of a non-negative difference are always 0. No input can show the mutant; the arm
    is also among the branches that coverage lists as unreached. This rests on that reasoning, not on a proof run.

  The bit-5 mutant of the diagonal pass's beam index, which survived at fe58ee5, is caught since case
  ``beam_interferer`` gained its second slot (237a509).

- Coverage passes (99.49% of lines, 98.51% of branches at e9c82ed), and 12 lines and 17 branches stay unreached
  (``coverage/uncovered.txt`` of the sign-off run): among them the saturations of the fold engine's scaled value and
  forgetting sum, of the guard accumulators' sums and of the pivot unit's difference, the solve's weight excess
  above 46 bits, and both clamps of the back substitution's floor. The clamp to 27 is unreachable (e_r is at most 9,
  so the floor at most 18); the clamp to 0 needs DIAG_LOAD of 2^20 or more with e_r of 0, which no case drives. No
  case drives the other values out of range, so no bench run exercises those arms.
- The rtl check passes, but 34 of its 51,400 compare points on R13 (bits of the fold engine's partial sums and 31
  more) rest on 20,000 random cycles, not a proof; on R16's netlist 35 of 51,400. Seven registers of the RTL that
  synthesis merged into others (``own_reg_4`` into ``cov_reg_4``, each lane's ``prod_im_y[0]`` into ``prod_re_y[0]``,
  the data clock gate's latch into its ICG) are listed under ``[[retimed]]`` since 337e425, so what they feed rests on
  the check's random runs rather than a proof of their next states.
- The pivot loop's read-to-write-back is a fixed 16 cycles, so its check can only catch a change of the pivot
  pipeline. The start-to-start period of pivot 0 to pivot 1 is 24 cycles (18 from pivots 1 to 4, 16 after), so the
  factorization takes about 139 cycles a resource block against the plan's 128; the specification bounds the loop,
  not this period.
- The four-state simulation's bad case (a missing reset on ``ready_q``) shows only during reset and three cycles
  after, since that register reloads every cycle. The gate-level run uses the kit's RVT models with zero delay for
  every flavour, on the synthesized netlist only.
- Weak pivots that follow strong layers are not as accurate as the weights. In the model's self-test, with strong
  layers leaking into weak beams the weak pivots deviate by up to 1% from a floating-point LDL^H of the same matrix,
  and under four strong layers by up to 4% (interferer of 40 at DIAG_LOAD 1, float pivots 495 to 2,280 units of A)
  and 3% (layers of amplitude 14000 over an interferer of 200 at DIAG_LOAD 1, float pivots 684 to 3,897 units of A),
  with no pivot clamped. The layers are insensitive to these deviations, because the data has only noise in the weak
  directions: over the weak-pivot slots at DIAG_LOAD 1 (``scripts/weak_pivot_sweep.py``, model of 9d7e9ad, record
  :doc:`r28_row_scale`) no pivot clamps and nothing saturates, and slots 2 to 4 stay within 5.18e-4 rms of the
  floating-point MMSE-IRC and 13.0 LSB of a floating-point solve of each RB's own F with uniform channels (draws 0
  to 9,999), and within 3.16e-4 rms and 27.7 LSB with beam-concentrated channels (draws 0 to 99,999).
- The bounds of ``beam_weak_pivots`` and ``close_layers`` and the self-test's rule allow a layer value as far from
  the solve of the own F as a float32 LDL^H solve lies, where that is over 128 LSB. On beam-concentrated draws a
  float32 solve lies up to 2,402.6 LSB from the own F (draws 0 to 99,999), so on such RBs the rule is much looser
  than 128 LSB. The model's
  layers stay within 27.7 LSB on every beam-concentrated draw swept and within 55.5 LSB on the close-layer draws,
  so the looser bound is not used by the current arithmetic.
- The back substitution's range rests on a bound for a positive semidefinite covariance: every weight below
  1/(16 sqrt(DIAG_LOAD)), held below 2^27 in W by the row scale. The covariance as the store holds it is rounded and
  saturated per entry, and A is rounded by e_r, so the effective load can fall short of 64 DIAG_LOAD by a few units
  of A; at DIAG_LOAD 1 with a large e_r that is not small against the load, and the factor of four under W's range
  and the sweeps, not the argument, cover it. At DIAG_LOAD 0 nothing bounds the weights. The forward substitution's
  T and Z are not covered by the argument; no draw swept saturates them. A row held at the floor keeps its weight to
  2^(-31 - p) of a weight unit, coarser than the s30 solve held it at a strong pivot; over the sweeps and cases no
  layer moved past the figures above.
- Sign-off's DRC runs its deck on the windows that it draws; the rest of the die is not checked.

Code
----

- ``duplicates --change --base 2fc5cfc`` lists the solve's new pipeline registers of the own-port bias (its round
  flag and row, stages 4 to 6) beside the existing own-port registers and beside the compute unit's lane port
  declarations: runs of six declarations of the same shape, not shared logic. The two bench targets on an earlier
  solve, which it also listed, now share one recipe (a41cee6).

- ``duplicates --change --base 6905a1e`` lists the status crossing's register and synchronizer of the AHB reset
  beside the configuration crossing's (eight lines each). They stay apart, since each crossing's core side uses its
  own, as the crossing check lists them, and merging them would change the netlist that run R22 lays out. It also
  lists two same-shape sequences of slots in the model's weights_reset case and declaration blocks of the new bench
  tasks, which are the cases' steps and not shared logic.
- ``duplicates`` lists the clock report's and the gated shift timing's shared session setup (about 25 lines each),
  the clock tree stage's two passes over the register clock pins (8 lines), the list of physical-only cells that the
  final report and the scan shift simulation both build (8 lines), the ECO's leaf-buffer creation beside the tree
  stage's branch-register lift (8 lines), and the wire removal loop of the ECO's routing beside the one of the
  ECO's own first version. They were left apart, since merging them would change the scripts of stages that earlier
  runs reused.
- Since release work began, ``duplicates --change`` also lists four same-shape pairs of six or seven lines: the tree
  stage's two climbs of a clock pin up its branch (a gate's or register's pin, then a group of ungated inputs, each
  timed and undone if it gains nothing), the clock gate check's and the four-state check's reading of the RTL file
  list with replacements, two port-group loops of the timing model check, and the two benches' clock and reset
  preamble. They stay apart: the climbs time different objects, and the checks and benches are run alone. The two
  probe scripts of R15 (``route_drift.tcl``, ``eco_route_incremental.tcl``) share their six-line check of the
  environment variables they need. Since f5b1691 the ECO's routing, now inside a branch, has the same shape as the
  detailed routing stage's eight lines (routing layers, ``detailed_route`` with the same options, antenna check,
  checkpoint); they were left apart so that the routing stage's script, and so its stamp, stays as it was.
- ``duplicates --change --base dbbfe0c`` lists the ECO's split of a clock net over the typical clock-pin slew target
  (``flow/eco.tcl``, 32 lines) beside the tree stage's split of a long leaf net (``flow/cts.tcl``), from which it was
  taken. They stay apart: a shared procedure would change the tree stage's script, and so remake every stage from
  the tree on.
