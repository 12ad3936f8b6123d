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
SELFTEST_SOURCES := $(MODEL_SOURCES) case_data.cpp selftest_sdram.cpp selftest_link.cpp selftest_tiles.cpp \
                    selftest_main.cpp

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
TOP_CPP   := $(abspath top_bench.cpp case_data.cpp sdram_model.cpp host_model.cpp host_session.cpp spi_flash_model.cpp \
                       $(SCENARIOS))
TOP_DEPS  := top_bench.cpp top_bench.h $(SCENARIOS) $(wildcard *.vlt) sim/probes.vlt case_data.cpp case_data.h \
             sdram_model.cpp sdram_model.h host_model.cpp host_model.h host_session.cpp host_session.h sdram_attach.h \
             spi_flash_model.cpp spi_flash_model.h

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

# Internal nets that scenarios read and the reset requests they force
PROBES   := $(abspath $(wildcard *.vlt) sim/probes.vlt)

$(TOP_BUILD)/top/Vchepstow_top: $(TOP_DEPS) $(ALL_RTL) $(PLL_RTL) $(RTL)/clk/clk_pll.sv
	mkdir -p $(TOP_BUILD)/top
	$(VERILATOR) $(VERILATOR_FLAGS) $(TOP_TRACE) --top-module chepstow_top --Mdir $(TOP_BUILD)/top -o Vchepstow_top \
	  -CFLAGS '-DTB_TOP_HEADER=\"Vchepstow_top.h\" -DTB_TOP_CLASS=Vchepstow_top -DTB_REAL_TOP' \
	  -I$(RTL)/clk $(PROBES) $(ALL_RTL) $(PLL_RTL) $(TOP_CPP)

top-bench: $(TOP_BUILD)/top/Vchepstow_top

# Flash scenarios: the same top with the confirmation watchdog cut from 10 s
# to 4 ms through its parameter. The host link answers only once the core
# leaves its power-up reset at 2.6 ms, so the period must be longer.
FLASH_WATCHDOG := 100000

$(TOP_BUILD)/flash/Vchepstow_top: $(TOP_DEPS) $(ALL_RTL) $(PLL_RTL) $(RTL)/clk/clk_pll.sv
	mkdir -p $(TOP_BUILD)/flash
	$(VERILATOR) $(VERILATOR_FLAGS) $(TOP_TRACE) -GWATCHDOG_CYCLES=$(FLASH_WATCHDOG) --top-module chepstow_top \
	  --Mdir $(TOP_BUILD)/flash -o Vchepstow_top \
	  -CFLAGS '-DTB_TOP_HEADER=\"Vchepstow_top.h\" -DTB_TOP_CLASS=Vchepstow_top -DTB_REAL_TOP' \
	  -CFLAGS -DTB_WATCHDOG_CYCLES=$(FLASH_WATCHDOG) \
	  -I$(RTL)/clk $(PROBES) $(ALL_RTL) $(PLL_RTL) $(TOP_CPP)

flash-bench: $(TOP_BUILD)/flash/Vchepstow_top

# Golden image: no engine, the trace refused
$(TOP_BUILD)/golden/Vchepstow_top: $(TOP_DEPS) $(ALL_RTL) $(PLL_RTL) $(RTL)/clk/clk_pll.sv
	mkdir -p $(TOP_BUILD)/golden
	$(VERILATOR) $(VERILATOR_FLAGS) $(TOP_TRACE) -DGOLDEN_IMAGE --top-module chepstow_top --Mdir $(TOP_BUILD)/golden \
	  -o Vchepstow_top \
	  -CFLAGS '-DTB_TOP_HEADER=\"Vchepstow_top.h\" -DTB_TOP_CLASS=Vchepstow_top -DTB_REAL_TOP -DTB_GOLDEN' \
	  -I$(RTL)/clk $(PROBES) $(ALL_RTL) $(PLL_RTL) $(TOP_CPP)

golden-bench: $(TOP_BUILD)/golden/Vchepstow_top

.PHONY: top-bench flash-bench golden-bench

