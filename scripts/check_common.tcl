# Common input handling of the checks

set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform_dir $flow_home/platforms/asap7
set results_dir [expr {[info exists ::env(CHECK_RESULTS)] ? $::env(CHECK_RESULTS) \
  : "build/flow/results/asap7/wse_engine/base"}]

# Stop with a FAIL line, so that a check that cannot run never passes.
proc check_abort {check message} {
  puts "$check: $message"
  puts "$check: FAIL"
  exit 1
}

# Take CHECK_INPUT when it is set, else the latest of the given flow results.
proc check_input {check stages} {
  global results_dir
  if {[info exists ::env(CHECK_INPUT)] && $::env(CHECK_INPUT) ne ""} {
    set path $::env(CHECK_INPUT)
    if {![file exists $path]} {
      check_abort $check "input $path does not exist"
    }
    return $path
  }
  foreach stage $stages {
    if {[file exists $results_dir/$stage]} {
      return $results_dir/$stage
    }
  }
  check_abort $check "none of [join $stages {, }] exists in $results_dir"
}

# Read a database, or a Verilog netlist with the kit's LEF views.
proc read_design {check path} {
  global platform_dir
  puts "$check: reading $path"
  if {[file extension $path] eq ".odb"} {
    read_db $path
  } else {
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL SRAM} {
      read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $platform_dir/lef/fakeram7_64x256.lef
    read_verilog $path
    link_design [expr {[info exists ::env(CHECK_TOP)] ? $::env(CHECK_TOP) : "wse_engine"}]
  }
  set block [ord::get_db_block]
  if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
    check_abort $check "$path holds no instances"
  }
  return $block
}

# Read the slow corner of every threshold voltage the flow may use, and the SRAM view.
proc read_slow_libraries {check} {
  global platform_dir
  set count 0
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      set files [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]
      if {[llength $files] != 1} {
        check_abort $check "expected one $group $vt slow Liberty file, found [llength $files]"
      }
      read_liberty [lindex $files 0]
      incr count
    }
  }
  read_liberty $platform_dir/lib/NLDM/fakeram7_64x256.lib
  puts "$check: read [expr {$count + 1}] slow Liberty files"
}

# Strip the escapes that the database keeps in hierarchical names.
proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}
