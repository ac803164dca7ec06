source [file join [file dirname [info script]] setup.tcl]

read_db $build/floorplan/vfb.odb
read_sdc $::env(FLOW_SDC)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SCAN FLOPS
# Each flop is rebuilt as its scan twin with the same name, nets and region, since the masters differ in pins.
set twins {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 sg13g2_dfrbp_1 sg13g2_sdfrbp_1}
set db [ord::get_db]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $twins $master_name]} continue
  set name [$inst getName]
  set twin [odb::dbInst_create $block [$db findMaster [dict get $twins $master_name]] ${name}_twin]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      [$twin findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  set region [$inst getRegion]
  odb::dbInst_destroy $inst
  $twin rename $name
  if {$region ne "NULL"} {
    $region addInst $twin
  }
  incr swapped
}
utl::info FLW 10 "$swapped flops swapped for scan flops"
file mkdir $build/scan

# FIRST PLACEMENT
# A rough placement only gives the flops a place to be chained by.
global_placement -density 0.65

# CHAINS
proc names {objects} {
  lmap object $objects { get_full_name $object }
}
set ring_names [names [all_registers -cells -clock [get_clocks clk_ring]]]
set falling_names [names [all_registers -cells -fall_clock [get_clocks clk]]]
set ring_flops {}
set core_flops {}
set falling_flops {}
foreach inst [$block getInsts] {
  if {[lsearch -exact [dict values $twins] [[$inst getMaster] getName]] < 0} continue
  set name [string map {\\ {}} [$inst getName]]
  if {$name in $ring_names} {
    lappend ring_flops $inst
  } elseif {$name in $falling_names} {
    lappend falling_flops $inst
  } else {
    lappend core_flops $inst
  }
}

# Flops are taken in bands from south to north, alternately east and west, so that each chain is a short snake.
set band [expr {40 * $dbu}]
proc snake {flops} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {$y / $::band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  lmap entry [lsort -integer -index 1 [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]] { lindex $entry 2 }
}

proc first_stage {inst domain} {
  set data [sta::find_pin "[$inst getName]/D"]
  set starts [get_fanin -to $data -startpoints_only]
  if {![llength $starts]} {
    return 1
  }
  foreach start $starts {
    set name [get_full_name $start]
    if {[string first / $name] < 0} continue
    set cell [string range $name 0 [string last / $name]-1]
    if {($domain eq "ring") != ($cell in $::ring_names)} {
      return 1
    }
  }
  return 0
}

# A flop without reset has its reset pin tied high.
proc has_reset {inst} {
  set pin [$inst findITerm RESET_B]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    return 0
  }
  foreach driver [[$pin getNet] getITerms] {
    if {[$driver isOutputSignal] && ![string match *tie* [[[$driver getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# A chain never ends on the first stage of a synchronizer, since its output would then leave the block. It ends on a
# flop with a reset, so that scan_out is known from reset on in the functional mode too.
proc safe_end {chain domain} {
  for {set i [expr {[llength $chain] - 1}]} {$i >= 0} {incr i -1} {
    if {![first_stage [lindex $chain $i] $domain] && [has_reset [lindex $chain $i]]} {
      set last [lindex $chain $i]
      return [concat [lreplace $chain $i $i] [list $last]]
    }
  }
  error "no flop of a $domain chain has a reset and is not a synchronizer's first stage"
}

# The clock gate or port that clocks a flop, through the netlist's buffers.
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }]
    if {![llength $drivers]} {
      return ""
    }
    set driver [lindex $drivers 0]
    if {![string match {sg13g2_buf_*} [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
}

# A link between flops behind different clock gates sees the on-chip variation of their unshared branches and
# needed a hold buffer in about one case in twelve, a link within one branch almost never. So the core flops
# are snaked within each gated branch in turn, and the ungated ones last, since a link from a gated flop into an
# ungated one rarely needs a buffer.
set branches {}
foreach inst $core_flops {
  dict lappend branches [clock_source $inst] $inst
}
set ordered $falling_flops
foreach source [lsort [dict keys $branches]] {
  if {$source ne ""} {
    set ordered [concat $ordered [snake [dict get $branches $source]]]
  }
}
if {[dict exists $branches ""]} {
  set ordered [concat $ordered [snake [dict get $branches ""]]]
}
utl::info FLW 11 "core flops in [dict size $branches] clock branches"

set chains [list [safe_end [snake $ring_flops] ring]]
set count [llength $ordered]
for {set k 1} {$k < 8} {incr k} {
  set first [expr {($k - 1) * $count / 7}]
  set last [expr {$k * $count / 7 - 1}]
  lappend chains [safe_end [lrange $ordered $first $last] core]
}

# STITCHING
set enable_net [[$block findBTerm scan_en] getNet]
set report [open $build/scan/chains.rpt w]
for {set k 0} {$k < 8} {incr k} {
  set input [$block findBTerm "scan_in\[$k\]"]
  set previous [$input getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$k\]"]
    $input connect $previous
  }
  set position 0
  foreach inst [lindex $chains $k] {
    [$inst findITerm SCD] connect $previous
    [$inst findITerm SCE] connect $enable_net
    set output [$inst findITerm Q]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain${k}_$position"]
      $output connect $previous
    }
    incr position
  }
  set output_port [$block findBTerm "scan_out\[$k\]"]
  set tied [$output_port getNet]
  $output_port disconnect
  $output_port connect $previous
  if {$tied ne "NULL" && ![llength [$tied getBTerms]] && [llength [$tied getITerms]] == 1} {
    set tie [[lindex [$tied getITerms] 0] getInst]
    if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $tied
  }
  puts $report [format "chain %d  %-10s %6d flops  last %s" $k [expr {$k ? "clk" : "clk_ring"}] $position \
    [[lindex [lindex $chains $k] end] getName]]
}
close $report

save_stage scan
