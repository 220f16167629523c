source $::env(TOP_FLOW)/setup.tcl

read_verilog $::env(TOP_NETLIST)
link_design baltrum_top

set block [ord::get_db_block]

source $::env(TOP_FLOW)/scan_replace.tcl

# die from the slice outline
set slices [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "baltrum_slice"} continue
  set inst
}]]
if {[llength $slices] != 8} {
  error "expected eight baltrum_slice instances, found [llength $slices]"
}
set master [[lindex $slices 0] getMaster]
set slice_width [um [$master getWidth]]
set slice_height [um [$master getHeight]]

set channel 4.0
set spine 40.0
set strip 6.048
set hub 20.0
set site_width 0.054
set row_height 0.27

# the core stands two rows in from the die so that the outer rails keep their vias
set margin 0.54
set core_width [expr {ceil((2 * $strip + 2 * $slice_width + $spine - 2 * $margin) / $site_width) * $site_width}]
set core_height [expr {ceil(($hub + 4 * $slice_height + 3 * $channel - $margin) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "die %.3f x %.3f um, slice %.3f x %.3f um" $die_width $die_height $slice_width $slice_height]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# slices in mirrored pairs, spine edges facing the spine
set west_x $strip
set east_x [expr {$strip + $slice_width + $spine}]
foreach inst $slices {
  regexp {u_slice(\d+)} [$inst getName] -> index
  set pair [expr {$index / 2}]
  set y [expr {$hub + $pair * ($slice_height + $channel)}]
  if {$index % 2 == 0} {
    place_macro -macro_name [$inst getName] -location [list $west_x $y] -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location [list $east_x $y] -orientation MY
  }
  $inst setPlacementStatus FIRM
}

# channels between the slices of a column hold no cells
set channel_boxes {}
foreach x [list $west_x $east_x] {
  for {set pair 0} {$pair < 3} {incr pair} {
    set y0 [expr {$hub + $pair * ($slice_height + $channel) + $slice_height}]
    lappend channel_boxes [list $x $y0 [expr {$x + $slice_width}] [expr {$y0 + $channel}]]
  }
}
foreach box $channel_boxes {
  lassign $box x0 y0 x1 y1
  odb::dbBlockage_create $block [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
}

# rows stop 2 um above and below a slice, so the 4 um channels keep no rows at all
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.08 \
  -halo_width_y [expr {$channel / 2}]

source $::env(TOP_FLOW)/pins.tcl

source $::env(TOP_FLOW)/pdn.tcl
source $::env(TOP_FLOW)/bumps.tcl

write_db $build/2_floorplan.odb
