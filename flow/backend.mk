# ============================================================================
# backend.mk : clock tree to GDS and hand-off views
# ============================================================================

NUM_THREADS     ?= 8
BACKEND_CORNERS ?= SS FF
VIEW_CORNERS    ?= SS TT FF
VIEWS_DIR        = $(BUILD_DIR)/views
HANDOFF_DIR     ?= $(BUILD_DIR)/handoff
RUN             ?= $(notdir $(BUILD_DIR))

BACKEND_OPENROAD = CORNERS="$(BACKEND_CORNERS)" GRADE_SDC=$(LAYOUT_GRADE_SDC) openroad -exit -no_init \
	-threads $(NUM_THREADS)
BACKEND_COMMON   = flow/common.tcl flow/backend_common.tcl $(LAYOUT_GRADE_SDC) $(SDC_FUNC)
BACKEND_SETTINGS = DESIGN FLOW_HOME NUM_THREADS BACKEND_CORNERS

VIEW_FILES = $(addprefix $(VIEWS_DIR)/$(DESIGN),.lef .v .spef \
	$(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner)_early.lib))

# The one layout is handed off at every grade
HANDOFF_GRADES    = 1100 1000
HANDOFF_MODES     = func shift
GRADE_FILES       = $(foreach grade,$(HANDOFF_GRADES),constraints/cdeq_grade_$(grade).sdc)
MODE_SDC          = $(foreach mode,$(HANDOFF_MODES),constraints/$(DESIGN)_$(mode).sdc)
HANDOFF_SDC_DIR   = $(BUILD_DIR)/handoff_sdc
HANDOFF_SDC_NAMES = $(foreach grade,$(HANDOFF_GRADES),$(foreach mode,$(HANDOFF_MODES),\
	$(foreach corner,$(VIEW_CORNERS),$(DESIGN)_$(grade)_$(mode)_$(corner).sdc)))
HANDOFF_SDC_FILES = $(addprefix $(HANDOFF_SDC_DIR)/,$(HANDOFF_SDC_NAMES))

.PHONY: cts groute droute eco drc fill final gds views handoff-sdc handoff

cts:         $(BUILD_DIR)/8_cts.odb
groute:      $(BUILD_DIR)/9_groute.odb
droute:      $(BUILD_DIR)/10_droute.odb
eco:         $(BUILD_DIR)/10_eco.odb
drc:         $(BUILD_DIR)/10_drc.odb
fill:        $(BUILD_DIR)/11_fill.odb
final:       $(BUILD_DIR)/final.odb
gds:         $(BUILD_DIR)/final.gds
views:       $(VIEW_FILES)
handoff-sdc: $(HANDOFF_SDC_FILES)
handoff:     $(HANDOFF_DIR)/MANIFEST

# Clock tree, SRAM clock taps, post-tree repair
$(BUILD_DIR)/8_cts.odb: $(BUILD_DIR)/7_detail.odb $(STAMP_DIR)/cts
	$(BACKEND_OPENROAD) -log $(BUILD_DIR)/8_cts.log flow/cts.tcl
$(eval $(call stage_stamp,$(STAMP_DIR)/cts,$(BUILD_DIR)/8_cts.odb,\
	$(BACKEND_COMMON) flow/cts.tcl,$(BACKEND_SETTINGS)))

# Global route and repair on its parasitics
$(BUILD_DIR)/9_groute.odb: $(BUILD_DIR)/8_cts.odb $(STAMP_DIR)/groute
	$(BACKEND_OPENROAD) -log $(BUILD_DIR)/9_groute.log flow/global_route.tcl
$(eval $(call stage_stamp,$(STAMP_DIR)/groute,$(BUILD_DIR)/9_groute.odb,\
	$(BACKEND_COMMON) flow/global_route.tcl,$(BACKEND_SETTINGS)))

# Detailed route
$(BUILD_DIR)/10_droute.odb: $(BUILD_DIR)/9_groute.odb $(STAMP_DIR)/droute
	$(BACKEND_OPENROAD) -log $(BUILD_DIR)/10_droute.log flow/detail_route.tcl
$(eval $(call stage_stamp,$(STAMP_DIR)/droute,$(BUILD_DIR)/10_droute.odb,\
	$(BACKEND_COMMON) flow/detail_route.tcl,$(BACKEND_SETTINGS)))

