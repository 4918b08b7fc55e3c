# ============================================================================
# backend.mk : clock tree to GDS and hand-off views
# ============================================================================

NUM_THREADS     ?= 8
BACKEND_CORNERS ?= SS FF
VIEW_CORNERS    ?= SS TT FF
VIEWS_DIR        = $(BUILD_DIR)/views

BACKEND_OPENROAD = CORNERS="$(BACKEND_CORNERS)" openroad -exit -no_init -threads $(NUM_THREADS)
BACKEND_COMMON   = flow/common.tcl flow/backend_common.tcl $(SDC_FUNC)

.PHONY: cts groute droute eco fill final gds views

cts:    $(BUILD_DIR)/8_cts.odb
groute: $(BUILD_DIR)/9_groute.odb
droute: $(BUILD_DIR)/10_droute.odb
eco:    $(BUILD_DIR)/10_eco.odb
fill:   $(BUILD_DIR)/11_fill.odb
final:  $(BUILD_DIR)/final.odb
gds:    $(BUILD_DIR)/final.gds
views:  $(VIEWS_DIR)/$(DESIGN).lef

# Clock tree, SRAM clock taps, post-tree repair
$(BUILD_DIR)/8_cts.odb: $(BUILD_DIR)/7_detail.odb $(BACKEND_COMMON) flow/cts.tcl
	$(BACKEND_OPENROAD) -log $(BUILD_DIR)/8_cts.log flow/cts.tcl

# Global route and repair on its parasitics
$(BUILD_DIR)/9_groute.odb: $(BUILD_DIR)/8_cts.odb $(BACKEND_COMMON) flow/global_route.tcl
	$(BACKEND_OPENROAD) -log $(BUILD_DIR)/9_groute.log flow/global_route.tcl

# Detailed route
$(BUILD_DIR)/10_droute.odb: $(BUILD_DIR)/9_groute.odb $(BACKEND_COMMON) flow/detail_route.tcl
	$(BACKEND_OPENROAD) -log $(BUILD_DIR)/10_droute.log flow/detail_route.tcl

# Hold ECO on the extracted routed block
$(BUILD_DIR)/10_droute.spef: $(BUILD_DIR)/10_droute.odb flow/common.tcl flow/extract.tcl
	EXTRACT_DB=$< EXTRACT_SPEF=$@ openroad -exit -no_init -threads $(NUM_THREADS) \
		-log $(BUILD_DIR)/10_extract.log flow/extract.tcl

$(BUILD_DIR)/10_eco.odb: $(BUILD_DIR)/10_droute.odb $(BUILD_DIR)/10_droute.spef \
		$(BACKEND_COMMON) flow/eco.tcl
	$(BACKEND_OPENROAD) -log $(BUILD_DIR)/10_eco.log flow/eco.tcl

# Filler cells
$(BUILD_DIR)/11_fill.odb: $(BUILD_DIR)/10_eco.odb $(BACKEND_COMMON) flow/fill.tcl
	$(BACKEND_OPENROAD) -log $(BUILD_DIR)/11_fill.log flow/fill.tcl

# Final database, DEF, netlist and extracted timing
$(BUILD_DIR)/final.odb: $(BUILD_DIR)/11_fill.odb $(BACKEND_COMMON) flow/final.tcl
	$(BACKEND_OPENROAD) -log $(BUILD_DIR)/final.log flow/final.tcl

# GDS
$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py > $(BUILD_DIR)/gds.log

# Views, one openroad session a corner, SS first for the shared views
$(VIEWS_DIR)/$(DESIGN).lef: $(BUILD_DIR)/final.odb $(BACKEND_COMMON) flow/views.tcl
	@mkdir -p $(VIEWS_DIR)
	$(foreach corner,$(VIEW_CORNERS),CORNERS=$(corner) openroad -exit -no_init \
		-threads $(NUM_THREADS) -log $(VIEWS_DIR)/views_$(corner).log flow/views.tcl &&) true
