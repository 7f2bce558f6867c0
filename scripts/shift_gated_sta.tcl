# Shift timing behind the clock gates

source flow/common.tcl
source flow/corners.tcl
source flow/settings/place.tcl

proc fail {message} {
  puts "shift_gated_sta: FAIL $message"
  exit 1
}

proc setting {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}

set odb [setting GATED_ODB ""]
set spef [setting GATED_SPEF ""]
set sdc [setting GATED_SDC constraints/irc_shift_gated.sdc]
set work [setting GATED_WORK $build_dir/shift_gated]
set report [setting GATED_REPORT $report_dir/shift_gated_sta.txt]
set corners [setting GATED_CORNERS [dict keys $signoff_corners]]

# Check the inputs before any session starts
if {$odb eq ""} { fail "set GATED_ODB to a database with a built clock tree" }
foreach file [concat [list $odb $sdc] [expr {$spef eq "" ? {} : [list $spef]}]] {
  if {![file isfile $file]} { fail "no file $file" }
}
foreach corner $corners {
  if {![dict exists $signoff_corners $corner]} { fail "corner $corner is none of [dict keys $signoff_corners]" }
}
file mkdir $work

# Whether a clock pin's net is driven through a clock gate, looking up through buffers and inverters
proc gated {net} {
  global gated_nets
  if {[info exists gated_nets($net)]} { return $gated_nets($net) }
  set result 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set result 1
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set input [$inst findITerm A]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} { set result [gated [$input getNet]] }
    }
  }
  set gated_nets($net) $result
  return $result
}

# One corner, in a session of its own
proc session {corner} {
  global odb spef sdc work signoff_corners place_vts platform_dir
  set rows [open $work/$corner.tsv w]
  proc emit {args} { upvar rows rows; puts $rows [join $args \t] }

  # Read the corner's stock views, through which the clock passes the gates while test_se is free
  source $platform_dir/liberty_suppressions.tcl
  set kit_corner [dict get $signoff_corners $corner]
  foreach vt [concat $place_vts RVT] {
    foreach lib [cell_libs $vt $kit_corner] {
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

  # Read the constraints as after the tree
  set ::clock_tree_built 1
  read_sdc $sdc
  foreach clock [all_clocks] { set_propagated_clock $clock }
  set_operating_conditions -analysis_type on_chip_variation
  puts "shift_gated_sta: $corner loaded with [file tail $sdc]"

  # Sort the scan flops' scan-in and scan-enable pins by whether a clock gate drives their flop's clock
  set pins {si_gated {} si_free {} se_gated {} se_free {}}
  set unclocked {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set branch [expr {[gated [[$inst findITerm CLK] getNet]] ? "gated" : "free"}]
    set name [$inst getName]
    foreach {pin group} [list SI si_$branch SE se_$branch] {
      dict lappend pins $group [get_pins $name/$pin]
    }
    if {$branch eq "gated" && ![llength [get_property [get_pins $name/CLK] clocks]]} { lappend unclocked $name }
  }
  emit unclocked [llength $unclocked] [lindex $unclocked 0]
  puts "shift_gated_sta: [llength [dict get $pins si_gated]] scan flops behind clock gates,\
    [llength [dict get $pins si_free]] on free branches"

  # Time every path into those pins: the worst slack at each endpoint, setup and hold
  set worst_paths {}
  dict for {group group_pins} $pins {
    foreach {side check} {max setup min hold} {
      set count 0
      set negative 0
      set worst ""
      set worst_pin ""
      if {[llength $group_pins]} {
        foreach end [find_timing_paths -to $group_pins -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
          if {[$end is_unconstrained]} continue
          incr count
          set slack [sta::time_sta_ui [$end slack]]
          if {$slack < 0} { incr negative }
          if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set worst_pin [get_full_name [$end pin]]
          }
        }
      }
      emit timing $group $check [llength $group_pins] $count $negative [expr {$worst eq "" ? "-" : [format %.1f $worst]}] $worst_pin
      if {$worst_pin ne ""} { lappend worst_paths $side $worst_pin }
    }
  }

  # Keep the worst path of each group for the report
  sta::redirect_file_begin $work/$corner.paths.txt
  foreach {side pin} $worst_paths {
    report_checks -path_delay $side -to [get_pins $pin] -format full_clock_expanded -digits 1
  }
  sta::redirect_file_end
  emit end
  close $rows
}

if {[info exists ::env(GATED_SESSION)]} {
  session $::env(GATED_SESSION)
  exit 0
}

# Run every corner, one session each
set results {}
foreach corner $corners {
  set start [clock seconds]
  set ::env(GATED_SESSION) $corner
  file delete $work/$corner.tsv
  set log $work/$corner.log
  set status [catch { exec openroad -threads 4 -exit -no_init [info script] > $log 2>@1 } message]
  set handle [open $log]
  foreach line [split [read $handle] \n] {
    if {[string match shift_gated_sta:* $line] || [regexp {^(\[ERROR|Error)} $line]} { puts $line }
  }
  close $handle
  if {$status} { fail "the $corner session failed, see $log" }
  set rows {}
  set handle [open $work/$corner.tsv]
  while {[gets $handle line] >= 0} { lappend rows [split $line \t] }
  close $handle
  if {[lindex $rows end 0] ne "end"} { fail "the $corner session stopped early, see $log" }
  dict set results $corner $rows
  puts "shift_gated_sta: $corner timed in [expr {[clock seconds] - $start}] s"
}
unset ::env(GATED_SESSION)

# Tabulate
set labels {si_gated "SI behind a gate" si_free "SI, free branch" se_gated "SE behind a gate" se_free "SE, free branch"}
set lines {}
set failures {}
lappend lines "Shift timing with test_se free, on $odb with [file tail $sdc]"
lappend lines "Parasitics: [lindex [lsearch -index 0 -inline [dict get $results [lindex $corners 0]] parasitics] 1]"
lappend lines ""
lappend lines [format "%-6s %-17s %-5s %6s %6s %8s %9s  %s" corner endpoints check pins timed negative "worst ps" "worst endpoint"]
dict for {corner rows} $results {
  lassign [lsearch -index 0 -inline $rows unclocked] - count first
  if {$count} { lappend failures "$corner: $count scan flops behind clock gates get no clock, such as $first" }
  foreach row [lsearch -all -inline -index 0 $rows timing] {
    lassign $row - group check total timed negative worst pin
    lappend lines [format "%-6s %-17s %-5s %6d %6d %8d %9s  %s" $corner [dict get $labels $group] $check $total $timed \
      $negative $worst $pin]
    if {$negative} { lappend failures "$corner: $negative [dict get $labels $group] endpoints fail $check, worst $worst ps at $pin" }
    if {$timed < $total} { lappend failures "$corner: [expr {$total - $timed}] of $total [dict get $labels $group] endpoints untimed in $check" }
    if {$group eq "si_gated" && !$timed} { lappend failures "$corner: no scan-in endpoint behind a clock gate is timed" }
  }
}
lappend lines ""
lappend lines "The worst path of each group is in $work/CORNER.paths.txt."

file mkdir [file dirname $report]
set handle [open $report w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
puts "shift_gated_sta: report written to $report"

if {[llength $failures]} {
  foreach failure $failures { puts "shift_gated_sta: $failure" }
  fail "[llength $failures] findings"
}
puts "shift_gated_sta: PASS"
