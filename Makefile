SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: all FORCE

all: place image check-floorplan

# ==============================================================================
# PHYSICAL FLOW THROUGH PLACEMENT
# ==============================================================================

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
PYTHON ?= python3
NUM_CORES ?= 8
DESIGN_JSON ?= design.json
MAC_LANES ?=
# The outline is frozen with the RTL: 11,362.7 um2 of cells and macros from synthesis
# at 22 lanes, at 54% of the L, gives 196.56 x 123.12 um with the notch from x 138.24 um
# and y 73.44 um
TJB_OUTLINE_AREA ?= 11362.7

BUILD ?= build/flow
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
RESULTS := $(BUILD)/results

# The platform overwrites DONT_USE_CELLS, so it is passed on make's command line.
# DFFHQx4 is added because it has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk DESIGN_JSON=$(abspath $(DESIGN_JSON)) \
	WORK_HOME=$(CURDIR)/$(BUILD)/orfs RESULTS_DIR=$(CURDIR)/$(RESULTS) \
	LOG_DIR=$(CURDIR)/$(LOGS) REPORTS_DIR=$(CURDIR)/$(BUILD)/reports \
	OBJECTS_DIR=$(CURDIR)/$(BUILD)/objects NUM_CORES=$(NUM_CORES) \
	"DONT_USE_CELLS=$(DONT_USE)" $(if $(MAC_LANES),MAC_LANES=$(MAC_LANES))

export TJB_VARS := $(CURDIR)/$(BUILD)/objects/vars.tcl
export TJB_BUILD := $(CURDIR)/$(BUILD)
export TJB_SYNTH_ODB := $(CURDIR)/$(RESULTS)/1_synth.odb
export TJB_OUTLINE_AREA
export NUM_CORES
OPENROAD := openroad -no_init -threads $(NUM_CORES) -exit

