// -----------------------------------------------------------------------------
// top_bench.h
// Top-level testbench class and scenario hooks
// -----------------------------------------------------------------------------
#pragma once

#include <algorithm>
#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <functional>
#include <memory>
#include <random>
#include <stdexcept>
#include <string>
#include <vector>

#include TB_TOP_HEADER
#include "case_data.h"
#include "host_model.h"
#include "host_session.h"
#include "sdram_attach.h"
#include "sdram_model.h"
#include "verilated.h"
#ifdef TB_TRACE
#include "verilated_vcd_c.h"
#endif

using Top = TB_TOP_CLASS;

// True while the core or the bridge side is in reset, which closes the host
// link. Set by the reset scenarios' file and left empty in the netlist
// build. The host model needs it to know where a flush run must start.
class Bench;
extern bool (*link_reset_probe)(Bench&);

extern "C" int tb_pll_hold();
void set_pll_hold(int hold);

constexpr uint64_t US = 1000000;
constexpr uint64_t MS = 1000 * US;

inline std::string hex(uint32_t value) {
  char text[16];
  std::snprintf(text, sizeof text, "0x%x", value);
  return text;
}

// =============================================================================
// Options
// =============================================================================
struct Options {
  std::string case_dir;
  uint64_t seed          = 1;
  int      sweeps        = -1;
  double   fault_rate    = 0.05;
  bool     gaps          = true;
  double   clock_stops   = 0.0;
  bool     wander        = true;
  bool     backpressure  = true;
  bool     contention    = true;
  bool     readback      = true;
  double   cable_pull_us = -1;
  double   short_stop_us = -1;
  bool     cable_stall   = false;
  bool     clock_only    = false;
  double   load_pull_us  = -1;
  double   pll_drop_us   = -1;
  double   core_reset_us = -1;
  double   load_reset_us = -1;
  bool     reset_before_start = false;
  int      plant_sweep   = 0;
  double   limit_ms      = 60;
  bool     link_only     = false;
  bool     early_bufsel  = false;
  bool     cut_write     = false;
  int      cable_pull_tile = -1;
  int      chunk         = 256;
  bool     protect_probe = false;
  bool     txe_pulses    = false;
  std::string plant_rx;
  std::string vcd;
  double   vcd_from_us   = 0;
  double   vcd_to_us     = 1e9;
  std::string scenario;
  std::vector<std::string> extra;
};

HostModel::Config host_config(const Options& options);

// =============================================================================
// Bench
// =============================================================================
class Bench {
public:
  explicit Bench(const Options& options, int argc, char** argv)
      : options_(options),
        context_(std::make_unique<VerilatedContext>()),
        host_(host_config(options)),
        session_(host_, [this](const std::function<bool()>& condition, uint64_t timeout) {
          return run(condition, timeout);
        }) {
    context_->commandArgs(argc, argv);
    top_ = std::make_unique<Top>(context_.get());
    attach_ = std::make_unique<SdramAttach>(
        sdram_, SdramPinRefs{&top_->sdram_clk, &top_->sdram_cke, &top_->sdram_cs_n, &top_->sdram_ras_n,
                             &top_->sdram_cas_n, &top_->sdram_we_n, &top_->sdram_ba, &top_->sdram_a,
                             &top_->sdram_dqm, &top_->sdram_dq, &top_->sdram_dq__out, &top_->sdram_dq__en});
    session_.attach_sdram(&sdram_);
    session_.set_timeout(400 * US);
    session_.set_chunk(options.chunk);
    top_->cable_present = 1;
#ifdef TB_REAL_TOP
    top_->user_reset_n = 1;
    top_->flash_miso = 1;
#endif
    top_->usb_rxf_n = 1;
    top_->usb_txe_n = 1;
    limit_ = static_cast<uint64_t>(options.limit_ms * MS);
#ifdef TB_TRACE
    if (!options.vcd.empty()) {
      Verilated::traceEverOn(true);
      trace_ = std::make_unique<VerilatedVcdC>();
      top_->trace(trace_.get(), 99);
      trace_->open(options.vcd.c_str());
    }
#else
    if (!options.vcd.empty()) throw std::runtime_error("--vcd needs the trace build (make TRACE=1)");
#endif
  }

  ~Bench() {
#ifdef TB_TRACE
    if (trace_) trace_->close();
#endif
    top_->final();
#if VM_COVERAGE
    const char* file = std::getenv("TB_COVERAGE_FILE");
    context_->coveragep()->write(file ? file : "coverage.dat");
#endif
  }

  int execute();
  void final_checks();

  // Options that only a scenario reads, as --name=VALUE or --name
  std::string option(const std::string& name, const std::string& fallback = "");
  bool flag(const std::string& name);

