// -----------------------------------------------------------------------------
// scenario_fullsize.cpp
// Sweep rate under a host that reads the copy-out
// -----------------------------------------------------------------------------
// The golden image has no engine, so it has no fullsize scenario
#ifndef TB_GOLDEN

#include <cstdlib>

#include "top_bench.h"

#include "Vchepstow_top___024root.h"

namespace {

// =============================================================================
// Host behaviour
// =============================================================================
struct HostPlan {
  uint64_t poll         = 300 * US;
  uint64_t read_at      = 20 * MS;
  double   min_rate     = 0;
};

// Live counters, read in one REG_RD from STATUS to SDRAM_BUSY
struct Sample {
  uint64_t time = 0;
  uint32_t status = 0, done_tiles = 0, cycles = 0, evaluations = 0, sdram = 0;
};

bool read_sample(Bench& bench, Sample& sample) {
  std::vector<uint32_t> words;
  const uint32_t count = hostlink::SDRAM_BUSY - hostlink::STATUS + 1;
  if (!bench.session_.read_registers(hostlink::STATUS, count, words)) {
    bench.fail("status registers not readable");
    return false;
  }
  auto at = [&](uint32_t index) { return words[index - hostlink::STATUS]; };
  sample.time        = bench.now_;
  sample.status      = at(hostlink::STATUS);
  sample.done_tiles  = at(hostlink::DONE_TILES) & 0xFFFF;
  sample.cycles      = at(hostlink::SWEEP_CYCLES);
  sample.evaluations = at(hostlink::DP_BUSY);
  sample.sdram       = at(hostlink::SDRAM_BUSY);
  return true;
}

// =============================================================================
// Halo traffic
// =============================================================================
// The halo streamer reads every row of every plane of each tile once, as
// W / 2 pairs of nine words
uint64_t halo_words_expected(const CaseData& data) {
  uint64_t cells = 0;
  for (int tile = 0; tile < data.tiles; tile++)
    cells += uint64_t(data.tile_width(tile % data.tiles_across())) * data.tile_height(tile / data.tiles_across());
  return cells * data.nz * 9 / 2;
}

// =============================================================================
// Sweep watch
// =============================================================================
// Read after every rising core_clk edge. A sample taken while the engine's
// status shows busy is one of the core cycles that SWEEP_CYCLES counts, so
// the port words and the SDRAM occupancy cover exactly those cycles.
constexpr int ENGINE_PORTS = 4;
constexpr int HALO_PORT = 0;

// Sequencer states of the tile timeline
constexpr uint8_t STATE_TILE_LOAD = 6, STATE_TILE_RUN = 8;

struct EngineStatus {
  bool     busy = false, tile_done = false;
  uint32_t tile_index = 0, evaluations = 0;
};

// engine_status_t packed from bit 0: sdram_busy, datapath_busy,
// sweep_cycles (32 bits each), fp_event (3), tiles (16), tile_index (16),
// tile_done, done, paused, busy
EngineStatus engine_status(const Vchepstow_top___024root* root) {
  const auto& word = root->chepstow_top__DOT__status;
  EngineStatus status;
  status.evaluations = word[1];
  status.tile_index  = ((word[3] >> 19) | (word[4] << 13)) & 0xFFFF;
  status.tile_done   = (word[4] >> 3) & 1;
  status.busy        = (word[4] >> 6) & 1;
  return status;
}

struct TileTimes {
  uint64_t load = 0, run = 0, first_issue = 0, last_issue = 0, done = 0;
  uint64_t cycles = 0, data_cycles = 0;
  uint64_t first_halo = 0, fill_halo_idle = 0;
  uint32_t evaluations = 0;
  bool     issued = false, finished = false;
};

struct SweepWatch {
  uint8_t  clock = 0;
  bool     busy = false, ended = false;
  uint64_t cycles = 0, data_cycles = 0;
  uint32_t evaluations = 0;
  uint8_t  state = 0;
  uint64_t port_words[ENGINE_PORTS] = {};
  uint64_t ports_moving[ENGINE_PORTS + 1] = {};
  uint64_t halo_and_center = 0;
  uint64_t last_halo_request = 0, center_requests = 0, center_offsets = 0;
  uint64_t last_done = 0;
  SdramModel::Occupancy occupancy_start, occupancy;
  SdramModel::Counters  commands_start, commands;
  std::vector<TileTimes> tiles;

