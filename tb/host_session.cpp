// -----------------------------------------------------------------------------
// host_session.cpp
// Request, acknowledge and resend layer over the host model
// -----------------------------------------------------------------------------
#include "host_session.h"

#include <cstdio>
#include <deque>

#include "sdram_model.h"

void HostSession::error(const std::string& text) {
  if (errors_.size() < 200) errors_.push_back("session: " + text);
}

// -----------------------------------------------------------------------------
// Sending and waiting
// -----------------------------------------------------------------------------
uint8_t HostSession::send(uint8_t opcode, uint32_t address, uint32_t length, const std::vector<uint32_t>& payload,
                          hostlink::Fault fault) {
  const uint8_t tag = next_tag_++;
  if (next_tag_ == 0) next_tag_ = 1;
  Outstanding entry;
  entry.end     = host_.send(hostlink::frame(opcode, tag, address, length, payload, fault, host_.random()));
  entry.opcode  = opcode;
  entry.address = address;
  entry.length  = length;
  if (opcode == hostlink::MEM_WR && fault == hostlink::Fault::NONE) entry.payload = payload;
  outstanding_[tag] = entry;
  counters_.packets++;
  return tag;
}

bool HostSession::wait(uint8_t tag, Packet& answer) {
  // A request still in the host's queue has not timed out, since a device in
  // reset leaves it there
  bool done = false;
  for (int round = 0; round < 50 && !done; round++) {
    done = run_([&] {
      poll();
      return outstanding_[tag].answered;
    }, timeout_ps_);
    if (!done && !host_.queued(outstanding_[tag].end)) break;
  }
  if (!done) {
    counters_.timeouts++;
    outstanding_.erase(tag);
    return false;
  }
  answer = outstanding_[tag].answer;
  outstanding_.erase(tag);
  return true;
}

void HostSession::settle(uint8_t opcode, uint32_t address, uint32_t length, int attempts, bool answered) {
  last_request_ = Request{opcode, address, length, attempts, answered};
  attempts_[answered ? std::min(attempts, 4) - 1 : 4]++;
}

void HostSession::poll() {
  auto& queue = host_.received();
  while (!queue.empty()) {
    Packet packet = queue.front();
    queue.pop_front();
    if (packet.opcode == hostlink::COPY) {
      take_copy(packet);
      continue;
    }
    if (packet.opcode == hostlink::EVENT) {
      events_.push_back(packet.info);
      continue;
    }
    auto found = outstanding_.find(packet.tag);
    if (found == outstanding_.end() || found->second.answered) {
      char text[96];
      std::snprintf(text, sizeof text, "answer type 0x%02x with unknown tag %u", packet.opcode, packet.tag);
      error(text);
      continue;
    }
    Outstanding& request = found->second;
    bool fits = false;
    switch (request.opcode) {
      case hostlink::REG_WR:
      case hostlink::MEM_WR:
        fits = packet.opcode == hostlink::WR_ACK || packet.opcode == hostlink::WR_NACK;
        if (packet.opcode == hostlink::WR_ACK && packet.info != request.address) fits = false;
        break;
      case hostlink::REG_RD:
        fits = packet.opcode == hostlink::REG_DATA && packet.length == request.length && packet.info == request.address;
        break;
      case hostlink::MEM_RD:
        fits = (packet.opcode == hostlink::MEM_DATA && packet.length == request.length &&
                packet.info == request.address) || (!memory_present_ && packet.opcode == hostlink::WR_NACK);
        break;
      case hostlink::TRACE_RD:
        fits = (packet.opcode == hostlink::TRACE_DATA && packet.length == request.length &&
                packet.info == request.address) || packet.opcode == hostlink::WR_NACK;
        break;
    }
    if (!fits) {
      char text[128];
      std::snprintf(text, sizeof text, "request 0x%02x at 0x%06x answered by type 0x%02x, info 0x%08x, length %u",
                    request.opcode, request.address, packet.opcode, packet.info, packet.length);
      error(text);
    }
    // A WR_ACK may only come once every word of its write is in SDRAM
    if (sdram_ && request.opcode == hostlink::MEM_WR && packet.opcode == hostlink::WR_ACK) {
      counters_.acks_checked++;
      for (size_t n = 0; n < request.payload.size(); n++)
        if (sdram_->peek(request.address + n) != request.payload[n]) {
          char text[112];
          std::snprintf(text, sizeof text, "WR_ACK for 0x%06x came before word %zu was stored", request.address, n);
          error(text);
          break;
        }
    }
    request.answered = true;
    request.answer = packet;
  }
}

