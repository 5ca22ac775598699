# the sign-off clock arrival helpers, which the functional SDC loads too
source /opt/signoff/sdc.tcl

proc is_register {inst} {
  set master [$inst getMaster]
  expr {![$master isBlock] && [$master findMTerm CLK] ne "NULL" && ![string match *lgcp* [$master getName]]}
}

proc is_repeater {inst} {
  regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]
}

proc output_pin {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return NULL
}

# clock arrival in ns at one corner, midway between early and late, of the
# rising edge that leaves clk
proc clock_arrival {pin corner} {
  set vertex [lindex [[sta::find_pin [$pin getName]] vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise 1]
  if {![dict exists $times clk $corner]} {
    return ""
  }
  return [expr {[dict get $times clk $corner] * 1e9}]
}

# registers that exchange data with one port of a memory (A or B, or * for
# both) directly or through repeaters
proc memory_neighbours {memory port} {
  set found [dict create]
  set seen [dict create]
  set nets {}
  foreach pin [$memory getITerms] {
    set net [$pin getNet]
    set name [[$pin getMTerm] getName]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![string match *CLK $name] && [string match ${port}_* $name]} {
      lappend nets $net
    }
  }
  for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      # shared controls such as the BIST enables reach far beyond the memory
      if {[dict exists $seen [$net getName]] || [llength [$net getITerms]] > 16} {
        continue
      }
      dict set seen [$net getName] 1
      foreach pin [$net getITerms] {
        set inst [$pin getInst]
        if {[is_register $inst]} {
          dict set found [$inst getName] $inst
        } elseif {[is_repeater $inst]} {
          foreach other [$inst getITerms] {
            if {[$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL" && [$other getNet] ne $net} {
              lappend next [$other getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  # a port fed only through logic, such as the I memories' write port, is
  # placed against the registers of the whole memory
  if {![dict size $found] && $port ne "*"} {
    return [memory_neighbours $memory *]
  }
  return [dict values $found]
}

proc memory_clock_iterms {memory port} {
  set pins {}
  foreach pin [$memory getITerms] {
    if {[regexp "^${port}_(BIST_)?CLK\$" [[$pin getMTerm] getName]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# the ports of a memory, each with the clock pins that name it
proc memory_ports {memory} {
  set ports {}
  foreach port {A B} {
    if {[llength [memory_clock_iterms $memory $port]]} {
      lappend ports $port
    }
  }
  return $ports
}

# a port whose outputs drive nothing only takes writes
proc memory_port_reads {memory port} {
  foreach pin [$memory getITerms] {
    set net [$pin getNet]
    if {[$pin isOutputSignal] && $net ne "NULL" && [string match ${port}_* [[$pin getMTerm] getName]] &&
        ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
      return 1
    }
  }
  return 0
}
