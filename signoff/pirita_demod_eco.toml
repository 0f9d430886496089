# Pirita-DEMOD, 120 MHz grade, on a metal-only ECO of the base layout (make eco ECO=name), run with
# -D eco=name. Only the new pieces may change: the base layers, the pins, their order, the
# outline and every layer from Via3 up stay as in the base.
include = ["signoff/pirita_demod.limits.toml", "signoff/pirita_demod.feed.toml", "signoff/pirita_demod.common.toml"]
name = "pirita_demod_eco-$eco"
design = "build/eco/$eco/design.json"

[vars]
eco = "decision511"

[files]
synth = "build/eco/$eco/synth/1_2_yosys.v"
def = "build/eco/$eco/6_eco.def"
gds = "build/eco/$eco/6_eco.gds"

[frozen]
start = "build/eco/$eco/base/6_final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a metal-only change: new wiring on Metal1 to Metal3 only, on spare cells of the base"

[[mode]]
name = "func"
sdc = ["constraints/pirita_demod_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/pirita_demod_scan.sdc"]

[power]
mode = "func"
workload = "test=workload"
