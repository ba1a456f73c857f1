# hand-off views of the routed block
$(if $(CHECK_LIBRARIES),,$(error flow/views.mk needs CHECK_LIBRARIES: include it after scripts/checks.mk))

VIEWS_ODB ?= $(FLOW_RESULTS)/6_final.odb
VIEWS_GDS ?= $(dir $(VIEWS_ODB))6_final.gds
VIEWS_OUT ?= $(CURDIR)/build/views
VIEWS_WORK = $(VIEWS_OUT)/work
VIEWS_CORNERS := ss ff
VIEWS_MODES := func shift
VIEWS_TECH_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
VIEWS_TRACKS = $(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl
VIEWS_RCX_RULES = $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

VIEWS_BUILT = $(addprefix $(VIEWS_OUT)/hdr_stitch,.gds .v .spef .lef) \
	$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/hdr_stitch_$(corner).lib \
		$(foreach mode,$(VIEWS_MODES),$(VIEWS_OUT)/hdr_stitch_$(mode)_$(corner).sdc))
VIEWS_CHECKED = $(VIEWS_WORK)/abstract.pass \
	$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/liberty_$(corner).pass \
		$(foreach mode,$(VIEWS_MODES),$(VIEWS_WORK)/constraints_$(mode)_$(corner).pass))
VIEWS_COMMITTED = hdr_stitch.lef $(foreach corner,$(VIEWS_CORNERS),hdr_stitch_$(corner).lib)

views_corner = $(subst ss,SS,$(subst ff,FF,$(1)))
views_libs = $$(sed -n 's/^$(call views_corner,$(1)) //p' $(CHECK_LIBRARIES))
views_session = VIEW_ODB=$(VIEWS_ODB) VIEW_SPEF=$(VIEWS_OUT)/hdr_stitch.spef VIEW_CORNER=$(call views_corner,$(1)) \
	VIEW_LIBS="$(call views_libs,$(1))"

# one logged session: $(call views_run,COMMAND,LOG)
views_run = mkdir -p $(VIEWS_OUT)/logs $(VIEWS_WORK); $(1) > $(VIEWS_OUT)/logs/$(2).log 2>&1; status=$$?; \
	grep -E "^(FAIL|FIGURE|Error|[a-z][^ :]*( [^ :]+){0,2}:)" $(VIEWS_OUT)/logs/$(2).log; exit $$status

.PHONY: views views-update

views: $(VIEWS_BUILT) $(VIEWS_CHECKED)
	@cat $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/clock_$(corner).txt $(VIEWS_WORK)/model_$(corner).txt)
	@echo "views: $(VIEWS_OUT) from $(VIEWS_ODB)"

# the committed abstract and models, after a check of the new ones
VIEWS_COMMITTED_DIR ?= views

views-update: views
	mkdir -p $(VIEWS_COMMITTED_DIR)
	cp $(addprefix $(VIEWS_OUT)/,$(VIEWS_COMMITTED)) $(VIEWS_COMMITTED_DIR)/

$(VIEWS_OUT)/hdr_stitch.gds: $(VIEWS_GDS)
	mkdir -p $(VIEWS_OUT)
	cp $< $@

# Each session holds the whole layout in memory beside the routing jobs, so the sessions are put in
# two chains, one for each corner, and at most two run at once whatever -j is given.
$(VIEWS_OUT)/hdr_stitch.lef: $(VIEWS_ODB) $(call stamp,views_abstract,flow/view_abstract.tcl)
	$(call views_run,VIEW_ODB=$(VIEWS_ODB) VIEW_OUT=$@ VIEW_PINS=$(VIEWS_WORK)/pins.txt \
		$(CHECK_OPENROAD) flow/view_abstract.tcl,abstract)

$(VIEWS_OUT)/hdr_stitch.v: $(VIEWS_ODB) $(call stamp,views_netlist,scripts/write_netlist.tcl) | $(VIEWS_OUT)/hdr_stitch.lef
	$(call views_run,CHECK_ODB=$(VIEWS_ODB) CHECK_NETLIST=$@ $(CHECK_OPENROAD) scripts/write_netlist.tcl,netlist)

# one SPEF serves both corners, because the platform has one set of extraction rules
$(VIEWS_OUT)/hdr_stitch.spef: $(VIEWS_ODB) $(call stamp,views_spef,scripts/extract_parasitics.tcl) | $(VIEWS_WORK)/abstract.pass
	$(call views_run,CHECK_ODB=$(VIEWS_ODB) CHECK_SPEF=$@ CHECK_RCX_RULES=$(VIEWS_RCX_RULES) \
		$(CHECK_OPENROAD) scripts/extract_parasitics.tcl,parasitics)

VIEWS_CONSTRAINTS_STAMP := $(call stamp,views_constraints,flow/view_constraints.tcl flow/view_session.tcl \
	constraints/func.sdc constraints/shift.sdc constraints/common.sdc /opt/signoff/sdc.tcl)
