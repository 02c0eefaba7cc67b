set top $::env(DESIGN_TOP)
set output $::env(HANDOFF_OUTPUT)
set work $::env(IR_WORK)
set supply $::env(IR_SUPPLY_VOLTS)
set limit $::env(IR_LIMIT_PCT)
file mkdir $work

# typical corner, as the workload's power is taken
foreach library [concat $::env(TYPICAL_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $library
}
read_db $::env(HANDOFF_DATABASE)
read_spef $::env(HANDOFF_SPEF)
read_constraints $::env(HANDOFF_SDC)

# The solver takes each layer's resistance from the database, which holds the kit's values per
# square and per cut. No set_layer_rc is made here, because that would put the platform's
# estimation figures in their place. A layer without a value would be guessed by the solver.
set block [ord::get_db_block]
set resistances {}
set counting 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getName] eq "M1"} {
    set counting 1
  }
  if {$counting && [$layer getType] in {ROUTING CUT}} {
    if {[$layer getResistance] <= 0} {
      error "the database gives no resistance for [$layer getName]"
    }
    lappend resistances [$layer getName] [format %.4g [$layer getResistance]]
  }
  if {[$layer getName] eq $::env(MAX_ROUTING_LAYER)} {
    break
  }
}

# Workload activity as the sign-off run's power check recorded it, a line for each pin and port.
# Its own closing loop calls a timer command that the router lacks, so the values are read here
# and set with set_power_activity. Densities are per second there and per time unit here.
set activity_file $::env(IR_ACTIVITY)
set channel [open $activity_file]
set activity [dict create]
while {[gets $channel line] >= 0} {
  if {[regexp {^set\s} $line]} {
    if {![regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> name density duty]
        || ![string is double -strict $density] || ![string is double -strict $duty]} {
      error "$activity_file: cannot read the line '[string range $line 0 80]'"
    }
    dict set activity [subst -nocommands -novariables $name] [list $density $duty]
  }
}
close $channel
if {![dict size $activity]} {
  error "$activity_file holds no activity"
}
set seconds_per_unit [sta::time_ui_sta 1.0]
set matched 0
foreach {objects option} [list [get_pins -hierarchical *] -pins [get_ports *] -input_ports] {
  foreach object $objects {
    set name [string map {\\ {} / .} [get_full_name $object]]
    if {![dict exists $activity $name]} {
      continue
    }
    incr matched
    lassign [dict get $activity $name] density duty
    if {$option eq "-pins" || [get_property $object direction] eq "input"} {
      set_power_activity $option $object -density [expr {$density * $seconds_per_unit}] -duty $duty
    }
  }
}
if {$matched < 0.95 * [dict size $activity]} {
  error "only $matched of the [dict size $activity] pins and ports of $activity_file are in the design, so it is not this layout's"
}
tee -variable annotation {report_activity_annotation}
tee -variable power_text {report_power -digits 4}

# macros at the specification's figures, in place of their Liberty power
set units [expr {double([$block getDbUnitsPerMicron])}]
set macro_power $::env(IR_MACRO_MW)
set macro_total 0
set macros {}
set macro_names {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![dict exists $macro_power $master]} {
    error "no power given for macro $master"
  }
  set watts [expr {[dict get $macro_power $master] * 1e-3}]
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
  dict set macro_names [$inst getName] $master
  set macro_total [expr {$macro_total + $watts}]
  set box [$inst getBBox]
  lappend macros [list [$inst getName] $master [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}] \
    [expr {[$box xMax] / $units}] [expr {[$box yMax] / $units}]]
}
set die [$block getDieArea]
write_text $work/die.txt [format "%.3f,%.3f\n" [expr {[$die dx] / $units}] [expr {[$die dy] / $units}]]
set channel [open $work/macros.csv w]
puts $channel "instance,master,x_min,y_min,x_max,y_max"
foreach macro $macros {
  puts $channel [join $macro ,]
}
close $channel

# standard cells from the timer, without the macros' own Liberty power
regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $power_text -> internal switching leakage total
regexp -line {^Macro\s+\S+\s+\S+\s+\S+\s+(\S+)} $power_text -> macro_liberty
set cell_total [expr {$total - $macro_liberty}]
set power_total [expr {$cell_total + $macro_total}]

