proc plain_name {name} {
  return [string map {\\ ""} $name]
}

# instances of the kept modules, as paths of the linked design
proc module_instances {netlist top} {
  set handle [open $netlist]
  set text [read $handle]
  close $handle

  set modules {}
  foreach chunk [split [string map {endmodule \x01} $text] \x01] {
    if {[regexp {(?:^|\n)\s*module\s+(\\\S+|[\w$]+)[^;]*;(.*)$} $chunk -> name body]} {
      dict set modules [plain_name $name] $body
    }
  }
  if {![dict exists $modules $top]} {
    error "netlist $netlist has no module $top"
  }

  set found {}
  set pending [list [list $top ""]]
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry module path
    foreach statement [split [dict get $modules $module] ";"] {
      if {![regexp {^\s*(\\\S+|[\w$]+)\s+(\\\S+|[\w$]+)\s*\(} $statement -> type name]} {
        continue
      }
      set type [plain_name $type]
      if {![dict exists $modules $type]} {
        continue
      }
      set name [string trim [plain_name $name]]
      set inner [expr {$path eq "" ? $name : "$path.$name"}]
      lappend found [list $type $inner]
      lappend pending [list $type $inner]
    }
  }
  return $found
}

proc inside_any {name paths} {
  set name [plain_name $name]
  foreach path $paths {
    if {[string first "$path." $name] == 0} {
      return $path
    }
  }
  return ""
}

# the scan twin of a flop master, and whether Q has to move to QN; the twins have only QN,
# so a flop that had Q gets an inverter before D and gives on QN what Q gave
proc scan_twin {master_name} {
  if {[regexp {^DFF([HL])(QN?)x(\d+)(_ASAP7_75t_\w+)$} $master_name -> edge output size suffix]} {
    return [list SDF${edge}x$size$suffix [expr {$output eq "Q"}]]
  }
  return ""
}

proc is_flop {master_name} {
  return [regexp {^(DFF|SDF|ASYNC_DFF)} $master_name]
}

proc is_scan_flop {master_name} {
  return [regexp {^SDF} $master_name]
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || $bterm eq ""} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || $net eq ""} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

# the clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_port {iterm} {
  global clock_of_net
  set net [$iterm getNet]
  set seen {}
  while {$net ne "NULL" && $net ne ""} {
    set key [$net getName]
    if {[info exists clock_of_net($key)]} {
      set port $clock_of_net($key)
      break
    }
    lappend seen $key
    set port ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set port [$bterm getName]
      }
    }
    if {$port ne ""} {
      break
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  foreach key $seen {
    set clock_of_net($key) $port
  }
  return $port
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    error "[$inst getName] has no pin $pin"
  }
  return [$iterm getNet]
}

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL" && [$iterm getNet] ne ""} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc same_vt {cell like} {
  regexp {(_ASAP7_75t_\w+)$} $like -> suffix
  return [[ord::get_db] findMaster $cell$suffix]
}

# the flops of one synchronizer, first stage first
proc stage_order {flops} {
  set order {}
  set outputs {}
  foreach flop $flops {
    dict set outputs [[pin_net $flop QN] getName] $flop
  }
  foreach flop $flops {
    set source [data_source [pin_net $flop D]]
    if {![dict exists $outputs $source]} {
      lappend order $flop
    }
  }
  if {[llength $order] != 1} {
    error "synchronizer [[lindex $flops 0] getName] has [llength $order] first stages"
  }
  while {[llength $order] < [llength $flops]} {
    set last [[pin_net [lindex $order end] QN] getName]
    set next ""
    foreach flop $flops {
      if {$flop ni $order && [data_source [pin_net $flop D]] eq $last} {
        set next $flop
      }
    }
    if {$next eq ""} {
      error "synchronizer [[lindex $flops 0] getName] is no single row of stages"
    }
    lappend order $next
  }
  return $order
}

# the net behind a data pin, through buffers and inverters
proc data_source {net} {
  while {$net ne "NULL" && $net ne ""} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set master [[[$driver getInst] getMaster] getName]
    if {![regexp {^(BUF|INV|HB)} $master]} {
      break
    }
    set net [pin_net [$driver getInst] A]
  }
  if {$net eq "NULL" || $net eq ""} {
    return ""
  }
  return [$net getName]
}

# south to north bands whose flop counts differ by one at most; each unit is {{x y} flops},
# and a unit that would overfill a band waits for the next band
proc chain_bands {units count} {
  set total 0
  foreach unit $units {
    incr total [llength [lindex $unit 1]]
  }
  set waiting [lsort -integer -index {0 1} $units]
  set bands {}
  for {set band 0} {$band < $count} {incr band} {
    set size [expr {($total * ($band + 1)) / $count - ($total * $band) / $count}]
    set members {}
    set filled 0
    set index 0
    while {$filled < $size && $index < [llength $waiting]} {
      set unit [lindex $waiting $index]
      set flops [llength [lindex $unit 1]]
      if {$filled + $flops <= $size || $band == $count - 1} {
        lappend members $unit
        incr filled $flops
        set waiting [lreplace $waiting $index $index]
      } else {
        incr index
      }
    }
    if {$band == $count - 1} {
      lappend members {*}$waiting
    }
    lappend bands $members
  }
  return $bands
}

