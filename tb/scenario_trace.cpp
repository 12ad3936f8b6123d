// -----------------------------------------------------------------------------
// scenario_trace.cpp
// Trace capture flows against recorded trace sources
// -----------------------------------------------------------------------------
#ifndef TB_GOLDEN

#include <bit>
#include <deque>
#include <map>

#include "Vchepstow_top___024root.h"
#include "top_bench.h"

namespace {

// =============================================================================
// Registers and entry format
// =============================================================================
constexpr int      ENTRIES      = 6144;
constexpr uint32_t READ_CHUNK   = 1023;
constexpr uint32_t TRACE_CTRL   = 0x20;
constexpr uint32_t TRACE_TRIG   = 0x21;
constexpr uint32_t TRACE_POST   = 0x22;
constexpr uint32_t TRACE_STATUS = 0x23;
constexpr uint32_t ARM          = 1u << 0;
constexpr uint32_t STOP         = 1u << 1;
constexpr uint32_t FORCE        = 1u << 2;
constexpr uint32_t ENABLE       = 1u << 16;
constexpr uint32_t DROPPED_MAX  = 32767;
constexpr uint32_t SCRATCH      = 0xB55000;

// A read of a word may see the entry as it stood a few cycles either side of
// its request, since the write and read paths are pipelined.
constexpr uint64_t READ_WINDOW  = 8;

// Entries of events presented this many cycles before a core reset may be lost
constexpr uint64_t RESET_WINDOW = 3;

uint32_t trigger_word(uint32_t source, uint32_t event, uint32_t mask, bool enable) {
  return (enable ? ENABLE : 0) | (mask & 0xF) << 8 | (event & 0xF) << 4 | (source & 0xF);
}

struct Entry {
  uint32_t word[3] = {0, 0, 0};