proc nearest_macro {x y} {
  set nearest ""
  set distance 1e9
  foreach macro $::macros {
    lassign $macro name master x_min y_min x_max y_max
    set dx [expr {max($x_min - $x, 0, $x - $x_max)}]
    set dy [expr {max($y_min - $y, 0, $y - $y_max)}]
    if {hypot($dx, $dy) < $distance} {
      set distance [expr {hypot($dx, $dy)}]
      set nearest $name
    }
  }
  return [list $nearest $distance]
}

# The net is fed at its block pins, which are the full M7 straps, as at sign-off without pads.
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
set rails {}
foreach net {VDD VSS} {
  set voltages $work/$net.voltage.csv
  tee -variable solver [list analyze_power_grid -net $net -voltage_file $voltages]
  if {![regexp -line {^Total power\s*:\s*(\S+)} $solver -> solved_power]} {
    error "no total power in the solution of $net"
  }
  if {abs($solved_power - $power_total) > 0.01 * $power_total} {
    error [format "the solver took %.2f mW for %s, the report %.2f mW" [expr {$solved_power * 1e3}] $net [expr {$power_total * 1e3}]]
  }

  # worst node, and worst standard-cell node, from the solver's own node voltages
  set channel [open $voltages]
  gets $channel
  set worst {-1}
  set worst_cell {-1}
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] instance terminal layer x y volts
    set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
    if {$drop > [lindex $worst 0]} {
      set worst [list $drop $instance $x $y]
    }
    if {$drop > [lindex $worst_cell 0] && ![dict exists $macro_names $instance]} {
      set worst_cell [list $drop $instance $x $y]
    }
  }
  close $channel
  if {[lindex $worst 0] < 0} {
    error "no node voltages for $net"
  }
  set places {}
  foreach place [list $worst $worst_cell] {
    lassign $place drop instance x y
    set inst [$block findInst $instance]
    set master [expr {$inst eq "NULL" ? "" : [[$inst getMaster] getName]}]
    lappend places [list [expr {$drop * 1e3}] [expr {100.0 * $drop / $supply}] $x $y $instance $master {*}[nearest_macro $x $y]]
  }
  dict set rails $net $places
}

