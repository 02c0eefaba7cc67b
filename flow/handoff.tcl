set top $::env(DESIGN_TOP)
set step $::env(HANDOFF_STEP)
set output $::env(HANDOFF_OUTPUT)

# the macros have a typical view only, which serves every corner
proc corner_libraries {corner} {
  set variable [dict get {SS SLOW_LIBS TT TYPICAL_LIBS FF FAST_LIBS} $corner]
  return [concat $::env($variable) $::env(MACRO_LIBS)]
}

proc load_final {corners} {
  global timing_corners
  set timing_corners $corners
  define_corners {*}$corners
  foreach corner $corners {
    foreach library [corner_libraries $corner] {
      read_liberty -corner $corner $library
    }
  }
  read_db $::env(HANDOFF_DATABASE)
  read_spef $::env(HANDOFF_SPEF)

  # the timer builds its graph here, so that the corners' library warnings come before the constraints
  worst_slack -max
}

# the reader only warns of a pattern that matches nothing and drops the constraint
proc read_constraints {file} {
  tee -variable messages [list read_sdc $file]
  if {[regexp -nocase {warning} $messages]} {
    error "$file does not read cleanly"
  }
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

# setup at SS and hold at FF, over the design and at the ports
proc timing_figures {} {
  set figures {}
  foreach {delay corner} {max SS min FF} {
    dict set figures "$delay worst slack at $corner" [worst_slack -$delay -corner $corner]
    foreach {name points} [list inputs [list -from [all_inputs -no_clocks]] outputs [list -to [all_outputs]]] {
      set slacks [lmap path [find_timing_paths {*}$points -path_delay $delay -corner $corner] {
        get_property $path slack
      }]
      dict set figures "$delay worst slack from $name at $corner" [tcl::mathfunc::min {*}$slacks]
    }
  }
  dict set figures "max total negative slack" [total_negative_slack -max]
  return [dict map {name value} $figures { format %.2f $value }]
}

# the words of a procedure's result, with the timer's objects found again by name
proc constraint_words {value} {
  set words {}
  foreach word $value {
    if {[regexp {^_[0-9a-f]+_p_(Pin|Clock|Port)$} $word -> kind]} {
      set finder [dict get {Pin get_pins Clock get_clocks Port get_ports} $kind]
      lappend words "\[$finder {[get_full_name $word]}\]"
    } elseif {[string is double -strict $word] || [regexp {^[-\w]+$} $word]} {
      lappend words $word
    } else {
      lappend words "{$word}"
    }
  }
  if {[llength $words] == 1} {
    return [lindex $words 0]
  }
  return "\[list [join $words]\]"
}

proc dedent {text} {
  regexp {\n?([ \t]*)} $text -> indent
  regsub -all -line "^$indent" [string trim $text \n] {} text
  return $text
}

# One constraint file with its sourced constraint files written in place. A sourced helper script
# is run instead, and each variable set from one of its procedures is written with its value.
# A conditional block is written as its body where the condition holds, and left out elsewhere.
proc flat_constraints {text file} {
  set flat {}
  set command {}
  foreach line [split $text \n] {
    if {$command eq "" && [regexp {^\s*(#|$)} $line]} {
      append flat $line \n
      continue
    }
    append command $line \n
    if {[info complete $command]} {
      append flat [flat_command [string trimright $command] $file]
      set command {}
    }
  }
  if {$command ne ""} {
    error "$file ends inside a command"
  }
  return $flat
}

proc flat_command {command file} {
  global helper_procedures timing_corners
  set trimmed [string trim $command]

  if {[regexp {^source\s+(.+)$} $trimmed -> argument]} {
    info script $file
    set sourced [uplevel #0 [list subst $argument]]
    if {[file extension $sourced] eq ".sdc"} {
      return [flat_constraints [read_text $sourced] $sourced]
    }
    uplevel #0 [list source $sourced]
    foreach {match name} [regexp -all -inline -line {^\s*proc\s+([^\s:]+)\s} [read_text $sourced]] {
      lappend helper_procedures $name
    }
    return ""
  }

  if {[regexp {^set\s+(\S+)\s+\[(\S+)[^\]]*\]$} $trimmed -> name procedure]
      && [info exists helper_procedures] && $procedure in $helper_procedures} {
    set value [uplevel #0 $trimmed]
    set call [string range $trimmed [string first {[} $trimmed] end]
    return "# $call on the routed design at [join $timing_corners { and }]\nset $name [constraint_words $value]\n"
  }

  if {[regexp {^if\s} $trimmed] && ![catch {llength $trimmed} count] && $count == 3} {
    if {[uplevel #0 [list expr [lindex $trimmed 1]]]} {
      return [flat_constraints [dedent [lindex $trimmed 2]] $file]
    }
    return ""
  }

  return "$command\n"
}

switch $step {
  abstract {
    read_db $::env(HANDOFF_DATABASE)
    write_abstract_lef -bloat_occupied_layers $output.full

    # The cells' implant layers come out as obstructions too: only the routing layers up to the
    # top one are kept, since the chip level routes on those alone.
    set routing {}
    foreach layer [[ord::get_db_tech] getLayers] {
      if {[$layer getType] eq "ROUTING"} {
        lappend routing [$layer getName]
      }
      if {[$layer getName] eq $::env(MAX_ROUTING_LAYER)} {
        break
      }
    }
    set abstract {}
    set keep 1
    set obstruction 0
    foreach line [split [string trimright [read_text $output.full]] \n] {
      if {[regexp {^\s*OBS\s*$} $line]} {
        set obstruction 1
      } elseif {[regexp {^\s*END\s*$} $line]} {
        set obstruction 0
        set keep 1
      } elseif {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
        set keep [expr {!$obstruction || $layer in $routing}]
        if {!$obstruction && !$keep} {
          error "pin shape on $layer"
        }
      }
      if {$keep} {
        append abstract $line \n
      }
    }
    write_text $output $abstract
    file delete $output.full
    puts "handoff: abstract of $top with obstructions on [join $routing {, }]"
  }

  constraints {
    load_final {SS FF}
    set ::clock_tree_built 1
    read_constraints $::env(HANDOFF_SDC)
    write_text $::env(HANDOFF_FIGURES) [timing_figures]

    set flat [flat_constraints [read_text $::env(HANDOFF_SDC)] $::env(HANDOFF_SDC)]
    regsub -all {\n{3,}} $flat "\n\n" flat
    write_text $output $flat
    puts "handoff: [file tail $output] from $::env(HANDOFF_SDC)"
  }

  recheck {
    # a fresh session has neither the helper nor the flow's variable, so the flat file must stand alone
    load_final {SS FF}
    read_constraints $::env(HANDOFF_SDC)
    set expected [read_text $::env(HANDOFF_FIGURES)]
    set report {}
    set differ 0
    dict for {name value} [timing_figures] {
      append report [format "%-36s %10s %10s\n" $name [dict get $expected $name] $value]
      if {$value != [dict get $expected $name]} {
        incr differ
      }
    }
    write_text $output [format "%-36s %10s %10s\n" figure source flat]$report
    puts -nonewline $report
    if {$differ} {
      error "$differ figures of [file tail $::env(HANDOFF_SDC)] differ from those of its sources"
    }
    puts "handoff: [file tail $::env(HANDOFF_SDC)] times the routed design exactly as its sources do"
  }

  model {
    set corner $::env(HANDOFF_CORNER)
    load_final [list $corner]
    read_constraints $::env(HANDOFF_SDC)
    # the chip level times the model with the sign-off timer, so the model's delays are that timer's
    if {$::env(HANDOFF_MODEL_SCRIPT) ne ""} {
      source $::env(HANDOFF_MODEL_SCRIPT)
      time_as_signoff_timer
    }
    write_timing_model -library_name ${top}_$corner -cell_name $top $output
    puts "handoff: [file tail $output] at $corner"
  }

  ir {
    source [file join [file dirname [info script]] ir_report.tcl]
  }

  default {
    error "unknown step $step"
  }
}
