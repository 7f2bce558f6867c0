# Clock tree synthesis

source flow/common.tcl
source flow/settings/place.tcl
source flow/settings/cts.tcl
open_stage $build_dir/4_4_detail_place.odb
read_flow_sdc
set_wire_parasitics
set block [ord::get_db_block]

# Swap the clock gates to the low threshold, for a shorter enable setup and clock delay
set gates 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^ICGx\d+_ASAP7_75t_R$} $name]} {
    $inst swapMaster [[ord::get_db] findMaster $cts_gate_cell]
    incr gates
  }
}
puts "cts: $gates clock gates swapped to $cts_gate_cell"

# Take the macro clock pins off the clock nets. The tree builder would put them on a macro tree of their own, clocked
# well ahead of the registers, so they join the register tree once it is built.
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach name $cts_macro_clock_pins {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    lappend macro_pins [list $iterm [net_source [$iterm getNet]]]
    $iterm disconnect
  }
}
puts "cts: [llength $macro_pins] macro clock pins taken off their nets"

# Build the trees
repair_clock_inverters
timed clock_tree_synthesis {
  clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -sink_clustering_enable \
    -sink_clustering_buffer $cts_leaf_buffer \
    -sink_clustering_size $cts_sink_cluster_size -sink_clustering_max_diameter $cts_sink_cluster_diameter \
    -balance_levels -repair_clock_nets
}

# Hang each macro beside the nearest leaf buffer of its own branch of the register tree, on that buffer's input
# net, through a buffer of its own next to its clock pins. The macro's clock then arrives a little ahead of the
# registers, which eases hold at its inputs, and the buffer keeps the pin's slew sharp.
proc leaf_nets {} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver NULL
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm; continue }
      set master [[$iterm getInst] getMaster]
      if {[$master isSequential] && ![string match ICG* [$master getName]]} { incr registers }
    }
    if {$driver eq "NULL" || !$registers} continue
    if {![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} continue
    lappend leaves [list $net $driver]
  }
  return $leaves
}
set leaves [leaf_nets]
set by_macro {}
foreach entry $macro_pins {
  lassign $entry iterm source
  dict lappend by_macro [[$iterm getInst] getName] $entry
}
set buffer_master [[ord::get_db] findMaster $cts_macro_buffer]
dict for {macro entries} $by_macro {
  lassign [lindex $entries 0] iterm source
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 1e30
  foreach leaf $leaves {
    lassign $leaf net driver
    if {[net_source $net] ne $source} continue
    lassign [[$driver getInst] getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "no leaf of the register tree shares the clock source of $macro" }

  # Place the buffer beside the pins, outside the macro's halo, and connect it
  set name "clkbuf_macro_[string map {. _ \\ "" [ _ ] _} $macro]"
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set macro_inst [[lindex [lindex $entries 0] 0] getInst]
  set box [$macro_inst getBBox]
  set offset [ord::microns_to_dbu $cts_macro_buffer_offset]
  if {$x <= ([$box xMin] + [$box xMax]) / 2} {
    set bx [expr {[$box xMin] - $offset - [$buffer_master getWidth]}]
  } else {
    set bx [expr {[$box xMax] + $offset}]
  }
  $buffer setLocation $bx $y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  set leaf_buffer ""
  foreach iterm [$best getITerms] {
    if {[$iterm isOutputSignal]} { set leaf_buffer [$iterm getInst] }
  }
  set parent [[$leaf_buffer findITerm A] getNet]
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $output
  foreach entry $entries {
    [lindex $entry 0] connect $output
  }
  puts [format "cts: %s on %s through %s, %.1f um from the leaf buffer" $macro [$parent getName] $name \
    [ord::dbu_to_microns $best_distance]]
}

# Split leaf nets that run too far. The builder's clusters fail on registers in a long thin row (the sample and
# broadcast registers along the north edge), and such a net's clock pins switch too slowly, so each part gets a
# sibling of the leaf buffer, driven from the same parent net, at the part's centre.
proc sink_span {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
    [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

set max_span [ord::microns_to_dbu $cts_leaf_max_span]

# Give the registers that hang directly on a branch net of the tree (beside the next level's buffers) leaf buffers
# of their own. They would otherwise be clocked a level early, on a long net with a slow edge. The branch may be driven
# by a repeater that the builder added on a long clock net (run R9: 135 ps of slew behind one).
set leaf_master [[ord::get_db] findMaster $cts_leaf_buffer]
set lifted 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} continue
  set driver NULL
  set registers {}
  set buffers 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]} {
      lappend registers $iterm
    } elseif {[string match clkbuf_* [$inst getName]]} {
      incr buffers
    }
  }
  if {$driver eq "NULL" || !$buffers || ![llength $registers]} continue
  if {![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} continue
  set cx 0
  set cy 0
  foreach iterm $registers {
    lassign [[$iterm getInst] getLocation] x y
    incr cx $x
    incr cy $y
  }
  set name "clkbuf_lift_$lifted"
  set buffer [odb::dbInst_create $block $leaf_master $name]
  $buffer setLocation [expr {$cx / [llength $registers]}] [expr {$cy / [llength $registers]}]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block "clknet_lift_$lifted"]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  foreach iterm $registers {
    $iterm disconnect
    $iterm connect $output
  }
  incr lifted
}
puts "cts: registers on $lifted branch nets moved to leaf buffers of their own"
set split 0
set added 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver NULL
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend sinks $iterm
    }
  }
  if {$driver eq "NULL" || [llength $sinks] < 2 || [llength [$net getBTerms]]} continue
  set leaf 1
  foreach iterm $sinks {
    set master [[$iterm getInst] getMaster]
    if {[string match ICG* [$master getName]] || (![$master isSequential] && ![regexp {^(clkbuf_macro|clkload)} [[$iterm getInst] getName]])} {
      set leaf 0
    }
  }
  if {!$leaf} continue
  set driver_inst [$driver getInst]
  if {![string match clkbuf* [$driver_inst getName]]} continue
  lassign [sink_span $sinks] dx dy
  if {$dx + $dy <= $max_span} continue

  # Cut along the longer side into parts of at most the span
  set axis [expr {$dx >= $dy ? 0 : 1}]
  set parts [expr {int(ceil(double(max($dx, $dy)) / $max_span))}]
  set low [tcl::mathfunc::min {*}[lmap iterm $sinks { lindex [[$iterm getInst] getLocation] $axis }]]
  set width [expr {double(max($dx, $dy)) / $parts + 1}]
  set groups {}
  foreach iterm $sinks {
    dict lappend groups [expr {int(([lindex [[$iterm getInst] getLocation] $axis] - $low) / $width)}] $iterm
  }
  set parent [[$driver_inst findITerm A] getNet]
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
    set name "[$driver_inst getName]_part$part"
    set buffer [odb::dbInst_create $block [$driver_inst getMaster] $name]
    $buffer setLocation $cx $cy
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block "[$net getName]_part$part"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $output
    foreach iterm $members { $iterm connect $output }
    incr added
  }
  incr split
}
puts "cts: $split leaf nets longer than $cts_leaf_max_span um split, $added leaf buffers added"

