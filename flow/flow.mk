# Medellin-GE implementation flow

FLOW_WORK ?= build/flow
FLOW_VARIANT ?= base
FLOW_THREADS ?= 8
FLOW_DESIGN_JSON ?= $(CURDIR)/design.json
FLOW_LANES ?= 2
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

FLOW_RESULTS = $(FLOW_WORK)/results/asap7/medellin_ge/$(FLOW_VARIANT)
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/medellin_ge/$(FLOW_VARIANT)
FLOW_LOGS = $(FLOW_WORK)/logs/asap7/medellin_ge/$(FLOW_VARIANT)
FLOW_STAMPS = $(FLOW_WORK)/stamps/$(FLOW_VARIANT)

FLOW_SETTINGS = DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  DESIGN_JSON=$(FLOW_DESIGN_JSON) \
  WORK_HOME=$(abspath $(FLOW_WORK)) \
  FLOW_VARIANT=$(FLOW_VARIANT) \
  VERILOG_TOP_PARAMS='LANES $(FLOW_LANES)' \
  DONT_USE_CELLS='$(FLOW_DONT_USE)'
# Run ORFS steps one after another, also under make -j, since each needs the one before
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile $(FLOW_SETTINGS) NUM_CORES=$(FLOW_THREADS)
OPENROAD = openroad -no_init -exit -threads $(FLOW_THREADS)

FLOW_RTL = $(shell flow/design_files.py $(FLOW_DESIGN_JSON))

# Stage inputs, hashed by content. Synthesis takes the RTL files that design.json lists, in their
# order, but not the file itself, whose bench settings don't reach the layout.
SYNTH_INPUTS = $(FLOW_RTL) flow/synth.mk flow/design_files.py constraints/func.sdc
FLOORPLAN_INPUTS = flow/synth.mk flow/config.mk flow/setup.tcl flow/floorplan.tcl flow/macros.tcl \
  flow/pins.tcl flow/pdn.tcl constraints/func.sdc
GLOBAL_PLACE_INPUTS = flow/config.mk flow/setup.tcl flow/scan_swap.tcl flow/scan_stitch.tcl \
  flow/global_place_post.tcl flow/place_ports.tcl
PLACE_INPUTS = flow/config.mk flow/place.tcl
CTS_INPUTS = flow/config.mk flow/cts.tcl flow/cts_post.tcl flow/clock_balance.tcl flow/hold_cells.tcl \
  constraints/func.sdc
ROUTE_INPUTS = flow/config.mk flow/route.tcl flow/hold_cells.tcl
FINAL_INPUTS = flow/config.mk flow/route.tcl flow/hold_cells.tcl flow/final.tcl

.PHONY: synth floorplan global-place place cts route final
.PHONY: ci-flow floorplan-check flow-check flow-early flow-bumps flow-timing flow-picture flow-clean-stamps FORCE
.PHONY: flow-stage-timing flow-route-picture flow-margin-timing flow-route-repair-test

synth: $(FLOW_STAMPS)/synth.done
floorplan: $(FLOW_STAMPS)/floorplan.done
global-place: $(FLOW_STAMPS)/global_place.done
place: $(FLOW_STAMPS)/place.done
cts: $(FLOW_STAMPS)/cts.done
route: $(FLOW_STAMPS)/route.done
final: $(FLOW_STAMPS)/final.done

# Write a stage's input hash, and touch it only when the content changes. The hash takes in
# the previous stage's, once that stage is done, and no path of the checkout.
# $(1) stage, $(2) input files, $(3) previous stage, $(4) settings of the stage, if any
define flow_hash
$(FLOW_STAMPS)/$(1).hash: FORCE $(if $(3),$(FLOW_STAMPS)/$(3).done)
	@mkdir -p $$(@D)
	@{ echo "$(FLOW_SETTINGS)"; $(if $(4),echo "$(4)";) $(if $(3),cat $(FLOW_STAMPS)/$(3).hash;) sha256sum $(2); } \
	  | sed 's|$(CURDIR)/||g' | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "flow: $(1) inputs changed"; fi
endef

$(eval $(call flow_hash,synth,$(SYNTH_INPUTS),))
$(eval $(call flow_hash,floorplan,$(FLOORPLAN_INPUTS),synth))
$(eval $(call flow_hash,global_place,$(GLOBAL_PLACE_INPUTS),floorplan))
$(eval $(call flow_hash,place,$(PLACE_INPUTS),global_place))
$(eval $(call flow_hash,cts,$(CTS_INPUTS),place))
$(eval $(call flow_hash,route,$(ROUTE_INPUTS),cts))
$(eval $(call flow_hash,final,$(FINAL_INPUTS),route))

