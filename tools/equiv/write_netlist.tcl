read_db $::env(EQUIV_DB)
write_verilog $::env(EQUIV_INPUTS)/vfb.v

# FUNCTIONAL COPY
# The RTL ties the scan outputs low, so the copy drops them and keeps the chain's last nets as plain wires.
set block [ord::get_db_block]
foreach pattern $::env(EQUIV_REMOVED_PORTS) {
  foreach bterm [$block getBTerms] {
    if {[string match "${pattern}*" [$bterm getName]]} {
      $bterm disconnect
      odb::dbBTerm_destroy $bterm
    }
  }
}
write_verilog $::env(EQUIV_INPUTS)/vfb_func.v
