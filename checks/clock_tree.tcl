# one corner and one mode a session; checks/clock_tree.py runs the sessions and judges them

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach library $::env(CHECK_LIBS) {
  read_liberty $library
}
read_def $::env(CHECK_DEF)
read_spef $::env(CHECK_SPEF)

proc emit {args} {
  puts "result\t[join $args \t]"
}

# clock-path slew limits as the constraints set them, sourced files included
# A later command on the same clock and edge replaces the earlier limit, as it does in the timer. A form that
# this reading does not know stops the session, so that no limit is judged from a line it has misread.
rename set_max_transition check_set_max_transition
proc set_max_transition {args} {
  set command "set_max_transition [join [lrange $args 0 end-1]] ..."
  set flags {}
  set values {}
  foreach word $args {
    if {[string match -* $word] && ![string is double -strict $word]} {
      lappend flags $word
    } else {
      lappend values $word
    }
  }
  set unknown [lmap flag $flags { if {$flag in {-clock_path -data_path -rise -fall}} continue; set flag }]
  if {[llength $values] != 2 || [llength $unknown] || ![string is double -strict [lindex $values 0]]
      || [lindex $values 0] <= 0} {
    emit sdc_error "cannot read the slew limit in: $command"
    error "cannot read the slew limit in: $command"
  }
  check_set_max_transition {*}$args

  lassign $values limit objects
  if {"-data_path" in $flags && "-clock_path" ni $flags} {
    return
  }
  set edges {rise fall}
  if {"-rise" in $flags || "-fall" in $flags} {
    set edges [lmap edge $edges { if {"-$edge" ni $flags} continue; set edge }]
  }
  sta::parse_clk_cell_port_args $objects clocks cells ports
  foreach clock $clocks {
    foreach edge $edges {
      dict set ::clock_path_limits [get_name $clock] $edge $limit
    }
  }
}
set ::clock_path_limits {}
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)

foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach edge {rise fall} {
    emit clock_limit $name $edge [expr {[dict exists $::clock_path_limits $name $edge] ? [dict get $::clock_path_limits $name $edge] : "none"}]
  }
}

proc is_macro {pin} {
  return [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]
}

# latency of a register's active edge: the arrival midway between early and late, less the edge's time
foreach clock [all_clocks] {
  set name [get_name $clock]
  lassign [lmap time [$clock waveform] { sta::time_sta_ui $time }] rise_time fall_time
  foreach {edge edge_time option} [list rise $rise_time -rise_clock fall $fall_time -fall_clock] {
    foreach pin [all_registers -clock_pins -edge_triggered $option $clock] {
      set early [get_property $pin arrival_min_$edge]
      set late [get_property $pin arrival_max_$edge]
      # a register that no edge reaches reads as an infinite arrival
      if {[catch {expr {abs($early) + abs($late)}} total] || $total > 1e20} {
        emit unclocked $name [get_full_name $pin]
        continue
      }
      set kind [expr {[is_macro $pin] ? "macro" : "register"}]
      emit latency $name $kind [get_full_name $pin] [expr {($early + $late) / 2 - $edge_time}] \
        [expr {$early - $edge_time}] [expr {$late - $edge_time}]
    }
  }
}

# a port's net, which the timer does not give for a top-level pin
proc source_net {source} {
  set net [get_nets -quiet -of_objects $source]
  if {$net ne "" && $net ne "NULL"} {
    return $net
  }
  set bterm [[ord::get_db_block] findBTerm [get_full_name $source]]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "clock source [get_full_name $source] has no net"
  }
  return [get_nets [[$bterm getNet] getName]]
}

# the tree of each clock: from its source through every cell whose output is still a clock
set register_pins {}
foreach pin [all_registers -clock_pins] {
  dict set register_pins [get_full_name $pin] 1
}
set tree {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set nets {}
  foreach source [get_property $clock sources] {
    dict set tree [get_full_name $source] [list port $source [list $name]]
    lappend nets [source_net $source]
  }
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set key [get_full_name $net]
    if {[dict exists $seen $key]} {
      continue
    }
    dict set seen $key 1
    set reached {}
    foreach pin [get_pins -quiet -of_objects $net] {
      lappend reached $pin
      if {[get_property $pin direction] ne "input" || ![sta::is_clock $pin]} {
        continue
      }
      foreach output [get_pins -quiet -of_objects [$pin instance] -filter "direction == output"] {
        if {[sta::is_clock $output]} {
          lappend reached $output
          set next [get_nets -quiet -of_objects $output]
          if {$next ne "" && $next ne "NULL"} {
            lappend nets $next
          }
        }
      }
    }
    foreach pin $reached {
      set pin_name [get_full_name $pin]
      if {[dict exists $tree $pin_name]} {
        lassign [dict get $tree $pin_name] kind object clocks
        if {$name ni $clocks} {
          dict set tree $pin_name [list $kind $object [linsert $clocks end $name]]
        }
        continue
      }
      if {[is_macro $pin]} {
        set kind macro
      } elseif {[dict exists $register_pins $pin_name]} {
        set kind register
      } else {
        set kind [get_property [$pin instance] ref_name]
      }
      dict set tree $pin_name [list $kind $pin [list $name]]
    }
  }
}

# the slew at every pin of the trees, and any register clock pin that no tree reaches
dict for {pin_name entry} $tree {
  lassign $entry kind object clocks
  set rise [get_property $object slew_max_rise]
  set fall [get_property $object slew_max_fall]
  emit clock_pin $pin_name $kind [join $clocks ,] [expr {$rise eq "" ? "none" : $rise}] [expr {$fall eq "" ? "none" : $fall}]
}
dict for {pin_name present} $register_pins {
  if {![dict exists $tree $pin_name]} {
    emit untraced $pin_name
  }
}
