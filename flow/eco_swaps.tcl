# Threshold swaps of the timing ECO, applied to the routed database in a session without the global router
#
# flow/eco.tcl writes build/irc/eco_swaps.tsv (eco2_swaps.tsv in the second round; instance, new master) when
# threshold swaps alone closed the design, and then writes no database; otherwise it writes its database (6_2_eco.odb,
# 6_2_eco2.odb) itself and no list, and this script does nothing. A swap
# keeps the cell's footprint and pin shapes, so every wire stays as it is; the script checks that no net lost its wire.

source flow/common.tcl
source flow/eco_round.tcl
set swaps_file $build_dir/${eco_prefix}_swaps.tsv

proc unwired_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { incr count }
  }
  return $count
}

if {![file exists $swaps_file]} {
  if {![file exists $build_dir/$eco_output.odb]} { error "eco_swaps: neither a swap list nor the ECO's database" }
  puts "eco_swaps: no swap list, the ECO wrote its database"
} else {
  open_stage $build_dir/$eco_input.odb
  set block [ord::get_db_block]
  set before [unwired_nets]
  set swapped 0
  set in [open $swaps_file]
  foreach line [split [string trim [read $in]] \n] {
    if {$line eq ""} continue
    lassign [split $line \t] name master_name
    set inst [$block findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} { error "eco_swaps: cannot read '$line'" }
    if {![$inst swapMaster $master]} { error "eco_swaps: $name could not take $master_name" }
    incr swapped
  }
  close $in
  set after [unwired_nets]
  puts "eco_swaps: $swapped threshold swaps applied, nets without wires $before before and $after after"
  if {$after != $before} { error "eco_swaps: the swaps took wires off" }
  write_checkpoint $build_dir/$eco_output.odb
}
