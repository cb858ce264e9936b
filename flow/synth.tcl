source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# generic synthesis, flat
set synth_args [concat $::env(SYNTH_ARGS) -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -run :fine {*}$synth_args
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args
chformal -remove
delete t:\$print
opt -purge

# registers keep their RTL names for equivalence and scan selection
yosys rename -wire t:*DFF*

# clock gates
# Every register group that shares an enable gets its own ICG. Its SE is driven by scan_en, so that shift clocks
# every register of the group.
set gate_cell ICGx1_ASAP7_75t_[string index $::env(PRIMARY_VT) 0]
clockgate -pos $gate_cell ENA:CLK:GCLK -min_net_size 4
yosys cd $::env(DESIGN_NAME)
foreach gate [tee -q -s result.string select -list t:$gate_cell] {
  connect -port [lindex [split $gate /] 1] SE \\scan_en
}
yosys cd ..

# flops
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

# gates
# Abc's delay model has no wires. Trial 3 lost 150 to 200 ps between synthesis and placement and abc turned the
# stored-stamp adder back into a carry ripple, so abc aims at a shorter period than the clock's.
set delay_flag [lsearch -exact $abc_args -D]
if {$delay_flag < 0} {
  error "synthesis: abc was given no delay target"
}
lset abc_args [expr {$delay_flag + 1}] $::env(ABC_DELAY_TARGET_PS)
log_cmd abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
log_cmd exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