# a band walked east below its middle and back west above it
proc band_walk {band} {
  set by_height [lsort -integer -index {0 1} $band]
  set half [expr {[llength $by_height] / 2}]
  set lower [lsort -integer -index {0 0} [lrange $by_height 0 $half-1]]
  set upper [lsort -integer -decreasing -index {0 0} [lrange $by_height $half end]]
  return [concat $lower $upper]
}

proc and_gate {name a b y near} {
  set block [ord::get_db_block]
  set gate [odb::dbInst_create $block [same_vt AND2x2 $::env(TAP_CELL)] $name]
  [$gate findITerm A] connect $a
  [$gate findITerm B] connect $b
  [$gate findITerm Y] connect $y
  $gate setLocation {*}$near
  $gate setPlacementStatus PLACED
  return $gate
}

# SDFH and SDFL store the complement of SI and show it on QN, so every stage
# inverts: position k holds scan_in inverted k + 1 times, and a chain of n flops
# gives scan_in inverted n times at scan_out
proc stitch_chain {chain flops} {
  set scan_in [port_net "scan_in\[$chain\]"]
  set scan_out [port_net "scan_out\[$chain\]"]
  set scan_mode [port_net scan_mode]

  set previous $scan_in
  foreach flop $flops {
    connect_pin $flop SI $previous
    set previous [pin_net $flop QN]
  }

  # the tie that held the output low goes, and an AND with scan_mode drives it
  set driver [driver_of $scan_out]
  if {$driver ne ""} {
    set tie [$driver getInst]
    $driver disconnect
    set others 0
    foreach iterm [$tie getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getNet] ne "" && [$iterm getSigType] ni {POWER GROUND}} {
        incr others
      }
    }
    if {$others == 0 && [string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
    }
  }
  set box [[[ord::get_db_block] findBTerm "scan_out\[$chain\]"] getBBox]
  set core [[ord::get_db_block] getCoreArea]
  and_gate "scan_out_gate_$chain" $previous $scan_mode $scan_out \
    [list [$core xMin] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# scan flops by clock; a synchronizer's stages stay together, first stage first
proc scan_units {netlist top} {
  set sync_paths {}
  foreach entry [module_instances $netlist $top] {
    lassign $entry module path
    if {[string match sync_bit* $module]} {
      lappend sync_paths $path
    }
  }
  set units {}
  set synchronizers {}
  set unclocked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_scan_flop [[$inst getMaster] getName]]} {
      continue
    }
    set clock [clock_port [$inst findITerm CLK]]
    if {$clock ni {clk reg_clk}} {
      lappend unclocked [$inst getName]
      continue
    }
    set path [inside_any [$inst getName] $sync_paths]
    if {$path ne ""} {
      dict lappend synchronizers [list $clock $path] $inst
    } else {
      dict lappend units $clock [list [center $inst] [list $inst]]
    }
  }
  if {[llength $unclocked]} {
    error "scan flops on neither clk nor reg_clk:\n[join $unclocked \n]"
  }
  dict for {key flops} $synchronizers {
    lassign $key clock path
    set order [stage_order $flops]
    dict lappend units $clock [list [center [lindex $order 0]] $order]
  }
  return $units
}

proc unit_flops {units} {
  set flops {}
  foreach unit $units {
    lappend flops {*}[lindex $unit 1]
  }
  return $flops
}

proc units_center {units} {
  set x 0
  set y 0
  foreach unit $units {
    lassign [lindex $unit 0] unit_x unit_y
    incr x $unit_x
    incr y $unit_y
  }
  return [list [expr {$x / [llength $units]}] [expr {$y / [llength $units]}]]
}

# units on one clock leaf net, each group {{x y} units}
proc leaf_groups {units} {
  set members {}
  foreach unit $units {
    dict lappend members [[pin_net [lindex $unit 1 0] CLK] getName] $unit
  }
  set groups {}
  dict for {leaf group} $members {
    lappend groups [list [units_center $group] $group]
  }
  return $groups
}

