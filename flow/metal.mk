# Release 1.5: reason code 13 as a metal-only ECO on release 1.4's routed
# bank. Release 1.2's copy under build/eco/src is also the source of
# releases 1.3 and 1.4, so the patches of this release stand apart in
# eco/metal and go into a second copy, build/metal/src, which only the
# release 1.5 configurations read.
METAL := $(BUILD)/metal
METAL_STAMPS := $(METAL)/stamps
METAL_SRC := $(METAL)/src
METAL_PATCHES := $(sort $(wildcard eco/metal/*.patch))

$(METAL_STAMPS)/src.md5: FORCE
	$(call stamp,$(ECO_COPIED_FILES) $(ECO_PATCHES) $(METAL_PATCHES),$(ECO_COPIED))

$(METAL_SRC)/patched: $(METAL_STAMPS)/src.md5 $(ECO_SRC)/patched
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)
	cp -r $(addprefix $(ECO_SRC)/,$(ECO_COPIED)) $(METAL_SRC)/
	$(foreach patch,$(METAL_PATCHES),patch -s -p1 -d $(METAL_SRC) < $(patch) &&) true
	@! find $(METAL_SRC) -name '*.rej' -o -name '*.orig' | grep .
	printf '%s\n' $(METAL_PATCHES) > $@

.PHONY: metal-src
metal-src: $(METAL_SRC)/patched
