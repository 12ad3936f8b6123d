// -----------------------------------------------------------------------------
// scenario_reset.cpp
// Resets of one clock domain at the top level
// -----------------------------------------------------------------------------
#include "top_bench.h"

#if defined(TB_REAL_TOP) && !defined(TB_GOLDEN)
#include "Vchepstow_top___024root.h"

namespace {

constexpr uint64_t OSC_PS = 40000;

std::string hex(uint32_t value) {
  char text[16];
  std::snprintf(text, sizeof text, "0x%x", value);
  return text;
}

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
  void sdram_reset();
  void last_tile(bool after_done);

  // Ends a forced reset at a set time while a request waits
  void release_later(uint64_t delay, std::function<void()> release) {
    release_at_ = bench_.now_ + delay;
    bench_.event_time_ = release_at_;
    release_ = std::move(release);
  }

  Bench&                bench_;
  Watch                 watch_;
  std::mt19937_64       random_;
  uint64_t              release_at_ = 0;
  std::function<void()> release_;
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
  const bool first_time = answered && after.resends == before.resends && after.timeouts == before.timeouts;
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
  bench_.note("core reset with sweep state %u, DONE_TILES %u", state, done_tiles);
  press_button(10 * US);
  bench_.host_.hold_tx(false);
  bench_.sweep_running_ = true;

  uint32_t status = 0;
  first_read(CORE, hostlink::STATUS, status);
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
  if (id != 0x45554C52) bench_.fail("ID reads wrong after the osc_clk reset");
  if (!bench_.top_->rootp->chepstow_top__DOT__pll_locked || !locked) bench_.fail("PLL lost lock in an osc_clk reset");
  for (Domain d : {SDRAM, KEEP, CORE, BRIDGE_POR, BRIDGE}) {
    const auto& list = watch_.assertions(d);
    if (list.back().fall < forced) bench_.fail(std::string(DOMAIN_NAME[d]) + " not asserted by the osc_clk reset");
  }

  // Every register from STATUS to TILES is back at its reset value
  std::vector<uint32_t> values;
  bench_.session_.read_registers(hostlink::STATUS, 20, values);
  std::vector<uint32_t> reset_values(20, 0);
  reset_values[hostlink::BUF_SEL - hostlink::STATUS] = 0x24;
  reset_values[hostlink::CUT_TILE - hostlink::STATUS] = 0xFFFF;
  if (values.size() == reset_values.size()) {
    values[0] &= ~uint32_t(hostlink::SDRAM_READY);
    for (size_t n = 0; n < values.size(); n++)
      if (values[n] != reset_values[n]) {
        char text[96];
        std::snprintf(text, sizeof text, "register 0x%02zx reads 0x%x after the osc_clk reset, reset value 0x%x",
                      n + 3, values[n], reset_values[n]);
        bench_.fail(text);
      }
  }

  // The host loads again and the sweep runs from the start
  if (power_up() && load_all() && start(sweep) && bench_.wait_done(sweep)) finish(sweep);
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

void ResetRun::execute(const std::string& kind) {
  if (!power_up()) return;
  if (kind == "core-load") return mid_write(true, false);
  if (kind == "cable-write") return mid_write(false, true);
  if (kind == "clock-write") return mid_write(false, false);
  if (!load_all()) return;
  if (kind == "core-sweep") core_sweep(false);
  else if (kind == "core-copy") core_sweep(true);
  else if (kind == "cable-copy") bridge_copy(true);
  else if (kind == "clock-copy") bridge_copy(false);
  else if (kind == "osc") osc_reset();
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
