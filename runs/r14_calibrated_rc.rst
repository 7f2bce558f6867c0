R14: the calibrated wire RC from placement on, and the ECO's global routing made incremental
============================================================================================

RTL 3562b96 (the freeze). A clean clone built into an empty build folder with ``make signoff``, in two calls:

- at commit 7342fef: synthesis through the placement repair, then a stop in detailed placement (below);
- at commit 09ab142, which frees the widened slice registers for the legalization: detailed placement through the
  ECO, then a stop in the ECO's detailed routing, when the build machine was shut down. The build folder did not
  survive the machine, so R14 has no routed final database, no extraction and no sign-off result. The figures
  below were read from its stage logs and ``.time`` files while it ran; the logs themselves are lost.

What changed against R13
------------------------

- The wire RC of signal nets is the one that the extraction calibrated (``make wire-rc-calibration``:
  0.0247 kohm/um and 0.220 fF/um, set by ``set_wire_parasitics`` in ``flow/common.tcl``) from the placement repair on,
  where R13 estimated M3's 0.154 fF/um. The repairs from the placement repair on (placement repair, repair after the
  tree, repair at global routing) run ``repair_design`` with a 20% slew and capacitance margin and an 85 um wire
  length bound (``flow/settings/place.tcl`` gives the derivation); global placement keeps the plain repair.
- Global routing repairs with a 50 ps setup margin, R13's measured drift from global to detailed routing (53 ps).
- The ECO repairs with margins of 25 ps (setup) and 18 ps (hold) and a 20% slew margin, and routes globally only
  the nets that it changed (``global_route -start_incremental`` before its edits, ``-end_incremental`` after it,
  with the wires of the touched nets destroyed); its detailed routing still takes every wire up (below).
- Each stage writes its wall time and peak memory (``build/irc/logs/STAGE.time``).

The first call stopped on the placement check after detailed placement (DPL-0033): the placement repair had widened
470 slice-placed scan registers, which are FIRM, and ``bcast_data[63]_reg`` then overlapped a tap cell. Commit
09ab142 frees the slice registers wider than SDFHx1 for the legalization and makes them FIRM again after it; the
slice check after detailed placement read a worst distance of 0.73 um against the 1 um bound.

Stage figures (SS, the flow's SDC)
----------------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - R13
     - R14
   * - Global placement's ``repair_design``
     - 1,065 slew misses, 2,265 buffers
     - 1,618 slew misses, 3,532 buffers
   * - Placement repair
     - 
     - 1,975 long wires, 3,500 buffers; then 2,328 long wires, 2,332 buffers; setup +53.3 ps
   * - Detailed placement
     - 
     - setup +47.2 ps, no SLVT cell
   * - Clock tree, before its repair
     - 
     - -130.0 ps (4 endpoints, TNS -199.4 ps)
   * - Repair after the tree
     - 11,369 hold buffers, hold +6.4 ps
     - 9,158 hold buffers, setup +12.3 ps, hold +4.6 ps
   * - Global routing, before repair
     - -249.1 ps (467 endpoints)
     - -6.5 ps (3 endpoints, TNS -9.1 ps)
   * - Global routing, after repair, legalization and incremental routing
     - -48.4 ps (18 endpoints)
     - -61.7 ps (14 endpoints, TNS -413.7 ps), hold -55.5 ps; repair reached +50.9 ps with 663 long-wire buffers
       and 1,722 hold buffers before the legalization
   * - Global routing usage
     - 29.7%, no overflow
     - 28.89%, no overflow
   * - Detailed routing markers by pass
     - 51,569, 10,415, 8,580, 427, 45, 25, 19, 10, 10, 0
     - 50,030, 9,375, 8,110, 467, 53, 11, 11, 0
   * - Wire and vias
     - 1,262,885 um, 1,569,644 vias
     - 1,231,560 um, 1,553,757 vias
   * - ECO, before (extracted first routing)
     - -142.4 ps (200 endpoints, TNS -5,835.6 ps), hold -28.3 ps
     - -106.1 ps (59 endpoints, TNS -1,542.7 ps), hold -60.8 ps
   * - ECO's slew misses
     - 205
     - 60 (52 buffers)
   * - ECO, after its repair
     - +7.9 ps, hold +10.0 ps
     - +25.8 ps, hold +18.0 ps; 7,861 cells added, 15,540 nets touched, 7,679 changed wires taken off

The calibrated RC closed the estimator's gap at global routing (-6.5 against -249.1 ps before repair) and cut the
routed slew misses that the ECO saw from 205 to 60. The setup then lost 112 ps between the repair at global routing
and the routing estimate after the legalization and incremental routing. The worst path after it,
``weight_store.read_select[0]_reg`` to the solve engine's ``u_rf.lane_read_data[69]``, was launched at 541.9 ps of
clock latency and captured at 372.4 ps: a late branch of the tree, not the data path. On the extracted first routing
the same pair read 530.3 against 356.4 ps. The tree study (``runs/cts_hold_study.rst``) brings late leaves nearer the
mean; it is in the flow from commit b23ca2e and had not run through routing in R14.

The ECO's hold repair is the largest change of the run: 7,810 hold endpoints below the 18 ps margin on the extracted
routing took 7,861 cells (the repair's own line counts 135 buffers; cell area rose by 1.9%).

Stage times and memory
----------------------

From the ``.time`` files (wall minutes, peak resident memory), at the flow's pinned thread counts (8; 12 for
detailed routing):

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall (min)
     - Peak
   * - synthesis
     - 6.0
     - 
   * - global placement
     - 22.0
     - 
   * - placement repair
     - 28.4
     - 
   * - detailed placement
     - 0.5
     - 
   * - clock tree
     - 3.8
     - 
   * - repair after the tree
     - 6.2
     - 
   * - global routing with repair
     - 34.0
     - 
   * - detailed routing
     - 68.6
     - 47.5 GB
   * - each other stage
     - under 1
     - 

Synthesis to global routing took 103 minutes. The peak memory of the stages other than detailed routing was not
kept from the lost logs. The machine had 32 GB of swap files added by hand.

Detailed routing's memory
-------------------------

Probes of the router's first pass on R13's global routing: 14.6 GB at 10% of the die at 12 threads, 13.7 GB at 8
threads, so the memory follows the router's progress, not its thread count. ``MALLOC_ARENA_MAX=2`` slowed the pin
access; ``MALLOC_MMAP_THRESHOLD_`` brought no gain. From commit 479408f the router runs on jemalloc; its effect is
measured in the next run.

The ECO's routing
-----------------

Routing the ECO's changed nets alone beside the kept wires (``detailed_route`` on the database with the touched
nets' wires destroyed and the other nets' global routes cleared), tested on R13's routing, grew to 41.4 GB at 8
threads within five minutes of the first pass, at 10% to 20% of the die, with no marker and 15,340 nets to route, and
was stopped. The ECO's detailed routing therefore takes every wire up and routes every net again inside its global
route (commit 41321c9). A test of the ECO stage on R13's routing took 12.7 minutes and 5.8 GB, added 7,371 cells and
ended at +24.1 ps setup and +18.0 ps hold.

What R14 leaves open
--------------------

- The setup loss after the repair at global routing, on late clock branches.
- The ECO's hold repair at an 18 ps margin: 7,861 cells on one round.
- No routed result: the next run repeats the chain at a later commit.
