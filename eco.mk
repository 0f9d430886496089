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
ECO_FILES := 6_final.def 6_final.gds 6_final.v 1_2_yosys.v spares.json
ECO_RTL_FILES = $(patsubst rtl/%,$(ECO_DIR)/rtl/%,$(RTL_FILES))

.PHONY: eco eco-base eco-rtl eco-synth eco-patch eco-route eco-gds eco-timing eco-signoff eco-trials eco-cases

eco-base:
	@test -n "$(ECO)" || { echo "eco: name the change with ECO=name"; exit 1; }
	@test $(words $(ECO_BASE_SHA256)) -eq 1 -a $$(echo -n "$(ECO_BASE_SHA256)" | wc -c) -ge 16 \
	  || { echo "eco: ECO_BASE_SHA256 must give the base DEF's sha256 (16 digits or more)"; exit 1; }
	rm -rf $(ECO_DIR); mkdir -p $(ECO_DIR)/base
	cp $(addprefix $(ECO_BASE)/,$(ECO_FILES)) $(ECO_DIR)/base/
	@sum=$$(sha256sum $(ECO_DIR)/base/6_final.def | cut -c1-$$(echo -n "$(ECO_BASE_SHA256)" | wc -c)); \
	  test "$$sum" = "$(ECO_BASE_SHA256)" || { echo "eco: base DEF sha256 $$sum, expected $(ECO_BASE_SHA256)"; exit 1; }; \
	  echo "eco: base 6_final.def sha256 $$sum"

# the changed RTL in a scratch copy, and the design description that its sign-off reads
eco-rtl: eco-base
	cp -r rtl $(ECO_DIR)/rtl
	$(if $(ECO_RTL_PATCH),patch -p1 -d $(ECO_DIR) < $(ECO_RTL_PATCH))
	sed 's#"rtl/#"$(ECO_DIR)/rtl/#' design.json > $(ECO_DIR)/design.json

# resynthesis with the release's script; a netlist change keeps the base's netlist
eco-synth: eco-rtl
	mkdir -p $(ECO_DIR)/synth
ifneq ($(ECO_RTL_PATCH),)
	$(MAKE) --no-print-directory eco-synth-run RTL_FILES="$(ECO_RTL_FILES)"
else
	cp $(ECO_DIR)/base/1_2_yosys.v $(ECO_DIR)/synth/1_2_yosys.v
endif

eco-synth-run:
	$(call synth_run,$(ECO_DIR)/synth/1_2_yosys.v,$(ECO_DIR)/synth,$(ECO_DIR)/synth/stages,$(WORKERS))

# the patch: changed and added registers cut at every net equal to a base net, mapped onto the
# spare kinds and assigned to free spares
eco-patch: eco-synth
	python3 scripts/eco/patch.py --eco $(ECO) --base-netlist $(ECO_DIR)/base/6_final.v \
	  --base-def $(ECO_DIR)/base/6_final.def --spares $(ECO_DIR)/base/spares.json \
	  $(if $(ECO_RTL_PATCH),--new $(ECO_DIR)/synth/1_2_yosys.v --map-run "$(ECO_MAP_RUN)") \
	  $(foreach insert,$(ECO_INSERT),--insert "$(insert)") \
	  $(foreach lib,$(SYNTH_LIBS),--liberty $(lib)) $(foreach lef,$(SYNTH_LEFS),--lef $(lef)) --out $(ECO_DIR)/patch
