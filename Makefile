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

.PHONY: synth floorplan place flow-ci flow-report check-floorplan check-floorplan-selftest clean-flow

# synthesis
synth: $(FLOW_RESULTS)/1_synth.odb

$(FLOW_RESULTS)/1_synth.odb: $(RTL_FILES) $(SDC_FILE) flow/config.mk flow/synth_keep.tcl flow/check_synth.py
	$(ORFS) clean_synth
	$(ORFS) synth
	$(PYTHON_EXE) flow/check_synth.py $(FLOW_RESULTS)/1_1_yosys_canonicalize.rtlil $(FLOW_RESULTS)/1_2_yosys.v hdr_stitch \
		| tee $(FLOW_REPORTS)/synth_kept.txt

# floorplan
floorplan: $(FLOW_RESULTS)/2_floorplan.odb

$(FLOW_RESULTS)/2_1_scan_swap.odb: $(FLOW_RESULTS)/1_synth.odb flow/scan_swap.tcl
	$(call stage,scan_swap,2_1_scan_swap)

$(FLOW_RESULTS)/2_2_floorplan.odb: $(FLOW_RESULTS)/2_1_scan_swap.odb flow/floorplan.tcl
	$(call stage,floorplan,2_2_floorplan)

$(FLOW_RESULTS)/2_3_macros.odb: $(FLOW_RESULTS)/2_2_floorplan.odb flow/macros.tcl flow/lanes.tcl
	$(call stage,macros,2_3_macros)

$(FLOW_RESULTS)/2_4_pins.odb: $(FLOW_RESULTS)/2_3_macros.odb flow/pins.tcl flow/lanes.tcl
	$(call stage,pins,2_4_pins)

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/2_4_pins.odb flow/pdn.tcl
	$(call stage,pdn,2_5_pdn)

# placement
place: $(FLOW_RESULTS)/3_place.odb

$(FLOW_RESULTS)/3_1_global_place.odb: $(FLOW_RESULTS)/2_floorplan.odb flow/global_place.tcl flow/rc.tcl
	$(call stage,global_place,3_1_global_place)

$(FLOW_RESULTS)/3_2_scan_stitch.odb: $(FLOW_RESULTS)/3_1_global_place.odb flow/scan_stitch.tcl flow/clock_domains.tcl
	$(call stage,scan_stitch,3_2_scan_stitch)

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/3_2_scan_stitch.odb flow/detail_place.tcl flow/rc.tcl
	$(call stage,detail_place,3_3_detail_place)

flow-report: $(FLOW_REPORTS)/place_summary.txt

$(FLOW_REPORTS)/place_summary.txt: $(FLOW_RESULTS)/3_place.odb flow/report_place.tcl flow/rc.tcl flow/layout_image.py
	$(call stage,report_place,3_4_report_place)
	$(PYTHON_EXE) flow/layout_image.py $(FLOW_RESULTS)/3_place.def $(FLOW_WORK)/place_$(FLOW_VARIANT).png \
		$(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
		asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef)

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
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects $(FLOW_WORK)/selftest

include ci.mk
