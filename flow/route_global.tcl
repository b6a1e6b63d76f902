# Global routing

source flow/common.tcl
source flow/backend_settings.tcl
source flow/backend_common.tcl
set_thread_count $backend_threads
set ::clock_tree_built 1
open_stage 7_cts
set_dont_use $backend_dont_use

# Route signals and clocks on Metal2 to Metal5, with the placement's adjustments
set_routing_layers -signal $route_layers -clock $route_layers
# The final revision starts at 53% and overflowed Metal3 and Metal5 by 47 gcell edges with the base's
# adjustments, so it keeps more of the horizontal layers' room
if {$::env(FLOW_RUN) eq "pex_final"} {
  set grt_layer_adjust {Metal2 0.5 Metal3 0.3 Metal4 0.05 Metal5 0.05}
}
foreach {layer adjustment} $grt_layer_adjust {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Protect the SRAMs' inputs, and the gates that they drive, with a diode beside each pin. The macros' abstracts
# carry no antenna values, so the router's own check passes nets that break the rule in the layout.
protect_macro_pins $antenna_cell
detailed_placement
global_connect

# Route, keeping a congested result so that its overflow can be reported
set congestion $out/reports/8_congestion.rpt
file delete -force $congestion
global_route -congestion_iterations $grt_congestion_iterations -congestion_report_file $congestion \
  -critical_nets_percentage $grt_critical_nets -allow_congestion -verbose
set overflow [congestion_overflow $congestion]
puts "global route overflow $overflow"
estimate_parasitics -global_routing
report_timing_stage 8_route_global_before_repair

# Repair on the routed estimate, then route the changed nets again. The incremental routes keep a congested
# result too: on the final revision's netlist of commit 059aa40 the first of them stopped the stage with GRT-0232
# after repair_design's 145 buffers (run rel-final); the overflow is then reported and the detailed routing gate
# decides. A few overflowed edges left by the first route do not hold the repair back: run fin-band's first route
# left 1 edge, beside the steering SRAM's output buffers, and skipped the repair of a -1.866 ns estimate
set grt_repair_overflow_limit 10
if {$grt_repair_timing && $overflow <= $grt_repair_overflow_limit} {
  repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $congestion -allow_congestion
  estimate_parasitics -global_routing
  # Sizing and pin swaps only: buffering here strung 496 rebuffer cells onto side paths, and removing
  # them from a routed database crashed the global router (signal 11 in removeNet)
  repair_timing -setup -skip_buffering -verbose
  repair_timing -hold -hold_margin $hold_margin -verbose
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $congestion -allow_congestion
  set overflow [congestion_overflow $congestion]
}

# Protect long nets with diodes, and connect the diodes' supplies. Under overflow each repair round
# reroutes the congested nets again (5,400 s on the first try, which then stopped with GRT-0232), so
# the repair waits for a route without overflow.
if {$overflow == 0} {
  repair_antennas $antenna_cell -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
  global_connect
  check_placement -verbose
  check_antennas -report_file $out/reports/8_antennas.rpt
  set overflow [expr {max($overflow, [congestion_overflow $congestion])}]
} else {
  puts "antenna repair left for a route without overflow ($overflow)"
}

# Route again where the antenna repair lost the global routes. After a repair round that inserted no jumper,
# estimate_parasitics found no route (EST-0005) on run base-steer's first try, though check_antennas had
# just passed; a new route takes the diodes where they stand, and detailed routing repairs what it breaks.
if {[catch {estimate_parasitics -global_routing} message]} {
  puts "estimate_parasitics after antenna repair: $message; routing again"
  global_route -congestion_iterations $grt_congestion_iterations -congestion_report_file $congestion \
    -critical_nets_percentage $grt_critical_nets -allow_congestion -verbose
  set overflow [congestion_overflow $congestion]
  check_antennas -report_file $out/reports/8_antennas_rerouted.rpt
  estimate_parasitics -global_routing
}

# Report
report_wire_length -net * -global_route -summary > $out/reports/8_wire_length.txt
report_design_area
report_timing_stage 8_route_global
report_clock_tree $out/reports/8_route_global_tree.txt
report_sram_clocks $out/reports/8_sram_clocks.txt
write_stage_summary 8_route_global $overflow

# Judge whether detailed routing is worth starting
set setup [worst_slack -corner slow -max]
set ready [expr {$overflow == 0 && $setup >= $grt_setup_limit}]
set verdict [open $out/reports/8_route_ready.txt w]
puts $verdict "route_ready $ready"
puts $verdict [format "overflow %d, setup %.3f ns against a limit of %.3f ns" $overflow $setup $grt_setup_limit]
close $verdict
puts [exec cat $out/reports/8_route_ready.txt]

save_stage 8_route_global
