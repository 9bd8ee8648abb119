# Router passes in single-step mode, for the route's second part and the route repair

# repair rounds: maze end iteration, then DRC, marker and fixed-shape cost in units of the
# router's shape cost (8) and marker cost (32), then marker decay
set route_rounds {
  {8 1 1 2 0.95}
  {8 2 1 3 0.95}
  {8 4 1 10 0.95}
  {8 8 2 50 0.95}
  {8 16 4 100 0.99}
  {16 16 4 100 0.99}
  {32 32 8 100 0.999}
  {64 64 16 100 0.999}
}

# The router reads no violation from a saved database, and its repair passes skip every
# region without one. So the first pass is incremental: it routes the nets without a wire,
# leaves the others, and checks every region. The router's own loop spends three such passes
# on a routed database, each as long as a full check of the top.
proc route_steps {options passes} {
  global route_rounds
  log_cmd detailed_route {*}$options -single_step_dr

  set start [clock seconds]
  drt::step_dr 7 0 3 8 0 8 0.95 3 1
  set violations [drt::detailed_route_num_drvs]
  utl::info FLW 880 "Incremental pass: $violations violations, [expr {[clock seconds] - $start}] s"

  # seven passes a round, the worker grid shifted by 0 to -6 gcells
  for {set pass 0} {$pass < $passes && $violations > 0} {incr pass} {
    set round [lindex $route_rounds [expr {min($pass / 7, [llength $route_rounds] - 1)}]]
    lassign $round maze drc marker fixed decay
    set start [clock seconds]
    drt::step_dr 7 [expr {-($pass % 7)}] $maze [expr {$drc * 8}] [expr {$marker * 32}] \
      [expr {$fixed * 8}] $decay 0 0
    set violations [drt::detailed_route_num_drvs]
    utl::info FLW 881 "Repair pass $pass: $violations violations, [expr {[clock seconds] - $start}] s"
  }
  drt::step_end
  return $violations
}
