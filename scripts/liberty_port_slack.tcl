# Port slack of the routed block or of its timing model

source flow/config.tcl

foreach name {LIBCHECK_CORNER LIBCHECK_SDC LIBCHECK_OUT} {
  if {![info exists ::env($name)]} { error "liberty_port_slack: set $name" }
}
set corner $::env(LIBCHECK_CORNER)
set kit_corners {ss SS tt TT ff FF}
if {![dict exists $kit_corners $corner]} { error "liberty_port_slack: corner $corner is not one of [dict keys $kit_corners]" }

# Read the corner's cells, then either the routed block with its parasitics or a top with the model as one instance
if {[info commands suppress_message] eq ""} {
  suppress_msg 1212
} else {
  source $platform_dir/liberty_suppressions.tcl
}
foreach vt {LVT SLVT RVT} {
  foreach lib [cell_libs $vt [dict get $kit_corners $corner]] { read_liberty $lib }
}
if {[info exists ::env(LIBCHECK_MODEL)]} {
  set view model
  read_liberty $::env(LIBCHECK_MODEL)
  read_verilog $::env(LIBCHECK_WRAPPER)
  link_design irc_model_top
} else {
  set view block
  foreach lib [macro_libs] { read_liberty $lib }
  read_db $::env(LIBCHECK_ODB)
  read_spef $::env(LIBCHECK_SPEF)
}
puts "liberty_port_slack: $view at $corner read"

# Time both at the same resolved budgets
read_sdc $::env(LIBCHECK_SDC)
report_checks -path_delay max -group_path_count 1 -digits 2 > $::env(LIBCHECK_OUT).paths
puts "liberty_port_slack: constraints read from $::env(LIBCHECK_SDC)"

# Worst setup and hold slack at each port, in ps. A port whose paths a maximum delay alone bounds reads max_delay:
# such a bound ignores clock latency, which every arc of the model holds.
proc slack {port side} {
  set end_side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  set worst -
  set bounded 0
  foreach end [find_timing_paths $end_side $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    if {[$end is_path_delay]} {
      set bounded 1
      continue
    }
    set value [sta::time_sta_ui [$end slack]]
    if {$worst eq "-" || $value < $worst} { set worst $value }
  }
  if {$worst eq "-" && $bounded} { return max_delay }
  return [expr {$worst eq "-" ? "-" : [format %.3f $worst]}]
}
proc write_slacks {file} {
  set handle [open $file w]
  puts $handle "# port\tdirection\tsetup_slack_ps\thold_slack_ps"
  set count 0
  foreach port [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} [get_ports *]] {
    set direction [get_property $port direction]
    if {$direction ni {input output}} continue
    puts $handle [join [list [get_full_name $port] $direction [slack $port max] [slack $port min]] \t]
    incr count
  }
  close $handle
  return $count
}
set count [write_slacks $::env(LIBCHECK_OUT)]
set handle [open $::env(LIBCHECK_OUT) a]

# Clock insertion delay at the registers, rising edge, which the model holds as its clock tree path
foreach clock {core_clk ahb_clk} {
  set port [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
  set lowest -
  set highest -
  if {$view eq "block"} {
    report_clock_latency -clock $clock -digits 3 > $::env(LIBCHECK_OUT).latency
    set file [open $::env(LIBCHECK_OUT).latency]
    set report [read $file]
    close $file
    if {![regexp {rise -> rise.*?-+\n\s*(\S+)\s+(\S+) latency} $report -> lowest highest]} {
      error "liberty_port_slack: no rising latency of $clock in:\n$report"
    }
  }
  puts $handle [join [list $port clock $lowest $highest] \t]
}
close $handle
puts "liberty_port_slack: $count ports written to $::env(LIBCHECK_OUT)"

# Time the block again with the derates of its sign-off, which the model leaves out
if {[info exists ::env(LIBCHECK_DERATES)] && $view eq "block"} {
  source $::env(LIBCHECK_DERATES)
  write_slacks $::env(LIBCHECK_OUT).derated
  puts "liberty_port_slack: slack with the derates of $::env(LIBCHECK_DERATES) written to $::env(LIBCHECK_OUT).derated"
}
