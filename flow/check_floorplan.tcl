source [file join [file dirname [info script]] setup.tcl]

read_db $::env(FLOW_CHECK_DB)
read_sdc $::env(FLOW_SDC)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }
set failures 0
proc check {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass  $message"
  } else {
    puts "FAIL  $message"
    incr ::failures
  }
}

# UTILIZATION AND OUTLINE
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set macro_area 0.0
set placed_area 0.0
set spare_area 0.0
set spare_cells 0
set banks {}
set tables {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getType] eq "CORE_SPACER"} continue
  set placed_area [expr {$placed_area + $area}]
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
    incr spare_cells
  }
  if {![$master isBlock]} continue
  set macro_area [expr {$macro_area + $area}]
  if {[regexp {g_hyp\\?\[(\d+)\\?\]} [$inst getName] -> hypothesis]} {
    dict set banks $hypothesis $inst
  } else {
    lappend tables $inst
  }
}
set basis [odb::dbDoubleProperty_find $block floorplan_cell_area]
check {$basis ne "NULL"} "floorplan records the synthesized cell area"
if {$basis ne "NULL"} {
  set planned [expr {([$basis getValue] + $macro_area) / ($core_width * $core_height)}]
  check {abs($planned - 0.62) <= 0.01} [format "utilization of the synthesized cells %.1f%% (62%% +- 1)" \
    [expr {100 * $planned}]]
}
set placed [expr {$placed_area / ($core_width * $core_height)}]
check {$placed <= 0.80} [format "placed utilization %.1f%% (at most 80%%), %.1f%% without the %d spare cells of %.0f um2" \
  [expr {100 * $placed}] [expr {100 * ($placed_area - $spare_area) / ($core_width * $core_height)}] $spare_cells \
  $spare_area]
check {abs($core_width / $core_height - 1.5) <= 0.015} [format "core %.1f x %.1f um, aspect %.3f (1.5 +- 1%%)" \
  $core_width $core_height [expr {$core_width / $core_height}]]

# MACROS
check {[dict size $banks] == 8 && [llength $tables] == 2} "8 banks and 2 tables"
set previous -1
foreach hypothesis [lsort -integer [dict keys $banks]] {
  set inst [dict get $banks $hypothesis]
  set box [$inst getBBox]
  set expected [expr {$hypothesis % 2 ? "MXR90" : "R90"}]
  check {[$inst getOrient] eq $expected} "bank $hypothesis orientation [$inst getOrient] ($expected)"
  check {[$box yMin] == [$core yMin]} "bank $hypothesis on the south edge"
  check {[$box xMin] > $previous} "bank $hypothesis east of bank [expr {$hypothesis - 1}]"
  set previous [$box xMax]
}
set row_west [[dict get $banks 0] getBBox]
foreach inst $tables {
  check {[$inst getOrient] eq "R90" && [[$inst getBBox] xMax] < [$row_west xMin]} \
    "[$inst getName] in the west region with pins east"
}

# HALOS AND KEEP-OUTS
foreach inst [concat [dict values $banks] $tables] {
  set halo [$inst getHalo]
  check {$halo ne "NULL" && [$halo xMin] > 0 && [$halo yMin] > 0 && [$halo xMax] > 0 && [$halo yMax] > 0} \
    "[$inst getName] has a halo"
  set box [$inst getBBox]
  set clear 1
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [$box xMax] && [$row_box xMax] > [$box xMin] &&
        [$row_box yMin] < [$box yMax] && [$row_box yMax] > [$box yMin]} {
      set clear 0
      break
    }
  }
  check {$clear} "no row under [$inst getName]"
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set in_gap 0
  for {set h 1} {$h < 7} {incr h 2} {
    set west [[dict get $banks $h] getBBox]
    set east [[dict get $banks [expr {$h + 1}]] getBBox]
    if {[$box xMin] >= [$west xMax] && [$box xMax] <= [$east xMin]} {
      set in_gap 1
    }
  }
  check {[$blockage isSoft] && $in_gap} [format "blockage at %.1f um is soft and in a back-to-back gap" \
    [um [$box xMin]]]
}
check {[llength [$block getRegions]] >= 8} "[llength [$block getRegions]] strip regions"

