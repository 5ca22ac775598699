# leaf balance
# the tree builder reaches the registers in the channels between the memory
# columns through long branches around the macros, and those leaves came up
# to 0.6 ns after the median arrival at the slow corner (cts-05); a leaf
# buffer whose registers come more than chain_threshold after the median is
# fed anew by a chain from an earlier tap, and one that comes more than
# balance_tolerance before it gets delay buffers beside it
# each chain loads the tree above its tap, and 48 chains made the median
# 0.04 ns later (cts-05), so the median is taken again in each round, and a
# later round builds new chains only for leaves still past the threshold and
# mends the chains that missed their aim
set balance_tolerance 0.10
set chain_threshold 0.25
set ::delay_stage 0.09
set ::leaf_chains [dict create]
set ::leaf_delays [dict create]

proc behind_clock_gate {inst} {
  expr {[clock_gate_of $inst] ne "NULL"}
}

# the clock gate above a leaf buffer, or NULL
proc clock_gate_of {inst} {
  while {1} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return NULL
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {![is_repeater $inst]} {
      return [expr {[string match *lgcp* [[$inst getMaster] getName]] ? $inst : "NULL"}]
    }
  }
}

# delay buffers ahead of a clock gate's clock pin
proc add_gate_delays {gate count label} {
  set block [ord::get_db_block]
  set input [$gate findITerm CLK]
  set driver_net [$input getNet]
  lassign [$gate getLocation] x y
  $input disconnect
  for {set stage 1} {$stage <= $count} {incr stage} {
    set name balance_g${label}_[$gate getId]_$stage
    set buffer [odb::dbInst_create $block $::buffer_master clkbuf_$name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_$name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $driver_net
    [$buffer findITerm X] connect $net
    set driver_net $net
  }
  $input connect $driver_net
}

# registers by the buffer that drives their clock pin, with the mean arrival
# of each group and the median of all registers at both corners
proc leaf_groups {} {
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
  set groups [dict create]
  set all {slow {} fast {}}
  dict for {pin corners} $latencies {
    if {![dict exists $corners slow] || ![dict exists $corners fast]} {
      continue
    }
    set slow [expr {[dict get $corners slow] * 1e9}]
    set fast [expr {[dict get $corners fast] * 1e9}]
    dict lappend all slow $slow
    dict lappend all fast $fast
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
      continue
    }
    dict lappend groups [[$driver getInst] getName] [list $slow $fast]
  }
  set result [dict create count [llength [dict get $all slow]]]
  foreach corner {slow fast} {
    set times [lsort -real [dict get $all $corner]]
    dict set result median $corner [lindex $times [expr {[llength $times] / 2}]]
    dict set result range $corner [list [lindex $times 0] [lindex $times end]]
  }
  dict for {name pairs} $groups {
    set slow 0.0
    set fast 0.0
    foreach pair $pairs {
      set slow [expr {$slow + [lindex $pair 0]}]
      set fast [expr {$fast + [lindex $pair 1]}]
    }
    dict set result leaves $name [list [expr {$slow / [llength $pairs]}] [expr {$fast / [llength $pairs]}]]
  }
  return $result
}

# a net left without loads, and the repeaters that only fed it, go
proc prune_clock_net {net} {
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
      return
    }
    set inst [$driver getInst]
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

