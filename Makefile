# Fuengirola-IRC build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

BUILD := build/irc
export BUILD_DIR := $(BUILD)
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
OPENROAD := openroad -threads 8 -exit -no_init
YOSYS := yosys
STA := sta -no_init -no_splash -exit

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_SDC := constraints/irc_common.tcl constraints/irc_flow.sdc
MODE_SDC := constraints/irc_common.tcl constraints/irc_func.sdc constraints/irc_shift.sdc constraints/irc_flow.sdc

.PHONY: test function model-check synth floorplan place cts route eco ci early flow-checks check-floorplan check-floorplan-bad scan-shift scan-shift-bad outline \
  slice-map route final wire-rc-calibration xcheck xcheck-gate xcheck-bad pivot-loop pivot-loop-bad slvt-share slvt-share-bad check-slices check-slices-bad clock-report clock-report-bad shift-gated-sta shift-gated-sta-bad eco-route-check-bad own-checks signoff clean FORCE

# The test command of continuous integration
test: function model-check xcheck xcheck-bad pivot-loop-bad ci check-floorplan-bad

# Testbench, coverage and mutants on the RTL, in a folder of their own
function:
	@echo "== signoff run --only lock,design,bench,coverage,mutants"
	signoff run signoff/irc.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/function -j 8

# The reference model's own checks with the pivot unit over every pivot, and its failures on the fold with the old gain
# and on the back substitution at each row's own pivot scale
model-check:
	@mkdir -p $(BUILD)
	@echo "== model/selftest.py --every-pivot"
	python3 model/selftest.py --every-pivot
	@if python3 model/selftest.py --inject-gain > $(BUILD)/selftest_bad.log 2>&1; then \
	  echo "model/selftest.py passed the fold with the old gain"; exit 1; \
	else \
	  echo "model/selftest.py rejected the fold with the old gain, as it must"; \
	fi
	@echo "== model/selftest.py --inject-row-scale"
	@if python3 model/selftest.py --inject-row-scale > $(BUILD)/selftest_row_scale.log 2>&1; then \
	  echo "model/selftest.py passed the back substitution at each row's own pivot scale"; exit 1; \
	fi
	@grep -q '^FAIL close layers, vector case:' $(BUILD)/selftest_row_scale.log || { \
	  echo "model/selftest.py failed, but not on the close-layers vector case"; exit 1; }
	@echo "model/selftest.py rejected the back substitution at each row's own pivot scale, as it must"

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/3_5_slices.odb
place: $(BUILD)/4_4_detail_place.odb
cts: $(BUILD)/5_2_cts_repair.odb
route: $(BUILD)/6_2_detail_route.odb
ci: flow-checks check-floorplan early

# Content stamps: a stamp is rewritten, and so dated anew, only when the content of its file changes
$(STAMPS)/%.sha: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

# A stage's inputs: its script, the common setup, the settings files it sources, and the files given
inputs = $(patsubst %,$(STAMPS)/%.sha,$(1) flow/config.tcl flow/common.tcl \
  $(shell grep -o 'flow/settings/[a-z_]*\.tcl' $(1)) $(2))

# Run an OpenROAD script, keep its log, and show its progress lines
define openroad
	@mkdir -p $(LOGS)
	@echo "== $(1)"
	@/usr/bin/time -f "$(notdir $(basename $(1))): %e s wall, %M kB peak" -o $(LOGS)/$(notdir $(basename $(1))).time \
	  $(OPENROAD) $(1) > $(LOGS)/$(notdir $(basename $(1))).log 2>&1; status=$$?; \
	  grep -E '^([a-z_]+:|checkpoint|[a-z_]+ (core|ahb)_clk)|ERROR|^Error' $(LOGS)/$(notdir $(basename $(1))).log; \
	  if [ $$status -ne 0 ]; then echo "$(1) failed, see $(LOGS)/$(notdir $(basename $(1))).log"; fi; exit $$status
endef

# Synthesis
$(BUILD)/synth.v: $(call inputs,flow/synth.tcl,$(RTL) design.json flow/clock_gate_map.v flow/unit_table.py)
	@mkdir -p $(LOGS)
	@echo "== flow/synth.tcl"
	/usr/bin/time -f "synth: %e s wall, %M kB peak" -o $(LOGS)/synth.time $(YOSYS) -q -l $(LOGS)/synth.log -c flow/synth.tcl
	python3 flow/unit_table.py $(BUILD)/reports/synth_hierarchy.json $(BUILD)/reports/synth_units.txt \
	  $$(sed -n "s/^set synth_report_depth //p" flow/settings/synth.tcl)

# Scan flops
$(BUILD)/2_scan.odb: $(call inputs,flow/scan.tcl,$(BUILD)/synth.v)
	$(call openroad,flow/scan.tcl)

# The outline is derived once, from the first full-size scan netlist, and then kept: run 'make outline' to derive it again
flow/outline.tcl: | $(BUILD)/2_scan.odb
	$(call openroad,flow/derive_outline.tcl)

outline: $(BUILD)/2_scan.odb
	$(call openroad,flow/derive_outline.tcl)

# Floorplan
$(BUILD)/3_1_floorplan.odb: $(call inputs,flow/floorplan.tcl,$(BUILD)/2_scan.odb flow/outline.tcl)
	$(call openroad,flow/floorplan.tcl)

$(BUILD)/3_2_macros.odb: $(call inputs,flow/macros.tcl,$(BUILD)/3_1_floorplan.odb)
	$(call openroad,flow/macros.tcl)

$(BUILD)/3_3_pdn.odb: $(call inputs,flow/pdn.tcl,$(BUILD)/3_2_macros.odb)
	$(call openroad,flow/pdn.tcl)

$(BUILD)/3_4_pins.odb: $(call inputs,flow/pins.tcl,$(BUILD)/3_3_pdn.odb)
	$(call openroad,flow/pins.tcl)

# The slice map is committed: it is written when missing, and again by 'make slice-map' after a change of registers,
# macros or pins
flow/slice_map.tsv: | $(BUILD)/3_4_pins.odb
	$(call openroad,flow/gen_slice_map.tcl)

slice-map: $(BUILD)/3_4_pins.odb
	$(call openroad,flow/gen_slice_map.tcl)

$(BUILD)/3_5_slices.odb: $(call inputs,flow/slices.tcl,$(BUILD)/3_4_pins.odb flow/slice_map.tsv)
	$(call openroad,flow/slices.tcl)

# Placement
$(BUILD)/4_1_global_place.odb: $(call inputs,flow/global_place.tcl,$(BUILD)/3_5_slices.odb $(FLOW_SDC))
	$(call openroad,flow/global_place.tcl)

# Scan chains stitched by placement, and the test control trees; the stage also writes the chain file
$(BUILD)/4_2_scan_chains.odb: $(call inputs,flow/scan_chains.tcl,$(BUILD)/4_1_global_place.odb)
	$(call openroad,flow/scan_chains.tcl)

$(BUILD)/4_3_repair.odb: $(call inputs,flow/repair.tcl,$(BUILD)/4_2_scan_chains.odb $(FLOW_SDC))
	$(call openroad,flow/repair.tcl)