# PINS
proc ports {pattern} {
  lsort -dictionary [lmap bterm [$::block getBTerms] {
    expr {[string match $pattern [$bterm getName]] ? [$bterm getName] : [continue]}
  }]
}
proc pin_box {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
    return {}
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
set die [$block getDieArea]
set north [concat [ports video_tdata*] [ports video_tuser*] video_tvalid video_tready video_tlast]
for {set h 0} {$h < 8} {incr h} {
  foreach stream {prior rec} {
    for {set bit [expr {8 * $h}]} {$bit < 8 * $h + 8} {incr bit} {
      lappend north "${stream}_tdata\[$bit\]"
    }
  }
}
lappend north prior_tvalid prior_tready prior_tlast prior_tuser prior_restart {*}[ports prior_restart_line*] \
  rec_tvalid rec_tlast {*}[ports det_tdata*] det_tvalid det_tlast
set west [concat clk clk_ring rst_n rst_ring_n scan_en scan_mode [ports scan_in*] [ports scan_out*] \
  ring_in_start [ports ring_in_data*] ring_out_start [ports ring_out_data*]]
set signal_ports [lmap bterm [$block getBTerms] { expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : 1} }]
check {[llength $north] + [llength $west] == [llength $signal_ports]} "every signal port is on the north or west edge"

set last -1
set order_ok 1
set edge_ok 1
foreach name $north {
  set box [pin_box $name]
  if {![llength $box] || [lindex $box 3] != [$die yMax]} {
    set edge_ok 0
    continue
  }
  set x [lindex $box 0]
  if {$x <= $last} {
    set order_ok 0
  }
  set last $x
}
check {$edge_ok} "[llength $north] pins on the north edge"
check {$order_ok} "north pins in the map store's order from the west"
set columns_ok 1
for {set h 0} {$h < 8} {incr h} {
  set bank [[dict get $banks $h] getBBox]
  foreach stream {prior rec} {
    set box [pin_box "${stream}_tdata\[[expr {8 * $h}]\]"]
    if {![llength $box] || [lindex $box 0] < [$bank xMin] || [lindex $box 2] > [$bank xMax]} {
      set columns_ok 0
    }
  }
}
check {$columns_ok} "each hypothesis's prior and record bytes above its own bank"

set last [expr {[$die yMax] + 1}]
set order_ok 1
set edge_ok 1
foreach name $west {
  set box [pin_box $name]
  if {![llength $box] || [lindex $box 0] != [$die xMin]} {
    set edge_ok 0
    continue
  }
  if {[lindex $box 1] >= $last} {
    set order_ok 0
  }
  set last [lindex $box 1]
}
check {$edge_ok} "[llength $west] pins on the west edge"
check {$order_ok} "west pins in order from the north: clocks, resets, scan, ring"

# PIN ORDER FILE
# The pin order delivered with the views is read back against the same order.
if {[info exists ::env(PIN_ORDER_FILE)]} {
  set listing [open $::env(PIN_ORDER_FILE)]
  set rows [lrange [split [string trim [read $listing]] \n] 1 end]
  close $listing
  set listed {north {} west {} south {} east {}}
  foreach row $rows {
    lassign [split $row ,] order name edge
    dict lappend listed $edge $name
  }
  check {[dict get $listed north] eq $north && [dict get $listed west] eq $west && \
    ![llength [dict get $listed south]] && ![llength [dict get $listed east]]} \
    "pin order file lists [llength $rows] pins in the specification's order"
}

# SCAN CHAINS
set ring_flops [lmap cell [all_registers -cells -clock [get_clocks clk_ring]] { get_full_name $cell }]
# Repair may have put buffers or inverter pairs on the chain nets, so each step looks through them.
proc scan_step {net out_port} {
  set found {}
  set reached 0
  set queue [list $net 0]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net inverted]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    if {!$inverted && [lsearch -exact [$net getBTerms] $out_port] >= 0} {
      set reached 1
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        if {!$inverted} {
          lappend found $inst
        }
      } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
        lappend queue [[$inst findITerm X] getNet] $inverted
      } elseif {[string match sg13g2_inv_* $master]} {
        lappend queue [[$inst findITerm Y] getNet] [expr {!$inverted}]
      }
    }
  }
  list $reached $found
}

