source [file join [file dirname [info script]] setup.tcl]

set stages $::env(GROWTH_STAGES)
set out_dir $::env(GROWTH_OUT)
file mkdir $out_dir

foreach stage $stages {
  if {![file exists $build/$stage/vfb.odb]} {
    error "no database for stage $stage: $build/$stage/vfb.odb"
  }
}

# ONE SESSION A STAGE
# A session holds one database, so a list of stages is dumped by one session of the same tool for each.
if {[llength $stages] > 1} {
  foreach stage $stages {
    set ::env(GROWTH_STAGES) $stage
    exec [info nameofexecutable] -no_init -no_splash -exit [info script] >@ stdout 2>@ stderr
  }
  exit
}

set stage [lindex $stages 0]
set db_file $build/$stage/vfb.odb
read_db $db_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# MASTERS
proc master_area {master} {
  expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}

# Roles come from the LEF class and the timing library: repeaters are buffers, delay cells and inverters.
proc master_role {master} {
  if {[$master isBlock]} {
    return macro
  }
  switch [$master getType] {
    CORE_SPACER { return fill }
    CORE_WELLTAP { return tap }
    CORE_ANTENNACELL { return antenna }
  }
  set cell [get_lib_cells -quiet */[$master getName]]
  if {![llength $cell]} {
    return unknown
  }
  if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
    return repeater
  }
  set pins [get_lib_pins -of_objects $cell]
  if {[get_property $cell is_sequential]} {
    return [expr {"SCD" in [lmap pin $pins { get_name $pin }] ? "scan_flop" : "flop"}]
  }
  set inputs [lmap pin $pins { expr {[get_property $pin direction] eq "input" ? $pin : [continue]} }]
  set outputs [lmap pin $pins { expr {[get_property $pin direction] eq "output" ? $pin : [continue]} }]
  if {![llength $inputs] && [llength $outputs] == 1 && [get_property $outputs function] in {0 1}} {
    return tie
  }
  return logic
}

set roles {}
set clock_pins {}
set masters [open $out_dir/masters.txt w]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    set role [master_role $master]
    dict set roles $name $role
    set cell [get_lib_cells -quiet */$name]
    dict set clock_pins $name [lmap pin [get_lib_pins -quiet -of_objects $cell] {
      expr {[get_property $pin is_clock] ? [get_name $pin] : [continue]}
    }]
    puts $masters [format "%s %s %.4f" $name $role [master_area $master]]
  }
}
close $masters

# LOADS OF REPEATERS
# The loads of a repeater are followed through further repeaters to the pins that they end on.
set kinds_of {}
proc load_kinds {inst} {
  set name [$inst getName]
  if {[dict exists $::kinds_of $name]} {
    return [dict get $::kinds_of $name]
  }
  dict set ::kinds_of $name {}
  set kinds {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] ne "INPUT"} {
        dict set kinds port 1
      }
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set other [$load getInst]
      set master [[$other getMaster] getName]
      set pin [[$load getMTerm] getName]
      switch [dict get $::roles $master] {
        repeater {
          foreach kind [load_kinds $other] {
            dict set kinds $kind 1
          }
        }
        macro {
          dict set kinds [expr {$pin in [dict get $::clock_pins $master] ? "clock" : "macro"}] 1
        }
        flop - scan_flop {
          if {$pin in [dict get $::clock_pins $master]} {
            dict set kinds clock 1
          } elseif {$pin eq "SCD"} {
            dict set kinds scd 1
          } else {
            dict set kinds flop 1
          }
        }
        antenna - fill - tap {}
        default {
          dict set kinds logic 1
        }
      }
    }
  }
  set kinds [lsort [dict keys $kinds]]
  dict set ::kinds_of $name $kinds
  return $kinds
}

# The driver of a repeater is followed back through further repeaters to the cell or port that it starts from.
proc source_kind {inst} {
  set seen {}
  while {![dict exists $seen [$inst getName]]} {
    dict set seen [$inst getName] 1
    set driver NULL
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach bterm [[$iterm getNet] getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT"} {
          return port
        }
      }
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
    }
    if {$driver eq "NULL"} {
      return none
    }
    set role [dict get $::roles [[$driver getMaster] getName]]
    if {$role ne "repeater"} {
      return $role
    }
    set inst $driver
  }
  return loop
}

# INSTANCES
# One line an instance: name, master, area in um2, and for repeaters the kinds of their loads and of their driver.
set dump [open $out_dir/$stage.txt w]
puts $dump "database $db_file [file size $db_file] [file mtime $db_file]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set loads -
  set source -
  if {[dict get $roles [$master getName]] eq "repeater"} {
    set loads [join [load_kinds $inst] ,]
    if {$loads eq ""} {
      set loads none
    }
    set source [source_kind $inst]
  }
  puts $dump [format "%s %s %.4f %s %s" [$inst getName] [$master getName] [master_area $master] $loads $source]
}
close $dump
utl::info FLW 90 "$stage: [llength [$block getInsts]] instances written to $out_dir/$stage.txt"
