// -----------------------------------------------------------------------------
// host_session.h
// Request, acknowledge and resend layer over the host model
// -----------------------------------------------------------------------------
#pragma once

#include <array>
#include <cstdint>
#include <functional>
#include <map>
#include <string>
#include <vector>

#include "host_model.h"

class SdramModel;

struct CopyCell {
  std::array<uint32_t, 5> value;
  uint32_t tile;
};

// One COPY packet: its tile, row header and cell count
struct CopyRow {
  uint32_t sequence, tile, k, j, i, cells;
};

class HostSession {
public:
  // Runs the simulation until the condition holds or the time-out passes
  using Runner = std::function<bool(const std::function<bool()>& condition, uint64_t timeout_ps)>;

  HostSession(HostModel& host, Runner runner) : host_(host), run_(std::move(runner)) {}

  // Backdoor for the error-injection range check
  void attach_sdram(const SdramModel* sdram) { sdram_ = sdram; }
  void set_fault_rate(double rate) { fault_rate_ = rate; }
  void set_chunk(uint32_t words) { chunk_ = words; }
  void set_window(int packets) { window_ = packets; }
  void set_timeout(uint64_t ps) { timeout_ps_ = ps; }
  // Without an SDRAM controller (golden image) memory requests get WR_NACK
  void set_memory_present(bool present) { memory_present_ = present; }

  bool write_registers(uint32_t address, const std::vector<uint32_t>& values);
  bool write_register(uint32_t address, uint32_t value) { return write_registers(address, {value}); }
  bool read_registers(uint32_t address, uint32_t count, std::vector<uint32_t>& values);
  bool read_register(uint32_t address, uint32_t& value);
  bool write_memory(uint32_t address, const std::vector<uint32_t>& words);
  // One MEM_WR without resends; false when no answer came
  bool write_once(uint32_t address, const std::vector<uint32_t>& words, Packet& answer);
  bool read_memory(uint32_t address, uint32_t count, std::vector<uint32_t>& words);

  // TRACE_RD answer: TRACE_DATA words, or the WR_NACK code in `nack`
  bool read_trace(uint32_t index, uint32_t count, std::vector<uint32_t>& words, uint32_t& nack);

  // One request sent without waiting, its answer collected later. A request
  // whose answer a reset cut is abandoned, and an answer that still comes
  // for it is then an error.
  uint8_t post(uint8_t opcode, uint32_t address, uint32_t length, const std::vector<uint32_t>& payload = {}) {
    return send(opcode, address, length, payload);
  }
  bool collect(uint8_t tag, Packet& answer) { return wait(tag, answer); }
  void abandon(uint8_t tag) { outstanding_.erase(tag); }

  // Attempts of each request made by the calls that wait and send again,
  // the last request kept whole
  struct Request {
    uint8_t  opcode   = 0;
    uint32_t address  = 0;
    uint32_t length   = 0;
    int      attempts = 0;
    bool     answered = false;
  };
  const Request& last_request() const { return last_request_; }
  // Requests answered at attempt 1 to 4, and never
  const uint64_t* attempts() const { return attempts_; }

  // Sends one frame with a planted fault and checks the device's answer
  bool inject(hostlink::Fault fault, uint32_t address, const std::vector<uint32_t>& words);

  // A MEM_WR frame sent only up to word `keep`, with no answer expected
  void send_truncated(uint32_t address, const std::vector<uint32_t>& words, size_t keep);
  std::map<uint32_t, uint32_t> snapshot() const;

  // Incoming traffic that no request waits for
  void poll();
  std::map<uint64_t, CopyCell>& copies() { return copies_; }
  const std::vector<CopyRow>& copy_rows() const { return copy_rows_; }
  // Rows of one sweep arrive in tile order and, within a tile, in plane and
  // row order. A resume or a reload starts again at an earlier tile.
  // Packets already in the host's queue are taken first, because they were
  // sent before the repeat.
  void allow_repeat() {
    poll();
    repeat_allowed_ = true;
  }
  void forget_copies() {
    poll();
    copies_.clear();
    repeat_allowed_ = true;
  }
  std::vector<uint32_t>& events() { return events_; }
  uint64_t copy_packets() const { return copy_packets_; }
  uint64_t copy_duplicates() const { return copy_duplicates_; }
  static uint64_t cell_key(uint32_t sequence, uint32_t i, uint32_t j, uint32_t k) {
    return (uint64_t(sequence) << 40) | (uint64_t(k) << 26) | (uint64_t(j) << 13) | i;
  }

  // Address ranges of writes that went unanswered and were sent again
  const std::vector<std::pair<uint32_t, uint32_t>>& lost_writes() const { return lost_writes_; }

  const std::vector<std::string>& errors() const { return errors_; }
  void error(const std::string& text);

  struct Counters {
    uint64_t packets = 0, resends = 0, timeouts = 0, nacks = 0;
    uint64_t faults[7] = {0, 0, 0, 0, 0, 0, 0};
    uint64_t faults_checked = 0;
    uint64_t acks_checked = 0;
  };
  const Counters& counters() const { return counters_; }

private:
  struct Outstanding {
    uint8_t  opcode;
    uint32_t address;
    uint32_t length;
    uint64_t end = 0;
    bool     answered = false;
    Packet   answer;
    std::vector<uint32_t> payload;
  };

  uint8_t  send(uint8_t opcode, uint32_t address, uint32_t length, const std::vector<uint32_t>& payload,
                hostlink::Fault fault = hostlink::Fault::NONE);
  bool     wait(uint8_t tag, Packet& answer);
  void     settle(uint8_t opcode, uint32_t address, uint32_t length, int attempts, bool answered);
  bool     clear_write_incomplete();
  void     take_copy(const Packet& packet);

  HostModel& host_;
  Runner     run_;
  const SdramModel* sdram_ = nullptr;
  double     fault_rate_ = 0.0;
  uint32_t   chunk_ = 256;
  int        window_ = 4;
  uint64_t   timeout_ps_ = 200000000;
  bool       memory_present_ = true;
  uint8_t    next_tag_ = 1;

  std::map<uint8_t, Outstanding> outstanding_;
  std::map<uint64_t, CopyCell> copies_;
  std::vector<CopyRow> copy_rows_;
  bool repeat_allowed_ = false;
  std::vector<uint32_t> events_;
  uint64_t copy_packets_ = 0, copy_duplicates_ = 0;
  std::vector<std::string> errors_;
  std::vector<std::pair<uint32_t, uint32_t>> lost_writes_;
  Counters counters_;
  Request  last_request_;
  uint64_t attempts_[5] = {0, 0, 0, 0, 0};
};
