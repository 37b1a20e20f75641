# Steatite-LL physical flow to placement, on ORFS

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk
include $(dir $(lastword $(MAKEFILE_LIST)))pnr.mk

RESULTS = $(WORK_HOME)/results/asap7/steatite_ll/base
STAMPS  = $(WORK_HOME)/stamps
THREADS = $(NUM_CORES)

# ORFS steps run through their do- targets, which never look at dates. The
# stage targets below decide by content hashes instead.
ORFS = mkdir -p $(WORK_HOME) && cd $(WORK_HOME) && $(MAKE) --no-print-directory \
	-f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk \
	WORK_HOME=$(WORK_HOME) \
	VERILOG_FILES='$(VERILOG_FILES)' \
	SDC_FILE=$(SDC_FILE) \
	DONT_USE_CELLS='$(BLOCK_DONT_USE_CELLS)'

KIT_FILES = $(ADDITIONAL_LEFS) $(ADDITIONAL_LIBS) \
	$(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(wildcard $(foreach vt,LVT RVT SLVT,$(foreach corner,SS FF TT, \
		$(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_$(corner)_nldm_2*.lib*)))

FLOORPLAN_SCRIPTS = $(addprefix $(PROJECT_DIR)/flow/,floorplan.tcl macros.tcl pins.tcl pdn.tcl) $(SCAN_TCL)

# A stage's hash covers its input files and the settings given on the command
# line. The file is rewritten only when the hash changes, so its date moves
# only then.
# $(1) stage, $(2) input files, $(3) settings
define stage_hash
$(STAMPS)/$(1).hash: FORCE
	@mkdir -p $$(@D)
	@{ echo '$(3)'; sha256sum $(2) | cut -d' ' -f1; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

.PHONY: synth floorplan place cts grt route final early fpcheck fpcheck-case FORCE
FORCE:

synth: $(WORK_HOME)/synth.odb
floorplan: $(WORK_HOME)/floorplan.odb
place: $(WORK_HOME)/placed.odb
cts: $(WORK_HOME)/cts.odb
grt: $(WORK_HOME)/grt.odb
route: $(WORK_HOME)/routed.odb
final: $(WORK_HOME)/final.odb

# Synthesis
$(eval $(call stage_hash,synth,$(VERILOG_FILES) $(SDC_FILE) $(PROJECT_DIR)/flow/config.mk $(PROJECT_DIR)/flow/synth_keep.tcl $(KIT_FILES),$(VERILOG_FILES) $(BLOCK_DONT_USE_CELLS)))

$(WORK_HOME)/synth.odb: $(STAMPS)/synth.hash
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	cp $(RESULTS)/1_2_yosys.v $(WORK_HOME)/synth.v
	cp $(RESULTS)/1_synth.sdc $(WORK_HOME)/synth.sdc
	cp $(RESULTS)/1_synth.odb $@

# Floorplan, macros, pins, taps and grid
$(STAMPS)/floorplan.hash: $(WORK_HOME)/synth.odb
$(eval $(call stage_hash,floorplan,$(WORK_HOME)/synth.v $(WORK_HOME)/synth.sdc $(PROJECT_DIR)/flow/config.mk $(FLOORPLAN_SCRIPTS),$(BLOCK_DONT_USE_CELLS)))

$(WORK_HOME)/floorplan.odb: $(STAMPS)/floorplan.hash
	$(ORFS) do-floorplan
	cp $(RESULTS)/2_floorplan.odb $@

# Global placement, repair and detailed placement
$(STAMPS)/place.hash: $(WORK_HOME)/floorplan.odb
# flow/place_repair.tcl then repairs setup with ideal clocks and writes its
# database in place of the stock one, which the clock tree step reads.
$(eval $(call stage_hash,place,$(STAMPS)/floorplan.hash $(SDC_FILE) $(PROJECT_DIR)/flow/config.mk $(PROJECT_DIR)/flow/pnr.mk $(SCAN_TCL) $(PROJECT_DIR)/flow/pins_east.tcl $(PROJECT_DIR)/flow/clock_root.tcl $(PROJECT_DIR)/flow/place_repair.tcl,$(BLOCK_DONT_USE_CELLS) $(PLACE_THREADS)))

$(WORK_HOME)/placed.odb: $(STAMPS)/place.hash
	$(ORFS) NUM_CORES=$(PLACE_THREADS) do-place
	$(ORFS) NUM_CORES=$(PLACE_THREADS) RUN_SCRIPT=$(PROJECT_DIR)/flow/place_repair.tcl RUN_LOG_NAME_STEM=3_6_place_repair run
	cp $(RESULTS)/3_place.sdc $(WORK_HOME)/placed.sdc
	cp $(RESULTS)/3_place.odb $@

# Clock trees, then the flow SDC again with the tree built, and repair
CTS_SCRIPTS = $(addprefix $(PROJECT_DIR)/flow/,cts_pre.tcl clock_gates.tcl cts_post.tcl scan_restitch.tcl) $(PROJECT_DIR)/constraints/common.tcl
$(STAMPS)/cts.hash: $(WORK_HOME)/placed.odb
$(eval $(call stage_hash,cts,$(STAMPS)/place.hash $(CTS_SCRIPTS),$(BLOCK_DONT_USE_CELLS)))

$(WORK_HOME)/cts.odb: $(STAMPS)/cts.hash
	$(ORFS) do-cts
	cp $(RESULTS)/4_cts.sdc $(WORK_HOME)/cts.sdc
	cp $(RESULTS)/4_cts.odb $@

# Global routing
# flow/grt.tcl is the stock step without its repairs: after the tree's repair
# they spent most of their time on hold buffers, and the stock step routes again
# after them without -allow_congestion. Overflow is allowed after ten rounds.
# On placement 5 it stayed near 1,100 (545 gcells over by 1 to 3, against a
# capacity derated by a quarter) at the staging macros' pin edge above the
# replay field, and did not fall in ten more rounds; the detailed router has
# the tracks that the derating holds back.
$(STAMPS)/grt.hash: $(WORK_HOME)/cts.odb
$(eval $(call stage_hash,grt,$(STAMPS)/cts.hash $(PROJECT_DIR)/flow/grt.tcl,$(BLOCK_DONT_USE_CELLS)))

$(WORK_HOME)/grt.odb: $(STAMPS)/grt.hash
	$(ORFS) RUN_SCRIPT=$(PROJECT_DIR)/flow/grt.tcl RUN_LOG_NAME_STEM=5_1_grt run
	cp $(RESULTS)/5_1_grt.sdc $(WORK_HOME)/grt.sdc
	cp $(RESULTS)/5_1_grt.odb $@

# Detailed routing and fill cells
# The router scales with threads, and nothing else runs beside it, so it takes
# twelve; the count stays fixed, since the result depends on it. On placement 5
# its rounds went 39,475, 5,600, 3,947, 414, 215, 202, 198 and 185 markers, the
# last ones at about 5 minutes a round, so it stops after 20 rounds and the
# markers left are the routing check's to report.
ROUTE_THREADS = 12
ROUTE_SETTINGS = NUM_CORES=$(ROUTE_THREADS) DETAILED_ROUTE_END_ITERATION=20

$(STAMPS)/route.hash: $(WORK_HOME)/grt.odb
$(eval $(call stage_hash,route,$(STAMPS)/grt.hash,$(BLOCK_DONT_USE_CELLS) $(ROUTE_SETTINGS)))

$(WORK_HOME)/routed.odb: $(STAMPS)/route.hash
	$(ORFS) $(ROUTE_SETTINGS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(RESULTS)/5_route.sdc $(WORK_HOME)/routed.sdc
	cp $(RESULTS)/5_route.odb $@

# Final report, netlist and GDS, from the routed database
$(STAMPS)/final.hash: $(WORK_HOME)/routed.odb
$(eval $(call stage_hash,final,$(STAMPS)/route.hash,$(BLOCK_DONT_USE_CELLS)))

$(WORK_HOME)/final.odb: $(STAMPS)/final.hash
	cp $(WORK_HOME)/routed.odb $(RESULTS)/5_route.odb
	cp $(WORK_HOME)/routed.sdc $(RESULTS)/5_route.sdc
	$(ORFS) do-finish do-gds
	cp $(RESULTS)/6_final.odb $@

# ECO: timing repair against extracted parasitics, and routing of what it
# touched, on a copy of the routed database in a work folder of its own. It is
# not yet part of the final database: its first run is judged on its own.
ECO_HOME = $(WORK_HOME)-eco

.PHONY: eco
eco: $(ECO_HOME)/eco.odb

$(STAMPS)/eco.hash: $(WORK_HOME)/routed.odb
$(eval $(call stage_hash,eco,$(STAMPS)/route.hash $(PROJECT_DIR)/flow/eco.tcl,$(BLOCK_DONT_USE_CELLS) $(ROUTE_THREADS)))

$(ECO_HOME)/eco.odb: $(STAMPS)/eco.hash
	mkdir -p $(ECO_HOME)/results/asap7/steatite_ll/base
	cp $(WORK_HOME)/routed.odb $(ECO_HOME)/results/asap7/steatite_ll/base/5_route.odb
	cp $(WORK_HOME)/routed.sdc $(ECO_HOME)/results/asap7/steatite_ll/base/5_route.sdc
	cd $(ECO_HOME) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
		DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk WORK_HOME=$(ECO_HOME) \
		VERILOG_FILES='$(VERILOG_FILES)' SDC_FILE=$(SDC_FILE) \
		DONT_USE_CELLS='$(BLOCK_DONT_USE_CELLS)' NUM_CORES=$(ROUTE_THREADS) \
		RUN_SCRIPT=$(PROJECT_DIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco run
	cp $(ECO_HOME)/results/asap7/steatite_ll/base/5_4_eco.odb $@

# Hand-off views for chip integration. Each corner's timing view is written in
# a session with that corner alone, since with both loaded the fast view takes
# the slow corner's clock-to-output delays.
HANDOFF = $(PROJECT_DIR)/build/handoff

.PHONY: handoff
handoff: $(WORK_HOME)/final.odb
	mkdir -p $(HANDOFF)
	for corner in slow fast; do \
		$(ORFS) do-generate_abstract CORNERS=$$corner && \
		cp $(RESULTS)/steatite_ll_$$corner.lib $(HANDOFF)/steatite_ll_$$corner.lib || exit 1; \
	done
	cp $(RESULTS)/steatite_ll.lef $(RESULTS)/6_final.gds $(RESULTS)/6_final.v $(RESULTS)/6_final.spef $(HANDOFF)/
	cp $(PROJECT_DIR)/constraints/rate_a.sdc $(PROJECT_DIR)/constraints/rate_b.sdc \
		$(PROJECT_DIR)/constraints/scan_shift.sdc $(PROJECT_DIR)/constraints/common.tcl $(HANDOFF)/

# Checks on the placed database
early: $(WORK_HOME)/placed.odb
	cd $(PROJECT_DIR) && signoff run signoff/steatite_ll.toml --early $(WORK_HOME)/placed.odb

fpcheck: $(WORK_HOME)/placed.odb
	PLACED_ODB=$(WORK_HOME)/placed.odb openroad -no_init -no_splash -threads $(THREADS) \
		-exit $(PROJECT_DIR)/scripts/floorplan_check.tcl

# The floorplan check must reject a macro turned R180 and a channel mouth
# under a macro
fpcheck-case: $(WORK_HOME)/placed.odb
	for case in fpcheck_macro_r180 fpcheck_covered_mouth; do \
		PLACED_ODB=$(WORK_HOME)/placed.odb openroad -no_init -no_splash -threads $(THREADS) \
			-exit $(PROJECT_DIR)/tests/cases/$$case.tcl || exit 1; \
	done
