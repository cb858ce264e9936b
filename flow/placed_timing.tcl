set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach library [glob $library_dir/asap7sc7p5t_*VT_SS_nldm_2*.lib*] {
  read_liberty $library
}
read_liberty $library_dir/fakeregfile_128x64.lib
read_db $::env(PLACED_ODB)
read_sdc constraints/$::env(MODE).sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

puts "mode $::env(MODE), placed, SS, wires estimated from placement"
report_wns
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 1
