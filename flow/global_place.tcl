read_db build/flow/2_scan.odb
source flow/read_libs.tcl
read_sdc constraints/sigx_func.sdc
source build/kit/asap7/setRC.tcl
set_routing_layers -signal M2-M7 -clock M2-M7

# synthesis buffers go, since timing-driven placement buffers again
remove_buffers

# port buffers; buffer_ports skips inputs under case analysis
buffer_ports -inputs -outputs
foreach port {scan_en scan_mode} {
    insert_buffer -net $port -buffer_cell BUFx4_ASAP7_75t_L -buffer_name ${port}_port_buffer
}

global_placement -timing_driven -density 0.62 -pad_left 1 -pad_right 1

# legalize, so that the early checks see cells in rows and out of the macro keep-outs
detailed_placement
check_placement -verbose

# supplies of the port and repair buffers
global_connect

write_db build/flow/3_1_gpl.odb
