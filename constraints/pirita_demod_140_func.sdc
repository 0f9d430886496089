# 140 MHz speed grade, functional mode: the 120 MHz grade's constraints with clk at 7.142 ns
# and the one-period crossing and reset bounds at 7.1 ns. Every external delay keeps its
# nanoseconds, because it comes from the neighbours' logic and wires (specification, speed grades).
# The layout is built against this file and signed off against both grades.
# clocks
create_clock -name clk -period 7.142 [get_ports clk]
create_clock -name apb_clk -period 20.0 [get_ports apb_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# functional mode: reset synchronizers in use, scan shift off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# board drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set registers [at_mean_arrival apb_clk]

# channelizer samples
set_input_delay {*}$core -max 5.4 [get_ports {smp_data[*] smp_sob smp_eob smp_valid}]
set_input_delay {*}$core -min 0.0 [get_ports {smp_data[*] smp_sob smp_eob smp_valid}]
set_output_delay {*}$core -max 5.4 [get_ports smp_ready]
set_output_delay {*}$core -min 0.0 [get_ports smp_ready]

# burst descriptors
set_input_delay {*}$core -max 3.75 [get_ports {desc_data[*] desc_valid}]
set_input_delay {*}$core -min 0.0 [get_ports {desc_data[*] desc_valid}]
set_output_delay {*}$core -max 3.75 [get_ports desc_ready]
set_output_delay {*}$core -min 0.0 [get_ports desc_ready]

# decoded stream
set_input_delay {*}$core -max 3.3 [get_ports out_tready]
set_input_delay {*}$core -min 0.0 [get_ports out_tready]
set_output_delay {*}$core -max 3.3 [get_ports {out_tdata[*] out_tvalid out_tlast}]
set_output_delay {*}$core -min 0.0 [get_ports {out_tdata[*] out_tvalid out_tlast}]

# register interface
set_input_delay {*}$registers -max 9.0 [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set_input_delay {*}$registers -min 0.0 [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set_output_delay {*}$registers -max 9.0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$registers -min 0.0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# scan ports carry no data in this mode; they get the port budget so that every path stays timed
# Chains 3 and 6 begin on apb_clk flops, as in the scan constraints.
set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[4] scan_in[5] scan_in[7]}]
set register_chains [get_ports {scan_in[3] scan_in[6]}]
set_input_delay {*}$core -max 2.0 $core_chains
set_input_delay {*}$core -min 0.0 $core_chains
set_input_delay {*}$registers -max 2.0 $register_chains
set_input_delay {*}$registers -min 0.0 $register_chains
set_output_delay {*}$core -max 2.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]

# asynchronous resets
set_input_delay {*}$core 0.0 [get_ports rst_n]
set_input_delay {*}$registers 0.0 [get_ports apb_rst_n]
# The pins assert both resets on every flop at once, and release comes through reset_sync,
# so the pin-to-flop wires are bounded to one core period instead of timed against a clock.
set_max_delay 7.1 -ignore_clock_latency -from [get_ports {rst_n apb_rst_n}]
# The synchronizers take the release, so no hold relation to either clock exists.
set_false_path -hold -from [get_ports {rst_n apb_rst_n}]

# clock-domain crossings
# Configuration and status cross as held data behind a two-flop toggle synchronizer, so each
# crossing wire is bounded to one core period, less than the two cycles the toggle takes.
set_max_delay 7.1 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk]
set_max_delay 7.1 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]
# The clocks are asynchronous, so a hold relation between them has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]
