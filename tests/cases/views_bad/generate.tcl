set here [file dirname [info script]]
set shift $::env(SHIFT)
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_verilog $here/block.v
link_design views_case
read_sdc $here/constraints.sdc
read_spef $here/block.spef
set_clock_latency -source 0 [all_clocks]
close [file tempfile model .lib]
write_timing_model $model

# the setup arc of cmp_valid, moved by the shift
set stream [open $model]
set text [read $stream]
close $stream
file delete $model
set pin [string first {pin("cmp_valid")} $text]
set arc [string first {timing_type : setup_rising;} $text $pin]
if {$pin < 0 || $arc < 0} {
  error "generate: no setup arc on cmp_valid"
}
set end [string first "\n      \}" $text $arc]
set body [string range $text $arc $end]
set moved [regsub -all {values\("([-0-9.]+)"\)} $body "values(\"\[format %.5f \[expr {\\1 + $shift}\]\]\")" body]
if {$moved != 2} {
  error "generate: $moved setup values on cmp_valid, 2 expected"
}
set text [string replace $text $arc $end [subst -nobackslashes -novariables $body]]

set stream [open $here/block_slow.lib w]
puts $stream "/* written by 'SHIFT=$shift sta -no_init -exit tests/cases/views_bad/generate.tcl': the timing"
puts $stream "   model of views_case at the slow corner, with the setup arc of cmp_valid moved by $shift ns */"
puts -nonewline $stream $text
close $stream