$(BUILD)/4_4_detail_place.odb: $(call inputs,flow/detail_place.tcl,$(BUILD)/4_3_repair.odb $(FLOW_SDC) flow/slice_map.tsv scripts/check_slices.tcl)
	$(call openroad,flow/detail_place.tcl)

# Clock tree
$(BUILD)/5_1_cts.odb: $(call inputs,flow/cts.tcl,$(BUILD)/4_4_detail_place.odb $(FLOW_SDC))
	$(call openroad,flow/cts.tcl)

$(BUILD)/5_2_cts_repair.odb: $(call inputs,flow/cts_repair.tcl,$(BUILD)/5_1_cts.odb $(FLOW_SDC) flow/corners.tcl)
	$(call openroad,flow/cts_repair.tcl)

# Routing
$(BUILD)/6_1_global_route.odb: $(call inputs,flow/global_route.tcl,$(BUILD)/5_2_cts_repair.odb $(FLOW_SDC) flow/corners.tcl)
	$(call openroad,flow/global_route.tcl)

# Detailed routing runs alone, so it takes more threads; the count is fixed, since the result depends on it. The
# router runs on jemalloc: its first pass grew with its progress, not its thread count (14.6 GB at 10% of the die
# at 12 threads, 13.7 at 8, on run R13's global routing), to a 47.5 GB peak in run R14, the pattern of freed worker
# memory that glibc's arenas keep. A missing library stops the stage rather than routing on the other allocator.
JEMALLOC := /usr/lib/x86_64-linux-gnu/libjemalloc.so.2
ROUTER = $(if $(wildcard $(JEMALLOC)),env LD_PRELOAD=$(JEMALLOC) openroad -threads 12 -exit -no_init,$(error $(JEMALLOC) is missing: apt-get install libjemalloc2))
$(BUILD)/6_2_detail_route.odb: private OPENROAD = $(ROUTER)
$(BUILD)/6_2_detail_route.odb: $(call inputs,flow/detail_route.tcl,$(BUILD)/6_1_global_route.odb)
	$(call openroad,flow/detail_route.tcl)

# Timing ECO on the extracted routed design, then detailed routing of the nets that it changed, in two rounds: the
# second repairs the first round's routing with smaller margins (flow/settings/eco2.tcl). The ECO's timing session and
# the router each take most of the machine's memory, so they run as stages of their own.
eco: $(BUILD)/6_2_eco2_route.odb

ECO_FILES := flow/eco.tcl flow/eco_round.tcl flow/eco_swaps.tcl flow/eco_extract.tcl flow/eco_clock_slew.tcl flow/spef_drop_nets.py \
  $(shell grep -o 'flow/settings/[a-z_]*\.tcl' flow/eco.tcl flow/eco_extract.tcl | cut -d: -f2) $(FLOW_SDC) flow/corners.tcl
ECO_ROUTE_FILES := flow/eco_route.tcl flow/eco_route_round.tcl flow/eco_round.tcl flow/eco_route_check.tcl \
  flow/eco_route_check_run.tcl $(shell grep -ho 'flow/settings/[a-z_]*\.tcl' flow/eco_route.tcl flow/eco_route_round.tcl | sort -u)

$(BUILD)/6_2_eco.odb: $(call inputs,flow/eco.tcl,$(BUILD)/6_2_detail_route.odb $(ECO_FILES))
	$(call openroad,flow/eco_extract.tcl)
	$(call openroad,flow/eco_clock_slew.tcl)
	$(call openroad,flow/eco.tcl)
	$(call openroad,flow/eco_swaps.tcl)

# The ECO's routing starts at the router's 12 threads; a small change, routed beside the held wires, sets its own count
# (flow/settings/eco_route.tcl)
$(BUILD)/6_2_eco_route.odb: private OPENROAD = $(ROUTER)
$(BUILD)/6_2_eco_route.odb: $(call inputs,flow/eco_route.tcl,$(BUILD)/6_2_eco.odb $(ECO_ROUTE_FILES))
	$(call openroad,flow/eco_route.tcl)

$(BUILD)/6_2_eco2.odb: $(call inputs,flow/eco2.tcl,$(BUILD)/6_2_eco_route.odb flow/eco2_swaps.tcl flow/eco2_extract.tcl \
  flow/eco2_clock_slew.tcl $(ECO_FILES))
	$(call openroad,flow/eco2_extract.tcl)
	$(call openroad,flow/eco2_clock_slew.tcl)
	$(call openroad,flow/eco2.tcl)
	$(call openroad,flow/eco2_swaps.tcl)

$(BUILD)/6_2_eco2_route.odb: private OPENROAD = $(ROUTER)
$(BUILD)/6_2_eco2_route.odb: $(call inputs,flow/eco2_route.tcl,$(BUILD)/6_2_eco2.odb $(ECO_ROUTE_FILES))
	$(call openroad,flow/eco2_route.tcl)

$(BUILD)/6_3_fill.odb: $(call inputs,flow/fill.tcl,$(BUILD)/6_2_eco2_route.odb)
	$(call openroad,flow/fill.tcl)

# Final views, extraction and timing of the routed database
$(BUILD)/final.odb: $(call inputs,flow/final_report.tcl,$(BUILD)/6_3_fill.odb $(FLOW_SDC) flow/corners.tcl)
	$(call openroad,flow/final_report.tcl)

$(BUILD)/final.def $(BUILD)/final.v $(BUILD)/final_slow.spef $(BUILD)/final_fast.spef: $(BUILD)/final.odb

# GDS stream-out
$(BUILD)/final.gds: $(call inputs,flow/gds.py,$(BUILD)/final.def)
	@mkdir -p $(LOGS)
	@echo "== flow/gds.py"
	$${PYTHON_EXE:-python3} flow/gds.py $(BUILD)/final.def $@ | tee $(LOGS)/gds.log

final: $(BUILD)/final.gds

# Wire RC calibration of the timing ECO's estimates, on the routed and extracted design (flow/settings/eco.tcl)
wire-rc-calibration: $(BUILD)/final.odb
	@echo "== scripts/wire_rc_calibration.tcl and .py on $<"
	CALIB_ODB=$< CALIB_SPEF=$(BUILD)/final_slow.spef CALIB_DIR=$(BUILD)/wire_rc $(OPENROAD) scripts/wire_rc_calibration.tcl
	python3 scripts/wire_rc_calibration.py $(BUILD)/wire_rc/calib.tsv $(BUILD)/final_slow.spef

# Checks on the globally placed design: endpoints, constraints, macros and supplies, then the floorplan and scan targets
flow-checks: $(BUILD)/4_2_scan_chains.odb
	$(call openroad,flow/ci_checks.tcl)
	@echo "== SDC objects"
	for mode in func shift flow; do SDC_MODE=$$mode $(STA) flow/sdc_objects.tcl || exit 1; done

check-floorplan: $(BUILD)/4_2_scan_chains.odb
	@echo "== scripts/check_floorplan.tcl"
	CHECK_ODB=$(BUILD)/4_2_scan_chains.odb CHECK_FLOORPLAN_ODB=$(BUILD)/3_5_slices.odb $(OPENROAD) scripts/check_floorplan.tcl

