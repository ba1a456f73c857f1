# own sign-off checks, for the targets that signoff does not measure
CHECKS_OUT := $(CURDIR)/build/checks

# inputs: the routed database and its netlist unless named
CHECK_ODB ?= $(FLOW_RESULTS)/6_final.odb
CHECK_NETLIST ?= $(FLOW_RESULTS)/6_final.v
SCAN_REPORT ?= $(FLOW_REPORTS)/scan_chains.txt

# constraints of the func mode
CHECK_FUNC_SDC ?= $(CURDIR)/constraints/func.sdc

# parasitics: a given SPEF, else rcx (extracted from the routed database) or placement (estimated)
CHECK_SPEF ?=
CHECK_PARASITICS ?= rcx

# limits
INSERTION_LIMIT_PS := 350
PORT_SKEW_PS := 30
SLVT_MAX_PCT := 32

CHECK_OPENROAD = openroad -exit -no_splash -threads 4
CHECK_LIBRARIES = $(CHECKS_OUT)/libraries.txt
CHECK_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
CHECK_SPEF_FILE = $(if $(CHECK_SPEF),$(CHECK_SPEF),$(if $(filter rcx,$(CHECK_PARASITICS)),$(CHECKS_OUT)/parasitics/$(notdir $(basename $(CHECK_ODB))).spef))
CHECK_RTL_FILES = $(addprefix $(CURDIR)/,$(RTL_FILES))
CHECK_MODELS = $(CHECKS_OUT)/models
ODB_RUN = $(CHECKS_OUT)/$(notdir $(basename $(CHECK_ODB)))
NETLIST_RUN = $(CHECKS_OUT)/$(notdir $(basename $(CHECK_NETLIST)))

.PHONY: report-test-mode check-insertion check-port-skew check-slvt check-xprop check-scan check-own-selftest check-netlist check-parasitics

# the platform's slow and fast lists, with the SRAM and the RVT port drivers that the constraints name
$(CHECK_LIBRARIES): flow/config.mk
	mkdir -p $(CHECKS_OUT)
	$(ORFS) print-WC_NLDM_LIB_FILES print-BC_NLDM_LIB_FILES > $@.print
	sed -n 's|^WC_NLDM_LIB_FILES: *\(.*[^ ]\) *$$|SS \1 $(CHECK_LIB_DIR)/fakeram_256x128.lib $(CHECK_LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz|p; s|^BC_NLDM_LIB_FILES: *\(.*[^ ]\) *$$|FF \1 $(CHECK_LIB_DIR)/fakeram_256x128.lib $(CHECK_LIB_DIR)/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz|p' $@.print > $@.new
	test "$$(grep -c '^[SF][SF] .*_LVT_.*_SLVT_' $@.new)" -eq 2 || { echo "check libraries: the platform lists were not read"; exit 1; }
	mv $@.new $@
	rm $@.print

# parasitics of CHECK_ODB, extracted again when the database is newer
check-parasitics:
	@test -f "$(CHECK_ODB)" || { echo "FAIL input: $(CHECK_ODB) is missing"; exit 1; }
	@if [ -z "$(CHECK_SPEF)" ] && [ "$(CHECK_PARASITICS)" = rcx ] && ! [ "$(CHECK_SPEF_FILE)" -nt "$(CHECK_ODB)" ]; then \
		mkdir -p $(CHECKS_OUT)/parasitics; \
		echo "extracting parasitics of $(CHECK_ODB)"; \
		CHECK_ODB=$(CHECK_ODB) CHECK_SPEF=$(CHECK_SPEF_FILE) CHECK_RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
			$(CHECK_OPENROAD) scripts/extract_parasitics.tcl > $(basename $(CHECK_SPEF_FILE)).log 2>&1 || \
			{ grep -E "^FAIL|ERROR" $(basename $(CHECK_SPEF_FILE)).log; rm -f $(CHECK_SPEF_FILE); exit 1; }; \
	fi

