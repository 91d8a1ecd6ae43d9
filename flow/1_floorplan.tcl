source flow/load.tcl

# measured areas
set cell_area 0.0
set flop_growth 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[info exists scan_master([$master getName])]} {
    set replacement [[ord::get_db] findMaster $scan_master([$master getName])]
    set flop_growth [expr {$flop_growth + [microns [$replacement getWidth]] * [microns [$replacement getHeight]] - $area}]
  }
}
set grown_area [expr {($cell_area + $flop_growth) * $tree_repair_growth}]
puts [format "floorplan: cells %.0f um2, scan swap %.0f um2, grown %.0f um2, macros %.0f um2" $cell_area $flop_growth $grown_area $macro_area]

# outline
# the core is sized so that the grown cells and the macros fill the target share of the core
# outside the keep-out, at the aspect ratio; it is never smaller than the macro plan needs
set keepout_area [expr {$keepout_size * $keepout_size}]
set core_area [expr {($grown_area + $macro_area) / $target_utilization + $keepout_area}]
set core_width [expr {sqrt($core_area * $aspect_ratio)}]
set corner_turn_height [microns [[[ord::get_db] findMaster $corner_turn_master] getHeight]]
set least_height [expr {$keepout_size + 5 * ($corner_turn_height + $minimum_channel + $macro_halo)}]
set core_height [expr {max($core_width / $aspect_ratio, $least_height)}]
set core_width [expr {max($core_width, $core_height * $aspect_ratio)}]
set core_width [expr {ceil($core_width / $outline_step) * $outline_step}]
set core_height [expr {ceil($core_height / $outline_step) * $outline_step}]
set core_width [expr {round($core_width / $site_width) * $site_width}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
puts [format "floorplan: derived core %.2f x %.2f um" $core_width $core_height]
if {$base_core_width ne ""} {
  set core_width $base_core_width
  set core_height $base_core_height
}
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
puts [format "floorplan: core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height $die_width $die_height]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]

# tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2

set core_left $core_margin_x
set core_bottom $core_margin_y
set core_right [expr {$core_margin_x + $core_width}]
set core_top [expr {$core_margin_y + $core_height}]
set macro_right [expr {$macro_east_limit * $die_width - $macro_halo}]

proc macros_of {master} {
  global macros
  lsort [lmap inst $macros {
    if {[[$inst getMaster] getName] ne $master} continue
    $inst getName
  }]
}

# positions are kept on the site and row grid of the core
proc on_grid {x y} {
  global core_left core_bottom site_width row_height
  list [expr {$core_left + floor(($x - $core_left) / $site_width) * $site_width}] \
    [expr {$core_bottom + floor(($y - $core_bottom) / $row_height) * $row_height}]
}

# corner-turn column
# banks 0 to 4 stand on the west edge from the south up, mirrored so that each faces north into
# its own channel; the channel of bank 4 ends at the keep-out
set banks [macros_of $corner_turn_master]
if {[llength $banks] != 5} {
  error "floorplan: expected five $corner_turn_master, found [llength $banks]"
}
set column_top [expr {$die_height - $keepout_size}]
set bank_channel [expr {($column_top - $core_bottom - 5 * $corner_turn_height) / 5}]
if {$bank_channel < $minimum_channel + $macro_halo} {
  error "floorplan: corner-turn channels of $bank_channel um are narrower than $minimum_channel um"
}
foreach bank $banks {
  regexp {bank\D*(\d+)} $bank -> index
  set y [expr {$core_bottom + $index * ($corner_turn_height + $bank_channel)}]
  place_macro -macro_name $bank -location [on_grid $core_left $y] -orientation MX
}

# fft delays side by side along the north edge, facing south into the fft logic
# side by side, rather than stacked, no pin edge faces a channel closed by the other macro
set delays [macros_of $fft_master]
if {[llength $delays] != 2} {
  error "floorplan: expected two $fft_master, found [llength $delays]"
}
set fft_width [microns [[[ord::get_db] findMaster $fft_master] getWidth]]
set fft_height [microns [[[ord::get_db] findMaster $fft_master] getHeight]]
set y [expr {$core_top - $fft_height}]
set x [expr {$macro_right - $fft_width}]
foreach delay $delays {
  place_macro -macro_name $delay -location [on_grid $x $y] -orientation R0
  set x [expr {$x - $fft_channel - $fft_width}]
}

# cfar buffers side by side in the south-east, above the band for the detection fifo, facing north
set buffers [macros_of $cfar_master]
if {[llength $buffers] != 2} {
  error "floorplan: expected two $cfar_master, found [llength $buffers]"
}
set cfar_width [microns [[[ord::get_db] findMaster $cfar_master] getWidth]]
set cfar_height [microns [[[ord::get_db] findMaster $cfar_master] getHeight]]
set y [expr {$core_bottom + $cfar_band}]
set x [expr {$macro_right - $cfar_width}]
foreach buffer $buffers {
  place_macro -macro_name $buffer -location [on_grid $x $y] -orientation MX
  set x [expr {$x - $cfar_channel - $cfar_width}]
}

# rows around the macros
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# keep-out
# rows, cells and every routing layer are kept out of the northwest corner
set keepout_right [expr {round($keepout_size * $units)}]
set keepout_bottom [expr {round(($die_height - $keepout_size) * $units)}]
set die_top [expr {round($die_height * $units)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_bottom || [$box xMin] >= $keepout_right} continue
  set site [$row getSite]
  set site_step [$row getSpacing]
  set first [expr {int(ceil(($keepout_right - [$box xMin]) / double($site_step)))}]
  set count [expr {[$row getSiteCount] - $first}]
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$count > 0} {
    odb::dbRow_create $block $name $site [expr {[lindex $origin 0] + $first * $site_step}] [lindex $origin 1] $orient HORIZONTAL $count $site_step
  }
}
odb::dbBlockage_create $block 0 $keepout_bottom $keepout_right $die_top
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  odb::dbObstruction_create $block $layer 0 $keepout_bottom $keepout_right $die_top
}

save_stage