# Legalize the tree buffers
timed detailed_placement {
  detailed_placement
}
check_placement -verbose
global_connect

set adjust_start [clock milliseconds]
# Time the built tree with the port budgets taken from its mean arrival
set ::clock_tree_built 1
read_flow_sdc
estimate_parasitics -placement

# Latency of a clock pin, midway between early and late
proc pin_latency {pin} {
  set early [lindex [get_property $pin arrival_min_rise] 0]
  set late [lindex [get_property $pin arrival_max_rise] 0]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e5 || abs($late) > 1e5} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

proc inst_pin {inst name} {
  return [get_pins -of_objects [get_cells [$inst getName]] -filter "name == $name"]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# Register latencies: instance name to clock, latency and leaf net, and the mean of each clock
proc register_latencies {} {
  sta::worst_slack_cmd max
  set found {}
  set sums {}
  foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} continue
    set clocks [get_property $pin clocks]
    if {![llength $clocks]} continue
    set latency [pin_latency $pin]
    if {$latency eq ""} continue
    set clock [get_name [lindex $clocks 0]]
    dict set found [[$iterm getInst] getName] [list $clock $latency [[$iterm getNet] getName]]
    dict lappend sums $clock $latency
  }
  set means [dict map {clock values} $sums { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }]
  return [list $found $means]
}

# Remove the clock buffers above a net that drive nothing
proc remove_idle_buffers {net} {
  while {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} break
    set buffer [$driver getInst]
    set upper [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    set net $upper
  }
}

