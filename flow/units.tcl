# Units and regions of cells, by their names

# the unit of a cell, by its name
proc unit_of {name} {
  global unit_patterns
  foreach {unit pattern} $unit_patterns {
    if {[regexp $pattern $name]} { return $unit }
  }
  return top
}

# spare cells, by the names that the spare stage gives them
proc is_spare {name} {
  return [string match spare_* $name]
}

# the region that holds a unit's cells, or nothing
proc region_of {unit} {
  global region_units free_units
  if {$unit in $region_units} { return $unit }
  if {$unit in $free_units} { return "" }
  if {[string match u_solve.* $unit]} { return u_solve }
  return ""
}