# South to north bands of groups whose flop counts differ by one at most. The group that would
# overfill a band is split, its southern units going in, and a synchronizer that finds one place
# left waits for the next band.
proc group_bands {groups count} {
  set total [llength [unit_flops [concat {*}[lmap group $groups {lindex $group 1}]]]]
  set waiting [lsort -integer -index {0 1} $groups]
  set bands {}
  for {set band 0} {$band < $count} {incr band} {
    set size [expr {($total * ($band + 1)) / $count - ($total * $band) / $count}]
    if {$band == $count - 1} {
      lappend bands $waiting
      break
    }
    set members {}
    set filled 0
    while {$filled < $size && [llength $waiting]} {
      set waiting [lassign $waiting group]
      set units [lindex $group 1]
      set flops [llength [unit_flops $units]]
      if {$filled + $flops <= $size} {
        lappend members $group
        incr filled $flops
        continue
      }
      set taken {}
      set left {}
      foreach unit [lsort -integer -index {0 1} $units] {
        set unit_size [llength [lindex $unit 1]]
        if {$filled + $unit_size <= $size} {
          lappend taken $unit
          incr filled $unit_size
        } else {
          lappend left $unit
        }
      }
      if {[llength $taken]} {
        lappend members [list [units_center $taken] $taken]
      }
      set waiting [linsert $waiting 0 [list [units_center $left] $left]]
      if {![llength $taken]} {
        break
      }
    }
    lappend bands $members
  }
  return $bands
}

proc distance_to {from to} {
  lassign $from from_x from_y
  lassign $to to_x to_y
  return [expr {abs($from_x - $to_x) + abs($from_y - $to_y)}]
}

# the units of each group in turn, each time the one nearest the last
proc nearest_walk {groups start} {
  set place $start
  set walk {}
  foreach group $groups {
    set units [lindex $group 1]
    while {[llength $units]} {
      set best 0
      set best_distance ""
      set index 0
      foreach unit $units {
        set away [distance_to $place [lindex $unit 0]]
        if {$best_distance eq "" || $away < $best_distance} {
          set best $index
          set best_distance $away
        }
        incr index
      }
      set unit [lindex $units $best]
      set units [lreplace $units $best $best]
      lappend walk $unit
      set place [center [lindex $unit 1 end]]
    }
  }
  return $walk
}

# Flops of each chain in shift order. Chain 0 holds reg_clk and chains 1 to 15 share clk, in
# bands that go to the pins from south to north. With by_leaf, the units of one clock leaf net
# stay together. Each walk starts at the end nearer its scan_in pin, and falling-edge flops lead,
# so that no lockup latch is needed.
proc chain_order {units by_leaf} {
  set block [ord::get_db_block]
  set groups {}
  foreach clock {reg_clk clk} {
    if {$by_leaf} {
      dict set groups $clock [leaf_groups [dict get $units $clock]]
    } else {
      dict set groups $clock [lmap unit [dict get $units $clock] { list [lindex $unit 0] [list $unit] }]
    }
  }
  set chain_groups [dict create 0 [band_walk [dict get $groups reg_clk]]]
  set pins {}
  for {set chain 1} {$chain < 16} {incr chain} {
    lappend pins [list $chain [[[$block findBTerm "scan_in\[$chain\]"] getBBox] yMin]]
  }
  foreach entry [lsort -integer -index 1 $pins] band [group_bands [dict get $groups clk] 15] {
    dict set chain_groups [lindex $entry 0] [band_walk $band]
  }

  set chains {}
  foreach chain [lsort -integer [dict keys $chain_groups]] {
    set walk [dict get $chain_groups $chain]
    set in_box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
    set out_box [[$block findBTerm "scan_out\[$chain\]"] getBBox]
    if {[$in_box yMin] > [$out_box yMin]} {
      set walk [lreverse $walk]
    }
    set falling {}
    set rising {}
    foreach unit [nearest_walk $walk [list [$in_box xMin] [$in_box yMin]]] {
      foreach flop [lindex $unit 1] {
        if {[string match SDFL* [[$flop getMaster] getName]]} {
          lappend falling $flop
        } else {
          lappend rising $flop
        }
      }
    }
    set flops [concat $falling $rising]
    if {[llength $flops] == 0} {
      error "scan chain $chain is empty"
    }
    dict set chains $chain $flops
  }
  return $chains
}

proc chain_listing {file chains} {
  set listing [open $file w]
  puts $listing "position k holds scan_in inverted k + 1 times; scan_out is the last QN and scan_mode"
  dict for {chain flops} $chains {
    set clock [expr {$chain == 0 ? "reg_clk" : "clk"}]
    puts $listing [format "chain %2d  %-7s %5d flops, scan_out is scan_in inverted %s" \
      $chain $clock [llength $flops] [expr {[llength $flops] % 2 ? "once" : "not at all"}]]
    puts [format "scan: chain %2d on %-7s %5d flops" $chain $clock [llength $flops]]
    set position 0
    foreach flop $flops {
      puts $listing [format "  %5d  %s" $position [$flop getName]]
      incr position
    }
  }
  close $listing
}