  bool operator==(const Entry& other) const {
    return word[0] == other.word[0] && word[1] == other.word[1] && word[2] == other.word[2];
  }
  uint32_t stamp() const { return word[2] << 24 | word[1] >> 8; }
  uint32_t source() const { return (word[1] >> 4) & 0xF; }
  uint32_t code() const { return word[1] & 0xF; }
  std::string text() const {
    char line[48];
    std::snprintf(line, sizeof line, "%02x%08x%08x", word[2], word[1], word[0]);
    return line;
  }
};

Entry make_entry(uint32_t stamp, uint32_t source, uint32_t code, uint32_t payload) {
  Entry entry;
  entry.word[0] = payload;
  entry.word[1] = stamp << 8 | source << 4 | code;
  entry.word[2] = stamp >> 24;
  return entry;
}

// =============================================================================
// Sources, sampled before each core_clk edge
// =============================================================================
struct Sample {
  bool     reset_n    = false;
  bool     pause      = false;
  uint32_t ports      = 0;
  uint32_t valid      = 0;
  uint32_t code[4]    = {0, 0, 0, 0};
  uint32_t payload[4] = {0, 0, 0, 0};
  bool     reg_access = false;
  bool     reg_write  = false;
  uint32_t reg_index  = 0;
  uint32_t reg_data   = 0;
  bool     read_valid = false;
  uint32_t read_index = 0;
};

template <typename Wide>
uint32_t field(const Wide& wide, int low, int width) {
  const int first = low / 32;
  uint64_t pair = wide[first];
  if ((low % 32) + width > 32) pair |= uint64_t(wide[first + 1]) << 32;
  return uint32_t(pair >> (low % 32)) & (width == 32 ? ~0u : (1u << width) - 1);
}

// Field positions of engine_status_t and host_control_t, least significant
// bit first
constexpr int STATUS_TILE_DONE  = 131;
constexpr int STATUS_TILE_INDEX = 115;
constexpr int STATUS_FP_EVENT   = 96;
constexpr int CONTROL_START     = 141;
constexpr int CONTROL_RESUME    = 140;
constexpr int CONTROL_PAUSE     = 139;
constexpr int CONTROL_SEQUENCE  = 16;
constexpr int CONTROL_TILE      = 0;

// Width of each port's cmd_len in the packed mem_cmd_len
constexpr int CMD_LEN_BITS      = 10;

// The source table of the interface document, built from the signals behind
// each source
Sample sample(const Vchepstow_top___024root& root) {
  Sample now;
  now.reset_n = root.chepstow_top__DOT__core_rst_n;

  // Source 0, the lowest port whose command is accepted
  const uint32_t accepted = root.chepstow_top__DOT__mem_cmd_valid & root.chepstow_top__DOT__mem_cmd_ready & 0x1F;
  now.ports = std::popcount(accepted);
  if (accepted) {
    const uint32_t port = std::countr_zero(accepted);
    const uint32_t write = (root.chepstow_top__DOT__mem_cmd_write >> port) & 1;
    const uint32_t length = uint32_t(root.chepstow_top__DOT__mem_cmd_len >> (CMD_LEN_BITS * port)) & 0xFF;
    now.valid |= 1;
    now.code[0] = write << 3 | port;
    now.payload[0] = length << 24 | field(root.chepstow_top__DOT__mem_cmd_addr, 24 * port, 24);
  }

  // Sources 1 and 3, finished tiles and floating-point events
  const auto& status = root.chepstow_top__DOT__status;
  const uint32_t tile = field(status, STATUS_TILE_INDEX, 16);
  if (field(status, STATUS_TILE_DONE, 1)) {
    now.valid |= 2;
    now.payload[1] = tile;
  }
  const uint32_t flags = field(status, STATUS_FP_EVENT, 3);
  if (flags) {
    now.valid |= 8;
    now.code[3] = flags;
    now.payload[3] = tile;
  }

  // Source 2, start and resume pulses. The pause request is a level, and the
  // model takes its rise.
  const auto& control = root.chepstow_top__DOT__control;
  const uint32_t start = field(control, CONTROL_START, 1), resume = field(control, CONTROL_RESUME, 1);
  now.pause = field(control, CONTROL_PAUSE, 1);
  now.code[2] = resume << 1 | start;
  now.payload[2] = field(control, CONTROL_SEQUENCE, 8) << 24 | field(control, CONTROL_TILE, 16);
  if (start || resume) now.valid |= 4;

  // Register bus, indices 0x20 to 0x23, and word reads
  now.reg_access = root.chepstow_top__DOT__ext_valid && root.chepstow_top__DOT__ext_index < 4;
  now.reg_write = now.reg_access && root.chepstow_top__DOT__ext_write;
  now.reg_index = root.chepstow_top__DOT__ext_index & 3;
  now.reg_data = root.chepstow_top__DOT__ext_write_data;
  now.read_valid = root.chepstow_top__DOT__trace_read_valid;
  now.read_index = root.chepstow_top__DOT__trace_read_index;
  return now;
}

// =============================================================================
// Capture model, by the rules of the interface document
// =============================================================================
class TraceModel {
public:
  struct Version {
    uint64_t cycle;
    Entry    value;
    bool     firm;
  };

  // Registers
  uint32_t mask = 0, trigger = 0, post = 0;
  bool     armed = false, triggered = false, wrapped = false, done = false;
  uint32_t pointer = 0, dropped = 0, remaining = 0;

  // Cycle stamp and an edge count that runs through resets
  uint32_t stamp = 0;
  uint64_t cycle = 0;

  std::vector<std::vector<Version>> history = std::vector<std::vector<Version>>(ENTRIES);
  std::deque<std::pair<uint64_t, int>> recent;
  int      trigger_position = -1;
  bool     pause_before = false;
  uint64_t events = 0, written = 0, contended = 0, uncertain = 0, shared = 0;

