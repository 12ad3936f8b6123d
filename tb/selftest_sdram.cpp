// -----------------------------------------------------------------------------
// selftest_sdram.cpp
// SDRAM model checks, each seen to fail and to pass
// -----------------------------------------------------------------------------
#include <cstdio>
#include <functional>
#include <map>
#include <random>
#include <string>
#include <vector>

#include "sdram_driver.h"
#include "sdram_model.h"
#include "selftest.h"

namespace {

constexpr uint64_t PERIOD = 8000;

SdramPins nop() { return SdramPins(); }

SdramPins cmd(bool ras_n, bool cas_n, bool we_n, uint8_t bank = 0, uint16_t address = 0) {
  SdramPins pins;
  pins.cs_n = false;
  pins.ras_n = ras_n;
  pins.cas_n = cas_n;
  pins.we_n = we_n;
  pins.ba = bank;
  pins.addr = address;
  return pins;
}

SdramPins activate(uint8_t bank, uint16_t row) { return cmd(0, 1, 1, bank, row); }
SdramPins read(uint8_t bank, uint16_t column) { return cmd(1, 0, 1, bank, column); }
SdramPins write(uint8_t bank, uint16_t column, uint32_t data) {
  SdramPins pins = cmd(1, 0, 0, bank, column);
  pins.dq = data;
  pins.dq_oe = true;
  return pins;
}
SdramPins precharge(uint8_t bank) { return cmd(0, 1, 0, bank, 0); }
SdramPins precharge_all() { return cmd(0, 1, 0, 0, 1 << 10); }
SdramPins refresh() { return cmd(0, 0, 1); }
SdramPins mode(uint16_t value) { return cmd(0, 0, 0, 0, value); }

using Script = std::vector<SdramPins>;

void append(Script& script, const SdramPins& pins, int nops_after = 0) {
  script.push_back(pins);
  for (int n = 0; n < nops_after; n++) script.push_back(nop());
}

Script init_script(uint16_t mode_value = 0x030, int wait_cycles = 12600) {
  Script script(wait_cycles, nop());
  append(script, precharge_all(), 2);
  append(script, refresh(), 7);
  append(script, refresh(), 7);
  append(script, mode(mode_value), 1);
  return script;
}

struct ScriptResult {
  std::vector<std::string> errors;
  std::vector<uint32_t> captured;
};

ScriptResult run(const Script& script, const SdramTiming& timing = SdramTiming(), uint64_t period = PERIOD) {
  SdramModel model(timing);
  ScriptResult result;
  uint64_t now = 0;
  for (const auto& pins : script) {
    now += period;
    const SdramModel::Bus sampled = model.bus(now);
    if (sampled.drive && sampled.valid) result.captured.push_back(sampled.value);
    model.clock_edge(now, pins);
  }
  result.errors = model.errors();
  return result;
}

const std::string* mentions(const ScriptResult& result, const std::string& text) {
  for (const auto& line : result.errors)
    if (line.find(text) != std::string::npos) return &line;
  return nullptr;
}

// One planted violation and its legal neighbour
struct Case {
  const char* name;
  const char* expect;
  std::function<Script(bool bad)> script;
  SdramTiming timing;
  uint64_t bad_period = PERIOD;
};

}  // namespace