# Write ORFS variables, as the flow sees them, into a shell file of exports; $(1) the file, $(2) the
# variables, $(3) settings of the flow beside the project's, if any. Fail unless each one holds a path,
# and replace the file only when its content changes, so that a new flow setting does not remake what
# reads it.
define orfs_exports
	@mkdir -p $(dir $(1))
	$(MAKE) -s --no-print-directory -f $(FLOW_HOME)/Makefile $(FLOW_SETTINGS) $(3) $(addprefix print-,$(2)) \
	  | sed -n 's/^\([A-Z_]*\): *\(.*\)$$/export \1="\2"/p' > $(1).tmp
	test `grep -c '="/' $(1).tmp` -eq $(words $(2))
	if cmp -s $(1).tmp $(1); then rm $(1).tmp; else mv $(1).tmp $(1); fi
endef

# Stages
$(FLOW_STAMPS)/synth.done: $(FLOW_STAMPS)/synth.hash
	@echo "flow: synthesis"
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	touch $@

$(FLOW_STAMPS)/floorplan.done: $(FLOW_STAMPS)/floorplan.hash $(FLOW_STAMPS)/synth.done
	@echo "flow: floorplan, macros, taps, power grid"
	$(ORFS) do-floorplan
	touch $@

$(FLOW_STAMPS)/global_place.done: $(FLOW_STAMPS)/global_place.hash $(FLOW_STAMPS)/floorplan.done
	@echo "flow: global placement and scan stitching"
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

$(FLOW_STAMPS)/place.done: $(FLOW_STAMPS)/place.hash $(FLOW_STAMPS)/global_place.done
	@echo "flow: repair and detailed placement"
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	touch $@

$(FLOW_STAMPS)/cts.done: $(FLOW_STAMPS)/cts.hash $(FLOW_STAMPS)/place.done
	@echo "flow: clock tree"
	$(ORFS) do-cts
	touch $@

$(FLOW_STAMPS)/route.done: $(FLOW_STAMPS)/route.hash $(FLOW_STAMPS)/cts.done
	@echo "flow: routing"
	$(ORFS) do-route
	touch $@

# Repair of a routed block, for the ECO: the hold endpoints of each corner in a session of its own,
# then the repair and a detailed route of the changed block. The start is named from the variant's
# results folder, as the flow's loader reads it.
REPAIR_START ?= 5_3_fillcell.odb
REPAIR_START_SDC ?= 5_1_grt.sdc
REPAIR_SDC ?= $(CURDIR)/constraints/func.sdc
REPAIR_SETUP_MARGIN_PS ?= 10
REPAIR_HOLD_MARGIN_PS ?= 3
# Delay at which each hold buffer (BUFx2_ASAP7_75t_R) is counted when a listed endpoint gets a chain
# of them: the least that one added in a chain at FF on the ECO of 41e8d10's base (12.4 ps). There,
# one buffer each left three scan-enable pins listed at -32.3, -30.1 and -15.4 ps at FF at -18.5,
# -15.7 and -1.5 ps after the reroute, and one more each left -7.0 ps at FF (runs/signoff-tenth.rst).
REPAIR_HOLD_BUFFER_PS ?= 12
# Slew is repaired on the extraction of the start, ahead of a detailed route that reroutes the
# changed block. In the first ECO two data pins met the 10% margin's 112.5 ps before the reroute
# and read 125.4 and 127.8 ps after it (up to 13.6% more, runs/eco-first.rst), so the margin is 20%.
# The margin does not reach the nets that the repair itself makes: the extraction has no parasitics
# for them, the timer takes wire-load models (EST-0027), and one such net read 131.8 ps routed
# (runs/signoff-fourth.rst). The ECO's threshold swaps after the route mend such nets.
REPAIR_SLEW_MARGIN ?= 20
# A second pass of slew and setup repair on global-route parasitics before the detailed route (1),
# or none (0)
REPAIR_GRT_PASS ?= 0
# Clock nets slower than this at a load get wires of double spacing (none if empty)
REPAIR_CLOCK_NDR_PS ?=
REPAIR_GUIDES ?= all
REPAIR_WIRES ?= all
# Slew and load repair on (1) or off (0), and the stem of the listing sessions' files
REPAIR_DESIGN ?= 1
REPAIR_LIST_STEM ?= repair
REPAIR_SETTINGS = REPAIR_START=$(REPAIR_START) REPAIR_START_SDC=$(REPAIR_START_SDC) \
  REPAIR_SDC='$(REPAIR_SDC)' REPAIR_HOLD_MARGIN_PS=$(REPAIR_HOLD_MARGIN_PS) REPAIR_HOLD_CELL=BUFx2_ASAP7_75t_R \
  REPAIR_HOLD_BUFFER_PS=$(REPAIR_HOLD_BUFFER_PS) \
  REPAIR_LIST_CORNERS='fast slow' REPAIR_DESIGN=$(REPAIR_DESIGN) REPAIR_SLEW_MARGIN=$(REPAIR_SLEW_MARGIN) REPAIR_SETUP=1 \
  REPAIR_SETUP_MARGIN_PS=$(REPAIR_SETUP_MARGIN_PS) REPAIR_HOLD_LIMIT=0 REPAIR_GUIDES=$(REPAIR_GUIDES) \
  REPAIR_GRT_PASS=$(REPAIR_GRT_PASS) \
  REPAIR_WIRES=$(REPAIR_WIRES) REPAIR_CLOCK_NDR_PS=$(REPAIR_CLOCK_NDR_PS) REPAIR_LIST_STEM=$(REPAIR_LIST_STEM)
