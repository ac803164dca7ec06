source [file join [file dirname [info script]] setup.tcl]

read_db $build/pdn/vfb.odb
read_sdc $::env(FLOW_SDC)
source [file join [file dirname [info script]] rc.tcl]
set_dont_use $flow_dont_use
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# PORT BUFFERS
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4

# CONSTANT OUTPUTS
# The port buffering leaves out outputs that synthesis holds constant, whose buffers share one tie net. Each
# gets a buffer and a tie of its own, so that a change made in metal later moves only that buffer's input. The
# ties are dont_touch, since electrical repair would merge them again.
set block [ord::get_db_block]
set db [ord::get_db]
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc constant_value {net} {
  set inverted 0
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set master [[[$driver getInst] getMaster] getName]
    if {$master eq "sg13g2_tiehi" || $master eq "sg13g2_tielo"} {
      return [expr {($master eq "sg13g2_tiehi") != $inverted}]
    }
    if {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match sg13g2_buf_* $master]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}
set constants 0
set loose {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} continue
  set net [$bterm getNet]
  set value [constant_value $net]
  if {$value eq ""} continue
  set driver [net_driver $net]
  set name [string map {[ _ ] {}} [$bterm getName]]
  if {[string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    set buffer [$driver getInst]
    lappend loose [[$buffer findITerm A] getNet]
    [$buffer findITerm A] disconnect
  } else {
    set source [$driver getInst]
    $driver disconnect
    if {[string match sg13g2_tie* [[$source getMaster] getName]]} {
      odb::dbInst_destroy $source
    }
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] port_buffer_$name]
    [$buffer findITerm X] connect $net
  }
  set tie_master [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]
  set tie [odb::dbInst_create $block [$db findMaster $tie_master] port_tie_$name]
  set tie_net [odb::dbNet_create $block port_constant_$name]
  [$tie findITerm [expr {$value ? "L_HI" : "L_LO"}]] connect $tie_net
  [$buffer findITerm A] connect $tie_net
  $tie setDoNotTouch 1
  $tie_net setDoNotTouch 1
  incr constants
}
global_connect

# The shared constant's repeaters and ties that are left without a load are removed.
set removed 0
set destroyed {}
set loose [lsort -unique $loose]
while {[llength $loose]} {
  set loose [lassign $loose net]
  if {[dict exists $destroyed $net]} continue
  if {[llength [$net getBTerms]] || [llength [$net getITerms]] != 1} continue
  set inst [[lindex [$net getITerms] 0] getInst]
  set input [$inst findITerm A]
  if {$input ne "NULL" && [$input getNet] ne "NULL"} {
    lappend loose [$input getNet]
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  dict set destroyed $net 1
  incr removed
}
utl::info FLW 20 "$constants constant outputs buffered from ties of their own, $removed unloaded repeaters and ties removed"

# GLOBAL PLACEMENT
global_placement -timing_driven -density 0.60

save_stage global
