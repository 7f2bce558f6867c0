Clock tree and hold repair study on R13's placement
====================================================

R13's clock tree clocked the core registers between 318 and 448 ps at SS on the routed design (129.5 ps of skew),
and the repair after the tree inserted 11,369 hold buffers, about one for every 1.4 flops. This study took R13's
placed database (``4_4_detail_place.odb``) through the tree and its repair alone, four times, each pair in a build
folder of its own at 8 threads, and the repair once more on one of those trees. Each was judged after the repair.
Nothing was routed.

The reference is run H1, the flow at commit 03dce43 on that input. It is not R13 itself: the placement settings of
03dce43 bound unbuffered wires at 85 um, so the repair after the tree now buffers 2,583 long nets of R13's placement,
and R13's own count of hold buffers is not comparable. Runs H2 to H4 changed ``flow/cts.tcl`` and its settings. H2's
second repair and H4 also freed the hold cells in ``flow/cts_repair.tcl``.

Skew and insertion below come from ``scripts/clock_report.tcl`` on each ``5_2_cts_repair.odb`` (mode ``func``, SS and
FF, parasitics estimated from placement). The hold endpoints after the tree were sorted by a short OpenROAD script
that was not committed: every endpoint under the repair's 10 ps margin on ``5_1_cts.odb``, at both corners with the
flow's SDC, grouped by its deficit below the margin.

Where the skew came from
------------------------

On R13's tree (``5_1_cts.odb``, SS, estimated parasitics) the registers were clocked between 356.6 and 461.3 ps,
around a mean of 408.7 ps:

- The ungated registers (880, on ``clk_regs``) were the latest group, 20 ps after the mean on average. The tree builder
  balances their tree against the gated branches with ten delay buffers ahead of its root, about 17 ps each.
- Within every branch, the last branch buffers drive 8 to 12 leaf buffers over wires of up to 95 um. A leaf next to
  its branch buffer gets its clock 30 ps after it and one at 80 um 62 ps after it, and the far leaf buffer is 15 ps
  slower on its slow input edge. The guard-period branch alone spread from 356.6 to 438.1 ps this way, and the latest
  leaves of ``clk_regs`` (441 to 461 ps) all sat 50 to 90 um from their branch buffer.
- The data-engine gates were 15 to 19 ps ahead of the mean.

The tree builder has no setting for the number of leaves under a last branch buffer other than a fanout limit, which
would also cap the clusters of registers, so that was not tried.

Changes
-------

``flow/cts.tcl`` now, after the clock gates are centred as before:

- moves the input of the ungated tree's root up the builder's delay buffers while the ungated registers' mean comes
  nearer the clock's mean (H4: from +25.1 to -2.2 ps);
- lets every leaf net later than 25 ps climb one level, kept only where the timed result is nearer the mean;
- hangs each macro's clock buffer further up its branch until the macro is clocked about 45 ps ahead of the mean of
  the registers that launch into it, one level a round, each round timed and kept only if it comes nearer.

Each climb is timed with estimated parasitics and undone if it does not gain, because a leaf hung higher loads the
net above it and can come out later than estimated. A first version chose every level at once from the latencies at
the buffers' inputs, and missed its targets by up to 26 ps.

``flow/cts_repair.tcl`` frees the kit's hold cells (``HB1xp67`` to ``HB4xp67``), which the flow's dont-use pattern
``*xp*`` bars, for that stage only.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Tree
     - Hold cells
     - Hold cells inserted
     - SS min / max / skew (ps)
     - FF skew (ps)
     - Setup WNS / TNS after repair (ps)
     - Worst port register at SS (ps)
     - Design area (um2)
   * - H1
     - flow at 03dce43
     - BUFx2
     - 9,570
     - 364.5 / 474.1 / 109.6
     - 74.7
     - +11.4 / 0
     - 32.0
     - 30,171
   * - H2
     - as H4, and input registers 27 ps ahead of the mean
     - BUFx2
     - 7,755
     - 368.0 / 467.0 / 99.1
     - 68.2
     - +9.5 / 0
     - 40.9
     - 30,038
   * - H2
     - as above
     - HB1xp67 to HB4xp67
     - 3,973 (all HB4xp67)
     - as above
     - as above
     - +10.4 / 0
     - as above
     - 29,711
   * - H3
     - as H2 with no lead
     - BUFx2
     - 6,645
     - 368.0 / 458.5 / 90.6
     - 67.7
     - +9.5 / 0
     - 30.2
     - 29,957
   * - H4
     - committed (0a7f077)
     - HB1xp67 to HB4xp67
     - 3,694
     - 368.1 / 458.6 / 90.5
     - 67.6
     - +10.2 / 0
     - 30.6
     - 29,683

Design area is the stage's own figure, macros included (12,031 um2). The port register limit is 50.85 ps; at FF the
worst was 31.2 ps in H1 and 32.3 ps in H4. The worst clock-pin slew at SS fell from 85.4 ps (H1) to 44.0 ps (H4). The
repair before the hold buffers met setup in every run; its worst endpoint after the macro lead is the address of the
first lane regfile from the fold's read counter (+10.1 ps in H2, against 49 ps of slack on R13's tree).

