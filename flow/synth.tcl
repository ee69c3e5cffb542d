# Synthesis of one level to the SG13G2 cells
yosys -import

set level $::env(LEVEL)
set out_dir $::env(LEVEL_DIR)
source $::env(PLATFORM_TCL)
file mkdir $out_dir/reports

set slow_lib [lindex $libs(slow) 0]
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}

# Clock target for ABC, from the functional constraints
set sdc [open constraints/${level}_func.sdc]
regexp {create_clock[^\n]*-period\s+([0-9.]+)[^\n]*clk_core} [read $sdc] -> period_ns
close $sdc
set period_ps [expr {round($period_ns * 1000)}]

# Cells and macros as black boxes
foreach lib $libs(slow) {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# RTL
set sources {}
set list [open $::env(FILELIST)]
foreach line [split [read $list] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} {
    lappend sources $line
  }
}
close $list

# The top takes the hardened lane as a box with the lane RTL's ports.
set slang_args [list --top $level --ignore-assertions]
if {$level eq "dpc_top"} {
  lappend slang_args --blackboxed-module dpc_lane
}
read_slang {*}$slang_args {*}$sources
setattr -unset init
hierarchy -check -top $level

# Generic synthesis
synth -top $level -flatten -run :fine \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $level -run fine:check \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
opt -purge

# Clock gates for shared enables
# Gating only enables of 16 registers or more replaced 44 gates by 1,133 cells
# of enable multiplexers, which no longer fit the lane's frozen outline (the
# global route overflowed), so every enable of 8 registers or more keeps its gate.
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -min_net_size 8
yosys rename -wire

# Test enable of inferred gates
# Each inferred gate is given scan_en on SCE, as the wrapper gates have, so that
# a shift clocks every flop behind it.
set inferred [split [string trim [tee -q -s result.string select -list t:sg13g2_slgcp_1 n:\$auto\$clockgate* %i]] "\n"]
set gate_index 0
yosys cd $level
foreach path $inferred {
  if {$path eq ""} continue
  set cell [lindex [split $path /] 1]
  connect -port $cell SCE scan_en
  yosys rename $cell inferred_gate_$gate_index
  incr gate_index
}
yosys cd ..
puts "inferred clock gates: $gate_index"
select -assert-none t:sg13g2_slgcp_1 n:\$auto\$clockgate* %i
select -assert-none t:sg13g2_lgcp_1

# Flops and logic
dfflibmap -liberty $slow_lib {*}$dont_use_args
opt
set constraints $out_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell sg13g2_buf_4"
puts $handle "set_load 6.0"
close $handle
abc -script $::env(FLOW_HOME)/scripts/abc_area.script -liberty $slow_lib \
  {*}$dont_use_args -constr $constraints -D $period_ps
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
check -assert -mapped

# Cell count
tee -o $out_dir/reports/synth_stat.txt stat -liberty $slow_lib
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
