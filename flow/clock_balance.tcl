# Leaf balancing of clk_core's tree after clock tree synthesis
#
# The tree that clock_tree_synthesis builds spreads clk_core's registers over about 0.5 ns at the slow corner
# (run rel-base-6: 2.374 to 2.890 ns, 1 to 99% 2.477 to 2.806 ns). The ends are whole leaf clusters: early leaves of
# the register tree next to its root, and late leaves behind clock gates whose registers lie far from the gate
# (u_lane[2] registers near x = 850 um, u_subtract registers round band M). Each leaf buffer (a buffer that drives
# register clock pins) whose registers' mean arrival lies outside the band mean +- band is moved, in passes:
#   - hung from another net of its own domain (the same root or clock gate) whose driver arrives where the leaf's
#     input should, the nearest within reach;
#   - if late behind a clock gate and no such net is near: given a copy of the gate near it, clocked from a nearby
#     net above the gate (the copy takes the gate's enable and scan enable, so the leaf's registers see the same
#     gated clock);
#   - if early and no later net is near: given a delay buffer in front of it.
# A move that leaves a leaf further from the mean is undone. A net takes at most one new load per pass, and a
# leaf that took a load is not moved in the same pass, so no move closes a loop.

proc balance_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc balance_register_clock {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[$master getType] eq "CORE" && ![string match *lgcp* [$master getName]] &&
                [[$iterm getMTerm] getName] eq "CLK"}]
}

# Highest net above net through buffers alone: its domain's root (the clock port's net or a clock gate's output)
proc balance_domain_root {net} {
  while 1 {
    set driver [balance_driver $net]
    if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set input [[[$driver getInst] findITerm A] getNet]
    if {$input eq "NULL"} {
      return $net
    }
    set net $input
  }
}

# Leaf buffers of every clock but skip_clock, as {buffer register_clock_pins root_net_name}
proc balance_leaves {skip_clock} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [balance_driver $net]
    if {$driver eq ""} continue
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [string match sram_clock_* [$inst getName]]} continue
    set sinks [lmap iterm [$net getITerms] { expr {[balance_register_clock $iterm] ? $iterm : [continue]} }]
    if {[llength $sinks] == 0} continue
    set root [balance_domain_root $net]
    if {[$root getName] eq $skip_clock} continue
    lappend found [list $inst $sinks [$root getName]]
  }
  return $found
}

