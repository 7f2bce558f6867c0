Fuengirola-IRC interface
========================

This is the block as it is seen from outside: its ports, the two streams, the pass-through, the AHB-Lite registers,
what each reset does at every port, and the outcome wherever two requests meet on one address or resource. The
arithmetic behind the layer values is given in the specification (Fuengirola-IRC specification, section Arithmetic).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Clock
     - Edge
     - Description
   * - ``clk``
     - 1
     - in
     -
     - south
     - core clock, 983.04 MHz
   * - ``hclk``
     - 1
     - in
     -
     - south
     - AHB fabric clock, 400 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - 1
     - in
     - none
     - south
     - core reset, active low, asynchronous
   * - ``smp_data``
     - 256
     - in
     - ``clk``
     - north
     - beam b in bits 32b+31 to 32b, I in the lower half
   * - ``smp_tag``
     - 2
     - in
     - ``clk``
     - north
     - 0 guard-period sample, 1 channel estimate, 2 data, 3 reserved
   * - ``smp_last``
     - 1
     - in
     - ``clk``
     - north
     - ends a symbol (guard or data) or the slot's estimates
   * - ``smp_valid``
     - 1
     - in
     - ``clk``
     - north
     - beat offered
   * - ``smp_ready``
     - 1
     - out
     - ``clk``
     - north
     - beat accepted when ``smp_valid`` and ``smp_ready`` are both high at a rising edge
   * - ``lyr_data``
     - 128
     - out
     - ``clk``
     - south
     - layer l in bits 32l+31 to 32l, I in the lower half
   * - ``lyr_last``
     - 1
     - out
     - ``clk``
     - south
     - copy of the data beat's ``smp_last``
   * - ``lyr_valid``
     - 1
     - out
     - ``clk``
     - south
     - layer beat offered
   * - ``lyr_ready``
     - 1
     - in
     - ``clk``
     - south
     - layer beat taken when ``lyr_valid`` and ``lyr_ready`` are both high
   * - ``dl_in``
     - 272
     - in
     - ``clk``
     - west
     - downlink precoder bus
   * - ``dl_out``
     - 272
     - out
     - ``clk``
     - east
     - ``dl_in`` two ``clk`` cycles later
   * - ``ahb_hresetn``
     - 1
     - in
     - ``hclk``
     - south
     - AHB reset, active low, synchronous to ``hclk``
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``,
       ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - 59
     - in
     - ``hclk``
     - south
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - 34
     - out
     - ``hclk``
     - south
     - AHB-Lite slave outputs
   * - ``test_se``
     - 1
     - in
     - both
     - south
     - scan enable, 0 in functional operation
   * - ``test_mode``
     - 1
     - in
     - both
     - south
     - test mode, 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - 16 each
     - in, out
     - both
     - south
     - scan chains 0 to 14 on ``clk``, chain 15 on ``hclk``

Sample stream
-------------

A beat moves when ``smp_valid`` and ``smp_ready`` are high at a rising edge of ``clk``. ``smp_data``, ``smp_tag`` and
``smp_last`` must be stable while ``smp_valid`` is high and ``smp_ready`` low. ``smp_valid`` may fall before the beat
is taken. The block takes one beat of a phase as
fast as its lanes allow (one guard sample every 12 cycles and one data sample every 11 cycles at three lanes, channel
estimates every cycle), and holds ``smp_ready`` low while a phase change, a fold or a solve is in progress. A slot is
sent as:

1. Guard-period samples (tag 0), one symbol of up to 12 NUM_RB subcarriers at a time, each symbol ended by
   ``smp_last``.
2. The slot's channel estimates (tag 1): beat 4r + l carries column l of H for RB r, for r from 0 to NUM_RB - 1. The
   last beat has ``smp_last``.
3. Data samples (tag 2), one symbol of up to 12 NUM_RB subcarriers at a time, each symbol ended by ``smp_last``.

The first beat of a new phase is taken into the input buffer and held there while the pipelines drain, while a fold
runs, and while a solve runs that this beat starts. After an estimate beat with ``smp_last``, ``smp_ready`` stays low
until the solve has ended. ``smp_ready`` depends
only on registers, never on ``smp_valid`` or ``smp_tag`` in the same cycle. A
solve at NUM_RB = 137 takes at most 80,000 cycles. The status register SOLVE_CYCLES gives the last one.

Layer stream
------------

Every accepted data beat gives exactly one layer beat, in order. Layer l of a beat is the MMSE estimate of layer l
scaled by 2^OUT_SHIFT, rounded to nearest even and saturated to s16. ``lyr_valid`` stays high until ``lyr_ready`` is
high. ``lyr_data`` and ``lyr_last`` do not change while ``lyr_valid`` is high and ``lyr_ready`` low. While
``lyr_ready`` is low the block stops taking data beats once its output buffer is full, and no beat is lost. Beats of
other tags give no layer beat.

Pass-through
------------

``dl_out`` equals ``dl_in`` two rising edges of ``clk`` earlier, at every cycle, in both resets and in any phase. The
bus has no valid or ready signal.

AHB-Lite registers
------------------

