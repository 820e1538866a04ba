# Unplaced database from a small netlist

set platform_dir /opt/orfs/flow/platforms/asap7
if {[info exists ::env(FLOW_HOME)]} {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
}
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/fakeram7_64x256.lef
read_verilog $::env(NETLIST)
link_design wse_engine
write_db $::env(DATABASE)
puts "make_database: wrote $::env(DATABASE)"
