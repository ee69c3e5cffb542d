# Synthesis of a metal-only change onto the spare cells' types
yosys -import

set change $::env(ECO_CHANGE)
set out_dir $::env(LEVEL_DIR)
source $::env(PLATFORM_TCL)
file mkdir $out_dir/reports
set slow_lib [lindex $libs(slow) 0]

# Spare types and their counts in the base level
# The register comes from a spare bank, and buffers and delay cells are kept
# for repairs after routing, so only the gates are offered. ABC stops on a
# library without a buffer, so buf_1 stays in at a high cost.
set gate_types {
  sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_and2_1 sg13g2_or2_1 sg13g2_xor2_1 sg13g2_xnor2_1
  sg13g2_mux2_1 sg13g2_inv_1 sg13g2_inv_4 sg13g2_buf_1
}
set spare_counts [dict create]
set handle [open $::env(ECO_BASE)/reports/spares.txt]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^cells (\S+) (\d+)$} $line -> cell count] && $cell in $gate_types} {
    dict set spare_counts $cell $count
  }
}
close $handle
set most 0
foreach cell $gate_types {
  if {![dict exists $spare_counts $cell]} {
    error "eco synthesis: the base has no spare $cell"
  }
  set most [expr {max($most, [dict get $spare_counts $cell])}]
}

# Liberty of the spare types
# Each type's area is the square root of how much rarer it is than the most
# common type. ABC then spends few of the types that a cluster holds only two
# of, and the change draws on fewer clusters: for the high-water change, unit
# areas gave 76 cells with and2 alone needing 7.5 clusters' worth, and these
# areas 77 cells within 6 clusters' worth.
set spare_lib $out_dir/eco_spare_cells.lib
set handle [open $slow_lib]
set lines [split [read $handle] "\n"]
close $handle
set kept {}
set depth 0
set cell ""
foreach line $lines {
  if {$depth == 1 && [regexp {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} $line -> cell]} {
    set area_set 0
  }
  set keep [expr {$cell eq "" || $cell in $gate_types}]
  if {$keep && $cell ne "" && $depth == 2 && !$area_set && [regexp {^(\s*)area\s*:} $line -> indent]} {
    set line [format "%sarea : %.3f;" $indent [expr {sqrt(double($most) / [dict get $spare_counts $cell])}]]
    set area_set 1
  }
  if {$keep} {
    lappend kept $line
  }
  incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
  if {$depth == 1} {
    set cell ""
  }
}
set handle [open $spare_lib w]
puts $handle [join $kept "\n"]
close $handle

# Change
read_liberty -lib $spare_lib
read_slang --top eco_$change eco/$change.v
hierarchy -check -top eco_$change
synth -top eco_$change -flatten -noabc
abc -liberty $spare_lib -script "+strash;dch,-f;map,-a;topo"
opt_clean -purge
check -assert -mapped
select -assert-none t:\$*

# Cell count and netlist
tee -o $out_dir/reports/eco_${change}_synth.txt stat -liberty $slow_lib
write_verilog -noattr $out_dir/eco_$change.v
write_json $out_dir/eco_$change.json
