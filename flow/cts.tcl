# Clock tree and repair

source flow/common.tcl
source flow/backend_settings.tcl
source flow/backend_common.tcl
set_thread_count $backend_threads
read_corners
read_db $::env(PLACED_DATABASE)
read_constraints
set_dont_use $backend_dont_use
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Check the chains that placement stitched, before the tree hides their clocks
source flow/scan_chains.tcl
set chain_report [open $out/reports/7_scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set expected [expr {$chain == $scan_chains - 1 ? "clk_host" : "clk_core"}]
  set members [trace_scan_chain $chain]
  set clocks [lsort -unique [lmap inst $members { clock_source [$inst findITerm CLK] }]]
  if {$clocks ne $expected} {
    error "scan chain $chain is clocked from '$clocks', not $expected"
  }
  if {[string match "*meta*" [[lindex $members end] getName]]} {
    error "scan chain $chain ends on the synchronizer stage [[lindex $members end] getName]"
  }
  puts $chain_report "chain $chain $expected [llength $members] registers, last [[lindex $members end] getName]"
}
close $chain_report
puts [exec cat $out/reports/7_scan_chains.txt]

# Find the registers at each SRAM's DOUT while its clock still reaches them
set sram_capture_pins [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set sram_capture_pins [$inst getName] [capture_clock_pins $inst]
    puts "[$inst getName]: [llength [dict get $sram_capture_pins [$inst getName]]] registers at DOUT"
  }
}

