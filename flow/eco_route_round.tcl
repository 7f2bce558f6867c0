# One round of the detailed routing after the timing ECO (flow/eco_route.tcl runs the rounds, each in a session of
# its own): the nets without wires are routed beside the wires of every other net, which stay as they are, and the
# router's own rule check then runs on the tiles that the routed nets reach.
#
# The installed router takes up and routes again every net whose wires it reads as ordinary wiring, of routed or of
# fixed type (the kept nets' wires went into its first pass and the run grew past 43 GB within 10% of the die: run
# R16's trial; with fixed wires its track assignment took every net: trial on R18's ECO). Special wiring it keeps as
# fixed shapes of their nets. So for the routing, each kept net's wire is detached from its net, its shapes stand in its
# place as special wiring, its global route is set aside (the router stops on a special net's guides, DRT-0218) and
# its cells' pins are disconnected from it; afterwards the special wiring is removed, the pins connected, the
# global route made again and the wire attached, so that the kept wires are the ones that went in. With the pins left
# on the special nets, the router routed every changed net and then stopped on writing its pin access back (DRT-0300,
# preferred access point not found; trial on run R17's routing), since it writes access points for every connected pin.
# In the first round, a kept wire that crosses a cell that the ECO added, resized or moved, on the layers of the cells'
# pins and their access (eco_route_clear_layers), is taken off and its net routed too.
#
# The router reads the design once in a session: a second detailed_route in the same session saw neither the kept
# shapes loaded after the first nor nets whose pins had been given back (run R21: the short of R20 stood after a
# second pass that had loaded the kept shapes at it, and kept nets released for a second pass stopped the router on
# DRT-0215 and DRT-0218). So a round routes once, and a miss of the check is routed in the next round, in a new
# session: the nets at each marker between a routed net and another source, routed and kept alike, lose their wires.
#
# Inputs from the environment: ECO_ROUTE_IN (database), ECO_ROUTE_OUT, ECO_ROUTE_STATUS (written: done, again or
# failed, with counts), ECO_ROUTE_ROUND (1 reads the ECO's changed cells).

source flow/common.tcl
source flow/settings/route.tcl
source flow/settings/eco_route.tcl
set eco_round $::env(ECO_ROUND)
source flow/eco_round.tcl
source flow/eco_route_check.tcl
set round $::env(ECO_ROUTE_ROUND)
file mkdir $report_dir
open_stage $::env(ECO_ROUTE_IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc write_status {status} {
  set stream [open $::env(ECO_ROUTE_STATUS) w]
  puts $stream $status
  close $stream
}

proc routable {net} {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial]} { return 0 }
  return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2}]
}

# Nets without wires: those whose wires the ECO took off
set to_route {}
set kept {}
foreach net [$block getNets] {
  if {![routable $net]} continue
  if {[$net getWire] eq "NULL"} {
    dict set to_route [$net getName] $net
  } else {
    dict set kept [$net getName] $net
  }
}
puts "eco_route: [dict size $to_route] nets without wires, [dict size $kept] nets with wires"

if {![dict size $to_route]} {
  # An ECO of threshold swaps alone (flow/eco_swaps.tcl) leaves every wire as it was
  puts "eco_route: every net has its wires, the routing is kept"
  check_antennas -report_file $report_dir/${eco_prefix}_route_antennas.rpt
  write_checkpoint $::env(ECO_ROUTE_OUT)
  write_status "done 0 0"

  # End the session here, since OpenROAD refuses a return outside a procedure
  exit 0
}

# A large change is routed as before 7b4de30: every wire taken up and every net routed again inside its global route, at
# the stage's 12 threads (run R17: 172 minutes, 41.9 GB). With the kept wires held, the router's first pass on run
# R18's 643 nets without wires (1,824 to route) reached 44 to 48 GB of machine memory at 12, 8 and 6 threads and was
# stopped each time; on 51 nets (68 to route) it stayed within 20.8 GB at 6 threads. So only a change of at most
# eco_route_changed_limit nets without wires is routed beside the held wires, at eco_route_threads.
if {[dict size $to_route] > $eco_route_changed_limit} {
  puts "eco_route: more than $eco_route_changed_limit nets without wires: every net is routed again"
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "eco_route: wires of $destroyed nets taken off"
  set_routing_layers -signal $route_min_layer-$route_max_layer -clock $route_clock_min_layer-$route_max_layer
  timed detailed_route {
    detailed_route -output_drc $report_dir/${eco_prefix}_route_drc.rpt -droute_end_iter $route_end_iteration \
      -drc_report_iter_step 5 -verbose 1
  }
  check_antennas -report_file $report_dir/${eco_prefix}_route_antennas.rpt
  write_checkpoint $::env(ECO_ROUTE_OUT)
  write_status "done 0 0"
  exit 0
}
set_thread_count $eco_route_threads

