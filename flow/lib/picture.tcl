read_db $::env(PICTURE_DB)

# cells and macros only, nets and the power grid hidden
set steps {}
foreach group {Power Ground Signal Clock} {
  lappend steps "gui::set_display_controls {Nets/$group} visible false"
}
lappend steps "save_image -width 600 $::env(PICTURE_PNG)"
lappend steps exit
gui::show [join $steps "; "] false
