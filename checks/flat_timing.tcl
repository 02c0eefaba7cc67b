# One session of the flat chip-level timing: one corner and one mode, the block alone or the flat top
# of its copies. checks/flat_timing.py writes the top, runs the sessions and judges them; every figure
# leaves this session as a 'result' line, tab-separated, in the form that the judge reads.
#
# FLAT_ROLE    alone (the block under its own constraints), flat (the top), paths (the block alone,
#              only the hold paths named in FLAT_PATHS) or model (the top with the hand-off timing
#              model in place of each copy's netlist)
# FLAT_LIBS, FLAT_LEFS, FLAT_NETLISTS, FLAT_TOP, FLAT_SPEFS (pairs of instance path and file; an
# empty path reads the file at the top: the flat top's copies come with their names already under
# their instance paths, since the timer reads the top flat), FLAT_SDC, FLAT_ROOT (the folder the SDC is read from),
# FLAT_MODE, FLAT_CORNER, FLAT_COPIES (flat: instance names), FLAT_CLOCK_LOADS (pairs of clock port
# and the load pin of its net inside the block), FLAT_TREE_TEMPLATE and FLAT_TREE_SPEF (flat: the
# tree nets' parasitics with a stated leaf wire load to be found), FLAT_SLEW_TARGETS (flat: pairs of
# clock port and slew in ps), FLAT_PATH_COUNT, FLAT_PATHS (paths: a file of start and end pins),
# FLAT_FAULT, FLAT_FAULT_PIN, FLAT_FAULT_PORT (self-test only: a fault planted on purpose), and for
# the model: FLAT_MODEL_SDCS (pairs of copy and its constraints, with the reference pins replaced by
# virtual clocks) and FLAT_LEAF_LOADS (the flat session's leaf wire loads).

proc emit {args} {
  puts "result\t[join [lmap word $args { string map {\t { } \n { }} $word }] \t]"
}
proc env_or {name default} {
  if {[info exists ::env($name)]} { return $::env($name) }
  return $default
}
proc ps {seconds} { format %.4f [expr {$seconds * 1e12}] }

set role $::env(FLAT_ROLE)
set fault [env_or FLAT_FAULT ""]
set copies [env_or FLAT_COPIES ""]
emit session $role $::env(FLAT_CORNER) $::env(FLAT_MODE) [llength $copies]

