source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# register arrays
# Unpacked arrays are read as memories. They are mapped to word registers ahead of synth, whose memory passes merge
# the words of an array that one process writes whole into a single wide word (the release path's pick became
# pick[0][0..15]) and so rename its registers against the RTL.
yosys proc
memory_collect
memory_map
opt_clean

# generic synthesis, flat but for the prefix adders
# Each prefix adder stays a module of its own through abc, so that it is mapped against its own depth. Flat, abc
# spends the slack that its wire-less model sees on area and turns the adders into MAJ ripples, whose stages the
# placed wires then lengthen.
setattr -mod -set keep_hierarchy 1 {fts_prefix_adder$*}
if {![llength [tee -q -s result.string select -list-mod A:keep_hierarchy]]} {
  error "synthesis: no prefix adder found"
}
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

# adders
# The adders get one mapping pass without the speed script's rounds of resynthesis. On its own the 56-bit adder
# came out at 408 ps with it and at 527 ps with the speed script.
set adder_args $abc_args
lset adder_args [expr {[lsearch -exact $adder_args -script] + 1}] \
  "+&get,-n;&st;&dch;&nf;&put;buffer,-c;topo;stime,-c;upsize,-c;dnsize,-c"
log_cmd abc {*}$adder_args A:keep_hierarchy

# other gates
log_cmd abc {*}$abc_args $::env(DESIGN_NAME)

# adders into the top
setattr -mod -unset keep_hierarchy
flatten
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
log_cmd exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