  // ---------------------------------------------------------------------------
  // Simulation loop
  // ---------------------------------------------------------------------------
  FifoDevicePins device_pins() const {
    FifoDevicePins pins;
    pins.wr_n    = top_->usb_wr_n;
    pins.rd_n    = top_->usb_rd_n;
    pins.oe_n    = top_->usb_oe_n;
    pins.data    = top_->usb_data__out;
    pins.be      = top_->usb_be__out;
    pins.data_oe = top_->usb_data__en != 0;
    return pins;
  }

  void apply_host() {
    const FifoHostPins pins = host_.pins(device_pins());
    top_->bridge_clk    = pins.clock;
    top_->usb_rxf_n     = pins.rxf_n;
    top_->usb_txe_n     = pins.txe_n;
    top_->usb_data      = pins.drive ? pins.data : 0xA5A5A5A5u;
    top_->usb_be        = pins.drive ? pins.be : 0;
    top_->cable_present = host_.cable();
  }

  void step() {
    uint64_t next = std::min({osc_next_, host_.next_edge(), attach_->next_event(now_), event_time_});
    if (top_->eventsPending()) next = std::min<uint64_t>(next, top_->nextTimeSlot());
    if (next == UINT64_MAX) throw std::runtime_error("simulation has no further event");
    now_ = next;
    context_->time(now_);

    if (osc_next_ == now_) {
      osc_level_ = !osc_level_;
      osc_next_ += 20000;
    }
    // At a bridge clock edge the device samples the host's old outputs, and
    // the new ones follow in a second evaluation.
    if (host_.next_edge() == now_) {
      const FifoDevicePins before = device_pins();
      // cable_present reaches the port through a synchronizer, so the first
      // 50 ns after a pull are allowed
      if (!host_.cable() && now_ > pulled_at_ + 50000 && (!before.wr_n || (!before.rd_n && !before.oe_n)))
        host_.error(now_, "device strobed the bridge while the cable was out");
      const FifoHostPins old = host_.pins(before);
#ifdef TB_REAL_TOP
      // The monitor holds the bridge in reset until its clock has run for 1 ms
      const bool strobing = !before.wr_n || (!before.rd_n && !before.oe_n);
      if (strobing && restart_at_ && now_ < restart_at_ + 950 * US && host_.cable()) {
        host_.error(now_, "bridge strobed within 1 ms of its clock starting again");
        restart_at_ = 0;
      }
#endif
      if (link_reset_probe) host_.set_link_closed(now_, link_reset_probe(*this));
      host_.toggle(now_, before);
      top_->usb_rxf_n = old.rxf_n;
      top_->usb_txe_n = old.txe_n;
      top_->usb_data  = old.drive ? old.data : 0xA5A5A5A5u;
      top_->usb_be    = old.drive ? old.be : 0;
      top_->bridge_clk = host_.clock_level();
    }
    if (event_time_ == now_) event_time_ = UINT64_MAX;

    top_->osc_clk = osc_level_;
    attach_->drive(now_);
    top_->eval();
    attach_->sample(now_);

    // New host outputs, and the bus drive that follows oe_n
    const uint32_t data = top_->usb_data;
    const uint8_t rxf_n = top_->usb_rxf_n, txe_n = top_->usb_txe_n, cable = top_->cable_present;
    apply_host();
    if (top_->usb_data != data || top_->usb_rxf_n != rxf_n || top_->usb_txe_n != txe_n ||
        top_->cable_present != cable) {
      top_->eval();
      attach_->sample(now_);
    }

    for (const auto& model : pin_models_) model(now_);

#ifdef TB_TRACE
    if (trace_ && now_ >= options_.vcd_from_us * US && now_ <= options_.vcd_to_us * US) trace_->dump(now_);
#endif
    if (!host_active_ && now_ > 200000) {
      host_.activate();
      if (!link_reset_probe) host_.set_link_closed(now_, false);
      host_active_ = true;
    }
    if (!sdram_enabled_ && now_ > 2 * US) {
      attach_->enable();
      sdram_enabled_ = true;
    }
    background();
    for (const auto& monitor : monitors_) monitor();
  }

  bool run(const std::function<bool()>& condition, uint64_t timeout) {
    const uint64_t end = now_ + timeout;
    while (now_ < end) {
      if (condition()) return true;
      if (now_ > limit_) {
        fail("simulation time limit reached");
        return false;
      }
      for (int n = 0; n < 64 && now_ < end; n++) step();
    }
    return condition();
  }

  void wait_time(uint64_t duration) {
    event_time_ = now_ + duration;
    const uint64_t end = now_ + duration;
    run([&] { return now_ >= end; }, duration + 1);
  }

