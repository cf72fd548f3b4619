# the kit's cells at one corner (ss, tt or ff) and the SRAM's typical view
proc read_corner_libraries {corner} {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
  source $platform_dir/liberty_suppressions.tcl
  set process [string toupper $corner]
  foreach flavour {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty [lindex [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${process}_nldm_*] 0]
    }
  }
  read_liberty $platform_dir/lib/NLDM/fakeram_256x64.lib
}
