# -----------------------------------------------------------------------------
# Makefile
# Project checks, synthesis and full-size runs
# -----------------------------------------------------------------------------
BUILD      ?= build
PYTHON     ?= python3
STAGE      := $(PYTHON) tools/stage.py
export TEST_BUILD  := $(abspath $(BUILD))/tests
export STAGE_STAMPS := $(abspath $(BUILD))/stamps

RTL_SOURCES := $(shell syn/sources.sh all)

.PHONY: test lint graph generated unit datapath blocks top mutation synth pack \
        fpu-equiv model ooc full fullsize-model pnr seeds golden flash-image tb-fullsize tb-netlist tb-netlist-planted coverage \
        tb-flash-watchdog top-resets clean

# =============================================================================
# CI checks (README test command)
# =============================================================================
# Synthesis is the longest single job, so it is named early to start with
# the first batch under make -j.
test: lint synth generated unit datapath blocks top mutation pack

lint:
	verilator --lint-only -Wall -DSIMULATION --top-module chepstow_top $(RTL_SOURCES)
	$(PYTHON) constr/check_pins.py
	$(PYTHON) constr/pin_plan.py --check
	$(PYTHON) tools/check_docs.py

graph:
	$(MAKE) -C kernel graph BUILD=$(abspath $(BUILD))/kernel

generated: graph
	$(PYTHON) kernel/emit_cpp.py --out model/generated --check
	$(PYTHON) tools/gen_sfu_tables.py --check
	rm -rf $(BUILD)/regenerated
	$(PYTHON) -m sched --graph $(BUILD)/kernel/graph.json --units kernel/units.json \
	  --out $(BUILD)/regenerated/rtl --report $(BUILD)/regenerated/schedule_report.txt
	diff -r $(BUILD)/regenerated/rtl rtl/generated
	grep -v '^Graph ' $(BUILD)/regenerated/schedule_report.txt > $(BUILD)/regenerated/report.cmp
	grep -v '^Graph ' runs/schedule_report.txt | diff - $(BUILD)/regenerated/report.cmp

unit: graph
	$(MAKE) -C model BUILD=$(abspath $(BUILD))/model
	$(PYTHON) -m pytest -q -p no:cacheprovider kernel/tests model/tests sched/tests tests/model tests/fp tests/tech tests/flow

datapath:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/datapath

blocks:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/trace tests/flash tests/engine tests/common \
	  tests/host/test_tiles_wait.py tests/host/test_cut_start.py

# The top-level tests run in groups side by side, after one build of each
# bench so that no two groups build the same one.
TB_BUILD   := $(abspath $(BUILD))/tb
TOP_PYTEST  = env BUILD=$(TB_BUILD) $(PYTHON) -m pytest -q -p no:cacheprovider --basetemp=$(TEST_BUILD)/pytest/$@
TOP_GROUPS := top-cases top-links top-tiles top-flash top-reset-cases top-trace top-controller

.PHONY: top-benches $(TOP_GROUPS)
top: $(TOP_GROUPS)

top-benches:
	$(MAKE) -C tb BUILD=$(TB_BUILD) top-bench flash-bench golden-bench selftest sdram-build

top-cases: top-benches
	$(TOP_PYTEST) tests/top/test_top.py -k test_case

TILE_TESTS := test_wide or uneven_tiles or txe_pulses

top-links: top-benches
	$(TOP_PYTEST) tests/top/test_top.py -k "not test_case and not ($(TILE_TESTS))"

# Runs of the 62-cell tiles: the resume on uneven tiles, the txe_n pulses,
# and the shapes above 12,288 columns or 1,023 cells across or down, whose
# cases the model's driver writes when they run
top-tiles: top-benches
	$(TOP_PYTEST) tests/top/test_top.py -k "$(TILE_TESTS)"

top-flash: top-benches
	$(TOP_PYTEST) tests/top/test_top_flash.py

top-reset-cases: top-benches
	$(TOP_PYTEST) tests/top/test_top_reset.py

top-trace: top-benches
	$(TOP_PYTEST) tests/top/test_top_trace.py

top-controller: top-benches
	$(TOP_PYTEST) tests/top/test_sdram.py tests/top/test_fullsize.py

mutation:
	$(PYTHON) tests/mutation/run.py

# Hold checks of syn/report.py on a small design through syn/pnr.sh
.PHONY: pnr-hold
test: pnr-hold
pnr-hold:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/pnr

# Bridge port against its version before the pins moved into I/O logic
.PHONY: port-equiv
test: port-equiv
port-equiv:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/host/test_port_equiv.py

# Undefined constants that synthesis left at logic in the image
.PHONY: netlist-undefined
test: netlist-undefined
netlist-undefined: synth
	$(PYTHON) tools/netlist_undefined.py $(BUILD)/synth/chepstow.json

