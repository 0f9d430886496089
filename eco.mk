# Metal-only ECO on a routed base (doc/eco.rst): a changed RTL (ECO_RTL_PATCH, a patch against
# rtl/) or a netlist change (ECO_INSERT, KIND:INSTANCE/PIN) is mapped onto the base's spare cells
# and routed on Metal1 to Metal3 alone, every other shape held.
#
#   make eco ECO=name ECO_BASE_SHA256=... (ECO_RTL_PATCH=file | ECO_INSERT="kind:inst/pin")
#   make eco-signoff ECO=name

ECO ?=
ECO_DIR = build/eco/$(ECO)
# results folder of the routed base, and the sha256 of its 6_final.def (at least 16 digits)
ECO_BASE ?= $(RESULTS)
ECO_BASE_SHA256 ?=
ECO_RTL_PATCH ?=
ECO_INSERT ?=
# new flops whose scan input gets a spare delay cell, for hold in shift at the fast corner
ECO_SCAN_DELAY ?=
ECO_FILES := 6_final.def 6_final.gds 6_final.v 1_2_yosys.v spares.json
# the copies that the ECO's design description lists, read once eco-rtl has written it
ECO_RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  $(ECO_DIR)/design.json)

.PHONY: eco-sources eco-finish
.PHONY: eco eco-base-build eco-base eco-rtl eco-synth eco-patch eco-route eco-gds eco-timing eco-signoff eco-trials eco-cases

# the base rebuilt from a release commit in a clone of its own, at the release's eight threads;
# then make eco ECO_BASE=$(ECO_BASE_CLONE)/build/flow/results ECO_BASE_SHA256=...
ECO_BASE_COMMIT ?=
ECO_BASE_CLONE = build/eco_base/$(ECO_BASE_COMMIT)

eco-base-build:
	@test -n "$(ECO_BASE_COMMIT)" || { echo "eco: name the release commit with ECO_BASE_COMMIT"; exit 1; }
	rm -rf $(ECO_BASE_CLONE)
	git clone -q --no-checkout . $(ECO_BASE_CLONE)
	git -C $(ECO_BASE_CLONE) checkout -q $(ECO_BASE_COMMIT)
	$(MAKE) -C $(ECO_BASE_CLONE) --no-print-directory gds THREADS=8
	sha256sum $(ECO_BASE_CLONE)/build/flow/results/6_final.def

eco-base:
	@test -n "$(ECO)" || { echo "eco: name the change with ECO=name"; exit 1; }
	@test $(words $(ECO_BASE_SHA256)) -eq 1 -a $$(echo -n "$(ECO_BASE_SHA256)" | wc -c) -ge 16 \
	  || { echo "eco: ECO_BASE_SHA256 must give the base DEF's sha256 (16 digits or more)"; exit 1; }
	rm -rf $(ECO_DIR); mkdir -p $(ECO_DIR)/base
	cp $(addprefix $(ECO_BASE)/,$(ECO_FILES)) $(ECO_DIR)/base/
	@sum=$$(sha256sum $(ECO_DIR)/base/6_final.def | cut -c1-$$(echo -n "$(ECO_BASE_SHA256)" | wc -c)); \
	  test "$$sum" = "$(ECO_BASE_SHA256)" || { echo "eco: base DEF sha256 $$sum, expected $(ECO_BASE_SHA256)"; exit 1; }; \
	  echo "eco: base 6_final.def sha256 $$sum"

# The changed RTL in a scratch copy, and the design description that its sign-off reads. A base
# rebuilt from a release commit takes that commit's RTL, as the change would on the released block.
eco-rtl: eco-base
ifeq ($(ECO_BASE_COMMIT),)
	cp -r rtl $(ECO_DIR)/rtl
	cp design.json $(ECO_DIR)/design_source.json
else
	git archive $(ECO_BASE_COMMIT) rtl | tar -x -C $(ECO_DIR)
	git show $(ECO_BASE_COMMIT):design.json > $(ECO_DIR)/design_source.json
endif
	$(if $(ECO_RTL_PATCH),patch -p1 -d $(ECO_DIR) < $(ECO_RTL_PATCH))
ifeq ($(ECO_SOURCES),)
	sed 's#"rtl/#"$(ECO_DIR)/rtl/#' $(ECO_DIR)/design_source.json > $(ECO_DIR)/design.json
else
	$(MAKE) --no-print-directory eco-sources ECO=$(ECO) ECO_SOURCES=$(ECO_SOURCES)
endif

# A functional ECO also patches copies of the testbench, the test cases and the design description
# (ECO_SOURCES/tb.patch, cases.patch, design.patch); its bench reads the cases from the copy.
ECO_SOURCES ?=

