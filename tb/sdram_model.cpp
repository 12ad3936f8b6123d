// -----------------------------------------------------------------------------
// sdram_model.cpp
// Behavioural SDR SDRAM x32 with timing checks
// -----------------------------------------------------------------------------
#include "sdram_model.h"

#include <algorithm>
#include <cstdio>

namespace {

constexpr uint64_t ps(double ns) { return static_cast<uint64_t>(ns * 1000.0 + 0.5); }

constexpr size_t ERROR_LIMIT = 200;

enum Command { NOP, ACTIVATE, READ, WRITE, PRECHARGE, REFRESH, MODE, TERMINATE };

Command decode(const SdramPins& pins) {
  if (pins.cs_n) return NOP;
  const int code = (pins.ras_n << 2) | (pins.cas_n << 1) | pins.we_n;
  switch (code) {
    case 0b011: return ACTIVATE;
    case 0b101: return READ;
    case 0b100: return WRITE;
    case 0b010: return PRECHARGE;
    case 0b001: return REFRESH;
    case 0b000: return MODE;
    case 0b110: return TERMINATE;
    default:    return NOP;
  }
}

}  // namespace

SdramModel::SdramModel(const SdramTiming& timing) : timing_(timing) {
  segments_.push_back({0, false, 0, false});
}

// -----------------------------------------------------------------------------
// Storage
// -----------------------------------------------------------------------------
uint32_t SdramModel::peek(uint32_t address) const {
  auto found = memory_.find(address & 0xFFFFFF);
  return found == memory_.end() ? 0 : found->second;
}

void SdramModel::poke(uint32_t address, uint32_t value) { memory_[address & 0xFFFFFF] = value; }

bool SdramModel::written(uint32_t address) const { return memory_.count(address & 0xFFFFFF) != 0; }

void SdramModel::restart() {
  for (auto& bank : banks_) bank = Bank();
  burst_ = Burst();
  read_pipe_.clear();
  seen_edge_ = false;
  has_activate_any_ = has_refresh_ = has_mode_ = false;
  refresh_clock_ = false;
  init_precharged_ = mode_loaded_ = init_done_ = false;
  init_refresh_count_ = 0;
  driving_ = false;
  read_word_next_ = false;
  window_kind_ = -1;
  last_direction_ = 0;
  push_segment(t_prev_edge_ + 1, false, 0, false);
}

// -----------------------------------------------------------------------------
// Reporting
// -----------------------------------------------------------------------------
void SdramModel::error(uint64_t now_ps, const std::string& text) {
  error_total_++;
  if (errors_.size() < ERROR_LIMIT) {
    char stamp[48];
    std::snprintf(stamp, sizeof stamp, "sdram %.3f us: ", now_ps / 1e6);
    errors_.push_back(stamp + text);
  }
}

void SdramModel::check_since(uint64_t now_ps, bool has, uint64_t then_ps, double min_ns,
                             const char* name, int bank) {
  if (!has) return;
  const int64_t gap = static_cast<int64_t>(now_ps) - static_cast<int64_t>(then_ps);
  if (gap + 1 < static_cast<int64_t>(ps(min_ns))) {
    char text[128];
    if (bank >= 0)
      std::snprintf(text, sizeof text, "%s violated on bank %d: %.1f ns, needs %.1f ns", name, bank,
                    gap / 1000.0, min_ns);
    else
      std::snprintf(text, sizeof text, "%s violated: %.1f ns, needs %.1f ns", name, gap / 1000.0, min_ns);
    error(now_ps, text);
  }
}

// -----------------------------------------------------------------------------
// Output bus timeline
// -----------------------------------------------------------------------------
void SdramModel::push_segment(uint64_t start_ps, bool drive, uint32_t value, bool valid) {
  while (!segments_.empty() && segments_.back().start_ps >= start_ps) segments_.pop_back();
  segments_.push_back({start_ps, drive, value, valid});
}

SdramModel::Bus SdramModel::bus(uint64_t now_ps) const {
  Bus result;
  for (auto it = segments_.rbegin(); it != segments_.rend(); ++it) {
    if (it->start_ps <= now_ps) {
      result.drive = it->drive;
      result.value = it->value;
      result.valid = it->valid;
      break;
    }
  }
  return result;
}

uint64_t SdramModel::next_bus_change(uint64_t after_ps) const {
  for (const auto& segment : segments_)
    if (segment.start_ps > after_ps) return segment.start_ps;
  return UINT64_MAX;
}

