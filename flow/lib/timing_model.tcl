set build $::env(FLOW_BUILD)
set view $::env(FLOW_VIEW)
source $::env(FLOW_SETUP)
source flow/lib/platform.tcl

set stage [expr {[file exists $build/4_cts.odb] ? "4_cts" : "3_place"}]
read_db $build/$stage.odb
source flow/lib/rc.tcl

# scan_en stays free, so the model keeps shift and functional arcs, and clk has no driver
set ::scan_enable_free 1
set ::timing_model_view 1
if {$stage eq "4_cts"} {
  set ::clock_tree_built 1
}
read_sdc $sdc_files(func)
estimate_parasitics -placement

write_timing_model -library_name ${design}_$view $build/${design}_$view.lib
puts "timing model ${design}_$view from $stage at corner $corner"
