read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set die [$block getDieArea]

# a cfar buffer turned upside down and pushed into the eastern 15%
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x32_c2_bm_bist"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    $inst setLocation [expr {[$die xMax] - [[$inst getMaster] getWidth] - 10000}] [[$inst getBBox] yMin]
    $inst setPlacementStatus FIRM
    break
  }
}

# a cell in the keep-out
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    $inst setLocation [expr {[$die xMin] + 20000}] [expr {[$die yMax] - 20000}]
    break
  }
}

# a north pin in the eastern tenth
set bpin [lindex [[$block findBTerm scan_en] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set width [$box getDX]
set height [$box getDY]
odb::dbBox_destroy $box
set x [expr {[$die xMax] - 50000}]
odb::dbBox_create $bpin $layer $x [expr {[$die yMax] - $height}] [expr {$x + $width}] [$die yMax]

write_db $::env(BAD_DB)