# Constraints and taps of the globally placed design, against the sign-off limits
early: $(BUILD)/4_2_scan_chains.odb
	@echo "== signoff run --early"
	signoff run signoff/irc.toml --early $< --out $(BUILD)/early

# Scan shift through every chain on the placed netlist
SCAN_ODB ?= $(BUILD)/4_4_detail_place.odb
scan-shift: $(SCAN_ODB)
	@echo "== scripts/scan_shift.tcl on $(SCAN_ODB)"
	SCAN_ODB=$(SCAN_ODB) SCAN_CHAINS=flow/scan_chains.tsv $(OPENROAD) scripts/scan_shift.tcl

# The shift simulation must reject a chain file with one flop left out, on that chain alone
scan-shift-bad: $(SCAN_ODB)
	@echo "== scripts/scan_shift.tcl with a flop left out of chain 3"
	@mkdir -p $(BUILD)/scan_shift_bad
	awk -F'\t' '!($$1 == "flop" && $$2 == 3 && $$3 == 100)' flow/scan_chains.tsv > $(BUILD)/scan_shift_bad/scan_chains.tsv
	@if SCAN_ODB=$(SCAN_ODB) SCAN_CHAINS=$(BUILD)/scan_shift_bad/scan_chains.tsv SCAN_WORK=$(BUILD)/scan_shift_bad \
	  $(OPENROAD) scripts/scan_shift.tcl | tee $(BUILD)/scan_shift_bad/scan_shift.log; then \
	  echo "scan_shift passed a chain file with a flop left out"; exit 1; \
	fi
	@if [ "$$(grep -c '^scan_shift: FAIL chain' $(BUILD)/scan_shift_bad/scan_shift.log)" != 1 ] || \
	  ! grep -q '^scan_shift: FAIL chain 3:' $(BUILD)/scan_shift_bad/scan_shift.log; then \
	  echo "scan_shift failed, but not on chain 3 alone"; exit 1; \
	fi
	@echo "scan_shift rejected chain 3 with a flop left out, as it must"

# The floorplan check must reject a floorplan with a turned macro, a stray pin, a missing halo, a broken chain and a
# pass-through register outside its edge column
check-floorplan-bad: $(BUILD)/4_2_scan_chains.odb
	@echo "== scripts/check_floorplan.tcl on tests/cases/floorplan_bad.tcl"
	$(OPENROAD) tests/cases/floorplan_bad.tcl
	@if CHECK_ODB=$(BUILD)/floorplan_bad.odb $(OPENROAD) scripts/check_floorplan.tcl; then \
	  echo "check_floorplan passed a bad floorplan"; exit 1; \
	else \
	  echo "check_floorplan rejected the bad floorplan, as it must"; \
	fi

# Four-state reset simulation on the RTL, as Yosys elaborates it, and on the synthesized netlist
xcheck:
	@echo "== scripts/xcheck.py on the RTL"
	python3 scripts/xcheck.py --work $(BUILD)/xcheck_rtl

xcheck-gate: $(BUILD)/synth.v
	@echo "== scripts/xcheck.py on $(BUILD)/synth.v"
	python3 scripts/xcheck.py --netlist $(BUILD)/synth.v --work $(BUILD)/xcheck_gate

# The reset simulation must reject the front end with the reset of the smp_ready register removed
xcheck-bad:
	@echo "== scripts/xcheck.py with the reset of ready_q removed"
	@mkdir -p $(BUILD)/xcheck_bad
	sed "/ready_q <= 1'b0;/d" rtl/irc_front.sv > $(BUILD)/xcheck_bad/irc_front.sv
	@if cmp -s rtl/irc_front.sv $(BUILD)/xcheck_bad/irc_front.sv; then echo "no reset of ready_q to remove"; exit 1; fi
	@if python3 scripts/xcheck.py --replace rtl/irc_front.sv=$(BUILD)/xcheck_bad/irc_front.sv --work $(BUILD)/xcheck_bad \
	  | tee $(BUILD)/xcheck_bad/xcheck.log; then \
	  echo "xcheck passed a front end without the reset of ready_q"; exit 1; \
	fi
	@if ! grep -q '^xcheck: FAIL rtl: .*smp_ready unknown' $(BUILD)/xcheck_bad/xcheck.log; then \
	  echo "xcheck failed, but not on smp_ready"; exit 1; \
	fi
	@echo "xcheck rejected the front end without the reset of ready_q, as it must"

# Every pivot loop of the workload's full solve
pivot-loop:
	@echo "== scripts/pivot_loop.py"
	python3 scripts/pivot_loop.py --work $(BUILD)/pivot_loop

# The pivot loop check must reject a trace with one write-back three cycles late
pivot-loop-bad: pivot-loop
	@echo "== scripts/pivot_loop.py on a trace with one write-back three cycles late"
	@mkdir -p $(BUILD)/pivot_loop_bad
	awk '$$3 == "next" && ++n == 100 {$$2 = $$2 + 3} 1' $(BUILD)/pivot_loop/trace.txt > $(BUILD)/pivot_loop_bad/trace.txt
	@if python3 scripts/pivot_loop.py --trace $(BUILD)/pivot_loop_bad/trace.txt | tee $(BUILD)/pivot_loop_bad/pivot_loop.log; then \
	  echo "pivot_loop passed a loop of 19 cycles"; exit 1; \
	fi
	@if ! grep -q '^pivot_loop: FAIL .*loop 19 cycles, over 18' $(BUILD)/pivot_loop_bad/pivot_loop.log; then \
	  echo "pivot_loop failed, but not on the late write-back"; exit 1; \
	fi
	@echo "pivot_loop rejected the late write-back, as it must"

# Every bench run again with the design at four lanes, which the sign-off bench may not set
.PHONY: bench-lanes4 bench-lanes4-bad
test: bench-lanes4 bench-lanes4-bad

bench-lanes4:
	@echo "== scripts/bench_lanes.py at 4 lanes"
	python3 scripts/bench_lanes.py --lanes 4 --work $(BUILD)/bench_lanes4

# The runs at four lanes must fail on the front end with data beats counted from the port again, in back_to_back alone
bench-lanes4-bad:
	@echo "== scripts/bench_lanes.py at 4 lanes, data beats counted from their acceptance at the port"
	@mkdir -p $(BUILD)/bench_lanes4_bad
	@if python3 scripts/bench_lanes.py --lanes 4 --work $(BUILD)/bench_lanes4_bad --replace rtl/irc_front.sv \
	  "layers_pending + {2'd0, take_data} - {2'd0, layer_out};" \
	  "layers_pending + {2'd0, accept_in & (smp_tag == TAG_DATA)} - {2'd0, layer_out};" \
	  | tee $(BUILD)/bench_lanes4_bad/bench_lanes.log; then \
	  echo "bench_lanes passed the front end that hangs on a one-beat estimate set"; exit 1; \
	fi
	@if ! grep -q '^bench_lanes: FAIL: 1 of 12 runs failed at 4 lanes: test=back_to_back$$' $(BUILD)/bench_lanes4_bad/bench_lanes.log; then \
	  echo "bench_lanes failed, but not on back_to_back alone"; exit 1; \
	fi
	@echo "bench_lanes rejected the front end that hangs, as it must"

