# hand-off views of both levels for chip integration, gathered from a finished build

BUILD_DIR ?= build
HANDOFF_DIR ?= $(BUILD_DIR)/handoff
HANDOFF_THREADS ?= 3

.PHONY: handoff handoff-flow

# The checkout's own build folder is brought up to date first; any other is read as it stands.
handoff: $(if $(filter $(abspath build),$(abspath $(BUILD_DIR))),handoff-flow)
	PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 HANDOFF_THREADS=$(HANDOFF_THREADS) HANDOFF_ECO=$(WITH_ECO) \
	  HANDOFF_GRADES="$(GRADES)" REPORT_PERIOD=$(SINGLE_PERIOD) scripts/handoff.sh $(BUILD_DIR) $(HANDOFF_DIR)

# each level's GDS follows its views, so gds builds every view of the flow's levels, and with WITH_ECO=1
# eco builds those of the ECO's top, which is handed over
handoff-flow:
	$(MAKE) --no-print-directory gds
	if [ "$(WITH_ECO)" = 1 ]; then $(MAKE) --no-print-directory eco; fi
