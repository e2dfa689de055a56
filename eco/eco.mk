# Release 1.3's strobe-phase change as a metal-only ECO on the base's routed top. The base's RTL, bench
# and model stay as they are; their patched copies are in build/eco/src, and the ECO's layout, views
# and reports in build/eco/mbf_cluster.

ECO := build/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := $(wildcard eco/*.patch)
# the bench runs that the bench patch adds. The base's twelve runs are all that sign-off's bench takes, so
# the patch's own runs (strobe_phase, restart_pair, drift_pair) also follow the downlink, stopped_lane and
# drift runs there, and are not listed.
ECO_RUNS :=

.PHONY: eco-src eco eco-synth
eco-src: $(ECO)/design.json $(ECO)/design_128.json

# the copies are rewritten only where their content changes, so that later steps keep their dates
$(ECO)/design.json: FORCE
	@rm -rf $(ECO)/src.new && mkdir -p $(ECO)/src.new
	@cp -r rtl tb model tests $(ECO)/src.new/
	@for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO)/src.new < $$patch || exit 1; done
	@if find $(ECO)/src.new -name '*.rej' -o -name '*.orig' | grep -q .; then echo "eco: a patch left rejects"; exit 1; fi
	@mkdir -p $(ECO_SRC) && rsync -rc --delete $(ECO)/src.new/ $(ECO_SRC)/ && rm -rf $(ECO)/src.new
	@python3 eco/design.py design.json $(ECO_SRC) $(ECO_RUNS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# the ECO's top at the 128 MHz grade: the same description at 7.8125 ns (Design plan, Clocking)
$(ECO)/design_128.json: $(ECO)/design.json scripts/grade_design.py
	@python3 scripts/grade_design.py $< 7.8125 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# the patched RTL synthesized as the flow synthesizes the base, for sign-off's equivalence check
ECO_SYNTH := $(ECO)/orfs/results/ihp-sg13g2/mbf_cluster/base/1_2_yosys.v
eco-synth: $(ECO_SYNTH)
$(ECO_SYNTH): $(ECO)/design.json $(KIT_COPIES)
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/mbf_cluster/config.mk WORK_HOME=$(CURDIR)/$(ECO)/orfs \
	  VERILOG_FILES="$(sort $(wildcard $(CURDIR)/$(ECO_SRC)/rtl/*.v))" $(CURDIR)/$@

# the netlist change on the base's routed top, its routing, checks and views
eco: $(ECO)/design.json $(ECO)/design_128.json $(ECO_SYNTH) gds-cluster
	$(MAKE) --no-print-directory -f eco/layout.mk all

# mutant 93 of the ECO's sign-off (line control's last_done with its next state inverted): proofs on the
# patched line control and lockstep runs of the cluster, outside CI
.PHONY: eco-survivor
eco-survivor: eco-src
	tests/eco_survivor.sh

.PHONY: eco-picture
# the picture of the ECO's nets and their wire by layer, for the run record
eco-picture: eco
	$(MAKE) --no-print-directory -f eco/layout.mk picture

.PHONY: FORCE
FORCE:
