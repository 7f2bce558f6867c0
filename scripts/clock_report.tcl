# Clock tree report

source flow/common.tcl
source flow/corners.tcl
source flow/settings/place.tcl
source flow/settings/cts.tcl

proc fail {message} {
  puts "clock_report: FAIL $message"
  exit 1
}

proc setting {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}

set odb [setting CLOCK_ODB ""]
set spef [setting CLOCK_SPEF ""]
set work [setting CLOCK_WORK $build_dir/clock_report]
set report [setting CLOCK_REPORT $report_dir/clock_report.txt]
set modes [setting CLOCK_MODES {func shift}]

# Corners: the flow's slow and fast by default, and the typical one, at which sign-off judges clock-pin slew
set kit_corners [dict merge $signoff_corners {typical TT}]
set corners [setting CLOCK_CORNERS [dict keys $signoff_corners]]

# Port register window: a share of the period or a floor, whichever is larger
set window_pct [setting CLOCK_PORT_WINDOW_PCT 5.0]
set window_ps [setting CLOCK_PORT_WINDOW_PS 30.0]

# Check the inputs before any session starts
if {$odb eq ""} { fail "set CLOCK_ODB to a database with a built clock tree" }
foreach file [concat [list $odb] [expr {$spef eq "" ? {} : [list $spef]}]] {
  if {![file isfile $file]} { fail "no file $file" }
}
foreach mode $modes {
  if {![file isfile constraints/irc_$mode.sdc]} { fail "no constraints for mode $mode (constraints/irc_$mode.sdc)" }
}
foreach corner $corners {
  if {![dict exists $kit_corners $corner]} { fail "corner $corner is none of [dict keys $kit_corners]" }
}
file mkdir $work

# One mode at one corner, in a session of its own
proc session {mode corner} {
  global odb spef work kit_corners place_vts platform_dir cts_macro_clock_pins
  set rows [open $work/$mode.$corner.tsv w]
  proc emit {args} { upvar rows rows; puts $rows [join $args \t] }

  # Read the corner's views, with the condition taken off the clock gates' falling arc. With test_se held at 1 that
  # condition disables the rising arc in OpenSTA, and the registers behind the gates would go unclocked in shift.
  source $platform_dir/liberty_suppressions.tcl
  set kit_corner [dict get $kit_corners $corner]
  foreach vt [concat $place_vts RVT] {
    foreach lib [cell_libs $vt $kit_corner] {
      if {[string match *_SEQ_* $lib]} {
        set handle [open $lib]
        set text [read $handle]
        close $handle
        set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
        set lib $work/[file tail $lib]
        set handle [open $lib w]
        puts -nonewline $handle $text
        close $handle
        puts "clock_report: $count clock-gate arcs opened in [file tail $lib]"
      }
      read_liberty $lib
    }
  }
  foreach lib [macro_libs] {
    read_liberty $lib
  }
  read_db $odb
  set block [ord::get_db_block]

  # Load the parasitics: extracted if given, else estimated from the routes or the placement
  if {$spef ne ""} {
    read_spef $spef
    emit parasitics "extracted ([file tail $spef])"
  } else {
    set_wire_parasitics
    if {[grt::have_routes]} {
      estimate_parasitics -global_routing
      emit parasitics "estimated from global routes"
    } else {
      estimate_parasitics -placement
      emit parasitics "estimated from placement"
    }
  }

  # Read the mode's constraints as after the tree
  set ::clock_tree_built 1
  read_sdc constraints/irc_$mode.sdc
  foreach clock [all_clocks] { set_propagated_clock $clock }
  set_operating_conditions -analysis_type on_chip_variation
  puts "clock_report: $mode $corner loaded"

  # Count the tree's buffers and gates below each clock port
  foreach clock [all_clocks] {
    set port [get_full_name [lindex [get_property $clock sources] 0]]
    set nets [list [[$block findBTerm $port] getNet]]
    set buffers 0
    set gates 0
    set seen {}
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[dict exists $seen [$inst getId]]} continue
        if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
          incr buffers
        } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
          incr gates
        } else {
          continue
        }
        dict set seen [$inst getId] 1
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      }
    }
    emit tree [get_name $clock] $buffers $gates
  }

  # Find the registers on port paths, as those that capture from an input or launch to an output
  set at_ports {}
  foreach end [find_timing_paths -path_delay max -from [all_inputs -no_clocks] -group_path_count 10000000] {
    if {![$end is_path_delay] && ([$end is_check] || [$end is_latch_check])} {
      dict set at_ports [get_full_name [[$end target_clk_path] pin]] 1
    }
  }
  set outputs {}
  foreach end [find_timing_paths -path_delay max -to [all_outputs] -group_path_count 10000000] {
    if {[$end is_output_delay] && ![sta::is_clock [$end pin]]} { lappend outputs [$end pin] }
  }
  if {[llength $outputs]} {
    foreach pin [get_fanin -to $outputs -flat -startpoints_only] { dict set at_ports [get_full_name $pin] 1 }
  }

  # Measure the registers' latencies, midway between early and late, with the macros left out
  set macros [::clock_arrival::macros]
  set latencies [::clock_arrival::latencies $macros]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set period [expr {[get_property $clock period]}]
    if {![dict exists $latencies $name]} {
      emit clock $name $period 0
      continue
    }
    set values {}
    set port_offsets {}
    set slew 0.0
    set slew_pin ""
    dict for {pin by_corner} [dict get $latencies $name] {
      set latency [expr {[lindex $by_corner 1] * 1e12}]
      lappend values $latency
      set vertex [lindex [$pin vertices] 0]
      set pin_slew [expr {max([$vertex slew rise max], [$vertex slew fall max]) * 1e12}]
      if {$pin_slew > $slew} {
        set slew $pin_slew
        set slew_pin [get_full_name $pin]
      }
      if {[dict exists $at_ports [get_full_name $pin]]} { lappend port_offsets [list $latency [get_full_name $pin]] }
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set worst_offset 0.0
    set worst_pin ""
    set bar [expr {max($::window_pct / 100.0 * $period, $::window_ps)}]
    set over 0
    foreach entry $port_offsets {
      lassign $entry latency pin
      set offset [expr {abs($latency - $mean)}]
      if {$offset > $bar} { incr over }
      if {$offset > $worst_offset} {
        set worst_offset $offset
        set worst_pin $pin
      }
    }
    emit clock $name $period [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean \
      [llength $port_offsets] $worst_offset $worst_pin $bar $over $slew $slew_pin
  }

  # Report the skew as the timer gives it, uncertainty and pessimism removal included
  sta::redirect_string_begin
  report_clock_skew -setup -digits 2
  set text [sta::redirect_string_end]
  foreach line [split $text \n] {
    regexp {^Clock (\S+)} $line -> name
    if {[regexp {^\s*(-?[\d.]+) setup skew} $line -> skew]} { emit skew $name $skew }
  }

  # Measure the macros' clock pins against the registers' mean
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach name $cts_macro_clock_pins {
      if {[$inst findITerm $name] eq "NULL"} continue
      set pin [get_pins -quiet "[$inst getName]/$name"]
      set found [expr {$pin eq "" ? {} : [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]}]
      if {![dict size $found]} {
        emit macro [string map {\\ ""} [$inst getName]]/$name - - -
        continue
      }
      dict for {clock by_corner} $found {
        set vertex [lindex [$pin vertices] 0]
        emit macro [get_full_name $pin] $clock [expr {[lindex $by_corner 1] * 1e12}] \
          [expr {max([$vertex slew rise max], [$vertex slew fall max]) * 1e12}]
      }
    }
  }

  # Measure the utilization of the core
  set cells 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ne "CORE_SPACER" && ![regexp {^(FILLER|DECAP)} [$master getName]]} {
      set cells [expr {$cells + $area}]
    }
  }
  set core [$block getCoreArea]
  emit area $cells $macro_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  emit end
  close $rows
}