# The runs at three lanes must fail on a fold that leaves a copied subband unwritten, in manyfold alone and only
# once its case fold_copy has started, because no other case combines RBs of a copied subband
.PHONY: bench-fold-copy-bad
test: bench-fold-copy-bad

bench-fold-copy-bad:
	@echo "== scripts/bench_lanes.py at 3 lanes, the fold's copy writes dropped"
	@mkdir -p $(BUILD)/bench_fold_copy_bad
	@if python3 scripts/bench_lanes.py --lanes 3 --work $(BUILD)/bench_fold_copy_bad --replace rtl/irc_fold.sv \
	  "copy_read <= read_now & (state == COPY);" \
	  "copy_read <= read_now & (state != COPY);" \
	  | tee $(BUILD)/bench_fold_copy_bad/bench_lanes.log; then \
	  echo "bench_lanes passed the fold that drops its copy writes"; exit 1; \
	fi
	@if ! grep -q '^bench_lanes: FAIL: 1 of 12 runs failed at 3 lanes: test=manyfold$$' $(BUILD)/bench_fold_copy_bad/bench_lanes.log; then \
	  echo "bench_lanes failed, but not on manyfold alone"; exit 1; \
	fi
	@if ! awk '/^PASS fold_copy: case fold_copy starts/ {seen = 1} /^ERROR/ {if (seen) caught = 1; else early = 1} \
	  END {exit !(caught && !early)}' "$(BUILD)/bench_fold_copy_bad/test=manyfold.log"; then \
	  echo "manyfold failed, but not in its case fold_copy"; exit 1; \
	fi
	@echo "bench_lanes rejected the fold that drops its copy writes, as it must"

# The bench at three lanes on an earlier solve, taken from the repository's history with its macros and model and run
# on its own model's vectors, with the current bench and case generator: it must fail in cholesky_range alone, only
# once the given case has started, and on that case's layer bounds. $(1) commit, $(2) work folder, $(3) case.
# Targets built on it read the history, so they stay out of make test, whose checkout may be shallow.
define bench_old_solve
	@git cat-file -e '$(1)^{commit}' || { echo "commit $(1) is not in this checkout"; exit 1; }
	@mkdir -p $(2)
	rm -rf $(2)/design.json $(2)/rtl $(2)/tb $(2)/model $(2)/tests
	git archive $(1) design.json rtl tb/macros model/irc_model.py tests/cases | tar -x -C $(2)
	cp tb/irc_tb.sv $(2)/tb/
	cp model/gen_cases.py $(2)/model/
	cd $(2) && python3 model/gen_cases.py $(3)
	@if (cd $(2) && python3 $(CURDIR)/scripts/bench_lanes.py --lanes 3 --work bench) | tee $(2)/bench_lanes.log; then \
	  echo "bench_lanes passed the solve of $(1)"; exit 1; \
	fi
	@if ! grep -q '^bench_lanes: FAIL: 1 of 12 runs failed at 3 lanes: test=cholesky_range$$' $(2)/bench_lanes.log; then \
	  echo "bench_lanes failed, but not on cholesky_range alone"; exit 1; \
	fi
	@if ! awk '/^PASS $(3): case $(3) starts/ {seen = 1} /^ERROR/ {if (seen) caught = 1; else early = 1} \
	  END {exit !(caught && !early)}' "$(2)/bench/test=cholesky_range.log"; then \
	  echo "cholesky_range failed, but not in its case $(3)"; exit 1; \
	fi
	@if ! grep -q "$(3): .* layer values outside the float solve's bounds" "$(2)/bench/test=cholesky_range.log"; then \
	  echo "$(3) failed, but not on the layer bounds"; exit 1; \
	fi
	@echo "bench_lanes rejected the solve of $(1), as it must"
endef

# The s28 solve of db0e65a fails case beam_weak_pivots, although that RTL matches its own model's vectors
.PHONY: bench-beam-pivots-bad bench-close-layers-bad
bench-beam-pivots-bad:
	@echo "== scripts/bench_lanes.py at 3 lanes on the s28 solve of db0e65a, with its own model's vectors"
	$(call bench_old_solve,db0e65a,$(BUILD)/bench_beam_pivots_bad,beam_weak_pivots)

# The s30 solve as committed at 2fc5cfc (RTL of d04395d), which holds each back-substitution row at its own pivot's
# scale, fails case close_layers
bench-close-layers-bad:
	@echo "== scripts/bench_lanes.py at 3 lanes on the s30 solve of 2fc5cfc, with its own model's vectors"
	$(call bench_old_solve,2fc5cfc,$(BUILD)/bench_close_layers_bad,close_layers)

# SLVT share of the standard cells, on the final database unless SLVT_ODB names another
SLVT_ODB ?= $(BUILD)/final.odb
slvt-share:
	@echo "== scripts/slvt_share.tcl on $(SLVT_ODB)"
	SLVT_ODB=$(SLVT_ODB) $(OPENROAD) scripts/slvt_share.tcl

# The share check must reject a placed database with every second LVT logic cell swapped to SLVT
slvt-share-bad: $(BUILD)/4_4_detail_place.odb
	@echo "== scripts/slvt_share.tcl on $< with every second LVT logic cell swapped to SLVT"
	@mkdir -p $(BUILD)/slvt_share_bad
	SLVT_SWAP_ODB=$< SLVT_SWAP_OUT=$(BUILD)/slvt_share_bad/swapped.odb $(OPENROAD) scripts/slvt_share_swap.tcl
	@if SLVT_ODB=$(BUILD)/slvt_share_bad/swapped.odb $(OPENROAD) scripts/slvt_share.tcl \
	  | tee $(BUILD)/slvt_share_bad/slvt_share.log; then \
	  echo "slvt_share passed a database with half its logic cells SLVT"; exit 1; \
	fi
	@if ! grep -q '^slvt_share: FAIL .* over 25' $(BUILD)/slvt_share_bad/slvt_share.log; then \
	  echo "slvt_share failed, but not on the SLVT share"; exit 1; \
	fi
	@echo "slvt_share rejected the database with half its logic cells SLVT, as it must"

# Slice placement on any database: every slice register within 1 um of its map position
SLICE_ODB ?= $(BUILD)/final.odb
check-slices: $(SLICE_ODB)
	@echo "== scripts/check_slices.tcl on $(SLICE_ODB)"
	CHECK_ODB=$(SLICE_ODB) $(OPENROAD) scripts/check_slices.tcl

# The slice check must reject a placement with one lane register moved 3 um
check-slices-bad: $(BUILD)/4_4_detail_place.odb
	@echo "== scripts/check_slices.tcl on tests/cases/slices_bad.tcl"
	$(OPENROAD) tests/cases/slices_bad.tcl
	@if CHECK_ODB=$(BUILD)/slices_bad.odb $(OPENROAD) scripts/check_slices.tcl; then \
	  echo "check_slices passed a moved slice register"; exit 1; \
	else echo "check_slices rejected the moved register, as it must"; fi

