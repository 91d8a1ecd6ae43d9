source flow/load.tcl

set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]

proc ports_of {patterns} {
  lsort -dictionary [lmap port [get_ports $patterns] { get_full_name $port }]
}

proc place_row {ports layer edge first pitch} {
  global die_width die_height
  set at $first
  foreach port $ports {
    switch $edge {
      north { set location [list $at $die_height] }
      south { set location [list $at 0] }
      west { set location [list 0 $at] }
      east { set location [list $die_width $at] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    set at [expr {$at + $pitch}]
  }
}

proc pitch_within {span count step most} {
  expr {min($most, floor($span / max($count - 1, 1) / $step) * $step)}
}

# macro edges that bound the pin rows
set column_right 0.0
set column_top 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $corner_turn_master} continue
  set column_right [expr {max($column_right, [microns [[$inst getBBox] xMax]])}]
  set column_top [expr {max($column_top, [microns [[$inst getBBox] yMax]])}]
}
set pin_right [expr {$pin_east_limit * $die_width - $pin_edge_clearance}]

# test, north, between the keep-out and the fft delays
set north [ports_of {test_mode scan_en scan_in[*] scan_out[*]}]
place_row $north $pin_layer_vertical north [expr {$keepout_size + $pin_edge_clearance}] $north_pin_pitch

# control, clocks and detections, south, from the corner-turn column to 0.78 of the width
set south [concat \
  [ports_of {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hmastlock ahb_hready ahb_hwdata[*]}] \
  [ports_of {ahb_hrdata[*] ahb_hreadyout ahb_hresp}] \
  hclk hresetn sclk sresetn \
  [ports_of {det_ready det_valid det_data[*]}]]
set south_left [expr {$column_right + $macro_halo + $pin_edge_clearance}]
set south_pitch [pitch_within [expr {$pin_right - $south_left}] [llength $south] $track_pitch_x $south_pin_pitch_max]
place_row $south $pin_layer_vertical south $south_left $south_pitch

# beam input, west, in the channel between corner-turn bank 4 and the keep-out
set west [ports_of {beam_data[*] beam_valid beam_ready}]
set west_bottom [expr {$column_top + $macro_halo}]
set west_top [expr {$die_height - $keepout_size - $macro_halo}]
set west_pitch [pitch_within [expr {$west_top - $west_bottom}] [llength $west] $track_pitch_y $west_pin_pitch_max]
place_row $west $pin_layer_horizontal west $west_bottom $west_pitch

# ping, east, at a fixed distance from the south edge
set east [ports_of {ping_index[*] ping_start}]
place_row $east $pin_layer_horizontal east $east_pin_offset $east_pin_pitch

foreach pitch [list $south_pitch $west_pitch] least [list [expr {2 * $track_pitch_x}] [expr {2 * $track_pitch_y}]] {
  if {$pitch < $least} {
    error "pins: a pitch of $pitch um is under two tracks"
  }
}

set placed [llength [concat $north $south $west $east]]
set ports [llength [$block getBTerms]]
puts [format "pins: north %d, south %d at %.2f um, west %d at %.2f um, east %d" [llength $north] [llength $south] $south_pitch [llength $west] $west_pitch [llength $east]]
if {$placed != $ports} {
  error "pins: $placed of $ports ports placed"
}

save_stage