proc balance_mean {sinks} {
  set times {}
  foreach iterm $sinks {
    set time [pin_arrival [timer_pin $iterm] slow]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {[llength $times] == 0} {
    error "no clock arrival at [llength $sinks] register clock pins behind [[[lindex $sinks 0] getNet] getName]"
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Arrival summary over the leaves' registers; returns the mean (s)
proc balance_spread {label skip_clock} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set times {}
  foreach leaf [balance_leaves $skip_clock] {
    foreach iterm [lindex $leaf 1] {
      set time [pin_arrival [timer_pin $iterm] slow]
      if {$time eq ""} {
        error "no clock arrival at [pin_name $iterm]"
      }
      lappend times $time
    }
  }
  set times [lsort -real $times]
  set n [llength $times]
  set mean [expr {[tcl::mathop::+ {*}$times] / $n}]
  set quantiles [lmap q {0 0.01 0.05 0.5 0.95 0.99 1} {
    format %.3f [expr {[lindex $times [expr {int($q * ($n - 1))}]] * 1e9}]
  }]
  puts [format "clock balance %s: %d registers, mean %.3f ns, skew %.3f ns, quantiles 0 1 5 50 95 99 100%%: %s" \
          $label $n [expr {$mean * 1e9}] [expr {([lindex $times end] - [lindex $times 0]) * 1e9}] $quantiles]
  return $mean
}

# The nearest candidate {net arrival distance} within reach (database units) whose driver arrives between
# want - early and want + late (s), skipping the nets named in skip and the nets driven by a leaf in movers
proc balance_pick {candidates reach want early late skip movers} {
  foreach candidate $candidates {
    lassign $candidate net arrival distance
    if {$distance > $reach} break
    if {[dict exists $skip [$net getName]]} continue
    if {[dict exists $movers [[[balance_driver $net] getInst] getName]]} continue
    if {$arrival >= $want - $early && $arrival <= $want + $late} {
      return $candidate
    }
  }
  return ""
}

proc balance_clock_leaves {skip_clock band reach clone_reach passes delay_buffer} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffer_master [[ord::get_db] findMaster $delay_buffer]
  set mean [balance_spread before $skip_clock]
  set count [dict create hang 0 clone 0 delay 0]
  for {set pass 1} {$pass <= $passes} {incr pass} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set moves {}
    set used [dict create]
    set hosts [dict create]
    set movers [dict create]
    set outside 0
    foreach leaf [balance_leaves $skip_clock] {
      lassign $leaf inst sinks root
      set m [balance_mean $sinks]
      if {abs($m - $mean) <= $band * 1e-9} continue
      incr outside
      if {[dict exists $hosts [$inst getName]]} continue
      set input [$inst findITerm A]
      set a_in [pin_arrival [timer_pin $input] slow]
      if {$a_in eq ""} continue
      set want [expr {$a_in + $mean - $m}]
      lassign [pin_location $input] x y
      set current [$input getNet]
      set below [dict create]
      foreach net [ungated_tree_nets [[[$inst findITerm X] getNet] getName]] {
        dict set below [$net getName] 1
      }
      set late [expr {$m > $mean}]
      # The wire to the new driver adds delay: aim a little early
      set skip [dict merge $used $below [dict create [$current getName] 1]]
      set choice [balance_pick [tree_net_candidates $root $x $y] [expr {$reach * $dbu * ($late ? 2 : 1)}] $want \
                    0.06e-9 0.01e-9 $skip $movers]
      if {$choice ne ""} {
        set net [lindex $choice 0]
        dict set used [$net getName] 1
        dict set hosts [[[balance_driver $net] getInst] getName] 1
        dict set movers [$inst getName] 1
        $input disconnect
        $input connect $net
        lappend moves [list $inst $sinks $current $m hang "" ""]
      } elseif {$late && [string match *gated_clk $root]} {
        set gate [[balance_driver [$block findNet $root]] getInst]
        set gate_clk [$gate findITerm CLK]
        set gate_delay [expr {[pin_arrival [timer_pin [$gate findITerm GCLK]] slow] - [pin_arrival [timer_pin $gate_clk] slow]}]
        set want_clk [expr {$want - $gate_delay}]
        set upper [balance_domain_root [$gate_clk getNet]]
        set clone_choice [balance_pick [tree_net_candidates [$upper getName] $x $y] [expr {$clone_reach * $dbu}] \
                            $want_clk 0.08e-9 0.01e-9 $used {}]
        if {$clone_choice ne ""} {
          set net [lindex $clone_choice 0]
          dict set used [$net getName] 1
          set name "clock_gate_copy_[incr ::balance_serial]"
          set copy [odb::dbInst_create $block [$gate getMaster] $name]
          $copy setLocation $x $y
          $copy setPlacementStatus PLACED
          set branch [odb::dbNet_create $block "${name}_net"]
          $branch setSigType CLOCK
          dict set used [$branch getName] 1
          [$copy findITerm CLK] connect $net
          foreach pin {GATE SCE} {
            set source [$gate findITerm $pin]
            if {$source ne "NULL" && [$source getNet] ne "NULL"} {
              [$copy findITerm $pin] connect [$source getNet]
            }
          }
          [$copy findITerm GCLK] connect $branch
          $input disconnect
          $input connect $branch
          dict set movers [$inst getName] 1
          lappend moves [list $inst $sinks $current $m clone $copy $branch]
        }
      } elseif {!$late && $mean - $m > 0.06e-9} {
        set name "clock_delay_[incr ::balance_serial]"
        set buffer [odb::dbInst_create $block $buffer_master $name]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set branch [odb::dbNet_create $block "${name}_net"]
        $branch setSigType CLOCK
        dict set used [$branch getName] 1
        $input disconnect
        [$buffer findITerm A] connect $current
        [$buffer findITerm X] connect $branch
        $input connect $branch
        lappend moves [list $inst $sinks $current $m delay $buffer $branch]
      }
    }
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set undone 0
    foreach move $moves {
      lassign $move inst sinks old m kind added branch
      if {abs([balance_mean $sinks] - $mean) >= abs($m - $mean)} {
        set input [$inst findITerm A]
        $input disconnect
        $input connect $old
        if {$added ne ""} {
          odb::dbInst_destroy $added
          odb::dbNet_destroy $branch
        }
        incr undone
      } else {
        dict incr count $kind
      }
    }
    puts "clock balance pass $pass: $outside leaves outside +-$band ns, [llength $moves] moved, $undone undone"
    balance_spread "after pass $pass" $skip_clock
  }
  puts "clock balance: [dict get $count hang] leaves hung from other nets, [dict get $count clone] clock gate copies,\
    [dict get $count delay] delay buffers"
  return $count
}
set ::balance_serial 0
