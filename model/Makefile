# -----------------------------------------------------------------------------
# Makefile
# Bit-exact model library, driver and FP26 command line
# -----------------------------------------------------------------------------

BUILD    ?= ../build/model
CXX      ?= g++
CXXFLAGS ?= -std=c++17 -O2 -Wall -Wextra
CPPFLAGS += -I. -Igenerated
PYTHON   ?= python3

LIBRARY_SOURCES = fp26.cpp generated/kernel.cpp grid.cpp sweep.cpp reference.cpp \
                  shell.cpp image.cpp cases.cpp
LIBRARY_OBJECTS = $(patsubst %.cpp,$(BUILD)/obj/%.o,$(LIBRARY_SOURCES))
HEADERS         = fp26.h model.h generated/kernel.h generated/sfu_tables.inc

all: $(BUILD)/euler_model $(BUILD)/fp26_cli

$(BUILD)/obj/%.o: %.cpp $(HEADERS)
	@mkdir -p $(dir $@)
	$(CXX) $(CPPFLAGS) $(CXXFLAGS) -c $< -o $@

$(BUILD)/libeuler.a: $(LIBRARY_OBJECTS)
	rm -f $@
	ar rcs $@ $^

$(BUILD)/euler_model: $(BUILD)/obj/euler_model.o $(BUILD)/libeuler.a
	$(CXX) $(CXXFLAGS) $^ -o $@

$(BUILD)/fp26_cli: $(BUILD)/obj/fp26_cli.o $(BUILD)/obj/fp26.o
	$(CXX) $(CXXFLAGS) $^ -o $@

# Generated kernel
generate:
	cd .. && $(PYTHON) kernel/emit_cpp.py --out model/generated

check-generated:
	cd .. && $(PYTHON) kernel/emit_cpp.py --out model/generated --check

clean:
	rm -rf $(BUILD)

.PHONY: all generate check-generated clean

# Short cases for the top-level testbench
CASES = rest:8x6x5:2 random:8x6x5:2 random:10x9x7:2 bubble:60x33x6:2 random:6x36x5:2 \
        random:110x7x5:2 box:12x10x8:4 uniform:8x6x6:2 flags:10x9x7:2 \
        random:118x33x5:2 random:122x9x5:2 random:8x63x5:2 box:10x34x7:6
CASE_DIR ?= ../tests/cases

cases: $(BUILD)/euler_model
	@set -e; for entry in $(CASES); do \
	  kind=$${entry%%:*}; rest=$${entry#*:}; shape=$${rest%%:*}; sweeps=$${rest#*:}; \
	  $(BUILD)/euler_model case --kind $$kind --shape $$shape --sweeps $$sweeps --seed 1 \
	    --out $(CASE_DIR) > /dev/null; \
	done

check-cases: $(BUILD)/euler_model
	rm -rf $(BUILD)/cases
	$(MAKE) cases CASE_DIR=$(abspath $(BUILD)/cases)
	diff -r $(BUILD)/cases $(CASE_DIR)

.PHONY: cases check-cases

# Full-size cases, outside CI
# One step of each rate shape at 62-cell rows, and 512 x 32 x 48 again at 56
FULLSIZE_SHAPES ?= 128x96x64 192x64x64 64x192x64 512x32x48
FULLSIZE_DIR    ?= $(BUILD)/fullsize

fullsize: $(addprefix fullsize-,$(FULLSIZE_SHAPES)) fullsize-56-512x32x48

fullsize-56-%: $(BUILD)/euler_model
	@mkdir -p $(FULLSIZE_DIR)
	$(BUILD)/euler_model case --kind bubble --shape $* --sweeps 2 --seed 1 --tile 56x32 \
	  --out $(FULLSIZE_DIR) --name bubble_$*_56 > $(FULLSIZE_DIR)/bubble_$*_56.log; \
	  status=$$?; cat $(FULLSIZE_DIR)/bubble_$*_56.log; exit $$status

fullsize-%: $(BUILD)/euler_model
	@mkdir -p $(FULLSIZE_DIR)
	$(BUILD)/euler_model case --kind bubble --shape $* --sweeps 2 --seed 1 --tile 62x32 \
	  --out $(FULLSIZE_DIR) > $(FULLSIZE_DIR)/bubble_$*.log; \
	  status=$$?; cat $(FULLSIZE_DIR)/bubble_$*.log; exit $$status

stability: $(BUILD)/euler_model
	$(BUILD)/euler_model run --kind bubble --shape 12x10x12 --steps 5000 --every 250 --check-every 500

.PHONY: fullsize stability
