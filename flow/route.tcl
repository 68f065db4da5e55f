# Detailed routing of the globally routed block
source flow/setup.tcl
set out $::env(STAGE_DIR)
set start [clock seconds]

# Layers as in global routing
set_routing_layers -signal M2-M7 -clock M4-M7
if {![grt::have_routes]} {
  utl::error FLW 31 "$::env(INPUT_ODB) has no global routes"
}

# Detailed route
detailed_route -output_drc $out/drc.rpt -output_maze $out/maze.log -verbose 1
set detailed_time [expr {[clock seconds] - $start}]
check_antennas -report_file $out/antennas.rpt

# Router's markers
set markers 0
set handle [open $out/drc.rpt r]
while {[gets $handle line] >= 0} {
  if {[string match "violation type:*" [string trim $line]]} {
    incr markers
  }
}
close $handle
set handle [open $out/route.rpt w]
puts $handle [format "router markers       %10d" $markers]
puts $handle [format "detailed route       %10d s on %d threads" $detailed_time $::env(THREADS)]
close $handle

write_db $out/aqp.odb