# Take the SRAM clock pins off the clock net, so that the tree builder leaves them to the register tree below
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach name {A_CLK B_CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend sram_clock_pins [list $iterm [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}
puts "[llength $sram_clock_pins] SRAM clock pins held back from the tree"

# Build both trees
set_wire_rc -clock -layer Metal4
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance \
  -repair_clock_nets -apply_ndr none
set_corner_rc

# Hold every tree net to the fanout limit, which the tree builder leaves open above its leaves
split_wide_clock_nets $cts_cluster_size

# Registers hung on upper tree nets that spanned up to 472 um behind one buffer, and their clock pins saw 313 ps of
# slew at the typical corner. Repeaters on every wire over 200 um (repair_clock_nets) added 0.9 ns of insertion
# and 1.4 ns of skew, so only those registers move, behind buffers of their own.
rehang_trunk_sinks $cts_sink_buffer $cts_trunk_span $cts_cluster_size

# Legalize the tree before the SRAM pins join it and before repair, so that both see the positions that cells keep
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Leaf balancing of clk_core (flow/clock_balance.tcl), before the SRAM pins take their lead from the registers at
# their DOUT. Off unless CTS_BALANCE=1: trial cts-balance (runs/cts-balance.rst) took the skew after the tree from
# 0.517 to 0.351 ns on the placement estimate, but after detailed routing its tree read 1.020 ns on extracted
# parasitics against 0.801 ns without the step, so a balance on the estimate does not hold after routing.
if {[info exists ::env(CTS_BALANCE)] && $::env(CTS_BALANCE) eq "1"} {
  source flow/clock_balance.tcl
  balance_clock_leaves clk_host $cts_balance_band $cts_balance_reach $cts_balance_clone_reach $cts_balance_passes \
    $cts_balance_delay_buffer
  detailed_placement
  estimate_parasitics -placement
}

# Hang each SRAM clock pin on a tree net that arrives a little before the registers at its DOUT. Where no such
# net with a free load lies within reach, the pin gets a buffer of its own, placed at the net's driver, from a net
# further up. The buffer's delay is measured and the choice made again until the pin's lead falls in range: in an
# earlier run two pins shared one buffer's 455 um net, and the estimated 0.12 ns became 0.30 ns.
set sram_report [open $out/reports/7_sram_clocks.txt w]
puts $sram_report [format "%-44s %-28s %9s %9s %8s %8s %8s" pin net capture_ns target_ns net_ns um lead_ns]
set buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
set buffer_count 0
foreach entry $sram_clock_pins {
  lassign $entry iterm clock_net_name
  set inst [$iterm getInst]
  set capture [mean_arrival [dict get $sram_capture_pins [$inst getName]] slow]
  set early [expr {$capture - $sram_clock_lead_max * 1e-9}]
  set target [expr {$capture - $sram_clock_lead * 1e-9}]
  lassign [pin_location $iterm] pin_x pin_y
  set candidates [lmap candidate [tree_net_candidates $clock_net_name $pin_x $pin_y] {
    expr {[string match sram_clock_* [[lindex $candidate 0] getName]] ? [continue] : $candidate}
  }]

  # Join a net within reach directly
  set choice [choose_tree_net $candidates $early $target [expr {$sram_clock_reach * $dbu}]]
  if {$choice ne ""} {
    lassign $choice net arrival distance
    $iterm connect $net
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set lead [expr {$capture - [pin_arrival [timer_pin $iterm] slow]}]
  } else {
    # Buffer from a net further up, correcting the buffer's delay by measurement
    set delay [expr {$sram_clock_buffer_delay * 1e-9}]
    set name "sram_clock_[incr buffer_count]"
    set best ""
    for {set attempt 0} {$attempt < $sram_clock_attempts} {incr attempt} {
      set choice [choose_tree_net $candidates [expr {$early - $delay}] [expr {$target - $delay}] 1e12]
      if {$choice eq ""} {
        break
      }
      lassign $choice net arrival distance
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver $other
        }
      }
      lassign [pin_location $driver] driver_x driver_y
      set buffer [odb::dbInst_create $block $buffer_master $name]
      $buffer setLocation $driver_x $driver_y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      set branch [odb::dbNet_create $block "${name}_net"]
      $branch setSigType CLOCK
      [$buffer findITerm X] connect $branch
      $iterm connect $branch
      estimate_parasitics -placement
      sta::worst_slack_cmd max
      set pin_time [pin_arrival [timer_pin $iterm] slow]
      set lead [expr {$capture - $pin_time}]
      if {$best eq "" || abs($lead - $sram_clock_lead * 1e-9) < abs([lindex $best 3] - $sram_clock_lead * 1e-9)} {
        set best [list $net $arrival $distance $lead]
      }
      if {$lead >= $sram_clock_lead_min * 1e-9 && $lead <= $sram_clock_lead_max * 1e-9} {
        break
      }

      # Undo, and choose again with the measured delay
      set delay [expr {$pin_time - $arrival}]
      $iterm disconnect
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $branch
    }
    if {$best eq ""} {
      set nearest [lmap candidate [lrange $candidates 0 9] {
        format "%s %.3f ns %.0f um" [[lindex $candidate 0] getName] [expr {[lindex $candidate 1] * 1e9}] \
          [expr {[lindex $candidate 2] / double($dbu)}]
      }]
      error "no tree net of $clock_net_name for [pin_name $iterm], whose registers arrive at\
        [format %.3f [expr {$capture * 1e9}]] ns; nearest: [join $nearest {, }]"
    }

    # Keep the best attempt where none fell in range
    if {[$iterm getNet] eq "NULL"} {
      lassign $best net arrival distance lead
      lassign [pin_location [lindex [lmap other [$net getITerms] { expr {[$other isOutputSignal] ? $other : [continue]} }] 0]] driver_x driver_y
      set buffer [odb::dbInst_create $block $buffer_master $name]
      $buffer setLocation $driver_x $driver_y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      set branch [odb::dbNet_create $block "${name}_net"]
      $branch setSigType CLOCK
      [$buffer findITerm X] connect $branch
      $iterm connect $branch
      estimate_parasitics -placement
      sta::worst_slack_cmd max
      set lead [expr {$capture - [pin_arrival [timer_pin $iterm] slow]}]
    }
    set net [$iterm getNet]
  }
  puts $sram_report [format "%-44s %-28s %9.3f %9.3f %8.3f %8.1f %8.3f" [pin_name $iterm] [$net getName] \
                       [expr {$capture * 1e9}] [expr {$target * 1e9}] [expr {$arrival * 1e9}] \
                       [expr {$distance / double($dbu)}] [expr {$lead * 1e9}]]
}
close $sram_report
puts [exec cat $out/reports/7_sram_clocks.txt]
detailed_placement
estimate_parasitics -placement
report_sram_clocks $out/reports/7_sram_clocks_tree.txt
report_clock_tree $out/reports/7_cts_tree.txt

# Read the constraints again, so that port budgets count from the tree's mean arrival
set ::clock_tree_built 1
read_constraints
set_dont_use $backend_dont_use
estimate_parasitics -placement
report_timing_stage 7_cts_before_repair

# Repair setup, then hold, at both corners
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $cts_setup_margin -repair_tns 100 -verbose

# The first tree's repair strung 40 rebuffer cells onto the read path from one bank into the correlator
# (4.5 ns, -1.57 ns at the end): take such strings out and repair again by sizing alone
if {[remove_rebuffer_chains] > 0} {
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $cts_setup_margin -repair_tns 100 -skip_buffering -verbose
}
repair_timing -hold -hold_margin $hold_margin -verbose
detailed_placement
check_placement -verbose

# Report after repair, with the SRAM clocks measured again
estimate_parasitics -placement
report_sram_clocks $out/reports/7_sram_clocks_repaired.txt
report_clock_tree $out/reports/7_cts_tree_repaired.txt
report_design_area
report_timing_stage 7_cts
write_stage_summary 7_cts
save_stage 7_cts
