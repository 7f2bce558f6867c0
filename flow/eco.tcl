# Timing ECO on the routed design: clock nets over the typical corner's clock-pin slew target split, port registers
# onto leaves near the mean clock arrival, signal slew, setup and hold, all judged on the extracted wires. The stage ends with the changed nets' global routes made again beside the
# others; the next stage routes every net in detail inside its global route. When threshold swaps alone close the
# design, the stage writes them to a list instead, and flow/eco_swaps.tcl applies them to the routed database.

source flow/common.tcl
source flow/corners.tcl
source flow/settings/route.tcl
source flow/settings/finish.tcl
source flow/settings/eco.tcl
source flow/settings/place.tcl
source flow/eco_round.tcl
if {[info exists eco_round_settings]} { source $eco_round_settings }
open_stage_corners $build_dir/$eco_input.odb
set block [ord::get_db_block]
set swaps_file $build_dir/${eco_prefix}_swaps.tsv
file delete $swaps_file

# Read the routed wires' parasitics (flow/eco_extract.tcl) at each corner
set spef $build_dir/${eco_prefix}_extracted.spef
if {![file exists $spef]} { error "eco: $spef, the extraction of $eco_input.odb, is missing" }
foreach corner [dict keys $signoff_corners] {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_flow_sdc
report_stage_timing ${eco_prefix}_before

report_worst_slack -min -digits 1

# Global routing follows the edits from here, from the routed design's guides. It is started before any edit: with
# the router's callbacks on the database but no incremental routing started, a threshold swap stopped the process on
# signal 11 (grt::GlobalRouter::addDirtyNet, in a trial on run R15's routing).
set_routing_layers -signal $route_min_layer-$route_max_layer -clock $route_clock_min_layer-$route_max_layer
foreach {layer adjustment} $eco_route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Note each net's pins, and each cell's footprint and place. A change of threshold flavour keeps the footprint and
# the pins, so it is noted as no change.
proc cell_state {inst} {
  regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} base
  return [list $base {*}[$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
}
set cells_before {}
set masters_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
set pins_before {}
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}} { dict set pins_before [$net getName] [net_pins $net] }
}

# Clock nets with a register clock pin over the typical corner's target, listed by flow/eco_clock_slew.tcl. They are
# split below, after the port registers' moves.
set splits_file $build_dir/${eco_prefix}_clock_splits.tsv
if {![file exists $splits_file]} { error "eco: $splits_file, the list of flow/eco_clock_slew.tcl, is missing" }
set clock_splits {}
set stream [open $splits_file]
foreach line [split [string trim [read $stream]] \n] {
  if {$line eq ""} continue
  lassign [split $line \t] net_name slew pin
  if {![string is double -strict $slew] || $pin eq ""} { error "eco: cannot read '$line' in $splits_file" }
  lappend clock_splits $net_name
}
close $stream

# Port registers. Sign-off holds every register on a port path near its clock's mean arrival, and the routed tree
# clocks some of them far from it (run R9: 67 of 1,226 beyond the limit at SS, up to 105.7 ps). Each register beyond
# the window moves to the leaf net of its own branch within the radius whose registers lie nearest the mean, if they
# lie within the window. The slow corner, which gives the latest arrivals, is judged.
proc clock_pin_latency {pin} {
  set late [lindex [get_property $pin arrival_max_rise] 0]
  if {![string is double -strict $late] || abs($late) > 1e5} { return "" }
  return $late
}
proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && ![string match ICG* [$master getName]]}]
}