REPAIR_RUN = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_repair.tcl $(REPAIR_SETTINGS)

$(FLOW_STAMPS)/final.done: $(FLOW_STAMPS)/final.hash $(FLOW_STAMPS)/route.done
	@echo "flow: final views and GDS"
	$(ORFS) do-finish do-gds
	touch $@

# Production-stepping ECO: the routed repair with the ECO's margins, on a copy of the base's final
# database in a variant of its own, then the final step and the GDS there
ECO_VARIANT = eco
# Wires that the ECO clears: all of them. With its changed nets routed alone (ECO_WIRES = changed)
# the route was clean and changed 2,712 nets in all, but one scan-in pin of lane 1 went from +26.1 ps
# of hold at FF in the start to -0.3 ps: its hold cell's rerouted nets took 8.5 ps off the data, and
# the clock net rerouted at double spacing put the capture edge 5.2 ps later. The hold listing reads
# the start, so it cannot see either (runs/eco-swap.rst). The second hold round below mended that
# pin, but the spaced clock net, rerouted among kept wires, came out 12 um longer with 70 more vias
# and read 138.7 ps at a leaf buffer (runs/eco-hold-round.rst).
ECO_WIRES ?= all
# Hold endpoints listed on the start, at each corner with the ECO's margins: those under this slack
# get a buffer. At 3 ps, one endpoint listed at 3 ps or more read -2.1 ps at FF after the full
# reroute (runs/signoff-seventh.rst).
ECO_HOLD_MARGIN_PS ?= 10
ECO_FLOW_RESULTS = $(FLOW_WORK)/results/asap7/medellin_ge/$(ECO_VARIANT)
ECO_FLOW_LOGS = $(FLOW_WORK)/logs/asap7/medellin_ge/$(ECO_VARIANT)
ECO_INPUTS = flow/flow.mk flow/config.mk flow/route.tcl flow/hold_cells.tcl flow/route_repair.tcl flow/final.tcl \
  scripts/wire_pieces.tcl \
  constraints/func.sdc eco/margins.sdc eco/slew_swap.tcl
ECO_STEP = $(MAKE) --no-print-directory FLOW_VARIANT=$(ECO_VARIANT) REPAIR_START=eco_start.odb \
  REPAIR_START_SDC=eco_start.sdc REPAIR_SDC='$(CURDIR)/constraints/func.sdc $(CURDIR)/eco/margins.sdc' \
  REPAIR_SETUP_MARGIN_PS=5 REPAIR_HOLD_MARGIN_PS=$(ECO_HOLD_MARGIN_PS) REPAIR_CLOCK_NDR_PS=110 \
  REPAIR_WIRES=$(ECO_WIRES) REPAIR_GRT_PASS=1 --eval
ECO_LIST = $(ECO_STEP) 'eco-step: ; $$(REPAIR_RUN) REPAIR_STEP=list CORNERS=$$(ECO_CORNER) \
  RUN_LOG_NAME_STEM=5_4_repair_list_$$(ECO_CORNER)' eco-step ECO_CORNER=
