foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach library $::env(REPORT_LIBS) {
  read_liberty $library
}
read_verilog $::env(REPORT_NETLIST)
link_design $::env(DESIGN_TOP)
read_spef $::env(REPORT_SPEF)
read_sdc $::env(REPORT_SDC)

set corner $::env(REPORT_CORNER)
set check $::env(REPORT_CHECK)
set delay [dict get {setup max hold min} $check]

# the timer gives an unconstrained pin an infinite slack, which must not pass as a figure
proc slack_of {value place} {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    error "no $::check slack at $place at $::corner"
  }
  return $value
}

proc pins_of {instance pattern} {
  set pins {}
  foreach pin [get_pins -of_objects $instance] {
    if {[string match $pattern [get_property $pin lib_pin_name]]} {
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    error "[get_full_name $instance] has no pin $pattern"
  }
  return $pins
}

proc worst_at {pins} {
  set slacks [lmap pin $pins { slack_of [get_property $pin slack_$::delay] [get_full_name $pin] }]
  return [tcl::mathfunc::min {*}$slacks]
}

# the macros by their masters, each with the count that the design holds
set macros {}
foreach {master count} [string map {= " "} $::env(REPORT_MACROS)] {
  set found [get_cells -quiet -hierarchical -filter "ref_name == $master"]
  if {[llength $found] != $count} {
    error "$count macros of $master expected, [llength $found] found"
  }
  foreach cell $found {
    dict set macros [get_full_name $cell] $cell
  }
}

set table [open $::env(REPORT_OUTPUT) w]
puts $table "macro pins at $corner, worst $check slack in ps"
puts $table [format "%8s %8s %9s %8s %10s %9s  %s" address enable "write en" "data in" "read data" "gate ENA" macro]
set columns {}
foreach macro [lsort [dict keys $macros]] {
  set instance [dict get $macros $macro]
  set row {}
  foreach group {addr_in* ce_in we_in wd_in*} {
    lappend row [worst_at [pins_of $instance $group]]
  }

  set paths [find_timing_paths -from [pins_of $instance rd_out*] -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    error "no $check path from the read data of $macro"
  }
  lappend row [tcl::mathfunc::min {*}[lmap path $paths { slack_of [get_property $path slack] "the read data of $macro" }]]

  # the wrapper's clock gate stands beside its macro
  if {![regsub {u_macro$} $macro u_clock_gate.u_cell gate]} {
    error "$macro is not named as a wrapper's u_macro"
  }
  set gate_cell [get_cells -quiet [string map {[ \\[ ] \\]} $gate]]
  if {[llength $gate_cell] != 1} {
    error "no clock gate $gate for $macro"
  }
  lappend row [worst_at [pins_of $gate_cell ENA]]

  puts $table [format "%8.1f %8.1f %9.1f %8.1f %10.1f %9.1f  %s" {*}$row $macro]
  for {set column 0} {$column < [llength $row]} {incr column} {
    dict lappend columns $column [lindex $row $column]
  }
}
set worst [lmap column [dict keys $columns] { tcl::mathfunc::min {*}[dict get $columns $column] }]
set summary [format "%8.1f %8.1f %9.1f %8.1f %10.1f %9.1f  worst of %d macros" {*}$worst [dict size $macros]]
puts $table $summary
close $table
puts "macro pins: $corner $check $summary"
