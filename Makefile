SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

DESIGN := pirita_demod
WORKERS ?= 4

# outline fixed at RTL freeze: the frozen netlist's cell area plus the macros at 46%, 1.3:1
OUTLINE_CORE ?= 1825.92 1406.16
THREADS ?= 8

FUNC_SDC := constraints/pirita_demod_func.sdc
SCAN_SDC := constraints/pirita_demod_scan.sdc
RTL_FILES ?= $(shell python3 flow/rtl_files.py)

include tools/flow.mk

FLOW ?= build/flow
RESULTS := $(FLOW)/results
REPORTS := $(FLOW)/reports
STAMPS := $(FLOW)/stamps
STAGE := python3 flow/stage.py --stamps $(STAMPS)

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
  FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(abspath $(FLOW)) RESULTS_DIR=$(abspath $(RESULTS)) \
  REPORTS_DIR=$(abspath $(REPORTS)) LOG_DIR=$(abspath $(FLOW)/logs) OBJECTS_DIR=$(abspath $(FLOW)/objects) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) OR_SEED=1

# database, DEF and netlist of one stage, for the other tools
define write_views
VIEW_DATABASE=$(RESULTS)/$(1).odb VIEW_DEF=$(RESULTS)/$(1).def VIEW_NETLIST=$(RESULTS)/$(1).v $(PNR_RUN) flow/write_views.tcl
endef

.PHONY: all synth do-synth floorplan do-floorplan place do-place cts do-cts grt do-grt route do-route final do-final gds do-gds \
  ci-flow equiv checks triage images synth-counts check-cases clean scan-report power-sources

all: gds images

# synthesis and the outline derived from it
synth:
	@$(STAGE) --name synth --inputs $(RTL_FILES) $(FUNC_SDC) $(SYNTH_SCRIPT) tools/flow.mk flow/outline.py \
	  --settings "WORKERS=$(WORKERS)" "$(SYNTH_VERSION)" "$(SYNTH_DONT_USE)" $(if $(OUTLINE_CORE),"CORE=$(OUTLINE_CORE)") \
	  --outputs $(RESULTS)/1_2_yosys.v $(FLOW)/outline.mk -- \
	  $(MAKE) --no-print-directory do-synth

do-synth:
	mkdir -p $(RESULTS) $(REPORTS)
	$(call synth_run,$(RESULTS)/1_2_yosys.v,$(REPORTS)/synth,$(FLOW)/synth_stages,$(WORKERS))
	cp $(FUNC_SDC) $(RESULTS)/1_2_yosys.sdc
	python3 flow/outline.py --netlist $(RESULTS)/1_2_yosys.v --lef $(SYNTH_LEFS) \
	  $(if $(OUTLINE_CORE),--core $(OUTLINE_CORE)) --output $(FLOW)/outline.mk | tee $(REPORTS)/outline.txt
	python3 flow/cell_count.py --lef $(SYNTH_LEFS) --netlist $(RESULTS)/1_2_yosys.v | tee $(REPORTS)/synth/cell_count.txt

FLOORPLAN_INPUTS := flow/config.mk flow/floorplan.mk flow/make_tracks.tcl flow/fastroute.tcl flow/pins.tcl \
  flow/floorplan_post.tcl flow/scan_replace.tcl flow/macro_place.tcl flow/keepout.tcl flow/pdn.tcl \
  flow/write_views.tcl $(FLOW)/outline.mk $(TOOL_SETTINGS)