ECO_APPLY = $(ECO_STEP) 'eco-step: ; $$(REPAIR_RUN) REPAIR_STEP=apply \
  REPAIR_OUT=$$(abspath $$(FLOW_RESULTS))/5_4_repair.odb RUN_LOG_NAME_STEM=5_4_repair' eco-step
# Second hold round, on the routed repair: the listing reads the start, so it cannot see what the
# repair and the route do to hold (runs/eco-swap.rst). Each corner's hold endpoints are listed again,
# alone in a session, on the extraction of the routed repair; if any is listed, each gets a chain of
# buffers on its pin, counted as in the first round, with setup repaired as in the first round and
# no slew repair, and only the nets that changed are routed. The clock nets keep the first round's rule and wires.
# It is on (ECO_HOLD_ROUND = 1). Without it, on the base of fafa09c, the first round's slew repair
# took six of a flop's ten loads onto a buffer, its clock-to-output fell by 11 ps and an endpoint
# listed at 10.7 ps read -4.8 ps at FF; two scan-enable pins listed at -16.8 and -15.3 ps kept -2.7
# and -1.6 ps after their one buffer (runs/signoff-eighth.rst). With the changed nets routed alone in
# the first round too, the round mended a scan-in pin, but that ECO failed sign-off on a spaced clock
# net (runs/eco-hold-round.rst).
ECO_HOLD_ROUND ?= 1
ECO_HOLD_SETTINGS = REPAIR_START=5_4_repair.odb REPAIR_LIST_STEM=hold_round REPAIR_DESIGN=0 REPAIR_GRT_PASS=0 \
  REPAIR_WIRES=changed REPAIR_CLOCK_NDR_PS=
ECO_HOLD_LIST = $(ECO_STEP) 'eco-step: ; $$(REPAIR_RUN) REPAIR_STEP=list CORNERS=$$(ECO_CORNER) \
  RUN_LOG_NAME_STEM=5_4_hold_list_$$(ECO_CORNER)' eco-step $(ECO_HOLD_SETTINGS) ECO_CORNER=
ECO_HOLD_APPLY = $(ECO_STEP) 'eco-step: ; $$(REPAIR_RUN) REPAIR_STEP=apply \
  REPAIR_OUT=$$(abspath $$(FLOW_RESULTS))/5_4_hold.odb RUN_LOG_NAME_STEM=5_4_hold' eco-step $(ECO_HOLD_SETTINGS)
# Threshold swaps on the repaired and routed block, for the data nets that the repair left over
# the transition limit (eco/slew_swap.tcl): the swaps chosen at the slow corner, made on the routed
# repair in a session without extraction, then their hold at the fast corner alone. The ECO's final steps take the SLVT flavour's views as well.
ECO_VT = LVT RVT SLVT
ECO_SWAP_LIMIT_PS = 125
ECO_SWAP_TARGET_PS = 122
# Setup slack at SS that the swaps reach: after the route, one endpoint read -1.4 ps in the step's
# own extraction and in sign-off's on the base of fafa09c (runs/signoff-eighth.rst)
ECO_SWAP_SETUP_MARGIN_PS = 3
ECO_SWAP = $(ECO_STEP) 'eco-step: ; $$(ORFS) run RUN_SCRIPT=$(CURDIR)/eco/slew_swap.tcl ASAP7_USE_VT="$(ECO_VT)" \
  SWAP_START=5_4_hold.odb SWAP_START_SDC=5_route.sdc SWAP_OUT=5_route.odb SWAP_LIMIT_PS=$(ECO_SWAP_LIMIT_PS) \
  SWAP_TARGET_PS=$(ECO_SWAP_TARGET_PS) SWAP_SETUP_MARGIN_PS=$(ECO_SWAP_SETUP_MARGIN_PS) SWAP_SDC="$$(REPAIR_SDC)" SWAP_STEP=$$(SWAP_STEP) CORNERS=$$(SWAP_CORNER) \
  RUN_LOG_NAME_STEM=5_5_slew_swap_$$(SWAP_STEP)' eco-step

$(eval $(call flow_hash,eco,$(ECO_INPUTS),final,ECO_WIRES=$(ECO_WIRES) ECO_HOLD_ROUND=$(ECO_HOLD_ROUND) \
  ECO_HOLD_MARGIN_PS=$(ECO_HOLD_MARGIN_PS)))

.PHONY: eco
eco: $(FLOW_STAMPS)/eco.done