# Climb clock buffers one level a round while that brings their offsets nearer the target. The offset command gives
# each buffer's offset by name and is timed afresh after each round, since buffers that climb load the nets above.
proc climb_rounds {buffers offset_command target window levels} {
  set idle {}
  set offsets [{*}$offset_command]
  for {set round 0} {$round < $levels} {incr round} {
    set trials {}
    foreach buffer $buffers {
      set offset [dict get $offsets [$buffer getName]]
      if {$offset <= $target + $window} continue
      set input [$buffer findITerm A]
      set old [$input getNet]
      set driver [net_driver $old]
      if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} continue
      set upper [[[$driver getInst] findITerm A] getNet]
      if {[llength [$upper getBTerms]]} continue
      $input disconnect
      $input connect $upper
      lappend trials [list $buffer $old $offset]
    }
    if {![llength $trials]} break
    estimate_parasitics -placement
    set offsets [{*}$offset_command]
    set kept 0
    foreach trial $trials {
      lassign $trial buffer old offset
      set new [dict get $offsets [$buffer getName]]
      if {abs($new - $target) < abs($offset - $target)} {
        lappend idle $old
        incr kept
        puts [format "cts: %s from %+.1f to %+.1f ps" [$buffer getName] $offset $new]
        continue
      }
      set input [$buffer findITerm A]
      $input disconnect
      $input connect $old
    }
    puts "cts: round [expr {$round + 1}], $kept of [llength $trials] buffers climbed a level"
    estimate_parasitics -placement
    set offsets [{*}$offset_command]
  }
  foreach net [lsort -unique $idle] {
    remove_idle_buffers $net
  }
}


# Centre each clock gate's registers on their clock's mean arrival. The builder balances a gate's branch with delay
# buffers ahead of the gate, and overshot by up to 36 ps on the sample skid registers (run R8), so the gate's clock
# input climbs the buffers ahead of it while that brings its registers' mean nearer the clock's.
proc gate_offsets {} {
  sta::worst_slack_cmd max
  set arrivals {}
  set by_gate {}
  foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [string match ICG* [[[$iterm getInst] getMaster] getName]]} continue
    set clocks [get_property $pin clocks]
    if {![llength $clocks]} continue
    set early [lindex [get_property $pin arrival_min_rise] 0]
    set late [lindex [get_property $pin arrival_max_rise] 0]
    if {![string is double -strict $early] || ![string is double -strict $late]} continue
    set latency [expr {($early + $late) / 2.0}]
    set clock [get_name [lindex $clocks 0]]
    dict lappend arrivals $clock $latency
    set source [net_source [$iterm getNet]]
    if {$source ne "NULL" && [string match *dbITerm $source]} {
      dict lappend by_gate [[$source getInst] getName] [list $clock $latency]
    }
  }
  set offsets {}
  dict for {gate entries} $by_gate {
    set clock [lindex $entries 0 0]
    set values [dict get $arrivals $clock]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set sum 0.0
    foreach entry $entries { set sum [expr {$sum + [lindex $entry 1]}] }
    dict set offsets $gate [expr {$sum / [llength $entries] - $mean}]
  }
  return $offsets
}

set offsets [gate_offsets]
set climbed 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || ![dict exists $offsets [$inst getName]]} continue
  set offset [dict get $offsets [$inst getName]]
  set start $offset
  set clock_pin [$inst findITerm CLK]
  for {set level 0} {$level < $cts_gate_climb_levels && $offset > $cts_gate_centre_window} {incr level} {
    set net [$clock_pin getNet]
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} break
    $clock_pin disconnect
    $clock_pin connect [[[$driver getInst] findITerm A] getNet]
    estimate_parasitics -placement
    set trial [dict get [gate_offsets] [$inst getName]]
    if {abs($trial) >= abs($offset)} {
      $clock_pin disconnect
      $clock_pin connect $net
      estimate_parasitics -placement
      break
    }
    set offset $trial
    incr climbed

    # Remove the buffers that drive nothing now
    while {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
      set buffer [$driver getInst]
      set upper [[$buffer findITerm A] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      set net $upper
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
      }
      if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} break
    }
  }
  if {$offset != $start} {
    puts [format "cts: clock gate %s from %+.1f to %+.1f ps off the mean" [$inst getName] $start $offset]
  }
}
puts "cts: clock gates climbed $climbed buffer levels"

