# Hand-off timing views

source flow/config.tcl

set started [clock milliseconds]
proc progress {message} {
  puts [format "handoff_timing: %s (%.1f s)" $message [expr {([clock milliseconds] - $::started) / 1000.0}]]
}

foreach name {HANDOFF_ODB HANDOFF_SPEF HANDOFF_CORNER HANDOFF_MODE HANDOFF_DIR} {
  if {![info exists ::env($name)]} { error "handoff_timing: set $name" }
}
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set out $::env(HANDOFF_DIR)
set kit_corners {ss SS tt TT ff FF}
if {![dict exists $kit_corners $corner]} { error "handoff_timing: corner $corner is not one of [dict keys $kit_corners]" }
if {$mode ni {func shift model}} { error "handoff_timing: mode $mode is not func, shift or model" }

# Read one corner alone. With several corners loaded, write_timing_model gives every view the slow corner's
# clock-to-output.
source $platform_dir/liberty_suppressions.tcl
foreach vt {LVT SLVT RVT} {
  foreach lib [cell_libs $vt [dict get $kit_corners $corner]] { read_liberty $lib }
}
foreach lib [macro_libs] { read_liberty $lib }
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)
progress "read $::env(HANDOFF_ODB), $::env(HANDOFF_SPEF) and the $corner libraries"

# Constrain the built tree
set ::clock_tree_built 1
read_sdc constraints/irc_$mode.sdc
set means {}
foreach clock {core_clk ahb_clk} {
  dict set means $clock [mean_clock_arrival $clock]
  puts [format "handoff_timing: %s mean arrival %.1f ps at %s in %s" $clock [dict get $means $clock] $corner $mode]
}
progress "read constraints/irc_$mode.sdc"

# Write the model before anything else changes the constraints
file mkdir $out
if {$mode eq "model"} {
  set lib $out/irc_$corner.lib
  write_timing_model -library_name irc_$corner -cell_name $design_top $lib.body
  set handle [open $lib w]
  puts $handle "/* Timing model of irc at $corner, written by flow/handoff_timing.tcl with OpenROAD write_timing_model */"
  set body [open $lib.body]
  fcopy $body $handle
  close $body
  close $handle
  file delete $lib.body
  progress "wrote $lib"
}

# Write the constraints as OpenSTA holds them, then put the mean arrival in place of each reference pin. An input
# delay counts from the reference pin's arrival, so it gains the mean; an output delay loses it.
set raw $out/irc_${mode}_$corner.sdc.raw
write_sdc -no_timestamp -digits 3 $raw
set source [open $raw]
set sdc [open $out/irc_${mode}_$corner.sdc w]
puts $sdc "# Constraints of irc in mode $mode at $corner, written by flow/handoff_timing.tcl from constraints/irc_$mode.sdc"
puts $sdc [format "# Port budgets count from the routed tree's mean clock arrival: core_clk %.1f ps, ahb_clk %.1f ps" \
  [dict get $means core_clk] [dict get $means ahb_clk]]
set resolved 0
set references {}
while {[gets $source line] >= 0} {
  if {[regexp {^(set_(?:input|output)_delay) (\S+) -clock \[get_clocks \{(\S+)\}\] (.*)-reference_pin \[get_pins \{([^\}]*)\}\] (.*)$} \
      $line -> command value clock middle reference rest]} {
    dict set references $clock $reference
    set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
    set value [format %.3f [expr {$value + $sign * [dict get $means $clock]}]]
    set line "$command $value -clock \[get_clocks {$clock}\] $middle$rest"
    incr resolved
  } elseif {[string match *-reference_pin* $line]} {
    error "handoff_timing: unparsed reference pin in $raw: $line"
  }
  puts $sdc $line
}
close $source
close $sdc
file delete $raw
progress "wrote $out/irc_${mode}_$corner.sdc with $resolved port delays resolved"

# Distance of each reference pin from the mean, midway between its early and late arrival as the mean counts it. The
# model's writer leaves the arrivals stale, so the timing is updated first.
proc rising_arrival {name} {
  set vertex [lindex [[get_pins $name] vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} { lappend times [sta::time_sta_ui [[$paths next] arrival]] }
    $paths finish
  }
  if {![llength $times]} { error "handoff_timing: no clock arrival at the reference pin $name" }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
}
report_worst_slack -max > $out/worst_slack_${mode}_$corner.txt
file delete $out/worst_slack_${mode}_$corner.txt
set handle [open $out/mean_arrival_${mode}_$corner.tsv w]
dict for {clock mean} $means {
  set offset [expr {[rising_arrival [dict get $references $clock]] - $mean}]
  puts $handle [format "%s\t%s\t%s\t%.3f\t%s\t%.3f" $mode $corner $clock $mean [dict get $references $clock] $offset]
  puts [format "handoff_timing: %s reference pin %s, %.3f ps from the mean" $clock [dict get $references $clock] $offset]
}
close $handle
