SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3

# physical flow
FLOW_VARIANT ?= base
DESIGN_JSON ?= $(CURDIR)/design.json
SDC_FILE ?= $(CURDIR)/constraints/func.sdc
FLOW_WORK := $(CURDIR)/build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/hdr_stitch/$(FLOW_VARIANT)
FLOW_REPORTS := $(FLOW_WORK)/reports/asap7/hdr_stitch/$(FLOW_VARIANT)

# the platform's config.mk overwrites this list, so it goes on the command line; DFFHQx4 has no
# scan twin, and the RVT cells are read only for the input drivers that the constraints name
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_R

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) \
	DESIGN_JSON=$(DESIGN_JSON) SDC_FILE=$(SDC_FILE) \
	DONT_USE_CELLS="$(DONT_USE_CELLS)"

# own stage: $(call stage,SCRIPT,LOG NAME)
stage = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/$(1).tcl RUN_LOG_NAME_STEM=$(2)

RTL_FILES = $(shell test -f $(DESIGN_JSON) && $(PYTHON_EXE) -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")

# content stamps: $(call stamp,NAME,FILES,NEXT SECTION)
# A checkout gives every file a new date while build/ is kept, so each stage depends on a stamp
# that holds the digest of its files, of config.mk up to the section after the stage's own, and
# of the make settings. The stamp is rewritten only when the digest changes.
STAMPS := $(FLOW_WORK)/stamps
stamp = $(shell mkdir -p $(STAMPS) && digest=$$( { sha256sum $(2) | cut -c1-64; \
	$(if $(3),sed '/^\# $(3)$$/$(COMMA)$$d',cat) flow/config.mk; echo '$(DONT_USE_CELLS) $(FLOW_VARIANT)'; } \
	| sha256sum | cut -c1-64 ) && \
	{ [ "$$(cat $(STAMPS)/$(1).hash 2>/dev/null)" = "$$digest" ] || echo $$digest > $(STAMPS)/$(1).hash; } && \
	echo $(STAMPS)/$(1).hash)

COMMA := ,
SDC_FILES := $(SDC_FILE) $(dir $(SDC_FILE))common.sdc

.PHONY: synth floorplan place cts route finish gds flow-ci flow-report check-floorplan check-floorplan-selftest \
	signoff clean-flow

# synthesis
synth: $(FLOW_RESULTS)/1_synth.odb

$(FLOW_RESULTS)/1_synth.odb: $(call stamp,synth,$(DESIGN_JSON) $(RTL_FILES) $(SDC_FILES) flow/synth_keep.tcl flow/check_synth.py,floorplan and placement)
	$(ORFS) clean_synth
	$(ORFS) synth
	$(PYTHON_EXE) flow/check_synth.py $(FLOW_RESULTS)/1_1_yosys_canonicalize.rtlil $(FLOW_RESULTS)/1_2_yosys.v hdr_stitch \
		| tee $(FLOW_REPORTS)/synth_kept.txt

# floorplan
floorplan: $(FLOW_RESULTS)/2_floorplan.odb

$(FLOW_RESULTS)/2_1_scan_swap.odb: $(FLOW_RESULTS)/1_synth.odb $(call stamp,scan_swap,flow/scan_swap.tcl,clock tree)
	$(call stage,scan_swap,2_1_scan_swap)

$(FLOW_RESULTS)/2_2_floorplan.odb: $(FLOW_RESULTS)/2_1_scan_swap.odb $(call stamp,floorplan,flow/floorplan.tcl,clock tree)
	$(call stage,floorplan,2_2_floorplan)

$(FLOW_RESULTS)/2_3_macros.odb: $(FLOW_RESULTS)/2_2_floorplan.odb $(call stamp,macros,flow/macros.tcl flow/lanes.tcl,clock tree)
	$(call stage,macros,2_3_macros)

$(FLOW_RESULTS)/2_4_pins.odb: $(FLOW_RESULTS)/2_3_macros.odb $(call stamp,pins,flow/pins.tcl flow/lanes.tcl,clock tree)
	$(call stage,pins,2_4_pins)

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/2_4_pins.odb $(call stamp,pdn,flow/pdn.tcl $(SDC_FILES),clock tree)
	$(call stage,pdn,2_5_pdn)

# placement
place: $(FLOW_RESULTS)/3_place.odb

$(FLOW_RESULTS)/3_1_global_place.odb: $(FLOW_RESULTS)/2_floorplan.odb $(call stamp,global_place,flow/global_place.tcl flow/rc.tcl,clock tree)
	$(call stage,global_place,3_1_global_place)

$(FLOW_RESULTS)/3_2_scan_stitch.odb: $(FLOW_RESULTS)/3_1_global_place.odb $(call stamp,scan_stitch,flow/scan_stitch.tcl flow/clock_domains.tcl,clock tree)
	$(call stage,scan_stitch,3_2_scan_stitch)

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/3_2_scan_stitch.odb $(call stamp,detail_place,flow/detail_place.tcl flow/rc.tcl,clock tree)
	$(call stage,detail_place,3_3_detail_place)

LAYOUT_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef)

