# project checks beside sign-off, with their logs in build/checks

CHECK_NAMES := four_state scan_shift utilization latency clock_report gray_report flat_timing antenna_strict fill_abstract fill_bound \
  supply_sources current_density bank_power
CHECK_PLATFORM := PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2

# The top that is handed over: the flow's, or with WITH_ECO=1 the ECO's, with its sign-off run, patched RTL
# and synthesized netlist. The partition's are the flow's.
TOP_LAYOUT ?= $(if $(filter 1,$(WITH_ECO)),build/eco/mbf_cluster,build/flow/mbf_cluster)
TOP_IS_BASE := $(filter build/flow/mbf_cluster,$(TOP_LAYOUT))
TOP_SIGNOFF ?= $(if $(TOP_IS_BASE),build/signoff/mbf_cluster,build/signoff/mbf_cluster_eco)
TOP_RTL ?= $(if $(TOP_IS_BASE),rtl/*.v,build/eco/src/rtl/*.v)
TOP_SYNTH ?= $(if $(TOP_IS_BASE),build/flow/orfs/results/ihp-sg13g2/mbf_cluster/base/1_2_yosys.v,build/eco/orfs/results/ihp-sg13g2/mbf_cluster/base/1_2_yosys.v)

# Speed grades as name:period in ns. The checks whose limits hang on the period run at each grade in
# turn and write their logs in a folder per grade. The 128 MHz sign-off runs hold the same netlists and
# extractions as the 115.2 MHz runs, so those of TOP_SIGNOFF and build/signoff/mbf_tile serve both.
GRADES ?= 115:8.680 128:7.8125

# the other checks hold no period and run once, at the last grade's
SINGLE_PERIOD ?= $(lastword $(subst :, ,$(lastword $(GRADES))))
$(filter-out flat_timing fill_bound bank_power,$(CHECK_NAMES)): export PERIOD := $(SINGLE_PERIOD)

DRIFT_LOG ?= $(TOP_SIGNOFF)/bench/run.test=drift.log
LATENCY_LIMIT ?= 10
UTILIZATION_TARGET ?= 52
UTILIZATION_TOLERANCE ?= 3

.PHONY: checks $(CHECK_NAMES)

# one after another, since the timing checks share their netlists and each takes four threads
checks:
	@status=0; for check in $(CHECK_NAMES); do $(MAKE) --no-print-directory $$check || status=1; done; exit $$status

four_state:
	RTL_FILES="$(TOP_RTL)" TOP_SYNTH=$(TOP_SYNTH) scripts/four_state.sh

scan_shift:
	$(CHECK_PLATFORM) TOP_DB=$(TOP_LAYOUT)/final.odb scripts/scan_shift.sh

utilization:
	scripts/utilization.sh $(UTILIZATION_TARGET) $(UTILIZATION_TOLERANCE)

latency:
	scripts/latency.sh $(DRIFT_LOG) $(LATENCY_LIMIT)

clock_report gray_report:
	$(CHECK_PLATFORM) scripts/flat_check.sh $@ $(TOP_LAYOUT) $(TOP_SIGNOFF)

flat_timing:
	@status=0; \
	for grade in $(GRADES); do \
	  $(CHECK_PLATFORM) PERIOD=$${grade#*:} CHECK_LOGS=build/checks/grade$${grade%:*} \
	    scripts/flat_check.sh $@ $(TOP_LAYOUT) $(TOP_SIGNOFF) || status=1; \
	done; exit $$status

# every fill shape of each level inside an obstruction of its abstract on the same layer, and the top's
# TopMetal2 supply straps open out to the die's edge, where the chip's grid reaches them
fill_abstract:
	@status=0; \
	for run in build/flow/mbf_tile:mbf_tile $(TOP_LAYOUT):mbf_cluster; do \
	  folder=$${run%:*}; level=$${run#*:}; \
	  klayout -b -r scripts/fill_abstract.py -rd lef=$$folder/abstract/$$level.lef -rd gds=$$folder/final.gds \
	    -rd design_name=$$level || status=1; \
	done; \
	python3 scripts/supply_entries.py $(TOP_LAYOUT)/abstract/mbf_cluster.lef || status=1; \
	exit $$status

# DC current density of each level's supply grid, from sign-off's IR analysis, against the kit's
# technology LEF, at each grade: the 128 MHz runs draw about 11% more current on the same grid. The
# base's top has no 128 MHz run.
current_density:
	python3 scripts/current_density.py --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	  --work $(or $(CURRENT_DENSITY_WORK),build/checks/current_density) build/signoff/mbf_tile $(TOP_SIGNOFF) \
	  build/signoff/mbf_tile_128 $(if $(TOP_IS_BASE),,$(TOP_SIGNOFF)_128)

# The cluster's power at each grade with every bank read and write at its Liberty energy. Sign-off
# weights the bank clock's energies by the product of the enables' duties, which counts each access
# at about 1/32 of its energy, so its internal and leakage power of the banks are replaced by the own
# estimate. The base's top has no 128 MHz run.
BANK_LIBERTY ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
BANK_POWER_RUNS ?= 115:$(TOP_SIGNOFF) $(if $(TOP_IS_BASE),,128:$(TOP_SIGNOFF)_128)

bank_power:
	@status=0; \
	for run in $(BANK_POWER_RUNS); do \
	  name=$${run%%:*}; folder=$${run#*:}; \
	  period=$$(for grade in $(GRADES); do [ $${grade%:*} = $$name ] && echo $${grade#*:}; done); \
	  python3 scripts/bank_power.py $$folder --config signoff/$$(basename $$folder).toml \
	    --liberty $(BANK_LIBERTY) --period "$$period" || status=1; \
	done; exit $$status

# the feed points of sign-off's ir check, written again from the top's grid
supply_sources:
	scripts/supply_sources.sh $(TOP_LAYOUT)/final.odb

# Metal fill, which sign-off's extraction does not see: both levels extracted with and without it, then
# the flat, clock, Gray and partition timing again, late paths on sign-off's extraction raised by the
# largest rise per layer and early paths on its own. The ECO's top holds its fill in its final database.
# The rise is found once, and the flat and partition timing then run at each grade.
FILL_TILE_DB ?= build/flow/mbf_tile/filled.odb
FILL_TOP_DB ?= $(if $(TOP_IS_BASE),build/flow/mbf_cluster/filled.odb,$(TOP_LAYOUT)/final.odb)
FILL_OUT ?= build/checks/fill
FILL_EXTRACTION := CUT_RESISTANCE="$(shell sed -n 's/^export CUT_RESISTANCE = //p' flow/common.mk)" \
  RCX_RULES_FILE=$(FLOW_HOME)/platforms/ihp-sg13g2/$(shell sed -n 's/^export RCX_RULES = //p' flow/common.mk)

fill_bound:
	$(CHECK_PLATFORM) $(FILL_EXTRACTION) FILL_OUT=$(FILL_OUT) GRADES="$(GRADES)" PERIOD=$(SINGLE_PERIOD) \
	  scripts/fill_bound.sh $(FILL_TILE_DB) $(FILL_TOP_DB) $(TOP_LAYOUT) $(TOP_SIGNOFF)

# the kit's antenna deck made stricter, on the partition's layout and the top's, which holds it
.PHONY: antenna-strict
antenna-strict: antenna_strict

antenna_strict:
	@mkdir -p build/antenna; status=0; \
	for run in build/flow/mbf_tile/final.gds:mbf_tile $(TOP_LAYOUT)/final.gds:mbf_cluster; do \
	  level=$${run#*:}; \
	  scripts/antenna_strict.sh $${run%:*} $$level build/antenna/$$level > build/antenna/$$level.log 2>&1 || status=1; \
	  cat build/antenna/$$level.log; \
	done; exit $$status

# power by group, unit and register load of each level's sign-off run
POWER_RUNS ?= build/signoff/mbf_tile build/signoff/mbf_cluster
POWER_OUT ?= build/checks/power_breakdown

.PHONY: power-breakdown
power-breakdown:
	@mkdir -p $(POWER_OUT); status=0; \
	for run in $(POWER_RUNS); do \
	  level=$$(basename $$run); \
	  python3 scripts/power_breakdown.py $$run --work $(POWER_OUT)/$$level > $(POWER_OUT)/$$level.txt || status=1; \
	  cat $(POWER_OUT)/$$level.txt; \
	done; exit $$status

# the time left to resolve a metastable frame or lap bit of the buffers' read register, at each grade
# (a figure for the integration notes, not a check)
.PHONY: storage-resolution
storage-resolution:
	@status=0; \
	for grade in $(GRADES); do \
	  $(CHECK_PLATFORM) PERIOD=$${grade#*:} TILE_SIGNOFF=build/signoff/mbf_tile \
	    sta -no_init -no_splash -threads 4 -exit scripts/storage_resolution.tcl || status=1; \
	done; exit $$status
