// -----------------------------------------------------------------------------
// selftest_main.cpp
// Runs the SDRAM, host model and tile geometry self-tests
// -----------------------------------------------------------------------------
#include <cstdlib>
#include <cstring>

#include "selftest.h"

int main(int argc, char** argv) {
  uint64_t seed = 1;
  for (int n = 1; n < argc; n++)
    if (!std::strncmp(argv[n], "--seed=", 7)) seed = std::strtoull(argv[n] + 7, nullptr, 0);

  Report report;
  selftest_sdram_checks(report);
  selftest_sdram_bursts(report);
  selftest_sdram_occupancy(report);
  selftest_sdram_traffic(report, seed);
  selftest_link(report, seed);
  selftest_tiles(report);
  selftest_copy(report);
  selftest_flush(report);
  std::printf("%d passed, %d failed\n", report.passed, report.failed);
  return report.failed ? 1 : 0;
}
