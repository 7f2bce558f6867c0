# Wire RC calibration for the timing ECO: the wire capacitance of the longest signal nets of a routed design, as
# Steiner estimates with the RC of M2, M3 and M4 and as extracted, one row a net in $CALIB_DIR/calib.tsv.
# scripts/wire_rc_calibration.py reads that file and the SPEF's resistances and gives the ratios that
# flow/settings/eco.tcl uses. Environment: CALIB_ODB (routed database), CALIB_SPEF (its slow-corner SPEF), CALIB_DIR.
# Run from the repository root: openroad -threads 4 -exit -no_init scripts/wire_rc_calibration.tcl

source flow/common.tcl
foreach var {CALIB_ODB CALIB_SPEF CALIB_DIR} {
  if {![info exists ::env($var)]} { error "wire_rc_calibration: $var is not set" }
}
read_libraries
read_db $::env(CALIB_ODB)
read_sdc constraints/irc_flow.sdc
set block [ord::get_db_block]

# Signal nets whose pins span more than 40 um, longest first, 400 at most
set sample {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    if {$ok} { lappend xs $x; lappend ys $y }
  }
  if {[llength $xs] < 2} continue
  set hpwl [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
    - [tcl::mathfunc::min {*}$ys]) / double([$block getDbUnitsPerMicron])}]
  if {$hpwl > 40} { lappend sample [list [$net getName] $hpwl [llength $xs]] }
}
set sample [lrange [lsort -real -decreasing -index 1 $sample] 0 399]
if {![llength $sample]} { error "wire_rc_calibration: no signal net over 40 um" }

proc wire_cap {name} {
  sta::redirect_string_begin
  report_net -digits 4 $name
  set report [sta::redirect_string_end]
  if {![regexp {Wire capacitance:\s+([0-9.e+]+)} $report -> cap]} { error "wire_rc_calibration: no wire capacitance for $name" }
  return $cap
}
source $platform_dir/setRC.tcl
foreach layer {M2 M3 M4} {
  set_wire_rc -signal -layer $layer
  estimate_parasitics -placement
  foreach entry $sample { dict set estimate $layer [lindex $entry 0] [wire_cap [lindex $entry 0]] }
}
read_spef $::env(CALIB_SPEF)
file mkdir $::env(CALIB_DIR)
set out [open $::env(CALIB_DIR)/calib.tsv w]
foreach entry $sample {
  lassign $entry name hpwl pins
  puts $out [join [list $name $hpwl $pins [dict get $estimate M2 $name] [dict get $estimate M3 $name] \
    [dict get $estimate M4 $name] [wire_cap $name]] "\t"]
}
close $out
puts "wire_rc_calibration: [llength $sample] nets written to $::env(CALIB_DIR)/calib.tsv"
