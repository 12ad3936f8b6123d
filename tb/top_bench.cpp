// -----------------------------------------------------------------------------
// top_bench.cpp
// Self-checking top-level testbench against the model's cases
// -----------------------------------------------------------------------------
#include <cstdlib>
#include <cstring>
#include <map>

#include "top_bench.h"

// =============================================================================
// PLL lock control
// =============================================================================
namespace {
int pll_hold = 0;
}

extern "C" int tb_pll_hold() { return pll_hold; }

void set_pll_hold(int hold) { pll_hold = hold; }

// =============================================================================
// Scenario table
// =============================================================================
namespace {
std::map<std::string, Scenario>& scenarios() {
  static std::map<std::string, Scenario> table;
  return table;
}
}  // namespace

ScenarioEntry::ScenarioEntry(const char* name, Scenario run) { scenarios()[name] = run; }

Scenario find_scenario(const std::string& name) {
  const auto found = scenarios().find(name);
  return found == scenarios().end() ? nullptr : found->second;
}

std::string Bench::option(const std::string& name, const std::string& fallback) {
  const std::string prefix = "--" + name + "=";
  options_read_.push_back(name);
  for (const auto& arg : options_.extra)
    if (arg.rfind(prefix, 0) == 0) return arg.substr(prefix.size());
  return fallback;
}

bool Bench::flag(const std::string& name) {
  options_read_.push_back(name);
  return std::find(options_.extra.begin(), options_.extra.end(), "--" + name) != options_.extra.end();
}

namespace {

void usage() {
  std::printf(
      "usage: top_bench <case-dir> [--seed=N] [--sweeps=N] [--faults=RATE] [--no-gaps] [--clock-stops=RATE] [--no-wander]\n"
      "                 [--no-backpressure] [--no-contention] [--no-readback] [--cable-pull=US]\n"
      "                 [--cable-stall] [--short-stop=US] [--clock-stop-only] [--load-pull=US] [--cut-write] [--early-bufsel] [--pll-drop=US] [--core-reset=US]\n"
      "                 [--load-reset=US] [--reset-before-start] [--plant-wrong-cell[=N]] [--limit-ms=MS]\n"
      "                 [--link-only] [--chunk=WORDS] [--cable-pull-tile=N] [--protect-probe] [--txe-pulses]\n"
      "                 [--plant-rx=swap|drop]\n"
      "                 [--vcd=FILE --vcd-from=US --vcd-to=US]\n"
      "                 [--scenario=NAME [scenario options]]\n");
}

Options parse(int argc, char** argv) {
  Options options;
  for (int n = 1; n < argc; n++) {
    const std::string arg = argv[n];
    auto value = [&](const char* prefix) { return arg.substr(std::strlen(prefix)); };
    if (arg.rfind("--seed=", 0) == 0) options.seed = std::stoull(value("--seed="));
    else if (arg.rfind("--sweeps=", 0) == 0) options.sweeps = std::stoi(value("--sweeps="));
    else if (arg.rfind("--faults=", 0) == 0) options.fault_rate = std::stod(value("--faults="));
    else if (arg == "--no-gaps") options.gaps = false;
    else if (arg.rfind("--clock-stops=", 0) == 0) options.clock_stops = std::stod(value("--clock-stops="));
    else if (arg == "--no-wander") options.wander = false;
    else if (arg == "--no-backpressure") options.backpressure = false;
    else if (arg == "--no-contention") options.contention = false;
    else if (arg == "--no-readback") options.readback = false;
    else if (arg.rfind("--cable-pull=", 0) == 0) options.cable_pull_us = std::stod(value("--cable-pull="));
    else if (arg.rfind("--short-stop=", 0) == 0) options.short_stop_us = std::stod(value("--short-stop="));
    else if (arg == "--cable-stall") options.cable_stall = true;
    else if (arg == "--clock-stop-only") options.clock_only = true;
    else if (arg.rfind("--load-pull=", 0) == 0) options.load_pull_us = std::stod(value("--load-pull="));
    else if (arg.rfind("--pll-drop=", 0) == 0) options.pll_drop_us = std::stod(value("--pll-drop="));
    else if (arg.rfind("--core-reset=", 0) == 0) options.core_reset_us = std::stod(value("--core-reset="));
    else if (arg.rfind("--load-reset=", 0) == 0) options.load_reset_us = std::stod(value("--load-reset="));
    else if (arg == "--reset-before-start") options.reset_before_start = true;
    else if (arg == "--plant-wrong-cell") options.plant_sweep = 1;
    else if (arg.rfind("--plant-wrong-cell=", 0) == 0) options.plant_sweep = std::stoi(value("--plant-wrong-cell="));
    else if (arg.rfind("--limit-ms=", 0) == 0) options.limit_ms = std::stod(value("--limit-ms="));
    else if (arg == "--link-only") options.link_only = true;
    else if (arg == "--early-bufsel") options.early_bufsel = true;
    else if (arg == "--cut-write") options.cut_write = true;
    else if (arg.rfind("--cable-pull-tile=", 0) == 0) options.cable_pull_tile = std::stoi(value("--cable-pull-tile="));
    else if (arg == "--protect-probe") options.protect_probe = true;
    else if (arg.rfind("--chunk=", 0) == 0) options.chunk = std::stoi(value("--chunk="));
    else if (arg == "--txe-pulses") {
      options.txe_pulses = true;
      options.backpressure = false;
    }
    else if (arg.rfind("--plant-rx=", 0) == 0) options.plant_rx = value("--plant-rx=");
    else if (arg.rfind("--vcd=", 0) == 0) options.vcd = value("--vcd=");
    else if (arg.rfind("--vcd-from=", 0) == 0) options.vcd_from_us = std::stod(value("--vcd-from="));
    else if (arg.rfind("--vcd-to=", 0) == 0) options.vcd_to_us = std::stod(value("--vcd-to="));
    else if (arg.rfind("--scenario=", 0) == 0) options.scenario = value("--scenario=");
    else if (arg.rfind("+", 0) == 0) continue;
    else if (arg.rfind("--", 0) == 0) options.extra.push_back(arg);
    else options.case_dir = arg;
  }
  if (options.case_dir.empty()) throw std::runtime_error("no case folder given");
  if (options.chunk < 1 || options.chunk > hostlink::MAX_LENGTH) throw std::runtime_error("--chunk takes 1 to 1024");
  if (!options.plant_rx.empty() && options.plant_rx != "swap" && options.plant_rx != "drop")
    throw std::runtime_error("--plant-rx takes swap or drop");
  if (options.scenario.empty() && !options.extra.empty()) throw std::runtime_error("unknown option " + options.extra[0]);
  return options;
}

}  // namespace

