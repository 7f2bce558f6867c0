R7: the frozen RTL to global routing, with the weight macros turned
===================================================================

RTL 3562b96 (the registered drop compares, ``lyr_last`` reset, and the solve tables built at elaboration) with the
flow of commit 0faf9f1: the two weight macros beside the central channel face it, and the new clock tree stage.

From the stage logs::

    detail_place core_clk setup WNS 41.5 ps TNS 0.0 ps over 0 endpoints
    place: 119129 core cells, 0 SLVT (0.0%)
    cts: 61 leaf nets longer than 40.0 um split, 64 leaf buffers added
    cts: 19 port registers moved to leaves nearer the mean arrival
    cts core_clk setup WNS -110.9 ps TNS -163.6 ps over 4 endpoints
    cts_repair core_clk setup WNS 4.7 ps TNS 0.0 ps over 0 endpoints
    [INFO RSZ-0032] Inserted 8622 hold buffers.

The clock report on the tree passed in both modes at SS, TT and FF: at TT the registers were clocked between 254.6 and
340.5 ps (skew 85.8 ps), every port register lay within 32.6 ps of the mean (limit 50.9 ps), and the worst clock-pin
slew was 36.4 ps (limit 60 ps).

Global routing with the first layer adjustments (0.50 on M2, 0.35 on M3, 0.25 on M4 and M5, 0.20 on M6 and M7) left
8,787 edges overflowed after three iterations. The east side was now clear, but the west one was not: the third weight
macro's read data still crossed the inner west macro on M6, beside the 272 pass-through wires, which ran the whole
south band on M6. Lower adjustments on the horizontal layers (0.35, 0.30, 0.15, 0.20, 0.10, 0.15) left 2,095 after
three iterations. Region adjustments above the macros were tried too and gave capacities above the layers' own, so
they were dropped. The full global route with 50 iterations did not converge: after the 50th the router took the
non-default rule off a clock net and started again, and the run was stopped.

.. list-table::
   :header-rows: 1

   * - Global route, three iterations
     - M2
     - M4
     - M6
     - Total overflow
   * - first adjustments
     - 625
     - 2,811
     - 5,338
     - 8,787
   * - lower adjustments
     - 65
     - 533
     - 1,495
     - 2,095
   * - lower adjustments, ``dl_*`` pins north (R8)
     - 53
     - 193
     - 434
     - 680

The pass-through pins now sit on the west and east edges of the north part, with their registers in the edge columns
there (the specification, section Floorplan), which is run R8.

Not run: detailed routing, extraction and sign-off.
