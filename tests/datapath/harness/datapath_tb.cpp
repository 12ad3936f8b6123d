// -----------------------------------------------------------------------------
// datapath_tb.cpp
// Generated datapath against euler_evaluate with empty issue slots
// -----------------------------------------------------------------------------
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <random>
#include <string>
#include <vector>

#include "Veuler_datapath.h"
#include "verilated.h"

#include "datapath_map.h"
#include "kernel.h"

// =============================================================================
// Evaluations
// =============================================================================

constexpr uint32_t FROM_PREVIOUS = 0xFFFFFFFF;
constexpr int PHASES = 8;
constexpr int IDLE_SLOTS_AFTER_RESET = 0;

struct Evaluation {
  unsigned gap;
  unsigned disabled;
  unsigned tag;
  std::vector<uint32_t> inputs;
};

struct Expected {
  size_t index;
  unsigned tag;
  unsigned long issue_cycle;
  bool check_result;
  fp26::word outputs[EULER_OUTPUTS];
  unsigned flags;
};

template <typename Wide>
void put_word(Wide& bus, int index, uint32_t value) {
  for (int bit = 0; bit < 26; ++bit) {
    const int position = 26 * index + bit;
    const uint32_t mask = 1u << (position % 32);
    if ((value >> bit) & 1) bus[position / 32] |= mask;
    else bus[position / 32] &= ~mask;
  }
}

template <typename Wide>
uint32_t get_word(const Wide& bus, int index) {
  uint32_t value = 0;
  for (int bit = 0; bit < 26; ++bit) {
    const int position = 26 * index + bit;
    value |= ((bus[position / 32] >> (position % 32)) & 1u) << bit;
  }
  return value;
}

static std::vector<Evaluation> read_evaluations(const char* path) {
  std::vector<Evaluation> list;
  FILE* input = std::fopen(path, "r");
  if (!input) {
    std::perror(path);
    std::exit(2);
  }
  Evaluation entry;
  while (std::fscanf(input, "%u %u %x", &entry.gap, &entry.disabled, &entry.tag) == 3) {
    entry.inputs.assign(EULER_INPUTS, 0);
    for (auto& word : entry.inputs) {
      if (std::fscanf(input, "%x", &word) != 1) {
        std::fprintf(stderr, "%s: evaluation %zu is short\n", path, list.size());
        std::exit(2);
      }
    }
    list.push_back(entry);
  }
  std::fclose(input);
  return list;
}

// =============================================================================
// Main
// =============================================================================