  // Figures by phase: between tiles, window fill, and run with commit
  enum Phase { BETWEEN, FILL, RUN, PHASES };
  int phase = BETWEEN;
  SdramModel::Occupancy phase_mark, phase_occupancy[PHASES];
  uint64_t phase_cycles[PHASES] = {}, phase_words[PHASES][ENGINE_PORTS] = {};

  void enter(int next, SdramModel& sdram) {
    const SdramModel::Occupancy now = sdram.occupancy();
    const SdramModel::Occupancy part = now - phase_mark;
    SdramModel::Occupancy& sum = phase_occupancy[phase];
    sum.edges += part.edges;
    for (int kind = 0; kind < SdramModel::KINDS; kind++) sum.kind[kind] += part.kind[kind];
    phase_mark = now;
    phase = next;
  }
};

void watch_sweeps(Bench& bench, const std::shared_ptr<SweepWatch>& watch) {
  const Vchepstow_top___024root* root = bench.top_->rootp;
  SdramModel* sdram = &bench.sdram_;
  const int tiles = bench.case_.tiles;
  bench.monitors_.push_back([root, sdram, tiles, watch] {
    SweepWatch& w = *watch;
    const uint8_t clock = root->chepstow_top__DOT__core_clk;
    const bool rising = clock && !w.clock;
    w.clock = clock;
    if (!rising) return;

    const EngineStatus status = engine_status(root);
    if (status.busy && !w.busy) {
      const uint8_t keep = w.clock;
      w = SweepWatch();
      w.clock = keep;
      w.busy = true;
      w.tiles.assign(tiles, TileTimes());
      w.occupancy_start = sdram->occupancy();
      w.phase_mark = w.occupancy_start;
      w.commands_start = sdram->counters();
    } else if (!status.busy && w.busy) {
      w.busy = false;
      w.ended = true;
      w.enter(SweepWatch::BETWEEN, *sdram);
      w.occupancy = w.phase_mark - w.occupancy_start;
      w.commands = sdram->counters();
      return;
    }
    if (!status.busy) return;

    // Words on the engine's ports in the cycle that follows this edge
    const uint8_t read = root->chepstow_top__DOT__mem_rd_valid;
    const uint8_t write = root->chepstow_top__DOT__mem_wr_valid & root->chepstow_top__DOT__mem_wr_ready;
    int moving = 0;
    for (int port = 0; port < ENGINE_PORTS; port++) {
      const bool word = ((read | write) >> port) & 1;
      w.port_words[port] += word;
      w.phase_words[w.phase][port] += word;
      moving += word;
    }
    w.phase_cycles[w.phase]++;
    w.ports_moving[moving]++;
    w.halo_and_center += ((read | write) & 3) == 3;

    // Center requests timed from the halo request before them
    const uint8_t requests = root->chepstow_top__DOT__mem_cmd_valid & root->chepstow_top__DOT__mem_cmd_ready;
    if (requests & 1) w.last_halo_request = w.cycles + 1;
    if ((requests & 2) && w.last_halo_request) {
      w.center_requests++;
      w.center_offsets += w.cycles + 1 - w.last_halo_request;
    }
    w.data_cycles += moving > 0;
    w.cycles++;

    // Tile timeline, in core cycles from the start of the sweep
    const uint8_t state = root->chepstow_top__DOT__u_engine__DOT__u_sequencer__DOT__state;
    if (status.tile_index < w.tiles.size()) {
      TileTimes& tile = w.tiles[status.tile_index];
      tile.cycles++;
      tile.data_cycles += moving > 0;
      if (w.phase == SweepWatch::FILL) {
        const bool halo = (read >> HALO_PORT) & 1;
        if (halo && !tile.first_halo) tile.first_halo = w.cycles;
        tile.fill_halo_idle += tile.first_halo && !halo;
      }
      if (state == STATE_TILE_LOAD && w.state != STATE_TILE_LOAD) {
        tile.load = w.cycles;
        w.enter(SweepWatch::FILL, *sdram);
      }
      if (state == STATE_TILE_RUN && w.state != STATE_TILE_RUN) tile.run = w.cycles;
      if (status.evaluations != w.evaluations) {
        if (!tile.issued) {
          tile.first_issue = w.cycles;
          w.enter(SweepWatch::RUN, *sdram);
        }
        tile.issued = true;
        tile.last_issue = w.cycles;
        tile.evaluations += status.evaluations - w.evaluations;
      }
      if (status.tile_done) {
        w.enter(SweepWatch::BETWEEN, *sdram);
        tile.done = w.cycles;
        tile.finished = true;
        w.last_done = w.cycles;
      }
    }
    w.state = state;
    w.evaluations = status.evaluations;
  });
}

// One column record at a random column, compared with the loaded image
bool coordinate_read(Bench& bench, uint64_t& latency) {
  const uint32_t words = 8;
  const uint32_t columns = uint32_t(bench.case_.columns.size() / words);
  const uint32_t offset = words * uint32_t(bench.host_.random()() % columns);
  const uint64_t asked = bench.now_;
  std::vector<uint32_t> record;
  if (!bench.session_.read_memory(bench.case_.columns_base + offset, words, record)) {
    bench.fail("coordinate record read during a sweep not answered");
    return false;
  }
  latency = bench.now_ - asked;
  for (uint32_t n = 0; n < words; n++)
    if (record[n] != bench.case_.columns[offset + n]) {
      bench.fail("coordinate record read during a sweep differs from the image");
      return false;
    }
  bench.contention_reads_++;
  return true;
}

// Images written straight into the SDRAM model, for runs that time the
// sweeps alone
void preload(Bench& bench) {
  auto put = [&](uint32_t base, const std::vector<uint32_t>& words) {
    for (size_t n = 0; n < words.size(); n++) bench.sdram_.poke(base + uint32_t(n), words[n]);
  };
  put(bench.case_.columns_base, bench.case_.columns);
  put(bench.case_.levels_base, bench.case_.levels);
  put(bench.case_.buffers[bench.case_.initial_buffer], bench.case_.initial);
  bench.note("preloaded %zu words into the SDRAM model",
             bench.case_.columns.size() + bench.case_.levels.size() + bench.case_.initial.size());
}

// =============================================================================
// Sweep figures from the watch
// =============================================================================
// The tile timeline in core cycles. Start runs from the previous tile's
// commit (or the sweep's start) to TILE_LOAD, fill from TILE_LOAD to the
// first issue, run from the first issue to one slot after the last, and
// commit from there to tile_done.
void tile_timeline(Bench& bench, const SweepWatch& watch, int number) {
  bench.note("sweep %d tile  W x H    start   fill  first word  halo idle  columns      run  slots  evaluations"
             "  commit  port share",
             number);
  uint64_t previous = 0;
  for (int tile = 0; tile < bench.case_.tiles; tile++) {
    const int width = bench.case_.tile_width(tile % bench.case_.tiles_across());
    const int height = bench.case_.tile_height(tile / bench.case_.tiles_across());
    const TileTimes& times = watch.tiles[tile];
    if (!times.issued || !times.finished) {
      bench.note("sweep %d %4d  %2d x %2d   not seen whole", number, tile, width, height);
      previous = times.done;
      continue;
    }
    const uint64_t run = times.last_issue + 8 - times.first_issue;
    bench.note("sweep %d %4d  %2d x %2d  %6llu %6llu  %10llu  %9llu  %7llu %8llu %6llu  %11u  %6llu  %9.1f%%", number,
               tile, width, height, (unsigned long long)(times.load - previous),
               (unsigned long long)(times.first_issue - times.load),
               (unsigned long long)(times.first_halo - times.load), (unsigned long long)times.fill_halo_idle,
               (unsigned long long)(times.run - times.load),
               (unsigned long long)run, (unsigned long long)(run / 8), times.evaluations,
               (unsigned long long)(times.done - times.last_issue - 8),
               100.0 * times.data_cycles / std::max<uint64_t>(1, times.cycles));
    previous = times.done;
  }
  bench.note("sweep %d ends %llu core cycles after its last commit", number,
             (unsigned long long)(watch.cycles - watch.last_done));
}

// Kinds as shares of the edges, or as counts
std::string kinds(const SdramModel::Occupancy& occupancy, bool counts) {
  std::string text;
  for (int kind = 0; kind < SdramModel::KINDS; kind++) {
    char part[48];
    if (counts)
      std::snprintf(part, sizeof part, "%s %s %llu", kind ? "," : "", SdramModel::kind_name(kind),
                    (unsigned long long)occupancy.kind[kind]);
    else
      std::snprintf(part, sizeof part, "%s %s %.1f%%", kind ? "," : "", SdramModel::kind_name(kind),
                    100.0 * occupancy.kind[kind] / std::max<uint64_t>(1, occupancy.edges));
    text += part;
  }
  return text;
}

// SDRAM clock edges by kind between the engine's busy rise and fall
void sdram_occupancy(Bench& bench, const SweepWatch& watch, int number, uint32_t cycles) {
  const SdramModel::Occupancy& occupancy = watch.occupancy;
  bench.rates_.push_back("sweep " + std::to_string(number) + " SDRAM:" + kinds(occupancy, false));
  bench.note("sweep %d SDRAM: %llu clock edges:%s", number, (unsigned long long)occupancy.edges,
             kinds(occupancy, true).c_str());
  bench.note("sweep %d SDRAM commands: %llu ACTIVATE, %llu PRECHARGE, %llu AUTO REFRESH, %llu READ, %llu WRITE",
             number, (unsigned long long)(watch.commands.activates - watch.commands_start.activates),
             (unsigned long long)(watch.commands.precharges - watch.commands_start.precharges),
             (unsigned long long)(watch.commands.refreshes - watch.commands_start.refreshes),
             (unsigned long long)(watch.commands.reads - watch.commands_start.reads),
             (unsigned long long)(watch.commands.writes - watch.commands_start.writes));

  static const char* const phases[] = {"between tiles", "window fills", "runs and commits"};
  uint64_t phase_edges = 0;
  for (int phase = 0; phase < SweepWatch::PHASES; phase++) {
    const SdramModel::Occupancy& part = watch.phase_occupancy[phase];
    const uint64_t* words = watch.phase_words[phase];
    phase_edges += part.edges;
    bench.note("sweep %d %s: %llu core cycles, port words halo %llu, center %llu, coordinates %llu, write %llu",
               number, phases[phase], (unsigned long long)watch.phase_cycles[phase], (unsigned long long)words[0],
               (unsigned long long)words[1], (unsigned long long)words[2], (unsigned long long)words[3]);
    bench.note("sweep %d SDRAM in %s: %llu clock edges:%s", number, phases[phase], (unsigned long long)part.edges,
               kinds(part, false).c_str());
  }

  // Every edge has one kind and one phase, and the edges are those of the
  // sweep's core cycles at 125 MHz against 50 MHz
  if (occupancy.sum() != occupancy.edges || phase_edges != occupancy.edges)
    bench.fail("sweep " + std::to_string(number) + " SDRAM kinds sum to " + std::to_string(occupancy.sum()) +
               " and phases to " + std::to_string(phase_edges) + " of " + std::to_string(occupancy.edges) +
               " clock edges");
  const int64_t expected = int64_t(cycles) * 5 / 2;
  if (std::llabs(int64_t(occupancy.edges) - expected) > 3)
    bench.fail("sweep " + std::to_string(number) + " has " + std::to_string(occupancy.edges) +
               " SDRAM clock edges against " + std::to_string(expected) + " for its core cycles");
}

// Core-side words on the engine's ports, and the counters read against them
void port_words(Bench& bench, const SweepWatch& watch, int number, uint32_t cycles, uint32_t sdram) {
  const double total = std::max<uint64_t>(1, watch.cycles);
  uint64_t words = 0;
  for (uint64_t port_words : watch.port_words) words += port_words;
  bench.note("sweep %d port words: halo %llu, center %llu, coordinates %llu, write %llu, %.3f a core cycle",
             number, (unsigned long long)watch.port_words[0], (unsigned long long)watch.port_words[1],
             (unsigned long long)watch.port_words[2], (unsigned long long)watch.port_words[3], words / total);
  bench.note("sweep %d core cycles with 0, 1, 2, 3 and 4 ports moving a word: %.1f%% %.1f%% %.1f%% %.1f%% %.1f%%",
             number, 100.0 * watch.ports_moving[0] / total, 100.0 * watch.ports_moving[1] / total,
             100.0 * watch.ports_moving[2] / total, 100.0 * watch.ports_moving[3] / total,
             100.0 * watch.ports_moving[4] / total);
  bench.note("sweep %d halo and center words in one cycle %.1f%% (%.1f%% if independent), center request %.0f "
             "core cycles after the halo request before it on average",
             number, 100.0 * watch.halo_and_center / total,
             100.0 * watch.port_words[0] / total * watch.port_words[1] / total,
             double(watch.center_offsets) / std::max<uint64_t>(1, watch.center_requests));
  if (watch.cycles != cycles)
    bench.fail("sweep " + std::to_string(number) + " watched for " + std::to_string(watch.cycles) +
               " core cycles, SWEEP_CYCLES reads " + std::to_string(cycles));
  if (watch.data_cycles != sdram)
    bench.fail("sweep " + std::to_string(number) + " has " + std::to_string(watch.data_cycles) +
               " core cycles with a port word, SDRAM_BUSY reads " + std::to_string(sdram));
}

// =============================================================================
// Sweep
// =============================================================================
bool host_sweep(Bench& bench, const HostPlan& plan, const CaseSweep& sweep, SweepWatch& watch) {
  const std::vector<uint32_t> parameters = {uint32_t(bench.case_.nx), uint32_t(bench.case_.ny),
                                            uint32_t(bench.case_.nz), sweep.buf_sel, sweep.rk_a, sweep.rk_b,
                                            sweep.rk_c, uint32_t(sweep.number & 0xFF)};
  if (!bench.session_.write_registers(hostlink::NX, parameters)) return false;
  bench.clear_incomplete();
  bench.session_.write_register(hostlink::CTRL, hostlink::CLEAR_FLAGS);

  // Start
  const HostModel::Counters host_before = bench.host_.counters();
  const uint64_t words_before = bench.host_.words_received();
  watch.ended = false;
  bench.session_.write_register(hostlink::CTRL, hostlink::START);
  const uint64_t started = bench.now_;
  bench.sweep_running_ = true;
  bench.stall_next_ = bench.now_ + 5 * US;

  // Poll until DONE, with one coordinate read inside the sweep
  std::vector<Sample> samples;
  Sample sample;
  bool read_done = false, read_inside = false;
  uint64_t read_time = 0, read_latency = 0;
  for (;;) {
    if (!read_sample(bench, sample)) break;
    samples.push_back(sample);
    if (sample.status & (hostlink::REFUSED | hostlink::PAUSED)) {
      bench.fail("sweep " + std::to_string(sweep.number) + " refused or paused, STATUS " +
                 std::to_string(sample.status));
      break;
    }
    if (sample.status & hostlink::DONE) break;
    if (bench.now_ > bench.limit_) {
      bench.fail("sweep did not finish in the time limit");
      break;
    }

    if (!read_done && bench.now_ - started >= plan.read_at) {
      read_done = true;
      read_time = bench.now_ - started;
      if (coordinate_read(bench, read_latency) && read_sample(bench, sample)) {
        samples.push_back(sample);
        read_inside = (sample.status & hostlink::BUSY) && !(sample.status & hostlink::DONE);
        if (sample.status & hostlink::DONE) break;
      }
    }
    bench.wait_time(plan.poll);
  }
  bench.sweep_running_ = false;
  bench.host_.hold_tx(false);
  bench.stall_on_ = false;
  if (!(sample.status & hostlink::DONE)) return false;
  bench.await_event(sweep);

  // A run without gaps or without a read inside the sweep measured some other host
  const uint64_t gaps = bench.host_.counters().tx_gap_cycles - host_before.tx_gap_cycles;
  const uint64_t words = bench.host_.words_received() - words_before;
  if (!read_inside)
    bench.fail("sweep " + std::to_string(sweep.number) + " ended before its coordinate read was answered");
  if (!gaps) bench.fail("sweep " + std::to_string(sweep.number) + " saw no txe_n gap");

  // Counters and rate
  const uint32_t cycles = bench.read_reg(hostlink::SWEEP_CYCLES);
  const uint32_t evaluations = bench.read_reg(hostlink::DP_BUSY);
  const uint32_t sdram = bench.read_reg(hostlink::SDRAM_BUSY);
  const uint32_t slots = cycles / 8;
  const uint32_t empty = slots > evaluations ? slots - evaluations : 0;
  bench.empty_slots_ += empty;
  bench.issue_slots_ += slots;
  const double rate = cycles ? bench.case_.interior_cells() / (cycles / 50e6) / 1e6 : 0;
  bench.note("sweep %d done in %.1f us: %u core cycles, %u evaluations, %u empty slots, SDRAM_BUSY %u",
             sweep.number, (bench.now_ - started) / 1e6, cycles, evaluations, empty, sdram);
  bench.note("sweep %d host: %zu polls every %.0f us, record read at %.1f us answered in %.1f us, "
             "%llu tx gap cycles, %llu words received",
             sweep.number, samples.size(), plan.poll / 1e6, read_time / 1e6, read_latency / 1e6,
             (unsigned long long)gaps, (unsigned long long)words);
  if (!watch.ended) {
    bench.fail("sweep " + std::to_string(sweep.number) + " DONE without the engine's busy seen to fall");
    return false;
  }
  tile_timeline(bench, watch, sweep.number);
  port_words(bench, watch, sweep.number, cycles, sdram);

  char line[200];
  std::snprintf(line, sizeof line,
                "sweep %d rate: %.3f million interior cells a second (%ld cells in %u core cycles)", sweep.number,
                rate, bench.case_.interior_cells(), cycles);
  bench.rates_.push_back(line);
  std::snprintf(line, sizeof line,
                "sweep %d busy: datapath %.1f%% of issue slots, %u empty slots, engine ports %.1f%% of core cycles",
                sweep.number, 100.0 * evaluations / std::max(1u, slots), empty, 100.0 * sdram / std::max(1u, cycles));
  bench.rates_.push_back(line);
  sdram_occupancy(bench, watch, sweep.number, cycles);
  const uint64_t halo_expected = halo_words_expected(bench.case_);
  const uint64_t halo = watch.port_words[HALO_PORT];
  std::snprintf(line, sizeof line, "sweep %d halo: %llu words on memory port 0, %.2f an interior cell", sweep.number,
                (unsigned long long)halo, double(halo) / bench.case_.interior_cells());
  bench.rates_.push_back(line);
  if (halo != halo_expected) {
    std::snprintf(line, sizeof line, "sweep %d halo words %llu differ from %llu by the tile geometry", sweep.number,
                  (unsigned long long)halo, (unsigned long long)halo_expected);
    bench.fail(line);
  }
  if (rate < plan.min_rate) {
    std::snprintf(line, sizeof line, "sweep %d rate %.3f million is below %.3f million", sweep.number, rate,
                  plan.min_rate);
    bench.fail(line);
  }

  const uint32_t flags = bench.read_reg(hostlink::FP_FLAGS);
  if ((flags & 7) != sweep.fp_flags) bench.fail("sweep " + std::to_string(sweep.number) + " FP_FLAGS differ");
  return true;
}

// =============================================================================
// Flow
// =============================================================================
void run_fullsize(Bench& bench) {
  HostPlan plan;
  plan.poll     = uint64_t(std::stod(bench.option("poll-us", "300")) * US);
  plan.read_at  = uint64_t(std::stod(bench.option("read-at-us", "20000")) * US);
  plan.min_rate = std::stod(bench.option("min-rate", "0"));
  if (plan.poll < US) throw std::runtime_error("--poll-us must be at least 1");

  const bool preloaded = bench.flag("preload");
  const auto watch = std::make_shared<SweepWatch>();
  watch_sweeps(bench, watch);
  if (!bench.wait_ready()) return;
  if (preloaded) preload(bench);
  else if (!bench.load()) return;

  const int count = bench.options_.sweeps < 0 ? int(bench.case_.sweeps.size())
                                               : std::min<int>(bench.options_.sweeps, bench.case_.sweeps.size());
  for (int n = 0; n < count; n++) {
    const CaseSweep& sweep = bench.case_.sweeps[n];
    if (n > 0 && !bench.write_shell(sweep, bench.case_.sweeps[n - 1].result)) return;
    if (!host_sweep(bench, plan, sweep, *watch)) {
      bench.fail("sweep " + std::to_string(sweep.number) + " did not complete");
      return;
    }
    bench.compare(sweep, bench.options_.readback);
  }
  bench.final_checks();
}

const ScenarioEntry fullsize_entry("fullsize", run_fullsize);

}  // namespace

#endif
