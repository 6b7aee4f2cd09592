# ============================================================================
# stream.mk    Streaming run at a forced rate above the link
# ============================================================================

STREAM_DIR := build/bench/stream_forced

.PHONY: stream_forced_rate

# ----------------------------------------------------------------------------
# Within-rate pattern forced above the link
# ----------------------------------------------------------------------------

# The bench's streaming run at 8.0 ns, with its within-rate pattern forced
# to 4 bytes a vector, above the 3.99 bytes a cycle that the link carries
# there. The bench's host is paced below the link, so the pattern underruns
# at the end of its first bank. The target passes only when the run fails,
# and only by an underrun of that pattern.
STREAM_PERIOD_NS    ?= 8.0
STREAM_FORCED_BYTES ?= 4
STREAM_PATTERN       = stream within the link rate at $(STREAM_FORCED_BYTES) bytes a vector

stream_forced_rate: $(DFT_DIR)/cells/cells.v
	@mkdir -p $(STREAM_DIR)
	printf '%s\n' $(DFT_DIR)/cells/cells.v $(GATE_SRAM_MODELS) tests/cases/sg13g2_slgcp_1.v \
	  $(RTL_FILES) $(BENCH_FILES) > $(STREAM_DIR)/files.f
	@$(call simulate,$(STREAM_DIR)/files.f,pseq_tb,+test=stream +stream_within_bytes=$(STREAM_FORCED_BYTES) +period_ns=$(STREAM_PERIOD_NS) $(BENCH_PROBES)) \
	  > $(STREAM_DIR)/stream.log 2>&1; \
	  echo "stream_forced_rate: simulator exit $$?"; \
	  grep -E '^stream |ERROR|^BENCH' $(STREAM_DIR)/stream.log || true
	@grep -q '^BENCH FAIL' $(STREAM_DIR)/stream.log || \
	  { echo "stream_forced_rate: FAILED, the run did not fail at $(STREAM_FORCED_BYTES) bytes a vector"; exit 1; }
	@grep 'ERROR ' $(STREAM_DIR)/stream.log > $(STREAM_DIR)/errors.txt; \
	  if grep -v 'ERROR $(STREAM_PATTERN): ' $(STREAM_DIR)/errors.txt; then \
	    echo "stream_forced_rate: FAILED, errors other than those of the forced pattern"; exit 1; fi
	@grep -q 'ERROR $(STREAM_PATTERN): STATUS ' $(STREAM_DIR)/errors.txt && \
	  grep -q '^$(STREAM_PATTERN): .*, underrun$$' $(STREAM_DIR)/stream.log || \
	  { echo "stream_forced_rate: FAILED, the forced pattern did not fail by an underrun"; exit 1; }
	@echo "stream_forced_rate: the pattern at $(STREAM_FORCED_BYTES) bytes a vector underran at $(STREAM_PERIOD_NS) ns, as it must"
