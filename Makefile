# ----------------------------------------------------------------------
# Makefile  Synthesis and placement stages for the slice and the top
# ----------------------------------------------------------------------

# A stage runs only when the content of its inputs or its command has
# changed since its last good run (flow/run_stage.sh).

export FLOW_HOME ?= /opt/orfs/flow
# Threads are pinned per level, since placement and routing repeat
# exactly only at a fixed thread count
SLICE_CORES      := 4
TOP_CORES        := 8
ROUTE_CORES      := 12
BUILD            := $(CURDIR)/build

STAGE  := flow/run_stage.sh
COMMON := flow/load.tcl flow/stage.mk flow/run_stage.sh

SLICE_RTL := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/slice/*.sv))
TOP_RTL   := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv))

# The top reads the placed slice's abstract (make slice-abstract)
SLICE_VIEWS := $(BUILD)/mfmv_slice/mfmv_slice.lef $(BUILD)/mfmv_slice/mfmv_slice_slow.lib

.PHONY: help
help:
	@echo "make slice-synth slice-floorplan slice-taps slice-pdn slice-scan slice-place slice-dpl"
	@echo "     slice-check slice-image slice-early slice-abstract"
	@echo "make top-synth top-floorplan top-taps top-pdn top-scan top-place top-dpl top-check"
	@echo "make slice-stitch slice-cts slice-grt slice-drt slice-patch slice-eco slice-final slice-views"
	@echo "make slice-eco-route  trial repair with buffers and an incremental reroute"
	@echo "make top-stitch top-cts top-grt top-drt top-patch top-eco top-final"
	@echo "make signoff      both levels to GDS, signoff at each level, then the own checks"
	@echo "make checks       the own checks on the built levels"
	@echo "make ci-flow      slice through global placement and the floorplan check"

# ----------------------------------------------------------------------
# Stages of one level: $(1) target prefix, $(2) design, $(3) RTL files,
# $(4) views of hardened blocks, $(5) threads
# ----------------------------------------------------------------------

define LEVEL
$(1)_DIR    := $(BUILD)/$(2)
$(1)_CONFIG := flow/$(2)/config.mk
$(1)_SDC    := constraints/$(2)_func.sdc
$(1)_RUN     = $(MAKE) --no-print-directory -f flow/stage.mk DESIGN_CONFIG=$$($(1)_CONFIG) \
                 BUILD_DIR=$$($(1)_DIR) NUM_CORES=$(5) STAGE_SCRIPT=$(CURDIR)/$$(1) run

.PHONY: $(1)-synth $(1)-floorplan $(1)-taps $(1)-pdn $(1)-scan $(1)-place $(1)-dpl $(1)-check

# ORFS's synthesis rule names two targets, so under a parallel make its
# Yosys ran twice at once into the same files (CI stopped on it); its
# make gets no job server
$(1)-synth:
	MAKEFLAGS= MFLAGS= $(STAGE) $$($(1)_DIR)/1_synth.v $(3) $(4) $$($(1)_CONFIG) $$($(1)_SDC) flow/synth.sh -- \
	  flow/synth.sh $$($(1)_CONFIG) $$($(1)_DIR) $(5)

$(1)-floorplan: $(1)-synth
	$(STAGE) $$($(1)_DIR)/2_floorplan.odb $$($(1)_DIR)/1_synth.v $(4) $$($(1)_CONFIG) $$($(1)_SDC) $(COMMON) \
	  flow/$(2)/floorplan.tcl flow/$(2)/pins.tcl -- $$(call $(1)_RUN,flow/$(2)/floorplan.tcl)

$(1)-taps: $(1)-floorplan
	$(STAGE) $$($(1)_DIR)/3_taps.odb $$($(1)_DIR)/2_floorplan.odb $$($(1)_CONFIG) $$($(1)_SDC) $(COMMON) \
	  flow/taps.tcl -- $$(call $(1)_RUN,flow/taps.tcl)

$(1)-pdn: $(1)-taps
	$(STAGE) $$($(1)_DIR)/4_pdn.odb $$($(1)_DIR)/3_taps.odb $$($(1)_CONFIG) $$($(1)_SDC) $(COMMON) \
	  flow/$(2)/pdn.tcl -- $$(call $(1)_RUN,flow/$(2)/pdn.tcl)

$(1)-scan: $(1)-pdn
	$(STAGE) $$($(1)_DIR)/5_scan.odb $$($(1)_DIR)/4_pdn.odb $$($(1)_CONFIG) $$($(1)_SDC) $(COMMON) \
	  flow/scan_swap.tcl -- $$(call $(1)_RUN,flow/scan_swap.tcl)

$(1)-place: $(1)-scan
	$(STAGE) $$($(1)_DIR)/6_gpl.odb $$($(1)_DIR)/5_scan.odb $$($(1)_CONFIG) $$($(1)_SDC) $(COMMON) \
	  flow/global_place.tcl flow/pipe_wires.tcl flow/$(2)/pins.tcl flow/report_timing.tcl flow/check_floorplan.tcl \
	  signoff/$(2).limits.toml -- $$(call $(1)_RUN,flow/global_place.tcl)

$(1)-dpl: $(1)-place
	$(STAGE) $$($(1)_DIR)/7_dpl.odb $$($(1)_DIR)/6_gpl.odb $$($(1)_CONFIG) $$($(1)_SDC) $(COMMON) \
	  flow/detail_place.tcl flow/report_timing.tcl -- $$(call $(1)_RUN,flow/detail_place.tcl)

# The check reads the latest placed database
$(1)-check:
	$$(call $(1)_RUN,flow/check_floorplan.tcl) \
	  CHECK_DB=$$(notdir $$(lastword $$(wildcard $$($(1)_DIR)/6_gpl.odb $$($(1)_DIR)/7_dpl.odb)))
endef

$(eval $(call LEVEL,slice,mfmv_slice,$(SLICE_RTL),,$(SLICE_CORES)))
$(eval $(call LEVEL,top,mfmv_top,$(TOP_RTL),$(SLICE_VIEWS),$(TOP_CORES)))

# Views of the routed slice, one corner a session: with several loaded,
# the fast view would get the slow clock-to-output. The top's tree and
# everything after it read these.
SLICE_FINAL_VIEWS := $(slice_DIR)/views/mfmv_slice_slow.lib $(slice_DIR)/views/mfmv_slice_fast.lib \
                     $(slice_DIR)/views/mfmv_slice_typical.lib $(slice_DIR)/12_final.gds

# ----------------------------------------------------------------------
# Layout stages of one level: $(1) target prefix, $(2) design, $(3) views
# of hardened blocks for the tree onwards, $(4) threads
# ----------------------------------------------------------------------

# These read flow/DESIGN/layout.mk on top of the level's config.mk
define LAYOUT
$(1)_LAYOUT := flow/$(2)/layout.mk
$(1)_LATE    = $(MAKE) --no-print-directory -f flow/stage.mk -f $$($(1)_LAYOUT) DESIGN_CONFIG=$$($(1)_CONFIG) \
                 BUILD_DIR=$$($(1)_DIR) NUM_CORES=$(4) STAGE_SCRIPT=$(CURDIR)/$$(1) run
$(1)_LATE_INPUTS = $$($(1)_CONFIG) $$($(1)_LAYOUT) $$($(1)_SDC) $(COMMON) flow/load_corners.tcl flow/report_timing.tcl

.PHONY: $(1)-stitch $(1)-cts $(1)-grt $(1)-drt $(1)-patch $(1)-eco $(1)-eco-route $(1)-final

$(1)-stitch: $(1)-dpl
	$(STAGE) $$($(1)_DIR)/8_stitch.odb $$($(1)_DIR)/7_dpl.odb $$($(1)_CONFIG) $$($(1)_LAYOUT) $$($(1)_SDC) $(COMMON) \
	  flow/scan_stitch.tcl flow/report_timing.tcl -- $$(call $(1)_LATE,flow/scan_stitch.tcl)

$(1)-cts: $(1)-stitch
	$(STAGE) $$($(1)_DIR)/9_cts.odb $$($(1)_DIR)/8_stitch.odb $(3) $$($(1)_LATE_INPUTS) \
	  flow/clock_tree.tcl flow/vt_recover.tcl $(wildcard flow/$(2)/cts_repair.tcl) -- $$(call $(1)_LATE,flow/clock_tree.tcl)

$(1)-grt: $(1)-cts
	$(STAGE) $$($(1)_DIR)/10_grt.odb $$($(1)_DIR)/9_cts.odb $(3) $$($(1)_LATE_INPUTS) \
	  flow/global_route.tcl flow/route_layers.tcl flow/pipe_routes.tcl -- $$(call $(1)_LATE,flow/global_route.tcl) $$($(1)_GRT_REPAIR)

# Detailed routing runs alone at either level, on more threads
$(1)-drt: $(1)-grt
	$(STAGE) $$($(1)_DIR)/11_drt.odb $$($(1)_DIR)/10_grt.odb $(3) $$($(1)_LATE_INPUTS) \
	  flow/detail_route.tcl -- $$(subst NUM_CORES=$(4),NUM_CORES=$(ROUTE_CORES),$$(call $(1)_LATE,flow/detail_route.tcl)) DRT_END_ITER=$$($(1)_DRT_END_ITER)

# The level's repairs with new cells on the routed database, and an
# incremental reroute (ECO_ROUTE_REPAIRS in its layout.mk)
$(1)-patch: $(1)-drt
	$(STAGE) $$($(1)_DIR)/11_patch.odb $$($(1)_DIR)/11_drt.odb $(3) $$($(1)_LATE_INPUTS) \
	  flow/eco_route.tcl flow/extract.tcl flow/route_layers.tcl -- $$(call $(1)_LATE,flow/eco_route.tcl) ECO_ROUTE_NAME=11_patch $$($(1)_PATCH_ARGS)

# Threshold swaps on extracted parasitics, applied by the final stage,
# on the database of the stage that $(1)_ECO_FROM names
$(1)-eco: $(1)-$$($(1)_ECO_FROM)
	$(STAGE) $$($(1)_DIR)/11_eco_swaps.txt $$($(1)_DIR)/$$($(1)_ECO_INPUT).odb $(3) $$($(1)_LATE_INPUTS) \
	  flow/eco.tcl flow/extract.tcl -- $$(call $(1)_LATE,flow/eco.tcl) ECO_INPUT=$$($(1)_ECO_INPUT)

# Trial repair with buffers and an incremental reroute of the whole
# design, off the main chain (runs/layout-fifth-pass.rst)
$(1)-eco-route: $(1)-drt
	$(STAGE) $$($(1)_DIR)/11_eco_route.odb $$($(1)_DIR)/11_drt.odb $(3) $$($(1)_LATE_INPUTS) \
	  flow/eco_route.tcl flow/extract.tcl flow/route_layers.tcl -- $$(call $(1)_LATE,flow/eco_route.tcl) \
	  ECO_ROUTE_NAME=11_eco_route ECO_ROUTE_REPAIRS="design setup" ECO_ROUTE_ITERATIONS=3

$(1)-final: $(1)-eco
	$(STAGE) $$($(1)_DIR)/12_final.odb $$($(1)_DIR)/$$($(1)_ECO_INPUT).odb $$($(1)_DIR)/11_eco_swaps.txt $(3) $$($(1)_LATE_INPUTS) \
	  flow/final.tcl flow/extract.tcl -- $$(call $(1)_LATE,flow/final.tcl) ECO_INPUT=$$($(1)_ECO_INPUT)
	$(STAGE) $$($(1)_DIR)/12_final.gds $$($(1)_DIR)/12_final.def $(3) $$($(1)_CONFIG) $$($(1)_LAYOUT) \
	  flow/stream.mk flow/stream.sh -- \
	  $(MAKE) --no-print-directory -f flow/stage.mk -f $$($(1)_LAYOUT) -f flow/stream.mk DESIGN_CONFIG=$$($(1)_CONFIG) \
	    BUILD_DIR=$$($(1)_DIR) stream
endef

# The top repairs slew on its first global route's parasitics and then
# routes every net again (flow/global_route.tcl). On global-route
# parasitics every buffer that the repair added rerouted its nets over
# the whole die (run top-l9's first pass had not ended after 45
# minutes); after a repair on placement parasitics the incremental route
# of 2,568 buffers had not ended after 1 h 50 min (run top-l16), and
# ahead of the route the repair's 2,798 buffers left an overflow of 867
# at the foot of the channel between slices 1 and 2 (run top-l18's first
# global route, before the pipe wires had columns of their own). With
# the tree stage's repair alone, run top-l22 signed off with 4,114 pins
# over the slew limit at the slow corner.
top_GRT_REPAIR := GRT_REPAIR_PARASITICS=reroute

# Detailed routing iterations. The slice's route stood at 92 violations
# after iteration 3 (run slice-l11), which the router's later iterations
# take on. The top's route of run top-l22 stopped at its cap of 8 with
# 166 violations, falling by a third an iteration (390, 241, 166) in
# 2 to 4 minutes each after the first four had taken 68 minutes.
slice_DRT_END_ITER := 20
top_DRT_END_ITER   := 20

# The slice's repair after routing also repairs slew, with no margin, so
# that only nets over the limit get buffers: slice-l18's route had 5 misses
# on the context memory's write data, which are not port nets. These
# override flow/mfmv_slice/layout.mk for this stage alone.
slice_PATCH_ARGS := ECO_ROUTE_REPAIRS="ports design" SLEW_MARGIN=0

# The top's repair after routing: setup and hold repair on the routed
# parasitics, with the stored guides read back as global routes
# (RSZ-0074, flow/eco_route.tcl), then every signal net routed again
# from its guides on the detailed route's threads (the trial that rerouted only
# the changed nets among the kept wires had 11,281 violations well into
# its second iteration). No slew repair runs here: ahead of these, it
# added 1,820 buffers on 1,805 nets of top-l27's route, and the
# incremental global route of the 5,126 changed nets was still maze
# routing on one thread after 22 minutes. These override
# flow/mfmv_top/layout.mk for this stage alone.
top_PATCH_ARGS := ECO_ROUTE_REPAIRS="setup hold" ECO_ROUTE_FULL=1 NUM_CORES=$(ROUTE_CORES)

# The stage whose database the threshold swaps and the final stage read:
# the slice's patch, and the top's named edits after its patch (below)
slice_ECO_FROM  := patch
slice_ECO_INPUT := 11_patch
top_ECO_FROM    := edit
top_ECO_INPUT   := 11_edit

$(eval $(call LAYOUT,slice,mfmv_slice,,$(SLICE_CORES)))
$(eval $(call LAYOUT,top,mfmv_top,$(SLICE_FINAL_VIEWS),$(TOP_CORES)))

# The top's named edits on its repaired, routed database (the list in
# flow/mfmv_top/eco_edits.tcl gives each edit's cause); only the nets
# that they change are routed again
.PHONY: top-edit
top-edit: top-patch
	$(STAGE) $(top_DIR)/11_edit.odb $(top_DIR)/11_patch.odb $(SLICE_FINAL_VIEWS) $(top_LATE_INPUTS) \
	  flow/eco_edit.tcl flow/mfmv_top/eco_edits.tcl flow/extract.tcl flow/route_layers.tcl -- \
	  $(call top_LATE,flow/eco_edit.tcl) ECO_EDIT_INPUT=11_patch.odb ECO_EDIT_NAME=11_edit \
	  ECO_EDIT_TCL=flow/mfmv_top/eco_edits.tcl

# Trial of the top's setup and hold repair after routing with the setup
# repair's buffering left out, off the main chain: it reads the routed
# database that the detailed route left and is not made by the targets
# above
.PHONY: top-patch-trial
top-patch-trial:
	$(STAGE) $(top_DIR)/11_patch_trial.odb $(top_DIR)/11_drt.odb $(SLICE_FINAL_VIEWS) $(top_LATE_INPUTS) \
	  flow/eco_route.tcl flow/extract.tcl flow/route_layers.tcl -- $(call top_LATE,flow/eco_route.tcl) \
	  ECO_ROUTE_NAME=11_patch_trial ECO_ROUTE_REPAIRS="setup hold" ECO_SETUP_ARGS=-skip_buffering

# The top's floorplan holds the placed slice's LEF, which must equal the
# routed slice's
.PHONY: top-slice-lef
top-slice-lef: slice-views
	cmp $(slice_DIR)/mfmv_slice.lef $(slice_DIR)/views/mfmv_slice.lef

top-cts: top-slice-lef

# ----------------------------------------------------------------------
# Pictures and sign-off
# ----------------------------------------------------------------------

.PHONY: slice-image top-image slice-early ci-flow

slice-image: slice-dpl
	$(call slice_RUN,flow/save_image.tcl) IMAGE_DB=7_dpl.odb IMAGE_FILE=$(slice_DIR)/placed.png

top-image: top-dpl
	$(call top_RUN,flow/save_image.tcl) IMAGE_DB=7_dpl.odb IMAGE_FILE=$(top_DIR)/placed.png

slice-early: slice-place
	signoff run signoff/mfmv_slice.toml --early $(slice_DIR)/6_gpl.odb

ci-flow: slice-place

# ----------------------------------------------------------------------
# Slice views for the top
# ----------------------------------------------------------------------

.PHONY: slice-abstract

slice-abstract: slice-dpl
	$(STAGE) $(slice_DIR)/mfmv_slice_slow.lib $(slice_DIR)/7_dpl.odb $(slice_CONFIG) $(slice_SDC) $(COMMON) \
	  flow/abstract.tcl -- $(call slice_RUN,flow/abstract.tcl) ABSTRACT_DB=7_dpl.odb ABSTRACT_DIR=. ABSTRACT_CORNER=slow TIMING_VIEW=1
	$(STAGE) $(slice_DIR)/mfmv_slice_fast.lib $(slice_DIR)/7_dpl.odb $(slice_CONFIG) $(slice_SDC) $(COMMON) \
	  flow/abstract.tcl -- $(call slice_RUN,flow/abstract.tcl) ABSTRACT_DB=7_dpl.odb ABSTRACT_DIR=. ABSTRACT_CORNER=fast TIMING_VIEW=1 CORNER=BC
	$(STAGE) $(slice_DIR)/mfmv_slice_typical.lib $(slice_DIR)/7_dpl.odb $(slice_CONFIG) $(slice_SDC) $(COMMON) \
	  flow/abstract.tcl -- $(call slice_RUN,flow/abstract.tcl) ABSTRACT_DB=7_dpl.odb ABSTRACT_DIR=. ABSTRACT_CORNER=typical TIMING_VIEW=1 CORNER=TC

# The routed slice's views, written by slice-views below
SLICE_VIEW_RUN     = $(STAGE) $(slice_DIR)/views/mfmv_slice_$(1).lib $(slice_DIR)/12_final.odb $(slice_DIR)/12_final.spef \
                       $(slice_CONFIG) $(slice_SDC) $(COMMON) flow/abstract.tcl -- $(call slice_RUN,flow/abstract.tcl) \
                       ABSTRACT_DB=12_final.odb ABSTRACT_SPEF=12_final.spef ABSTRACT_DIR=views ABSTRACT_CORNER=$(1) TIMING_VIEW=1 CORNER=$(2)

.PHONY: slice-views
slice-views: slice-final
	$(call SLICE_VIEW_RUN,slow,WC)
	$(call SLICE_VIEW_RUN,fast,BC)
	$(call SLICE_VIEW_RUN,typical,TC)

# ----------------------------------------------------------------------
# Model, cases and continuous integration
# ----------------------------------------------------------------------

# CI runs the model's self-test, the function checks of both levels with
# coverage and mutants, the slice through global placement with its floorplan check,
# and signoff's early run on the placed slice and the synthesised top.
CI_OUT := $(BUILD)/ci

.PHONY: cases ci ci-model ci-slice-function ci-top-function ci-early ci-physical

cases:
	python3 model/make_cases.py

ci-model:
	python3 -m unittest discover -s model

ci-slice-function:
	signoff run signoff/mfmv_slice.toml --only lock,design,bench,coverage,mutants -j 4 --out $(CI_OUT)/mfmv_slice

ci-top-function:
	signoff run signoff/mfmv_top.toml --only lock,design,bench,coverage,mutants -j 4 --out $(CI_OUT)/mfmv_top

# The slice's placement is most of the run, so CI gives it more threads
# than the pinned layout count; CI compares no layout figures
CI_CORES := 8

ci-physical:
	$(MAKE) --no-print-directory ci-flow SLICE_CORES=$(CI_CORES)
	$(MAKE) --no-print-directory slice-abstract top-synth SLICE_CORES=$(CI_CORES)
	signoff run signoff/mfmv_slice.toml --early $(slice_DIR)/6_gpl.odb -j 4 --out $(CI_OUT)/mfmv_slice.early
	signoff run signoff/mfmv_top.toml --early $(top_DIR)/1_synth.v -D slice_views=. -j 4 --out $(CI_OUT)/mfmv_top.early

ci: ci-model
	$(MAKE) --no-print-directory -j 3 ci-slice-function ci-top-function ci-physical

# The top is synthesised against the slice's abstract
top-synth: slice-abstract

# ----------------------------------------------------------------------
# Full sign-off and the project's own checks
# ----------------------------------------------------------------------

# Both levels are built to GDS, then signoff runs on the slice and on
# the top, which needs the slice's run, then the own checks. Every step
# runs even when an earlier one fails; the target fails if any did.
SIGNOFF_OUT := $(BUILD)/signoff

CHECKS := check-four-state check-scan-slice check-scan-top check-scan-in check-physical check-ir check-flat

.PHONY: signoff signoff-slice signoff-top checks $(CHECKS)

signoff: top-final
	status=0; \
	$(MAKE) --no-print-directory signoff-slice || status=1; \
	$(MAKE) --no-print-directory signoff-top || status=1; \
	$(MAKE) --no-print-directory -k checks || status=1; \
	exit $$status

signoff-slice:
	signoff run signoff/mfmv_slice.toml -j 8 --out $(SIGNOFF_OUT)/mfmv_slice

signoff-top:
	signoff run signoff/mfmv_top.toml -j 8 --out $(SIGNOFF_OUT)/mfmv_top


checks: $(CHECKS)

check-four-state:
	checks/four_state.sh

check-scan-slice:
	checks/scan_shift.sh $(slice_DIR)/12_final.v $(slice_DIR)/scan_chains.txt

check-scan-top:
	checks/scan_shift.sh $(top_DIR)/12_final.v $(top_DIR)/scan_chains.txt \
	  $(slice_DIR)/12_final.v $(slice_DIR)/scan_chains.txt

check-scan-in:
	python3 checks/scan_in_cone.py $(top_DIR)/12_final.v $(slice_DIR)/12_final.v

check-physical:
	CHECK_ODB=$(slice_DIR)/12_final.odb CHECK_LEVEL=mfmv_slice openroad -no_init -exit checks/physical_targets.tcl
	CHECK_ODB=$(top_DIR)/12_final.odb CHECK_LEVEL=mfmv_top openroad -no_init -exit checks/physical_targets.tcl

check-ir:
	python3 checks/ir_drop_sum.py $(SIGNOFF_OUT)/mfmv_slice/report.json $(SIGNOFF_OUT)/mfmv_top/report.json

check-flat:
	FLAT_WORK=$(BUILD)/flat_timing sta -no_init -no_splash -exit checks/flat_timing.tcl
