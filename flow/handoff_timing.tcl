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
  puts $handle "/* Timing model of irc at $corner, written by flow/handoff_timing.tcl with OpenROAD write_timing_model,\
    with an early copy of each clock-to-output group. The late group (mode clock_to_output late) holds the longest\
    clock-to-output and the early group (mode clock_to_output early) the shortest. With no mode set, both are active,\
    so a tool times setup with the late group and hold with the early one. */"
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

# Early clock-to-output. write_timing_model writes the latest arrival at each output for each clock edge, and OpenSTA
# takes that arc for hold too, so each clocked output group gets an early copy shifted by the earliest arrival less
# the latest. OpenSTA keeps only the first of two groups with the same related pin, type, condition and mode, so the
# copies differ by mode, and every mode is active while none is set.
if {$mode eq "model"} {
  # Time the outputs as the model's writer does, without derates and without the paths from data inputs
  unset_timing_derate
  sta::find_timing 1
  set clock_pins {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { dict lappend clock_pins [get_full_name $clock] [get_full_name $source] }
  }
  set clock_ports [concat {*}[dict values $clock_pins]]

  # Collect the earliest and latest arrival by output, clock edge and transition
  set bounds {}
  foreach port [all_outputs] {
    set name [get_full_name $port]
    set vertex [lindex [[sta::find_pin $name] vertices] 0]
    foreach output_rf {rise fall} {
      foreach side {min max} {
        set paths [$vertex path_iterator $output_rf $side]
        while {[$paths has_next]} {
          set path [$paths next]
          set start [[$path start_path] pin]
          if {[$start is_top_level_port] && [get_full_name $start] ni $clock_ports} continue
          set tag [$path tag]
          if {[lindex $tag 3] eq "unclocked"} continue
          if {![regexp {^\d+ \S+ [\^v](min|max) (\S+) ([\^v]) } $tag -> tag_side clock edge] || $tag_side ne $side
              || ![dict exists $clock_pins $clock]} {
            error "handoff_timing: unparsed path tag at $name: $tag"
          }
          set arrival [sta::time_sta_ui [$path arrival]]
          set key [list $name $clock [expr {$edge eq "^" ? "rising_edge" : "falling_edge"}] $output_rf]
          if {[dict exists $bounds $key $side]} {
            set arrival [expr {$side eq "min" ? min($arrival, [dict get $bounds $key $side]) : max($arrival, [dict get $bounds $key $side])}]
          }
          dict set bounds $key $side $arrival
        }
        $paths finish
      }
    }
  }

  # Shift each arc by its earliest arrival less its latest, for every pin of the clock
  set shifts {}
  dict for {key sides} $bounds {
    lassign $key name clock type output_rf
    if {![dict exists $sides min] || ![dict exists $sides max]} {
      error "handoff_timing: $name has no early or no late arrival from $clock"
    }
    foreach pin [dict get $clock_pins $clock] {
      dict set shifts [list $name $pin $type] $output_rf [expr {[dict get $sides min] - [dict get $sides max]}]
    }
  }
  progress "timed [dict size $shifts] clocked output arcs without derates"

  # Read the written model
  set handle [open $lib]
  set lines [split [read $handle] \n]
  close $handle

  # Copy each clock-to-output group with its delays shifted
  set patched {}
  set group {}
  set depth 0
  set pin ""
  set found {}
  set widest 0.0
  foreach line $lines {
    if {$depth == 0} {
      if {[regexp {^\s*cell \("[^"]+"\) \{$} $line]} {
        lappend patched $line "    mode_definition(clock_to_output) {" "      mode_value(late) {" "      }" \
          "      mode_value(early) {" "      }" "    }"
        continue
      }
      regexp {^\s*pin\("([^"]+)"\) \{$} $line -> pin
      if {![regexp {^\s*timing\(\) \{$} $line]} {
        lappend patched $line
        continue
      }
    }
    lappend group $line
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth > 0} continue
    set text [join $group \n]
    set group {}
    if {![regexp {related_pin : "([^"]+)";} $text -> related] || ![regexp {timing_type : (rising_edge|falling_edge);} $text -> type]} {
      lappend patched $text
      continue
    }
    set key [list $pin $related $type]
    if {![dict exists $shifts $key rise] || ![dict exists $shifts $key fall]} {
      error "handoff_timing: no early arrival for the $type arc from $related to $pin"
    }
    regsub {(timing_type : \w+;)} $text "\\1\n        mode (clock_to_output, late);" late
    lappend patched $late
    set early {}
    set table ""
    foreach row [split $text \n] {
      regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $row -> table
      if {$table in {cell_rise cell_fall} && [regexp {^(\s*values\(")([^"]+)("\);)$} $row -> head values tail]} {
        set shift [dict get $shifts $key [expr {$table eq "cell_rise" ? "rise" : "fall"}]]
        set widest [expr {min($widest, $shift)}]
        set row $head[join [lmap value [split $values ,] { format %.5f [expr {[string trim $value] + $shift}] }] ,]$tail
      }
      lappend early $row
    }
    regsub {(timing_type : \w+;)} [join $early \n] "\\1\n        mode (clock_to_output, early);" early
    lappend patched $early
    lappend found $key
  }
  if {$depth != 0} { error "handoff_timing: unbalanced braces in $lib" }

  # Name the timed outputs that the model's writer left without an arc
  set missing {}
  foreach key [dict keys $shifts] {
    if {$key ni $found} { lappend missing [lindex $key 0] }
  }
  if {[llength $missing]} {
    puts "handoff_timing: write_timing_model wrote no clocked arc for [llength $missing] timed outputs: [lsort -unique $missing]"
  }

  # Write the model with both groups
  set handle [open $lib w]
  puts -nonewline $handle [join $patched \n]
  close $handle
  progress [format "added %d early clock-to-output groups to %s, up to %.1f ps before the late ones" [llength $found] $lib [expr {-$widest}]]
}
