# Physical flow targets

FLOW_HOME ?= /opt/orfs/flow
PCD_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# Level: pcd_top (16 lanes) or pcd_top_x32 (32 lanes), each with a build folder of its own
PCD_LEVEL ?= pcd_top
ifeq ($(PCD_LEVEL),pcd_top)
PCD_BUILD ?= $(PCD_ROOT)/build/flow
PCD_RTL ?= $(sort $(wildcard $(PCD_ROOT)/rtl/*.sv))
PCD_CHECKS ?= $(PCD_ROOT)/build/checks
# Seven threads, so that this level and the derivative (eight) fill the machine's 15 cores side by side
PCD_THREADS ?= 7
else ifeq ($(PCD_LEVEL),pcd_top_x32)
PCD_BUILD ?= $(PCD_ROOT)/build/$(PCD_LEVEL)/flow
PCD_RTL ?= $(sort $(filter-out %/pcd_top.sv,$(wildcard $(PCD_ROOT)/rtl/*.sv)) $(PCD_ROOT)/rtl/x32/pcd_top_x32.sv)
PCD_CHECKS ?= $(PCD_ROOT)/build/$(PCD_LEVEL)/checks
# Let the legalizer move a cell up to 59 um across and 54 um up or down: the resizer put a long-wire
# buffer 9 um inside bank 1 on the first full pass, beyond the default 27 um window.
PCD_LEVEL_SETTINGS = DETAIL_PLACEMENT_ARGS="-max_displacement {1100 200}"
PCD_THREADS ?= 8
else
$(error PCD_LEVEL must be pcd_top or pcd_top_x32, not $(PCD_LEVEL))
endif
# Start and end every chain near its port on the west edge (flow/scan_stitch.tcl, flow/scan_reorder.tcl),
# on both levels: the stripe order left port links of 340 um (pcd_top, chain 14) and 468 um (pcd_top_x32)
# against a longest link between flops of about 156 um.
export PCD_SCAN_ORDER = port
PCD_SCAN_SETTINGS = PCD_SCAN_ORDER=$(PCD_SCAN_ORDER)
PYTHON ?= python3
SIGNOFF ?= signoff

ORFS_RESULTS = $(PCD_BUILD)/results/asap7/$(PCD_LEVEL)/base
ORFS_REPORTS = $(PCD_BUILD)/reports/asap7/$(PCD_LEVEL)/base

# Pass the dont-use list on the command line because the platform sets it unconditionally.
# DFFHQx4 has no scan twin, and SLVT waits for the slack-driven swap after repair.
PCD_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_SL

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f Makefile \
  DESIGN_CONFIG=$(PCD_ROOT)/flow/config.mk WORK_HOME=$(PCD_BUILD) \
  DESIGN_NAME=$(PCD_LEVEL) DESIGN_NICKNAME=$(PCD_LEVEL) PCD_ROOT=$(PCD_ROOT) PCD_BUILD=$(PCD_BUILD) PCD_RTL="$(PCD_RTL)" \
  NUM_CORES=$(PCD_THREADS) DONT_USE_CELLS="$(PCD_DONT_USE)" $(PCD_LEVEL_SETTINGS)

# Rewrite a stamp only when the hash of its inputs changes, so that stages follow content and not dates
define pcd_stamp
	@mkdir -p $(dir $@)
	@{ echo "$(2)"; cat $(1); } | sha256sum > $@.$$PPID.new
	@if cmp -s $@.$$PPID.new $@; then rm $@.$$PPID.new; else mv $@.$$PPID.new $@; echo "flow: inputs of $(basename $(notdir $@)) changed"; fi
endef

# Time a step as the flow's own steps are timed, on a line appended to its log (scripts/stage_times.py reads it)
PCD_TIME = /usr/bin/time -a -f 'Elapsed time: %E[h:]min:sec. CPU time: user %U sys %S (%P). Peak memory: %MKB.' \
  -o $(PCD_BUILD)/logs/asap7/$(PCD_LEVEL)/base

# Run a script of ours in an OpenROAD session with the flow's settings, and fail unless it wrote its result
define pcd_run
	rm -f $(3)
	$(PCD_TIME)/$(2).log $(ORFS) RUN_SCRIPT=$(PCD_ROOT)/flow/$(1) RUN_LOG_NAME_STEM=$(2) $(4) run
	@test -s $(3) || { echo "flow: ERROR: $(1) wrote no $(3)"; exit 1; }
endef

.PHONY: synth floorplan place detail-place place-ci place-image early early-gp check-floorplan FORCE
FORCE:

SYNTH_INPUTS = $(PCD_RTL) $(PCD_ROOT)/constraints/pcd_top_func.sdc $(PCD_ROOT)/flow/config.mk $(PCD_ROOT)/flow/synth.tcl
FLOORPLAN_INPUTS = $(PCD_ROOT)/flow/floorplan.py $(PCD_ROOT)/flow/pins.tcl $(PCD_ROOT)/flow/pdn.tcl \
  $(PCD_ROOT)/flow/scan_swap.tcl
PLACE_INPUTS = $(PCD_ROOT)/flow/scan_stitch.tcl $(PCD_ROOT)/flow/supply_connect.tcl $(PCD_ROOT)/flow/place_report.tcl $(PCD_ROOT)/flow/vt_swap.tcl $(PCD_ROOT)/scripts/count_slvt.py
GP_INPUTS = $(PCD_ROOT)/flow/scan_stitch.tcl
# Settings on the flow's command line that a stage reads, hashed with its inputs
PLACE_SETTINGS = $(PCD_LEVEL_SETTINGS) $(PCD_SCAN_SETTINGS)
GP_SETTINGS = $(PCD_SCAN_SETTINGS)
CTS_SETTINGS = $(PCD_SCAN_SETTINGS)

$(PCD_BUILD)/stamps/%.hash: FORCE
	$(call pcd_stamp,$($(shell echo $* | tr a-z- A-Z_)_INPUTS),$(strip $(PCD_THREADS) $(PCD_DONT_USE) $(PCD_RTL) $($(shell echo $* | tr a-z- A-Z_)_SETTINGS)))

# Synthesis
$(PCD_BUILD)/synth.done: $(PCD_BUILD)/stamps/synth.hash
	$(ORFS) clean_synth
	$(ORFS) synth
	@grep -E "Chip area|cells$$" $(ORFS_REPORTS)/synth_stat.txt | tail -2
	touch $@

synth: $(PCD_BUILD)/synth.done

# Outline, SRAM placement, pins, taps, power grid and scan flops
$(PCD_BUILD)/floorplan.done: $(PCD_BUILD)/synth.done $(PCD_BUILD)/stamps/floorplan.hash
	$(PYTHON) $(PCD_ROOT)/flow/floorplan.py --level $(PCD_LEVEL) --netlist $(ORFS_RESULTS)/1_2_yosys.v \
	  --platform $(FLOW_HOME)/platforms/asap7 --out $(PCD_BUILD)/floorplan
	$(ORFS) clean_floorplan
	$(ORFS) floorplan
	touch $@

floorplan: $(PCD_BUILD)/floorplan.done

# Global placement, which the place stage continues from
$(PCD_BUILD)/place_gp.done: $(PCD_BUILD)/floorplan.done $(PCD_BUILD)/stamps/gp.hash
	$(ORFS) clean_place
	$(ORFS) $(ORFS_RESULTS)/3_3_place_gp.odb
	touch $@

# Resizing and detailed placement, continued from the global placement that place-ci checks
# Remove the later stages by hand, because ORFS compares file dates and clean_place would also remove the global placement.
$(PCD_BUILD)/place_dp.done: $(PCD_BUILD)/place_gp.done $(PCD_BUILD)/stamps/place.hash
	rm -f $(ORFS_RESULTS)/3_4_place_resized.odb $(ORFS_RESULTS)/3_5_place_dp.odb $(ORFS_RESULTS)/3_place.odb $(ORFS_RESULTS)/3_place.sdc
	$(ORFS) place
	touch $@

detail-place: $(PCD_BUILD)/place_dp.done

# Slow-corner setup, then repair and the SLVT swap
$(PCD_BUILD)/place.done: $(PCD_BUILD)/place_dp.done $(PCD_BUILD)/stamps/place.hash
	$(call pcd_run,place_report.tcl,3_7_place_report,$(PCD_BUILD)/place/placed.summary,\
	  PCD_ODB=$(ORFS_RESULTS)/3_place.odb PCD_OUT=$(PCD_BUILD)/place PCD_LABEL=placed)
	$(call pcd_run,vt_swap.tcl,3_8_vt_swap,$(PCD_BUILD)/place/3_place_vt.odb,\
	  PCD_ODB=$(ORFS_RESULTS)/3_place.odb PCD_OUT=$(PCD_BUILD)/place)
	$(call pcd_run,place_report.tcl,3_9_place_report,$(PCD_BUILD)/place/swapped.summary,\
	  PCD_ODB=$(PCD_BUILD)/place/3_place_vt.odb PCD_OUT=$(PCD_BUILD)/place PCD_LABEL=swapped)
	$(PYTHON) $(PCD_ROOT)/scripts/count_slvt.py $(PCD_BUILD)/place/3_place_vt.odb
	@cat $(PCD_BUILD)/place/placed.summary $(PCD_BUILD)/place/swapped.summary
	touch $@

place: $(PCD_BUILD)/place.done

# CI: fail on open constraints, unmatched names, bad macros or open supplies after global placement
place-ci: $(PCD_BUILD)/place_gp.done
	$(call pcd_run,place_ci.tcl,3_3_place_ci,$(PCD_BUILD)/ci/place_ci.result,\
	  PCD_ODB=$(ORFS_RESULTS)/3_3_place_gp.odb PCD_OUT=$(PCD_BUILD)/ci)
	@! sed -n '/place_ci: reading/,/place_ci: check_setup ends/p' $(PCD_BUILD)/logs/asap7/$(PCD_LEVEL)/base/3_3_place_ci.log \
	  | grep -E 'STA-[0-9]+|unconstrained endpoint|Warning: There' || { echo "place-ci: FAIL: constraints"; exit 1; }
	@grep -q '^PASS' $(PCD_BUILD)/ci/place_ci.result || { cat $(PCD_BUILD)/ci/place_ci.result; exit 1; }
	@echo "place-ci: PASS"

# Early sign-off on the placed database
early: $(PCD_BUILD)/place_dp.done
	cd $(PCD_ROOT) && $(SIGNOFF) run signoff/$(PCD_LEVEL).toml --early $(ORFS_RESULTS)/3_place.odb --out $(PCD_BUILD)/early -j $(PCD_THREADS)

# Early sign-off on the global placement, the first database with the scan chains stitched (CI for pcd_top_x32)
early-gp: $(PCD_BUILD)/place_gp.done
	cd $(PCD_ROOT) && $(SIGNOFF) run signoff/$(PCD_LEVEL).toml --early $(ORFS_RESULTS)/3_3_place_gp.odb --out $(PCD_BUILD)/early-gp -j $(PCD_THREADS)

# Floorplan and scan targets on the placed database
check-floorplan: $(PCD_BUILD)/place_dp.done
	$(PYTHON) $(PCD_ROOT)/scripts/check_floorplan.py --level $(PCD_LEVEL) --odb $(ORFS_RESULTS)/3_place.odb \
	  --floorplan-odb $(ORFS_RESULTS)/2_1_floorplan.odb --config $(PCD_ROOT)/flow/config.mk \
	  --outline $(PCD_BUILD)/floorplan/floorplan.mk --chains 16

# Picture of the placed layout
$(PCD_BUILD)/place/placed.png: $(PCD_BUILD)/place.done
	mkdir -p $(dir $@)
	rm -f $@
	PCD_ODB=$(ORFS_RESULTS)/3_place.odb PCD_SHAPES=$(PCD_BUILD)/place/placed.json \
	  openroad -python -exit -no_splash $(PCD_ROOT)/flow/layout_shapes.py
	klayout -zz -rd shapes=$(PCD_BUILD)/place/placed.json -rd png=$@ -r $(PCD_ROOT)/flow/layout_image.py
	@test -s $@ || { echo "place-image: ERROR: no $@"; exit 1; }

place-image: $(PCD_BUILD)/place/placed.png

# Clock tree to GDS
# These stages run ORFS's do- targets, which don't compare file dates, and read backend.mk.
ORFS_BACK = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f Makefile \
  DESIGN_CONFIG=$(PCD_ROOT)/flow/backend.mk WORK_HOME=$(PCD_BUILD) \
  DESIGN_NAME=$(PCD_LEVEL) DESIGN_NICKNAME=$(PCD_LEVEL) PCD_ROOT=$(PCD_ROOT) PCD_BUILD=$(PCD_BUILD) PCD_RTL="$(PCD_RTL)" \
  NUM_CORES=$(PCD_THREADS) DONT_USE_CELLS="$(PCD_DONT_USE)" $(PCD_LEVEL_SETTINGS)

CTS_INPUTS = $(PCD_ROOT)/flow/backend.mk $(PCD_ROOT)/flow/pre_cts.tcl $(PCD_ROOT)/flow/post_cts.tcl \
  $(PCD_ROOT)/flow/clock_channels.tcl $(PCD_ROOT)/flow/sram_clock.tcl $(PCD_ROOT)/flow/clock_sinks.tcl \
  $(PCD_ROOT)/flow/scan_reorder.tcl \
  $(PCD_ROOT)/constraints/pcd_top_func.sdc
GRT_INPUTS = $(PCD_ROOT)/flow/backend.mk $(PCD_ROOT)/flow/grt_slew.tcl
ROUTE_INPUTS = $(PCD_ROOT)/flow/backend.mk
# Detailed routing runs with the machine to itself (below), at a thread count of its own
PCD_ROUTE_THREADS ?= 12
ROUTE_SETTINGS = route_threads=$(PCD_ROUTE_THREADS)
ECO_INPUTS = $(PCD_ROOT)/flow/backend.mk $(PCD_ROOT)/flow/eco.tcl $(PCD_ROOT)/flow/eco_setup.tcl \
  $(PCD_ROOT)/flow/eco_apply.tcl $(PCD_ROOT)/flow/eco_hold.tcl \
  $(PCD_ROOT)/constraints/pcd_top_func.sdc
FINISH_INPUTS = $(PCD_ROOT)/flow/backend.mk $(PCD_ROOT)/flow/layer_rc.tcl

.PHONY: cts grt route eco finish

$(PCD_BUILD)/cts.done: $(PCD_BUILD)/place.done $(PCD_BUILD)/stamps/cts.hash
	$(ORFS_BACK) clean_cts
	$(ORFS_BACK) do-cts
	touch $@

cts: $(PCD_BUILD)/cts.done

$(PCD_BUILD)/grt.done: $(PCD_BUILD)/cts.done $(PCD_BUILD)/stamps/grt.hash
	rm -f $(ORFS_RESULTS)/5_* $(ORFS_RESULTS)/route.guide
	$(ORFS_BACK) do-5_1_grt
	touch $@

grt: $(PCD_BUILD)/grt.done

# Detailed routing; the routed database is kept as 5_2_route_dr.odb for the ECO
# Detailed routing takes 25 to 28 GB of the machine's 48 GB, and a level's sign-off with its own checks
# 8 to 20 GB, so a detailed route holds one lock alone and sign-offs share it: a route waits for every
# sign-off, and a sign-off for the route, while two sign-offs may run together. With one detailed route
# at a time and sign-off outside the lock, the closure passes reached 47.7 GB and the kernel killed
# pcd_top's route. The ECO's detailed route (flow/eco1_route.tcl) took 27 to 31 GB and holds the lock alone too.
PCD_ROUTE_LOCK ?= $(PCD_ROOT)/build/route.lock
$(PCD_BUILD)/route.done: $(PCD_BUILD)/grt.done $(PCD_BUILD)/stamps/route.hash
	@mkdir -p $(dir $(PCD_ROUTE_LOCK))
	@echo "flow: $(PCD_LEVEL) waits for the detailed-routing lock $(PCD_ROUTE_LOCK) at $$(date -u +%H:%M:%S)"
	flock $(PCD_ROUTE_LOCK) sh -c 'echo "flow: $(PCD_LEVEL) routes from $$(date -u +%H:%M:%S)"; $(ORFS_BACK) NUM_CORES=$(PCD_ROUTE_THREADS) do-5_2_route'

	cp $(ORFS_RESULTS)/5_2_route.odb $(ORFS_RESULTS)/5_2_route_dr.odb
	touch $@

route: $(PCD_BUILD)/route.done

# Run a script of ours in an OpenROAD session with the back end's settings
define pcd_run_back
	rm -f $(3)
	$(PCD_TIME)/$(2).log $(ORFS_BACK) RUN_SCRIPT=$(PCD_ROOT)/flow/$(1) RUN_LOG_NAME_STEM=$(2) $(4) run
	@test -s $(3) || { echo "flow: ERROR: $(1) wrote no $(3)"; exit 1; }
endef

# ECO on the routed database: faster drivers for the nets and paths that detailed routing left
# slow, slower cells on the paths that it left short of hold, then the fillers
$(PCD_BUILD)/eco.done: $(PCD_BUILD)/route.done $(PCD_BUILD)/stamps/eco.hash
	mkdir -p $(PCD_BUILD)/eco
	$(call pcd_run_back,eco.tcl,5_2_eco,$(PCD_BUILD)/eco/eco.summary,PCD_OUT=$(PCD_BUILD)/eco)
	$(call pcd_run_back,eco_apply.tcl,5_2_eco_apply,$(PCD_BUILD)/eco/5_2_route_eco.odb,PCD_OUT=$(PCD_BUILD)/eco)
	cp $(PCD_BUILD)/eco/5_2_route_eco.odb $(ORFS_RESULTS)/5_2_route.odb
	$(ORFS_BACK) do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

eco: $(PCD_BUILD)/eco.done

$(PCD_BUILD)/finish.done: $(PCD_BUILD)/eco.done $(PCD_BUILD)/stamps/finish.hash
	$(ORFS_BACK) do-finish
	$(ORFS_BACK) do-gds
	@test -s $(ORFS_RESULTS)/6_final.gds
	touch $@

finish: $(PCD_BUILD)/finish.done

# Read the views back: LEF outline and pin edges, Liberty checks and delays against the block's own timing
.PHONY: views-readback
views-readback:
	$(PYTHON) $(PCD_ROOT)/scripts/views_readback.py --level $(PCD_LEVEL) --views $(PCD_VIEWS) \
	  --odb $(ORFS_RESULTS)/6_final.odb --flow $(PCD_BUILD) --threads $(VIEWS_THREADS)

# Clock arrival by sink group, on the built tree and on the final layout
.PHONY: clock-report-cts clock-report
clock-report-cts: $(PCD_BUILD)/cts.done
	mkdir -p $(PCD_BUILD)/clock-cts
	$(call pcd_run_back,clock_report.tcl,4_clock_report,$(PCD_BUILD)/clock-cts/clock_report.txt,PCD_OUT=$(PCD_BUILD)/clock-cts PCD_CLOCK_ODB=4_cts.odb PCD_CLOCK_SDC=4_cts.sdc PCD_CLOCK_PARASITICS=placement)

clock-report: $(PCD_BUILD)/finish.done
	mkdir -p $(PCD_BUILD)/clock
	$(call pcd_run_back,clock_report.tcl,6_clock_report,$(PCD_BUILD)/clock/clock_report.txt,PCD_OUT=$(PCD_BUILD)/clock PCD_CLOCK_ODB=6_final.odb PCD_CLOCK_SDC=6_final.sdc PCD_CLOCK_PARASITICS=extract)

# Hand-off views: GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC, each named after the level
# The views take their own thread count, because PCD_THREADS is part of every stage's input hash.
VIEWS_THREADS ?= 4
PCD_VIEWS = $(if $(filter pcd_top,$(PCD_LEVEL)),$(PCD_ROOT)/build/views,$(PCD_ROOT)/build/$(PCD_LEVEL)/views)

views: $(PCD_BUILD)/finish.done
	FLOW_HOME=$(FLOW_HOME) bash $(PCD_ROOT)/scripts/views.sh --level $(PCD_LEVEL) --flow $(PCD_BUILD) --out $(PCD_VIEWS) \
	  --threads $(VIEWS_THREADS)

# Picture of the final layout
$(PCD_BUILD)/final/final.png: $(PCD_BUILD)/finish.done
	mkdir -p $(dir $@)
	rm -f $@
	PCD_ODB=$(ORFS_RESULTS)/6_final.odb PCD_SHAPES=$(PCD_BUILD)/final/final.json \
	  openroad -python -exit -no_splash $(PCD_ROOT)/flow/layout_shapes.py
	klayout -zz -rd shapes=$(PCD_BUILD)/final/final.json -rd png=$@ -r $(PCD_ROOT)/flow/layout_image.py
	@test -s $@ || { echo "final-image: ERROR: no $@"; exit 1; }

final-image: $(PCD_BUILD)/final/final.png

# ECO 1: stripe number within the frame (eco/eco1)
# The stages above stay as they are and build the signed-off layout. These copy the sources and apply
# the ECO's patches (scripts/eco_source.py), synthesize the patched RTL with the flow's settings, edit
# the final layout (scripts/eco_plan.py, flow/eco1.tcl), and run the Vt-swap ECO, fill and GDS again,
# all in the flow variant eco1, so that the base layout's results stay as they are.
.PHONY: eco1-source eco1-synth eco1-apply eco1 eco1-checks
ECO = eco1
ECO_SRC = $(PCD_ROOT)/build/$(ECO)/src
ECO_BUILD = $(PCD_BUILD)/$(ECO)
ECO_RESULTS = $(PCD_BUILD)/results/asap7/$(PCD_LEVEL)/$(ECO)
ECO_RTL = $(subst $(PCD_ROOT)/rtl/,$(ECO_SRC)/rtl/,$(PCD_RTL))
ORFS_ECO = $(subst PCD_RTL="$(PCD_RTL)",PCD_RTL="$(ECO_RTL)",$(ORFS)) FLOW_VARIANT=$(ECO)
ORFS_BACK_ECO = $(ORFS_BACK) FLOW_VARIANT=$(ECO)
PCD_TIME_ECO = $(subst /base,/$(ECO),$(PCD_TIME))

ECO1_SOURCE_INPUTS = $(sort $(wildcard $(PCD_ROOT)/eco/$(ECO)/*.patch)) $(PCD_ROOT)/scripts/eco_source.py \
  $(PCD_ROOT)/scripts/make_top_x32.py $(sort $(wildcard $(PCD_ROOT)/rtl/*.sv $(PCD_ROOT)/tb/*.sv $(PCD_ROOT)/tb/*/*.* \
  $(PCD_ROOT)/model/*.py $(PCD_ROOT)/model/*.rst $(PCD_ROOT)/tb/*.rst)) $(PCD_ROOT)/design.json $(PCD_ROOT)/designs/pcd_top_x32.json
ECO1_SYNTH_INPUTS = $(PCD_ROOT)/build/$(ECO)/stamps/source.hash $(PCD_ROOT)/constraints/pcd_top_func.sdc \
  $(PCD_ROOT)/flow/config.mk $(PCD_ROOT)/flow/synth.tcl
ECO1_APPLY_INPUTS = $(PCD_ROOT)/flow/backend.mk $(PCD_ROOT)/flow/eco1.tcl $(PCD_ROOT)/flow/eco1_route.tcl \
  $(PCD_ROOT)/scripts/eco_plan.py $(PCD_ROOT)/scripts/eco_route.sh
ECO1_APPLY_SETTINGS = $(ROUTE_SETTINGS) $(PCD_ECO_ROUTE_TRIES)
ECO1_ECO_INPUTS = $(ECO_INPUTS)
ECO1_FINISH_INPUTS = $(FINISH_INPUTS)

# The copy is shared by both levels; make signoff makes it once before the levels start.
$(PCD_ROOT)/build/$(ECO)/stamps/source.hash: FORCE
	$(call pcd_stamp,$(ECO1_SOURCE_INPUTS),$(ECO))

# The sign-off configurations include the list of cells that the edit removed, which flow/eco1.tcl
# writes. Until a level's edit has run, its list is empty.
ECO_FROZEN_LISTS = $(PCD_ROOT)/build/flow/$(ECO)/frozen.toml $(PCD_ROOT)/build/pcd_top_x32/flow/$(ECO)/frozen.toml
$(PCD_ROOT)/build/$(ECO)/source.done: $(PCD_ROOT)/build/$(ECO)/stamps/source.hash
	flock $(PCD_ROOT)/build/$(ECO)/source.lock $(PYTHON) $(PCD_ROOT)/scripts/eco_source.py --eco $(ECO) --out build/$(ECO)/src
	for list in $(ECO_FROZEN_LISTS); do \
	  test -s $$list || { mkdir -p $$(dirname $$list); printf '# No ECO edit has run in this build\n[frozen]\nexcept = []\n' > $$list; }; \
	done
	touch $@

eco1-source: $(PCD_ROOT)/build/$(ECO)/source.done

# Synthesis of the patched RTL: the ECO's netlist for the equivalence check
$(ECO_BUILD)/synth.done: $(PCD_ROOT)/build/$(ECO)/source.done $(PCD_BUILD)/stamps/eco1-synth.hash
	mkdir -p $(ECO_BUILD)
	$(ORFS_ECO) clean_synth
	$(ORFS_ECO) synth
	@grep -E "Chip area|cells$$" $(PCD_BUILD)/reports/asap7/$(PCD_LEVEL)/$(ECO)/synth_stat.txt | tail -2
	touch $@

eco1-synth: $(ECO_BUILD)/synth.done

# The edit on the final layout, with its incremental route
# Cell functions for the planner's simulation come from the slow-corner Liberty of every threshold voltage
# and of the SRAMs, whose names are read from the flow's design configuration, which make does not include.
ECO_SRAMS = $(shell sed -n 's/^PCD_SRAMS *= *//p' $(PCD_ROOT)/flow/config.mk)
ECO_LIBERTY = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_*.lib*)) \
  $(foreach ram,$(ECO_SRAMS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(ram).lib)
# Hold the new cells to the flow's margin at FF plus this allowance on the placement estimate, which
# reads hold a few picoseconds longer than the routed extraction.
PCD_ECO_HOLD_ALLOWANCE ?= 10
# Incremental route attempts before the whole layout is routed again (scripts/eco_route.sh)
# The incremental route of ECO 1 stopped twice on DRT-1231 and then held at 183 spacing violations on
# M1 and M2 on pcd_top, so the ECO routes the whole layout again on its kept placement.
PCD_ECO_ROUTE_TRIES ?= 0
$(ECO_BUILD)/apply.done: $(PCD_BUILD)/finish.done $(ECO_BUILD)/synth.done $(PCD_BUILD)/stamps/eco1-apply.hash
	@test -n "$(ECO_SRAMS)" || { echo "flow: ERROR: no PCD_SRAMS line in flow/config.mk"; exit 1; }
	@for lib in $(ECO_LIBERTY); do test -s $$lib || { echo "flow: ERROR: no Liberty file $$lib"; exit 1; }; done
	mkdir -p $(ECO_BUILD) $(ECO_RESULTS) $(PCD_BUILD)/logs/asap7/$(PCD_LEVEL)/$(ECO)
	rm -f $(ECO_RESULTS)/5_* $(ECO_RESULTS)/6_*
	cp $(ORFS_RESULTS)/6_final.odb $(ECO_RESULTS)/5_9_eco_start.odb
	cp $(ORFS_RESULTS)/6_final.sdc $(ECO_RESULTS)/5_9_eco_start.sdc
	$(PYTHON) $(PCD_ROOT)/scripts/eco_plan.py --top $(PCD_LEVEL) --base $(ORFS_RESULTS)/1_2_yosys.v \
	  --patched $(ECO_RESULTS)/1_2_yosys.v --final $(ORFS_RESULTS)/6_final.v --liberty $(ECO_LIBERTY) \
	  --out $(ECO_BUILD)/plan.json --tcl $(ECO_BUILD)/plan.tcl
	rm -f $(ECO_RESULTS)/5_9_eco1_grt.odb $(ECO_RESULTS)/5_2_route_dr.odb
	$(PCD_TIME_ECO)/5_9_eco1.log $(ORFS_BACK_ECO) RUN_SCRIPT=$(PCD_ROOT)/flow/eco1.tcl RUN_LOG_NAME_STEM=5_9_eco1 \
	  PCD_OUT=$(ECO_BUILD) PCD_ECO_PLAN=$(ECO_BUILD)/plan.tcl PCD_ECO_HOLD_ALLOWANCE=$(PCD_ECO_HOLD_ALLOWANCE) run
	@test -s $(ECO_RESULTS)/5_9_eco1_grt.odb || { echo "flow: ERROR: eco1.tcl wrote no 5_9_eco1_grt.odb"; exit 1; }
	@cat $(ECO_BUILD)/eco1.summary
	@echo "flow: $(PCD_LEVEL) $(ECO) waits for the detailed-routing lock $(PCD_ROUTE_LOCK) at $$(date -u +%H:%M:%S)"
	flock $(PCD_ROUTE_LOCK) $(PCD_ROOT)/scripts/eco_route.sh $(PCD_BUILD)/logs/asap7/$(PCD_LEVEL)/$(ECO)/5_9_eco1_route.log \
	  $(ECO_BUILD)/route_rip.txt $(PCD_ECO_ROUTE_TRIES) \
	  $(PCD_TIME_ECO)/5_9_eco1_route.log $(ORFS_BACK_ECO) NUM_CORES=$(PCD_ROUTE_THREADS) \
	  RUN_SCRIPT=$(PCD_ROOT)/flow/eco1_route.tcl RUN_LOG_NAME_STEM=5_9_eco1_route PCD_OUT=$(ECO_BUILD) run
	@test -s $(ECO_RESULTS)/5_2_route_dr.odb || { echo "flow: ERROR: eco1_route.tcl wrote no 5_2_route_dr.odb"; exit 1; }
	touch $@

eco1-apply: $(ECO_BUILD)/apply.done

# The release's Vt-swap ECO, fill and GDS on the edited layout
$(ECO_BUILD)/eco.done: $(ECO_BUILD)/apply.done $(PCD_BUILD)/stamps/eco1-eco.hash
	mkdir -p $(ECO_BUILD)/eco
	rm -f $(ECO_BUILD)/eco/eco.summary $(ECO_BUILD)/eco/5_2_route_eco.odb
	$(PCD_TIME_ECO)/5_2_eco.log $(ORFS_BACK_ECO) RUN_SCRIPT=$(PCD_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_2_eco PCD_OUT=$(ECO_BUILD)/eco run
	@test -s $(ECO_BUILD)/eco/eco.summary || { echo "flow: ERROR: eco.tcl wrote no summary"; exit 1; }
	$(PCD_TIME_ECO)/5_2_eco_apply.log $(ORFS_BACK_ECO) RUN_SCRIPT=$(PCD_ROOT)/flow/eco_apply.tcl RUN_LOG_NAME_STEM=5_2_eco_apply PCD_OUT=$(ECO_BUILD)/eco run
	@test -s $(ECO_BUILD)/eco/5_2_route_eco.odb || { echo "flow: ERROR: eco_apply.tcl wrote no database"; exit 1; }
	cp $(ECO_BUILD)/eco/5_2_route_eco.odb $(ECO_RESULTS)/5_2_route.odb
	$(ORFS_BACK_ECO) do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

$(ECO_BUILD)/finish.done: $(ECO_BUILD)/eco.done $(PCD_BUILD)/stamps/eco1-finish.hash
	$(ORFS_BACK_ECO) do-finish
	$(ORFS_BACK_ECO) do-gds
	@test -s $(ECO_RESULTS)/6_final.gds
	touch $@

eco1: $(ECO_BUILD)/finish.done

# Sign-off and own checks of the ECO level, under the shared side of the detailed-routing lock like the
# base level's
ECO_CONFIG = signoff/$(PCD_LEVEL)_$(ECO).toml
ECO_SIGNOFF_OUT = $(SIGNOFF_OUT)/$(ECO)
ECO_CHECKS = $(PCD_CHECKS)-$(ECO)
.PHONY: signoff-eco1
signoff-eco1: $(ECO_BUILD)/finish.done
	@echo "signoff: $(PCD_LEVEL) $(ECO) waits for the lock $(PCD_ROUTE_LOCK) at $$(date -u +%H:%M:%S)"
	flock --shared $(PCD_ROUTE_LOCK) env CONFIG=$(ECO_CONFIG) SIGNOFF=$(SIGNOFF) SIGNOFF_THREADS=$(SIGNOFF_THREADS) \
	  SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) PCD_FLOW=$(PCD_BUILD) PCD_CHECKS=$(ECO_CHECKS) PCD_ECO=$(ECO) \
	  bash scripts/signoff_level.sh $(PCD_LEVEL)

eco1-checks: $(ECO_BUILD)/finish.done
	PCD_FLOW=$(PCD_BUILD) PCD_CHECKS=$(ECO_CHECKS) PCD_ECO=$(ECO) bash scripts/own_checks.sh $(PCD_LEVEL)

# Picture of the ECO's final layout, with its new cells marked
.PHONY: eco1-image
eco1-image: $(ECO_BUILD)/finish.done
	mkdir -p $(ECO_BUILD)/final
	rm -f $(ECO_BUILD)/final/final.png
	PCD_ODB=$(ECO_RESULTS)/6_final.odb PCD_SHAPES=$(ECO_BUILD)/final/final.json PCD_ECO_CELLS=$(ECO_BUILD)/added.txt \
	  openroad -python -exit -no_splash $(PCD_ROOT)/flow/layout_shapes.py
	klayout -zz -rd shapes=$(ECO_BUILD)/final/final.json -rd png=$(ECO_BUILD)/final/final.png -r $(PCD_ROOT)/flow/layout_image.py
	@test -s $(ECO_BUILD)/final/final.png || { echo "eco1-image: ERROR: no picture"; exit 1; }