uint32_t SdramModel::scramble(uint32_t value) const {
  return ~value ^ static_cast<uint32_t>(edge_count_ * 0x9E3779B9u);
}

// -----------------------------------------------------------------------------
// Refresh accounting
// -----------------------------------------------------------------------------
void SdramModel::refresh_account(uint64_t now) {
  if (!refresh_clock_) return;
  const double elapsed = (now - t_refresh_start_) / 1000.0;
  const double allowed = (counters_.refreshes + timing_.refresh_postpone + 1) * timing_.t_refi;
  if (elapsed > allowed) {
    char text[160];
    std::snprintf(text, sizeof text,
                  "refresh interval violated: %llu refreshes in %.1f us, more than %d overdue",
                  static_cast<unsigned long long>(counters_.refreshes), elapsed / 1000.0,
                  timing_.refresh_postpone);
    error(now, text);
    t_refresh_start_ = now;
    counters_.refreshes = 0;
  }
}

// -----------------------------------------------------------------------------
// Occupancy
// -----------------------------------------------------------------------------
const char* SdramModel::kind_name(int kind) {
  static const char* const names[KINDS] = {"read data", "write data", "activate", "precharge",
                                           "refresh",   "turnaround", "idle"};
  return kind >= 0 && kind < KINDS ? names[kind] : "?";
}

uint64_t SdramModel::Occupancy::sum() const {
  uint64_t total = 0;
  for (int n = 0; n < KINDS; n++) total += kind[n];
  return total;
}

SdramModel::Occupancy SdramModel::Occupancy::operator-(const Occupancy& earlier) const {
  Occupancy difference;
  difference.edges = edges - earlier.edges;
  for (int n = 0; n < KINDS; n++) difference.kind[n] = kind[n] - earlier.kind[n];
  return difference;
}

SdramModel::Occupancy SdramModel::occupancy() {
  occupancy_.kind[IDLE] += gap_edges_;
  gap_edges_ = 0;
  if (occupancy_.sum() != occupancy_.edges)
    error(t_prev_edge_, "occupancy kinds sum to " + std::to_string(occupancy_.sum()) + " of " +
                            std::to_string(occupancy_.edges) + " clock edges");
  return occupancy_;
}

void SdramModel::occupancy_edge(int command, bool write_word) {
  occupancy_.edges++;

  // Command windows, in clock edges from the command edge
  const double period = last_period_ / 1000.0;
  auto edges = [&](double ns) { return static_cast<uint64_t>(ns / period + 0.999); };
  if (command == REFRESH || command == PRECHARGE || command == ACTIVATE) {
    window_kind_ = command == REFRESH ? REFRESH_KIND : command == PRECHARGE ? PRECHARGE_KIND : ACTIVATE_KIND;
    const uint64_t length = command == REFRESH   ? edges(timing_.t_rfc)
                            : command == PRECHARGE ? edges(timing_.t_rp)
                                                   : edges(timing_.t_rcd) + cas_latency_;
    window_end_ = edge_count_ + length;
  }
  if (window_kind_ >= 0 && edge_count_ >= window_end_) window_kind_ = -1;

  // The read word captured at this edge was put on the bus after the last one
  const bool read_word = read_word_next_;
  if (read_word || write_word) {
    const int direction = read_word ? 1 : 2;
    const bool turned = last_direction_ && last_direction_ != direction && gap_edges_ <= TURNAROUND_LIMIT;
    occupancy_.kind[turned ? TURNAROUND : IDLE] += gap_edges_;
    gap_edges_ = 0;
    occupancy_.kind[read_word ? READ_DATA : WRITE_DATA]++;
    last_direction_ = direction;
  } else if (window_kind_ >= 0) {
    occupancy_.kind[window_kind_]++;
  } else {
    gap_edges_++;
  }
}

// -----------------------------------------------------------------------------
// Bursts
// -----------------------------------------------------------------------------
uint32_t SdramModel::burst_column(const Burst& burst, int index) const {
  if (burst.length >= COLUMNS) return (burst.start + index) % COLUMNS;
  const uint32_t mask = burst.length - 1;
  const uint32_t base = burst.start & ~mask;
  const uint32_t offset = interleaved_ ? ((burst.start ^ index) & mask) : ((burst.start + index) & mask);
  return base | offset;
}

void SdramModel::precharge_bank(uint64_t now, int bank) {
  Bank& state = banks_[bank];
  state.active = false;
  state.auto_precharge_pending = false;
  state.t_precharge = now;
  state.has_precharge = true;
  counters_.precharges++;
}

