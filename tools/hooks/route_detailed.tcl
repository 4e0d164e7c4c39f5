# Repair on extracted wires after detailed routing
# The router's own rounds of repair, routing and extraction, each kept only
# if it gains. Hold pads only the ends that miss the margin, as in an ECO.
repair_routed_timing -hold_margin 4 -hold_args {-hold_missed_only} \
  -extract_args [list -ext_model_file $platform/rcx_patterns.rules]

# Opens, dead ends and rings in the routed wires, by the router's own trace
set wiring_faults [check_wiring]
if {$wiring_faults > 0} {
  error "route: check_wiring finds $wiring_faults faults in the routed wires"
}
