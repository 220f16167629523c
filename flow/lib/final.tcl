set build $::env(FLOW_BUILD)
source $::env(FLOW_SETUP)
source flow/lib/platform.tcl

read_db $build/5_route.odb
set block [ord::get_db_block]

# fill
filler_placement {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R
  DECAPx1_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
check_placement -verbose
global_connect

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