void SdramModel::end_burst(uint64_t now) {
  if (!burst_.active) return;
  burst_.active = false;
  if (!burst_.auto_pre) return;

  // Auto precharge starts after the last data, and after tWR for a write
  Bank& state = banks_[burst_.bank];
  uint64_t start = now;
  if (burst_.write && state.has_write) {
    const uint64_t after_write = state.t_last_write + ps(timing_.t_wr);
    if (after_write > start) start = after_write;
  }
  const uint64_t after_ras = state.t_activate + ps(timing_.t_ras);
  if (after_ras > start) start = after_ras;
  precharge_bank(start, burst_.bank);
}

void SdramModel::burst_step(uint64_t now, const SdramPins& pins) {
  if (!burst_.active) return;
  Bank& state = banks_[burst_.bank];
  const uint32_t column = burst_column(burst_, burst_.index);
  const uint32_t address = (burst_.bank << 22) | (burst_.row << 9) | column;

  if (burst_.write) {
    if (!pins.dq_oe && pins.dqm != 0xF)
      error(now, "write data word not driven by the controller");
    uint32_t word = peek(address);
    for (int byte = 0; byte < 4; byte++) {
      if (pins.dqm & (1 << byte)) continue;
      word = (word & ~(0xFFu << (8 * byte))) | (pins.dq & (0xFFu << (8 * byte)));
    }
    if (pins.dqm != 0xF) {
      memory_[address] = word;
      counters_.write_words++;
      wrote_word_ = true;
    }
    state.t_last_write = now;
    state.has_write = true;
  } else {
    read_pipe_.push_back({edge_count_ + cas_latency_, peek(address), false});
    counters_.read_words++;
  }

  burst_.index++;
  if (burst_.index >= burst_.length || (burst_.write && single_write_)) {
    const bool write = burst_.write;
    // A read's auto precharge starts one clock after the last word is
    // addressed, a write's tWR after its last word.
    end_burst(write ? now : now + last_period_);
  }
}

// -----------------------------------------------------------------------------
// Commands
// -----------------------------------------------------------------------------
void SdramModel::command_activate(uint64_t now, const SdramPins& pins) {
  const int bank = pins.ba & 3;
  Bank& state = banks_[bank];
  counters_.activates++;
  if (!init_done_) error(now, "ACTIVATE before initialization is complete");
  if (state.active) error(now, "ACTIVATE to bank " + std::to_string(bank) + " with a row already open");
  check_since(now, state.has_precharge, state.t_precharge, timing_.t_rp, "tRP", bank);
  check_since(now, state.has_activate, state.t_activate, timing_.t_rc, "tRC", bank);
  check_since(now, has_activate_any_, t_last_activate_, timing_.t_rrd, "tRRD", bank);
  check_since(now, has_refresh_, t_last_refresh_, timing_.t_rfc, "tRFC", bank);
  if (has_mode_ && edge_count_ - edge_last_mode_ < static_cast<uint64_t>(timing_.t_mrd_ck))
    error(now, "tMRD violated by ACTIVATE");

  state.active = true;
  state.row = pins.addr & (ROWS - 1);
  state.t_activate = now;
  state.has_activate = true;
  state.has_write = false;
  t_last_activate_ = now;
  has_activate_any_ = true;
}

void SdramModel::command_read_write(uint64_t now, const SdramPins& pins, bool write) {
  const int bank = pins.ba & 3;
  Bank& state = banks_[bank];
  if (write) counters_.writes++; else counters_.reads++;
  if (!init_done_) error(now, "READ or WRITE before initialization is complete");
  if (!state.active) {
    error(now, std::string(write ? "WRITE" : "READ") + " to idle bank " + std::to_string(bank));
    return;
  }
  check_since(now, state.has_activate, state.t_activate, timing_.t_rcd, "tRCD", bank);
  if (has_mode_ && edge_count_ - edge_last_mode_ < static_cast<uint64_t>(timing_.t_mrd_ck))
    error(now, "tMRD violated by READ or WRITE");

  // A write stops the read words that have not yet reached the bus
  if (write) {
    while (!read_pipe_.empty() && read_pipe_.back().edge > edge_count_) read_pipe_.pop_back();
  }

  burst_.active   = true;
  burst_.write    = write;
  burst_.bank     = bank;
  burst_.row      = state.row;
  burst_.start    = pins.addr & (COLUMNS - 1);
  burst_.index    = 0;
  burst_.length   = burst_length_;
  burst_.auto_pre = (pins.addr >> 10) & 1;
  if (burst_.auto_pre && burst_length_ >= COLUMNS)
    error(now, "auto precharge with a full-page burst");
  if (burst_.auto_pre) state.auto_precharge_pending = true;
  burst_step(now, pins);
}