bool (*bridge_reset_probe)(Bench&) = nullptr;
bool (*link_reset_probe)(Bench&) = nullptr;

HostModel::Config host_config(const Options& options) {
  HostModel::Config config;
  config.seed = options.seed;
  if (!options.gaps) config.rx_gap = config.tx_gap = 0;
  if (!options.wander) config.wander = 0;
  // Every bridge clock stop that the bridge PLL's lock detector sees resets
  // the bridge side for 1 ms, so random stops are asked for by rate.
  config.stop_rate = options.clock_stops;
  return config;
}

// =============================================================================
// SDRAM ready and load
// =============================================================================
// Registers answer once the bridge has left its reset
bool Bench::link_up() {
  uint32_t id = 0;
  for (int attempt = 0; attempt < 3 && id != hostlink::ID_VALUE; attempt++) id = read_reg(hostlink::ID);
  if (id != hostlink::ID_VALUE) {
    fail("ID register reads wrong");
    return false;
  }
  return true;
}

bool Bench::wait_ready() {
  // Registers answer before the SDRAM finishes its power-up
  if (!link_up()) return false;

  // The host confirms the image once it has read the version
  const uint32_t version = read_reg(hostlink::VERSION);
  if (version != 0x00010001) fail("VERSION reads " + std::to_string(version));
#ifdef TB_REAL_TOP
  session_.write_register(0x2B, 1);
#endif
  for (int polls = 0; polls < 100; polls++) {
    if (read_reg(hostlink::STATUS) & hostlink::SDRAM_READY) return true;
    wait_time(10 * US);
  }
  fail("SDRAM_READY never set");
  return false;
}

bool Bench::load() {
  // One header fault and one payload fault in every run, the rest at random
  if (options_.fault_rate > 0 && options_.load_pull_us < 0 && options_.load_reset_us < 0) {
    static const hostlink::Fault header[] = {hostlink::Fault::HEADER, hostlink::Fault::LENGTH,
                                             hostlink::Fault::ADDRESS, hostlink::Fault::HEADER_CRC};
    static const hostlink::Fault payload[] = {hostlink::Fault::PAYLOAD, hostlink::Fault::PAYLOAD_CRC};
    const uint32_t count = std::min<size_t>(64, case_.levels.size());
    const std::vector<uint32_t> words(case_.levels.begin(), case_.levels.begin() + count);
    session_.inject(header[options_.seed % 4], case_.levels_base, words);
    session_.inject(payload[options_.seed % 2], case_.levels_base, words);
  }
  session_.set_fault_rate(options_.fault_rate);
  if (options_.load_pull_us >= 0) {
    load_pull_at_ = now_ + uint64_t(options_.load_pull_us * US);
    load_pulled_ = true;
    session_.set_timeout(1500 * US);
    session_.set_fault_rate(0);
  }
  if (options_.load_reset_us >= 0) {
    load_reset_at_ = now_ + uint64_t(options_.load_reset_us * US);
    options_.load_reset_us = -1;
    core_reset_ = true;
    session_.set_timeout(1500 * US);
    session_.set_fault_rate(0);
  }
  const uint32_t buffer = case_.buffers[case_.initial_buffer];
  bool good = session_.write_memory(case_.columns_base, case_.columns) &&
              session_.write_memory(case_.levels_base, case_.levels) &&
              session_.write_memory(buffer, case_.initial);
  session_.set_fault_rate(0);
  session_.set_timeout(400 * US);
  options_.load_pull_us = -1;

  // The images must sit in SDRAM exactly
  uint64_t wrong = 0;
  auto check = [&](uint32_t base, const std::vector<uint32_t>& words) {
    for (size_t n = 0; n < words.size(); n++) wrong += sdram_.peek(base + n) != words[n];
  };
  check(case_.columns_base, case_.columns);
  check(case_.levels_base, case_.levels);
  check(buffer, case_.initial);
  if (wrong) fail(std::to_string(wrong) + " loaded words differ in SDRAM");
  note("loaded %zu words with %llu NACKs and %llu resends", case_.columns.size() + case_.levels.size() +
       case_.initial.size(), (unsigned long long)session_.counters().nacks,
       (unsigned long long)session_.counters().resends);
  return good && wrong == 0;
}

// =============================================================================
// Shell of the next sweep's input
// =============================================================================
bool Bench::write_shell(const CaseSweep& sweep, const std::vector<uint32_t>& state) {
  // Runs of pairs that hold shell cells only, merged where they touch
  const uint32_t row_words = 9u * case_.nx / 2;
  std::vector<std::pair<uint32_t, uint32_t>> runs;
  auto add = [&](uint32_t offset, uint32_t length) {
    if (!runs.empty() && runs.back().first + runs.back().second == offset) runs.back().second += length;
    else runs.push_back({offset, length});
  };
  for (int k = 0; k < case_.nz; k++)
    for (int j = 0; j < case_.ny; j++) {
      const uint32_t row = case_.pair_offset(0, j, k);
      if (k < 2 || k > case_.nz - 3 || j < 2 || j > case_.ny - 3) {
        add(row, row_words);
      } else {
        add(row, 9);
        add(row + row_words - 9, 9);
      }
    }

  const uint32_t base = case_.buffers[sweep.input];
  uint64_t words = 0;
  for (const auto& run : runs) {
    std::vector<uint32_t> data(state.begin() + run.first, state.begin() + run.first + run.second);
    if (!session_.write_memory(base + run.first, data)) return false;
    words += run.second;
  }
  note("wrote the shell of sweep %d's input, %llu words in %zu runs", sweep.number, (unsigned long long)words,
       runs.size());

  // The whole input image, device interior and host shell, is the model's
  uint64_t wrong = 0;
  for (size_t n = 0; n < state.size(); n++) wrong += sdram_.peek(base + n) != state[n];
  if (wrong) fail("input of sweep " + std::to_string(sweep.number) + " differs from the model's state in " +
                  std::to_string(wrong) + " words");
  return true;
}

