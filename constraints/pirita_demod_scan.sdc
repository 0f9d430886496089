# clocks from the tester
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name apb_clk -period 40.0 [get_ports apb_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan shift: resets straight from the pins, every flop on its chain
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# tester drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set registers [at_mean_arrival apb_clk]

# scan chains
set_input_delay {*}$core -max 10.0 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]

# functional ports, held or ignored by the tester during shift
set core_inputs [get_ports {smp_data[*] smp_sob smp_eob smp_valid desc_data[*] desc_valid out_tready}]
set core_outputs [get_ports {smp_ready desc_ready out_tdata[*] out_tvalid out_tlast}]
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$core -max 10.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 10.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs
set_input_delay {*}$registers -max 10.0 $apb_inputs
set_input_delay {*}$registers -min 0.0 $apb_inputs
set_output_delay {*}$registers -max 10.0 $apb_outputs
set_output_delay {*}$registers -min 0.0 $apb_outputs

# resets
set_input_delay {*}$core 0.0 [get_ports rst_n]
set_input_delay {*}$registers 0.0 [get_ports apb_rst_n]
# The reset pins reach every flop asynchronously to the shift clocks, so the pin-to-flop
# wires are bounded to a quarter of the shift period.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {rst_n apb_rst_n}]
# The tester holds both resets high during shift, so no hold relation to either clock exists.
set_false_path -hold -from [get_ports {rst_n apb_rst_n}]

# clock-domain crossings
# During shift the functional crossings end on deselected D pins, and the one chain that passes
# from apb_clk to clk does so through a lockup latch that launches half a period late. Each
# crossing wire is bounded to half the shift period.
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk]
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]
# The lockup latch gives the chain crossing half a period of hold margin by construction, and
# the D-pin crossings are not captured in shift.
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]
