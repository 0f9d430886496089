SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

# the block to build: pirita_demod (four workers) or pirita_demod_w2 (two workers)
DESIGN := pirita_demod
THREADS ?= 8

FUNC_SDC := constraints/pirita_demod_func.sdc
FUNC_140_SDC := constraints/pirita_demod_140_func.sdc
SCAN_SDC := constraints/pirita_demod_scan.sdc

# Each block has its design description, worker count, SRAMs (worker macro first, then bank
# macro), layout constraints, build and views folders and outline. TOP_WORKERS is the value
# given to the top's WORKERS parameter; the derivative's top has none, as it sets its own.
ifeq ($(DESIGN),pirita_demod)
DESIGN_FILE := design.json
WORKERS ?= 4
TOP_WORKERS := $(WORKERS)
SRAM_MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
MACRO_COUNT := 8
# One layout serves both speed grades, so it is synthesized and laid out against the faster one.
LAYOUT_SDC := $(FUNC_140_SDC)
FLOW ?= build/flow
VIEWS ?= build/views
# outline fixed at RTL freeze: the frozen netlist's cell area plus the macros at 46%, 1.3:1
OUTLINE_CORE ?= 1825.92 1406.16
GRADE_SDCS := $(FUNC_SDC) $(FUNC_140_SDC)
# hand-off modes of the 120 MHz grade, then those of the 140 MHz grade, whose names begin with 140_
VIEW_MODES := func:$(FUNC_SDC) scan_shift:$(SCAN_SDC) 140_func:$(FUNC_140_SDC) 140_scan_shift:$(SCAN_SDC)
TIMED_MODES := func 140_func
BRANCH_MODES := func:$(FUNC_SDC) func_140:$(FUNC_140_SDC) scan_shift:$(SCAN_SDC)
SIGNOFF_CONFIGS := $(DESIGN) $(DESIGN)_140
else ifeq ($(DESIGN),pirita_demod_w2)
DESIGN_FILE := designs/pirita_demod_w2.json
WORKERS := 2
TOP_WORKERS :=
SRAM_MACROS := RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist
MACRO_COUNT := 4
# 120 MHz only: the worker macro's access exceeds the 140 MHz period
LAYOUT_SDC := $(FUNC_SDC)
FLOW ?= build/flow_w2
VIEWS ?= build/views_w2
# outline fixed at RTL freeze: the frozen netlist's cell area plus the macros at 46%, 1.3:1
OUTLINE_CORE ?= 1628.16 1254.96
GRADE_SDCS := $(FUNC_SDC)
VIEW_MODES := func:$(FUNC_SDC) scan_shift:$(SCAN_SDC)
TIMED_MODES := func
BRANCH_MODES := func:$(FUNC_SDC) scan_shift:$(SCAN_SDC)
SIGNOFF_CONFIGS := $(DESIGN)
else
$(error DESIGN is pirita_demod or pirita_demod_w2, not $(DESIGN))
endif

# The layout's own copy of the constraints keeps one of the Liberty's eight loads free on every
# net, so that a metal-only ECO can tap any net once; the sign-off and the hand-off views keep
# the Liberty's limit.
FLOW_SDC = $(FLOW)/flow.sdc
RTL_FILES ?= $(shell python3 flow/rtl_files.py $(DESIGN_FILE))

include tools/flow.mk

RESULTS := $(FLOW)/results
REPORTS := $(FLOW)/reports
STAMPS := $(FLOW)/stamps
STAGE := python3 flow/stage.py --stamps $(STAMPS)

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
  FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(abspath $(FLOW)) RESULTS_DIR=$(abspath $(RESULTS)) \
  REPORTS_DIR=$(abspath $(REPORTS)) LOG_DIR=$(abspath $(FLOW)/logs) OBJECTS_DIR=$(abspath $(FLOW)/objects) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) OR_SEED=1 \
  FLOW_DESIGN=$(DESIGN) FLOW_SRAM_MACROS="$(SRAM_MACROS)"

# database, DEF and netlist of one stage, for the other tools
define write_views
VIEW_DATABASE=$(RESULTS)/$(1).odb VIEW_DEF=$(RESULTS)/$(1).def VIEW_NETLIST=$(RESULTS)/$(1).v $(PNR_RUN) flow/write_views.tcl
endef


.PHONY: spare-picture crossing-case
.PHONY: all synth do-synth floorplan do-floorplan place do-place cts do-cts grt do-grt route do-route final do-final gds do-gds \
  ci-flow equiv checks triage images synth-counts check-cases pin-check-case clean scan-report branch-report power-sources

all: gds images

$(FLOW)/flow.sdc: $(LAYOUT_SDC)
	mkdir -p $(FLOW)
	{ echo "# written by the Makefile: $(LAYOUT_SDC) and the fanout that the layout keeps"; cat $<; \
	  echo "set_max_fanout 7 [current_design]"; } > $@

# synthesis and the outline derived from it
synth: $(FLOW_SDC)
	@$(STAGE) --name synth --inputs $(RTL_FILES) $(FLOW_SDC) $(SYNTH_SCRIPT) tools/flow.mk flow/outline.py \
	  --settings "WORKERS=$(WORKERS)" "$(SYNTH_VERSION)" "$(SYNTH_DONT_USE)" $(if $(OUTLINE_CORE),"CORE=$(OUTLINE_CORE)") \
	  --outputs $(RESULTS)/1_2_yosys.v $(FLOW)/outline.mk -- \
	  $(MAKE) --no-print-directory do-synth

do-synth:
	mkdir -p $(RESULTS) $(REPORTS)
	$(call synth_run,$(RESULTS)/1_2_yosys.v,$(REPORTS)/synth,$(FLOW)/synth_stages,$(TOP_WORKERS))
	cp $(FLOW_SDC) $(RESULTS)/1_2_yosys.sdc
	python3 flow/outline.py --netlist $(RESULTS)/1_2_yosys.v --lef $(SYNTH_LEFS) \
	  $(if $(OUTLINE_CORE),--core $(OUTLINE_CORE)) --output $(FLOW)/outline.mk | tee $(REPORTS)/outline.txt
	python3 flow/cell_count.py --lef $(SYNTH_LEFS) --netlist $(RESULTS)/1_2_yosys.v | tee $(REPORTS)/synth/cell_count.txt

FLOORPLAN_INPUTS := flow/config.mk flow/floorplan.mk flow/make_tracks.tcl flow/fastroute.tcl flow/pins.tcl \
  flow/floorplan_post.tcl flow/scan_replace.tcl flow/macro_plan.tcl flow/macro_place.tcl flow/keepout.tcl flow/pdn.tcl \
  flow/write_views.tcl $(FLOW)/outline.mk $(TOOL_SETTINGS)

