source flow/load.tcl

set scan_masters [lmap {plain twin} [array get scan_master] { set twin }]

proc driver_of {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return NULL
}

# the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set inputs [lmap pin [$inst getITerms] {
      if {![$pin isInputSignal]} continue
      set pin
    }]
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL"} {
      set iterm $clock
    } elseif {[llength $inputs] == 1} {
      set iterm [lindex $inputs 0]
    } else {
      return ""
    }
  }
}

# spares stay out of the chains until a late change takes one
proc is_register {inst} {
  global scan_masters
  expr {[[$inst getMaster] getName] in $scan_masters && ![string match spare_* [$inst getName]]}
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# registers by clock domain
array set domain {}
set registers {}
foreach inst [$block getInsts] {
  if {![is_register $inst]} continue
  set port [clock_port [$inst findITerm CLK]]
  if {$port ni {sclk hclk}} {
    error "scan stitch: [$inst getName] is clocked from '$port', not from sclk or hclk"
  }
  set domain([$inst getName]) $port
  lappend registers $inst
}

proc is_repeater {inst} {
  string match {sg13g2_[bi][un][fv]_*} [[$inst getMaster] getName]
}

# the cell that drives a net, looking back through buffers and inverters
proc source_of {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return PORT
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {![is_repeater $inst]} {
      return $inst
    }
    set input [lindex [lmap pin [$inst getITerms] { if {![$pin isInputSignal]} continue; set pin }] 0]
    set net [$input getNet]
  }
  return NULL
}

# the register data pins that a net reaches, looking on through buffers and inverters
proc readers_of {net} {
  set found {}
  set waiting [list $net]
  while {[llength $waiting]} {
    set waiting [lassign $waiting net]
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} continue
      set reader [$pin getInst]
      if {[is_repeater $reader]} {
        lappend waiting [[lindex [lmap out [$reader getITerms] { if {![$out isOutputSignal]} continue; set out }] 0] getNet]
      } else {
        lappend found $pin
      }
    }
  }
  return $found
}

# synchronizer first stages: a register whose data comes from a port, a constant or the other clock
# domain; it is kept just ahead of the register that it feeds, so that no chain ends on it
array set follower {}
array set is_first {}
foreach inst $registers {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} continue
  set source [source_of $net]
  if {$source eq "PORT"} {
    set foreign 1
  } elseif {$source eq "NULL"} {
    set foreign 0
  } elseif {[string match sg13g2_tie* [[$source getMaster] getName]]} {
    set foreign 1
  } else {
    set foreign [expr {[is_register $source] && $domain([$source getName]) ne $domain([$inst getName])}]
  }
  if {!$foreign} continue
  set is_first([$inst getName]) 1
  set output [[$inst findITerm Q] getNet]
  if {$output eq "NULL"} continue
  set next [lmap pin [readers_of $output] {
    set reader [$pin getInst]
    if {[[$pin getMTerm] getName] ne "D" || ![is_register $reader]} continue
    set reader
  }]
  if {[llength $next] == 1 && $domain([[lindex $next 0] getName]) eq $domain([$inst getName])} {
    set follower([$inst getName]) [lindex $next 0]
  }
}
puts "scan stitch: [array size is_first] synchronizer first stages, [array size follower] kept ahead of their second stage"

# units of one register, or a first stage with its follower
set taken {}
set domain_units {sclk {} hclk {}}
foreach inst $registers {
  set name [$inst getName]
  if {[info exists follower($name)]} {
    lappend taken [$follower($name) getName]
  }
}
foreach inst $registers {
  set name [$inst getName]
  if {$name in $taken} continue
  set members [list $inst]
  if {[info exists follower($name)]} {
    lappend members $follower($name)
  }
  dict lappend domain_units $domain($name) [concat [center $inst] [list $members]]
}

# chains by location: the domain is cut into columns of equal register count, and each column
# is walked from the north in bands, turning at each band's end
proc order_column {units band} {
  set sorted [lsort -integer -decreasing -index 1 $units]
  set ordered {}
  set row {}
  set row_top ""
  set turn 0
  foreach unit $sorted {
    if {$row_top ne "" && $row_top - [lindex $unit 1] > $band} {
      lappend ordered {*}[lsort -integer [expr {$turn ? "-decreasing" : "-increasing"}] -index 0 $row]
      set row {}
      set turn [expr {!$turn}]
      set row_top ""
    }
    if {$row_top eq ""} {
      set row_top [lindex $unit 1]
    }
    lappend row $unit
  }
  lappend ordered {*}[lsort -integer [expr {$turn ? "-decreasing" : "-increasing"}] -index 0 $row]
  return $ordered
}

proc chains_of {units count band} {
  set total 0
  foreach unit $units {
    incr total [llength [lindex $unit 2]]
  }
  set chains {}
  set column {}
  set filled 0
  set index 0
  foreach unit [lsort -integer -index 0 $units] {
    lappend column $unit
    incr filled [llength [lindex $unit 2]]
    if {$index < $count - 1 && $filled >= ($index + 1) * $total / double($count)} {
      lappend chains [order_column $column $band]
      set column {}
      incr index
    }
  }
  lappend chains [order_column $column $band]
  return $chains
}

set band [expr {round($scan_band * $units)}]
set chains [concat \
  [chains_of [dict get $domain_units sclk] $scan_chains_sclk $band] \
  [chains_of [dict get $domain_units hclk] 1 $band]]
if {[llength $chains] != $scan_chains_sclk + 1} {
  error "scan stitch: [llength $chains] chains, expected [expr {$scan_chains_sclk + 1}]"
}

# a chain never ends on a first stage
proc output_net {inst} {
  global block
  set pin [$inst findITerm Q]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName].scan_q"]
    $pin connect $net
  }
  return $net
}

set index 0
foreach chain $chains {
  set members [concat {*}[lmap unit $chain { lindex $unit 2 }]]
  # the last register that is neither a first stage nor kept behind one closes the chain, since the
  # gated settings registers of hop control load straight from the other domain and come in rows
  if {[info exists is_first([[lindex $members end] getName])]} {
    set followers [lmap name [array names follower] { $follower($name) getName }]
    for {set at [expr {[llength $members] - 2}]} {$at >= 0} {incr at -1} {
      set name [[lindex $members $at] getName]
      if {![info exists is_first($name)] && $name ni $followers} break
    }
    if {$at < 0} {
      error "scan stitch: chain $index holds first stages alone"
    }
    set members [concat [lreplace $members $at $at] [list [lindex $members $at]]]
  }

  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $net
  }
  foreach inst $members {
    [$inst findITerm SCD] connect $net
    set net [output_net $inst]
  }

  # the scan output leaves its tie cell for the last register of the chain
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    foreach pin [$tied getITerms] {
      set cell [$pin getInst]
      if {[[$cell getMaster] getName] in {sg13g2_tiehi sg13g2_tielo}} {
        odb::dbInst_destroy $cell
      }
    }
    if {[llength [$tied getITerms]] == 0} {
      odb::dbNet_destroy $tied
    }
  }
  $scan_out connect $net

  puts "scan chain $index: $domain([[lindex $members 0] getName]), [llength $members] registers, last [[lindex $members end] getName]"
  incr index
}

save_stage
write_verilog $flow_dir/$stage.v