# the kit's Liberty holds timing groups on output pins, which the timer reports and skips
suppress_message STA 1212
foreach lef $::env(FLAT_LEFS) {
  if {![file readable $lef]} { error "missing LEF $lef" }
  read_lef $lef
}
foreach library $::env(FLAT_LIBS) {
  if {![file readable $library]} { error "missing library $library" }
  read_liberty $library
}
foreach netlist $::env(FLAT_NETLISTS) {
  if {![file readable $netlist]} { error "missing netlist $netlist" }
  read_verilog $netlist
}
link_design $::env(FLAT_TOP)
foreach {path spef} $::env(FLAT_SPEFS) {
  if {![file readable $spef]} { error "missing parasitics $spef" }
  if {$path eq ""} {
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
}

# The constraints. The block alone reads its own files. The top reads the hand-off constraints once
# for each copy, with its names taken to the copy: ports to the top ports of that copy, pins to the
# copy's pins, and the clock ports to the chip clock ports. The clocks are created once.
set ::clock_tree_built 1
set clock_ports [dict keys [env_or FLAT_CLOCK_LOADS ""]]
if {$role in {flat model}} {
  foreach command {get_ports get_pins all_inputs all_outputs create_clock} {
    rename $command real_$command
  }
  proc copy_pattern {pattern} {
    if {$pattern in $::clock_ports} { return $pattern }
    return "${::copy}_$pattern"
  }
  proc get_ports {args} {
    set patterns [lindex $args end]
    set mapped [lmap pattern $patterns { copy_pattern $pattern }]
    set found [real_get_ports {*}[lrange $args 0 end-1] $mapped]
    if {[llength $found] == 0} { error "get_ports $patterns matches no port of $::copy" }
    return $found
  }
  proc get_pins {args} {
    set patterns [lindex $args end]
    set found [real_get_pins {*}[lrange $args 0 end-1] [lmap pattern $patterns { string cat $::copy / $pattern }]]
    if {[llength $found] == 0} { error "get_pins $patterns matches no pin of $::copy" }
    return $found
  }
  proc copy_ports {direction} {
    set found {}
    foreach port [real_get_ports "${::copy}_*"] {
      if {[get_property $port direction] eq $direction} { lappend found $port }
    }
    if {$direction eq "input" && $::copy eq [lindex $::copies 0]} {
      lappend found {*}[real_get_ports $::clock_ports]
    }
    return $found
  }
  proc all_inputs {args} { return [copy_ports input] }
  proc all_outputs {args} { return [copy_ports output] }
  # the chip clocks once; the model comparison's virtual clocks, which name their copy, for every copy
  proc create_clock {args} {
    set name [lindex $args [expr {[lsearch -exact $args -name] + 1}]]
    if {$::copy eq [lindex $::copies 0] || [string match "${::copy}_*_at_reference*" $name]} { real_create_clock {*}$args }
  }
  set here [pwd]
  cd $::env(FLAT_ROOT)
  foreach ::copy $copies {
    source [expr {$role eq "model" ? [dict get $::env(FLAT_MODEL_SDCS) $::copy] : $::env(FLAT_SDC)}]
  }
  cd $here
  foreach command {get_ports get_pins all_inputs all_outputs create_clock} {
    rename $command {}
    rename real_$command $command
  }
} else {
  set here [pwd]
  cd $::env(FLAT_ROOT)
  source $::env(FLAT_SDC)
  cd $here
}

# the sign-off command's settings: propagated clocks, on-chip variation with the constraints' derates,
# clock reconvergence pessimism removal, recovery and removal, and gated clock checks. Each input of a
# gate is timed on its own, which is the timer's own way.
foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_crpr_enabled 1
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# planted faults of the self-test
switch -- $fault {
  no_hold_uncertainty { set_clock_uncertainty -hold 0 [all_clocks] }
  no_early_derate { set_timing_derate -early -cell_delay 1.0; set_timing_derate -early -net_delay 1.0 }
  no_crpr { sta::set_crpr_enabled 0 }
  unclocked {
    set pin [env_or FLAT_FAULT_PIN ""]
    set_case_analysis 0 [get_pins [expr {$role eq "flat" ? "[lindex $copies 0]/$pin" : $pin}]]
  }
  unconstrained {
    set port [env_or FLAT_FAULT_PORT ""]
    set port [get_ports [expr {$role eq "flat" ? "[lindex $copies 0]_$port" : $port}]]
    foreach clock [all_clocks] { unset_output_delay -clock $clock $port }
  }
  fewer_endpoints {
    if {$role eq "flat"} { set_false_path -to [get_pins "[lindex $copies end]/[env_or FLAT_FAULT_PIN {}]"] }
  }
  bad_line { emit inner broken }
}

# The tree's leaf wire load: each copy's clock port is to see the target slew, found by halving the
# span of the stated leaf capacitance. The tree nets' parasitics are read again for each trial.
proc clock_port_slew {copy port} {
  set load [dict get $::env(FLAT_CLOCK_LOADS) $port]
  set name [expr {$copy eq "" ? $load : "$copy/$load"}]
  set pin [get_pins $name]
  set slew 0.0
  foreach edge {rise fall} {
    set value [get_property $pin slew_max_$edge]
    if {$value > $slew} { set slew $value }
  }
  # in the user's time unit, the picosecond of the kit's Liberty
  return $slew
}
proc read_tree {loads} {
  set template [open $::env(FLAT_TREE_TEMPLATE)]
  set text [read $template]
  close $template
  set map {}
  dict for {port cap} $loads { lappend map "@LEAF_CAP_$port@" [format %.6e [expr {$cap * 1e-3}]] }
  set out [open $::env(FLAT_TREE_SPEF) w]
  puts -nonewline $out [string map $map $text]
  close $out
  read_spef $::env(FLAT_TREE_SPEF)
}
if {$role eq "flat"} {
  set targets $::env(FLAT_SLEW_TARGETS)
  set low {}
  set high {}
  set loads {}
  foreach port $clock_ports {
    dict set low $port 0.0
    dict set high $port 200.0
    dict set loads $port 0.0
  }
  read_tree $loads
  foreach port $clock_ports {
    set slew [clock_port_slew [lindex $copies 0] $port]
    if {$slew > [dict get $targets $port] + 0.5} {
      error "the tree gives $port [format %.2f $slew] ps with no leaf wire load, over the target [dict get $targets $port] ps"
    }
  }
  for {set trial 0} {$trial < 24} {incr trial} {
    foreach port $clock_ports {
      dict set loads $port [expr {([dict get $low $port] + [dict get $high $port]) / 2.0}]
    }
    read_tree $loads
    foreach port $clock_ports {
      if {[clock_port_slew [lindex $copies 0] $port] > [dict get $targets $port]} {
        dict set high $port [dict get $loads $port]
      } else {
        dict set low $port [dict get $loads $port]
      }
    }
  }
  foreach port $clock_ports {
    emit leaf_load $port [format %.3f [dict get $loads $port]]
  }
}
if {$role eq "model"} {
  read_tree $::env(FLAT_LEAF_LOADS)
  foreach port $clock_ports {
    emit leaf_load $port [format %.3f [dict get $::env(FLAT_LEAF_LOADS) $port]]
  }
}
foreach copy [expr {$role in {flat model} ? $copies : [list ""]}] {
  foreach port $clock_ports {
    emit clock_port_slew [expr {$copy eq "" ? "block" : $copy}] $port [format %.4f [clock_port_slew $copy $port]]
  }
}

if {$role eq "model"} {
  # the model's port slacks, named as the flat session names them
  foreach scope $copies {
    foreach port [get_ports "${scope}_*"] {
      set setup [get_property $port slack_max]
      set hold [get_property $port slack_min]
      if {abs($setup) < 1e29 || abs($hold) < 1e29} {
        emit port_slack $scope [string range [get_full_name $port] [string length "${scope}_"] end] \
          [expr {abs($setup) < 1e29 ? [format %.4f $setup] : "none"}] [expr {abs($hold) < 1e29 ? [format %.4f $hold] : "none"}]
      }
    }
  }
  emit done
  exit 0
}

# annotation: every driver with a load must have parasitics
proc has_loads {pin} {
  if {[sta::is_object $pin] && [sta::object_type $pin] eq "Port"} {
    if {[get_property $pin direction] eq "output"} { return 1 }
    set net [get_nets -quiet [get_full_name $pin]]
  } else {
    set net [get_nets -quiet -of_objects $pin]
  }
  if {$net in {"" NULL}} { return 0 }
  foreach other [get_pins -quiet -of_objects $net] {
    if {![$other is_hierarchical] && [get_property $other direction] eq "input"} { return 1 }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "output"} { return 1 }
  }
  return 0
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
set found [regexp -all -inline {Found (\d+) (unannotated|partially unannotated) drivers} $text]
if {[llength $found] != 6} { error "cannot read report_parasitic_annotation" }
set unannotated 0
set partial 0
set section ""
foreach line [split $text \n] {
  if {[regexp {^Found \d+ unannotated} $line]} { set section none; continue }
  if {[regexp {^Found \d+ partially} $line]} { set section partial; continue }
  # a driver stands one space in; the loads of a partially annotated driver stand further in
  if {$section eq "" || ![regexp {^ (\S+)$} $line -> name]} continue
  set pins [get_pins -quiet $name]
  if {$pins eq ""} { set pins [get_ports -quiet $name] }
  if {$pins eq ""} { error "cannot find the driver $name of report_parasitic_annotation" }
  if {![has_loads $pins]} continue
  if {$section eq "none"} {
    incr unannotated
    if {$unannotated <= 20} { emit unannotated_driver $name }
  } else {
    incr partial
    if {$partial <= 20} { emit partially_annotated_driver $name }
  }
}
emit annotation $unannotated $partial

# clocks and constraints: every register and macro clock pin has a clock, and check_setup is clean
set unclocked 0
foreach pin [all_registers -clock_pins] {
  if {[llength [get_property $pin clocks]] == 0} {
    incr unclocked
    if {$unclocked <= 20} { emit unclocked_pin [get_full_name $pin] }
  }
}
emit unclocked $unclocked
sta::redirect_string_begin
check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -no_clock -unconstrained_endpoints -loops \
  -generated_clocks
set text [sta::redirect_string_end]
set setup_lines 0
foreach line [split $text \n] {
  if {[string trim $line] eq ""} continue
  incr setup_lines
  if {$setup_lines <= 40} { emit check_setup_line [string trim $line] }
}
emit check_setup $setup_lines
# every port that is not a clock and not held by case analysis has a timed path
proc held {port} {
  set pin [sta::get_port_pin $port]
  return [expr {[sta::pin_sim_logic_value $pin] in {0 1}}]
}
set unconstrained 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_ports || [get_property $port direction] ni {input output} || [held $port]} continue
  if {abs([get_property $port slack_max]) > 1e29 && abs([get_property $port slack_min]) > 1e29} {
    incr unconstrained
    if {$unconstrained <= 20} { emit unconstrained_port $name }
  }
}
emit unconstrained $unconstrained

