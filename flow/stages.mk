LEVEL ?= mbf_tile
include flow/$(LEVEL)/config.mk

export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/$(PLATFORM)
export FLOW_SCRIPTS := $(PROJECT_ROOT)/flow/scripts
export OUT ?= $(PROJECT_ROOT)/build/flow/$(LEVEL)
export NETLIST ?= $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base/1_2_yosys.v

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
export QT_QPA_PLATFORM ?= offscreen
export OPENROAD ?= openroad
.DELETE_ON_ERROR:
.PHONY: FORCE place report abstract early_abstract cts route gds

COMMON := $(FLOW_SCRIPTS)/util.tcl $(FLOW_SCRIPTS)/open.tcl $(WIRE_RC) $(SDC_FILE) $(SLOW_LIB_FILES) $(FAST_LIB_FILES) \
  $(TYP_LIB_FILES) $(BLOCK_SLOW_LIBS) $(BLOCK_FAST_LIBS) $(ADDITIONAL_LEFS) $(BLOCK_LEFS)

# stage, script, further inputs, settings, stage before, output
# A stage reruns when its hash changes: the content of its script, inputs and settings (PERIOD, which the
# SDC reads, and the limits that every stage adds to it) and the hash of the stage before it. Dates don't count, so a touched file reruns nothing, and a changed setting reruns the
# stages from the first one that lists it.
define stage
$(OUT)/$(1).hash: $(if $(5),$(OUT)/$(5).hash) FORCE
	@mkdir -p $(OUT)/logs $(OUT)/reports
	@{ sha256sum $(COMMON) $(2) $(3) $(if $(5),$(OUT)/$(5).hash) | cut -d' ' -f1; \
	   echo '$(foreach v,PERIOD ECO_TAP_REGISTERS ECO_TAP_LOAD $(4),$(v)=$($(v)))'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
$(or $(6),$(OUT)/$(1).odb): $(OUT)/$(1).hash | $(if $(5),$(OUT)/$(5).odb)
	@echo "$(LEVEL): $(1)"
	@$(OPENROAD) -no_init -no_splash -exit $(2) > $(OUT)/logs/$(1).log 2>&1 || \
	  { tail -n 30 $(OUT)/logs/$(1).log; rm -f $$@; exit 1; }
	@test -f $$@ || { echo "$(1) wrote no $$@"; exit 1; }
endef

ifeq ($(LEVEL),mbf_tile)
PREFIX := tile
else
PREFIX := cluster
endif

$(eval $(call stage,floorplan,$(FLOW_SCRIPTS)/$(PREFIX)_floorplan.tcl,$(FLOW_SCRIPTS)/tracks.tcl $(NETLIST),\
  CORE_UTILIZATION REPAIR_ALLOWANCE CORE_MARGIN DIE_WIDTH TRACK_PITCH_X TRACK_PITCH_Y $(FLOORPLAN_VARS)))
$(eval $(call stage,pins,$(FLOW_SCRIPTS)/$(PREFIX)_pins.tcl,,PIN_LAYER_V NORTH_PIN_PITCH TRACK_PITCH_X,floorplan))
$(eval $(call stage,scan,$(FLOW_SCRIPTS)/scan_swap.tcl,,,pins))
$(eval $(call stage,pdn,$(FLOW_SCRIPTS)/$(PREFIX)_pdn.tcl,,SRAM,scan))
$(eval $(call stage,global_place,$(FLOW_SCRIPTS)/global_place.tcl,,PARTITION_FEED_PINS PARTITION_FEED_BUFFER PLACE_DENSITY MIN_ROUTING_LAYER MAX_ROUTING_LAYER DONT_USE_CELLS,pdn))
# spare cells, placed by the logic that a late change would touch, then stitched with the registers
$(eval $(call stage,spares,$(FLOW_SCRIPTS)/spares.tcl,$(FLOW_SCRIPTS)/scan_chains.tcl $(PROJECT_ROOT)/flow/spare_group.txt,SPARE_GLOBAL_PLACEMENT PLACE_DENSITY MIN_ROUTING_LAYER MAX_ROUTING_LAYER DONT_USE_CELLS,global_place))
$(eval $(call stage,scan_stitch,$(FLOW_SCRIPTS)/$(PREFIX)_scan_stitch.tcl,$(FLOW_SCRIPTS)/scan_chains.tcl,SCAN_COLUMN,spares))
$(eval $(call stage,place,$(FLOW_SCRIPTS)/detail_place.tcl,$(FLOW_SCRIPTS)/reset_tree.tcl,MIN_ROUTING_LAYER MAX_ROUTING_LAYER DONT_USE_CELLS REPAIR_FREE_INPUTS \
  RESET_TREE_FANOUT RESET_TREE_BUFFERS RESET_BLOCK_PINS REGISTER_DRIVE_SLEW,scan_stitch))
$(eval $(call stage,report,$(FLOW_SCRIPTS)/report.tcl,,MIN_ROUTING_LAYER MAX_ROUTING_LAYER,place,$(OUT)/reports/place.rpt))
$(eval $(call stage,picture,$(FLOW_SCRIPTS)/picture.tcl,,,place,$(OUT)/reports/place.png))

# clock tree, then timing repair against the propagated clocks
$(eval $(call stage,cts,$(FLOW_SCRIPTS)/$(PREFIX)_cts.tcl,$(FLOW_SCRIPTS)/tile_cts_repair.tcl,MIN_ROUTING_LAYER MAX_ROUTING_LAYER DONT_USE_CELLS CTS_BUFFERS CTS_ROOT_BUFFER CTS_TREE_BUFFER CTS_SINK_BUFFER \
  CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_BUF_DISTANCE CTS_WIRE_LAYER BANK_ADVANCE CAPTURE_TRAIL REPAIR_FREE_INPUTS SETUP_MARGIN HOLD_MARGIN,place))

# routing: global route with the antenna diodes, detailed route, fill, extraction
$(eval $(call stage,global_route,$(FLOW_SCRIPTS)/global_route.tcl,$(FLOW_SCRIPTS)/reset_tree.tcl,REGISTER_DRIVE_SLEW SPARE_OUTPUT_CLEARANCE MIN_ROUTING_LAYER MAX_ROUTING_LAYER DONT_USE_CELLS LAYER_ADJUSTMENTS LIFT_TRUNK_RULES REPAIR_FREE_INPUTS SETUP_MARGIN HOLD_MARGIN DRIVE_BUFFER_SLEW,cts))
$(eval $(call stage,route,$(FLOW_SCRIPTS)/detail_route.tcl,$(FLOW_SCRIPTS)/extract.tcl,MIN_ROUTING_LAYER MAX_ROUTING_LAYER FILL_CELLS RCX_RULES \
  CUT_RESISTANCE EXTRACT_CAP_SCALE REPAIR_CAP_RISE,global_route))

# repair on the extracted wires, then the changed nets routed again
$(eval $(call stage,final,$(FLOW_SCRIPTS)/eco.tcl,$(FLOW_SCRIPTS)/eco_round.tcl $(FLOW_SCRIPTS)/extract.tcl,MIN_ROUTING_LAYER MAX_ROUTING_LAYER DONT_USE_CELLS FILL_CELLS RCX_RULES \
  CUT_RESISTANCE EXTRACT_CAP_SCALE REPAIR_CAP_RISE REPAIR_FREE_INPUTS SETUP_MARGIN HOLD_MARGIN ECO_ROUNDS ECO_BRANCH_REGISTERS,route))
$(eval $(call stage,route_report,$(FLOW_SCRIPTS)/route_report.tcl,,,final,$(OUT)/reports/route.rpt))
$(eval $(call stage,route_picture,$(FLOW_SCRIPTS)/picture.tcl,,,final,$(OUT)/reports/route.png))
$(OUT)/reports/route.png: export PICTURE_STAGE = final
$(OUT)/reports/route.png: export PICTURE_NAME = route

# the kit's LEFs, the banks' and, at the top, the partition's
LIBRARY_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS) $(BLOCK_LEFS)

