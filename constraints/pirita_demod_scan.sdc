# clocks from the tester, in phase
create_clock -name clk -period 40.0 -waveform {0.0 20.0} [get_ports clk]
create_clock -name apb_clk -period 40.0 -waveform {0.0 20.0} [get_ports apb_clk]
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
# Chains 3 and 6 begin with the apb_clk flops and pass to the clk flops through a lockup
# latch, so their inputs count from apb_clk. The stitching step stops if another chain
# begins on apb_clk. Every chain ends on a clk flop.
set register_chains [get_ports {scan_in[3] scan_in[6]}]
set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[4] scan_in[5] scan_in[7]}]
set_input_delay {*}$core -max 10.0 $core_chains
set_input_delay {*}$core -min 0.0 $core_chains
set_input_delay {*}$registers -max 10.0 $register_chains
set_input_delay {*}$registers -min 0.0 $register_chains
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

# shift clocks
# Both clocks come from the tester in phase, so clk and apb_clk are timed together here,
# through the lockup latches above all.

# The kit's Liberty gives the scan flops' D checks no scan_en condition, so the case analysis
# leaves the functional crossings into the handshake registers and the link resets'
# synchronizers timed. Each flop takes SCD and ignores D while scan_en is 1, so these D pins
# keep only the crossing bound of half the shift period, from the other clock, and no hold
# check. The leading wildcard takes the derivative's core instance as well.
set core_ends [get_pins {*u_apb.u_config_receiver.data_out*/D *u_apb.u_config_receiver.u_toggle_sync.stage1*/D *u_apb.u_status_sender.u_ack_sync.stage1*/D
  *u_apb.u_link_core.u_answer_sync.stage1*/D}]
set register_ends [get_pins {*u_apb.u_status_receiver.data_out*/D *u_apb.u_status_receiver.u_toggle_sync.stage1*/D *u_apb.u_config_sender.u_ack_sync.stage1*/D
  *u_apb.u_link_apb.u_ask_sync.stage1*/D}]
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks apb_clk] -to $core_ends
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks clk] -to $register_ends
set_false_path -hold -from [get_clocks apb_clk] -to $core_ends
set_false_path -hold -from [get_clocks clk] -to $register_ends
