# Clock-pin slew at the typical corner, for the timing ECO
#
# Sign-off holds the slew at every register's clock pin to 60 ps at the typical corner, a corner that the flow's
# stages do not time. This session reads the typical libraries alone with the extracted routing of the ECO's input
# (flow/eco_extract.tcl) and lists each clock net with a register clock pin over eco_clock_slew_target, with its
# worst pin, in build/irc/eco_clock_splits.tsv (eco2_clock_splits.tsv in the second round); flow/eco.tcl splits those
# nets. Run R22's routing had 22 pins over the limit, all on one leaf net of the gated head clock (up to 81 ps): the
# clock tree's port-register moves had hung registers 40 um from the leaf buffer on it.

source flow/common.tcl
source flow/corners.tcl
source flow/settings/eco.tcl
source flow/eco_round.tcl
if {[info exists eco_round_settings]} { source $eco_round_settings }

set signoff_corners {typical TT}
open_stage_corners $build_dir/$eco_input.odb
set spef $build_dir/${eco_prefix}_extracted.spef
if {![file exists $spef]} { error "eco_clock_slew: $spef, the extraction of $eco_input.odb, is missing" }
read_spef $spef
set ::clock_tree_built 1
read_flow_sdc

set worst {}
set pins 0
set over 0
set peak 0.0
foreach pin [sta::all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    error "eco_clock_slew: no slew at [get_full_name $pin]"
  }
  incr pins
  set peak [expr {max($peak, $slew)}]
  if {$slew <= $eco_clock_slew_target} continue
  incr over
  set net [get_full_name [get_nets -of_objects $pin]]
  if {![dict exists $worst $net] || [lindex [dict get $worst $net] 0] < $slew} {
    dict set worst $net [list $slew [get_full_name $pin]]
  }
}
if {$pins == 0} { error "eco_clock_slew: no register clock pin found" }

set file $build_dir/${eco_prefix}_clock_splits.tsv
set out [open $file w]
dict for {net entry} $worst {
  lassign $entry slew pin
  puts $out [format "%s\t%.1f\t%s" $net $slew $pin]
  puts [format "eco_clock_slew: %s, %.1f ps at %s" $net $slew $pin]
}
close $out
puts [format "eco_clock_slew: %d of %d register clock pins over %.1f ps at the typical corner (worst %.1f ps), on %d\
  clock nets, listed in %s" $over $pins $eco_clock_slew_target $peak [dict size $worst] $file]
