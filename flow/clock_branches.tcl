# Clock branches of a database: for every instance on a clock network, the root that clocks it (a clock port or
# a clock gate), and its role there (tree buffer, clock gate, sink). Written as a table for the power breakdown
# and the per-branch skew report.
#   BRANCH_DB   database to read, or BRANCH_DEF a DEF (as the sign-off's copy of the layout, whose database
#               schema this tool doesn't read)
#   BRANCH_OUT  table to write: instance, master, role, root
source [file join [file dirname [info script]] setup.tcl]

if {[info exists ::env(BRANCH_DEF)]} {
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach sram $srams {
    read_lef $sram_dir/lef/$sram.lef
  }
  read_def $::env(BRANCH_DEF)
} else {
  read_db $::env(BRANCH_DB)
}
set block [ord::get_db_block]

proc is_gate {inst} {
  string match sg13g2_slgcp_* [[$inst getMaster] getName]
}
proc is_repeater {inst} {
  string match {sg13g2_[bi][un][fv]_*} [[$inst getMaster] getName]
}

set table [open $::env(BRANCH_OUT) w]
puts $table "instance\tmaster\trole\troot"

# Each root's network is walked through its repeaters; a gate ends its parent's branch and starts its own.
set roots {}
foreach port {clk clk_ring} {
  lappend roots [list $port [[$block findBTerm $port] getNet]]
}
set seen [dict create]
set sinks 0
while {[llength $roots]} {
  lassign [lindex $roots 0] root net
  set roots [lrange $roots 1 end]
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set name [$inst getName]
      if {[dict exists $seen $name]} continue
      dict set seen $name 1
      set master [[$inst getMaster] getName]
      if {[is_gate $inst] && [$iterm getMTerm] eq [[$inst getMaster] findMTerm CLK]} {
        puts $table "$name\t$master\tgate\t$root"
        lappend roots [list $name [[$inst findITerm GCLK] getNet]]
      } elseif {[is_repeater $inst]} {
        puts $table "$name\t$master\ttree\t$root"
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      } else {
        puts $table "$name\t$master\tsink\t$root"
        incr sinks
      }
    }
  }
}
close $table
utl::info FLW 60 "[dict size $seen] instances on clock networks, $sinks sinks"
