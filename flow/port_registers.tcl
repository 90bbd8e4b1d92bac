# PORT REGISTERS
# Registers that take a compute-clock input's data with no register between,
# and registers that drive a compute-clock output, found by walking the
# netlist from the ports. Used by the clock tree stage, which balances their
# clock arrival, and by the port-register skew check.
proc port_register_is_register {inst} {
  expr {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]}
}

proc port_register_walk {block names direction} {
  set registers {}
  set visited {}
  set frontier {}
  foreach name $names {
    foreach bterm [$block getBTerms] {
      if {[regsub {\[[0-9]+\]$} [$bterm getName] {}] eq $name} {
        lappend frontier [$bterm getNet]
      }
    }
  }
  while {[llength $frontier]} {
    set net [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    if {[dict exists $visited [$net getId]]} {
      continue
    }
    dict set visited [$net getId] 1
    foreach iterm [$net getITerms] {
      # Forward from an input port through the loads; backward from an output
      # port through the drivers.
      if {($direction eq "forward") == [$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[port_register_is_register $inst]} {
        dict set registers [$inst getName] 1
      } elseif {![[$inst getMaster] isBlock]} {
        foreach other [$inst getITerms] {
          set other_net [$other getNet]
          if {$other_net eq "NULL" || [$other_net getSigType] in {POWER GROUND}} {
            continue
          }
          if {$direction eq "forward" ? [$other isOutputSignal] : [$other isInputSignal]} {
            lappend frontier $other_net
          }
        }
      }
    }
  }
  return [dict keys $registers]
}

proc port_registers {block} {
  set inputs [port_register_walk $block {tpl_valid tpl_data tpl_eol tpl_eop cur_valid cur_data cur_eol cur_eop res_ready} forward]
  set outputs [port_register_walk $block {tpl_ready cur_ready res_valid res_data res_last res_done_irq} backward]
  return [lsort -unique [concat $inputs $outputs]]
}
