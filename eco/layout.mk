LEVEL := mbf_cluster
include flow/$(LEVEL)/config.mk

export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/$(PLATFORM)
export FLOW_SCRIPTS := $(PROJECT_ROOT)/flow/scripts
export OPENROAD ?= openroad
export QT_QPA_PLATFORM ?= offscreen
# the base's repair read the taps' planned load, which the patch now puts on for real
export ECO_TAP_LOAD =

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: FORCE all picture

FLOW := $(PROJECT_ROOT)/build/flow
ECO := $(PROJECT_ROOT)/build/eco
export OUT := $(ECO)/$(LEVEL)
export START_DB := $(FLOW)/$(LEVEL)/filled.odb
export START_DEF := $(FLOW)/$(LEVEL)/filled.def
# the base's layout without fill, against which the ECO's new metal is found
export START_GDS := $(FLOW)/$(LEVEL)/routed.gds
KIT_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS)
# the partition's abstract carries the antenna data of its pins
export ROUTE_LEFS = $(KIT_LEFS) $(BLOCK_LEFS)
# layouts that the GDS takes its cells from: the kit's, then the partition's and the banks' own
export GDS_SOURCES := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(GDS_EXTRA)
DEVICE_FILL := $(FLOW)/$(LEVEL)/fill/device.gds

# A step reruns when the content of its inputs or settings changes, or the step before it reruns;
# dates don't count.
define hashed
$(1).hash: $(3) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2) $(3) | cut -d' ' -f1; echo '$(foreach v,$(4),$(v)=$($(v)))'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# the base's routed top with the patch laid onto its spares and only the changed nets routed again
# The router's result depends on its thread count: the ECO routes on a fixed six, which leaves the
# rest of the machine's cores to the sign-off runs beside it (from run signoff-31; twelve until then).
ECO_THREADS := 6
PATCH := $(PROJECT_ROOT)/eco/pair_phase.v
ECO_INPUTS := $(START_DB) $(START_DEF) $(START_GDS) $(PATCH) $(PROJECT_ROOT)/flow/spare_group.txt $(FLOW_SCRIPTS)/util.tcl \
  $(FLOW_SCRIPTS)/open.tcl $(FLOW_SCRIPTS)/extract.tcl $(SDC_FILE) $(WIRE_RC) $(SLOW_LIB_FILES) $(FAST_LIB_FILES) \
  $(BLOCK_SLOW_LIBS) $(BLOCK_FAST_LIBS) $(ROUTE_LEFS)
$(eval $(call hashed,$(OUT)/final,$(addprefix $(PROJECT_ROOT)/eco/,synth_patch.tcl map_spares.py route.py pin_shorts.py finish.tcl wire_changes.py) \
  $(FLOW_SCRIPTS)/fill_keepouts.tcl $(PROJECT_ROOT)/scripts/fill.py $(PROJECT_ROOT)/scripts/stream_gds.py $(GDS_SOURCES) $(ECO_INPUTS),,ECO_THREADS MIN_ROUTING_LAYER MAX_ROUTING_LAYER LAYER_ADJUSTMENTS FILL_CELLS RCX_RULES CUT_RESISTANCE EXTRACT_CAP_SCALE))