// =============================================================================
// Sweep
// =============================================================================
bool Bench::run_sweep(const CaseSweep& sweep) {
  const std::vector<uint32_t> parameters = {uint32_t(case_.nx), uint32_t(case_.ny), uint32_t(case_.nz),
                                            sweep.buf_sel, sweep.rk_a, sweep.rk_b, sweep.rk_c,
                                            uint32_t(sweep.number & 0xFF)};
  if (!session_.write_registers(hostlink::NX, parameters)) return false;
  std::vector<uint32_t> readback;
  session_.read_registers(hostlink::NX, parameters.size(), readback);
  if (readback != parameters) fail("sweep parameters read back differently");
#ifdef TB_REAL_TOP
  if (options_.reset_before_start && sweep.number == 1) {
    // Parameter registers must come through a core reset unchanged
    note("user reset pressed for 10 us before START");
    core_reset_ = true;
    top_->user_reset_n = 0;
    wait_time(10 * US);
    top_->user_reset_n = 1;
    session_.set_timeout(1500 * US);
    session_.read_registers(hostlink::NX, parameters.size(), readback);
    session_.set_timeout(400 * US);
    if (readback != parameters) fail("sweep parameters changed across a core reset");
  }
#endif

  clear_incomplete();
  session_.write_register(hostlink::CTRL, hostlink::CLEAR_FLAGS);
  session_.write_register(hostlink::CTRL, hostlink::START);
  const uint64_t started = now_;
  sweep_running_ = true;
  stall_next_ = now_ + 5 * US;

  const uint32_t tiles = read_reg(hostlink::TILES);
  if (tiles != uint32_t(case_.tiles)) fail("TILES reads " + std::to_string(tiles) + ", case has " +
                                           std::to_string(case_.tiles));
  if (read_reg(hostlink::STATUS) & hostlink::REFUSED) {
    fail("START refused");
    sweep_running_ = false;
    return false;
  }
  if (options_.protect_probe && sweep.number == 1) protect_probe(sweep);

  const bool done = wait_done(sweep);
  sweep_running_ = false;
  host_.hold_tx(false);
  stall_on_ = false;
  if (!done) return false;
  await_event(sweep);

  // Rates and empty issue slots
  const uint32_t cycles = read_reg(hostlink::SWEEP_CYCLES);
  const uint32_t busy = read_reg(hostlink::DP_BUSY);
  const uint32_t sdram_busy = read_reg(hostlink::SDRAM_BUSY);
  const uint32_t slots = cycles / 8;
  empty_slots_ += slots > busy ? slots - busy : 0;
  issue_slots_ += slots;
  note("sweep %d done in %.1f us: %u core cycles, %u evaluations, %u empty slots, SDRAM_BUSY %u",
       sweep.number, (now_ - started) / 1e6, cycles, busy, slots > busy ? slots - busy : 0, sdram_busy);
  const double rate = cycles ? case_.interior_cells() / (cycles / 50e6) / 1e6 : 0;
  char line[160];
  std::snprintf(line, sizeof line, "sweep %d rate: %.3f million interior cells a second (%ld cells in %u core cycles)",
                sweep.number, rate, case_.interior_cells(), cycles);
  rates_.push_back(line);

  const uint32_t flags = read_reg(hostlink::FP_FLAGS);
  if ((flags & 7) != sweep.fp_flags) {
    char text[96];
    std::snprintf(text, sizeof text, "sweep %d FP_FLAGS 0x%x, model 0x%x", sweep.number, flags & 7, sweep.fp_flags);
    fail(text);
  }
  return true;
}

bool Bench::wait_done(const CaseSweep& sweep) {
  const uint64_t started = now_;
  uint32_t status = 0;
  for (;;) {
    // Planted disturbances
    if (options_.cable_pull_us >= 0 && !cable_pulled_ && now_ - started >= uint64_t(options_.cable_pull_us * US)) {
      cable_pulled_ = true;
      if (options_.cable_stall) {
        // Copy-out queues fill behind a host that takes nothing, then the cable goes
        host_.hold_tx(true);
        wait_time(30 * US);
      }
      cable_pull(1200 * US);
      return resume_after_pull(sweep);
    }
    if (options_.pll_drop_us >= 0 && !pll_dropped_ && now_ - started >= uint64_t(options_.pll_drop_us * US)) {
      pll_dropped_ = true;
      return false;
    }
#ifdef TB_REAL_TOP
    if (options_.short_stop_us >= 0 && !short_stopped_ && now_ - started >= uint64_t(options_.short_stop_us * US)) {
      // The bridge PLL loses lock, and the bridge side stays in reset until
      // the clock has run in lock for 1 ms
      short_stopped_ = true;
      note("bridge clock stopped for 500 ns, cable in");
      host_.stop_clock(now_, 500 * US / 1000);
      if (!bridge_reset_probe) {
        fail("--short-stop needs the bridge reset probe, which this build lacks");
        return false;
      }
      bool reset_seen = false;
      for (int step = 0; step < 100 && !reset_seen; step++) {
        wait_time(US);
        reset_seen = bridge_reset_probe(*this);
      }
      if (!reset_seen) fail("bridge side not reset within 100 us of a 500 ns bridge clock stop");
      session_.set_timeout(1500 * US);
      const bool resumed = resume_after_pull(sweep);
      session_.set_timeout(400 * US);
      return resumed;
    }
    if (options_.core_reset_us >= 0 && !core_reset_ && now_ - started >= uint64_t(options_.core_reset_us * US)) {
      // The button holds the core in reset for 65,536 oscillator cycles
      // after release, so requests are lost for about 2.6 ms and sent again
      core_reset_ = true;
      note("user reset pressed for 10 us");
      top_->user_reset_n = 0;
      wait_time(10 * US);
      top_->user_reset_n = 1;
      session_.set_timeout(1500 * US);
      const bool resumed = resume_after_pull(sweep);
      session_.set_timeout(400 * US);
      return resumed;
    }
#endif

    status = read_reg(hostlink::STATUS);
    if (options_.cable_pull_tile >= 0 && !cable_pulled_) {
      if (status & hostlink::DONE) {
        fail("sweep done before DONE_TILES reached " + std::to_string(options_.cable_pull_tile));
        return true;
      }
      const uint32_t done_tiles = read_reg(hostlink::DONE_TILES);
      if (done_tiles >= uint32_t(options_.cable_pull_tile)) {
        cable_pulled_ = true;
        note("DONE_TILES %u, pulling the cable", done_tiles);
        cable_pull(1200 * US);
        return resume_after_pull(sweep);
      }
    }
    if (status & hostlink::DONE) return true;
    if (status & hostlink::PAUSED) {
      fail("sweep paused without a cable pull");
      return false;
    }
    if (now_ > limit_) {
      fail("sweep did not finish in the time limit");
      return false;
    }
    if (options_.contention) contention_read();
    wait_time(5 * US);
  }
}

