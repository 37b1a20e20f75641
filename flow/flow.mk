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

.PHONY: synth floorplan place cts grt route tune swap fix touchup final early fpcheck fpcheck-case FORCE
FORCE:

synth: $(WORK_HOME)/synth.odb
floorplan: $(WORK_HOME)/floorplan.odb
place: $(WORK_HOME)/placed.odb
cts: $(WORK_HOME)/cts.odb
grt: $(WORK_HOME)/grt.odb
route: $(WORK_HOME)/routed.odb
tune: $(WORK_HOME)/tuned.odb
swap: $(WORK_HOME)/swapped.odb
fix: $(WORK_HOME)/fixed.odb
touchup: $(WORK_HOME)/touched.odb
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
$(eval $(call stage_hash,place,$(STAMPS)/floorplan.hash $(SDC_FILE) $(PROJECT_DIR)/flow/config.mk $(PROJECT_DIR)/flow/pnr.mk $(SCAN_TCL) $(PROJECT_DIR)/flow/clock_root.tcl $(PROJECT_DIR)/flow/place_repair.tcl $(PROJECT_DIR)/flow/pins_m6.tcl,$(BLOCK_DONT_USE_CELLS) $(PLACE_THREADS)))

$(WORK_HOME)/placed.odb: $(STAMPS)/place.hash
	$(ORFS) NUM_CORES=$(PLACE_THREADS) do-place
	$(ORFS) NUM_CORES=$(PLACE_THREADS) RUN_SCRIPT=$(PROJECT_DIR)/flow/place_repair.tcl RUN_LOG_NAME_STEM=3_6_place_repair run
	cp $(RESULTS)/3_place.sdc $(WORK_HOME)/placed.sdc
	cp $(RESULTS)/3_place.odb $@

# Clock trees, then the flow SDC again with the tree built, and repair
CTS_SCRIPTS = $(addprefix $(PROJECT_DIR)/flow/,cts_pre.tcl clock_gates.tcl cts_post.tcl clock_reshape.tcl scan_restitch.tcl shift_hold.tcl) \
	$(PROJECT_DIR)/constraints/common.tcl $(PROJECT_DIR)/constraints/scan_shift.sdc
$(STAMPS)/cts.hash: $(WORK_HOME)/placed.odb
$(eval $(call stage_hash,cts,$(STAMPS)/place.hash $(CTS_SCRIPTS),$(BLOCK_DONT_USE_CELLS)))

# Hold in scan_shift is repaired in a session of its own, with that mode's SDC
# alone (flow/shift_hold.tcl), on the tree stage's database.
$(WORK_HOME)/cts.odb: $(STAMPS)/cts.hash
	$(ORFS) do-cts
	$(ORFS) RUN_SCRIPT=$(PROJECT_DIR)/flow/shift_hold.tcl RUN_LOG_NAME_STEM=4_2_shift_hold run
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

# Clock tune on the routed database (flow/clock_tune.tcl), outside make final:
# the stage buffers of free flops under late leaves one size up, then rounds
# that move, resize or split a late subtree's buffers by the tree stage's
# measure, and the changed clock nets routed again. Run r22's insertion at SS
# was 372.5 ps against 350. On r22's routed database (commit 5428af4) its
# view went from 401.2 to 391.4 ps
# in ten rounds, but its router on the 362 changed nets kept 2,498 markers
# (shorts of the rerouted clock nets along the west edge) through 20
# iterations and then stopped three times on pins without access (DRT-1231),
# so the stage was stopped after 1 h 45 min and no database of it was used.
# The same stage moves the buffer of a port on a setup path within the margin
# beside its pin, when the port's net drives only that buffer from more than
# 30 um away (the 'pin_buffer' lines of flow/eco_fix_plan.tcl at SS in rate_a
# on the routed database's extraction).
TUNE_DIR = $(WORK_HOME)/tune
$(STAMPS)/tune.hash: $(WORK_HOME)/routed.odb
$(eval $(call stage_hash,tune,$(STAMPS)/route.hash $(PROJECT_DIR)/flow/clock_tune.tcl $(PROJECT_DIR)/flow/clock_reshape.tcl $(PROJECT_DIR)/flow/eco_route.tcl \
	$(PROJECT_DIR)/flow/eco_extract.tcl $(PROJECT_DIR)/flow/eco_fix_plan.tcl $(PROJECT_DIR)/scripts/clock/corner_libraries.tcl \
	$(PROJECT_DIR)/constraints/rate_a.sdc $(PROJECT_DIR)/constraints/common.tcl,$(BLOCK_DONT_USE_CELLS) $(ROUTE_THREADS)))

