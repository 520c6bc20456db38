# STATUS COHERENCE
# The top's bench with a synchronizer model that takes each change one edge late at random. STATUS
# is read back to back over each layer, and no read may return a value that the register never
# held. The bad input is the crossing with one synchronizer for each status bit, and every seed
# must catch it.
STATUS_COHERENCE_DIR ?= build/status-coherence
STATUS_COHERENCE_SEEDS ?= 1 2

.PHONY: test-status-coherence test-status-coherence-bad
test-status-coherence:
	scripts/status_coherence.sh --seeds "$(STATUS_COHERENCE_SEEDS)" --out $(STATUS_COHERENCE_DIR)/good

test-status-coherence-bad:
	mkdir -p $(STATUS_COHERENCE_DIR)
	! scripts/status_coherence.sh --bad --seeds "$(STATUS_COHERENCE_SEEDS)" --out $(STATUS_COHERENCE_DIR)/bad \
	  > $(STATUS_COHERENCE_DIR)/bad.log
	grep "^FAIL  seed .*a value never held" $(STATUS_COHERENCE_DIR)/bad.log
	! grep "^PASS\|^ERROR" $(STATUS_COHERENCE_DIR)/bad.log
