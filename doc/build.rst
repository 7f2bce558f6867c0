Building and testing
====================

The Makefile's targets, with what each does. Stages rerun when the content of their inputs changes; ``build/``
holds every result and is not committed. Each stage writes its wall time and peak memory to
``build/irc/logs/STAGE.time``, which ``python3 scripts/stage_times.py`` tabulates.

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make synth``
     - synthesis, with a cell table by unit in ``build/irc/reports/synth_units.txt``
   * - ``make floorplan``
     - scan swap, floorplan, macros, power grid, pins and slices
   * - ``make place``
     - global placement, repair and detailed placement
   * - ``make cts``
     - clock tree (with the adjustments of the specification, section Clock tree and scan) and repair at SS and FF
   * - ``make route``
     - global routing with repair, and detailed routing
   * - ``make eco``
     - the timing ECO on the extracted routed design, in two rounds, each followed by its routing. A round applies threshold swaps alone, without routing, when they close a routing that meets hold, slew, the port window and the clock-pin slew target. Otherwise it moves port registers, splits each clock net with a register clock pin over the typical corner's target (``flow/eco_clock_slew.tcl`` lists them, timed at TT alone on the extracted routing; 50 ps in the first round, 56 ps in the second, against sign-off's 60 ps) into parts of at most 20 um with a buffer each, and repairs slew (with the drivers of nets still over the limit one drive strength up), setup and hold, and routes the nets that it changed globally. A change of at most 200 nets without wires is then routed in detail beside the kept wires (with the kept nets whose wires cross a changed cell), which are held as special wiring for the router and given back unchanged; that routing runs in rounds, each in a session of its own (``flow/eco_route_round.tcl``): it routes once, then the router's own rule check runs on the tiles that the routed nets reach with every wire attached (``flow/eco_route_check.tcl``), and the nets at each marker between a routed net and another net lose their wires for the next round, up to four. If misses remain after the second ECO round's last routing round, that round is dropped and the first round's routing stands. A larger change is routed whole, every wire taken up. The first round's margins cover a whole re-route (``flow/settings/eco.tcl``); the second round repairs the first round's routing with the smaller margins of ``flow/settings/eco2.tcl``
   * - ``make final``
     - fill, the final database, DEF, netlist and SPEF (OpenRCX), and the GDS
   * - ``make handoff``
     - the hand-off views of the final database in ``build/irc/handoff`` (GDS, LEF, timing models at SS and FF, netlists, scan chains, SPEF, SDC by mode and corner, slice script and map); ``HANDOFF_SRC=FOLDER`` takes the final files of another build; see the integration notes
   * - ``make views``
     - copies the built LEF and timing models to ``views/``, which sign-off compares with the ones it builds
   * - ``make handoff-checks``
     - the abstract against the database and the GDS, the timing models against a full timing of the routed block at SS and FF, and the scan shift of the handed-off netlist, each with its failing case
   * - ``make wire-rc-calibration``
     - extracted against estimated wire capacitance and resistance of the 400 widest signal nets of the final design, the figures behind the ECO's wire RC
   * - ``make signoff``
     - the whole flow, then the project's own checks beside ``signoff run signoff/irc.toml -D build=BUILD`` with every check (``SIGNOFF_ARGS=--record`` renews ``runs/signoff.csv``)
   * - ``make own-checks``
     - the own checks on the final design, each with its failing case
   * - ``make ci``
     - the flow through global placement and scan stitching, its checks and ``signoff --early``
   * - ``make scan-shift``
     - shifts a pattern through every scan chain of the placed netlist (``SCAN_ODB`` names another)
   * - ``make xcheck``, ``xcheck-gate``
     - four-state reset simulation of the RTL and of the synthesized netlist
   * - ``make pivot-loop``
     - every pivot loop of the workload's full solve, at most 18 cycles
   * - ``make bench-lanes4``
     - every bench run again with the design at four lanes, which the sign-off bench may not set; its failing case
       counts data beats from the port again and must fail ``back_to_back`` alone
   * - ``make bench-fold-copy-bad``
     - every bench run at three lanes on a copy of the fold engine that writes nothing for a subband it copies; the
       ``manyfold`` run alone must fail, in its case ``fold_copy``
   * - ``make bench-beam-pivots-bad``
     - every bench run at three lanes on the s28 solve of commit db0e65a with its own model's vectors; the
       ``cholesky_range`` run alone must fail, in its case ``beam_weak_pivots``, on the layer bounds. It reads that
       commit from the repository's history, so ``make test`` leaves it out
   * - ``make bench-close-layers-bad``
     - the same on the s30 solve as committed at 2fc5cfc (RTL of d04395d), which holds each back-substitution row at
       its own pivot's scale; the ``cholesky_range`` run alone must fail, in its case ``close_layers``, on the layer
       bounds
   * - ``make clock-gates``
     - the edges that each phase clock gate passes, on every bench run (specification, section Clock gating)
   * - ``make slvt-share``
     - SLVT share of the standard cells of a database (``SLVT_ODB``)
   * - ``make check-slices``
     - slice registers within 1 um of the map on a database (``SLICE_ODB``)
   * - ``make clock-report``
     - insertion delay, skew, port registers and clock-pin slew by mode and corner (``CLOCK_ODB``)
   * - ``make shift-gated-sta``
     - shift paths behind the clock gates and the scan enable pins, with ``test_se`` free (``GATED_ODB``)
   * - ``make eco-route-check-bad``
     - the check after the ECO's routing on the final database: it must pass the design as routed, and find the short when one net's wire is added to another's
   * - ``make picture``
     - draws ``build/irc/final.png`` from the final DEF: cells by unit, macros, pins by port group and a legend (``scripts/layout_map_png.py``)
   * - ``$PYTHON_EXE scripts/layout_png.py GDS PNG``
     - draws a GDS's routing layers to a PNG with the platform's layer colours
   * - ``python3 model/gen_cases.py``
     - writes the test vectors in ``tests/cases`` from the reference model
   * - ``python3 model/selftest.py``
     - the model's floating-point and review-case checks; ``make model-check`` runs it with ``--every-pivot`` and
       requires its runs with ``--inject-gain`` and ``--inject-row-scale`` to fail
