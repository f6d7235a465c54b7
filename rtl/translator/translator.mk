# Translator around the slices: lint, smoke tests, out-of-context timing of router and merge

TRANSLATOR_DIR := $(BUILD)/translator

TRANSLATOR_COMMON := rtl/translator/ct_pkg.sv rtl/common/ct_sync.sv rtl/common/ct_reset_sync.sv \
                     rtl/fpga/ct_ram_sdp.sv rtl/translator/ct_translator_skid.sv \
                     rtl/translator/ct_translator_pipe.sv rtl/translator/ct_stream_join.sv
TRANSLATOR_UNITS  := rtl/translator/ct_router.sv rtl/translator/ct_merge.sv \
                     rtl/translator/ct_device_adapter.sv rtl/translator/ct_registers.sv \
                     rtl/translator/ct_trace.sv rtl/translator/ct_translator.sv
TRANSLATOR_SLICE  := rtl/translator/ct_slice_queue.sv rtl/translator/ct_slice_counter.sv \
                     rtl/translator/ct_slice_ownership.sv rtl/translator/ct_slice_output.sv \
                     rtl/translator/ct_slice.sv
TRANSLATOR_STUB   := tb/unit/translator/ct_slice_stub.sv

# the divider's FPGA body and the simulation model of its clock buffer
TRANSLATOR_DIVIDER := rtl/fpga/ct_clock_divider.sv
TRANSLATOR_DIVIDER_SIM := $(TRANSLATOR_DIVIDER) tb/ecp5/DCCA.sv

TRANSLATOR_TESTS := router merge adapter registers trace translator

.PHONY: translator-lint translator-smoke translator-ooc translator-force trace-ooc

translator-lint:
	@mkdir -p $(TRANSLATOR_DIR)
	verilator --lint-only -Wall $(TRANSLATOR_COMMON) rtl/translator/ct_router.sv --top-module ct_router
	verilator --lint-only -Wall $(TRANSLATOR_COMMON) rtl/translator/ct_merge.sv --top-module ct_merge
	verilator --lint-only -Wall $(TRANSLATOR_COMMON) rtl/translator/ct_device_adapter.sv --top-module ct_device_adapter
	verilator --lint-only -Wall $(TRANSLATOR_COMMON) rtl/translator/ct_registers.sv --top-module ct_registers
	verilator --lint-only -Wall $(TRANSLATOR_COMMON) rtl/translator/ct_trace.sv --top-module ct_trace
	verilator --lint-only -Wall --timescale 1ps/1ps $(TRANSLATOR_COMMON) $(TRANSLATOR_DIVIDER_SIM) \
	  $(TRANSLATOR_UNITS) $(TRANSLATOR_STUB) --top-module ct_translator
	yosys -q -l $(TRANSLATOR_DIR)/lint_stub.log -p "read_verilog -lib +/ecp5/cells_bb.v; \
	  read_slang $(TRANSLATOR_COMMON) $(TRANSLATOR_DIVIDER) $(TRANSLATOR_UNITS) $(TRANSLATOR_STUB) --top ct_translator; \
	  hierarchy -check -top ct_translator"
	@echo "translator-lint: the units and the stand-in hierarchy are clean; now with the real slices"
	verilator --lint-only -Wall --timescale 1ps/1ps $(TRANSLATOR_COMMON) $(TRANSLATOR_DIVIDER_SIM) \
	  $(TRANSLATOR_UNITS) $(TRANSLATOR_SLICE) --top-module ct_translator
	yosys -q -l $(TRANSLATOR_DIR)/lint.log -p "read_verilog -lib +/ecp5/cells_bb.v; \
	  read_slang $(TRANSLATOR_COMMON) $(TRANSLATOR_DIVIDER) $(TRANSLATOR_UNITS) $(TRANSLATOR_SLICE) --top ct_translator; \
	  hierarchy -check -top ct_translator"

# one binary per test; each prints "<name>_test PASSED" when every check held
TRANSLATOR_SOURCES_router     := rtl/translator/ct_router.sv
TRANSLATOR_SOURCES_merge      := rtl/translator/ct_merge.sv
TRANSLATOR_SOURCES_adapter    := rtl/translator/ct_device_adapter.sv
TRANSLATOR_SOURCES_registers  := $(TRANSLATOR_DIVIDER_SIM) rtl/translator/ct_registers.sv
TRANSLATOR_SOURCES_trace      := rtl/translator/ct_trace.sv
TRANSLATOR_SOURCES_translator := $(TRANSLATOR_DIVIDER_SIM) $(TRANSLATOR_UNITS) $(TRANSLATOR_STUB)

