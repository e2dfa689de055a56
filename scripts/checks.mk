# project checks beside sign-off, with their logs in build/checks

CHECK_NAMES := four_state scan_shift utilization latency clock_report gray_report flat_timing
CHECK_PLATFORM := PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2

# the drift run of the cluster's sign-off bench
DRIFT_LOG ?= build/signoff/mbf_cluster/bench/run.test=drift.log
LATENCY_LIMIT ?= 10
UTILIZATION_TARGET ?= 52
UTILIZATION_TOLERANCE ?= 3

.PHONY: checks $(CHECK_NAMES)

# one after another, since the timing checks share their netlists and each takes four threads
checks:
	@status=0; for check in $(CHECK_NAMES); do $(MAKE) --no-print-directory $$check || status=1; done; exit $$status

four_state:
	scripts/four_state.sh

scan_shift:
	$(CHECK_PLATFORM) scripts/scan_shift.sh

utilization:
	scripts/utilization.sh $(UTILIZATION_TARGET) $(UTILIZATION_TOLERANCE)

latency:
	scripts/latency.sh $(DRIFT_LOG) $(LATENCY_LIMIT)

clock_report gray_report flat_timing:
	$(CHECK_PLATFORM) scripts/flat_check.sh $@

# the kit's antenna deck made stricter, on the hand-off layouts of both levels (after make handoff)
.PHONY: antenna-strict
antenna-strict:
	@status=0; for level in mbf_tile mbf_cluster; do \
	  scripts/antenna_strict.sh $(HANDOFF_DIR)/$$level/$$level.gds $$level build/antenna/$$level || status=1; done; exit $$status
