# wire and via parasitics for the flow's estimates, in the place of the
# platform's alone, so that every repair sees what sign-off extracts
#
# the platform's per-layer values are its correlation with extraction, with
# 2 ohms a via cut; sign-off extracts with 20 ohms a cut on Via1 to Via4, 4
# on TopVia1 and 2.2 on TopVia2, and scales the capacitance by 1.12 at the
# slow corner and by 0.88 at the fast one (the C_UNIT of its parasitics
# files); route-05's worst setup path was a net that the flow's last repair
# passed and that sign-off's slow extraction put over its slew limit
#
# the platform's lines are read and set again for each corner with the
# capacitance scaled, so that no value of the platform is copied here
set platform_rc $::env(PLATFORM_DIR)/setRC.tcl
source $platform_rc

set stream [open $platform_rc]
set platform_lines [split [read $stream] "\n"]
close $stream

set cuts {Via1 20.0E-3 Via2 20.0E-3 Via3 20.0E-3 Via4 20.0E-3 TopVia1 4.0E-3 TopVia2 2.2E-3}

foreach {corner scale} {slow 1.12 fast 0.88} {
  set wires 0
  foreach line $platform_lines {
    if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$} \
           $line -> layer ohms farads]} {
      set_layer_rc -corner $corner -layer $layer -resistance $ohms \
        -capacitance [expr {$farads * $scale}]
      incr wires
    } elseif {[regexp {^\s*set_wire_rc\s+(-signal|-clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$} \
                 $line -> kind ohms farads]} {
      set_wire_rc -corner $corner $kind -resistance $ohms \
        -capacitance [expr {$farads * $scale}]
      incr wires
    }
  }
  # five routing layers and the signal and clock estimates
  if {$wires != 7} {
    error "parasitics: read $wires wire lines of 7 from $platform_rc"
  }
  foreach {cut ohms} $cuts {
    set_layer_rc -corner $corner -via $cut -resistance $ohms
  }
}
puts "parasitics: slow capacitance x1.12, fast x0.88, Via1 to Via4 at 20 ohms a cut"
