# The scan outputs are stitched in layout and tied low in the RTL, so they leave the
# netlist that is compared, as they leave the reference.
read_db $::env(EQUIV_DB)
set block [ord::get_db_block]
for {set chain 0} {$chain < 10} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL"} continue
  $port disconnect
  odb::dbBTerm_destroy $port
}
write_verilog $::env(EQUIV_NETLIST)
