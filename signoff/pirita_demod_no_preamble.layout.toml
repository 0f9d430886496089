# Release 2.2: the metal-only ECO no_preamble (status bit 23) on release 2.1's routed database,
# shared by both grades, with its own hand-off views. The base layers, the pins, their order, the
# outline and every layer from Via3 up stay as released; the RTL, testbench and cases are the
# ECO's patched copies.
design = "build/eco/no_preamble/design.json"

[files]
synth = "build/eco/no_preamble/synth/1_2_yosys.v"
def = "build/eco/no_preamble/6_eco.def"
gds = "build/eco/no_preamble/6_eco.gds"

[frozen]
start = "build/eco/no_preamble/base/6_final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a metal-only change: new wiring on Metal1 to Metal3 only, on spare cells of the base"

# A spare that the ECO takes is a cell of the base, so none is resized or moved. A spare flop is
# renamed after the register that it becomes, which the frozen check counts as one cell removed and
# one added; base_layers holds every cell of the base in its place, so the two counts must pair off.
[[goal]]
figure = "cells_added_unpaired"
value = "cells_added - cells_removed"
min = 0
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# the threshold one bit off, and the flag on either weak half instead of both
[[fault]]
patch = "eco/no_preamble/faults/threshold_bit.patch"
fails = "bench"

[[fault]]
patch = "eco/no_preamble/faults/either_half.patch"
fails = "bench"

# hand-off text views of the ECO's layout, committed, against the ones that make eco-views writes
[[rebuilt]]
committed = "views/no_preamble/pirita_demod.lef"
built = "build/eco/no_preamble/views/pirita_demod.lef"

[[rebuilt]]
committed = "views/no_preamble/pirita_demod.v"
built = "build/eco/no_preamble/views/pirita_demod.v"

[[rebuilt]]
committed = "views/no_preamble/pirita_demod_spares.json"
built = "build/eco/no_preamble/views/pirita_demod_spares.json"

[[rebuilt]]
committed = "views/no_preamble/pirita_demod_slow.lib"
built = "build/eco/no_preamble/views/pirita_demod_slow.lib"

[[rebuilt]]
committed = "views/no_preamble/pirita_demod_fast.lib"
built = "build/eco/no_preamble/views/pirita_demod_fast.lib"

[[rebuilt]]
committed = "views/no_preamble/pirita_demod_func_*.sdc"
built = "build/eco/no_preamble/views/pirita_demod_func_*.sdc"

[[rebuilt]]
committed = "views/no_preamble/pirita_demod_scan_shift_*.sdc"
built = "build/eco/no_preamble/views/pirita_demod_scan_shift_*.sdc"

[[rebuilt]]
committed = "views/no_preamble/pirita_demod_140_func_*.sdc"
built = "build/eco/no_preamble/views/pirita_demod_140_func_*.sdc"

[[rebuilt]]
committed = "views/no_preamble/pirita_demod_140_scan_shift_*.sdc"
built = "build/eco/no_preamble/views/pirita_demod_140_scan_shift_*.sdc"
