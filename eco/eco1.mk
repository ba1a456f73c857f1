# ECO 1 is not part of the build: it belongs to release 1.2 and runs from a checkout of commit
# d160ac1, whose Makefile includes this file and which keeps eco/hdr_stitch_eco1.toml as
# signoff/hdr_stitch_eco1.toml (runs/eco1.rst).
# ECO 1: hold margin at the fast corner, on the routed database of release 1.1
ECO1_START := $(FLOW_WORK)/results/asap7/hdr_stitch/base/6_final.odb
ECO1_RESULTS := $(FLOW_WORK)/results/asap7/hdr_stitch/eco1
ECO1_REPORTS := $(FLOW_WORK)/reports/asap7/hdr_stitch/eco1
ECO1_LOGS := $(FLOW_WORK)/logs/asap7/hdr_stitch/eco1
ECO1_VIEWS := $(CURDIR)/build/views/eco1
ECO1_CHECKS := $(CURDIR)/build/checks/eco1

# The repair aims above the 5 ps goal, because the new wires are estimated until the result is
# extracted (runs/eco1.rst). The setup margin is the setup slack of the start at SS, rounded up.
ECO1_HOLD_MARGIN := 8
ECO1_SETUP_MARGIN := 6

# iterations of each route pass, after which the nets at the markers left are released
ECO1_ROUTE_ITERATIONS := 8

ECO1_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=eco1 \
	DESIGN_JSON=$(DESIGN_JSON) SDC_FILE=$(SDC_FILE) \
	DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	ECO_START_ODB=$(ECO1_START) ECO_START_SPEF=$(ECO1_RESULTS)/7_0_start.spef ECO1_HOLD_MARGIN=$(ECO1_HOLD_MARGIN) ECO1_SETUP_MARGIN=$(ECO1_SETUP_MARGIN) \
	ECO1_ROUTE_ITERATIONS=$(ECO1_ROUTE_ITERATIONS)
eco1_stage = $(ECO1_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/$(1).tcl RUN_LOG_NAME_STEM=$(2)

# the checks and views of the ECO database
ECO1_CHECK_VARS = CHECK_ODB=$(ECO1_RESULTS)/6_final.odb CHECK_NETLIST=$(ECO1_RESULTS)/6_final.v \
	CHECKS_OUT=$(ECO1_CHECKS) SCAN_REPORT=$(FLOW_WORK)/reports/asap7/hdr_stitch/base/scan_chains.txt
# The views' stamps are shared with release 1.1's: a stamp folder of their own would leave every
# stage stamp of the sub-make new, and make would rebuild the release database under the ECO.
ECO1_VIEW_VARS = VIEWS_ODB=$(ECO1_RESULTS)/6_final.odb VIEWS_OUT=$(ECO1_VIEWS)

.PHONY: eco1 eco1-views eco1-views-update eco1-checks

eco1: $(ECO1_RESULTS)/6_final.gds $(ECO1_REPORTS)/eco1_timing.txt $(FLOW_WORK)/final_eco1.png

# parasitics of the start, extracted in a session of its own
$(ECO1_RESULTS)/7_0_start.spef: $(ECO1_START) $(call stamp,eco1_extract,scripts/extract_parasitics.tcl)
	mkdir -p $(ECO1_RESULTS) $(ECO1_REPORTS) $(ECO1_LOGS)
	CHECK_ODB=$(ECO1_START) CHECK_SPEF=$@ CHECK_RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
		$(CHECK_OPENROAD) scripts/extract_parasitics.tcl > $(ECO1_LOGS)/7_0_extract.log 2>&1 || \
		{ tail -5 $(ECO1_LOGS)/7_0_extract.log; exit 1; }

# hold buffers, placement and incremental global route; 7_1_hold.odb is saved after placement
$(ECO1_RESULTS)/7_2_grt.odb: $(ECO1_START) $(ECO1_RESULTS)/7_0_start.spef \
	$(call stamp,eco1_hold,eco/hold.tcl eco/eco1.mk flow/corners.tcl $(SDC_FILES))
	$(call eco1_stage,hold,7_1_hold)

# An attempt that leaves markers on held wires releases those nets, and the next starts afresh.
$(ECO1_RESULTS)/7_3_route.odb: $(ECO1_RESULTS)/7_2_grt.odb $(call stamp,eco1_route,eco/route.tcl)
	rm -f $(ECO1_RESULTS)/7_3_release.txt $(ECO1_RESULTS)/7_3_route.again
	for attempt in 1 2 3 4 5; do \
		$(call eco1_stage,route,7_3_route_$$attempt) && exit 0; \
		test -f $(ECO1_RESULTS)/7_3_route.again || exit 1; \
		rm $(ECO1_RESULTS)/7_3_route.again; \
	done; exit 1

$(ECO1_RESULTS)/6_final.odb: $(ECO1_RESULTS)/7_3_route.odb $(call stamp,eco1_finish,eco/finish.tcl)
	$(call eco1_stage,finish,7_4_finish)

$(ECO1_RESULTS)/6_final.gds: $(ECO1_RESULTS)/6_final.odb
	$(ECO1_ORFS) do-gds

$(FLOW_WORK)/final_eco1.png: $(ECO1_RESULTS)/6_final.odb $(call stamp,eco1_image,flow/layout_image.py)
	$(PYTHON_EXE) flow/layout_image.py $(ECO1_RESULTS)/6_final.def $@ $(LAYOUT_LEFS)

# Liberty of the three corners for the report, where the clock gates lose their 'when' conditions:
# with the test enable held at 1 in shift, OpenSTA passes no clock edge through a conditioned gate.
ECO1_LIBRARIES := $(ECO1_RESULTS)/libraries.txt

$(ECO1_LIBRARIES): $(CHECK_LIBRARIES) eco/eco1.mk
	mkdir -p $(ECO1_RESULTS)/liberty
	{ grep '^SS ' $(CHECK_LIBRARIES) | sed 's/^SS /TT /; s/_SS_/_TT_/g'; cat $(CHECK_LIBRARIES); } > $@.list
	rm -f $@.new; while read -r corner files; do \
		line=$$corner; \
		for file in $$files; do \
			case $$file in \
				*_SEQ_*) copy=$(ECO1_RESULTS)/liberty/$$(basename $$file .gz); \
					{ zcat -f $$file | sed '/when : "(ENA) + (!ENA \* SE)";/d' > $$copy; } || exit 1; \
					line="$$line $$copy";; \
				*) line="$$line $$file";; \
			esac; \
		done; \
		echo "$$line" >> $@.new; \
	done < $@.list
	test "$$(grep -cE '^(SS|TT|FF) ' $@.new)" -eq 3
	mv $@.new $@