# The cells that the ECO added, resized or moved, listed by flow/eco.tcl
# (first round only: a later round's nets without wires are nets at the check's markers, on cells that stay)
set cell_names {}
if {$round == 1} {
  set cells_file $build_dir/${eco_prefix}_cells.txt
  if {![file exists $cells_file]} { error "eco_route: $cells_file, the ECO's list of changed cells, is missing" }
  set stream [open $cells_file]
  set cell_names [lsearch -all -inline -not [split [read $stream] \n] {}]
  close $stream
}
puts "eco_route: round $round, [llength $cell_names] cells added, resized or moved by the ECO"

# Their outlines, widened by the halo, in bins of 10 um
set halo [ord::microns_to_dbu $eco_route_halo]
set bin [ord::microns_to_dbu 10.0]
set bins {}
foreach name $cell_names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "eco_route: changed cell $name is not in the design" }
  set box [$inst getBBox]
  set rect [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] \
    [expr {[$box yMax] + $halo}]]
  for {set bx [expr {[lindex $rect 0] / $bin}]} {$bx <= [lindex $rect 2] / $bin} {incr bx} {
    for {set by [expr {[lindex $rect 1] / $bin}]} {$by <= [lindex $rect 3] / $bin} {incr by} {
      dict lappend bins "$bx,$by" $rect
    }
  }
}
proc crosses_changed_cell {x1 y1 x2 y2} {
  global bins bin
  for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
    for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
      if {![dict exists $bins "$bx,$by"]} continue
      foreach rect [dict get $bins "$bx,$by"] {
        lassign $rect rx1 ry1 rx2 ry2
        if {$x1 < $rx2 && $x2 > $rx1 && $y1 < $ry2 && $y2 > $ry1} { return 1 }
      }
    }
  }
  return 0
}

# A held net's global route is set aside, since the router stops on the guides of a special net (DRT-0218, guide is not
# connected to design), and made again when its wire is attached again, for a later ECO round's incremental global
# routing
proc take_guides {net} {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  $net clearGuides
  return $guides
}
proc restore_guides {net guides} {
  # Made in reverse, since each new guide goes to the head of the net's list, so that the net gets its guides back in
  # their order. (R21's DRT-0215 and DRT-0218 on kept nets routed in a second pass came from the router's design read
  # once per session, not from the order: a reversed list routed without either in a session of its own.)
  foreach guide [lreverse $guides] {
    lassign $guide layer via_layer x1 y1 x2 y2 congested jumper term
    set made [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
    if {$jumper} { $made setIsJumper 1 }
    if {$term} { $made setIsConnectedToTerm 1 }
  }
}

# Areas that the routing reaches: bins of eco_route_bin um around the global routes of the nets to route, widened by
# eco_route_margin um. Only the kept shapes in them are loaded into the router as special wiring; kept shapes
# elsewhere cannot meet a routed net and are left out, since each router worker loads the special wiring of its area
# (with every kept shape loaded, the first pass on run R18's ECO reached 44 GB at 8 threads and 12, and was stopped).
set ::area_bin [ord::microns_to_dbu $eco_route_bin]
set ::area_margin [ord::microns_to_dbu $eco_route_margin]
set ::area {}
proc mark_area {net} {
  set marked 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    for {set bx [expr {([$box xMin] - $::area_margin) / $::area_bin}]} \
      {$bx <= ([$box xMax] + $::area_margin) / $::area_bin} {incr bx} {
      for {set by [expr {([$box yMin] - $::area_margin) / $::area_bin}]} \
        {$by <= ([$box yMax] + $::area_margin) / $::area_bin} {incr by} {
        if {![dict exists $::area "$bx,$by"]} {
          dict set ::area "$bx,$by" 1
          incr marked
        }
      }
    }
  }
  return $marked
}
proc in_area {rect} {
  lassign $rect x1 y1 x2 y2
  for {set bx [expr {$x1 / $::area_bin}]} {$bx <= $x2 / $::area_bin} {incr bx} {
    for {set by [expr {$y1 / $::area_bin}]} {$by <= $y2 / $::area_bin} {incr by} {
      if {[dict exists $::area "$bx,$by"]} { return 1 }
    }
  }
  return 0
}