  void edge(Sample now) {
    cycle++;
    if (!now.reset_n) {
      reset();
      return;
    }
    if (now.reg_write) write_register(now.reg_index, now.reg_data);

    if (now.pause && !pause_before) {
      now.valid |= 4;
      now.code[2] |= 4;
    }
    pause_before = now.pause;

    if (now.valid) events++;
    if (now.ports > 1) shared++;
    const uint32_t enabled = now.valid & mask;
    if (armed && enabled) capture(enabled, now);
    stamp++;
    while (!recent.empty() && recent.front().first + RESET_WINDOW <= cycle) recent.pop_front();
  }

  uint32_t status() const {
    return dropped << 17 | pointer << 4 | uint32_t(done) << 3 | uint32_t(wrapped) << 2 | uint32_t(triggered) << 1 |
           uint32_t(armed);
  }

  // Entry values that a read of `position` may return when its first word is
  // requested at cycle `at`. An empty list means that the position may still
  // hold what it held before this run wrote it.
  std::vector<Entry> candidates(int position, uint64_t at) const {
    const auto& versions = history[position];
    std::vector<Entry> values;
    auto current = [&](uint64_t when) {
      int index = -1;
      for (int n = 0; n < int(versions.size()) && versions[n].cycle <= when; n++) index = n;
      return index;
    };
    const int last = current(at + READ_WINDOW);
    int first = current(at > READ_WINDOW ? at - READ_WINDOW : 0);
    while (first >= 0 && !versions[first].firm) first--;
    if (first < 0) return values;
    for (int n = first; n <= last; n++) values.push_back(versions[n].value);
    return values;
  }

  // Whether the position took an entry from an event presented after cycle
  // `from` and up to cycle `to`
  bool written_between(int position, uint64_t from, uint64_t to) const {
    for (const auto& version : history[position])
      if (version.cycle > from && version.cycle <= to) return true;
    return false;
  }

private:
  void write_register(uint32_t index, uint32_t data) {
    switch (index) {
      case 0:
        mask = (data >> 8) & 0xFF;
        if (data & ARM) {
          armed = true;
          triggered = wrapped = done = false;
          pointer = dropped = 0;
          trigger_position = -1;
        } else {
          if ((data & FORCE) && armed && !triggered) fire((pointer + ENTRIES - 1) % ENTRIES);
          if (data & STOP) armed = false;
        }
        break;
      case 1: trigger = data & 0x10FFF; break;
      case 2: post = data > ENTRIES - 1 ? ENTRIES - 1 : data; break;
      default: break;
    }
  }

  void capture(uint32_t enabled, const Sample& now) {
    const uint32_t source = std::countr_zero(enabled);
    const int position = int(pointer);
    history[position].push_back({cycle, make_entry(stamp, source, now.code[source], now.payload[source]), true});
    recent.push_back({cycle, position});
    written++;
    const uint32_t others = std::popcount(enabled) - 1;
    contended += others;
    dropped = std::min(DROPPED_MAX, dropped + others);
    if (++pointer == ENTRIES) {
      pointer = 0;
      wrapped = true;
    }

    const bool match = (trigger & ENABLE) && !triggered && source == (trigger & 0xF) &&
                       ((now.code[source] ^ (trigger >> 4)) & (trigger >> 8) & 0xF) == 0;
    if (match) {
      fire(position);
    } else if (triggered && --remaining == 0) {
      armed = false;
      done = true;
    }
  }

  void fire(int position) {
    triggered = true;
    trigger_position = position;
    remaining = post;
    if (post == 0) {
      armed = false;
      done = true;
    }
  }

  void reset() {
    for (const auto& write : recent) history[write.second].back().firm = false;
    uncertain += recent.size();
    recent.clear();
    mask = trigger = post = 0;
    armed = triggered = wrapped = done = false;
    pointer = dropped = remaining = 0;
    stamp = 0;
    trigger_position = -1;
    pause_before = false;
  }
};

// =============================================================================
// Flows
// =============================================================================
class TraceFlows {
public:
  explicit TraceFlows(Bench& bench) : bench_(bench), root_(*bench.top_->rootp) {}

