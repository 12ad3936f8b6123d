// -----------------------------------------------------------------------------
// selftest.h
// Result table for the model self-tests
// -----------------------------------------------------------------------------
#pragma once

#include <cstdint>
#include <cstdio>
#include <string>

struct Report {
  int passed = 0;
  int failed = 0;

  void check(const std::string& name, bool pass, const std::string& detail) {
    (pass ? passed : failed)++;
    std::printf("%-4s %-60s %s\n", pass ? "ok" : "FAIL", name.c_str(), detail.c_str());
  }
};

int selftest_sdram_checks(Report& report);
int selftest_sdram_bursts(Report& report);
int selftest_sdram_occupancy(Report& report);
int selftest_sdram_traffic(Report& report, uint64_t seed);
int selftest_link(Report& report, uint64_t seed);
int selftest_tiles(Report& report);
int selftest_copy(Report& report);
int selftest_flush(Report& report);