# the pins of each scope: launch points are the clock pins of its registers and macros, capture points
# the checked pins of its registers and macros and the enable and test pins of its clock gates
proc scope_of {name} {
  if {$::role ni {flat model}} { return block }
  set first [lindex [split $name /] 0]
  if {$first in $::copies} { return $first }
  return top
}
set launch [dict create]
set capture [dict create]
foreach pin [all_registers -clock_pins] {
  dict lappend launch [scope_of [get_full_name $pin]] $pin
}
foreach pin [all_registers -data_pins] {
  dict lappend capture [scope_of [get_full_name $pin]] $pin
}
foreach instance [get_cells -hier -quiet -filter "ref_name =~ ICG*"] {
  foreach name {ENA SE} {
    set pin [get_pins -quiet [get_full_name $instance]/$name]
    if {$pin ne ""} { dict lappend capture [scope_of [get_full_name $instance]] $pin }
  }
}
set scopes [expr {$role in {flat model} ? $copies : [list block]}]

if {$role in {alone flat}} {
  emit worst setup [ps [sta::worst_slack_cmd max]]
  emit worst hold [ps [sta::worst_slack_cmd min]]
  foreach scope $scopes {
    if {![dict exists $launch $scope] || ![dict exists $capture $scope]} { error "no registers in $scope" }
    foreach {side delay} {setup max hold min} {
      set ends [find_timing_paths -path_delay $delay -from [dict get $launch $scope] -to [dict get $capture $scope] \
                  -endpoint_path_count 1 -group_path_count 100000000 -unique_paths_to_endpoint]
      # path ends do not outlive the next search, so each is read at once
      set worst ""
      set count 0
      set hold_list {}
      foreach end $ends {
        if {![$end is_check] && ![$end is_gated_clock]} continue
        incr count
        if {$worst eq "" || [$end slack] < $worst} { set worst [$end slack] }
        if {$side eq "hold"} {
          lappend hold_list [list [$end slack] [get_full_name [[[$end path] start_path] pin]] [get_full_name [$end pin]]]
        }
      }
      emit inner $scope $side [expr {$worst eq "" ? "none" : [ps $worst]}] $count
      set listed 0
      foreach entry [lsort -real -index 0 $hold_list] {
        if {$listed >= [env_or FLAT_PATH_COUNT 20]} break
        emit hold_path $scope hold [ps [lindex $entry 0]] [lindex $entry 1] [lindex $entry 2]
        incr listed
      }
      # the port paths: from the scope's inputs and to its outputs
      if {$role eq "flat"} {
        set inputs [lmap port [get_ports "${scope}_*"] { if {[get_property $port direction] ne "input"} continue; set port }]
        set outputs [lmap port [get_ports "${scope}_*"] { if {[get_property $port direction] ne "output"} continue; set port }]
      } else {
        set inputs [all_inputs]
        set outputs [all_outputs]
      }
      set worst ""
      set worst_port none
      foreach {option points} [list -from $inputs -to $outputs] {
        foreach end [find_timing_paths -path_delay $delay $option $points -group_path_count 1] {
          if {$worst eq "" || [$end slack] < $worst} {
            set worst [$end slack]
            set pin [expr {$option eq "-from" ? [[[$end path] start_path] pin] : [$end pin]}]
            set worst_port [get_full_name $pin]
            if {$role eq "flat"} { set worst_port [string range $worst_port [string length "${scope}_"] end] }
          }
        }
      }
      if {$fault eq "no_figure" && $scope eq [lindex $scopes end]} continue
      emit port $scope $side [expr {$worst eq "" ? "none" : [ps $worst]}] $worst_port
    }
  }
}