  // ---------------------------------------------------------------------------
  // Recording
  // ---------------------------------------------------------------------------
  void watch() {
    bench_.monitors_.push_back([this] {
      const bool clock = root_.chepstow_top__DOT__core_clk;
      if (clock && !clock_) {
        model_.edge(last_);
        if (!last_.reset_n) {
          released_ = 0;
          first_access_ = 0;
        } else if (released_ == 0) {
          released_ = model_.cycle;
        }
        if (last_.read_valid) requested_[last_.read_index] = model_.cycle;
        if ((last_.reg_access || last_.read_valid) && released_ && !first_access_) first_access_ = model_.cycle;
      }
      if (!clock) last_ = sample(root_);
      clock_ = clock;
    });
  }

  // ---------------------------------------------------------------------------
  // Register access
  // ---------------------------------------------------------------------------
  void arm(uint32_t mask, uint32_t trigger, uint32_t post) {
    bench_.session_.write_registers(TRACE_TRIG, {trigger, post});
    bench_.session_.write_register(TRACE_CTRL, ARM | mask << 8);
    if (!model_.armed) bench_.fail("model not armed after the ARM write");
  }

  void control(uint32_t value) { bench_.session_.write_register(TRACE_CTRL, value); }

  // The registers read back as the model holds them, once capture has ended
  bool check_registers(const char* where) {
    std::vector<uint32_t> values;
    if (!bench_.session_.read_registers(TRACE_CTRL, 4, values) || values.size() != 4) {
      bench_.fail(std::string(where) + ": trace registers not readable");
      return false;
    }
    const uint32_t expect[4] = {model_.mask << 8, model_.trigger, model_.post, model_.status()};
    bool good = true;
    for (int n = 0; n < 4; n++)
      if (values[n] != expect[n]) {
        char text[160];
        std::snprintf(text, sizeof text, "%s: register 0x%02x reads 0x%08x, expected 0x%08x", where, TRACE_CTRL + n,
                      values[n], expect[n]);
        bench_.fail(text);
        good = false;
      }
    status_ = values[3];
    return good;
  }

  // ---------------------------------------------------------------------------
  // Buffer reads
  // ---------------------------------------------------------------------------
  // Reads entries [first, first + count) and compares each with the model.
  // Every entry of the range must have been written before, or the read
  // proves nothing about it.
  bool read_entries(int first, int count, const char* where, std::vector<Entry>* out = nullptr,
                    bool strict = true) {
    const uint64_t begun = bench_.now_;
    std::vector<uint32_t> words;
    for (uint32_t index = 3 * first; index < 3u * (first + count);) {
      const uint32_t length = std::min(READ_CHUNK, 3u * (first + count) - index);
      std::vector<uint32_t> part;
      uint32_t nack = 0;
      if (!bench_.session_.read_trace(index, length, part, nack) || nack || part.size() != length) {
        bench_.fail(std::string(where) + ": TRACE_RD of words " + std::to_string(index) + " not answered in full");
        return false;
      }
      words.insert(words.end(), part.begin(), part.end());
      index += length;
    }
    read_time_ = bench_.now_ - begun;

    int wrong = 0, unwritten = 0;
    for (int n = 0; n < count; n++) {
      const int position = first + n;
      Entry entry;
      for (int w = 0; w < 3; w++) entry.word[w] = words[3 * n + w];
      if (plant_ && position == plant_position_) entry.word[1] ^= 1u << 8;
      if (out) out->push_back(entry);
      const auto found = requested_.find(3 * position);
      if (found == requested_.end()) {
        bench_.fail(std::string(where) + ": no request seen for entry " + std::to_string(position));
        return false;
      }
      const auto last_word = requested_.find(3 * position + 2);
      if (last_word != requested_.end() && model_.written_between(position, found->second, last_word->second))
        overwritten_++;
      const auto allowed = model_.candidates(position, found->second);
      if (allowed.empty()) {
        unwritten++;
        continue;
      }
      if (std::find(allowed.begin(), allowed.end(), entry) != allowed.end()) continue;
      if (wrong++ < 5) {
        char text[200];
        std::snprintf(text, sizeof text, "%s: entry %d reads %s, model %s%s", where, position, entry.text().c_str(),
                      allowed.back().text().c_str(), allowed.size() > 1 ? " or an earlier version" : "");
        bench_.fail(text);
      }
    }
    if (wrong > 5) bench_.fail(std::string(where) + ": " + std::to_string(wrong) + " entries wrong in all");
    if (unwritten && strict) bench_.fail(std::string(where) + ": " + std::to_string(unwritten) + " entries never written");
    unchecked_ += unwritten;
    entries_read_ += count;
    return wrong == 0 && unwritten == 0;
  }