// Host reads of coordinate records during a sweep contend for the SDRAM
void Bench::contention_read() {
  std::vector<uint32_t> words;
  const uint32_t count = std::min<size_t>(64, case_.columns.size());
  const uint32_t offset = host_.random()() % (case_.columns.size() - count + 1);
  if (!session_.read_memory(case_.columns_base + offset, count, words)) return;
  contention_reads_++;
  for (uint32_t n = 0; n < count; n++)
    if (words[n] != case_.columns[offset + n]) {
      fail("column record read during a sweep differs");
      return;
    }
}

// MEM_WR probes while the sweep is busy. The coordinate regions from
// 0xA20000 to 0xB54FFF are refused with WR_NACK 2 and keep their words,
// while the free region above them and a buffer that no latched role names
// take the write.
void Bench::protect_probe(const CaseSweep& sweep) {
  struct Probe {
    std::string name;
    uint32_t address, length;
    bool refused;
  };
  const uint32_t upper = std::max<uint32_t>(case_.columns_base + 0x18000,
                                            case_.columns_base + 8u * uint32_t((case_.ny - 4) * case_.nx + case_.nx / 2));
  std::vector<Probe> probes = {
      {"level records", case_.levels_base, 16, true},
      {"column records above 0xA39000", upper, 8, true},
      {"last column words", 0xB54FF0, 16, true},
      {"write across 0xB54FFF", 0xB54FFF, 2, true},
      {"first free words", 0xB55000, 16, false},
  };
  for (int buffer = 0; buffer < 3; buffer++)
    if (buffer != sweep.input && buffer != sweep.start_of_step && buffer != sweep.output)
      probes.push_back({"last words of buffer " + std::to_string(buffer), case_.buffers[buffer] + 0x35FFF0, 16, false});

  if (!(read_reg(hostlink::STATUS) & hostlink::BUSY)) {
    fail("sweep not busy at the first protection probe");
    return;
  }
  for (const Probe& probe : probes) {
    std::vector<uint32_t> words(probe.length), before(probe.length);
    for (uint32_t n = 0; n < probe.length; n++) {
      before[n] = sdram_.peek(probe.address + n);
      words[n] = ~before[n] ^ uint32_t(host_.random()() & 0xFF);
    }
    Packet answer;
    if (!session_.write_once(probe.address, words, answer)) {
      fail("MEM_WR probe of the " + probe.name + " not answered");
      continue;
    }
    uint32_t changed = 0, stored = 0;
    for (uint32_t n = 0; n < probe.length; n++) {
      changed += sdram_.peek(probe.address + n) != before[n];
      stored += sdram_.peek(probe.address + n) == words[n];
    }
    const bool nack = answer.opcode == hostlink::WR_NACK && answer.info == 2;
    const bool ack = answer.opcode == hostlink::WR_ACK;
    note("MEM_WR of %u words at 0x%06x (%s) during the sweep: %s, %u words changed", probe.length, probe.address,
         probe.name.c_str(), nack ? "WR_NACK 2" : ack ? "WR_ACK" : "other answer", changed);
    if (probe.refused && (!nack || changed))
      fail("MEM_WR of the " + probe.name + " during a sweep not refused with WR_NACK 2 and nothing written");
    if (!probe.refused && (!ack || stored != probe.length))
      fail("MEM_WR of the " + probe.name + " during a sweep not stored and acknowledged");
  }

  // Every probe fell inside the sweep, and a refusal leaves no WINC
  const uint32_t status = read_reg(hostlink::STATUS);
  if (!(status & hostlink::BUSY)) fail("sweep ended before the last protection probe was answered");
  if (status & hostlink::WINC) fail("WR_NACK 2 left WINC set");
  results_.push_back("protection: " + std::to_string(probes.size()) + " MEM_WR probes during sweep " +
                     std::to_string(sweep.number));
}

// =============================================================================
// Cable pull and resume
// =============================================================================
void Bench::cable_pull(uint64_t duration) {
  // The bridge clock stops in both cases, and the cable stays in with
  // --clock-stop-only
  note("%s for %.0f us", options_.clock_only ? "bridge clock stopped" : "cable pulled", duration / 1e6);
  host_.set_cable(options_.clock_only);
  pulled_at_ = now_;
  host_.stop_clock(now_, duration);
  host_.drop_pending();
  wait_time(duration);
  host_.set_cable(true);
  host_.hold_tx(false);
  restart_at_ = now_;
  note("cable back");

  // The bridge stays in reset until its clock has run steadily, so the first
  // requests may go unanswered and are sent again by the session.
  session_.set_timeout(100 * US);
  uint32_t id = 0;
  for (int attempt = 0; attempt < 40 && id != hostlink::ID_VALUE; attempt++) {
    host_.drop_pending();
    if (!session_.read_register(hostlink::ID, id)) id = 0;
  }
  session_.set_timeout(400 * US);
  if (id != hostlink::ID_VALUE) fail("link did not come back after the cable pull");
}