# Registers on port paths: those that capture from an input other than the clocks, the reset and the test controls,
# and those that launch to an output
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk hclk rst_n test_se test_mode}} { lappend data_inputs $port }
}
set port_registers {}
foreach cell [concat [sta::get_fanout -from $data_inputs -endpoints_only -only_cells] \
  [sta::get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
  set inst [sta::sta_to_db_inst $cell]
  if {$inst ne "NULL" && [is_register $inst]} { dict set port_registers [$inst getName] $inst }
}
puts "eco: [dict size $port_registers] registers on port paths"

# Arrivals at every register clock pin, by clock and by leaf net
set arrivals {}
set leaf_arrivals {}
set leaf_driver {}
set register_clock {}
foreach pin [sta::all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || ![is_register [$iterm getInst]]} continue
  set clocks [get_property $pin clocks]
  set latency [clock_pin_latency $pin]
  if {![llength $clocks] || $latency eq ""} continue
  set clock [get_name [lindex $clocks 0]]
  set net [$iterm getNet]
  dict lappend arrivals $clock $latency
  dict lappend leaf_arrivals [$net getName] $latency
  dict set register_clock [[$iterm getInst] getName] [list $clock $latency]
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal]} { dict set leaf_driver [$net getName] [list $net [$driver getInst]] }
  }
}
set means {}
dict for {clock values} $arrivals {
  dict set means $clock [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
set radius [ord::microns_to_dbu $eco_port_radius]
set far {}
dict for {name inst} $port_registers {
  if {![dict exists $register_clock $name]} continue
  lassign [dict get $register_clock $name] clock latency
  set offset [expr {$latency - [dict get $means $clock]}]
  if {abs($offset) > $eco_port_window} { lappend far [list $name $inst $clock $offset] }
}
puts "eco: [llength $far] port registers beyond $eco_port_window ps of the mean"

# A round without new cells comes first. When the extracted routing meets hold at every corner, has no slew or
# capacitance miss and no clock net to split, and clocks every port register within eco_light_port_limit of its clock's mean, only setup can
# need repair, and threshold swaps alone can repair it. A swap keeps the cell's footprint and pins, so every wire stays
# valid and the ECO's routing keeps the routing as it is; the margins that cover a re-route's drift then have nothing
# to cover. The swaps are timed on the extracted wires alone, before any estimate, and are kept if setup is met after
# them with hold still above its floor; otherwise the full ECO follows on top of them.
set worst_port 0.0
dict for {name inst} $port_registers {
  if {![dict exists $register_clock $name]} continue
  lassign [dict get $register_clock $name] clock latency
  set worst_port [expr {max($worst_port, abs($latency - [dict get $means $clock]))}]
}
set hold_before [sta::worst_slack -min]
set slew_misses [sta::max_slew_violation_count]
set cap_misses [sta::max_capacitance_violation_count]
set light [expr {$hold_before >= $eco_light_hold_floor && $slew_misses == 0 && $cap_misses == 0 \
  && $worst_port <= $eco_light_port_limit && ![llength $clock_splits]}]
puts [format "eco: hold %.1f ps, %d slew and %d capacitance misses, worst port register %.1f ps from the mean" \
  $hold_before $slew_misses $cap_misses $worst_port]
set light_done 0
if {$light} {
  # Give the resizer its wire RC first, which it reads even for threshold swaps (else RSZ-0089)
  set_wire_rc -signal -resistance $eco_wire_res -capacitance $eco_wire_cap
  set_wire_rc -clock -layer $place_wire_rc_layer_clock
  timed repair_timing_vt_swap {
    repair_timing -setup -sequence vt_swap -setup_margin $eco_light_setup_margin -skip_last_gasp
  }
  set setup_after [sta::worst_slack -max]
  set hold_after [sta::worst_slack -min]
  puts [format "eco: after threshold swaps, setup %.1f ps and hold %.1f ps" $setup_after $hold_after]
  if {$setup_after >= 0.0 && $hold_after >= $eco_light_hold_floor} {
    set light_done 1
    set far {}
    puts "eco: threshold swaps alone: no port register moved, no cell added"
  } else {
    puts "eco: threshold swaps did not close the design; the full repair follows"
  }
} else {
  puts "eco: the full repair follows"
}

# The farthest first. A leaf takes a few registers at most, so that their load leaves its arrival where it was, and
# only a leaf within the window serves.
set taken {}
set moved 0
foreach entry [lsort -real -decreasing -index 3 [lmap entry $far { lset entry 3 [expr {abs([lindex $entry 3])}] }]] {
  lassign $entry name inst clock
  set mean [dict get $means $clock]
  set offset [expr {[lindex [dict get $register_clock $name] 1] - $mean}]
  set iterm [$inst findITerm CLK]
  set old [$iterm getNet]
  set source [net_source $old]
  lassign [$inst getLocation] x y
  set best ""
  set best_offset $eco_port_window
  dict for {leaf values} $leaf_arrivals {
    if {![dict exists $leaf_driver $leaf]} continue
    lassign [dict get $leaf_driver $leaf] net driver
    if {$leaf eq [$old getName] || ![regexp {^BUF} [[$driver getMaster] getName]] || [net_source $net] ne $source} continue
    if {[dict exists $taken $leaf] && [dict get $taken $leaf] >= $eco_port_leaf_cap} continue
    lassign [$driver getLocation] bx by
    if {abs($bx - $x) + abs($by - $y) > $radius} continue
    set leaf_offset [expr {abs([tcl::mathop::+ {*}$values] / [llength $values] - $mean)}]
    if {$leaf_offset < $best_offset} {
      set best $net
      set best_offset $leaf_offset
    }
  }
  if {$best eq ""} {
    puts [format "eco: port register %s at %+.1f ps from the mean, no leaf within the window" $name $offset]
    continue
  }
  $iterm disconnect
  $iterm connect $best
  dict incr taken [$best getName]
  incr moved
  puts [format "eco: port register %s at %+.1f ps from the mean moved to %s (leaf at %.1f ps)" $name $offset \
    [$best getName] $best_offset]
}
puts "eco: $moved port registers moved to leaves nearer the mean arrival"

# The rest, by leaf net: a group clocked late gets a leaf buffer of its own on a net further up its branch, and a
# group clocked early one on its own leaf net, one level later. Each level is tried and timed, and the one that brings
# the group's mean nearest the clock's mean is kept if it gains.
proc register_arrival {inst} {
  return [clock_pin_latency [get_pins "[$inst getName]/CLK"]]
}
proc group_offset {insts mean} {
  set sum 0.0
  foreach inst $insts {
    set latency [register_arrival $inst]
    if {$latency eq ""} { return 1e9 }
    set sum [expr {$sum + $latency}]
  }
  return [expr {$sum / [llength $insts] - $mean}]
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}
proc hang_group {insts parent name master} {
  set block [ord::get_db_block]
  set cx 0
  set cy 0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    incr cx $x
    incr cy $y
  }
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [expr {$cx / [llength $insts]}] [expr {$cy / [llength $insts]}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach inst $insts {
    set iterm [$inst findITerm CLK]
    $iterm disconnect
    $iterm connect $net
  }
  return $buffer
}
proc unhang_group {insts buffer old} {
  foreach inst $insts {
    set iterm [$inst findITerm CLK]
    $iterm disconnect
    $iterm connect $old
  }
  set net [[$buffer findITerm Y] getNet]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
}

set groups {}
dict for {name inst} $port_registers {
  if {$light_done} break
  if {![dict exists $register_clock $name]} continue
  set clock [lindex [dict get $register_clock $name] 0]
  set latency [register_arrival $inst]
  if {$latency eq ""} continue
  set offset [expr {$latency - [dict get $means $clock]}]
  if {abs($offset) <= $eco_port_window} continue
  dict lappend groups [list [[[$inst findITerm CLK] getNet] getName] [expr {$offset > 0}] $clock] $inst
}
set leaf_master [[ord::get_db] findMaster $eco_port_buffer]
set hung 0
dict for {key insts} $groups {
  lassign $key leaf late clock
  set mean [dict get $means $clock]
  set old [$block findNet $leaf]
  set start [group_offset $insts $mean]
  set candidates {}
  if {$late} {
    set net $old
    for {set level 0} {$level < $eco_port_levels} {incr level} {
      set driver [net_driver $net]
      if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} break
      set net [[[$driver getInst] findITerm A] getNet]
      lappend candidates $net
    }
  } else {
    lappend candidates $old
  }
  set name "clkbuf_eco_port_$hung"
  set best ""
  set best_offset $start
  foreach parent $candidates {
    set buffer [hang_group $insts $parent $name $leaf_master]
    set offset [group_offset $insts $mean]
    unhang_group $insts $buffer $old
    if {abs($offset) < abs($best_offset)} {
      set best $parent
      set best_offset $offset
    }
  }
  if {$best eq "" || abs($start) - abs($best_offset) < $eco_port_gain} {
    puts [format "eco: %d port registers on %s at %+.1f ps from the mean, no level gains" [llength $insts] $leaf $start]
    continue
  }
  hang_group $insts $best $name $leaf_master
  incr hung
  puts [format "eco: %d port registers on %s from %+.1f to %+.1f ps off the mean, through %s on %s" [llength $insts] \
    $leaf $start $best_offset $name [$best getName]]
}
puts "eco: $hung groups of port registers given leaf buffers of their own"

# Split the listed clock nets. Their sinks are cut along the longer side of their span into parts at most
# eco_clock_split_span wide; the net's driver moves to the first part's centre, and each other part gets a buffer of
# the driver's kind at its centre, driven from the driver's input net. The split follows the port registers' moves,
# which time the tree as routed (split first, in a trial on run R22's routing, the new leaves had no wires yet and read
# 45 ps early, and the moves hung registers back on the split nets), and comes before the estimate, so that the
# repairs time the new leaves on estimated wires.
set split_touched {}
set split_span [ord::microns_to_dbu $eco_clock_split_span]
set split_buffers 0
set split_nets 0
foreach net_name $clock_splits {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { error "eco: clock net $net_name of $splits_file is not in the design" }
  set driver NULL
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend sinks $iterm }
  }
  if {$driver eq "NULL" || [llength [$net getBTerms]] || [llength $sinks] < 2 \
    || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    puts "eco: clock net $net_name is not a buffer's net of two sinks or more, and is not split"
    continue
  }
  set driver_inst [$driver getInst]
  set parent [[$driver_inst findITerm A] getNet]
  dict set split_touched [$net getName] 1
  dict set split_touched [$parent getName] 1
  set xs [lmap iterm $sinks { lindex [[$iterm getInst] getLocation] 0 }]
  set ys [lmap iterm $sinks { lindex [[$iterm getInst] getLocation] 1 }]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$dx >= $dy ? 0 : 1}]
  set parts [expr {max(2, int(ceil(double($dx + $dy) / $split_span)))}]
  set low [tcl::mathfunc::min {*}[expr {$axis ? $ys : $xs}]]
  set width [expr {double(max($dx, $dy)) / $parts + 1}]
  set groups {}
  foreach iterm $sinks {
    dict lappend groups [expr {int(([lindex [[$iterm getInst] getLocation] $axis] - $low) / $width)}] $iterm
  }
  set first 1
  foreach part [lsort -integer [dict keys $groups]] {
    set members [dict get $groups $part]
    set cx 0
    set cy 0
    foreach iterm $members {
      lassign [[$iterm getInst] getLocation] x y
      incr cx $x
      incr cy $y
    }
    set cx [expr {$cx / [llength $members]}]
    set cy [expr {$cy / [llength $members]}]
    if {$first} {
      set first 0
      $driver_inst setLocation $cx $cy
      foreach iterm $sinks {
        if {$iterm ni $members} { $iterm disconnect }
      }
      continue
    }
    set name "clkbuf_${eco_prefix}_slew_$split_buffers"
    set buffer [odb::dbInst_create $block [$driver_inst getMaster] $name]
    $buffer setLocation $cx $cy
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block "clknet_${eco_prefix}_slew_$split_buffers"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $output
    foreach iterm $members { $iterm connect $output }
    incr split_buffers
  }
  incr split_nets
  puts [format "eco: clock net %s (%d sinks over %.1f um) split into %d parts" $net_name [llength $sinks] \
    [ord::dbu_to_microns [expr {$dx + $dy}]] [dict size $groups]]
}
puts "eco: $split_nets of [llength $clock_splits] clock nets over the typical clock-pin slew target split,\
  $split_buffers buffers added"

