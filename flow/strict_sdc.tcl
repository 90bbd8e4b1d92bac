# Object lookups that match nothing stop the flow. OpenSTA only warns on them,
# which would let a renamed register silently drop its exception.
set strict_sdc_ids {349 351 353 354 355 356 357 359 361 363 366}

rename ::sta::sta_warn ::sta::sta_warn_relaxed
proc ::sta::sta_warn {id message} {
  if {$id in $::strict_sdc_ids} {
    utl::error STA $id "$message (lookups must match in this flow)"
  }
  ::sta::sta_warn_relaxed $id $message
}

proc check_constraints {} {
  if {![check_setup -verbose]} {
    utl::error FLW 1 "check_setup found unconstrained or unclocked timing"
  }
}
