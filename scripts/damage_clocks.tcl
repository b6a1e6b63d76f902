# Damaged copies for the clock check's self-test

read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]
set damage $::env(DAMAGE)

# Find the SRAMs and the clock leaf nets
set srams [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [llength [$net getITerms]] > 3} {
    lappend leaves $net
  }
}

switch $damage {
  sram_clock_root {
    # Hang an SRAM clock pin on the clock port's own net, far ahead of its registers
    set root [[$block findBTerm clk_core] getNet]
    set iterm [[lindex $srams 0] findITerm A_CLK]
    $iterm disconnect
    $iterm connect $root
  }
  clock_net_wide {
    # Move the register loads of one leaf net onto another
    set target [lindex $leaves 0]
    set source [lindex $leaves 1]
    foreach iterm [$source getITerms] {
      if {![$iterm isOutputSignal]} {
        $iterm disconnect
        $iterm connect $target
      }
    }
  }
  default {
    error "unknown damage $damage"
  }
}
write_db $::env(DAMAGED_DATABASE)