# Centre the ungated registers on the mean arrival too. The builder balances their tree against the gated branches
# with a chain of delay buffers ahead of its root, and put them 20 ps late in run R13, so the root climbs that chain
# while their mean comes nearer the clock's.
proc registers_below {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[regexp {^BUF} [$master getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend nets $output }
      } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
        lappend found [$inst getName]
      }
    }
  }
  return $found
}

proc group_offset {names} {
  lassign [register_latencies] latencies means
  set sum 0.0
  set count 0
  foreach name $names {
    if {![dict exists $latencies $name]} continue
    lassign [dict get $latencies $name] clock latency
    set sum [expr {$sum + $latency}]
    incr count
  }
  return [expr {$count ? $sum / $count - [dict get $means $clock] : 0.0}]
}

foreach bterm [$block getBTerms] {
  set root_net [$block findNet "[$bterm getName]_regs"]
  if {$root_net eq "NULL"} continue
  set root [[net_driver $root_net] getInst]
  set members [registers_below $root_net]
  set offset [group_offset $members]
  set start $offset
  for {set level 0} {$level < $cts_gate_climb_levels && $offset > $cts_gate_centre_window} {incr level} {
    set input [$root findITerm A]
    set net [$input getNet]
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} break
    $input disconnect
    $input connect [[[$driver getInst] findITerm A] getNet]
    estimate_parasitics -placement
    set trial [group_offset $members]
    if {abs($trial) >= abs($offset)} {
      $input disconnect
      $input connect $net
      estimate_parasitics -placement
      break
    }
    set offset $trial
    remove_idle_buffers $net
  }
  puts [format "cts: %d ungated registers below %s from %+.1f to %+.1f ps off the mean" [llength $members] \
    [$root getName] $start $offset]
}

# Mean offset of each leaf buffer's registers
proc leaf_offsets {buffers} {
  lassign [register_latencies] latencies means
  set found {}
  foreach buffer $buffers {
    set sum 0.0
    set count 0
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
      set name [[$iterm getInst] getName]
      if {![dict exists $latencies $name]} continue
      lassign [dict get $latencies $name] clock latency
      set sum [expr {$sum + $latency}]
      incr count
    }
    dict set found [$buffer getName] [expr {$count ? $sum / $count - [dict get $means $clock] : 0.0}]
  }
  return $found
}

# Bring late leaves nearer the mean. The builder's last branch buffers drive up to a dozen leaf buffers over wires of
# up to 95 um (run R13), and the far leaves are clocked up to 50 ps after the mean, so each leaf that late climbs one
# level if that brings it nearer.
set late_leaves {}
dict for {name offset} [leaf_offsets [lmap leaf [leaf_nets] { [lindex $leaf 1] getInst }]] {
  if {$offset > $cts_leaf_late_window} { lappend late_leaves [$block findInst $name] }
}
puts "cts: [llength $late_leaves] leaf nets later than $cts_leaf_late_window ps"
climb_rounds $late_leaves [list leaf_offsets $late_leaves] 0.0 $cts_leaf_late_window 1

# Clock each macro ahead of the registers that launch into it, by about its hold need. Its buffer climbs the branch.
proc macro_offsets {entries} {
  set found {}
  foreach entry $entries {
    lassign $entry buffer macro clock_pin launch_pins
    set sum 0.0
    set count 0
    foreach pin $launch_pins {
      set latency [pin_latency $pin]
      if {$latency eq ""} continue
      set sum [expr {$sum + $latency}]
      incr count
    }
    dict set found [$buffer getName] [expr {[pin_latency [inst_pin $macro $clock_pin]] - $sum / max($count, 1)}]
  }
  return $found
}

set macro_entries {}
foreach buffer [$block getInsts] {
  if {![string match clkbuf_macro_* [$buffer getName]]} continue
  set macro ""
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set macro [$iterm getInst]
      set clock_pin [[$iterm getMTerm] getName]
    }
  }
  if {$macro eq ""} continue
  set inputs {}
  foreach iterm [$macro getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend inputs [inst_pin $macro [[$iterm getMTerm] getName]]
    }
  }
  set starts [lmap end [find_timing_paths -to $inputs -path_delay min -group_path_count 10000 -endpoint_path_count 1] {
    get_property $end startpoint
  }]
  set launch_pins {}
  foreach start $starts {
    set iterm [sta::sta_to_db_pin $start]
    if {$iterm ne "NULL" && [[$iterm getInst] findITerm CLK] ne "NULL"} {
      lappend launch_pins [inst_pin [$iterm getInst] CLK]
    }
  }
  if {[llength $launch_pins]} { lappend macro_entries [list $buffer $macro $clock_pin $launch_pins] }
}
set macro_buffers [lmap entry $macro_entries { lindex $entry 0 }]
climb_rounds $macro_buffers [list macro_offsets $macro_entries] -$cts_macro_lead $cts_macro_window $cts_macro_climb_levels

