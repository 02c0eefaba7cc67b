# the stages from the clock tree on time setup at SS and hold at FF in one session
proc load_corners {} {
  global platform
  define_corners SS FF
  foreach library $::env(SLOW_LIBS) {
    read_liberty -corner SS $library
  }
  foreach library $::env(FAST_LIBS) {
    read_liberty -corner FF $library
  }

  # the macros have a typical view only, which serves both corners
  foreach library $::env(MACRO_LIBS) {
    read_liberty -corner SS $library
    read_liberty -corner FF $library
  }

  read_db $::env(STAGE_INPUT)
  read_sdc $::env(SDC_FILE)
  source $platform/setRC.tcl
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
  set_dont_use $::env(DONT_USE)
}

proc write_reports {file commands} {
  file delete $file
  foreach command $commands {
    tee -quiet -append -file $file $command
  }
}

# latency and skew of each clock at each corner
proc clock_reports {file} {
  set commands {}
  foreach corner {SS FF} {
    lappend commands [list report_clock_latency -corner $corner -digits 1]
    lappend commands [list report_clock_skew -setup -corner $corner -digits 1]
    lappend commands [list report_clock_skew -hold -corner $corner -digits 1]
  }
  write_reports $file $commands
}

# setup at SS and hold at FF, with the limits of the libraries and the constraints
proc timing_reports {file} {
  set commands {}
  foreach {corner delay} {SS max FF min} {
    lappend commands [list report_checks -path_delay $delay -corner $corner -group_path_count 5 \
      -format full_clock_expanded -fields {slew capacitance input_pin fanout} -digits 1]
  }
  lappend commands {report_worst_slack -max -digits 1}
  lappend commands {report_worst_slack -min -digits 1}
  lappend commands {report_tns -digits 1}
  lappend commands {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  lappend commands {report_design_area}
  write_reports $file $commands
}

proc slack_summary {stage} {
  puts [format "%s: setup WNS %.1f ps at SS, TNS %.1f ps, hold WNS %.1f ps at FF and %.1f ps at SS" $stage \
    [worst_slack -max -corner SS] [total_negative_slack -max] [worst_slack -min -corner FF] \
    [worst_slack -min -corner SS]]
}

proc latency_summary {stage} {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    puts [format "%s: %s mean register arrival %.1f ps at SS, %.1f ps at FF" $stage $name \
      [mean_clock_arrival $name SS] [mean_clock_arrival $name FF]]
  }
}

# Nets under case analysis (scan_en and scan_mode in func) get no repair, and their slews read as 0,
# yet sign-off holds them to the slew and load limits: the case is lifted for one repair_design.
proc repair_held_nets {ports} {
  unset_case_analysis [get_ports $ports]
  repair_design
  read_sdc $::env(SDC_FILE)
}

# The hold rounds of the shift mode hold scan_mode at 1, as it stays through a test. Its only paths
# run through the 16 scan_out gates to the ports, where this session takes the reference pin's latency
# early at the launch and late at the capture, 33 ps apart at FF with no reconvergence credit, and
# would pad them for 6 to 7 ps that the sign-off timing does not see: it gives them 42 ps of hold at
# FF (run 41). scan_en stays free, so its paths are repaired like any other.
proc hold_scan_mode {} {
  set_case_analysis 1 [get_ports scan_mode]
}

# Sign-off wants each port that switches to meet one buffer or inverter. The repairs leave most
# ports so, and a port that still meets logic or several cells gets a buffer of its own.
proc buffer_logic_ports {buffer} {
  set block [ord::get_db_block]
  set count 0
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set net [[$block findBTerm [get_full_name $port]] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [regexp {^(BUF|INV|HB)} [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
      continue
    }
    if {[get_property $port direction] eq "input"} {
      insert_buffer -buffer_cell $buffer -net [get_nets [$net getName]] \
        -buffer_name port_buffer_$count -net_name port_net_$count
    } else {
      insert_buffer -buffer_cell $buffer -load_pins [list $port] \
        -buffer_name port_buffer_$count -net_name port_net_$count
    }
    incr count
  }
  return $count
}

# the path kind that a hold buffer serves: a port at either end, else the pin that it ends on
proc hold_buffer_kind {inst} {
  set net [[$inst findITerm A] getNet]
  while {![llength [$net getBTerms]]} {
    set source ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set source [$iterm getInst]
      }
    }
    if {$source eq "" || ![regexp {^(BUF|HB)} [[$source getMaster] getName]]} {
      break
    }
    set net [[$source findITerm A] getNet]
  }
  if {[llength [$net getBTerms]]} {
    return port
  }
  set nets [list [[$inst findITerm Y] getNet]]
  set kind functional
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[llength [$net getBTerms]]} {
      return port
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set load [$iterm getInst]
      if {[string match hold* [$load getName]]} {
        lappend nets [[$load findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "SI"} {
        set kind scan_link
      }
    }
  }
  return $kind
}

