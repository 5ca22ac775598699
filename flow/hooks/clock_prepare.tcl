# the memories' clock pins leave the net while the tree is built, so that it
# balances the registers alone; clock_finish.tcl hangs them on earlier
# branches of the finished tree
set block [ord::get_db_block]
set ::memory_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || ![regexp {^[AB]_(BIST_)?CLK$} [[$pin getMTerm] getName]]} {
      continue
    }
    lappend ::memory_clock_pins [list [$inst getName] [[$pin getMTerm] getName] [$net getName]]
    $pin disconnect
  }
}
utl::info FLW 930 "[llength $::memory_clock_pins] memory clock pins taken off the tree"

# the test clock input of the ring clock multiplexer leaves the net too;
# left on it, the tree builder delays it to the registers' arrival and the
# ring tree then adds its own, so in test mode the ring registers came 3.7 ns
# after the rest (route-02); clock_finish.tcl feeds it from an earlier branch
set ring_mux [$block findInst u_ring_clock_mux.u_mux]
if {$ring_mux eq "NULL"} {
  utl::error FLW 938 "no ring clock multiplexer"
}
set ::ring_test_clock_pin [$ring_mux findITerm A1]
$::ring_test_clock_pin disconnect
utl::info FLW 939 "ring clock multiplexer test input taken off the tree"
