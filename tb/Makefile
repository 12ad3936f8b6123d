# -----------------------------------------------------------------------------
# Makefile
# Testbench builds, into build/tb
# -----------------------------------------------------------------------------
ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD    ?= $(ROOT)/build/tb
CXX      ?= g++
CXXFLAGS ?= -O2 -std=c++20 -Wall -Wextra -Wno-unused-parameter

# RTL tree to build against, the working tree unless given
RTL      ?= $(ROOT)/rtl

MODEL_SOURCES := sdram_model.cpp host_model.cpp host_session.cpp sdram_driver.cpp

# -----------------------------------------------------------------------------
# Model self-tests
# -----------------------------------------------------------------------------
SELFTEST_SOURCES := $(MODEL_SOURCES) selftest_sdram.cpp selftest_link.cpp selftest_main.cpp

$(BUILD)/selftest: $(SELFTEST_SOURCES) $(wildcard *.h)
	mkdir -p $(BUILD)
	$(CXX) $(CXXFLAGS) -o $@ $(SELFTEST_SOURCES)

selftest: $(BUILD)/selftest
	$(BUILD)/selftest

.PHONY: selftest

# -----------------------------------------------------------------------------
# SDRAM controller bench
# -----------------------------------------------------------------------------
VERILATOR       ?= verilator
VERILATOR_FLAGS := --cc --exe --build --build-jobs 8 --timing -DSIMULATION --pins-inout-enables -O2 \
                   -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP \
                   -CFLAGS "-O2 -std=c++20" -MAKEFLAGS "-s"