void SdramModel::command_precharge(uint64_t now, const SdramPins& pins) {
  const bool all = (pins.addr >> 10) & 1;
  const int bank = pins.ba & 3;
  if (!init_precharged_) {
    if (!all) error(now, "first command after power-up is not PRECHARGE ALL");
    init_precharged_ = true;
    refresh_clock_ = true;
    t_refresh_start_ = now;
  }
  for (int b = 0; b < BANKS; b++) {
    if (!all && b != bank) continue;
    Bank& state = banks_[b];
    if (burst_.active && burst_.bank == b) end_burst(now);
    if (!state.active) continue;
    if (state.auto_precharge_pending) error(now, "PRECHARGE to a bank under auto precharge");
    check_since(now, state.has_activate, state.t_activate, timing_.t_ras, "tRAS", b);
    check_since(now, state.has_write, state.t_last_write, timing_.t_wr, "tWR", b);
    precharge_bank(now, b);
  }
}

void SdramModel::command_refresh(uint64_t now, const SdramPins& pins) {
  if (!pins.cke) {
    error(now, "self refresh is not supported by the model");
    return;
  }
  if (!init_precharged_) error(now, "AUTO REFRESH before the power-up PRECHARGE ALL");
  for (int b = 0; b < BANKS; b++) {
    if (banks_[b].active || (banks_[b].has_precharge && banks_[b].t_precharge > now))
      error(now, "AUTO REFRESH with bank " + std::to_string(b) + " open");
    check_since(now, banks_[b].has_precharge, banks_[b].t_precharge, timing_.t_rp, "tRP before REFRESH", b);
  }
  check_since(now, has_activate_any_, t_last_activate_, timing_.t_rc, "tRC before REFRESH", -1);
  check_since(now, has_refresh_, t_last_refresh_, timing_.t_rfc, "tRFC", -1);
  if (has_mode_ && edge_count_ - edge_last_mode_ < static_cast<uint64_t>(timing_.t_mrd_ck))
    error(now, "tMRD violated by AUTO REFRESH");

  if (has_refresh_ && init_done_) {
    const double gap = (now - t_last_refresh_) / 1000.0;
    if (gap > counters_.max_refresh_gap_ns) counters_.max_refresh_gap_ns = gap;
  }
  t_last_refresh_ = now;
  has_refresh_ = true;
  counters_.refreshes++;
  if (!init_done_) init_refresh_count_++;
}

void SdramModel::command_mode(uint64_t now, const SdramPins& pins) {
  counters_.mode_loads++;
  if (!init_precharged_) error(now, "LOAD MODE before the power-up PRECHARGE ALL");
  for (int b = 0; b < BANKS; b++) {
    if (banks_[b].active) error(now, "LOAD MODE with bank " + std::to_string(b) + " open");
    check_since(now, banks_[b].has_precharge, banks_[b].t_precharge, timing_.t_rp, "tRP before LOAD MODE", b);
  }
  check_since(now, has_refresh_, t_last_refresh_, timing_.t_rfc, "tRFC before LOAD MODE", -1);
  if (has_mode_ && edge_count_ - edge_last_mode_ < static_cast<uint64_t>(timing_.t_mrd_ck))
    error(now, "tMRD violated by LOAD MODE");
  if (pins.ba != 0) error(now, "LOAD MODE with BA not zero (extended mode register)");

  const int length_code = pins.addr & 7;
  const int latency     = (pins.addr >> 4) & 7;
  const int op_mode     = (pins.addr >> 7) & 3;
  interleaved_  = (pins.addr >> 3) & 1;
  single_write_ = (pins.addr >> 9) & 1;
  switch (length_code) {
    case 0: burst_length_ = 1; break;
    case 1: burst_length_ = 2; break;
    case 2: burst_length_ = 4; break;
    case 3: burst_length_ = 8; break;
    case 7: burst_length_ = COLUMNS; break;
    default: error(now, "reserved burst length code " + std::to_string(length_code)); break;
  }
  if (length_code == 7 && interleaved_) error(now, "full-page burst with interleaved order");
  if (latency != 2 && latency != 3) error(now, "reserved CAS latency " + std::to_string(latency));
  else cas_latency_ = latency;
  if (op_mode != 0) error(now, "operating mode bits A8:A7 not zero");
  if ((pins.addr >> 10) & 7) error(now, "reserved mode bits A12:A10 not zero");

  edge_last_mode_ = edge_count_;
  has_mode_ = true;
  mode_loaded_ = true;
}