$(TRANSLATOR_DIR)/%_test/run: $(TRANSLATOR_COMMON) tb/unit/translator/%_test.sv translator-force
	@mkdir -p $(TRANSLATOR_DIR)/$*_test
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 2 \
	  --Mdir $(TRANSLATOR_DIR)/$*_test -o run --top-module $*_test \
	  $(TRANSLATOR_COMMON) $(TRANSLATOR_SOURCES_$*) tb/unit/translator/$*_test.sv \
	  > $(TRANSLATOR_DIR)/$*_test/build.log 2>&1 || { tail -n 30 $(TRANSLATOR_DIR)/$*_test/build.log; exit 1; }

translator-smoke: $(foreach test,$(TRANSLATOR_TESTS),$(TRANSLATOR_DIR)/$(test)_test/run)
	@passed=0; failed=0; \
	for test in $(TRANSLATOR_TESTS); do \
	  echo "== $${test}_test"; \
	  timeout 600 $(TRANSLATOR_DIR)/$${test}_test/run > $(TRANSLATOR_DIR)/$${test}_test/run.log 2>&1; \
	  grep -v "^- " $(TRANSLATOR_DIR)/$${test}_test/run.log | tail -n 20; \
	  if grep -q "^$${test}_test PASSED" $(TRANSLATOR_DIR)/$${test}_test/run.log; then \
	    passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "translator: $${passed} passed, $${failed} failed"; \
	[ $${failed} -eq 0 ]

# Router and merge alone, placed and routed out of context at a third above the 50 MHz core clock
TRANSLATOR_OOC_SEED ?= 1

translator-ooc:
	@mkdir -p $(TRANSLATOR_DIR)/ooc
	yosys -q -l $(TRANSLATOR_DIR)/ooc/synth.log -p "read_slang $(TRANSLATOR_COMMON) \
	  rtl/translator/ct_router.sv rtl/translator/ct_merge.sv tb/unit/translator/router_merge_ooc.sv \
	  --top router_merge_ooc; synth_ecp5 -nowidelut -top router_merge_ooc -json $(TRANSLATOR_DIR)/ooc/router_merge.json"
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --seed $(TRANSLATOR_OOC_SEED) \
	  --json $(TRANSLATOR_DIR)/ooc/router_merge.json --freq 67 --report $(TRANSLATOR_DIR)/ooc/report.json \
	  -l $(TRANSLATOR_DIR)/ooc/pnr.log > /dev/null 2>&1 || { tail -n 30 $(TRANSLATOR_DIR)/ooc/pnr.log; exit 1; }
	grep -E "^Info:\s+(TRELLIS_COMB|TRELLIS_FF|DP16KD):" $(TRANSLATOR_DIR)/ooc/pnr.log | tail -n 3
	grep "Max frequency" $(TRANSLATOR_DIR)/ooc/pnr.log | tail -n 1

# Trace capture alone, out of context at the same 67 MHz; nextpnr fails the run below it
TRACE_OOC_SEED ?= 1

trace-ooc:
	@mkdir -p $(TRANSLATOR_DIR)/trace_ooc
	yosys -q -l $(TRANSLATOR_DIR)/trace_ooc/synth.log -p "read_slang rtl/translator/ct_pkg.sv rtl/fpga/ct_ram_sdp.sv \
	  rtl/translator/ct_trace.sv --top ct_trace; synth_ecp5 -nowidelut -top ct_trace -json $(TRANSLATOR_DIR)/trace_ooc/ct_trace.json"
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --seed $(TRACE_OOC_SEED) \
	  --json $(TRANSLATOR_DIR)/trace_ooc/ct_trace.json --freq 67 --report $(TRANSLATOR_DIR)/trace_ooc/report.json \
	  -l $(TRANSLATOR_DIR)/trace_ooc/pnr.log > /dev/null 2>&1 || { tail -n 30 $(TRANSLATOR_DIR)/trace_ooc/pnr.log; exit 1; }
	grep -E "^Info:\s+(TRELLIS_COMB|TRELLIS_FF|TRELLIS_RAMW|DP16KD):" $(TRANSLATOR_DIR)/trace_ooc/pnr.log | tail -n 4
	grep "Max frequency" $(TRANSLATOR_DIR)/trace_ooc/pnr.log | tail -n 1

translator-force:
