set platform $::env(PLATFORM_DIR)
set top $::env(DESIGN_TOP)

# macro keep-out, shared by the macro row, the row cutting and the macro grid
set macro_halo_x 1.08
set macro_halo_y 1.08

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc load_design {} {
  global platform top
  set first [expr {$::env(STAGE_INPUT) eq ""}]
  if {$first} {
    foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
      read_lef $lef
    }
  }
  foreach library [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $library
  }
  if {$first} {
    read_verilog $::env(SYNTH_NETLIST)
    link_design $top

    # linking joins a kept module's names with a slash, which DEF and SPEF read as a hierarchy that the
    # flat database lacks, and repairs name new cells after the module, so its cells move to the top
    # module and take the dot that synthesis puts between the other levels
    set block [ord::get_db_block]
    set top_module [$block getTopModule]
    foreach inst [$block getInsts] {
      if {[$inst getModule] ne $top_module} {
        $top_module addInst $inst
      }
    }
    foreach object [concat [$block getInsts] [$block getNets]] {
      set name [$object getName]
      if {[string first / $name] >= 0 && ![$object rename [string map {\\/ . / .} $name]]} {
        error "$name cannot be renamed without a slash"
      }
    }
  } else {
    read_db $::env(STAGE_INPUT)
  }

  # the reader only warns of a pattern that matches nothing and drops the constraint, so any warning stops the stage
  tee -variable sdc_messages [list read_sdc $::env(SDC_FILE)]
  if {[regexp -nocase {warning} $sdc_messages]} {
    error "$::env(SDC_FILE) does not read cleanly"
  }
  source $platform/setRC.tcl
  set_dont_use $::env(DONT_USE)
}

proc connect_supplies {} {
  add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
  global_connect
}

# The sign-off reader loads the kit's nine-layer LEF and refuses a rule that names no M8 or M9
# (ODB-0387), so a DEF for sign-off leaves the clock rule out. Its widths are the defaults, so the
# wires stay as drawn.
proc write_signoff_def {def} {
  write_def $def
  set channel [open $def]
  set text [read $channel]
  close $channel
  regsub {\nNONDEFAULTRULES \d+ ;\n.*?\nEND NONDEFAULTRULES\n} $text "\n" text
  regsub -all {\s+\+ NONDEFAULTRULE \S+} $text {} text
  if {[string first NONDEFAULTRULE $text] >= 0} {
    error "the clock rule is still named in $def"
  }
  set channel [open $def w]
  puts -nonewline $channel $text
  close $channel
}

proc save_design {} {
  set stage $::env(STAGE_OUTPUT)
  write_db $stage.odb
  write_def $stage.def
}

# the macros of the row, found by master and by the generate names of the buffer
proc find_macros {} {
  set script {}
  set data {}
  set flags {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set name [$inst getName]
    set bank ""
    set slot ""
    regexp {g_bank[^0-9]{0,2}(\d+)} $name -> bank
    regexp {g_slot[^0-9]{0,2}(\d+)} $name -> slot
    switch -- [$master getName] {
      fakeram_256x64 {
        if {[string match *u_script_ram* $name]} {
          lappend script $inst
        } elseif {$bank ne "" && $slot ne "" && [string match *u_buffer_data* $name]} {
          dict set data $slot $bank $inst
        } else {
          error "macro $name is neither the script memory nor a buffer data macro"
        }
      }
      fakeram7_256x34 {
        if {$bank ne "" && [string match *u_buffer_flags* $name]} {
          dict set flags $bank $inst
        } else {
          error "macro $name is not a buffer flag macro"
        }
      }
      default {
        error "unexpected macro $name of [$master getName]"
      }
    }
  }

  if {[llength $script] != 1} {
    error "found [llength $script] script memories, expected 1"
  }
  foreach slot {0 1 2 3} {
    foreach bank {0 1} {
      if {![dict exists $data $slot $bank]} {
        error "no buffer data macro for slot $slot, bank $bank"
      }
    }
  }
  foreach bank {0 1} {
    if {![dict exists $flags $bank]} {
      error "no buffer flag macro for bank $bank"
    }
  }
  if {[dict size $data] != 4 || [dict size $flags] != 2} {
    error "buffer macros outside slots 0 to 3 and banks 0 and 1"
  }
  return [dict create script [lindex $script 0] data $data flags $flags]
}

# Setup endpoints under a slack at SS, with the kind and unit of each end, the logic depth and the
# split of the path's delay between cells and wires, one line each for the class tables of the run
# records (flow/path_classes.py).
proc setup_census {file limit} {
  set out [open $file w]
  puts $out "slack_ps\tstartpoint\tendpoint\tstart_kind\tend_kind\tstart_unit\tend_unit\tlogic_cells\tbuffers\tcell_ps\tnet_ps"
  foreach path_end [find_timing_paths -path_delay max -slack_max $limit -group_path_count 1000000 -endpoint_path_count 1] {
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set points [get_property $path_end points]
    set logic 0
    set buffers 0
    set cell_delay 0.0
    set net_delay 0.0
    set previous ""
    foreach point $points {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne ""} {
        lassign $previous previous_pin previous_arrival
        set step [expr {$arrival - $previous_arrival}]
        if {![get_property $pin is_port] && ![get_property $previous_pin is_port]
            && [get_property $pin direction] eq "output"
            && [get_full_name [get_cells -of_objects $pin]] eq [get_full_name [get_cells -of_objects $previous_pin]]} {
          set cell_delay [expr {$cell_delay + $step}]
          if {[regexp {^(BUF|HB|INV)} [get_property [get_cells -of_objects $pin] ref_name]]} {
            incr buffers
          } else {
            incr logic
          }
        } else {
          set net_delay [expr {$net_delay + $step}]
        }
      }
      set previous [list $pin $arrival]
    }
    set kinds {}
    set units {}
    foreach object [list $start $end] {
      set name [get_full_name $object]
      if {[get_property $object is_port]} {
        lappend kinds port
        lappend units port
        continue
      }
      set master [get_property [get_cells -of_objects $object] ref_name]
      if {[string match fakeram* $master]} {
        lappend kinds macro
      } elseif {[string match ICG* $master]} {
        lappend kinds gate
      } else {
        lappend kinds register
      }
      if {![regexp {^(u_[a-z_]+)} $name -> unit]} {
        set unit top
      }
      lappend units $unit
    }
    # the launch arc of a register or macro is clock to output, not logic
    if {![get_property $start is_port] && $logic > 0} {
      incr logic -1
    }
    puts $out [format "%.1f\t%s\t%s\t%s\t%s\t%s\t%s\t%d\t%d\t%.1f\t%.1f" [get_property $path_end slack] \
      [get_full_name $start] [get_full_name $end] {*}$kinds {*}$units $logic $buffers $cell_delay $net_delay]
  }
  close $out
}
