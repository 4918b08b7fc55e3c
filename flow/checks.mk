# ============================================================================
# checks.mk : own checks on the slice and the pair
# ============================================================================

PAIR_BUILD_DIR  ?= build/cdeq_pair
CHECKS_DIR      ?= $(BUILD_DIR)/checks
PAIR_CHECKS_DIR ?= $(PAIR_BUILD_DIR)/checks

# Checks that read a mode SDC read the grade's file ahead of it, and keep
# their results apart by grade
GRADE_NAME        = $(basename $(notdir $(GRADE_SDC)))
GRADE_CHECKS_DIR  = $(CHECKS_DIR)/$(GRADE_NAME)
GRADE_PAIR_CHECKS = $(PAIR_CHECKS_DIR)/$(GRADE_NAME)

# The checks read finished builds and never start one, so they have no file
# prerequisites. Each fails when an input is missing.
.PHONY: check-views check-slvt check-insertion check-spares check-handoff-sdc pair-flat-timing \
	seam-drc seam-drc-fault own-check-faults-more worst-paths

# Liberty views at SS, TT and FF against the extracted netlist
check-views:
	scripts/check_views.sh $(BUILD_DIR) --grade "$(GRADE_SDC)" --out $(GRADE_CHECKS_DIR)/views \
		--threads $(NUM_THREADS)

# SLVT share of the placed standard cells
check-slvt:
	scripts/check_slvt.sh $(BUILD_DIR) --out $(CHECKS_DIR) --threads $(NUM_THREADS)

# Clock insertion delay at SS
check-insertion:
	scripts/check_insertion.sh $(BUILD_DIR) --grade "$(GRADE_SDC)" --sdc $(SDC_FUNC) \
		--out $(GRADE_CHECKS_DIR) --threads $(NUM_THREADS)

# Spare cell clusters: contents, grid distance, keep-outs, ties and places
# against the placement stage
check-spares:
	scripts/check_spares.sh $(BUILD_DIR) --out $(CHECKS_DIR) --threads $(NUM_THREADS)

# Hand-off SDC of the grade at each mode and corner against the project's
# SDC, by the worst slack of each port group on the extracted slice
HANDOFF_CHECK_JOBS ?= 1
check-handoff-sdc:
	scripts/check_handoff_sdc.sh $(BUILD_DIR) --grade "$(GRADE_SDC)" --handoff $(HANDOFF_DIR) \
		--out $(GRADE_CHECKS_DIR)/handoff_sdc --threads $(NUM_THREADS) --jobs $(HANDOFF_CHECK_JOBS)

# Worst setup path at SS and hold path at FF of each mode, three endpoints
# each. A report for the run record, not a check of the slack.
worst-paths:
	scripts/worst_paths.sh $(BUILD_DIR) --grade "$(GRADE_SDC)" --endpoints 3 \
		--out $(GRADE_CHECKS_DIR)/worst_paths --threads $(NUM_THREADS)

# Flat timing of the pair at the grade's period, setup at SS and hold at FF
# in both modes
pair-flat-timing:
	scripts/pair_flat_timing.sh --pair $(PAIR_BUILD_DIR) --slice $(PAIR_SLICE) --grade "$(GRADE_SDC)" \
		--out $(GRADE_PAIR_CHECKS) --threads $(NUM_THREADS)

# KLayout DRC on the seam strip of the pair, against the strip's two halves
# checked apart
seam-drc:
	PYTHON_EXE=$(PYTHON_EXE) scripts/seam_drc.sh --pair $(PAIR_BUILD_DIR) \
		--out $(PAIR_CHECKS_DIR)/seam_drc --threads $(NUM_THREADS)

# Two M3 line ends drawn 10 nm apart across the seam must fail it, on an M3
# spacing rule and not on a missing input
seam-drc-fault:
	! PYTHON_EXE=$(PYTHON_EXE) scripts/seam_drc.sh --pair $(PAIR_BUILD_DIR) \
		--out $(PAIR_CHECKS_DIR)/seam_drc --threads $(NUM_THREADS) --fault
	grep -q '^seam_drc: FAIL (.* fail at the seam: .*M3\.S\.' \
		$(PAIR_CHECKS_DIR)/seam_drc/seam_drc_fault.rpt

# Each check must fail on a planted fault. The view comparison is first shown
# to pass against its own model, so that its fault run fails on the fault.
# The pair's fault runs in the one session that passes without it.
own-check-faults-more:
	scripts/check_views.sh $(BUILD_DIR) --grade "$(GRADE_SDC)" --corners SS --self \
		--out $(GRADE_CHECKS_DIR)/views --threads $(NUM_THREADS)
	! scripts/check_views.sh $(BUILD_DIR) --grade "$(GRADE_SDC)" --corners SS --fault \
		--out $(GRADE_CHECKS_DIR)/views --threads $(NUM_THREADS)
	! scripts/check_spares.sh $(BUILD_DIR) --fault cluster --out $(CHECKS_DIR) \
		--threads $(NUM_THREADS)
	! scripts/check_spares.sh $(BUILD_DIR) --fault float --out $(CHECKS_DIR) \
		--threads $(NUM_THREADS)
	! scripts/check_slvt.sh $(BUILD_DIR) --fault --out $(CHECKS_DIR) --threads $(NUM_THREADS)
	! scripts/check_insertion.sh $(BUILD_DIR) --grade "$(GRADE_SDC)" --sdc $(SDC_FUNC) --fault \
		--out $(GRADE_CHECKS_DIR) --threads $(NUM_THREADS)
	scripts/pair_flat_timing.sh --pair $(PAIR_BUILD_DIR) --slice $(PAIR_SLICE) --grade "$(GRADE_SDC)" \
		--modes func --corners SS --out $(GRADE_PAIR_CHECKS) --threads $(NUM_THREADS)
	! scripts/pair_flat_timing.sh --pair $(PAIR_BUILD_DIR) --slice $(PAIR_SLICE) --grade "$(GRADE_SDC)" \
		--modes func --corners SS --fault seam --out $(GRADE_PAIR_CHECKS) --threads $(NUM_THREADS)
	$(MAKE) seam-drc-fault