# Nets that the repair makes or changes have no extracted wires. Left without an estimate, the resizer timed them with
# no wire at all (EST-0027, run R10), and routing then made its new buffers' long nets up to 214 ps slow. So every net
# is now estimated from its Steiner tree with a wire RC calibrated on extracted nets, the extracted wires then take
# the place of the estimates again, and only the nets that the repair changes are estimated anew. The estimate comes
# after the port registers' moves, since the resizer stops on nets changed after it (EST-0104); the leaf nets that
# those moves changed keep their extracted wires, as in run R10.
set_wire_rc -signal -resistance $eco_wire_res -capacitance $eco_wire_cap
set_wire_rc -clock -layer $place_wire_rc_layer_clock
estimate_parasitics -placement
# The split nets and their drivers' input nets keep their estimates: their extracted wires reach pins that they no
# longer have, or miss the new buffers' inputs, which read no wire delay then
set spef_read $spef
if {[dict size $split_touched]} {
  set spef_read $build_dir/${eco_prefix}_extracted_kept.spef
  exec python3 flow/spef_drop_nets.py $spef $spef_read {*}[dict keys $split_touched] >@ stdout 2>@ stderr
}
foreach corner [dict keys $signoff_corners] {
  read_spef -corner $corner $spef_read
}
file delete $spef $spef_read
report_stage_timing ${eco_prefix}_moved