eco-sources:
	rm -rf $(ECO_DIR)/tb $(ECO_DIR)/tests
	mkdir -p $(ECO_DIR)/tests
	cp -r tb $(ECO_DIR)/tb
	cp -r tests/cases $(ECO_DIR)/tests/cases
	cp $(ECO_DIR)/design_source.json $(ECO_DIR)/design.json
	for part in tb cases design; do test ! -f $(ECO_SOURCES)/$$part.patch \
	  || patch -s -p1 -d $(ECO_DIR) < $(ECO_SOURCES)/$$part.patch || exit 1; done
	python3 scripts/eco/design_json.py --design $(ECO_DIR)/design.json --folder $(ECO_DIR)

# resynthesis with the release's script; a netlist change keeps the base's netlist
eco-synth: eco-rtl
	mkdir -p $(ECO_DIR)/synth
ifneq ($(ECO_RTL_PATCH),)
	$(MAKE) --no-print-directory eco-synth-run RTL_FILES="$(ECO_RTL_FILES)"
else
	cp $(ECO_DIR)/base/1_2_yosys.v $(ECO_DIR)/synth/1_2_yosys.v
endif

eco-synth-run: $(FLOW_SDC)
	$(call synth_run,$(ECO_DIR)/synth/1_2_yosys.v,$(ECO_DIR)/synth,$(ECO_DIR)/synth/stages,$(TOP_WORKERS))

# the patch: changed and added registers cut at every net equal to a base net, mapped onto the
# spare kinds and assigned to free spares
eco-patch: eco-synth
	PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) python3 scripts/eco/patch.py --eco $(ECO) --base-netlist $(ECO_DIR)/base/6_final.v \
	  --base-def $(ECO_DIR)/base/6_final.def --spares $(ECO_DIR)/base/spares.json \
	  $(if $(ECO_RTL_PATCH),--new $(ECO_DIR)/synth/1_2_yosys.v --map-run "$(ECO_MAP_RUN)") \
	  $(foreach insert,$(ECO_INSERT),--insert "$(insert)") \
	  $(foreach register,$(ECO_SCAN_DELAY),--scan-delay '$(register)') \
	  $(foreach lib,$(SYNTH_LIBS),--liberty $(lib)) $(foreach lef,$(SYNTH_LEFS),--lef $(lef)) --out $(ECO_DIR)/patch

# Only the new pieces are routed, on Metal1 to Metal3, every other shape held as it is. A pin that
# leaves a net takes with it the net's dead-ended wiring back to the first branch, within Metal1
# to Metal3 (--trim): the stub that a bare cut leaves over the pin blocks the new via there. A
# touched base net whose wiring lies on Metal1 to Metal3 is routed again whole (--rebuild-touched),
# because held wiring at a dense pin left the router no clean way on.
# ports whose paths each timing report gives before and after the change
ECO_WATCH ?= out_tready
ECO_ROUTE = export $(TIMING_ENV); ECO_WATCH="$(ECO_WATCH)" python3 scripts/eco/route_eco.py \
  --changes $(ECO_DIR)/patch/$(ECO).json --base-def $(ECO_DIR)/base/6_final.def --base-gds $(ECO_DIR)/base/6_final.gds \
  --lef $(SYNTH_LEFS) --router "$(PNR_EXE) -no_init -threads $(THREADS) -exit" --threads $(THREADS) \
  --rules $(VIEW_RULES) --map $(PLATFORM_DIR)/sg13g2.map --spares $(ECO_DIR)/base/spares.json

eco-route:
	$(ECO_ROUTE) --work $(ECO_DIR)/route --trim --rebuild-touched
	cp $(ECO_DIR)/route/eco.def $(ECO_DIR)/6_eco.def
	cp $(ECO_DIR)/route/eco.gds $(ECO_DIR)/6_eco.gds

# the base timed the same way, for the report's before column
eco-base-timing:
	$(ECO_ROUTE) --work $(ECO_DIR)/base_timing --timing-only $(ECO_DIR)/base/6_final.def

eco: eco-patch
	$(MAKE) --no-print-directory eco-base-timing ECO=$(ECO)
	$(MAKE) --no-print-directory eco-route ECO=$(ECO)
	$(MAKE) --no-print-directory eco-finish ECO=$(ECO)

# the spare list and chain report of the patched layout, and the ECO report
eco-finish:
	python3 scripts/eco/spares_left.py --spares $(ECO_DIR)/base/spares.json \
	  --changes $$(ls $(ECO_DIR)/route/changes_mended.json 2>/dev/null || echo $(ECO_DIR)/patch/$(ECO).json) \
	  --output $(ECO_DIR)/spares.json
	test ! -f $(ECO_DIR)/patch/scan_chains.txt || cp $(ECO_DIR)/patch/scan_chains.txt $(ECO_DIR)/scan_chains.txt
	python3 scripts/eco/hop_hold.py --timing $(ECO_DIR)/route/timing/scan_shift_fast.txt \
	  --changes $(ECO_DIR)/patch/$(ECO).json | tee $(ECO_DIR)/hop_hold.txt
	( echo "== patch"; cat $(ECO_DIR)/patch/$(ECO).txt; echo "== base timing"; cat $(ECO_DIR)/base_timing/timing.txt; \
	  echo "== ECO timing"; cat $(ECO_DIR)/route/timing.txt; echo "== masks"; cat $(ECO_DIR)/route/logs/compare.log; \
	  echo "== layout check"; cat $(ECO_DIR)/route/logs/check.log; echo "== scan hops, hold in shift at the fast corner"; \
	  cat $(ECO_DIR)/hop_hold.txt ) > $(ECO_DIR)/report.txt
	@echo "eco: report in $(ECO_DIR)/report.txt"