bool Bench::resume_after_pull(const CaseSweep& sweep) {
  // The sweep finishes its tile and pauses if copy-out was cut
  uint32_t status = 0;
  for (int polls = 0; polls < 400; polls++) {
    status = read_reg(hostlink::STATUS);
    if (status & (hostlink::PAUSED | hostlink::DONE)) break;
    wait_time(5 * US);
  }
  const uint32_t done_tiles = read_reg(hostlink::DONE_TILES);
  const uint32_t cut_tile = read_reg(hostlink::CUT_TILE);
  note("after the pull: STATUS 0x%x, DONE_TILES %u, CUT_TILE 0x%x", status, done_tiles, cut_tile);
  if (!(status & (hostlink::PAUSED | hostlink::DONE))) {
    fail("sweep neither paused nor done after the cable pull");
    return false;
  }
  if (cut_tile != 0xFFFF && cut_tile > done_tiles) fail("CUT_TILE beyond DONE_TILES");

  // Resume at the first tile not received completely, or at DONE_TILES if
  // that is lower
  uint32_t resume = done_tiles;
  for (int tile = 0; tile < case_.tiles && uint32_t(tile) < done_tiles; tile++)
    if (!tile_received(sweep, tile)) {
      resume = tile;
      break;
    }
  if (status & hostlink::DONE && resume >= uint32_t(case_.tiles)) return true;
  if (options_.early_bufsel) {
    // Written roles and sequence must not reach the resumed tiles
    session_.write_register(hostlink::BUF_SEL, 0x12);
    session_.write_register(hostlink::SWEEP_SEQ, 0x77);
    note("wrote BUF_SEL 0x12 and SWEEP_SEQ 0x77 before the resume");
  }
  options_.cable_pull_tile = -1;
  session_.write_register(hostlink::RESUME_TILE, resume);
  session_.allow_repeat();
  session_.write_register(hostlink::CTRL, hostlink::RESUME);
  note("resumed at tile %u", resume);
  if (read_reg(hostlink::STATUS) & hostlink::REFUSED) {
    fail("RESUME refused");
    return false;
  }
  options_.cable_pull_us = -1;
  return wait_done(sweep);
}

bool Bench::tile_received(const CaseSweep& sweep, int tile) {
  for (int k = 2; k <= case_.nz - 3; k++)
    for (int j = 2; j <= case_.ny - 3; j++)
      for (int i = 2; i <= case_.nx - 3; i++)
        if (case_.tile_of(i, j) == tile &&
            !session_.copies().count(HostSession::cell_key(sweep.number & 0xFF, i, j, k)))
          return false;
  return true;
}

// A MEM_WR cut off by a cable pull halfway through its payload must set
// WINC over its whole range, change nothing outside it, and get no answer.
// The host then clears WINC and writes again.
void Bench::cut_write() {
  const uint32_t base = case_.buffers[case_.initial_buffer];
  const uint32_t length = std::min<size_t>(256, case_.initial.size());
  const std::vector<uint32_t> words(case_.initial.begin(), case_.initial.begin() + length);
  const auto before = session_.snapshot();

  session_.send_truncated(base, words, 4 + length / 2);
  wait_time(30 * US);
  cable_pull(1200 * US);

  const uint32_t status = read_reg(hostlink::STATUS);
  const uint32_t low = read_reg(hostlink::WINC_LO), high = read_reg(hostlink::WINC_HI);
  note("cut write of %u words at 0x%06x: STATUS 0x%x, WINC 0x%06x..0x%06x", length, base, status, low, high);
  if (!(status & hostlink::WINC) || low != base || high != base + length - 1)
    fail("write cut by a cable pull did not set WINC over its range");

  const auto after = session_.snapshot();
  uint64_t outside = 0;
  for (const auto& entry : after) {
    if (entry.first >= base && entry.first < base + length) continue;
    auto found = before.find(entry.first);
    outside += found == before.end() || found->second != entry.second;
  }
  if (outside) fail(std::to_string(outside) + " SDRAM words outside the cut write changed");

  session_.write_register(hostlink::CTRL, hostlink::CLEAR_WINC);
  if (read_reg(hostlink::STATUS) & hostlink::WINC) fail("CLEAR_WINC left WINC set");
  session_.write_memory(base, words);
  for (uint32_t n = 0; n < length; n++)
    if (sdram_.peek(base + n) != words[n]) {
      fail("rewrite after the cut write did not land");
      break;
    }
}

// A write cut off by a link loss leaves WINC, which blocks START
bool Bench::clear_incomplete() {
  const uint32_t status = read_reg(hostlink::STATUS);
  if (!(status & hostlink::WINC)) return true;
  const uint32_t low = read_reg(hostlink::WINC_LO), high = read_reg(hostlink::WINC_HI);
  note("WINC set over 0x%06x..0x%06x, cleared", low, high);
  if (low > high) fail("WINC_LO above WINC_HI");

  // Only a write that went unanswered can have been cut
  bool covered = false;
  for (const auto& lost : session_.lost_writes()) covered = covered || (low >= lost.first && high <= lost.second);
  if (!covered) fail("WINC range matches no write that was lost");
  return session_.write_register(hostlink::CTRL, hostlink::CLEAR_WINC);
}

// Every DONE or PAUSED sends an EVENT
bool Bench::await_event(const CaseSweep& sweep) {
  const bool seen = run([&] {
    session_.poll();
    for (uint32_t status : session_.events())
      if ((status & hostlink::DONE) && ((status >> 8) & 0xFF) == uint32_t(sweep.number & 0xFF)) return true;
    return false;
  }, 200 * US);
  if (!seen) fail("no EVENT with DONE for sweep " + std::to_string(sweep.number));
  return seen;
}

