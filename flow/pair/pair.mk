# ============================================================================
# pair.mk : test top flow from synthesis to GDS
# ============================================================================

# A slice build given the earlier way would be ignored, and the default
# hand-off then built from scratch
ifeq ($(origin SLICE_DIR),command line)
$(error SLICE_DIR is no longer read, give the slice's hand-off folder as PAIR_SLICE)
endif

PAIR_BUILD_DIR ?= build/cdeq_pair
PAIR_SLICE     ?= $(HANDOFF_DIR)
PAIR_CORNERS   ?= SS FF
PAIR_STAMP_DIR  = $(PAIR_BUILD_DIR)/stamps

# Sign-off configuration of one grade, with that grade's slice run. The
# layout is built at the slice's layout grade, whichever grade sign-off judges.
PAIR_CONFIG    ?= signoff/cdeq_pair_1100.toml
PAIR_SLICE_RUN ?= $(SIGNOFF_DIR)/slice_1100_full
PAIR_SIGNOFF   ?= $(SIGNOFF_DIR)/pair_1100_full
PAIR_EARLY     ?= $(SIGNOFF_DIR)/$(basename $(notdir $(PAIR_CONFIG))).early

PAIR_SLICE_VIEWS = $(PAIR_SLICE)/cdeq_slice.lef \
	$(foreach corner,SS TT FF,$(PAIR_SLICE)/cdeq_slice_$(corner).lib \
		$(PAIR_SLICE)/cdeq_slice_$(corner)_early.lib)
PAIR_SDC      = constraints/cdeq_pair_func.sdc
PAIR_COMMON   = flow/pair/common.tcl flow/pair/report.tcl $(LAYOUT_GRADE_SDC) $(PAIR_SDC) \
	$(PAIR_SLICE_VIEWS)
PAIR_SETTINGS = FLOW_HOME NUM_THREADS PAIR_CORNERS PAIR_SLICE
PAIR_ENV      = PAIR_BUILD_DIR=$(PAIR_BUILD_DIR) PAIR_SLICE=$(PAIR_SLICE) GRADE_SDC=$(LAYOUT_GRADE_SDC) \
	PAIR_SDC=$(PAIR_SDC)
PAIR_OPENROAD = $(PAIR_ENV) CORNERS="$(PAIR_CORNERS)" \
	openroad -exit -no_init -threads $(NUM_THREADS)

.PHONY: pair-synth pair-floorplan pair-place pair-cts pair-groute pair-droute \
	pair-final pair-gds pair-picture pair-early pair-signoff

pair-synth:     $(PAIR_BUILD_DIR)/1_synth.v
pair-floorplan: $(PAIR_BUILD_DIR)/2_floorplan.odb
pair-place:     $(PAIR_BUILD_DIR)/3_place.odb
pair-cts:       $(PAIR_BUILD_DIR)/4_cts.odb
pair-groute:    $(PAIR_BUILD_DIR)/5_groute.odb
pair-droute:    $(PAIR_BUILD_DIR)/6_droute.odb
pair-final:     $(PAIR_BUILD_DIR)/final.odb
pair-gds:       $(PAIR_BUILD_DIR)/final.gds
pair-picture:   $(PAIR_BUILD_DIR)/layout.png $(PAIR_BUILD_DIR)/layout_slices.png

# The slice files come from its hand-off folder and are stamped by content
# like the scripts, so that a hand-off assembled again unchanged reruns nothing.

# Netlist with the slice as a cell
$(PAIR_BUILD_DIR)/1_synth.v: $(PAIR_STAMP_DIR)/synth
	@mkdir -p $(PAIR_BUILD_DIR)
	$(PAIR_ENV) yosys -c flow/pair/synth.tcl -l $(PAIR_BUILD_DIR)/1_synth.log
$(eval $(call stage_stamp,$(PAIR_STAMP_DIR)/synth,$(PAIR_BUILD_DIR)/1_synth.v,\
	flow/pair/synth.tcl rtl/pair/cdeq_pair.sv $(PAIR_SLICE)/cdeq_slice_SS.lib,PAIR_SLICE))

# Outline, slices, rows, taps, pins and grid
$(PAIR_BUILD_DIR)/2_floorplan.odb: $(PAIR_BUILD_DIR)/1_synth.v $(PAIR_STAMP_DIR)/floorplan
	$(PAIR_OPENROAD) -log $(PAIR_BUILD_DIR)/2_floorplan.log flow/pair/floorplan.tcl
$(eval $(call stage_stamp,$(PAIR_STAMP_DIR)/floorplan,$(PAIR_BUILD_DIR)/2_floorplan.odb,\
	$(PAIR_COMMON) flow/pair/floorplan.tcl flow/pair/pins.tcl flow/pair/pdn.tcl,$(PAIR_SETTINGS)))

# Port buffers
$(PAIR_BUILD_DIR)/3_place.odb: $(PAIR_BUILD_DIR)/2_floorplan.odb $(PAIR_STAMP_DIR)/place
	$(PAIR_OPENROAD) -log $(PAIR_BUILD_DIR)/3_place.log flow/pair/place.tcl
$(eval $(call stage_stamp,$(PAIR_STAMP_DIR)/place,$(PAIR_BUILD_DIR)/3_place.odb,\
	$(PAIR_COMMON) flow/pair/place.tcl,$(PAIR_SETTINGS)))

# Clock roots
$(PAIR_BUILD_DIR)/4_cts.odb: $(PAIR_BUILD_DIR)/3_place.odb $(PAIR_STAMP_DIR)/cts
	$(PAIR_OPENROAD) -log $(PAIR_BUILD_DIR)/4_cts.log flow/pair/cts.tcl
$(eval $(call stage_stamp,$(PAIR_STAMP_DIR)/cts,$(PAIR_BUILD_DIR)/4_cts.odb,\
	$(PAIR_COMMON) flow/pair/cts.tcl,$(PAIR_SETTINGS)))

# Global route
$(PAIR_BUILD_DIR)/5_groute.odb: $(PAIR_BUILD_DIR)/4_cts.odb $(PAIR_STAMP_DIR)/groute
	$(PAIR_OPENROAD) -log $(PAIR_BUILD_DIR)/5_groute.log flow/pair/global_route.tcl
$(eval $(call stage_stamp,$(PAIR_STAMP_DIR)/groute,$(PAIR_BUILD_DIR)/5_groute.odb,\
	$(PAIR_COMMON) flow/pair/global_route.tcl,$(PAIR_SETTINGS)))

# Detailed route
$(PAIR_BUILD_DIR)/6_droute.odb: $(PAIR_BUILD_DIR)/5_groute.odb $(PAIR_STAMP_DIR)/droute
	$(PAIR_OPENROAD) -log $(PAIR_BUILD_DIR)/6_droute.log flow/pair/detail_route.tcl
$(eval $(call stage_stamp,$(PAIR_STAMP_DIR)/droute,$(PAIR_BUILD_DIR)/6_droute.odb,\
	$(PAIR_COMMON) flow/pair/detail_route.tcl,$(PAIR_SETTINGS)))

# Fill, final database, netlist and parasitics
$(PAIR_BUILD_DIR)/final.odb: $(PAIR_BUILD_DIR)/6_droute.odb $(PAIR_STAMP_DIR)/final
	$(PAIR_OPENROAD) -log $(PAIR_BUILD_DIR)/final.log flow/pair/final.tcl
$(eval $(call stage_stamp,$(PAIR_STAMP_DIR)/final,$(PAIR_BUILD_DIR)/final.odb,\
	$(PAIR_COMMON) flow/pair/final.tcl,$(PAIR_SETTINGS)))

# GDS with the slice layout merged in
$(PAIR_BUILD_DIR)/final.gds: $(PAIR_BUILD_DIR)/final.odb $(PAIR_STAMP_DIR)/gds
	$(PAIR_ENV) $(PYTHON_EXE) flow/pair/gds.py > $(PAIR_BUILD_DIR)/gds.log
$(eval $(call stage_stamp,$(PAIR_STAMP_DIR)/gds,$(PAIR_BUILD_DIR)/final.gds,\
	flow/pair/gds.py $(PAIR_SLICE)/cdeq_slice.lef $(PAIR_SLICE)/cdeq_slice.gds,FLOW_HOME PAIR_SLICE))

$(PAIR_BUILD_DIR)/layout.png: $(PAIR_BUILD_DIR)/final.odb $(PAIR_STAMP_DIR)/picture
	$(PYTHON_EXE) scripts/layout_png.py $(PAIR_BUILD_DIR)/final.odb $@
$(eval $(call stage_stamp,$(PAIR_STAMP_DIR)/picture,$(PAIR_BUILD_DIR)/layout.png,scripts/layout_png.py,))

# Slices, their SRAMs and the seam, from the merged GDS
$(PAIR_BUILD_DIR)/layout_slices.png: $(PAIR_BUILD_DIR)/final.gds $(PAIR_STAMP_DIR)/picture_slices
	$(PYTHON_EXE) scripts/pair_picture.py $(PAIR_BUILD_DIR)/final.gds $@
$(eval $(call stage_stamp,$(PAIR_STAMP_DIR)/picture_slices,$(PAIR_BUILD_DIR)/layout_slices.png,\
	scripts/pair_picture.py,FLOW_HOME))

# CI: the bench, and early sign-off of both grades on a netlist with the
# slice as a black box
PAIR_CI_DIR ?= build/cdeq_pair_ci
.PHONY: pair-ci-early
pair-ci-early:
	@mkdir -p $(PAIR_CI_DIR) $(PAIR_CI_DIR)/no_views
	signoff run signoff/cdeq_pair.toml --only lock,design,bench,mutants,coverage \
		--out $(SIGNOFF_DIR)/ci_pair_function \
		-D build=$(PAIR_CI_DIR) -D slice=$(PAIR_CI_DIR)/no_views -j $(NUM_THREADS)
	PAIR_BUILD_DIR=$(PAIR_CI_DIR) yosys -c flow/pair/synth_ports.tcl -q -l $(PAIR_CI_DIR)/1_synth.log
	signoff run signoff/cdeq_pair_1100.toml --early $(PAIR_CI_DIR)/1_synth.v \
		--out $(SIGNOFF_DIR)/ci_pair_1100_early \
		-D build=$(PAIR_CI_DIR) -D slice=$(PAIR_CI_DIR)/no_views -j $(NUM_THREADS)
	signoff run signoff/cdeq_pair.toml --early $(PAIR_CI_DIR)/1_synth.v \
		--out $(SIGNOFF_DIR)/ci_pair_early \
		-D build=$(PAIR_CI_DIR) -D slice=$(PAIR_CI_DIR)/no_views -j $(NUM_THREADS)

# Sign-off of one grade, early on the placed database and in full on the
# final one
pair-early: $(PAIR_BUILD_DIR)/3_place.odb
	signoff run $(PAIR_CONFIG) --early $(PAIR_BUILD_DIR)/3_place.odb \
		--out $(PAIR_EARLY) \
		-D build=$(PAIR_BUILD_DIR) -D slice=$(PAIR_SLICE) -j $(NUM_THREADS)

pair-signoff: $(PAIR_BUILD_DIR)/final.gds
	signoff run $(PAIR_CONFIG) --out $(PAIR_SIGNOFF) \
		-D build=$(PAIR_BUILD_DIR) -D slice=$(PAIR_SLICE) -D slice_run=$(PAIR_SLICE_RUN) \
		-j $(NUM_THREADS)
