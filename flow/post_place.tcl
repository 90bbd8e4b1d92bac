source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/strict_sdc.tcl
source $::env(FLOW_DIR)/settings.tcl

# Global-route capacity kept back on each signal layer.
set grt_layer_adjustments {M2 0.55 M3 0.40 M4 0.25 M5 0.15 M6 0.15 M7 0.15}

# CORNERS
# ss and ff, each with its own Liberty; the SRAM views exist only at the
# typical corner and serve both, with the SDC's 10% derate.
proc read_signoff_corners {} {
  define_corners ss ff
  foreach {corner tag} {ss SS ff FF} {
    foreach file [corner_libraries_list $tag] {
      read_liberty -corner $corner $file
    }
  }
}

# Wires: the platform's layer values, with clock wires estimated on M5, where
# the tree is routed.
proc set_wire_parasitics_routed_clock {} {
  source $::platform/setRC.tcl
  set_wire_rc -clock -layer M5
}

# EXTRACTION
# The kit's extraction rules, written as SPEF and read back: extraction alone
# does not annotate the timer (run 009's final figures were on unannotated
# wires, 11.7 ps of clock slew at u_solver.my[14] against 136.2 ps read back).
proc extract_annotate {spef {corners {}}} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  if {[llength $corners]} {
    foreach corner $corners {
      read_spef -corner $corner $spef
    }
  } else {
    read_spef $spef
  }
}

# FIGURES
# Worst setup and hold over both corners, and each corner's own.
proc timing_figures {tag {file ""}} {
  set figures {}
  foreach corner {ss ff} {
    set setup [sta::worst_slack_scene [sta::find_scene $corner] max]
    set hold [sta::worst_slack_scene [sta::find_scene $corner] min]
    utl::report [format "Timing %s at %s: worst setup %.1f ps, worst hold %.1f ps" $tag $corner \
      [expr {$setup * 1e12}] [expr {$hold * 1e12}]]
    lappend figures setup_${corner}_ps [format %.1f [expr {$setup * 1e12}]] \
      hold_${corner}_ps [format %.1f [expr {$hold * 1e12}]]
  }
  set tns [sta::total_negative_slack_cmd max]
  utl::report [format "Timing %s: setup TNS %.1f ps" $tag [expr {$tns * 1e12}]]
  lappend figures tns_ps [format %.1f [expr {$tns * 1e12}]]
  if {$file ne ""} {
    report_checks -path_delay max -scenes ss -group_path_count 5 -fields {slew cap fanout} -digits 1 > $file
    report_checks -path_delay min -scenes ff -group_path_count 5 -digits 1 >> $file
    report_checks -path_delay min -scenes ss -group_path_count 2 -digits 1 >> $file
  }
  return $figures
}

proc write_figures {file figures} {
  set out [open $file w]
  foreach {key value} $figures {
    puts $out "$key $value"
  }
  close $out
}

# Cells that repair may use: as in placement, with the hold buffers of the
# kit's delay family freed for hold repair.
proc set_repair_cells {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFF* SDF* DH* DL* TIE*}
}

# CLOCK-PIN SLEW
# The worst slew at every register, gate and SRAM clock pin over the loaded
# corners, against the specification's 60 ps at TT; at SS it reads high.
proc report_clock_pin_slew {tag file} {
  set out [open $file w]
  set worst 0.0
  set worst_pin ""
  set over 0
  set counted 0
  foreach pin [concat [get_pins -quiet */CLK] [get_pins -quiet */clk]] {
    set slew [get_property $pin slew_max]
    incr counted
    if {$slew > 60.0} {
      incr over
      puts $out [format "%.1f %s" $slew [get_full_name $pin]]
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  close $out
  utl::report [format "Clock-pin slew %s: worst %.1f ps at %s, %d of %d pins over 60 ps" \
    $tag $worst $worst_pin $over $counted]
}
