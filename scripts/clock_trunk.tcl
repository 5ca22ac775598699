proc fail {message} {
  puts "FAIL  $message"
  puts "clock trunk: failed"
  exit 1
}

if {[info exists ::env(ODB)] && $::env(ODB) ne ""} {
  if {![file readable $::env(ODB)]} {
    fail "ODB file $::env(ODB) cannot be read"
  }
  read_db $::env(ODB)
} elseif {[info exists ::env(DEF)] && $::env(DEF) ne ""} {
  if {![file readable $::env(DEF)]} {
    fail "DEF file $::env(DEF) cannot be read"
  }
  set lef_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
  read_lef $lef_dir/sg13g2_tech.lef
  read_lef $lef_dir/sg13g2_stdcell.lef
  read_def $::env(DEF)
} else {
  fail "neither ODB nor DEF is set"
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set clock_port clk
if {[info exists ::env(CLOCK_PORT)]} {
  set clock_port $::env(CLOCK_PORT)
}

proc microns {value} {
  format %.3g [expr {$value / double($::dbu)}]
}

# trunk nets, from the clock pin through single repeaters to the first net
# that branches, which is counted in whole
set port [$block findBTerm $clock_port]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  fail "no net on the $clock_port pin"
}
set net [$port getNet]
set trunk {}
while {1} {
  lappend trunk $net
  set loads {}
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      lappend loads $pin
    }
  }
  if {[llength $loads] != 1} {
    break
  }
  set repeater [[lindex $loads 0] getInst]
  if {![regexp {^sg13g2_(buf|inv)_} [[$repeater getMaster] getName]]} {
    break
  }
  set next NULL
  foreach pin [$repeater getITerms] {
    if {[$pin isOutputSignal]} {
      set next [$pin getNet]
    }
  }
  if {$next eq "NULL" || $next in $trunk} {
    break
  }
  set net $next
}
puts "trunk nets: [llength $trunk], the last with [llength $loads] loads"

# rule and routed widths of each trunk net
# a routed segment is judged by its width across its direction, so the
# router's small patches, which have no direction, are only counted; the
# router enters cell pins and ports at the default width, outside the rule,
# so on a net with a wide enough rule such segments within 2 um of a pin of
# the net are counted apart
set pin_reach [expr {2 * $dbu}]
set failures 0
foreach net $trunk {
  set name [$net getName]
  set rule [$net getNonDefaultRule]
  set rule_text none
  set rule_ok 0
  if {$rule ne "NULL"} {
    set rule_ok 1
    set layer_widths {}
    foreach layer [$tech getLayers] {
      if {[$layer getType] ne "ROUTING"} {
        continue
      }
      set layer_rule [$rule getLayerRule $layer]
      if {$layer_rule eq "NULL"} {
        continue
      }
      lappend layer_widths "[$layer getName] [microns [$layer_rule getWidth]]"
      if {[$layer_rule getWidth] < 2 * [$layer getWidth]} {
        set rule_ok 0
      }
    }
    set rule_text "[$rule getName] ([join $layer_widths {, }] um)"
    if {![llength $layer_widths]} {
      set rule_ok 0
    }
  }

  set pin_boxes {}
  foreach pin [concat [$net getITerms] [$net getBTerms]] {
    set box [$pin getBBox]
    lappend pin_boxes [list [expr {[$box xMin] - $pin_reach}] [expr {[$box yMin] - $pin_reach}] \
      [expr {[$box xMax] + $pin_reach}] [expr {[$box yMax] + $pin_reach}]]
  }

  set wire [$net getWire]
  set narrow {}
  set routed [dict create]
  set patches 0
  set pin_access 0
  if {$wire ne "NULL"} {
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      set point [$path cget -point]
      set path_rule [$path cget -rule]
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        set end [$path_shape cget -point]
        set moved_x [expr {[$end getX] != [$point getX]}]
        set moved_y [expr {[$end getY] != [$point getY]}]
        set point $end
        if {[$shape isVia]} {
          continue
        }
        if {$moved_x == $moved_y} {
          incr patches
          continue
        }
        set layer [$shape getTechLayer]
        set width [expr {$moved_x ? [$shape getDY] : [$shape getDX]}]
        if {$width >= 2 * [$layer getWidth]} {
          dict lappend routed [$layer getName] $width
          continue
        }
        set near_pin 0
        foreach box $pin_boxes {
          lassign $box x1 y1 x2 y2
          if {[$shape xMin] <= $x2 && [$shape xMax] >= $x1 && [$shape yMin] <= $y2 && [$shape yMax] >= $y1} {
            set near_pin 1
            break
          }
        }
        if {$rule_ok && $path_rule eq "NULL" && $near_pin} {
          incr pin_access
          continue
        }
        dict lappend routed [$layer getName] $width
        lappend narrow "[$layer getName] [microns $width] um at ([microns [$shape xMin]], [microns [$shape yMin]])"
      }
    }
  }

  if {[dict size $routed] || $pin_access} {
    set parts {}
    dict for {layer_name widths} $routed {
      set minimum [[$tech findLayer $layer_name] getWidth]
      lappend parts "$layer_name [llength $widths] segments [microns [tcl::mathfunc::min {*}$widths]] to [microns [tcl::mathfunc::max {*}$widths]] um (minimum [microns $minimum])"
    }
    set ok [expr {![llength $narrow]}]
    if {![llength $parts]} {
      set parts {"no segment beyond the pin access"}
    }
    puts "[expr {$ok ? "pass" : "FAIL"}]  $name routed: [join $parts {; }]; $pin_access pin access segments; $patches patches; rule $rule_text"
    foreach segment [lrange $narrow 0 9] {
      puts "      narrow segment $segment"
    }
  } else {
    set ok $rule_ok
    puts "[expr {$ok ? "pass" : "FAIL"}]  $name not routed; rule $rule_text"
  }
  if {!$ok} {
    incr failures
  }
}

if {$failures} {
  puts "clock trunk: $failures of [llength $trunk] nets narrower than twice the minimum width"
  exit 1
}
puts "clock trunk: [llength $trunk] nets at twice the minimum width or more"