synth:
	$(STAGE) synth --input rtl --input syn --output $(BUILD)/synth/chepstow.json -- \
	  env OUT=$(BUILD)/synth syn/synth.sh

pack: synth
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json $(BUILD)/synth/chepstow.json \
	  --lpf constr/chepstow.lpf --pack-only --log $(BUILD)/synth/pack.log

# =============================================================================
# Runs outside CI
# =============================================================================
model:
	$(MAKE) -C murphi BUILD=$(abspath $(BUILD))/murphi model faults

fpu-equiv:
	for unit in add mul rcp sqrt eos; do tests/fpu_equiv/run.sh $$unit || exit 1; done

ooc:
	for unit in fp26_add fp26_mul fp26_rcp fp26_sqrt fp26_eos; do syn/ooc/run.sh $$unit || exit 1; done

fullsize-model:
	$(MAKE) -C model fullsize BUILD=$(abspath $(BUILD))/model

# Router2 levels off with overused wires on the primary image, while router1
# finishes it in 1.5 to 3 hours a seed.
SEED   ?= 1
ROUTER ?= router1
pnr: synth
	$(STAGE) pnr-seed$(SEED) --input $(BUILD)/synth/chepstow.json --input constr --input syn/pnr.sh --input syn/floorplan.py --input rtl/generated/euler_dp_sites.json \
	  --output $(BUILD)/pnr/seed$(SEED)/report.json -- \
	  env NETLIST=$(BUILD)/synth/chepstow.json OUT=$(BUILD)/pnr/seed$(SEED) \
	  syn/pnr.sh --seed $(SEED) --placer static --router $(ROUTER)
	$(PYTHON) tools/placement_png.py $(BUILD)/pnr/seed$(SEED)/routed.json $(BUILD)/pnr/seed$(SEED)/placement.png
	$(PYTHON) syn/report.py $(BUILD)/pnr/seed$(SEED); report=$$?; \
	  $(PYTHON) syn/io_budget.py $(BUILD)/pnr/seed$(SEED); budget=$$?; \
	  test $$report -eq 0 && test $$budget -eq 0

golden:
	$(STAGE) golden-synth --input rtl --input syn --output $(BUILD)/golden/synth/chepstow.json -- \
	  env OUT=$(BUILD)/golden/synth DEFINES=GOLDEN_IMAGE ABC9_MFS=0 syn/synth.sh
	env NETLIST=$(BUILD)/golden/synth/chepstow.json OUT=$(BUILD)/golden/pnr syn/pnr.sh --seed 1 --floorplan none
	$(PYTHON) syn/report.py $(BUILD)/golden/pnr --without sdram_clock,forward_clock; report=$$?; \
	  $(PYTHON) syn/io_budget.py $(BUILD)/golden/pnr --without sdram; budget=$$?; \
	  test $$report -eq 0 && test $$budget -eq 0

flash-image: golden pnr
	syn/golden/assemble_flash.sh $(BUILD)/pnr/seed$(SEED)/chepstow.config $(BUILD)/golden/pnr/chepstow.config \
	  $(BUILD)/flash

seeds: synth
	$(MAKE) -j4 pnr-1 pnr-2 pnr-3 pnr-4
pnr-%:
	$(MAKE) pnr SEED=$*

tb-fullsize:
	$(MAKE) -C tb fullsize BUILD=$(abspath $(BUILD))/tb

coverage:
	$(MAKE) -C tb coverage BUILD=$(abspath $(BUILD))/tb

# Dead bridge at the image's 10 s watchdog period, about 15 hours
tb-flash-watchdog:
	$(MAKE) -C tb flash-watchdog BUILD=$(abspath $(BUILD))/tb

# One sweep of a short case on the synthesized netlist
NETLIST_JSON ?= $(abspath $(BUILD))/synth/chepstow.json
tb-netlist: synth
	$(MAKE) -C tb netlist BUILD=$(abspath $(BUILD))/tb NETLIST_JSON=$(NETLIST_JSON)

# The same sweep with the sign of u_fadd_00's result inverted, which must end
# in wrong cells and a FAIL line. The LUT is found through the result
# register on each netlist, because synthesis renames it.
PLANT_FOLDER := $(abspath $(BUILD))/netlist_plant
tb-netlist-planted: synth
	mkdir -p $(PLANT_FOLDER)
	$(PYTHON) tools/netlist_plant.py pick $(NETLIST_JSON) --register u_engine.u_datapath.u_fadd_00.y --bit 25 \
	  --edit $(PLANT_FOLDER)/edit.ys > $(PLANT_FOLDER)/choice.txt
	cat $(PLANT_FOLDER)/choice.txt
	$(MAKE) -C tb netlist BUILD=$(abspath $(BUILD))/tb NETLIST_JSON=$(NETLIST_JSON) \
	  NETLIST_EDIT="$$(cat $(PLANT_FOLDER)/edit.ys)" > $(PLANT_FOLDER)/bench.log 2>&1; \
	  $(PYTHON) tools/netlist_plant.py verdict $(PLANT_FOLDER)/bench.log --status $$? || \
	  (tail -20 $(PLANT_FOLDER)/bench.log; exit 1)

