# post-route ECO, in ECO_ROUNDS repair rounds and a last round, each of three sessions: repair and
# incremental global route (flow/eco.tcl; in the last round flow/eco_hold_fix.tcl, a hold buffer
# at each endpoint still under the hold goal), detailed route of the nets without wires with
# every other wire held (flow/eco_route.tcl), extraction and timing of the result
# (flow/eco_report.tcl). Each round starts from the previous one's result, and a round that finds
# nothing to repair keeps its input. eco.txt in the reports has every round's figures.
.PHONY: eco
eco: $(FLOW_RESULTS)/5_3_eco.odb

# A later round repairs what the one before left under the goal on the extraction of its result.
ECO_ROUNDS := 3
ECO_SHARED = flow/eco.mk flow/eco_slack.tcl flow/eco_clock_slew.tcl flow/corners.tcl scripts/extract_parasitics.tcl \
	scripts/timing_session.tcl $(SDC_FILES)
ECO_LAST := $(shell echo $$(($(ECO_ROUNDS) + 1)))
ECO_ROUND_LIST := $(shell seq 1 $(ECO_LAST))
# the last round's buffer, and the setup slack (ps) that an endpoint needs to take it
ECO_HOLD_FIX_VARS := ECO_HOLD_FIX_CELL=BUFx2_ASAP7_75t_L ECO_HOLD_FIX_SETUP_MIN=30
# input of round N: the routed database, or round N-1's result
eco_input = $(if $(filter 1,$(1)),5_2_route,5_3_eco$(word $(1),0 $(ECO_ROUND_LIST)))
eco_stage = $(call stage,$(1),$(2)) ECO_ROUND=$(3) ECO_INPUT=$(call eco_input,$(3))
# the repair script of round N
eco_repair = $(if $(filter $(ECO_LAST),$(1)),eco_hold_fix,eco)

# An attempt of the route that leaves markers on held wires lists those nets for release, and the
# next attempt starts again from the repaired database with them released.
define eco_round
$(FLOW_RESULTS)/5_3_eco$(1)_grt.odb: $(FLOW_RESULTS)/$(call eco_input,$(1)).odb \
	$(call stamp,eco_repair$(1),flow/$(call eco_repair,$(1)).tcl $(ECO_SHARED))
	$$(call eco_stage,$(call eco_repair,$(1)),5_3_eco$(1)_repair,$(1)) $(if $(filter $(ECO_LAST),$(1)),$(ECO_HOLD_FIX_VARS))

$(FLOW_RESULTS)/5_3_eco$(1)_route.odb: $(FLOW_RESULTS)/5_3_eco$(1)_grt.odb $(call stamp,eco_route$(1),flow/eco_route.tcl)
	rm -f $(FLOW_RESULTS)/5_3_eco$(1)_release.txt $(FLOW_RESULTS)/5_3_eco$(1)_route.again
	for attempt in 1 2 3 4 5; do \
		$$(call eco_stage,eco_route,5_3_eco$(1)_route_$$$$attempt,$(1)) && exit 0; \
		test -f $(FLOW_RESULTS)/5_3_eco$(1)_route.again || exit 1; \
		rm $(FLOW_RESULTS)/5_3_eco$(1)_route.again; \
	done; exit 1

$(FLOW_RESULTS)/5_3_eco$(1).odb: $(FLOW_RESULTS)/5_3_eco$(1)_route.odb \
	$(call stamp,eco_report$(1),flow/eco_report.tcl $(ECO_SHARED))
	$$(call eco_stage,eco_report,5_3_eco$(1)_report,$(1))
endef
$(foreach round,$(ECO_ROUND_LIST),$(eval $(call eco_round,$(round))))

# the last round's result, and every round's figures
$(FLOW_RESULTS)/5_3_eco.odb: $(FLOW_RESULTS)/5_3_eco$(ECO_LAST).odb
	cat $(foreach round,$(ECO_ROUND_LIST),$(FLOW_REPORTS)/eco$(round).txt) > $(FLOW_REPORTS)/eco.txt
	cp $(FLOW_RESULTS)/5_3_eco$(ECO_LAST).spef $(FLOW_RESULTS)/5_3_eco.spef
	cp $< $@
