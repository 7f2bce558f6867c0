Fuengirola-IRC integration notes
================================

Fuengirola-IRC is delivered as one hardened block, ``irc``, which you place as a macro at the SoC's top level. The SoC
carries four instances. Each serves half of a 100 MHz carrier (137 RBs), so the neighbouring instance of a pair is
programmed with NUM_RB = 136. This note gives what you need to place, power, connect, time and test an instance. The
function and the register map are in the specification and the interface description.

The views in ``views/`` come from run R23's final database (RTL 8345f0c, flow e83136f), whose sign-off ended
SIGNOFF PASS. That RTL is older than the current one (9d7e9ad, whose solve is s30 with a back substitution held at each row's
scale), so the views and the figures
below are of the older layout until a layout of the current RTL is signed off; the ports, pins and outline did not
change. Each figure below names the run that gave it: R23 for the views, the
clocks, the port budgets' means, the model check, power, IR drop and scan, and R17 (the RTL before the six port
mends, signed SIGNOFF FAIL) where a figure was not computed again. The pins, the outline and the abstract are the
same in both.

Views
-----

``make handoff`` writes every view into ``build/irc/handoff`` from the final routed database (``BUILD=FOLDER`` takes
another build folder, and ``HANDOFF_SRC=FOLDER`` takes the final files of another build as they are). ``make signoff``
builds them too. The abstract and the two timing models are also committed in ``views/`` (``make views`` copies them
there), and the sign-off run compares them with the ones it has just built, so they must be copied again from the run
that is signed off.

.. list-table::
   :header-rows: 1

   * - View
     - File in ``build/irc/handoff``
     - Made by
     - State
   * - Layout
     - ``gds/irc.gds``
     - the final stage's stream-out (``flow/gds.py``), copied
     - R23
   * - Abstract
     - ``lef/irc.lef``, committed as ``views/irc.lef``
     - OpenROAD ``write_abstract_lef -bloat_occupied_layers`` in ``flow/handoff_views.tcl``, with the obstructions
       cut back to M1 to M7 whole and the block's M8 straps as drawn
     - R23, byte for byte the same as the R22 abstract committed before it, since the pins and the outline are frozen,
       checked against the database (``make handoff-lef``)
   * - Timing models at SS and FF
     - ``lib/irc_ss.lib``, ``lib/irc_ff.lib``, committed in ``views/``
     - OpenROAD ``write_timing_model`` in ``flow/handoff_timing.tcl``, one session for each corner with that
       corner's libraries and parasitics alone, under ``constraints/irc_model.sdc``, with an early copy of each
       clock-to-output arc added by the same script
     - R23, checked against a full timing of the routed block (``make handoff-liberty``, passing at SS and FF), with
       the limits listed below
   * - Scan-inserted netlist
     - ``netlist/irc.v`` (without taps, fill and decaps), ``netlist/irc_physical.v`` (with them and every supply
       connection)
     - the final stage's ``write_verilog``, and ``flow/handoff_views.tcl``
     - R23, shifted through every chain (``make handoff-scan-shift``)
   * - Scan chains
     - ``netlist/irc_scan_chains.tsv``
     - ``flow/scan_chains.tsv``, the flow's chain file, each flop checked in the routed database
     - R23
   * - Parasitics
     - ``spef/irc_ss.spef``, ``irc_tt.spef``, ``irc_ff.spef``
     - the final stage's OpenRCX extraction
     - R23. The kit has one extraction rules set, so the three files hold the same parasitics
   * - Constraints
     - ``sdc/irc_func_ss.sdc`` and so on, for ``func`` and ``shift`` at SS, TT and FF
     - the mode's SDC as OpenSTA holds it (``write_sdc`` in ``flow/handoff_timing.tcl``), with the port budgets
       resolved
     - R23
   * - Slice script and map
     - ``slices/slices.tcl``, ``slices/slice_map.tsv``, with ``README.txt``
     - ``flow/slices.tcl`` and ``flow/slice_map.tsv`` as they stand
     - the map of the current synthesis
   * - Verilog RTL and the behavioural macro models
     - ``rtl/``, ``tb/macros/`` in the repository
     - written by hand
     - complete

Placement and pins
------------------