# each port's worst setup and hold slack and the reference pins' arrivals, for the comparison with the
# timing models (functional mode)
if {$role in {alone flat} && $::env(FLAT_MODE) eq "func"} {
  set constraints [read [set channel [open [file join $::env(FLAT_ROOT) $::env(FLAT_SDC)]]]]
  close $channel
  set references {}
  foreach {match clock pin} [regexp -all -inline {\-clock\s+(\S+)\s+-reference_pin\s+\[get_pins\s+\{([^\}]*)\}\]} $constraints] {
    dict set references $clock $pin
  }
  foreach scope $scopes {
    dict for {clock pin} $references {
      set name [expr {$role eq "flat" ? "$scope/$pin" : $pin}]
      set vertex [lindex [[get_pins $name] vertices] 0]
      set late [[sta::vertex_worst_arrival_path_rf $vertex rise max] arrival]
      set early [[sta::vertex_worst_arrival_path_rf $vertex rise min] arrival]
      emit reference $scope $clock [ps $late] [ps $early]
    }
    set ports [expr {$role eq "flat" ? [get_ports "${scope}_*"] : [concat [all_inputs -no_clocks] [all_outputs]]}]
    foreach port $ports {
      set setup [get_property $port slack_max]
      set hold [get_property $port slack_min]
      if {abs($setup) < 1e29 || abs($hold) < 1e29} {
        set name [get_full_name $port]
        if {$role eq "flat"} { set name [string range $name [string length "${scope}_"] end] }
        emit port_slack $scope $name [expr {abs($setup) < 1e29 ? [ps [expr {$setup * 1e-12}]] : "none"}] \
          [expr {abs($hold) < 1e29 ? [ps [expr {$hold * 1e-12}]] : "none"}]
      }
    }
  }
}