# Drivers of the nets that still break the slew limit after repair_design go up in drive strength, within their
# threshold flavour, until the extracted slew at each of those pins is within the margin. repair_design buffers a net
# by its pins' Steiner estimate, so a routed wire that detours reads to it as no miss (run R19: 5 nets found, none
# changed). Routed again beside the kept wires, R17's net10021 took the same detour north (34.9 fF against 34.1), so
# its extracted wire is the one to size against. The larger footprint also takes the net's wire off.
proc slew_pin {name} {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} { set pin [get_ports -quiet $name] }
  if {![llength $pin]} { error "eco: slew miss at $name, which is neither a pin nor a port" }
  return $pin
}
proc next_drive {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.+x)(\d+)f?_ASAP7_75t_(L|R|SL)$} $master -> family drive flavour]} { return "" }
  set best ""
  foreach cell [get_lib_cells */${family}*_ASAP7_75t_$flavour] {
    set candidate [get_name $cell]
    if {![regexp "^[string map {. \\.} $family](\\d+)(f?)_ASAP7_75t_$flavour\$" $candidate -> strength fast]} continue
    if {$strength <= $drive || [get_property $cell dont_use]} continue
    set rank [expr {$strength * 2 + ($fast eq "f")}]
    if {$best eq "" || $rank < [lindex $best 0]} { set best [list $rank $candidate] }
  }
  return [lindex $best 1]
}
proc size_up_slew_drivers {margin} {
  global report_dir
  set block [ord::get_db_block]
  set file $report_dir/${::eco_prefix}_slew_left.rpt
  report_check_types -max_slew -violators > $file
  set stream [open $file]
  set limits {}
  foreach line [split [read $stream] \n] {
    if {[regexp {^(\S+)\s+([-0-9.]+)\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $line -> pin limit]} { dict set limits $pin $limit }
  }
  close $stream
  if {[dict size $limits] != [sta::max_slew_violation_count]} {
    error "eco: $file lists [dict size $limits] slew misses, the timer counts [sta::max_slew_violation_count]"
  }

  # Group the pins by the driver of their net
  set drivers {}
  dict for {pin limit} $limits {
    set iterm [$block findITerm $pin]
    set net [expr {$iterm eq "NULL" ? [$block findNet $pin] : [$iterm getNet]}]
    if {$net eq "NULL"} { error "eco: slew miss at $pin, which is neither a pin nor a port net" }
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} { dict lappend drivers [[$driver getInst] getName] $pin }
    }
  }

  # Raise each driver one step at a time
  set sized 0
  dict for {name pins} $drivers {
    set inst [$block findInst $name]
    set start [[$inst getMaster] getName]
    while 1 {
      set worst 0.0
      foreach pin $pins {
        set target [expr {[dict get $limits $pin] * (1.0 - $margin / 100.0)}]
        set worst [expr {max($worst, [get_property [slew_pin $pin] slew_max] - $target)}]
      }
      if {$worst <= 0.0} break
      set next [next_drive $inst]
      if {$next eq ""} {
        puts "eco: slew driver $name ([[$inst getMaster] getName]) is at its largest drive, [format %.1f $worst] ps over"
        break
      }
      if {![$inst swapMaster [[ord::get_db] findMaster $next]]} { error "eco: $name could not take $next" }
    }
    set end [[$inst getMaster] getName]
    if {$end ne $start} {
      puts "eco: slew driver $name sized from $start to $end"
      incr sized
    }
  }
  puts "eco: [dict size $limits] slew misses after repair_design, $sized of their [dict size $drivers] drivers sized up,\
    [sta::max_slew_violation_count] left"
}

