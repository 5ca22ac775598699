source flow/hooks/clock_common.tcl
source flow/hooks/channels.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use $::env(DONT_USE_CELLS)

# functional constraints again, so that the port budgets count from the
# registers' mean clock arrival on the built tree
set ::clock_tree_built 1
source $::env(FUNCTIONAL_SDC)
estimate_parasitics -placement
sta::worst_slack_cmd max

source flow/hooks/clock_chains.tcl
source flow/hooks/clock_balance.tcl
collect_taps

# memory clocks
# each memory port is fed by a short chain of buffers from the tree net whose
# arrival at the fast corner leads the registers that exchange data with that
# port by the wanted margin; the chain has a buffer every 250 um, each counted
# at 60 ps, and the lead is measured afterwards
# with global-route parasitics the memory clocks came up to 0.31 ns later
# at the fast corner than here; a margin of that size doubled at the slow
# corner cost every memory input 1.4 ns of setup (1,172 ns of TNS), so the
# margin is 0.15 ns and hold repair after global routing takes the rest
# the two ports of a memory have chains of their own, because a write port
# moved late with its read port needed about 1.45 ns of hold buffers on each
# write input (route-06); the macros have no rule between their two clocks,
# and the design never reads a word in the cycle that port A writes it
set lead_goal 0.35
set lead_margin 0.15
set ports {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach port [memory_ports $inst] {
      lappend ports [list $inst $port]
    }
  }
}

proc register_floor {memory port corner} {
  set times {}
  foreach register [memory_neighbours $memory $port] {
    set arrival [clock_arrival [$register findITerm CLK] $corner]
    if {$arrival ne ""} {
      lappend times $arrival
    }
  }
  if {![llength $times]} {
    utl::error FLW 936 "no registers beside [$memory getName]"
  }
  return [tcl::mathfunc::min {*}$times]
}

proc port_clock_arrival {memory port corner} {
  set latest 0.0
  foreach pin [memory_clock_iterms $memory $port] {
    set latest [expr {max($latest, [clock_arrival $pin $corner])}]
  }
  return $latest
}

proc build_port_chain {memory port target name} {
  return [build_clock_chain [memory_clock_iterms $memory $port] "[$memory getName] port $port" $target $name]
}

