# Release 1.5: the compact derivative, release 1.3's block at 800 MHz in a die of at most 88%
# of the 800 MHz part's, built by the same stages from a patched copy of the sources

COMPACT_SRC := $(BUILD)/src_compact
COMPACT_PATCHES := $(DROP_FLAGS_PATCHES)

# The 1.2 sources with release 1.3's drop flags patches, applied without fuzz
.PHONY: compact-sources
compact-sources: $(COMPACT_SRC)/applied.txt
$(COMPACT_SRC)/applied.txt: $(call content,$(SOURCE_TOP_RTL) tb/wanaka_cabac_tb.sv $(COMPACT_PATCHES))
	rm -rf $(COMPACT_SRC)
	mkdir -p $(COMPACT_SRC)
	cp -r rtl tb $(COMPACT_SRC)/
	for patch in $(COMPACT_PATCHES); do \
	  patch -p1 -F0 --no-backup-if-mismatch -r - -d $(COMPACT_SRC) < $$patch || \
	    { echo "$$patch does not apply"; exit 1; }; \
	done
	md5sum $(COMPACT_PATCHES) > $@

# Any flow target of the derivative: make place-engine-compact, final-top-compact and so on
COMPACT_MAKE = $(MAKE) --no-print-directory GRADE=compact
%-compact: compact-sources
	$(COMPACT_MAKE) $*
