# SRAM CLOCK OFFSET
# Each offset SRAM's clock pin is taken off its leaf and hung on a buffer of its own from an earlier net of the
# same tree, so that its edge comes about offset_target ahead of the registers that it talks to (specification,
# Clocking). The tap is the latest net of the pin's own branch that gives the offset, so the SRAM shares as much
# of the trunk with its registers as it can.

# The cells run from the shortest delay to the longest. A pair is a tap cell and a trim cell behind it.
set offset_cells {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1
  {sg13g2_dlygate4sd2_1 sg13g2_buf_1} {sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1}
  {sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd2_1} sg13g2_dlygate4sd3_1}

proc is_repeater_master {master} {
  regexp {^sg13g2_(buf|inv|dlygate)} $master
}

proc is_register_master {master} {
  regexp {^sg13g2_s?dfr} $master
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc net_loads {net} {
  lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}

proc clock_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} { return $iterm }
  }
  return ""
}

# The registers behind each input (through buffers and inverters) and after each output of the macro.
proc macro_registers {macro} {
  set found {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$net eq "NULL" || $pin eq "A_CLK" || [string match B_* $pin]} continue
    if {[$iterm isInputSignal]} {
      set steps 0
      while {[set driver [net_driver $net]] ne "" && [incr steps] < 20} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[is_register_master $master]} {
          dict set found [$inst getName] $inst
          break
        }
        if {![is_repeater_master $master]} break
        set net ""
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} { set net [$input getNet] }
        }
        if {$net eq "" || $net eq "NULL"} break
      }
    } elseif {[$iterm isOutputSignal]} {
      set front [list $net]
      set steps 0
      while {[llength $front] && [incr steps] < 20} {
        set next {}
        foreach net $front {
          foreach load [net_loads $net] {
            set inst [$load getInst]
            set master [[$inst getMaster] getName]
            if {[is_register_master $master]} {
              dict set found [$inst getName] $inst
            } elseif {[is_repeater_master $master]} {
              foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
              }
            }
          }
        }
        set front $next
      }
    }
  }
  dict values $found
}

# Mean of early and late arrival of the rising edge, as the port budgets take it.
proc rise_arrival {pin_name scene} {
  with_output_to_variable text { report_arrival -scene $scene -digits 6 [get_pins $pin_name] }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clk arrival at $pin_name ($scene)"
  }
  expr {($early + $late) / 2.0}
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc registers_mean {registers scene} {
  set sum 0.0
  foreach inst $registers {
    set sum [expr {$sum + [rise_arrival [iterm_name [clock_iterm $inst]] $scene]}]
  }
  expr {$sum / [llength $registers]}
}

# The nets above a clock pin, from its own leaf to the root, each with its driver's output arrival.
proc tree_branch {iterm scene} {
  set branch {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      lappend branch [list $net [rise_arrival_port $net $scene]]
      break
    }
    set inst [$driver getInst]
    if {![is_repeater_master [[$inst getMaster] getName]]} break
    lappend branch [list $net [rise_arrival [iterm_name $driver] $scene]]
    set net "NULL"
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} { set net [$input getNet] }
    }
  }
  return $branch
}

proc rise_arrival_port {net scene} {
  return 0.0
}

# The branch's own net at this level, or where that one is already at the fanout of 8, the nearest of its
# siblings (the other nets driven from the level above) that still has room.
proc tap_candidates {branch level x y} {
  set own [lindex $branch $level 0]
  if {[branch_fanout $own] < 8} { return [list $own] }
  if {$level + 1 >= [llength $branch]} { return {} }
  set siblings {}
  foreach load [net_loads [lindex $branch $level+1 0]] {
    set inst [$load getInst]
    if {![is_repeater_master [[$inst getMaster] getName]]} continue
    foreach output [$inst getITerms] {
      set net [$output getNet]
      if {![$output isOutputSignal] || $net eq "NULL" || $net eq $own || [branch_fanout $net] >= 8} continue
      lassign [$inst getLocation] bx by
      lappend siblings [list [expr {abs($bx - $x) + abs($by - $y)}] $net]
    }
  }
  if {![llength $siblings]} { return {} }
  list [lindex [lsort -integer -index 0 $siblings] 0 1]
}

proc tap_branch {buffer net} {
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} { $input disconnect }
  $input connect $net
}

proc branch_fanout {net} {
  llength [net_loads $net]
}

proc pin_offset {mean_slow mean_fast clock_pin} {
  detailed_placement
  estimate_parasitics -placement
  set name [iterm_name $clock_pin]
  list [expr {$mean_slow - [rise_arrival $name slow]}] [expr {$mean_fast - [rise_arrival $name fast]}]
}

proc use_master {buffer master} {
  $buffer swapMaster [[ord::get_db] findMaster $master]
}