$(OUT)/final.odb: $(OUT)/final.hash
	@mkdir -p $(OUT)/logs $(OUT)/reports
	@rm -f $@
	@echo "eco: patch mapped onto the spare types"
	@PATCH_LIBERTY=$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib SPARE_GROUP=$(PROJECT_ROOT)/flow/spare_group.txt \
	  PATCH_RTL=$(PATCH) PATCH_OUT=$(OUT)/patch yosys -q -l $(OUT)/logs/patch.log -c $(PROJECT_ROOT)/eco/synth_patch.tcl > /dev/null || \
	  { tail -n 30 $(OUT)/logs/patch.log; exit 1; }
	@rm -f $(OUT)/excluded_spares.txt $(OUT)/rerouted_nets.txt; touch $(OUT)/excluded_spares.txt $(OUT)/rerouted_nets.txt
	@for round in 1 2 3 4 5; do \
	  echo "eco: patch laid onto the spares (round $$round)"; \
	  PATCH_JSON=$(OUT)/patch.json $(OPENROAD) -python -no_init -no_splash -exit $(PROJECT_ROOT)/eco/map_spares.py > $(OUT)/logs/map.log 2>&1 || \
	    { tail -n 30 $(OUT)/logs/map.log; exit 1; }; \
	  tail -n 1 $(OUT)/logs/map.log; \
	  echo "eco: routing of the changed nets"; \
	  NUM_CORES=$(ECO_THREADS) $(OPENROAD) -python -no_init -no_splash -exit $(PROJECT_ROOT)/eco/route.py > $(OUT)/logs/route.log 2>&1 || \
	    { tail -n 30 $(OUT)/logs/route.log; exit 1; }; \
	  before=$$(cat $(OUT)/excluded_spares.txt $(OUT)/rerouted_nets.txt | wc -l); \
	  python3 $(PROJECT_ROOT)/eco/pin_shorts.py $(OUT)/reports/eco_drc.rpt $(OUT)/placed.def $(OUT)/reports/spares_used.tsv \
	    $(OUT)/changed_nets.txt $(KIT_LEFS) --excluded $(OUT)/excluded_spares.txt --rerouted $(OUT)/rerouted_nets.txt \
	    | tee $(OUT)/logs/pin_shorts_$$round.log || exit 1; \
	  if [ $$(cat $(OUT)/excluded_spares.txt $(OUT)/rerouted_nets.txt | wc -l) -eq $$before ]; then break; fi; \
	  if [ $$round = 5 ]; then echo "eco: the router still leaves a marker after five rounds"; exit 1; fi; \
	 done
	@echo "eco: check and extraction"
	@$(OPENROAD) -no_init -no_splash -exit $(PROJECT_ROOT)/eco/finish.tcl > $(OUT)/logs/finish.log 2>&1 || \
	  { tail -n 30 $(OUT)/logs/finish.log; rm -f $@; exit 1; }
	@python3 $(PROJECT_ROOT)/eco/wire_changes.py $(START_DEF) $(OUT)/final.def --clock-nets $(OUT)/reports/clock_nets.txt \
	  --changed $(OUT)/changed_nets.txt --report $(OUT)/reports/wire_changes.tsv > $(OUT)/logs/wire_changes.log 2>&1 || \
	  { cat $(OUT)/logs/wire_changes.log; rm -f $@; exit 1; }
	@tail -n 1 $(OUT)/logs/wire_changes.log
	@test -f $@ || { echo "the ECO wrote no $@"; exit 1; }

# layout with every cell defined once: the kit's cells, then the partition's and the banks' own, with
# the base's Activ fill, which a metal-only change keeps
$(eval $(call hashed,$(OUT)/gds,$(PROJECT_ROOT)/scripts/stream_gds.py $(PLATFORM_DIR)/sg13g2.lyt \
  $(PLATFORM_DIR)/sg13g2.map $(GDS_SOURCES) $(DEVICE_FILL) $(KIT_LEFS) $(BLOCK_LEFS),$(OUT)/final.hash))
$(OUT)/final.gds: $(OUT)/gds.hash | $(OUT)/final.odb
	@echo "eco: gds"
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	  --output $(OUT)/klayout.lyt --lef-files $(KIT_LEFS) $(BLOCK_LEFS) --reference-dir $(OUT) \
	  --map-files $(PLATFORM_DIR)/sg13g2.map > $(OUT)/logs/gds.log 2>&1
	@klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(OUT)/final.def -rd in_files="$(GDS_SOURCES)" \
	  -rd seal_file="" -rd device_fill=$(DEVICE_FILL) -rd out_file=$@ -rd tech_file=$(OUT)/klayout.lyt -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	  -r $(PROJECT_ROOT)/scripts/stream_gds.py >> $(OUT)/logs/gds.log 2>&1 || { tail -n 30 $(OUT)/logs/gds.log; rm -f $@; exit 1; }

# timing views one corner a session, as for the frozen top, and its abstract with antenna data
$(eval $(call hashed,$(OUT)/views,$(FLOW_SCRIPTS)/abstract.tcl $(FLOW_SCRIPTS)/fill_keepouts.tcl $(PROJECT_ROOT)/scripts/antenna_lef.py $(BLOCK_TYP_LIBS) \
  $(TYP_LIB_FILES) $(KIT_LEFS) $(BLOCK_LEFS),$(OUT)/final.hash))
