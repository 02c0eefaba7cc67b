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

# a buffer at each output that a gate drives, such as scan_out, which buffer_ports passed over as constant
proc buffer_bare_outputs {buffer} {
  set count 0
  foreach port [all_outputs] {
    set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
    set net [$bterm getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT" && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        insert_buffer -buffer_cell $buffer -net [get_nets [$net getName]] \
          -buffer_name output_buffer_$count -net_name output_net_$count
        incr count
      }
    }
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
      port_buffers repair_buffers taps ties macros} {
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
    } elseif {[regexp {^(input|output|output_buffer_)[0-9]+$} $name]} {
      set kind port_buffers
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
