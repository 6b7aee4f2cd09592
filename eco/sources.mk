# ============================================================================
# sources.mk    Release 1.1 sources as patches on the frozen design
# ============================================================================

# The frozen sources stay as released, so that make still rebuilds the 1.0
# database. The ECO's sources are a copy with every patch of eco/ applied.
ECO_DIR      := build/eco
ECO_SRC      := $(ECO_DIR)/src
ECO_PATCHES  := $(sort $(wildcard eco/*.patch))
ECO_SOURCES  := $(RTL_FILES) $(sort $(wildcard tb/*.sv)) $(sort $(wildcard model/*.sv))
ECO_INPUT    := $(ECO_DIR)/sources.sha
ECO_RTL_FILES := $(RTL_FILES:%=$(ECO_SRC)/%)

# Release that the ECO starts from
RELEASE_BASE := b69f603
RELEASE_DIR  := $(ECO_DIR)/release-1.0

.PHONY: eco_sources release_sources

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------

# The copy is made again only when a source or a patch changes, and a patch
# that does not apply stops the build.
$(ECO_INPUT): FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_SOURCES) $(ECO_PATCHES) > $@.new
	@if cmp -s $@.new $@ && [ -d $(ECO_SRC) ]; then rm $@.new; else \
	  rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && cp --parents $(ECO_SOURCES) $(ECO_SRC)/ && \
	  for patch in $(ECO_PATCHES); do \
	    echo "eco: applying $$patch"; \
	    patch -p1 -s -d $(ECO_SRC) < $$patch || { echo "eco: $$patch does not apply"; rm -f $@.new; exit 1; }; \
	  done && mv $@.new $@; fi

eco_sources: $(ECO_INPUT)

# ----------------------------------------------------------------------------
# Release 1.0 sources
# ----------------------------------------------------------------------------

# The released RTL is taken from its commit, and must equal the frozen
# sources of this checkout.
release_sources:
	@git cat-file -e $(RELEASE_BASE)^{commit} || { echo "release_sources: commit $(RELEASE_BASE) is not in this clone"; exit 1; }
	rm -rf $(RELEASE_DIR) && mkdir -p $(RELEASE_DIR)
	git archive $(RELEASE_BASE) rtl | tar -x -C $(RELEASE_DIR)
	diff -r rtl $(RELEASE_DIR)/rtl
	@echo "release_sources: rtl/ equals the RTL of release 1.0 ($(RELEASE_BASE))"
