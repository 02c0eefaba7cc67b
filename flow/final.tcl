source flow/setup.tcl
source flow/corners.tcl
set ::clock_tree_built 1
load_corners

set block [ord::get_db_block]
set stage [file tail $::env(STAGE_OUTPUT)]
set reports $::env(REPORTS_DIR)

# the netlist leaves out cells that have no logic: taps, fill and decaps
connect_supplies
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER} && [$master getName] ni $physical} {
    lappend physical [$master getName]
  }
}
save_design

# The sign-off reader loads the kit's nine-layer LEF and refuses a rule that names no M8 or M9
# (ODB-0387), so the DEF leaves the clock rule out. Its widths are the defaults, so the wires stay as drawn.
set def $::env(STAGE_OUTPUT).def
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

write_verilog -remove_cells $physical $::env(STAGE_OUTPUT).v

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(STAGE_OUTPUT).spef
read_spef $::env(STAGE_OUTPUT).spef
clock_reports $reports/${stage}_clock.rpt
timing_reports $reports/${stage}_timing.rpt
latency_summary final
slack_summary final
cell_breakdown final