The die is 289.278 um by 194.400 um, long side east to west. The signal pins are 0.024 um by 0.192 um, on M5 at the
north and south edges and on M4 at the west and east edges (R23's abstract, as ``make handoff-lef`` reads it).

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Ports
     - Position
   * - north
     - M5
     - 261
     - ``smp_data``, ``smp_tag``, ``smp_last``, ``smp_valid``, ``smp_ready``
     - x from 6.624 um to 282.696 um
   * - south
     - M5
     - 131
     - ``lyr_data``, ``lyr_last``, ``lyr_valid``, ``lyr_ready``
     - x from 79.152 um to 131.112 um
   * - south
     - M5
     - 37
     - ``clk``, ``hclk``, ``rst_n``, ``test_se``, ``test_mode``, ``scan_in``, ``scan_out``
     - x from 131.520 um to 153.240 um
   * - south
     - M5
     - 94
     - ``ahb_*``
     - x from 154.032 um to 205.512 um
   * - west
     - M4
     - 272
     - ``dl_in``
     - y from 90.336 um to 188.088 um
   * - east
     - M4
     - 272
     - ``dl_out``
     - y from 90.336 um to 188.088 um, bit i at the height of ``dl_in[i]``

The abstract obstructs M1 to M7 over the whole block, so no top-level signal may cross the block below M8. M8 carries
the block's own supply straps (9 for VDD and 9 for VSS, 1.6 um wide, east to west), which the abstract lists as
obstructions as drawn. M8 and M9 above the block are kept for the top-level grid.

Power
-----

The block's supply pins are its M9 straps, 1.6 um wide at a 21.6 um pitch, from 2.151 um to 192.249 um above the
south edge. There are 13 VDD straps, the first 8.16 um from the west edge, and 14 VSS straps, the first 5.36 um from
it (R23's abstract). Place the
instance so that the top-level M9 straps fall on these pins, or join them over the block, because the block is fed
only on M9.

The static IR drop inside the block was 0.86% (5.99 mV) on VDD and 0.88% (6.19 mV) on VSS on R23 (sign-off's ir
check, fed over the M9 pins, at 97.0 mW at TT over the workload), against the block's share of 2% per rail. The drop
of the top-level grid down to the M9 pins adds to it, and must stay within the top level's own share. The IR figure
rests on the estimated macro powers (6 mW for each 256x256, 4 mW for each 256x128 and 2 mW for each 128x64), so it is
an estimate.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Drive it with
     - Notes
   * - ``clk``
     - the 983.04 MHz core clock, 32 times the 30.72 MHz radio reference
     - the SDC's period is 1017 ps. Insertion delay of the rising edge to the registers 277.2 ps to 449.7 ps at SS
       and 179.1 ps to 294.1 ps at FF (R23 models, from the pin; the falling edge up to 475.3 ps and 312.3 ps),
       7.7 fF at the pin at SS
   * - ``hclk``
     - the 400 MHz AHB fabric clock, asynchronous to ``clk``
     - insertion delay of the rising edge 58.8 ps to 76.7 ps at SS and 36.9 ps to 52.1 ps at FF (R23 models),
       5.8 fF at the pin at SS. All crossings are inside the block
   * - ``rst_n``
     - the core reset, asynchronous, active low, at least 16 ``clk`` cycles
     - bounded by a 1.0 ns maximum delay from the pin to the synchronizer
   * - ``ahb_hresetn``
     - the fabric's reset, asserted and released on ``hclk`` edges, at least 8 ``hclk`` cycles
     - timed as an AHB input

Both reset lengths cover the two synchronizer stages of the other domain. The pass-through is untouched by either
reset.

Port budgets
------------

The budgets count from the mean clock arrival at the block's registers. An input may arrive its budget after the
clock edge reaches the registers at their mean latency, and an output must be captured outside no later than its
budget before the next such edge. The sign-off SDC states this with a reference pin, the register nearest the mean,
through a script of the sign-off command. The hand-off SDC files stand alone. Each port delay is a number, the budget
plus the mean arrival for an input and the budget less the mean arrival for an output. The mean was measured on the
routed tree at each corner and mode with the ports' ``BUFx2_ASAP7_75t_R`` driver in place. The sign-off form counts
from the register nearest the mean. On R23 it lay within 0.036 ps of the mean of ``core_clk`` and within 0.028 ps of
the mean of ``ahb_clk``, which reaches only 167 registers, at every corner and mode (``mean_arrival.tsv`` lists each
reference register and its distance).

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside the block, ``func``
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
     - ``core_clk`` (chains 0 to 14), ``ahb_clk`` (chain 15)
     - 500 ps, and 4000 ps in ``shift``
     - 5 fF

.. list-table:: Mean clock arrival at the registers, R23 (ps)
   :header-rows: 1

   * - Mode
     - Clock
     - SS
     - TT
     - FF
   * - ``func``
     - ``core_clk``
     - 378.0
     - 283.3
     - 231.1
   * - ``func``
     - ``ahb_clk``
     - 95.5
     - 69.1
     - 55.1
   * - ``shift``
     - ``core_clk``
     - 389.2
     - 292.6
     - 238.7
   * - ``shift``
     - ``ahb_clk``
     - 95.5
     - 69.1
     - 55.1

In ``shift`` the mean of ``core_clk`` is higher because OpenSTA passes no edge through a clock gate whose test enable
is held at 1, so only the registers outside the gated branches count.

Timing models
-------------

Each model is written in an OpenROAD session with one corner's libraries and parasitics, because with several corners
loaded ``write_timing_model`` gives every view the slow corner's clock-to-output. The constraints
(``constraints/irc_model.sdc``) are the flow's, with the functional periods and ``test_se`` and ``test_mode`` free, so
that the model holds the arcs of both modes. They leave every port without driver and load, because ``write_timing_model``
counts a port's driver into every arc from it (a clock port's driver into every arc of the model) and a port's load
into every arc to it. Your top-level timing adds your own drivers and loads at the pins. Clock-to-output delays are
tables over the load, and the setup and hold times are single values.

``write_timing_model`` writes only the latest arrival at each output, and OpenSTA would take that arc for hold as
well. The script therefore times the outputs again in the same session, without derates as the writer does, and
gives every clock-to-output arc a second timing group. The two groups differ only in their mode: ``mode
(clock_to_output, late)`` holds the delay that ``write_timing_model`` wrote, and ``mode (clock_to_output, early)``
the same table shifted by the earliest arrival less the latest, for each clock edge and output transition, with the
same slew tables. With no mode set, both groups are active, so setup takes the late group
and hold the early one. OpenSTA keeps only the first of two groups with the same related pin, timing type, condition
and mode, so without the mode the early copy would be lost. The early delay is below the late one by up to 264.7 ps
at SS and 136.4 ps at FF (R23) on ``ahb_hrdata``, whose read multiplexer has short and long paths, and by 13 to 30 ps
at SS (6 to 15 ps at FF, R17) where one register drives the port, since the early analysis takes the Liberty's smaller pin
capacitances.

``make handoff-liberty`` times a top with the model as its one instance against a full timing of the routed block with
its parasitics, at the same corner and the same resolved budgets, port by port, without derates on either side. The
results on R23:

.. list-table:: Model slack less the routed block's slack, worst port of each group, R23 (ps, SS / FF)
   :header-rows: 1

   * - Ports
     - Setup, inputs
     - Hold, inputs
     - Setup, outputs
     - Hold, outputs
   * - ``smp_*``
     - 0.00 / 0.00
     - 0.00 / 0.00
     - +0.29 / +0.30
     - -0.26 / -0.30
   * - ``lyr_*``
     - 0.00 / 0.00
     - 0.00 / 0.00
     - +2.66 / +2.12
     - -2.14 / -1.85
   * - ``dl_*``
     - 0.00 / 0.00
     - 0.00 / 0.00
     - +0.28 / +0.25
     - -0.26 / -0.29
   * - ``ahb_*``
     - 0.00 / 0.00
     - 0.00 / 0.00
     - +0.81 / +0.76
     - -0.72 / -0.78
   * - ``scan_*``
     - 0.00 / 0.00
     - 0.00 / 0.00
     - +0.30 / +0.27
     - -0.22 / -0.28
   * - ``test_se``, ``test_mode``
     - 0.00 / 0.00
     - 0.00 / 0.00
     - no outputs
     - no outputs

Setup and hold at every input agree within 0.01 ps, and setup and hold at every output within 2.7 ps, inside the
check's tolerance of 1 ps or 1% of the arc, so ``make handoff-liberty`` passes at SS and FF. The clock tree paths of
``clk`` and ``hclk`` equal the block's shortest and longest insertion delay to its registers within 0.01 ps. A
positive difference means that the model is optimistic by that much. The ``lyr_*`` outputs, loaded with 10 fF, show
the largest differences in both output columns, because the clock-to-output table is read there between its load
points: the model's late delay is up to 2.7 ps short and its early delay up to 2.1 ps long. Before the early groups were added, hold at the outputs was optimistic by up to 30.1 ps at SS (15.0 ps
at FF) where one register drives the port, and by up to 254.5 ps at SS (137.5 ps at FF) on ``ahb_hrdata``.