# Registers on port paths: those that capture from an input or launch to an output. The chains' end registers count
# too, since the scan ports are timed in every mode.
proc port_registers {} {
  set ports {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in {clk hclk rst_n test_se test_mode}} continue
    lappend ports $port
  }
  set found {}

  # Registers that launch to an output: walk back through the logic from each output port
  set nets {}
  foreach port $ports {
    set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
    if {[$bterm getIoType] eq "OUTPUT"} { lappend nets [$bterm getNet] }
  }
  set seen {}
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[dict exists $seen [$inst getName]]} continue
      dict set seen [$inst getName] 1
      if {[[$inst getMaster] isSequential]} {
        dict set found [$inst getName] $inst
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend nets [$input getNet] }
      }
    }
  }

  # Registers that capture from an input
  set pins {}
  foreach end [find_timing_paths -from [get_ports $ports] -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend pins [$end pin]
  }
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || ![[[$iterm getInst] getMaster] isSequential]} continue
    dict set found [[$iterm getInst] getName] [$iterm getInst]
  }
  return $found
}
set registers [port_registers]

# Move port registers that the tree clocks far from the mean arrival onto a nearby leaf net of their own branch
# whose registers lie near it. Sign-off holds every register on a port path close to the mean.
set leaves [leaf_nets]
lassign [register_latencies] latencies means
set leaf_latency {}
dict for {name entry} $latencies {
  dict lappend leaf_latency [lindex $entry 2] [lindex $entry 1]
}
set radius [ord::microns_to_dbu $cts_port_radius]
set moved 0
dict for {name inst} $registers {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || ![dict exists $latencies $name]} continue
  lassign [dict get $latencies $name] clock latency
  set target [dict get $means $clock]
  if {abs($latency - $target) <= $cts_port_window} continue
  set source [net_source [$iterm getNet]]
  lassign [$inst getLocation] x y
  set best ""
  set best_offset [expr {abs($latency - $target)}]
  foreach leaf $leaves {
    lassign $leaf net driver
    if {[net_source $net] ne $source || ![dict exists $leaf_latency [$net getName]]} continue
    lassign [[$driver getInst] getLocation] bx by
    if {abs($bx - $x) + abs($by - $y) > $radius} continue
    set values [dict get $leaf_latency [$net getName]]
    set offset [expr {abs([tcl::mathop::+ {*}$values] / [llength $values] - $target)}]
    if {$offset < $best_offset} {
      set best $net
      set best_offset $offset
    }
  }
  if {$best eq ""} {
    puts [format "cts: port register %s at %+.1f ps from the mean, no nearer leaf" $name [expr {$latency - $target}]]
    continue
  }
  $iterm disconnect
  $iterm connect $best
  incr moved
  puts [format "cts: port register %s at %+.1f ps from the mean moved to %s" $name [expr {$latency - $target}] [$best getName]]
}
puts "cts: $moved port registers moved to leaves nearer the mean arrival"
estimate_parasitics -placement

report_step_time tree_adjustments $adjust_start
# Report the port registers and macros as built
lassign [register_latencies] latencies means
set worst 0.0
dict for {name inst} $registers {
  if {![dict exists $latencies $name]} continue
  lassign [dict get $latencies $name] clock latency
  set offset [expr {$latency - [dict get $means $clock]}]
  if {abs($offset) > abs($worst)} { set worst $offset }
}
puts [format "cts: worst port register %+.1f ps from the mean" $worst]
dict for {name offset} [macro_offsets $macro_entries] {
  puts [format "cts: %s clocks its macro %+.1f ps from its launching registers" $name $offset]
}
report_clock_skew -digits 1
report_clock_latency -digits 1 > $report_dir/cts.latency.txt
report_stage_timing cts
write_checkpoint $build_dir/5_1_cts.odb
