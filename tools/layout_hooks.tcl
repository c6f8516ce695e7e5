# Commands of the place-and-route tool's own, which plain OpenROAD lacks.
# The flow's scripts call these procedures, so that another tool needs only
# this file again.

# repair effort and the price of speed in area
proc set_repair_effort {area_per_period} {
  set_opt_config -effort high -area_per_period $area_per_period
}

# setup and hold repair on extracted parasitics of a routed layout, with
# rounds that lose undone
proc repair_routed_layout {rounds setup_margin hold_margin extract_args route_args} {
  repair_routed_timing -rounds $rounds -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args $extract_args -route_args $route_args
}

# opens and dead ends of the routed wiring
proc count_wiring_faults {} {
  return [check_wiring]
}