# The sign-off figures are the judged ones. Its run must be of this layout, and its per-rail
# figures stand in the items of its ir check.
set json_file $::env(IR_SIGNOFF_REPORT)
set json [read_text $json_file]
if {![regexp {"[^"]*final\.def":\s*"([0-9a-f]{64})"} $json -> digest] || $digest ne $::env(IR_LAYOUT_DIGEST)} {
  error "$json_file is the sign-off of another layout than [file tail $::env(HANDOFF_DATABASE)]"
}
set signoff {}
foreach key {power_mw macro_power_mw ir_drop_mv ir_drop_pct} {
  if {![regexp "\"$key\":\\s*(\[-+0-9.eE\]+)" $json -> value]} {
    error "$json_file has no figure $key"
  }
  dict set signoff $key $value
}
if {![regexp {"text":\s*"([0-9.]+ mW on the run [^"]*)"} $json -> signoff_power_text]} {
  error "$json_file has no power total"
}
foreach net {VDD VSS} {
  if {![regexp "\"name\":\\s*\"drop/$net\",\\s*\"status\":\\s*\"(\\w+)\",\\s*\"text\":\\s*\"(\[0-9.\]+) % \[^\"\]* at (\[^\"\]*)\"" \
      $json -> status percent place]} {
    error "$json_file has no ir drop of $net"
  }
  dict set signoff $net [list [expr {$percent * $supply * 10.0}] $percent $status $place]
}

# report
set lines {}
lappend lines "Static IR drop of $top, [file tail $::env(HANDOFF_DATABASE)], typical corner at $supply V"
lappend lines ""
lappend lines [format "%-36s %10.2f mW" "standard cells, workload activity" [expr {$cell_total * 1e3}]]
lappend lines [format "%-36s %10.2f mW" "macros, specification" [expr {$macro_total * 1e3}]]
lappend lines [format "%-36s %10.2f mW" "total" [expr {$power_total * 1e3}]]
lappend lines [format "%-36s %10s" "limit" "$limit % ([format %.2f [expr {$supply * $limit * 10.0}]] mV)"]
lappend lines "activity: $activity_file, $matched of its [dict size $activity] pins and ports set"
lappend lines "layer resistances from the database (ohm per square or per cut): $resistances"
lappend lines ""
lappend lines [format "%-4s %-8s %8s %7s  %-7s %9s %8s  %s" rail node "drop mV" "drop %" result "x um" "y um" "instance, nearest macro"]
foreach {net places} $rails {
  foreach place $places label {worst cell} {
    lassign $place millivolts percent x y instance master nearest distance
    set result [expr {$percent <= $limit ? "within" : "over"}]
    lappend lines [format "%-4s %-8s %8.2f %7.3f  %-7s %9.3f %8.3f  %s (%s), %s at %.1f um" $net $label $millivolts $percent \
      $result $x $y $instance $master $nearest $distance]
  }
}
lappend lines ""
lappend lines "Sign-off, the judged figures: [file tail $json_file] of [file dirname $json_file]"
lappend lines [format "%-36s %10.2f mW, %s" "power" [dict get $signoff power_mw] $signoff_power_text]
lappend lines [format "%-36s %10.2f mW" "of which macros, Liberty and limits" [dict get $signoff macro_power_mw]]
lappend lines [format "%-36s %10.2f mV, %.3f %%" "ir_drop_mv, ir_drop_pct" [dict get $signoff ir_drop_mv] [dict get $signoff ir_drop_pct]]
lappend lines [format "%-4s %8s %7s %8s %8s  %s" rail "drop mV" "drop %" "flow mV" "flow/so" "sign-off place"]
foreach net {VDD VSS} {
  lassign [dict get $signoff $net] millivolts percent status place
  set flow [lindex [dict get $rails $net] 0 0]
  lappend lines [format "%-4s %8.2f %7.3f %8.2f %8.2f  %s, %s" $net $millivolts $percent $flow [expr {$flow / $millivolts}] $status $place]
}

# A rail more than 10% off the sign-off figure gets the two known causes, with this run's numbers.
foreach net {VDD VSS} {
  set ratio [expr {[lindex [dict get $rails $net] 0 0] / [lindex [dict get $signoff $net] 0]}]
  if {abs($ratio - 1.0) > 0.1} {
    lappend lines [format "note: %s differs from the sign-off by %+.0f %%. The router's solver spreads each macro's current evenly\
      over the M4 stripes of its supply pins and does not join them inside the macro, so the stripes above the last M6 strap\
      draw their share through the M5 straps alone, where the sign-off solver takes each macro's pin as one node. The\
      sign-off also takes each macro at its Liberty power plus the specification's figure (%.2f mW against %.2f mW here)." \
      $net [expr {100.0 * ($ratio - 1.0)}] [dict get $signoff macro_power_mw] [expr {$macro_total * 1e3}]]
  }
}
lappend lines ""
lappend lines "Standard-cell power by group, from the timer (W):"
foreach line [split [string trim $power_text \n] \n] {
  lappend lines "  $line"
}
lappend lines "Activity annotation:"
foreach line [split [string trim $annotation \n] \n] {
  lappend lines "  $line"
}
write_text $output "[join $lines \n]\n"

foreach {net places} $rails {
  lassign [lindex $places 0] millivolts percent x y instance master nearest
  lassign [dict get $signoff $net] signoff_millivolts signoff_percent
  puts [format "ir: %s worst drop %.2f mV, %.3f %% of %s V, %s the %s %% limit, at (%.2f, %.2f) um, %s; sign-off %.2f mV, %.3f %%" \
    $net $millivolts $percent $supply [expr {$percent <= $limit ? "within" : "over"}] $limit $x $y $instance \
    $signoff_millivolts $signoff_percent]
}
puts [format "ir: %.2f mW, of which %.2f mW in the macros; sign-off %.2f mW, of which %.2f mW in the macros" \
  [expr {$power_total * 1e3}] [expr {$macro_total * 1e3}] [dict get $signoff power_mw] [dict get $signoff macro_power_mw]]