floorplan: synth
	@$(STAGE) --name floorplan --after $(STAMPS)/synth.sha256 --inputs $(FLOORPLAN_INPUTS) \
	  --settings "$(PNR_VERSION)" "THREADS=$(THREADS)" --outputs $(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.def -- \
	  $(MAKE) --no-print-directory do-floorplan

do-floorplan:
	$(ORFS) do-1_synth do-floorplan
	$(call write_views,2_floorplan)

PLACE_INPUTS := flow/place.mk flow/scan_stitch.tcl flow/write_views.tcl flow/load_timing.tcl flow/report_paths.tcl \
  flow/triage.py

place: floorplan
	@$(STAGE) --name place --after $(STAMPS)/floorplan.sha256 --inputs $(PLACE_INPUTS) \
	  --settings "$(PNR_VERSION)" "THREADS=$(THREADS)" --outputs $(RESULTS)/3_place.odb $(RESULTS)/3_place.def -- \
	  $(MAKE) --no-print-directory do-place

do-place:
	$(ORFS) do-place
	$(call write_views,3_place)
	$(MAKE) --no-print-directory triage

CTS_INPUTS := flow/cts.mk flow/cts_post.tcl flow/write_views.tcl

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
	@$(STAGE) --name route --after $(STAMPS)/grt.sha256 --inputs flow/route.mk flow/write_views.tcl \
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

checks:
	for sdc in $(FUNC_SDC) $(SCAN_SDC); do $(TIMING_ENV) CHECK_DATABASE=$(RESULTS)/3_place.odb CHECK_SDC=$$sdc \
	  $(PNR_RUN) flow/ci_checks.tcl 2>&1 | tee $(REPORTS)/ci_checks_$$(basename $$sdc .sdc).log || exit 1; done
	python3 scripts/check_floorplan.py --def $(RESULTS)/3_place.def --netlist $(RESULTS)/1_2_yosys.v \
	  --lef $(SYNTH_LEFS) | tee $(REPORTS)/check_floorplan.log

equiv:
	$(call equiv_run,$(RESULTS)/3_place.v,$(FLOW)/equiv,$(FLOW)/synth_stages)

triage:
	$(TIMING_ENV) PATHS_DATABASE=$(RESULTS)/3_place.odb PATHS_SDC=$(RESULTS)/3_place.sdc PATHS_REPORT=$(REPORTS)/3_place_paths.txt $(PNR_RUN) flow/report_paths.tcl 2>&1 | tee $(REPORTS)/3_place_paths.log
	python3 flow/triage.py $(REPORTS)/3_place_paths.txt | tee $(REPORTS)/3_place_triage.txt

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

# supply feed from the chip: TopMetal2 straps across, 10 um wide, VDD and VSS alternating
# every 100 um from y = 100 um, crossing the block's TopMetal1 straps
power-sources: final
	python3 scripts/power_sources.py --def $(RESULTS)/6_final.def --output signoff/$(DESIGN).feed.toml \
	  --width 10 --pitch 200 --first 100 200 --height $$(awk '/DIE_AREA/ {print $$NF}' $(FLOW)/outline.mk)

# picture of the last stage built, or of IMAGE_STAGE
IMAGE_STAGE ?= $(notdir $(basename $(lastword $(wildcard $(foreach stage,3_place 4_cts 5_1_grt 5_route 6_final,$(RESULTS)/$(stage).def)))))

images:
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$(SYNTH_LEFS)" IMAGE_DEF=$(abspath $(RESULTS))/$(IMAGE_STAGE).def \
	  IMAGE_PNG=$(abspath $(REPORTS))/$(IMAGE_STAGE).png \
	  openroad -no_init -no_splash -threads $(THREADS) -exit flow/save_image.tcl 2>&1 | tail -3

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

# own checks: scan shift of the stitched netlist, unknowns after reset, network read latency, floorplan
OWN_CHECKS := build/own_checks

.PHONY: own-checks scan-sim xcheck read-bound floorplan-check own-check-cases views signoff bench-workers2

scan-sim:
	python3 scripts/scan_sim.py --results $(RESULTS) --report $(REPORTS)/scan_chains.txt --work $(OWN_CHECKS)/scan_sim

xcheck:
	python3 scripts/xcheck.py --simulator '$(FOURSTATE_SIM)' --work $(OWN_CHECKS)/xcheck

read-bound:
	python3 scripts/read_bound.py --work $(OWN_CHECKS)/read_bound

floorplan-check:
	python3 scripts/check_floorplan.py --def $(RESULTS)/3_place.def --netlist $(RESULTS)/1_2_yosys.v --lef $(SYNTH_LEFS)

own-checks:
	@mkdir -p $(OWN_CHECKS); passed=0; failed=0; \
	for check in scan-sim xcheck read-bound floorplan-check; do \
	  start=$$SECONDS; \
	  if $(MAKE) --no-print-directory $$check > $(OWN_CHECKS)/$$check.log 2>&1; then \
	    echo "PASS  $$check  $$((SECONDS - start)) s"; passed=$$((passed + 1)); \
	  else \
	    echo "FAIL  $$check  $$((SECONDS - start)) s  (log $(OWN_CHECKS)/$$check.log)"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# each own check must fail on its bad case, for the expected reason
own-check-cases:
	mkdir -p $(OWN_CHECKS)/cases
	python3 scripts/scan_sim.py --results $(RESULTS) --report $(REPORTS)/scan_chains.txt --work $(OWN_CHECKS)/scan_sim \
	  --cut tests/cases/scan_sim/cut.json > $(OWN_CHECKS)/cases/scan_sim.log; test $$? -eq 1
	grep -o '^chain [0-9]* shift .*: FAIL$$' $(OWN_CHECKS)/cases/scan_sim.log | awk '{print $$2}' \
	  | diff - tests/cases/scan_sim/cut.fails
	python3 scripts/xcheck.py --simulator '$(FOURSTATE_SIM)' --work $(OWN_CHECKS)/xcheck \
	  --patch tests/cases/xcheck/out_tvalid_reset.patch > $(OWN_CHECKS)/cases/xcheck.log; test $$? -eq 1
	grep -o 'ERROR .*: [a-z_]* unknown$$' $(OWN_CHECKS)/cases/xcheck.log | awk '{print $$(NF-1)}' | sort -u \
	  | diff - tests/cases/xcheck/out_tvalid_reset.fails
	for log in tests/cases/read_bound/*.log; do python3 scripts/read_bound.py --log $$log \
	  > $(OWN_CHECKS)/cases/read_bound_$$(basename $$log); test $$? -eq 1 || exit 1; done
	@echo "scan-sim, xcheck and read-bound fail on their bad cases as expected"

# the testbench at two workers against the model at two workers, with the four-worker workload beside it
# the watchdog is twice the longest run's own, because a burst takes about twice as long at two workers
bench-workers2:
	python3 scripts/bench_workers.py --simulator '$(BENCH_SIM)' --workers 4 --runs +test=workload --figure 8712 \
	  --work build/workers2/w4; four=$$?; \
	python3 scripts/bench_workers.py --simulator '$(BENCH_SIM)' --workers 2 --figure 16900 \
	  --expect-folder tests/cases/workers2 --watchdog 240000 --misses tests/cases/workers2/misses.txt \
	  --work build/workers2/w2; \
	  test $$? -eq 0 -a $$four -eq 0

# hand-off views: GDS, LEF, Liberty at both corners, netlist, SPEF and SDC
VIEWS := build/views

views: gds
	mkdir -p $(VIEWS)
	cp $(RESULTS)/6_final.gds $(VIEWS)/$(DESIGN).gds
	cp $(RESULTS)/6_final.v $(VIEWS)/$(DESIGN).v
	cp $(RESULTS)/6_final.spef $(VIEWS)/$(DESIGN).spef
	cp $(FUNC_SDC) $(SCAN_SDC) $(VIEWS)/
	grep -v set_driving_cell $(FUNC_SDC) > $(VIEWS)/$(DESIGN)_views.sdc
	$(TIMING_ENV) sh -c 'VIEW_LIBS="$$SLOW_LIBS" VIEW_CORNER=slow VIEW_LIBERTY=$(VIEWS)/$(DESIGN)_slow.lib \
	  VIEW_LEF=$(VIEWS)/$(DESIGN).lef VIEW_DATABASE=$(RESULTS)/6_final.odb VIEW_SPEF=$(RESULTS)/6_final.spef \
	  VIEW_SDC=$(VIEWS)/$(DESIGN)_views.sdc $(PNR_RUN) flow/handoff_views.tcl' > $(VIEWS)/slow.log 2>&1
	$(TIMING_ENV) sh -c 'VIEW_LIBS="$$FAST_LIBS" VIEW_CORNER=fast VIEW_LIBERTY=$(VIEWS)/$(DESIGN)_fast.lib \
	  VIEW_DATABASE=$(RESULTS)/6_final.odb VIEW_SPEF=$(RESULTS)/6_final.spef \
	  VIEW_SDC=$(VIEWS)/$(DESIGN)_views.sdc $(PNR_RUN) flow/handoff_views.tcl' > $(VIEWS)/fast.log 2>&1
	ls -l $(VIEWS)

# every level from a clean checkout to GDS, then the sign-off command and the own checks
signoff: views
	signoff run signoff/$(DESIGN).toml --out build/signoff/$(DESIGN)
	$(MAKE) --no-print-directory own-checks
