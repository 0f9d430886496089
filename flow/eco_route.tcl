# new pieces of a metal-only change, routed in a scratch layout where every held net is special
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_SCRATCH_DEF)

set reports $::env(ECO_REPORTS)
file mkdir $reports

# nets to route, one DEF name a line
set channel [open $::env(ECO_NETS)]
set names [lsearch -all -inline -not [split [read $channel] "\n"] {}]
close $channel

# A changed net is also listed among the special nets with its held shapes, which marks it
# special and hides it from both routers. It is made regular again; its shapes stay fixed.
set block [ord::get_db_block]
set nets {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "net $name is not in the scratch layout"
  }
  if {[$net isSpecial]} {
    $net clearSpecial
  }
  lappend nets $net
  puts "route [$net getName]: [llength [$net getITerms]] pins, [llength [$net getSWires]] held wire groups"
}

set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    incr routed
  }
}
if {$routed != [llength $nets]} {
  error "$routed regular nets in the scratch layout, [llength $nets] listed"
}

# global route
set_routing_layers -signal Metal2-Metal3 -clock Metal2-Metal3
global_route -verbose -congestion_report_file $reports/congestion.rpt

# detailed route
set_thread_count $::env(ECO_THREADS)
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal3 \
  -output_drc $reports/drc.rpt -or_seed 1 -verbose 1

# antennas of the new pieces
set violations 0
foreach net $nets {
  set count [check_antennas -net [$net getName]]
  puts "antenna [$net getName]: $count"
  incr violations $count
}
puts "antenna violations on new pieces: $violations"

write_def $::env(ECO_ROUTED_DEF)
