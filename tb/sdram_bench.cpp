// -----------------------------------------------------------------------------
// sdram_bench.cpp
// SDRAM controller against the SDRAM model, random core traffic
// -----------------------------------------------------------------------------
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <memory>
#include <random>
#include <string>
#include <unordered_map>
#include <vector>

#include "Vsdram_controller.h"
#include "sdram_attach.h"
#include "sdram_model.h"
#include "verilated.h"

namespace {

constexpr int PORTS = 2;
// Width of each port's cmd_len in the packed port signals
constexpr int CMD_LEN_BITS = 10;
uint32_t watch = 0xFFFFFFFF;

// =============================================================================
// Clocks
// =============================================================================
struct Clock {
  uint64_t period;
  uint64_t next;
  bool     level = false;
  uint64_t toggle() {
    level = !level;
    next += period / 2;
    return next;
  }
};

// =============================================================================
// Core port requester
// =============================================================================
struct Shadow {
  std::unordered_map<uint32_t, uint32_t> committed;
  std::unordered_map<uint32_t, int>      busy;
  std::vector<uint32_t>                  addresses;
};

struct Requester {
  int index;
  std::mt19937_64 random;
  Shadow& shadow;
  std::vector<std::string>& errors;

  bool     cmd_valid = false, cmd_write = false, wr_valid = false;
  uint32_t cmd_addr = 0, cmd_len = 0, wr_data = 0;

  struct Write { uint32_t address; std::vector<uint32_t> data; };
  struct Read  { uint32_t address; uint32_t length; uint32_t received; uint64_t issued; };
  Write pending_write;
  Read  pending_read;
  std::deque<uint32_t> words;
  std::deque<Write> writes;
  std::deque<Read>  reads;

  uint64_t words_written = 0, words_read = 0, mismatches = 0, requests = 0;
  uint64_t first_cycle_requests = 0;

  Requester(int index, uint64_t seed, Shadow& shadow, std::vector<std::string>& errors)
      : index(index), random(seed), shadow(shadow), errors(errors) {}

  void error(uint64_t now, const std::string& text) {
    char stamp[64];
    std::snprintf(stamp, sizeof stamp, "port %d %.3f us: ", index, now / 1e6);
    if (errors.size() < 100) errors.push_back(stamp + text);
  }

  uint32_t random_address(uint32_t length) {
    const uint32_t bank = random() % 4, row = random() % 3, column = random() % 512;
    uint32_t address = (bank << 22) | (row << 9) | column;
    if (address + length > 0x1000000) address = 0x1000000 - length;
    return address;
  }

  bool free_word(uint32_t address) const {
    auto found = shadow.busy.find(address);
    return found == shadow.busy.end() || found->second == 0;
  }

  // Values seen before the core clock edge
  void edge(uint64_t now, bool cmd_ready, bool wr_ready, bool rd_valid, uint32_t rd_data, bool rd_last,
            bool wr_done) {
    if (cmd_valid && cmd_ready) {
      cmd_valid = false;
      if (cmd_write) {
        if (watch >= pending_write.address && watch < pending_write.address + pending_write.data.size())
          std::printf("watch %.3f us: port %d write of %zu at 0x%06x accepted\n", now / 1e6, index,
                      pending_write.data.size(), pending_write.address);
        for (uint32_t word : pending_write.data) words.push_back(word);
        writes.push_back(pending_write);
      } else {
        reads.push_back(pending_read);
      }
    }
    if (wr_valid && wr_ready) {
      words.pop_front();
      words_written++;
    }
    if (rd_valid) {
      if (reads.empty()) {
        error(now, "read word with no read outstanding");
      } else {
        Read& read = reads.front();
        const uint32_t address = read.address + read.received;
        const uint32_t expect = shadow.committed[address];
        if (rd_data != expect) {
          mismatches++;
          char text[96];
          std::snprintf(text, sizeof text, "read 0x%06x gave 0x%08x, expected 0x%08x", address, rd_data, expect);
          error(now, text);
        }
        read.received++;
        words_read++;
        if (rd_last != (read.received == read.length)) error(now, "rd_last out of place");
        if (read.received == read.length) {
          for (uint32_t n = 0; n < read.length; n++) shadow.busy[read.address + n]--;
          reads.pop_front();
        }
      }
    }
    if (wr_done) {
      if (writes.empty()) {
        error(now, "wr_done with no write outstanding");
      } else {
        const Write& write = writes.front();
        for (size_t n = 0; n < write.data.size(); n++) {
          const uint32_t address = write.address + n;
          if (watch == address)
            std::printf("watch %.3f us: port %d wr_done 0x%08x (write of %zu at 0x%06x)\n", now / 1e6, index,
                        write.data[n], write.data.size(), write.address);
          if (!shadow.committed.count(address)) shadow.addresses.push_back(address);
          shadow.committed[address] = write.data[n];
          shadow.busy[address]--;
        }
        writes.pop_front();
      }
    }
  }

