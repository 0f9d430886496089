foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_DEF)
write_db $::env(ECO_DATABASE)

# netlist without physical-only cells, as the flow writes 6_final.v: fill, decap, taps, antenna
# diodes and every cell with no signal pin
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set type [$master getType]
    set signals [lsearch -all -inline -not -regexp [lmap term [$master getMTerms] { $term getSigType }] {^(POWER|GROUND)$}]
    if {$type in {COVER COVER_BUMP RING PAD_SPACER CORE_FEEDTHROUGH CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}
        || [string match ENDCAP* $type] || ![llength $signals]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(ECO_NETLIST)
