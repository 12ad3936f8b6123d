// -----------------------------------------------------------------------------
// host_model.cpp
// Host side of the 32-bit synchronous FIFO bridge
// -----------------------------------------------------------------------------
#include "host_model.h"

#include <algorithm>
#include <cstdio>

// -----------------------------------------------------------------------------
// Framing
// -----------------------------------------------------------------------------
namespace hostlink {

uint32_t crc32(const uint32_t* words, size_t count) {
  static uint32_t table[256];
  static bool ready = false;
  if (!ready) {
    for (uint32_t n = 0; n < 256; n++) {
      uint32_t value = n;
      for (int bit = 0; bit < 8; bit++) value = (value & 1) ? (value >> 1) ^ 0xEDB88320u : value >> 1;
      table[n] = value;
    }
    ready = true;
  }
  uint32_t crc = 0xFFFFFFFFu;
  for (size_t n = 0; n < count; n++) {
    for (int byte = 0; byte < 4; byte++) {
      const uint8_t value = (words[n] >> (8 * byte)) & 0xFF;
      crc = table[(crc ^ value) & 0xFF] ^ (crc >> 8);
    }
  }
  return crc ^ 0xFFFFFFFFu;
}

bool has_payload(uint8_t opcode) {
  switch (opcode) {
    case REG_WR: case MEM_WR: case REG_DATA: case MEM_DATA: case TRACE_DATA: case COPY: return true;
    default: return false;
  }
}

const char* fault_name(Fault fault) {
  switch (fault) {
    case Fault::NONE:        return "none";
    case Fault::HEADER:      return "header";
    case Fault::LENGTH:      return "length";
    case Fault::ADDRESS:     return "address";
    case Fault::HEADER_CRC:  return "header-crc";
    case Fault::PAYLOAD:     return "payload";
    case Fault::PAYLOAD_CRC: return "payload-crc";
  }
  return "?";
}

std::vector<uint32_t> frame(uint8_t opcode, uint8_t tag, uint32_t address, uint32_t length,
                            const std::vector<uint32_t>& payload, Fault fault, std::mt19937_64& random) {
  std::vector<uint32_t> words;
  words.push_back(SYNC);
  words.push_back((uint32_t(opcode) << 24) | (uint32_t(tag) << 16) | (length & 0x7FF));
  words.push_back(address);
  words.push_back(crc32(&words[1], 2));
  if (has_payload(opcode) && !payload.empty()) {
    words.insert(words.end(), payload.begin(), payload.end());
    words.push_back(crc32(payload.data(), payload.size()));
  }

  // Flips go in after both CRCs are formed
  auto bit = [&](int low, int high) { return 1u << (low + random() % (high - low + 1)); };
  const size_t last = words.size() - 1;
  switch (fault) {
    case Fault::NONE:        break;
    case Fault::HEADER:      words[1] ^= bit(16, 31); break;
    case Fault::LENGTH:      words[1] ^= bit(0, 10); break;
    case Fault::ADDRESS:     words[2] ^= bit(0, 23); break;
    case Fault::HEADER_CRC:  words[3] ^= bit(0, 31); break;
    case Fault::PAYLOAD:     if (last > 4) words[4 + random() % (last - 4)] ^= bit(0, 31); break;
    case Fault::PAYLOAD_CRC: if (last > 4) words[last] ^= bit(0, 31); break;
  }
  return words;
}

}  // namespace hostlink

// -----------------------------------------------------------------------------
// Clock
// -----------------------------------------------------------------------------
HostModel::HostModel(const Config& config) : config_(config), random_(config.seed) {
  period_now_ps_ = config_.period_ps;
  next_edge_ps_  = static_cast<uint64_t>(config_.period_ps / 2);
}

double HostModel::next_period() {
  // Bounded random walk of the period around its nominal value
  std::normal_distribution<double> step(0.0, config_.wander_step);
  drift_ += step(random_);
  if (drift_ > config_.wander) drift_ = 2 * config_.wander - drift_;
  if (drift_ < -config_.wander) drift_ = -2 * config_.wander - drift_;
  period_now_ps_ = config_.period_ps * (1.0 + drift_);
  counters_.period_min_ps = std::min(counters_.period_min_ps, period_now_ps_);
  counters_.period_max_ps = std::max(counters_.period_max_ps, period_now_ps_);
  return period_now_ps_;
}

