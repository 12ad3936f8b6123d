// -----------------------------------------------------------------------------
// tb_datapath.cpp
// Stimulus player for the generated datapath
// -----------------------------------------------------------------------------
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <iostream>
#include <sstream>
#include <string>

#include "Veuler_datapath.h"
#include "verilated.h"

template <typename Wide>
static void load_hex(Wide& words, int count, const std::string& hex) {
  for (int i = 0; i < count; i++) words[i] = 0;
  int word = 0;
  for (int end = static_cast<int>(hex.size()); end > 0 && word < count; end -= 8, word++) {
    int start = end > 8 ? end - 8 : 0;
    words[word] = static_cast<uint32_t>(std::strtoul(hex.substr(start, end - start).c_str(), nullptr, 16));
  }
}

template <typename Wide>
static void print_hex(const Wide& words, int count) {
  for (int i = count - 1; i >= 0; i--) std::printf("%08x", static_cast<unsigned>(words[i]));
}

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  if (argc < 2) {
    std::fprintf(stderr, "usage: tb_datapath stimulus.txt\n");
    return 2;
  }
  std::ifstream stimulus(argv[1]);
  if (!stimulus) {
    std::fprintf(stderr, "cannot open %s\n", argv[1]);
    return 2;
  }

  Veuler_datapath top;
  const int clusters = sizeof(top.operands) / sizeof(top.operands[0]);
  const int operand_words = sizeof(top.operands[0]) / sizeof(top.operands[0][0]);
  const int flux_words = sizeof(top.flux) / sizeof(top.flux[0]);
  const int result_words = sizeof(top.result) / sizeof(top.result[0]);

  // Reset for two slots with the phase already running
  long cycle = 0;
  top.clk = 0;
  top.rst_n = 0;
  top.en = 0;
  top.issue = 0;
  for (; cycle < 16; cycle++) {
    top.phase = cycle % 8;
    top.eval();
    top.clk = 1;
    top.eval();
    top.clk = 0;
  }
  top.rst_n = 1;

  // One line a cycle: en issue tag, then one operand bus in hex per cluster
  std::string line;
  while (std::getline(stimulus, line)) {
    std::istringstream fields(line);
    int en, issue;
    unsigned tag;
    fields >> en >> issue >> std::hex >> tag;
    for (int cluster = 0; cluster < clusters; cluster++) {
      std::string operands;
      if (!(fields >> operands)) {
        std::fprintf(stderr, "cycle %ld has no operand bus for cluster %d\n", cycle, cluster);
        return 2;
      }
      load_hex(top.operands[cluster], operand_words, operands);
    }
    top.phase = cycle % 8;
    top.en = en;
    top.issue = issue;
    top.issue_tag = tag;
    top.eval();

    if (top.flux_valid) {
      std::printf("F %ld %x ", cycle, static_cast<unsigned>(top.flux_tag));
      print_hex(top.flux, flux_words);
      std::printf("\n");
    }
    if (top.out_valid) {
      std::printf("R %ld %x %x ", cycle, static_cast<unsigned>(top.out_tag), static_cast<unsigned>(top.flags));
      print_hex(top.result, result_words);
      std::printf("\n");
    }

    top.clk = 1;
    top.eval();
    top.clk = 0;
    cycle++;
  }
  top.final();
  return 0;
}
