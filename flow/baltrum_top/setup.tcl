set build $::env(TOP_BUILD)
set macros {}
source flow/lib/platform.tcl
read_lef $::env(SLICE_LEF)

# the slice's timing view exists once the slice has been placed
set slice_lib [expr {$corner eq "FF" ? "SLICE_LIB_FAST" : "SLICE_LIB"}]
set slice_timed 0
if {[info exists ::env($slice_lib)] && [file exists $::env($slice_lib)]} {
  read_liberty $::env($slice_lib)
  set slice_timed 1
} else {
  puts "note: no timing view of baltrum_slice, paths through the slices are not timed"
}