  // Inputs for the next cycle
  void next(uint64_t now, bool allow_new) {
    if (!cmd_valid && allow_new && random() % 4 == 0 && writes.size() + reads.size() < 6) issue(now);
    wr_valid = !words.empty() && random() % 5 != 0;
    wr_data = words.empty() ? 0 : words.front();
  }

  void issue(uint64_t now) {
    const bool write = shadow.addresses.size() < 64 || random() % 2;
    if (write) {
      const uint32_t wanted = random() % 4 == 0 ? 1 + random() % 512 : 1 + random() % 16;
      const uint32_t address = random_address(wanted);
      uint32_t length = 0;
      while (length < wanted && free_word(address + length)) length++;
      if (length == 0) return;
      pending_write.address = address;
      pending_write.data.clear();
      for (uint32_t n = 0; n < length; n++) {
        pending_write.data.push_back(static_cast<uint32_t>(random()));
        shadow.busy[address + n]++;
      }
      cmd_write = true;
      cmd_addr = address;
      cmd_len = length - 1;
    } else {
      const uint32_t address = shadow.addresses[random() % shadow.addresses.size()];
      const uint32_t wanted = random() % 4 == 0 ? 1 + random() % 512 : 1 + random() % 64;
      uint32_t length = 0;
      while (length < wanted && shadow.committed.count(address + length) && free_word(address + length)) length++;
      if (length == 0) return;
      for (uint32_t n = 0; n < length; n++) shadow.busy[address + n]++;
      pending_read = {address, length, 0, now};
      cmd_write = false;
      cmd_addr = address;
      cmd_len = length - 1;
    }
    cmd_valid = true;
    requests++;
  }

  // Everything in flight is abandoned by a core reset and by the port closing
  void abandon() {
    auto forget = [&](uint32_t address) {
      shadow.busy[address] = 0;
      if (shadow.committed.erase(address)) {
        for (auto& entry : shadow.addresses)
          if (entry == address) entry = shadow.addresses.back();
        shadow.addresses.pop_back();
      }
    };
    for (const auto& write : writes)
      for (size_t n = 0; n < write.data.size(); n++) forget(write.address + n);
    if (cmd_valid && cmd_write)
      for (size_t n = 0; n < pending_write.data.size(); n++) forget(pending_write.address + n);
    for (const auto& read : reads)
      for (uint32_t n = 0; n < read.length; n++) shadow.busy[read.address + n] = 0;
    if (cmd_valid && !cmd_write)
      for (uint32_t n = 0; n < pending_read.length; n++) shadow.busy[pending_read.address + n] = 0;
    writes.clear();
    reads.clear();
    words.clear();
    cmd_valid = wr_valid = false;
  }

  bool idle() const { return !cmd_valid && writes.empty() && reads.empty() && words.empty(); }
  size_t in_flight() const { return writes.size() + reads.size(); }

