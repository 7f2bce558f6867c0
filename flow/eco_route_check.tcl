# The shapes of a routed net's wire, and the check of the routing after the timing ECO (flow/eco_route.tcl); its
# failure on a bad input is flow/eco_route_check_bad.tcl (make eco-route-check-bad)

# Each wire's shapes: layer, box, and the via and its origin for a via. The iterator and its two records are made
# once: deleted and made again for each net, they corrupted the heap.
set ::shape_itr [odb::dbWirePathItr]
set ::shape_path [odb::dbWirePath]
set ::shape_record [odb::dbWirePathShape]
proc wire_shapes {wire} {
  set shapes {}
  set itr $::shape_itr
  set path $::shape_path
  set path_shape $::shape_record
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set box [$shape getBox]
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        set kind tech
        if {$via eq "NULL"} {
          set via [$shape getVia]
          set kind block
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        lappend shapes [list via $via $kind [$shape getViaXY] $rect $layers]
      } else {
        lappend shapes [list segment [$shape getTechLayer] $rect]
      }
    }
  }
  return $shapes
}

# A shape's box
proc shape_rect {shape} {
  return [lindex $shape end-[expr {[lindex $shape 0] eq "via" ? 1 : 0}]]
}

# The check after the routing. The router reads the held wires as fixed special wiring and, in the installed
# version, reads the design once in a session (flow/eco_route_round.tcl): run R20's router left no marker, while its
# routing had corner-spacing and end-of-line markers and a short between routed and kept nets. So once the kept wires
# are attached again as the ordinary wires that they are, the router's own rule check (drt::check_drc) runs over
# tiles of eco_route_check_box um that the routed nets' shapes reach within eco_route_check_margin um. A marker with
# two sources or more (nets, cells), one of them a routed net, is a miss of this routing. A marker of one source
# alone, or of kept nets only, is listed and not acted on: on run R20's routing the check gave 322 markers of one net
# (spacing and end-of-line, on the lines of the 0.57 um grid of its boxes' cells) and 50 between two kept nets,
# where nothing had changed and sign-off's routing check found nothing; its 28 markers between a routed and another
# net were those that sign-off found. The check too reads the design once in a session and keeps it (a wire added
# after a first check was not seen: flow/eco_route_check_bad.tcl), so it runs in sessions of its own
# (flow/eco_route_check_run.tcl) on the database as written for them.
proc marker_sources {file} {
  set markers {}
  if {![file exists $file]} { error "eco_route: the check's report $file is missing" }
  set stream [open $file]
  set type ""
  set srcs {}
  foreach line [split [read $stream] \n] {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      set srcs {}
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> list]} {
      set srcs [lsort -unique [split [string trim $list]]]
    } elseif {[regexp {bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\) on Layer (\S+)} $line \
        -> x1 y1 x2 y2 layer]} {
      if {$type eq ""} { close $stream; error "eco_route: marker without a type in $file: $line" }
      lappend markers [list $type $layer $srcs [list $x1 $y1 $x2 $y2]]
      set type ""
    } elseif {[string trim $line] ne ""} {
      close $stream
      error "eco_route: unparsed line in $file: $line"
    }
  }
  close $stream
  return $markers
}
# Tiles of eco_route_check_box um that the routed nets' shapes, widened by eco_route_check_margin um, reach
proc routed_tiles {to_route} {
  set margin [ord::microns_to_dbu $::eco_route_check_margin]
  set size [ord::microns_to_dbu $::eco_route_check_box]
  set die [[ord::get_db_block] getDieArea]
  set tiles {}
  dict for {name net} $to_route {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [wire_shapes $wire] {
      lassign [shape_rect $shape] x1 y1 x2 y2
      for {set tx [expr {max(0, $x1 - $margin - [$die xMin]) / $size}]} \
        {$tx <= max(0, $x2 + $margin - [$die xMin]) / $size} {incr tx} {
        for {set ty [expr {max(0, $y1 - $margin - [$die yMin]) / $size}]} \
          {$ty <= max(0, $y2 + $margin - [$die yMin]) / $size} {incr ty} {
          dict set tiles "$tx,$ty" 1
        }
      }
    }
  }
  set boxes {}
  foreach key [lsort [dict keys $tiles]] {
    lassign [split $key ,] tx ty
    set x1 [expr {[$die xMin] + $tx * $size}]
    set y1 [expr {[$die yMin] + $ty * $size}]
    lappend boxes [list $x1 $y1 [expr {min($x1 + $size, [$die xMax])}] [expr {min($y1 + $size, [$die yMax])}]]
  }
  return $boxes
}
proc check_boxes {boxes name} {
  # Markers of the check in the given boxes, reports named by name and box; only in a session that has not run the
  # router or its check before
  global report_dir eco_prefix
  set block [ord::get_db_block]
  set found {}
  set index 0
  foreach box $boxes {
    incr index
    set file $report_dir/${eco_prefix}_route_check_${name}_$index.rpt
    file delete $file
    set category eco_route_check_${name}_$index
    timed check_drc_${name}_$index {
      drt::check_drc -box $box -output_file $file -marker_name $category
    }
    set category_markers [$block findMarkerCategory $category]
    set count [expr {$category_markers eq "NULL" ? 0 : [$category_markers getMarkerCount]}]
    set read [marker_sources $file]
    if {[llength $read] != $count} {
      error "eco_route: the check of box $index found $count markers and its report $file lists [llength $read]"
    }
    lappend found {*}$read
  }
  return $found
}

