# Timing model views

# Time the functional periods with test_se and test_mode free, as the flow does, so that the model holds the arcs of
# both modes, and leave every port without driver and load
set irc_mode flow
set irc_port_environment 0
source [file join [file dirname [info script]] irc_common.tcl]
