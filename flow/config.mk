# block and SRAMs from the root Makefile
export DESIGN_NAME = $(FLOW_DESIGN)
export DESIGN_NICKNAME = $(FLOW_DESIGN)
export PLATFORM = ihp-sg13g2

export FLOW_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = $(FLOW_SRAM_MACROS)
# worker SRAM first, then the extrinsic bank, for the macro and keep-out scripts
export WORKER_MACRO = $(word 1,$(SRAM_MACROS))
export BANK_MACRO = $(word 2,$(SRAM_MACROS))

# synthesized netlist and constraints are written by the synthesis step
# The layout is closed against the Makefile's flow.sdc: the constraints of the block's fastest
# grade, with one load kept free on every net.
export VERILOG_FILES = $(RESULTS_DIR)/1_2_yosys.v
export SDC_FILE = $(WORK_HOME)/flow.sdc

# macros and corners
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_GDS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)
export CORNERS = slow fast
export LOAD_ADDITIONAL_FILES = 0

# cells that repair never uses, and fill
# Decap cells are placed by flow/decap.tcl before detailed routing, where the router sees
# them, so fill after routing uses fill cells alone.
export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdfbbp_1 sg13g2_decap_4 sg13g2_decap_8
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

include $(FLOW_SCRIPTS)/floorplan.mk
include $(FLOW_SCRIPTS)/place.mk
include $(FLOW_SCRIPTS)/cts.mk
include $(FLOW_SCRIPTS)/route.mk
