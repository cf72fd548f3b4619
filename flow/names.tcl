# The tree builder names a clock gate that it clones, and the gate's output net, by putting a prefix before the
# original's name, hierarchy separators included (clonenet_1_g_slice\[0\].u_slice/clk_e2). Such a path starts at no
# module instance, so the parasitics written for the net are not found when the SPEF is read back. The separators of
# such names are escaped, as the tree builder escapes them in its own names (clknet_0_g_slice\[0\].u_slice\/clk_e2),
# which keeps the name and makes it a top-level one.
proc escape_stray_hierarchy {} {
  set block [ord::get_db_block]
  set scopes {}
  foreach mod_inst [$block getModInsts] {
    dict set scopes [$mod_inst getHierarchicalName] 1
  }
  set renamed 0
  foreach object [concat [$block getNets] [$block getInsts]] {
    set name [$object getName]
    # position of the last separator that is not escaped
    set cut [string last / [string map {\\/ __} $name]]
    if {$cut > 0 && ![dict exists $scopes [string range $name 0 [expr {$cut - 1}]]]} {
      $object rename [regsub -all {(^|[^\\])/} $name {\1\\/}]
      incr renamed
    }
  }
  puts "names: $renamed nets and cells with a path outside the hierarchy escaped"
}
