# port registers behind a far-sink chain
# clock_far_sinks.tcl hangs a register far from every cluster on a chain of
# buffers from its own driver, one every 250 um: eco-05's port skew miss,
# 0.795 ns at u_intake.arrival_task[9] against sign-off's window of 0.5 ns
# about the mean arrival of the port registers, was such a register, 1.2 mm
# from its cluster's leaf buffer behind five buffers; a register on a port
# path is hung instead on a chain from the input net of one of the same
# tree's buffers, one buffer beside it and one more for each far_sink_limit
# um of the way, the net chosen so that the register's arrival by estimate
# comes nearest the mean arrival of the tree's registers
#
# needs clock_common.tcl and channels.tcl; the caller legalizes and routes
source flow/hooks/channels.tcl

if {![info exists ::far_sink_limit]} {
  set ::far_sink_limit 450.0
}
set ::port_sink_master [[ord::get_db] findMaster sg13g2_buf_8]
# a buffer and its wire of up to far_sink_limit um at the slow corner: the
# five buffers 250 um apart ahead of u_intake.arrival_task[9] in eco-05 made
# it 0.8 ns later than the mean
set ::port_sink_stage_delay 0.16
set ::port_sink_tolerance 0.15

proc net_driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return NULL
}

proc net_loads {net} {
  set loads 0
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# the net above a tree's repeaters: the one that a port, a clock gate or a
# mux drives
proc tree_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
      return [$net getName]
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

# the register's data pins read an input port, or its output reaches an
# output port
proc on_port_path {register} {
  if {![info exists ::port_names]} {
    set ::port_names [dict create]
    foreach port [concat [all_inputs] [all_outputs]] {
      dict set ::port_names [get_full_name $port] 1
    }
  }
  foreach pin [$register getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set sta_pin [sta::find_pin [$pin getName]]
    if {$sta_pin eq "NULL" || $sta_pin eq ""} {
      continue
    }
    if {[$pin isInputSignal]} {
      set ends [get_fanin -to $sta_pin -startpoints_only -flat -trace_arcs enabled]
    } else {
      set ends [get_fanout -from $sta_pin -endpoints_only -flat -trace_arcs enabled]
    }
    foreach end $ends {
      if {[dict exists $::port_names [get_full_name $end]]} {
        return 1
      }
    }
  }
  return 0
}

# the tree's own buffers, outside the far-sink chains, the gate delay
# chains and these port chains
proc tree_buffers {} {
  set buffers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_repeater $inst] || [regexp {^clkbuf_(far|gate_delay|port)_} [$inst getName]]} {
      continue
    }
    set out [output_pin $inst]
    if {$out eq "NULL" || [$out getNet] eq "NULL" || [[$out getNet] getSigType] ne "CLOCK"} {
      continue
    }
    lappend buffers $inst
  }
  return $buffers
}

