source flow/settings.tcl
set_thread_count $thread_count

set view_dir $::env(VIEW_DIR)
set work_dir $::env(VIEW_WORK)
file mkdir $view_dir $work_dir

read_db $::env(VIEW_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]

# netlist
write_verilog $view_dir/$design_top.v.tmp
file rename -force $view_dir/$design_top.v.tmp $view_dir/$design_top.v

# pins and their antenna figures from the abstract writer, whose obstructions are replaced
write_abstract_lef -bloat_occupied_layers $work_dir/abstract.lef

# obstructions
# Metal1 to Metal5 are closed over the die less the keep-out, which stays open for the chip's
# process monitor, TopMetal1 holds only the supply pins and TopMetal2 is left to the chip
set die [$block getDieArea]
set left [expr {[$die xMin] / double($units)}]
set bottom [expr {[$die yMin] / double($units)}]
set right [expr {[$die xMax] / double($units)}]
set top [expr {[$die yMax] / double($units)}]
set keepout_bottom [expr {$top - $keepout_size}]
set footprint [list \
  [list $left $bottom $right $keepout_bottom] \
  [list [expr {$left + $keepout_size}] $keepout_bottom $right $top]]

lassign [split $signal_layers -] lowest highest
set closed_layers {}
set inside 0
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  if {[$layer getName] eq $lowest} {
    set inside 1
  }
  if {$inside} {
    lappend closed_layers [$layer getName]
  }
  if {[$layer getName] eq $highest} break
}
if {[lindex $closed_layers end] ne $highest} {
  error "abstract: no routing layers from $lowest to $highest"
}

# the overlap footprint lets the chip place its monitor in the keep-out
set obstructions "  OBS\n"
foreach layer [concat $closed_layers OVERLAP] {
  append obstructions "    LAYER $layer ;\n"
  foreach box $footprint {
    append obstructions [format "      RECT %.3f %.3f %.3f %.3f ;\n" {*}$box]
  }
}
append obstructions "  END\n"

set source [open $work_dir/abstract.lef]
set target [open $view_dir/$design_top.lef.tmp w]
set skipping 0
set replaced 0
while {[gets $source line] >= 0} {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set skipping 1
    continue
  }
  if {$skipping} {
    if {[regexp {^\s*END\s*$} $line]} {
      set skipping 0
    }
    continue
  }
  if {[regexp "^\\s*END\\s+$design_top\\s*$" $line]} {
    puts -nonewline $target $obstructions
    incr replaced
  }
  puts $target $line
}
close $source
close $target
if {$replaced != 1} {
  error "abstract: the end of macro $design_top was not found in the written abstract"
}
file rename -force $view_dir/$design_top.lef.tmp $view_dir/$design_top.lef
