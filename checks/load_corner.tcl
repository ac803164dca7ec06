# LIBRARIES OF THE CORNER
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set platform $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
set srams {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set views {
  slow {stdcell slow_1p08V_125C sram slow_1p08V_125C}
  typ  {stdcell typ_1p20V_25C   sram typ_1p20V_25C}
  fast {stdcell fast_1p32V_m40C sram fast_1p32V_m55C}
}
if {![dict exists $views $corner]} {
  error "unknown corner $corner"
}
read_liberty $platform/lib/sg13g2_stdcell_[dict get $views $corner stdcell].lib
foreach sram $srams {
  read_liberty $sram_dir/lib/${sram}_[dict get $views $corner sram].lib
}

# CLOCK PATH SLEW LIMITS
# The SDC's set_max_transition -clock_path values are noted per clock as the SDC is read.
set clock_path_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    set values [lsearch -all -inline -not -glob $args -*]
    set limit [lindex $values 0]
    foreach object [concat {*}[lrange $values 1 end]] {
      if {[catch {get_name $object} name]} {
        set name [get_name [get_clocks $object]]
      }
      if {![dict exists $::clock_path_limits $name] || $limit < [dict get $::clock_path_limits $name]} {
        dict set ::clock_path_limits $name $limit
      }
    }
  }
  uplevel 1 [list sdc_set_max_transition {*}$args]
}

# DESIGN, PARASITICS AND CONSTRAINTS
# The nominal parasitics are read with the corner's capacitance scale, as the sign-off reads them. Port budgets
# count from the mean clock arrival, so the constraints come after the parasitics.
read_db $::env(CHECK_DB)
set nominal [open $::env(CHECK_SPEF)]
set spef_text [read $nominal]
close $nominal
set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
if {![regsub {\*C_UNIT 1 PF} $spef_text "*C_UNIT $scale PF" spef_text]} {
  error "no capacitance unit of 1 PF in $::env(CHECK_SPEF)"
}
set scaled_spef $::env(CHECK_OUT)/${mode}_$corner.spef
set scaled [open $scaled_spef w]
puts -nonewline $scaled $spef_text
close $scaled
unset spef_text
read_spef $scaled_spef
file delete $scaled_spef
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

proc report_line {file text} {
  puts $file $text
  puts $text
}
