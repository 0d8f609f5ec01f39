# Parasitics of the routed top at the slow and fast corners, for the first
# repair session
#
# The route stage writes route.spef for its own report, at nominal
# capacitance and with the estimate's via resistances. The slow repair step
# measured the routed clock on that file until the tenth pass: on the release
# run it read the registers' mean arrival as 3.210 ns and the tiles' registers
# 0.232 to 0.301 ns ahead of it, and on this extraction, after its delay
# buffers, the mean was 3.438 ns and the tiles still 0.143 to 0.211 ns ahead
# (check-targets: -0.167 ns against a tolerance of 0.150 ns). The top's
# register tree is about twice as long as a tile pin's path in the top, so
# its delay grows more with the capacitance.
# EXTRACT_INPUT names the database; the files are written beside it.

source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir parasitics.tcl]

read_db $::env(EXTRACT_INPUT)
write_corner_parasitics [file rootname $::env(EXTRACT_INPUT)] {fast slow}
puts "extract: done"
