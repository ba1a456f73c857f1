# post-route ECO
.PHONY: eco
eco: $(FLOW_RESULTS)/5_3_eco.odb

$(FLOW_RESULTS)/5_3_eco.odb: $(FLOW_RESULTS)/5_2_route.odb \
	$(call stamp,eco,flow/eco.tcl flow/eco.mk flow/corners.tcl scripts/extract_parasitics.tcl $(SDC_FILES))
	$(call stage,eco,5_3_eco)
