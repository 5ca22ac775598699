proc fail {message} {
  puts "FAIL  $message"
  puts "clock figures: failed"
  exit 1
}

foreach name {SDC CORNER UTILIZATION_MAX} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
if {![string is double -strict $::env(UTILIZATION_MAX)]} {
  fail "UTILIZATION_MAX is no number: $::env(UTILIZATION_MAX)"
}
set corner $::env(CORNER)
set cell_corners {slow slow_1p08V_125C fast fast_1p32V_m40C}
set memory_corners {slow slow_1p08V_125C fast fast_1p32V_m55C}
if {![dict exists $cell_corners $corner]} {
  fail "CORNER is $corner, not slow or fast"
}
foreach name {ODB DEF SDC SPEF} {
  if {[info exists ::env($name)] && $::env($name) ne "" && ![file readable $::env($name)]} {
    fail "$name file $::env($name) cannot be read"
  }
}

if {[info exists ::env(ODB)] && $::env(ODB) ne ""} {
  read_db $::env(ODB)
} elseif {[info exists ::env(DEF)] && $::env(DEF) ne ""} {
  set lef_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
  read_lef $lef_dir/sg13g2_tech.lef
  read_lef $lef_dir/sg13g2_stdcell.lef
  read_def $::env(DEF)
} else {
  fail "neither ODB nor DEF is set"
}
set block [ord::get_db_block]

# utilization
# fill and decap are left out, as they go in after the cells are sized
set cell_area 0.0
set macro_area 0.0
set memory_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    dict set memory_masters [$master getName] 1
  } elseif {[$master getType] ne "CORE_SPACER" && ![regexp {_(fill|decap)_} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
if {$core_area <= 0} {
  fail "the database has no core area"
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set dbu [$block getDbUnitsPerMicron]
puts [format "corner=%s" $corner]
puts [format "core_area_mm2=%.4f" [expr {$core_area / $dbu / $dbu / 1e6}]]
puts [format "cell_area_mm2=%.4f" [expr {$cell_area / $dbu / $dbu / 1e6}]]
puts [format "macro_area_mm2=%.4f" [expr {$macro_area / $dbu / $dbu / 1e6}]]
puts [format "utilization_pct=%.2f" $utilization]

# timing libraries of this corner
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
foreach master [dict keys $memory_masters] {
  set path $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${master}_[dict get $memory_corners $corner].lib
  if {![file readable $path]} {
    fail "no $corner Liberty for $master ($path)"
  }
  read_liberty $path
}
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  puts "parasitics=spef"
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  puts "parasitics=estimated"
}
sta::worst_slack_cmd max

# register clock arrivals
# each register's arrival is taken midway between its early and late arrival,
# so that the derates of the constraints leave the skew alone
proc clock_figures {clock_name} {
  set clock [sta::find_clock $clock_name]
  if {$clock eq "NULL"} {
    fail "no clock $clock_name in $::env(SDC)"
  }
  set arrivals {}
  foreach pin [all_registers -clock $clock_name -clock_pins -edge_triggered] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        # the path's tag names its clock and the clock's source edge
        if {![regexp {\s(\S+) ([\^v]) \(clock (prop|ideal)\)} [$path tag] -> source mark mode] || $source ne $clock_name} {
          continue
        }
        set edge [expr {$mark eq "^" ? "rise" : "fall"}]
        dict lappend times $side [expr {[$path arrival] - [$clock time $edge]}]
      }
      $paths finish
    }
    if {![dict exists $times min] || ![dict exists $times max]} {
      fail "no arrival of $clock_name at [get_full_name $pin]"
    }
    set early [tcl::mathfunc::min {*}[dict get $times min]]
    set late [tcl::mathfunc::max {*}[dict get $times max]]
    lappend arrivals [expr {($early + $late) / 2 * 1e9}]
  }
  if {![llength $arrivals]} {
    fail "no registers on $clock_name"
  }
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set latest [tcl::mathfunc::max {*}$arrivals]
  puts [format "%s_registers=%d" $clock_name [llength $arrivals]]
  puts [format "%s_insertion_min_ns=%.3f" $clock_name $earliest]
  puts [format "%s_insertion_max_ns=%.3f" $clock_name $latest]
  puts [format "%s_insertion_mean_ns=%.3f" $clock_name [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
  puts [format "%s_skew_ns=%.3f" $clock_name [expr {$latest - $earliest}]]
}

set clock_names {clk ring_clk}
if {[info exists ::env(CLOCKS)]} {
  set clock_names $::env(CLOCKS)
}
foreach clock_name $clock_names {
  clock_figures $clock_name
}

if {$utilization > $::env(UTILIZATION_MAX)} {
  fail [format "utilization %.2f%% exceeds %s%%" $utilization $::env(UTILIZATION_MAX)]
}
puts "clock figures: passed"