  // After a capture has ended: registers, every entry, the trigger position
  // rule and the order of the stamps from the oldest entry on
  void check_capture(const char* where, bool expect_trigger, bool expect_wrap, bool forced = false,
                     bool strict = true) {
    if (model_.armed) bench_.fail(std::string(where) + ": capture still armed in the model");
    check_registers(where);
    buffer_.clear();
    read_entries(0, ENTRIES, where, &buffer_, strict);
    if (buffer_.size() != size_t(ENTRIES)) return;
    const auto& buffer = buffer_;

    const bool triggered = status_ & 2, wrapped = status_ & 4;
    const uint32_t pointer = (status_ >> 4) & 0x1FFF;
    if (triggered != expect_trigger || wrapped != expect_wrap) {
      char text[128];
      std::snprintf(text, sizeof text, "%s: TRIGGERED %d WRAPPED %d, the flow expects %d and %d", where, triggered,
                    wrapped, expect_trigger, expect_wrap);
      bench_.fail(text);
    }

    // The trigger entry sits TRACE_POST + 1 entries behind the pointer
    if (triggered) {
      const int position = int((pointer + 2 * ENTRIES - model_.post - 1) % ENTRIES);
      const Entry& entry = buffer[position];
      const uint32_t trigger = model_.trigger;
      const bool fits = forced || (entry.source() == (trigger & 0xF) &&
                                   ((entry.code() ^ (trigger >> 4)) & (trigger >> 8) & 0xF) == 0);
      if (position != model_.trigger_position || !fits)
        bench_.fail(std::string(where) + ": entry " + std::to_string(position) + " at pointer - TRACE_POST - 1 (" +
                    entry.text() + ") is not the trigger entry " + std::to_string(model_.trigger_position));
      trigger_entry_ = position;
    }

    // Stamps rise one entry to the next from the oldest entry on
    const int oldest = wrapped ? int(pointer) : 0;
    const int count = wrapped ? ENTRIES : int(pointer);
    int disorder = 0;
    for (int n = 1; n < count; n++) {
      const Entry& before = buffer[(oldest + n - 1) % ENTRIES];
      const Entry& after = buffer[(oldest + n) % ENTRIES];
      if (int32_t(after.stamp() - before.stamp()) <= 0 && disorder++ < 3)
        bench_.fail(std::string(where) + ": stamp falls from entry " + std::to_string((oldest + n - 1) % ENTRIES) +
                    " to the next");
    }
    char line[200];
    std::snprintf(line, sizeof line,
                  "%s: %d entries from %d, pointer %u, trigger at %d, %u dropped, read in %.1f us", where, count,
                  oldest, pointer, triggered ? trigger_entry_ : -1, status_ >> 17, read_time_ / 1e6);
    bench_.results_.push_back(line);
    bench_.note("%s", line);
  }

  // ---------------------------------------------------------------------------
  // Sweeps
  // ---------------------------------------------------------------------------
  // Sweep 1 of the case again under a new sequence number, so consecutive
  // sweeps differ; its input buffer is never written.
  CaseSweep next_sweep() {
    CaseSweep sweep = bench_.case_.sweeps[0];
    sweep.number = 1 + 2 * sweeps_++;
    return sweep;
  }

