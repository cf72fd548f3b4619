set build $::env(FLOW_BUILD)
set views $::env(VIEWS)
set corner $::env(VIEWS_CORNER)
set step $::env(VIEWS_STEP)
set process [string toupper $corner]
set reset_ports {rst_n presetn}

# one corner a session, since with several loaded every model takes the slow clock-to-output
source flow/corner_libraries.tcl
read_corner_libraries $corner

read_db $build/6_final.odb
read_spef $views/rmt.spef

set source [open $views/rmt_func.sdc]
set text [read $source]
close $source
set clock_ports {}
foreach {line clock port} [regexp -all -inline -line {^create_clock -name (\S+) .*\[get_ports \{(\S+)\}\]} $text] {
  dict set clock_ports $clock $port
}
set driven [lmap {line port} [regexp -all -inline -line {^set_driving_cell .*\[get_ports \{(\S+)\}\]$} $text] {set port}]

# The model keeps no driving cell and no output load, because the chip's own driver and load are added to its arcs.
# Each input takes in their place the slew that the assumed driver gives it in the block. write_timing_model leaves
# the derates out of its arcs, and the reset arcs written here leave them out too, so that the chip applies its own.
if {$step eq "slews"} {
  read_sdc $views/rmt_func.sdc
  set slews [open $views/rmt_${corner}_slews.sdc w]
  foreach port $driven {
    if {$port in [dict values $clock_ports]} continue
    foreach edge {rise fall} {
      foreach bound {max min} {
        set slew [get_property [get_ports $port] slew_${bound}_$edge]
        puts $slews [format "set_input_transition -%s -%s %.4f \[get_ports {%s}\]" $edge $bound $slew $port]
      }
    }
  }
  close $slews
  exit
}

# VIEWS_OUTPUT_HOLD=1 writes the corner's early library into VIEWS_MIN instead, for the chip's min analysis
set early [expr {[info exists ::env(VIEWS_OUTPUT_HOLD)] && $::env(VIEWS_OUTPUT_HOLD) eq "1"}]
set library_name rmt_$corner
set library $views/rmt_$corner.lib
if {$early} {
  set library_name rmt_${corner}_min
  set library $::env(VIEWS_MIN)/$library_name.lib
}

