foreach library $::env(LIBRARIES) {
  read_liberty $library
}
read_verilog $::env(NETLIST)
link_design $::env(BLOCK)
read_sdc $::env(WORK)/flat.sdc
read_spef $::env(SPEF)
report_parasitic_annotation

source [file dirname [info script]]/views_ports.tcl
write_port_slacks $::env(WORK)/flat.tsv $::env(CLOCK_PORTS)
puts "views flat: done"