# GDS: a DEF streamed by KLayout over the kit's cell layouts and, at the top, the partition's and the
# banks'. The platform's def2stream.py would define the cells inside the partition a second time, so
# scripts/stream_gds.py takes each cell from the first layout that holds it. routed.gds is the layout
# without fill, on which the fill is computed, and final.gds the filled one.
GDS_SOURCES := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(GDS_EXTRA)
GDS_INPUTS := $(PROJECT_ROOT)/scripts/stream_gds.py $(PLATFORM_DIR)/sg13g2.lyt $(PLATFORM_DIR)/sg13g2.map $(GDS_SOURCES) $(LIBRARY_LEFS)
define stream
$(OUT)/$(1)_gds.hash: $(OUT)/$(2).hash FORCE
	@{ sha256sum $(GDS_INPUTS) $(OUT)/$(2).hash | cut -d' ' -f1; echo '$(GDS_ALLOW_EMPTY)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
$(OUT)/$(1).gds: $(OUT)/$(1)_gds.hash | $(OUT)/$(2).odb
	@echo "$(LEVEL): $(1) gds"
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	  --output $(OUT)/klayout.lyt --lef-files $(LIBRARY_LEFS) --reference-dir $(OUT) \
	  --map-files $(PLATFORM_DIR)/sg13g2.map > $(OUT)/logs/$(1)_gds.log 2>&1
	@klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(OUT)/$(3).def -rd in_files="$(GDS_SOURCES)" \
	  -rd seal_file="" -rd device_fill="$(4)" -rd out_file=$$@ -rd tech_file=$(OUT)/klayout.lyt \
	  -rd layer_map=$(PLATFORM_DIR)/sg13g2.map -r $(PROJECT_ROOT)/scripts/stream_gds.py >> $(OUT)/logs/$(1)_gds.log 2>&1 || \
	  { tail -n 30 $(OUT)/logs/$(1)_gds.log; rm -f $$@; exit 1; }
endef
$(eval $(call stream,routed,final,final,))
$(eval $(call stream,final,filled,filled,$(OUT)/fill/device.gds))

# fill: metal fill into the database and Activ fill for the GDS alone, computed on the layout without fill
$(OUT)/filled.hash: $(OUT)/routed.gds
$(eval $(call stage,filled,$(FLOW_SCRIPTS)/fill.tcl,$(FLOW_SCRIPTS)/fill_keepouts.tcl $(PROJECT_ROOT)/scripts/fill.py $(OUT)/routed.gds,\
  FILL_EDGE FILL_LANES FILL_LANE_MARGIN FILL_OBSTRUCTED FILL_PIN_WINDOWS FILL_QUIET_PINS FILL_QUIET_PORTS FILL_SUPPLY_ENTRIES,final))

# timing views one corner a session, from the routed and extracted level; the slow session writes the
# plain abstract
# the partition's abstract also carries its fill regions, so it follows the fill
$(eval $(call stage,abstract,$(FLOW_SCRIPTS)/abstract.tcl,$(FLOW_SCRIPTS)/fill_keepouts.tcl $(BLOCK_TYP_LIBS),FILL_SUPPLY_ENTRIES,filled))
$(OUT)/abstract.odb:
$(OUT)/abstract/$(DESIGN_NAME)_%.lib: $(OUT)/abstract.hash | $(OUT)/filled.odb
	@mkdir -p $(OUT)/abstract/plain
	@echo "$(LEVEL): abstract $*"
	@ABSTRACT_CORNER=$* ABSTRACT_STAGE=final ABSTRACT_DIR=$(OUT)/abstract ABSTRACT_LEF=$(OUT)/abstract/plain/$(DESIGN_NAME).lef \
	  $(OPENROAD) -no_init -no_splash -exit $(FLOW_SCRIPTS)/abstract.tcl > $(OUT)/logs/abstract_$*.log 2>&1 || \
	  { tail -n 30 $(OUT)/logs/abstract_$*.log; exit 1; }
$(OUT)/abstract/plain/$(DESIGN_NAME).lef: $(OUT)/abstract/$(DESIGN_NAME)_slow.lib

# The abstract that the level above reads carries the antenna data of every signal pin, taken from the
# routed DEF, so that the router and antenna checker above see the gates and drivers behind each pin.
$(OUT)/antenna_lef.hash: $(OUT)/abstract/plain/$(DESIGN_NAME).lef $(OUT)/abstract.hash FORCE
	@{ sha256sum $(PROJECT_ROOT)/scripts/antenna_lef.py $(LIBRARY_LEFS) $(OUT)/final.def $< $(OUT)/abstract.hash | cut -d' ' -f1; } | \
	  sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(OUT)/abstract/$(DESIGN_NAME).lef: $(OUT)/antenna_lef.hash
	@echo "$(LEVEL): abstract antenna data"
	@python3 $(PROJECT_ROOT)/scripts/antenna_lef.py --def $(OUT)/final.def $(foreach lef,$(LIBRARY_LEFS),--lef $(lef)) \
	  --abstract $(OUT)/abstract/plain/$(DESIGN_NAME).lef --out $@ --report $(OUT)/reports/antenna_pins.tsv \
	  > $(OUT)/logs/antenna_lef.log 2>&1 || { tail -n 20 $(OUT)/logs/antenna_lef.log; exit 1; }

# Early views from the placed partition, for CI. Their abstract stays without antenna data, since the
# placed database has no wires to take it from and CI does not route the top.
$(eval $(call stage,early_abstract,$(FLOW_SCRIPTS)/abstract.tcl,,,place))
$(OUT)/early_abstract.odb:
$(OUT)/early_abstract/$(DESIGN_NAME)_%.lib: $(OUT)/early_abstract.hash | $(OUT)/place.odb
	@mkdir -p $(OUT)/early_abstract
	@echo "$(LEVEL): early abstract $*"
	@ABSTRACT_CORNER=$* ABSTRACT_STAGE=place ABSTRACT_DIR=$(OUT)/early_abstract ABSTRACT_LEF=$(OUT)/early_abstract/$(DESIGN_NAME).lef \
	  $(OPENROAD) -no_init -no_splash -exit $(FLOW_SCRIPTS)/abstract.tcl > $(OUT)/logs/early_abstract_$*.log 2>&1 || \
	  { tail -n 30 $(OUT)/logs/early_abstract_$*.log; exit 1; }
$(OUT)/early_abstract/$(DESIGN_NAME).lef: $(OUT)/early_abstract/$(DESIGN_NAME)_slow.lib

place: $(OUT)/place.odb
cts: $(OUT)/cts.odb
route: $(OUT)/reports/route.rpt $(OUT)/reports/route.png
gds: $(OUT)/final.gds
report: $(OUT)/reports/place.rpt $(OUT)/reports/place.png
abstract: $(foreach corner,slow typ fast,$(OUT)/abstract/$(DESIGN_NAME)_$(corner).lib) $(OUT)/abstract/$(DESIGN_NAME).lef
early_abstract: $(foreach corner,slow typ fast,$(OUT)/early_abstract/$(DESIGN_NAME)_$(corner).lib) $(OUT)/early_abstract/$(DESIGN_NAME).lef

check: $(OUT)/place.odb
	@$(OPENROAD) -no_init -no_splash -exit $(PROJECT_ROOT)/scripts/check_floorplan.tcl
