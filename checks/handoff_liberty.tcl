# the timing models against the netlist's ports, and each corner's model against the flat block at that corner

set top $::env(DESIGN_TOP)
set step $::env(CHECK_STEP)
set views $::env(CHECK_VIEWS)
set work $::env(CHECK_WORK)
set failures 0

proc fail {message} {
  global failures
  puts "fail: $message"
  incr failures
}

proc read_text {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {file text} {
  set channel [open $file w]
  puts -nonewline $channel $text
  close $channel
}

# ports of the netlist, one bit a row
proc netlist_ports {netlist} {
  global declarations directions
  if {[regexp -all -line {^\s*module\s} $netlist] != 1} {
    fail "the netlist is not one flat module"
  }
  set declarations {}
  set directions {}
  foreach {match direction range name} [regexp -all -inline -line {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+)\s*;} $netlist] {
    dict set declarations $name "$direction $range$name;"
    if {[regexp {\[(\d+):(\d+)\]} $range -> high low]} {
      for {set bit $low} {$bit <= $high} {incr bit} {
        dict set directions "$name\[$bit\]" $direction
      }
    } else {
      dict set directions $name $direction
    }
  }
  if {![dict size $directions]} {
    fail "no ports found in the netlist"
  }
}

# The budgets count from a register's clock pin, which the model lacks. Setup paths start and
# end at that pin's late arrival, and hold paths at its early one.
proc reference_pins {constraints} {
  set pins {}
  foreach {match clock pin} [regexp -all -inline {\-clock\s+(\S+)\s+-reference_pin\s+\[get_pins\s+\{([^\}]*)\}\]} $constraints] {
    dict set pins $clock $pin
  }
  return $pins
}

proc clock_pin_arrival {pin min_max} {
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise $min_max]
  return [expr {[$path arrival] * 1e12}]
}

# worst setup and hold slack at every port that the constraints time
proc port_slacks {} {
  set slacks {}
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set setup [get_property $port slack_max]
    set hold [get_property $port slack_min]
    if {abs($setup) < 1e29 || abs($hold) < 1e29} {
      dict set slacks [get_full_name $port] [list $setup $hold]
    }
  }
  return $slacks
}

