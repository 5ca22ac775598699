source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_1_cts.odb
source flow/parasitics.tcl
source flow/hooks/clock_common.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# the port budgets count from the registers' mean arrival on the tree
set ::clock_tree_built 1
source $::env(FUNCTIONAL_SDC)
estimate_parasitics -placement
sta::worst_slack_cmd max

source flow/hooks/clock_far_sinks.tcl
# port registers on those chains move to a leaf buffer's net
source flow/hooks/clock_port_sinks.tcl
if {[port_clock_sinks]} {
  global_connect
  detailed_placement
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

# clock gate delays
# the tree builder gives the branches behind the queue's clock gates about
# 0.8 ns less insertion delay than the rest, which shortens every path into
# the gated registers and the gates' own enable checks; a chain of buffers
# ahead of each gate's clock pin brings its registers to the mean arrival
proc gated_registers {gate} {
  set registers {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      continue
    }
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      set inst [$pin getInst]
      if {[is_register $inst]} {
        lappend registers $inst
      } elseif {[is_repeater $inst] && [output_pin $inst] ne "NULL"} {
        lappend nets [[output_pin $inst] getNet]
      }
    }
  }
  return $registers
}

proc mean_arrival {registers corner} {
  set sum 0.0
  set count 0
  foreach register $registers {
    set arrival [clock_arrival [$register findITerm CLK] $corner]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : ""}]
}

set gates {}
set all_registers {}
foreach inst [$block getInsts] {
  if {[string match *lgcp* [[$inst getMaster] getName]]} {
    lappend gates $inst
  } elseif {[is_register $inst]} {
    lappend all_registers $inst
  }
}
set target [mean_arrival $all_registers slow]
if {$target eq ""} {
  utl::error FLW 951 "no register clock arrival at the slow corner"
}
set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
set stage_delay 0.12
set inserted 0
for {set round 1} {$round <= 2} {incr round} {
  foreach gate $gates {
    set mean [mean_arrival [gated_registers $gate] slow]
    if {$mean eq ""} {
      continue
    }
    set early [expr {$target - $mean}]
    set stages [expr {int(round($early / $stage_delay))}]
    if {$stages < 1} {
      continue
    }
    set clock_pin [$gate findITerm CLK]
    set driver_net [$clock_pin getNet]
    $clock_pin disconnect
    lassign [$gate getLocation] x y
    for {set stage 1} {$stage <= $stages} {incr stage} {
      set buffer [odb::dbInst_create $block $buffer_master clkbuf_gate_delay_${round}_[$gate getId]_$stage]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block clknet_gate_delay_${round}_[$gate getId]_$stage]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $driver_net
      [$buffer findITerm X] connect $net
      set driver_net $net
      incr inserted
    }
    $clock_pin connect $driver_net
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}
set spread {}
foreach gate $gates {
  set mean [mean_arrival [gated_registers $gate] slow]
  if {$mean ne ""} {
    lappend spread [expr {$mean - $target}]
  }
}
utl::info FLW 950 "clock gates: [llength $gates], $inserted delay buffers, gated registers from [format %.3f [tcl::mathfunc::min {*}$spread]] to [format %.3f [tcl::mathfunc::max {*}$spread]] ns about the mean arrival [format %.3f $target] ns at the slow corner"

# timing repair, both corners
# the gates' enables come through the queue's insertion logic and fail by
# more than sizing can mend; they are set aside while setup is repaired, so
# that the repair reaches the data paths, and are reported as they are
set gate_enables [get_pins -of_objects [get_cells -hier *u_gate] -filter "name == GATE"]
set_false_path -setup -to $gate_enables
# the worst fifth of the failing endpoints only: with all of them, route-06's
# first try ran 880 iterations in 37 minutes, the worst slack unchanged
# from the 100th on; the hook after global routing repairs them all
set ::env(TNS_END_PERCENT) 20
repair_timing_helper -setup
unset ::env(TNS_END_PERCENT)
# sourcing the constraints again adds to them and takes no exception away:
# until this was unset, route-06's constraints from the tree on, and every
# repair after it, left the gate enables out of setup
unset_path_exceptions -setup -to $gate_enables
source $::env(FUNCTIONAL_SDC)
repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement
source flow/hooks/clock_report.tcl

write_db $::env(RESULTS_DIR)/4_2_cts_repair.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/4_cts.sdc
