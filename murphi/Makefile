# -----------------------------------------------------------------------------
# Makefile
# Build and run the Murphi protocol models
# -----------------------------------------------------------------------------

BUILD   ?= ../build/murphi
RUMUR   ?= rumur
CC      ?= cc
CFLAGS  ?= -O2 -mcx16
TIMEOUT ?= 300

# One verifier thread keeps each run on one core beside the other jobs of
# make full and makes the first error of a fault variant repeatable.
MODEL_THREADS ?= 1

MODELS         := link commit framing
LINK_FAULTS    := IDLE_GATE RETAINED_PARAMS RESUME_LATCHED CUT_SEQ_CHECK DONE_KEPT
COMMIT_FAULTS  := DONE_BYPASS OPEN_STALL
FRAMING_FAULTS := FLUSH_RUN OPEN_COUNT EVERY_CLOSE EVENT_KEPT

RUMUR_FLAGS := --quiet --deadlock-detection stuck --threads $(MODEL_THREADS)

.PHONY: all model faults wide clean rumur

all: model

# -----------------------------------------------------------------------------
# Rumur, from the Debian package rumur
# -----------------------------------------------------------------------------
# A fresh machine has no rumur, so as root it is installed on first use.
rumur:
	@command -v $(RUMUR) > /dev/null 2>&1 && exit 0; \
	if [ "$$(id -u)" = 0 ] && command -v apt-get > /dev/null 2>&1; then \
	  echo "$(RUMUR) not on PATH, installing the Debian package rumur"; \
	  apt-get update -qq && DEBIAN_FRONTEND=noninteractive apt-get install -y -qq rumur > /dev/null; \
	fi; \
	command -v $(RUMUR) > /dev/null 2>&1 || { \
	  echo "$(RUMUR) not found: install the Debian package rumur (apt-get install rumur) or set RUMUR" >&2; \
	  exit 1; }

# -----------------------------------------------------------------------------
# Models, each must finish without an error inside the time limit
# -----------------------------------------------------------------------------
model: $(MODELS:%=$(BUILD)/%.pass)

$(BUILD)/%.pass: %.m Makefile | $(BUILD) rumur
	$(RUMUR) $(RUMUR_FLAGS) --output $(BUILD)/$*.c $<
	$(CC) $(CFLAGS) -o $(BUILD)/$* $(BUILD)/$*.c -lpthread
	timeout $(TIMEOUT) $(BUILD)/$* > $(BUILD)/$*.log 2>&1; \
	  status=$$?; tail -n 12 $(BUILD)/$*.log; \
	  test $$status -eq 0 && grep -q "No error found" $(BUILD)/$*.log
	touch $@

# -----------------------------------------------------------------------------
# Fault variants, each turns one design choice off and must find an error
# -----------------------------------------------------------------------------
faults: $(LINK_FAULTS:%=$(BUILD)/link_%.found) $(COMMIT_FAULTS:%=$(BUILD)/commit_%.found) \
        $(FRAMING_FAULTS:%=$(BUILD)/framing_%.found)

$(BUILD)/link_%.found: link.m Makefile | $(BUILD) rumur
	sed 's/^\(  $* *\): true;/\1: false;/' $< > $(BUILD)/link_$*.m
	grep -q "^  $* *: false;" $(BUILD)/link_$*.m
	$(RUMUR) $(RUMUR_FLAGS) --output $(BUILD)/link_$*.c $(BUILD)/link_$*.m
	$(CC) $(CFLAGS) -o $(BUILD)/link_$* $(BUILD)/link_$*.c -lpthread
	timeout $(TIMEOUT) $(BUILD)/link_$* > $(BUILD)/link_$*.log 2>&1; \
	  status=$$?; test $$status -eq 1 && grep -q "error(s) found" $(BUILD)/link_$*.log
	grep -A2 "error trace for the error" $(BUILD)/link_$*.log | tail -n 1
	touch $@

$(BUILD)/commit_%.found: commit.m Makefile | $(BUILD) rumur
	sed 's/^\(  $* *\): true;/\1: false;/' $< > $(BUILD)/commit_$*.m
	grep -q "^  $* *: false;" $(BUILD)/commit_$*.m
	$(RUMUR) $(RUMUR_FLAGS) --output $(BUILD)/commit_$*.c $(BUILD)/commit_$*.m
	$(CC) $(CFLAGS) -o $(BUILD)/commit_$* $(BUILD)/commit_$*.c -lpthread
	timeout $(TIMEOUT) $(BUILD)/commit_$* > $(BUILD)/commit_$*.log 2>&1; \
	  status=$$?; test $$status -eq 1 && grep -q "error(s) found" $(BUILD)/commit_$*.log
	grep -A2 "error trace for the error" $(BUILD)/commit_$*.log | tail -n 1
	touch $@

$(BUILD)/framing_%.found: framing.m Makefile | $(BUILD) rumur
	sed 's/^\(  $* *\): true;/\1: false;/' $< > $(BUILD)/framing_$*.m
	grep -q "^  $* *: false;" $(BUILD)/framing_$*.m
	$(RUMUR) $(RUMUR_FLAGS) --output $(BUILD)/framing_$*.c $(BUILD)/framing_$*.m
	$(CC) $(CFLAGS) -o $(BUILD)/framing_$* $(BUILD)/framing_$*.c -lpthread
	timeout $(TIMEOUT) $(BUILD)/framing_$* > $(BUILD)/framing_$*.log 2>&1; \
	  status=$$?; test $$status -eq 1 && grep -q "error(s) found" $(BUILD)/framing_$*.log
	grep -A2 "error trace for the error" $(BUILD)/framing_$*.log | tail -n 1
	touch $@

# -----------------------------------------------------------------------------
# Wider link runs, two link losses or two core resets, each must pass
# -----------------------------------------------------------------------------
WIDE := LINK_LOSSES CORE_RESETS

wide: $(WIDE:%=$(BUILD)/link_two_%.pass)

$(BUILD)/link_two_%.pass: link.m Makefile | $(BUILD) rumur
	sed 's/^\(  $* *\): 1;/\1: 2;/' $< > $(BUILD)/link_two_$*.m
	grep -q "^  $* *: 2;" $(BUILD)/link_two_$*.m
	$(RUMUR) $(RUMUR_FLAGS) --output $(BUILD)/link_two_$*.c $(BUILD)/link_two_$*.m
	$(CC) $(CFLAGS) -o $(BUILD)/link_two_$* $(BUILD)/link_two_$*.c -lpthread
	timeout $(TIMEOUT) $(BUILD)/link_two_$* > $(BUILD)/link_two_$*.log 2>&1; \
	  status=$$?; tail -n 12 $(BUILD)/link_two_$*.log; \
	  test $$status -eq 0 && grep -q "No error found" $(BUILD)/link_two_$*.log
	touch $@

$(BUILD):
	mkdir -p $@

clean:
	rm -rf $(BUILD)
