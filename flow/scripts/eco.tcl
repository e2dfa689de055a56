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
  incr round
}
if {![file exists $::env(OUT)/final.odb]} {
  error "no final database was written"
}
puts "ECO rounds: $round, [lindex $state 0]"
