set design_top $::env(DESIGN_TOP)
set view_dir $::env(VIEW_DIR)
set corner $::env(CHIP_CORNER)
set mode $::env(CHIP_MODE)
set reading $::env(CHIP_TIMING)
set report_file $::env(CHIP_REPORT)
set_thread_count $::env(THREADS)

# flat: the block's netlist on the corner's SPEF under the mode's delivered constraints, which gives
# the clock arrival at the budgets' reference pins and the block's own port slack;
# model: the mode's model at the corner as one cell of a top under the constraints moved to the top's ports
foreach lib $::env(CHIP_LIBS) {
  read_liberty $lib
}
if {$reading eq "flat"} {
  read_verilog $view_dir/$design_top.v
  link_design $design_top
  read_spef $view_dir/${design_top}_$corner.spef
  read_sdc $view_dir/${design_top}_$mode.sdc
  set prefix ""
} elseif {$reading eq "model"} {
  read_verilog $::env(CHIP_TOP)
  link_design chip_top
  read_sdc $::env(CHIP_SDC)
  set prefix u_$design_top/
} else {
  error "chip_read_timing: CHIP_TIMING is $reading, not flat or model"
}
# the delivered constraints carry no drivers, so those of the specification are added
read_sdc $::env(CHIP_DRIVERS)

proc ns {value} {
  format %.3f [expr {$value * 1e9}]
}

# worst path end of a port, or nothing when no timed path passes it
proc worst_end {port delay} {
  set direction [get_property $port direction]
  if {$direction eq "input"} {
    set ends [find_timing_paths -from $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  } else {
    set ends [find_timing_paths -to $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  }
  set worst ""
  foreach end $ends {
    if {[$end is_unconstrained]} continue
    if {$worst eq "" || [$end slack] < [$worst slack]} {
      set worst $end
    }
  }
  return $worst
}

set report [open $report_file.tmp w]
puts $report "reading $reading mode $mode corner $corner"

# reference pins of the port budgets
if {$reading eq "flat"} {
  set source [open $view_dir/${design_top}_$mode.sdc]
  set text [read $source]
  close $source
  set references [lsort -unique [regexp -all -inline {\-clock \[get_clocks \{[^\}]+\}\] [^\n]*?-reference_pin \[get_pins \{[^\}]+\}\]} $text]]
  set pins {}
  foreach delay $references {
    regexp {\-clock \[get_clocks \{([^\}]+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $delay -> clock pin
    dict set pins $pin $clock
  }
  if {![dict size $pins]} {
    error "chip_read_timing: ${design_top}_$mode.sdc has no port delay on a reference pin"
  }
  dict for {pin clock} $pins {
    set late [get_property [get_pins $pin] arrival_max_rise]
    set early [get_property [get_pins $pin] arrival_min_rise]
    puts $report "reference $clock $pin $late $early"
  }
}

# arcs and slack of every port, setup and hold
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set ports {}
foreach port [get_ports *] {
  dict set ports [get_full_name $port] $port
}
set timed 0
foreach name [lsort -dictionary [dict keys $ports]] {
  set port [dict get $ports $name]
  set direction [get_property $port direction]
  set line "port $name $direction"
  if {$name in $clock_ports} {
    puts $report "$line clock"
    continue
  }
  set found 0
  foreach delay {max min} check {setup hold} {
    set end [worst_end $port $delay]
    if {$end eq ""} continue
    set found 1
    set clock [$end target_clk]
    set clock_name [expr {$clock in {"" NULL} ? "none" : [get_name $clock]}]
    append line " ${check}_clock $clock_name ${check}_slack [ns [$end slack]]"
    if {[$end is_path_delay]} {
      append line " ${check}_exception 1"
    }
    if {$direction eq "input"} {
      if {$reading eq "model"} {
        append line " ${check}_arc [ns [$end margin]]"
      }
    } else {
      append line " ${check}_arrival [ns [$end data_arrival_time]]"
      if {$reading eq "model" && $clock_name ne "none"} {
        set clock_pin [get_pins $prefix[get_full_name [lindex [get_property $clock sources] 0]]]
        set launch [get_property $clock_pin arrival_${delay}_rise]
        append line " ${check}_arc [ns [expr {[$end data_arrival_time] - $launch * 1e-9}]]"
      }
    }
  }
  if {$found} {
    incr timed
  } else {
    append line " none"
  }
  puts $report $line
}
puts $report "ports [dict size $ports] timed $timed"
close $report
file rename -force $report_file.tmp $report_file
puts "chip_read_timing: $reading reading of mode $mode at the $corner corner, $timed of [dict size $ports] ports timed, $report_file"
