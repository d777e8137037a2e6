# Floorplan stage without one data macro, for the self-test

read_db $::env(STAGE_DIR)/1_floorplan.odb
set macro [[ord::get_db_block] findInst u_cache.u_data_w0_h0.u_macro]
if {$macro eq "NULL"} { error "break_utilization: no data macro u_cache.u_data_w0_h0.u_macro" }
odb::dbInst_destroy $macro
file mkdir $::env(BAD_DIR)
write_db $::env(BAD_DIR)/1_floorplan.odb