void HostModel::stop_clock(uint64_t now_ps, uint64_t duration_ps) {
  stopped_until_ps_ = now_ps + duration_ps;
  if (!pins_.clock && next_edge_ps_ < stopped_until_ps_) next_edge_ps_ = stopped_until_ps_;
  if (duration_ps > 1000000) had_edge_ = false;
  counters_.clock_stops++;
}

void HostModel::toggle(uint64_t now_ps, const FifoDevicePins& device) {
  pins_.clock = !pins_.clock;
  if (pins_.clock) {
    rising_edge(now_ps, device);
    next_edge_ps_ = now_ps + static_cast<uint64_t>(period_now_ps_ / 2);
    return;
  }

  const double period = next_period();
  uint64_t next = now_ps + static_cast<uint64_t>(period - period / 2);
  if (config_.stop_rate > 0 && std::uniform_real_distribution<double>(0, 1)(random_) < config_.stop_rate) {
    const double stop_ns = std::uniform_real_distribution<double>(50.0, config_.stop_max_ns)(random_);
    stop_clock(now_ps, static_cast<uint64_t>(stop_ns * 1000));
  }
  if (stopped_until_ps_ > next) next = stopped_until_ps_;
  next_edge_ps_ = next;
}

// -----------------------------------------------------------------------------
// Pins
// -----------------------------------------------------------------------------
FifoHostPins HostModel::pins(const FifoDevicePins& device) const {
  FifoHostPins result = pins_;
  result.drive = !device.oe_n && cable_;
  result.data  = tx_position_ < tx_words_.size() ? tx_words_[tx_position_] : 0;
  result.be    = 0xF;
  return result;
}

uint64_t HostModel::send(const std::vector<uint32_t>& words) {
  if (tx_position_ > 65536) {
    tx_words_.erase(tx_words_.begin(), tx_words_.begin() + tx_position_);
    tx_position_ = 0;
  }
  tx_words_.insert(tx_words_.end(), words.begin(), words.end());
  return words_to_device_ + pending_words();
}

// The parser keeps its state, as a host that has not noticed a pull would
void HostModel::drop_pending() {
  tx_words_.clear();
  tx_position_ = 0;
}

void HostModel::error(uint64_t now_ps, const std::string& text) {
  error_total_++;
  if (errors_.size() < 200) {
    char stamp[48];
    std::snprintf(stamp, sizeof stamp, "host %.3f us: ", now_ps / 1e6);
    errors_.push_back(stamp + text);
  }
}

// -----------------------------------------------------------------------------
// Rising edge
// -----------------------------------------------------------------------------
void HostModel::rising_edge(uint64_t now_ps, const FifoDevicePins& device) {
  counters_.edges++;
  if (!active_) return;

  // A disconnected bridge chip moves nothing
  if (!cable_) {
    pins_.rxf_n = true;
    pins_.txe_n = true;
    return;
  }

  // Bus ownership and strobe order
  if (!device.oe_n && device.data_oe) error(now_ps, "data bus driven by both sides");
  if (!device.rd_n && device.oe_n && !pins_.rxf_n) error(now_ps, "RD_N asserted without OE_N");
  if (had_edge_) {
    if (!device.rd_n && previous_.oe_n) error(now_ps, "RD_N fell in the cycle that OE_N fell");
    if (device.oe_n && !previous_.rd_n) error(now_ps, "OE_N rose in the cycle that RD_N rose");
    if (device.data_oe && !previous_.oe_n) error(now_ps, "device drove the bus right after OE_N");
    if (!device.oe_n && previous_.data_oe) error(now_ps, "OE_N fell right after the device drove the bus");
    if (!device.wr_n && !previous_.wr_n) error(now_ps, "device words on two consecutive edges");
  }
  previous_ = device;
  had_edge_ = true;

  // Device to host
  if (!device.wr_n && pulse_high_ && parse_ != Parse::HUNT && current_.opcode == hostlink::COPY)
    refused_[pulse_length_ == PULSE_LONG ? 3 : std::clamp(pulse_length_, 1, 3) - 1]++;
  if (!device.wr_n && !pins_.txe_n) {
    if (device.be != 0xF) error(now_ps, "byte enables not all set on a device word");
    if (!device.data_oe) error(now_ps, "device word written with the data bus not driven");
    words_from_device_++;
    idle_edges_ = 0;
    check_flush(now_ps, device.data);
    receive(now_ps, device.data);
  } else if (parse_ != Parse::HUNT && !pins_.txe_n && ++idle_edges_ >= PARTIAL_EDGES) {
    partial_drops_++;
    idle_edges_ = 0;
    parse_ = Parse::HUNT;
  }

  // Host to device
  if (!device.rd_n && !device.oe_n && !pins_.rxf_n) {
    tx_position_++;
    words_to_device_++;
  }

  // Flags for the next cycle, with random gaps
  std::uniform_real_distribution<double> chance(0, 1);
  std::uniform_int_distribution<int> gap(1, config_.gap_max);

  if (pending_words() == 0) {
    pins_.rxf_n = true;
  } else if (rx_gap_left_ > 0) {
    rx_gap_left_--;
    pins_.rxf_n = true;
    counters_.rx_gap_cycles++;
  } else if (chance(random_) < config_.rx_gap) {
    rx_gap_left_ = gap(random_) - 1;
    pins_.rxf_n = true;
    counters_.rx_gap_cycles++;
  } else {
    pins_.rxf_n = false;
  }

  next_txe(chance, gap);
}

