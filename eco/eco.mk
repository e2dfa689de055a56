# Release 1.3's strobe-phase change as a metal-only ECO on the base's routed top. The base's RTL, bench
# and model stay as they are; their patched copies are in build/eco/src.

ECO := build/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := $(wildcard eco/*.patch)
# the bench runs that the bench patch adds
ECO_RUNS :=

.PHONY: eco-src
eco-src: $(ECO)/design.json

# the copies are rewritten only where their content changes, so that later steps keep their dates
$(ECO)/design.json: FORCE
	@rm -rf $(ECO)/src.new && mkdir -p $(ECO)/src.new
	@cp -r rtl tb model tests $(ECO)/src.new/
	@for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO)/src.new < $$patch || exit 1; done
	@if find $(ECO)/src.new -name '*.rej' -o -name '*.orig' | grep -q .; then echo "eco: a patch left rejects"; exit 1; fi
	@mkdir -p $(ECO_SRC) && rsync -rc --delete $(ECO)/src.new/ $(ECO_SRC)/ && rm -rf $(ECO)/src.new
	@python3 eco/design.py design.json $(ECO_SRC) $(ECO_RUNS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE
FORCE:
