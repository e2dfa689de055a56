source $::env(FLOW_SCRIPTS)/util.tcl
set input_db $::env(OUT)/pins.odb
source $::env(FLOW_SCRIPTS)/open.tcl

# scan flops in place of the plain ones
# scan_replace crashes on this kit once the power grid exists, so it runs here
scan_replace

set plain 0
foreach inst [std_cells] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![string match sg13g2_sdf* [$master getName]]
      && ![string match sg13g2_*lgcp_* [$master getName]]} {
    puts "not replaced: [$inst getName] ([$master getName])"
    incr plain
  }
}
if {$plain > 0} {
  error "$plain registers have no scan flop"
}

save_stage scan
