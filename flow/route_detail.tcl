source flow/setup.tcl
source flow/corners.tcl
set ::clock_tree_built 1
load_corners

set stage [file tail $::env(STAGE_OUTPUT)]
set reports $::env(REPORTS_DIR)

# the router follows the global routes that the database holds, on the same layers
tee -variable route_messages [list detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -output_drc $reports/${stage}_drc.rpt -verbose 1]
set violations [lindex [regexp -all -inline {Number of violations = (\d+)} $route_messages] end]
if {$violations eq ""} {
  error "the router reported no count of violations"
}
puts "route_detail: $violations violations left"
connect_supplies
save_design

# a copy for the sign-off command's extraction, which the hold ECO reads
write_signoff_def $::env(STAGE_OUTPUT)_signoff.def

# timing on extracted wires, which the database written above does not keep
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(STAGE_OUTPUT).spef
read_spef $::env(STAGE_OUTPUT).spef
clock_reports $reports/${stage}_clock.rpt
timing_reports $reports/${stage}_timing.rpt
latency_summary route_detail
slack_summary route_detail