// -----------------------------------------------------------------------------
// Clock edge
// -----------------------------------------------------------------------------
void SdramModel::clock_edge(uint64_t now, const SdramPins& pins) {
  edge_count_++;

  // Clock period against the programmed CAS latency
  if (seen_edge_ && mode_loaded_) {
    const double period = (now - t_prev_edge_) / 1000.0;
    const double minimum = cas_latency_ == 2 ? timing_.t_ck_cl2 : timing_.t_ck_cl3;
    if (period + 0.001 < minimum) {
      char text[96];
      std::snprintf(text, sizeof text, "clock period %.2f ns below tCK %.1f ns at CL=%d", period, minimum,
                    cas_latency_);
      error(now, text);
    }
  }
  if (seen_edge_) last_period_ = now - t_prev_edge_;
  if (!seen_edge_) t_first_edge_ = now;
  seen_edge_ = true;
  t_prev_edge_ = now;

  // Bus contention in the cycle that ends here
  if (pins.dq_oe && bus(now > 0 ? now - 1 : 0).drive)
    error(now, "DQ driven by the controller and the SDRAM together");

  dqm_history_.push_back(pins.dqm);
  if (dqm_history_.size() > 4) dqm_history_.erase(dqm_history_.begin());

  // Open rows past tRAS max
  for (int b = 0; b < BANKS; b++) {
    if (banks_[b].active && now - banks_[b].t_activate > ps(timing_.t_ras_max)) {
      error(now, "tRAS max exceeded on bank " + std::to_string(b));
      banks_[b].t_activate = now;
    }
  }

  // Commands
  Command command = decode(pins);
  const bool powered_up = now - t_first_edge_ >= ps(timing_.init_wait);
  if (command != NOP && !powered_up) {
    error(now, "command before the 100 us power-up wait");
  }
  if (init_precharged_ && !pins.cke && command != REFRESH) {
    error(now, "CKE low after initialization (power-down is not modelled)");
  }
  if (command != NOP && !init_precharged_ && command != PRECHARGE) {
    error(now, "first command after power-up is not PRECHARGE ALL");
  }

  wrote_word_ = false;
  const bool interrupts = command == READ || command == WRITE || command == TERMINATE ||
                          (command == PRECHARGE && (((pins.addr >> 10) & 1) || (pins.ba & 3) == burst_.bank));
  if (interrupts && burst_.active) {
    if (command == TERMINATE) end_burst(now);
    else if (command != PRECHARGE) end_burst(now);
  }
  if (!interrupts) burst_step(now, pins);

  switch (command) {
    case ACTIVATE:  command_activate(now, pins); break;
    case READ:      command_read_write(now, pins, false); break;
    case WRITE:     command_read_write(now, pins, true); break;
    case PRECHARGE: command_precharge(now, pins); break;
    case REFRESH:   command_refresh(now, pins); break;
    case MODE:      command_mode(now, pins); break;
    case TERMINATE:
    case NOP:       break;
  }

  if (!init_done_ && init_precharged_ && mode_loaded_ && init_refresh_count_ >= timing_.init_refreshes)
    init_done_ = true;
  refresh_account(now);
  occupancy_edge(command, wrote_word_);

  // Read words that the controller samples at the next edge
  while (!read_pipe_.empty() && read_pipe_.front().edge <= edge_count_) read_pipe_.pop_front();
  bool have_word = !read_pipe_.empty() && read_pipe_.front().edge == edge_count_ + 1;
  if (have_word) {
    const uint8_t mask = dqm_history_.size() >= 2 ? dqm_history_[dqm_history_.size() - 2] : 0;
    if (mask == 0xF) have_word = false;
  }
  read_word_next_ = have_word;
  if (have_word) {
    const uint32_t value = read_pipe_.front().value;
    const uint64_t change = now + ps(driving_ ? timing_.t_oh : timing_.t_lz);
    push_segment(change, true, scramble_invalid ? scramble(value) : value, !scramble_invalid);
    push_segment(now + ps(timing_.t_ac), true, value, true);
    driving_ = true;
    driven_value_ = value;
  } else if (driving_) {
    push_segment(now + ps(timing_.t_oh), true, scramble_invalid ? scramble(driven_value_) : driven_value_,
                 !scramble_invalid);
    push_segment(now + ps(timing_.t_hz), false, 0, false);
    driving_ = false;
  }

  // Timeline pruning
  while (segments_.size() > 2 && segments_[1].start_ps + ps(40.0) < now) segments_.pop_front();
}