  void background() {
    // Cable pull in the middle of the load, seen by the session as lost
    // requests that it sends again
    if (load_pull_at_ && now_ >= load_pull_at_) {
      load_pull_at_ = 0;
      note("cable pulled for 1200 us during the load");
      host_.set_cable(false);
      pulled_at_ = now_;
      host_.stop_clock(now_, 1200 * US);
      host_.drop_pending();
      reconnect_at_ = now_ + 1200 * US;
    }
#ifdef TB_REAL_TOP
    if (load_reset_at_ && now_ >= load_reset_at_) {
      load_reset_at_ = 0;
      note("user reset pressed for 10 us during the load");
      top_->user_reset_n = 0;
      release_at_ = now_ + 10 * US;
    }
    if (release_at_ && now_ >= release_at_) {
      release_at_ = 0;
      top_->user_reset_n = 1;
    }
#endif
    if (reconnect_at_ && now_ >= reconnect_at_) {
      reconnect_at_ = 0;
      restart_at_ = now_;
      host_.set_cable(true);
      note("cable back");
    }

    // Back-pressure bursts while a sweep runs
    if (!sweep_running_ || !options_.backpressure) return;
    if (now_ < stall_next_) return;
    std::uniform_int_distribution<uint64_t> length(2 * US, 12 * US), gap(5 * US, 30 * US);
    stall_on_ = !stall_on_;
    host_.hold_tx(stall_on_);
    stall_next_ = now_ + (stall_on_ ? length(host_.random()) : gap(host_.random()));
    if (stall_on_) stalls_++;
  }

  // ---------------------------------------------------------------------------
  // Reporting
  // ---------------------------------------------------------------------------
  void fail(const std::string& text) {
    failures_++;
    if (messages_.size() < 60) {
      char stamp[32];
      std::snprintf(stamp, sizeof stamp, "%.3f us: ", now_ / 1e6);
      messages_.push_back(stamp + text);
    }
  }

  void note(const char* format, ...) __attribute__((format(printf, 2, 3))) {
    va_list args;
    va_start(args, format);
    std::printf("[%10.3f us] ", now_ / 1e6);
    std::vprintf(format, args);
    std::printf("\n");
    va_end(args);
  }

  // ---------------------------------------------------------------------------
  // Flow steps
  // ---------------------------------------------------------------------------
  uint32_t read_reg(uint32_t index) {
    uint32_t value = 0;
    if (!session_.read_register(index, value)) fail("register " + std::to_string(index) + " not readable");
    return value;
  }

  int  summary();
  bool link_up();
  bool wait_ready();
  bool load();
  bool write_shell(const CaseSweep& sweep, const std::vector<uint32_t>& state);
  bool run_sweep(const CaseSweep& sweep);
  bool wait_done(const CaseSweep& sweep);
  bool resume_after_pull(const CaseSweep& sweep);
  void cable_pull(uint64_t duration);
  void compare(const CaseSweep& sweep, bool readback);
  void contention_read();
  void protect_probe(const CaseSweep& sweep);
  bool tile_received(const CaseSweep& sweep, int tile);
  void cut_write();
  bool clear_incomplete();
  bool await_event(const CaseSweep& sweep);
  void golden_registers();

  Options options_;
  std::unique_ptr<VerilatedContext> context_;
  std::unique_ptr<Top> top_;
#ifdef TB_TRACE
  std::unique_ptr<VerilatedVcdC> trace_;
#endif
  SdramModel sdram_;
  std::unique_ptr<SdramAttach> attach_;
  HostModel host_;
  HostSession session_;
  CaseData case_;

  // Models that a scenario attaches to further pins, called after every
  // evaluation with the time in ps
  std::vector<std::function<void(uint64_t)>> pin_models_;

  uint64_t now_ = 0, limit_ = 0;
  uint64_t osc_next_ = 20000;
  bool     osc_level_ = false;
  uint64_t event_time_ = UINT64_MAX;
  bool     sdram_enabled_ = false;
  bool     host_active_ = false;

  bool     sweep_running_ = false, stall_on_ = false;
  uint64_t stall_next_ = 0, stalls_ = 0, contention_reads_ = 0;
  uint64_t load_pull_at_ = 0, reconnect_at_ = 0, restart_at_ = 0, pulled_at_ = 0;
  uint64_t load_reset_at_ = 0, release_at_ = 0;
  uint64_t empty_slots_ = 0, issue_slots_ = 0;
  bool     cable_pulled_ = false, pll_dropped_ = false, load_pulled_ = false, core_reset_ = false;
  bool     short_stopped_ = false, lock_lost_ = false;
  bool     planted_ = false;

  // Scenario checks called at the end of every step
  std::vector<std::function<void()>> monitors_;

  int failures_ = 0;
  std::vector<std::string> messages_;
  std::vector<std::string> results_;
  std::vector<std::string> rates_;
  std::vector<std::string> options_read_;
};

// =============================================================================
// Scenarios
// =============================================================================
// A scenario replaces the case flow of Bench::execute. Each one lives in a
// scenario_*.cpp file and registers itself under its name, which
// --scenario=NAME selects.
using Scenario = void (*)(Bench&);

struct ScenarioEntry {
  ScenarioEntry(const char* name, Scenario run);
};

Scenario find_scenario(const std::string& name);

// Reads the bridge-domain reset inside the RTL. Set by the reset scenarios,
// whose file sees the model's internal nets, and left empty in the netlist
// build.
extern bool (*bridge_reset_probe)(Bench&);
