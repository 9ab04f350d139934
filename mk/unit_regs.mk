# ------------------------------------------------------------------------------
# unit_regs.mk
# Register port and register file unit test
# ------------------------------------------------------------------------------

BUILD_DIR      ?= build
VERILATOR      ?= verilator
UNIT_REGS_DIR  := $(BUILD_DIR)/unit_regs
UNIT_REGS_RTL  ?= rtl/atvd_pkg.sv rtl/sync_bit.sv rtl/reg_port.sv rtl/reg_file.sv
UNIT_REGS_TB   := tests/unit/regs/tb_regs.sv

.PHONY: unit_regs

unit_regs: $(UNIT_REGS_DIR)/tb_regs
	$(UNIT_REGS_DIR)/tb_regs

# RTL is linted with every warning, the testbench only for errors
$(UNIT_REGS_DIR)/tb_regs: $(UNIT_REGS_RTL) $(UNIT_REGS_TB)
	mkdir -p $(UNIT_REGS_DIR)
	$(VERILATOR) --lint-only -Wall --top-module reg_port $(UNIT_REGS_RTL)
	$(VERILATOR) --lint-only -Wall --top-module reg_file $(UNIT_REGS_RTL)
	$(VERILATOR) --binary --timing --timescale 1ps/1ps -j 2 -Wno-lint -Wno-style -Wno-ZERODLY \
	  --top-module tb_regs -Mdir $(UNIT_REGS_DIR)/obj -o ../tb_regs \
	  $(UNIT_REGS_RTL) $(UNIT_REGS_TB)
