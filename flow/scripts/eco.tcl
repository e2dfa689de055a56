# Repair after routing, on the wires as extracted at sign-off's corners. The estimates that placement
# and global routing repair against still read some of the top's long nets low, so slew,
# capacitance and slack are repaired once more, only the nets that change are routed again, and the
# result is extracted and judged afresh. Each round is a session of its own (eco_round.tcl), since
# extraction drops the router's patches and a second incremental route in one session fails on the
# estimate's state. Rounds go on while a limit or a slack is missed, ECO_ROUNDS at most.
source $::env(FLOW_SCRIPTS)/util.tcl
file delete {*}[glob -nocomplain $::env(OUT)/eco_round*.state] $::env(OUT)/final.odb
set round 0
while 1 {
  set ::env(ECO_ROUND) $round
  set log $::env(OUT)/logs/final_round$round.log
  if {[catch {exec $::env(OPENROAD) -no_init -no_splash -exit $::env(FLOW_SCRIPTS)/eco_round.tcl >& $log} message]} {
    error "ECO round $round failed, see $log: $message"
  }
  set channel [open $::env(OUT)/eco_round$round.state]
  set state [string trim [read $channel]]
  close $channel
  puts "round $round: $state"
  if {[string match clean* $state] || $round == $::env(ECO_ROUNDS)} {
    break
  }
  # A round that leaves setup no better (by 5 ps) and the slew and capacitance misses no fewer than
  # the round before is the last: later rounds only reroute the same nets.
  set found [dict create {*}[lrange $state 1 end]]
  if {$round > 1 && [dict get $found setup] < [dict get $previous setup] + 0.005 &&
      [dict get $found slew] >= [dict get $previous slew] && [dict get $found capacitance] >= [dict get $previous capacitance]} {
    puts "round $round: no progress on round [expr {$round - 1}], rounds end"
    break
  }
  set previous $found
  incr round
}
if {![file exists $::env(OUT)/final.odb]} {
  error "no final database was written"
}
puts "ECO rounds: $round, [lindex $state 0]"