// =============================================================================
// Comparison
// =============================================================================
void Bench::compare(const CaseSweep& sweep, bool readback) {
  const uint32_t base = case_.buffers[sweep.output];
  std::vector<uint32_t> expect = sweep.result;
  if (options_.plant_sweep == sweep.number) {
    const uint32_t pair = case_.pair_offset(2, 2, 2);
    expect[pair] ^= 1;
    planted_ = true;
    note("planted a wrong expected word for cell (2,2,2) of sweep %d", sweep.number);
  }

  // SDRAM contents through the host link, interior rows only
  std::vector<uint32_t> device;
  const uint32_t first = case_.pair_offset(0, 2, 2);
  const uint32_t last = case_.pair_offset(0, case_.ny - 3, case_.nz - 3) + 9u * case_.nx / 2;
  if (readback && !session_.read_memory(base + first, last - first, device)) fail("readback failed");

  uint64_t sdram_wrong = 0, link_wrong = 0, copy_wrong = 0, copy_missing = 0, cells = 0;
  for (int k = 2; k <= case_.nz - 3; k++)
    for (int j = 2; j <= case_.ny - 3; j++)
      for (int i = 2; i <= case_.nx - 3; i++) {
        cells++;
        const uint32_t pair = case_.pair_offset(i, j, k);
        const auto wanted = CaseData::cell(&expect[pair], i & 1);
        uint32_t words[9];
        for (int w = 0; w < 9; w++) words[w] = sdram_.peek(base + pair + w);
        const auto stored = CaseData::cell(words, i & 1);
        char where[96];
        std::snprintf(where, sizeof where, "sweep %d cell (%d,%d,%d)", sweep.number, i, j, k);
        if (stored != wanted) {
          if (sdram_wrong++ < 5) {
            char text[200];
            std::snprintf(text, sizeof text, "%s in SDRAM: %07x %07x %07x %07x %07x, model %07x %07x %07x %07x %07x",
                          where, stored[0], stored[1], stored[2], stored[3], stored[4], wanted[0], wanted[1],
                          wanted[2], wanted[3], wanted[4]);
            fail(text);
          }
        }
        if (readback && device.size() == last - first) {
          const auto linked = CaseData::cell(&device[pair - first], i & 1);
          if (linked != wanted && link_wrong++ < 5) fail(std::string(where) + " differs in the MEM_RD readback");
        }
        auto copied = session_.copies().find(HostSession::cell_key(sweep.number & 0xFF, i, j, k));
        if (copied == session_.copies().end()) {
          if (copy_missing++ < 5) fail(std::string(where) + " missing from the COPY stream");
        } else if (copied->second.value != wanted) {
          if (copy_wrong++ < 5) fail(std::string(where) + " differs in the COPY stream");
        } else if (copied->second.tile != uint32_t(case_.tile_of(i, j))) {
          if (copy_wrong++ < 5) fail(std::string(where) + " carries the wrong tile in its COPY packet");
        }
      }

  // Each row header names the first interior cell of a row of its own tile,
  // and the row holds the tile's interior width
  uint64_t rows = 0, rows_wrong = 0;
  uint32_t largest_i = 0, largest_j = 0;
  for (const CopyRow& row : session_.copy_rows()) {
    if (row.sequence != uint32_t(sweep.number & 0xFF)) continue;
    rows++;
    largest_i = std::max(largest_i, row.i);
    largest_j = std::max(largest_j, row.j);
    const int across = case_.tiles_across();
    const int tx = int(row.tile) % across, ty = int(row.tile) / across;
    const bool fits = int(row.tile) < case_.tiles && int(row.i) == case_.tile_x0(tx) + 2 &&
                      int(row.cells) == case_.tile_width(tx) - 4 && int(row.j) >= case_.tile_y0(ty) + 2 &&
                      int(row.j) <= case_.tile_y0(ty) + case_.tile_height(ty) - 3 && row.k >= 2 &&
                      int(row.k) <= case_.nz - 3;
    if (!fits && rows_wrong++ < 5) {
      char text[160];
      std::snprintf(text, sizeof text, "sweep %d COPY row of tile %u with header k %u, j %u, i %u and %u cells",
                    sweep.number, row.tile, row.k, row.j, row.i, row.cells);
      fail(text);
    }
  }
  if (rows_wrong > 5) fail(std::to_string(rows_wrong) + " COPY rows placed outside their tile in all");

  // Nothing outside the interior may be copied out
  uint64_t stray = 0;
  for (const auto& entry : session_.copies()) {
    const uint64_t key = entry.first;
    if ((key >> 40) != uint64_t(sweep.number & 0xFF)) continue;
    const int i = key & 0x1FFF, j = (key >> 13) & 0x1FFF, k = (key >> 26) & 0x3FFF;
    if (!case_.interior(i, j, k)) stray++;
  }
  if (stray) fail(std::to_string(stray) + " COPY cells outside the interior");
  if (sdram_wrong > 5) fail(std::to_string(sdram_wrong) + " cells wrong in SDRAM in all");

  char line[256];
  std::snprintf(line, sizeof line,
                "sweep %d: %llu interior cells, SDRAM %llu wrong, readback %s, COPY %llu wrong %llu missing, "
                "%llu rows %llu misplaced, largest header i %u j %u",
                sweep.number, (unsigned long long)cells, (unsigned long long)sdram_wrong,
                readback ? (link_wrong ? "wrong" : "equal") : "skipped", (unsigned long long)copy_wrong,
                (unsigned long long)copy_missing, (unsigned long long)rows, (unsigned long long)rows_wrong, largest_i,
                largest_j);
  results_.push_back(line);
  note("%s", line);
}

// =============================================================================
// Case flow
// =============================================================================
int Bench::execute() {
  case_ = load_case(options_.case_dir);
  note("case %s, %dx%dx%d, %d tiles, %zu sweeps", case_.name.c_str(), case_.nx, case_.ny, case_.nz, case_.tiles,
       case_.sweeps.size());

  if (!options_.scenario.empty()) {
    const Scenario scenario = find_scenario(options_.scenario);
    if (!scenario) throw std::runtime_error("unknown scenario " + options_.scenario);
    scenario(*this);
    for (const auto& arg : options_.extra) {
      const std::string name = arg.substr(2, arg.find('=') == std::string::npos ? std::string::npos : arg.find('=') - 2);
      if (std::find(options_read_.begin(), options_read_.end(), name) == options_read_.end())
        fail("option " + arg + " not used by scenario " + options_.scenario);
    }
    return summary();
  }

  host_.set_tx_pulses(options_.txe_pulses);
  if (!options_.plant_rx.empty())
    host_.plant_rx(options_.plant_rx == "swap" ? HostModel::RxPlant::SWAP : HostModel::RxPlant::DROP);

  for (int attempt = 0; attempt < 2; attempt++) {
#ifdef TB_GOLDEN
    golden_registers();
    break;
#endif
    if (!wait_ready() || !load()) break;
    if (options_.cut_write && attempt == 0) cut_write();

    if (options_.link_only) {
      std::vector<uint32_t> words;
      session_.read_memory(case_.buffers[case_.initial_buffer], case_.initial.size(), words);
      if (words != case_.initial) {
        size_t first = 0;
        while (first < words.size() && first < case_.initial.size() && words[first] == case_.initial[first]) first++;
        if (first < words.size()) {
          note("word %zu read 0x%08x, image 0x%08x, SDRAM 0x%08x", first, words[first], case_.initial[first],
               sdram_.peek(case_.buffers[case_.initial_buffer] + first));
          for (const auto& entry : sdram_.storage())
            if (entry.second == words[first]) note("  that value is stored at 0x%06x", entry.first);
        }
        size_t differ = 0;
        for (size_t n = 0; n < words.size() && n < case_.initial.size(); n++) differ += words[n] != case_.initial[n];
        fail("initial state read back differently from word " + std::to_string(first) + " of " +
             std::to_string(words.size()) + ", " + std::to_string(differ) + " words differ");
      }
      clear_incomplete();
      if (options_.cable_pull_us >= 0) {
        wait_time(uint64_t(options_.cable_pull_us * US));
        cable_pull(1200 * US);
        session_.read_memory(case_.buffers[case_.initial_buffer], case_.initial.size(), words);
        if (words != case_.initial) fail("initial state read back differently after the cable pull");
      }
      results_.push_back("link only: images loaded and read back");
      break;
    }

    const int count = options_.sweeps < 0 ? int(case_.sweeps.size()) : std::min<int>(options_.sweeps,
                                                                                       case_.sweeps.size());
    bool restarted = false;
    for (int n = 0; n < count; n++) {
      const CaseSweep& sweep = case_.sweeps[n];
      if (n > 0 && !write_shell(sweep, case_.sweeps[n - 1].result)) break;
      if (!run_sweep(sweep)) {
        if (pll_dropped_ && !restarted && attempt == 0) {
          // Loss of lock resets every domain, so the host loads again
          note("PLL lock dropped for 5 us");
          set_pll_hold(1);
          sdram_.restart();
          wait_time(5 * US);
          set_pll_hold(0);
          session_.forget_copies();
          restarted = true;
          break;
        }
        fail("sweep " + std::to_string(sweep.number) + " did not complete");
        break;
      }
      compare(sweep, options_.readback);
    }
    if (!restarted) break;
  }

  final_checks();
  return summary();
}

