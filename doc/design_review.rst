Fuengirola-IRC design review
============================

The plan was reviewed before design work by reviewers who had no part in it and read only the requirements and the
plan. A second reading of the plan and the requirements later gave five more cases (SR-1 to SR-5). Each row gives the
failing case, its severity, the fix and the test or run that covers it. Bench runs are named by their plusargs
(``+test=NAME``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A random start, or a reset in mid guard period, leaves random or partial sums in the lane regfiles and
       covariance copies, which decay only after thousands of folds.
     - high
     - One valid flag a subband in each lane regfile and covariance copy, and one for the weight store, cleared by
       reset. An empty subband reads as zero and its first write replaces.
     - ``resets`` (reset in mid guard period and mid fold, then a slot against the model); gate-level runs from
       random and all-ones starts in sign-off
   * - DR-2
     - All-ones start with a minimum reset: the clock gates close at the first edge and the registers behind them
       never see reset, so stale valid bits give extra layer beats.
     - high
     - Every gate enable is ORed with its domain's synchronized reset.
     - ``resets`` (reset during a solve); gate-level runs from an all-ones start in sign-off
   * - DR-3
     - A synchronized AHB reset keeps the slave in reset for two cycles after the fabric releases it, so the first
       transfer is lost.
     - high
     - ``ahb_hresetn`` is timed as an AHB input and used directly as the AHB domain's synchronous reset.
     - ``resets`` (write and read back in the first ``hclk`` cycle after ``ahb_hresetn`` rises)
   * - DR-4
     - A core reset alone after NUM_RB = 136 returns the core to 137 while the register reads 136. An AHB reset in
       mid transfer can deliver a mix of old and reset bits.
     - medium
     - The held word loads only while the handshake is idle. After either reset the AHB side sends the whole
       configuration again. The core clamps and flags out-of-range fields.
     - ``resets``, ``reset_sweep`` (``ahb_hresetn`` and ``rst_n`` in each cycle of a transfer)
   * - DR-5
     - A core reset while the precoder streams blanks ``dl_out`` for about 17 words of another block's traffic.
     - medium
     - The pass-through registers have no reset and no clock gate.
     - every run checks ``dl_out`` against ``dl_in`` two cycles earlier, through resets in ``resets``
   * - DR-6
     - With layer-major weight words a two-word weight register forces 12 cycles a subcarrier.
     - high
     - Beam-major weight words and a fixed lane schedule that needs at most two words at once.
     - ``workload`` (``re_cycles`` over a slot with every RB change)
   * - DR-7
     - The pivot loop waits on two dependent lane passes and reaches 18 to 20 cycles.
     - medium
     - The lanes pre-form a_j+2,j conj(a_j+1,j) and apply Y2_j in one priority pass of at most 7 cycles.
     - RTL assertion of at most 18 cycles in every run that solves
   * - DR-8
     - The last subband sums fewer samples, so its covariance is 2.5 dB (NUM_RB 137) to 12 dB (NUM_RB 129) low.
     - medium
     - The fold scales each subband's sum by the reciprocal of its sample count.
     - ``numrb136``, ``numrb129`` against the model; the model's self-test of equal diagonals
   * - DR-9
     - The units in their smallest ASAP7 form reach about 74,000 cells, so the planned core starts at 61%.
     - medium
     - Only control state resets, three-multiplier complex products, five register-file read ports, and a core sized
       from the first full-size synthesis.
     - first synthesis and floorplan in the run records
   * - DR-10
     - With ``test_se`` held at 1 in the flow's SDC, shift paths behind the clock gates get no hold repair.
     - medium
     - The flow's SDC leaves ``test_se`` and ``test_mode`` free. Only the sign-off modes hold them.
     - sign-off timing in ``shift`` at the fast corner; the floorplan check of the flow's SDC
   * - DR-11
     - A reserved-tag beat inside a guard period starts a fold.
     - low
     - A reserved beat changes no phase, count or fold.
     - ``errors``
   * - DR-12
     - A short estimate count leaves the last RB's words holding the previous slot's weights, which the solve reads
       as H.
     - low
     - An RB with fewer than four estimate beats is missing and gets zero weights.
     - ``errors``
   * - DR-13
     - The kit's RAM models OR each write into the old word, so the in-place overwrite of H by W reads back wrong.
     - low
     - Behavioural models of the three macros are written for the project.
     - every bench run, and gate-level runs in sign-off, use those models
   * - DR-14
     - The AHB input list adds to 59 bits, not 57.
     - low
     - Port table corrected, AHB ports constrained by name pattern.
     - the floorplan check's port counts by interface, against the interface description's table

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-1
     - The fold R_new = S/N + (1 - 2^-k) R_old has a steady-state gain of 2^k, so at k = 8 the covariance converges
       to 256 times the true one and the weights depend on k.
     - high
     - The fold is R_new = R_old + rne(M - R_old, k), with the first fold into an empty subband storing M, so the
       gain is one.
     - ``manyfold``; the model's self-test against the true covariance, which fails with the old formula
   * - SR-2
     - Sign-off mode ``shift`` holds ``test_se`` at 1, so no scan path behind a clock gate is timed in either
       sign-off mode.
     - medium
     - Sign-off edits the gates' timing views so that a gate held open passes the clock edge, so its ``shift`` mode
       does time the shift paths behind the gates; it leaves the scan enable pins untimed, since they are constant
       there. A project run, ``make shift-gated-sta``, times both with ``test_se`` free and the stock views.
     - handled in the flow; see the README for the routed figures
   * - SR-3
     - Four strong layers over a weak interference block. An update with a reciprocal Y2_j that is good to about
       2^-14 factors A with pivot j off by that fraction, tens of units at a pivot near 2^22, and the error drives
       the weak pivots negative. A product narrowed to 24 bits with one exponent an RB would also underflow there.
       Even with an exact reciprocal, entries and q of 24 bits leave each update of a strong pivot off by up to 2.5
       units, which at DIAG_LOAD 1 clamps weak pivots of a few units and ruins the layers. Where the channels are
       concentrated on their own beams, two beams see nearly the same strong layer and the weak pivots fall to
       2^-23 of the largest diagonal. With 28-bit entries, a reciprocal good to 2^-22 and four bits of a strong
       pivot dropped by its normalization, about one draw in 35 of that case then clamps a pivot or saturates the
       back substitution. A back substitution that keeps each row's weights at the scale of its own pivot holds a
       strong pivot's weights only below 2^(-11 - e_r), while an MMSE weight is bounded by the load, up to
       1/(16 sqrt(DIAG_LOAD)): two layers that differ by a few percent on a strong beam saturate S and W there.
     - high
     - The pivot unit normalizes d by an even left shift, so no bit of it is lost, and completes the series of the
       seed's residual to the third order, so Y2_j lies within 0.87 units of 2^57 / n. The product is shifted by
       30 - z_j, from the pivot's own normalization, before it is narrowed, and scaled by Y2_j after. The solve
       entries, q, T, Z, S, W and the lane operands are s30, with A formed so that its largest diagonal lies in
       [2^28, 2^29). The back substitution holds S and W of row i at z'_i = max(z_i, 9 + e_r - p), with
       2^p <= sqrt(DIAG_LOAD), which keeps every weight of a positive semidefinite covariance at DIAG_LOAD >= 1
       below 2^27 in W (specification, section Substitution).
     - ``cholesky_range``, ``weak_pivots``, ``weak_pivots_clamp``, ``weak_pivots_range``, and
       ``beam_weak_pivots`` and ``close_layers`` (with layer bounds from floating-point solves and CLAMP_COUNT and
       SAT_COUNT of 0); the model's self-test of Y2 for every n, of three weak blocks under strong layers against a
       floating-point LDL^H, of four slots with a weak interferer, of draws of four slots at DIAG_LOAD 1 with
       uniform and with beam-concentrated channels against the floating-point MMSE-IRC and a floating-point solve
       of each RB's own F, and of close layers on strong beams at the reset's DIAG_LOAD and at DIAG_LOAD 1;
       ``scripts/weak_pivot_sweep.py`` over 10,000 draws with uniform channels and 100,000 with beam-concentrated
       ones
   * - SR-4
     - After a core reset a slot can start on reset values before the configuration has been sent again.
     - medium
     - After its reset the core keeps ``smp_ready`` low until a complete configuration has arrived.
     - ``resets`` (a beat offered in the first cycle after ``rst_n`` rises)
   * - SR-5
     - The beat that starts a fold also applies the new NUM_RB and k, so the fold's sample count and k are ambiguous.
     - medium
     - The configuration applies at the first guard beat of a slot, or at the first estimate beat if no guard period
       precedes it, and holds through the fold and the slot.
     - ``config_apply``