void HostModel::next_txe(std::uniform_real_distribution<double>& chance, std::uniform_int_distribution<int>& gap) {
  pulse_high_ = false;
  if (hold_tx_) {
    pins_.txe_n = true;
    counters_.tx_gap_cycles++;
    return;
  }

  // Directed pulses
  if (pulses_on_) {
    if (pulse_left_ > 0) {
      pulse_left_--;
      pins_.txe_n = true;
      counters_.tx_gap_cycles++;
    } else if (low_left_ > 0) {
      low_left_--;
      pins_.txe_n = false;
    } else {
      static const int lengths[] = {1, 2, 3, 1, 2, 3, 1, 2, 3, PULSE_LONG};
      pulse_length_ = lengths[pulse_count_ % 10];
      low_left_ = 1 + int(pulse_count_ % 7);
      pulse_count_++;
      pulse_left_ = pulse_length_ - 1;
      pins_.txe_n = true;
      counters_.tx_gap_cycles++;
    }
    pulse_high_ = pins_.txe_n;
    return;
  }

  // Random gaps
  if (tx_gap_left_ > 0) {
    tx_gap_left_--;
    pins_.txe_n = true;
    counters_.tx_gap_cycles++;
  } else if (chance(random_) < config_.tx_gap) {
    tx_gap_left_ = gap(random_) - 1;
    pins_.txe_n = true;
    counters_.tx_gap_cycles++;
  } else {
    pins_.txe_n = false;
  }
}

// -----------------------------------------------------------------------------
// Receive path
// -----------------------------------------------------------------------------
void HostModel::receive(uint64_t now_ps, uint32_t word) {
  // A swap of two equal words changes nothing, so the held word waits for a
  // different one, and the plant is armed again if none comes in its packet
  if (rx_holding_) {
    const bool room = parse_ == Parse::PAYLOAD && current_.payload.size() + 2 < current_.length;
    if (word == rx_held_ && room) {
      parse_word(now_ps, word);
      return;
    }
    rx_holding_ = false;
    if (word == rx_held_) rx_plant_ = RxPlant::SWAP;
    else rx_planted_ = true;
    parse_word(now_ps, word);
    parse_word(now_ps, rx_held_);
    return;
  }

  // The planted fault lands inside a COPY payload with two words still to come
  if (rx_plant_ != RxPlant::NONE && parse_ == Parse::PAYLOAD && current_.opcode == hostlink::COPY &&
      current_.payload.size() >= 5 && current_.payload.size() + 2 < current_.length) {
    rx_holding_ = rx_plant_ == RxPlant::SWAP;
    rx_planted_ = !rx_holding_;
    rx_held_ = word;
    rx_plant_ = RxPlant::NONE;
    return;
  }
  parse_word(now_ps, word);
}

// -----------------------------------------------------------------------------
// Link closes and flush runs
// -----------------------------------------------------------------------------
void HostModel::set_link_closed(uint64_t now_ps, bool closed) {
  if (closed == link_closed_) return;
  link_closed_ = closed;
  if (closed) {
    if (!link_opened_) return;
    closes_++;
    if (parse_ != Parse::HUNT) current_cut_ = true;
    if (flush_open_) runs_.back().restarted = true;
    flush_open_ = false;
    first_pending_ = false;
    return;
  }

  FlushRun run;
  run.reopen_ps = now_ps;
  run.minimum = link_opened_ ? hostlink::FLUSH_WORDS : 0;
  run.inside = parse_ != Parse::HUNT;
  runs_.push_back(run);
  link_opened_ = true;
  flush_open_ = true;
  first_pending_ = false;
}