proc uncompared {name} {
  foreach pattern $::env(CHECK_UNCOMPARED) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set constraints [read_text $::env(CHECK_SDC)]

switch $step {
  ports {
    # each file reads on its own corner, and holds the design as one cell with the netlist's ports
    netlist_ports [read_text $views/$top.v]
    set corners $::env(CHECK_CORNERS)
    define_corners {*}$corners
    foreach corner $corners {
      set library ${top}_$corner
      if {[catch {read_liberty -corner $corner $views/$library.lib} message]} {
        fail "$library.lib does not read: $message"
        continue
      }
      if {[get_lib_cells -quiet $library/$top] eq ""} {
        fail "$library.lib has no cell $top"
        continue
      }
      set bits {}
      foreach pin [get_lib_pins $library/$top/*] {
        if {![$pin is_bus]} {
          dict set bits [get_full_name $pin] [get_property $pin direction]
        }
      }
      set wrong 0
      dict for {name direction} $directions {
        if {![dict exists $bits $name]} {
          fail "$library.lib lacks port $name"
          incr wrong
        } elseif {[dict get $bits $name] ne $direction} {
          fail "$library.lib gives $name as [dict get $bits $name], the netlist as $direction"
          incr wrong
        }
      }
      foreach name [dict keys $bits] {
        if {![dict exists $directions $name]} {
          fail "$library.lib has port $name, which the netlist lacks"
          incr wrong
        }
      }
      if {!$wrong} {
        puts "pass: $library.lib reads, with [dict size $bits] ports of the netlist's [dict size $directions], every direction equal"
      }
    }
  }

  flat {
    # the routed netlist with its parasitics and the constraints that the model was written from
    set corner $::env(CHECK_CORNER)
    foreach library $::env(CHECK_LIBS) {
      read_liberty $library
    }
    read_verilog $views/$top.v
    link_design $top
    read_spef $::env(CHECK_SPEF)
    with_output_to_variable messages [list read_sdc $::env(CHECK_SDC)]
    if {[regexp -nocase {warning} $messages]} {
      fail "[file tail $::env(CHECK_SDC)] does not read cleanly on the netlist"
    }

    set figures [dict create slacks [port_slacks]]
    dict for {clock pin} [reference_pins $constraints] {
      dict set figures reference $clock [list [clock_pin_arrival $pin max] [clock_pin_arrival $pin min]]
    }
    if {![dict exists $figures reference]} {
      fail "no reference pin in [file tail $::env(CHECK_SDC)]"
    }
    write_text $::env(CHECK_FIGURES) $figures
    dict for {clock arrivals} [dict get $figures reference] {
      puts [format "liberty: %s flat at %s, %s reference arrival %.1f ps late, %.1f ps early" $top $corner $clock {*}$arrivals]
    }
    puts "liberty: [dict size [dict get $figures slacks]] ports timed flat at $corner"
  }

  model {
    set corner $::env(CHECK_CORNER)
    set tolerance $::env(CHECK_TOLERANCE_PS)
    set flat [read_text $::env(CHECK_FIGURES)]
    netlist_ports [read_text $views/$top.v]

    # one corner's model alone in the session, under a top with the block as its one cell
    set library ${top}_$corner
    read_liberty $views/$library.lib
    set wrapper $work/liberty_top_$corner.v
    set lines [list "module liberty_top ([join [dict keys $declarations] {, }]);"]
    dict for {name declaration} $declarations {
      lappend lines "  $declaration"
    }
    set connections [lmap name [dict keys $declarations] { format {.%s(%s)} $name $name }]
    lappend lines "  $top u_block ([join $connections {, }]);" "endmodule"
    write_text $wrapper "[join $lines \n]\n"
    read_verilog $wrapper
    link_design liberty_top

    # The same constraints, with each reference pin replaced by virtual clocks that arrive when the
    # flat block's reference pin does. An ideal clock's -max latency launches setup and its -min
    # latency captures it, so outputs get a second clock with the two swapped. The model's setup and
    # hold arcs already hold the block's derates, and its delay arcs take the design-wide delay
    # derates here as a chip level gives them. Derates of the block's own cells and of checks are
    # left out.
    set model_constraints {}
    set references {}
    set derates 0
    foreach line [split $constraints \n] {
      if {[regexp {^\s*set_timing_derate\s} $line]} {
        if {[regexp {\[|-cell_check} $line]} {
          continue
        }
        incr derates
      }
      if {[regexp {^\s*set\s+(\w+)\s+\[list\s+-clock\s+(\S+)\s+-reference_pin} $line -> variable clock]} {
        dict set references $variable $clock
      }
      set suffix [expr {[regexp {^\s*set_output_delay\s} $line] ? "_at_reference_output" : "_at_reference"}]
      dict for {variable clock} $references {
        regsub -all "\\{\\*\\}\\\$$variable\\y" $line "-clock $clock$suffix" line
      }
      regsub -all {\-clock\s+(\S+)\s+-reference_pin\s+\[get_pins\s+\{[^\}]*\}\]} $line "-clock \\1$suffix" line
      append model_constraints $line \n
      if {[regexp {^\s*set_propagated_clock\s} $line]} {
        dict for {clock arrivals} [dict get $flat reference] {
          lassign $arrivals late early
          foreach {name maximum minimum} [list ${clock}_at_reference $late $early ${clock}_at_reference_output $early $late] {
            append model_constraints "create_clock -name $name -period \[get_property \[get_clocks $clock\] period\]\n"
            append model_constraints "set_clock_latency -max $maximum \[get_clocks $name\]\n"
            append model_constraints "set_clock_latency -min $minimum \[get_clocks $name\]\n"
          }
        }
      }
    }
    if {!$derates} {
      fail "[file tail $::env(CHECK_SDC)] has no design-wide delay derate for the model"
    }
    write_text $work/liberty_model_$corner.sdc $model_constraints
    with_output_to_variable messages [list read_sdc $work/liberty_model_$corner.sdc]
    if {[regexp -nocase {warning} $messages]} {
      fail "the model's constraints do not read cleanly"
    }

    set flat_slacks [dict get $flat slacks]
    set model_slacks [port_slacks]
    set report [list [format "%-22s %-6s %10s %10s %8s" port check flat model "model-flat"]]
    set compared 0
    set worst {setup {} hold {}}
    set skipped 0
    foreach name [lsort -dictionary [dict keys $flat_slacks]] {
      if {[uncompared $name]} {
        incr skipped
        continue
      }
      if {![dict exists $model_slacks $name]} {
        fail "$name is timed flat but not through $library.lib at $corner"
        continue
      }
      foreach check {setup hold} flat_value [dict get $flat_slacks $name] model_value [dict get $model_slacks $name] {
        if {abs($flat_value) > 1e29 && abs($model_value) > 1e29} {
          continue
        }
        if {abs($flat_value) > 1e29 || abs($model_value) > 1e29} {
          fail "$name has a $check path only [expr {abs($flat_value) > 1e29 ? {through the model} : {flat}}] at $corner"
          continue
        }
        set difference [expr {$model_value - $flat_value}]
        incr compared
        if {[dict get $worst $check] eq "" || abs($difference) > abs([lindex [dict get $worst $check] 1])} {
          dict set worst $check [list $name $difference $flat_value $model_value]
        }
        lappend report [format "%-22s %-6s %10.1f %10.1f %8.1f" $name $check $flat_value $model_value $difference]
        if {abs($difference) > $tolerance} {
          fail [format "%s %s slack at %s is %.1f ps flat and %.1f ps through the model" $name $check $corner $flat_value $model_value]
        }
      }
    }
    foreach name [dict keys $model_slacks] {
      if {![dict exists $flat_slacks $name] && ![uncompared $name]} {
        fail "$name is timed through $library.lib but not flat at $corner"
      }
    }
    write_text $::env(CHECK_REPORT) "[join $report \n]\n"
    foreach check {setup hold} {
      if {[dict get $worst $check] ne ""} {
        lassign [dict get $worst $check] name difference flat_value model_value
        puts [format "arc: %s %-5s worst difference %6.1f ps at %s (flat %.1f, model %.1f)" $corner $check $difference $name $flat_value $model_value]
      }
    }
    if {!$failures} {
      puts "pass: $library.lib gives every port's setup and hold slack within $tolerance ps of the flat block at $corner ($compared checks, $skipped ports left out)"
    }
  }

  default {
    error "unknown step $step"
  }
}

if {$failures} {
  exit 1
}
puts "liberty: $step [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : $::env(CHECK_CORNERS)}] checked"
