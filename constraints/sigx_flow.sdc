# the flow's constraints: func with the scan enable and test mode left free, so that repair buffers the
# scan enable's 26,000 pins like any input's and sees the hold of the shift paths; sign-off holds both by mode
source constraints/sigx_func.sdc

# free for repair
unset_case_analysis [get_ports {scan_en scan_mode}]

# setup from either is not the flow's concern: scan_en's is timed in shift at sign-off (10 ns period,
# 3.0 ns budget), and scan_mode is held by case analysis in both modes, set once before a test and
# never switched while the clocks run; their hold paths stay timed here
set_false_path -setup -from [get_ports {scan_en scan_mode}]

# hold margin on the scan inputs: their budget is taken from the mean clock arrival, which the routed tree
# moves, and in run 12 sign-off read -12.1 ps of hold from scan_in[21] to its first flop where the flow's
# global route read +10 ps; the flow asks 25 ps more of them (the shift clock is 100 MHz, so setup is not at stake)
set_input_delay {*}$core_outside -min -25 [get_ports {scan_in[*]}]