$(FLOW_STAMPS)/eco.done: $(FLOW_STAMPS)/eco.hash $(FLOW_STAMPS)/final.done
	@echo "flow: production-stepping ECO on the base's final database"
	rm -rf $(ECO_FLOW_RESULTS) $(ECO_FLOW_LOGS)
	mkdir -p $(ECO_FLOW_RESULTS)
	cp $(FLOW_RESULTS)/6_final.odb $(ECO_FLOW_RESULTS)/eco_start.odb
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_FLOW_RESULTS)/eco_start.sdc
	cp $(FLOW_RESULTS)/5_route.sdc $(ECO_FLOW_RESULTS)/5_route.sdc
	for corner in fast slow; do $(ECO_LIST)$$corner || exit 1; done
	$(ECO_APPLY)
	grep -q "^repair: done" $(ECO_FLOW_LOGS)/5_4_repair.log
ifeq ($(ECO_HOLD_ROUND),1)
	for corner in fast slow; do $(ECO_HOLD_LIST)$$corner || exit 1; done
	test -f $(ECO_FLOW_RESULTS)/hold_round_hold_fast.txt && test -f $(ECO_FLOW_RESULTS)/hold_round_hold_slow.txt
	if cat $(ECO_FLOW_RESULTS)/hold_round_hold_fast.txt $(ECO_FLOW_RESULTS)/hold_round_hold_slow.txt | grep -q .; then \
	  $(ECO_HOLD_APPLY) && grep -q "^repair: done" $(ECO_FLOW_LOGS)/5_4_hold.log; \
	else \
	  echo "flow: no hold endpoint under $(ECO_HOLD_MARGIN_PS) ps on the routed repair, so no second round"; \
	  cp $(ECO_FLOW_RESULTS)/5_4_repair.odb $(ECO_FLOW_RESULTS)/5_4_hold.odb; \
	fi
else
	@echo "flow: no second hold round (ECO_HOLD_ROUND = $(ECO_HOLD_ROUND))"
	cp $(ECO_FLOW_RESULTS)/5_4_repair.odb $(ECO_FLOW_RESULTS)/5_4_hold.odb
endif
	$(ECO_SWAP) SWAP_STEP=apply SWAP_CORNER=slow
	grep -q "^swap: done" $(ECO_FLOW_LOGS)/5_5_slew_swap_apply.log
	$(ECO_SWAP) SWAP_STEP=write SWAP_CORNER=slow
	grep -q "^swap: written" $(ECO_FLOW_LOGS)/5_5_slew_swap_write.log
	$(ECO_SWAP) SWAP_STEP=check SWAP_CORNER=fast
	grep -q "^swap: hold check PASS" $(ECO_FLOW_LOGS)/5_5_slew_swap_check.log
	$(ECO_STEP) 'eco-step: ; $$(ORFS) do-finish do-gds ASAP7_USE_VT="$(ECO_VT)"' eco-step
	touch $@

# Checks run in CI
flow-check: global-place
	@echo "flow: constraint, macro and supply check after global placement"
	DB=$(FLOW_RESULTS)/3_3_place_gp.odb SDC=constraints/func.sdc \
	  $(OPENROAD) -log $(FLOW_LOGS)/check_global_place.log scripts/check_global_place.tcl

flow-early: global-place
	@echo "flow: signoff --early on the placed database"
	signoff run signoff/medellin_ge.toml --early $(FLOW_RESULTS)/3_3_place_gp.odb --out build/signoff-early

floorplan-check: global-place
	@echo "flow: floorplan and scan targets"
	DB=$(FLOW_RESULTS)/3_3_place_gp.odb SYNTH_DB=$(FLOW_RESULTS)/1_synth.odb CONFIG=flow/config.mk \
	  $(OPENROAD) -log $(FLOW_LOGS)/check_floorplan.log scripts/check_floorplan.tcl

ci-flow: flow-check flow-early floorplan-check

flow-clean-stamps:
	rm -rf $(FLOW_STAMPS)

# Supply feed points for sign-off, from the floorplan's grid
flow-bumps: floorplan
	DB=$(FLOW_RESULTS)/2_floorplan.odb OUT=signoff/medellin_ge.bumps.toml \
	  $(OPENROAD) -log $(FLOW_LOGS)/bump_sources.log scripts/bump_sources.tcl