flow-report: $(FLOW_REPORTS)/place_summary.txt

$(FLOW_REPORTS)/place_summary.txt: $(FLOW_RESULTS)/3_place.odb $(call stamp,report_place,flow/report_place.tcl flow/rc.tcl flow/lanes.tcl flow/layout_image.py,clock tree)
	$(call stage,report_place,3_4_report_place)
	$(PYTHON_EXE) flow/layout_image.py $(FLOW_RESULTS)/3_place.def $(FLOW_WORK)/place_$(FLOW_VARIANT).png $(LAYOUT_LEFS)

# clock tree
cts: $(FLOW_RESULTS)/4_cts.odb $(FLOW_REPORTS)/timing_4_cts.txt

CLOCK_SCRIPTS := flow/corners.tcl flow/clock_report.tcl $(SDC_FILES)

$(FLOW_RESULTS)/4_1_trunk.odb: $(FLOW_RESULTS)/3_place.odb \
	$(call stamp,clock_trunk,flow/clock_trunk.tcl flow/lanes.tcl $(CLOCK_SCRIPTS),routing and finish)
	$(call stage,clock_trunk,4_1_trunk)

$(FLOW_RESULTS)/4_2_cts.odb: $(FLOW_RESULTS)/4_1_trunk.odb $(call stamp,cts,flow/cts.tcl flow/clock_domains.tcl $(CLOCK_SCRIPTS),routing and finish)
	$(call stage,cts,4_2_cts)

$(FLOW_RESULTS)/4_3_scan_restitch.odb: $(FLOW_RESULTS)/4_2_cts.odb \
	$(call stamp,scan_restitch,flow/scan_restitch.tcl flow/clock_domains.tcl,routing and finish)
	$(call stage,scan_restitch,4_3_scan_restitch)

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/4_3_scan_restitch.odb \
	$(call stamp,post_cts,flow/post_cts.tcl $(CLOCK_SCRIPTS),routing and finish)
	$(call stage,post_cts,4_4_post_cts)

# timing and clock figures of a stage, in a session of their own: $(call report,STAGE,PARASITICS)
report = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl RUN_LOG_NAME_STEM=report_$(1) \
	REPORT_STAGE=$(1) REPORT_PARASITICS=$(2)

$(FLOW_REPORTS)/timing_4_cts.txt: $(FLOW_RESULTS)/4_cts.odb $(call stamp,report_cts,flow/report_timing.tcl $(CLOCK_SCRIPTS),post-route ECO)
	$(call report,4_cts,placement)

# routing
route: $(FLOW_RESULTS)/5_2_route.odb $(FLOW_REPORTS)/timing_5_1_grt.txt

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb $(call stamp,global_route,flow/global_route.tcl $(CLOCK_SCRIPTS),post-route ECO)
	$(call stage,global_route,5_1_global_route)

$(FLOW_REPORTS)/timing_5_1_grt.txt: $(FLOW_RESULTS)/5_1_grt.odb \
	$(call stamp,report_grt,flow/report_timing.tcl $(CLOCK_SCRIPTS),post-route ECO)
	$(call report,5_1_grt,global_route)

