source [file join [file dirname [info script]] setup.tcl]

read_db $::env(PROBE_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set out $::env(PROBE_OUT)
set unstitched [expr {[info exists ::env(PROBE_UNSTITCHED)] ? $::env(PROBE_UNSTITCHED) : {}}]
set stitched [expr {[info exists ::env(PROBE_STITCHED)] ? $::env(PROBE_STITCHED) : {}}]
file mkdir $out

# Scan flop with tied inputs
proc add_flop {name location} {
  set flop [odb::dbInst_create $::block [$::db findMaster sg13g2_sdfrbpq_1] $name]
  $flop setLocation {*}$location
  $flop setPlacementStatus PLACED
  foreach {master pin} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
    set tie [odb::dbInst_create $::block [$::db findMaster $master] ${name}_$master]
    $tie setLocation {*}$location
    $tie setPlacementStatus PLACED
    set net [odb::dbNet_create $::block ${name}_$master]
    [$tie findITerm $pin] connect $net
    dict set ::ties $name $master $net
  }
  foreach pin {D SCD SCE} {
    [$flop findITerm $pin] connect [dict get $::ties $name sg13g2_tielo]
  }
  [$flop findITerm RESET_B] connect [dict get $::ties $name sg13g2_tiehi]
  return $flop
}

# The scan input that a net reaches, looking through buffers and inverters as the checks do.
proc next_scan_input {net} {
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        return $iterm
      } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
        lappend queue [[$inst findITerm X] getNet]
      } elseif {[string match sg13g2_inv_* $master]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return NULL
}

# CORE CHAINS
# Each clk chain is walked from its scan input. Its length without the register copies decides where a stitched
# flop goes, and its first flop lends a clock net to a flop that is not a spare.
set longest 0
set longest_core -1
for {set k 1} {$k < 8} {incr k} {
  set first [next_scan_input [[$block findBTerm "scan_in\[$k\]"] getNet]]
  dict set heads $k $first
  set core 0
  set visited {}
  set step $first
  while {$step ne "NULL"} {
    set inst [$step getInst]
    if {[dict exists $visited $inst]} break
    dict set visited $inst 1
    if {![regexp {_clone\d+$} [$inst getName]]} {
      incr core
    }
    set step [next_scan_input [[$inst findITerm Q] getNet]]
  }
  if {$core > $longest_core} {
    set longest $k
    set longest_core $core
  }
}
utl::info FLW 100 "chain $longest is the longest, $longest_core flops without register copies"

# UNSTITCHED FLOPS
# A spare's clock is tied low. Any other flop is clocked like the first flop of chain 1, so that it looks like a
# register that scan insertion missed.
set core_area [$block getCoreArea]
set location [list [$core_area xMin] [$core_area yMin]]
set clock_net [[[[dict get $heads 1] getInst] findITerm CLK] getNet]
foreach name $unstitched {
  set flop [add_flop $name $location]
  if {[string match spare_* $name]} {
    [$flop findITerm CLK] connect [dict get $ties $name sg13g2_tielo]
  } else {
    [$flop findITerm CLK] connect $clock_net
  }
  utl::info FLW 101 "$name added on no chain"
}

# STITCHED SPARE
# The spare goes in front of the first flop of the longest chain, on that flop's clock and scan enable nets, and
# is then renamed and marked as an ECO marks it.
if {[llength $stitched]} {
  lassign $stitched spare_name register_name
  set head [dict get $heads $longest]
  set head_inst [$head getInst]
  set flop [add_flop $spare_name [$head_inst getLocation]]
  [$flop findITerm SCE] disconnect
  [$flop findITerm SCE] connect [[$head_inst findITerm SCE] getNet]
  [$flop findITerm CLK] connect [[$head_inst findITerm CLK] getNet]
  [$flop findITerm SCD] disconnect
  [$flop findITerm SCD] connect [$head getNet]
  set link [odb::dbNet_create $block ${register_name}_scan]
  [$flop findITerm Q] connect $link
  $head disconnect
  $head connect $link
  $flop rename $register_name
  odb::dbStringProperty_create $flop eco_spare $spare_name
  utl::info FLW 102 "$spare_name stitched into chain $longest before [$head_inst getName] as $register_name"
}

# PROBE VIEWS
write_db $out/vfb.odb
write_verilog -remove_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1} $out/vfb.v
