# spare kinds only: every other cell of the library is barred
read_liberty $::env(ECO_LIB)
set_dont_use {*}
unset_dont_use [concat $::env(ECO_CELLS) sg13g2_tielo sg13g2_tiehi]
set_tie_cells -low {sg13g2_tielo L_LO} -high {sg13g2_tiehi L_HI}
set_port_buffer -none
set_thread_count 1

read_rtl -top $::env(ECO_TOP) $::env(ECO_RTL)
synthesize -goal area
write_netlist -noattr $::env(ECO_NETLIST)