  bool sweep() {
    const CaseSweep sweep = next_sweep();
    const uint64_t before = model_.written;
    if (!bench_.run_sweep(sweep)) {
      bench_.fail("sweep " + std::to_string(sweep.number) + " did not complete");
      return false;
    }
    bench_.compare(sweep, false);
    bench_.note("sweep %d gave %llu entries", sweep.number, (unsigned long long)(model_.written - before));
    return true;
  }

  bool start(const CaseSweep& sweep) {
    const std::vector<uint32_t> parameters = {uint32_t(bench_.case_.nx), uint32_t(bench_.case_.ny),
                                              uint32_t(bench_.case_.nz), sweep.buf_sel, sweep.rk_a, sweep.rk_b,
                                              sweep.rk_c, uint32_t(sweep.number & 0xFF)};
    bench_.session_.write_registers(hostlink::NX, parameters);
    bench_.session_.write_register(hostlink::CTRL, hostlink::CLEAR_FLAGS);
    bench_.session_.write_register(hostlink::CTRL, hostlink::START);
    if (bench_.read_reg(hostlink::STATUS) & hostlink::REFUSED) {
      bench_.fail("START refused");
      return false;
    }
    return true;
  }

  bool finish(const CaseSweep& sweep) {
    for (int polls = 0; polls < 2000; polls++) {
      const uint32_t status = bench_.read_reg(hostlink::STATUS);
      if (status & hostlink::DONE) {
        bench_.compare(sweep, false);
        return true;
      }
      if (status & hostlink::PAUSED) break;
      bench_.wait_time(5 * US);
    }
    bench_.fail("sweep " + std::to_string(sweep.number) + " did not finish");
    return false;
  }

  // Single-word host writes to SDRAM above the coordinate regions, one port 4
  // command each
  void host_writes(uint32_t count) {
    std::vector<uint32_t> words(count);
    for (uint32_t n = 0; n < count; n++) words[n] = 0x5A000000u + n;
    bench_.session_.set_chunk(1);
    bench_.session_.set_window(8);
    const uint64_t begun = bench_.now_, before = model_.written;
    bench_.session_.write_memory(SCRATCH, words);
    bench_.session_.set_chunk(bench_.options_.chunk);
    bench_.session_.set_window(4);
    bench_.note("%u host writes gave %llu entries in %.1f us", count, (unsigned long long)(model_.written - before),
                (bench_.now_ - begun) / 1e6);
  }

  // Sweeps of the case with single-word host writes beside them, until the
  // model has written `entries` more entries or capture has ended
  bool generate(uint64_t entries) {
    const uint64_t target = model_.written + entries;
    for (int round = 0; round < 20 && model_.written < target && model_.armed; round++) {
      const CaseSweep sweep = next_sweep();
      if (!start(sweep)) return false;
      host_writes(uint32_t(std::clamp<uint64_t>(target - model_.written, 100, 1500)));
      if (!finish(sweep)) return false;
    }
    if (model_.written < target && model_.armed) {
      bench_.fail("capture did not reach " + std::to_string(entries) + " entries");
      return false;
    }
    return true;
  }