floorplan: synth
	@$(STAGE) --name floorplan --after $(STAMPS)/synth.sha256 --inputs $(FLOORPLAN_INPUTS) \
	  --settings "$(PNR_VERSION)" "THREADS=$(THREADS)" --outputs $(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.def -- \
	  $(MAKE) --no-print-directory do-floorplan

do-floorplan:
	$(ORFS) do-1_synth do-floorplan
	$(call write_views,2_floorplan)

PLACE_INPUTS := flow/place.mk flow/macro_plan.tcl flow/global_place_post.tcl flow/scan_stitch.tcl flow/port_buffers.tcl flow/spares.tcl flow/gate_place.tcl flow/write_views.tcl flow/load_timing.tcl flow/report_paths.tcl \
  flow/triage.py

place: floorplan
	@$(STAGE) --name place --after $(STAMPS)/floorplan.sha256 --inputs $(PLACE_INPUTS) \
	  --settings "$(PNR_VERSION)" "THREADS=$(THREADS)" --outputs $(RESULTS)/3_place.odb $(RESULTS)/3_place.def -- \
	  $(MAKE) --no-print-directory do-place

do-place:
	$(ORFS) do-place
	$(call write_views,3_place)
	$(MAKE) --no-print-directory triage

CTS_INPUTS := flow/cts.mk flow/macro_plan.tcl flow/cts_post.tcl flow/read_branch.tcl flow/write_views.tcl

cts: place
	@$(STAGE) --name cts --after $(STAMPS)/place.sha256 --inputs $(CTS_INPUTS) \
	  --settings "$(PNR_VERSION)" "THREADS=$(THREADS)" --outputs $(RESULTS)/4_cts.odb $(RESULTS)/4_cts.def -- \
	  $(MAKE) --no-print-directory do-cts

do-cts:
	$(ORFS) do-cts
	$(call write_views,4_cts)

GRT_INPUTS := flow/route.mk flow/grt_pre.tcl flow/grt_post.tcl flow/write_views.tcl

grt: cts
	@$(STAGE) --name grt --after $(STAMPS)/cts.sha256 --inputs $(GRT_INPUTS) \
	  --settings "$(PNR_VERSION)" "THREADS=$(THREADS)" --outputs $(RESULTS)/5_1_grt.odb $(RESULTS)/5_1_grt.def -- \
	  $(MAKE) --no-print-directory do-grt

do-grt:
	$(ORFS) do-grt
	$(call write_views,5_1_grt)

route: grt
	@$(STAGE) --name route --after $(STAMPS)/grt.sha256 --inputs flow/route.mk flow/decap.tcl flow/write_views.tcl \
	  --settings "$(PNR_VERSION)" "THREADS=$(THREADS)" --outputs $(RESULTS)/5_route.odb $(RESULTS)/5_route.def -- \
	  $(MAKE) --no-print-directory do-route

do-route:
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call write_views,5_route)

final: route
	@$(STAGE) --name final --after $(STAMPS)/route.sha256 --inputs flow/route.mk \
	  --settings "$(PNR_VERSION)" "THREADS=$(THREADS)" \
	  --outputs $(RESULTS)/6_final.odb $(RESULTS)/6_final.def $(RESULTS)/6_final.v -- \
	  $(MAKE) --no-print-directory do-final

do-final:
	$(ORFS) do-finish

gds: final
	@$(STAGE) --name gds --after $(STAMPS)/final.sha256 --inputs flow/route.mk \
	  --settings "$(PNR_VERSION)" --outputs $(RESULTS)/6_final.gds -- \
	  $(MAKE) --no-print-directory do-gds

do-gds:
	$(ORFS) do-gds

# placed design against the constraints, the floorplan and the RTL
ci-flow: place
	$(MAKE) --no-print-directory checks
	$(MAKE) --no-print-directory equiv

# spare clusters of the placed layout, whose flops are exempt from the scan and clock checks once tied off
SPARES := $(RESULTS)/spares.json

checks:
	for sdc in $(GRADE_SDCS) $(SCAN_SDC); do $(TIMING_ENV) SPARE_LIST=$(SPARES) \
	  CHECK_MACROS=$(MACRO_COUNT) CHECK_DATABASE=$(RESULTS)/3_place.odb CHECK_SDC=$$sdc \
	  $(PNR_RUN) flow/ci_checks.tcl 2>&1 | tee $(REPORTS)/ci_checks_$$(basename $$sdc .sdc).log || exit 1; done
	python3 scripts/check_floorplan.py --design $(DESIGN) --def $(RESULTS)/3_place.def --netlist $(RESULTS)/1_2_yosys.v \
	  --lef $(SYNTH_LEFS) --spares $(SPARES) | tee $(REPORTS)/check_floorplan.log

equiv:
	$(call equiv_run,$(RESULTS)/3_place.v,$(FLOW)/equiv,$(FLOW)/synth_stages)

# paths of the placed design, or of TRIAGE_STAGE, with placement parasitics
TRIAGE_STAGE ?= 3_place

triage:
	$(TIMING_ENV) PATHS_DATABASE=$(RESULTS)/$(TRIAGE_STAGE).odb PATHS_SDC=$(RESULTS)/$(TRIAGE_STAGE).sdc \
	  PATHS_REPORT=$(REPORTS)/$(TRIAGE_STAGE)_paths.txt $(PNR_RUN) flow/report_paths.tcl 2>&1 | tee $(REPORTS)/$(TRIAGE_STAGE)_paths.log
	python3 flow/triage.py $(REPORTS)/$(TRIAGE_STAGE)_paths.txt | tee $(REPORTS)/$(TRIAGE_STAGE)_triage.txt

# scan shift at each corner: lockup latches, paths between the clocks, scan inputs
SCAN_SPEF_slow ?= $(RESULTS)/6_final.spef
SCAN_SPEF_fast ?= $(RESULTS)/6_final.spef

scan-report: final
	$(TIMING_ENV) sh -c 'SCAN_LIBS="$$SLOW_LIBS" SCAN_CORNER=slow SCAN_SPEF=$(SCAN_SPEF_slow) \
	  SCAN_DATABASE=$(RESULTS)/6_final.odb SCAN_SDC=$(SCAN_SDC) SCAN_REPORT=$(REPORTS)/scan_shift_slow.txt \
	  $(PNR_RUN) flow/scan_report.tcl' > $(REPORTS)/scan_shift_slow.log 2>&1
	$(TIMING_ENV) sh -c 'SCAN_LIBS="$$FAST_LIBS" SCAN_CORNER=fast SCAN_SPEF=$(SCAN_SPEF_fast) \
	  SCAN_DATABASE=$(RESULTS)/6_final.odb SCAN_SDC=$(SCAN_SDC) SCAN_REPORT=$(REPORTS)/scan_shift_fast.txt \
	  $(PNR_RUN) flow/scan_report.tcl' > $(REPORTS)/scan_shift_fast.log 2>&1
	cat $(REPORTS)/scan_shift_slow.txt $(REPORTS)/scan_shift_fast.txt

