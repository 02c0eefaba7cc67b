proc fail {message} {
  puts stderr "power_census: $message"
  exit 1
}

proc input_file {name default} {
  set key POWER_[string toupper $name]
  set path [expr {[info exists ::env($key)] ? $::env($key) : $default}]
  if {![file readable $path]} { fail "$name $path is missing" }
  return $path
}

proc plain {object} { string map {\\ {}} [get_full_name $object] }

proc put_row {channel args} { puts $channel [join $args \t] }

# inputs
set lib_dir [input_file libraries build/platform/asap7_m7/lib/NLDM]
set netlist [input_file netlist build/pnr/final.v]
set spef [input_file spef build/pnr/final.spef]
set sdc [input_file sdc constraints/func.sdc]
set activity [input_file activity build/signoff/rtx_port/activity/activity.tcl]
set out_dir [expr {[info exists ::env(POWER_OUT)] ? $::env(POWER_OUT) : "build/measure/power"}]
file mkdir $out_dir
foreach table {clock_tree design instances connections unannotated pins clock_pins} {
  file delete $out_dir/$table.tsv
}

if {[catch {

# typical libraries
suppress_msg 1212
set libraries {}
foreach vt {RVT LVT SLVT} {
  foreach family {AO INVBUF OA SEQ SIMPLE} {
    set found [glob -nocomplain $lib_dir/asap7sc7p5t_${family}_${vt}_TT_nldm_*.lib*]
    if {[llength $found] != 1} { fail "expected one TT library for $family $vt in $lib_dir, found [llength $found]" }
    lappend libraries [lindex $found 0]
  }
}
# the timer carries no activity across a clocked arc of a cell without a sequential group, so the
# macro read data and its fan-out would lose the workload's activity; a copy with a combinational
# read arc is used, which changes no power table
foreach macro {fakeram_256x64 fakeram7_256x34} {
  set channel [open [input_file $macro $lib_dir/$macro.lib]]
  set text [read $channel]
  close $channel
  if {[regsub -all {timing_type\s*:\s*rising_edge\s*;} $text {timing_type : combinational;} text] != 1} {
    fail "$macro.lib does not have exactly one rising_edge arc"
  }
  set channel [open $out_dir/$macro.lib w]
  puts -nonewline $channel $text
  close $channel
  lappend libraries $out_dir/$macro.lib
}
foreach library $libraries { read_liberty $library }

set seq_library [open [lsearch -inline -glob $libraries *_SEQ_RVT_TT_*]]
set found [regexp {nom_voltage\s*:\s*([0-9.]+)} [read $seq_library] -> voltage]
close $seq_library
if {!$found} { fail "no nominal voltage in the SEQ library" }

# design
read_verilog $netlist
link_design rtx_port
read_spef $spef
source $sdc
set_cmd_units -time ns -capacitance fF

# clocks of the mode
# the timer would put each clock's own rate on every pin of its network, gated branches included,
# so the clocks are removed before any analysis and the workload gives every activity
set clocks {}
foreach clock [all_clocks] {
  foreach source [$clock sources] {
    lappend clocks [list [get_name $clock] [plain $source] [get_property $clock period]]
  }
}
if {![llength $clocks]} { fail "$sdc defines no clock" }
delete_clock [all_clocks]

# clock network
# the walk passes buffers, inverters and clock gates
set walk {}
foreach entry $clocks {
  lassign $entry clock root
  lappend walk [list [get_nets $root] $root - 0]
}
set group [dict create]
set tree [open $out_dir/clock_tree.tsv w]
put_row $tree instance cell kind root gate depth pin
while {[llength $walk]} {
  set walk [lassign $walk entry]
  lassign $entry net root gate depth
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set inst [$pin instance]
    set cell [$inst liberty_cell]
    set name [plain $inst]
    if {$cell eq "NULL"} { fail "$name on the clock network has no Liberty cell" }
    set cell_name [$cell name]
    set port [$pin port_name]
    if {[$cell is_buffer] || [$cell is_inverter]} {
      set kind tree
    } elseif {[string match ICG* $cell_name] && $port eq "CLK"} {
      set kind gate
    } elseif {[regexp {^(DFF|SDF)} $cell_name] && $port eq "CLK"} {
      set kind flop
    } elseif {[string match fakeram* $cell_name] && $port eq "clk"} {
      set kind macro
    } else {
      fail "the clock from $root reaches $name/$port ($cell_name), which is no buffer, clock gate or clock pin"
    }
    put_row $tree $name $cell_name $kind $root $gate $depth $port
    if {$kind in {tree gate}} {
      dict set group $name clock
      set below [expr {$kind eq "gate" ? $name : $gate}]
      foreach output [get_pins -of_objects $inst -filter "direction == output"] {
        set next [$output net]
        if {$next ne "NULL"} { lappend walk [list $next $root $below [expr {$depth + 1}]] }
      }
    }
  }
}
close $tree

# power groups
set macro_cells [get_cells -filter "ref_name =~ fakeram*" *]
foreach inst $macro_cells { dict set group [plain $inst] macro }
set registers 0
foreach inst [all_registers -cells] {
  set name [plain $inst]
  if {![dict exists $group $name]} {
    dict set group $name sequential
    incr registers
  }
}
if {!$registers || [llength $macro_cells] != 11} {
  fail "found $registers registers and [llength $macro_cells] macros"
}

# workload activity
namespace eval ::so {}
source $activity

# design totals
set totals [open $out_dir/design.tsv w]
put_row $totals key value
put_row $totals voltage_v $voltage
foreach entry $clocks {
  lassign $entry clock root period
  put_row $totals clock_$clock "$root $period"
}
lassign [sta::design_power [sta::cmd_scene]] internal switching leakage total
put_row $totals design_total_w $total
put_row $totals design_internal_w $internal
put_row $totals design_switching_w $switching
put_row $totals design_leakage_w $leakage

# instance power
set table [open $out_dir/instances.tsv w]
put_row $table instance cell group internal_w switching_w leakage_w total_w
set connections [open $out_dir/connections.tsv w]
put_row $connections instance pin direction net
set flops {}
set gates {}
set pin_count 0
set annotated 0
set unannotated [open $out_dir/unannotated.tsv w]
put_row $unannotated pin origin
foreach inst [get_cells *] {
  set cell [$inst liberty_cell]
  if {$cell eq "NULL"} { continue }
  set name [plain $inst]
  set cell_name [$cell name]
  set kind [expr {[dict exists $group $name] ? [dict get $group $name] : "combinational"}]
  put_row $table $name $cell_name $kind {*}[sta::instance_power $inst [sta::cmd_scene]]
  if {[regexp {^(DFF|SDF)} $cell_name]} { lappend flops $inst }
  if {[string match ICG* $cell_name]} { lappend gates $inst }
  foreach pin [get_pins -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL" || [get_property $pin direction] eq "internal"} { continue }
    put_row $connections $name [$pin port_name] [get_property $pin direction] [plain [$pin net]]
    incr pin_count
    set origin [lindex [get_property $pin activity] 2]
    if {$origin eq "user"} { incr annotated } else { put_row $unannotated [plain $pin] $origin }
  }
}
close $table
close $connections
close $unannotated
put_row $totals pins $pin_count
put_row $totals pins_annotated $annotated

# pin activity of registers, clock gates and macros
set pins [open $out_dir/pins.tsv w]
put_row $pins instance pin density_per_s duty origin capacitance_ff
foreach inst [concat $flops $gates $macro_cells] {
  foreach pin [get_pins -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [get_property $pin direction] eq "internal"} { continue }
    set port [$pin port_name]
    if {$port ni {CLK D SE SI Q QN ENA GCLK clk ce_in we_in}} { continue }
    lassign [get_property $pin activity] density duty origin
    put_row $pins [plain $inst] $port $density $duty $origin [get_property [$pin liberty_port] capacitance]
  }
}
close $pins

# clock pin power
# every pin of a register or macro but its clock is held still, so what internal power is left is the clock pin's own
set held {}
foreach inst [concat $flops $macro_cells] {
  foreach pin [get_pins -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [get_property $pin direction] eq "internal"} { continue }
    if {[$pin port_name] in {CLK clk}} { continue }
    lappend held $pin [lindex [get_property $pin activity] 1]
  }
}
foreach {pin duty} $held { sta::set_power_pin_activity $pin 0.0 $duty }
set clock_pins [open $out_dir/clock_pins.tsv w]
put_row $clock_pins instance internal_w leakage_w
foreach inst [concat $flops $macro_cells] {
  lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage
  put_row $clock_pins [plain $inst] $internal $leakage
}
close $clock_pins
close $totals

} message]} {
  fail $message
}
puts "power_census: tables in $out_dir"