VIEWS_LIBERTY_STAMP := $(call stamp,views_liberty,flow/view_liberty.tcl flow/view_session.tcl)
VIEWS_CHECK_STAMP := $(call stamp,views_checks,scripts/check_view_abstract.tcl scripts/check_view_constraints.tcl \
	scripts/check_view_liberty.tcl flow/view_session.tcl)

$(VIEWS_OUT)/hdr_stitch_func_%.sdc: $(VIEWS_OUT)/hdr_stitch.spef $(VIEWS_ODB) $(CHECK_LIBRARIES) $(VIEWS_CONSTRAINTS_STAMP)
	$(call views_run,$(call views_session,$*) VIEW_SDC=constraints/func.sdc VIEW_OUT=$@ \
		VIEW_SLACKS=$(VIEWS_WORK)/slacks_func_$*.txt VIEW_FIGURES=$(VIEWS_WORK)/clock_$*.txt \
		$(CHECK_OPENROAD) flow/view_constraints.tcl,constraints_func_$*)

$(VIEWS_OUT)/hdr_stitch_shift_%.sdc: $(VIEWS_OUT)/hdr_stitch.spef $(VIEWS_ODB) $(CHECK_LIBRARIES) $(VIEWS_CONSTRAINTS_STAMP) \
	| $(VIEWS_OUT)/hdr_stitch_func_%.sdc
	$(call views_run,$(call views_session,$*) VIEW_SDC=constraints/shift.sdc VIEW_OUT=$@ \
		VIEW_SLACKS=$(VIEWS_WORK)/slacks_shift_$*.txt $(CHECK_OPENROAD) flow/view_constraints.tcl,constraints_shift_$*)

# the model is written from the standalone constraints, which give the same timing as the project's
$(VIEWS_OUT)/hdr_stitch_%.lib: $(VIEWS_OUT)/hdr_stitch_func_%.sdc $(VIEWS_OUT)/hdr_stitch.spef $(VIEWS_ODB) $(CHECK_LIBRARIES) \
	$(VIEWS_LIBERTY_STAMP) | $(VIEWS_OUT)/hdr_stitch_shift_%.sdc
	$(call views_run,$(call views_session,$*) VIEW_SDC=$< VIEW_OUT=$@ VIEW_WORK=$(VIEWS_WORK) \
		$(CHECK_OPENROAD) flow/view_liberty.tcl,liberty_$*)

# checks
$(VIEWS_WORK)/abstract.pass: $(VIEWS_OUT)/hdr_stitch.lef $(VIEWS_CHECK_STAMP) | $(VIEWS_OUT)/hdr_stitch.v
	$(call views_run,VIEW_TECH_LEF=$(VIEWS_TECH_LEF) VIEW_TRACKS=$(VIEWS_TRACKS) VIEW_LEF=$< VIEW_PINS=$(VIEWS_WORK)/pins.txt \
		$(CHECK_OPENROAD) scripts/check_view_abstract.tcl,check_abstract)
	touch $@

$(VIEWS_WORK)/constraints_func_%.pass: $(VIEWS_OUT)/hdr_stitch_func_%.sdc $(VIEWS_CHECK_STAMP) | $(VIEWS_OUT)/hdr_stitch_%.lib
	$(call views_run,$(call views_session,$*) VIEW_SDC=$< VIEW_SLACKS=$(VIEWS_WORK)/slacks_func_$*.txt \
		$(CHECK_OPENROAD) scripts/check_view_constraints.tcl,check_constraints_func_$*)
	touch $@

$(VIEWS_WORK)/constraints_shift_%.pass: $(VIEWS_OUT)/hdr_stitch_shift_%.sdc $(VIEWS_CHECK_STAMP) \
	| $(VIEWS_WORK)/constraints_func_%.pass
	$(call views_run,$(call views_session,$*) VIEW_SDC=$< VIEW_SLACKS=$(VIEWS_WORK)/slacks_shift_$*.txt \
		$(CHECK_OPENROAD) scripts/check_view_constraints.tcl,check_constraints_shift_$*)
	touch $@

# the fast model is also held against the slow one
$(VIEWS_WORK)/liberty_%.pass: $(VIEWS_OUT)/hdr_stitch_%.lib $(VIEWS_OUT)/hdr_stitch.lef $(VIEWS_CHECK_STAMP)
	$(call views_run,VIEW_LIB=$< VIEW_CORNER=$(call views_corner,$*) VIEW_PINS=$(VIEWS_WORK)/pins.txt \
		VIEW_LAYOUT=$(VIEWS_WORK)/hdr_stitch_$*_layout.txt VIEW_FIGURES=$(VIEWS_WORK)/model_$*.txt \
		VIEW_SLOWER=$(if $(filter ff,$*),$(VIEWS_WORK)/model_ss.txt) sta -no_splash -exit scripts/check_view_liberty.tcl,check_liberty_$*)
	touch $@

$(VIEWS_WORK)/liberty_ff.pass: $(VIEWS_WORK)/liberty_ss.pass
