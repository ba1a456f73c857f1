# continuous integration: functional sign-off, flow through placement, early sign-off
CI_OUT := $(CURDIR)/build/ci
SIGNOFF_CONFIG := signoff/hdr_stitch.toml
FLOW_LOGS ?= $(FLOW_WORK)/logs/asap7/hdr_stitch/$(FLOW_VARIANT)

.PHONY: ci ci-function ci-early ci-model check-flow-logs check-flow-logs-selftest

ci:
	rm -rf $(CI_OUT)
	mkdir -p $(CI_OUT)
	$(MAKE) --no-print-directory ci-function > $(CI_OUT)/function.log 2>&1 & function=$$!; \
	$(MAKE) --no-print-directory flow-ci > $(CI_OUT)/flow.log 2>&1; flow=$$?; \
	wait $$function; function=$$?; \
	tail -n 12 $(CI_OUT)/function.log; tail -n 40 $(CI_OUT)/flow.log; \
	test $$function -eq 0 -a $$flow -eq 0
	$(MAKE) --no-print-directory check-flow-logs
	$(MAKE) --no-print-directory ci-early
	$(MAKE) --no-print-directory ci-model
	$(MAKE) --no-print-directory check-flow-logs-selftest
	$(MAKE) --no-print-directory check-floorplan-selftest
	@echo "ci: 8 passed, 0 failed"

# bench, coverage and mutants on the RTL
ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function

# constraints and taps on the placed database
ci-early: $(FLOW_RESULTS)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_place.odb --out $(CI_OUT)/early

ci-model:
	PYTHONPYCACHEPREFIX=$(CI_OUT)/pycache python3 model/test_model.py

# the flow must stop on a constraint that names nothing; OpenSTA only warns
FLOW_LOG_PATTERN := STA-[0-9]+\] .* not found|^Warning: .* not found

check-flow-logs:
	@test -n "$(FLOW_LOGS)" -a -d "$(FLOW_LOGS)" || { echo "check-flow-logs: no logs in '$(FLOW_LOGS)'"; exit 1; }
	@if grep -E -H "$(FLOW_LOG_PATTERN)" $(FLOW_LOGS)/*.log; then \
		echo "check-flow-logs: a constraint or command names an object that does not exist"; exit 1; \
	fi
	@echo "check-flow-logs: no unmatched names in $$(ls $(FLOW_LOGS)/*.log | wc -l) logs"

check-flow-logs-selftest:
	mkdir -p $(CI_OUT)/bad_logs
	echo "[WARNING STA-0366] func.sdc line 12, port 'col_dat[0]' not found." > $(CI_OUT)/bad_logs/2_2_floorplan.log
	if $(MAKE) --no-print-directory check-flow-logs FLOW_LOGS=$(CI_OUT)/bad_logs > $(CI_OUT)/bad_logs/check.out 2>&1; then \
		echo "check-flow-logs-selftest: the bad log was not rejected"; exit 1; \
	fi
	grep -q "names an object that does not exist" $(CI_OUT)/bad_logs/check.out || \
		{ echo "check-flow-logs-selftest: failed for another reason"; cat $(CI_OUT)/bad_logs/check.out; exit 1; }
	@echo "check-flow-logs-selftest: the bad log was rejected"
