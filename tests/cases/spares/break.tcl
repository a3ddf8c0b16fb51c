# A copy of a layout with four spares spoiled, one way each, for make check-spares-case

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

# resized
set inst [spare spare_u_warp_0_NAND2xp5_1]
$inst swapMaster [[ord::get_db] findMaster NAND2x1_ASAP7_75t_R]
$inst setDoNotTouch 1

# dont_touch taken off
spare spare_u_acc_1_INVx1_1

# output wired
set inst [spare spare_u_cache_2_OAI21xp5_1]
[$inst findITerm Y] connect [odb::dbNet_create $block spare_case_wired]
$inst setDoNotTouch 1

# input off its tie net
set inst [spare spare_u_foot_3_XOR2xp5_1]
set tie [[$inst findITerm B] getNet]
$tie setDoNotTouch 0
[$inst findITerm B] disconnect
$tie setDoNotTouch 1
$inst setDoNotTouch 1

write_db $::env(SPARES_BROKEN)
