# worst slack of the paths from each input and to each output, max and min,
# with - where no path is constrained
proc write_port_slacks {path clock_ports} {
  set stream [open $path w]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$name in $clock_ports} {
      continue
    }
    if {$direction eq "input"} {
      set side [list -from $port]
    } else {
      set side [list -to $port]
    }
    set row [list $name $direction]
    foreach delay {max min} {
      set worst ""
      foreach end [find_timing_paths -path_delay $delay -group_path_count 1 {*}$side] {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      lappend row [expr {$worst eq "" ? "-" : $worst}]
    }
    puts $stream [join $row \t]
  }
  close $stream
}
