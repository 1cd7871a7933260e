# Model cases and unit test

MODEL_BUILD := build/model
CASES_CHECK_DIR := $(MODEL_BUILD)/cases-check
CACHE_STIMULUS ?= tests/unit/tile_cache
CACHE_UNIT_DIR := $(MODEL_BUILD)/unit-cache
SRAM_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
STDCELL_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

.PHONY: cases cases-check model-test unit-cache

# Regenerate or check the cases
cases:
ifeq ($(CHECK),1)
	rm -rf $(CASES_CHECK_DIR)
	python3 model/gen_cases.py --out $(CASES_CHECK_DIR)/cases --unit-out $(CASES_CHECK_DIR)/tile_cache
	diff -r -q tests/cases $(CASES_CHECK_DIR)/cases
	diff -r -q tests/unit/tile_cache $(CASES_CHECK_DIR)/tile_cache
	@echo "cases: tests/cases and tests/unit/tile_cache match the model"
else
	python3 model/gen_cases.py
endif

# Test the reference model
model-test:
	python3 -m unittest discover -s model -p 'test_*.py' -v

# Run the tile cache testbench
unit-cache:
	@mkdir -p $(CACHE_UNIT_DIR)
	verilator --binary --timing --assert -j 4 --threads 1 -Wno-fatal -DFUNCTIONAL --timescale 1ns/1ps \
		--top-module tvf_tile_cache_tb --Mdir $(CACHE_UNIT_DIR) -o tvf_tile_cache_tb \
		-y rtl +libext+.sv \
		-v $(SRAM_VERILOG)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
		-v $(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
		-v $(STDCELL_VERILOG)/sg13g2_udp.v \
		-v $(STDCELL_VERILOG)/sg13g2_stdcell.v \
		rtl/tvf_pkg.sv tests/unit/tvf_tile_cache_tb.sv \
		>$(CACHE_UNIT_DIR)/build.log 2>&1 || { tail -40 $(CACHE_UNIT_DIR)/build.log; false; }
	$(CACHE_UNIT_DIR)/tvf_tile_cache_tb +stimulus=$(CACHE_STIMULUS)

# Check the committed cases
cases-check:
	$(MAKE) --no-print-directory cases CHECK=1

CI_CHECKS += model-test cases-check unit-cache