// =============================================================================
// Golden image
// =============================================================================
// The golden image has registers, trace refusal and flash port only. It has
// no engine, so TILES reads 0 and no read or START may wait for a count.
// Each request below must be answered at its first attempt within
// GOLDEN_LIMIT, and a flash status read sent right behind the full register
// read shows that the parser went on to the next request.
void Bench::golden_registers() {
  constexpr uint64_t GOLDEN_LIMIT = 100 * US;
  link_up();
  const uint32_t version = read_reg(hostlink::VERSION);
  if (version != 0x00010001) fail("VERSION reads " + std::to_string(version));
  session_.write_register(0x2B, 1);

  session_.set_timeout(GOLDEN_LIMIT);
  auto answer = [&](uint8_t tag, const char* what, uint64_t sent) {
    Packet packet;
    const bool answered = session_.collect(tag, packet);
    note("%s %s after %.3f us", what, answered ? "answered" : "not answered", (now_ - sent) / 1e6);
    if (!answered || now_ - sent > GOLDEN_LIMIT)
      fail(std::string(what) + " not answered within 100 us in the golden image");
    return packet;
  };

  // All 64 registers in one packet, then in three
  uint64_t sent = now_;
  const uint8_t all = session_.post(hostlink::REG_RD, 0x00, 64);
  const uint8_t flash = session_.post(hostlink::REG_RD, 0x2A, 1);
  const Packet whole = answer(all, "REG_RD of 0x00 to 0x3F", sent);
  answer(flash, "REG_RD of FLASH_STATUS behind it", sent);
  std::vector<uint32_t> parts;
  const uint32_t firsts[] = {0x00, 0x18, 0x30}, counts[] = {24, 24, 16};
  for (int part = 0; part < 3; part++) {
    sent = now_;
    const uint8_t tag = session_.post(hostlink::REG_RD, firsts[part], counts[part]);
    const Packet packet = answer(tag, "REG_RD of a third of 0x00 to 0x3F", sent);
    parts.insert(parts.end(), packet.payload.begin(), packet.payload.end());
  }

  // ID, VERSION, TILES and the unassigned indices are constants
  auto constant = [&](const std::vector<uint32_t>& words, const char* how) {
    if (words.size() != 64) {
      fail(std::string("registers read ") + how + " returned " + std::to_string(words.size()) + " words");
      return;
    }
    for (uint32_t index = 0; index < 64; index++) {
      uint32_t want = 0;
      if (index == hostlink::ID) want = hostlink::ID_VALUE;
      else if (index == hostlink::VERSION) want = 0x00010001;
      else if (index != hostlink::TILES && !(index >= 0x17 && index <= 0x1F) && index <= 0x2C) continue;
      if (words[index] != want) {
        char text[112];
        std::snprintf(text, sizeof text, "golden register 0x%02x read %s is 0x%x, expected 0x%x", index, how,
                      words[index], want);
        fail(text);
      }
    }
  };
  constant(whole.payload, "in one packet");
  constant(parts, "in three packets");

  // START is acknowledged at once, and the registers still answer after it
  sent = now_;
  const uint8_t start = session_.post(hostlink::REG_WR, hostlink::CTRL, 1, {hostlink::START});
  const Packet acknowledge = answer(start, "CTRL write with START", sent);
  if (acknowledge.opcode != hostlink::WR_ACK) fail("CTRL write with START not answered by WR_ACK");
  sent = now_;
  const uint8_t again = session_.post(hostlink::REG_RD, 0x00, 64);
  constant(answer(again, "REG_RD of 0x00 to 0x3F after START", sent).payload, "after START");
  session_.set_timeout(400 * US);
  results_.push_back("golden image: REG_RD of 0x00 to 0x3F in one and in three packets, START, each answered "
                     "within 100 us, TILES 0");
}

// The end of an undisturbed run: trace answers, image confirmed, LEDs and
// held-high pins
void Bench::final_checks() {
#ifdef TB_REAL_TOP
  // The trace answers in the primary image and is refused in the golden one
  std::vector<uint32_t> trace;
  uint32_t nack = 0;
  if (session_.read_trace(0, 6, trace, nack)) {
#ifdef TB_GOLDEN
    if (nack != 3) fail("TRACE_RD in the golden image not answered by WR_NACK 3");
#else
    if (nack || trace.size() != 6) fail("TRACE_RD not answered by six trace words");
#endif
  }

  // The image stays confirmed and PROGRAMN is never pulsed
  const uint32_t flash_status = read_reg(0x2A);
  if (!(flash_status & (1u << 4)) || (flash_status & (1u << 5)))
    fail("FLASH_STATUS 0x" + std::to_string(flash_status) + ": image not confirmed or PROGRAMN pulsed");

  // Lock, SDRAM ready, bridge clock running and core port open on the LEDs,
  // and the held-high pins high
  wait_time(2 * US);
#ifdef TB_GOLDEN
  const uint8_t leds = 0x5;
#else
  const uint8_t leds = 0xF;
#endif
  if (top_->led != leds) fail("LEDs read 0x" + std::to_string(top_->led) + " at the end of the run");
  if (!top_->usb_siwu_n || !top_->usb_reset_n || !top_->flash_wp_n || !top_->flash_hold_n)
    fail("a pin that is held high is low");
#endif
}