# Placed timing, grouped by unit
flow-timing: place
	DB=$(FLOW_RESULTS)/3_place.odb SDC=constraints/func.sdc \
	  $(OPENROAD) -log $(FLOW_LOGS)/place_timing.log scripts/place_timing.tcl

# Picture of the placed design, drawn by KLayout
flow-picture: place
	@echo "flow: layout picture of the placed design"
	DB=$(FLOW_RESULTS)/3_place.odb DEF=$(FLOW_RESULTS)/3_place.def $(OPENROAD) scripts/write_def.tcl
	klayout -zz -r scripts/layout_picture.py -rd def_file=$(FLOW_RESULTS)/3_place.def \
	  -rd png_file=$(FLOW_REPORTS)/3_place.png

# Timing and cell counts of a stage's database, with its own kind of parasitics. Both corners
# are loaded together as in the flow's repair, unless FLOW_CORNERS names one.
FLOW_STAGE ?= 4_cts
FLOW_PARASITICS ?= placement
FLOW_CORNERS ?= slow fast
flow-stage-timing:
	@echo "flow: timing of $(FLOW_STAGE) with $(FLOW_PARASITICS) parasitics at $(FLOW_CORNERS)"
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/stage_timing.tcl STAGE=$(FLOW_STAGE) PARASITICS=$(FLOW_PARASITICS) \
	  CORNERS='$(FLOW_CORNERS)' RUN_LOG_NAME_STEM=stage_timing_$(FLOW_STAGE)

# Pictures of the routed design: the signal wires as the final report draws them, and the cells
# and macros as KLayout draws them from the DEF
flow-route-picture: final
	@echo "flow: layout pictures of the routed design"
	cp $(FLOW_REPORTS)/final_routing.webp.png $(FLOW_REPORTS)/6_final_routing.png
	klayout -zz -r scripts/layout_picture.py -rd def_file=$(FLOW_RESULTS)/6_final.def \
	  -rd png_file=$(FLOW_REPORTS)/6_final.png

# Timing of a stage with the ECO's margins, one corner a session: 10 ps of hold uncertainty and a
# 125 ps transition limit, with the hold buffers' share of the cell area
FLOW_MARGIN_STAGE ?= 6_final
FLOW_MARGIN_CORNER ?= fast
FLOW_MARGIN_SPEF ?= $(FLOW_RESULTS)/6_final.spef
FLOW_MARGIN_PARASITICS ?= spef
flow-margin-timing:
	@echo "flow: timing of $(FLOW_MARGIN_STAGE) at $(FLOW_MARGIN_CORNER) with the ECO's margins"
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_margin_timing.tcl STAGE=$(FLOW_MARGIN_STAGE) \
	  PARASITICS=$(FLOW_MARGIN_PARASITICS) SPEF_FILE=$(abspath $(FLOW_MARGIN_SPEF)) CORNERS='$(FLOW_MARGIN_CORNER)' \
	  HOLD_UNCERTAINTY_PS=10 MAX_TRANSITION_PS=125 RUN_LOG_NAME_STEM=margins_$(FLOW_MARGIN_STAGE)_$(FLOW_MARGIN_CORNER)

# Small test of the routed repair: ten hold buffers and nothing else, in a variant of its own
FLOW_REPAIR_VARIANT ?= repairtest
FLOW_REPAIR_RESULTS = $(FLOW_WORK)/results/asap7/medellin_ge/$(FLOW_REPAIR_VARIANT)
flow-route-repair-test:
	@echo "flow: small repair test in variant $(FLOW_REPAIR_VARIANT)"
	mkdir -p $(FLOW_REPAIR_RESULTS)
	cp $(FLOW_RESULTS)/repair_hold_fast.txt $(FLOW_RESULTS)/repair_hold_slow.txt $(FLOW_REPAIR_RESULTS)/
	$(MAKE) --no-print-directory --eval 'repair-test: ; $$(REPAIR_RUN) REPAIR_STEP=apply \
	  REPAIR_OUT=$(abspath $(FLOW_REPAIR_RESULTS))/5_route.odb REPAIR_HOLD_LIMIT=10 REPAIR_DESIGN=0 REPAIR_SETUP=0 \
	  RUN_LOG_NAME_STEM=5_4_repair_test' repair-test FLOW_VARIANT=$(FLOW_REPAIR_VARIANT) \
	  REPAIR_START=../$(FLOW_VARIANT)/5_3_fillcell.odb REPAIR_START_SDC=../$(FLOW_VARIANT)/5_1_grt.sdc
