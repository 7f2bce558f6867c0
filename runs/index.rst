Runs
====

Every run of the flow that decided something is listed here, failed ones too, with a record of its own. Timing is
at the slow corner (SS, 0.63 V, 100 C) with the flow's SDC, 5% OCV and the setup uncertainty, on estimated wire
parasitics until the design is routed. Hold is not analysed before the clock tree. Area is the standard-cell area
without macros, from the stage's own report (design area less the 12,031 um2 of macros).

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - core_clk WNS (ps)
     - core_clk TNS (ps)
     - ahb_clk WNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - R1 (first synthesis)
     - 75e8080 with the core files of 69054da as they stood before that commit
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 
     - 118,227
     - 15,019
   * - R2 (first placement)
     - as R1
     - detailed placement
     - -296.1
     - -163,047
     - 758.1
     - not run
     - not run
     - not run
     - 120,697
     - 17,539
   * - R3 (retimed RTL)
     - 00fe7d4
     - detailed placement
     - +58.9
     - 0
     - +765.8
     - not run
     - not run
     - not run
     - 118,055
     - 17,455
   * - R4 (scan chains, fast placement)
     - 00fe7d4, flow 6b0d565
     - detailed placement
     - +43.8
     - 0
     - +770.2
     - not run
     - not run
     - not run
     - 118,768
     - 16,816
   * - R5 (pass-through columns)
     - 00fe7d4, flow 2b15141
     - detailed placement
     - +52.6
     - 0
     - +768.1
     - not run
     - not run
     - not run
     - 118,969
     - 16,799
   * - R6 (first clock tree, route probe)
     - 00fe7d4, R5's placement
     - global route, three iterations
     - +13.4 after repair at the tree
     - 0
     - +763.0
     - 14,855 hold buffers
     - 11,476
     - not run
     - 
     - 18,079
   * - R7 (frozen RTL, weight macros turned)
     - 3562b96, flow 0faf9f1
     - global route, stopped after 50 iterations
     - +4.7 after repair at the tree
     - 0
     - +733.5
     - 8,622 hold buffers
     - 2,095 after three iterations
     - not run
     - 119,129 placed
     -
   * - R8 (pass-through pins north)
     - 3562b96, flow c3d413e
     - global route, 50 iterations without converging, stopped
     - +13.7 after repair at the tree
     - 0
     - +719.0
     - +7.0 ps, 7,250 hold buffers
     - 680 after three iterations
     - not run
     - 119,017 placed
     - 17,759

   * - R9 (covariance macros east, routed)
     - 3562b96, flow badab89 with the detailed-routing options of 6c71e52
     - final database and GDS, sign-off run in both modes
     - -95.8 routed and extracted (-49.9 at global route)
     - -3,697.4
     - +750.6
     - -27.8 ps at FF, -5.0 ps at SS, 11,688 hold buffers
     - 0
     - 0 router markers; sign-off drc passes on its sampled windows
     - 119,543 synthesized
     - 17,944

   * - R10 (synthesis of 9f51aa0, ECO, routed again)
     - 3562b96, flow 575cd68
     - final database and GDS, ``make signoff`` in both modes
     - -91.7 routed after the ECO (-116.3 on the first routing, +10.2 after the ECO's repair, -57.1 at global route)
     - -3,633.8
     - +730.8
     - -3.9 ps at FF (one endpoint), +10.9 ps at SS; 11,369 + 69 + 601 hold buffers
     - 0
     - 0 router markers; sign-off drc passes on its sampled windows
     - 117,996 synthesized
     - 18,193
   * - R11 (R10's first routing, ECO with estimated wires on its changed nets)
     - 3562b96, flow ed053c0
     - final database and GDS, the flow's final report; no sign-off run
     - -250.1 routed after the ECO (+10.2 after the ECO's repair)
     - -15,746.4
     - 
     - -1.9 ps at FF (one endpoint), +13.0 ps at SS
     - 0
     - 0 router markers
     - as R10, 720 cells added by the ECO
     - 
   * - R12 (as R11, every net routed globally again, least slack first)
     - 3562b96, flow 3424655
     - final database and GDS, sign-off's slack, electrical, clocks and routing checks
     - -13.2 routed after the ECO (6 endpoints)
     - -43.5
     - 
     - -14.5 ps at SS (4 endpoints), -5.2 ps at FF (5 endpoints)
     - 0
     - 0 router markers
     - as R11
     - 
   * - R13 (clean checkout, every stage rebuilt into an empty folder, ECO as R12)
     - 3562b96, flow 21687ac
     - final database and GDS, ``make signoff`` in both modes
     - -15.4 routed after the ECO (4 endpoints; -142.4 on the first routing, +7.9 after the ECO's repair, -48.4 at global route)
     - -24.5
     - +731.8
     - -8.2 ps at SS (1 endpoint), -1.6 ps at FF (3 endpoints); 11,369 + 35 + 82 hold buffers
     - 0
     - 0 router markers; sign-off drc passes on its sampled windows
     - 117,996 synthesized, 868 cells added by the ECO
     - 18,196
   * - R14 (calibrated wire RC from placement on, incremental global routing in the ECO)
     - 3562b96, flow 7342fef, then 09ab142
     - the ECO's detailed routing; stopped when the build machine was shut down, build folder lost
     - -61.7 at global route after its repair (-6.5 before it); -106.1 on the extracted first routing; +25.8 after the ECO's repair
     - -413.7 at global route
     - 
     - -60.8 ps on the first routing, +18.0 after the ECO's repair; 9,158 hold buffers after the tree, 7,861 cells added by the ECO
     - 0
     - 0 router markers on the first routing
     - 
     - 
   * - R15 (the tree study's clock tree, hold cells after the tree, router on jemalloc)
     - 3562b96, flow e5ccaf5, one call of ``make signoff``
     - detailed routing; stopped in the ECO
     - +9.6 at global route after its repair (-34.2 before it); +3.9 with the clock cells held (cbab492, probe on the same input); -18.9 on the extracted first routing (2 endpoints)
     - 0 at global route
     - +749.0 at global route
     - -60.7 ps at global route (-0.1 with the clock cells held), -47.6 ps on the extracted first routing; 2,318 hold cells after the tree, 553 at global route
     - 0
     - 0 router markers (49,349 after the first pass)
     - 117,996 synthesized
     - 
   * - R16 (clock cells held in global routing's legalization; routing signed without an ECO)
     - 3562b96, flow a9417a5, restarted at global routing from R15's databases; sign-off with ``make -o`` on the ECO's two databases
     - sign-off: SIGNOFF FAIL (rtl, clocks, rebuilt and record failed, slack and electrical open; routing, DRC, LVS and IR pass)
     - +3.9 at global route; -55.8 on the extracted routing and at sign-off (SS, 12 endpoints)
     - -140.0 on the extracted routing
     - +751.3 on the extracted routing
     - -0.1 ps at global route; at sign-off -11.4 ps at FF (64 endpoints), -0.2 ps at TT, met at SS; 220 slew pins at SS
     - 0
     - 0 router markers (49,566 after the first pass); DRC and LVS pass
     - 117,996 synthesized
     - 
   * - R17 (the ECO on R16's routing with a 30% slew margin, whole re-route, sign-off)
     - 3562b96, flow 7db0da6 from R16's detailed routing; sign-off at 9e46f46
     - sign-off: SIGNOFF FAIL (clocks failed on its pending row alone; slack and electrical open; rtl, routing, DRC, LVS and IR pass)
     - +24.8 after the ECO; -2.0 at sign-off (SS, 1 endpoint)
     - -2.0
     - met at sign-off
     - +18.0 ps after the ECO; +2.1 ps at FF at sign-off; 1 slew pin at SS
     - 0
     - 0 router markers (50,949 after the first pass); DRC and LVS pass
     - 136,020 placed
     - 
   * - R18 (a second ECO round on R17's routing; the changed nets routed beside the kept wires)
     - 3562b96, flow 7b4de30 from R17's routing before fill
     - the ECO; its routing stopped five times on the machine's memory, no routed database
     - -2.0 before the ECO; +27.0 after its repair (estimate)
     - 
     - 
     - +2.1 ps before the ECO, +18.0 ps after its repair; 275 hold buffers and 27 slew buffers added
     - 
     - 9,150 router markers after the first pass, 4,026 at 90% of the second when stopped
     - 136,020 + 302
     - 
   * - R19 (the second ECO round on R17's routing, routed beside the kept wires; sign-off)
     - 3562b96, flow 69bb94b from R17's routing after its first ECO round
     - sign-off: SIGNOFF FAIL (26 passed; routing, drc and lvs failed on kept wires that the ECO's extraction had re-encoded; slack, electrical, clocks and ir pass)
     - +11.5 after the round; +17.5 at sign-off (SS)
     - 0
     - met at sign-off
     - +4.7 ps at fast in the flow's final timing; +4.7 ps at FF at sign-off; no slew pin (302.7 ps worst at SS)
     - 0
     - 0 router markers (27 nets routed beside 137,516 kept wires); 41,836 DRC markers and 16 wires missing from the GDS at sign-off
     - 136,020 + 3
     - 
   * - R20 (R19 again with the ECO's extraction in a session of its own; part of sign-off)
     - 3562b96, flow cc3d1ce from R17's routing after its first ECO round
     - sign-off's drc, lvs, slack, electrical, parasitics, routing and corners checks only: drc 9 markers, lvs 1 short (routing 4 of 13 items; slack, electrical, parasitics and corners pass)
     - +11.5 after the round; +17.5 in the final timing at slow
     - 0
     - 
     - +4.7 ps at fast in the flow's final timing; no slew miss
     - 0
     - 0 router markers; 1 short and 9 DRC markers at sign-off
     - 136,020 + 3
     - 
   * - R21 (R20's second ECO round routed again: the check after the routing, then rounds; no sign-off)
     - 3562b96, flows b693e69 to 2140854 from R20's second ECO round (R17's routing below it)
     - the second round's detailed routing: 26, 26 and 43 misses between routed and kept nets after routing rounds 1 to 3 (the router's own rule check); stopped with misses left
     - 
     - 
     - 
     - 
     - 
     - 0 router markers in each round; 26 to 43 misses of the router's own rule check
     - 136,020 + 3
     - 
   * - R22 (the RTL after its six mends, laid out from the start with ``make signoff``; two flow ends fixed and gone on
       from by hand; SIGNOFF FAIL, clocks)
     - 8345f0c, flow 6905a1e with 74ab4ca and 53be409
     - final database and sign-off: SIGNOFF FAIL, 28 passed, failed: clocks (clock-pin slew at TT, 22 pins); the router's database before the ECO also signed in part (drc, lvs clean)
     - +9.5 at slow in the final timing (-19.7 before the ECO; +21.0 at global routing)
     - 0.0
     - +729.7 at the second ECO round
     - +5.6 ps at fast in the final timing; sign-off slack 36 of 36
     - 0
     - 0 router markers (initial routing and the ECO's whole re-route); sign-off drc 3 of 3, lvs 7 of 7
     - 121,732 core cells at detailed placement; 6,002 added by the ECO
     - 29,348 at placement; 30,792 at the second ECO round
   * - R23 (R22 from its ECO on, with the ECO's split of clock nets over the clock-pin slew target at TT; SIGNOFF PASS)
     - 8345f0c, flow e83136f, from R22's detailed routing
     - final database and sign-off: SIGNOFF PASS, 29 passed (the first sign-off ended SIGNOFF FAIL on R22's stale pending row alone; clock-pin slew 46.59 ps at TT)
     - +9.7 at slow in the final timing; +9.653 at SS at sign-off
     - 0.0
     - 
     - +6.0 ps at fast in the final timing; +5.486 ps at FF at sign-off
     - 0
     - 0 router markers (the ECO's whole re-route); sign-off drc 3 of 3, lvs 7 of 7, routing 6 of 6
     - 137,005 standard cells in the final database; 6,683 added by the ECO
     - 30,842 at the final report
   * - R24 (the s26 solve, laid out from an empty build folder; stopped, superseded by R25)
     - 559c61e, flow 84e2b20 to the tree's repair, 2909c87 from global routing
     - global routing; the detailed routing stopped after three passes of 22 minutes at 9,879 violations (the first
       global routing stopped in its legalization on upsized registers, mended in 2909c87); its first pass, run
       again with markers, put 53,193 violations, 57% on M2, densest over the solve's register file (R25's record)
     - -36.6 at global routing (+32.3 at detailed placement, +12.9 after the tree's repair)
     - -68.9
     - +733.9 at global routing
     - -42.6 ps at FF at global routing (scan inputs)
     - 0
     - 9,879 router violations after the third pass
     - 125,318 synthesized
     - 16,154.5 synthesized (standard cells)
   * - R25 (the s28 solve, from an empty build folder, with a free site each side of every cell; stopped)
     - 3e6cf84 (tests 6498aee), flow 157c899
     - global routing, stopped with overflow (GRT-0116); the padding taken out again in f4234cc
     - +9.5 after the tree's repair (+7.4 at detailed placement)
     - 0.0
     - +738.6 after the tree's repair
     - not analysed
     - 28 edges (M2 1, M4 17, M5 1, M6 9), 39.05% of the resources
     - not routed
     - 134,133 synthesized; 141,063 core cells at detailed placement
     - 17,228.2 synthesized (standard cells)
   * - R26 (the s28 solve, from an empty build folder, with M4 and M6 keeping almost no routing capacity back;
       routed, ECO and sign-off not recorded)
     - 3e6cf84 (tests 9c14be7), flow f4234cc to the tree's repair, d0d4dea from global routing
     - detailed routing, 0 violations after 20 iterations (``runs/r26_route_layers.rst``)
     - -79.9 on the extracted routing before the ECO (-27.0 at global routing, +16.7 at detailed placement)
     - -1,037.5
     - +760.8 on the extracted routing
     - -7.8 ps on the extracted routing (+9.3 at global routing)
     - 0, 31.87% of the resources
     - 0 router violations; ECO routing stopped, not signed off
     - 134,133 synthesized; 138,828 core cells at detailed placement
     - 17,228.2 synthesized (standard cells)
   * - R27 (the s30 solve, by ``make`` from synthesis; detailed routing ended unfinished with the build machine,
       superseded by R28)
     - d04395d (tests a988eff), flow a24d993
     - detailed routing started, not finished (``runs/r27_s30_solve.rst``)
     - -37.3 at global routing (-12.2 after the tree's repair, -16.1 at detailed placement)
     - -517.5
     - +731.9 at global routing
     - not analysed
     - 0, 35.89% of the resources
     - not routed yet
     - 147,940 synthesized
     - 18,934.3 synthesized (standard cells)
   * - R28 (the back substitution at each row's scale, by ``make final`` from an empty build folder)
     - 9d7e9ad, flow a24d993 (the stages are unchanged since)
     - detailed routing running at this record (13 violations after 31 iterations) (``runs/r28_row_scale.rst``)
     - -24.8 at global routing (-23.8 after the tree's repair, -2.7 at detailed placement)
     - -513.2
     - +736.4 at global routing
     - not analysed
     - 0, 35.06% of the resources
     - not routed yet
     - 153,037 synthesized; 163,606 core cells at detailed placement
     - 19,482.8 synthesized (standard cells)

Studies beside the runs: ``runs/cts_hold_study.rst`` (clock tree and hold cells on R13's placement) and
``runs/reproducibility.rst`` (where two runs on the same input part).