# Insertion delay, skew, port registers and clock-pin slew of the built tree, by mode and corner
CLOCK_ODB ?= $(BUILD)/final.odb
CLOCK_SPEF ?= $(if $(filter $(BUILD)/final.odb,$(CLOCK_ODB)),$(BUILD)/final_slow.spef)
clock-report: $(CLOCK_ODB)
	@echo "== scripts/clock_report.tcl on $(CLOCK_ODB)"
	CLOCK_ODB=$(CLOCK_ODB) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_CORNERS="typical slow fast" $(OPENROAD) scripts/clock_report.tcl

# The clock report must reject the placed design, which has no tree
clock-report-bad: $(BUILD)/4_4_detail_place.odb
	@mkdir -p $(BUILD)/clock_report_bad
	@if CLOCK_ODB=$< CLOCK_MODES=func CLOCK_CORNERS=slow CLOCK_WORK=$(BUILD)/clock_report_bad \
	  CLOCK_REPORT=$(BUILD)/clock_report_bad/report.txt $(OPENROAD) scripts/clock_report.tcl | tee $(BUILD)/clock_report_bad/log; then \
	  echo "clock_report passed a design without a clock tree"; exit 1; fi
	@grep -q 'no tree' $(BUILD)/clock_report_bad/log || { echo "clock_report failed, but not for the missing tree"; exit 1; }
	@echo "clock_report rejected the placed design without a tree, as it must"

# Shift paths behind the clock gates and the scan enable pins, with the scan enable free
GATED_ODB ?= $(BUILD)/final.odb
GATED_SPEF ?= $(if $(filter $(BUILD)/final.odb,$(GATED_ODB)),$(BUILD)/final_slow.spef)
shift-gated-sta: $(GATED_ODB)
	@echo "== scripts/shift_gated_sta.tcl on $(GATED_ODB)"
	GATED_ODB=$(GATED_ODB) GATED_SPEF=$(GATED_SPEF) $(OPENROAD) scripts/shift_gated_sta.tcl

# The gated shift timing must reject a hold uncertainty of 40 ps
shift-gated-sta-bad: $(GATED_ODB)
	@mkdir -p $(BUILD)/shift_gated_bad
	@if GATED_ODB=$(GATED_ODB) GATED_SPEF=$(GATED_SPEF) GATED_SDC=tests/cases/shift_gated_bad.sdc GATED_WORK=$(BUILD)/shift_gated_bad \
	  GATED_REPORT=$(BUILD)/shift_gated_bad/report.txt $(OPENROAD) scripts/shift_gated_sta.tcl; then \
	  echo "shift_gated_sta passed a 40 ps hold uncertainty"; exit 1; \
	else echo "shift_gated_sta rejected the 40 ps hold uncertainty, as it must"; fi

# The project's own checks on the final design, each with its failing case
OWN_CHECKS := xcheck xcheck-bad xcheck-gate pivot-loop pivot-loop-bad slvt-share slvt-share-bad check-slices check-slices-bad \
  clock-report clock-report-bad shift-gated-sta shift-gated-sta-bad scan-shift scan-shift-bad
own-checks: $(BUILD)/final.gds
	@status=0; for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check SCAN_ODB=$(BUILD)/final.odb || { echo "own check $$check FAILED"; status=1; }; \
	done; exit $$status

# Sign-off: the whole flow from the checkout, then the project's own checks beside every check of the sign-off
# command. The own checks' output is kept in $(BUILD)/own_checks.log and shown after the sign-off run; the target
# fails if either fails. SIGNOFF_ARGS=--record renews runs/signoff.csv.
signoff: $(BUILD)/final.gds
	@status=0; \
	$(MAKE) --no-print-directory own-checks > $(BUILD)/own_checks.log 2>&1 & own=$$!; \
	echo "== signoff run signoff/irc.toml, with the own checks beside it"; \
	/usr/bin/time -f "signoff: %e s wall, %M kB peak" -o $(LOGS)/signoff.time \
	  signoff run signoff/irc.toml -D build=$(BUILD) --out $(BUILD)/signoff -j 8 $(SIGNOFF_ARGS) || status=1; \
	if wait $$own; then own_status=passed; else own_status=FAILED; status=1; fi; \
	echo "== own checks ($(BUILD)/own_checks.log)"; cat $(BUILD)/own_checks.log; \
	echo "own checks $$own_status"; exit $$status

clean:
	rm -rf $(BUILD)

# Layout picture of the final design: cells by unit, macros and pin groups
.PHONY: picture
picture: $(BUILD)/final.png

$(BUILD)/final.png: $(BUILD)/final.def scripts/layout_map_png.py
	@echo "== scripts/layout_map_png.py on $<"
	$${PYTHON_EXE:-python3} scripts/layout_map_png.py $< $@

# Phase clock gates on every bench run, by hierarchical reference, which the sign-off bench may not use
.PHONY: clock-gates clock-gates-bad
test: clock-gates clock-gates-bad
OWN_CHECKS += clock-gates clock-gates-bad eco-route-check-bad

# The check after the ECO's routing (flow/eco_route_check.tcl) must pass the routed design as it stands and find the
# short when one net's wire is added to another's
eco-route-check-bad: $(BUILD)/final.odb
	@echo "== flow/eco_route_check_bad.tcl on $<"
	@mkdir -p $(BUILD)/eco_route_check_bad
	ECO_CHECK_ODB=$< $(OPENROAD) flow/eco_route_check_bad.tcl | tee $(BUILD)/eco_route_check_bad/check.log
	@grep -q '^eco_route_check_bad: the check found the short, as it must' $(BUILD)/eco_route_check_bad/check.log

clock-gates:
	@echo "== scripts/clock_gates.py on every bench run"
	python3 scripts/clock_gates.py --work $(BUILD)/clock_gates

# The gate check must reject the solve engine's gate held open, the mutant that sign-off's bench cannot observe
clock-gates-bad:
	@echo "== scripts/clock_gates.py with the solve engine's gate enable stuck at 1"
	@mkdir -p $(BUILD)/clock_gates_bad
	sed "s/(solve_start | solve_busy | solve_done | ~rst_n)/(solve_start | 1'b1 | solve_done | ~rst_n)/" \
	  rtl/irc_compute.sv > $(BUILD)/clock_gates_bad/irc_compute.sv
	@if cmp -s rtl/irc_compute.sv $(BUILD)/clock_gates_bad/irc_compute.sv; then echo "no solve gate enable to change"; exit 1; fi
	@if python3 scripts/clock_gates.py --work $(BUILD)/clock_gates_bad --runs workload \
	  --replace rtl/irc_compute.sv=$(BUILD)/clock_gates_bad/irc_compute.sv | tee $(BUILD)/clock_gates_bad/clock_gates.log; then \
	  echo "clock_gates passed a solve gate that never closes"; exit 1; \
	fi
	@if ! grep -q '^clock_gates: FAIL test=workload: FAIL cycle [0-9]*: solve engine clock rose outside the solve' \
	  $(BUILD)/clock_gates_bad/clock_gates.log; then \
	  echo "clock_gates failed, but not on the solve gate"; exit 1; \
	fi
	@echo "clock_gates rejected the solve gate that never closes, as it must"