# Hold ECO on the extracted routed block
$(BUILD_DIR)/10_droute.spef: $(BUILD_DIR)/10_droute.odb $(STAMP_DIR)/extract
	EXTRACT_DB=$< EXTRACT_SPEF=$@ openroad -exit -no_init -threads $(NUM_THREADS) \
		-log $(BUILD_DIR)/10_extract.log flow/extract.tcl
$(eval $(call stage_stamp,$(STAMP_DIR)/extract,$(BUILD_DIR)/10_droute.spef,\
	flow/common.tcl flow/extract.tcl,DESIGN FLOW_HOME NUM_THREADS CORNERS))

$(BUILD_DIR)/10_eco.odb: $(BUILD_DIR)/10_droute.odb $(BUILD_DIR)/10_droute.spef $(STAMP_DIR)/eco
	$(BACKEND_OPENROAD) -log $(BUILD_DIR)/10_eco.log flow/eco.tcl
$(eval $(call stage_stamp,$(STAMP_DIR)/eco,$(BUILD_DIR)/10_eco.odb,\
	$(BACKEND_COMMON) flow/eco.tcl,$(BACKEND_SETTINGS) ECO_HOLD_MARGIN_PS))

# Nets routed again where sign-off's routing check found a marker that the
# router's own check passed. The stage is not part of the build: its net
# list belongs to one layout, and fill reads the hold ECO's database.
DRC_ECO_NETS ?= flow/drc_eco_nets.txt
$(BUILD_DIR)/10_drc.odb: $(BUILD_DIR)/10_eco.odb $(STAMP_DIR)/drc
	DRC_ECO_NETS=$(DRC_ECO_NETS) $(BACKEND_OPENROAD) -log $(BUILD_DIR)/10_drc.log flow/drc_eco.tcl
$(eval $(call stage_stamp,$(STAMP_DIR)/drc,$(BUILD_DIR)/10_drc.odb,\
	$(BACKEND_COMMON) flow/drc_eco.tcl $(DRC_ECO_NETS),$(BACKEND_SETTINGS)))

# Filler cells
$(BUILD_DIR)/11_fill.odb: $(BUILD_DIR)/10_eco.odb $(STAMP_DIR)/fill
	$(BACKEND_OPENROAD) -log $(BUILD_DIR)/11_fill.log flow/fill.tcl
$(eval $(call stage_stamp,$(STAMP_DIR)/fill,$(BUILD_DIR)/11_fill.odb,\
	$(BACKEND_COMMON) flow/fill.tcl,$(BACKEND_SETTINGS)))

# Final database, DEF, netlist and extracted timing
$(BUILD_DIR)/final.odb: $(BUILD_DIR)/11_fill.odb $(STAMP_DIR)/final
	$(BACKEND_OPENROAD) -log $(BUILD_DIR)/final.log flow/final.tcl
$(eval $(call stage_stamp,$(STAMP_DIR)/final,$(BUILD_DIR)/final.odb,\
	$(BACKEND_COMMON) flow/final.tcl,$(BACKEND_SETTINGS)))

# GDS
$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.odb $(STAMP_DIR)/gds
	$(PYTHON_EXE) flow/gds.py > $(BUILD_DIR)/gds.log
$(eval $(call stage_stamp,$(STAMP_DIR)/gds,$(BUILD_DIR)/final.gds,flow/gds.py,DESIGN FLOW_HOME))

# Views, one openroad session a corner, SS first for the shared views. They
# are written under the layout's grade and serve every grade, since no arc of
# the models depends on the period.
$(VIEW_FILES) &: $(BUILD_DIR)/final.odb $(STAMP_DIR)/views
	@mkdir -p $(VIEWS_DIR)
	$(foreach corner,$(VIEW_CORNERS),CORNERS=$(corner) GRADE_SDC=$(LAYOUT_GRADE_SDC) \
		openroad -exit -no_init -threads $(NUM_THREADS) -log $(VIEWS_DIR)/views_$(corner).log \
		flow/views.tcl &&) true
$(eval $(call stage_stamp,$(STAMP_DIR)/views,$(VIEWS_DIR)/$(DESIGN).lef,\
	$(BACKEND_COMMON) flow/views.tcl,DESIGN FLOW_HOME NUM_THREADS VIEW_CORNERS))

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------