// -----------------------------------------------------------------------------
// Planted violations
// -----------------------------------------------------------------------------
int selftest_sdram_checks(Report& report) {
  SdramTiming slow_rc;
  slow_rc.t_rc = 80.0;

  std::vector<Case> cases = {
    {"tRCD", "tRCD", [](bool bad) {
       Script s = init_script(); append(s, activate(0, 5), bad ? 1 : 2); append(s, read(0, 0), 8); return s; }, {}},
    {"tRP", "tRP", [](bool bad) {
       Script s = init_script(); append(s, activate(0, 5), 5); append(s, precharge(0), bad ? 1 : 2);
       append(s, activate(0, 6), 8); return s; }, {}},
    {"tRAS", "tRAS", [](bool bad) {
       Script s = init_script(); append(s, activate(1, 5), bad ? 4 : 5); append(s, precharge(1), 4); return s; }, {}},
    {"tRC", "tRC", [](bool bad) {
       Script s = init_script(); append(s, activate(2, 5), 5); append(s, precharge(2), bad ? 2 : 4);
       append(s, activate(2, 7), 8); return s; }, slow_rc},
    {"tRRD", "tRRD", [](bool bad) {
       Script s = init_script(); append(s, activate(0, 5), bad ? 0 : 1); append(s, activate(1, 5), 8); return s; }, {}},
    {"tWR", "tWR", [](bool bad) {
       Script s = init_script(); append(s, activate(3, 9), 2); append(s, write(3, 0, 1));
       append(s, write(3, 1, 2)); append(s, write(3, 2, 3), bad ? 0 : 1); append(s, precharge(3), 4); return s; }, {}},
    {"tMRD", "tMRD", [](bool bad) {
       Script s = init_script(); append(s, mode(0x030), bad ? 0 : 1); append(s, activate(0, 1), 4); return s; }, {}},
    {"tRFC", "tRFC", [](bool bad) {
       Script s = init_script(); append(s, refresh(), bad ? 6 : 7); append(s, activate(0, 1), 4); return s; }, {}},
    {"power-up wait", "power-up wait", [](bool bad) {
       Script s = init_script(); if (bad) s.erase(s.begin(), s.begin() + 200); return s; }, {}},
    {"precharge first", "PRECHARGE ALL", [](bool bad) {
       Script s(12600, nop()); if (!bad) append(s, precharge_all(), 2);
       append(s, refresh(), 7); append(s, refresh(), 7); append(s, mode(0x030), 1); return s; }, {}},
    {"two refreshes", "before initialization", [](bool bad) {
       Script s(12600, nop()); append(s, precharge_all(), 2); append(s, refresh(), 7);
       if (!bad) append(s, refresh(), 7);
       append(s, mode(0x030), 1); append(s, activate(0, 1), 4); return s; }, {}},
    {"CAS latency", "reserved CAS latency", [](bool bad) {
       return init_script(bad ? 0x010 : 0x030); }, {}},
    {"burst length", "reserved burst length", [](bool bad) {
       return init_script(bad ? 0x035 : 0x033); }, {}},
    {"refresh interval", "refresh interval", [](bool bad) {
       Script s = init_script();
       const int interval = bad ? 10000 : 970;
       for (int n = 0; n < (bad ? 2 : 21); n++) append(s, refresh(), interval);
       return s; }, {}},
    {"bus contention", "DQ driven", [](bool bad) {
       Script s = init_script(); append(s, activate(0, 3), 2); append(s, read(0, 0), 0);
       SdramPins mask = nop(); if (!bad) mask.dqm = 0xF;
       append(s, mask); append(s, nop()); append(s, write(0, 1, 7), 5); return s; }, {}},
    {"clock period", "clock period", [](bool bad) {
       Script s = init_script(0x030, bad ? 17000 : 12600); append(s, nop(), 20); return s; }, {}, 6000},
  };

  int failures = 0;
  for (const auto& test : cases) {
    const uint64_t bad_period = test.bad_period;
    const ScriptResult good = run(test.script(false), test.timing);
    const ScriptResult bad = run(test.script(true), test.timing, bad_period);
    const std::string* line = mentions(bad, test.expect);
    const bool caught = line != nullptr;
    const bool clean = good.errors.empty();
    report.check(std::string("sdram check ") + test.name + " flags the planted violation", caught,
                 caught ? *line : "no matching error");
    report.check(std::string("sdram check ") + test.name + " passes the legal sequence", clean,
                 clean ? "" : good.errors.front());
    failures += !caught + !clean;
  }
  return failures;
}

// -----------------------------------------------------------------------------
// Bursts and masks
// -----------------------------------------------------------------------------
int selftest_sdram_bursts(Report& report) {
  // BL=4 sequential from column 2 wraps to 0 and 1
  Script s = init_script(0x032);
  append(s, activate(1, 77), 2);
  append(s, write(1, 4, 0x11111111));
  const uint32_t data[3] = {0x22222222, 0x33333333, 0x44444444};
  const uint8_t masks[3] = {0x0, 0x3, 0x0};
  for (int n = 0; n < 3; n++) {
    SdramPins word = nop();
    word.dq = data[n];
    word.dq_oe = true;
    word.dqm = masks[n];
    append(s, word);
  }
  append(s, nop(), 1);
  append(s, read(1, 6), 8);
  append(s, precharge(1), 4);

  const ScriptResult result = run(s);
  const std::vector<uint32_t> expect = {0x33330000, 0x44444444, 0x11111111, 0x22222222};
  const bool match = result.captured == expect;
  std::string detail;
  for (uint32_t word : result.captured) {
    char text[16];
    std::snprintf(text, sizeof text, "%08x ", word);
    detail += text;
  }
  report.check("sdram BL=4 wrap order and byte mask", match && result.errors.empty(),
               result.errors.empty() ? detail : result.errors.front());
  return !(match && result.errors.empty());
}

