proc matching_pins {pattern} {
    set pins [get_pins $pattern]
    if {[llength $pins] == 0} {
        error "sigx_shift.sdc: $pattern matches no pin"
    }
    return $pins
}

proc matching_cells {pattern} {
    set cells [get_cells $pattern]
    if {[llength $cells] == 0} {
        error "sigx_shift.sdc: $pattern matches no cell"
    }
    return $cells
}

# clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name cap_clk -period 10000 [get_ports cap_clk]
create_clock -name fab_clk -period 10000 [get_ports fab_clk]

set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the SRAM views are typical only, so their delays get 10% either way
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]

# scan_en is left free, so that its tree to the scan flops' SE pins and the clock gates' test
# enables is timed here against its 3.0 ns budget

# shift mode holds the core out of reset through the synchronizer bypass
set_case_analysis 1 [get_ports scan_mode]

# no driver or load is given for the ports: a BUFx2 LVT and 10 fF stand for a tester channel's port register nearby
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cap_outside [at_mean_arrival cap_clk]
set fab_outside [at_mean_arrival fab_clk]

# scan ports
set scan_inputs [get_ports {scan_in[*] scan_en scan_mode}]
set_input_delay {*}$core_outside -max 3000 $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set_output_delay {*}$core_outside -max 3000 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# functional ports keep their functional budgets
set ingress_inputs [get_ports {ing_tdata[*] ing_tuser ing_tvalid ing_tlast}]
set_input_delay {*}$core_outside -max 400 $ingress_inputs
set_input_delay {*}$core_outside -min 0 $ingress_inputs
set_output_delay {*}$core_outside -max 400 [get_ports ing_tready]
set_output_delay {*}$core_outside -min 0 [get_ports ing_tready]

set record_outputs [get_ports {rec_tdata[*] rec_tvalid rec_tlast}]
set_input_delay {*}$core_outside -max 500 [get_ports rec_tready]
set_input_delay {*}$core_outside -min 0 [get_ports rec_tready]
set_output_delay {*}$core_outside -max 500 $record_outputs
set_output_delay {*}$core_outside -min 0 $record_outputs

set trace_inputs [get_ports {trace_in_data[*] trace_in_side[*] trace_credit_in[*]}]
set trace_outputs [get_ports {trace_out_data[*] trace_out_side[*] trace_credit_out[*]}]
set_input_delay {*}$cap_outside -max 550 $trace_inputs
set_input_delay {*}$cap_outside -min 0 $trace_inputs
set_output_delay {*}$cap_outside -max 550 $trace_outputs
set_output_delay {*}$cap_outside -min 0 $trace_outputs

set ahb_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hmastlock ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fab_outside -max 1800 $ahb_inputs
set_input_delay {*}$fab_outside -min 0 $ahb_inputs
set_output_delay {*}$fab_outside -max 1800 $ahb_outputs
set_output_delay {*}$fab_outside -min 0 $ahb_outputs

# crossings
set request_first_stage [matching_pins {u_regs.u_req_sync.stage1*/D}]
set acknowledge_first_stage [matching_pins {u_regs.u_ack_sync.stage1*/D}]
set held_configuration [matching_cells {u_regs.u_fabric.held_config*}]
set held_snapshot [matching_cells {u_regs.u_core.snapshot*}]
set reset_first_stage [matching_pins {u_reset_sync.stage1*/D}]

# the clocks stay asynchronous in shift, and a scan flop's D pin keeps its setup check whatever SE is
set_max_delay 10000 -ignore_clock_latency -from [get_clocks fab_clk] -to $request_first_stage

# asynchronous clocks have no hold relation
set_false_path -hold -from [get_clocks fab_clk] -to $request_first_stage

# the clocks stay asynchronous in shift
set_max_delay 10000 -ignore_clock_latency -from $held_configuration -to [get_clocks core_clk]

# asynchronous clocks have no hold relation
set_false_path -hold -from $held_configuration -to [get_clocks core_clk]

# the clocks stay asynchronous in shift
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to $acknowledge_first_stage

# asynchronous clocks have no hold relation
set_false_path -hold -from [get_clocks core_clk] -to $acknowledge_first_stage

# the clocks stay asynchronous in shift
set_max_delay 10000 -ignore_clock_latency -from $held_snapshot -to [get_clocks fab_clk]

# asynchronous clocks have no hold relation
set_false_path -hold -from $held_snapshot -to [get_clocks fab_clk]

# core_rst_n stays asynchronous in shift and still enters only the first stage of its synchronizer
set_max_delay 10000 -ignore_clock_latency -from [get_ports core_rst_n] -to $reset_first_stage

# an asynchronous reset has no hold relation to core_clk
set_false_path -hold -from [get_ports core_rst_n] -to $reset_first_stage