From H2's repair log::

    [INFO RSZ-0046] Found 3941 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 7755 hold buffers.
    cts_repair core_clk setup WNS 9.5 ps TNS 0.0 ps over 0 endpoints

and with the hold cells freed::

    [INFO RSZ-0032] Inserted 3973 hold buffers.
    cts_repair core_clk setup WNS 10.4 ps TNS 0.0 ps over 0 endpoints

Hold deficit after the tree, summed below the 10 ps margin at each endpoint's worse corner (ps, with the number of
endpoints), by the kind of endpoint:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - R13
     - H1
     - H2
   * - Input registers (from a port)
     - 42,100 (789)
     - 24,436 (766)
     - 32,560 (787)
   * - Macro inputs
     - 30,614 (1,026)
     - 34,063 (1,026)
     - 50 (13)
   * - Scan-in pins
     - 28,871 (2,836)
     - 28,626 (2,828)
     - 30,971 (2,739)
   * - Other
     - 1,957 (312)
     - 2,023 (316)
     - 3,795 (396)

Macros
------

H1 clocked the macros 16 to 50 ps after the mean at SS. Their buffers hung on the input net of a leaf buffer of the
ungated or guard-period tree, and those trees ran late. With the lead the eight macros were clocked 46 to 66 ps ahead
of their launching registers at SS (one level of the tree is 20 to 65 ps, so the lead is coarse), and the macro
inputs' hold deficit all but vanished. The fakeram models have the same 50 ps hold and setup at every corner; the
lead took the setup margin of the regfile address paths, which the setup repair restored (164 cells resized, against
175 in H1).

Input registers
---------------

H2 clocked the registers that only capture from inputs 27 ps ahead of the mean: the skid and head gates climbed one
more buffer (-24 ps at SS), and the ungated leaves of the pass-through input column climbed up to three levels. It
made their hold worse (deficit 24,436 to 32,560), for two reasons:

- The port budgets count from the register nearest the mean, as ``at_mean_arrival`` picks it. In H1 that was
  ``skid_data[0]``, so every skid and head register shared most of its clock path with the reference and kept the
  pessimism removal on it. In H2 the skid gate moved away from the mean and the reference became a data-engine
  register, with no common path below the root: the skid registers lost more pessimism removal than the lead gave
  (median hold -22.5 to -36.6 ps).
- A leaf hung higher replaces a buffer, whose delay scales with the corner, by a longer wire, whose delay does not.
  The pass-through input leaves came out 10 ps ahead of the mean at SS but 1 ps after it at FF, where hold binds.

H3, the same tree with no lead, inserted 1,110 fewer hold buffers than H2, and the lead was dropped. H4, the tree as
committed with the hold cells freed, inserted 3,694 hold cells against H1's 9,570 buffers. A lead that holds
at FF would have to come from buffers taken out of the path, not from wire. The ECO stage's port-register moves
(``flow/eco.tcl``) aim at the mean with a 35 ps window; with a lead they would need the same target per register as
the tree (the lead for registers that only capture, the mean for the rest) and a window that keeps the lead inside
50.85 ps.

Scan-in pins
------------

On R13's tree 8,580 of the 16,232 chain hops (52.9%) join two flops on the same leaf net, and none of the 2,821 scan-in
endpoints under the margin is among them: every one is a hop between leaf nets. Stitched leaf by leaf after the tree,
each chain would cross leaf nets at least once per leaf it visits, 1,912 hops in all (11.8%), and those hops could be
ordered from the later leaf to the earlier. That would remove most of the scan-in hold buffers, about 28% of the
deficit, but the chains were not re-stitched, since the committed chain file and the scan checks follow the stage
order.

Hold cells
----------

On H2's tree the repair with the hold cells freed used only ``HB4xp67`` (0.102 um2 each): 3,973 cells, 405 um2, where
``BUFx2`` (0.073 um2) took 7,755 cells, 565 um2. The design area fell by 327 um2 and setup after the repair rose from
+9.5 to +10.4 ps. None of the other repairs of the stage picked a hold cell.

What failed or went unchecked
-----------------------------

- The aim of halving the skew was not met: 109.6 to 90.6 ps at SS in H3. The spread inside each branch, from the last
  branch buffers' long wires, is left; a fix needs another level of buffers below the builder's last branch buffers,
  balanced by wire length, or a tree builder setting for it.
- Nothing was routed or extracted, so the figures are placement estimates and may move by 20 ps or more at routing.
  R14's placement (calibrated wire RC) was not run.
- The hold cells were not checked through routing, sign-off (slew, DRC, LVS) or the ECO, whose hold repair still uses
  ``BUFx2``. The platform bars every ``xp67`` cell; why it bars the hold cells was not found.
- H3 differed from the committed tree in one point: its port-register moves also pulled 99 registers that were more
  than 20 ps ahead of the mean back towards it, where H4 moved one. H4 ran the committed state, with the hold cells;
  two lines of ``flow/cts.tcl`` (an unused timing query and a blank line) were removed after it. The split of H4's
  3,694 hold cells by cell was not counted.
- The classification of hold endpoints used the flow's SDC (``test_se`` free) and placement estimates, not sign-off's
  modes.
