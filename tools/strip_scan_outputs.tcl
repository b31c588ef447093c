# Placed netlist without scan outputs
# The equivalence check compares the functional ports only, so the scan outputs are cut off a copy.

read_db $::env(LANE_DB)
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $::env(EQ_NETLIST)
