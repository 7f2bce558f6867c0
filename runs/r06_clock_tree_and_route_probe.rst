R6: first clock tree and a global-route probe on R5
===================================================

R5's placed database (RTL 00fe7d4) was taken through the new clock tree and repair stages and a short global route,
to see what the tree and the routing ask of the RTL and the floorplan. The stages were run by hand on R5's build
folder, and the tree settings were tried in copies of it. Nothing of R6 is carried into the layout of R7.

Clock tree
----------

With the tree builder's defaults (clusters of 24 registers within 40 um, ``BUFx4`` to ``BUFx12f``) the registers
were clocked between 403 and 531 ps at SS, and the clock gates about 225 ps ahead of the registers that compute
their enables. The broadcast register's gate then missed its enable setup::

    cts core_clk setup WNS -253.5 ps TNS -1487.4 ps over 93 endpoints
    -253.5 u_core.u_front.u_gate_bcast/ENA
    -107.8 u_core.u_front.u_gate_head/ENA
     -83.2 u_core.u_compute.u_solve_gate/ENA

The enable came through 17 levels of logic, from the subcarrier counters' compares against NUM_RB. Swapping the gates
from ``ICGx1_ASAP7_75t_R`` to ``ICGx2_ASAP7_75t_L`` gave -212.8 ps, and timing repair after the tree then met setup
(+13.4 ps) but needed 14,855 hold buffers (+3.7% area). The RTL now keeps the two compares in registers (commit
fac034d).

The project's clock report (``scripts/clock_report.tcl``) found that the tree missed sign-off's limits:

* port registers: ``skid_data[5]`` and ``[79]`` at 70.5 ps from the mean arrival (limit 50.9 ps), on a leaf net that
  ran about 150 um along the north edge;
* clock-pin slew at the typical corner: 196 of 16,290 pins over 60 ps, up to 156 ps, and the weight macros' clock
  pins at 165 to 170 ps.

The tree stage now builds clusters of at most 16 registers within 20 um with ``BUFx8`` leaves, gives each macro a
buffer of its own, gives registers on branch nets leaf buffers, cuts leaf nets that spread over more than 40 um, and
moves port registers more than 35 ps from the mean (the specification, section Clock tree and scan). On R5's
placement the result was, from the clock report at the typical and fast corners::

    func typical core_clk  16116 registers  260.5 to 335.9 ps  mean 305.9  skew 75.4  port 29.4 (limit 50.9)  slew 40.6
    func fast    core_clk  16116 registers  206.3 to 272.7 ps  mean 243.5  skew 66.4  port 27.5 (limit 50.9)  slew 37.1
    clock_report: PASS

Global route
------------

A global route with three congestion iterations, on the repaired database with its 14,855 hold buffers, left
11,476 overflowed edges::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              744575        390168           52.40%             3 /  0 / 381
    M4             1173402        590590           50.33%             4 /  0 / 2628
    M6             1038060        516413           49.75%             5 /  0 / 8455
    M7             1053379         63189            6.00%             0 /  1 /  4

The overflow was all horizontal and lay in two columns of the south band, x = 80 to 140 um and 180 to 240 um,
from the core's south edge up to y = 100 um, over the two weight-store macros beside the central channel. Those
macros faced away from the channel, so the read data of all three weight macros crossed them on M6 (the macros block
M1 to M4) to reach the data engine in the central channel. The full global route, with 50 iterations, was stopped
after 13 of them. The floorplan now turns those two macros to face the central channel (the specification, section
Floorplan).

Not run: detailed routing, extraction and sign-off timing. Hold after repair was not analysed beyond the repair's own
figure.