# The worst inner hold paths in full, derated and then with the derates off, so that the judge can
# split each path into its clock arrivals, data delay, uncertainty, reconvergence credit and derated
# parts. flat: the session's own worst paths over all copies; paths: the named ones, in the block.
proc report_path {label start end} {
  sta::redirect_string_begin
  report_checks -path_delay min -from [get_pins $start] -to [get_pins $end] -format full_clock_expanded \
    -fields {slew} -digits 4
  set text [sta::redirect_string_end]
  foreach line [split $text \n] {
    emit report $label $line
  }
  if {$::fault eq "bad_report"} { emit report $label "  12.5 unread" }
  emit report_end $label
}
set listed {}
if {$role in {alone flat}} {
  set all {}
  foreach scope $scopes {
    foreach end [find_timing_paths -path_delay min -from [dict get $launch $scope] -to [dict get $capture $scope] \
                   -endpoint_path_count 1 -group_path_count [env_or FLAT_PATH_COUNT 20] -unique_paths_to_endpoint] {
      lappend all [list [$end slack] [get_full_name [[[$end path] start_path] pin]] [get_full_name [$end pin]]]
    }
  }
  # the worst paths over all copies, each path of the block once, in the copy where it is worst
  set seen {}
  set listed {}
  foreach entry [lsort -real -index 0 $all] {
    if {[llength $listed] >= [env_or FLAT_PATH_COUNT 20]} break
    set key [lmap name [lrange $entry 1 2] { regsub {^[^/]+/} $name {} }]
    if {$role eq "flat" && [dict exists $seen $key]} continue
    dict set seen $key 1
    lappend listed [lrange $entry 1 2]
  }
} elseif {$role eq "paths"} {
  set file [open $::env(FLAT_PATHS)]
  foreach line [split [read $file] \n] {
    if {[llength $line] == 2} { lappend listed $line }
  }
  close $file
}
set index 0
foreach entry $listed {
  emit reported_path $index {*}$entry
  report_path "derated $index" {*}$entry
  incr index
}
if {[llength $listed]} {
  unset_timing_derate
  set index 0
  foreach entry $listed {
    report_path "underated $index" {*}$entry
    incr index
  }
}
emit done
