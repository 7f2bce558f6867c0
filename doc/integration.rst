Fuengirola-IRC integration notes
================================

Fuengirola-IRC is delivered as one hardened block, ``irc``, for a flat placement at the SoC's top level. The SoC
carries four instances. Each serves half of a 100 MHz carrier (137 RBs), so the neighbouring instance of a pair is
programmed with NUM_RB = 136. This note gives what you need to place, connect, time and test an instance. The function
and the register map are in the specification and the interface description.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - Made by
     - State
   * - Verilog RTL and the behavioural macro models
     - ``rtl/``, ``tb/macros/``
     - complete
   * - Synthesized netlist
     - ``make synth`` (``build/irc/synth.v``)
     - complete, before scan stitching
   * - Scan-inserted netlist, LEF, GDS, Liberty at SS and FF, SPEF, SDC
     - the flow's later stages
     - not produced yet: the layout is placed but not routed

The block's Liberty views will be written from the routed design in one session for each corner, because a session
with several corners loaded gives the fast view the slow clock-to-output and hides hold misses at the top.

Placement and power
-------------------

The die is 289.278 um by 194.400 um, long side east to west. The ``smp_*`` pins are on the north edge, facing the
channel estimator. The ``lyr_*``, ``ahb_*``, clock, reset and test pins are on the south edge, the ``dl_in`` pins on the
west edge and the ``dl_out`` pins on the east edge, both from 90.16 um to 188.24 um above the die's south edge, so
the downlink precoder's bus passes straight through from west to east. The block's supplies are on M9 straps of 1.6 um at a 21.6 um pitch, and
the top-level grid must connect to them on M9. M8 and M9 above the block belong to the top-level grid. Signal routing
inside the block uses M1 to M7.

The static IR drop is budgeted at 2% of the supply inside the block. Drops at the top level add to it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Drive it with
     - Notes
   * - ``clk``
     - the 983.04 MHz core clock, 32 times the 30.72 MHz radio reference
     - a balanced tree inside the block; port registers sit at all four edges
   * - ``hclk``
     - the 400 MHz AHB fabric clock, asynchronous to ``clk``
     - all crossings are inside the block
   * - ``rst_n``
     - the core reset, asynchronous, active low, at least 16 ``clk`` cycles
     - bounded by a 1.0 ns maximum delay from the pin to the synchronizer
   * - ``ahb_hresetn``
     - the fabric's reset, synchronous to ``hclk``, at least 8 ``hclk`` cycles
     - timed as an AHB input

In scan shift both clock ports carry the 100 MHz tester clock, ``test_se`` and ``test_mode`` are 1, and the 16 chains
run from ``scan_in[n]`` to ``scan_out[n]``. Chains 0 to 14 shift on ``clk`` and chain 15 on ``hclk``. Every flop of a
chain inverts the data (``SDFHx1`` has only an inverted output).

Port budgets
------------

The budgets count from the mean clock arrival at the block's registers. Inputs are driven by ``BUFx2_ASAP7_75t_R``.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the block (input and output delay)
     - Load
   * - ``smp_*``
     - ``core_clk``
     - 410 ps
     - 5 fF
   * - ``lyr_*``
     - ``core_clk``
     - 510 ps
     - 10 fF
   * - ``dl_*``
     - ``core_clk``
     - 460 ps
     - 5 fF
   * - ``ahb_*``
     - ``ahb_clk``
     - 1250 ps
     - 5 fF
   * - ``scan_*``
     - both, in shift
     - 4000 ps
     - 5 fF

Memories
--------

The block contains three ``fakeram7_256x256``, two ``fakeram_256x128`` and three ``fakeregfile_128x64``. Their views are
typical only, so every timing and power figure that rests on them is an estimate, and their derate is doubled to 10%.
Their contents survive both resets, and the block never reads a word that it has not written since its reset.