# one timing session: $(call check_timing,SCRIPT,CORNER,LOG[,SDC]), in func unless an SDC is named
check_timing = CHECK_ODB=$(CHECK_ODB) CHECK_SDC=$(if $(4),$(4),$(CHECK_FUNC_SDC)) CHECK_CORNER=$(2) \
	CHECK_LIBS="$$(sed -n 's/^$(2) //p' $(CHECK_LIBRARIES))" \
	CHECK_SPEF=$(CHECK_SPEF_FILE) CHECK_PARASITICS=$(CHECK_PARASITICS) \
	CHECK_SPEF_ORIGIN="$(if $(CHECK_SPEF),given,extracted with the platform's rcx_patterns.rules)" \
	CHECK_INSERTION_LIMIT_PS=$(INSERTION_LIMIT_PS) CHECK_PORT_SKEW_PS=$(PORT_SKEW_PS) \
	$(CHECK_OPENROAD) scripts/$(1).tcl > $(3) 2>&1; status=$$?; \
	sed -n '/^input:\|^FAIL/,$$p' $(3) | grep -v "^\[WARNING\|^\[INFO"; exit $$status

check-insertion: $(CHECK_LIBRARIES) check-parasitics
	mkdir -p $(ODB_RUN)
	$(call check_timing,clock_insertion,SS,$(ODB_RUN)/insertion.log)

check-port-skew: $(CHECK_LIBRARIES) check-parasitics
	mkdir -p $(ODB_RUN)
	( $(call check_timing,port_skew,SS,$(ODB_RUN)/port_skew_ss.log) ); slow=$$?; \
	( $(call check_timing,port_skew,FF,$(ODB_RUN)/port_skew_ff.log) ); fast=$$?; \
	test $$slow -eq 0 -a $$fast -eq 0

# test-mode figures of the integration notes (scripts/test_mode_figures.tcl), at SS
report-test-mode: $(CHECK_LIBRARIES) check-parasitics
	mkdir -p $(ODB_RUN)
	TEST_FIGURES=scan_enable $(call check_timing,test_mode_figures,SS,$(ODB_RUN)/scan_enable_ss.log,$(CURDIR)/scripts/scan_enable.sdc)
	TEST_FIGURES=crossings $(call check_timing,test_mode_figures,SS,$(ODB_RUN)/crossings_ss.log,$(CURDIR)/scripts/scan_enable.sdc)

check-slvt:
	mkdir -p $(ODB_RUN)
	CHECK_ODB=$(CHECK_ODB) CHECK_SLVT_MAX_PCT=$(SLVT_MAX_PCT) \
		$(CHECK_OPENROAD) scripts/slvt_share.tcl > $(ODB_RUN)/slvt.log 2>&1; status=$$?; \
		sed -n '/^input:\|^FAIL/,$$p' $(ODB_RUN)/slvt.log; exit $$status

# netlist of CHECK_ODB without fill, decap and taps, for the simulations
check-netlist:
	CHECK_ODB=$(CHECK_ODB) CHECK_NETLIST=$(CHECKS_OUT)/netlist/$(notdir $(basename $(CHECK_ODB))).v \
		$(CHECK_OPENROAD) scripts/write_netlist.tcl > $(CHECKS_OUT)/netlist.log 2>&1 || { tail -5 $(CHECKS_OUT)/netlist.log; exit 1; }
	@echo "netlist: $(CHECKS_OUT)/netlist/$(notdir $(basename $(CHECK_ODB))).v"

