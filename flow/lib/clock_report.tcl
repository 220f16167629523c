proc sram_clock_pin {pin} {
  return [string match fakeregfile* [get_property [get_property $pin lib_pin] full_name]]
}

proc write_clock_report {file} {
  set out [open $file w]
  foreach corner {SS FF} {
    set arrivals {flop {} sram {}}
    foreach pin [all_registers -clock_pins] {
      set class [expr {[sram_clock_pin $pin] ? "sram" : "flop"}]
      set arrival [get_property $pin arrival_max_rise]
      dict lappend arrivals $class $arrival
    }
    foreach class {flop sram} {
      set values [dict get $arrivals $class]
      if {![llength $values]} continue
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      puts $out [format "%s %-4s pins %5d  insertion %6.1f to %6.1f ps  spread %5.1f ps" \
        $corner $class [llength $values] $low $high [expr {$high - $low}]]
    }
  }
  close $out
  puts [exec cat $file]
}
