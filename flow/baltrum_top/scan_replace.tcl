set scan_enable [$block findNet scan_en]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]

  # clock gates take scan_en on their test enable
  if {[string match ICG* $name]} {
    set test_enable [$inst findITerm SE]
    $test_enable disconnect
    $test_enable connect $scan_enable
    continue
  }

  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> size vt]} {
    if {[regexp {^(DFF|SDF|DLL|DHL)} $name]} {
      lappend kept [$inst getName]
    }
    continue
  }
  set scan_master [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt]
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set inst_name [$inst getName]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $inst_name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# only the reset synchronizers stay unscanned, because a scan flop has no asynchronous reset
foreach name $kept {
  set master [[$block findInst $name] getMaster]
  if {![string match DFFASRHQN* [$master getName]]} {
    error "flop $name ([$master getName]) has no scan equivalent"
  }
}
puts "scan: $swapped flops swapped to SDFH, [llength $kept] synchronizer flops kept: $kept"