# Hand-off views of the final routed database, in $(BUILD)/handoff. HANDOFF_SRC names another build folder whose final
# files are taken as they are, without a rule to remake them.
HANDOFF_SRC ?= $(BUILD)
HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff_work
HANDOFF_OPENROAD = /usr/bin/time -f "$(notdir $@) $*: %e s, peak %M kB" -a -o $(HANDOFF_WORK)/resources.txt openroad -threads 4 -exit -no_init
HANDOFF_SPEF_SOURCE = $(HANDOFF_SRC)/final_$(if $(filter ff,$(1)),fast,slow).spef
HANDOFF_VIEWS := $(HANDOFF)/gds/irc.gds $(HANDOFF)/lef/irc.lef $(HANDOFF)/netlist/irc.v $(HANDOFF)/netlist/irc_physical.v \
  $(HANDOFF)/netlist/irc_scan_chains.tsv $(foreach corner,ss ff,$(HANDOFF)/lib/irc_$(corner).lib) \
  $(foreach corner,ss tt ff,$(HANDOFF)/spef/irc_$(corner).spef $(HANDOFF)/sdc/irc_func_$(corner).sdc $(HANDOFF)/sdc/irc_shift_$(corner).sdc) \
  $(HANDOFF)/slices/slices.tcl $(HANDOFF)/slices/slice_map.tsv $(HANDOFF)/README.txt $(HANDOFF)/mean_arrival.tsv

.SECONDEXPANSION:

.PHONY: handoff views handoff-checks handoff-lef handoff-lef-bad handoff-liberty handoff-liberty-bad handoff-scan-shift \
  handoff-scan-shift-bad

handoff: $(HANDOFF_VIEWS)

$(HANDOFF)/gds/irc.gds: $(HANDOFF_SRC)/final.gds
	@mkdir -p $(@D)
	cp --reflink=auto $< $@

$(HANDOFF)/netlist/irc.v: $(HANDOFF_SRC)/final.v
	@mkdir -p $(@D)
	cp $< $@

# Abstract, netlist with physical cells, and the chain file checked against the database
$(HANDOFF)/lef/irc.lef: $(HANDOFF_SRC)/final.odb flow/handoff_views.tcl flow/scan_chains.tsv
	@mkdir -p $(@D) $(HANDOFF)/netlist $(HANDOFF_WORK)
	@echo "== flow/handoff_views.tcl on $<"
	HANDOFF_ODB=$< HANDOFF_DIR=$(HANDOFF_WORK)/views HANDOFF_CHAINS=flow/scan_chains.tsv $(HANDOFF_OPENROAD) \
	  flow/handoff_views.tcl > $(HANDOFF_WORK)/views.log 2>&1 || { tail -5 $(HANDOFF_WORK)/views.log; exit 1; }
	@grep '^handoff_views:' $(HANDOFF_WORK)/views.log
	mv $(HANDOFF_WORK)/views/irc_physical.v $(HANDOFF_WORK)/views/irc_scan_chains.tsv $(HANDOFF)/netlist/
	mv $(HANDOFF_WORK)/views/irc.lef $@

$(HANDOFF)/netlist/irc_physical.v $(HANDOFF)/netlist/irc_scan_chains.tsv: $(HANDOFF)/lef/irc.lef

# Parasitics by corner. The kit has one extraction rules set, so the final stage extracts once and the typical corner
# takes the same parasitics as the slow one.
$(HANDOFF)/spef/irc_%.spef: $$(call HANDOFF_SPEF_SOURCE,$$*)
	@mkdir -p $(@D)
	cp --reflink=auto $< $@

# Timing models, each in a session with its one corner
$(HANDOFF)/lib/irc_%.lib: $(HANDOFF_SRC)/final.odb $(HANDOFF)/spef/irc_%.spef flow/handoff_timing.tcl constraints/irc_model.sdc \
  constraints/irc_common.tcl
	@mkdir -p $(@D) $(HANDOFF_WORK)
	@echo "== flow/handoff_timing.tcl, model at $*"
	HANDOFF_ODB=$< HANDOFF_SPEF=$(HANDOFF)/spef/irc_$*.spef HANDOFF_CORNER=$* HANDOFF_MODE=model HANDOFF_DIR=$(@D) \
	  $(HANDOFF_OPENROAD) flow/handoff_timing.tcl > $(HANDOFF_WORK)/model_$*.log 2>&1 || { tail -5 $(HANDOFF_WORK)/model_$*.log; exit 1; }
	@grep '^handoff_timing:' $(HANDOFF_WORK)/model_$*.log

# Constraints by mode and corner, with the port budgets resolved against the mean clock arrival
$(HANDOFF)/sdc/irc_%.sdc: $(HANDOFF_SRC)/final.odb $(HANDOFF)/spef/irc_$$(lastword $$(subst _, ,$$*)).spef flow/handoff_timing.tcl \
  constraints/irc_$$(firstword $$(subst _, ,$$*)).sdc constraints/irc_common.tcl
	@mkdir -p $(@D) $(HANDOFF_WORK)
	@echo "== flow/handoff_timing.tcl, $(firstword $(subst _, ,$*)) at $(lastword $(subst _, ,$*))"
	HANDOFF_ODB=$< HANDOFF_SPEF=$(word 2,$^) HANDOFF_CORNER=$(lastword $(subst _, ,$*)) \
	  HANDOFF_MODE=$(firstword $(subst _, ,$*)) HANDOFF_DIR=$(@D) \
	  $(HANDOFF_OPENROAD) flow/handoff_timing.tcl > $(HANDOFF_WORK)/sdc_$*.log 2>&1 || { tail -5 $(HANDOFF_WORK)/sdc_$*.log; exit 1; }
	@grep '^handoff_timing:' $(HANDOFF_WORK)/sdc_$*.log

$(HANDOFF)/mean_arrival.tsv: $(foreach corner,ss tt ff,$(HANDOFF)/sdc/irc_func_$(corner).sdc $(HANDOFF)/sdc/irc_shift_$(corner).sdc) \
  $(foreach corner,ss ff,$(HANDOFF)/lib/irc_$(corner).lib)
	(printf '# mode\tcorner\tclock\tmean_arrival_ps\treference_pin\treference_from_mean_ps\n'; cat $(HANDOFF)/sdc/mean_arrival_*.tsv $(HANDOFF)/lib/mean_arrival_*.tsv) > $@

# Slice script and map as they stand, with the folder's notes. The map's own rule would build the flow up to the pins,
# so the copy is made whenever the content differs.
$(HANDOFF)/slices/slices.tcl $(HANDOFF)/slices/slice_map.tsv: FORCE
	@mkdir -p $(@D)
	@cmp -s flow/$(@F) $@ || { echo "cp flow/$(@F) $@"; cp flow/$(@F) $@; }

$(HANDOFF)/README.txt: flow/handoff_readme.txt
	@mkdir -p $(@D)
	cp $< $@

# Committed copies of the abstract and the timing models, which sign-off compares with the ones just built
views: $(HANDOFF)/lef/irc.lef $(HANDOFF)/lib/irc_ss.lib $(HANDOFF)/lib/irc_ff.lib
	@mkdir -p views
	cp $^ views/

