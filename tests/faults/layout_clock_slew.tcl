# Deliberate test bug: a copy of the constraints that holds every clock pin to 5 ps
set file [open $::env(IN)]
set constraints [read $file]
close $file
set file [open $::env(OUT) w]
puts $file $constraints
puts $file {set_max_transition -clock_path 5 [all_clocks]}
close $file