SDRAM_RTL       := $(RTL)/sdram/sdram_pkg.sv $(wildcard $(RTL)/common/*.sv) \
                   $(filter-out %/sdram_pkg.sv,$(wildcard $(RTL)/sdram/*.sv))

$(BUILD)/sdram/Vsdram_controller: sdram_bench.cpp sdram_model.cpp sdram_model.h sdram_attach.h $(SDRAM_RTL)
	mkdir -p $(BUILD)/sdram
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module sdram_controller -GN_PORTS=2 \
	  --Mdir $(BUILD)/sdram -o Vsdram_controller $(SDRAM_RTL) \
	  $(abspath sdram_bench.cpp) $(abspath sdram_model.cpp)

sdram-build: $(BUILD)/sdram/Vsdram_controller

sdram-bench: $(BUILD)/sdram/Vsdram_controller
	$(BUILD)/sdram/Vsdram_controller

.PHONY: sdram-build sdram-bench

# -----------------------------------------------------------------------------
# Top-level benches
# -----------------------------------------------------------------------------
SCENARIOS := $(wildcard scenario_*.cpp)
TOP_CPP   := $(abspath top_bench.cpp case_data.cpp sdram_model.cpp host_model.cpp host_session.cpp $(SCENARIOS))
TOP_DEPS  := top_bench.cpp top_bench.h $(SCENARIOS) case_data.cpp case_data.h sdram_model.cpp sdram_model.h host_model.cpp host_model.h \
             host_session.cpp host_session.h sdram_attach.h

# TRACE=1 builds a separate copy that can write a VCD
ifeq ($(TRACE),1)
TOP_BUILD := $(BUILD)/trace
TOP_TRACE := --trace -CFLAGS -DTB_TRACE
else
TOP_BUILD := $(BUILD)
TOP_TRACE :=
endif

# Full top level, rtl/top/chepstow_top.sv
PACKAGES := $(RTL)/sdram/sdram_pkg.sv $(RTL)/host/host_if_pkg.sv $(RTL)/host/host_link_pkg.sv \
            $(RTL)/generated/euler_dp_pkg.sv $(RTL)/core/stencil_core_pkg.sv \
            $(wildcard $(RTL)/flash/flash_pkg.sv $(RTL)/trace/trace_pkg.sv)
ALL_RTL  := $(PACKAGES) \
            $(filter-out $(PACKAGES) %/clk_pll.sv, $(wildcard $(RTL)/*/*.sv $(RTL)/*/generated/*.sv))
PLL_RTL  := $(abspath sim/ehxplll.sv sim/clk_pll_primitive.sv)

$(TOP_BUILD)/top/Vchepstow_top: $(TOP_DEPS) $(ALL_RTL) $(PLL_RTL) $(RTL)/clk/clk_pll.sv
	mkdir -p $(TOP_BUILD)/top
	$(VERILATOR) $(VERILATOR_FLAGS) $(TOP_TRACE) --top-module chepstow_top --Mdir $(TOP_BUILD)/top -o Vchepstow_top \
	  -CFLAGS '-DTB_TOP_HEADER=\"Vchepstow_top.h\" -DTB_TOP_CLASS=Vchepstow_top -DTB_REAL_TOP' \
	  -I$(RTL)/clk $(ALL_RTL) $(PLL_RTL) $(TOP_CPP)

top-bench: $(TOP_BUILD)/top/Vchepstow_top

# Golden image: no engine, the trace refused
$(TOP_BUILD)/golden/Vchepstow_top: $(TOP_DEPS) $(ALL_RTL) $(PLL_RTL) $(RTL)/clk/clk_pll.sv
	mkdir -p $(TOP_BUILD)/golden
	$(VERILATOR) $(VERILATOR_FLAGS) $(TOP_TRACE) -DGOLDEN_IMAGE --top-module chepstow_top --Mdir $(TOP_BUILD)/golden \
	  -o Vchepstow_top \
	  -CFLAGS '-DTB_TOP_HEADER=\"Vchepstow_top.h\" -DTB_TOP_CLASS=Vchepstow_top -DTB_REAL_TOP -DTB_GOLDEN' \
	  -I$(RTL)/clk $(ALL_RTL) $(PLL_RTL) $(TOP_CPP)

golden-bench: $(TOP_BUILD)/golden/Vchepstow_top

.PHONY: top-bench golden-bench

# -----------------------------------------------------------------------------
# Line coverage of the full top over the short cases
# -----------------------------------------------------------------------------
COVERAGE := $(BUILD)/coverage
CASES    ?= $(wildcard $(ROOT)/tests/cases/*)

$(COVERAGE)/top/Vchepstow_top: $(TOP_DEPS) $(ALL_RTL) $(PLL_RTL) $(RTL)/clk/clk_pll.sv
	mkdir -p $(COVERAGE)/top
	$(VERILATOR) $(VERILATOR_FLAGS) --coverage-line --top-module chepstow_top --Mdir $(COVERAGE)/top -o Vchepstow_top \
	  -CFLAGS '-DTB_TOP_HEADER=\"Vchepstow_top.h\" -DTB_TOP_CLASS=Vchepstow_top -DTB_REAL_TOP' \
	  -I$(RTL)/clk $(ALL_RTL) $(PLL_RTL) $(TOP_CPP)

coverage: $(COVERAGE)/top/Vchepstow_top
	rm -f $(COVERAGE)/*.dat
	for dir in $(CASES); do \
	  TB_COVERAGE_FILE=$(COVERAGE)/$$(basename $$dir).dat $(COVERAGE)/top/Vchepstow_top $$dir > $(COVERAGE)/$$(basename $$dir).log || true; \
	done
	for run in "--cable-pull=150 --cable-stall" "--core-reset=100" "--cut-write" "--pll-drop=10"; do \
	  name=$$(echo $$run | tr -dc 'a-z'); \
	  TB_COVERAGE_FILE=$(COVERAGE)/directed_$$name.dat $(COVERAGE)/top/Vchepstow_top $(ROOT)/tests/cases/random_110x7x5 \
	    $$run --sweeps=1 > $(COVERAGE)/directed_$$name.log || true; \
	done
	TB_COVERAGE_FILE=$(COVERAGE)/fullsize_host.dat $(COVERAGE)/top/Vchepstow_top $(ROOT)/tests/cases/random_110x7x5 \
	  --scenario=fullsize --faults=0 --no-backpressure --no-readback --poll-us=20 --read-at-us=100 \
	  > $(COVERAGE)/fullsize_host.log || true
	verilator_coverage --write-info $(COVERAGE)/merged.info $(COVERAGE)/*.dat
	python3 coverage_summary.py $(COVERAGE)/merged.info $(RTL)

.PHONY: coverage

# -----------------------------------------------------------------------------
# Full-size cases, outside CI
# -----------------------------------------------------------------------------
# Each shape holds 786,432 cells, and make -j3 runs the three side by side
FULLSIZE        := $(BUILD)/fullsize
FULLSIZE_SHAPES ?= 128x96x64 192x64x64 64x192x64
FULLSIZE_HOST   := --scenario=fullsize --faults=0 --no-backpressure --no-readback --min-rate=5.0 --limit-ms=2000

fullsize: $(addprefix fullsize-,$(FULLSIZE_SHAPES))

fullsize-model:
	$(MAKE) -C $(ROOT)/model BUILD=$(BUILD)/model all

fullsize-%: $(TOP_BUILD)/top/Vchepstow_top fullsize-model
	mkdir -p $(FULLSIZE)
	$(BUILD)/model/euler_model case --kind bubble --shape $* --sweeps 2 --seed 1 --out $(FULLSIZE) \
	  > $(FULLSIZE)/model_$*.log
	$(TOP_BUILD)/top/Vchepstow_top $(FULLSIZE)/bubble_$* $(FULLSIZE_HOST) > $(FULLSIZE)/bubble_$*.log; \
	  status=$$?; grep -E '^(rate|result|empty|bridge clock|FAIL|PASS)' $(FULLSIZE)/bubble_$*.log; exit $$status

# Smaller shapes of the specification's rate table, one sweep each from
# images written straight into the SDRAM model
RATE_SHAPES ?= 128x96x48 128x96x32 128x96x24 128x96x16 128x96x8 128x32x64 128x33x64 128x12x64 \
               108x96x64 112x96x64 64x64x64 60x96x64 56x96x64 32x96x64 20x96x64 16x16x64
RATE_HOST   := --scenario=fullsize --faults=0 --no-backpressure --no-readback --preload \
               --read-at-us=500 --limit-ms=1000

rates: $(addprefix rate-,$(RATE_SHAPES))

rate-%: $(TOP_BUILD)/top/Vchepstow_top fullsize-model
	mkdir -p $(FULLSIZE)
	$(BUILD)/model/euler_model case --kind bubble --shape $* --sweeps 1 --seed 1 --out $(FULLSIZE)/rates \
	  > $(FULLSIZE)/model_rate_$*.log
	$(TOP_BUILD)/top/Vchepstow_top $(FULLSIZE)/rates/bubble_$* $(RATE_HOST) > $(FULLSIZE)/rate_$*.log; \
	  status=$$?; grep -E '^(rate|FAIL|PASS)' $(FULLSIZE)/rate_$*.log; exit $$status

.PHONY: fullsize fullsize-model rates
