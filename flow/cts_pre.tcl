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

# Give every clock gate the drive of an ICGx4 in SLVT. The gates then drive their registers without a tree of their
# own, which takes one or two buffer levels and about 60 ps off the gated branches. The post-CTS step sizes each gate
# again to its load.
set icg [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $icg
    incr count
  }
}
puts "cts_pre: $count clock gates set to ICGx4_ASAP7_75t_SL"