if {[info exists ::env(CLOCK_SESSION)]} {
  session {*}$::env(CLOCK_SESSION)
  exit 0
}

# Run every mode at every corner, one session each
set results {}
foreach mode $modes {
  foreach corner $corners {
    set start [clock seconds]
    set ::env(CLOCK_SESSION) [list $mode $corner]
    file delete $work/$mode.$corner.tsv
    set log $work/$mode.$corner.log
    set status [catch { exec openroad -threads 4 -exit -no_init [info script] > $log 2>@1 } message]
    set handle [open $log]
    foreach line [split [read $handle] \n] {
      if {[string match clock_report:* $line] || [regexp {^(\[ERROR|Error)} $line]} { puts $line }
    }
    close $handle
    if {$status} { fail "the $mode $corner session failed, see $log" }
    set rows {}
    set handle [open $work/$mode.$corner.tsv]
    while {[gets $handle line] >= 0} { lappend rows [split $line \t] }
    close $handle
    if {[lindex $rows end 0] ne "end"} { fail "the $mode $corner session stopped early, see $log" }
    dict set results $mode $corner $rows
    puts "clock_report: $mode $corner measured in [expr {[clock seconds] - $start}] s"
  }
}
unset ::env(CLOCK_SESSION)

# Tabulate
set lines {}
set failures {}
lappend lines "Clock tree report for $odb"
lappend lines ""
lappend lines "Parasitics: [lindex [lsearch -index 0 -inline [dict get $results [lindex $modes 0] [lindex $corners 0]] parasitics] 1]"
lassign [lsearch -index 0 -inline [dict get $results [lindex $modes 0] [lindex $corners 0]] area] - cells macro_area core_area
lappend lines [format "Utilization: standard cells %.0f um2 over the core less macros (%.0f um2) %.1f%%, with macros %.1f%% of %.0f um2" \
  $cells [expr {$core_area - $macro_area}] [expr {100.0 * $cells / ($core_area - $macro_area)}] \
  [expr {100.0 * ($cells + $macro_area) / $core_area}] $core_area]
lappend lines ""
lappend lines [format "%-6s %-7s %-9s %9s %8s %8s %8s %8s %8s %9s %8s %8s %8s" mode corner clock registers \
  "min ps" "max ps" "mean ps" "skew ps" "tool ps" "port regs" "port ps" "limit ps" "slew ps"]
set macro_pins {}
set slews {}
dict for {mode by_corner} $results {
  dict for {corner rows} $by_corner {
    set trees {}
    set skews {}
    foreach row $rows {
      switch [lindex $row 0] {
        tree { dict set trees [lindex $row 1] [lrange $row 2 end] }
        skew { dict set skews [lindex $row 1] [lindex $row 2] }
      }
    }
    set means {}
    foreach row [lsearch -all -inline -index 0 $rows clock] {
      lassign $row - name period count minimum maximum mean ports offset pin bar over slew slew_pin
      lassign [dict get $trees $name] buffers gates
      if {!$buffers} { lappend failures "$mode $corner $name: no tree (no clock buffer below the clock port)" }
      if {!$count} {
        lappend failures "$mode $corner $name: no register is clocked"
        lappend lines [format "%-6s %-7s %-9s %9d" $mode $corner $name 0]
        continue
      }
      dict set means $name $mean
      set tool [expr {[dict exists $skews $name] ? [dict get $skews $name] : "-"}]
      lappend lines [format "%-6s %-7s %-9s %9d %8.1f %8.1f %8.1f %8.1f %8s %9d %8.1f %8.1f %8.1f" $mode $corner $name \
        $count $minimum $maximum $mean [expr {$maximum - $minimum}] $tool $ports $offset $bar $slew]
      if {$over} {
        lappend failures [format "%s %s %s: %d of %d port registers beyond %.1f ps of the mean, worst %s at %.1f ps" \
          $mode $corner $name $over $ports $bar $pin $offset]
      }
      if {!$ports} { lappend failures "$mode $corner $name: no register on a port path" }
      lappend slews [list $slew "$mode $corner" $slew_pin]
    }
    foreach row [lsearch -all -inline -index 0 $rows macro] {
      lassign $row - pin clock latency slew
      if {$clock eq "-" || ![dict exists $means $clock]} {
        lappend failures "$mode $corner: macro clock pin $pin is not clocked by a clock that reaches the registers"
        continue
      }
      dict set macro_pins $pin "$mode $corner" [format "%6.1f %+6.1f %6.1f" $latency [expr {$latency - [dict get $means $clock]}] $slew]
    }
  }
}
lappend lines ""
lappend lines "Latencies are taken midway between early and late at each register clock pin, macros left out. The skew is"
lappend lines "the spread of those latencies. The tool's figure is report_clock_skew -setup, which adds uncertainty and removes"
lappend lines "common path pessimism, and it can pair a register with a clock gate's clock pin. Port registers capture from"
lappend lines "an input or launch to an output. Their limit is ${window_pct}% of the period or $window_ps ps around the mean,"
lappend lines "whichever is larger."
lappend lines ""

# Clock pin slew
set limited {}
foreach file [concat constraints/irc_common.tcl [lmap mode $modes { set _ constraints/irc_$mode.sdc }]] {
  set handle [open $file]
  if {[regexp {set_max_transition} [read $handle]]} { lappend limited $file }
  close $handle
}
if {[llength $slews]} {
  set worst [lindex [lsort -real -decreasing -index 0 $slews] 0]
  lappend lines [format "Worst register clock-pin slew %.1f ps (%s, %s)" {*}$worst]
}
if {[llength $limited]} {
  lappend lines "The constraints set a max transition ([join $limited {, }]): check it on the clock tree's pins."
} else {
  lappend lines "The constraints set no max transition, so clock-pin slew is reported here and not limited."
}
lappend lines ""
lappend lines "Macro clock pins: latency, offset from the registers' mean and slew, in ps"
set sessions {}
foreach mode $modes {
  foreach corner $corners { lappend sessions "$mode $corner" }
}
lappend lines [join [concat [lmap session $sessions { format "%-21s" $session }] pin] "  "]
dict for {pin by_session} $macro_pins {
  set cells [lmap session $sessions {
    format "%-21s" [expr {[dict exists $by_session $session] ? [dict get $by_session $session] : "-"}]
  }]
  lappend lines [join [concat $cells [list $pin]] "  "]
}

file mkdir [file dirname $report]
set handle [open $report w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
puts "clock_report: report written to $report"

if {[llength $failures]} {
  foreach failure $failures { puts "clock_report: $failure" }
  fail "[llength $failures] findings"
}
puts "clock_report: PASS"
