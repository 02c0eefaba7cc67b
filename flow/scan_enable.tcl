foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach library $::env(REPORT_LIBS) {
  read_liberty $library
}
read_verilog $::env(REPORT_NETLIST)
link_design $::env(DESIGN_TOP)
read_spef $::env(REPORT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)

set corner $::env(REPORT_CORNER)
set mode $::env(REPORT_MODE)
set report [open $::env(REPORT_OUTPUT) w]
puts $report [join {mode corner port check budget_clock register_clock end ends worst_slack_ps worst_end shortest_ps longest_ps} \t]
close [open $::env(REPORT_PATHS) w]

proc ps {time} {
  return [format %.2f $time]
}

# the kind of pin that a path from the port ends at
proc end_kind {pin} {
  if {[get_property $pin is_port]} {
    return "output port"
  }
  set cell [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]
  set name [get_name $pin]
  if {[string match ICG* $cell]} {
    return "clock gate $name"
  }
  return "register $name"
}

# every timed end of each port by the clock of its budget and of its register, with the worst slack
# and the delay from the port to each end, which leaves out the budget and the driving cell's delay
foreach port $::env(REPORT_PORTS) {
  set total 0
  foreach {check delay} {setup max hold min} {
    set ends [find_timing_paths -from [get_ports $port] -path_delay $delay -group_path_count 1000000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint]
    set groups {}
    foreach end $ends {
      set points [get_property $end points]
      set start [get_property [lindex $points 0] arrival]
      set arrival [get_property [lindex $points end] arrival]
      set pin [get_property [lindex $points end] pin]
      set key [list [end_kind $pin] [get_name [get_property $end startpoint_clock]] \
        [get_name [get_property $end endpoint_clock]]]
      set slack [get_property $end slack]
      set insertion [expr {$arrival - $start}]
      if {![dict exists $groups $key]} {
        dict set groups $key [list 0 $slack [get_full_name $pin] $insertion $insertion]
      }
      lassign [dict get $groups $key] count worst worst_pin shortest longest
      if {$slack < $worst} {
        set worst $slack
        set worst_pin [get_full_name $pin]
      }
      dict set groups $key [list [incr count] $worst $worst_pin \
        [expr {min($shortest, $insertion)}] [expr {max($longest, $insertion)}]]
    }
    incr total [llength $ends]
    dict for {key value} $groups {
      lassign $key kind launch capture
      lassign $value count worst worst_pin shortest longest
      puts $report [join [list $mode $corner $port $check $launch $capture $kind $count [ps $worst] $worst_pin \
        [ps $shortest] [ps $longest]] \t]
    }
  }
  puts "scan enable: $mode $corner $port: $total timed path ends"
  if {$total == 0} {
    puts $report [join [list $mode $corner $port - - - - 0 - - - -] \t]
  }
}

# the worst path of each check from the first port, as the timer gives it
set first [lindex $::env(REPORT_PORTS) 0]
foreach delay {max min} {
  set paths [open $::env(REPORT_PATHS) a]
  puts $paths "== $mode $corner $first $delay"
  close $paths
  if {[llength [find_timing_paths -from [get_ports $first] -path_delay $delay]]} {
    sta::redirect_file_append_begin $::env(REPORT_PATHS)
    report_checks -from [get_ports $first] -path_delay $delay -fields {slew cap} -digits 2
    sta::redirect_file_end
  } else {
    set paths [open $::env(REPORT_PATHS) a]
    puts $paths "no path\n"
    close $paths
  }
}
close $report
