# Timing model of one level at one corner, in a session of its own

source [file dirname [info script]]/load.tcl

read_sdc $::env(SDC_FILE)

# Only this corner is loaded, so that the fast view does not take the slow clock-to-output.
write_timing_model -library_name ${design}_[string tolower $corners] $::env(HANDOFF_OUT)
puts "HANDOFF wrote $::env(HANDOFF_OUT)"
