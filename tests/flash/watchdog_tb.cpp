// -----------------------------------------------------------------------------
// watchdog_tb.cpp
// Verilator driver for config_reload at its own period
// -----------------------------------------------------------------------------
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <string>
#include <vector>

#include "Vconfig_reload.h"
#include "verilated.h"

// Edges are counted from the release of rst_n, the first rising edge after it
// being edge 1. Every event of a run is placed at such an edge.
struct Options {
  uint64_t period = 0;
  uint64_t pulse = 0;
  uint64_t end = 0;
  uint64_t reset_cycles = 4;
  std::vector<uint64_t> confirm_at;
  uint64_t reset_again_at = 0;
};

// Outputs that the specification's rule gives after each edge
struct Expected {
  uint64_t since_release = 0;
  bool stopped = false;
  bool confirmed = false;
  bool pulsed = false;
  uint64_t pulse_left = 0;
  uint64_t pulse_edge = 0;

  void release() {
    since_release = 0;
    stopped = false;
    confirmed = false;
    pulsed = false;
    pulse_left = 0;
  }

  void edge(bool confirm, uint64_t period, uint64_t pulse) {
    since_release++;
    if (pulse_left) pulse_left--;
    if (confirm) {
      confirmed = true;
      stopped = true;
    } else if (!stopped && since_release == period) {
      stopped = true;
      pulsed = true;
      pulse_left = pulse;
      pulse_edge = since_release;
    }
  }
};

static uint64_t number(const char* text) { return std::strtoull(text, nullptr, 0); }

static bool parse(int argc, char** argv, Options& options) {
  for (int i = 1; i < argc; i++) {
    const bool has_value = i + 1 < argc;
    if (!std::strcmp(argv[i], "--period") && has_value) options.period = number(argv[++i]);
    else if (!std::strcmp(argv[i], "--pulse") && has_value) options.pulse = number(argv[++i]);
    else if (!std::strcmp(argv[i], "--end") && has_value) options.end = number(argv[++i]);
    else if (!std::strcmp(argv[i], "--reset-cycles") && has_value) options.reset_cycles = number(argv[++i]);
    else if (!std::strcmp(argv[i], "--confirm-at") && has_value) options.confirm_at.push_back(number(argv[++i]));
    else if (!std::strcmp(argv[i], "--reset-again-at") && has_value) options.reset_again_at = number(argv[++i]);
    else return false;
  }
  return options.period > 1 && options.pulse > 0 && options.end > 0;
}

int main(int argc, char** argv) {
  Options options;
  if (!parse(argc, argv, options)) {
    std::fprintf(stderr, "usage: %s --period N --pulse N --end EDGE [--reset-cycles N] [--confirm-at EDGE ...] "
                         "[--reset-again-at EDGE]\n", argv[0]);
    return 2;
  }

  VerilatedContext context;
  Vconfig_reload dut{&context};
  Expected expected;
  uint64_t errors = 0;
  uint64_t pulses = 0;
  uint64_t first_pulse = 0;
  uint64_t low_edges = 0;
  bool previous_low = false;

  auto fail = [&](uint64_t edge, const char* what, int seen, int wanted) {
    if (errors++ < 10)
      std::printf("FAIL at edge %llu after release: %s is %d, expected %d\n",
                  static_cast<unsigned long long>(edge), what, seen, wanted);
  };

  // Power-up reset
  dut.clk = 0;
  dut.rst_n = 0;
  dut.confirm = 0;
  dut.reload_request = 0;
  dut.eval();
  auto hold_reset = [&](uint64_t cycles) {
    dut.rst_n = 0;
    dut.eval();
    for (uint64_t cycle = 0; cycle < cycles; cycle++) {
      dut.clk = 1;
      dut.eval();
      if (dut.programn_low) fail(0, "programn_low in reset", 1, 0);
      dut.clk = 0;
      dut.eval();
    }
    dut.rst_n = 1;
    dut.eval();
    expected.release();
  };
  hold_reset(options.reset_cycles);

  // Edges after the release
  size_t next_confirm = 0;
  bool reset_done = options.reset_again_at == 0;
  uint64_t edge = 0;
  while (edge < options.end && errors == 0) {
    const uint64_t next = edge + 1;
    const bool confirm = next_confirm < options.confirm_at.size() && options.confirm_at[next_confirm] == next;
    if (confirm) next_confirm++;
    dut.confirm = confirm;

    dut.clk = 1;
    dut.eval();
    edge = next;
    expected.edge(confirm, options.period, options.pulse);

    const bool low = dut.programn_low;
    if (low != (expected.pulse_left > 0)) fail(edge, "programn_low", low, expected.pulse_left > 0);
    if (dut.pulsed != expected.pulsed) fail(edge, "pulsed", dut.pulsed, expected.pulsed);
    if (dut.confirmed != expected.confirmed) fail(edge, "confirmed", dut.confirmed, expected.confirmed);
    if (dut.watchdog_running != !expected.stopped) fail(edge, "watchdog_running", dut.watchdog_running, !expected.stopped);
    if (dut.reload_acknowledge) fail(edge, "reload_acknowledge", 1, 0);
    if (low && !previous_low && pulses++ == 0) first_pulse = edge;
    low_edges += low;
    previous_low = low;

    dut.clk = 0;
    dut.eval();
    dut.confirm = 0;

    // A second reset restarts the count from its own release
    if (!reset_done && edge == options.reset_again_at) {
      reset_done = true;
      std::printf("osc reset again after edge %llu\n", static_cast<unsigned long long>(edge));
      hold_reset(options.reset_cycles);
      edge = 0;
      previous_low = false;
    }
  }

  std::printf("edges after the last release: %llu\n", static_cast<unsigned long long>(edge));
  std::printf("pulses: %llu, first at edge %llu, low for %llu edges\n", static_cast<unsigned long long>(pulses),
              static_cast<unsigned long long>(first_pulse), static_cast<unsigned long long>(low_edges));
  std::printf("watchdog_running %d, confirmed %d, pulsed %d\n", dut.watchdog_running, dut.confirmed, dut.pulsed);
  if (errors == 0 && next_confirm != options.confirm_at.size()) fail(edge, "confirm events left unsent", 1, 0);
  if (errors) {
    std::printf("FAIL: %llu errors\n", static_cast<unsigned long long>(errors));
    return 1;
  }
  std::printf("PASS: 0 errors\n");
  return 0;
}