set chained {}
set stitched 0
for {set k 0} {$k < 8} {incr k} {
  set net [[$block findBTerm "scan_in\[$k\]"] getNet]
  set out_port [$block findBTerm "scan_out\[$k\]"]
  set length 0
  set copied 0
  set domain_ok 1
  set ended 0
  while {$net ne "NULL"} {
    lassign [scan_step $net $out_port] ended next
    if {$ended || [llength $next] != 1} break
    set next [lindex $next 0]
    set name [string map {\\ {}} [$next getName]]
    if {[dict exists $chained $name]} break
    if {($k == 0) != ($name in $ring_flops)} {
      set domain_ok 0
    }
    dict set chained $name $k
    incr length
    if {[regexp {_clone\d+$} $name]} {
      incr copied
    } elseif {[odb::dbStringProperty_find $next eco_spare] ne "NULL"} {
      incr copied
      incr stitched
    }
    set net [[$next findITerm Q] getNet]
  }
  check {$ended && $length > 0} "chain $k runs from scan_in\[$k\] to scan_out\[$k\] through $length flops"
  check {$domain_ok} "chain $k holds only [expr {$k ? "clk" : "clk_ring"}] flops"
  dict set lengths $k $length
  dict set copies $k $copied
}

# A spare is left out by its name only while its output is open. A spare that an ECO put to use is renamed and
# chained, and one that drives a load without either counts as a scan flop on no chain.
set scan_flops {}
set spares 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set name [string map {\\ {}} [$inst getName]]
  set output [[$inst findITerm Q] getNet]
  if {![dict exists $chained $name] && [string match spare_* $name] &&
      ($output eq "NULL" || ([llength [$output getITerms]] == 1 && ![llength [$output getBTerms]]))} {
    incr spares
    continue
  }
  lappend scan_flops $name
}
check {[dict size $chained] == [llength $scan_flops] && [llength $scan_flops] > 0} \
  "[dict size $chained] of [llength $scan_flops] scan flops on a chain, $spares spare flip-flops left out"

# Register copies join the chain behind their register, after the chains were cut to equal lengths, and a spare
# stitched in by an ECO (marked eco_spare) may make its chain one longer in the same way.
set core_lengths [lmap k {1 2 3 4 5 6 7} { expr {[dict get $lengths $k] - [dict get $copies $k]} }]
check {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] <= 1} \
  "clk chains balanced ([tcl::mathfunc::min {*}$core_lengths] to [tcl::mathfunc::max {*}$core_lengths] flops\
  without the [expr {[tcl::mathop::+ {*}[dict values $copies]] - $stitched}] register copies and $stitched\
  stitched spares)"

# LAYERS
set top_signal [$tech findLayer Metal5]
set max_layer [$block getMaxRoutingLayer]
check {$max_layer > 0 && $max_layer <= [$top_signal getRoutingLevel]} \
  "signal routing set to end on Metal5 or below (level $max_layer)"
set pins_ok 1
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {[[$box getTechLayer] getName] ne "TopMetal1"} {
          set pins_ok 0
        }
      } elseif {$level < 1 || $level > [$top_signal getRoutingLevel]} {
        set pins_ok 0
      }
    }
  }
}
check {$pins_ok} "signal pins on Metal1 to Metal5, supply pins on TopMetal1"
set signal_wires_ok 1
set decoder [odb::dbWireDecoder]
set top_metal2 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
        incr top_metal2
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
      if {[[$decoder getLayer] getRoutingLevel] > [$top_signal getRoutingLevel]} {
        set signal_wires_ok 0
      }
    }
  }
}
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "TopMetal2"} {
    incr top_metal2
  }
}
check {$signal_wires_ok} "signal wires on Metal5 and below"
check {$top_metal2 == 0} "no shape on TopMetal2 ($top_metal2 found)"

puts "$failures failed"
if {$failures} {
  exit 1
}
