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

proc lib_cell_of {pin} {
  return [get_lib_cells -of_objects [get_cells -of_objects $pin]]
}

# the first cell up the clock net that is neither a buffer nor an inverter, or the clock port
proc branch_of {net} {
  global branches
  set name [get_full_name $net]
  if {[dict exists $branches $name]} {
    return [dict get $branches $name]
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    set port [get_ports -quiet -of_objects $net]
    if {[llength $driver] || [llength $port] != 1} {
      error "clock net $name has no single driver"
    }
    set branch "port [get_full_name $port]"
  } else {
    set cell [lib_cell_of $driver]
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      set input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
      set branch [branch_of [get_nets -of_objects $input]]
    } else {
      set branch "[get_full_name [get_cells -of_objects $driver]] ([get_name $cell])"
    }
  }
  dict set branches $name $branch
  return $branch
}
set branches {}

proc finite {value} {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return ""
  }
  return $value
}

# each register's latency midway between early and late, as the clock-tree check counts it
set listing [open $::env(REPORT_LISTING) w]
puts $listing [join {clock pin early late arrival driver branch} \t]
set arrivals {}
set macros 0
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  lassign [lmap time [$clock waveform] { sta::time_sta_ui $time }] rise_time fall_time
  foreach {edge edge_time option} [list rise $rise_time -rise_clock fall $fall_time -fall_clock] {
    foreach pin [all_registers -clock_pins -edge_triggered $option $clock] {
      if {[get_property [lib_cell_of $pin] is_memory]} {
        incr macros
        continue
      }
      set early [finite [get_property $pin arrival_min_$edge]]
      set late [finite [get_property $pin arrival_max_$edge]]
      if {$early eq "" || $late eq ""} {
        error "[get_full_name $pin] gets no $clock_name edge at $corner"
      }
      set early [expr {$early - $edge_time}]
      set late [expr {$late - $edge_time}]
      set arrival [expr {($early + $late) / 2}]
      set net [get_nets -of_objects $pin]
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      set branch [branch_of $net]
      puts $listing [join [list $clock_name [get_full_name $pin] [format %.1f $early] [format %.1f $late] [format %.1f $arrival] \
        [expr {[llength $driver] ? [get_full_name $driver] : "port"}] $branch] \t]
      dict lappend arrivals $clock_name $branch $arrival
    }
  }
}
close $listing

proc summary {clock count values label} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [format "%-8s %9d %8.1f %8.1f %8.1f %7.1f  %s" $clock $count $low $mean $high [expr {$high - $low}] $label]
}

# one row for each clock, then one for each branch, the latest first
set table [open $::env(REPORT_OUTPUT) w]
puts $table "clock arrivals at $corner, midway between early and late, in ps, of the registers ($macros macro clock pins left out)"
puts $table [format "%-8s %9s %8s %8s %8s %7s  %s" clock registers min mean max spread branch]
dict for {clock_name entries} $arrivals {
  set groups {}
  foreach {branch arrival} $entries {
    dict lappend groups $branch $arrival
  }
  set all [lmap {branch arrival} $entries { set arrival }]
  puts $table [summary $clock_name [llength $all] $all "all, in [dict size $groups] branches"]
  set rows [lmap branch [dict keys $groups] { list [tcl::mathfunc::max {*}[dict get $groups $branch]] $branch }]
  foreach row [lsort -real -decreasing -index 0 $rows] {
    set branch [lindex $row 1]
    set values [dict get $groups $branch]
    puts $table [summary $clock_name [llength $values] $values $branch]
  }
  puts "clock arrivals: [summary $clock_name [llength $all] $all all]"
}
close $table
