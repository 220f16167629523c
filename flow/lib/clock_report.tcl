proc sram_clock_pin {pin} {
  return [string match fakeregfile* [get_property [get_cells -of_objects $pin] ref_name]]
}

# late arrivals are the slow corner's and early ones the fast corner's
proc write_clock_report {file} {
  set out [open $file w]
  foreach {label property} {late arrival_max_rise early arrival_min_rise} {
    set arrivals {flop {} sram {}}
    foreach pin [all_registers -clock_pins] {
      set class [expr {[sram_clock_pin $pin] ? "sram" : "flop"}]
      dict lappend arrivals $class [get_property $pin $property]
    }
    foreach class {flop sram} {
      set values [dict get $arrivals $class]
      if {![llength $values]} continue
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      puts $out [format "%-5s %-4s pins %5d  insertion %6.1f to %6.1f ps  spread %5.1f ps" \
        $label $class [llength $values] $low $high [expr {$high - $low}]]
    }
  }
  close $out
  puts [exec cat $file]
}