# cell models are run-time copies of the platform's RVT models, renamed for LVT
# and SLVT. Each flop output gets 20 ps, so that a flop deeper in the zero-delay
# clock tree can never take its neighbour's new value on the same edge. The SRAM
# model loses its specify block, which Icarus does not parse, and its read data
# gets the same delay.
$(CHECK_MODELS)/.done: scripts/checks.mk
	rm -rf $(CHECK_MODELS)
	mkdir -p $(CHECK_MODELS)
	for file in $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v; do \
		for flavour in L SL; do \
			sed -E -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" \
				-e 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #0.02 (\2, \3);/' \
				$$file > $(CHECK_MODELS)/$$(basename $$file .v)_$$flavour.v || exit 1; \
		done; \
	done
	test "$$(cat $(CHECK_MODELS)/*SEQ*_L.v | grep -c 'buf #0.02')" -gt 20
	{ echo '`timescale 1ns/10ps'; sed -e '/^\s*specify/,/^\s*endspecify/d' -e 's/rd_out <= /rd_out <= #0.02 /' \
		$(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x128.v; } > $(CHECK_MODELS)/fakeram_256x128.v
	test "$$(grep -c 'rd_out <= #0.02' $(CHECK_MODELS)/fakeram_256x128.v)" -eq 2
	touch $@

# four-state reset run on the netlist and on the RTL
check-xprop: $(CHECK_MODELS)/.done
	@test -f "$(CHECK_NETLIST)" || { echo "FAIL input: $(CHECK_NETLIST) is missing"; exit 1; }
	mkdir -p $(NETLIST_RUN)
	iverilog -g2012 -o $(NETLIST_RUN)/xprop_netlist.vvp tests/xprop/xprop_tb.sv $(CHECK_NETLIST) $(CHECK_MODELS)/*.v \
		> $(NETLIST_RUN)/xprop_netlist.log 2>&1 || { grep -v "sorry: ifnone" $(NETLIST_RUN)/xprop_netlist.log | head; exit 1; }
	@echo "input: $(CHECK_NETLIST)"
	vvp -n $(NETLIST_RUN)/xprop_netlist.vvp >> $(NETLIST_RUN)/xprop_netlist.log 2>&1
	@grep -E "^(FAIL|FIGURE|core|allowed|xprop)" $(NETLIST_RUN)/xprop_netlist.log
	@grep -q "^xprop: PASS" $(NETLIST_RUN)/xprop_netlist.log
	iverilog -g2012 -o $(NETLIST_RUN)/xprop_rtl.vvp tests/xprop/xprop_tb.sv $(CHECK_RTL_FILES) $(CHECK_MODELS)/*.v \
		> $(NETLIST_RUN)/xprop_rtl.log 2>&1 || { grep -v "sorry:" $(NETLIST_RUN)/xprop_rtl.log | head; exit 1; }
	@echo "input: RTL"
	vvp -n $(NETLIST_RUN)/xprop_rtl.vvp >> $(NETLIST_RUN)/xprop_rtl.log 2>&1
	@grep -E "^(FAIL|core|allowed|xprop)" $(NETLIST_RUN)/xprop_rtl.log
	@grep -q "^xprop: PASS" $(NETLIST_RUN)/xprop_rtl.log

# chains traced in the netlist, then shifted through in Icarus
check-scan: $(CHECK_MODELS)/.done
	@test -f "$(CHECK_NETLIST)" || { echo "FAIL input: $(CHECK_NETLIST) is missing"; exit 1; }
	@test -f "$(SCAN_REPORT)" || { echo "FAIL input: $(SCAN_REPORT) is missing"; exit 1; }
	mkdir -p $(NETLIST_RUN)
	PYTHONPYCACHEPREFIX=$(CHECKS_OUT)/pycache $(PYTHON_EXE) scripts/scan_chains.py $(CHECK_NETLIST) \
		--report $(SCAN_REPORT) --table $(NETLIST_RUN)/chains.txt | tee $(NETLIST_RUN)/scan_trace.log
	iverilog -g2012 -o $(NETLIST_RUN)/scan.vvp -Pscan_shift_tb.CHAINS=$$(wc -l < $(NETLIST_RUN)/chains.txt) \
		tests/scan/scan_shift_tb.sv $(CHECK_NETLIST) $(CHECK_MODELS)/*.v \
		> $(NETLIST_RUN)/scan_shift.log 2>&1 || { grep -v "sorry: ifnone" $(NETLIST_RUN)/scan_shift.log | head; exit 1; }
	vvp -n $(NETLIST_RUN)/scan.vvp +chains=$(NETLIST_RUN)/chains.txt >> $(NETLIST_RUN)/scan_shift.log 2>&1
	@grep -E "^(FAIL|FIGURE|chain|scan)" $(NETLIST_RUN)/scan_shift.log
	@grep -q "^scan shift: PASS" $(NETLIST_RUN)/scan_shift.log

# each check must reject a damaged copy of its input, with the failure that the
# damage should cause
SELFTEST_OUT = $(CHECKS_OUT)/selftest

check-own-selftest: $(CHECK_LIBRARIES) $(CHECK_MODELS)/.done
	@test -f "$(CHECK_ODB)" || { echo "FAIL input: $(CHECK_ODB) is missing"; exit 1; }
	@test -f "$(CHECK_NETLIST)" || { echo "FAIL input: $(CHECK_NETLIST) is missing"; exit 1; }
	mkdir -p $(SELFTEST_OUT)
	for damage in clock_delay slvt; do \
		CHECK_ODB=$(CHECK_ODB) DAMAGE=$$damage DAMAGED_ODB=$(SELFTEST_OUT)/$$damage.odb \
			$(CHECK_OPENROAD) scripts/damage_checks.tcl > $(SELFTEST_OUT)/damage_$$damage.log 2>&1 || \
			{ tail -5 $(SELFTEST_OUT)/damage_$$damage.log; exit 1; }; \
	done
	sed 's/^set readout_offset .*/set readout_offset 0/' constraints/func.sdc > $(SELFTEST_OUT)/readout_offset_zero.sdc
	grep -q '^set readout_offset 0$$' $(SELFTEST_OUT)/readout_offset_zero.sdc
	for damage in scan_swap scan_enable_low reset_removed; do \
		PYTHONPYCACHEPREFIX=$(CHECKS_OUT)/pycache $(PYTHON_EXE) scripts/damage_netlist.py $$damage \
			$(CHECK_NETLIST) $(SELFTEST_OUT)/$$damage.v || exit 1; \
	done
	for case in "check-insertion clock_delay odb:^FAIL clk insertion delay .* at col_ready" \
		"check-port-skew clock_delay odb:^FAIL SS: .* at col_ready" \
		"check-port-skew readout_offset_zero sdc:^FAIL readout frame: readout_offset 0 ps" \
		"check-slvt slvt odb:^FAIL SLVT share" \
		"check-scan scan_swap v:^FAIL chain 3: traced clk" \
		"check-scan scan_enable_low v:^FAIL chain 5: bit" \
		"check-xprop reset_removed v:^FAIL .*pix_valid x"; do \
		set -- $${case%%:*}; expected=$${case#*:}; \
		case $$3 in \
			odb) input="CHECK_ODB=$(SELFTEST_OUT)/$$2.odb";; \
			sdc) input="CHECK_FUNC_SDC=$(SELFTEST_OUT)/$$2.sdc";; \
			*) input="CHECK_NETLIST=$(SELFTEST_OUT)/$$2.v";; \
		esac; \
		log=$(SELFTEST_OUT)/$$1_$$2.log; \
		if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$1 $$input CHECK_SPEF= > $$log 2>&1; then \
			echo "check-own-selftest: $$1 passed $$2"; exit 1; \
		fi; \
		grep -m 1 "$$expected" $$log || { echo "check-own-selftest: $$1 failed on $$2, but not with '$$expected'"; tail -5 $$log; exit 1; }; \
	done
	@echo "check-own-selftest: every check rejected its damaged input"
