source $::env(FLOW_SCRIPTS)/util.tcl
set input_db $::env(OUT)/final.odb
source $::env(FLOW_SCRIPTS)/open.tcl
set block [ord::get_db_block]
set work $::env(OUT)/fill
file mkdir $work
source $::env(FLOW_SCRIPTS)/fill_keepouts.tcl
write_fill_keepouts $work/keepouts.txt

# the fill, computed on the routed layout
set klayout [list klayout -b -rd design_name=$::env(DESIGN_NAME) -rd in_gds=$::env(OUT)/routed.gds \
  -rd in_def=$::env(OUT)/final.def -rd tech_file=$::env(OUT)/klayout.lyt -rd layer_map=$::env(PLATFORM_DIR)/sg13g2.map \
  -rd keepouts=$work/keepouts.txt -rd out_metal=$work/metal.txt -rd out_device=$work/device.gds \
  -rd out_obstructions=$work/obstructions.txt \
  -rd out_report=$::env(OUT)/reports/fill.tsv -r $::env(PROJECT_ROOT)/scripts/fill.py]
if {[catch {exec {*}$klayout >& $::env(OUT)/logs/fill_shapes.log} message]} {
  error "fill shapes failed, see $::env(OUT)/logs/fill_shapes.log: $message"
}

apply_fill $work/metal.txt

save_stage filled
write_def $::env(OUT)/filled.def
