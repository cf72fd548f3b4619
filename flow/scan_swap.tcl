source flow/setup.tcl
read_db $build/2_6_pdn.odb
set block [ord::get_db_block]
set db [ord::get_db]

# The stock scan_replace fails on this platform. Every register is a DFFHQN, which has no reset, so its SDFH twin replaces it without a mux.
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([0-9])(_ASAP7_75t_.*)$} [[$inst getMaster] getName] -> drive flavour]} continue
  set name [$inst getName]
  set nets {}
  foreach term {CLK D QN} {
    dict set nets $term [[$inst findITerm $term] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster SDFHx$drive$flavour] $name]
  dict for {term net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $term] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
puts "registers swapped to scan flops: $swapped"

set left {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master] || [string match DHL* $master] || [string match DLL* $master]} {
    dict incr left $master
  }
}
if {[dict size $left]} {
  error "registers without a scan twin: $left"
}

write_db $build/2_floorplan.odb