# Load a held net's shapes in the routed area as special wiring, and return their count
proc load_shapes {net shapes} {
  set swire [$net getFirstSWire]
  set loaded 0
  foreach shape $shapes {
    if {![in_area [shape_rect $shape]]} continue
    if {$swire eq "NULL"} { set swire [odb::dbSWire_create $net ROUTED] }
    if {[lindex $shape 0] eq "via"} {
      lassign $shape - via kind xy
      odb::dbSBox_create $swire $via {*}$xy NONE
    } else {
      lassign $shape - layer rect
      odb::dbSBox_create $swire $layer {*}$rect NONE
    }
    incr loaded
  }
  return $loaded
}

# Hold a kept net: its wire detached, its global route and its cells' pins set aside, and its shapes in the routed
# area loaded as special wiring
proc hold_net {net wire shapes} {
  $wire detach
  set iterms [$net getITerms]
  foreach iterm $iterms { $iterm disconnect }
  $net setSpecial
  set guides [take_guides $net]
  return [list $net $wire $guides $iterms $shapes]
}

# Give a held net back its pins, its global route and, unless it is to be routed, its wire
proc release_net {entry keep_wire} {
  lassign $entry net wire guides iterms shapes
  $net destroySWires
  $net clearSpecial
  foreach iterm $iterms { $iterm connect $net }
  restore_guides $net $guides
  if {$keep_wire} {
    $wire attach $net
  } else {
    odb::dbWire_destroy $wire
  }
}

proc on_clear_layers {shape} {
  global eco_route_clear_layers
  if {[lindex $shape 0] eq "via"} {
    foreach layer [lindex $shape 5] {
      if {$layer in $eco_route_clear_layers} { return 1 }
    }
    return 0
  }
  return [expr {[[lindex $shape 1] getName] in $eco_route_clear_layers}]
}

set_routing_layers -signal $route_min_layer-$route_max_layer -clock $route_clock_min_layer-$route_max_layer

# A routed shape counts as inside the loaded area only when every bin within the margin around it is loaded, so that
# the kept shapes beside it are loaded too (run R20: a routed shape at the edge of the loaded area shorted two kept
# nets in the bin next to it, which had not been loaded)
proc covered {rect} {
  lassign $rect x1 y1 x2 y2
  for {set bx [expr {($x1 - $::area_margin) / $::area_bin}]} {$bx <= ($x2 + $::area_margin) / $::area_bin} {incr bx} {
    for {set by [expr {($y1 - $::area_margin) / $::area_bin}]} {$by <= ($y2 + $::area_margin) / $::area_bin} {incr by} {
      if {![dict exists $::area "$bx,$by"]} { return 0 }
    }
  }
  return 1
}

# Marker boxes of the router's report, in database units
proc report_markers {file} {
  set boxes {}
  if {![file exists $file]} { return $boxes }
  set stream [open $file]
  foreach line [split [read $stream] \n] {
    if {[regexp {bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\)} $line -> x1 y1 x2 y2]} {
      lappend boxes [lmap v [list $x1 $y1 $x2 $y2] { ord::microns_to_dbu $v }]
    } elseif {[regexp {bbox} $line]} {
      close $stream
      error "eco_route: unparsed marker line in $file: $line"
    }
  }
  close $stream
  return $boxes
}

