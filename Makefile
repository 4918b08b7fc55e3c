# ============================================================================
# Makefile : slice flow from synthesis to detailed placement
# ============================================================================

DESIGN      ?= cdeq_slice
BUILD_DIR   ?= build/$(DESIGN)
NUM_THREADS ?= 8
CORNERS     ?= SS
FLOW_HOME   ?= /opt/orfs/flow
PYTHON_EXE  ?= python3

SDC_FUNC     ?= constraints/$(DESIGN)_func.sdc
SCAN_REPLACE ?= flow/scan_replace.tcl
SCAN_STITCH  ?= flow/scan_stitch.tcl
SYNTH_SCRIPT ?= flow/synth.tcl
RTL_FILES    ?= $(wildcard rtl/*.sv)
DESIGN_JSON  ?= designs/$(DESIGN).json

export DESIGN BUILD_DIR CORNERS FLOW_HOME SDC_FUNC SCAN_REPLACE SCAN_STITCH

OPENROAD = openroad -exit -no_init -threads $(NUM_THREADS)
COMMON   = flow/common.tcl $(SDC_FUNC)

.PHONY: synth floorplan scan place stitch repair detail report congestion check-floorplan \
	picture ci clean-layout
.DELETE_ON_ERROR:

synth:     $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
scan:      $(BUILD_DIR)/3_scan.odb
place:     $(BUILD_DIR)/4_place.odb
stitch:    $(BUILD_DIR)/5_stitch.odb
repair:    $(BUILD_DIR)/6_repair.odb
detail:    $(BUILD_DIR)/7_detail.odb

# Synthesis
$(BUILD_DIR)/1_synth.v: $(SYNTH_SCRIPT) $(RTL_FILES) $(DESIGN_JSON)
	@mkdir -p $(BUILD_DIR)
	yosys -c $(SYNTH_SCRIPT) -l $(BUILD_DIR)/1_synth.log

# Floorplan, macros, pins, taps and grid
$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/1_synth.v $(COMMON) flow/floorplan.tcl \
		flow/macros.tcl flow/pins.tcl flow/keepouts.tcl flow/pdn.tcl
	$(OPENROAD) -log $(BUILD_DIR)/2_floorplan.log flow/floorplan.tcl

# Scan flop replacement
$(BUILD_DIR)/3_scan.odb: $(BUILD_DIR)/2_floorplan.odb $(COMMON) flow/scan.tcl $(SCAN_REPLACE)
	$(OPENROAD) -log $(BUILD_DIR)/3_scan.log flow/scan.tcl

# Global placement
$(BUILD_DIR)/4_place.odb: $(BUILD_DIR)/3_scan.odb $(COMMON) flow/global_place.tcl
	$(OPENROAD) -log $(BUILD_DIR)/4_place.log flow/global_place.tcl

# Scan stitching by location
$(BUILD_DIR)/5_stitch.odb: $(BUILD_DIR)/4_place.odb $(COMMON) flow/stitch.tcl $(SCAN_STITCH)
	$(OPENROAD) -log $(BUILD_DIR)/5_stitch.log flow/stitch.tcl

# Electrical and timing repair
$(BUILD_DIR)/6_repair.odb: $(BUILD_DIR)/5_stitch.odb $(COMMON) flow/repair.tcl
	$(OPENROAD) -log $(BUILD_DIR)/6_repair.log flow/repair.tcl

# Detailed placement
$(BUILD_DIR)/7_detail.odb: $(BUILD_DIR)/6_repair.odb $(COMMON) flow/detail_place.tcl
	$(OPENROAD) -log $(BUILD_DIR)/7_detail.log flow/detail_place.tcl

# Reports
report: $(BUILD_DIR)/7_report.txt
$(BUILD_DIR)/7_report.txt: $(BUILD_DIR)/7_detail.odb $(COMMON) flow/report.tcl
	$(OPENROAD) -log $(BUILD_DIR)/7_report.log flow/report.tcl

# Global route of the placed design for its congestion map
congestion: $(BUILD_DIR)/7_congestion.rpt
$(BUILD_DIR)/7_congestion.rpt: $(BUILD_DIR)/7_detail.odb $(COMMON) flow/congestion.tcl
	$(OPENROAD) -log $(BUILD_DIR)/7_congestion.log flow/congestion.tcl

# Floorplan and scan targets on the placed design
CHECK_DB ?= $(BUILD_DIR)/7_detail.odb
export CHECK_DB
check-floorplan: $(CHECK_DB)
	$(OPENROAD) -log $(BUILD_DIR)/check_floorplan.log scripts/check_floorplan.tcl

picture: $(BUILD_DIR)/layout.png
$(BUILD_DIR)/layout.png: $(BUILD_DIR)/7_detail.odb scripts/layout_png.py
	$(PYTHON_EXE) scripts/layout_png.py $(BUILD_DIR)/7_detail.odb $@

# Continuous integration: bench with mutants and coverage, the flow through
# global placement and stitching, the early sign-off runs of both levels and
# the floorplan check
ci: $(BUILD_DIR)/5_stitch.odb
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,mutants,coverage \
		--out build/signoff/ci_function -j $(NUM_THREADS)
	signoff run signoff/$(DESIGN).toml --early $(BUILD_DIR)/5_stitch.odb -j $(NUM_THREADS)
	$(MAKE) pair-ci-early
	$(MAKE) check-floorplan CHECK_DB=$(BUILD_DIR)/5_stitch.odb

# Clock tree to GDS and hand-off views
include flow/backend.mk

# Test top and own checks
include flow/pair/pair.mk
include flow/checks.mk

# Own checks that sign-off does not make
.PHONY: xprop scan-shift own-checks own-check-faults signoff
SCAN_DB ?= $(BUILD_DIR)/final.odb

xprop:
	scripts/xprop_reset.sh

scan-shift: $(SCAN_DB)
	scripts/scan_shift.sh $(SCAN_DB)

own-checks: xprop scan-shift check-floorplan check-views check-slvt check-insertion

# Each own check must fail on a planted fault
own-check-faults: $(BUILD_DIR)/5_stitch.odb
	! scripts/xprop_reset.sh --fault
	! scripts/scan_shift.sh $(BUILD_DIR)/5_stitch.odb --fault swap
	! scripts/scan_shift.sh $(BUILD_DIR)/5_stitch.odb --fault cut
	$(MAKE) own-check-faults-more

# Full rebuild of both levels to GDS, then sign-off and own checks at each.
# Every step runs even after a miss; the target fails at the end if any did.
SIGNOFF_DIR ?= build/signoff
signoff: $(BUILD_DIR)/final.gds $(VIEWS_DIR)/$(DESIGN).lef
	status=0; \
	signoff run signoff/$(DESIGN).toml -D build=$(BUILD_DIR) --out $(SIGNOFF_DIR)/slice_full \
		-j $(NUM_THREADS) || status=1; \
	$(MAKE) pair-gds pair-picture SLICE_DIR=$(BUILD_DIR) || status=1; \
	$(MAKE) pair-signoff SLICE_DIR=$(BUILD_DIR) PAIR_SIGNOFF=$(SIGNOFF_DIR)/pair_full || status=1; \
	$(MAKE) -k own-checks pair-flat-timing CHECK_DB=$(BUILD_DIR)/10_eco.odb \
		PAIR_BUILD_DIR=build/cdeq_pair || status=1; \
	exit $$status

clean-layout:
	rm -f $(BUILD_DIR)/[2-7]_*.odb $(BUILD_DIR)/[2-7]_*.log $(BUILD_DIR)/7_report.txt
