# Inter-board link: lint, smoke test and out-of-context timing

LINK_BUILD := build/link

# SystemVerilog sources in compile order. The plain Verilog files hold the ECP5 primitives,
# which Yosys reads with read_verilog because they take parameters.
LINK_SV := rtl/translator/ct_pkg.sv rtl/shell/link/ct_link_pkg.sv \
  rtl/common/ct_sync.sv rtl/common/ct_reset_sync.sv rtl/common/ct_cdc_fifo.sv \
  rtl/shell/link/ct_link_ram.sv rtl/shell/link/ct_link_train.sv rtl/shell/link/ct_link_rx.sv \
  rtl/shell/link/ct_link_tx.sv rtl/shell/link/ct_link_rx_buffer.sv \
  rtl/shell/link/ct_link_control.sv rtl/shell/link/ct_link_mirror.sv \
  rtl/shell/link/ct_link_layer.sv rtl/shell/link/ct_link.sv
LINK_RAM_V := rtl/shell/link/ct_link_block_ram.v
LINK_V := rtl/shell/link/ct_link_phy.v $(LINK_RAM_V)
LINK_ECP5_CELLS := $(shell yosys-config --datdir)/ecp5/cells_bb.v
# the replay buffer's block RAM is a DP16KD when SYNTHESIS is defined, as Yosys defines it
LINK_YOSYS_CELLS := read_verilog -lib -specify +/ecp5/cells_sim.v +/ecp5/cells_bb.v

.PHONY: link-lint link-smoke link-ooc link-ooc-seeds link-phy-pnr

link-lint:
	mkdir -p $(LINK_BUILD)
	verilator --lint-only -Wall --top-module ct_link rtl/shell/link/link_lint.vlt \
	  $(LINK_SV) $(LINK_V) -v $(LINK_ECP5_CELLS)
	TMPDIR=/tmp yosys -q -l $(LINK_BUILD)/lint_yosys.log -p "$(LINK_YOSYS_CELLS); \
	  read_verilog $(LINK_V); read_slang $(LINK_SV) --top ct_link; hierarchy -check -top ct_link"
	@echo "link-lint: PASS"

link-smoke: $(LINK_BUILD)/smoke/Vlink_smoke_tb
	$(LINK_BUILD)/smoke/Vlink_smoke_tb | tee $(LINK_BUILD)/smoke.log
	grep -q "link_smoke: PASS" $(LINK_BUILD)/smoke.log

$(LINK_BUILD)/smoke/Vlink_smoke_tb: $(filter-out rtl/shell/link/ct_link.sv,$(LINK_SV)) \
    $(LINK_RAM_V) tb/unit/link/link_smoke_tb.sv
	mkdir -p $(LINK_BUILD)/smoke
	verilator --binary --timing --timescale 1ps/1ps -j 2 -O2 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module link_smoke_tb --Mdir $(LINK_BUILD)/smoke -o Vlink_smoke_tb $^

# Synthesize once, then place and route on LINK_SEED (make link-ooc) or on seeds 1 to 4
# (make -j3 link-ooc-seeds)
LINK_OOC  := $(LINK_BUILD)/ooc
LINK_SEED ?= 1

$(LINK_OOC)/ct_link_layer.json: $(filter-out rtl/shell/link/ct_link.sv,$(LINK_SV)) $(LINK_RAM_V)
	mkdir -p $(LINK_OOC)
	TMPDIR=/tmp yosys -q -l $(LINK_OOC)/synth.log -p "$(LINK_YOSYS_CELLS); \
	  read_verilog $(LINK_RAM_V); read_slang \
	  $(filter-out rtl/shell/link/ct_link.sv,$(LINK_SV)) --top ct_link_layer; \
	  synth_ecp5 -top ct_link_layer -json $@.tmp; stat"
	mv $@.tmp $@
	grep -E '^ +[0-9]+ +(LUT4|CCU2C|TRELLIS_DPR16X4|TRELLIS_FF)$$' $(LINK_OOC)/synth.log | tail -4

link-ooc: link-ooc-seed-$(LINK_SEED)

link-ooc-seeds: link-ooc-seed-1 link-ooc-seed-2 link-ooc-seed-3 link-ooc-seed-4

link-ooc-seed-%: $(LINK_OOC)/ct_link_layer.json
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --seed $* \
	  --json $< --pre-pack rtl/shell/link/link_ooc.py \
	  --report $(LINK_OOC)/report-$*.json -l $(LINK_OOC)/pnr-$*.log > /dev/null 2>&1 \
	  || { tail -20 $(LINK_OOC)/pnr-$*.log; exit 1; }
	@echo "link-ooc: seed $*"
	python3 rtl/shell/link/link_ooc_check.py $(LINK_OOC)/report-$*.json

# Place and route one ct_link on bank 6 pins with its primitives, as a check of the gearing
link-phy-pnr:
	mkdir -p $(LINK_BUILD)/phy
	TMPDIR=/tmp yosys -q -l $(LINK_BUILD)/phy/synth.log -p "$(LINK_YOSYS_CELLS); \
	  read_verilog $(LINK_V); read_slang $(LINK_SV) tb/unit/link/link_phy_top.sv --top link_phy_top; \
	  hierarchy -top link_phy_top; synth_ecp5 -top link_phy_top -json $(LINK_BUILD)/phy/link_phy_top.json"
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --seed 1 --json $(LINK_BUILD)/phy/link_phy_top.json \
	  --lpf tb/unit/link/link_phy.lpf --report $(LINK_BUILD)/phy/report.json \
	  --textcfg $(LINK_BUILD)/phy/link_phy_top.config -l $(LINK_BUILD)/phy/pnr.log
	grep -E "DELAYF|IDDRX2F|ODDRX2F|ECLKSYNCB|CLKDIVF|Max frequency" $(LINK_BUILD)/phy/pnr.log
