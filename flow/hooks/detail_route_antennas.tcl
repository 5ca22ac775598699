# antennas on the routed wires
# detailed routing lays other wires than the global route that the diodes
# were placed for, and route-02 ended with 88 nets over the ratio; the fill
# near the pins of those nets gives way to diodes, the rest stays where the
# router saw it, and up to three rounds are run, since each new route can
# leave a few nets over
set report $::env(REPORTS_DIR)/drt_antennas_before_repair.log
for {set round 1} {$round <= 3 && [check_antennas -report_file $report]} {incr round} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach_x [expr {20 * $dbu}]
  set reach_y [expr {25 * $dbu}]

  # pins on the failing nets, memory inputs among them
  set pins {}
  set stream [open $report]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*Pin:\s+(\S+)/([^/\s]+)} $line -> inst_name pin_name]} {
      lappend pins [list $inst_name $pin_name]
    }
  }
  close $stream
  set pins [lsort -unique $pins]

  # fill by row
  set fill_rows [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      dict lappend fill_rows [[$inst getBBox] yMin] $inst
    }
  }

  # fill within reach of each pin
  set removed 0
  set missing 0
  foreach pin $pins {
    lassign $pin inst_name pin_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [set iterm [$inst findITerm $pin_name]] eq "NULL"} {
      incr missing
      continue
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict for {row fills} $fill_rows {
      if {abs($row - $y) > $reach_y} {
        continue
      }
      set kept {}
      foreach fill $fills {
        set fill_box [$fill getBBox]
        if {[$fill_box xMax] > $x - $reach_x && [$fill_box xMin] < $x + $reach_x} {
          odb::dbInst_destroy $fill
          incr removed
        } else {
          lappend kept $fill
        }
      }
      dict set fill_rows $row $kept
    }
  }
  if {$missing} {
    utl::error FLW 962 "$missing pins of the antenna report not found"
  }
  utl::info FLW 963 "round $round: [llength $pins] pins on failing nets, $removed fill cells taken out near them"

  repair_antennas -iterations 1 -ratio_margin 10
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  detailed_route {*}$::all_args
}
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas_after_repair.log