proc port_clock_sinks {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  # the far-sink chains by index, each with its buffers in order
  set chains [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^clkbuf_far_(\d+)_(\d+)$} [$inst getName] -> index stage]} {
      dict set chains $index $stage $inst
    }
  }
  # candidate driver nets: the input nets of the tree's buffers that have
  # room under the fanout limit of 8, with their arrival at the slow corner
  set candidates {}
  foreach buffer [tree_buffers] {
    set input [$buffer findITerm A]
    if {[$input getNet] eq "NULL" || [net_loads [$input getNet]] >= 8} {
      continue
    }
    set arrival [clock_arrival $input slow]
    if {$arrival ne ""} {
      lappend candidates [list $buffer $arrival]
    }
  }
  # the mean register arrival of each tree at the slow corner; the helper
  # reads clk's arrivals, so a register of the ring's tree keeps its chain
  set sums [dict create]
  set counts [dict create]
  foreach inst [$block getInsts] {
    if {![is_register $inst] || [[$inst findITerm CLK] getNet] eq "NULL"} {
      continue
    }
    set arrival [clock_arrival [$inst findITerm CLK] slow]
    if {$arrival ne ""} {
      set root [tree_root [[$inst findITerm CLK] getNet]]
      dict incr counts $root
      dict set sums $root [expr {[dict exists $sums $root] ? [dict get $sums $root] + $arrival : $arrival}]
    }
  }
  set moved 0
  set added 0
  dict for {index stages} $chains {
    set order [lsort -integer [dict keys $stages]]
    set first [dict get $stages [lindex $order 0]]
    set last [dict get $stages [lindex $order end]]
    set last_net [[output_pin $last] getNet]
    set sinks {}
    foreach pin [$last_net getITerms] {
      if {[$pin isInputSignal]} {
        lappend sinks $pin
      }
    }
    if {[llength $sinks] != 1 || ![is_register [[lindex $sinks 0] getInst]]} {
      continue
    }
    set sink [lindex $sinks 0]
    set register [$sink getInst]
    if {![on_port_path $register]} {
      continue
    }
    set chain_input [[$first findITerm A] getNet]
    set root [tree_root $chain_input]
    if {![dict exists $sums $root]} {
      continue
    }
    set target [expr {[dict get $sums $root] / [dict get $counts $root]}]
    lassign [$sink getAvgXY] valid x y
    # the nearest driver net whose arrival, with one buffer for each
    # far_sink_limit um from its buffer to the register, comes within
    # port_sink_tolerance of the mean register arrival, else the one that
    # comes nearest it
    set best ""
    set best_key {2 1e18}
    foreach candidate $candidates {
      lassign $candidate buffer arrival
      set input [[$buffer findITerm A] getNet]
      if {[net_loads $input] >= 8 || [tree_root $input] ne $root} {
        continue
      }
      lassign [$buffer getLocation] bx by
      set length [expr {[path_length [sink_path $bx $by $x $y]] / double($dbu)}]
      set count [expr {max(1, int(ceil($length / $::far_sink_limit)))}]
      set error [expr {abs($arrival + $count * $::port_sink_stage_delay - $target)}]
      set key [expr {$error <= $::port_sink_tolerance ? [list 1 $length] : [list 2 $error]}]
      if {[lindex $key 0] < [lindex $best_key 0]
          || ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] < [lindex $best_key 1])} {
        set best $buffer
        set best_key $key
        set best_error $error
      }
    }
    if {$best eq ""} {
      utl::warn FLW 962 "port clock sinks: no driver net for [$register getName]"
      continue
    }
    # the chain goes
    foreach stage $order {
      set inst [dict get $stages $stage]
      set net [[output_pin $inst] getNet]
      odb::dbInst_destroy $inst
      if {$net ne $last_net} {
        odb::dbNet_destroy $net
      }
    }
    $sink disconnect
    odb::dbNet_destroy $last_net
    # new buffers from the chosen driver net to the register
    lassign [$best getLocation] lx ly
    set path [sink_path $lx $ly $x $y]
    set total [path_length $path]
    set count [expr {max(1, int(ceil($total / double($dbu) / $::far_sink_limit)))}]
    set driver_net [[$best findITerm A] getNet]
    for {set stage 1} {$stage <= $count} {incr stage} {
      lassign [point_along $path [expr {$total * ($stage - 1) / double($count)}]] bx by
      set buffer [odb::dbInst_create $block $::port_sink_master clkbuf_port_${index}_$stage]
      $buffer setLocation [expr {round($bx)}] [expr {round($by)}]
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block clknet_port_${index}_$stage]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $driver_net
      [$buffer findITerm X] connect $net
      set driver_net $net
      incr added
    }
    $sink connect $driver_net
    incr moved
    utl::info FLW 963 [format "port clock sinks: %s from %d far-sink buffers to %d from the input of %s, %.0f um away, %.3f ns from the mean arrival %.3f ns by estimate" \
      [$register getName] [llength $order] $count [$best getName] [expr {$total / double($dbu)}] $best_error $target]
  }
  utl::info FLW 964 "port clock sinks: $moved port registers hung on a tree buffer's input net, $added buffers"
  return $moved
}
