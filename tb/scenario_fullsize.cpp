// -----------------------------------------------------------------------------
// scenario_fullsize.cpp
// Sweep rate under a host that reads the copy-out
// -----------------------------------------------------------------------------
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

// Words returned on the halo port, counted at each rising core_clk edge
// while a sweep runs
constexpr int HALO_PORT = 0;

struct HaloCount {
  bool     counting = false;
  uint8_t  clock = 0;
  uint64_t words = 0;
};

void count_halo_words(Bench& bench, const std::shared_ptr<HaloCount>& count) {
  const Vchepstow_top___024root* root = bench.top_->rootp;
  bench.monitors_.push_back([root, count] {
    const uint8_t clock = root->chepstow_top__DOT__core_clk;
    if (clock && !count->clock && count->counting)
      count->words += (root->chepstow_top__DOT__mem_rd_valid >> HALO_PORT) & 1;
    count->clock = clock;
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
// Per-tile profile
// =============================================================================
// Intervals between polls that start and end in the same tile are summed
// per tile. Intervals across a tile boundary are left out.
void tile_profile(Bench& bench, const std::vector<Sample>& samples) {
  struct Sum { uint64_t cycles = 0, evaluations = 0, sdram = 0; };
  std::vector<Sum> tiles(bench.case_.tiles);
  for (size_t n = 1; n < samples.size(); n++) {
    const Sample& before = samples[n - 1];
    const Sample& after = samples[n];
    if (before.done_tiles != after.done_tiles || after.done_tiles >= tiles.size()) continue;
    if (!(after.status & hostlink::BUSY)) continue;
    Sum& sum = tiles[after.done_tiles];
    sum.cycles += after.cycles - before.cycles;
    sum.evaluations += after.evaluations - before.evaluations;
    sum.sdram += after.sdram - before.sdram;
  }

  bench.note("tile  W x H      sampled cycles  issue share  SDRAM share");
  for (int tile = 0; tile < bench.case_.tiles; tile++) {
    const int width = bench.case_.tile_width(tile % bench.case_.tiles_across());
    const int height = bench.case_.tile_height(tile / bench.case_.tiles_across());
    const Sum& sum = tiles[tile];
    if (!sum.cycles) {
      bench.note("%4d  %2d x %2d   not sampled", tile, width, height);
      continue;
    }
    bench.note("%4d  %2d x %2d   %14llu  %10.1f%%  %10.1f%%", tile, width, height,
               (unsigned long long)sum.cycles, 800.0 * sum.evaluations / sum.cycles, 100.0 * sum.sdram / sum.cycles);
  }
}

// =============================================================================
// Sweep
// =============================================================================
bool host_sweep(Bench& bench, const HostPlan& plan, const CaseSweep& sweep, HaloCount& halo) {
  const std::vector<uint32_t> parameters = {uint32_t(bench.case_.nx), uint32_t(bench.case_.ny),
                                            uint32_t(bench.case_.nz), sweep.buf_sel, sweep.rk_a, sweep.rk_b,
                                            sweep.rk_c, uint32_t(sweep.number & 0xFF)};
  if (!bench.session_.write_registers(hostlink::NX, parameters)) return false;
  bench.clear_incomplete();
  bench.session_.write_register(hostlink::CTRL, hostlink::CLEAR_FLAGS);

  // Start
  const HostModel::Counters host_before = bench.host_.counters();
  const uint64_t words_before = bench.host_.words_received();
  halo.words = 0;
  halo.counting = true;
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
  halo.counting = false;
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
  bench.note("sweep %d done in %.1f us: %u core cycles, %u evaluations, %u empty slots, %u SDRAM busy cycles",
             sweep.number, (bench.now_ - started) / 1e6, cycles, evaluations, empty, sdram);
  bench.note("sweep %d host: %zu polls every %.0f us, record read at %.1f us answered in %.1f us, "
             "%llu tx gap cycles, %llu words received",
             sweep.number, samples.size(), plan.poll / 1e6, read_time / 1e6, read_latency / 1e6,
             (unsigned long long)gaps, (unsigned long long)words);
  tile_profile(bench, samples);

  char line[200];
  std::snprintf(line, sizeof line,
                "sweep %d rate: %.3f million interior cells a second (%ld cells in %u core cycles)", sweep.number,
                rate, bench.case_.interior_cells(), cycles);
  bench.rates_.push_back(line);
  std::snprintf(line, sizeof line,
                "sweep %d busy: datapath %.1f%% of issue slots, %u empty slots, SDRAM %.1f%% of core cycles",
                sweep.number, 100.0 * evaluations / std::max(1u, slots), empty, 100.0 * sdram / std::max(1u, cycles));
  bench.rates_.push_back(line);
  const uint64_t halo_expected = halo_words_expected(bench.case_);
  std::snprintf(line, sizeof line, "sweep %d halo: %llu words on memory port 0, %.2f an interior cell", sweep.number,
                (unsigned long long)halo.words, double(halo.words) / bench.case_.interior_cells());
  bench.rates_.push_back(line);
  if (halo.words != halo_expected) {
    std::snprintf(line, sizeof line, "sweep %d halo words %llu differ from %llu by the tile geometry", sweep.number,
                  (unsigned long long)halo.words, (unsigned long long)halo_expected);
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
  const auto halo = std::make_shared<HaloCount>();
  count_halo_words(bench, halo);
  if (!bench.wait_ready()) return;
  if (preloaded) preload(bench);
  else if (!bench.load()) return;

  const int count = bench.options_.sweeps < 0 ? int(bench.case_.sweeps.size())
                                               : std::min<int>(bench.options_.sweeps, bench.case_.sweeps.size());
  for (int n = 0; n < count; n++) {
    const CaseSweep& sweep = bench.case_.sweeps[n];
    if (n > 0 && !bench.write_shell(sweep, bench.case_.sweeps[n - 1].result)) return;
    if (!host_sweep(bench, plan, sweep, *halo)) {
      bench.fail("sweep " + std::to_string(sweep.number) + " did not complete");
      return;
    }
    bench.compare(sweep, bench.options_.readback);
  }
  bench.final_checks();
}

const ScenarioEntry fullsize_entry("fullsize", run_fullsize);

}  // namespace