# -----------------------------------------------------------------------------
# Line coverage of the full top over the short cases
# -----------------------------------------------------------------------------
COVERAGE := $(BUILD)/coverage
CASES    ?= $(wildcard $(ROOT)/tests/cases/*)

$(COVERAGE)/top/Vchepstow_top: $(TOP_DEPS) $(ALL_RTL) $(PLL_RTL) $(RTL)/clk/clk_pll.sv
	mkdir -p $(COVERAGE)/top
	$(VERILATOR) $(VERILATOR_FLAGS) --coverage-line --top-module chepstow_top --Mdir $(COVERAGE)/top -o Vchepstow_top \
	  -CFLAGS '-DTB_TOP_HEADER=\"Vchepstow_top.h\" -DTB_TOP_CLASS=Vchepstow_top -DTB_REAL_TOP' \
	  -I$(RTL)/clk $(PROBES) $(ALL_RTL) $(PLL_RTL) $(TOP_CPP)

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
	TB_COVERAGE_FILE=$(COVERAGE)/flash_update.dat $(COVERAGE)/top/Vchepstow_top $(ROOT)/tests/cases/rest_8x6x5 \
	  --scenario=flash-update > $(COVERAGE)/flash_update.log || true
	for flows in never,first,middle,last,forced link-loss,core-reset; do \
	  name=trace_$$(echo $$flows | tr -dc 'a-z'); \
	  TB_COVERAGE_FILE=$(COVERAGE)/$$name.dat $(COVERAGE)/top/Vchepstow_top $(ROOT)/tests/cases/random_6x36x5 \
	    --scenario=trace-trigger --flows=$$flows > $(COVERAGE)/$$name.log || true; \
	done
	for kind in core-sweep core-copy cable-copy clock-copy osc sdram last-tile after-done core-cut tiles pll; do \
	  TB_COVERAGE_FILE=$(COVERAGE)/reset_$$kind.dat $(COVERAGE)/top/Vchepstow_top $(ROOT)/tests/cases/random_110x7x5 \
	    --scenario=reset --reset=$$kind > $(COVERAGE)/reset_$$kind.log || true; \
	done
	for kind in core-load cable-write clock-write lock-cut cable-cut core-sync lock-sync run-lock run-core sync-run; do \
	  TB_COVERAGE_FILE=$(COVERAGE)/reset_$$kind.dat $(COVERAGE)/top/Vchepstow_top $(ROOT)/tests/cases/random_8x6x5 \
	    --scenario=reset --reset=$$kind > $(COVERAGE)/reset_$$kind.log || true; \
	done
	TB_COVERAGE_FILE=$(COVERAGE)/fullsize_host.dat $(COVERAGE)/top/Vchepstow_top $(ROOT)/tests/cases/random_110x7x5 \
	  --scenario=fullsize --faults=0 --no-backpressure --no-readback --poll-us=20 --read-at-us=100 \
	  > $(COVERAGE)/fullsize_host.log || true
	verilator_coverage --write-info $(COVERAGE)/merged.info $(COVERAGE)/*.dat
	python3 coverage_summary.py $(COVERAGE)/merged.info $(RTL)
	@failed=$$(grep -L "^PASS: 0 errors" $(COVERAGE)/*.log); \
	  if [ -n "$$failed" ]; then echo "FAIL coverage runs without a pass: $$failed"; exit 1; fi

.PHONY: coverage

# -----------------------------------------------------------------------------
# Watchdog at its full 10 s period with a dead bridge, outside CI
# -----------------------------------------------------------------------------
FLASH_LONG := $(BUILD)/flash-watchdog

flash-watchdog: $(TOP_BUILD)/top/Vchepstow_top
	mkdir -p $(FLASH_LONG)
	$(TOP_BUILD)/top/Vchepstow_top $(ROOT)/tests/cases/rest_8x6x5 --scenario=flash-dead-bridge --dead=clock \
	  --limit-ms=10200 > $(FLASH_LONG)/run.log; status=$$?; tail -n 20 $(FLASH_LONG)/run.log; exit $$status

.PHONY: flash-watchdog

# -----------------------------------------------------------------------------
# Synthesized netlist
# -----------------------------------------------------------------------------
# The netlist of make synth under the ECP5 cell models, one sweep of a short
# case. sim/ecp5_netlist_cells.v is read ahead of Yosys's cells_sim.v, so its
# DP16KD and TRELLIS_IO take the place of Yosys's (MODDUP keeps the first).
# The plain outputs get the output buffers that nextpnr would insert, so they
# carry the same pad delay as the bidirectional pins. Without it the bridge
# strobes, launched on the bridge PLL's early CLKOS, reach the host a cycle
# ahead of the data. programn_n keeps its tristate gate.
# NETLIST_EDIT takes Yosys commands that plant a fault before the netlist is
# written, and builds in a folder of its own. Cell names change with each
# synthesis, so a planted edit should start with select -assert-count on its
# cell, since setparam on an empty selection changes nothing. The scenarios
# read internal nets that the netlist does not keep, so only the case flow is
# built.
YOSYS_CELLS   ?= $(shell yosys-config --datdir)/ecp5
NETLIST_JSON  ?= $(ROOT)/build/synth/chepstow.json
NETLIST_EDIT  ?=
NETLIST_CASE  ?= $(ROOT)/tests/cases/random_10x9x7
NETLIST_JOBS  ?= 3
NETLIST       := $(BUILD)/netlist$(if $(NETLIST_EDIT),_planted)
NETLIST_CPP   := $(abspath top_bench.cpp case_data.cpp sdram_model.cpp host_model.cpp host_session.cpp \
                           spi_flash_model.cpp)
NETLIST_FLAGS := --cc --exe --build --build-jobs $(NETLIST_JOBS) --timing --pins-inout-enables -O2 \
                 -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -CFLAGS "-O1 -std=c++20" -MAKEFLAGS "-s"

NETLIST_SCRIPT := delete t:\$$scopeinfo; chformal -remove; \
                  iopadmap -bits -outpad OB I:O -ignore TRELLIS_IO B -ignore ODDRX1F Q \
                    chepstow_top/o:* chepstow_top/o:programn_n %d; \
                  $(NETLIST_EDIT)

# The script is kept in a file that changes only with its text
$(NETLIST)/script.ys: FORCE
	mkdir -p $(NETLIST)
	printf '%s\n' "$(NETLIST_SCRIPT)" | cmp -s - $@ || printf '%s\n' "$(NETLIST_SCRIPT)" > $@

$(NETLIST)/netlist.v: $(NETLIST_JSON) $(NETLIST)/script.ys
	yosys -q -l $(NETLIST)/write.log -p "read_json $(NETLIST_JSON); script $(NETLIST)/script.ys; write_verilog -noattr $@"

$(NETLIST)/top/Vchepstow_top: $(NETLIST)/netlist.v sim/ecp5_netlist_cells.v sim/ehxplll.sv $(TOP_DEPS)
	mkdir -p $(NETLIST)/top
	$(VERILATOR) $(NETLIST_FLAGS) --top-module chepstow_top --Mdir $(NETLIST)/top -o Vchepstow_top \
	  -CFLAGS '-DTB_TOP_HEADER=\"Vchepstow_top.h\" -DTB_TOP_CLASS=Vchepstow_top -DTB_REAL_TOP' \
	  -I$(YOSYS_CELLS) $(abspath sim/ecp5_netlist_cells.v) $(NETLIST)/netlist.v $(YOSYS_CELLS)/cells_sim.v \
	  $(abspath sim/ehxplll.sv) $(NETLIST_CPP) > $(NETLIST)/build.log 2>&1 || (tail -40 $(NETLIST)/build.log; exit 1)

netlist: $(NETLIST)/top/Vchepstow_top
	$< $(NETLIST_CASE) --sweeps=1 > $(NETLIST)/run.log 2>&1 || (cat $(NETLIST)/run.log; exit 1)
	cat $(NETLIST)/run.log

.PHONY: netlist FORCE

# -----------------------------------------------------------------------------
# Full-size cases, outside CI
# -----------------------------------------------------------------------------
# Each shape holds 786,432 cells. The shapes of FULLSIZE_NARROW run once
# more on a top built with 56-cell tile rows, against model cases tiled the
# same way, and those of FULLSIZE_STEPS for two Runge-Kutta steps (four
# sweeps). make -j6 runs all six side by side.
FULLSIZE        := $(BUILD)/fullsize
FULLSIZE_SHAPES ?= 128x96x64 192x64x64 64x192x64 512x32x48
FULLSIZE_NARROW ?= 512x32x48
FULLSIZE_STEPS  ?= 128x96x64
FULLSIZE_HOST   := --scenario=fullsize --faults=0 --no-backpressure --no-readback --min-rate=5.0 --limit-ms=2000
NARROW_COLS     := 56
NARROW_BUILD    := $(TOP_BUILD)/tile$(NARROW_COLS)
NARROW_CASES    := $(FULLSIZE)/tile$(NARROW_COLS)
STEPS_CASES     := $(FULLSIZE)/steps

fullsize: $(addprefix fullsize-,$(FULLSIZE_SHAPES)) $(addprefix fullsize$(NARROW_COLS)-,$(FULLSIZE_NARROW)) \
          $(addprefix fullsize-steps-,$(FULLSIZE_STEPS))

fullsize-model:
	$(MAKE) -C $(ROOT)/model BUILD=$(BUILD)/model all

fullsize-%: $(TOP_BUILD)/top/Vchepstow_top fullsize-model
	mkdir -p $(FULLSIZE)
	$(BUILD)/model/euler_model case --kind bubble --shape $* --sweeps 2 --seed 1 --out $(FULLSIZE) \
	  > $(FULLSIZE)/model_$*.log
	$(TOP_BUILD)/top/Vchepstow_top $(FULLSIZE)/bubble_$* $(FULLSIZE_HOST) > $(FULLSIZE)/bubble_$*.log; \
	  status=$$?; grep -E '^(rate|result|empty|bridge clock|FAIL|PASS)' $(FULLSIZE)/bubble_$*.log; exit $$status

# Two steps, the host writing the shell of sweeps 2 to 4. The pattern's
# shorter stem puts these targets ahead of fullsize-%.
fullsize-steps-%: $(TOP_BUILD)/top/Vchepstow_top fullsize-model
	mkdir -p $(STEPS_CASES)
	$(BUILD)/model/euler_model case --kind bubble --shape $* --sweeps 4 --seed 1 --out $(STEPS_CASES) \
	  > $(STEPS_CASES)/model_$*.log
	$(TOP_BUILD)/top/Vchepstow_top $(STEPS_CASES)/bubble_$* $(FULLSIZE_HOST) > $(STEPS_CASES)/bubble_$*.log; \
	  status=$$?; grep -E '^(rate|result|empty|bridge clock|FAIL|PASS)' $(STEPS_CASES)/bubble_$*.log; exit $$status

# The same top with TILE_COLS = 56, in a build folder of its own
$(NARROW_BUILD)/Vchepstow_top: $(TOP_DEPS) $(ALL_RTL) $(PLL_RTL) $(RTL)/clk/clk_pll.sv
	mkdir -p $(NARROW_BUILD)
	$(VERILATOR) $(VERILATOR_FLAGS) $(TOP_TRACE) -GTILE_COLS=$(NARROW_COLS) --top-module chepstow_top \
	  --Mdir $(NARROW_BUILD) -o Vchepstow_top \
	  -CFLAGS '-DTB_TOP_HEADER=\"Vchepstow_top.h\" -DTB_TOP_CLASS=Vchepstow_top -DTB_REAL_TOP' \
	  -I$(RTL)/clk $(PROBES) $(ALL_RTL) $(PLL_RTL) $(TOP_CPP)

narrow-bench: $(NARROW_BUILD)/Vchepstow_top

fullsize$(NARROW_COLS)-%: $(NARROW_BUILD)/Vchepstow_top fullsize-model
	mkdir -p $(NARROW_CASES)
	$(BUILD)/model/euler_model case --kind bubble --shape $* --sweeps 2 --seed 1 --tile $(NARROW_COLS)x32 \
	  --out $(NARROW_CASES) > $(NARROW_CASES)/model_$*.log
	$(NARROW_BUILD)/Vchepstow_top $(NARROW_CASES)/bubble_$* $(FULLSIZE_HOST) > $(NARROW_CASES)/bubble_$*.log; \
	  status=$$?; grep -E '^(rate|result|empty|bridge clock|FAIL|PASS)' $(NARROW_CASES)/bubble_$*.log; exit $$status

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

.PHONY: fullsize fullsize-model narrow-bench rates
