# The wired copy of make check-spares-eco-case with the used spare flop's scan input
# moved onto the net of the fix

read_db $::env(SPARES_DB)
set block [ord::get_db_block]

set flop [$block findInst spare_u_cfg_status_0_SDFHx1_1]
set fix [$block findNet spare_case_eco_nand]
if {$flop eq "NULL" || $fix eq "NULL"} {
  error "no spare_u_cfg_status_0_SDFHx1_1 or spare_case_eco_nand in $::env(SPARES_DB)"
}
$flop setDoNotTouch 0
[$flop findITerm SI] disconnect
[$flop findITerm SI] connect $fix
$flop setDoNotTouch 1

write_db $::env(SPARES_BROKEN)
