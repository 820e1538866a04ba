# SRAM clock pins off the tree

# Take the SRAM clock pins off core_clk, so that the tree builder does not give the SRAMs a macro tree of their own
# far ahead of the flops. The post-CTS step hangs them back on the register tree.
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    [$inst findITerm clk] disconnect
    incr count
  }
}
puts "cts_pre: $count SRAM clock pins disconnected"

# Give every clock gate the drive of an ICGx4 in SLVT, which takes about 30 ps off an ICGx1. The post-CTS step sizes
# each gate again.
set icg [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $icg
    incr count
  }
}
puts "cts_pre: $count clock gates set to ICGx4_ASAP7_75t_SL"
