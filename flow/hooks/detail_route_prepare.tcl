# only the clk trunk and the main tree keep a non-default rule
# the tree builder gives the root nets of every gated subtree a double
# spacing rule; in the queue's parked lists these stand among the densest
# cells, and route-02's first detailed route ended its passes with markers
# on them alone
set block [ord::get_db_block]
set root [$block findNet clknet_0_clk]
if {$root eq "NULL" || [$root getNonDefaultRule] eq "NULL"} {
  utl::error FLW 961 "no rule on the clk tree's root net"
}
set kept [list clock_trunk [[$root getNonDefaultRule] getName]]
set released 0
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL"} {
    continue
  }
  if {[$rule getName] in $kept} {
    continue
  }
  $net setNonDefaultRule NULL
  incr released
}
utl::info FLW 960 "non-default rule taken off $released gated clock nets"

source flow/hooks/fill.tcl