The slave has no wait states (``ahb_hreadyout`` is always 1) and always answers OKAY (``ahb_hresp`` is 0). A transfer
is taken when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high. Only word accesses are defined: a write
with ``ahb_hsize`` below 2 is ignored, and a narrower read returns the whole word. ``ahb_hburst`` and ``ahb_hprot`` are
not used. Unmapped addresses read as zero and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Reset
     - Description
   * - 0x000
     - ID
     - RO
     - 31:0
     - 0x4952_4301
     - block identifier, constant, in every reset
   * - 0x004
     - NUM_RB
     - RW
     - 7:0
     - 137
     - RBs served, 1 to 137
   * - 0x008
     - FORGET_K
     - RW
     - 3:0
     - 4
     - forgetting shift k, 1 to 8
   * - 0x00C
     - DIAG_LOAD
     - RW
     - 23:0
     - 0x000100
     - diagonal load, added as 64 DIAG_LOAD to each diagonal of A
   * - 0x010
     - OUT_SHIFT
     - RW
     - 4:0
     - 12
     - layer output scale 2^OUT_SHIFT
   * - 0x014
     - CLEAR
     - WO
     - 0
     - 0
     - writing 1 clears FLAGS, SAT_COUNT and CLAMP_COUNT; reads as zero
   * - 0x020
     - STATUS
     - RO
     - 8, 2:0
     - 0
     - bit 8 core configured, set once the core has received a configuration after ``rst_n``; only ``rst_n`` clears
       it. Bits 2:0 core phase
   * - 0x024
     - SOLVE_CYCLES
     - RO
     - 16:0
     - 0
     - cycles of the last slot's solve, stops at 131,071
   * - 0x028
     - FLAGS
     - RO
     - 5:0
     - 0
     - sticky error flags (specification, section Configuration and status)
   * - 0x02C
     - SAT_COUNT
     - RO
     - 15:0
     - 0
     - layer beats with a saturated part
   * - 0x030
     - CLAMP_COUNT
     - RO
     - 15:0
     - 0
     - clamped pivots and clamped output exponents

A read-write register reads back exactly the bits written, even when the core will clamp the value. Bits outside a
register's field read as zero and ignore writes. Status registers are copies that the core refreshes continuously over
the status crossing. A status value reaches the AHB side within 12 ``hclk`` cycles of changing in the core.

.. list-table::
   :header-rows: 1

   * - STATUS phase
     - Meaning
   * - 0
     - idle
   * - 1
     - guard period
   * - 2
     - fold
   * - 3
     - channel estimates
   * - 4
     - solve
   * - 5
     - data
   * - 6
     - waiting for the configuration after a core reset

The phase stays at that of the last beat processed until a beat of another phase is next and the pipelines have
drained. It is idle after reset, a fold or a solve until then.

Configuration transfer
----------------------

The configuration registers cross to the core as one 42-bit word with a four-phase request and acknowledge handshake.
The AHB side loads the word only while no transfer is in flight. A write to NUM_RB, FORGET_K, DIAG_LOAD, OUT_SHIFT or
CLEAR marks a transfer pending. The AHB side also sends the whole configuration after ``ahb_hresetn`` ends and after
it sees the end of a core reset. The core keeps the last word it received as pending and applies it at the next slot
start (specification, section Configuration and status).

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - AHB write to a configuration register while a transfer is in flight
     - the register updates at once; a second transfer follows with the new word, so the core gets the last value
   * - Two writes before the core applies the configuration
     - the core applies the last word it received; intermediate values may never apply
   * - CLEAR in the same transfer as a flag or count event
     - the order is free within that cycle: the event may be cleared or counted
   * - AHB write followed by a read of the same register in the next transfer
     - the read returns the new value
   * - Configuration write during a slot
     - the slot keeps its applied configuration; the new one applies at the next slot start
   * - Data beat offered during a solve or fold
     - the beat waits (``smp_ready`` low) and is then processed normally
   * - Estimate beat while layer beats of earlier data beats are still inside the block
     - the beat is taken into the input buffer and written to the weight store only after every layer beat has left
   * - Weight-store access by the front end, the solve and the data engine
     - never at once, because phases do not overlap

Resets at the ports
-------------------

.. list-table::
   :header-rows: 1

   * - Port
     - During ``rst_n`` and until the configuration has arrived
     - During ``ahb_hresetn``
   * - ``smp_ready``
     - low
     - unchanged
   * - ``lyr_valid``
     - low; layer beats in flight are lost
     - unchanged
   * - ``dl_out``
     - follows ``dl_in`` with two cycles of latency
     - follows ``dl_in``
   * - ``ahb_hrdata``
     - status registers read zero, configuration registers read their values
     - transfers are not taken
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - 1 and OKAY
     - 1 and OKAY

``smp_ready`` is low from the second ``clk`` edge after the first that samples ``rst_n`` low, and ``lyr_valid`` from the
third. A beat taken or a layer beat in flight before then is lost. ``rst_n`` must stay low for at least 16 ``clk``
cycles and ``ahb_hresetn`` for at least 8 ``hclk`` cycles. A transfer in the first ``hclk`` cycle after ``ahb_hresetn``
rises is taken. A beat offered in the first ``clk`` cycle after the core reset ends waits until the configuration has
arrived, which takes at most 10 ``clk`` cycles plus 4 ``hclk`` cycles.
