# eight chains stitched by location on the global placement, ahead of the
# resizer, so that repair_design buffers the long links and the port nets
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8
set ::scan_strip_height [expr {round(30.24 * $dbu)}]

# clock source of a register: the ring clock mux, or clk directly or through
# a clock gate
proc clock_source {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return clk
    }
    set inst [$driver getInst]
    if {[string match *ring_clock_mux* [$inst getName]]} {
      return ring
    }
    set next ""
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL" && [[$pin getMTerm] getName] in {A CLK}} {
        set next [$pin getNet]
      }
    }
    if {$next eq ""} {
      return clk
    }
    set net $next
  }
}

# serpentine order in horizontal strips, west to east and back
proc serpentine {registers} {
  global scan_strip_height
  set keyed {}
  foreach inst $registers {
    lassign [$inst getLocation] x y
    set strip [expr {$y / $scan_strip_height}]
    set along [expr {$strip % 2 ? -$x : $x}]
    lappend keyed [list $strip $along $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

proc first_sync_stage {inst} {
  set name [string map {\\ {}} [$inst getName]]
  return [regexp {sync_stage1|release_stage\[0\]|sync_stage\[0\]} $name]
}

# registers by clock domain
set ring_registers {}
set clk_registers {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  if {[clock_source [[$inst findITerm CLK] getNet]] eq "ring"} {
    lappend ring_registers $inst
  } else {
    lappend clk_registers $inst
  }
}
set order [concat [serpentine $ring_registers] [serpentine $clk_registers]]
set total [llength $order]
utl::info FLW 940 "scan: $total registers, [llength $ring_registers] in the ring domain"

# chains of equal length within one register; the ring segment opens chain 0
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
  set members [lrange $order $start [expr {$start + $length - 1}]]
  incr start $length

  # a first synchronizer stage never drives the scan output
  if {[first_sync_stage [lindex $members end]]} {
    set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
  }
  lappend chains $members
}
if {[llength $ring_registers] > [llength [lindex $chains 0]]} {
  utl::error FLW 941 "scan: the ring domain does not fit in one chain"
}

proc output_net {inst} {
  set pin [$inst findITerm Q]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] scan_q_[$inst getId]]
    $pin connect $net
  }
  return $net
}

# a port's buffer goes inside the core next to its pin
proc port_buffer {name port} {
  set block [ord::get_db_block]
  set box [[lindex [$port getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax])}]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# links, and the ports through a buffer each
set tie_nets {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]

  # the placer's port buffer is taken where it put one
  set input_port [$block findBTerm "scan_in\[$chain\]"]
  set input_net [$input_port getNet]
  if {$input_net eq "NULL"} {
    set input_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $input_port connect $input_net
  }
  set loads [$input_net getITerms]
  if {[llength $loads] == 1 && [string match sg13g2_buf* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set buffer [[lindex $loads 0] getInst]
  } else {
    set buffer [port_buffer scan_input_buffer_$chain $input_port]
    [$buffer findITerm A] connect $input_net
  }
  set previous [[$buffer findITerm X] getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block scan_input_$chain]
    [$buffer findITerm X] connect $previous
  }

  foreach inst $members {
    set pin [$inst findITerm SCD]
    $pin disconnect
    $pin connect $previous
    set previous [output_net $inst]
  }

  set output_port [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$output_port getNet]
  set driver [$port_net getFirstOutput]
  if {$driver ne "NULL" && [string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    lappend tie_nets [$input getNet]
    $input disconnect
    $input connect $previous
  } else {
    if {$driver ne "NULL"} {
      lappend tie_nets $port_net
      $output_port disconnect
      set port_net [odb::dbNet_create $block "scan_out_port_$chain"]
      $output_port connect $port_net
    }
    set buffer [port_buffer scan_output_buffer_$chain $output_port]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $port_net
  }
  utl::info FLW 942 "scan chain $chain: [llength $members] registers, [[lindex $members 0] getName] to [[lindex $members end] getName]"
}

# tie cells that drove the scan outputs before
foreach net [lsort -unique $tie_nets] {
  if {$net eq "NULL" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
    continue
  }
  foreach pin [$net getITerms] {
    odb::dbInst_destroy [$pin getInst]
  }
  odb::dbNet_destroy $net
}
