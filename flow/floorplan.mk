# outline, from the synthesized area (outline.py)
-include $(WORK_HOME)/outline.mk

# tracks on the cells' own grid
export MAKE_TRACKS = $(FLOW_SCRIPTS)/make_tracks.tcl
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# pins, scan flops, macros, keep-outs and grid
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan_post.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macro_place.tcl
export TAPCELL_TCL = $(FLOW_SCRIPTS)/keepout.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl

# Buffers from synthesis are dropped here and rebuilt by placement, which sees the wires.
export REMOVE_ABC_BUFFERS = 1
