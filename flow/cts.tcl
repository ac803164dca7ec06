source [file join [file dirname [info script]] setup.tcl]

read_db $build/place/vfb.odb
source [file join [file dirname [info script]] corners.tcl]
read_sdc $::env(FLOW_SDC)
source [file join [file dirname [info script]] rc.tcl]
set_dont_use $flow_dont_use
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set block [ord::get_db_block]

# CLOCK TREE
# The library allows a fanout of 8, on clock nets too. A leaf of the geometry unit's gated clock spread over
# 380 um and reached 197 ps of slew at the typical corner, against sign-off's 150 ps, so leaves are kept within
# 60 um.
set tree_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
hook_clock_tree -buf_list $tree_buffers -root_buf sg13g2_buf_16 -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60

# A clock net of a few registers can be left without a tree, which sign-off refuses, so each one gets a buffer.
proc is_repeater {iterm} {
  string match {sg13g2_[bi][un][fv]_*} [[[$iterm getInst] getMaster] getName]
}
set mended 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
  set repeaters [llength [lmap iterm [concat $loads $drivers] { expr {[is_repeater $iterm] ? 1 : [continue]} }]]
  if {$repeaters || ![llength $loads] || [llength $loads] > 10} continue
  insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 -buffer_name clock_leaf -net_name clock_leaf
  incr mended
}
utl::info FLW 30 "$mended small clock nets buffered"

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean arrival at the registers, which the constraints find once the tree is built.
# The ideal offset on the SRAM clock pins would stand over the tree's own arrivals, so it goes first.
set offset_macros [lmap inst [$block getInsts] {
  expr {[string match RM_IHPSG13_1P_512x* [[$inst getMaster] getName]] ? $inst : [continue]}
}]
unset_clock_latency [get_pins [lmap macro $offset_macros { string cat [$macro getName] /A_CLK }]]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM CLOCK OFFSET
source [file join [file dirname [info script]] clock_offset.tcl]
# The window is 0.9 to 1.2 ns at the slow corner and at least 0.42 ns at the fast one. Routed parasitics take
# 0.03 to 0.08 ns off the offset that the placement estimate gives here, so the tree aims higher.
set offset_low_slow 1.10
set offset_high_slow 1.24
set offset_low_fast 0.48
file mkdir $build/cts
set listing [open $build/cts/sram_offset.rpt w]
puts $listing [format "%-36s %-24s %5s %-14s %9s %9s %9s" SRAM tap level buffer registers "slow ns" "fast ns"]
# Each later pin loads the taps of the earlier ones, so a pin that has left the window is searched again.
set offset_state {}
set index 0
foreach macro $offset_macros {
  offset_buffer $macro [incr index]
}
foreach macro $offset_macros {
  dict set taps $macro [offset_search $macro $offset_low_slow $offset_low_fast $offset_high_slow]
}
foreach round {1 2} {
  estimate_parasitics -placement
  foreach macro $offset_macros {
    lassign [dict get $taps $macro] net level master slow fast count
    set clock_pin [iterm_name [$macro findITerm A_CLK]]
    set registers [dict get $offset_state $macro registers]
    set slow [expr {[registers_mean $registers slow] - [rise_arrival $clock_pin slow]}]
    set fast [expr {[registers_mean $registers fast] - [rise_arrival $clock_pin fast]}]
    if {$slow < $offset_low_slow - 0.03 || $slow > $offset_high_slow || $fast < $offset_low_fast - 0.01} {
      utl::info FLW 31 [format "%s at %.3f / %.3f ns after the other taps (registers %.3f, pin %.3f, search %s), searched again" \
        [$macro getName] $slow $fast [registers_mean $registers slow] [rise_arrival $clock_pin slow] [dict get $taps $macro]]
      dict set taps $macro [offset_search $macro $offset_low_slow $offset_low_fast $offset_high_slow]
    }
  }
}
foreach macro $offset_macros {
  lassign [dict get $taps $macro] net level master slow fast count
  set clock_pin [iterm_name [$macro findITerm A_CLK]]
  set registers [macro_registers $macro]
  set slow [expr {[registers_mean $registers slow] - [rise_arrival $clock_pin slow]}]
  set fast [expr {[registers_mean $registers fast] - [rise_arrival $clock_pin fast]}]
  puts $listing [format "%-36s %-24s %5d %-14s %9d %9.3f %9.3f" [string map {\\ {}} [$macro getName]] $net $level \
    $master $count $slow $fast]
}
close $listing
report_clock_skew -digits 3
report_clock_latency -digits 3

# TIMING REPAIR
# Routes run longer than the placement's estimate, so setup keeps 0.05 ns in hand, hold 0.03 ns and the SRAM
# inputs 0.1 ns.
repair_design
repair_timing -setup -setup_margin 0.05
sram_hold_pad 0.07
repair_timing -hold -hold_margin 0.03
sram_hold_pad 0
detailed_placement
check_placement -verbose

# SRAM CLOCK PINS
estimate_parasitics -placement
file mkdir $build/cts
report_sram_clocks $build/cts/sram_clocks.rpt

save_stage cts
report_stage cts