$(FLOW_RESULTS)/5_2_route.odb: $(FLOW_RESULTS)/5_1_grt.odb $(call stamp,detail_route,flow/detail_route.tcl,post-route ECO)
	$(call stage,detail_route,5_2_detail_route)

# final database, netlist, GDS, picture and figures
finish: $(FLOW_RESULTS)/6_final.gds $(FLOW_WORK)/final_$(FLOW_VARIANT).png $(FLOW_REPORTS)/timing_6_final.txt

$(FLOW_RESULTS)/6_final.odb: $(FLOW_RESULTS)/5_3_eco.odb $(call stamp,finish,flow/finish.tcl)
	$(call stage,finish,6_finish)

# the layer map and the cell GDS come with the platform; the macro stays an empty cell
$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.odb
	$(ORFS) do-gds

# placement, macros and the clock wiring on M4 to M7
$(FLOW_WORK)/final_$(FLOW_VARIANT).png: $(FLOW_RESULTS)/6_final.odb $(call stamp,final_image,flow/layout_image.py)
	$(PYTHON_EXE) flow/layout_image.py $(FLOW_RESULTS)/6_final.def $@ $(LAYOUT_LEFS)

$(FLOW_REPORTS)/timing_6_final.txt: $(FLOW_RESULTS)/6_final.odb \
	$(call stamp,report_final,flow/report_timing.tcl $(CLOCK_SCRIPTS))
	$(call report,6_final,extraction)

gds: $(FLOW_RESULTS)/6_final.gds

# sign-off
# Every stage, the post-route ECO among them, is brought up to date from the committed files,
# the views are built from the final database, and the result is signed off, with the project's
# own checks on the final database.
OWN_CHECKS := check-floorplan check-insertion check-port-skew check-slvt check-xprop check-scan check-own-selftest

signoff:
	@changes=$$(git status --porcelain -- . ':!build'); [ -z "$$changes" ] || \
		{ echo "signoff: the checkout differs from the last commit:"; echo "$$changes"; exit 1; }
	$(MAKE) --no-print-directory finish
	$(MAKE) --no-print-directory views
	@status=0; signoff run signoff/hdr_stitch.toml || status=1; \
	for check in $(OWN_CHECKS); do \
		$(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# floorplan and scan targets
check-floorplan: $(FLOW_RESULTS)/3_place.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
		CHECK_ODB=$(FLOW_RESULTS)/3_place.odb

# the check must reject a layout with a moved pin and one with a flipped macro
check-floorplan-selftest: $(FLOW_RESULTS)/3_place.odb
	mkdir -p $(FLOW_WORK)/selftest
	for case in "moved_pin:FAIL col_data over its lane channel" "flipped_macro:FAIL M0 orientation"; do \
		damage=$${case%%:*}; expected=$${case#*:}; \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/damage_floorplan.tcl RUN_LOG_NAME_STEM=damage_$$damage \
			CHECK_ODB=$(FLOW_RESULTS)/3_place.odb DAMAGED_DIR=$(FLOW_WORK)/selftest DAMAGE=$$damage > /dev/null || exit 1; \
		if $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=selftest_$$damage \
			CHECK_ODB=$(FLOW_WORK)/selftest/$$damage.odb > $(FLOW_WORK)/selftest/$$damage.log 2>&1; then \
			echo "check-floorplan-selftest: $$damage was not rejected"; exit 1; \
		fi; \
		grep "^$$expected" $(FLOW_WORK)/selftest/$$damage.log || \
			{ echo "check-floorplan-selftest: $$damage failed, but not with '$$expected'"; exit 1; }; \
	done
	@echo "check-floorplan-selftest: both damaged layouts rejected"

# continuous integration
flow-ci: $(FLOW_RESULTS)/3_place.odb flow-report check-floorplan

clean-flow:
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects $(FLOW_WORK)/selftest \
		$(FLOW_WORK)/stamps

include flow/eco.mk
include scripts/checks.mk
include flow/views.mk
include ci.mk
