# Port slack of the final database

source $::env(FLOW_SCRIPTS)/load.tcl
read_stage $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

# Write the constraints as read, for the wrapper's budgets
set constraints $::env(VIEWS_OUT)/block.sdc
write_sdc -no_timestamp $constraints
set handle [open $constraints]
set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} [read $handle]]]
close $handle

# A port with nothing inside reads the timer's default required time of 0, so it is recorded as untimed
set unconnected {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    dict set unconnected [$bterm getName] 1
  }
}

proc record {out label} {
  foreach reference $::references {
    regexp {\{([^\}]+)\}} $reference -> name
    set pin [get_pins $name]
    puts $out "REFERENCE $label $name [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]"
  }
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[dict exists $::unconnected $name]} {
      set slacks {INF INF}
    } else {
      set slacks [list [get_property $port slack_max] [get_property $port slack_min]]
    }
    puts $out "PORT $label $name [get_property $port direction] [join $slacks]"
  }
}

# Record the slack at every port with the sign-off derates, then without them
set out [open $::env(VIEWS_OUT)/block_ports.txt w]
record $out signoff
unset_timing_derate
record $out nominal
puts $out "DONE [llength [get_ports *]]"
close $out
puts "Wrote the slack of [llength [get_ports *]] ports, [dict size $unconnected] of them unconnected, and [llength $references] reference pins"