proc remove_port_chain {memory port chain} {
  foreach pin [memory_clock_iterms $memory $port] {
    $pin disconnect
  }
  foreach {buffer net} $chain {
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
}

set chains [dict create]
set targets [dict create]
set earliest [dict create]
set index 0
foreach item $ports {
  lassign $item memory port
  set target [expr {[register_floor $memory $port fast] - $lead_goal - $lead_margin}]
  dict set targets $item $target
  dict set chains $item [build_port_chain $memory $port $target $index]
  dict set earliest $item $::chain_earliest
  incr index
}
global_connect
detailed_placement
estimate_parasitics -placement
sta::worst_slack_cmd max

# a port whose lead falls more than 0.1 ns short of the aim gets a new
# chain, aimed earlier by what it missed, unless its chain already starts
# at the earliest tap within reach; the tree of cts-06 reaches the far
# memories too late for the full lead, and hold repair takes the rest
for {set round 1} {$round <= 3} {incr round} {
  set rebuilt 0
  foreach item $ports {
    lassign $item memory port
    set lead [expr {[register_floor $memory $port fast] - [port_clock_arrival $memory $port fast]}]
    if {$lead >= $lead_goal + $lead_margin - 0.1 || [dict get $earliest $item]} {
      continue
    }
    remove_port_chain $memory $port [dict get $chains $item]
    set target [expr {[dict get $targets $item] - ($lead_goal + $lead_margin - $lead)}]
    dict set targets $item $target
    utl::info FLW 934 "[$memory getName] port $port: lead [format %.3f $lead] ns, chain rebuilt"
    dict set chains $item [build_port_chain $memory $port $target r${round}_$index]
    dict set earliest $item $::chain_earliest
    incr index
    incr rebuilt
  }
  if {!$rebuilt} {
    break
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

# ports balanced by slack
# most memory inputs come through deep logic from registers far from the
# memory, so the lead cost them up to 1.9 ns of setup that the read paths did
# not need; each read port's clock moves by half the difference between its
# input and output setup slack, and hold repair buffers the inputs that lose
# margin
proc port_setup_slacks {memory port} {
  set slacks [dict create input 1e9 output 1e9]
  foreach pin [get_pins -of_objects [get_cells [$memory getName]]] {
    set direction [get_property $pin direction]
    set name [get_property $pin lib_pin_name]
    if {[string match *CLK $name] || ![string match ${port}_* $name] || $direction ni {input output}} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < [dict get $slacks $direction]} {
      dict set slacks $direction $slack
    }
  }
  return [list [dict get $slacks input] [dict get $slacks output]]
}

set read_port_skew 1.5
for {set round 1} {$round <= 3} {incr round} {
  set rebuilt 0
  foreach item $ports {
    lassign $item memory port
    lassign [port_setup_slacks $memory $port] input_slack output_slack
    if {![memory_port_reads $memory $port]} {
      # a write port gives up lead only where its inputs miss setup, and
      # never comes after its registers; the I memories' write data comes
      # through the decrement logic, and a lead of 1.03 ns at the slow corner
      # left their inputs 0.66 ns short after the tree's repair (cts-06)
      set lead [expr {[register_floor $memory $port slow] - [port_clock_arrival $memory $port slow]}]
      set output_slack [expr {$input_slack + 2 * max(0.0, min(-$input_slack, $lead))}]
    }
    if {$input_slack > 1e8 || $output_slack > 1e8} {
      continue
    }
    set shift [expr {($output_slack - $input_slack) / 2}]
    if {abs($shift) < 0.1} {
      continue
    }
    set ratio [expr {[register_floor $memory $port fast] / [register_floor $memory $port slow]}]
    set target [expr {[port_clock_arrival $memory $port fast] + $shift * $ratio}]
    # a read that starts more than the cycle less the access time after the
    # other port's clock overlaps that port's next access, for which the
    # macros give no rule, so a read port stays within read_port_skew of it
    foreach other [memory_ports $memory] {
      if {$other ne $port} {
        set limit [expr {[port_clock_arrival $memory $other fast] + $read_port_skew * $ratio}]
        if {$target > $limit} {
          utl::info FLW 975 "[$memory getName] port $port: held [format %.3f $read_port_skew] ns after port $other at the slow corner"
          set target $limit
        }
      }
    }
    remove_port_chain $memory $port [dict get $chains $item]
    utl::info FLW 937 "[$memory getName] port $port: setup [format %.3f $input_slack] ns in, [format %.3f $output_slack] ns out, clock moved [format %.3f $shift] ns"
    dict set chains $item [build_port_chain $memory $port $target b${round}_$index]
    incr index
    incr rebuilt
  }
  if {!$rebuilt} {
    break
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

# ring clock in test mode
# the multiplexer's test input is fed so that the ring registers reach the
# mean arrival of the clk registers at the fast corner, which is where the
# chain delays are counted
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
proc mean_latency {latencies clock corner} {
  set times {}
  dict for {pin corners} [dict get $latencies $clock] {
    if {[dict exists $corners $corner]} {
      lappend times [expr {[dict get $corners $corner] * 1e9}]
    }
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
set ring_mux [$::ring_test_clock_pin getInst]
set ring_input [lindex [[sta::find_pin [[$ring_mux findITerm A0] getName]] vertices] 0]
set ring_input_arrival [expr {[dict get [::clock_arrival::at_vertex $ring_input rise] ring_clk fast] * 1e9}]
set ring_tree [expr {[mean_latency $latencies ring_clk fast] - $ring_input_arrival}]
set ring_target [expr {[mean_latency $latencies clk fast] - $ring_tree}]
utl::info FLW 940 "ring tree [format %.3f $ring_tree] ns from the multiplexer input, test clock aimed at [format %.3f $ring_target] ns"
build_clock_chain [list $::ring_test_clock_pin] [$ring_mux getName] $ring_target ring
global_connect
detailed_placement
estimate_parasitics -placement
sta::worst_slack_cmd max

# trunk rule
# double width and double spacing from the clk pin to the first branch
create_ndr -name clock_trunk -width *2 -spacing *2
set trunk [clock_trunk_nets]
foreach net $trunk {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
utl::info FLW 935 "clock trunk: [lmap net $trunk {$net getName}]"

detailed_placement
check_placement -verbose
estimate_parasitics -placement
source flow/hooks/clock_report.tcl
