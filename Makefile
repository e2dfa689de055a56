FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

.PHONY: all
all: flow

# flow: ORFS synthesis in build/flow/orfs, then the project's own stages, whose databases and
# reports are in build/flow/mbf_tile and build/flow/mbf_cluster

ORFS_RESULTS := build/flow/orfs/results/ihp-sg13g2
TILE_NETLIST := $(ORFS_RESULTS)/mbf_tile/base/1_2_yosys.v
CLUSTER_NETLIST := $(ORFS_RESULTS)/mbf_cluster/base/1_2_yosys.v
SRAM := RM_IHPSG13_1P_512x64_c2_bm_bist
KIT_COPIES := $(foreach corner,slow_1p08V_125C fast_1p32V_m55C typ_1p20V_25C,build/flow/kit/$(SRAM)_$(corner).lib)
STAGES := $(MAKE) --no-print-directory -f flow/stages.mk

.PHONY: flow synth synth-tile synth-cluster place place-tile place-cluster check-floorplan ci-flow clean-flow
.PHONY: route route-tile route-cluster views-tile views-cluster gds gds-tile gds-cluster signoff signoff-tile signoff-cluster

flow: gds views-cluster check-floorplan

synth: synth-tile synth-cluster

synth-tile:
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/mbf_tile/config.mk $(CURDIR)/$(TILE_NETLIST)

synth-cluster: $(KIT_COPIES)
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/mbf_cluster/config.mk $(CURDIR)/$(CLUSTER_NETLIST)

# the kit's bank views with the read data capacitance limit in pF
build/flow/kit/$(SRAM)_%.lib: $(FLOW_HOME)/platforms/ihp-sg13g2/lib/$(SRAM)_%.lib
	@mkdir -p $(@D)
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance  : 0.064/' $< > $@

# the top is placed and routed on the routed partition's views
place: place-tile place-cluster

place-tile: synth-tile
	$(STAGES) LEVEL=mbf_tile report

place-cluster: synth-cluster views-tile
	$(STAGES) LEVEL=mbf_cluster report

route: route-tile route-cluster

route-tile: synth-tile
	$(STAGES) LEVEL=mbf_tile report route

views-tile: route-tile
	$(STAGES) LEVEL=mbf_tile abstract

route-cluster: synth-cluster views-tile
	$(STAGES) LEVEL=mbf_cluster report route

gds: gds-tile gds-cluster

# each level's GDS after its views, so that two runs of the stages never hash one level's stages at once
gds-tile: views-tile
	$(STAGES) LEVEL=mbf_tile gds

views-cluster: route-cluster
	$(STAGES) LEVEL=mbf_cluster abstract

gds-cluster: views-cluster gds-tile
	$(STAGES) LEVEL=mbf_cluster gds

check-floorplan: place
	$(STAGES) LEVEL=mbf_tile check
	$(STAGES) LEVEL=mbf_cluster check

# full sign-off of each level at both grades, then the project's own checks, each run whatever the one
# before gave. The partition's sign-off runs beside the top's flow.
RECORD ?=

# The strobe-phase ECO's top is built on the base's routed top and signed off beside it, and the own
# checks and the hand-off take the ECO's top. WITH_ECO=0 leaves the ECO out: sign-off, checks and
# hand-off then take the base's top, as release 1.2 did.
export WITH_ECO ?= 1

signoff:
	@status=0; \
	$(MAKE) --no-print-directory -k -j3 signoff-tile signoff-tile-128 gds-cluster RECORD=--record || status=1; \
	if [ "$(WITH_ECO)" = 1 ]; then \
	  $(MAKE) --no-print-directory eco || status=1; \
	  $(MAKE) --no-print-directory -k -j3 signoff-run-cluster signoff-run-eco signoff-run-eco-128 RECORD=--record || status=1; \
	else \
	  $(MAKE) --no-print-directory signoff-run-cluster RECORD=--record || status=1; \
	fi; \
	$(MAKE) --no-print-directory checks || status=1; \
	exit $$status

signoff-tile: gds-tile views-tile
	signoff run signoff/mbf_tile.toml $(RECORD) --out build/signoff/mbf_tile

# the 128 MHz grade's design descriptions: the partition's and the ECO's top's (eco/eco.mk) with
# each clock at 7.8125 ns (Design plan, Clocking); rewritten only where their content changes
.PHONY: grade-designs
grade-designs: build/grade128/mbf_tile.json

build/grade128/mbf_tile.json: designs/mbf_tile.json scripts/grade_design.py
	@mkdir -p $(@D)
	@python3 scripts/grade_design.py $< 7.8125 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

signoff-tile-128: gds-tile views-tile build/grade128/mbf_tile.json
	signoff run signoff/mbf_tile_128.toml $(RECORD) --out build/signoff/mbf_tile_128

