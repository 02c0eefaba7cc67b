foreach library $::env(DIAGNOSIS_LIBS) {
  read_liberty $library
}
read_verilog $::env(DIAGNOSIS_NETLIST)
link_design $::env(DESIGN_TOP)
read_spef $::env(DIAGNOSIS_SPEF)
read_sdc $::env(DIAGNOSIS_SDC)

# laypnr's set_joint_inputs 0, as the hand-off models are written
set timer $::env(DIAGNOSIS_TIMER)
if {$::env(DIAGNOSIS_INPUTS) eq "one by one"} {
  source $::env(HANDOFF_MODEL_SCRIPT)
  time_as_signoff_timer
}

set port [get_ports $::env(DIAGNOSIS_PORT)]
set path [find_timing_paths -from $port -path_delay min]
if {[llength $path] != 1} {
  error "no hold path from $::env(DIAGNOSIS_PORT)"
}
# the path's points are read before any report, which frees them
set points [lmap point [get_property $path points] {
  list [get_property $point pin] [get_property $point arrival]
}]
puts [format "diagnosis: %s: %s hold slack %.2f ps, arrival %.2f ps" $timer $::env(DIAGNOSIS_PORT) \
  [get_property $path slack] [lindex $points end 1]]

# each gate's delay on the path, and its arcs from the input that the path takes
sta::redirect_file_begin $::env(DIAGNOSIS_OUTPUT)
puts "== $timer"
report_checks -from $port -path_delay min -fields {slew cap input_pins} -digits 2
set stages [open $::env(DIAGNOSIS_STAGES) w]
set gates 0
foreach previous [lrange $points 0 end-1] point [lrange $points 1 end] {
  lassign $previous input input_arrival
  lassign $point output output_arrival
  if {[get_property $output direction] ne "output"} {
    continue
  }
  set cell [get_cells -quiet -of_objects $output]
  if {![llength $cell]} {
    continue
  }
  puts $stages [format "%s\t%s\t%.2f" [get_full_name $output] [get_property $cell ref_name] [expr {$output_arrival - $input_arrival}]]
  report_edges -from $input -to $output
  incr gates
}
close $stages
sta::redirect_file_end
if {!$gates} {
  error "the hold path from $::env(DIAGNOSIS_PORT) passes no gate"
}