int main(int argc, char** argv) {
  if (argc != 3) {
    std::fprintf(stderr, "usage: %s evaluations seed\n", argv[0]);
    return 2;
  }
  const std::vector<Evaluation> evaluations = read_evaluations(argv[1]);
  std::mt19937 random(std::strtoul(argv[2], nullptr, 0));

  Verilated::commandArgs(argc, argv);
  Veuler_datapath dp;
  dp.clk = 0;
  dp.rst_n = 0;
  dp.en = 1;
  dp.phase = 0;
  dp.issue = 0;
  dp.eval();

  // Inputs settle while clk is low, as a signal launched by the previous edge
  // would. Without that evaluation a latch that is open in the low phase never
  // sees them before the rising edge.
  auto tick = [&]() {
    dp.eval();
    dp.clk = 1;
    dp.eval();
    dp.clk = 0;
    dp.eval();
  };

  // Reset
  for (int cycle = 0; cycle < 4 * PHASES; ++cycle) {
    dp.phase = cycle % PHASES;
    tick();
  }
  dp.rst_n = 1;

  for (int cycle = 0; cycle < IDLE_SLOTS_AFTER_RESET * PHASES; ++cycle) {
    dp.phase = cycle % PHASES;
    tick();
  }

  std::deque<Expected> flux_queue, result_queue;
  fp26::word carry[5] = {0, 0, 0, 0, 0};
  fp26::word previous_y[5] = {0, 0, 0, 0, 0};
  fp26::word previous_z[5] = {0, 0, 0, 0, 0};
  size_t next = 0;
  unsigned gap_left = evaluations.empty() ? 0 : evaluations[0].gap;
  unsigned disabled_left = evaluations.empty() ? 0 : evaluations[0].disabled;
  unsigned long enabled_cycles = 0, disabled_slots = 0;
  bool enabled = true;
  unsigned long cycle = 0, empty_slots = 0, errors = 0, flux_checked = 0, results_checked = 0, flagged = 0;
  unsigned long drain = 0;
  bool issuing = false;

  auto report = [&](const std::string& text) {
    if (errors < 20) std::printf("error %s\n", text.c_str());
    ++errors;
  };

  // FNV-1a over every presented output and its cycle, so that two builds can
  // be compared cycle by cycle and not only against the kernel
  uint64_t digest = 14695981039346656037ull;
  auto fold = [&](uint64_t value) {
    for (int byte = 0; byte < 8; ++byte) {
      digest ^= (value >> (8 * byte)) & 0xFF;
      digest *= 1099511628211ull;
    }
  };
  auto fold_outputs = [&]() {
    if (dp.flux_valid) {
      fold(cycle);
      fold(dp.flux_tag);
      for (int output = 0; output < 15; ++output) fold(get_word(dp.flux, output));
    }
    if (dp.out_valid) {
      fold(cycle | (1ull << 63));
      fold(dp.out_tag);
      fold(dp.flags);
      for (int output = 0; output < 5; ++output) fold(get_word(dp.result, output));
    }
  };

  while (next < evaluations.size() || !flux_queue.empty() || !result_queue.empty()) {
    const unsigned phase = cycle % PHASES;
    dp.phase = phase;

    // Slot start: disable the slot, issue the next evaluation or leave the
    // slot empty. The enable changes only here.
    if (phase == 0) {
      issuing = false;
      enabled = true;
      if (next < evaluations.size() && disabled_left > 0) {
        enabled = false;
        --disabled_left;
        ++disabled_slots;
      } else if (next < evaluations.size() && gap_left == 0) {
        issuing = true;
        const Evaluation& entry = evaluations[next];
        std::vector<fp26::word> inputs(entry.inputs.begin(), entry.inputs.end());
        for (int input = 0; input < EULER_INPUTS; ++input) {
          if (carry_input[input] >= 0) inputs[input] = carry[carry_input[input]];
          if (inputs[input] == FROM_PREVIOUS) {
            const int variable = previous_source[input] % 5;
            inputs[input] = previous_source[input] < 5 ? previous_y[variable] : previous_z[variable];
          }
          const int index = operand_index[input];
          if (index < 0) continue;
          for (int cluster = 0; cluster < DP_CLUSTERS; ++cluster)
            if ((operand_readers[index] >> cluster) & 1) put_word(dp.operands[cluster], index, inputs[input]);
        }

        Expected expected{next, entry.tag, enabled_cycles, true, {}, 0};
        unsigned face_flags = 0, cell_flags = 0;
        euler_evaluate(inputs.data(), expected.outputs, face_flags, cell_flags);
        expected.flags = face_flags | ((entry.tag & 1) ? cell_flags : 0);
        for (int variable = 0; variable < 5; ++variable) {
          carry[variable] = expected.outputs[variable];
          previous_y[variable] = expected.outputs[5 + variable];
          previous_z[variable] = expected.outputs[10 + variable];
        }
        flux_queue.push_back(expected);
        result_queue.push_back(expected);
        dp.issue_tag = entry.tag;
        ++next;
        gap_left = next < evaluations.size() ? evaluations[next].gap : 0;
        disabled_left = next < evaluations.size() ? evaluations[next].disabled : 0;
      } else if (next < evaluations.size()) {
        --gap_left;
        ++empty_slots;
      }
    }

    // Junk on the operand bus and tag outside an issued slot, and in every
    // cycle on the bus copies of clusters that do not read the operand
    for (int cluster = 0; cluster < DP_CLUSTERS; ++cluster)
      for (int index = 0; index < DP_N_IN; ++index)
        if (!issuing || !((operand_readers[index] >> cluster) & 1))
          put_word(dp.operands[cluster], index, random() & 0x3FFFFFF);
    if (!issuing) {
      dp.issue_tag = random() & ((1u << DP_TAG_W) - 1);
    }
    dp.issue = issuing && phase == 0;
    dp.en = enabled;

    tick();
    ++cycle;
    if (enabled) ++enabled_cycles;
    fold_outputs();

    // Outputs after the edge belong to the cycle just started
    if (dp.flux_valid) {
      if (flux_queue.empty()) {
        report("flux_valid with no evaluation outstanding at cycle " + std::to_string(cycle));
      } else {
        const Expected& expected = flux_queue.front();
        if (enabled_cycles - expected.issue_cycle != DP_FLUX_STAGE)
          report("evaluation " + std::to_string(expected.index) + " flux after " +
                 std::to_string(enabled_cycles - expected.issue_cycle) + " enabled cycles");
        if (dp.flux_tag != expected.tag)
          report("evaluation " + std::to_string(expected.index) + " flux tag " + std::to_string(dp.flux_tag));
        for (int output = 0; output < 15; ++output) {
          const uint32_t got = get_word(dp.flux, flux_index[output]);
          if (got != expected.outputs[output]) {
            char text[160];
            std::snprintf(text, sizeof(text), "evaluation %zu %s: expected %07x got %07x", expected.index,
                          euler_output_names[output], expected.outputs[output], got);
            report(text);
          }
        }
        ++flux_checked;
        flux_queue.pop_front();
      }
    }
    if (dp.out_valid) {
      if (result_queue.empty()) {
        report("out_valid with no evaluation outstanding at cycle " + std::to_string(cycle));
      } else {
        const Expected& expected = result_queue.front();
        if (enabled_cycles - expected.issue_cycle != DP_LATENCY)
          report("evaluation " + std::to_string(expected.index) + " result after " +
                 std::to_string(enabled_cycles - expected.issue_cycle) + " enabled cycles");
        if (dp.out_tag != expected.tag)
          report("evaluation " + std::to_string(expected.index) + " result tag " + std::to_string(dp.out_tag));
        if (expected.check_result) {
          for (int output = 0; output < 5; ++output) {
            const uint32_t got = get_word(dp.result, result_index[output]);
            if (got != expected.outputs[15 + output]) {
              char text[160];
              std::snprintf(text, sizeof(text), "evaluation %zu %s: expected %07x got %07x", expected.index,
                            euler_output_names[15 + output], expected.outputs[15 + output], got);
              report(text);
            }
          }
          if (dp.flags != expected.flags)
            report("evaluation " + std::to_string(expected.index) + " flags " + std::to_string(dp.flags) +
                   " expected " + std::to_string(expected.flags));
          ++results_checked;
          if (expected.flags) ++flagged;
        }
        result_queue.pop_front();
      }
    }

    // A lost valid would leave the queues waiting forever
    if (next == evaluations.size() && ++drain > DP_LATENCY + 4 * PHASES) {
      report("outputs missing for " + std::to_string(result_queue.size()) + " evaluations");
      break;
    }
  }

  // No valid may follow the last evaluation
  for (int extra = 0; extra < 4 * PHASES; ++extra) {
    dp.phase = cycle % PHASES;
    dp.issue = 0;
    dp.en = 1;
    tick();
    ++cycle;
    fold_outputs();
    if (dp.flux_valid || dp.out_valid) report("valid after the last evaluation");
  }
  dp.final();

  std::printf("evaluations %zu empty_slots %lu disabled_slots %lu flux_checked %lu results_checked %lu flagged %lu cycles %lu "
              "digest %llu errors %lu\n",
              evaluations.size(), empty_slots, disabled_slots, flux_checked, results_checked, flagged, cycle,
              static_cast<unsigned long long>(digest), errors);
  return errors ? 1 : 0;
}
