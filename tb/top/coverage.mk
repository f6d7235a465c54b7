# Line coverage of the RTL under the top-level regression

COVER_DIR    := $(BUILD)/coverage
COVER_BINARY := $(COVER_DIR)/obj/tb_top
COVER_CASES  ?= tests/cases/top-regress.txt
COVER_TARGET ?= 90
COVER_JOBS   ?= 3
COVER_BUILD_JOBS ?= 3
COVER_TESTS   = $(shell sed -e 's/\#.*//' $(COVER_CASES) | awk 'NF { print $$1 }')

.PHONY: top-coverage top-coverage-build top-coverage-run top-coverage-report top-coverage-test

# top.mk is read after this file, so its source lists are expanded in the second phase
.SECONDEXPANSION:

top-coverage-build: $(COVER_BINARY)

# Build the top-level testbench as top.mk does, with line coverage and nothing else counted
$(COVER_BINARY): $$(TOP_RTL) $$(TOP_MODELS) $$(TOP_TB) $$(TOP_HEADERS) $$(TOP_MODEL_CPP) $$(TOP_MODEL_H) tb/top/coverage.mk
	@mkdir -p $(COVER_DIR)
	@echo "top-coverage: building the testbench with line coverage"
	@start=$$(date +%s); \
	verilator --binary --timing --timescale 1ps/1ps -j $(COVER_BUILD_JOBS) --build-jobs $(COVER_BUILD_JOBS) -O2 \
	  --coverage-line \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-UNOPTFLAT \
	  --top-module tb_top --Mdir $(COVER_DIR)/obj -o tb_top \
	  -Itb/top -Irefmodel/dpi \
	  -CFLAGS "-std=c++17 -O1 -I$(CURDIR)/refmodel/include -I$(CURDIR)/refmodel/dpi" \
	  $(TOP_RTL) $(TOP_MODELS) $(TOP_TB) $(addprefix $(CURDIR)/,$(TOP_MODEL_CPP)) \
	  > $(COVER_DIR)/build.log 2>&1 || { grep -E "%Error" $(COVER_DIR)/build.log | head -n 30; tail -n 5 $(COVER_DIR)/build.log; exit 1; }; \
	echo "top-coverage: built in $$(( $$(date +%s) - start )) s"

# Run one regression test; its coverage file counts even when the test fails, and a missing
# coverage file (crash, time-out) fails the run
$(COVER_DIR)/data/%.dat: $(COVER_BINARY) $(COVER_CASES)
	@mkdir -p $(COVER_DIR)/data
	@arguments=$$(sed -e 's/\#.*//' $(COVER_CASES) | awk '$$1 == "$*" { $$1 = ""; print; exit }'); \
	log=$(COVER_DIR)/$*.log; rm -f $@ $@.new; \
	echo "top-coverage: running $* $$arguments"; \
	start=$$(date +%s); \
	timeout $(TOP_TIMEOUT) $(COVER_BINARY) +test=$* +verilator+error+limit+1000 \
	  +verilator+coverage+file+$@.new $$arguments > $$log 2>&1; \
	code=$$?; \
	if [ $$code -eq 0 ] && grep -E "^[0-9]+ passed, [0-9]+ failed$$" $$log | tail -n 1 | grep -Eq " 0 failed$$"; then \
	  echo "pass" > $(COVER_DIR)/data/$*.result; \
	else \
	  echo "FAIL (exit $$code)" > $(COVER_DIR)/data/$*.result; \
	fi; \
	echo "top-coverage: $* $$(cat $(COVER_DIR)/data/$*.result) in $$(( $$(date +%s) - start )) s"; \
	test -s $@.new || { echo "top-coverage: $* wrote no coverage file, log $$log"; exit 1; }; \
	mv $@.new $@

top-coverage-run: $(COVER_BINARY)
	@rm -f $(COVER_DIR)/data/*.dat $(COVER_DIR)/data/*.result
	@$(MAKE) --no-print-directory -j $(COVER_JOBS) $(addprefix $(COVER_DIR)/data/,$(addsuffix .dat,$(COVER_TESTS)))

# Merge the tests' files and report the RTL's lines against the target
top-coverage-report:
	@test -n "$(COVER_TESTS)" || { echo "top-coverage: no tests in $(COVER_CASES)"; exit 1; }
	@for name in $(COVER_TESTS); do \
	  test -s $(COVER_DIR)/data/$$name.dat || { echo "top-coverage: no coverage file for $$name"; exit 1; }; \
	  echo "  $$name: $$(cat $(COVER_DIR)/data/$$name.result)"; \
	done
	verilator_coverage --write $(COVER_DIR)/merged.dat $(addprefix $(COVER_DIR)/data/,$(addsuffix .dat,$(COVER_TESTS)))
	verilator_coverage --annotate $(COVER_DIR)/annotated --annotate-min 1 $(COVER_DIR)/merged.dat > /dev/null
	python3 scripts/line_coverage.py --target $(COVER_TARGET) --root $(CURDIR) \
	  --uncovered $(COVER_DIR)/uncovered.txt $(COVER_DIR)/merged.dat $(sort $(TOP_RTL))

top-coverage:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory top-coverage-run && $(MAKE) --no-print-directory top-coverage-report; \
	status=$$?; echo "top-coverage: finished in $$(( $$(date +%s) - start )) s"; exit $$status

# The report must fail on a damaged, empty or missing data file and on a stale source name
top-coverage-test:
	python3 scripts/test_line_coverage.py
