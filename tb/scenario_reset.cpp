// -----------------------------------------------------------------------------
// scenario_reset.cpp
// Resets of one clock domain at the top level
// -----------------------------------------------------------------------------
#include "top_bench.h"

#if defined(TB_REAL_TOP) && !defined(TB_GOLDEN)
#include "Vchepstow_top___024root.h"

namespace {

constexpr uint64_t OSC_PS = 40000;

// =============================================================================
// Domain resets seen in the model
// =============================================================================
enum Domain { OSC, SDRAM, KEEP, CORE, BRIDGE_POR, BRIDGE, DOMAINS };

const char* const DOMAIN_NAME[DOMAINS] = {"osc_rst_n", "sdram_rst_n", "keep_rst_n", "core_rst_n", "bridge_por_n",
                                          "bridge_rst_n"};

struct Assertion {
  uint64_t fall = 0;
  uint64_t rise = 0;
};

// Edge counts after which a closing port must have stopped: two synchronizer
// flip-flops, the bridge state register and the pin register.
constexpr int CLOSE_EDGES = 4;

// Sweep states of the retained block and the sequencer's TILE_RUN state,
// the ninth entry of its state_t
constexpr uint32_t SWEEP_BUSY = 1, SWEEP_DONE = 3;
constexpr uint32_t TILE_RUN = 8;

// START bit of host_control_t, least significant bit first, and the cycles
// for which TILES is recounted after a START or a core reset
constexpr int CONTROL_START = 141;
constexpr int RECOUNT_CYCLES = 12;

class Watch {
public:
  explicit Watch(Bench& bench) : bench_(bench), root_(bench.top_->rootp) {
    for (int d = 0; d < DOMAINS; d++) assertions_[d].push_back(Assertion{});
  }

  bool level(Domain d) const {
    switch (d) {
      case OSC:        return root_->chepstow_top__DOT__osc_rst_n;
      case SDRAM:      return root_->chepstow_top__DOT__sdram_rst_n;
      case KEEP:       return root_->chepstow_top__DOT__keep_rst_n;
      case CORE:       return root_->chepstow_top__DOT__core_rst_n;
      case BRIDGE_POR: return root_->chepstow_top__DOT__bridge_por_n;
      default:         return root_->chepstow_top__DOT__bridge_rst_n;
    }
  }

  uint32_t done_tiles() const { return root_->chepstow_top__DOT__u_host__DOT__u_retain__DOT__done_tiles; }
  uint32_t sweep_state() const { return root_->chepstow_top__DOT__u_host__DOT__u_retain__DOT__sweep_state; }
  // The tile's first evaluation has issued
  bool tile_running(uint32_t tile) const {
    return root_->chepstow_top__DOT__u_engine__DOT__u_sequencer__DOT__state == TILE_RUN &&
           root_->chepstow_top__DOT__u_engine__DOT__tile_started &&
           root_->chepstow_top__DOT__u_engine__DOT__u_sequencer__DOT__tile_index == tile;
  }
  bool link_open() const { return root_->chepstow_top__DOT__u_host__DOT__core_open; }
  bool sdram_open() const { return root_->chepstow_top__DOT__core_port_open; }

  // Forced reset requests, released through their synchronizers
  void force_osc(bool on) {
    root_->chepstow_top__DOT__u_reset__DOT__power_done__VforceEn = on;
    root_->chepstow_top__DOT__u_reset__DOT__power_done__VforceVal = 0;
  }
  void force_sdram(bool on) {
    root_->chepstow_top__DOT__u_reset__DOT__sdram_arst_n__VforceEn = on;
    root_->chepstow_top__DOT__u_reset__DOT__sdram_arst_n__VforceVal = 0;
  }
  // The bridge PLL's lock taken away with its clock still running
  void force_bridge_lock(bool on) {
    if (on) bench_.lock_lost_ = true;
    root_->chepstow_top__DOT__bridge_locked__VforceEn = on;
    root_->chepstow_top__DOT__bridge_locked__VforceVal = 0;
  }

  // Core cycles from the start of a TILES recount (an accepted START or the
  // end of a core reset) to the first register bus cycle that reads TILES
  enum class Recount { START, CORE_RESET };
  void expect_tiles_read(Recount from) {
    recount_from_ = from;
    recount_armed_ = true;
    recount_started_ = false;
    tiles_cycles_ = -1;
  }
  int tiles_read_cycles() const { return tiles_cycles_; }

  const std::vector<Assertion>& assertions(Domain d) const { return assertions_[d]; }
  uint64_t released(Domain d) const { return assertions_[d].back().rise; }
  size_t count(Domain d) const { return assertions_[d].size(); }

  // The access timed for the first cycle after a release, seen as host words
  // waiting at the pins
  void expect_access(Domain d) {
    access_domain_ = d;
    access_armed_ = true;
    access_seen_ = false;
  }
  bool access_seen() const { return access_seen_; }
  uint64_t access_time() const { return access_time_; }

  uint64_t reopen_core_cycles() const { return reopen_cycles_; }

  void step();

private:
  void fail(const std::string& text) {
    if (failures_++ < 8) bench_.fail(text);
  }

  Bench& bench_;
  Vchepstow_top___024root* root_;
  std::vector<Assertion> assertions_[DOMAINS];
  bool last_[DOMAINS] = {false, false, false, false, false, false};
  bool core_clock_ = false, bridge_clock_ = false;
  int core_edges_since_[DOMAINS] = {0, 0, 0, 0, 0, 0};
  int bridge_edges_since_core_ = 0;
  int failures_ = 0;

  Recount  recount_from_ = Recount::START;
  bool     recount_armed_ = false, recount_started_ = false;
  int      recount_cycles_ = 0, tiles_cycles_ = -1;

  Domain   access_domain_ = CORE;
  bool     access_armed_ = false, access_seen_ = false;
  uint64_t access_time_ = 0;
  bool     waiting_first_edge_ = false;
  uint64_t release_time_ = 0;
  uint64_t reopen_cycles_ = 0, reopen_count_ = 0;
  bool     counting_reopen_ = false;
};

void Watch::step() {
  const uint64_t now = bench_.now_;
  Top& top = *bench_.top_;

  // Reset edges
  for (int d = 0; d < DOMAINS; d++) {
    const bool high = level(Domain(d));
    if (high == last_[d]) continue;
    last_[d] = high;
    if (!high) {
      assertions_[d].push_back(Assertion{now, 0});
      core_edges_since_[d] = 0;
      if (d == CORE) bridge_edges_since_core_ = 0;
    } else {
      assertions_[d].back().rise = now;
      if (recount_armed_ && recount_from_ == Recount::CORE_RESET && d == CORE) {
        recount_started_ = true;
        recount_cycles_ = 0;
      }
      if (access_armed_ && d == access_domain_) {
        waiting_first_edge_ = true;
        release_time_ = now;
      }
    }
    // The SDRAM sees its power-up sequence again after every SDRAM-domain
    // reset, as after a loss of lock
    if (d == SDRAM && !high && assertions_[d].size() > 1) bench_.sdram_.restart();
  }

  // Ports behind a reset refuse every transfer. The core ports are closed by
  // a flip-flop that the core reset clears at once. Two-state simulation
  // starts every flip-flop at zero, so the pins mean nothing until the first
  // edges have passed.
  if (now < 2 * US) return;
  const uint8_t ready = root_->chepstow_top__DOT__mem_cmd_ready | root_->chepstow_top__DOT__mem_wr_ready;
  const uint8_t answer = root_->chepstow_top__DOT__mem_rd_valid | root_->chepstow_top__DOT__mem_wr_done;
  if (!level(CORE) && (ready || answer || link_open()))
    fail("a core port accepted or answered a transfer during core reset");
  if (!level(SDRAM) && (ready || answer)) fail("a core port accepted or answered a transfer during SDRAM-domain reset");
  if (!level(BRIDGE) && (!top.usb_rd_n || !top.usb_oe_n || !top.usb_wr_n))
    fail("bridge port strobed during bridge-domain reset");

  // Core clock edges
  const bool core_clock = root_->chepstow_top__DOT__core_clk;
  if (core_clock && !core_clock_) {
    for (int d = 0; d < DOMAINS; d++) core_edges_since_[d]++;
    if (!level(BRIDGE) && link_open() && core_edges_since_[BRIDGE] > CLOSE_EDGES)
      fail("host link still open for the core " + std::to_string(CLOSE_EDGES) + " core cycles into bridge reset");
    if (waiting_first_edge_ && access_domain_ != BRIDGE && now > release_time_) {
      waiting_first_edge_ = false;
      access_armed_ = false;
      access_time_ = now;
      access_seen_ = !top.usb_rxf_n;
      counting_reopen_ = true;
      reopen_count_ = 0;
    }
    if (recount_armed_) {
      const auto& control = root_->chepstow_top__DOT__control;
      const bool started = recount_from_ == Recount::START && ((control[CONTROL_START / 32] >> (CONTROL_START % 32)) & 1);
      if (!recount_started_ && started) {
        recount_started_ = true;
        recount_cycles_ = 0;
      } else if (recount_started_) {
        recount_cycles_++;
      }
      const bool reading = root_->chepstow_top__DOT__u_host__DOT__bus_valid &&
                           !root_->chepstow_top__DOT__u_host__DOT__bus_write &&
                           root_->chepstow_top__DOT__u_host__DOT__bus_index == hostlink::TILES;
      if (recount_started_ && reading) {
        tiles_cycles_ = recount_cycles_;
        recount_armed_ = false;
      }
    }
    if (counting_reopen_) {
      reopen_count_++;
      const bool open = access_domain_ == SDRAM ? sdram_open() : link_open();
      if (open) {
        counting_reopen_ = false;
        reopen_cycles_ = reopen_count_;
      }
    }
  }
  core_clock_ = core_clock;

  // Bridge clock edges
  const bool bridge_clock = top.bridge_clk;
  if (bridge_clock && !bridge_clock_) {
    bridge_edges_since_core_++;
    const bool taken = !top.usb_rd_n && !top.usb_oe_n && !top.usb_rxf_n;
    if (taken && !level(CORE) && bridge_edges_since_core_ > CLOSE_EDGES)
      fail("bridge port took a word " + std::to_string(bridge_edges_since_core_) + " bridge cycles into core reset");
    if (waiting_first_edge_ && access_domain_ == BRIDGE && now > release_time_) {
      waiting_first_edge_ = false;
      access_armed_ = false;
      access_time_ = now;
      access_seen_ = !top.usb_rxf_n;
    }
  }
  bridge_clock_ = bridge_clock;
}

// =============================================================================
// Flow
// =============================================================================
class ResetRun {
public:
  explicit ResetRun(Bench& bench)
      : bench_(bench), watch_(bench), random_(bench.options_.seed * 7919 + 11) {
    bench.monitors_.push_back([this] {
      watch_.step();
      if (release_ && bench_.now_ >= release_at_) {
        release_();
        release_ = nullptr;
      }
      for (size_t n = 0; n < triggers_.size();) {
        if (!triggers_[n].when()) {
          n++;
          continue;
        }
        const auto action = std::move(triggers_[n].action);
        triggers_.erase(triggers_.begin() + n);
        action();
      }
    });
  }
  ~ResetRun() { bench_.monitors_.pop_back(); }

  void execute(const std::string& kind);

  // One expected cell of a finished tile corrupted, to see the check fail
  bool plant_kept_ = false;

private:
  // Steps
  bool power_up();
  bool load_all();
  bool start(const CaseSweep& sweep);
  bool resume(const CaseSweep& sweep);
  bool finish(const CaseSweep& sweep);
  void press_button(uint64_t duration);
  void pull(bool cable_out, uint64_t duration);
  bool first_access(Domain domain, const std::function<bool()>& request);
  bool first_read(Domain domain, uint32_t index, uint32_t& value) {
    return first_access(domain, [&] { return bench_.session_.read_register(index, value); });
  }
  void check_chain(uint64_t osc_release, bool power);
  void check_kept(const CaseSweep& sweep, uint32_t done_tiles);
  uint32_t check_link_loss(const CaseSweep& sweep, uint32_t status, size_t core_resets);
  std::vector<uint32_t> parameters(const CaseSweep& sweep) const {
    const CaseData& data = bench_.case_;
    return {uint32_t(data.nx), uint32_t(data.ny), uint32_t(data.nz), sweep.buf_sel,
            sweep.rk_a,        sweep.rk_b,        sweep.rk_c,        uint32_t(sweep.number & 0xFF)};
  }
  void check_parameters(const CaseSweep& sweep);
  uint32_t reg(uint32_t index) { return bench_.read_reg(index); }
  uint64_t uniform(uint64_t low, uint64_t high) { return std::uniform_int_distribution<uint64_t>(low, high)(random_); }

  // Cases
  void core_sweep(bool copy_out);
  void mid_write(bool core, bool cable_out);
  void bridge_copy(bool cable_out);
  void osc_reset();
  void pll_loss();
  void check_reset_values(const std::string& what);
  void sdram_reset();
  void last_tile(bool after_done);

  // Ends a forced reset at a set time while a request waits
  void release_later(uint64_t delay, std::function<void()> release) {
    release_at_ = bench_.now_ + delay;
    bench_.event_time_ = release_at_;
    release_ = std::move(release);
  }

  // Acts inside the simulation loop, once, when the condition first holds
  struct Trigger {
    std::function<bool()> when;
    std::function<void()> action;
  };
  void on(std::function<bool()> when, std::function<void()> action) {
    triggers_.push_back(Trigger{std::move(when), std::move(action)});
  }
  void at(uint64_t time, std::function<void()> action) {
    on([this, time] { return bench_.now_ >= time; }, std::move(action));
  }

  // Cut device packets and flush runs
  void quiet();
  uint8_t stall_in_answer(uint32_t address, uint32_t most);
  uint8_t stall_behind_sync();
  void release_after_reopen(uint64_t delay);
  void check_reopen(const std::string& what, size_t runs_before, bool inside, bool event);
  void check_owed_event(uint32_t state, size_t runs_before);
  void close_in_run(bool core_first, bool behind_sync);
  void cut_answer(int how, bool behind_sync);
  void tiles_reads();

  Bench&                bench_;
  Watch                 watch_;
  std::mt19937_64       random_;
  uint64_t              release_at_ = 0;
  std::function<void()> release_;
  std::vector<Trigger>  triggers_;
};

// -----------------------------------------------------------------------------
// Power-up and load
// -----------------------------------------------------------------------------
bool ResetRun::power_up() {
  if (!bench_.wait_ready()) return false;
  check_chain(watch_.released(OSC), watch_.count(OSC) == 1);
  return true;
}

// The chain from the oscillator domain: lock qualification, the button hold
// (which also runs at power-up, since the button synchronizer starts low) and
// the bridge clock monitor, each timed from the osc_clk release.
void ResetRun::check_chain(uint64_t osc_release, bool power) {
  struct Expect {
    Domain   domain;
    uint64_t cycles;
  };
  const Expect expects[] = {{SDRAM, 256}, {KEEP, 256}, {CORE, 65536}, {BRIDGE, 25000}};
  for (const auto& expect : expects) {
    const auto& list = watch_.assertions(expect.domain);
    uint64_t rise = 0;
    for (const auto& entry : list)
      if (entry.rise > osc_release) {
        rise = entry.rise;
        break;
      }
    const double cycles = rise > osc_release ? double(rise - osc_release) / OSC_PS : -1;
    bench_.note("%s released %.1f osc_clk cycles after osc_rst_n (%s)", DOMAIN_NAME[expect.domain], cycles,
                power ? "power-up" : "forced osc_clk reset");
    if (cycles < expect.cycles || cycles > expect.cycles + 8)
      bench_.fail(std::string(DOMAIN_NAME[expect.domain]) + " released " + std::to_string(cycles) +
                  " osc_clk cycles after osc_rst_n, expected " + std::to_string(expect.cycles) + " to " +
                  std::to_string(expect.cycles + 8));
  }
  const auto& por = watch_.assertions(BRIDGE_POR);
  if (por.back().rise < osc_release || por.back().rise > osc_release + 1 * US)
    bench_.fail("bridge_por_n not released within 1 us of osc_rst_n");
}

bool ResetRun::load_all() {
  bench_.options_.fault_rate = 0;
  return bench_.load();
}

// -----------------------------------------------------------------------------
// Sweep steps
// -----------------------------------------------------------------------------
bool ResetRun::start(const CaseSweep& sweep) {
  if (!bench_.session_.write_registers(hostlink::NX, parameters(sweep))) return false;
  bench_.clear_incomplete();
  bench_.session_.write_register(hostlink::CTRL, hostlink::CLEAR_FLAGS);
  bench_.session_.write_register(hostlink::CTRL, hostlink::START);
  if (reg(hostlink::STATUS) & hostlink::REFUSED) {
    bench_.fail("START refused");
    return false;
  }
  bench_.sweep_running_ = true;
  bench_.stall_next_ = bench_.now_ + 5 * US;
  return true;
}

// Resume by the host rule, with the next sweep's roles and sequence already
// written, which the resume must not take
bool ResetRun::resume(const CaseSweep& sweep) {
  bench_.options_.early_bufsel = true;
  return bench_.resume_after_pull(sweep);
}

bool ResetRun::finish(const CaseSweep& sweep) {
  bench_.sweep_running_ = false;
  bench_.host_.hold_tx(false);
  bench_.stall_on_ = false;
  const uint32_t status = reg(hostlink::STATUS);
  const uint32_t done_tiles = reg(hostlink::DONE_TILES);
  if (!(status & hostlink::DONE) || (status & (hostlink::BUSY | hostlink::PAUSED)))
    bench_.fail("sweep not DONE at the end, STATUS " + hex(status));
  if (done_tiles != uint32_t(bench_.case_.tiles))
    bench_.fail("DONE_TILES " + std::to_string(done_tiles) + " at the end, case has " +
                std::to_string(bench_.case_.tiles));
  bench_.compare(sweep, bench_.options_.readback);
  return true;
}

// -----------------------------------------------------------------------------
// Disturbances
// -----------------------------------------------------------------------------
void ResetRun::press_button(uint64_t duration) {
  bench_.core_reset_ = true;
  bench_.note("user reset pressed for %.1f us", duration / 1e6);
  bench_.top_->user_reset_n = 0;
  bench_.wait_time(duration);
  bench_.top_->user_reset_n = 1;
}

// Cable out with the clock stopped, or the clock stopped with the cable in
void ResetRun::pull(bool cable_out, uint64_t duration) {
  bench_.cable_pulled_ = true;
  bench_.note("%s for %.0f us", cable_out ? "cable pulled" : "bridge clock stopped", duration / 1e6);
  bench_.host_.set_cable(!cable_out);
  bench_.pulled_at_ = bench_.now_;
  bench_.host_.stop_clock(bench_.now_, duration);
  bench_.host_.drop_pending();
  bench_.wait_time(duration);
  bench_.host_.set_cable(true);
  bench_.restart_at_ = bench_.now_;
  bench_.note("cable back");
}

// One register read whose words wait at the pins from before the release, so
// that they are there in the first cycle after it. Flag gaps are turned off
// meanwhile, since a random gap could hide the words in exactly that cycle.
bool ResetRun::first_access(Domain domain, const std::function<bool()>& request) {
  bench_.host_.set_gaps(0, bench_.options_.gaps ? 0.05 : 0);
  watch_.expect_access(domain);
  bench_.session_.set_timeout(3000 * US);
  const auto before = bench_.session_.counters();
  const bool answered = request();
  const auto after = bench_.session_.counters();
  bench_.session_.set_timeout(400 * US);
  bench_.host_.set_gaps(bench_.options_.gaps ? 0.05 : 0, bench_.options_.gaps ? 0.05 : 0);
  if (!watch_.access_seen()) {
    bench_.fail(std::string("no access waiting in the first cycle after ") + DOMAIN_NAME[domain] + " was released");
    return answered;
  }
  const bool first_time = answered && bench_.session_.last_request().attempts == 1 &&
                          after.resends == before.resends && after.timeouts == before.timeouts;
  bench_.note("access waiting in the first cycle after %s released (%.3f us), answered %s", DOMAIN_NAME[domain],
              watch_.access_time() / 1e6, first_time ? "at the first attempt" : answered ? "after a resend" : "never");
  if (domain != BRIDGE)
    bench_.note("port open %llu core cycles after the release", (unsigned long long)watch_.reopen_core_cycles());
  if (!first_time)
    bench_.fail(std::string("access in the first cycle after ") + DOMAIN_NAME[domain] + " not answered at once");
  return answered;
}

// Parameter registers sit in the retained block with the sweep state
void ResetRun::check_parameters(const CaseSweep& sweep) {
  std::vector<uint32_t> values;
  bench_.session_.read_registers(hostlink::NX, 8, values);
  if (values != parameters(sweep)) bench_.fail("parameter registers changed across the reset");
}

// SDRAM contents a reset must keep: the sweep's input and start-of-step
// buffers, the coordinate records, and every cell of the finished tiles
void ResetRun::check_kept(const CaseSweep& sweep, uint32_t done_tiles) {
  const CaseData& data = bench_.case_;
  uint64_t wrong = 0;
  auto image = [&](uint32_t base, const std::vector<uint32_t>& words) {
    for (size_t n = 0; n < words.size(); n++) wrong += bench_.sdram_.peek(base + n) != words[n];
  };
  image(data.columns_base, data.columns);
  image(data.levels_base, data.levels);
  if (sweep.number == 1) image(data.buffers[sweep.input], data.initial);
  if (wrong) bench_.fail(std::to_string(wrong) + " input or coordinate words changed across the reset");

  uint64_t cells = 0, lost = 0;
  for (int k = 2; k <= data.nz - 3; k++)
    for (int j = 2; j <= data.ny - 3; j++)
      for (int i = 2; i <= data.nx - 3; i++) {
        if (uint32_t(data.tile_of(i, j)) >= done_tiles) continue;
        const uint32_t pair = data.pair_offset(i, j, k);
        uint32_t words[9];
        for (int w = 0; w < 9; w++) words[w] = bench_.sdram_.peek(data.buffers[sweep.output] + pair + w);
        auto wanted = CaseData::cell(&sweep.result[pair], i & 1);
        if (plant_kept_ && cells == 0) wanted[0] ^= 1;
        cells++;
        lost += CaseData::cell(words, i & 1) != wanted;
      }
  bench_.note("kept across the reset: inputs and coordinates, %llu cells of %u finished tiles",
              (unsigned long long)cells, done_tiles);
  if (lost) bench_.fail(std::to_string(lost) + " cells of finished tiles changed across the reset");
}

// After a lost bridge side the sweep stands at a tile boundary, or is done,
// and CUT names a tile whose copy-out the host really lacks. Packets already
// in the bridge FIFO are lost without CUT, so a clear CUT proves nothing.
uint32_t ResetRun::check_link_loss(const CaseSweep& sweep, uint32_t status, size_t core_resets) {
  const uint32_t done_tiles = reg(hostlink::DONE_TILES);
  const uint32_t cut_tile = reg(hostlink::CUT_TILE);
  const uint32_t tiles = uint32_t(bench_.case_.tiles);
  bench_.note("after the pull: STATUS 0x%x, DONE_TILES %u, CUT_TILE 0x%x", status, done_tiles, cut_tile);
  if (status & hostlink::BUSY) bench_.fail("sweep still BUSY after the bridge side was lost");
  if ((status & hostlink::DONE) ? done_tiles != tiles : !(status & hostlink::PAUSED) || done_tiles >= tiles)
    bench_.fail("STATUS " + hex(status) + " with DONE_TILES " + std::to_string(done_tiles) + " of " +
                std::to_string(tiles));
  if (bool(status & hostlink::CUT) != (cut_tile != 0xFFFF)) bench_.fail("CUT and CUT_TILE disagree");
  if (cut_tile != 0xFFFF && (cut_tile > done_tiles || cut_tile >= tiles || bench_.tile_received(sweep, cut_tile)))
    bench_.fail("CUT_TILE " + std::to_string(cut_tile) + " names a tile beyond DONE_TILES or one fully received");
  if (watch_.count(CORE) != core_resets) bench_.fail("core reset by a lost bridge side");
  check_kept(sweep, done_tiles);
  return done_tiles;
}

// =============================================================================
// Cases
// =============================================================================
// Core reset alone during a sweep, optionally with the copy-out queues full
// behind a host that takes nothing
void ResetRun::core_sweep(bool copy_out) {
  const CaseSweep& sweep = bench_.case_.sweeps[0];
  if (!start(sweep)) return;
  bench_.wait_time(uniform(10, copy_out ? 250 : 350) * US);
  if (copy_out) {
    bench_.host_.hold_tx(true);
    bench_.sweep_running_ = false;
    bench_.wait_time(30 * US);
  }

  const uint32_t state = watch_.sweep_state();
  const uint32_t done_tiles = watch_.done_tiles();
  const size_t bridge_resets = watch_.count(BRIDGE);
  const size_t runs = bench_.host_.flush_runs().size();
  bench_.note("core reset with sweep state %u, DONE_TILES %u", state, done_tiles);
  press_button(10 * US);
  bench_.host_.hold_tx(false);
  bench_.sweep_running_ = true;

  uint32_t status = 0;
  first_read(CORE, hostlink::STATUS, status);
  check_owed_event(state, runs);
  const uint32_t tiles_after = reg(hostlink::DONE_TILES);
  const uint32_t cut_tile = reg(hostlink::CUT_TILE);
  bench_.note("after the core reset: STATUS 0x%x, DONE_TILES %u, CUT_TILE 0x%x", status, tiles_after, cut_tile);

  // A busy sweep is paused at once and keeps its finished tiles
  const uint32_t want = state == SWEEP_BUSY ? hostlink::PAUSED : hostlink::DONE;
  if ((status & 7) != want)
    bench_.fail("STATUS " + hex(status) + " after a core reset in sweep state " + std::to_string(state));
  if (!(status & (1u << 7))) bench_.fail("RESUMABLE cleared by a core reset");
  if (status & (hostlink::WINC | hostlink::CUT)) bench_.fail("WINC or CUT set by a core reset during a sweep");
  if (tiles_after != done_tiles) bench_.fail("DONE_TILES changed across a core reset");
  if (cut_tile != 0xFFFF) bench_.fail("CUT_TILE set by a core reset");
  if (watch_.count(BRIDGE) != bridge_resets) bench_.fail("bridge domain reset by a core reset");
  check_parameters(sweep);
  check_kept(sweep, done_tiles);

  if (resume(sweep)) finish(sweep);
}

// A MEM_WR cut off halfway through its payload by a core reset or a lost
// bridge side, in the middle of the load of the initial state
void ResetRun::mid_write(bool core, bool cable_out) {
  CaseData& data = bench_.case_;
  const uint32_t buffer = data.buffers[data.initial_buffer];
  const uint32_t split = uint32_t(uniform(0, data.initial.size() / 2)) / 256 * 256;
  const std::vector<uint32_t> head(data.initial.begin(), data.initial.begin() + split);
  const std::vector<uint32_t> rest(data.initial.begin() + split, data.initial.end());
  bench_.options_.fault_rate = 0;
  bench_.session_.set_fault_rate(0);
  if (!bench_.session_.write_memory(data.columns_base, data.columns) ||
      !bench_.session_.write_memory(data.levels_base, data.levels) ||
      (split && !bench_.session_.write_memory(buffer, head)))
    return;

  // Cut write, with the parameters already written
  const CaseSweep& sweep = data.sweeps[0];
  bench_.session_.write_registers(hostlink::NX, parameters(sweep));
  const uint32_t length = std::min<size_t>(256, rest.size());
  const uint32_t base = buffer + split;
  const std::vector<uint32_t> words(rest.begin(), rest.begin() + length);
  const auto before = bench_.session_.snapshot();
  const size_t keep = 4 + uniform(1, length - 1);
  bench_.session_.send_truncated(base, words, keep);
  bench_.wait_time(30 * US);
  bench_.note("MEM_WR of %u words at 0x%06x cut after %zu words", length, base, keep - 4);

  uint32_t status = 0;
  if (core) {
    press_button(10 * US);
    first_read(CORE, hostlink::STATUS, status);
    check_parameters(sweep);
  } else {
    pull(cable_out, 1200 * US);
    first_read(BRIDGE, hostlink::STATUS, status);
  }
  const uint32_t low = reg(hostlink::WINC_LO), high = reg(hostlink::WINC_HI);
  bench_.note("after the cut: STATUS 0x%x, WINC 0x%06x..0x%06x", status, low, high);
  if (!(status & hostlink::WINC) || low != base || high != base + length - 1)
    bench_.fail("cut write did not set WINC over exactly its range");

  uint64_t outside = 0;
  for (const auto& entry : bench_.session_.snapshot()) {
    if (entry.first >= base && entry.first < base + length) continue;
    const auto found = before.find(entry.first);
    outside += found == before.end() || found->second != entry.second;
  }
  if (outside) bench_.fail(std::to_string(outside) + " SDRAM words outside the cut write changed");

  // START is refused while WINC is set, and the host then writes again
  bench_.session_.write_register(hostlink::CTRL, hostlink::START);
  status = reg(hostlink::STATUS);
  if (!(status & hostlink::REFUSED) || (status & hostlink::BUSY)) bench_.fail("START accepted with WINC set");
  bench_.session_.write_register(hostlink::CTRL, hostlink::CLEAR_WINC | hostlink::CLEAR_FLAGS);
  if (!bench_.session_.write_memory(base, rest)) return;
  uint64_t wrong = 0;
  for (size_t n = 0; n < data.initial.size(); n++) wrong += bench_.sdram_.peek(buffer + n) != data.initial[n];
  if (wrong) bench_.fail(std::to_string(wrong) + " words of the initial state wrong after the rewrite");

  if (start(sweep) && bench_.wait_done(sweep)) finish(sweep);
}

// The bridge side lost while the copy-out queues are full behind a host that
// takes nothing
void ResetRun::bridge_copy(bool cable_out) {
  const CaseSweep& sweep = bench_.case_.sweeps[0];
  if (!start(sweep)) return;
  bench_.wait_time(uniform(10, 250) * US);
  bench_.host_.hold_tx(true);
  bench_.sweep_running_ = false;
  bench_.wait_time(30 * US);
  const size_t core_resets = watch_.count(CORE);
  pull(cable_out, 1200 * US);
  bench_.host_.hold_tx(false);
  bench_.sweep_running_ = true;

  uint32_t status = 0;
  first_read(BRIDGE, hostlink::STATUS, status);
  check_link_loss(sweep, status, core_resets);

  if (resume(sweep)) finish(sweep);
}

// The osc_clk reset, forced, resets every domain as power-up does but with
// the PLL still locked
void ResetRun::osc_reset() {
  const CaseSweep& sweep = bench_.case_.sweeps[0];
  if (!start(sweep)) return;
  bench_.wait_time(uniform(10, 350) * US);

  bench_.note("osc_clk domain reset forced for 10 osc_clk cycles");
  bench_.pll_dropped_ = true;
  const bool locked = bench_.top_->rootp->chepstow_top__DOT__pll_locked;
  watch_.force_osc(true);
  bench_.wait_time(10 * OSC_PS);
  watch_.force_osc(false);
  const uint64_t forced = watch_.assertions(OSC).back().fall;
  bench_.host_.drop_pending();
  bench_.sweep_running_ = false;
  bench_.host_.hold_tx(false);
  bench_.session_.forget_copies();

  uint32_t id = 0;
  first_read(BRIDGE, hostlink::ID, id);
  if (id != hostlink::ID_VALUE) bench_.fail("ID reads wrong after the osc_clk reset");
  if (!bench_.top_->rootp->chepstow_top__DOT__pll_locked || !locked) bench_.fail("PLL lost lock in an osc_clk reset");
  for (Domain d : {SDRAM, KEEP, CORE, BRIDGE_POR, BRIDGE}) {
    const auto& list = watch_.assertions(d);
    if (list.back().fall < forced) bench_.fail(std::string(DOMAIN_NAME[d]) + " not asserted by the osc_clk reset");
  }

  check_reset_values("osc_clk reset");

  // The host loads again and the sweep runs from the start
  if (power_up() && load_all() && start(sweep) && bench_.wait_done(sweep)) finish(sweep);
}

// Every register from STATUS to TILES is back at its reset value
void ResetRun::check_reset_values(const std::string& what) {
  std::vector<uint32_t> values;
  bench_.session_.read_registers(hostlink::STATUS, 20, values);
  std::vector<uint32_t> reset_values(20, 0);
  reset_values[hostlink::BUF_SEL - hostlink::STATUS] = 0x24;
  reset_values[hostlink::CUT_TILE - hostlink::STATUS] = 0xFFFF;
  if (values.size() != reset_values.size()) {
    bench_.fail("registers STATUS to TILES not read after the " + what);
    return;
  }
  values[0] &= ~uint32_t(hostlink::SDRAM_READY);
  for (size_t n = 0; n < values.size(); n++)
    if (values[n] != reset_values[n]) {
      char text[112];
      std::snprintf(text, sizeof text, "register 0x%02zx reads 0x%x after the %s, reset value 0x%x", n + 3, values[n],
                    what.c_str(), reset_values[n]);
      bench_.fail(text);
    }
}

// Loss of the main PLL's lock during a sweep. The SDRAM, keep and core
// domains are reset together, the retained block with them, and are
// released once lock has held for LOCK_CYCLES, with no button hold. The
// host then loads again and starts the sweep over.
void ResetRun::pll_loss() {
  const CaseSweep& sweep = bench_.case_.sweeps[0];
  if (!start(sweep)) return;
  bench_.wait_time(uniform(10, 350) * US);

  const Domain lost_domains[] = {SDRAM, KEEP, CORE};
  size_t before[DOMAINS];
  for (int d = 0; d < DOMAINS; d++) before[d] = watch_.count(Domain(d));
  auto* root = bench_.top_->rootp;
  const uint64_t hold = uniform(2, 20) * US;
  bench_.note("PLL lock held off for %.0f us with sweep state %u, DONE_TILES %u", hold / 1e6, watch_.sweep_state(),
              watch_.done_tiles());
  bench_.pll_dropped_ = true;
  bench_.sweep_running_ = false;
  bench_.host_.hold_tx(false);
  const uint64_t lost = bench_.now_;
  set_pll_hold(1);
  bench_.wait_time(hold);

  // While lock is lost
  const uint8_t leds = bench_.top_->led;
  const bool locked = root->chepstow_top__DOT__pll_locked;
  bool reset = true;
  std::string asserted;
  for (Domain d : lost_domains) {
    const bool seen = watch_.count(d) > before[d] && watch_.assertions(d).back().fall >= lost && !watch_.level(d);
    if (!seen) bench_.fail(std::string(DOMAIN_NAME[d]) + " not asserted while PLL lock is lost");
    reset = reset && seen;
    if (seen) asserted += std::string(asserted.empty() ? "" : ", ") + DOMAIN_NAME[d];
  }
  bench_.note("%.0f us into the loss: PLL lock %d, LEDs 0x%x, asserted: %s", hold / 1e6, locked, leds,
              asserted.empty() ? "none" : asserted.c_str());
  if (locked) bench_.fail("PLL reports lock while its reference is held off");
  if (leds & 0x1) bench_.fail("LED 0 (PLL locked) lit while PLL lock is lost");
  if (leds & 0x2) bench_.fail("LED 1 (SDRAM ready) lit while PLL lock is lost");
  if (leds & 0x8) bench_.fail("LED 3 (core port open) lit while PLL lock is lost");
  if (!(leds & 0x4)) bench_.fail("LED 2 (bridge clock running) dark while the main PLL is out of lock");
  if (!reset) {
    set_pll_hold(0);
    return;
  }

  // Lock returns, and a status read waits at the pins for the core release
  auto relocked = std::make_shared<uint64_t>(0);
  on([root] { return root->chepstow_top__DOT__pll_locked; }, [this, relocked] { *relocked = bench_.now_; });
  set_pll_hold(0);
  bench_.session_.forget_copies();
  uint32_t status = 0;
  first_read(CORE, hostlink::STATUS, status);
  if (!*relocked) {
    bench_.fail("PLL never locked again");
    return;
  }

  // Releases counted from the return of lock
  for (Domain d : {SDRAM, KEEP}) {
    const uint64_t rise = watch_.released(d);
    const double cycles = rise > *relocked ? double(rise - *relocked) / OSC_PS : -1;
    bench_.note("%s released %.1f osc_clk cycles after the PLL locked again", DOMAIN_NAME[d], cycles);
    if (cycles < 256 || cycles > 264)
      bench_.fail(std::string(DOMAIN_NAME[d]) + " released " + std::to_string(cycles) +
                  " osc_clk cycles after lock returned, expected 256 to 264");
  }
  const uint64_t keep_rise = watch_.released(KEEP), core_rise = watch_.released(CORE);
  bench_.note("core_rst_n released %.3f us after keep_rst_n",
              core_rise >= keep_rise ? (core_rise - keep_rise) / 1e6 : -1.0);
  if (core_rise < keep_rise || core_rise > keep_rise + US)
    bench_.fail("core_rst_n not released with keep_rst_n after a loss of lock");
  if (watch_.count(OSC) != before[OSC] || watch_.count(BRIDGE) != before[BRIDGE])
    bench_.fail("osc_clk or bridge domain reset by a loss of PLL lock");
  for (Domain d : lost_domains)
    if (watch_.count(d) != before[d] + 1) bench_.fail(std::string(DOMAIN_NAME[d]) + " asserted more than once");

  // The retained block was reset with the rest, and the SDRAM is initialized again
  bench_.note("after the loss of lock: STATUS 0x%x", status);
  if (status & hostlink::SDRAM_READY) bench_.fail("SDRAM_READY set while the SDRAM is initialized again");
  if (status & ~uint32_t(hostlink::SDRAM_READY))
    bench_.fail("STATUS " + hex(status) + " after a loss of lock, sweep state or flags kept");
  check_reset_values("loss of PLL lock");

  // The host loads again and the sweep runs from the start
  if (bench_.wait_ready() && load_all() && start(sweep) && bench_.wait_done(sweep)) finish(sweep);
}

// The SDRAM-domain reset, forced, since the image raises it only together
// with every core_clk reset. The core follows it, so the outcome is that of
// a core reset, and the SDRAM is initialized again.
void ResetRun::sdram_reset() {
  const CaseSweep& sweep = bench_.case_.sweeps[0];
  if (!start(sweep)) return;
  bench_.wait_time(uniform(10, 350) * US);

  const uint32_t state = watch_.sweep_state();
  const uint32_t done_tiles = watch_.done_tiles();
  const size_t bridge_resets = watch_.count(BRIDGE), core_resets = watch_.count(CORE);
  const size_t runs = bench_.host_.flush_runs().size();
  bench_.note("SDRAM-domain reset forced for 150 us with sweep state %u, DONE_TILES %u", state, done_tiles);
  bench_.core_reset_ = true;
  watch_.force_sdram(true);
  const uint64_t forced = bench_.now_;
  release_later(150 * US, [this] { watch_.force_sdram(false); });
  bench_.wait_time(1 * US);
  const uint64_t sdram_fall = watch_.assertions(SDRAM).back().fall;
  if (watch_.count(CORE) != core_resets + 1 || watch_.assertions(CORE).back().fall != sdram_fall || sdram_fall < forced)
    bench_.fail("core_rst_n not asserted with the SDRAM-domain reset");

  // A status read waits at the pins when the reset ends, and sees the SDRAM
  // still initializing. A read of coordinate records then waits for it.
  uint32_t status = 0;
  first_read(SDRAM, hostlink::STATUS, status);
  check_owed_event(state, runs);
  if (status & hostlink::SDRAM_READY) bench_.fail("SDRAM_READY set while the SDRAM is initialized again");
  const CaseData& data = bench_.case_;
  std::vector<uint32_t> words;
  if (bench_.session_.read_memory(data.columns_base, 64, words) &&
      !std::equal(words.begin(), words.end(), data.columns.begin()))
    bench_.fail("coordinate records read wrong after the SDRAM-domain reset");
  if (watch_.count(BRIDGE) != bridge_resets) bench_.fail("bridge domain reset by an SDRAM-domain reset");
  const uint32_t ready = reg(hostlink::STATUS);
  const uint32_t tiles_after = reg(hostlink::DONE_TILES);
  const uint32_t cut_tile = reg(hostlink::CUT_TILE);
  bench_.note("after the SDRAM-domain reset: STATUS 0x%x, then 0x%x, DONE_TILES %u, CUT_TILE 0x%x", status, ready,
              tiles_after, cut_tile);
  const uint32_t want = state == SWEEP_BUSY ? hostlink::PAUSED : hostlink::DONE;
  if ((status & 7) != want) bench_.fail("STATUS " + hex(status) + " after an SDRAM-domain reset");
  if (!(ready & hostlink::SDRAM_READY)) bench_.fail("SDRAM_READY clear after the SDRAM was initialized again");
  if (status & (hostlink::WINC | hostlink::CUT)) bench_.fail("WINC or CUT set by an SDRAM-domain reset");
  if (tiles_after != done_tiles) bench_.fail("DONE_TILES changed across an SDRAM-domain reset");
  if (cut_tile != 0xFFFF) bench_.fail("CUT_TILE set by an SDRAM-domain reset");
  check_parameters(sweep);
  check_kept(sweep, done_tiles);

  if (resume(sweep)) finish(sweep);
}

// Link loss in the last tile, or just after DONE while the last tile's
// copy-out still waits in the device
void ResetRun::last_tile(bool after_done) {
  const CaseSweep& sweep = bench_.case_.sweeps[0];
  const uint32_t last = uint32_t(bench_.case_.tiles - 1);
  if (!start(sweep)) return;
  if (!bench_.run([&] { return watch_.tile_running(last); }, 3 * MS)) {
    bench_.fail("sweep never reached its last tile");
    return;
  }
  const uint64_t last_started = bench_.now_;
  if (after_done) {
    bench_.host_.hold_tx(true);
    bench_.sweep_running_ = false;
    if (!bench_.run([&] { return watch_.sweep_state() == SWEEP_DONE; }, 1 * MS)) {
      bench_.fail("sweep never reached DONE");
      return;
    }
    bench_.wait_time(uniform(0, 10) * US);
  } else {
    bench_.wait_time(uniform(0, 20) * US);
  }
  if (!after_done) bench_.note("cable pulled %.3f us into the last tile", (bench_.now_ - last_started) / 1e6);
  const uint32_t state = watch_.sweep_state();
  const uint32_t done_tiles = watch_.done_tiles();
  const size_t core_resets = watch_.count(CORE);
  bench_.note("cable pulled with sweep state %u, DONE_TILES %u", state, done_tiles);
  if (after_done ? state != SWEEP_DONE : (state != SWEEP_BUSY || done_tiles != last || !watch_.tile_running(last)))
    bench_.fail("cable pull not timed " + std::string(after_done ? "after DONE" : "in the last tile"));
  pull(true, 1200 * US);
  bench_.host_.hold_tx(false);
  bench_.sweep_running_ = true;

  uint32_t status = 0;
  first_read(BRIDGE, hostlink::STATUS, status);

  // The last tile finishes rather than pausing, so the sweep is DONE
  if ((status & 7) != hostlink::DONE) bench_.fail("sweep not DONE after a pull in or after its last tile");
  check_link_loss(sweep, status, core_resets);

  // The resume repeats the lost tiles with the latched roles and sequence
  if (resume(sweep)) finish(sweep);
}

// =============================================================================
// Cut device packets, flush runs and the owed EVENT
// =============================================================================
// No back-pressure bursts, so that only the directed stalls below hold the
// transmit side
void ResetRun::quiet() {
  bench_.sweep_running_ = false;
  bench_.stall_on_ = false;
  bench_.host_.hold_tx(false);
}

// A MEM_RD of 1,024 words whose answer the host stops taking once it is
// 1 to `most` payload words in. The host then takes nothing until released.
uint8_t ResetRun::stall_in_answer(uint32_t address, uint32_t most) {
  quiet();
  const size_t words = 4 + uniform(1, most);
  bench_.host_.stall_inside(hostlink::MEM_DATA, words);
  const uint8_t tag = bench_.session_.post(hostlink::MEM_RD, address, hostlink::MAX_LENGTH);
  if (!bench_.run([&] { return bench_.host_.holding_tx(); }, 2 * MS) ||
      bench_.host_.packet_opcode() != hostlink::MEM_DATA)
    bench_.fail("host never stalled inside the MEM_DATA answer");
  bench_.wait_time(uniform(1, 20) * US);
  bench_.note("host stalled %zu words into a MEM_DATA of 1,024 words", bench_.host_.packet_words());
  return tag;
}

// The WR_ACK of a register write, after whose sync word the host stalls
uint8_t ResetRun::stall_behind_sync() {
  quiet();
  bench_.host_.stall_inside(0, 1);
  const uint8_t tag = bench_.session_.post(hostlink::REG_WR, hostlink::RESUME_TILE, 1, {0});
  if (!bench_.run([&] { return bench_.host_.holding_tx(); }, 2 * MS) || bench_.host_.packet_words() != 1)
    bench_.fail("host never stalled behind the sync word of the WR_ACK");
  bench_.wait_time(uniform(1, 20) * US);
  bench_.note("host stalled behind the sync word of a WR_ACK");
  return tag;
}

// The stall ends a random time after the link has closed and opened again
void ResetRun::release_after_reopen(uint64_t delay) {
  auto closed = std::make_shared<bool>(false);
  on([this, closed] {
    if (!watch_.link_open()) *closed = true;
    return *closed && watch_.link_open();
  }, [this, delay] {
    bench_.note("link open again, host %s, stall ends in %.0f us",
                bench_.host_.inside_packet() ? "inside the cut packet" : "hunting", delay / 1e6);
    at(bench_.now_ + delay, [this] { bench_.host_.hold_tx(false); });
  });
}

// The run after the last reopen: long enough, all filler, the host inside
// the cut packet when it began if so planned, and the owed EVENT first after it
void ResetRun::check_reopen(const std::string& what, size_t runs_before, bool inside, bool event) {
  const auto& runs = bench_.host_.flush_runs();
  if (runs.size() <= runs_before) {
    bench_.fail("no reopen of the link seen after the " + what);
    return;
  }
  const FlushRun& run = runs.back();
  char text[200];
  std::snprintf(text, sizeof text, "flush run after the %s: %llu words, %s, first packet after it type 0x%02x, "
                "info 0x%x", what.c_str(), (unsigned long long)run.words,
                run.inside ? "host inside the cut packet at the reopen" : "host hunting at the reopen",
                run.first_opcode, run.first_info);
  bench_.note("%s", text);
  if (!run.ended) bench_.fail("no sync word after the flush run of the " + what);
  if (run.words < hostlink::FLUSH_WORDS)
    bench_.fail("flush run of " + std::to_string(run.words) + " words after the " + what);
  if (inside && !run.inside) bench_.fail("host was not inside the cut packet when the link reopened");
  if (inside && bench_.host_.cut_packets() == 0) bench_.fail("the cut packet never failed its CRC at the host");
  if (!event) return;
  const bool paused = run.first_seen && run.first_opcode == hostlink::EVENT && (run.first_info & hostlink::PAUSED) &&
                      !(run.first_info & hostlink::BUSY);
  if (!paused) bench_.fail("first packet after the flush run of the " + what + " is not the owed PAUSED EVENT");
}

// A core reset of a busy sweep owes the host a PAUSED EVENT
void ResetRun::check_owed_event(uint32_t state, size_t runs_before) {
  if (state != SWEEP_BUSY) {
    bench_.note("sweep not busy at the reset, so no EVENT is owed");
    return;
  }
  check_reopen("core reset", runs_before, false, true);
}

// A 1,024-word MEM_DATA cut by a core reset in a busy sweep (0), a bridge
// PLL lock loss (1) or a cable pull (2), with the host stalled inside it
// from before the close until after the reopen. Behind its sync word, the
// cut packet is a WR_ACK and no sweep runs.
void ResetRun::cut_answer(int how, bool behind_sync) {
  const CaseData& data = bench_.case_;
  const CaseSweep& sweep = data.sweeps[0];
  const uint32_t buffer = data.buffers[data.initial_buffer];
  const bool sweeping = how == 0 && !behind_sync;
  if (sweeping) {
    if (!start(sweep)) return;
    bench_.wait_time(uniform(10, 150) * US);
  }
  const uint8_t tag = behind_sync ? stall_behind_sync() : stall_in_answer(buffer, 1000);
  const uint32_t state = watch_.sweep_state();
  const uint32_t done_tiles = watch_.done_tiles();
  const size_t core_resets = watch_.count(CORE), bridge_resets = watch_.count(BRIDGE);
  const size_t runs = bench_.host_.flush_runs().size();
  if (sweeping && state != SWEEP_BUSY) bench_.fail("sweep not busy at the core reset");
  release_after_reopen(uniform(1, 30) * US);

  uint32_t status = 0;
  if (how == 0) {
    press_button(10 * US);
    first_read(CORE, hostlink::STATUS, status);
  } else if (how == 1) {
    bench_.note("bridge PLL lock taken away");
    watch_.force_bridge_lock(true);
    bench_.wait_time(uniform(2, 20) * US);
    watch_.force_bridge_lock(false);
    if (watch_.count(BRIDGE) == bridge_resets) bench_.fail("bridge side not reset by a loss of the bridge PLL's lock");
    first_read(BRIDGE, hostlink::STATUS, status);
  } else {
    pull(true, 1200 * US);
    first_read(BRIDGE, hostlink::STATUS, status);
  }
  bench_.session_.abandon(tag);
  const char* const what[] = {"core reset", "bridge PLL lock loss", "cable pull"};
  check_reopen(what[how], runs, true, sweeping);
  bench_.note("after the %s: STATUS 0x%x", what[how], status);

  if (!sweeping) {
    if (how != 0 && watch_.count(CORE) != core_resets) bench_.fail("core reset by a lost bridge side");
    std::vector<uint32_t> words;
    if (!bench_.session_.read_memory(buffer, hostlink::MAX_LENGTH, words) ||
        !std::equal(words.begin(), words.end(), data.initial.begin()))
      bench_.fail("MEM_RD after the reopen read wrong words");
    return;
  }
  if ((status & 7) != hostlink::PAUSED) bench_.fail("STATUS " + hex(status) + " after a core reset of a busy sweep");
  if (reg(hostlink::DONE_TILES) != done_tiles) bench_.fail("DONE_TILES changed across a core reset");
  check_parameters(sweep);
  check_kept(sweep, done_tiles);
  if (resume(sweep)) finish(sweep);
}

// A second close while the flush run of the first is being taken, with the
// host stalled again until after the second reopen. The run must start again
// from zero, so at least 1,030 fillers follow the second reopen.
// Behind the sync word of a WR_ACK, the host has taken one filler when the
// second close comes, and still needs the header CRC word of the cut packet.
void ResetRun::close_in_run(bool core_first, bool behind_sync) {
  const CaseData& data = bench_.case_;
  const uint32_t buffer = data.buffers[data.initial_buffer];
  const uint8_t tag = behind_sync ? stall_behind_sync() : stall_in_answer(buffer, 200);
  const uint64_t inside = behind_sync ? 0 : bench_.host_.packet_words() - 4;
  const uint64_t taken = behind_sync ? 1 : uniform(50, hostlink::MAX_LENGTH - inside - 50);
  const size_t core_resets = watch_.count(CORE), bridge_resets = watch_.count(BRIDGE);
  release_after_reopen(uniform(1, 10) * US);

  // Second close once the host has taken `taken` fillers of the first run
  // and stalled there
  bench_.host_.stall_in_run(taken);
  auto second = std::make_shared<uint64_t>(0);
  on([this, taken] {
    return bench_.host_.in_flush_run() && bench_.host_.flush_words() >= taken && bench_.host_.holding_tx();
  }, [this, second, core_first] {
       *second = bench_.now_;
       bench_.note("%s after %llu words of the flush run, host %s", core_first ? "bridge PLL lock taken away" :
                   "user reset pressed", (unsigned long long)bench_.host_.flush_words(),
                   bench_.host_.inside_packet() ? "still inside the cut packet" : "hunting");
       if (core_first) {
         watch_.force_bridge_lock(true);
         at(bench_.now_ + uniform(2, 20) * US, [this] { watch_.force_bridge_lock(false); });
       } else {
         bench_.core_reset_ = true;
         bench_.top_->user_reset_n = 0;
         at(bench_.now_ + 10 * US, [this] { bench_.top_->user_reset_n = 1; });
       }
     });

  // First close
  if (core_first) {
    press_button(10 * US);
  } else {
    bench_.note("bridge PLL lock taken away");
    watch_.force_bridge_lock(true);
    bench_.wait_time(uniform(2, 20) * US);
    watch_.force_bridge_lock(false);
  }
  if (!bench_.run([&] { return *second != 0; }, 4 * MS)) {
    bench_.fail("the flush run after the first reopen never reached " + std::to_string(taken) + " words");
    return;
  }
  const size_t runs = bench_.host_.flush_runs().size();
  bench_.wait_time(25 * US);
  if (watch_.count(CORE) != core_resets + 1 || watch_.count(BRIDGE) != bridge_resets + 1)
    bench_.fail("not exactly one core reset and one bridge-side reset");

  // The request waits at the pins for the second reopen
  release_after_reopen(uniform(1, 10) * US);
  uint32_t status = 0;
  first_read(core_first ? BRIDGE : CORE, hostlink::STATUS, status);
  bench_.session_.abandon(tag);
  const FlushRun cut = bench_.host_.flush_runs()[runs - 1];
  bench_.note("first flush run cut by the second close after %llu words", (unsigned long long)cut.words);
  if (!cut.restarted || cut.ended) bench_.fail("the second close did not fall in the flush run");
  check_reopen(core_first ? "bridge PLL lock loss during the flush run" : "core reset during the flush run", runs,
               true, false);

  std::vector<uint32_t> words;
  if (!bench_.session_.read_memory(buffer, hostlink::MAX_LENGTH, words) ||
      !std::equal(words.begin(), words.end(), data.initial.begin()))
    bench_.fail("MEM_RD after the second reopen read wrong words");
}

// =============================================================================
// TILES reads
// =============================================================================
// TILES right behind a START, after its WR_ACK, right behind NX and NY writes,
// and waiting at the pins through a core reset. Each read must give the
// count of the latched shape by the tiling rule.
void ResetRun::tiles_reads() {
  const CaseData& data = bench_.case_;
  const CaseSweep& sweep = data.sweeps[0];
  const uint32_t tiles = uint32_t(data.tiles);
  auto expect = [&](uint32_t value, const std::string& when) {
    bench_.note("TILES %s: %u", when.c_str(), value);
    if (value != tiles)
      bench_.fail("TILES " + when + " reads " + std::to_string(value) + ", the latched shape has " +
                  std::to_string(tiles));
  };
  auto window = [&](const std::string& after) {
    const int cycles = watch_.tiles_read_cycles();
    bench_.note("the TILES read reached the register bus %d core cycles after %s, %s the %d-cycle recount",
                cycles, after.c_str(), cycles >= 0 && cycles <= RECOUNT_CYCLES ? "inside" : "outside",
                RECOUNT_CYCLES);
    if (cycles < 0) bench_.fail("no TILES read seen on the register bus after " + after);
  };

  // START with the read queued behind it
  if (!bench_.session_.write_registers(hostlink::NX, parameters(sweep))) return;
  bench_.clear_incomplete();
  bench_.session_.write_register(hostlink::CTRL, hostlink::CLEAR_FLAGS);
  watch_.expect_tiles_read(Watch::Recount::START);
  const uint8_t start_tag = bench_.session_.post(hostlink::REG_WR, hostlink::CTRL, 1, {hostlink::START});
  const uint8_t read_tag = bench_.session_.post(hostlink::REG_RD, hostlink::TILES, 1);
  Packet acknowledge, value;
  if (!bench_.session_.collect(start_tag, acknowledge) || acknowledge.opcode != hostlink::WR_ACK)
    bench_.fail("START not acknowledged");
  if (!bench_.session_.collect(read_tag, value) || value.payload.size() != 1) {
    bench_.fail("TILES read behind START not answered");
    return;
  }
  expect(value.payload[0], "read right behind START");
  window("the START pulse");
  if (reg(hostlink::STATUS) & hostlink::REFUSED) {
    bench_.fail("START refused");
    return;
  }
  expect(reg(hostlink::TILES), "read after the WR_ACK of START");

  // NX and NY writes change the registers, not the latched shape
  const uint32_t values[] = {uint32_t(data.nx + 2), uint32_t(data.ny + 1)};
  const uint32_t indices[] = {hostlink::NX, hostlink::NY};
  for (int n = 0; n < 2; n++) {
    const uint8_t write_tag = bench_.session_.post(hostlink::REG_WR, indices[n], 1, {values[n]});
    const uint8_t tag = bench_.session_.post(hostlink::REG_RD, hostlink::TILES, 1);
    if (!bench_.session_.collect(write_tag, acknowledge) || !bench_.session_.collect(tag, value) ||
        value.payload.size() != 1) {
      bench_.fail("write and TILES read behind it not answered");
      return;
    }
    expect(value.payload[0], n == 0 ? "read right behind an NX write" : "read right behind an NY write");
  }
  bench_.session_.write_registers(hostlink::NX, {uint32_t(data.nx), uint32_t(data.ny)});

  // Core reset of the busy sweep with the read waiting at the pins
  bench_.sweep_running_ = true;
  bench_.wait_time(uniform(10, 150) * US);
  quiet();
  const uint32_t state = watch_.sweep_state();
  const uint32_t done_tiles = watch_.done_tiles();
  const size_t runs = bench_.host_.flush_runs().size();
  press_button(10 * US);
  watch_.expect_tiles_read(Watch::Recount::CORE_RESET);
  uint32_t count = 0;
  first_read(CORE, hostlink::TILES, count);
  expect(count, "read waiting through a core reset");
  window("the core reset ended");
  check_owed_event(state, runs);
  check_parameters(sweep);
  check_kept(sweep, done_tiles);
  bench_.sweep_running_ = true;
  if (resume(sweep)) finish(sweep);
}

void ResetRun::execute(const std::string& kind) {
  if (!power_up()) return;
  if (kind == "core-load") return mid_write(true, false);
  if (kind == "cable-write") return mid_write(false, true);
  if (kind == "clock-write") return mid_write(false, false);
  if (!load_all()) return;
  if (kind == "core-cut") return cut_answer(0, false);
  if (kind == "lock-cut") return cut_answer(1, false);
  if (kind == "cable-cut") return cut_answer(2, false);
  if (kind == "core-sync") return cut_answer(0, true);
  if (kind == "lock-sync") return cut_answer(1, true);
  if (kind == "run-lock") return close_in_run(true, false);
  if (kind == "run-core") return close_in_run(false, false);
  if (kind == "sync-run") return close_in_run(false, true);
  if (kind == "tiles") return tiles_reads();
  if (kind == "core-sweep") core_sweep(false);
  else if (kind == "core-copy") core_sweep(true);
  else if (kind == "cable-copy") bridge_copy(true);
  else if (kind == "clock-copy") bridge_copy(false);
  else if (kind == "osc") osc_reset();
  else if (kind == "pll") pll_loss();
  else if (kind == "sdram") sdram_reset();
  else if (kind == "last-tile") last_tile(false);
  else if (kind == "after-done") last_tile(true);
  else bench_.fail("unknown --reset=" + kind);
}

void run_reset_cases(Bench& bench) {
  const std::string kind = bench.option("reset", "");
  ResetRun run(bench);
  run.plant_kept_ = bench.flag("plant-kept");
  run.execute(kind);
  char line[160];
  std::snprintf(line, sizeof line, "reset %s", kind.c_str());
  bench.results_.push_back(line);
  bench.final_checks();
}

const ScenarioEntry reset_entry("reset", run_reset_cases);

bool bridge_in_reset(Bench& bench) { return !bench.top_->rootp->chepstow_top__DOT__bridge_rst_n; }

const bool probe_set = (bridge_reset_probe = bridge_in_reset, true);

}  // namespace

#endif

// =============================================================================
// Link reset probe, golden image included
// =============================================================================
#if defined(TB_REAL_TOP)
#if defined(TB_GOLDEN)
#include "Vchepstow_top___024root.h"
#endif

namespace {

bool link_in_reset(Bench& bench) {
  const auto* root = bench.top_->rootp;
  return !root->chepstow_top__DOT__core_rst_n || !root->chepstow_top__DOT__bridge_rst_n;
}

const bool link_probe_set = (link_reset_probe = link_in_reset, true);

}  // namespace

#endif