int Bench::summary() {
  const bool disturbed = core_reset_ || load_pulled_ || cable_pulled_ || pll_dropped_ || short_stopped_ ||
                         lock_lost_ || options_.cut_write;
  if (!disturbed && session_.counters().timeouts)
    fail(std::to_string(session_.counters().timeouts) + " requests went unanswered without a link loss");
  if (!disturbed && host_.partial_drops())
    fail(std::to_string(host_.partial_drops()) + " device packets stopped part way without a reset");
  if (disturbed && !link_reset_probe) fail("the flush run check needs the link reset probe, which this build lacks");
  for (const auto& line : sdram_.errors()) fail(line);
  for (const auto& line : host_.errors()) fail(line);
  for (const auto& line : session_.errors()) fail(line);
  const size_t unlisted = (sdram_.error_count() - sdram_.errors().size()) + (host_.error_count() - host_.errors().size());

  const auto& link = session_.counters();
  const auto& bus = host_.counters();
  const auto& memory = sdram_.counters();
  uint64_t faults = 0;
  for (int n = 1; n < 7; n++) faults += link.faults[n];
  std::printf("\n%-28s %s\n", "case", case_.name.c_str());
  for (const auto& line : results_) std::printf("%-28s %s\n", "result", line.c_str());
  for (const auto& line : rates_) std::printf("%-28s %s\n", "rate", line.c_str());
  std::printf("%-28s %llu of %llu issue slots\n", "empty issue slots", (unsigned long long)empty_slots_,
              (unsigned long long)issue_slots_);
  std::printf("%-28s %llu packets, %llu faults planted, %llu NACKs, %llu resends, %llu time-outs\n", "host link",
              (unsigned long long)link.packets, (unsigned long long)faults, (unsigned long long)link.nacks,
              (unsigned long long)link.resends, (unsigned long long)link.timeouts);
  std::printf("%-28s %llu COPY packets, %llu duplicate cells, %llu EVENTs, %llu packets cut part way\n", "copy-out",
              (unsigned long long)session_.copy_packets(), (unsigned long long)session_.copy_duplicates(),
              (unsigned long long)session_.events().size(), (unsigned long long)host_.partial_drops());
  std::printf("%-28s period %.0f to %.0f ps, %llu rx and %llu tx gap cycles, %llu clock stops, %llu stalls\n",
              "bridge clock and stalls", bus.period_min_ps, bus.period_max_ps,
              (unsigned long long)bus.rx_gap_cycles, (unsigned long long)bus.tx_gap_cycles,
              (unsigned long long)bus.clock_stops, (unsigned long long)stalls_);
  std::printf("%-28s %llu activates, %llu refreshes, largest refresh gap %.0f ns, %llu contention reads\n",
              "SDRAM", (unsigned long long)memory.activates, (unsigned long long)memory.refreshes,
              memory.max_refresh_gap_ns, (unsigned long long)contention_reads_);
  if (options_.txe_pulses) {
    const uint64_t* refused = host_.copy_words_refused();
    std::printf("%-28s %llu pulses, COPY words refused by pulses of 1, 2, 3 and %d cycles: %llu %llu %llu %llu\n",
                "txe_n pulses", (unsigned long long)host_.pulses(), HostModel::PULSE_LONG,
                (unsigned long long)refused[0], (unsigned long long)refused[1], (unsigned long long)refused[2],
                (unsigned long long)refused[3]);
  }
  if (!options_.plant_rx.empty() && !host_.rx_planted()) fail("planted receive fault was never applied");
  if (options_.plant_sweep && !planted_)
    fail("wrong cell planted in sweep " + std::to_string(options_.plant_sweep) + ", which did not run");
  const uint64_t* attempts = session_.attempts();
  std::printf("%-28s %llu answered at the first attempt, %llu at the second, %llu later, %llu never\n",
              "requests", (unsigned long long)attempts[0], (unsigned long long)attempts[1],
              (unsigned long long)(attempts[2] + attempts[3]), (unsigned long long)attempts[4]);
  uint64_t runs = 0, shortest = UINT64_MAX, longest = 0, restarted = 0;
  for (const FlushRun& run : host_.flush_runs()) {
    if (run.restarted) restarted++;
    if (!run.ended || run.minimum == 0) continue;
    runs++;
    shortest = std::min(shortest, run.words);
    longest = std::max(longest, run.words);
  }
  std::printf("%-28s %llu closes, %llu runs after a reopen of %llu to %llu words, %llu cut by a close, "
              "%llu cut packets failed a CRC\n", "flush runs", (unsigned long long)host_.closes(),
              (unsigned long long)runs, (unsigned long long)(runs ? shortest : 0), (unsigned long long)longest,
              (unsigned long long)restarted, (unsigned long long)host_.cut_packets());
  std::printf("%-28s %llu words to the device, %llu from it\n", "bridge words",
              (unsigned long long)host_.words_sent(), (unsigned long long)host_.words_received());
  std::printf("%-28s %.3f ms\n", "simulated time", now_ / 1e9);
  for (const auto& line : messages_) std::printf("  %s\n", line.c_str());
  const int total = failures_ + int(unlisted);
  std::printf("%s: %d errors\n", total ? "FAIL" : "PASS", total);
  return total ? 1 : 0;
}


// =============================================================================
// Entry point
// =============================================================================
int main(int argc, char** argv) {
  // Line buffering keeps a long run's notes visible through a pipe
  std::setvbuf(stdout, nullptr, _IOLBF, 0);
  Options options;
  try {
    options = parse(argc, argv);
  } catch (const std::exception& error) {
    std::printf("%s\n", error.what());
    usage();
    return 2;
  }

  int failures = 0;
  try {
    Bench bench(options, argc, argv);
    failures = bench.execute();
  } catch (const std::exception& error) {
    std::printf("FAIL: %s\n", error.what());
    return 1;
  }
  return failures;
}