RTL_FILES = $(shell $(PYTHON) flow/design_files.py $(DESIGN_JSON) files) $(wildcard $(addsuffix /*.vh,$(shell $(PYTHON) flow/design_files.py $(DESIGN_JSON) inc)))
SDC_FILES := constraints/tjb_common.sdc constraints/tjb_func.sdc constraints/tjb_shift.sdc
STAGE_TCL := flow/setup.tcl flow/checks.tcl

# A stamp holds the hashes of a stage's inputs and is rewritten only when they
# change, so a stage reruns on new content and never on a new date alone. Paths are
# written relative to the checkout, so a checkout laid anew elsewhere keeps its stamps.
define stamp
	@mkdir -p $(STAMPS)
	@(sha256sum $(1) | sed 's| $(CURDIR)/| |'; echo "$(2)") > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $(@F)"; fi
endef

$(STAMPS)/synth.in: FORCE
	$(call stamp,$(DESIGN_JSON) $(RTL_FILES) flow/config.mk flow/design_files.py,$(DONT_USE) lanes=$(MAC_LANES))
$(STAMPS)/floorplan.in: $(STAMPS)/synth.in FORCE
	$(call stamp,$(STAGE_TCL) flow/floorplan.tcl $(STAMPS)/synth.in,area=$(TJB_OUTLINE_AREA))
$(STAMPS)/pdn.in: $(STAMPS)/floorplan.in FORCE
	$(call stamp,$(STAGE_TCL) flow/pdn.tcl $(STAMPS)/floorplan.in)
$(STAMPS)/scan_swap.in: $(STAMPS)/pdn.in FORCE
	$(call stamp,$(STAGE_TCL) flow/scan_swap.tcl $(STAMPS)/pdn.in)
$(STAMPS)/slice.in: $(STAMPS)/scan_swap.in FORCE
	$(call stamp,$(STAGE_TCL) flow/slice.tcl $(STAMPS)/scan_swap.in)
$(STAMPS)/gpl.in: $(STAMPS)/slice.in FORCE
	$(call stamp,$(STAGE_TCL) flow/gpl.tcl $(SDC_FILES) $(STAMPS)/slice.in)
$(STAMPS)/scan_stitch.in: $(STAMPS)/gpl.in FORCE
	$(call stamp,$(STAGE_TCL) flow/scan_stitch.tcl $(SDC_FILES) $(STAMPS)/gpl.in)
$(STAMPS)/place.in: $(STAMPS)/scan_stitch.in FORCE
	$(call stamp,$(STAGE_TCL) flow/place.tcl $(SDC_FILES) $(STAMPS)/scan_stitch.in)

# SYNTHESIS
.PHONY: synth
synth: $(RESULTS)/1_synth.odb
$(RESULTS)/1_synth.odb: $(STAMPS)/synth.in
	@mkdir -p $(LOGS)
	$(ORFS) clean_synth
	$(ORFS) synth vars
	cp $(RESULTS)/1_2_yosys.v $(RESULTS)/1_synth.v
	@grep -E "^ +[0-9]+ +[0-9.E+]+ +cells$$|Chip area" $(BUILD)/reports/synth_stat.txt

# UNIT SIZES
# The synthesis above with every unit of the top level kept as a module of its own.
# It prints each unit's cells and area and never touches the flow's results.
UNIT_BUILD ?= build/units
.PHONY: unit-cells
unit-cells:
	DONT_USE_CELLS="$(DONT_USE)" $(if $(MAC_LANES),MAC_LANES=$(MAC_LANES)) scripts/unit_cells.sh $(UNIT_BUILD)

# FLOORPLAN, POWER GRID, SCAN SWAP, SLICES
.PHONY: floorplan pdn scan_swap slice
floorplan: $(BUILD)/2_floorplan.odb
$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan.in | $(RESULTS)/1_synth.odb
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOGS)/2_floorplan.log

pdn: $(BUILD)/3_pdn.odb
$(BUILD)/3_pdn.odb: $(STAMPS)/pdn.in | $(BUILD)/2_floorplan.odb
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(LOGS)/3_pdn.log

scan_swap: $(BUILD)/4_scan_swap.odb
$(BUILD)/4_scan_swap.odb: $(STAMPS)/scan_swap.in | $(BUILD)/3_pdn.odb
	$(OPENROAD) flow/scan_swap.tcl 2>&1 | tee $(LOGS)/4_scan_swap.log

slice: $(BUILD)/5_slice.odb
$(BUILD)/5_slice.odb: $(STAMPS)/slice.in | $(BUILD)/4_scan_swap.odb
	$(OPENROAD) flow/slice.tcl 2>&1 | tee $(LOGS)/5_slice.log

# PLACEMENT AND SCAN CHAINS
.PHONY: gpl scan_stitch place
gpl: $(BUILD)/6_gpl.odb
$(BUILD)/6_gpl.odb: $(STAMPS)/gpl.in | $(BUILD)/5_slice.odb
	$(OPENROAD) flow/gpl.tcl 2>&1 | tee $(LOGS)/6_gpl.log

scan_stitch: $(BUILD)/7_scan_stitch.odb
$(BUILD)/7_scan_stitch.odb: $(STAMPS)/scan_stitch.in | $(BUILD)/6_gpl.odb
	$(OPENROAD) flow/scan_stitch.tcl 2>&1 | tee $(LOGS)/7_scan_stitch.log

place: $(BUILD)/8_place.odb
$(BUILD)/8_place.odb: $(STAMPS)/place.in | $(BUILD)/7_scan_stitch.odb
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(LOGS)/8_place.log

# ==============================================================================
# LAYOUT AFTER PLACEMENT
# ==============================================================================

$(STAMPS)/cts.in: $(STAMPS)/place.in FORCE
	$(call stamp,$(STAGE_TCL) flow/cts.tcl $(SDC_FILES) $(STAMPS)/place.in)

# CLOCK TREES
.PHONY: cts
cts: $(BUILD)/9_cts.odb
$(BUILD)/9_cts.odb: $(STAMPS)/cts.in | $(BUILD)/8_place.odb
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(LOGS)/9_cts.log

$(STAMPS)/grt.in: $(STAMPS)/cts.in FORCE
	$(call stamp,$(STAGE_TCL) flow/grt.tcl $(SDC_FILES) $(STAMPS)/cts.in)
$(STAMPS)/drt.in: $(STAMPS)/grt.in FORCE
	$(call stamp,$(STAGE_TCL) flow/drt.tcl $(SDC_FILES) $(STAMPS)/grt.in)
$(STAMPS)/eco.in: $(STAMPS)/drt.in FORCE
	$(call stamp,$(STAGE_TCL) flow/eco.tcl $(SDC_FILES) $(STAMPS)/drt.in)
$(STAMPS)/final.in: $(STAMPS)/eco.in FORCE
	$(call stamp,$(STAGE_TCL) flow/final.tcl $(SDC_FILES) $(STAMPS)/eco.in)

# ROUTING
.PHONY: grt drt eco
grt: $(BUILD)/10_grt.odb
$(BUILD)/10_grt.odb: $(STAMPS)/grt.in | $(BUILD)/9_cts.odb
	$(OPENROAD) flow/grt.tcl 2>&1 | tee $(LOGS)/10_grt.log

drt: $(BUILD)/11_drt.odb
$(BUILD)/11_drt.odb: $(STAMPS)/drt.in | $(BUILD)/10_grt.odb
	$(OPENROAD) flow/drt.tcl 2>&1 | tee $(LOGS)/11_drt.log

# The ECO stage repairs the last setup and hold misses on the routed database
eco: $(BUILD)/12_eco.odb
$(BUILD)/12_eco.odb: $(STAMPS)/eco.in | $(BUILD)/11_drt.odb
	$(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/12_eco.log

# FILL, FINAL DATABASE AND GDS
# The GDS is merged by the flow's own KLayout step from the final DEF; the fake
# macros have no layout (GDS_ALLOW_EMPTY in flow/config.mk)
.PHONY: final gds
final: $(BUILD)/final/tjb.odb
$(BUILD)/final/tjb.odb: $(STAMPS)/final.in | $(BUILD)/12_eco.odb
	$(OPENROAD) flow/final.tcl 2>&1 | tee $(LOGS)/13_final.log

gds: $(BUILD)/final/tjb.gds
$(BUILD)/final/tjb.gds: $(STAMPS)/final.in | $(BUILD)/final/tjb.odb
	rm -f $(RESULTS)/6_1_merged.gds $(RESULTS)/6_final.gds
	$(ORFS) do-gds
	cp $(RESULTS)/6_final.gds $@

# FINAL PICTURE AND SIGN-OFF
# make signoff rebuilds whatever changed, runs every sign-off check in both modes and
# then the project's own checks on the final layout
.PHONY: final-image signoff
final-image: $(BUILD)/final/tjb.png
$(STAMPS)/final_image.in: $(STAMPS)/final.in FORCE
	$(call stamp,flow/setup.tcl flow/layout_image.tcl $(STAMPS)/final.in)
$(BUILD)/final/tjb.png $(BUILD)/final/tjb_small.png &: $(STAMPS)/final_image.in | $(BUILD)/final/tjb.odb
	TJB_IMAGE=final $(OPENROAD) flow/layout_image.tcl 2>&1 | tee $(LOGS)/13_final_image.log

# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the figures
SIGNOFF_ARGS ?=
# The own checks run after a failed sign-off run too, and the target then fails. The
# ECO is built before either sign-off run, because its route and its checks take
# 17 GB or more, as a sign-off run does. A failure of either release still lets the
# other one be signed off, and the target then fails.
signoff: $(BUILD)/final/tjb.gds $(BUILD)/final/tjb.png
	@mkdir -p build/signoff; status=0; \
	$(MAKE) --no-print-directory eco1-gds eco1-image || status=1; \
	signoff run signoff/tjb.toml -j $(SIGNOFF_JOBS) --out build/signoff/full $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	if [ -f $(ECO1)/final/tjb.gds ] && [ -f $(ECO1)/final/tjb.png ]; then \
		signoff run signoff/tjb_eco1.toml -j $(SIGNOFF_JOBS) --out build/signoff/eco1 $(SIGNOFF_ARGS) || status=1; \
		$(MAKE) --no-print-directory own-checks-eco1 || status=1; \
	else \
		echo "ECO 1 was not built, so it is not signed off"; status=1; \
	fi; \
	exit $$status

# PICTURE
.PHONY: image
image: $(BUILD)/8_place.png
export QT_QPA_PLATFORM ?= offscreen
$(STAMPS)/image.in: $(STAMPS)/place.in FORCE
	$(call stamp,flow/setup.tcl flow/layout_image.tcl $(STAMPS)/place.in)
$(BUILD)/8_place.png $(BUILD)/8_place_small.png &: $(STAMPS)/image.in | $(BUILD)/8_place.odb
	$(OPENROAD) flow/layout_image.tcl 2>&1 | tee $(LOGS)/8_place_image.log

# CHECKS
# flow-ci runs the flow through placement with repair and holds the placed database
# to the floorplan and scan targets. Global placement leaves a few repair buffers in
# the notch until detailed placement moves them out, so the stitched database is not
# the one judged.
.PHONY: flow-ci check-floorplan
flow-ci: $(BUILD)/8_place.odb
	TJB_CHECK_ODB=$(BUILD)/8_place.odb $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan_ci.log
check-floorplan: $(BUILD)/8_place.odb
	$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

# ==============================================================================
# ECO 1: DAMAGED-EVENT FLAG (RELEASE 1.1)
# ==============================================================================
# The release's tree is copied, the patches in eco/eco1 are applied to the copy, and
# the copy's cases are generated again. The patched RTL is synthesized with the flow's
# settings, flow/eco1_patch.py reads the new logic off the two netlists, and
# flow/eco1.tcl puts it into release 1.0's final database and routes the changed nets.

ECO1 := build/eco1
ECO1_SRC := $(ECO1)/src
ECO1_FLOW := $(ECO1)/flow
ECO1_STAMPS := $(ECO1)/stamps
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
ECO1_TREE := design.json rtl models tb tests model
ECO1_TREE_FILES = $(shell find $(ECO1_TREE) -type f -not -path '*/__pycache__/*' | sort)
ECO1_ENV := TJB_ECO_BUILD=$(CURDIR)/$(ECO1) TJB_ECO1_EDITS=$(CURDIR)/$(ECO1)/13_eco1_edits.tcl \
	TJB_ECO1_RESULTS=$(CURDIR)/$(ECO1_FLOW)/results

$(ECO1_STAMPS)/src.in: FORCE
	@mkdir -p $(@D)
	$(call stamp,$(ECO1_PATCHES) $(ECO1_TREE_FILES) scripts/eco_design.py)

.PHONY: eco1-src eco1-synth eco1-edit eco1 eco1-gds eco1-image
eco1-src: $(ECO1)/design.json
$(ECO1)/design.json: $(ECO1_STAMPS)/src.in
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r $(ECO1_TREE) $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do patch -p1 -s -d $(ECO1_SRC) < $$patch || exit 1; done
	cd $(ECO1_SRC) && $(PYTHON) tests/gen_cases.py && $(PYTHON) tests/gen_cases.py --check
	$(PYTHON) scripts/eco_design.py $(ECO1_SRC)/design.json $(ECO1_SRC) > $@

# The synthesis keeps stamps of its own under the ECO's build folder
eco1-synth: $(ECO1)/design.json
	$(MAKE) --no-print-directory synth BUILD=$(ECO1_FLOW) DESIGN_JSON=$(ECO1_SRC)/design.json

$(ECO1_STAMPS)/edit.in: eco1-synth FORCE
	@mkdir -p $(@D)
	$(call stamp,$(STAGE_TCL) flow/eco1.tcl flow/eco1_patch.py constraints/tjb_func.sdc $(ECO1_FLOW)/results/1_synth.v $(STAMPS)/final.in)
$(ECO1_STAMPS)/route.in: $(ECO1_STAMPS)/edit.in FORCE
	$(call stamp,$(STAGE_TCL) flow/eco1.tcl $(ECO1_STAMPS)/edit.in)
$(ECO1_STAMPS)/final_image.in: $(ECO1_STAMPS)/route.in FORCE
	$(call stamp,flow/setup.tcl flow/eco1_image.tcl $(ECO1_STAMPS)/route.in)

eco1-edit: $(ECO1)/13_eco1_edit.odb
$(ECO1)/13_eco1_edit.odb: $(ECO1_STAMPS)/edit.in | $(BUILD)/final/tjb.odb
	@mkdir -p $(ECO1)/logs
	$(PYTHON) flow/eco1_patch.py $(ECO1_FLOW)/results/1_synth.v $(BUILD)/final/tjb.v eco1 $(ECO1)/13_eco1_edits.tcl
	$(ECO1_ENV) TJB_ECO1_STAGE=edit $(OPENROAD) flow/eco1.tcl 2>&1 | tee $(ECO1)/logs/13_eco1_edit.log

eco1: $(ECO1)/final/tjb.odb
$(ECO1)/final/tjb.odb: $(ECO1_STAMPS)/route.in | $(ECO1)/13_eco1_edit.odb
	$(ECO1_ENV) TJB_ECO1_STAGE=route $(OPENROAD) flow/eco1.tcl 2>&1 | tee $(ECO1)/logs/14_eco1_route.log

eco1-gds: $(ECO1)/final/tjb.gds
$(ECO1)/final/tjb.gds: $(ECO1_STAMPS)/route.in | $(ECO1)/final/tjb.odb
	rm -f $(ECO1_FLOW)/results/6_1_merged.gds $(ECO1_FLOW)/results/6_final.gds
	$(MAKE) --no-print-directory orfs-gds BUILD=$(ECO1_FLOW)
	cp $(ECO1_FLOW)/results/6_final.gds $@

.PHONY: orfs-gds
orfs-gds:
	$(ORFS) do-gds

eco1-image: $(ECO1)/final/tjb.png
$(ECO1)/final/tjb.png $(ECO1)/final/tjb_small.png &: $(ECO1_STAMPS)/final_image.in | $(ECO1)/final/tjb.odb
	TJB_ECO_BUILD=$(CURDIR)/$(ECO1) $(OPENROAD) flow/eco1_image.tcl 2>&1 | tee $(ECO1)/logs/15_eco1_image.log

# ==============================================================================
# HAND-OFF VIEWS
# ==============================================================================
# Abstract, netlist, a timing view and SPEF for each corner, shift-mode timing views at
# every corner and the hand-off SDC of each mode, from the final database of
# VIEWS_BUILD. Every view has an OpenROAD session of its own, and the last session
# reads all views back. A shift session reads the SPEF of its corner's functional
# session. VIEWS_CONSTANT_JET_BITS lists the jet_data bits that the database ties to
# a constant, which have no arc.

VIEWS_BUILD ?= $(BUILD)
VIEWS_DATABASE_STAMP ?= $(STAMPS)/final.in
VIEWS_CONSTANT_JET_BITS ?= $(shell seq 52 63)
VIEWS := $(VIEWS_BUILD)/views
VIEW_LOGS := $(VIEWS_BUILD)/logs
VIEW_CORNERS := ss tt ff
SHIFT_VIEW_CORNERS := ss tt ff
VIEW_OPENROAD := TJB_BUILD=$(CURDIR)/$(VIEWS_BUILD) openroad -no_init -threads 2 -exit

$(VIEWS_BUILD)/stamps/views.in: $(VIEWS_DATABASE_STAMP) FORCE
	@mkdir -p $(@D)
	$(call stamp,flow/checks.tcl flow/views.tcl flow/views_corner.tcl $(SDC_FILES) $(VIEWS_DATABASE_STAMP),constant jet bits $(VIEWS_CONSTANT_JET_BITS))

.PHONY: views views-eco1
views: $(VIEWS)/tjb.lef
$(VIEWS)/tjb.lef: $(VIEWS_BUILD)/stamps/views.in | $(VIEWS_BUILD)/final/tjb.odb
	@mkdir -p $(VIEWS) $(VIEW_LOGS)
	for corner in $(VIEW_CORNERS); do \
		TJB_CORNER=$$corner TJB_MODE=func $(VIEW_OPENROAD) flow/views_corner.tcl 2>&1 | tee $(VIEW_LOGS)/14_views_$$corner.log || exit 1; \
	done
	for corner in $(SHIFT_VIEW_CORNERS); do \
		TJB_CORNER=$$corner TJB_MODE=shift $(VIEW_OPENROAD) flow/views_corner.tcl 2>&1 | tee $(VIEW_LOGS)/14_views_shift_$$corner.log || exit 1; \
	done
	TJB_CONSTANT_JET_BITS="$(VIEWS_CONSTANT_JET_BITS)" $(VIEW_OPENROAD) flow/views.tcl 2>&1 | tee $(VIEW_LOGS)/14_views.log

# Release 1.1 drives jet_data[52] from a register. Its views are timed with the
# release's flow objects (TJB_VARS), which the ECO leaves as they are.
views-eco1:
	$(MAKE) --no-print-directory views VIEWS_BUILD=$(ECO1) VIEWS_DATABASE_STAMP=$(ECO1_STAMPS)/route.in \
		"VIEWS_CONSTANT_JET_BITS=$(shell seq 53 63)"

# ==============================================================================
# OWN CHECKS
# ==============================================================================
# The project's own checks beside signoff. Each prints one CHECK line, and fails on a
# miss or when it cannot run. own-checks runs them all on the final database.

CHECKS ?= build/checks
CHECK_DESIGN ?= design.json
CHECK_ODB ?= build/flow/final/tjb.odb
CHECK_SYNTH_NETLIST ?= build/flow/results/1_synth.v
CHECK_SCAN_ODB ?= build/flow/7_scan_stitch.odb
CHECK_SLVT_INPUT ?= $(CHECK_ODB)
CHECK_SLICE_SITES ?= build/flow/slice_sites.tsv
CHECK_SPEF_SLOW ?=
CHECK_SPEF_FAST ?=
CHECK_OPENROAD := openroad -no_init -threads 3 -exit
OWN_CHECKS := xprop scan_shift slvt_share l_utilization clock_report clock_slew slice_check

# A run passes only with exit status 0 and its own PASS line in the log
define run_check
	@mkdir -p $(CHECKS)
	$(2) 2>&1 | tee $(CHECKS)/$(1).log
	@grep -q "^CHECK $(1): PASS" $(CHECKS)/$(1).log
endef

export TJB_SPEF_SLOW := $(CHECK_SPEF_SLOW)
export TJB_SPEF_FAST := $(CHECK_SPEF_FAST)

.PHONY: own-checks $(OWN_CHECKS)
xprop:
	$(call run_check,xprop,scripts/xprop.sh --design $(CHECK_DESIGN) --netlist $(CHECK_SYNTH_NETLIST) --out $(CHECKS)/xprop)

scan_shift:
	$(call run_check,scan_shift,scripts/scan_shift.sh --odb $(CHECK_SCAN_ODB) --out $(CHECKS)/scan)

slvt_share:
	$(call run_check,slvt_share,TJB_CHECK_INPUT=$(CHECK_SLVT_INPUT) $(CHECK_OPENROAD) scripts/slvt_share.tcl)

l_utilization:
	$(call run_check,l_utilization,TJB_CHECK_ODB=$(CHECK_ODB) $(CHECK_OPENROAD) scripts/l_utilization.tcl)

clock_report:
	$(call run_check,clock_report,scripts/clock_report.sh --odb $(CHECK_ODB) --out $(CHECKS)/clock)

clock_slew:
	$(call run_check,clock_slew,scripts/clock_slew.sh --odb $(CHECK_ODB) --out $(CHECKS)/clock)

slice_check:
	$(call run_check,slice_check,TJB_CHECK_ODB=$(CHECK_ODB) TJB_SLICE_SITES=$(CHECK_SLICE_SITES) $(CHECK_OPENROAD) scripts/slice_check.tcl)

# Every check runs even after a failure, and the summary lists them all
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
		rm -f $(CHECKS)/$$check.log; \
		$(MAKE) --no-print-directory $$check CHECK_SCAN_ODB=$(CHECK_ODB) || failed="$$failed $$check"; \
	done; \
	echo; \
	for check in $(OWN_CHECKS); do \
		grep -h "^CHECK $$check:" $(CHECKS)/$$check.log 2>/dev/null || echo "CHECK $$check: FAIL no result"; \
	done; \
	if [ -n "$$failed" ]; then echo "OWN CHECKS FAIL:$$failed"; exit 1; fi; \
	echo "OWN CHECKS PASS"

# DRC WINDOWS
# The sign-off's deck draws 52 of the die's 260 windows, weighted to their layout, and
# --seed draws others. On release 1.0's GDS these twelve seeds together drew every
# window whose clip holds layout. A run keeps its clips, and drc_windows.py names each
# clip's window from the full GDS and fails when a window with layout was not drawn.
DRC_SEEDS := 0 77 20 21 18 101 148 131 66 94 116 139
DRC_SEED_RUNS ?= 3
DRC_WINDOWS := build/signoff/eco1_drc

.PHONY: drc-windows-eco1
drc-windows-eco1: CHECKS = build/checks-eco1
drc-windows-eco1: $(ECO1)/final/tjb.gds
	@mkdir -p $(DRC_WINDOWS)
	printf '%s\n' $(DRC_SEEDS) | xargs -P $(DRC_SEED_RUNS) -I SEED sh -c \
		'signoff run signoff/tjb_eco1.toml --only drc --seed SEED -j 2 --out $(DRC_WINDOWS)/seedSEED > $(DRC_WINDOWS)/seedSEED.log 2>&1; tail -1 $(DRC_WINDOWS)/seedSEED.log'
	$(call run_check,drc_windows,$${PYTHON_EXE:-python3} scripts/drc_windows.py --gds $(ECO1)/final/tjb.gds \
		--table $(DRC_WINDOWS)/windows.tsv $(foreach seed,$(DRC_SEEDS),$(seed)=$(DRC_WINDOWS)/seed$(seed)))

# The same checks on the ECO's final database, its patched RTL and its netlist
.PHONY: own-checks-eco1
own-checks-eco1:
	$(MAKE) --no-print-directory own-checks CHECKS=build/checks-eco1 CHECK_ODB=$(ECO1)/final/tjb.odb \
		CHECK_SYNTH_NETLIST=$(ECO1_FLOW)/results/1_synth.v CHECK_DESIGN=$(ECO1_SRC)/design.json

# Test bench of the ECO 1 route stage on the flow's small gcd design, packed tight:
# each seed puts buffers onto 12 nets, the stage routes the changed nets, and the
# router's checker must then find no marker in the whole design, with at most twice
# the changed nets routed again (tests/eco1_route)
ECO1_ROUTE_SEEDS := 5 6 7 8 21 31 32 33
.PHONY: eco1-route-test
eco1-route-test:
	tests/eco1_route/run.sh build/eco1_route_test $(ECO1_ROUTE_SEEDS)

# ==============================================================================
# RTL CHECKS AND CONTINUOUS INTEGRATION
# ==============================================================================
# make ci is the test command that .ci/run calls. Every step must pass, and the
# last line counts the steps.

CI := build/ci
SIGNOFF_JOBS ?= 8
LINT_FILES = $(shell $(PYTHON) flow/design_files.py $(DESIGN_JSON) files)

.PHONY: ci cases cases-check model-test lint signoff-function signoff-function-eco1 signoff-early
cases:
	$(PYTHON) tests/gen_cases.py

cases-check:
	$(PYTHON) tests/gen_cases.py --check

model-test:
	$(PYTHON) -m unittest discover -s tests -p 'test_*.py'

# The lane count must elaborate at 22, 24 and 28 and be refused at 21 and 29
lint:
	@for lanes in 22 24 28; do \
		verilator --lint-only -Wall -Irtl -GMAC_LANES=$$lanes --top-module tjb tests/lint/tjb.vlt \
			$(LINT_FILES) models/*.v tests/xprop/ICGx1_ASAP7_75t_L.v || exit 1; \
		echo "lint at $$lanes lanes: clean"; \
	done
	@for lanes in 21 29; do \
		if verilator --lint-only -Irtl -GMAC_LANES=$$lanes --top-module tjb \
			$(LINT_FILES) models/*.v tests/xprop/ICGx1_ASAP7_75t_L.v >/dev/null 2>&1; then \
			echo "lint at $$lanes lanes: accepted, but must be refused"; exit 1; \
		fi; \
		echo "lint at $$lanes lanes: refused"; \
	done

signoff-function:
	signoff run signoff/tjb.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(CI)/function

# The ECO's function checks run on the patched copy of the tree
signoff-function-eco1: $(ECO1)/design.json
	signoff run signoff/tjb_eco1.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(CI)/function_eco1

signoff-early: $(BUILD)/8_place.odb
	signoff run signoff/tjb.toml --early $(BUILD)/8_place.odb -j $(SIGNOFF_JOBS) --out $(CI)/early

# The function checks of release 1.0 and of the ECO run beside the flow, on three jobs
# each against the flow's eight threads, and each log is printed once its step is due
CI_STEPS := cases-check model-test lint flow-ci signoff-early signoff-function signoff-function-eco1
CI_BESIDE := signoff-function signoff-function-eco1
CI_BESIDE_JOBS ?= 3
ci:
	@mkdir -p $(CI); passed=0; failed=0; \
	for step in $(CI_BESIDE); do \
		$(MAKE) --no-print-directory $$step SIGNOFF_JOBS=$(CI_BESIDE_JOBS) > $(CI)/$$step.log 2>&1 & \
		echo $$! > $(CI)/$$step.pid; \
	done; \
	for step in $(CI_STEPS); do \
		echo "=== $$step"; \
		if echo " $(CI_BESIDE) " | grep -q " $$step "; then \
			wait $$(cat $(CI)/$$step.pid); status=$$?; cat $(CI)/$$step.log; \
		else \
			$(MAKE) --no-print-directory $$step; status=$$?; \
		fi; \
		if [ $$status -eq 0 ]; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "=== $$step FAILED"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
