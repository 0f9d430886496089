foreach lib $env(POWER_LIBS) { read_liberty $lib }
read_db $env(POWER_DATABASE)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $env(POWER_SPEF)] 1]
read_spef $env(POWER_SPEF)
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $env(POWER_SDC)

proc plain {object} { string map {\\ {}} [get_full_name $object] }
proc key {object} { string map {/ .} [plain $object] }
proc power {inst} { lrange [sta::instance_power $inst [sta::cmd_scene]] 0 2 }

# activity of the power check
# The file applies its table itself, but a truncated copy may have lost that step, so the
# table is applied here once more, by the same names.
namespace eval ::so {}
source $env(POWER_ACTIVITY)
foreach pin [get_pins -hierarchical *] {
    if {[info exists ::so::activity([key $pin])]} { sta::set_power_pin_activity $pin {*}$::so::activity([key $pin]) }
}
foreach port [get_ports *] {
    if {[info exists ::so::activity([key $port])]} { sta::set_power_input_port_activity $port {*}$::so::activity([key $port]) }
}

set insts [get_cells *]
set missing 0
foreach inst $insts {
    if {[$inst liberty_cell] eq "NULL"} { puts "NO LIBERTY [plain $inst]"; exit 1 }
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        if {[lindex [get_property $pin activity] 2] ne "user"} { incr missing }
    }
}
if {$missing} { puts "NO ACTIVITY on $missing pins"; exit 1 }

# drivers and loads of every net
set out [open $env(POWER_OUTPUT)/nets.tsv w]
foreach net [get_nets *] {
    set driver {- - 0 0}
    set loads {}
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] eq "output"} {
            set driver [list [plain [$pin instance]] [get_property $pin lib_pin_name] {*}$::so::activity([key $pin])]
        } else {
            lappend loads [plain [$pin instance]]
        }
    }
    puts $out [join [list [plain $net] {*}$driver [join $loads " "]] \t]
}
close $out

# as the check computed it
set out [open $env(POWER_OUTPUT)/instances.tsv w]
foreach inst $insts {
    set master [[sta::sta_to_db_inst $inst] getMaster]
    puts $out [join [list [plain $inst] [$master getName] [$master getType] {*}[power $inst]] \t]
}
close $out

# registers again, with their clock pins toggling alone
set registers {}
foreach inst [all_registers -cells] {
    if {![[sta::sta_to_db_inst $inst] isBlock]} { lappend registers $inst }
}
# Reading an activity after a change propagates them all again, so every duty is read first.
set quiet {}
foreach inst $registers {
    foreach pin [get_pins -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [get_property $pin is_clock]} continue
        lappend quiet $pin [lindex [get_property $pin activity] 1]
    }
}
foreach {pin duty} $quiet { sta::set_power_pin_activity $pin 0 $duty }
set out [open $env(POWER_OUTPUT)/registers.tsv w]
foreach inst $registers {
    puts $out [join [list [plain $inst] {*}[power $inst]] \t]
}
close $out
puts "BREAKDOWN TCL DONE [llength $insts] instances, [llength $registers] registers"