# the net that feeds a chain's first SI pin, behind the buffers of its scan_in port
proc chain_head {chain} {
  set net [port_net "scan_in\[$chain\]"]
  set inverted 0
  while 1 {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI" && [is_scan_flop $master]} {
        if {$inverted} {
          error "scan_in\[$chain\] reaches its first SI pin inverted"
        }
        return $net
      }
      # the setup repair may put an inverter pair on a scan input, which keeps its polarity
      if {[regexp {^(BUF|HB)} $master]} {
        set next [pin_net $inst Y]
        set next_inverts 0
      } elseif {[regexp {^INV} $master]} {
        set next [pin_net $inst Y]
        set next_inverts 1
      }
    }
    if {$next eq ""} {
      error "scan_in\[$chain\] reaches no SI pin through buffers and inverter pairs"
    }
    set inverted [expr {$inverted ^ $next_inverts}]
    set net $next
  }
}

# SI pins and scan_out gates of stitched chains joined in a new order. The heads are found before
# any pin moves, since a chain can take its first flop from another; buffers that then drive
# nothing go, with the nets that they leave empty.
proc restitch_chains {chains} {
  set block [ord::get_db_block]
  set heads {}
  dict for {chain flops} $chains {
    dict set heads $chain [chain_head $chain]
  }
  set released {}
  dict for {chain flops} $chains {
    set previous [dict get $heads $chain]
    foreach flop $flops {
      lappend released [[pin_net $flop SI] getName]
      connect_pin $flop SI $previous
      set previous [pin_net $flop QN]
    }
    set gate [$block findInst "scan_out_gate_$chain"]
    if {$gate eq "NULL" || $gate eq ""} {
      error "scan chain $chain has no scan_out_gate_$chain"
    }
    lappend released [[pin_net $gate A] getName]
    connect_pin $gate A $previous
  }

  set removed 0
  while {[llength $released]} {
    set released [lassign $released name]
    set net [$block findNet $name]
    if {$net eq "NULL" || $net eq "" || [llength [$net getBTerms]]} {
      continue
    }
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        incr loads
      } elseif {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$loads} {
      continue
    }
    if {$driver ne "" && [regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      lappend released [[pin_net $driver A] getName]
      odb::dbInst_destroy $driver
      incr removed
    }
    if {[llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  return $removed
}

# links into an SI pin from a flop on another clock net, and all links between flops
proc leaf_crossings {} {
  set links 0
  set crossings 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_scan_flop [[$inst getMaster] getName]]} {
      continue
    }
    set net [pin_net $inst SI]
    while {[set driver [driver_of $net]] ne ""} {
      set source [$driver getInst]
      if {![regexp {^(BUF|HB)} [[$source getMaster] getName]]} {
        break
      }
      set net [pin_net $source A]
    }
    if {$driver eq "" || ![is_scan_flop [[$source getMaster] getName]]} {
      continue
    }
    incr links
    if {[[pin_net $source CLK] getName] ne [[pin_net $inst CLK] getName]} {
      incr crossings
    }
  }
  return [list $crossings $links]
}

# groups of at most $size pins, split in halves across the longer side of their spread
proc split_by_place {pins size} {
  if {[llength $pins] <= $size} {
    return [list $pins]
  }
  set xs [lmap pin $pins { lindex $pin 1 }]
  set ys [lmap pin $pins { lindex $pin 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $pins]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_place [lrange $sorted 0 $half-1] $size] [split_by_place [lrange $sorted $half end] $size]]
}

# One level of a buffer tree on a net: its load pins in groups by place, each group behind a buffer
# at the group's middle. Returns the new buffers' input pins, which form the next level's loads.
proc buffer_level {net pins size master prefix} {
  set block [ord::get_db_block]
  set inputs {}
  set index 0
  foreach group [split_by_place $pins $size] {
    set x 0
    set y 0
    foreach pin $group {
      incr x [lindex $pin 1]
      incr y [lindex $pin 2]
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    set name ${prefix}_$index
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net]
    foreach pin $group {
      set iterm [lindex $pin 0]
      $iterm disconnect
      $iterm connect $output
    }
    [$buffer findITerm Y] connect $output
    set input [$buffer findITerm A]
    $input connect $net
    lappend inputs [list $input $x $y]
    incr index
  }
  return $inputs
}

# A tree for a port that reaches every scan flop, built by place before the repair: each leaf
# drives up to $leaf_size pins and each upper buffer up to $branch_size leaves.
proc enable_tree {port leaf_master leaf_size branch_master branch_size} {
  set net [port_net $port]
  set pins {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend pins [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set leaves [buffer_level $net $pins $leaf_size $leaf_master ${port}_leaf]
  set branches [buffer_level $net $leaves $branch_size $branch_master ${port}_branch]
  return [list [llength $leaves] [llength $branches]]
}