# Slew and capacitance, then setup and hold. Buffer removal, pin swaps and gate cloning are left out, as they would
# move pins between nets without moving any cell.
if {!$light_done} {
  timed repair_design {
    repair_design -slew_margin $eco_slew_margin
  }
  size_up_slew_drivers $eco_slew_margin
  timed repair_timing_setup {
    repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_buffer_removal -skip_gate_cloning \
      -skip_last_gasp
  }
  timed repair_timing_hold {
    repair_timing -hold -hold_margin $eco_hold_margin -skip_pin_swap -skip_buffer_removal -skip_gate_cloning
  }
}

# Legalize the new and resized cells, with every other cell held in place. A slice-placed register is FIRM, which the
# detailed placer never moves: when the repair widens one (SDFHx1 to SDFHx2), it overlaps its neighbour, and the
# placement check failed on the clean rebuild's first ECO (run R13). Such a register is PLACED for this step, so that
# the placer moves it to the nearest free sites, and FIRM again after it; the slice check on the routed design
# measures how far it went.
set held {}
set freed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set status [$inst getPlacementStatus]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_state $inst]} {
    if {[dict exists $cells_before $name] && $status eq "FIRM"} {
      $inst setPlacementStatus PLACED
      lappend freed $inst
    }
    continue
  }
  if {$status eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
puts "eco: [llength $freed] resized slice-placed registers free to move"
timed detailed_placement {
  detailed_placement
}
foreach inst $held { $inst setPlacementStatus PLACED }
foreach inst $freed { $inst setPlacementStatus FIRM }
check_placement -verbose

# Count the nets whose pins changed or whose cells changed or moved
set touched {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  set name [$net getName]
  set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![dict exists $cells_before [$inst getName]] || [dict get $cells_before [$inst getName]] ne [cell_state $inst]} {
        set changed 1
        break
      }
    }
  }
  if {$changed} { dict set touched $name $net }
}
set added [expr {[llength [$block getInsts]] - [dict size $cells_before]}]
puts "eco: $added cells added, [dict size $touched] nets touched"

