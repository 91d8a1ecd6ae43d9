source flow/narrow/load.tcl

filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage
write_db $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog $flow_dir/final.v