  // ---------------------------------------------------------------------------
  // Cases
  // ---------------------------------------------------------------------------
  // A trigger on an unconnected source never fires. Once the buffer has
  // wrapped it is read whole while a sweep is captured, and read again after
  // STOP has ended the capture.
  void never_fires() {
    arm(0x0F, trigger_word(5, 0, 0, true), 0);
    generate(ENTRIES + 200);
    const CaseSweep sweep = next_sweep();
    if (!start(sweep)) return;
    const uint64_t before = model_.written;
    read_entries(0, ENTRIES, "read while armed");
    const uint64_t during = model_.written - before;
    char line[160];
    std::snprintf(line, sizeof line, "read while armed: %llu entries captured during the %.1f us read",
                  (unsigned long long)during, read_time_ / 1e6);
    bench_.results_.push_back(line);
    bench_.note("%s", line);
    if (during == 0) bench_.fail("no entry was captured during the armed read");
    finish(sweep);

    // Short reads at the write pointer during a second sweep, so that some
    // entries are overwritten between the first and last word of their read
    const CaseSweep next = next_sweep();
    if (!start(next)) return;
    const uint64_t overwritten = overwritten_;
    for (int n = 0; n < 60; n++) {
      uint32_t status = 0;
      bench_.session_.read_register(TRACE_STATUS, status);
      const int pointer = int((status >> 4) & 0x1FFF);
      read_entries(std::clamp(pointer - 2, 0, ENTRIES - 8), 8, "read at the pointer");
    }
    std::snprintf(line, sizeof line, "read at the pointer: %llu entries overwritten during their own read",
                  (unsigned long long)(overwritten_ - overwritten));
    bench_.results_.push_back(line);
    bench_.note("%s", line);
    finish(next);

    control(STOP);
    check_capture("never fires", false, true);
  }

  // The trigger as the oldest entry: the START of a sweep and 6,143 entries
  // after it
  void trigger_first() {
    arm(0x0F, trigger_word(2, 1, 1, true), ENTRIES - 1);
    generate(ENTRIES);
    check_capture("trigger first", true, true);
  }

  // The trigger in the middle, enabled for the next START once more than half
  // a buffer of older entries is held
  void trigger_middle() {
    arm(0x0F, trigger_word(2, 1, 1, false), ENTRIES / 2);
    generate(ENTRIES / 2 + 300);
    bench_.session_.write_register(TRACE_TRIG, trigger_word(2, 1, 1, true));
    generate(ENTRIES);
    check_capture("trigger middle", true, true);
  }

  // The trigger as the newest entry: the first tile finished after the
  // trigger is enabled, with nothing captured after it and no wrap. Starts
  // and floating-point events are masked.
  void trigger_last() {
    arm(0x03, trigger_word(1, 0, 0xF, false), 0);
    generate(1000);
    bench_.session_.write_register(TRACE_TRIG, trigger_word(1, 0, 0xF, true));
    generate(ENTRIES);

    // TRACE_STATUS is read only
    bench_.session_.write_register(TRACE_STATUS, ~0u);
    check_capture("trigger last", true, false);
  }

  // A forced trigger, with the mask narrowed to memory commands so that the
  // enabled trigger on finished tiles cannot fire
  void forced() {
    arm(0x01, trigger_word(1, 0, 0, true), 300);
    generate(500);
    control(FORCE | 0x01 << 8);
    generate(ENTRIES);
    check_capture("forced", true, false, true);
  }

  // A core reset in the middle of a captured sweep. The host's register read
  // waits in its queue and reaches the trace in the first cycles that the
  // bridge passes after the reset.
  void core_reset() {
    arm(0x0F, trigger_word(5, 0, 0, true), 0);
    generate(1000);
    const CaseSweep sweep = next_sweep();
    if (!start(sweep)) return;
    bench_.wait_time(40 * US);
    bench_.note("user reset pressed for 10 us with %llu entries captured", (unsigned long long)model_.written);
    bench_.core_reset_ = true;
    bench_.top_->user_reset_n = 0;
    bench_.wait_time(10 * US);
    bench_.top_->user_reset_n = 1;
    bench_.session_.set_timeout(1500 * US);
    check_registers("first access after the core reset");
    char line[200];
    std::snprintf(line, sizeof line,
                  "core reset: first trace access %llu core cycles after the release, %llu entries in flight at the "
                  "reset",
                  (unsigned long long)(first_access_ - released_), (unsigned long long)model_.uncertain);
    bench_.results_.push_back(line);
    bench_.note("%s", line);
    read_entries(0, ENTRIES, "buffer after the core reset", nullptr, false);
    bench_.session_.set_timeout(400 * US);

    // Stamps count again from the release, and the sweep resumes
    arm(0x0F, trigger_word(5, 0, 0, true), 0);
    if (!bench_.resume_after_pull(sweep)) bench_.fail("sweep not resumed after the core reset");
    else bench_.compare(sweep, false);
    generate(1000);
    control(STOP);
    check_capture("capture after the core reset", false, false, false, false);
  }