Note these limits when you time the block by its models:

- The models hold no on-chip variation. ``write_timing_model`` sets every derate aside while it writes, so the block's
  5% derate (10% on the macros) is missing from every arc. The check reports what the derates take from the block's
  own port slack on R23. At SS they take up to 35.8 ps of setup (``smp_tag``) and 36.1 ps of hold (``test_se``), and
  up to 28.3 ps of hold on the functional ports (``dl_in``). At FF they take up to 21.5 ps of setup and 22.9 ps of
  hold. Keep that margin at the block's pins in your own budgets.
- A tool that selects one mode of ``clock_to_output`` times both setup and hold with that mode's group alone. Leave
  the mode unset.
- ``rst_n`` is bounded by a maximum delay that ignores clock latency. The model holds its arc against ``clk`` with the
  latency inside, so the bound cannot be carried over. Keep your own bound on the wire to the pin.
- Every macro view is typical only, so every arc through a macro is an estimate.

Pass-through and abutment
-------------------------

``dl_out`` equals ``dl_in`` two rising edges of ``clk`` earlier, in every cycle, in both resets and in any phase. The
bus has no valid or ready signal, and its flops have no reset and no clock gate. Bit i of ``dl_out`` lies at the height
of bit i of ``dl_in``, so two instances placed side by side, east edge against west edge, connect the bus by
abutment, and the downlink precoder's bus then passes both with four cycles of latency.