# Checks of the hand-off views, each with its failing case
handoff-checks:
	@status=0; for check in handoff-lef handoff-lef-bad handoff-liberty handoff-liberty-bad handoff-scan-shift \
	  handoff-scan-shift-bad; do \
	  $(MAKE) --no-print-directory $$check || { echo "hand-off check $$check FAILED"; status=1; }; \
	done; exit $$status

# Abstract against the database, and the GDS's top cell against the abstract's size
handoff-lef: $(HANDOFF)/lef/irc.lef $(HANDOFF)/gds/irc.gds
	@echo "== scripts/check_lef.tcl and scripts/check_gds_size.py on $(HANDOFF)"
	LEFCHECK_ODB=$(HANDOFF_SRC)/final.odb LEFCHECK_LEF=$(HANDOFF)/lef/irc.lef openroad -threads 4 -exit -no_init scripts/check_lef.tcl \
	  | grep '^check_lef:'
	$${PYTHON_EXE:-python3} scripts/check_gds_size.py $(HANDOFF)/lef/irc.lef $(HANDOFF)/gds/irc.gds

# The abstract check must reject one pin moved by 0.48 um and an outline 0.216 um taller, and the GDS check the height
handoff-lef-bad: $(HANDOFF)/lef/irc.lef $(HANDOFF)/gds/irc.gds
	@echo "== scripts/check_lef.tcl and scripts/check_gds_size.py on an abstract with dl_out[5] moved and the outline taller"
	@mkdir -p $(HANDOFF_WORK)/lef_bad
	awk '/^  PIN dl_out\[5\]$$/ { pin = 1 } pin && /^ *RECT / { $$3 += 0.48; $$5 += 0.48; pin = 0 } \
	  /^  SIZE / { $$4 += 0.216 } { print }' $(HANDOFF)/lef/irc.lef > $(HANDOFF_WORK)/lef_bad/irc.lef
	@if LEFCHECK_ODB=$(HANDOFF_SRC)/final.odb LEFCHECK_LEF=$(HANDOFF_WORK)/lef_bad/irc.lef openroad -threads 4 -exit -no_init \
	  scripts/check_lef.tcl > $(HANDOFF_WORK)/lef_bad/check_lef.log 2>&1; then \
	  echo "check_lef passed a moved pin and a taller outline"; exit 1; fi
	@grep '^check_lef: FAIL' $(HANDOFF_WORK)/lef_bad/check_lef.log
	@grep -q '^check_lef: FAIL pin dl_out\[5\]' $(HANDOFF_WORK)/lef_bad/check_lef.log && \
	  grep -q '^check_lef: FAIL size' $(HANDOFF_WORK)/lef_bad/check_lef.log || \
	  { echo "check_lef failed, but not on the moved pin and the outline"; exit 1; }
	@if $${PYTHON_EXE:-python3} scripts/check_gds_size.py $(HANDOFF_WORK)/lef_bad/irc.lef $(HANDOFF)/gds/irc.gds \
	  | tee $(HANDOFF_WORK)/lef_bad/check_gds_size.log; then echo "check_gds_size passed a taller outline"; exit 1; fi
	@grep -q '^check_gds_size: FAIL top cell' $(HANDOFF_WORK)/lef_bad/check_gds_size.log || \
	  { echo "check_gds_size failed, but not on the size"; exit 1; }
	@echo "check_lef and check_gds_size rejected the bad abstract, as they must"

# Timing models against a full timing of the routed block at SS and FF. Both read the constraints that the model was
# written under with the ports' loads, and without derates, since write_timing_model sets every derate aside while it
# works. The inputs stay undriven, as the model counts no driver.
HANDOFF_CHECK_CORNERS := ss ff
handoff-liberty: $(foreach corner,$(HANDOFF_CHECK_CORNERS),$(HANDOFF_WORK)/liberty/block_$(corner).tsv)
	@status=0; for corner in $(HANDOFF_CHECK_CORNERS); do \
	  $(MAKE) --no-print-directory $(HANDOFF_WORK)/liberty/model_$$corner.tsv LIBCHECK_LIB=$(HANDOFF)/lib/irc_$$corner.lib \
	    > /dev/null || { status=1; continue; }; \
	  python3 scripts/check_liberty.py --corner $$corner --derated $(HANDOFF_WORK)/liberty/block_$$corner.tsv.derated \
	    --compare $(HANDOFF_WORK)/liberty/block_$$corner.tsv $(HANDOFF_WORK)/liberty/model_$$corner.tsv \
	    $(HANDOFF)/lib/irc_$$corner.lib --all > $(HANDOFF_WORK)/liberty/check_$$corner.log; \
	  python3 scripts/check_liberty.py --corner $$corner --derated $(HANDOFF_WORK)/liberty/block_$$corner.tsv.derated \
	    --compare $(HANDOFF_WORK)/liberty/block_$$corner.tsv $(HANDOFF_WORK)/liberty/model_$$corner.tsv \
	    $(HANDOFF)/lib/irc_$$corner.lib || status=1; \
	done; exit $$status

.PRECIOUS: $(HANDOFF_WORK)/liberty/check_%.sdc
$(HANDOFF_WORK)/liberty/check_%.sdc: $(HANDOFF)/lib/irc_%.lib $(HANDOFF)/sdc/irc_func_%.sdc
	@mkdir -p $(@D)
	grep -v '^set_timing_derate' $(HANDOFF)/lib/irc_model_$*.sdc > $@
	grep '^set_load' $(HANDOFF)/sdc/irc_func_$*.sdc >> $@

$(HANDOFF_WORK)/liberty/block_%.tsv: $(HANDOFF_WORK)/liberty/check_%.sdc $(HANDOFF)/spef/irc_%.spef scripts/liberty_port_slack.tcl
	@echo "== scripts/liberty_port_slack.tcl, routed block at $*"
	grep '^set_timing_derate' $(HANDOFF)/lib/irc_model_$*.sdc > $(@D)/derates_$*.sdc
	LIBCHECK_CORNER=$* LIBCHECK_SDC=$< LIBCHECK_OUT=$@ LIBCHECK_ODB=$(HANDOFF_SRC)/final.odb LIBCHECK_SPEF=$(HANDOFF)/spef/irc_$*.spef \
	  LIBCHECK_DERATES=$(@D)/derates_$*.sdc $(HANDOFF_OPENROAD) scripts/liberty_port_slack.tcl > $@.log 2>&1 || { tail -5 $@.log; exit 1; }
	@grep '^liberty_port_slack:' $@.log

# The model's side: a top with the model as its one instance, in sta
LIBCHECK_LIB ?= $(HANDOFF)/lib/irc_ss.lib
$(HANDOFF_WORK)/liberty/model_%.tsv: $(LIBCHECK_LIB) $(HANDOFF_WORK)/liberty/check_$$(lastword $$(subst _, ,$$*)).sdc FORCE
	@echo "== scripts/liberty_port_slack.tcl, $(LIBCHECK_LIB) at $(lastword $(subst _, ,$*))"
	python3 scripts/check_liberty.py --wrapper $< $(@D)/$*_top.v
	LIBCHECK_CORNER=$(lastword $(subst _, ,$*)) LIBCHECK_SDC=$(word 2,$^) LIBCHECK_OUT=$@ LIBCHECK_MODEL=$< \
	  LIBCHECK_WRAPPER=$(@D)/$*_top.v $(STA) scripts/liberty_port_slack.tcl > $@.log 2>&1 || { tail -5 $@.log; exit 1; }
	@grep '^liberty_port_slack:' $@.log