  // A cable pull in mid-sweep raises the pause request, which stays up until
  // the resume and must give one entry
  void link_loss() {
    arm(0x0F, trigger_word(5, 0, 0, true), 0);
    generate(1000);
    const CaseSweep sweep = next_sweep();
    if (!start(sweep)) return;
    bench_.wait_time(20 * US);
    bench_.cable_pull(1200 * US);
    if (!bench_.resume_after_pull(sweep)) bench_.fail("sweep not resumed after the cable pull");
    else bench_.compare(sweep, false);
    control(STOP);
    check_capture("link loss", false, model_.wrapped, false, false);
    const int count = model_.wrapped ? ENTRIES : int(model_.pointer);
    int pauses = 0;
    for (int n = 0; n < count && n < int(buffer_.size()); n++)
      pauses += buffer_[n].source() == 2 && (buffer_[n].code() & 4);
    if (pauses != 1) bench_.fail("link loss: " + std::to_string(pauses) + " pause entries, one expected");
  }

  // ---------------------------------------------------------------------------
  // Entry
  // ---------------------------------------------------------------------------
  void run(const std::string& flows) {
    watch();
    if (!bench_.wait_ready() || !bench_.load()) return;
    size_t from = 0;
    while (from <= flows.size()) {
      const size_t comma = std::min(flows.find(',', from), flows.size());
      const std::string name = flows.substr(from, comma - from);
      from = comma + 1;
      const uint64_t begun = bench_.now_;
      bench_.note("flow %s", name.c_str());
      if (name == "never") never_fires();
      else if (name == "first") trigger_first();
      else if (name == "middle") trigger_middle();
      else if (name == "last") trigger_last();
      else if (name == "forced") forced();
      else if (name == "core-reset") core_reset();
      else if (name == "link-loss") link_loss();
      else bench_.fail("unknown trace flow " + name);
      bench_.note("flow %s took %.1f us", name.c_str(), (bench_.now_ - begun) / 1e6);
    }
    char line[220];
    std::snprintf(line, sizeof line,
                  "%llu cycles with events, %llu entries written, %llu dropped, %llu cycles with commands on two "
                  "ports, %llu entries read back, %llu of them unchecked",
                  (unsigned long long)model_.events, (unsigned long long)model_.written,
                  (unsigned long long)model_.contended, (unsigned long long)model_.shared,
                  (unsigned long long)entries_read_, (unsigned long long)unchecked_);
    bench_.results_.push_back("trace: " + std::string(line));
  }

  bool plant_ = false;
  int  plant_position_ = 0;

private:
  Bench& bench_;
  const Vchepstow_top___024root& root_;
  TraceModel model_;
  Sample   last_;
  bool     clock_ = false;
  std::map<uint32_t, uint64_t> requested_;
  uint64_t released_ = 0, first_access_ = 0, read_time_ = 0, entries_read_ = 0, unchecked_ = 0;
  uint64_t overwritten_ = 0;
  uint32_t status_ = 0;
  std::vector<Entry> buffer_;
  int      trigger_entry_ = -1;
  int      sweeps_ = 0;
};

void run_trace_cases(Bench& bench) {
  TraceFlows flows(bench);
  const std::string plant = bench.option("plant-entry", "");
  if (!plant.empty()) {
    flows.plant_ = true;
    flows.plant_position_ = std::stoi(plant);
  }
  flows.run(bench.option("flows", "never,first,middle,last,forced"));
  bench.final_checks();
  bench.monitors_.clear();
}

const ScenarioEntry trace_entry("trace-trigger", run_trace_cases);

}  // namespace

#endif
