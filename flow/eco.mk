# Release 1.2: the zero-quantity change as an ECO on the routed 1.1 layouts.
# The frozen sources stay as they are; a copy under build/eco/src takes the
# patches in eco/, in name order.
ECO := $(BUILD)/eco
ECO_STAMPS := $(ECO)/stamps
ECO_SRC := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := rtl tb model constraints
ECO_COPIED_FILES := $(sort $(shell find $(ECO_COPIED) -type f -not -name '*.pyc' -not -path '*/__pycache__/*'))

$(ECO_STAMPS)/src.md5: FORCE
	$(call stamp,$(ECO_COPIED_FILES) $(ECO_PATCHES),$(ECO_COPIED))

$(ECO_SRC)/patched: $(ECO_STAMPS)/src.md5
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	$(foreach patch,$(ECO_PATCHES),patch -s -p1 -d $(ECO_SRC) < $(patch) &&) true
	@! find $(ECO_SRC) -name '*.rej' -o -name '*.orig' | grep .
	printf '%s\n' $(ECO_PATCHES) > $@

.PHONY: eco-src
eco-src: $(ECO_SRC)/patched
