# clock tree nets, taps and buffer chains, shared by the leaf balance, the
# memory clocks and the ring clock
source flow/hooks/clock_common.tcl
source flow/hooks/channels.tcl

set ::stage_length 250.0
set ::stage_delay 0.06
set ::buffer_master [[ord::get_db] findMaster sg13g2_buf_8]

# tree nets from the clk pin down, with the sense of the edge they carry
proc clock_tree_nets {} {
  set tree {}
  set queue [list [list [[[ord::get_db_block] findBTerm clk] getNet] 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inverted
    lappend tree $item
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      if {![$pin isInputSignal] || ![is_repeater $inst]} {
        continue
      }
      set output [output_pin $inst]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        set sense [expr {$inverted ^ [string match *inv* [[$inst getMaster] getName]]}]
        lappend queue [list [$output getNet] $sense]
      }
    }
  }
  return $tree
}

# trunk: from the pin through single repeaters to the first net that branches
proc clock_trunk_nets {} {
  set trunk {}
  set net [[[ord::get_db_block] findBTerm clk] getNet]
  while {1} {
    lappend trunk $net
    set repeaters {}
    foreach pin [$net getITerms] {
      if {[$pin isInputSignal] && [is_repeater [$pin getInst]]} {
        lappend repeaters [$pin getInst]
      }
    }
    if {[llength $repeaters] != 1} {
      return $trunk
    }
    set net [[output_pin [lindex $repeaters 0]] getNet]
  }
}

# candidate taps for chains: upright tree nets below the trunk with a free
# load under the fanout limit of 8, with their arrival at the fast corner
proc collect_taps {} {
  set trunk [clock_trunk_nets]
  set tree [clock_tree_nets]
  set ::taps {}
  foreach item $tree {
    lassign $item net inverted
    # chains and delays that are built again take their nets away, so none
    # of them serves as a tap
    if {$inverted || $net in $trunk || [regexp {^clknet_(chain|balance)_} [$net getName]]} {
      continue
    }
    set driver [$net getFirstOutput]
    set loads [expr {[llength [$net getITerms]] - 1}]
    if {$driver eq "NULL" || $loads >= 7} {
      continue
    }
    set arrival [clock_arrival $driver fast]
    if {$arrival eq ""} {
      continue
    }
    set points {}
    foreach pin [$net getITerms] {
      lassign [$pin getAvgXY] valid x y
      lappend points [list $x $y]
    }
    lappend ::taps [list $net $arrival $points]
  }
  utl::info FLW 931 "[llength $tree] tree nets, [llength $trunk] in the trunk, [llength $::taps] taps"
}

# a chain from the latest tap that meets the target, with its buffers spaced
# evenly along the path that its wire takes; each stage is counted at
# stage_delay at the fast corner
# the first buffer stands at the tap, because a wire from the tap to a buffer
# further on loads the whole branch below the tap and made every chain delay
# the registers of other leaves (cts-05)
proc build_clock_chain {pins label target name} {
  global taps stage_length stage_delay buffer_master
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $pins {
    lassign [$pin getAvgXY] valid x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set pin_x [expr {round($sum_x / [llength $pins])}]
  set pin_y [expr {round($sum_y / [llength $pins])}]

  set best ""
  set earliest ""
  foreach tap $taps {
    lassign $tap net arrival points
    # earlier chains may have taken the free loads of this net
    if {[llength [$net getITerms]] > 7} {
      continue
    }
    foreach point $points {
      lassign $point x y
      set distance [expr {[path_length [channel_path $x $y $pin_x $pin_y]] / double($dbu)}]
      set stages [expr {max(1, int(ceil($distance / $stage_length)))}]
      set estimate [expr {$arrival + $stages * $stage_delay}]
      # a target later than the wire needs is reached with extra stages
      if {$estimate < $target - $stage_delay} {
        set extra [expr {min(int(($target - $estimate) / $stage_delay), 24 - $stages)}]
        if {$extra > 0} {
          incr stages $extra
          set estimate [expr {$estimate + $extra * $stage_delay}]
        }
      }
      if {$earliest eq "" || $estimate < [lindex $earliest 1]} {
        set earliest [list $net $estimate $distance $stages $x $y]
      }
      if {$estimate > $target} {
        continue
      }
      if {$best eq "" || $estimate > [lindex $best 1] + 1e-6 ||
          (abs($estimate - [lindex $best 1]) < 1e-6 && $distance < [lindex $best 2])} {
        set best [list $net $estimate $distance $stages $x $y]
      }
    }
  }
  set ::chain_earliest [expr {$best eq ""}]
  if {$best eq ""} {
    utl::warn FLW 932 "no tree net meets [format %.3f $target] ns for $label, the earliest is taken"
    set best $earliest
  }
  lassign $best net estimate distance stages tap_x tap_y

  set driver_net $net
  set chain {}
  set path [channel_path $tap_x $tap_y $pin_x $pin_y]
  set total [path_length $path]
  for {set stage 1} {$stage <= $stages} {incr stage} {
    lassign [point_along $path [expr {$total * ($stage - 1) / double($stages)}]] x y
    set buffer [odb::dbInst_create $block $buffer_master clkbuf_chain_${name}_$stage]
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    set output_net [odb::dbNet_create $block clknet_chain_${name}_$stage]
    $output_net setSigType CLOCK
    [$buffer findITerm A] connect $driver_net
    [$buffer findITerm X] connect $output_net
    lappend chain $buffer $output_net
    set driver_net $output_net
  }
  foreach pin $pins {
    $pin connect $driver_net
  }
  utl::info FLW 933 "$label: tap [$net getName], [format %.0f $distance] um, $stages buffers, estimate [format %.3f $estimate] ns against [format %.3f $target] ns"
  return $chain
}