set model_sdc_path [file dirname $library]/rmt_func_model_$corner.sdc
set model_sdc [open $model_sdc_path w]
foreach line [split $text "\n"] {
  if {[regexp {^set_driving_cell |^set_load .*\[get_ports |^set_timing_derate } $line]} continue
  puts $model_sdc $line
}
set slews [open $views/rmt_${corner}_slews.sdc]
puts $model_sdc [read $slews]
close $slews
close $model_sdc
read_sdc $model_sdc_path
file delete $model_sdc_path

report_worst_slack -max
report_worst_slack -min
report_power
# total leakage of the block at this corner, in watts
set leakage [lindex [sta::design_power [sta::cmd_scene]] 2]
puts "model: leakage [format %.4g $leakage] W"

# The chip bounds each reset from its pin with set_max_delay -ignore_clock_latency, which cannot leave out the clock
# latency hidden inside a setup arc. The reset pins' setup arcs are therefore the whole path from the pin to the
# synchronizer plus its setup time, in ps, with no clock latency taken off.
set reset_arcs {}
foreach port $reset_ports {
  foreach edge {rise fall} {
    foreach path_end [find_timing_paths -${edge}_from [get_ports $port] -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
      # ends at gates under case analysis have no clock and no arc in the model
      if {[$path_end target_clk] eq "NULL"} continue
      set clock_port [dict get $clock_ports [get_name [$path_end target_clk]]]
      set value [expr {([$path_end data_arrival_time] + [$path_end margin]) * 1e12}]
      set key [list $port $clock_port $edge]
      if {![dict exists $reset_arcs $key] || $value > [dict get $reset_arcs $key]} {
        dict set reset_arcs $key $value
      }
    }
  }
}

write_timing_model -library_name $library_name -cell_name rmt $library

set model [open $library]
set text [read $model]
close $model
# The supply ports come out as plain inputs, so they are written as supply pins on the corner's voltage.
regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage
regsub {(library \([^)]*\) \{\n)} $text "\\1  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);\n" text
foreach {supply type} {VDD primary_power VSS primary_ground} {
  regsub "pin\\(\"$supply\"\\) \\{\[^\}\]*\\}" $text "pg_pin(\"$supply\") {\n      voltage_name : $supply;\n      pg_type : $type;\n    }" text
}

# reset arcs without the capture latency
foreach port $reset_ports {
  set start [string first "    pin(\"$port\") \{" $text]
  set end [string first "\n    \}" $text $start]
  if {$start < 0 || $end < 0} {
    error "model: no pin group for $port"
  }
  set groups [split [string map [list "      timing() \{" \x01] [string range $text $start $end]] \x01]
  set rewritten [lindex $groups 0]
  # write_timing_model orders a pin's clocks by where they lie in memory, so the groups are sorted by clock pin
  # to keep the model the same from one session to the next
  set sorted {}
  foreach group [lrange $groups 1 end] {
    regexp {related_pin : "(\S+)";} $group -> clock_port
    lappend sorted [list $clock_port $group]
  }
  foreach group [lmap item [lsort -index 0 $sorted] {lindex $item 1}] {
    if {[regexp {related_pin : "(\S+)";\s*timing_type : setup_rising;} $group -> clock_port]} {
      foreach edge {rise fall} {
        set key [list $port $clock_port $edge]
        if {![dict exists $reset_arcs $key]} {
          error "model: no path from $port to the $clock_port domain at $edge"
        }
        if {![regsub "(${edge}_constraint\\(scalar\\) \\x7b\\s*values\\(\")\[-0-9.\]+" $group [format "\\1%.5f" [dict get $reset_arcs $key]] group]} {
          error "model: no $edge constraint of $port to $clock_port"
        }
        puts "model: $port to $clock_port, $edge setup [format %.2f [dict get $reset_arcs $key]] ps"
        dict unset reset_arcs $key
      }
    }
    append rewritten "      timing() \{" $group
  }
  set text [string replace $text $start $end $rewritten]
}
if {[dict size $reset_arcs] > 0} {
  error "model: reset paths without an arc: [dict keys $reset_arcs]"
}

# write_timing_model keeps the late clock-to-output alone, so the early library moves each output's delay tables
# down by its early arrival less its late one, rise and fall apart. Early timing takes the low end of each pin's
# capacitance range, so every output is faster there, and the reset-gated ones start at another register.
if {$early} {
  set moved 0
  set largest {0.0 -}
  foreach port [lsort -dictionary [lmap port [all_outputs] {get_full_name $port}]] {
    set start [string first "    pin(\"$port\") \{" $text]
    set end [string first "\n    \}" $text $start]
    if {$start < 0 || $end < 0} {
      error "model: no pin group for $port"
    }
    set group [string range $text $start $end]
    # constant outputs have no arc
    if {![string match "*timing_type : rising_edge;*" $group]} continue
    foreach edge {rise fall} {
      set arrivals {}
      foreach delay {min max} {
        set path_ends [find_timing_paths -${edge}_to [get_ports $port] -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
        if {![llength $path_ends]} {
          error "model: no $delay path to $port at $edge"
        }
        dict set arrivals $delay [[lindex $path_ends 0] data_arrival_time]
      }
      set shift [expr {min(0.0, ([dict get $arrivals min] - [dict get $arrivals max]) * 1e12)}]
      if {![regexp -indices "cell_$edge\\(\[^)\]*\\) \\x7b\[^\}\]*values\\(\"(\[^\"\]*)\"" $group -> range]} {
        error "model: no cell_$edge table of $port"
      }
      set values [lmap value [split [string range $group {*}$range] ,] {format %.5f [expr {$value + $shift}]}]
      set group [string replace $group {*}$range [join $values ,]]
      if {$shift < [lindex $largest 0]} {
        set largest [list $shift $port]
      }
    }
    set text [string replace $text $start $end $group]
    incr moved
  }
  puts [format "model: %d outputs moved to their early clock-to-output, by up to %.2f ps (%s)" $moved {*}$largest]
}

# the cell area is the outline, not the sum of the cells inside it
set block [ord::get_db_block]
set die [$block getDieArea]
set outline_area [format %.3f [expr {[$block dbuToMicrons [$die dx]] * [$block dbuToMicrons [$die dy]]}]]
# write_timing_model gives no leakage, and leaves the area without its semicolon
set leakage_pw [format %.1f [expr {$leakage * 1e12}]]
if {![regexp {leakage_power_unit\s*:\s*1pW;} $text]} {
  error "model: the leakage unit is not 1pW"
}
if {![regsub {\n    area : [0-9.]+ *;?\n} $text "\n    area : $outline_area;\n    cell_leakage_power : $leakage_pw;\n" text]} {
  error "model: no area line in the written model"
}

set title "generated by make views from the final database, $process corner, mode func"
if {$early} {
  append title ", early clock-to-output for min analysis"
}
set model [open $library w]
puts $model "/* $title */"
puts -nonewline $model $text
close $model
