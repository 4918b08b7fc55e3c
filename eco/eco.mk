# ============================================================================
# eco.mk : release 1.2, the SATURATION register as a metal-only ECO
# ============================================================================

# Release 1.1 is built in BUILD_DIR by the frozen flow. The ECO starts from
# its routed and filled database and works in ECO_DIR, with the patched
# sources in ECO_SRC.
ECO_DIR      ?= build/cdeq_slice_eco
ECO_SRC       = $(ECO_DIR)/src
ECO_STAMPS    = $(ECO_DIR)/stamps
ECO_HANDOFF   = $(ECO_DIR)/handoff
ECO_RELEASE  ?= 1.2
ECO_PATCHES   = $(sort $(wildcard eco/patches/*.patch))
ECO_SOURCES   = $(wildcard rtl/*.sv tb/*.sv models/*.sv doc/*.rst designs/*.json constraints/*.sdc)
ECO_OPENROAD  = openroad -exit -no_init -threads $(NUM_THREADS)

.PHONY: eco-src eco-synth eco-patch eco-route eco-final eco-handoff eco-checks eco-prove \
	eco-timing

# The release's back-end rules serve the ECO's folder in a make of their own,
# so this file's rules stay out of that make
ifneq ($(abspath $(BUILD_DIR)),$(abspath $(ECO_DIR)))

eco-src:   $(ECO_SRC)/designs/cdeq_slice_eco.json
eco-synth: $(ECO_DIR)/1_synth.v
eco-patch: $(ECO_DIR)/12_patch.odb
eco-route: $(ECO_DIR)/13_route.odb

# Patched copy of the sources
$(ECO_SRC)/designs/cdeq_slice_eco.json: $(ECO_STAMPS)/eco_src
	eco/apply_patches.sh $(ECO_SRC)
$(eval $(call stage_stamp,$(ECO_STAMPS)/eco_src,$(ECO_SRC)/designs/cdeq_slice_eco.json,\
	eco/apply_patches.sh $(ECO_PATCHES) $(ECO_SOURCES),))

# Reference netlist: the patched RTL through the release's synthesis script
$(ECO_DIR)/1_synth.v: $(ECO_SRC)/designs/cdeq_slice_eco.json $(ECO_STAMPS)/eco_synth
	DESIGN=$(DESIGN) BUILD_DIR=$(ECO_DIR) \
	RTL_FILES="$$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $<)" \
	yosys -c $(SYNTH_SCRIPT) -l $(ECO_DIR)/1_synth.log
$(eval $(call stage_stamp,$(ECO_STAMPS)/eco_synth,$(ECO_DIR)/1_synth.v,\
	$(SYNTH_SCRIPT) $(ECO_SRC)/designs/cdeq_slice_eco.json $(wildcard $(ECO_SRC)/rtl/*.sv),DESIGN FLOW_HOME))

# Spare cell connections on release 1.1's routed and filled database
$(ECO_DIR)/12_patch.odb: $(BUILD_DIR)/final.odb $(BUILD_DIR)/scan_chains.txt $(ECO_STAMPS)/eco_patch
	ECO_START=$(BUILD_DIR)/final.odb ECO_TABLE=eco/saturation.eco ECO_OUT_DIR=$(ECO_DIR) \
	ECO_CHAINS_IN=$(BUILD_DIR)/scan_chains.txt \
	$(ECO_OPENROAD) -log $(ECO_DIR)/12_patch.log eco/eco_patch.tcl
$(eval $(call stage_stamp,$(ECO_STAMPS)/eco_patch,$(ECO_DIR)/12_patch.odb,\
	eco/eco_patch.tcl eco/saturation.eco,NUM_THREADS))

# The changed nets routed with every other wire held. Capped at M4, they
# leave the masks of M5 and above as they are.
ECO_ROUTE_TOP_LAYER ?= M4

$(ECO_DIR)/13_route.odb: $(ECO_DIR)/12_patch.odb $(ECO_STAMPS)/eco_route
	DESIGN=$(DESIGN) BUILD_DIR=$(ECO_DIR) ECO_ROUTE_IN=$(ECO_DIR)/12_patch.odb \
	ECO_ROUTE_TOP_LAYER=$(ECO_ROUTE_TOP_LAYER) \
	ECO_ROUTE_NETS=$(ECO_DIR)/12_patch_nets.txt ECO_ROUTE_OUT=$(ECO_DIR)/13_route.odb \
	$(ECO_OPENROAD) -log $(ECO_DIR)/13_route.log eco/route_held.tcl
$(eval $(call stage_stamp,$(ECO_STAMPS)/eco_route,$(ECO_DIR)/13_route.odb,\
	flow/common.tcl eco/route_held.tcl eco/wire_shapes.tcl,NUM_THREADS ECO_ROUTE_TOP_LAYER))

# The release's final, GDS, view and hand-off stages run on the ECO's
# database. The routed database takes the fill stage's name there, and that
# make is told not to look behind it, so nothing of release 1.1's flow runs
# again. Its later results go whenever the routed database changes, because
# that make then ignores its date. The placement stages' databases come
# along for the spare and scan checks.
$(ECO_DIR)/11_fill.odb: $(ECO_DIR)/13_route.odb
	rm -f $(ECO_DIR)/final.* $(ECO_DIR)/views/* $(ECO_DIR)/handoff_sdc/* $(ECO_HANDOFF)/*
	cp $(BUILD_DIR)/5_spares.odb $(BUILD_DIR)/5_stitch.odb $(ECO_DIR)/
	cp $< $@

ECO_RUN    ?= $(notdir $(ECO_DIR))
ECO_BACKEND = $(MAKE) --no-print-directory -o $(ECO_DIR)/11_fill.odb BUILD_DIR=$(ECO_DIR) \
	HANDOFF_DIR=$(ECO_HANDOFF) RUN=$(ECO_RUN) RELEASE=$(ECO_RELEASE)

eco-final: $(ECO_DIR)/11_fill.odb
	$(ECO_BACKEND) final gds

# MANIFEST names release 1.1 as the base
eco-handoff: eco-final
	$(ECO_BACKEND) handoff
	grep -q '^base' $(ECO_HANDOFF)/MANIFEST || \
		sed -i '/^release/a base    1.1, the routed database of $(BUILD_DIR)' $(ECO_HANDOFF)/MANIFEST

# Every net that the ECO connects to, proved again on release 1.1's netlist
eco-prove:
	eco/prove_saturation_nets.sh $(BUILD_DIR)/final.v $(ECO_DIR)/checks/prove $(BUILD_DIR)/final.odb

# Every endpoint at every corner and mode, with sign-off's parasitics
eco-timing:
	eco/timing.sh --db $(ECO_DIR)/final.odb --spef $(ECO_DIR)/final.spef --out $(ECO_DIR)/checks/timing

# Own checks on the ECO's database, the simulations on the patched sources.
# The floorplan check reads release 1.1's database before fill, which
# removes the placement blockages; the ECO keeps every cell in place.
eco-checks:
	DESIGN_JSON=$(ECO_SRC)/designs/cdeq_slice_eco.json SIGNOFF_TOML=signoff/cdeq_slice_eco.toml \
	$(MAKE) -k -o $(ECO_DIR)/11_fill.odb -o $(ECO_DIR)/final.odb own-checks BUILD_DIR=$(ECO_DIR) \
		CHECK_DB=$(BUILD_DIR)/10_eco.odb \
		HANDOFF_DIR=$(ECO_HANDOFF) SCAN_DB=$(ECO_DIR)/final.odb

endif