// -----------------------------------------------------------------------------
// Occupancy by kind
// -----------------------------------------------------------------------------
// Each script runs after the power-up sequence at BL=1 and CL=3, with the
// counts of every kind worked out by hand from the rule in sdram_model.h.
int selftest_sdram_occupancy(Report& report) {
  struct OccupancyCase {
    const char* name;
    Script script;
    uint64_t expect[SdramModel::KINDS];
  };

  // Row opened for a read, a write one edge after the read word, a read
  // after a long gap, then precharge, refresh and a row opened for a write
  // with seven unclaimed edges between them
  Script mixed;
  append(mixed, activate(0, 5), 2);
  append(mixed, read(0, 0), 4);
  append(mixed, write(0, 1, 0x1234), 10);
  append(mixed, read(0, 1), 3);
  append(mixed, precharge(0), 4);
  append(mixed, refresh(), 12);
  append(mixed, activate(0, 6), 2);
  append(mixed, write(0, 2, 0x5678));

  // Write, read and write again with the bus turned in between
  Script turned;
  append(turned, activate(1, 9), 7);
  append(turned, write(1, 0, 0xA5A5));
  append(turned, read(1, 0), 3);
  append(turned, nop());
  append(turned, write(1, 1, 0x5A5A));

  // Gaps of exactly the turnaround limit and one edge more
  Script limit;
  append(limit, activate(2, 3), 2);
  append(limit, read(2, 0), 8);
  append(limit, write(2, 1, 0x0F0F), 3);
  append(limit, read(2, 1), 3);

  // Read data, write data, activate, precharge, refresh, turnaround, idle
  const std::vector<OccupancyCase> cases = {
    {"row, refresh and long gaps", mixed, {2, 2, 9, 3, 8, 1, 20}},
    {"bus turned both ways", turned, {1, 2, 6, 0, 0, 4, 2}},
    {"gaps at the turnaround limit", limit, {2, 1, 6, 0, 0, 5, 6}},
  };

  int failures = 0;
  for (const auto& test : cases) {
    SdramModel model;
    uint64_t now = 0;
    auto play = [&](const Script& script) {
      for (const auto& pins : script) {
        now += PERIOD;
        model.clock_edge(now, pins);
      }
    };
    play(init_script());
    const SdramModel::Occupancy before = model.occupancy();
    play(test.script);
    const SdramModel::Occupancy counted = model.occupancy() - before;

    bool match = counted.edges == test.script.size() && counted.sum() == counted.edges;
    std::string detail = std::to_string(counted.edges) + " edges:";
    for (int kind = 0; kind < SdramModel::KINDS; kind++) {
      match = match && counted.kind[kind] == test.expect[kind];
      detail += " " + std::to_string(counted.kind[kind]);
    }
    const bool clean = model.errors().empty();
    report.check(std::string("sdram occupancy ") + test.name, match && clean,
                 clean ? detail : model.errors().front());
    failures += !(match && clean);
  }
  return failures;
}

// -----------------------------------------------------------------------------
// Random traffic through the sequencer
// -----------------------------------------------------------------------------
int selftest_sdram_traffic(Report& report, uint64_t seed) {
  SdramModel model;
  DriverTiming timing;
  SdramDriver driver(timing);
  std::mt19937_64 random(seed);
  std::map<uint32_t, uint32_t> shadow;
  uint64_t mismatches = 0, reads = 0, writes = 0;

  auto random_address = [&](uint32_t length) {
    const uint32_t bank = random() % 4, row = random() % 16, column = random() % (512 - length);
    return (bank << 22) | (row << 9) | column;
  };

  uint64_t now = 0;
  SdramPins pins;
  int issued = 0;
  while (issued < 400 || !driver.idle()) {
    now += PERIOD;
    const SdramModel::Bus sampled = model.bus(now);
    model.clock_edge(now, pins);
    pins = driver.tick(sampled);

    if (driver.ready() && driver.idle() && issued < 400) {
      SdramDriver::Request request;
      const uint32_t length = 1 + random() % 24;
      request.address = random_address(length);
      request.write = shadow.empty() || random() % 2;
      if (request.write) {
        for (uint32_t n = 0; n < length; n++) {
          request.data.push_back(static_cast<uint32_t>(random()));
          shadow[request.address + n] = request.data.back();
        }
        writes++;
      } else {
        auto it = shadow.begin();
        std::advance(it, random() % shadow.size());
        request.address = it->first;
        request.length = 1 + random() % 8;
        if ((request.address & 0x1FF) + request.length > 512) request.length = 512 - (request.address & 0x1FF);
        const uint32_t first = request.address;
        request.done = [&, first](const std::vector<uint32_t>& data) {
          for (size_t n = 0; n < data.size(); n++) {
            auto found = shadow.find(first + n);
            const uint32_t expect = found == shadow.end() ? 0 : found->second;
            if (data[n] != expect) mismatches++;
          }
        };
        reads++;
      }
      driver.submit(request);
      issued++;
    }
  }

  char detail[160];
  std::snprintf(detail, sizeof detail, "%llu writes, %llu reads, %llu refreshes, %llu mismatches, %zu timing errors",
                (unsigned long long)writes, (unsigned long long)reads,
                (unsigned long long)model.counters().refreshes, (unsigned long long)mismatches,
                model.error_count());
  const bool pass = mismatches == 0 && model.error_count() == 0 && driver.read_errors() == 0 && reads > 0;
  report.check("sdram random traffic through the sequencer", pass,
               model.errors().empty() ? detail : model.errors().front());
  return !pass;
}