# A second cell between the offset cell and the pin gives the delays between those of the single cells. An empty
# master takes it out again.
proc use_trim {macro master} {
  set block [ord::get_db_block]
  set buffer [dict get $::offset_state $macro buffer]
  set clock_pin [$macro findITerm A_CLK]
  set trim [expr {[dict exists $::offset_state $macro trim] ? [dict get $::offset_state $macro trim] : ""}]
  if {$master eq ""} {
    if {$trim ne ""} {
      set trim_net [[$trim findITerm X] getNet]
      $clock_pin disconnect
      $clock_pin connect [[$buffer findITerm X] getNet]
      foreach iterm [$trim getITerms] {
        if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
      }
      odb::dbInst_destroy $trim
      odb::dbNet_destroy $trim_net
      dict set ::offset_state $macro trim ""
    }
    return
  }
  if {$trim eq ""} {
    set name "[$buffer getName]_trim"
    set trim [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    lassign [$buffer getLocation] x y
    $trim setLocation [expr {$x + 2000}] $y
    $trim setPlacementStatus PLACED
    set trim_net [odb::dbNet_create $block ${name}_clk]
    $trim_net setSigType CLOCK
    [$trim findITerm A] connect [[$buffer findITerm X] getNet]
    [$trim findITerm X] connect $trim_net
    $clock_pin disconnect
    $clock_pin connect $trim_net
    dict set ::offset_state $macro trim $trim
  } else {
    use_master $trim $master
  }
}

# Hangs the macro's clock pin on a cell of its own beside the pin, and returns the cell.
proc offset_buffer {macro index} {
  set block [ord::get_db_block]
  set clock_pin [$macro findITerm A_CLK]
  set registers [macro_registers $macro]
  if {![llength $registers]} { error "no registers found around [$macro getName]" }
  set branch [tree_branch $clock_pin slow]
  set leaf [$clock_pin getNet]
  lassign [$clock_pin getAvgXY] ok x y
  dict set ::offset_state $macro [dict create registers $registers branch $branch x $x y $y \
    slow [registers_mean $registers slow] fast [registers_mean $registers fast]]

  set name sram_offset_$index
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $::offset_cells 0]] $name]
  $buffer setLocation [expr {$x - 2000}] [expr {$y - 4000}]
  $buffer setPlacementStatus PLACED
  set clock_net [odb::dbNet_create $block ${name}_clk]
  $clock_net setSigType CLOCK
  [$buffer findITerm X] connect $clock_net
  $clock_pin disconnect
  $clock_pin connect $clock_net
  tap_branch $buffer [lindex $branch 1 0]

  # A leaf left with no sink goes with its buffer.
  if {![llength [net_loads $leaf]]} {
    set driver [net_driver $leaf]
    if {$driver ne ""} {
      set inst [$driver getInst]
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $leaf
  }
  dict set ::offset_state $macro buffer $buffer
  return $buffer
}

# Up the branch, one net at a time, the fastest cell tells whether a tap can give the low ends of the window at
# both corners; at the first net that can, every cell is tried, and the one nearest the centre of the window at
# the slow corner is kept. Returns {tap level buffer slow fast registers}.
proc offset_search {macro low_slow low_fast high_slow} {
  set clock_pin [$macro findITerm A_CLK]
  set registers [dict get $::offset_state $macro registers]
  estimate_parasitics -placement
  dict set ::offset_state $macro slow [registers_mean $registers slow]
  dict set ::offset_state $macro fast [registers_mean $registers fast]
  set state [dict get $::offset_state $macro]
  set buffer [dict get $state buffer]
  set branch [dict get $state branch]
  set mean_slow [dict get $state slow]
  set mean_fast [dict get $state fast]
  set centre [expr {($low_slow + $high_slow) / 2.0}]
  set input [$buffer findITerm A]
  set own [$input getNet]
  $input disconnect

  set best {}
  set nearest {}
  set level 0
  while {![llength $best] && [incr level] < [llength $branch]} {
    foreach net [tap_candidates $branch $level [dict get $state x] [dict get $state y]] {
      tap_branch $buffer $net
      foreach master $::offset_cells {
        use_master $buffer [lindex $master 0]
        use_trim $macro [lindex $master 1]
        lassign [pin_offset $mean_slow $mean_fast $clock_pin] slow fast
        utl::info FLW 33 [format "%s tap %s %s: %.3f / %.3f ns (registers %.3f)" [$macro getName] [$net getName] \
          [join $master +] $slow $fast $mean_slow]
        set short [expr {max($low_slow - $slow, 2.0 * ($low_fast - $fast))}]
        if {![llength $nearest] || $short < [lindex $nearest 0]} {
          set nearest [list $short $net $master $level]
        }
        if {$slow < $low_slow || $fast < $low_fast} break
        set score [expr {abs($slow - $centre) + ($slow > $high_slow ? 10.0 : 0.0)}]
        if {![llength $best] || $score < [lindex $best 0]} {
          set best [list $score $net $master $level]
        }
      }
      $input disconnect
    }
  }
  if {![llength $best]} {
    utl::warn FLW 32 "no tap gives the whole offset of [$macro getName]; the nearest is kept"
    set best $nearest
  }
  lassign $best score net master level
  tap_branch $buffer $net
  use_master $buffer [lindex $master 0]
  use_trim $macro [lindex $master 1]
  set offset [pin_offset $mean_slow $mean_fast $clock_pin]
  list [$net getName] $level [join $master +] {*}$offset [llength [dict get $state registers]]
}
