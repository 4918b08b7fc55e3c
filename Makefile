# ============================================================================
# Makefile : slice flow from synthesis to detailed placement
# ============================================================================

DESIGN      ?= cdeq_slice
BUILD_DIR   ?= build/$(DESIGN)
NUM_THREADS ?= 8
CORNERS     ?= SS
FLOW_HOME   ?= /opt/orfs/flow
PYTHON_EXE  ?= python3

# The one layout is closed at the 1.1 GHz grade's period and signed off at
# both grades. GRADE picks the grade of the sign-off runs and own checks only,
# so that a check at 1.0 GHz never rebuilds the layout.
LAYOUT_GRADE_SDC = constraints/cdeq_grade_1100.sdc
GRADE        ?= 1100
GRADE_SDC     = constraints/cdeq_grade_$(GRADE).sdc
SDC_FUNC     ?= constraints/$(DESIGN)_func.sdc
SCAN_REPLACE ?= flow/scan_replace.tcl
SCAN_STITCH  ?= flow/scan_stitch.tcl
SYNTH_SCRIPT ?= flow/synth.tcl
RTL_FILES    ?= $(wildcard rtl/*.sv)
DESIGN_JSON  ?= designs/$(DESIGN).json

export DESIGN BUILD_DIR CORNERS FLOW_HOME GRADE_SDC SDC_FUNC SCAN_REPLACE SCAN_STITCH

OPENROAD = GRADE_SDC=$(LAYOUT_GRADE_SDC) openroad -exit -no_init -threads $(NUM_THREADS)
COMMON   = flow/common.tcl $(LAYOUT_GRADE_SDC) $(SDC_FUNC)

.PHONY: synth floorplan scan place stitch spares repair detail report congestion check-floorplan \
	picture ci clean-layout FORCE
.DELETE_ON_ERROR:

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# Each result depends on the result before it and on its stage's stamp, which
# holds the checksums of the stage's inputs and the variables that change its
# result. The stamp is rewritten only when these change, so a fresh checkout
# reruns nothing. The + lets make -n update the stamps and list only the
# stages that would run. An input that make -n would make first cannot be
# read yet, and leaves its stamp as it is.
#
# A missing stamp beside an existing result, as in a restored build, takes
# the result's date, so the result is kept. Delete a result to rerun its stage.
STAMP_DIR = $(BUILD_DIR)/stamps
DRY_RUN   = $(findstring n,$(firstword -$(MAKEFLAGS)))

FORCE:

# $(call stage_stamp,STAMP,RESULT,INPUTS,VARIABLES)
define stage_stamp
$(1): $(3) FORCE
	+@mkdir -p $$(@D) && \
	if [ -n "$$(DRY_RUN)" ] && ! ls $(3) > /dev/null 2>&1; then \
		echo "# $$@ left as it is, its inputs are not made yet"; exit 0; fi && \
	{ sha256sum $(3) && echo '$(foreach name,$(4),$(name)=$($(name)))'; } > $$@.new && \
	if cmp -s $$@.new $$@; then rm -f $$@.new; \
	elif [ ! -e $$@ ] && [ -e $(2) ]; then mv -f $$@.new $$@ && touch -r $(2) $$@; \
	else mv -f $$@.new $$@; fi
endef

SLICE_SETTINGS = DESIGN FLOW_HOME NUM_THREADS CORNERS

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

synth:     $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
scan:      $(BUILD_DIR)/3_scan.odb
place:     $(BUILD_DIR)/4_place.odb
stitch:    $(BUILD_DIR)/5_stitch.odb
spares:    $(BUILD_DIR)/5_spares.odb
repair:    $(BUILD_DIR)/6_repair.odb
detail:    $(BUILD_DIR)/7_detail.odb

# Synthesis
$(BUILD_DIR)/1_synth.v: $(STAMP_DIR)/synth
	@mkdir -p $(BUILD_DIR)
	GRADE_SDC=$(LAYOUT_GRADE_SDC) yosys -c $(SYNTH_SCRIPT) -l $(BUILD_DIR)/1_synth.log
$(eval $(call stage_stamp,$(STAMP_DIR)/synth,$(BUILD_DIR)/1_synth.v,\
	$(SYNTH_SCRIPT) $(LAYOUT_GRADE_SDC) $(RTL_FILES) $(DESIGN_JSON),DESIGN FLOW_HOME SYNTH_KEEP_UNITS))

# Floorplan, macros, pins, taps and grid
$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/1_synth.v $(STAMP_DIR)/floorplan
	$(OPENROAD) -log $(BUILD_DIR)/2_floorplan.log flow/floorplan.tcl
$(eval $(call stage_stamp,$(STAMP_DIR)/floorplan,$(BUILD_DIR)/2_floorplan.odb,\
	$(COMMON) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/keepouts.tcl flow/pdn.tcl,\
	$(SLICE_SETTINGS)))

# Scan flop replacement
$(BUILD_DIR)/3_scan.odb: $(BUILD_DIR)/2_floorplan.odb $(STAMP_DIR)/scan
	$(OPENROAD) -log $(BUILD_DIR)/3_scan.log flow/scan.tcl
$(eval $(call stage_stamp,$(STAMP_DIR)/scan,$(BUILD_DIR)/3_scan.odb,\
	$(COMMON) flow/scan.tcl $(SCAN_REPLACE),$(SLICE_SETTINGS)))

# Global placement
$(BUILD_DIR)/4_place.odb: $(BUILD_DIR)/3_scan.odb $(STAMP_DIR)/place
	$(OPENROAD) -log $(BUILD_DIR)/4_place.log flow/global_place.tcl
$(eval $(call stage_stamp,$(STAMP_DIR)/place,$(BUILD_DIR)/4_place.odb,\
	$(COMMON) flow/global_place.tcl,$(SLICE_SETTINGS)))

# Scan stitching by location
$(BUILD_DIR)/5_stitch.odb: $(BUILD_DIR)/4_place.odb $(STAMP_DIR)/stitch
	$(OPENROAD) -log $(BUILD_DIR)/5_stitch.log flow/stitch.tcl
$(eval $(call stage_stamp,$(STAMP_DIR)/stitch,$(BUILD_DIR)/5_stitch.odb,\
	$(COMMON) flow/stitch.tcl $(SCAN_STITCH),$(SLICE_SETTINGS)))

# Spare cell clusters
$(BUILD_DIR)/5_spares.odb: $(BUILD_DIR)/5_stitch.odb $(STAMP_DIR)/spares
	$(OPENROAD) -log $(BUILD_DIR)/5_spares.log flow/spares.tcl
$(eval $(call stage_stamp,$(STAMP_DIR)/spares,$(BUILD_DIR)/5_spares.odb,\
	$(COMMON) flow/spares.tcl,$(SLICE_SETTINGS)))

# Electrical and timing repair
$(BUILD_DIR)/6_repair.odb: $(BUILD_DIR)/5_spares.odb $(STAMP_DIR)/repair
	$(OPENROAD) -log $(BUILD_DIR)/6_repair.log flow/repair.tcl
$(eval $(call stage_stamp,$(STAMP_DIR)/repair,$(BUILD_DIR)/6_repair.odb,\
	$(COMMON) flow/repair.tcl,$(SLICE_SETTINGS)))

# Detailed placement
$(BUILD_DIR)/7_detail.odb: $(BUILD_DIR)/6_repair.odb $(STAMP_DIR)/detail
	$(OPENROAD) -log $(BUILD_DIR)/7_detail.log flow/detail_place.tcl
$(eval $(call stage_stamp,$(STAMP_DIR)/detail,$(BUILD_DIR)/7_detail.odb,\
	$(COMMON) flow/detail_place.tcl,$(SLICE_SETTINGS)))

# Reports
report: $(BUILD_DIR)/7_report.txt
$(BUILD_DIR)/7_report.txt: $(BUILD_DIR)/7_detail.odb $(STAMP_DIR)/report
	$(OPENROAD) -log $(BUILD_DIR)/7_report.log flow/report.tcl
$(eval $(call stage_stamp,$(STAMP_DIR)/report,$(BUILD_DIR)/7_report.txt,\
	$(COMMON) flow/report.tcl,$(SLICE_SETTINGS)))

# Global route of the placed design for its congestion map
congestion: $(BUILD_DIR)/7_congestion.rpt
$(BUILD_DIR)/7_congestion.rpt: $(BUILD_DIR)/7_detail.odb $(STAMP_DIR)/congestion
	$(OPENROAD) -log $(BUILD_DIR)/7_congestion.log flow/congestion.tcl
$(eval $(call stage_stamp,$(STAMP_DIR)/congestion,$(BUILD_DIR)/7_congestion.rpt,\
	$(COMMON) flow/congestion.tcl,$(SLICE_SETTINGS)))

# Floorplan and scan targets on the placed design
CHECK_DB ?= $(BUILD_DIR)/7_detail.odb
export CHECK_DB
check-floorplan: $(CHECK_DB)
	$(OPENROAD) -log $(BUILD_DIR)/check_floorplan.log scripts/check_floorplan.tcl

picture: $(BUILD_DIR)/layout.png
$(BUILD_DIR)/layout.png: $(BUILD_DIR)/7_detail.odb $(STAMP_DIR)/picture
	$(PYTHON_EXE) scripts/layout_png.py $(BUILD_DIR)/7_detail.odb $@
$(eval $(call stage_stamp,$(STAMP_DIR)/picture,$(BUILD_DIR)/layout.png,scripts/layout_png.py,))

# Sign-off runs and the arguments of one grade for a nested make. GRADE_SDC
# is given as well as GRADE, because this make exports its own GRADE_SDC,
# which a nested make would keep over GRADE alone.
SIGNOFF_DIR ?= build/signoff
grade_args   = GRADE=$(1) GRADE_SDC=constraints/cdeq_grade_$(1).sdc

# Continuous integration at the 1.1 GHz grade: bench with mutants and
# coverage, the flow through global placement, stitching and spares, the
# early sign-off runs of both grades at both levels and the floorplan check
ci: $(BUILD_DIR)/5_spares.odb
	signoff run signoff/cdeq_slice_1100.toml --only lock,design,bench,mutants,coverage \
		--out $(SIGNOFF_DIR)/ci_function -j $(NUM_THREADS)
	signoff run signoff/cdeq_slice_1100.toml --early $(BUILD_DIR)/5_spares.odb -D build=$(BUILD_DIR) \
		--out $(SIGNOFF_DIR)/ci_slice_1100_early -j $(NUM_THREADS)
	signoff run signoff/cdeq_slice.toml --early $(BUILD_DIR)/5_spares.odb -D build=$(BUILD_DIR) \
		--out $(SIGNOFF_DIR)/ci_slice_early -j $(NUM_THREADS)
	$(MAKE) pair-ci-early
	$(MAKE) check-floorplan CHECK_DB=$(BUILD_DIR)/5_spares.odb

# make signoff builds release 2.2
ifneq ($(filter signoff,$(MAKECMDGOALS)),)
RELEASE ?= 2.2
endif
# Nested makes keep the release, or the test top's make would write the
# slice's manifest again without it
export RELEASE

# Clock tree to GDS and hand-off views
include flow/backend.mk

# Test top and own checks
include flow/pair/pair.mk
include flow/checks.mk

# Proof of equal function against the base release, once its fragment exists
-include flow/prove.mk

# Own checks that sign-off does not make
.PHONY: xprop scan-shift dbuf-reads grade-checks own-checks own-check-faults signoff
SCAN_DB ?= $(BUILD_DIR)/final.odb

xprop:
	scripts/xprop_reset.sh

scan-shift: $(SCAN_DB)
	scripts/scan_shift.sh $(SCAN_DB)

# Delay buffer read enables at the macro pins during slice bench runs
dbuf-reads:
	scripts/dbuf_reads.sh

# The checks whose result depends on the grade, run at GRADE
grade-checks: check-views check-insertion check-handoff-sdc

own-checks: xprop scan-shift dbuf-reads check-floorplan check-slvt check-spares grade-checks

# Each own check must fail on a planted fault
own-check-faults: $(BUILD_DIR)/5_stitch.odb
	! scripts/xprop_reset.sh --fault
	! scripts/scan_shift.sh $(BUILD_DIR)/5_stitch.odb --fault swap
	! scripts/scan_shift.sh $(BUILD_DIR)/5_stitch.odb --fault cut
	! scripts/dbuf_reads.sh --fault
	$(MAKE) own-check-faults-more

# Release 2.2 from a clean checkout: the slice to its hand-off folder at the
# 1.1 GHz grade, and that one layout signed off at both grades. The test top
# is built once from the hand-off folder and signed off at both grades, each
# configuration against its own grade's slice run. Then the own checks, those
# where the grade matters at each grade, the flat timing of the test top at
# both periods, its seam DRC and the proof of equal function of every module
# that is not changed on purpose.
#
# The two grades' sign-off runs go side by side on SIGNOFF_JOBS threads each,
# and so do the own checks, with the seam DRC on three threads beside them.
# Every step runs even after a miss, and the target fails at the end if any
# did. Lines that start sign-off hold no $(MAKE), since make -n runs every
# line that does. The runs record their figures (SIGNOFF_RECORD), because
# the release's figures are new at every level.
SIGNOFF_MISSES = $(SIGNOFF_DIR)/make_signoff.misses
SIGNOFF_JOBS   ?= 4
SIGNOFF_RECORD ?= --record

slice_run = signoff run signoff/$(1).toml -D build=$(BUILD_DIR) --out $(SIGNOFF_DIR)/$(2) \
	-j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) > $(SIGNOFF_DIR)/$(2).log 2>&1 || echo $(2) >> $(SIGNOFF_MISSES)
pair_run  = signoff run signoff/$(1).toml -D build=$(PAIR_BUILD_DIR) -D slice=$(HANDOFF_DIR) \
	-D slice_run=$(SIGNOFF_DIR)/$(2) --out $(SIGNOFF_DIR)/$(3) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) \
	> $(SIGNOFF_DIR)/$(3).log 2>&1 || echo $(3) >> $(SIGNOFF_MISSES)

signoff: $(HANDOFF_DIR)/MANIFEST
	@mkdir -p $(SIGNOFF_DIR)
	@rm -f $(SIGNOFF_MISSES)
	$(MAKE) pair-gds pair-picture PAIR_SLICE=$(HANDOFF_DIR) || echo pair-gds >> $(SIGNOFF_MISSES)
	{ $(call slice_run,cdeq_slice_1100,slice_1100_full); } & \
	{ $(call slice_run,cdeq_slice,slice_full); } & \
	wait; tail -n 2 $(SIGNOFF_DIR)/slice_1100_full.log $(SIGNOFF_DIR)/slice_full.log
	{ $(call pair_run,cdeq_pair_1100,slice_1100_full,pair_1100_full); } & \
	{ $(call pair_run,cdeq_pair,slice_full,pair_full); } & \
	wait; tail -n 2 $(SIGNOFF_DIR)/pair_1100_full.log $(SIGNOFF_DIR)/pair_full.log
	{ $(MAKE) -k own-checks pair-flat-timing $(call grade_args,1100) CHECK_DB=$(BUILD_DIR)/10_eco.odb \
		PAIR_SLICE=$(HANDOFF_DIR) > $(SIGNOFF_DIR)/own_checks_1100.log 2>&1 \
		|| echo own-checks-1100 >> $(SIGNOFF_MISSES); } & \
	{ $(MAKE) -k grade-checks pair-flat-timing prove-equal $(call grade_args,1000) NUM_THREADS=4 \
		PAIR_SLICE=$(HANDOFF_DIR) > $(SIGNOFF_DIR)/own_checks_1000.log 2>&1 \
		|| echo own-checks-1000 >> $(SIGNOFF_MISSES); } & \
	{ $(MAKE) seam-drc NUM_THREADS=3 > $(SIGNOFF_DIR)/seam_drc.log 2>&1 \
		|| echo seam-drc >> $(SIGNOFF_MISSES); } & \
	wait; grep -h "PASS\|FAIL" $(SIGNOFF_DIR)/own_checks_1100.log $(SIGNOFF_DIR)/own_checks_1000.log \
		$(SIGNOFF_DIR)/seam_drc.log || true
	@if [ -s $(SIGNOFF_MISSES) ]; then echo "signoff: missed in" $$(cat $(SIGNOFF_MISSES)); exit 1; fi

clean-layout:
	rm -f $(BUILD_DIR)/[2-7]_*.odb $(BUILD_DIR)/[2-7]_*.log $(BUILD_DIR)/7_report.txt
