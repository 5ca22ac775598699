source flow/hooks/clock_common.tcl
set block [ord::get_db_block]
sta::worst_slack_cmd max

# slack and area
report_worst_slack -max -digits 3
report_tns -max -digits 1
report_worst_slack -min -digits 3
report_tns -min -digits 1
foreach corner {slow fast} {
  foreach side {max min} {
    report_checks -path_delay $side -scenes $corner -format end -group_path_count 1
  }
}
report_design_area

# insertion delay and skew at the registers
# report_clock_skew took over five minutes here, so the spread of the
# registers' arrivals stands for the skew
set registers [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
foreach corner {slow fast} {
  set times {}
  dict for {pin corners} $registers {
    if {[dict exists $corners $corner]} {
      lappend times [expr {[dict get $corners $corner] * 1e9}]
    }
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "clock %s: %d registers, insertion %.3f to %.3f ns, mean %.3f, skew %.3f" \
    $corner [llength $times] $low $high $mean [expr {$high - $low}]]
}

# memory clock lead over the registers that exchange data with each port
set worst_lead {slow 1e9 fast 1e9}
set worst_write_lead {slow 1e9 fast 1e9}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach port [memory_ports $inst] {
    set reads [memory_port_reads $inst $port]
    set line "[$inst getName] port $port ([expr {$reads ? "read" : "write"}])"
    foreach corner {slow fast} {
      set latest -1e9
      foreach pin [memory_clock_iterms $inst $port] {
        set arrival [clock_arrival $pin $corner]
        if {$arrival ne ""} {
          set latest [expr {max($latest, $arrival)}]
        }
      }
      set times {}
      foreach register [memory_neighbours $inst $port] {
        set arrival [clock_arrival [$register findITerm CLK] $corner]
        if {$arrival ne ""} {
          lappend times $arrival
        }
      }
      set lead [expr {[tcl::mathfunc::min {*}$times] - $latest}]
      dict set worst_lead $corner [expr {min([dict get $worst_lead $corner], $lead)}]
      if {!$reads} {
        dict set worst_write_lead $corner [expr {min([dict get $worst_write_lead $corner], $lead)}]
      }
      append line [format " %s: memory %.3f ns, registers %.3f to %.3f ns, lead %.3f ns;" $corner $latest \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $lead]
    }
    puts "memory clock $line [llength $times] registers"
  }
  if {[llength [memory_ports $inst]] == 2} {
    set arrivals {}
    foreach port {A B} {
      set latest -1e9
      foreach pin [memory_clock_iterms $inst $port] {
        set arrival [clock_arrival $pin slow]
        if {$arrival ne ""} {
          set latest [expr {max($latest, $arrival)}]
        }
      }
      lappend arrivals $latest
    }
    puts [format "memory clock %s: port B %.3f ns after port A at the slow corner" [$inst getName] \
      [expr {[lindex $arrivals 1] - [lindex $arrivals 0]}]]
  }
}
puts [format "memory clock lead, least: slow %.3f ns, fast %.3f ns; write ports: slow %.3f ns, fast %.3f ns" \
  [dict get $worst_lead slow] [dict get $worst_lead fast] [dict get $worst_write_lead slow] [dict get $worst_write_lead fast]]

# trunk width, from the rule and from the routed wires where there are any;
# the tree builder's own rules on its root nets are only counted
set tech [[ord::get_db] getTech]
set other_rules 0
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL"} {
    continue
  }
  if {[$rule getName] ne "clock_trunk"} {
    incr other_rules
    continue
  }
  set widths {}
  foreach layer_name {Metal2 Metal3 Metal4 Metal5} {
    set layer [$tech findLayer $layer_name]
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule ne "NULL"} {
      lappend widths "$layer_name [expr {[$layer_rule getWidth] / 1000.0}]"
    }
  }
  set narrowest ""
  set wire [$net getWire]
  # a wire reader that this build lacks leaves the routed width unreported
  if {$wire ne "NULL" && [catch {
    foreach shape [$wire getShapes] {
      if {![$shape isVia]} {
        set width [expr {min([$shape getDX], [$shape getDY]) / 1000.0}]
        if {$narrowest eq "" || $width < $narrowest} {
          set narrowest $width
        }
      }
    }
  } message]} {
    set narrowest "unread ($message)"
  }
  puts "rule [$rule getName] on [$net getName]: $widths; narrowest routed segment [expr {$narrowest eq "" ? "none" : "$narrowest um"}]"
}
puts "$other_rules other nets with the tree builder's rules"