proc remove_leaf_delays {leaf count} {
  set input [$leaf findITerm A]
  set buffers [dict get $::leaf_delays [$leaf getName]]
  for {set index 0} {$index < $count && [llength $buffers]} {incr index} {
    set buffers [lassign $buffers buffer]
    set upstream [[$buffer findITerm A] getNet]
    set downstream [[$buffer findITerm X] getNet]
    foreach pin [$downstream getITerms] {
      if {[$pin isInputSignal]} {
        $pin disconnect
        $pin connect $upstream
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $downstream
  }
  dict set ::leaf_delays [$leaf getName] $buffers
}

proc add_leaf_delays {leaf count round} {
  set block [ord::get_db_block]
  set input [$leaf findITerm A]
  set driver_net [$input getNet]
  lassign [$leaf getLocation] x y
  set buffers {}
  if {[dict exists $::leaf_delays [$leaf getName]]} {
    set buffers [dict get $::leaf_delays [$leaf getName]]
  }
  $input disconnect
  for {set stage 1} {$stage <= $count} {incr stage} {
    set name balance_${round}_[$leaf getId]_$stage
    set buffer [odb::dbInst_create $block $::buffer_master clkbuf_$name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_$name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $driver_net
    [$buffer findITerm X] connect $net
    set driver_net $net
    set buffers [linsert $buffers 0 $buffer]
  }
  $input connect $driver_net
  dict set ::leaf_delays [$leaf getName] $buffers
}

proc feed_leaf {leaf target round} {
  set input [$leaf findITerm A]
  set name [$leaf getName]
  set old [$input getNet]
  $input disconnect
  if {[dict exists $::leaf_chains $name]} {
    foreach {buffer net} [dict get $::leaf_chains $name] {
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
    }
  } else {
    prune_clock_net $old
  }
  dict set ::leaf_chains $name [build_clock_chain [list $input] $name $target leaf_${round}_[$leaf getId]]
}

proc pin_behind_clock_gate {pin} {
  set driver [[$pin getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    return 0
  }
  set inst [$driver getInst]
  if {[string match *lgcp* [[$inst getMaster] getName]]} {
    return 1
  }
  return [expr {[is_repeater $inst] && [behind_clock_gate $inst]}]
}

# a far sink behind a clock gate stays on its gate's branch, with buffers
# along its wire every stage_length um
proc buffer_far_sink {pin index} {
  set block [ord::get_db_block]
  set driver_net [$pin getNet]
  lassign [[$driver_net getFirstOutput] getAvgXY] valid driver_x driver_y
  lassign [$pin getAvgXY] valid x y
  set path [sink_path $driver_x $driver_y $x $y]
  set total [path_length $path]
  set stages [expr {max(1, int(ceil($total / double([$block getDbUnitsPerMicron]) / $::stage_length)))}]
  $pin disconnect
  for {set stage 1} {$stage <= $stages} {incr stage} {
    lassign [point_along $path [expr {$total * $stage / double($stages)}]] bx by
    set buffer [odb::dbInst_create $block $::buffer_master clkbuf_far_${index}_$stage]
    $buffer setLocation [expr {round($bx)}] [expr {round($by)}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_far_${index}_$stage]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $driver_net
    [$buffer findITerm X] connect $net
    set driver_net $net
  }
  $pin connect $driver_net
}

# register clock pins further than limit um of wire from their driver
# whether a clock net hangs from the clk pin, through repeaters and clock
# gates; the ring domain's tree hangs from its clock mux and is not clk's
proc fed_from_clk {net} {
  set clk_net [[[ord::get_db_block] findBTerm clk] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq $clk_net} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[is_repeater $inst]} {
      set input [$inst findITerm A]
    } elseif {[string match *lgcp* [[$inst getMaster] getName]]} {
      set input [$inst findITerm CLK]
    } else {
      return 0
    }
    set net [$input getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

# far sinks of clk only: route-09's tree step hung the ring station's reset
# synchronizer (u_ring.u_station.u_reset_sync.release_stage[1], a ring_clk
# register far from its leaf) on a chain from clk's tree, which sign-off's
# equivalence and crossing checks found on the final netlist
proc far_sinks {limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![fed_from_clk $net]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$driver getAvgXY] valid driver_x driver_y
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal] || ![is_register [$pin getInst]]} {
        continue
      }
      lassign [$pin getAvgXY] valid x y
      if {[path_length [sink_path $driver_x $driver_y $x $y]] / double($dbu) > $limit} {
        lappend found $pin
      }
    }
  }
  return $found
}

# the balance runs after the tree on placement estimates, and again at
# global routing on the routes' parasitics (::balance_stage route), where a
# tree net that serves two memory channels came 0.88 ns late on a wire
# routed 2.3 times its half perimeter (groute-06, clknet_7_84__leaf_clk_regs);
# at global routing each round opens the incremental route before its edits
# and closes it after legalization
if {![info exists ::balance_stage]} {
  set ::balance_stage tree
}

proc balance_begin {} {
  if {$::balance_stage eq "route"} {
    global_route -start_incremental
  }
}

