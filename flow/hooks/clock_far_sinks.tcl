# far clock sinks
# the tree builder hangs a register that lies far from every cluster, such as
# a memory's capture register in a channel between two macros, straight on
# an upper tree net; in route-05 such pins stood up to 1,021 um from their
# driver, and 13 of them broke sign-off's clock slew limit of 150 ps at the
# typical corner (387 ps at u_xbar.capture[246], 873 um from its driver)
# each register clock pin more than far_sink_limit um of wire from its
# driver gets a chain of buffers along that wire, one every far_sink_stage
# um, the last beside the pin; 450 um takes in the 13 pins and leaves the
# many at 300 to 400 um, whose slew stayed under the limit
source flow/hooks/channels.tcl

set ::far_sink_limit 450.0
set ::far_sink_stage 250.0

set ::far_sink_master [[ord::get_db] findMaster sg13g2_buf_8]

proc far_clock_sinks {limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq ""} {
      continue
    }
    lassign [$driver getAvgXY] valid driver_x driver_y
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal] || ![is_register [$pin getInst]]} {
        continue
      }
      lassign [$pin getAvgXY] valid x y
      set length [expr {[path_length [sink_path $driver_x $driver_y $x $y]] / double($dbu)}]
      if {$length > $limit} {
        lappend found [list $pin $net $driver_x $driver_y $x $y $length]
      }
    }
  }
  return $found
}

set far_sinks [far_clock_sinks $::far_sink_limit]
set far_buffers 0
set far_index 0
foreach sink $far_sinks {
  lassign $sink pin net driver_x driver_y x y length
  set path [sink_path $driver_x $driver_y $x $y]
  set total [path_length $path]
  set stages [expr {int(ceil($length / $::far_sink_stage))}]
  set driver_net $net
  for {set stage 1} {$stage <= $stages} {incr stage} {
    lassign [point_along $path [expr {$total * $stage / double($stages)}]] bx by
    set buffer [odb::dbInst_create $block $::far_sink_master clkbuf_far_${far_index}_$stage]
    $buffer setLocation [expr {round($bx)}] [expr {round($by)}]
    $buffer setPlacementStatus PLACED
    set output_net [odb::dbNet_create $block clknet_far_${far_index}_$stage]
    $output_net setSigType CLOCK
    [$buffer findITerm A] connect $driver_net
    [$buffer findITerm X] connect $output_net
    set driver_net $output_net
    incr far_buffers
  }
  $pin disconnect
  $pin connect $driver_net
  incr far_index
}
global_connect
detailed_placement
estimate_parasitics -placement
# the clock arrival helpers read the timing graph without updating it
sta::worst_slack_cmd max
utl::info FLW 960 "far clock sinks: [llength $far_sinks] register pins over $::far_sink_limit um from their driver, $far_buffers buffers"