// Every word taken counts, whether the parser reads it as part of a cut
// packet or skips it while hunting
void HostModel::check_flush(uint64_t now_ps, uint32_t word) {
  if (!flush_open_) return;
  FlushRun& run = runs_.back();
  char text[160];
  if (word == hostlink::SYNC) {
    run.ended = true;
    flush_open_ = false;
    first_pending_ = true;
    if (run.words < run.minimum) {
      std::snprintf(text, sizeof text, "flush run of %llu words after the reopen at %.3f us, at least %llu needed",
                    (unsigned long long)run.words, run.reopen_ps / 1e6, (unsigned long long)run.minimum);
      error(now_ps, text);
    }
    return;
  }
  if (word != hostlink::FILLER && run.nonfiller++ == 0) {
    std::snprintf(text, sizeof text, "word %llu of the flush run after the reopen at %.3f us is 0x%08x, not filler",
                  (unsigned long long)run.words, run.reopen_ps / 1e6, word);
    error(now_ps, text);
  }
  run.words++;
  if (stall_run_words_ && run.words >= stall_run_words_) {
    hold_tx_ = true;
    stall_run_words_ = 0;
  }
}

void HostModel::accept(uint64_t now_ps) {
  if (current_cut_) {
    char text[96];
    std::snprintf(text, sizeof text, "packet of type 0x%02x cut by a close was accepted", current_.opcode);
    error(now_ps, text);
  }
  if (first_pending_) {
    first_pending_ = false;
    FlushRun& run = runs_.back();
    run.first_seen = true;
    run.first_opcode = current_.opcode;
    run.first_info = current_.info;
  }
  received_.push_back(current_);
}

// -----------------------------------------------------------------------------
// Device packet parser
// -----------------------------------------------------------------------------
// Words are counted by the header's length, both CRCs are checked, and any
// failure sends the parser hunting for the next sync word. A packet that a
// close cut is expected to fail one of its CRCs.
void HostModel::parse_word(uint64_t now_ps, uint32_t word) {
  char text[128];
  if (parse_ != Parse::HUNT) packet_words_++;
  switch (parse_) {
    case Parse::HUNT:
      if (word != hostlink::SYNC) {
        if (!flush_open_) {
          std::snprintf(text, sizeof text, "word 0x%08x outside a packet", word);
          error(now_ps, text);
        }
        return;
      }
      parse_ = Parse::HEADER;
      current_ = Packet();
      current_.time_ps = now_ps;
      current_cut_ = false;
      packet_words_ = 1;
      break;

    case Parse::HEADER:
      header_words_[0] = word;
      current_.opcode = word >> 24;
      current_.tag    = (word >> 16) & 0xFF;
      current_.length = word & 0x7FF;
      if ((word & 0xF800) && !current_cut_) error(now_ps, "nonzero reserved header bits 15:11");
      parse_ = Parse::INFO;
      break;

    case Parse::INFO:
      header_words_[1] = word;
      current_.info = word;
      parse_ = Parse::HEADER_CRC;
      break;

    case Parse::HEADER_CRC:
      if (word != hostlink::crc32(header_words_, 2)) {
        if (current_cut_) {
          cut_dropped_++;
        } else {
          std::snprintf(text, sizeof text, "header CRC failed on device packet type 0x%02x", current_.opcode);
          error(now_ps, text);
        }
        parse_ = Parse::HUNT;
        return;
      }
      if (current_.length > hostlink::MAX_LENGTH) error(now_ps, "device packet longer than 1,024 words");
      if (hostlink::has_payload(current_.opcode) && current_.length > 0) {
        parse_ = Parse::PAYLOAD;
      } else {
        accept(now_ps);
        parse_ = Parse::HUNT;
        return;
      }
      break;

    case Parse::PAYLOAD:
      current_.payload.push_back(word);
      if (current_.payload.size() == current_.length) parse_ = Parse::PAYLOAD_CRC;
      break;

    case Parse::PAYLOAD_CRC:
      if (word != hostlink::crc32(current_.payload.data(), current_.payload.size())) {
        if (current_cut_) {
          cut_dropped_++;
        } else {
          std::snprintf(text, sizeof text, "payload CRC failed on device packet type 0x%02x, %u words",
                        current_.opcode, current_.length);
          error(now_ps, text);
        }
      } else {
        accept(now_ps);
      }
      parse_ = Parse::HUNT;
      return;
  }

  // Directed stall inside a packet
  if (stall_words_ && (!stall_opcode_ || current_.opcode == stall_opcode_) && packet_words_ >= stall_words_) {
    hold_tx_ = true;
    stall_words_ = 0;
  }
}