  // Issues until a command is pending, for the access in the first cycle after a reset
  void issue_now(uint64_t now) {
    for (int tries = 0; tries < 64 && !cmd_valid; tries++) issue(now);
  }
};

// The controller takes a forwarded clock 3.25 ns behind sdram_clk
template <typename T>
auto set_forward(T* top, bool level, int) -> decltype(top->forward_clk = level, void()) {
  top->forward_clk = level;
}
template <typename T>
void set_forward(T*, bool, long) {}

// =============================================================================
// Packed port fields
// =============================================================================
template <typename Word>
uint32_t field(Word value, int port, int width) {
  return static_cast<uint32_t>((static_cast<uint64_t>(value) >> (port * width)) & ((1ull << width) - 1));
}

}  // namespace

// =============================================================================
// Bench
// =============================================================================
int main(int argc, char** argv) {
  uint64_t seed = 1;
  double run_us = 600;
  bool core_reset = true, sdram_reset = true, ideal_bus = false, plant = false, offer_at_reset = false;
  for (int n = 1; n < argc; n++) {
    if (!std::strncmp(argv[n], "--seed=", 7)) seed = std::strtoull(argv[n] + 7, nullptr, 0);
    if (!std::strncmp(argv[n], "--us=", 5)) run_us = std::atof(argv[n] + 5);
    if (!std::strcmp(argv[n], "--no-resets")) core_reset = sdram_reset = false;
    if (!std::strcmp(argv[n], "--no-core-reset")) core_reset = false;
    if (!std::strcmp(argv[n], "--no-sdram-reset")) sdram_reset = false;
    if (!std::strcmp(argv[n], "--ideal-bus")) ideal_bus = true;
    if (!std::strcmp(argv[n], "--plant-wrong-word")) plant = true;
    if (!std::strcmp(argv[n], "--offer-at-reset")) offer_at_reset = true;
  }

  if (std::getenv("TB_WATCH")) watch = std::strtoul(std::getenv("TB_WATCH"), nullptr, 0);
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  auto top = std::make_unique<Vsdram_controller>(context.get());

  SdramModel sdram;
  sdram.scramble_invalid = !ideal_bus;
  SdramAttach attach(sdram, {&top->sdram_clk_pad, &top->sdram_cke, &top->sdram_cs_n, &top->sdram_ras_n,
                             &top->sdram_cas_n, &top->sdram_we_n, &top->sdram_ba, &top->sdram_a, &top->sdram_dqm,
                             &top->sdram_dq, &top->sdram_dq__out, &top->sdram_dq__en});

  std::vector<std::string> errors;
  Shadow shadow;
  std::vector<Requester> ports;
  for (int p = 0; p < PORTS; p++) ports.emplace_back(p, seed * 7 + p, shadow, errors);

  Clock core{20000, 10000}, sdram_clock{8000, 4000}, forward{8000, 7250};
  top->core_por_n = 0;
  top->core_rst_n = 0;
  top->sdram_por_n = 0;
  top->sdram_arst_n = 0;
  top->sdram_rst_n = 0;

  const uint64_t end = static_cast<uint64_t>(run_us * 1e6);
  const uint64_t core_reset_at = end * 45 / 100, sdram_reset_at = end * 70 / 100;
  uint64_t now = 0, core_cycles = 0;
  uint64_t refused_closed = 0, core_reset_cycles = 0;
  int core_hold = 0;
  int last_open = -1;
  uint64_t accepted_unready = 0;
  bool released_core = false, sdram_reset_done = false, restart_model = false;
  uint64_t sdram_reset_end = 0;
  uint64_t reset_edges = 0, pin_checks_in_reset = 0, pin_faults_in_reset = 0;

  // The port must close by the third core edge after sdram_rst_n falls, since the reset reaches the core side
  // through a two-flop synchronizer and the registered core_open. Every transfer without its completion is then
  // lost, the transfers accepted in those three edges included.
  constexpr uint64_t CLOSE_EDGES = 3;
  bool was_open = false, first_cycle_issue = false;
  uint64_t sdram_reset_edges = 0, closes = 0, abandoned = 0, accepted_closing = 0;
  int64_t closed_after = -1;
  uint64_t sdram_release_cycle = 0, reopened_after = 0;
  double core_reset_us = 0, sdram_reset_us = 0;
  size_t in_flight_core = 0, in_flight_sdram = 0;

  // With --offer-at-reset a command and a write word are offered at the first core edge of the SDRAM-domain reset,
  // and every port must show cmd_ready, wr_ready, rd_valid and wr_done low at every core edge of that reset, since no
  // port accepts a transfer while the logic behind it is in reset.
  struct ResetOffer {
    bool pending = false, check = false, checked = false;
    int  command_port = -1, word_port = -1;
    bool command_taken = false, word_taken = false;
    uint64_t edges = 0, faults = 0;
  } offer;

  // The access presented in the first cycle after a reset ends must be taken at the first open edge
  struct FirstAccess {
    const char* reset;
    bool waiting = false, checked = false, taken = false;
  };
  FirstAccess first_core{"core"}, first_sdram{"SDRAM"};
  FirstAccess* first = nullptr;

  auto traffic = [&]() {
    size_t count = 0;
    for (auto& port : ports) count += port.in_flight();
    return count;
  };

  while (now < end + 200000000ull) {
    uint64_t next = std::min({core.next, sdram_clock.next, forward.next, attach.next_event(now)});
    if (top->eventsPending()) next = std::min<uint64_t>(next, top->nextTimeSlot());
    now = next;
    context->time(now);

    bool core_rise = false;
    if (core.next == now) {
      core.toggle();
      core_rise = core.level;
    }
    if (sdram_clock.next == now) sdram_clock.toggle();
    if (forward.next == now) forward.toggle();

    // Core edge: handshakes on the values before it
    if (core_rise) {
      core_cycles++;
      const bool port_open = top->core_open;

      // Pins in SDRAM-domain reset, once the pad delay has passed: CKE high, COMMAND INHIBIT, address and DQM
      // high, data bus released
      reset_edges = top->sdram_rst_n ? 0 : reset_edges + 1;
      if (reset_edges >= 2) {
        pin_checks_in_reset++;
        const bool held = top->sdram_cke && top->sdram_cs_n && top->sdram_ras_n && top->sdram_cas_n &&
                          top->sdram_we_n && top->sdram_ba == 3 && top->sdram_a == 0x1FFF && top->sdram_dqm == 0xF &&
                          top->sdram_dq__en == 0;
        if (!held && pin_faults_in_reset++ == 0) {
          char text[160];
          std::snprintf(text, sizeof text,
                        "%.3f us: pins in SDRAM reset: cke %d, cs_n %d, ras_n %d, cas_n %d, we_n %d, ba %d, a 0x%04x, "
                        "dqm 0x%x, dq enabled 0x%08x",
                        now / 1e6, top->sdram_cke, top->sdram_cs_n, top->sdram_ras_n, top->sdram_cas_n,
                        top->sdram_we_n, top->sdram_ba, top->sdram_a, top->sdram_dqm, top->sdram_dq__en);
          errors.push_back(text);
        }
      }

      // Ports held shut through an SDRAM-domain reset
      if (offer_at_reset && !top->sdram_rst_n && sdram_reset_done) {
        offer.edges++;
        if (offer.check) {
          offer.command_taken = field(top->cmd_ready, offer.command_port, 1);
          offer.word_taken = field(top->wr_ready, offer.word_port, 1);
          offer.check = false;
          offer.checked = true;
        }
        for (int p = 0; p < PORTS; p++) {
          const char* open_signal = field(top->cmd_ready, p, 1)  ? "cmd_ready"
                                    : field(top->wr_ready, p, 1) ? "wr_ready"
                                    : field(top->rd_valid, p, 1) ? "rd_valid"
                                    : field(top->wr_done, p, 1)  ? "wr_done"
                                                                 : nullptr;
          if (open_signal && offer.faults++ < 8) {
            char text[128];
            std::snprintf(text, sizeof text, "%.3f us: port %d %s high at core edge %llu of the SDRAM-domain reset",
                          now / 1e6, p, open_signal, (unsigned long long)offer.edges);
            errors.push_back(text);
          }
        }
      }

      // Closing on an SDRAM-domain reset
      if (!top->sdram_rst_n && sdram_reset_done) {
        sdram_reset_edges++;
        if (!port_open && closed_after < 0) closed_after = static_cast<int64_t>(sdram_reset_edges) - 1;
        if (port_open && sdram_reset_edges > CLOSE_EDGES) {
          char text[96];
          std::snprintf(text, sizeof text, "%.3f us: port still open %llu core edges into the SDRAM reset", now / 1e6,
                        (unsigned long long)sdram_reset_edges);
          if (errors.size() < 100) errors.push_back(text);
        }
      }

      for (int p = 0; p < PORTS; p++) {
        auto& port = ports[p];
        const bool cmd_ready = field(top->cmd_ready, p, 1), wr_ready = field(top->wr_ready, p, 1);
        const bool rd_valid = field(top->rd_valid, p, 1), wr_done = field(top->wr_done, p, 1);
        if (!top->core_rst_n || !port_open) {
          if (cmd_ready || wr_ready || rd_valid || wr_done) {
            port.error(now, "port accepted or returned a transfer while closed");
          } else {
            refused_closed++;
          }
          continue;
        }
        if (p == 0 && first == &first_sdram && first->waiting) reopened_after = core_cycles - sdram_release_cycle;
        if (p == 0 && first && first->waiting) {
          first->taken = port.cmd_valid && cmd_ready;
          if (!first->taken)
            port.error(now, std::string("access after the ") + first->reset + " reset not taken at the first open edge");
          first->waiting = false;
          first->checked = true;
        }
        if (port.cmd_valid && cmd_ready && !top->sdram_ready) accepted_unready++;
        if (!top->sdram_rst_n) accepted_closing += (port.cmd_valid && cmd_ready) + (port.wr_valid && wr_ready);
        port.edge(now, cmd_ready, wr_ready, rd_valid, field(top->rd_data, p, 32), field(top->rd_last, p, 1), wr_done);
      }

      // Every transfer still without its completion is lost when the port closes
      if (was_open && !port_open) {
        closes++;
        for (auto& port : ports) {
          abandoned += port.in_flight();
          port.abandon();
        }
      }
      was_open = port_open;
    }

    top->core_clk = core.level;
    top->sdram_clk = sdram_clock.level;
    set_forward(top.get(), forward.level, 0);
    attach.drive(now);
    top->eval();
    attach.sample(now);

    if (!core_rise) continue;

    // One stored word flipped behind the controller's back
    if (plant && now >= end && !shadow.addresses.empty()) {
      const uint32_t address = shadow.addresses.front();
      if (shadow.busy[address] == 0) {
        sdram.poke(address, sdram.peek(address) ^ 0x00010000);
        std::printf("planted a flipped bit at 0x%06x\n", address);
        plant = false;
      }
    }
    if (watch != 0xFFFFFFFF && top->core_open != last_open) {
      std::printf("watch %.3f us: core_open %d, core_rst_n %d, sdram_rst_n %d\n", now / 1e6, top->core_open,
                  top->core_rst_n, top->sdram_rst_n);
      last_open = top->core_open;
    }

    // Resets, each in mid-traffic
    if (core_cycles == 2) attach.enable();
    if (core_cycles == 4) {
      top->sdram_por_n = 1;
      top->sdram_arst_n = 1;
      top->sdram_rst_n = 1;
    }
    if (core_cycles == 8) {
      top->core_por_n = 1;
      top->core_rst_n = 1;
    }
    if (core_reset && !released_core && now >= core_reset_at && core_hold == 0 && top->core_rst_n && traffic()) {
      core_hold = 8;
      top->core_rst_n = 0;
      core_reset_us = now / 1e6;
      in_flight_core = traffic();
      for (auto& port : ports) port.abandon();
    }
    if (core_hold > 0) {
      core_reset_cycles++;
      if (--core_hold == 0) {
        top->core_rst_n = 1;
        released_core = true;
        first_cycle_issue = true;
        first = &first_core;
      }
    }
    // The model restarts one core cycle into the SDRAM reset, once the last command before the reset has passed the
    // pad delay and reached it.
    if (restart_model) {
      sdram.restart();
      restart_model = false;
    }
    bool presenting = false, words_waiting = false;
    for (auto& port : ports) {
      presenting = presenting || port.cmd_valid || port.wr_valid;
      words_waiting = words_waiting || !port.words.empty();
    }
    if (offer_at_reset) presenting = words_waiting;
    // The request and the domain reset fall together, as in the image, where
    // the domain's synchronizer clears at once with its request.
    if (sdram_reset && !sdram_reset_done && now >= sdram_reset_at && top->core_open && traffic() && presenting) {
      offer.pending = offer_at_reset;
      top->sdram_arst_n = 0;
      top->sdram_rst_n = 0;
      restart_model = true;
      if (watch != 0xFFFFFFFF) std::printf("watch %.3f us: sdram reset\n", now / 1e6);
      sdram_reset_done = true;
      sdram_reset_end = now + 200000;
      sdram_reset_us = now / 1e6;
      in_flight_sdram = traffic();
    }
    if (sdram_reset_end && now >= sdram_reset_end) {
      top->sdram_arst_n = 1;
      top->sdram_rst_n = 1;
      sdram_reset_end = 0;
      sdram_release_cycle = core_cycles;
      first_cycle_issue = true;
      first = &first_sdram;
    }

    // Inputs for the next cycle
    const bool allow = top->core_rst_n && now < end;
    for (int p = 0; p < PORTS; p++) {
      auto& port = ports[p];
      if (first_cycle_issue && p == 0) {
        port.issue_now(now);
        if (!port.cmd_valid) port.error(now, std::string("no access presented after the ") + first->reset + " reset");
        first->waiting = port.cmd_valid;
      }
      port.next(now, allow);
    }
    first_cycle_issue = false;

    // The offer for the first core edge of the SDRAM reset: a write word from a port that has one waiting, and a
    // command from a port that holds one or can make one
    if (offer.pending) {
      offer.pending = false;
      for (int p = 0; p < PORTS && offer.word_port < 0; p++)
        if (!ports[p].words.empty()) {
          ports[p].wr_valid = true;
          ports[p].wr_data = ports[p].words.front();
          offer.word_port = p;
        }
      for (int p = 0; p < PORTS && offer.command_port < 0; p++) {
        if (!ports[p].cmd_valid) ports[p].issue_now(now);
        if (ports[p].cmd_valid) offer.command_port = p;
      }
      offer.check = offer.word_port >= 0 && offer.command_port >= 0;
      if (!offer.check) errors.push_back("no command and write word could be offered at the SDRAM reset");
    }

    uint64_t valid = 0, write = 0, wr_valid = 0, address = 0, length = 0, data = 0;
    for (int p = 0; p < PORTS; p++) {
      valid    |= uint64_t(ports[p].cmd_valid) << p;
      write    |= uint64_t(ports[p].cmd_write) << p;
      wr_valid |= uint64_t(ports[p].wr_valid) << p;
      address  |= uint64_t(ports[p].cmd_addr) << (24 * p);
      length   |= uint64_t(ports[p].cmd_len) << (CMD_LEN_BITS * p);
      data     |= uint64_t(ports[p].wr_data) << (32 * p);
    }
    top->cmd_valid = valid;
    top->cmd_write = write;
    top->wr_valid = wr_valid;
    top->cmd_addr = address;
    top->cmd_len = length;
    top->wr_data = data;
    top->eval();
    attach.sample(now);

    if (now >= end) {
      bool idle = true;
      for (auto& port : ports) idle = idle && port.idle();
      if (idle) break;
    }
  }

  // Results
  uint64_t backdoor_mismatch = 0, requests = 0, words_written = 0, words_read = 0, mismatches = 0;
  for (const auto& entry : shadow.committed) backdoor_mismatch += sdram.peek(entry.first) != entry.second;
  bool stuck = false;
  for (auto& port : ports) {
    requests += port.requests;
    words_written += port.words_written;
    words_read += port.words_read;
    mismatches += port.mismatches;
    if (!port.idle()) stuck = true;
  }
  if (stuck) errors.push_back("requests still outstanding at the end of the run");
  if (core_reset && !first_core.checked) errors.push_back("no access checked after the core reset");
  if (sdram_reset && !first_sdram.checked) errors.push_back("no access checked after the SDRAM reset");
  if (sdram_reset && closed_after < 0) errors.push_back("port never seen closed in the SDRAM reset");
  if (offer_at_reset && sdram_reset) {
    if (!offer.checked) errors.push_back("the offer at the first edge of the SDRAM reset was never checked");
    if (offer.command_taken) errors.push_back("command offered at the first edge of the SDRAM reset was accepted");
    if (offer.word_taken) errors.push_back("write word offered at the first edge of the SDRAM reset was accepted");
  }
  if (backdoor_mismatch) errors.push_back(std::to_string(backdoor_mismatch) + " committed words differ in SDRAM");

  std::printf("seed %llu, %.1f us, %llu core cycles\n", (unsigned long long)seed, now / 1e6,
              (unsigned long long)core_cycles);
  std::printf("requests %llu, words written %llu, words read %llu, read mismatches %llu, backdoor mismatches %llu\n",
              (unsigned long long)requests, (unsigned long long)words_written, (unsigned long long)words_read,
              (unsigned long long)mismatches, (unsigned long long)backdoor_mismatch);
  const auto& counters = sdram.counters();
  std::printf("sdram activates %llu, reads %llu, writes %llu, refreshes %llu, mode loads %llu, max refresh gap %.0f ns\n",
              (unsigned long long)counters.activates, (unsigned long long)counters.reads,
              (unsigned long long)counters.writes, (unsigned long long)counters.refreshes,
              (unsigned long long)counters.mode_loads, counters.max_refresh_gap_ns);
  if (core_reset)
    std::printf("core reset at %.3f us with %zu transfers in flight, %llu cycles\n", core_reset_us, in_flight_core,
                (unsigned long long)core_reset_cycles);
  if (sdram_reset)
    std::printf("sdram reset at %.3f us with %zu transfers in flight, port closed at core edge %lld of the reset, "
                "open again at core edge %llu after it\n",
                sdram_reset_us, in_flight_sdram, (long long)closed_after, (unsigned long long)reopened_after);
  std::printf("access presented in the first cycle after the reset taken at the first open edge: core %s, SDRAM %s\n",
              !core_reset ? "not run" : first_core.taken ? "yes" : "no",
              !sdram_reset ? "not run" : first_sdram.taken ? "yes" : "no");
  std::printf("port closes %llu, transfers lost at a close %llu, commands and words taken while sdram_rst_n was low "
              "%llu, refusals while closed %llu\n",
              (unsigned long long)closes, (unsigned long long)abandoned, (unsigned long long)accepted_closing,
              (unsigned long long)refused_closed);
  if (offer_at_reset)
    std::printf("offer at the first edge of the SDRAM reset: command on port %d %s, write word on port %d %s; "
                "%llu core edges of the reset checked, %llu port signals high\n",
                offer.command_port, offer.command_taken ? "taken" : "refused", offer.word_port,
                offer.word_taken ? "taken" : "refused", (unsigned long long)offer.edges,
                (unsigned long long)offer.faults);
  std::printf("requests taken before sdram_ready %llu, partial DQ enables %llu\n", (unsigned long long)accepted_unready,
              (unsigned long long)attach.partial_enables());
  std::printf("pin checks in SDRAM reset %llu, faults %llu\n", (unsigned long long)pin_checks_in_reset,
              (unsigned long long)pin_faults_in_reset);
  for (const auto& line : sdram.errors()) std::printf("  %s\n", line.c_str());
  for (const auto& line : errors) std::printf("  %s\n", line.c_str());
  const size_t failures = sdram.error_count() + errors.size();
  std::printf("%s: %zu errors\n", failures ? "FAIL" : "PASS", failures);
  top->final();
  return failures ? 1 : 0;
}