# Kept nets that cross a changed cell lose their wires; the rest are held
set cleared 0
dict for {name net} $kept {
  set wire [$net getWire]
  set crossing 0
  foreach shape [wire_shapes $wire] {
    if {[on_clear_layers $shape] && [crosses_changed_cell {*}[shape_rect $shape]]} {
      set crossing 1
      break
    }
  }
  if {$crossing} {
    odb::dbWire_destroy $wire
    dict set to_route $name $net
    dict unset kept $name
    incr cleared
  }
}
puts "eco_route: $cleared kept nets cross a changed cell on [join $eco_route_clear_layers {, }] and are routed again"

set held {}
set start [clock milliseconds]
dict for {name net} $kept {
  set wire [$net getWire]
  dict set held $name [hold_net $net $wire [wire_shapes $wire]]
}
dict for {name net} $to_route { mark_area $net }
set held_shapes 0
dict for {name entry} $held {
  incr held_shapes [load_shapes [lindex $entry 0] [lindex $entry 4]]
}
report_step_time hold_kept_wires $start
puts "eco_route: round $round, [dict size $held] nets held, $held_shapes of their shapes in [dict size $::area] bins of $eco_route_bin um loaded as special wiring, [dict size $to_route] nets to route"

set drc $report_dir/${eco_prefix}_route_drc_$round.rpt
file delete $drc
timed detailed_route_$round {
  detailed_route -output_drc $drc -droute_end_iter $route_end_iteration -drc_report_iter_step 5 -verbose 1
}
set markers [report_markers $drc]
puts "eco_route: round $round left [llength $markers] router markers"

# Routed shapes beside kept shapes that were not loaded, which the router could not see; the check below decides
set outside 0
dict for {name net} $to_route {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [wire_shapes $wire] {
    if {![covered [shape_rect $shape]]} { incr outside }
  }
}
puts "eco_route: round $round routed $outside shapes within $eco_route_margin um of kept shapes that were not loaded"

# The held nets get their pins, global routes and wires back
set start [clock milliseconds]
dict for {name entry} $held {
  release_net $entry 1
}
report_step_time attach_kept_wires $start

# The check, with every wire attached. Its markers, and the router's, between a routed net and another source are
# misses; every net at a miss loses its wire and is routed in the next round.
set found [check_routing_apart $to_route $round]
set misses {}
set other 0
foreach marker $found {
  lassign $marker type layer srcs box
  set routed_srcs 0
  foreach src $srcs {
    if {[regexp {^net:(.*)$} $src -> name] && [dict exists $to_route $name]} { incr routed_srcs }
  }
  if {[llength $srcs] >= 2 && $routed_srcs} {
    lappend misses $marker
    puts "eco_route: round $round check: $type on $layer between [join $srcs {, }] at $box um"
  } else {
    incr other
    puts "eco_route: round $round check, not acted on: $type on $layer of [join $srcs {, }] at $box um"
  }
}
puts "eco_route: round $round check found [llength $misses] markers between routed and other nets, $other others"

set unwired 0
foreach net [$block getNets] {
  if {[routable $net] && [$net getWire] eq "NULL"} {
    incr unwired
    puts "eco_route: net [$net getName] has no wire"
  }
}
puts "eco_route: round $round, [dict size $kept] nets kept their wires, [dict size $to_route] routed, $unwired without wires"

if {![llength $misses] && ![llength $markers] && !$unwired} {
  check_antennas -report_file $report_dir/${eco_prefix}_route_antennas.rpt
  write_checkpoint $::env(ECO_ROUTE_OUT)
  write_status "done [dict size $to_route] 0"
  exit 0
}

# Nets at the misses and at the router's markers lose their wires for the next round
set again {}
foreach marker $misses {
  foreach src [lindex $marker 2] {
    if {[regexp {^net:(.*)$} $src -> name]} { dict set again $name 1 }
  }
}
if {[llength $markers]} {
  dict for {name net} $to_route { dict set again $name 1 }
}
set released 0
foreach name [dict keys $again] {
  set net [$block findNet $name]
  if {$net eq "NULL" || ![routable $net] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr released
}
puts "eco_route: round $round, $released nets at the misses lose their wires for the next round"
write_checkpoint $::env(ECO_ROUTE_OUT)
write_status [expr {$released ? "again [dict size $to_route] $released" : "failed [llength $misses] [llength $markers]"}]
