# Tool-specific commands and paths of the flow. The root Makefile reads only the variables
# below, so another tool set replaces this file alone.

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
# SRAM_MACROS comes from the root Makefile, one list a block
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# layout: the stock flow runs on laypnr, which also writes the DEF views
PNR_EXE := $(shell command -v laypnr)
PNR_VERSION := $(shell laypnr -version 2>/dev/null | tail -1)
PNR_RUN = $(PNR_EXE) -no_init -threads $(THREADS) -exit
# settings of the layout tool's own, sourced by the floorplan hook
TOOL_SETTINGS := tools/pnr_settings.tcl
export TOOL_SETTINGS_TCL = $(abspath $(TOOL_SETTINGS))

# synthesis: gatesyn with tools/synth.tcl
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)
SYNTH_SCRIPT := tools/synth.tcl
# Flip-flops are mapped plain and swapped for their scan twins after the floorplan.
SYNTH_DONT_USE := sg13g2_lgcp_1 sg13g2_sdf* sg13g2_dl* sg13g2_decap* sg13g2_fill* sg13g2_sighold sg13g2_antennanp sg13g2_dfrbp_2
SYNTH_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
              $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
SYNTH_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
              $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)

# $(1) netlist, $(2) reports folder, $(3) stages folder, $(4) the top's WORKERS (empty: none)
define synth_run
mkdir -p $(2) $(3)
env STDCELL_SLOW_LIB=$(firstword $(SYNTH_LIBS)) MACRO_SLOW_LIBS="$(wordlist 2,9,$(SYNTH_LIBS))" \
  TECH_LEF=$(word 1,$(SYNTH_LEFS)) SC_LEF=$(word 2,$(SYNTH_LEFS)) MACRO_LEFS="$(wordlist 3,9,$(SYNTH_LEFS))" \
  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_THREADS=$(THREADS) DESIGN_NAME=$(DESIGN) WORKERS=$(4) \
  RTL_INCLUDE=rtl RTL_FILES="$(RTL_FILES)" SDC_FILE=$(FLOW_SDC) \
  SYNTH_STAGES=$(abspath $(3)) SYNTH_REPORTS=$(abspath $(2)) SYNTH_NETLIST=$(abspath $(1)) \
  gatesyn $(SYNTH_SCRIPT) 2>&1 | tee $(2)/synth.log
endef

# equivalence: eqcheck of the placed netlist against the RTL, in func mode
EQUIV_VERSION := $(shell eqcheck --version 2>/dev/null)

# $(1) netlist, $(2) work folder, $(3) stages folder
define equiv_run
python3 tools/equiv.py --netlist $(1) --work $(2) --stages $(3) --top $(DESIGN) $(if $(TOP_WORKERS),--workers $(TOP_WORKERS)) \
  --threads $(THREADS) --libs $(SYNTH_LIBS) --rtl $(RTL_FILES)
endef

TOOL_VERSIONS := $(SYNTH_VERSION) / $(PNR_VERSION) / $(EQUIV_VERSION)

# timing views for reports and checks outside the stock flow
TIMING_ENV = SLOW_LIBS="$(SYNTH_LIBS)" FAST_LIBS="$(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)" RC_FILE=$(PLATFORM_DIR)/setRC.tcl

# four-state simulation: Poppy on a file list, {files} and {top} filled in by the caller
FOURSTATE_SIM = poppy sim -f {files} --top {top} --seed 1 -nospecify

# gate-level timing simulation: Poppy with the SDF's {delay} values (min or max) on the instance
# {scope}, negative check limits, and checks that only report, each violation a row of {report}
TIMING_SIM = poppy sim -f {files} --top {top} --seed 1 -sdf {delay}:{scope}={sdf} -sdf_port_wires +neg_tchk \
  +no_notifier -tchk_report {report} --threads 4

# ECO patch mapping onto the spare kinds: gatesyn with every other cell barred
ECO_MAP_RUN = gatesyn $(abspath tools/eco_map.tcl)