# Self-contained constraints, one file a grade, mode and corner, with the
# port delays counted from the clock pin. Each gets a session of its own,
# because OpenSTA cannot replace an input delay that was set with a reference
# pin, so one session reads one grade and one mode's SDC only.
$(HANDOFF_SDC_FILES) &: $(BUILD_DIR)/final.odb $(STAMP_DIR)/handoff_sdc
	@mkdir -p $(HANDOFF_SDC_DIR)
	$(foreach grade,$(HANDOFF_GRADES),$(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(HANDOFF_MODES),\
		GRADE_SDC=constraints/cdeq_grade_$(grade).sdc CORNERS=$(corner) HANDOFF_MODE=$(mode) \
		HANDOFF_MODE_SDC=constraints/$(DESIGN)_$(mode).sdc HANDOFF_SDC_DIR=$(HANDOFF_SDC_DIR) RUN=$(RUN) \
		openroad -exit -no_init -threads $(NUM_THREADS) \
		-log $(HANDOFF_SDC_DIR)/$(grade)_$(mode)_$(corner).log flow/handoff_sdc.tcl &&))) true
$(eval $(call stage_stamp,$(STAMP_DIR)/handoff_sdc,$(firstword $(HANDOFF_SDC_FILES)),\
	flow/common.tcl flow/handoff_sdc.tcl $(GRADE_FILES) $(MODE_SDC),\
	DESIGN FLOW_HOME VIEW_CORNERS HANDOFF_GRADES RUN))

# The folder handed to chip integration, and the one that the test top is
# built from. MANIFEST names the checkout that assembled it, the release, if
# any, its base release and the clk period of each grade. The views serve
# every grade, and each grade has its own constraints. The project's own
# SDCs stay out of the folder, since they need the sign-off procedures of
# this machine.
RELEASE      ?=
BASE_RELEASE ?= 2.1

HANDOFF_VIEWS = $(DESIGN).lef $(DESIGN).v $(DESIGN).spef \
	$(foreach corner,$(VIEW_CORNERS),$(DESIGN)_$(corner).lib $(DESIGN)_$(corner)_early.lib)
HANDOFF_FILES = $(DESIGN).gds $(HANDOFF_VIEWS) $(HANDOFF_SDC_NAMES)

$(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FILES) MANIFEST) &: $(BUILD_DIR)/final.gds $(VIEW_FILES) \
		$(HANDOFF_SDC_FILES) $(STAMP_DIR)/handoff
	@mkdir -p $(HANDOFF_DIR)
	rm -f $(HANDOFF_DIR)/*.sdc $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FILES) MANIFEST)
	cp $(BUILD_DIR)/final.gds $(HANDOFF_DIR)/$(DESIGN).gds
	cp $(addprefix $(VIEWS_DIR)/,$(HANDOFF_VIEWS)) $(HANDOFF_SDC_FILES) $(HANDOFF_DIR)
	commit=$$(git rev-parse HEAD) && changes=$$(git status --porcelain) && \
	tree=clean && if [ -n "$$changes" ]; then tree=modified; fi && \
	grades=$$(for grade in $(HANDOFF_GRADES); do \
		period=$$(sed -n 's/^set ::cdeq_period \([0-9.]*\)$$/\1/p' constraints/cdeq_grade_$$grade.sdc); \
		[ -n "$$period" ] || { echo "no period in constraints/cdeq_grade_$$grade.sdc" >&2; exit 1; }; \
		echo "grade   $$grade, clk period $$period ps, constraints $(DESIGN)_$${grade}_MODE_CORNER.sdc"; \
	done) && \
	cd $(HANDOFF_DIR) && { \
		echo "design  $(DESIGN)"; \
		echo "run     $(RUN)"; \
		echo "commit  $$commit ($$tree)"; \
		echo "release $(or $(RELEASE),none)"; \
		echo "base    $(or $(BASE_RELEASE),none)"; \
		echo "$$grades"; \
		echo; \
		sha256sum $(HANDOFF_FILES); \
	} > MANIFEST.new && mv MANIFEST.new MANIFEST
$(eval $(call stage_stamp,$(STAMP_DIR)/handoff,$(HANDOFF_DIR)/MANIFEST,\
	$(HANDOFF_SDC_FILES) $(GRADE_FILES),DESIGN RUN VIEW_CORNERS RELEASE BASE_RELEASE HANDOFF_GRADES))
