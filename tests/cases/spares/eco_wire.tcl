# A copy of a layout with two spares wired as a metal fix would wire them, for make
# check-spares-eco-case

read_db $::env(SPARES_DB)
set block [ord::get_db_block]

proc spare {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no spare $name in $::env(SPARES_DB)"
  }
  $inst setDoNotTouch 0
  return $inst
}

proc output_net {name pin} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst findITerm $pin] getNet] eq "NULL"} {
    error "no net on $name/$pin in $::env(SPARES_DB)"
  }
  return [[$inst findITerm $pin] getNet]
}

set gate [spare spare_u_cfg_status_0_NAND2xp5_1]
set flop [spare spare_u_cfg_status_0_SDFHx1_1]
set tie [[$gate findITerm A] getNet]
$tie setDoNotTouch 0

# NAND2 of the two acknowledge registers of the status crossing, onto a new net
foreach pin {A B} register {{u_cfg.u_status.ack_q\[0\]$_DFF_P_} {u_cfg.u_status.ack_q\[1\]$_DFF_P_}} {
  [$gate findITerm $pin] disconnect
  [$gate findITerm $pin] connect [output_net $register QN]
}
set fix [odb::dbNet_create $block spare_case_eco_nand]
[$gate findITerm Y] connect $fix

# the spare flop registers it, and keeps its clock and scan pins
[$flop findITerm D] disconnect
[$flop findITerm D] connect $fix

$tie setDoNotTouch 1
$gate setDoNotTouch 1
$flop setDoNotTouch 1

write_db $::env(SPARES_ECO)
if {[info exists ::env(SPARES_ECO_DEF)]} {
  write_def $::env(SPARES_ECO_DEF)
}
