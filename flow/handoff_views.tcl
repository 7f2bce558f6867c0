# Hand-off abstract, netlist and scan chains

source flow/config.tcl

set started [clock milliseconds]
proc progress {message} {
  puts [format "handoff_views: %s (%.1f s)" $message [expr {([clock milliseconds] - $::started) / 1000.0}]]
}

foreach name {HANDOFF_ODB HANDOFF_DIR HANDOFF_CHAINS} {
  if {![info exists ::env($name)]} { error "handoff_views: set $name" }
}
set out $::env(HANDOFF_DIR)
file mkdir $out
read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
progress "read $::env(HANDOFF_ODB)"

# Write the abstract. With -bloat_occupied_layers every layer that holds a shape is covered whole, M8, M9 and the
# threshold implants too; the top-level grid owns M8 and M9 over the block, so the obstructions are cut back to M1
# to M7 whole and the block's own M8 straps as drawn, and the supply pins stay on M9.
set raw $out/irc.lef.raw
write_abstract_lef -bloat_occupied_layers $raw
set straps {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M8"} continue
      lappend straps [lmap value [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]] { ord::dbu_to_microns $value }]
    }
  }
}
set source [open $raw]
set text [read $source]
close $source
set obstruction [string first "\n  OBS\n" $text]
set ending [string first "\n  END\nEND irc" $text]
if {$obstruction < 0 || $ending < 0} { error "handoff_views: no obstruction section in $raw" }
set kept {}
foreach {all layer rectangle} [regexp -all -inline {LAYER (\S+) ;\n\s+(RECT [^;]+;)} [string range $text $obstruction $ending]] {
  if {$layer in {M1 M2 M3 M4 M5 M6 M7}} { lappend kept "    LAYER $layer ;\n     $rectangle" }
}
if {[llength $kept] != 7} { error "handoff_views: write_abstract_lef covered [llength $kept] of the layers M1 to M7" }
lappend kept "    LAYER M8 ;"
foreach strap [lsort -real -index 1 [lsort -real -index 0 $straps]] { lappend kept "     RECT  [join $strap { }] ;" }
set lef [open $out/irc.lef w]
puts $lef "# Abstract of irc, written by flow/handoff_views.tcl with OpenROAD write_abstract_lef -bloat_occupied_layers"
puts -nonewline $lef "[string range $text 0 $obstruction]  OBS\n[join $kept \n][string range $text $ending end]"
close $lef
file delete $raw
progress "wrote $out/irc.lef: [llength $straps] M8 straps, M1 to M7 covered"

# Write the netlist with taps, fill and decaps and their supply connections
write_verilog -include_pwr_gnd $out/irc_physical.v
progress "wrote $out/irc_physical.v"

# Every chain flop must be a scan flop of the routed database, and every chain end a port
set masters {}
foreach inst [$block getInsts] {
  dict set masters [string map {\\ ""} [$inst getName]] [[$inst getMaster] getName]
}
set handle [open $::env(HANDOFF_CHAINS)]
set flops 0
set chains 0
while {[gets $handle line] >= 0} {
  set fields [split $line \t]
  switch [lindex $fields 0] {
    chain {
      foreach port [lrange $fields 5 6] {
        if {[$block findBTerm $port] eq "NULL"} { error "handoff_views: chain [lindex $fields 1] names port $port, which the block lacks" }
      }
      incr chains
    }
    flop {
      set name [lindex $fields 3]
      if {![dict exists $masters $name]} { error "handoff_views: chain [lindex $fields 1] names $name, which the block lacks" }
      if {![string match SDFH* [dict get $masters $name]]} { error "handoff_views: $name is no scan flop" }
      incr flops
    }
  }
}
close $handle
file copy -force $::env(HANDOFF_CHAINS) $out/irc_scan_chains.tsv
progress "wrote $out/irc_scan_chains.tsv: $chains chains, $flops flops, each in the routed database"