# clock arrivals and slacks around the worker SRAM read branch and the bank reads, for each
# grade's functional mode and for scan shift, at each corner, on the hand-off parasitics
branch-report: views
	export $(TIMING_ENV); for corner in slow fast; do libs=$${corner^^}_LIBS; for mode in $(BRANCH_MODES); do \
	  name=$${mode%%:*}_$$corner; \
	  BRANCH_LIBS="$${!libs}" BRANCH_DATABASE=$(RESULTS)/6_final.odb BRANCH_SPEF=$(VIEWS)/$(DESIGN)_$$corner.spef \
	    BRANCH_SDC=$${mode#*:} BRANCH_MODE=$${mode%%:*} BRANCH_CORNER=$$corner BRANCH_REPORT=$(REPORTS)/branch_$$name.txt \
	    BRANCH_LATE_DERATE=$$(awk '/-late .*-cell_delay/ {print $$3}' $${mode#*:}) \
	    $(PNR_RUN) flow/branch_report.tcl > $(REPORTS)/branch_$$name.log 2>&1 || { tail -5 $(REPORTS)/branch_$$name.log; exit 1; }; \
	done; done
	cat $(foreach corner,slow fast,$(foreach mode,$(BRANCH_MODES),$(REPORTS)/branch_$(firstword $(subst :, ,$(mode)))_$(corner).txt))

# supply feed from the chip: TopMetal2 straps across, 10 um wide, VDD and VSS alternating
# every 100 um from y = 100 um, crossing the block's TopMetal1 straps
power-sources: final
	python3 scripts/power_sources.py --def $(RESULTS)/6_final.def --output signoff/$(DESIGN).feed.toml \
	  --width 10 --pitch 200 --first 100 200 --height $$(awk '/DIE_AREA/ {print $$NF}' $(FLOW)/outline.mk)

# power of the sign-off run RUN by unit and kind, with the register groups and enables that clock
# gating would act on
.PHONY: power-breakdown power-breakdown-case
POWER_THREADS ?= 4
POWER_GROUPS := 'framer=u_frontend\.u_framer\.' 'packer=u_frontend\.u_packer\.' \
  'derotator=u_frontend\.u_derotator\.' 'correlator=u_frontend\.u_correlator\.' \
  'estimator=u_frontend\.u_estimator\.' 'context=u_frontend\.u_context\.' 'queue=u_frontend\.u_queue\.' \
  'ctrl=u_ctrl\.' 'output_lanes=u_output\.lane' 'output_other=u_output\.(?!lane)' \
  'apb_status_receiver=u_apb\.u_status_receiver\.' 'apb_status_sender=u_apb\.u_status_sender\.' \
  'apb_other=u_apb(_reset)?\.(?!u_status_)' 'main_clock_leaves=clkbuf_leaf_\d+_clk$$' \
  'main_clock_upper=clkbuf_[\d_]+(f_)?clk$$' 'gated_clock_trees=clkbuf_.*__\d+_$$' \
  'apb_clock_tree=clkbuf_.*apb_clk$$' 'read_branch=read_clk_'
POWER_NETS := 'g_worker\[\d\]\.u_worker\.u_sequencer\.decision_valid' smp_ready 'u_output\.busy' \
  'u_(frontend|ctrl)\..*(valid|busy|start).*'

power-breakdown:
	@test -n "$(RUN)" || { echo "power-breakdown: name the sign-off run with RUN=name"; exit 1; }
	python3 scripts/power_breakdown.py --run build/signoff/$(RUN) --out build/power/$(RUN) --threads $(POWER_THREADS) \
	  $(addprefix --group ,$(POWER_GROUPS)) $(addprefix --net ,$(POWER_NETS))

# the breakdown must fail on an activity file that has lost most of its pins
POWER_CASE_RUN ?= np_120_power

power-breakdown-case:
	mkdir -p build/power/case
	python3 scripts/power_breakdown.py --run build/signoff/$(POWER_CASE_RUN) --out build/power/case \
	  --threads $(POWER_THREADS) --activity tests/cases/power_breakdown/truncated_activity.tcl \
	  > build/power/case/breakdown.log; test $$? -eq 1
	grep -q '^BREAKDOWN FAIL .*NO ACTIVITY on [0-9]* pins' build/power/case/breakdown.log
	@echo "power_breakdown fails on a truncated activity file as expected"

# picture of the last stage built, or of IMAGE_STAGE
IMAGE_STAGE ?= $(notdir $(basename $(lastword $(wildcard $(foreach stage,3_place 4_cts 5_1_grt 5_route 6_final,$(RESULTS)/$(stage).def)))))

# 400 pixels across keep a routed picture under 300 kB; placed cells show from about 800
IMAGE_PIXELS ?= 400

IMAGE_AREA ?=
IMAGE_NAME ?= $(IMAGE_STAGE)

images:
	QT_QPA_PLATFORM=offscreen IMAGE_PIXELS=$(IMAGE_PIXELS) IMAGE_AREA="$(IMAGE_AREA)" IMAGE_LEFS="$(SYNTH_LEFS)" IMAGE_DEF=$(abspath $(RESULTS))/$(IMAGE_STAGE).def \
	  IMAGE_PNG=$(abspath $(REPORTS))/$(IMAGE_NAME).png \
	  openroad -no_init -no_splash -threads $(THREADS) -exit flow/save_image.tcl 2>&1 | tail -3

# the final layout with its spare clusters marked
spare-picture: final
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) scripts/spare_picture.py --def $(RESULTS)/6_final.def \
	  --lef $(wordlist 2,9,$(SYNTH_LEFS)) --png $(REPORTS)/spares.png

# first synthesis at both worker counts
synth-counts:
	$(call synth_run,$(FLOW)/counts/w4.v,$(FLOW)/counts/w4,$(FLOW)/counts/w4_stages,4)
	$(call synth_run,$(FLOW)/counts/w2.v,$(FLOW)/counts/w2,$(FLOW)/counts/w2_stages,2)
	for w in 4 2; do echo "WORKERS=$$w"; python3 flow/cell_count.py --lef $(SYNTH_LEFS) \
	  --netlist $(FLOW)/counts/w$$w.v; done | tee $(FLOW)/counts/summary.txt

clean:
	rm -rf $(FLOW)

# the floorplan check must fail on its bad case, on exactly the listed checks
check-cases:
	python3 scripts/check_floorplan.py --def tests/cases/floorplan/bad_floorplan.def --lef $(SYNTH_LEFS) \
	  > $(FLOW)/bad_floorplan.log; test $$? -eq 1
	grep -o '^CHECK [a-z_]* *FAIL' $(FLOW)/bad_floorplan.log | awk '{print $$2}' | diff - tests/cases/floorplan/bad_floorplan.fails
	@echo "check_floorplan fails on its bad case as expected"

# the pin check must fail on the placed layout with one pin moved over a macro, and on nothing else
PIN_CASE := $(FLOW)/pin_over_macro

pin-check-case:
	mkdir -p $(PIN_CASE)
	python3 tests/cases/floorplan/make_pin_case.py --def $(RESULTS)/3_place.def --lef $(SYNTH_LEFS) --pin apb_clk \
	  --out $(PIN_CASE)/3_place.def
	python3 scripts/check_floorplan.py --design $(DESIGN) --def $(PIN_CASE)/3_place.def --netlist $(RESULTS)/1_2_yosys.v \
	  --lef $(SYNTH_LEFS) --spares $(SPARES) > $(PIN_CASE)/check_floorplan.log; test $$? -eq 1
	$(call failed_checks,$(PIN_CASE)/check_floorplan.log) | diff - tests/cases/floorplan/pin_over_macro.fails
	grep -qF "$$(cat tests/cases/floorplan/pin_over_macro.reason)" $(PIN_CASE)/check_floorplan.log
	@echo "check_floorplan fails on a pin over a macro as expected"

# own checks: scan shift of the stitched netlist, unknowns after reset, network read latency, floorplan,
# the final netlist against the RTL, the hand-off views, the outline, spares and fanout
# The derivative has no earlier release whose outline a chip floorplan holds, so the outline check is
# the four-worker block's alone. The derivative's bad cases stand in the workers2 folders.
ifeq ($(DESIGN),pirita_demod)
OWN_CHECKS ?= build/own_checks
VIEW_CHECK ?= build/check_views
OWN_CHECK_LIST := scan-sim xcheck read-bound floorplan-check equiv-final check-views check-outline check-spares \
  fanout-report
SCAN_CUT_CASE := tests/cases/scan_sim/cut
XCHECK_CASES := tests/cases/xcheck/out_tvalid_reset
READ_BOUND_CASES := tests/cases/read_bound
else
OWN_CHECKS ?= build/own_checks_w2
VIEW_CHECK ?= build/check_views_w2
OWN_CHECK_LIST := scan-sim xcheck read-bound floorplan-check equiv-final check-views check-spares fanout-report
SCAN_CUT_CASE := tests/cases/scan_sim/workers2/cut
XCHECK_CASES := tests/cases/xcheck/out_tvalid_reset tests/cases/xcheck/workers2/out_tlast_open
READ_BOUND_CASES := tests/cases/read_bound/workers2
endif

.PHONY: own-checks scan-sim xcheck read-bound floorplan-check equiv-final own-check-cases views do-views check-views \
  check-views-cases check-outline check-outline-cases signoff signoff-eco signoff-eco-layout signoff-configs

SCAN_SIM = python3 scripts/scan_sim.py --top $(DESIGN) --results $(RESULTS) --report $(REPORTS)/scan_chains.txt \
  --work $(OWN_CHECKS)/scan_sim

scan-sim:
	$(SCAN_SIM)

xcheck:
	python3 scripts/xcheck.py --simulator '$(FOURSTATE_SIM)' --design $(DESIGN_FILE) --work $(OWN_CHECKS)/xcheck

read-bound:
	python3 scripts/read_bound.py --design $(DESIGN_FILE) --workers $(WORKERS) --work $(OWN_CHECKS)/read_bound

floorplan-check:
	python3 scripts/check_floorplan.py --design $(DESIGN) --def $(RESULTS)/3_place.def --netlist $(RESULTS)/1_2_yosys.v \
	  --lef $(SYNTH_LEFS) --spares $(SPARES)

# the final netlist against the RTL, a full proof where the sign-off's comparison leaves points to random cycles
equiv-final: final
	$(call equiv_run,$(RESULTS)/6_final.v,$(FLOW)/equiv_final,$(FLOW)/synth_stages)

# spare clusters of the final layout against the spare list, and the free load on every net
.PHONY: check-spares fanout-report spare-check-cases

check-spares: final
	python3 scripts/check_spares.py --def $(RESULTS)/6_final.def --netlist $(RESULTS)/6_final.v --spares $(SPARES) \
	  --lef $(SYNTH_LEFS)

fanout-report: final
	python3 scripts/fanout_report.py --netlist $(RESULTS)/6_final.v --lef $(SYNTH_LEFS)

# The spare check fails on each edit of its small layout and the fanout report on its netlist. The floorplan
# and database checks fail on edits of the placed layout with its spares, each on exactly its listed checks.
SPARE_CASES := $(OWN_CHECKS)/cases/spares
failed_checks = grep -o '^CHECK [A-Za-z_]* *FAIL' $(1) | awk '{print $$2}'

spare-check-cases:
	mkdir -p $(SPARE_CASES)
	python3 scripts/check_spares.py --def tests/cases/spares/base.def --netlist tests/cases/spares/base.v \
	  --spares tests/cases/spares/base.json --lef $(SYNTH_LEFS) > $(SPARE_CASES)/base.log
	for case in removed input_on_net far_cell; do python3 scripts/check_spares.py --def tests/cases/spares/$$case.def \
	  --netlist tests/cases/spares/$$case.v --spares tests/cases/spares/base.json --lef $(SYNTH_LEFS) \
	  > $(SPARE_CASES)/$$case.log; test $$? -eq 1 || exit 1; \
	  $(call failed_checks,$(SPARE_CASES)/$$case.log) | diff - tests/cases/spares/$$case.fails || exit 1; done
	python3 scripts/fanout_report.py --netlist tests/cases/spares/base.v --lef $(SYNTH_LEFS) > $(SPARE_CASES)/fanout_base.log
	python3 scripts/fanout_report.py --netlist tests/cases/fanout/overloaded.v --lef $(SYNTH_LEFS) \
	  > $(SPARE_CASES)/overloaded.log; test $$? -eq 1
	grep '^  over ' $(SPARE_CASES)/overloaded.log | awk '{print $$2, $$4}' | diff - tests/cases/fanout/overloaded.fails
	python3 tests/cases/floorplan/make_spare_cases.py --def $(RESULTS)/3_place.def --spares $(SPARES) --out $(SPARE_CASES)
	for case in unstitched tied_clock untied_spare; do python3 scripts/check_floorplan.py --design $(DESIGN) \
	  --def $(SPARE_CASES)/$$case.def --lef $(SYNTH_LEFS) --spares $(SPARES) > $(SPARE_CASES)/floorplan_$$case.log; \
	  test $$? -eq 1 || exit 1; \
	  $(call failed_checks,$(SPARE_CASES)/floorplan_$$case.log) | diff - tests/cases/floorplan/$$case.fails || exit 1; \
	  grep -qF "$$(cat tests/cases/floorplan/$$case.reason)" $(SPARE_CASES)/floorplan_$$case.log || exit 1; done
	for case in tied_clock untied_spare; do $(TIMING_ENV) CHECK_CASE=$$case SPARE_LIST=$(SPARES) \
	  CHECK_MACROS=$(MACRO_COUNT) CHECK_DATABASE=$(RESULTS)/3_place.odb CHECK_SDC=$(FUNC_SDC) $(PNR_RUN) flow/ci_checks.tcl \
	  > $(SPARE_CASES)/ci_$$case.log 2>&1; test $$? -eq 1 || exit 1; \
	  $(call failed_checks,$(SPARE_CASES)/ci_$$case.log) | diff - tests/cases/spares/ci_$$case.fails || exit 1; \
	  grep -qF "$$(cat tests/cases/spares/ci_$$case.reason)" $(SPARE_CASES)/ci_$$case.log || exit 1; done
	@echo "check_spares, fanout_report, check_floorplan and ci_checks fail on their spare cases as expected"

# $(1) checks, $(2) folder of their logs: a line for each, and a failure if any fails
define run_checks
@mkdir -p $(2); passed=0; failed=0; \
for check in $(1); do \
  start=$$SECONDS; \
  if $(MAKE) --no-print-directory $$check > $(2)/$$check.log 2>&1; then \
    echo "PASS  $$check  $$((SECONDS - start)) s"; passed=$$((passed + 1)); \
  else \
    echo "FAIL  $$check  $$((SECONDS - start)) s  (log $(2)/$$check.log)"; failed=$$((failed + 1)); \
  fi; \
done; \
echo "$$passed passed, $$failed failed"; test $$failed -eq 0
endef

own-checks:
	$(if $(filter check-outline,$(OWN_CHECK_LIST)),,@echo "N/A   check-outline  ($(DESIGN) has no earlier outline)")
	$(call run_checks,$(OWN_CHECK_LIST),$(OWN_CHECKS))

# The handshake bench's edge check must catch either reset reaching the link resets at once. The
# sign-off runs crossing_tb only for coverage and mutants, where a failing run is an error and
# not a caught fault, so the case runs here, next to a run of the unchanged RTL.
CROSSING_CASE := tests/cases/faults/link_reset_at_once.patch
BENCH_CASE = python3 scripts/bench_case.py --simulator '$(FOURSTATE_SIM)' --design $(DESIGN_FILE) \
  --bench tb/crossing_tb.sv --top crossing_tb --plusargs +test=reset_edges

crossing-case:
	mkdir -p $(OWN_CHECKS)/cases
	$(BENCH_CASE) --work $(OWN_CHECKS)/cases/crossing_good > $(OWN_CHECKS)/cases/crossing_good.log
	$(BENCH_CASE) --work $(OWN_CHECKS)/cases/crossing_bad --patch $(CROSSING_CASE) \
	  > $(OWN_CHECKS)/cases/crossing_bad.log; test $$? -eq 1
	grep -q 'core end of the handshakes changed at .* between clk edges' $(OWN_CHECKS)/cases/crossing_bad.log
	grep -q 'APB end of the handshakes changed at .* between apb_clk edges' $(OWN_CHECKS)/cases/crossing_bad.log
	@echo "crossing_tb passes on the RTL and fails on either reset at the link resets at once, as expected"

# each own check must fail on its bad case, for the expected reason
own-check-cases:
	mkdir -p $(OWN_CHECKS)/cases
	$(SCAN_SIM) --cut $(SCAN_CUT_CASE).json > $(OWN_CHECKS)/cases/scan_sim.log; test $$? -eq 1
	grep -o '^chain [0-9]* shift .*: FAIL$$' $(OWN_CHECKS)/cases/scan_sim.log | awk '{print $$2}' \
	  | diff - $(SCAN_CUT_CASE).fails
	for case in $(XCHECK_CASES); do name=$$(basename $$case); \
	  python3 scripts/xcheck.py --simulator '$(FOURSTATE_SIM)' --design $(DESIGN_FILE) --work $(OWN_CHECKS)/xcheck_$$name \
	    --patch $$case.patch > $(OWN_CHECKS)/cases/xcheck_$$name.log; test $$? -eq 1 || exit 1; \
	  grep -o 'ERROR .*: [a-z_]* unknown$$' $(OWN_CHECKS)/cases/xcheck_$$name.log | awk '{print $$(NF-1)}' | sort -u \
	    | diff - $$case.fails || exit 1; done
	for log in $(READ_BOUND_CASES)/*.log; do python3 scripts/read_bound.py --workers $(WORKERS) --log $$log \
	  > $(OWN_CHECKS)/cases/read_bound_$$(basename $$log); test $$? -eq 1 || exit 1; \
	  grep -qF "$$(cat $${log%.log}.reason)" $(OWN_CHECKS)/cases/read_bound_$$(basename $$log) || exit 1; done
	@echo "scan-sim, xcheck and read-bound fail on their bad cases as expected"
	$(MAKE) --no-print-directory check-views-cases
	$(if $(filter check-outline,$(OWN_CHECK_LIST)),$(MAKE) --no-print-directory check-outline-cases)
	$(MAKE) --no-print-directory spare-check-cases
	$(MAKE) --no-print-directory eco-own-check-cases
	$(MAKE) --no-print-directory crossing-case

# the RTL against release 2.2's, register by register, with every clock gate read as its registers' enable
RTL_COMPARE := build/rtl_compare
RTL_COMPARE_RUN = python3 scripts/rtl_compare.py --libraries $(SYNTH_LIBS) --threads 4

.PHONY: rtl-compare rtl-compare-case

rtl-compare:
	$(RTL_COMPARE_RUN) --work $(RTL_COMPARE)

# a lane gate opened by the wrong shift must fail the comparison on that lane alone
rtl-compare-case:
	mkdir -p $(RTL_COMPARE)
	$(RTL_COMPARE_RUN) --work $(RTL_COMPARE)/case --patch tests/cases/rtl_compare/lane_gate_wrong.patch \
	  > $(RTL_COMPARE)/case.log; test $$? -eq 1
	grep -o '^  [^ ]* differs and is not an expected hold$$' $(RTL_COMPARE)/case.log | awk '{print $$1}' \
	  | diff - tests/cases/rtl_compare/lane_gate_wrong.fails
	tail -1 $(RTL_COMPARE)/case/report.txt | grep -qx 'RTL COMPARE FAIL'
	@echo "rtl_compare fails on its bad case as expected"

# hand-off views: GDS, LEF, netlist, and Liberty, SPEF and SDC for each corner
# The kit's reference extraction rules are nominal only, so each corner scales their
# capacitance by the sign-off's factor (max RC at slow, min RC at fast).
VIEW_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
VIEW_CORNERS := slow:1.12 fast:0.88
# Each mode gets one hand-off SDC per corner, because the clock latencies in its budgets are
# those of one corner, as are the Liberty model and SPEF that a session reads with it.
# the layout that the views' first lines name; the results folder holds it as 6_final.def
VIEW_LAYOUT_FILE ?= 6_final.def
STA_RUN := sta -no_init -no_splash -exit
VIEW_LIBS = --libs slow "$$SLOW_LIBS" --libs fast "$$FAST_LIBS"
PORT_SLACK = python3 scripts/compare_port_slack.py --views $(VIEWS) --design $(DESIGN) --netlist $(VIEWS)/$(DESIGN).v \
  --mode $(VIEW_MODES) $(VIEW_LIBS) --timer "$(STA_RUN)" --work $(VIEW_CHECK)/port_slack --jobs 4
CHECK_VIEWS = python3 scripts/check_views.py --views $(VIEWS) --design $(DESIGN) --def $(RESULTS)/6_final.def \
  --tech-lef $(firstword $(SYNTH_LEFS)) --modes $(foreach mode,$(VIEW_MODES),$(firstword $(subst :, ,$(mode)))) --timed $(TIMED_MODES) \
  $(VIEW_LIBS) --timer "$(PNR_RUN)" --figures $(VIEW_CHECK)/port_slack/figures.json

views: gds
	$(MAKE) --no-print-directory do-views

do-views:
	mkdir -p $(VIEWS)/logs
	cp $(RESULTS)/6_final.gds $(VIEWS)/$(DESIGN).gds
	cp $(RESULTS)/spares.json $(VIEWS)/$(DESIGN)_spares.json
# The sign-off's extractor, because the router's own gave 3.4% more capacitance with the same
# rules, and the port budgets then moved by up to 28 ps.
	VIEW_LEFS="$(SYNTH_LEFS)" VIEW_DEF=$(RESULTS)/6_final.def VIEW_RULES=$(VIEW_RULES) \
	  VIEW_PARASITICS=$(VIEWS)/logs/nominal.spef openroad -no_init -no_splash -threads $(THREADS) -exit \
	  flow/handoff_views.tcl > $(VIEWS)/logs/parasitics.log 2>&1
	grep -q '^\*C_UNIT 1 PF$$' $(VIEWS)/logs/nominal.spef
	rm -f $(VIEWS)/slow.log $(VIEWS)/fast.log $(VIEWS)/$(DESIGN).spef $(VIEWS)/$(DESIGN)_views.sdc \
	  $(VIEWS)/$(notdir $(FUNC_SDC)) $(VIEWS)/$(notdir $(SCAN_SDC))
	export $(TIMING_ENV); layout="$(VIEW_LAYOUT_FILE) sha256 $$(sha256sum $(RESULTS)/6_final.def | cut -c1-16)"; \
	for entry in $(VIEW_CORNERS); do \
	  corner=$${entry%:*}; libs=$${corner^^}_LIBS; spef=$(VIEWS)/$(DESIGN)_$$corner.spef; \
	  sed -e '0,/^\*C_UNIT 1 PF$$/s//*C_UNIT '$${entry#*:}' PF/' -e '0,/^\*DATE .*/s//*DATE ""/' \
	    $(VIEWS)/logs/nominal.spef > $$spef; \
	  for mode in $(VIEW_MODES); do \
	    HANDOFF_LIBS="$${!libs}" HANDOFF_NETLIST=$(RESULTS)/6_final.v HANDOFF_TOP=$(DESIGN) HANDOFF_SPEF=$$spef \
	      HANDOFF_SDC=$${mode#*:} HANDOFF_MODE=$${mode%%:*} HANDOFF_CORNER=$$corner HANDOFF_LAYOUT="$$layout" \
	      HANDOFF_OUTPUT=$(VIEWS)/$(DESIGN)_$${mode%%:*}_$$corner.sdc \
	      $(STA_RUN) flow/handoff_sdc.tcl > $(VIEWS)/logs/sdc_$${mode%%:*}_$$corner.log 2>&1 || exit 1; \
	  done; \
	  grep -v set_driving_cell $(VIEWS)/$(DESIGN)_func_$$corner.sdc > $(VIEWS)/logs/model_$$corner.sdc; \
	  once=$$(test $$corner = slow && echo VIEW_LEF=$(VIEWS)/$(DESIGN).lef VIEW_NETLIST=$(VIEWS)/$(DESIGN).v); \
	  env VIEW_LIBS="$${!libs}" VIEW_CORNER=$$corner VIEW_LAYOUT="$$layout" VIEW_LIBERTY=$(VIEWS)/$(DESIGN)_$$corner.lib \
	    $$once VIEW_DATABASE=$(RESULTS)/6_final.odb VIEW_SPEF=$$spef VIEW_SDC=$(VIEWS)/logs/model_$$corner.sdc \
	    $(PNR_RUN) flow/handoff_views.tcl > $(VIEWS)/logs/$$corner.log 2>&1 || exit 1; \
	done
	rm $(VIEWS)/logs/nominal.spef
	ls -l $(VIEWS)

# Outline, pins and macros of the new layout against release 1.0's, which the chip floorplan holds.
# The macros have been wrapped in the generate scope g_memory since, so each is matched with the
# release's macro of its name without that scope, which still tells one worker's SRAM from another's.
OUTLINE_CHECK = python3 scripts/compare_outline.py --lef $(VIEWS)/$(DESIGN).lef --def $(RESULTS)/6_final.def \
  --reference-lef tests/fixtures/release_1.0/$(DESIGN).lef --reference-macros tests/fixtures/release_1.0/macros.json \
  --added-scope g_memory --masters $(SRAM_MACROS)

ifeq ($(DESIGN),pirita_demod)
check-outline: views
	$(OUTLINE_CHECK)

# the outline check must fail on a pin moved by one track, on the pins alone
check-outline-cases: views
	mkdir -p $(VIEW_CHECK)
	$(OUTLINE_CHECK) --bad > $(VIEW_CHECK)/bad_outline.log; test $$? -eq 1
	grep '^CHECK' $(VIEW_CHECK)/bad_outline.log | grep FAIL | awk '{print $$2}' | diff - <(echo pins)
	@echo "compare_outline fails on a moved pin as expected"
else
# The derivative has no released outline to keep until its own RTL freeze, so the check does not
# apply, and asking for it fails rather than passing on nothing.
check-outline check-outline-cases:
	@echo "$@: does not apply to $(DESIGN), which has no earlier outline, pins or macros"; exit 1
endif

# the hand-off SDCs against the project's on the final netlist, then the views in a session of their own
check-views: views
	export $(TIMING_ENV); $(PORT_SLACK)
	export $(TIMING_ENV); $(CHECK_VIEWS) --work $(VIEW_CHECK)/views

# each view check must fail on its bad input, for that reason alone
check-views-cases: views
	mkdir -p $(VIEW_CHECK)
	export $(TIMING_ENV); $(PORT_SLACK) --bad --work $(VIEW_CHECK)/bad_port_slack > $(VIEW_CHECK)/bad_port_slack.log 2>&1; \
	  test $$? -eq 1
	grep -q '^PORT SLACK FAIL' $(VIEW_CHECK)/bad_port_slack.log
	export $(TIMING_ENV); for bad in corner budget; do $(CHECK_VIEWS) --work $(VIEW_CHECK)/bad_$$bad --bad $$bad \
	  > $(VIEW_CHECK)/bad_$$bad.log 2>&1; test $$? -eq 1 || exit 1; \
	  grep -q '^CHECK timing .* FAIL' $(VIEW_CHECK)/bad_$$bad.log || exit 1; \
	  ! grep '^CHECK' $(VIEW_CHECK)/bad_$$bad.log | grep -v '^CHECK timing' | grep -q FAIL || exit 1; done
	@echo "compare_port_slack and check_views fail on their bad inputs as expected"

# Every level from a clean checkout to GDS, the sign-off of both grades on the one layout, the
# own checks and the reset crossings' timing simulation. Only SIGNOFF PASS of both configurations
# and passing own checks and simulation pass this target.
# A sign-off takes up to 15 GB during DRC, so the two grades run side by side and no more.
signoff: views
	$(MAKE) --no-print-directory signoff-configs CONFIGS="$(SIGNOFF_CONFIGS)"
	$(MAKE) --no-print-directory own-checks
	$(MAKE) --no-print-directory reset-edge-sim

# the configurations of CONFIGS side by side; SIGNOFF_FLAGS adds options such as --release
SIGNOFF_FLAGS ?=

signoff-configs:
	mkdir -p build/signoff
	pids=""; for name in $(CONFIGS); do \
	  signoff run signoff/$$name.toml $(SIGNOFF_FLAGS) --out build/signoff/$$name > build/signoff/$$name.log 2>&1 & pids="$$pids $$!"; \
	done; for pid in $$pids; do wait $$pid; done; \
	passed=0; for name in $(CONFIGS); do cat build/signoff/$$name.log; \
	  tail -1 build/signoff/$$name.log | grep -q '^SIGNOFF PASS' && passed=$$((passed + 1)); done; \
	echo "sign-off: $$passed of $(words $(CONFIGS)) configurations SIGNOFF PASS"; \
	test $$passed -eq $(words $(CONFIGS))

# Gate-level timing simulation of the final netlist with the views' parasitics, at both corners. Each
# reset is dropped around the edge at which the other side's handshake receiver loads, and around the
# edge of its own clock at which its own side's sender loads held. FLOW and VIEWS choose the layout;
# the target checks for its files and never rebuilds them.
RESET_EDGE_WORK ?= build/reset_edge/$(subst /,_,$(patsubst build/%,%,$(FLOW)))
RESET_EDGE_FLAGS ?=

.PHONY: reset-edge-sim

reset-edge-sim:
	@for file in $(RESULTS)/6_final.v $(foreach corner,slow fast,$(VIEWS)/$(DESIGN)_$(corner).spef \
	  $(VIEWS)/$(DESIGN)_func_$(corner).sdc); do test -f $$file || { echo "reset-edge-sim: no $$file"; exit 1; }; done
	export $(TIMING_ENV); python3 scripts/reset_edge_sim.py --top $(DESIGN) --netlist $(RESULTS)/6_final.v \
	  --views $(VIEWS) --libs slow "$$SLOW_LIBS" --libs fast "$$FAST_LIBS" --simulator '$(TIMING_SIM)' \
	  --timer "$(STA_RUN)" --work $(RESET_EDGE_WORK) $(RESET_EDGE_FLAGS)

# metal-only ECOs on the routed base
include eco.mk

# An ECO's layout as a release: its database and netlist, its hand-off views and the own checks.
# The views recipe reads a results folder, which links the ECO's files under the flow's names.
ECO_RESULTS = $(ECO_DIR)/results
ECO_VIEWS = $(ECO_DIR)/views
ECO_SPARES ?= $(ECO_DIR)/spares.json
# the RTL patch of a functional ECO, for its four-state reset check; a netlist ECO has none
ECO_RTL_PATCH_FILE ?= $(ECO_RTL_PATCH)
ECO_CHAINS ?= $(ECO_DIR)/scan_chains.txt

.PHONY: eco-database eco-views eco-own-checks eco-scan-sim eco-floorplan-check eco-equiv-final eco-equiv-run \
  eco-check-views eco-check-outline eco-check-spares eco-fanout-report eco-own-check-cases eco-xcheck

eco-database:
	@test -n "$(ECO)" || { echo "eco: name the change with ECO=name"; exit 1; }
	@test -f $(ECO_DIR)/6_eco.def || { echo "eco: no routed layout $(ECO_DIR)/6_eco.def"; exit 1; }
	rm -f $(ECO_DIR)/6_eco.odb $(ECO_DIR)/6_eco.v
	ECO_LEFS="$(SYNTH_LEFS)" ECO_DEF=$(ECO_DIR)/6_eco.def ECO_DATABASE=$(ECO_DIR)/6_eco.odb ECO_NETLIST=$(ECO_DIR)/6_eco.v \
	  $(PNR_RUN) scripts/eco/database.tcl > $(ECO_DIR)/database.log 2>&1 || { tail -5 $(ECO_DIR)/database.log; exit 1; }

eco-views: eco-database
	rm -rf $(ECO_RESULTS) $(ECO_VIEWS)
	mkdir -p $(ECO_RESULTS)
	for kind in odb def gds v; do ln -sr $(ECO_DIR)/6_eco.$$kind $(ECO_RESULTS)/6_final.$$kind; done
	test -f $(ECO_SPARES) || { echo "eco: no spare list $(ECO_SPARES)"; exit 1; }
	ln -sr $(ECO_SPARES) $(ECO_RESULTS)/spares.json
	$(MAKE) --no-print-directory do-views RESULTS=$(ECO_RESULTS) VIEWS=$(ECO_VIEWS) VIEW_LAYOUT_FILE=6_eco.def
	sed -i "1i // Generated by flow/handoff_views.tcl from layout 6_eco.def sha256 $$(sha256sum $(ECO_DIR)/6_eco.def \
	  | cut -c1-16)." $(ECO_VIEWS)/$(DESIGN).v

# own checks of the ECO's layout, on the views of make eco-views
eco-own-checks: eco-database
	$(call run_checks,eco-scan-sim eco-floorplan-check eco-equiv-final eco-check-views eco-check-outline eco-check-spares \
	  eco-fanout-report eco-xcheck,$(ECO_DIR)/own_checks)

# the four-state reset check on the ECO's patched RTL
eco-xcheck:
	python3 scripts/xcheck.py --simulator '$(FOURSTATE_SIM)' --design $(DESIGN_FILE) --work $(ECO_DIR)/xcheck \
	  $(if $(ECO_RTL_PATCH_FILE),--patch $(ECO_RTL_PATCH_FILE))

eco-scan-sim:
	python3 scripts/scan_sim.py --top $(DESIGN) --results $(ECO_DIR) --report $(ECO_CHAINS) --work $(ECO_DIR)/own_checks/scan_sim

# the routed layout, whose scan hops and clock paths hold delay cells, with the lengths of the ECO's chains
eco-floorplan-check:
	python3 scripts/check_floorplan.py --design $(DESIGN) --def $(ECO_DIR)/6_eco.def --netlist $(ECO_DIR)/synth/1_2_yosys.v \
	  --lef $(SYNTH_LEFS) --spares $(ECO_SPARES) --routed --chains $(ECO_CHAINS)

# the ECO's netlist against its patched RTL
eco-equiv-final:
	$(MAKE) --no-print-directory eco-equiv-run RTL_FILES="$(ECO_RTL_FILES)"

eco-equiv-run:
	$(call equiv_run,$(ECO_DIR)/6_eco.v,$(ECO_DIR)/equiv_final,$(ECO_DIR)/synth/stages)

eco-check-views eco-check-outline: RESULTS = $(ECO_RESULTS)
eco-check-views eco-check-outline: VIEWS = $(ECO_VIEWS)
eco-check-views: VIEW_CHECK = $(ECO_DIR)/check_views

eco-check-views:
	export $(TIMING_ENV); $(PORT_SLACK)
	export $(TIMING_ENV); $(CHECK_VIEWS) --work $(VIEW_CHECK)/views

eco-check-outline:
	$(OUTLINE_CHECK)

# the spares that the ECO took are those that only the base's list holds
eco-check-spares:
	python3 scripts/check_spares.py --def $(ECO_DIR)/6_eco.def --netlist $(ECO_DIR)/6_eco.v --spares $(ECO_SPARES) \
	  --base-spares $(ECO_DIR)/base/spares.json --lef $(SYNTH_LEFS)

# every net within the free load, but the tapped nets, which may have taken it
eco-fanout-report:
	python3 scripts/fanout_report.py --netlist $(ECO_DIR)/6_eco.v --lef $(SYNTH_LEFS) --taps $(ECO_DIR)/patch/$(ECO).json

# The ECO options of the own checks fail on their bad inputs: chain lengths other than the report's
# (the base's chain report with chain 0 one flop short),
# a flop unstitched in the routed layout, a free spare left out of the list and a tap whose loads
# differ from the change list's.
ECO_CHECK_CASES := tests/cases/eco_checks
ECO_CASE_WORK = $(ECO_CASES)/own

eco-own-check-cases:
	mkdir -p $(ECO_CASE_WORK)
	python3 scripts/check_floorplan.py --design $(DESIGN) --def $(RESULTS)/6_final.def --lef $(SYNTH_LEFS) \
	  --spares $(SPARES) --routed --chains $(REPORTS)/scan_chains.txt > $(ECO_CASE_WORK)/floorplan_final.log
	awk '$$1 == "chain" && $$2 == 0 { $$4 -= 1; $$8 -= 1 } { print }' $(REPORTS)/scan_chains.txt \
	  > $(ECO_CASE_WORK)/short_chain.txt
	python3 scripts/check_floorplan.py --design $(DESIGN) --def $(RESULTS)/6_final.def --lef $(SYNTH_LEFS) \
	  --spares $(SPARES) --routed --chains $(ECO_CASE_WORK)/short_chain.txt > $(ECO_CASE_WORK)/floorplan_short_chain.log; \
	  test $$? -eq 1
	$(call failed_checks,$(ECO_CASE_WORK)/floorplan_short_chain.log) | diff - $(ECO_CHECK_CASES)/short_chain.fails
	length=$$(awk '$$1 == "chain" && $$2 == 0 { print $$4 }' $(REPORTS)/scan_chains.txt); \
	  grep -qF "$$(printf "$$(cat $(ECO_CHECK_CASES)/short_chain.reason)" $$length $$((length - 1)))" \
	  $(ECO_CASE_WORK)/floorplan_short_chain.log
	python3 tests/cases/floorplan/make_spare_cases.py --def $(RESULTS)/6_final.def --spares $(SPARES) --out $(ECO_CASE_WORK)
	python3 scripts/check_floorplan.py --design $(DESIGN) --def $(ECO_CASE_WORK)/unstitched.def --lef $(SYNTH_LEFS) \
	  --spares $(SPARES) --routed --chains $(REPORTS)/scan_chains.txt > $(ECO_CASE_WORK)/floorplan_unstitched.log; \
	  test $$? -eq 1
	$(call failed_checks,$(ECO_CASE_WORK)/floorplan_unstitched.log) | diff - tests/cases/floorplan/unstitched.fails
	python3 scripts/check_spares.py --def tests/cases/spares/base.def --netlist tests/cases/spares/base.v \
	  --spares tests/cases/spares/base.json --base-spares tests/cases/spares/base.json --lef $(SYNTH_LEFS) \
	  > $(ECO_CASE_WORK)/spares_base.log
	python3 scripts/check_spares.py --def tests/cases/spares/base.def --netlist tests/cases/spares/base.v \
	  --spares $(ECO_CHECK_CASES)/free_spare_taken.json --base-spares tests/cases/spares/base.json --lef $(SYNTH_LEFS) \
	  > $(ECO_CASE_WORK)/spares_free_spare_taken.log; test $$? -eq 1
	$(call failed_checks,$(ECO_CASE_WORK)/spares_free_spare_taken.log) | diff - $(ECO_CHECK_CASES)/free_spare_taken.fails
	python3 scripts/fanout_report.py --netlist tests/cases/spares/base.v --lef $(SYNTH_LEFS) \
	  --taps $(ECO_CHECK_CASES)/taps.json > $(ECO_CASE_WORK)/fanout_taps.log
	python3 scripts/fanout_report.py --netlist tests/cases/spares/base.v --lef $(SYNTH_LEFS) \
	  --taps $(ECO_CHECK_CASES)/wrong_taps.json > $(ECO_CASE_WORK)/fanout_wrong_taps.log; test $$? -eq 1
	$(call failed_checks,$(ECO_CASE_WORK)/fanout_wrong_taps.log) | diff - $(ECO_CHECK_CASES)/wrong_taps.fails
	@echo "check_floorplan, check_spares and fanout_report fail on their ECO cases as expected"
