# Antenna rounds after detailed routing

# Repair what the detailed wires break and route the diodes in
# Diodes need free sites, so the fill comes out for each round and goes back afterwards.
set round 0
while {[set violations [check_antennas -report_file $antenna_report]] > 0 && $round < $::env(ANTENNA_ROUNDS)} {
  incr round
  puts "route: antenna round $round for $violations nets"
  remove_fillers
  repair_antennas $::env(DIODE_CELL) -iterations 5 -ratio_margin $::env(ANTENNA_MARGIN)
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  detailed_route {*}$route_args
}
puts "route: $violations nets break antenna rules"