void HostSession::take_copy(const Packet& packet) {
  copy_packets_++;
  const uint32_t sequence = packet.info >> 24;
  const uint32_t tile = packet.info & 0xFFFF;
  if (packet.payload.empty() || (packet.payload.size() - 1) % 5 != 0) {
    error("COPY payload is not a row header and whole cells");
    return;
  }
  const uint32_t header = packet.payload[0];
  const uint32_t k = (header >> 22) & 0xFF, j = (header >> 11) & 0x7FF, first = header & 0x7FF;
  const size_t cells = (packet.payload.size() - 1) / 5;
  if (header >> 30) {
    char text[96];
    std::snprintf(text, sizeof text, "COPY row header 0x%08x with bits 31:30 set", header);
    error(text);
  }

  // Order against the row before
  const CopyRow row{sequence, tile, k, j, first, uint32_t(cells)};
  if (!copy_rows_.empty() && !repeat_allowed_) {
    const CopyRow& last = copy_rows_.back();
    const bool forward = last.sequence != sequence || tile > last.tile ||
                         (tile == last.tile && (k > last.k || (k == last.k && j > last.j)));
    if (!forward) {
      char text[160];
      std::snprintf(text, sizeof text, "COPY row (k %u, j %u) of tile %u came after row (k %u, j %u) of tile %u",
                    k, j, tile, last.k, last.j, last.tile);
      error(text);
    }
  }
  repeat_allowed_ = false;
  copy_rows_.push_back(row);
  for (size_t n = 0; n < cells; n++) {
    CopyCell cell;
    cell.tile = tile;
    for (int v = 0; v < 5; v++) {
      cell.value[v] = packet.payload[1 + 5 * n + v];
      if (cell.value[v] >> 26) error("COPY word with bits 31:26 set");
    }
    const uint64_t key = cell_key(sequence, first + n, j, k);
    auto found = copies_.find(key);
    if (found != copies_.end()) {
      copy_duplicates_++;
      if (found->second.value != cell.value) {
        char text[128];
        std::snprintf(text, sizeof text, "COPY cell (%u,%u,%u) of sequence %u sent twice with different bits",
                      unsigned(first + n), j, k, sequence);
        error(text);
      }
    }
    copies_[key] = cell;
  }
}

// -----------------------------------------------------------------------------
// Registers
// -----------------------------------------------------------------------------
bool HostSession::write_registers(uint32_t address, const std::vector<uint32_t>& values) {
  for (int attempt = 0; attempt < 4; attempt++) {
    Packet answer;
    const uint8_t tag = send(hostlink::REG_WR, address, values.size(), values);
    if (wait(tag, answer) && answer.opcode == hostlink::WR_ACK) {
      settle(hostlink::REG_WR, address, values.size(), attempt + 1, true);
      return true;
    }
    counters_.resends++;
  }
  settle(hostlink::REG_WR, address, values.size(), 4, false);
  error("register write not acknowledged after 4 attempts");
  return false;
}

bool HostSession::read_registers(uint32_t address, uint32_t count, std::vector<uint32_t>& values) {
  for (int attempt = 0; attempt < 4; attempt++) {
    Packet answer;
    const uint8_t tag = send(hostlink::REG_RD, address, count, {});
    if (wait(tag, answer) && answer.opcode == hostlink::REG_DATA && answer.payload.size() == count) {
      values = answer.payload;
      settle(hostlink::REG_RD, address, count, attempt + 1, true);
      return true;
    }
    counters_.resends++;
  }
  settle(hostlink::REG_RD, address, count, 4, false);
  error("register read not answered after 4 attempts");
  return false;
}

bool HostSession::read_register(uint32_t address, uint32_t& value) {
  std::vector<uint32_t> values;
  if (!read_registers(address, 1, values)) return false;
  value = values[0];
  return true;
}

bool HostSession::clear_write_incomplete() {
  return write_register(hostlink::CTRL, hostlink::CLEAR_WINC);
}

