read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(LEF)
read_liberty $::env(LIBERTY)

# the abstract's pins, supply taps and obstructions as the database reads them
set master [[ord::get_db] findMaster $::env(BLOCK)]
if {$master eq "NULL"} {
  error "views abstract: $::env(LEF) has no macro $::env(BLOCK)"
}
proc microns {box} {
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
}
puts "lef size [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]"
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      puts "lef pin [$mterm getName] [$mterm getSigType] [$mterm getIoType] [[$box getTechLayer] getName] [microns $box]"
    }
  }
}
foreach box [$master getObstructions] {
  puts "lef obstruction [[$box getTechLayer] getName] [microns $box]"
}

# the block in a top of its own, each pin on a top-level port
read_verilog $::env(WORK)/top.v
link_design $::env(TOP)
read_sdc $::env(WORK)/top.sdc

source [file dirname [info script]]/views_ports.tcl
write_port_slacks $::env(WORK)/abstract.tsv $::env(CLOCK_PORTS)

# signal pins routed from the top's edge
# the block sits on the flow's track grid, with the margin a whole number of
# sites and rows, so that its pins stay on tracks
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
set margin_x 48.0
set margin_y 50.4
set die_x [expr {$width + 2 * $margin_x}]
set die_y [expr {$height + 2 * $margin_y}]
initialize_floorplan -die_area [list 0 0 $die_x $die_y] \
  -core_area [list 4.8 5.04 [expr {$die_x - 4.8}] [expr {$die_y - 5.04}]] -site CoreSite
source $::env(TRACKS)
place_macro -macro_name u_block -location [list $margin_x $margin_y] -orientation R0
place_pins -hor_layers Metal3 -ver_layers Metal2
set_routing_layers -signal Metal2-Metal5
global_route
detailed_route -output_drc $::env(WORK)/route_drc.rpt

set unrouted 0
set nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  incr nets
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
set stream [open $::env(WORK)/route_drc.rpt]
set markers [llength [regexp -all -inline -line {^violation type:} [read $stream]]]
close $stream
puts "route nets $nets unrouted $unrouted markers $markers"
puts "views abstract: done"
