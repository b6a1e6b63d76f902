# Floorplan check against damaged databases

set database $::env(CHECK_DATABASE)
set folder [file dirname $database]/selftest
file mkdir $folder
set openroad [list openroad -no_init -no_splash -exit]

# Run the check and return its result lines
proc check {path} {
  global openroad
  set ::env(CHECK_DATABASE) $path
  catch {exec {*}$openroad scripts/check_floorplan.tcl 2>@1} output
  return [lsearch -all -inline -regexp [split $output \n] {^(PASS|FAIL|SKIP) }]
}

# Each damage and the check that must catch it
set cases {
  macro_in_keepout keepout_cells
  macro_overlap macro_legal
  macro_flipped macro_orientation
  cell_in_keepout keepout_cells
  strap_in_keepout keepout_wires
  wire_in_keepout keepout_wires
  wire_on_top_metal layers
  pin_wrong_edge pins
  pin_on_top_metal layers
  chain_broken scan_chains
}

puts "checking the undamaged database"
set clean [check $database]
set failures 0
foreach {damage name} $cases {
  if {[lsearch -regexp $clean "^PASS $name:"] < 0} {
    puts "FAIL $damage: '$name' does not pass on the undamaged database, so the case proves nothing"
    incr failures
    continue
  }
  set damaged $folder/$damage.odb
  set ::env(DAMAGE) $damage
  set ::env(CHECK_DATABASE) $database
  set ::env(DAMAGED_DATABASE) $damaged
  if {[catch {exec {*}$openroad scripts/damage_floorplan.tcl 2>@1} output]} {
    puts "FAIL $damage: the damaged copy could not be built\n$output"
    incr failures
    continue
  }
  set found [lsearch -inline -regexp [check $damaged] "^FAIL $name:"]
  if {$found eq ""} {
    puts "FAIL $damage: the check did not fail on '$name'"
    incr failures
  } else {
    puts "PASS $damage: caught ($found)"
  }
}

puts "floorplan check self-test: $failures failed"
exit [expr {$failures > 0}]
