R9: covariance macros east, the first routed design
====================================================

RTL 3562b96 with the flow of commit badab89, and the detailed router's options of commit 6c71e52. The two covariance
macros moved east of the central channel, facing each other across one pin channel, so that the third weight macro
is the only macro west of the channel whose pins lie beyond another macro. In R8, 984 nets had all their pins in the
south band on both sides of the inner west weight macro, against about 1,000 free M6 tracks over it. The clock tree
stage also moves each clock gate's clock input up the buffers ahead of it while that brings its registers' mean
arrival nearer the clock's.

From the stage logs::

    detail_place core_clk setup WNS 47.7 ps TNS 0.0 ps over 0 endpoints
    place: 118896 core cells, 0 SLVT (0.0%)
    cts: clock gate u_core.u_front.u_gate_skid from +28.3 to -3.6 ps off the mean
    cts: clock gates climbed 6 buffer levels
    cts_repair core_clk setup WNS 13.1 ps TNS 0.0 ps over 0 endpoints
    [INFO RSZ-0032] Inserted 9881 hold buffers.
    global_route_before_repair core_clk setup WNS -86.7 ps TNS -3979.6 ps over 253 endpoints
    global_route core_clk setup WNS -49.9 ps TNS -966.9 ps over 45 endpoints
    [INFO RSZ-0032] Inserted 1807 hold buffers.

Global routing converged: no overflow after 13 extra iterations, both on the placed design (5.7 minutes) and after the
tree. Detailed routing at 12 threads went from 49,573 markers after the first pass to 8,953, 7,916, 350, 12, 2 and
none, in 80 minutes, with a peak of 47 GB. The routed design has 1,245,695 um of signal wire and 1,538,498 vias.

Extracted with OpenRCX, at the flow's constraints (``make final``):

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Failing
     - Hold WNS (ps)
     - Hold TNS (ps)
     - Failing
   * - SS
     - -95.8
     - -3,697.4
     - 163
     - -5.0
     - -8.4
     - 3
   * - FF
     - +216.1
     - 0
     - 0
     - -27.8
     - -307.1
     - 50

The misses come from the routed clock tree, not from logic depth. The worst path, ``u_core.phase[2]_reg`` to lane
2's ``op_a_im[1]_reg``, launches at 464.0 ps and captures at 377.5 ps. The weight macro ``g_macro[0]``, at the far
west, reads into the solve register file with a late macro clock, and the hold misses lie between neighbouring
registers of ``g_rmw[0]`` in the west pin channel, clocked 70 ps apart. A guard count register sat on a branch net
behind one of the builder's repeaters, with 135 ps of clock-pin slew, which the branch-register lift missed since it
took only the builder's own buffers as branch drivers (fixed in commit 9f51aa0, after this run).

An ECO stage (``flow/eco.tcl``) was tried on the routed database: with the extracted parasitics, hold repair added 58
buffers (hold +5.0 ps) and setup repair resized 120 cells (setup +0.2 ps), and 1,425 nets were taken up for routing
again. Its detailed routing was stopped by the kernel's out-of-memory killer beside the sign-off run, so the ECO has
no routed result, and the figures above are the design before it.

Not run: the ECO's routing, and the port-register and clock-pin slew figures of the project's clock report on the
routed design are in the sign-off run's clocks check.