# The check in sessions of their own, on the design as it stands: the database is written to the build folder, the
# tiles around the routed nets are shared out among eco_route_check_jobs sessions of eco_route_check_threads threads
# that run side by side, and their markers come back as one list
proc check_routing_apart {to_route round} {
  global build_dir report_dir eco_prefix eco_route_check_jobs eco_route_check_threads
  set start [clock milliseconds]
  set odb $build_dir/${eco_prefix}_route_check.odb
  write_db $odb
  set tiles [routed_tiles $to_route]
  set jobs [expr {min($eco_route_check_jobs, max(1, [llength $tiles]))}]
  set pipes {}
  for {set job 0} {$job < $jobs} {incr job} {
    set boxes {}
    for {set i $job} {$i < [llength $tiles]} {incr i $jobs} { lappend boxes [lindex $tiles $i] }
    set stem $build_dir/${eco_prefix}_route_check_${round}_$job
    set stream [open $stem.boxes w]
    puts $stream $boxes
    close $stream
    file delete $stem.markers
    set ::env(ECO_CHECK_ODB) $odb
    set ::env(ECO_CHECK_BOXES) $stem.boxes
    set ::env(ECO_CHECK_NAME) ${round}_$job
    set ::env(ECO_CHECK_PREFIX) $eco_prefix
    set ::env(ECO_CHECK_RESULT) $stem.markers
    set ::env(ECO_CHECK_REPORTS) $report_dir
    lappend pipes $stem [open "|openroad -threads $eco_route_check_threads -exit -no_init flow/eco_route_check_run.tcl 2>@1" r]
  }
  set failed {}
  set found {}
  foreach {stem pipe} $pipes {
    while {[gets $pipe line] >= 0} {
      if {[regexp {^(time_step|eco_route_check_run|Error)} $line]} { puts $line }
    }
    if {[catch {close $pipe} message]} { lappend failed "$stem: $message" }
    if {![file exists $stem.markers]} {
      lappend failed "$stem: no result"
      continue
    }
    set stream [open $stem.markers]
    lappend found {*}[read $stream]
    close $stream
  }
  file delete $odb
  if {[llength $failed]} { error "eco_route: the check of round $round failed: [join $failed {; }]" }
  report_step_time check_$round $start
  puts "eco_route: round $round check of [llength $tiles] tiles of $::eco_route_check_box um in $jobs sessions"
  return $found
}