$(WORK_HOME)/tuned.odb: $(STAMPS)/tune.hash
	rm -rf $(TUNE_DIR) && mkdir -p $(TUNE_DIR)
	cp $(WORK_HOME)/routed.odb $(RESULTS)/5_route.odb
	cp $(WORK_HOME)/routed.sdc $(RESULTS)/5_route.sdc
	$(ORFS) SWAP_INPUT=5_route SWAP_SPEF=5_2_tune_before.spef RUN_SCRIPT=$(PROJECT_DIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_2_tune_extract run
	cd $(TUNE_DIR) && FIX_CORNER=SS FIX_MODE=rate_a FIX_PLAN=$(TUNE_DIR)/SS_rate_a.plan \
		FIX_ODB=$(WORK_HOME)/routed.odb FIX_SPEF=$(RESULTS)/5_2_tune_before.spef FLOW_HOME=$(FLOW_HOME) \
		openroad -no_splash -threads 4 -exit $(PROJECT_DIR)/flow/eco_fix_plan.tcl > $(TUNE_DIR)/SS_rate_a.log 2>&1
	grep -h '^eco_fix_plan:' $(TUNE_DIR)/SS_rate_a.log
	$(ORFS) NUM_CORES=$(ROUTE_THREADS) TUNE_PLAN=$(TUNE_DIR)/SS_rate_a.plan RUN_SCRIPT=$(PROJECT_DIR)/flow/clock_tune.tcl RUN_LOG_NAME_STEM=5_2_tune run
	grep -h '^clock_tune:' $(WORK_HOME)/logs/asap7/steatite_ll/base/5_2_tune.log
	cp $(RESULTS)/5_2_tune.sdc $(WORK_HOME)/tuned.sdc
	cp $(RESULTS)/5_2_tune.odb $@

# ECO by flavour swaps on the routed database, against its extracted
# parasitics (flow/eco_extract.tcl writes them in a session of its own, then
# flow/eco_swap.tcl): no cell moves and no wire changes
$(STAMPS)/swap.hash: $(WORK_HOME)/routed.odb
$(eval $(call stage_hash,swap,$(STAMPS)/route.hash $(PROJECT_DIR)/flow/eco_extract.tcl $(PROJECT_DIR)/flow/eco_swap.tcl,$(BLOCK_DONT_USE_CELLS)))

$(WORK_HOME)/swapped.odb: $(STAMPS)/swap.hash
	cp $(WORK_HOME)/routed.odb $(RESULTS)/5_route.odb
	cp $(WORK_HOME)/routed.sdc $(RESULTS)/5_route.sdc
	$(ORFS) RUN_SCRIPT=$(PROJECT_DIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_extract run
	$(ORFS) RUN_SCRIPT=$(PROJECT_DIR)/flow/eco_swap.tcl RUN_LOG_NAME_STEM=5_4_swap run
	cp $(RESULTS)/5_4_swap.sdc $(WORK_HOME)/swapped.sdc
	cp $(RESULTS)/5_4_swap.odb $@

# Repair ECO on the swapped database: plans at SS in rate_a, then at FF in
# rate_a and scan_shift and at SS in scan_shift (hold from the scan inputs:
# run r17's one sign-off miss, -3.4 ps, was there), each in a session with
# one corner and one mode
# (flow/eco_fix_plan.tcl), against the parasitics that the swap stage
# extracted; then new cells placed beside their targets with every other
# cell locked, and the block routed again inside its guides
# (flow/eco_fix.tcl); then the flavour swap once more on the new wires'
# extraction (flow/eco_extract.tcl and flow/eco_swap.tcl, files 5_6_*).
FIX_DIR = $(WORK_HOME)/fix
# $(1) corner, $(2) mode, $(3) the SS plan, read by the FF sessions
fix_plan = cd $(FIX_DIR) && FIX_CORNER=$(1) FIX_MODE=$(2) FIX_PLAN=$(FIX_DIR)/$(1)_$(2).plan FIX_EARLY=$(3) \
	FIX_ODB=$(WORK_HOME)/swapped.odb FIX_SPEF=$(RESULTS)/5_4_swap_before.spef FLOW_HOME=$(FLOW_HOME) \
	openroad -no_splash -threads 4 -exit $(PROJECT_DIR)/flow/eco_fix_plan.tcl > $(FIX_DIR)/$(1)_$(2).log 2>&1
FIX_PLANS = $(FIX_DIR)/SS_rate_a.plan $(FIX_DIR)/FF_rate_a.plan $(FIX_DIR)/FF_scan_shift.plan $(FIX_DIR)/SS_scan_shift.plan

$(STAMPS)/fix.hash: $(WORK_HOME)/swapped.odb
$(eval $(call stage_hash,fix,$(STAMPS)/swap.hash $(PROJECT_DIR)/flow/eco_fix_plan.tcl $(PROJECT_DIR)/flow/eco_fix.tcl $(PROJECT_DIR)/flow/eco_route.tcl $(PROJECT_DIR)/scripts/clock/corner_libraries.tcl $(PROJECT_DIR)/flow/eco_extract.tcl $(PROJECT_DIR)/flow/eco_swap.tcl \
	$(PROJECT_DIR)/constraints/rate_a.sdc $(PROJECT_DIR)/constraints/scan_shift.sdc $(PROJECT_DIR)/constraints/common.tcl,$(BLOCK_DONT_USE_CELLS) $(ROUTE_THREADS)))

$(WORK_HOME)/fixed.odb: $(STAMPS)/fix.hash
	rm -rf $(FIX_DIR) && mkdir -p $(FIX_DIR)
	$(call fix_plan,SS,rate_a,)
	( $(call fix_plan,FF,rate_a,$(FIX_DIR)/SS_rate_a.plan) ) & first=$$!; \
	( $(call fix_plan,FF,scan_shift,$(FIX_DIR)/SS_rate_a.plan) ) & second=$$!; \
	( $(call fix_plan,SS,scan_shift,) ) & third=$$!; \
	wait $$first && wait $$second && wait $$third
	grep -h '^eco_fix_plan:' $(FIX_DIR)/*.log
	cp $(WORK_HOME)/swapped.odb $(RESULTS)/5_4_swap.odb
	cp $(WORK_HOME)/swapped.sdc $(RESULTS)/5_4_swap.sdc
	$(ORFS) NUM_CORES=$(ROUTE_THREADS) FIX_PLANS='$(FIX_PLANS)' RUN_SCRIPT=$(PROJECT_DIR)/flow/eco_fix.tcl RUN_LOG_NAME_STEM=5_5_fix run
	$(ORFS) SWAP_INPUT=5_5_fix SWAP_SPEF=5_6_reswap_before.spef RUN_SCRIPT=$(PROJECT_DIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_6_extract run
	$(ORFS) SWAP_INPUT=5_5_fix SWAP_SPEF=5_6_reswap_before.spef SWAP_OUTPUT=5_6_reswap RUN_SCRIPT=$(PROJECT_DIR)/flow/eco_swap.tcl RUN_LOG_NAME_STEM=5_6_reswap run
	cp $(RESULTS)/5_6_reswap.sdc $(WORK_HOME)/fixed.sdc
	cp $(RESULTS)/5_6_reswap.odb $@

# Touch-up on the fix stage's database: the fix stage plans before its route
# of the whole block, which moves what it planned from (run r19). The same
# plans again on the extraction of its wires, one corner and one mode a
# session, each session acting on its own plan in its own view and handing
# its database to the next (flow/eco_touchup_swap.tcl): first SS scan_shift,
# which moves the paths within the setup margin to SLVT (the asynchronous
# inputs' paths through the reset bypass, which no earlier stage times: run
# r21) and then mends hold; hold at FF in scan_shift and rate_a, after the
# faster cells; all three by slower flavours on each planned hold endpoint's
# path; then SS rate_a, which reads setup at those endpoints and reports its
# slow nets (left: run r20). No wire changes, so the
# flavour swap that follows reads the same extraction (files 5_7_*, 5_8_*).
TOUCHUP_DIR = $(WORK_HOME)/touchup
# $(1) corner, $(2) mode, $(3) input database, $(4) output database, $(5) plans read for setup,
# $(6) 1 to move the paths within the setup margin to SLVT first
touchup_swap = cd $(TOUCHUP_DIR) && TOUCHUP_CORNER=$(1) TOUCHUP_MODE=$(2) TOUCHUP_PLAN=$(TOUCHUP_DIR)/$(1)_$(2).plan TOUCHUP_SPEEDUP=$(6) \
	TOUCHUP_IN=$(3) TOUCHUP_OUT=$(4) TOUCHUP_SPEF=$(RESULTS)/5_6_reswap_before.spef TOUCHUP_SETUP_PLANS='$(5)' FLOW_HOME=$(FLOW_HOME) \
	openroad -no_splash -threads 8 -exit $(PROJECT_DIR)/flow/eco_touchup_swap.tcl > $(TOUCHUP_DIR)/$(1)_$(2).log 2>&1
TOUCHUP_HOLD_PLANS = $(TOUCHUP_DIR)/FF_scan_shift.plan $(TOUCHUP_DIR)/FF_rate_a.plan $(TOUCHUP_DIR)/SS_scan_shift.plan

$(STAMPS)/touchup.hash: $(WORK_HOME)/fixed.odb
$(eval $(call stage_hash,touchup,$(STAMPS)/fix.hash $(PROJECT_DIR)/flow/eco_fix_plan.tcl $(PROJECT_DIR)/flow/eco_touchup_swap.tcl $(PROJECT_DIR)/scripts/clock/corner_libraries.tcl $(PROJECT_DIR)/flow/eco_swap.tcl \
	$(PROJECT_DIR)/constraints/rate_a.sdc $(PROJECT_DIR)/constraints/scan_shift.sdc $(PROJECT_DIR)/constraints/common.tcl,$(BLOCK_DONT_USE_CELLS)))

$(WORK_HOME)/touched.odb: $(STAMPS)/touchup.hash
	rm -rf $(TOUCHUP_DIR) && mkdir -p $(TOUCHUP_DIR)
	$(call touchup_swap,SS,scan_shift,$(WORK_HOME)/fixed.odb,$(TOUCHUP_DIR)/1.odb,,1)
	$(call touchup_swap,FF,scan_shift,$(TOUCHUP_DIR)/1.odb,$(TOUCHUP_DIR)/2.odb,)
	$(call touchup_swap,FF,rate_a,$(TOUCHUP_DIR)/2.odb,$(TOUCHUP_DIR)/3.odb,)
	$(call touchup_swap,SS,rate_a,$(TOUCHUP_DIR)/3.odb,$(TOUCHUP_DIR)/4.odb,$(TOUCHUP_HOLD_PLANS))
	grep -h '^eco_fix_plan:\|^eco_touchup_swap:' $(TOUCHUP_DIR)/*.log
	cp $(TOUCHUP_DIR)/4.odb $(RESULTS)/5_7_touchup.odb
	cp $(WORK_HOME)/fixed.sdc $(RESULTS)/5_7_touchup.sdc
	$(ORFS) SWAP_INPUT=5_7_touchup SWAP_SPEF=5_6_reswap_before.spef SWAP_OUTPUT=5_8_reswap RUN_SCRIPT=$(PROJECT_DIR)/flow/eco_swap.tcl RUN_LOG_NAME_STEM=5_8_reswap run
	cp $(RESULTS)/5_8_reswap.sdc $(WORK_HOME)/touched.sdc
	cp $(RESULTS)/5_8_reswap.odb $@

# Final report, netlist and GDS, from the touched-up database, after nets
# named like instances are renamed (flow/final_names.tcl)
$(STAMPS)/final.hash: $(WORK_HOME)/touched.odb
$(eval $(call stage_hash,final,$(STAMPS)/touchup.hash $(PROJECT_DIR)/flow/final_names.tcl,$(BLOCK_DONT_USE_CELLS)))

$(WORK_HOME)/final.odb: $(STAMPS)/final.hash
	cp $(WORK_HOME)/touched.odb $(RESULTS)/5_route.odb
	cp $(WORK_HOME)/touched.sdc $(RESULTS)/5_route.sdc
	$(ORFS) RUN_SCRIPT=$(PROJECT_DIR)/flow/final_names.tcl RUN_LOG_NAME_STEM=5_4_final_names run
	$(ORFS) do-finish do-gds
	cp $(RESULTS)/6_final.odb $@

# ECO: setup and hold repair against extracted parasitics under the flow SDC,
# then hold repair in scan_shift with that mode's SDC, each followed by routing
# of what it touched (flow/eco.tcl), on a copy of the routed database in a
# work folder of its own. It is not part of the final database: on run r13 its
# setup repair stopped with RSZ-0074 on a net whose global route it could not
# rebuild. The final database takes the flavour-swap stage above instead.
ECO_HOME = $(WORK_HOME)-eco

.PHONY: eco
eco: $(ECO_HOME)/eco.odb

$(STAMPS)/eco.hash: $(WORK_HOME)/routed.odb
$(eval $(call stage_hash,eco,$(STAMPS)/route.hash $(PROJECT_DIR)/flow/eco.tcl $(PROJECT_DIR)/constraints/scan_shift.sdc $(PROJECT_DIR)/constraints/common.tcl,$(BLOCK_DONT_USE_CELLS) $(ROUTE_THREADS)))

ECO_RUN = cd $(ECO_HOME) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk WORK_HOME=$(ECO_HOME) \
	VERILOG_FILES='$(VERILOG_FILES)' SDC_FILE=$(SDC_FILE) \
	DONT_USE_CELLS='$(BLOCK_DONT_USE_CELLS)' NUM_CORES=$(ROUTE_THREADS) \
	RUN_SCRIPT=$(PROJECT_DIR)/flow/eco.tcl

$(ECO_HOME)/eco.odb: $(STAMPS)/eco.hash
	mkdir -p $(ECO_HOME)/results/asap7/steatite_ll/base
	cp $(WORK_HOME)/routed.odb $(ECO_HOME)/results/asap7/steatite_ll/base/5_route.odb
	cp $(WORK_HOME)/routed.sdc $(ECO_HOME)/results/asap7/steatite_ll/base/5_route.sdc
	$(ECO_RUN) ECO_MODE=flow RUN_LOG_NAME_STEM=5_4_eco run
	$(ECO_RUN) ECO_MODE=scan_shift RUN_LOG_NAME_STEM=5_5_eco_shift run
	cp $(ECO_HOME)/results/asap7/steatite_ll/base/5_4_eco.sdc $(ECO_HOME)/eco.sdc
	cp $(ECO_HOME)/results/asap7/steatite_ll/base/5_5_eco_shift.odb $@

# Hand-off views for chip integration, from the database and GDS that sign-off
# reads. The sessions run in a work folder of their own under ORFS, which names
# each corner's libraries. Every Liberty model is written in a session with one
# corner and one mode alone, since with several corners loaded the fast model
# takes the slow clock-to-output delays.
HANDOFF_DIR     ?= $(PROJECT_DIR)/build/handoff
HANDOFF_WORK     = $(HANDOFF_DIR)/work
HANDOFF_THREADS  = 4
HANDOFF_MODES    = rate_a rate_b scan_shift
HANDOFF_CORNERS  = SS TT FF
HANDOFF_SCRIPTS  = $(PROJECT_DIR)/scripts/handoff
signoff_file = $(PROJECT_DIR)/$(shell python3 -c 'import sys, tomllib; print(tomllib.load(open(sys.argv[1], "rb"))["files"][sys.argv[2]])' $(PROJECT_DIR)/signoff/steatite_ll.toml $(1))
HANDOFF_ODB := $(call signoff_file,odb)
HANDOFF_GDS := $(call signoff_file,gds)

HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/steatite_ll, .gds .v _pg.v .lef _pins.txt _typical.spef \
	$(HANDOFF_MODES:%=_%.sdc) $(HANDOFF_CORNERS:%=_%.lib) \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_MODES:%=_$(corner)_%.lib)))

# $(1) settings for the session, $(2) script, $(3) log name
handoff_run = mkdir -p $(HANDOFF_WORK) && cd $(HANDOFF_WORK) && \
	HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_LIBERTY=$(HANDOFF_LIBERTY) $(1) \
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk WORK_HOME=$(HANDOFF_WORK) NUM_CORES=1 \
	RUN_SCRIPT=$(HANDOFF_SCRIPTS)/$(2).tcl RUN_LOG_NAME_STEM=$(3) run

.PHONY: handoff handoff-views handoff-case handoff-check-one
handoff: $(WORK_HOME)/final.odb
	$(MAKE) --no-print-directory -j$(HANDOFF_THREADS) handoff-views HANDOFF_DIR=$(abspath $(HANDOFF_DIR))

# Checks: every view read back, each mode's SDC timed on the netlist at TT
# against the committed SDC on the database, and the views compared with each
# other and with the sign-off files
handoff-views: $(HANDOFF_VIEWS) $(HANDOFF_MODES:%=$(HANDOFF_WORK)/check_%.done)
	python3 $(HANDOFF_SCRIPTS)/check_views.py --dir $(HANDOFF_DIR) --odb-gds $(HANDOFF_GDS) \
		--final-netlist $(dir $(HANDOFF_ODB))6_final.v --modes $(HANDOFF_MODES) --corners $(HANDOFF_CORNERS)

# $(1) mode
handoff_check = $(call handoff_run,HANDOFF_CORNER=TT HANDOFF_MODE=$(1) HANDOFF_CREDITS=$(HANDOFF_WORK)/$(1)_credits.tsv \
	HANDOFF_FLAT_SLACKS=$(HANDOFF_WORK)/$(1)_flat_slacks.tsv HANDOFF_SLACKS=$(HANDOFF_WORK)/$(1)_slacks.tsv,check,check_$(1))

HANDOFF_CHECK = $(addprefix $(HANDOFF_SCRIPTS)/,check.tcl libraries.tcl slacks.tcl) $(HANDOFF_WORK)/liberty.done
$(HANDOFF_WORK)/check_%.done: $(HANDOFF_VIEWS) $(HANDOFF_WORK)/%_flat_slacks.tsv $(HANDOFF_WORK)/%_credits.tsv $(HANDOFF_CHECK)
	rm -f $@
	$(call handoff_check,$*)
	touch $@

# The view checks must reject a clock left on an inner pin, a model without
# the link ports' arcs, an unannotated net, a lost crossing exception and a
# flop without its clock. The second case runs one check on faulted views
# through handoff-check-one.
handoff-case: $(HANDOFF_VIEWS) $(HANDOFF_MODES:%=$(HANDOFF_WORK)/%_flat_slacks.tsv) $(HANDOFF_CHECK)
	$(PROJECT_DIR)/tests/cases/handoff_views_fault.sh $(HANDOFF_DIR) $(HANDOFF_GDS) $(dir $(HANDOFF_ODB))6_final.v
	$(PROJECT_DIR)/tests/cases/handoff_check_fault.sh $(HANDOFF_DIR) $(HANDOFF_DIR)/case

handoff-check-one:
	$(call handoff_check,$(HANDOFF_MODE))

$(HANDOFF_DIR)/steatite_ll.gds: $(HANDOFF_GDS)
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/steatite_ll_typical.spef: $(HANDOFF_ODB) $(HANDOFF_SCRIPTS)/extract.tcl
	$(call handoff_run,HANDOFF_SPEF=$@,extract,extract) || { rm -f $@; exit 1; }

HANDOFF_PHYSICAL = $(addprefix $(HANDOFF_DIR)/steatite_ll,.lef .v _pg.v _pins.txt)
$(HANDOFF_PHYSICAL) &: $(HANDOFF_ODB) $(HANDOFF_SCRIPTS)/physical.tcl
	$(call handoff_run,,physical,physical) || { rm -f $(HANDOFF_PHYSICAL); exit 1; }

# The kit's sequential Liberty with the ICG clock arc made unconditional, for
# every timing session (see icg_liberty.py). The copies stay in the work folder.
HANDOFF_LIBERTY = $(HANDOFF_WORK)/liberty
$(HANDOFF_WORK)/liberty.done: $(HANDOFF_SCRIPTS)/icg_liberty.py
	python3 $< $(HANDOFF_LIBERTY) $(wildcard $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_SEQ_*VT_*_nldm_*.lib)
	touch $@

# Each mode's SDC is written flat at TT, then its clocks are moved to the pins.
# The flat session also lists the crossings that folding would merge, and the
# endpoint slacks and reconvergence credits that the check compares with. The
# model's copy has no driving cell, which would count into every arc.
HANDOFF_LOAD = $(addprefix $(HANDOFF_SCRIPTS)/,load.tcl libraries.tcl) $(HANDOFF_WORK)/liberty.done \
	$(HANDOFF_DIR)/steatite_ll_typical.spef
$(HANDOFF_WORK)/%_flat.sdc $(HANDOFF_WORK)/%_crossings.tsv $(HANDOFF_WORK)/%_flat_slacks.tsv $(HANDOFF_WORK)/%_credits.tsv: \
		$(PROJECT_DIR)/constraints/%.sdc $(PROJECT_DIR)/constraints/common.tcl \
		$(HANDOFF_SCRIPTS)/constraints.tcl $(HANDOFF_SCRIPTS)/slacks.tcl $(HANDOFF_LOAD)
	$(call handoff_run,HANDOFF_CORNER=TT HANDOFF_MODE=$* HANDOFF_FLAT_SDC=$(HANDOFF_WORK)/$*_flat.sdc \
		HANDOFF_CROSSINGS=$(HANDOFF_WORK)/$*_crossings.tsv HANDOFF_FLAT_SLACKS=$(HANDOFF_WORK)/$*_flat_slacks.tsv \
		HANDOFF_CREDITS=$(HANDOFF_WORK)/$*_credits.tsv HANDOFF_SPEF=$(HANDOFF_DIR)/steatite_ll_typical.spef,constraints,constraints_$*) \
		|| { rm -f $(addprefix $(HANDOFF_WORK)/$*,_flat.sdc _crossings.tsv _flat_slacks.tsv _credits.tsv); exit 1; }

.SECONDARY: $(foreach mode,$(HANDOFF_MODES),$(addprefix $(HANDOFF_WORK)/$(mode),_flat.sdc _crossings.tsv _flat_slacks.tsv _credits.tsv))
$(HANDOFF_DIR)/steatite_ll_%.sdc: $(HANDOFF_WORK)/%_flat.sdc $(HANDOFF_WORK)/%_crossings.tsv $(HANDOFF_SCRIPTS)/fold_clocks.py
	python3 $(HANDOFF_SCRIPTS)/fold_clocks.py $< $@ --crossings $(HANDOFF_WORK)/$*_crossings.tsv \
		--title "Steatite-LL, $*, clocks at the block's pins: generated by make handoff from constraints/$*.sdc"

$(HANDOFF_WORK)/%_model.sdc: $(HANDOFF_WORK)/%_flat.sdc $(HANDOFF_WORK)/%_crossings.tsv $(HANDOFF_SCRIPTS)/fold_clocks.py
	python3 $(HANDOFF_SCRIPTS)/fold_clocks.py $< $@ --crossings $(HANDOFF_WORK)/$*_crossings.tsv --no-driving-cell \
		--title "Steatite-LL, $*, for the timing models: generated by make handoff"

# $(1) corner, $(2) mode
define handoff_model
$(HANDOFF_DIR)/steatite_ll_$(1)_$(2).lib: $(HANDOFF_WORK)/$(2)_model.sdc $(HANDOFF_SCRIPTS)/timing_model.tcl $(HANDOFF_LOAD)
	$$(call handoff_run,HANDOFF_CORNER=$(1) HANDOFF_MODE=$(2) HANDOFF_MODEL_SDC=$$< HANDOFF_LIB=$$@ HANDOFF_SPEF=$(HANDOFF_DIR)/steatite_ll_typical.spef,timing_model,model_$(1)_$(2)) \
		|| { rm -f $$@; exit 1; }
endef
$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_model,$(corner),$(mode)))))

define handoff_merge
$(HANDOFF_DIR)/steatite_ll_$(1).lib: $(HANDOFF_MODES:%=$(HANDOFF_DIR)/steatite_ll_$(1)_%.lib) $(HANDOFF_SCRIPTS)/merge_liberty.py
	python3 $(HANDOFF_SCRIPTS)/merge_liberty.py $$@ --library steatite_ll_$(1) \
		$(foreach mode,$(HANDOFF_MODES),--mode $(mode) $(HANDOFF_DIR)/steatite_ll_$(1)_$(mode).lib)
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_merge,$(corner))))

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
