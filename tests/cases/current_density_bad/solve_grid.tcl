set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef
read_lef $kit/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell.lef
read_def grid.def

# four buffers of 0.675 mW load the Metal1 rails past their limit
set_pdnsim_net_voltage -net VDD -voltage 1.2
set_pdnsim_net_voltage -net VSS -voltage 0
foreach inst [[ord::get_db_block] getInsts] {
  psm::set_inst_power $inst [sta::cmd_scene] 0.675e-3
}

set net $::env(NET)
analyze_power_grid -net $net -voltage_file ir/$net.voltage.csv -enable_em -em_outfile ir/$net.current.csv
