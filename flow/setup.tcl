set build $::env(FLOW_BUILD)
set platform_dir $::env(FLOW_HOME)/platforms/asap7

source $platform_dir/liberty_suppressions.tcl

foreach flavour {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_*] 0]
  }
}
read_liberty $platform_dir/lib/NLDM/fakeram_256x64.lib

proc um {value} {
  return [[ord::get_db_block] micronsToDbu $value]
}

proc dbu {value} {
  return [[ord::get_db_block] dbuToMicrons $value]
}
