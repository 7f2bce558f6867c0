# Final views and timing

source flow/common.tcl
source flow/corners.tcl
source flow/settings/finish.tcl

set started [clock milliseconds]
proc progress {message} {
  puts [format "final_report: %s (%.1f s)" $message [expr {([clock milliseconds] - $::started) / 1000.0}]]
}

# A test run may name another database
if {[info exists ::env(FINAL_SOURCE_ODB)]} {
  set finish_source_odb $::env(FINAL_SOURCE_ODB)
}
open_stage_corners $finish_source_odb
progress "opened $finish_source_odb"

# Connect the supply pins of cells added since the grid was built
global_connect

# Write the database, DEF and netlist ahead of extraction, which drops the router's patches
file mkdir $build_dir $report_dir
write_checkpoint $build_dir/final.odb
write_def $build_dir/final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals [lmap pin [$master getMTerms] { expr {[$pin getSigType] ni {POWER GROUND}} }]
    if {[lsearch $signals 1] < 0} { lappend physical_only [$master getName] }
  }
}
write_verilog -remove_cells $physical_only $build_dir/final.v
progress "wrote final.odb, final.def and final.v"

# Set the cut resistances, which the extraction rules lack
source $platform_dir/setRC.tcl

# Extract once, since the kit has one rules set, and write a copy for each corner
foreach corner [dict keys $signoff_corners] {
  file delete -force $build_dir/final_$corner.spef
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $finish_rcx_rules
file delete -force $design_top.totCap
foreach corner [dict keys $signoff_corners] {
  write_spef $build_dir/final_$corner.spef
}
progress "extracted parasitics"

# Read each corner's copy, and carry on without one so that the reports still show the design's state
set extracted_nets 0
foreach corner [dict keys $signoff_corners] {
  set spef $build_dir/final_$corner.spef
  if {![file exists $spef]} {
    puts "final_report: $corner has no parasitics, $spef was not written"
    continue
  }
  set extracted_nets [exec awk {/^\*D_NET/ { count++ } END { print count + 0 }} $spef]
  read_spef -corner $corner $spef
  puts "final_report: $corner parasitics of $extracted_nets nets from $spef"
}
report_parasitic_annotation -report_unannotated > $report_dir/final.annotation.txt
set annotation [open $report_dir/final.annotation.txt]
set found [regexp {Found (\d+) unannotated drivers} [read $annotation] -> unannotated]
close $annotation
if {!$found} {
  error "final_report: no count of unannotated drivers in $report_dir/final.annotation.txt"
}
puts "final_report: $unannotated drivers without parasitics, listed in $report_dir/final.annotation.txt"

# Constrain the built tree
set ::clock_tree_built 1
read_flow_sdc
progress "read constraints"

# Report setup and hold by corner
set summary [open $report_dir/final.summary.txt w]
puts $summary [format "%-6s %-5s %10s %12s %10s" corner check wns_ps tns_ps failing]
foreach corner [dict keys $signoff_corners] {
  set paths $report_dir/final.$corner.paths.txt
  report_checks -scenes $corner -path_delay max -group_path_count $finish_report_paths -fields {slew cap fanout} \
    -digits 1 > $paths
  report_checks -scenes $corner -path_delay min -group_path_count $finish_report_paths -digits 1 >> $paths
  foreach {check side} {setup max hold min} {
    set wns [sta::worst_slack -scene $corner -$side]
    set tns [sta::total_negative_slack -scene $corner -$side]
    set failing [llength [find_timing_paths -scenes $corner -path_delay $side -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max 0]]
    set line [format "%-6s %-5s %10.1f %12.1f %10d" $corner $check $wns $tns $failing]
    puts $summary $line
    puts "final_report: $line"
  }
}
close $summary

# Report design rules and clock skew
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final.drv.txt
file delete $report_dir/final.skew.txt
foreach corner [dict keys $signoff_corners] {
  report_clock_skew -scenes $corner -setup -digits 1 >> $report_dir/final.skew.txt
  report_clock_skew -scenes $corner -hold -digits 1 >> $report_dir/final.skew.txt
}
report_design_area
progress "wrote reports to $report_dir/final.*.txt"

# An unrouted database gives no parasitics, and timing without them is no final result
if {$extracted_nets == 0} {
  error "final_report: extraction found no routed net in $finish_source_odb"
}