With both ``clk`` pins reached at the same time, no wire between the pins and the clock uncertainties of the block's
SDC, the models of R13 give an abutted pair 591.1 ps of setup slack at SS and 105.4 ps of hold slack at FF on the
worst bit. These two figures were not computed again on R17's or R23's models. R13's models held only the longest
clock-to-output, so that hold figure is optimistic by up to 10.8 ps at FF, and
the skew between the two instances' ``clk`` pins comes off what remains, about 94 ps on R13, together with the on-chip
variation of your clock tree. The figures carry no on-chip variation of the block and rest on the typical-only macro
views, so they are estimates.

DFT
---

Full scan uses 16 chains of ``SDFHx1`` and ``SDFHx2`` flops, stitched by placement. ``netlist/irc_scan_chains.tsv``
lists every chain with its shift clock, length, inversion and ports, then every flop in shift order.

.. list-table::
   :header-rows: 1

   * - Chains
     - Shift clock
     - Length
     - Scan in, scan out
     - Output
   * - 0 to 6, 8 to 13
     - ``clk``
     - 1072
     - ``scan_in[n]``, ``scan_out[n]``
     - as shifted in
   * - 7, 14
     - ``clk``
     - 1073
     - ``scan_in[n]``, ``scan_out[n]``
     - inverted
   * - 15
     - ``hclk``
     - 166
     - ``scan_in[15]``, ``scan_out[15]``
     - as shifted in

In ``shift`` drive both clock ports with the 100 MHz tester clock, and hold ``test_se`` and ``test_mode`` at 1.
``test_se`` selects the scan input of every flop and opens every clock gate, and ``test_mode`` keeps the core reset
released and the macros' chip enables low. In functional operation hold both at 0. The flops have only an inverted
output, so every flop inverts. A chain of even length gives out what was shifted in, and chains 7 and 14, of odd
length, give it inverted. No chain changes clock, so there is no lockup latch. The scan data budget is 4000 ps in
``shift``. A pattern shifted through all 16 chains of ``netlist/irc.v`` at 100 MHz passed on R23
(``make handoff-scan-shift``).

Slice script
------------

The lanes' operand, product and accumulator registers, the 256-bit broadcast register and the pass-through registers
are placed in bit-ordered slices by ``flow/slices.tcl`` from the map ``flow/slice_map.tsv`` (register bit, x and y in
um from the block's origin). In the delivered layout every slice register lies within 1 um of its map position (4,658
registers, R23), so a top level that places ``irc`` as a macro applies nothing. A flow that places the block's netlist
itself runs the script after its pin placement and before global placement. The script sources the repository's
``flow/common.tcl`` and ``flow/settings/slices.tcl`` (map, register patterns, placement status ``FIRM``), reads
``$build_dir/3_4_pins.odb`` and writes ``$build_dir/3_5_slices.odb``. Inside a larger die, add the instance's origin
to every position, mirror the positions as the instance is mirrored, and put the instance path in front of every
register name.

Memories and estimates
----------------------

The block contains three ``fakeram7_256x256``, two ``fakeram_256x128`` and three ``fakeregfile_128x64``. Their views
are typical only, so their derate is doubled to 10% in the block's own sign-off. Their contents survive both resets,
and the block never reads a word that it has not written since its reset. These figures rest on the typical-only macro
views or on the abstract, and are estimates:

- every timing arc of the models that passes through a macro, at SS and at FF;
- the static IR drop and the power, which take the macro powers as given;
- any top-level timing or routing done against the abstract and the models instead of the layout and the netlist
  with its parasitics.
