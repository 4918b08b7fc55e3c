# ============================================================================
# prove.mk : changed RTL modules proven equal to the fold commit
# ============================================================================

# The fold commit holds release 1.2's function. Every module whose text
# differs from it is proven equal at its ports, cycle for cycle from reset.
PROVE_BASE    ?= 0927473e9cda99c79282370a440e240ace203e73
PROVE_DIR     ?= $(BUILD_DIR)/prove
PROVE_TIMEOUT ?= 1800
PROVE_DEPTH   ?= 12

# The chain and the loop filter take the register values and the chain sum of
# the pin cycle that each registered block start, wave and token stands for,
# so their ports differ from the base in those cycles on purpose (Equalizer
# slice specification, sections 6.2 to 6.4). They leave the proof, and every
# other module must still be equal.
PROVE_INTENDED ?= cdeq_chain cdeq_loop_filter

PROVE = scripts/prove_equal.sh --base $(PROVE_BASE) --threads $(NUM_THREADS) \
	--timeout $(PROVE_TIMEOUT) --depth $(PROVE_DEPTH) \
	$(foreach module,$(PROVE_INTENDED),--intended $(module))

.PHONY: prove-equal prove-equal-fault

# Reads only the sources and the base commit, never a layout
prove-equal:
	$(PROVE) --out $(PROVE_DIR)

# The regenerating output of cdeq_regen registered a cycle late in a copy must
# fail on that output, and not on a missing tool or input
prove-equal-fault:
	@mkdir -p $(PROVE_DIR)
	! $(PROVE) --out $(PROVE_DIR)/fault --fault > $(PROVE_DIR)/fault.log 2>&1; \
		status=$$?; cat $(PROVE_DIR)/fault.log; exit $$status
	grep -q '^prove_equal: cdeq_regen .*: FAIL, regenerating differs from the base' $(PROVE_DIR)/fault.log
