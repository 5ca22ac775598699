# the open logic region between the memory columns; the memories block
# Metal1 to Metal4, so a wire to a pin in a channel between two memories runs
# upright in the logic region and then along the channel
source flow/hooks/memories.tcl

set ::logic_left -1e12
set ::logic_right 1e12
dict for {key inst} [tsu_memories] {
  set box [$inst getBBox]
  if {[string index $key 0] in {I D}} {
    set ::logic_left [expr {max($::logic_left, [$box xMax])}]
  } else {
    set ::logic_right [expr {min($::logic_right, [$box xMin])}]
  }
}

# the path that a wire from one point to another takes: out of the first
# point's channel, upright through the logic region, and along the second
# point's channel
proc channel_path {x0 y0 x1 y1} {
  set x [expr {min(max($x0, $::logic_left), $::logic_right)}]
  return [list [list $x0 $y0] [list $x $y0] [list $x $y1] [list $x1 $y1]]
}

proc path_length {path} {
  set length 0
  set previous [lindex $path 0]
  foreach point [lrange $path 1 end] {
    set length [expr {$length + abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
    set previous $point
  }
  return $length
}

proc point_along {path travel} {
  set previous [lindex $path 0]
  foreach point [lrange $path 1 end] {
    set step [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
    if {$travel <= $step && $step > 0} {
      set fraction [expr {$travel / double($step)}]
      return [list [expr {[lindex $previous 0] + $fraction * ([lindex $point 0] - [lindex $previous 0])}] \
                   [expr {[lindex $previous 1] + $fraction * ([lindex $point 1] - [lindex $previous 1])}]]
    }
    set travel [expr {$travel - $step}]
    set previous $point
  }
  return $previous
}

# the wire from a driver to a pin: along the channel where both stand in
# one, else through the logic region as channel_path has it
proc sink_path {x0 y0 x1 y1} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if {($x0 < $::logic_left || $x0 > $::logic_right) && abs($y1 - $y0) < 50 * $dbu} {
    return [list [list $x0 $y0] [list $x1 $y0] [list $x1 $y1]]
  }
  return [channel_path $x0 $y0 $x1 $y1]
}