# The model check must reject a model whose setup time of smp_valid is 5 ps short, and one whose early
# clock-to-output of scan_out[15] is 5 ps long
handoff-liberty-bad: $(HANDOFF_WORK)/liberty/block_ss.tsv
	@echo "== scripts/check_liberty.py on a model with the setup time of smp_valid 5 ps short"
	@mkdir -p $(HANDOFF_WORK)/liberty_bad
	awk '/pin\("smp_valid"\)/ { pin = 1 } pin && /timing_type : setup_rising/ { setup = 1 } \
	  setup && /values\(/ { match($$0, /"[-0-9.]+"/); value = substr($$0, RSTART + 1, RLENGTH - 2); \
	  sub(/"[-0-9.]+"/, "\"" value - 5 "\""); if (++changed == 2) { setup = 0; pin = 0 } } { print }' $(HANDOFF)/lib/irc_ss.lib \
	  > $(HANDOFF_WORK)/liberty_bad/irc_ss.lib
	@if cmp -s $(HANDOFF)/lib/irc_ss.lib $(HANDOFF_WORK)/liberty_bad/irc_ss.lib; then echo "no setup time of smp_valid to change"; exit 1; fi
	$(MAKE) --no-print-directory $(HANDOFF_WORK)/liberty/model_bad_ss.tsv LIBCHECK_LIB=$(HANDOFF_WORK)/liberty_bad/irc_ss.lib
	@if python3 scripts/check_liberty.py --corner ss --all --compare $(HANDOFF_WORK)/liberty/block_ss.tsv $(HANDOFF_WORK)/liberty/model_bad_ss.tsv \
	  $(HANDOFF_WORK)/liberty_bad/irc_ss.lib > $(HANDOFF_WORK)/liberty_bad/check.log; then \
	  echo "check_liberty passed a model with a short setup time"; exit 1; fi
	@grep '^check_liberty: FAIL ss smp_valid setup' $(HANDOFF_WORK)/liberty_bad/check.log || \
	  { echo "check_liberty failed, but not on the setup time of smp_valid"; exit 1; }
	@echo "check_liberty rejected the short setup time, as it must"
	@echo "== scripts/check_liberty.py on a model with the early clock-to-output of scan_out[15] 5 ps long"
	awk '/pin\("scan_out\[15\]"\)/ { pin = 1 } pin && /mode \(clock_to_output, early\);/ { early = 1 } \
	  early && /^ *cell_(rise|fall)\(/ { delay = 1 } early && /^ *(rise|fall)_transition\(/ { delay = 0 } \
	  early && delay && /values\(/ { match($$0, /"[^"]+"/); count = split(substr($$0, RSTART + 1, RLENGTH - 2), value, ","); \
	  row = ""; for (i = 1; i <= count; i++) row = row (i > 1 ? "," : "") sprintf("%.5f", value[i] + 5); \
	  sub(/"[^"]+"/, "\"" row "\""); if (++changed == 2) { early = 0; pin = 0 } } { print }' $(HANDOFF)/lib/irc_ss.lib \
	  > $(HANDOFF_WORK)/liberty_bad/irc_ss_hold.lib
	@if cmp -s $(HANDOFF)/lib/irc_ss.lib $(HANDOFF_WORK)/liberty_bad/irc_ss_hold.lib; then \
	  echo "no early clock-to-output of scan_out[15] to change"; exit 1; fi
	$(MAKE) --no-print-directory $(HANDOFF_WORK)/liberty/model_bad_hold_ss.tsv LIBCHECK_LIB=$(HANDOFF_WORK)/liberty_bad/irc_ss_hold.lib
	@if python3 scripts/check_liberty.py --corner ss --all --compare $(HANDOFF_WORK)/liberty/block_ss.tsv \
	  $(HANDOFF_WORK)/liberty/model_bad_hold_ss.tsv $(HANDOFF_WORK)/liberty_bad/irc_ss_hold.lib > $(HANDOFF_WORK)/liberty_bad/check_hold.log; then \
	  echo "check_liberty passed a model with a long early clock-to-output"; exit 1; fi
	@grep '^check_liberty: FAIL ss scan_out\[15\] hold' $(HANDOFF_WORK)/liberty_bad/check_hold.log || \
	  { echo "check_liberty failed, but not on the output hold of scan_out[15]"; exit 1; }
	@echo "check_liberty rejected the long early clock-to-output, as it must"

# Scan shift through every chain of the handed-off netlist, by its own chain file
handoff-scan-shift: $(HANDOFF)/netlist/irc.v $(HANDOFF)/netlist/irc_scan_chains.tsv
	@echo "== scripts/scan_shift.tcl on $<"
	SCAN_NETLIST=$< SCAN_CHAINS=$(HANDOFF)/netlist/irc_scan_chains.tsv SCAN_WORK=$(HANDOFF_WORK)/scan_shift \
	  $(HANDOFF_OPENROAD) scripts/scan_shift.tcl 2>&1 | grep -E '^scan_shift:|Error'

# The shift simulation must reject the netlist with the scan input of chain 3's flop 100 tied low, on that chain alone
handoff-scan-shift-bad: $(HANDOFF)/netlist/irc.v $(HANDOFF)/netlist/irc_scan_chains.tsv
	@echo "== scripts/scan_shift.tcl on $< with the scan input of chain 3's flop 100 tied low"
	@mkdir -p $(HANDOFF_WORK)/scan_shift_bad
	python3 scripts/tie_scan_input.py $< $(HANDOFF)/netlist/irc_scan_chains.tsv 3 100 $(HANDOFF_WORK)/scan_shift_bad/irc.v
	@if SCAN_NETLIST=$(HANDOFF_WORK)/scan_shift_bad/irc.v SCAN_CHAINS=$(HANDOFF)/netlist/irc_scan_chains.tsv \
	  SCAN_WORK=$(HANDOFF_WORK)/scan_shift_bad $(OPENROAD) scripts/scan_shift.tcl 2>&1 | grep -E '^scan_shift:|Error' \
	  | tee $(HANDOFF_WORK)/scan_shift_bad/scan_shift.log; then \
	  echo "scan_shift passed a netlist with a tied scan input"; exit 1; \
	fi
	@if [ "$$(grep -c '^scan_shift: FAIL chain' $(HANDOFF_WORK)/scan_shift_bad/scan_shift.log)" != 1 ] || \
	  ! grep -q '^scan_shift: FAIL chain 3:' $(HANDOFF_WORK)/scan_shift_bad/scan_shift.log; then \
	  echo "scan_shift failed, but not on chain 3 alone"; exit 1; \
	fi
	@echo "scan_shift rejected the netlist with a tied scan input, as it must"

# Sign-off builds the hand-off views, and the own checks take their checks
signoff: handoff
OWN_CHECKS += handoff-checks
