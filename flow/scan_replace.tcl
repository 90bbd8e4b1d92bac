source $::env(FLOW_DIR)/common.tcl

read_db $build/2_floorplan.odb
set db [ord::get_db]
set block [ord::get_db_block]

# SCAN ENABLE
set scan_enable [[$block findBTerm scan_en] getNet]

# FLOP REPLACEMENT
# scan_replace crashes on this kit, so every DFFHQN becomes the SDFH of the same
# drive and flavour here. SDFH has only QN, like DFFHQN, so the data keeps its
# polarity and chains will invert. Until the chains are stitched, SI takes the
# flop's own QN, which loads QN as a chain would and leaves no pin floating.
set scan_twins {DFFHQN SDFH DFFLQN SDFL}
set replaced 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFFHQN|DFFLQN)x([1-3])_ASAP7_75t_(L|SL|R)$} $master_name -> family drive flavour]} {
    if {[regexp {^(DFF|SDF|DHL|DLL)} $master_name]} {
      lappend kept "[$inst getName] ($master_name)"
    }
    continue
  }
  set scan_master [$db findMaster "[dict get $scan_twins $family]x${drive}_ASAP7_75t_$flavour"]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach pin {D CLK QN} {
    [$scan_inst findITerm $pin] connect [dict get $nets $pin]
  }
  [$scan_inst findITerm SI] connect [dict get $nets QN]
  [$scan_inst findITerm SE] connect $scan_enable
  incr replaced
}

# CLOCK GATES
# Yosys ties SE of the gates it infers low. Shift mode needs every gate open,
# so SE follows scan_en as in the clock_gate wrapper.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set enable_pin [$inst findITerm SE]
  set old_net [$enable_pin getNet]
  if {$old_net ne "NULL" && [$old_net getId] == [$scan_enable getId]} {
    continue
  }
  $enable_pin disconnect
  $enable_pin connect $scan_enable
  incr gates
  if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1} {
    set driver [[lindex [$old_net getITerms] 0] getInst]
    if {[string match TIELO* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $old_net
    }
  }
}

utl::report "Scan replacement: $replaced flops replaced, $gates inferred clock gates joined to scan_en"
foreach item $kept {
  utl::report "Not replaced: $item"
}

write_stage 3_scan