proc balance_update {} {
  global_connect
  detailed_placement
  if {$::balance_stage eq "route"} {
    global_route -end_incremental
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
  sta::worst_slack_cmd max
  collect_taps
}

set block [ord::get_db_block]
collect_taps
set groups [leaf_groups]
set register_count [dict get $groups count]

# at global routing, the delay buffers that the tree stage gave a leaf are
# found again by name, nearest the leaf first, so that a leaf now late is
# relieved of them before it gets a chain
if {$::balance_stage eq "route"} {
  dict for {name means} [dict get $groups leaves] {
    set buffers {}
    set inst [$block findInst $name]
    while {1} {
      set net [[$inst findITerm A] getNet]
      set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
      if {$driver eq "NULL" || ![string match clkbuf_balance_* [[$driver getInst] getName]]} {
        break
      }
      set inst [$driver getInst]
      lappend buffers $inst
    }
    if {[llength $buffers]} {
      dict set ::leaf_delays $name $buffers
    }
  }
}

# far sinks
# a register that the tree leaves far from every cluster, such as a port
# register or a memory capture register in a channel, hangs on a long wire,
# and 13 such pins broke sign-off's clock slew limit (route-05); each one
# further than far_sink_limit gets a chain of its own from a tap, aimed at
# the median, unless it sits behind a clock gate
set far_sink_limit 450.0
set far_count 0
set far_pins {}
if {$::balance_stage eq "tree"} {
  set far_pins [far_sinks $far_sink_limit]
}
foreach pin $far_pins {
  if {[pin_behind_clock_gate $pin]} {
    buffer_far_sink $pin $far_count
    incr far_count
    continue
  }
  set net [$pin getNet]
  $pin disconnect
  prune_clock_net $net
  build_clock_chain [list $pin] [[$pin getInst] getName] [dict get $groups median fast] far_$far_count
  incr far_count
}
utl::info FLW 974 "far clock sinks: $far_count register pins over $far_sink_limit um from their driver given chains"
if {$far_count} {
  balance_update
  set groups [leaf_groups]
}
# the routes' balance takes a fourth round, since its third still changed
# 129 leaves on cts-06's tree (groute-07)
set rounds [expr {$::balance_stage eq "route" ? 4 : 3}]
for {set round 1} {$round <= $rounds} {incr round} {
  # names of the route stage's buffers differ from the tree stage's
  set label [expr {$::balance_stage eq "route" ? "r$round" : $round}]
  balance_begin
  set median_slow [dict get $groups median slow]
  set median_fast [dict get $groups median fast]
  set fed 0
  set delayed 0
  set gated_late 0
  # at global routing, a clock gate whose leaves all come early gets the
  # delay at its own clock pin, by its least early leaf, so that its enable
  # check gains what its registers are delayed; its leaves wait for the
  # next round. On the routes of cts-06 the gated registers came 0.17 ns
  # before the rest (groute-05), and the worst endpoints after the
  # repairs were the gates' enables
  set gate_early [dict create]
  set gate_leaves [dict create]
  if {$::balance_stage eq "route"} {
    dict for {name means} [dict get $groups leaves] {
      set gate [clock_gate_of [$block findInst $name]]
      if {$gate eq "NULL"} {
        continue
      }
      set gate_name [$gate getName]
      dict lappend gate_leaves $gate_name $name
      set early [expr {$median_slow - [lindex $means 0]}]
      if {$early <= $balance_tolerance} {
        set early 0.0
      }
      if {![dict exists $gate_early $gate_name] || $early < [dict get $gate_early $gate_name]} {
        dict set gate_early $gate_name $early
      }
    }
  }
  set waiting [dict create]
  set gates_delayed 0
  dict for {gate_name early} $gate_early {
    if {$early <= $balance_tolerance} {
      continue
    }
    add_gate_delays [$block findInst $gate_name] [expr {max(1, int(round($early / $::delay_stage)))}] $label
    incr gates_delayed
    foreach name [dict get $gate_leaves $gate_name] {
      dict set waiting $name 1
    }
  }
  dict for {name means} [dict get $groups leaves] {
    if {[dict exists $waiting $name]} {
      continue
    }
    lassign $means slow fast
    set offset [expr {$slow - $median_slow}]
    set chained [dict exists $::leaf_chains $name]
    if {abs($offset) <= $balance_tolerance || ($offset > 0 && $offset <= $chain_threshold && !$chained)} {
      continue
    }
    set leaf [$block findInst $name]
    set delays [expr {[dict exists $::leaf_delays $name] ? [llength [dict get $::leaf_delays $name]] : 0}]
    if {$offset < 0} {
      add_leaf_delays $leaf [expr {max(1, int(round(-$offset / $::delay_stage)))}] $label
      incr delayed
    } elseif {$delays} {
      remove_leaf_delays $leaf [expr {max(1, int(round($offset / $::delay_stage)))}]
      incr delayed
    } elseif {[behind_clock_gate $leaf]} {
      incr gated_late
    } else {
      set arrival [clock_arrival [$leaf findITerm A] fast]
      feed_leaf $leaf [expr {$arrival - ($fast - $median_fast)}] $label
      incr fed
    }
  }
  utl::info FLW 970 "leaf balance round $round: median [format %.3f $median_slow] ns at the slow corner, $fed late leaves fed anew, $delayed leaves given or relieved of delay buffers, $gates_delayed clock gates delayed, $gated_late late leaves behind clock gates left"
  if {!$fed && !$delayed && !$gates_delayed} {
    if {$::balance_stage eq "route"} {
      global_route -end_incremental
    }
    break
  }
  balance_update
  set groups [leaf_groups]
}
if {[dict get $groups count] < $register_count} {
  utl::error FLW 972 "leaf balance: [dict get $groups count] registers clocked, $register_count before"
}
lassign [dict get $groups range slow] earliest latest
utl::info FLW 971 "leaf balance: registers from [format %.3f $earliest] to [format %.3f $latest] ns at the slow corner, median [format %.3f [dict get $groups median slow]] ns, [dict size $::leaf_chains] leaves on chains, [llength [concat {*}[dict values $::leaf_delays]]] delay buffers"
