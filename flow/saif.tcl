# nets of one instance of a SAIF file, as a dict of the file's duration in ns and of each net's
# name, as the file writes it, against its {T0 T1 TX TC} in the file's time unit. The scope is
# written as for read_saif (dfb_tb/dut). A file that ends early, an instance below the scope or a
# scope that the file lacks is an error, so that a bad file is never read as a quiet design.
proc read_saif_nets {path scope} {
  if {![file readable $path]} {
    error "read_saif_nets: no SAIF file $path"
  }
  set stream [open $path]
  set text [read $stream]
  close $stream
  set tokens [regexp -all -inline {\(|\)|"[^"]*"|(?:\\.|[^\s()\\"])+} $text]
  unset text

  set wanted [split $scope /]
  set path_now {}
  set frames {}
  set header [dict create]
  set found 0
  set nets [dict create]
  set count [llength $tokens]
  for {set index 0} {$index < $count} {incr index} {
    set token [lindex $tokens $index]
    if {$token eq ")"} {
      if {![llength $frames]} {
        error "read_saif_nets: $path has an unmatched closing parenthesis at token $index"
      }
      set frame [lindex $frames end]
      set frames [lrange $frames 0 end-1]
      switch -- [lindex $frame 0] {
        INSTANCE { set path_now [lrange $path_now 0 end-1] }
        net {
          set name [lindex $frame 1]
          set values {}
          foreach field {T0 T1 TX TC} {
            lappend values [expr {[dict exists $fields $field] ? [dict get $fields $field] : 0}]
          }
          dict set nets $name $values
        }
      }
      continue
    }
    if {$token ne "("} {
      set frame [lindex $frames end 0]
      if {$frame in {"" NET net INSTANCE}} {
        error "read_saif_nets: $path has the word $token outside a form at token $index"
      }
      dict lappend header $frame $token
      continue
    }

    set head [lindex $tokens [incr index]]
    set parent [lindex $frames end 0]
    if {$parent eq "NET"} {
      if {$path_now ne $wanted} {
        lappend frames [list skip]
        continue
      }
      lappend frames [list net $head]
      set fields [dict create]
      continue
    }
    if {$parent eq "net"} {
      set value [lindex $tokens [incr index]]
      if {![string is wideinteger -strict $value]} {
        error "read_saif_nets: $path gives $head of a net as $value"
      }
      dict set fields $head $value
      lappend frames [list field]
      continue
    }
    switch -- $head {
      INSTANCE {
        # the instance's name is the last word before its first form; a quoted module name may precede it
        set name ""
        while {$index + 1 < $count && [lindex $tokens $index+1] ni {( )}} {
          set word [lindex $tokens [incr index]]
          if {![string match {"*} $word]} {
            set name $word
          }
        }
        lappend path_now [regsub -all {\\(.)} $name {\1}]
        lappend frames [list INSTANCE]
        if {$path_now eq $wanted} {
          set found 1
        } elseif {[llength $path_now] > [llength $wanted] && [lrange $path_now 0 [llength $wanted]-1] eq $wanted} {
          error "read_saif_nets: $path holds the instance [join $path_now /] below $scope; only the nets of a flat netlist are read"
        }
      }
      default {
        lappend frames [list $head]
      }
    }
  }
  if {[llength $frames]} {
    error "read_saif_nets: $path ends inside [llength $frames] open forms"
  }
  if {!$found} {
    error "read_saif_nets: $path has no instance $scope"
  }
  set duration [expr {[dict exists $header DURATION] ? [lindex [dict get $header DURATION] 0] : ""}]
  if {![string is double -strict $duration] || $duration <= 0} {
    error "read_saif_nets: $path has no duration"
  }
  set units {s 1e9 ms 1e6 us 1e3 ns 1.0 ps 1e-3 fs 1e-6}
  if {![dict exists $header TIMESCALE]
      || ![regexp {^(1|10|100)\s*(s|ms|us|ns|ps|fs)$} [join [dict get $header TIMESCALE] ""] -> step unit]} {
    error "read_saif_nets: $path has no time scale that can be read"
  }
  if {![dict size $nets]} {
    error "read_saif_nets: $path has no net in $scope"
  }
  dict create duration_ns [expr {$duration * $step * [dict get $units $unit]}] nets $nets
}
