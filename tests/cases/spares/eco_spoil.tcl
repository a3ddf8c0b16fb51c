# The wired copy of make check-spares-eco-case spoiled three ways around the used
# spares: the used flop's D left open, the register after it in the chain cut from
# its QN, and the used NAND2's B input moved onto the scan output of an unlisted
# spare flop

read_db $::env(SPARES_DB)
set block [ord::get_db_block]

proc cell {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no $name in $::env(SPARES_DB)"
  }
  $inst setDoNotTouch 0
  return $inst
}

set flop [cell spare_u_cfg_status_0_SDFHx1_1]
[$flop findITerm D] disconnect

set next [[$flop findITerm QN] getNet]
foreach iterm [$next getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} { $iterm disconnect }
}

set gate [cell spare_u_cfg_status_0_NAND2xp5_1]
set other [cell spare_u_cfg_status_1_SDFHx1_1]
[$gate findITerm B] disconnect
[$gate findITerm B] connect [[$other findITerm QN] getNet]

foreach inst [list $flop $gate $other] {
  $inst setDoNotTouch 1
}

write_db $::env(SPARES_BROKEN)
