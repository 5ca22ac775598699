source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(MARKER_SOURCE)/6_final.odb
set block [ord::get_db_block]

# router markers left on the timing ECO's layout
# route-08's ECO ended its detailed routing with 7 shorts on Metal2 that the
# router's last passes and its antenna rounds did not clear; on the saved
# database the router's checker found 2 of them, both between _038388_ and
# _038496_; here the checker runs on the saved database, the wires of every
# net that a marker names are taken out and routed again from a new
# incremental global route, and the round repeats while markers are left,
# up to three times; a clean database passes through unchanged

# markers and the nets that they name, from the checker's report
proc marker_nets {report} {
  set block [ord::get_db_block]
  set markers 0
  set names {}
  set stream [open $report]
  while {[gets $stream line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr markers
    } elseif {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
      foreach source [split [string trim $sources] " "] {
        if {[regexp {^net:(.+)$} $source -> name]} {
          if {[$block findNet $name] eq "NULL"} {
            utl::error FLW 992 "route markers: net $name of $report is not in the design"
          }
          lappend names $name
        }
      }
    }
  }
  close $stream
  return [list $markers [lsort -unique $names]]
}

set ::all_args [list -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
set rounds 3
for {set round 1} {1} {incr round} {
  set report $::env(REPORTS_DIR)/route_markers_$round.rpt
  drt::check_drc -output_file $report
  lassign [marker_nets $report] markers names
  utl::info FLW 990 "route markers: check $round, $markers markers naming [llength $names] nets: $names"
  if {$markers == 0} {
    break
  }
  if {$round > $rounds} {
    utl::warn FLW 991 "route markers: $markers markers left after $rounds rounds"
    break
  }
  # the router rips up and reroutes the clk trunk, with its non-default
  # rule, beside the nets that it routes again: in the first run of this
  # stage on route-08 it left clk without complete parasitics in sign-off's
  # extraction; as in the timing ECO, nets with a non-default rule are
  # routed anew from their guides
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      lappend names [$net getName]
    }
  }
  global_route -start_incremental
  foreach name [lsort -unique $names] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route {*}$::all_args
}

# rerouted wires can break the antenna rule again
source flow/hooks/detail_route_antennas.tcl
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