// -----------------------------------------------------------------------------
// Memory
// -----------------------------------------------------------------------------
bool HostSession::write_memory(uint32_t address, const std::vector<uint32_t>& words) {
  struct Chunk { uint32_t offset, length; uint8_t tag; int attempts; };
  std::deque<Chunk> inflight;
  uint32_t next = 0;
  std::uniform_real_distribution<double> chance(0, 1);

  auto payload_of = [&](const Chunk& chunk) {
    return std::vector<uint32_t>(words.begin() + chunk.offset, words.begin() + chunk.offset + chunk.length);
  };

  while (next < words.size() || !inflight.empty()) {
    while (inflight.size() < size_t(window_) && next < words.size()) {
      Chunk chunk{next, std::min<uint32_t>(chunk_, words.size() - next), 0, 0};
      if (fault_rate_ > 0 && chance(host_.random()) < fault_rate_) {
        static const hostlink::Fault kinds[] = {hostlink::Fault::HEADER, hostlink::Fault::LENGTH, hostlink::Fault::ADDRESS,
                                            hostlink::Fault::HEADER_CRC, hostlink::Fault::PAYLOAD,
                                            hostlink::Fault::PAYLOAD_CRC};
        // Drain first so that the range check sees no write in flight
        for (auto& pending : inflight) {
          Packet answer;
          if (!wait(pending.tag, answer) || answer.opcode != hostlink::WR_ACK) {
            error("write before an injected fault not acknowledged");
            return false;
          }
        }
        inflight.clear();
        inject(kinds[host_.random()() % 6], address + chunk.offset, payload_of(chunk));
      }
      chunk.tag = send(hostlink::MEM_WR, address + chunk.offset, chunk.length, payload_of(chunk));
      inflight.push_back(chunk);
      next += chunk.length;
    }

    Chunk chunk = inflight.front();
    inflight.pop_front();
    Packet answer;
    bool acked = wait(chunk.tag, answer) && answer.opcode == hostlink::WR_ACK;
    while (!acked) {
      if (answer.opcode == hostlink::WR_NACK) {
        counters_.nacks++;
        clear_write_incomplete();
      } else {
        lost_writes_.push_back({address + chunk.offset, address + chunk.offset + chunk.length - 1});
      }
      if (++chunk.attempts >= 4) {
        settle(hostlink::MEM_WR, address + chunk.offset, chunk.length, 4, false);
        char text[96];
        std::snprintf(text, sizeof text, "write of %u words at 0x%06x failed 4 times", chunk.length,
                      address + chunk.offset);
        error(text);
        return false;
      }
      counters_.resends++;
      answer = Packet();
      chunk.tag = send(hostlink::MEM_WR, address + chunk.offset, chunk.length, payload_of(chunk));
      acked = wait(chunk.tag, answer) && answer.opcode == hostlink::WR_ACK;
    }
    settle(hostlink::MEM_WR, address + chunk.offset, chunk.length, chunk.attempts + 1, true);
  }
  return true;
}

bool HostSession::write_once(uint32_t address, const std::vector<uint32_t>& words, Packet& answer) {
  const uint8_t tag = send(hostlink::MEM_WR, address, words.size(), words);
  return wait(tag, answer);
}

bool HostSession::read_memory(uint32_t address, uint32_t count, std::vector<uint32_t>& words) {
  words.clear();
  const uint32_t chunk = std::min<uint32_t>(chunk_, hostlink::MAX_LENGTH);
  for (uint32_t offset = 0; offset < count; offset += chunk) {
    const uint32_t length = std::min(chunk, count - offset);
    bool done = false;
    int attempt = 0;
    while (attempt < 4 && !done) {
      Packet answer;
      const uint8_t tag = send(hostlink::MEM_RD, address + offset, length, {});
      attempt++;
      done = wait(tag, answer) && answer.opcode == hostlink::MEM_DATA && answer.payload.size() == length;
      if (done) words.insert(words.end(), answer.payload.begin(), answer.payload.end());
      else counters_.resends++;
    }
    settle(hostlink::MEM_RD, address + offset, length, attempt, done);
    if (!done) {
      error("memory read not answered after 4 attempts");
      return false;
    }
  }
  return true;
}

void HostSession::send_truncated(uint32_t address, const std::vector<uint32_t>& words, size_t keep) {
  const uint8_t tag = next_tag_++;
  if (next_tag_ == 0) next_tag_ = 1;
  std::vector<uint32_t> frame =
      hostlink::frame(hostlink::MEM_WR, tag, address, words.size(), words, hostlink::Fault::NONE, host_.random());
  frame.resize(std::min(keep, frame.size()));
  host_.send(frame);
  counters_.packets++;
}