# The cells added, resized or moved, for the routing after the ECO (flow/eco_route_round.tcl), which routes again the
# kept wires that cross them
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_state $inst]} {
    lappend changed_cells $name
  }
}
set out [open $build_dir/${eco_prefix}_cells.txt w]
puts -nonewline $out [join $changed_cells \n]
close $out
puts "eco: [llength $changed_cells] cells added, resized or moved, listed in $build_dir/${eco_prefix}_cells.txt"
global_connect

# Timing with the extracted wires of the untouched nets and estimates for the rest, for the log only
report_stage_timing ${eco_prefix}_after
report_worst_slack -min -digits 1

# Take the wires of the changed nets off and route those nets globally again, beside the global routes of every
# other net, which stay as the first global routing made them. A whole new global routing after the ECO moved setup
# by 23 ps and hold by 18 ps from the figures above (run R13).
set wires 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr wires
  }
}
puts "eco: wires of $wires changed nets taken off"

# After threshold swaps alone, the swaps go to a list and this session writes no database: a swap keeps every pin shape
# (the kit's LVT and SLVT abstracts differ only in their implant layers), but with the global router's incremental
# mode started the installed OpenROAD took the wires of the swapped cells' nets off (twelve nets after three swaps on
# run R15's routing), and without it the first swap stopped on signal 11 in grt::GlobalRouter::addDirtyNet. In a
# session without the router, the same swaps kept every wire.
if {$light_done} {
  set swaps {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $masters_before $name]} { error "eco: $name was added by the threshold swaps" }
    if {[dict get $masters_before $name] ne $master} { lappend swaps "$name\t$master" }
  }
  set out [open $swaps_file w]
  puts $out [join $swaps \n]
  close $out
  puts "eco: [llength $swaps] threshold swaps written to $swaps_file for flow/eco_swaps.tcl"
} else {
  timed global_route_incremental {
    global_route -end_incremental -congestion_report_file $report_dir/${eco_prefix}_congestion.rpt
  }
  global_connect
  write_checkpoint $build_dir/$eco_output.odb
}
