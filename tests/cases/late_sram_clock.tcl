read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set db [ord::get_db]

# six delay cells ahead of the clock pin of corner-turn bank 0, which then clocks after its registers
set macro [$block findInst u_corner_turn.u_bank_0.u_macro]
set clock_pin [$macro findITerm A_CLK]
set net [$clock_pin getNet]
set master [$db findMaster sg13g2_dlygate4sd3_1]
lassign [$macro getLocation] x y
$clock_pin disconnect
for {set index 0} {$index < 6} {incr index} {
  set cell [odb::dbInst_create $block $master late_clock_$index]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $net
  set net [odb::dbNet_create $block late_clock_net_$index]
  [$cell findITerm X] connect $net
}
$clock_pin connect $net
puts "late_sram_clock: six delay cells ahead of [$macro getName]/A_CLK"
write_db $::env(BAD_DB)