VIEWS := $(foreach corner,slow typ fast,$(OUT)/abstract/$(DESIGN_NAME)_$(corner).lib) $(OUT)/abstract/$(DESIGN_NAME).lef
$(VIEWS) &: $(OUT)/views.hash | $(OUT)/final.odb
	@mkdir -p $(OUT)/plain $(OUT)/abstract
	@for corner in slow typ fast; do \
	  echo "eco: abstract $$corner"; \
	  ABSTRACT_CORNER=$$corner ABSTRACT_STAGE=final ABSTRACT_DIR=$(OUT)/plain \
	    ABSTRACT_LEF=$(OUT)/plain/$(DESIGN_NAME).lef $(OPENROAD) -no_init -no_splash -exit \
	    $(FLOW_SCRIPTS)/abstract.tcl > $(OUT)/logs/abstract_$$corner.log 2>&1 || \
	    { tail -n 30 $(OUT)/logs/abstract_$$corner.log; exit 1; }; \
	  cp $(OUT)/plain/$(DESIGN_NAME)_$$corner.lib $(OUT)/abstract/; \
	done
	@echo "eco: top abstract with antenna data"
	@python3 $(PROJECT_ROOT)/scripts/antenna_lef.py --def $(OUT)/final.def \
	  $(foreach lef,$(KIT_LEFS) $(BLOCK_LEFS),--lef $(lef)) --abstract $(OUT)/plain/$(DESIGN_NAME).lef \
	  --out $(OUT)/abstract/$(DESIGN_NAME).lef --report $(OUT)/reports/antenna_pins.tsv > $(OUT)/logs/antenna_lef.log 2>&1 || \
	  { tail -n 20 $(OUT)/logs/antenna_lef.log; rm -f $(OUT)/abstract/$(DESIGN_NAME).lef; exit 1; }

# the spares left free on the ECO's top, by group and type, for the integration notes
$(OUT)/reports/spares_left.tsv: $(OUT)/final.hash $(PROJECT_ROOT)/eco/spares_left.py | $(OUT)/final.odb
	@echo "eco: spares left"
	@SPARE_GROUP=$(PROJECT_ROOT)/flow/spare_group.txt $(OPENROAD) -python -no_init -no_splash -exit \
	  $(PROJECT_ROOT)/eco/spares_left.py > $(OUT)/logs/spares_left.log 2>&1 || { tail -n 20 $(OUT)/logs/spares_left.log; exit 1; }
	@grep -v 'memory leak' $(OUT)/logs/spares_left.log > $@

# and those of the partition, which no ECO touched
$(OUT)/reports/spares_left_tile.tsv: $(FLOW)/mbf_tile/final.odb $(PROJECT_ROOT)/eco/spares_left.py
	@mkdir -p $(OUT)/logs $(OUT)/reports
	@echo "eco: partition's spares"
	@SPARES_DB=$< SPARES_USED=- SPARE_GROUP=$(PROJECT_ROOT)/flow/spare_group.txt $(OPENROAD) -python -no_init -no_splash \
	  -exit $(PROJECT_ROOT)/eco/spares_left.py > $(OUT)/logs/spares_left_tile.log 2>&1 || \
	  { tail -n 20 $(OUT)/logs/spares_left_tile.log; exit 1; }
	@grep -v 'memory leak' $(OUT)/logs/spares_left_tile.log > $@

all: $(OUT)/final.gds $(VIEWS) $(OUT)/reports/spares_left.tsv $(OUT)/reports/spares_left_tile.tsv

# the nets that the ECO routed again and the spares that it took, for the run record
$(OUT)/reports/eco_nets.png: $(OUT)/final.hash $(PROJECT_ROOT)/eco/picture.tcl | $(OUT)/final.odb
	@echo "eco: picture"
	@PICTURE=$@ $(OPENROAD) -no_init -no_splash -exit $(PROJECT_ROOT)/eco/picture.tcl > $(OUT)/logs/picture.log 2>&1 || \
	  { tail -n 20 $(OUT)/logs/picture.log; exit 1; }

# wire by layer and vias by cut layer of those nets, before and after
$(OUT)/reports/layer_lengths.tsv: $(OUT)/final.hash $(PROJECT_ROOT)/eco/layer_lengths.py | $(OUT)/final.odb
	@python3 $(PROJECT_ROOT)/eco/layer_lengths.py $(START_DEF) $(OUT)/final.def --changes $(OUT)/reports/wire_changes.tsv > $@.new
	@mv $@.new $@

picture: $(OUT)/reports/eco_nets.png $(OUT)/reports/layer_lengths.tsv
