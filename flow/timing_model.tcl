source $::env(FLOW_DIR)/load.tcl
read_db $::env(RESULTS)/final.odb
set corner $::env(CORNER)

# a driving cell would be counted into every arc of the model, so the top's own drivers are left to it
set constraints [open $::env(RESULTS)/$::env(TOP)_func.sdc]
set model_sdc $::env(RESULTS)/timing_model_$corner.sdc
set out [open $model_sdc w]
foreach line [split [read $constraints] \n] {
    if {![string match set_driving_cell* $line]} { puts $out $line }
}
close $constraints
close $out
read_sdc $model_sdc
set_propagated_clock [all_clocks]
read_spef -corner $corner $::env(MODEL_SPEF)

write_timing_model -corner $corner -library_name $::env(TOP)_$corner $::env(RESULTS)/$::env(TOP)_$corner.lib