# the ECO's sign-off at both grades, in build/signoff/ECO_RUN_CONFIG; the record of each run names
# the checks left out
ECO_CHECKS := frozen,equiv,rtl,structure,crossings,placement,routing,antenna,drc,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions
ECO_RUN ?= $(ECO)

eco-signoff:
	mkdir -p build/signoff
	pids=""; for config in $(DESIGN)_eco $(DESIGN)_140_eco; do \
	  signoff run signoff/$$config.toml -D eco=$(ECO) --only $(ECO_CHECKS) --out build/signoff/$(ECO_RUN)_$$config \
	    > build/signoff/$(ECO_RUN)_$$config.log 2>&1 & pids="$$pids $$!"; \
	done; for pid in $$pids; do wait $$pid; done; \
	for config in $(DESIGN)_eco $(DESIGN)_140_eco; do tail -n 1 build/signoff/$(ECO_RUN)_$$config.log; done

# each ECO check must fail on its bad case, for that reason alone
ECO_CASES := build/eco/cases

eco-cases:
	mkdir -p $(ECO_CASES)
	python3 scripts/eco/route_check.py --base tests/cases/eco_route/small_base.def \
	  --eco tests/cases/eco_route/small_eco_bad.def --changes tests/cases/eco_route/small_changes.json \
	  --lef $(wordlist 1,2,$(SYNTH_LEFS)) > $(ECO_CASES)/bad_route.log; test $$? -eq 1
	grep '^CHECK' $(ECO_CASES)/bad_route.log | grep FAIL | awk '{print $$2}' | diff - tests/cases/eco_route/small_eco_bad.fails
	for case in notch short; do \
	  python3 scripts/eco/route_check.py --base tests/cases/eco_route/small_base.def \
	    --eco tests/cases/eco_route/small_eco_$$case.def --changes tests/cases/eco_route/small_changes.json \
	    --lef $(wordlist 1,2,$(SYNTH_LEFS)) --trim > $(ECO_CASES)/bad_route_$$case.log; test $$? -eq 1 || exit 1; \
	  grep '^CHECK' $(ECO_CASES)/bad_route_$$case.log | grep FAIL | awk '{print $$2}' \
	    | diff - tests/cases/eco_route/small_eco_$$case.fails || exit 1; \
	done
	$(PYTHON_EXE) tests/cases/eco_route/gds_cases.py $(ECO_CASES)/gds
	$(PYTHON_EXE) scripts/eco/gds_compare.py --base $(ECO_CASES)/gds/base.gds --eco $(ECO_CASES)/gds/bad.gds \
	  --map $(PLATFORM_DIR)/sg13g2.map --allow Metal1 Via1 Metal2 Via2 Metal3 > $(ECO_CASES)/bad_gds.log; test $$? -eq 1
	grep 'NOT ALLOWED' $(ECO_CASES)/bad_gds.log | awk '{print $$2}' | diff - tests/cases/eco_route/gds_bad.fails
	@echo "route_check and gds_compare fail on their bad cases as expected"

# The two trials on release 3.0's layout, rebuilt from its commit, each on a scratch copy under
# build/eco; then make eco-signoff ECO=decision511 and ECO=adin_hold.
ECO_TRIAL_COMMIT := 21bf2c6
ECO_TRIAL_SHA256 := 4ff659f07e853876
ECO_TRIAL = ECO_BASE_COMMIT=$(ECO_TRIAL_COMMIT) ECO_BASE=build/eco_base/$(ECO_TRIAL_COMMIT)/build/flow/results \
  ECO_BASE_SHA256=$(ECO_TRIAL_SHA256)

eco-trials:
	test -f build/eco_base/$(ECO_TRIAL_COMMIT)/build/flow/results/6_final.def \
	  || $(MAKE) --no-print-directory eco-base-build ECO_BASE_COMMIT=$(ECO_TRIAL_COMMIT)
	$(MAKE) --no-print-directory eco ECO=decision511 $(ECO_TRIAL) ECO_RTL_PATCH=tests/cases/eco_trials/decision511.patch
	$(MAKE) --no-print-directory eco ECO=adin_hold $(ECO_TRIAL) ECO_INSERT="$$(cat tests/cases/eco_trials/adin_hold.insert)"
