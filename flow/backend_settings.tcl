# Back-end settings by stage

# The back end takes the threads of settings.tcl; detailed routing, which runs alone, takes more
set backend_threads 8
# Detailed routing
set drt_threads 12
# A trial on a copy of a database, run beside another, may pin fewer threads (FLOW_THREADS) for every step;
# its run record then names the count. Stage results have not been compared across thread counts.
if {[info exists ::env(FLOW_THREADS)] && $::env(FLOW_THREADS) ne ""} {
  set backend_threads $::env(FLOW_THREADS)
  set drt_threads $::env(FLOW_THREADS)
}

# Cells that the tree and the repairs must not add
set backend_dont_use {
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_ebufn* sg13g2_einvn* sg13g2_dlh* sg13g2_dll*
  sg13g2_antennanp sg13g2_fill* sg13g2_decap*
}

# Clock tree
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8}
set cts_root_buffer sg13g2_buf_16
# Liberty limits every pin to a fanout of 8, and that binds the tree's leaves too
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 200
# Register clock pins on upper tree nets wider than this (um) get a buffer of their own
set cts_trunk_span 150
set cts_sink_buffer sg13g2_buf_8
# Leaf balancing after the tree, where CTS_BALANCE=1 (flow/clock_balance.tcl): band round the mean (ns), reach of a
# new source net and of a clock gate copy's source (um), passes, and the delay buffer for early leaves. In trials on
# run rel-base-6's tree, 0.08 ns, 150 um (300 for late leaves) and 300 um took the skew from 0.515 to 0.347 ns; a
# 700 um reach for gate copies loaded the upper nets and left 0.48 ns after two passes (runs/cts-balance.rst).
set cts_balance_band 0.08
set cts_balance_reach 150
set cts_balance_clone_reach 300
set cts_balance_passes 4
set cts_balance_delay_buffer sg13g2_buf_2

# SRAM clock pins join the register tree this far ahead of their DOUT capture registers (ns at the slow corner)
set sram_clock_lead 0.15
set sram_clock_lead_min 0.05
set sram_clock_lead_max 0.30
# Own clock check: skew over clk_core's registers at the slow corner, SRAM clock pins apart (ns)
set register_skew_max 0.30
set sram_clock_attempts 4
set sram_clock_reach 400.0
set sram_clock_buffer sg13g2_buf_8
set sram_clock_buffer_delay 0.12

# Repair after the tree, with margin for the loss at global route
set cts_setup_margin 0.2
set hold_margin 0.05

# Global routing, on the signal layers and adjustments of settings.tcl
set antenna_cell sg13g2_antennanp
set antenna_iterations 5
set antenna_ratio_margin 20
set grt_congestion_iterations 50
set grt_repair_timing 1
# Metal2 and Metal3 carried 42% and 50% of the wire, Metal4 and Metal5 10% and 13%, though Metal4 and Metal5 have
# a quarter of their resistance: take more of the lower layers' room away, in global routing only, since the
# placer reads the adjustments too
set grt_layer_adjust {Metal2 0.5 Metal3 0.4 Metal4 0.1 Metal5 0.1}
set grt_critical_nets 10
# Detailed routing starts only with no overflow and setup within this much of zero (ns)
set grt_setup_limit -0.3

# Detailed routing
set drt_end_iteration 64

# Engineering change on the routed database: the same hold margin as the tree's repair
set eco_setup_margin 0.05
set eco_hold_margin $hold_margin
set eco_antenna_rounds 3

# Finish: plain fill, since the kit's decap cells break M1.b
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set netlist_physical_cells {sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp}
