# flops keep the encoding and names of the rtl, so that sign-off pairs them by name
setattr -set fsm_encoding {"none"} w:*

# map the small arrays and case tables to flops and muxes now, before memory_dff
# folds their address and data registers into read ports and opt_mem_widen
# renumbers their words
opt_expr
wreduce
peepopt
bmuxmap
memory_collect
memory_map
opt_expr -undriven
opt_clean