# extraction of the result, and every corner in both modes
$(ECO1_REPORTS)/eco1_timing.txt: $(ECO1_RESULTS)/6_final.odb $(ECO1_LIBRARIES) \
	$(call stamp,eco1_report,eco/report.tcl scripts/extract_parasitics.tcl $(SDC_FILES) constraints/shift.sdc)
	CHECK_ODB=$(ECO1_RESULTS)/6_final.odb CHECK_SPEF=$(ECO1_RESULTS)/6_final.spef \
		CHECK_RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
		$(CHECK_OPENROAD) scripts/extract_parasitics.tcl > $(ECO1_LOGS)/7_5_extract.log 2>&1 || \
		{ tail -5 $(ECO1_LOGS)/7_5_extract.log; exit 1; }
	rm -f $@.new
	for mode in func shift; do \
		for corner in SS TT FF; do \
			ECO_ODB=$(ECO1_RESULTS)/6_final.odb ECO_SPEF=$(ECO1_RESULTS)/6_final.spef ECO_MODE=$$mode ECO_SDC=constraints/$$mode.sdc ECO_CORNER=$$corner \
			ECO_LIBS="$$(sed -n "s/^$$corner //p" $(ECO1_LIBRARIES))" ECO_REPORT=$@.new ECO_PATHS=$(ECO1_REPORTS)/eco1_paths_$${mode}_$$corner.txt \
				$(CHECK_OPENROAD) eco/report.tcl > $(ECO1_LOGS)/7_6_report_$${mode}_$$corner.log 2>&1 || \
				{ tail -5 $(ECO1_LOGS)/7_6_report_$${mode}_$$corner.log; exit 1; }; \
		done; \
	done
	mv $@.new $@
	cat $@

eco1-views:
	$(MAKE) --no-print-directory views $(ECO1_VIEW_VARS)

# the hand-off views in views/ are those of the ECO database
eco1-views-update:
	$(MAKE) --no-print-directory views-update $(ECO1_VIEW_VARS) VIEWS_COMMITTED_DIR=views

eco1-checks:
	@status=0; for check in $(filter-out check-floorplan,$(OWN_CHECKS)); do \
		$(MAKE) --no-print-directory $$check $(ECO1_CHECK_VARS) || status=1; \
	done; exit $$status
