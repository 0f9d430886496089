# the released layout, shared by both grades, with its hand-off views
design = "design.json"

[files]
synth = "build/flow/results/1_2_yosys.v"
def = "build/flow/results/6_final.def"
gds = "build/flow/results/6_final.gds"

# hand-off text views of the shared layout, both grades' SDCs among them, committed, against
# the ones that make views writes
[[rebuilt]]
committed = "views/pirita_demod.lef"
built = "build/views/pirita_demod.lef"

[[rebuilt]]
committed = "views/pirita_demod_spares.json"
built = "build/views/pirita_demod_spares.json"

[[rebuilt]]
committed = "views/pirita_demod_slow.lib"
built = "build/views/pirita_demod_slow.lib"

[[rebuilt]]
committed = "views/pirita_demod_fast.lib"
built = "build/views/pirita_demod_fast.lib"

[[rebuilt]]
committed = "views/pirita_demod_func_*.sdc"
built = "build/views/pirita_demod_func_*.sdc"

[[rebuilt]]
committed = "views/pirita_demod_scan_shift_*.sdc"
built = "build/views/pirita_demod_scan_shift_*.sdc"

[[rebuilt]]
committed = "views/pirita_demod_140_func_*.sdc"
built = "build/views/pirita_demod_140_func_*.sdc"

[[rebuilt]]
committed = "views/pirita_demod_140_scan_shift_*.sdc"
built = "build/views/pirita_demod_140_scan_shift_*.sdc"