signoff-cluster: gds-cluster
	$(MAKE) --no-print-directory signoff-run-cluster

signoff-eco: eco
	$(MAKE) --no-print-directory signoff-run-eco

.PHONY: signoff-run-cluster signoff-run-eco signoff-run-eco-128 signoff-eco signoff-tile-128
signoff-run-cluster:
	signoff run signoff/mbf_cluster.toml $(RECORD) --out build/signoff/mbf_cluster

signoff-run-eco:
	signoff run signoff/mbf_cluster_eco.toml $(RECORD) --out build/signoff/mbf_cluster_eco

# the ECO's top at the 128 MHz grade, on the same layout
signoff-run-eco-128:
	signoff run signoff/mbf_cluster_eco_128.toml $(RECORD) --out build/signoff/mbf_cluster_eco_128

# CI: the partition through placement, the top placed on the partition's early views (from its placed
# database), the early sign-off of each level at both grades (the top on its synthesized netlist, the
# 128 MHz grade through the ECO's configuration, whose constraints are the base's) and the floorplan
# check
EARLY_VIEWS := $(CURDIR)/build/flow/mbf_tile/early_abstract

ci-flow: place-tile synth-cluster build/grade128/mbf_tile.json eco-src
	$(STAGES) LEVEL=mbf_tile early_abstract
	$(STAGES) LEVEL=mbf_cluster TILE_ABSTRACT=$(EARLY_VIEWS) report
	signoff run signoff/mbf_tile.toml --early build/flow/mbf_tile/place.odb --out build/signoff-early-tile
	signoff run signoff/mbf_tile_128.toml --early build/flow/mbf_tile/place.odb --out build/signoff-early-tile-128
	signoff run signoff/mbf_cluster.toml --early $(CLUSTER_NETLIST) -D tile_views=build/flow/mbf_tile/early_abstract \
	  --out build/signoff-early-cluster
	signoff run signoff/mbf_cluster_eco_128.toml --early $(CLUSTER_NETLIST) -D tile_views=build/flow/mbf_tile/early_abstract \
	  --out build/signoff-early-cluster-128
	$(STAGES) LEVEL=mbf_tile check
	$(STAGES) LEVEL=mbf_cluster TILE_ABSTRACT=$(EARLY_VIEWS) check

clean-flow:
	rm -rf build/flow

# bench and CI: the bank_power check on its small cases, the lane-stop band of the partition's RTL with the
# write pointer's path (tests/stop_band.sh), the function checks of both levels, then the
# flow through placement. Mutants and coverage run on the ECO's top, the one handed over; the base's
# top, whose RTL differs only by the pairing patch, takes its bench here and its mutants and coverage
# in make signoff, which keeps CI near its 20 minutes.
.PHONY: bench ci

bench:
	signoff run signoff/mbf_cluster.toml --only lock,design,bench --out build/signoff/bench-cluster

ci:
	tests/bank_power.sh
	tests/stop_band.sh
	signoff run signoff/mbf_cluster.toml --only lock,design,bench --out build/ci/mbf_cluster
	$(MAKE) --no-print-directory eco-src
	signoff run signoff/mbf_cluster_eco.toml --only lock,design,bench,mutants,coverage --out build/ci/mbf_cluster_eco
	signoff run signoff/mbf_tile.toml --only lock,design,bench --out build/ci/mbf_tile
	$(MAKE) ci-flow

# the feed points of sign-off's ir check, written from the top's grid into signoff/ (committed)
.PHONY: supply-sources
supply-sources:
	for entry in ends:mbf_cluster.sources.toml west:mbf_cluster.sources-west.toml tile:mbf_tile.sources.toml; do \
	  TOP_DB=build/flow/mbf_cluster/pdn.odb FEED=$${entry%%:*} OUT=signoff/$${entry#*:} \
	    openroad -exit -no_init -threads 1 scripts/supply_sources.tcl || exit 1; \
	done

# the bank read path's stages on the routed top, and the slack of one merged select-and-add cycle, at
# each speed grade (GRADES, scripts/checks.mk) with its reports in a folder of its own
.PHONY: read-path
read-path:
	@status=0; \
	for grade in $(GRADES); do \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 PERIOD=$${grade#*:} \
	    REPORT_DIR=$(or $(BUILD_DIR),build)/reports/read_path/grade$${grade%:*} \
	    openroad -no_init -no_splash -threads 4 -exit scripts/read_path.tcl || \
	    { echo "FAIL read-path at the grade $${grade%:*}"; status=1; }; \
	done; exit $$status

-include scripts/checks.mk
-include scripts/handoff.mk
-include eco/eco.mk
