# Wiring checks of the ECO stage, with the layout tool's own commands

# opens, dead ends, rings and joints by metal alone, each listed
proc eco_wiring_faults {} {
  return [check_wiring -verbose]
}

# router markers mended and counted
proc eco_router_markers {} {
  return [finish_route]
}
