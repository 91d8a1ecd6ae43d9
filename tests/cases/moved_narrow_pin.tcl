read_db $::env(SOURCE_DB)
set block [ord::get_db_block]

# ping_index[3] raised by 5 um, half the pitch, so that the east pins keep their order
set bpin [lindex [[$block findBTerm {ping_index[3]}] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set rise [expr {5 * [$block getDbUnitsPerMicron]}]
set corners [list [$box xMin] [expr {[$box yMin] + $rise}] [$box xMax] [expr {[$box yMax] + $rise}]]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer {*}$corners

write_db $::env(BAD_DB)