bool HostSession::read_trace(uint32_t index, uint32_t count, std::vector<uint32_t>& words, uint32_t& nack) {
  Packet answer;
  const uint8_t tag = send(hostlink::TRACE_RD, index, count, {});
  if (!wait(tag, answer)) {
    error("trace read not answered");
    return false;
  }
  nack = answer.opcode == hostlink::WR_NACK ? answer.info : 0;
  words = answer.payload;
  return true;
}

// -----------------------------------------------------------------------------
// Error injection
// -----------------------------------------------------------------------------
std::map<uint32_t, uint32_t> HostSession::snapshot() const {
  std::map<uint32_t, uint32_t> copy;
  if (sdram_) for (const auto& entry : sdram_->storage()) copy[entry.first] = entry.second;
  return copy;
}

bool HostSession::inject(hostlink::Fault fault, uint32_t address, const std::vector<uint32_t>& words) {
  counters_.faults[static_cast<int>(fault)]++;
  uint32_t errors_before = 0, errors_after = 0, status = 0;
  if (!read_register(hostlink::LINK_ERR, errors_before)) return false;
  const auto before = snapshot();

  const bool header_fault = fault == hostlink::Fault::HEADER || fault == hostlink::Fault::LENGTH ||
                            fault == hostlink::Fault::ADDRESS || fault == hostlink::Fault::HEADER_CRC;
  const uint8_t tag = send(hostlink::MEM_WR, address, words.size(), words, fault);

  // A register read behind the bad frame shows that the parser found the
  // next sync word, and anything answered to the bad frame comes before it.
  bool fine = true;
  Packet answer;
  if (header_fault) {
    if (!read_register(hostlink::LINK_ERR, errors_after)) return false;
    if (outstanding_[tag].answered) {
      error(std::string("frame with a bad ") + hostlink::fault_name(fault) + " was answered");
      fine = false;
    }
    outstanding_.erase(tag);
    if ((errors_after & 0xFFFF) != ((errors_before + 1) & 0xFFFF)) {
      char text[96];
      std::snprintf(text, sizeof text, "header error count went from %u to %u after a bad %s", errors_before & 0xFFFF,
                    errors_after & 0xFFFF, hostlink::fault_name(fault));
      error(text);
      fine = false;
    }
  } else {
    if (!wait(tag, answer) || answer.opcode != hostlink::WR_NACK) {
      error(std::string("write with a bad ") + hostlink::fault_name(fault) + " not answered by WR_NACK");
      fine = false;
    }
    counters_.nacks++;
    uint32_t low = 0, high = 0;
    read_register(hostlink::LINK_ERR, errors_after);
    read_register(hostlink::STATUS, status);
    read_register(hostlink::WINC_LO, low);
    read_register(hostlink::WINC_HI, high);
    if ((errors_after >> 16) != (((errors_before >> 16) + 1) & 0xFFFF)) {
      error("payload error count did not step after a bad payload");
      fine = false;
    }
    if (!(status & hostlink::WINC) || low != address || high != address + words.size() - 1) {
      char text[128];
      std::snprintf(text, sizeof text, "after a bad payload at 0x%06x+%zu: STATUS 0x%x, WINC 0x%06x..0x%06x", address,
                    words.size(), status, low, high);
      error(text);
      fine = false;
    }
    clear_write_incomplete();
    read_register(hostlink::STATUS, status);
    if (status & hostlink::WINC) {
      error("CLEAR_WINC left WINC set");
      fine = false;
    }
  }

  // Nothing outside the intended range may change, and nothing at all for a
  // dropped header
  if (sdram_) {
    const auto after = snapshot();
    const uint32_t low = header_fault ? 1 : address;
    const uint32_t high = header_fault ? 0 : address + words.size() - 1;
    auto changed = [&](uint32_t word_address, uint32_t old_value, uint32_t new_value) {
      if (word_address >= low && word_address <= high) return;
      char text[128];
      std::snprintf(text, sizeof text, "SDRAM word 0x%06x changed 0x%08x -> 0x%08x by a frame with a bad %s",
                    word_address, old_value, new_value, hostlink::fault_name(fault));
      error(text);
      fine = false;
    };
    for (const auto& entry : after) {
      auto found = before.find(entry.first);
      const uint32_t old_value = found == before.end() ? 0 : found->second;
      if (found == before.end() || old_value != entry.second) changed(entry.first, old_value, entry.second);
    }
    counters_.faults_checked++;
  }
  return fine;
}