# Every reset case of the top-level testbench on seeds 1 to 8
top-resets:
	BUILD=$(abspath $(BUILD))/tb $(PYTHON) -m pytest -q -p no:cacheprovider -m slow tests/top/test_top_reset.py

# Icarus four-state run of the top level, about twenty minutes
.PHONY: fourstate
fourstate:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/fourstate

# Confirmation watchdog at the image's 10 s period, on its own unit
.PHONY: flash-watchdog-unit
flash-watchdog-unit:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/flash/test_watchdog.py

# =============================================================================
# Release runs, make -j10 full
# =============================================================================
# Ten jobs leave every nextpnr run and every simulation a core of its own on
# 15 cores, because top-resets runs three simulations in its one job,
# fourstate two and each netlist build three compile jobs. The planted
# netlist run waits for the clean one, so only one of them compiles at a time.
FPU_UNITS := add mul rcp sqrt eos
FULL_FPU  := $(FPU_UNITS:%=ooc-fp26_%) $(FPU_UNITS:%=fpu-equiv-%)

.PHONY: $(FULL_FPU) tb-top-bench coverage-bench

$(FPU_UNITS:%=ooc-fp26_%): ooc-%:
	syn/ooc/run.sh $*

$(FPU_UNITS:%=fpu-equiv-%): fpu-equiv-%:
	tests/fpu_equiv/run.sh $*

# Two Verilator builds in one folder corrupt each other, so the top-level
# bench is built once ahead of the runs that share it.
tb-top-bench:
	$(MAKE) -C tb top-bench BUILD=$(abspath $(BUILD))/tb

coverage-bench: | tb-top-bench
	$(MAKE) -C tb $(abspath $(BUILD))/tb/coverage/top/Vchepstow_top BUILD=$(abspath $(BUILD))/tb

# Seed 1 is routed once, as pnr, for both its own check and the flash file
FULL_PARTS  := pnr pnr-2 pnr-3 pnr-4 flash-image tb-netlist tb-netlist-planted tb-fullsize top-resets coverage \
               fourstate \
               $(FULL_FPU) fullsize-model model flash-watchdog-unit
FULL_STEPS  := synth golden tb-top-bench coverage-bench $(FULL_PARTS)
FULL_STATUS := $(BUILD)/full
FULL_RUN     = $(PYTHON) tools/full_status.py --folder $(FULL_STATUS)

.PHONY: full-parts $(FULL_STEPS:%=full/%)

# The summary runs even when the parts' make stops at a failure, so that
# every step that failed or never started is listed and make ends non-zero.
full:
	rm -rf $(FULL_STATUS)
	$(MAKE) full-parts; parts=$$?; \
	  $(FULL_RUN) summary $(FULL_STEPS); summary=$$?; \
	  test $$parts -eq 0 && test $$summary -eq 0

full-parts: $(FULL_PARTS:%=full/%)

# Each step runs in a make of its own, with its output, times and exit status
# kept in the status folder.
$(filter-out full/flash-image,$(FULL_STEPS:%=full/%)): full/%:
	$(FULL_RUN) run $* -- $(MAKE) $*

# The golden image and seed 1 are steps of their own, so the flash file's
# make takes them as made instead of running them again.
full/flash-image: full/golden full/pnr
	$(FULL_RUN) run flash-image -- $(MAKE) -o golden -o pnr flash-image

# The seeds are the longest path, so the simulations that hold job slots for
# an hour wait for synthesis and leave the seeds the first free slots when it
# ends. Each Verilator build runs eight compile jobs that make does not count,
# so the two benches are built one after the other during synthesis.
full/pnr full/tb-netlist full/tb-netlist-planted: full/synth
full/tb-netlist-planted: | full/tb-netlist
full/pnr-2 full/pnr-3 full/pnr-4: | full/synth
full/tb-fullsize full/top-resets: | full/synth full/tb-top-bench
full/coverage: | full/synth full/coverage-bench
full/coverage-bench: | full/tb-top-bench

ifneq ($(filter full,$(MAKECMDGOALS)),)
ifneq ($(SEED),1)
$(error make full routes the committed seed 1 as pnr, so SEED must stay 1)
endif
endif

clean:
	rm -rf $(BUILD)/*
