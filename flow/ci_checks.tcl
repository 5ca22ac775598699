source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
source flow/parasitics.tcl

set block [ord::get_db_block]
set failures {}

# constraints of one mode
# the object finders are wrapped, so that a name matching nothing is caught
# while the mode's file is read
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command ci_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [ci_COMMAND {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::unmatched "COMMAND $args"
    }
    return $found
  }]
}

set mode $::env(CI_MODE)
set ::unmatched {}
if {[catch {source constraints/$mode.sdc} message]} {
  lappend failures "$mode: $message, [join [lrange [split $::errorInfo \n] 1 2]]"
}
foreach name $::unmatched {
  lappend failures "$mode: $name matches nothing"
}

# unconstrained endpoints, unclocked registers, loops
# scan data pins stay open until the chains are stitched, so they are counted
# apart
set open_scan_pins [dict create]
foreach pin [ci_get_pins -quiet */SCD] {
  if {[get_nets -quiet -of_objects $pin] in {"" NULL}} {
    dict set open_scan_pins [get_full_name $pin] 1
  }
}
foreach error [sta::check_timing_cmd 0 0 1 1 1 1 1] {
  set kept {}
  foreach object [lrange $error 1 end] {
    if {![dict exists $open_scan_pins $object]} {
      lappend kept $object
    }
  }
  if {[llength $kept]} {
    lappend failures "$mode: [lindex $error 0] [lrange $kept 0 9]"
  }
}
puts "$mode: [llength $::unmatched] unmatched names, [dict size $open_scan_pins] scan data pins not yet stitched"

# macros
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lappend macros $inst
  if {![$inst isFixed]} {
    lappend failures "$name is not fixed"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    lappend failures "$name is in [$inst getOrient]"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "$name is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "$name lies outside the core"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
puts "macros: [llength $macros] checked"

# supplies
# cells that placement added are joined by the stored connection rules, as
# the flow does later, so a pin still open here has no rule; the grid is
# checked with the fixed instances only, since the cells are not yet on rows
global_connect
set open_supplies 0
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    if {[$pin getSigType] in {POWER GROUND}} {
      set net [$pin getNet]
      if {$net eq "NULL" || [$net getSigType] ne [$pin getSigType]} {
        incr open_supplies
        if {$open_supplies <= 10} {
          lappend failures "supply pin [$inst getName]/[[$pin getMTerm] getName] is not on a supply net"
        }
      }
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "grid of $net: $message"
  }
}
puts "supplies: $open_supplies supply pins off their nets"

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "ci checks: [llength $failures] failures"
  exit 1
}
puts "ci checks: passed"