# placed cells by kind, with the hold buffers by the path kind that they serve; the total leaves
# out taps and macros, as the sign-off count of placed cells does
proc cell_breakdown {stage {when ""}} {
  set counts [dict create]
  foreach kind {logic flip_flops clock_gates tree_buffers hold_scan_link hold_functional hold_port \
      port_buffers enable_tree repair_buffers taps ties macros} {
    dict set counts $kind 0
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set cell [$master getName]
    set name [$inst getName]
    if {[$master isBlock]} {
      set kind macros
    } elseif {[regexp {^(FILLER|DECAP)} $cell]} {
      continue
    } elseif {[string match TAPCELL* $cell]} {
      set kind taps
    } elseif {[string match TIE* $cell]} {
      set kind ties
    } elseif {[string match ICG* $cell]} {
      set kind clock_gates
    } elseif {[$master isSequential]} {
      set kind flip_flops
    } elseif {[regexp {^(clkbuf|clkload|macro_clock_)} $name]} {
      set kind tree_buffers
    } elseif {[regexp {^hold[0-9]+$} $name]} {
      set kind hold_[hold_buffer_kind $inst]
    } elseif {[regexp {^(input|output|output_buffer_|port_buffer_)[0-9]+$} $name]} {
      set kind port_buffers
    } elseif {[regexp {^scan_en_(leaf|branch)_[0-9]+$} $name]} {
      set kind enable_tree
    } elseif {[regexp {^(BUF|HB)} $cell]} {
      set kind repair_buffers
    } else {
      set kind logic
    }
    dict incr counts $kind
  }
  set total 0
  set line {}
  dict for {kind count} $counts {
    if {$kind ni {macros taps}} {
      incr total $count
    }
    lappend line "$kind $count"
  }
  puts "$stage: cells$when $total: [join $line {, }]"
}

# Endpoints under the hold margin at SS and FF before a repair, with the path kind, the slack and
# the launch-to-capture skew, one line each for the buffer census of the run records.
proc hold_census {file margin} {
  set out [open $file w]
  puts $out "corner\tendpoint\tstartpoint\tkind\tslack_ps\tskew_ps\tcells_between"
  foreach corner {FF SS} {
    foreach path_end [find_timing_paths -path_delay min -corner $corner -slack_max $margin \
        -group_path_count 1000000 -endpoint_path_count 1] {
      set start [get_property $path_end startpoint]
      set end [get_property $path_end endpoint]
      set start_name [get_full_name $start]
      set end_name [get_full_name $end]
      set cells 0
      foreach point [lrange [get_property $path_end points] 1 end-1] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output"
            && ![regexp {^(BUF|HB|INV)} [get_property [get_cells -of_objects $pin] ref_name]]} {
          incr cells
        }
      }
      if {[get_property $start is_port] || [get_property $end is_port]} {
        set kind port
      } elseif {[string match */SI $end_name]} {
        set kind scan_link
      } elseif {$cells == 0} {
        set kind register_to_register
      } else {
        set kind through_logic
      }
      puts $out [format "%s\t%s\t%s\t%s\t%.1f\t%.1f\t%d" $corner $end_name $start_name $kind \
        [expr {[$path_end slack] * 1e12}] [expr {[$path_end clk_skew] * 1e12}] $cells]
    }
  }
  close $out
}

# names of the cells that a repair added, for the census
proc added_cells {file before} {
  set out [open $file w]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $before [$inst getName]]} {
      puts $out [$inst getName]
      incr count
    }
  }
  close $out
  return $count
}

proc cell_names {} {
  set names [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}
