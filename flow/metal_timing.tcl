source flow/setup.tcl
source flow/corners.tcl
set ::clock_tree_built 1
load_corners

set stage [file tail $::env(STAGE_OUTPUT)]
set reports $::env(REPORTS_DIR)

# the sign-off command's extraction of the patched layout at both corners
proc read_signoff_parasitics {} {
  foreach corner {SS FF} {
    set spef $::env(METAL_PARASITICS)/$corner.spef
    if {![file readable $spef]} {
      error "no sign-off parasitics $spef for the timing stage"
    }
    read_spef -corner $corner $spef
  }
}

proc mode_summary {mode} {
  global reports stage
  puts [format "metal: %s setup WNS %.1f ps at SS and %.1f ps at FF, TNS %.1f ps, hold WNS %.1f ps at FF and %.1f ps at SS" \
    $mode [worst_slack -max -corner SS] [worst_slack -max -corner FF] [total_negative_slack -max] \
    [worst_slack -min -corner FF] [worst_slack -min -corner SS]]
  puts [format "metal: %s %d slew, %d capacitance and %d fanout violations" $mode \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
  write_reports $reports/${stage}_$mode.rpt [list \
    {report_checks -path_delay max -corner SS -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} -digits 1} \
    {report_checks -path_delay min -corner FF -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} -digits 1} \
    {report_check_types -max_slew -max_capacitance -max_fanout -digits 1} \
    {report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1}]
}

# the paths through the patch, by its new nets
proc patch_paths {mode} {
  global reports stage
  set pins {}
  foreach net [get_nets metal_net_*] {
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    error "the layout has no net of the patch"
  }
  write_reports $reports/${stage}_${mode}_patch.rpt [list \
    [list report_checks -path_delay max -corner SS -through $pins -group_path_count 10 -endpoint_path_count 1 \
       -fields {slew capacitance fanout} -digits 1] \
    [list report_checks -path_delay min -corner FF -through $pins -group_path_count 10 -endpoint_path_count 1 \
       -fields {slew capacitance fanout} -digits 1]]
  set setup [lindex [find_timing_paths -path_delay max -corner SS -through $pins] 0]
  set hold [lindex [find_timing_paths -path_delay min -corner FF -through $pins] 0]
  puts [format "metal: %s through the patch: setup slack %.1f ps at SS, hold slack %.1f ps at FF" $mode \
    [get_property $setup slack] [get_property $hold slack]]
}

# slews at every pin of the nets that the patch made or joined
proc patch_slews {mode} {
  global reports stage
  set channel [open $::env(METAL_PATCH_TCL)]
  set names {}
  foreach line [split [read $channel] \n] {
    if {[lindex $line 0] eq "metal_touched"} {
      set names [lrange $line 1 end]
    }
  }
  close $channel
  set nets [get_nets metal_net_*]
  foreach name $names {
    lappend nets [get_nets $name]
  }
  set commands {}
  foreach net $nets {
    foreach pin [get_pins -of_objects $net] {
      foreach corner {SS FF} {
        lappend commands [list report_slews -corner $corner $pin]
      }
    }
  }
  write_reports $reports/${stage}_${mode}_slews.rpt $commands
}

read_signoff_parasitics
mode_summary func
patch_paths func
patch_slews func

set_mode shift
read_sdc $::env(SHIFT_SDC_FILE)
read_signoff_parasitics
mode_summary shift
patch_paths shift
