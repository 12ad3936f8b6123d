// -----------------------------------------------------------------------------
// host_model.h
// Host side of the 32-bit synchronous FIFO bridge
// -----------------------------------------------------------------------------
#pragma once

#include <cstdint>
#include <deque>
#include <map>
#include <random>
#include <string>
#include <vector>

// -----------------------------------------------------------------------------
// Link constants
// -----------------------------------------------------------------------------
namespace hostlink {

constexpr uint32_t SYNC = 0xC3A55A3C;
constexpr int MAX_LENGTH = 1024;

// Flush run after a reopen: one word more than the longest device packet
// (sync, header, info, header CRC, payload and payload CRC)
constexpr uint32_t FILLER = 0x00000000;
constexpr uint64_t FLUSH_WORDS = 4 + MAX_LENGTH + 1 + 1;

enum Opcode : uint8_t {
  REG_WR = 0x01, REG_RD = 0x02, MEM_WR = 0x03, MEM_RD = 0x04, TRACE_RD = 0x05,
  REG_DATA = 0x81, WR_ACK = 0x82, WR_NACK = 0x83, MEM_DATA = 0x84, TRACE_DATA = 0x85,
  COPY = 0x90, EVENT = 0xA0,
};

enum Register : uint32_t {
  ID = 0x00, VERSION = 0x01, CTRL = 0x02, STATUS = 0x03, NX = 0x04, NY = 0x05, NZ = 0x06,
  BUF_SEL = 0x07, RK_A = 0x08, RK_B = 0x09, RK_C = 0x0A, SWEEP_SEQ = 0x0B, RESUME_TILE = 0x0C,
  DONE_TILES = 0x0D, CUT_TILE = 0x0E, FP_FLAGS = 0x0F, WINC_LO = 0x10, WINC_HI = 0x11,
  LINK_ERR = 0x12, SWEEP_CYCLES = 0x13, DP_BUSY = 0x14, SDRAM_BUSY = 0x15, TILES = 0x16,
};

// Value of the ID register (interface section 2.1)
constexpr uint32_t ID_VALUE = 0x45554C52;

enum Ctrl : uint32_t { START = 1u << 0, RESUME = 1u << 1, CLEAR_FLAGS = 1u << 3, CLEAR_WINC = 1u << 4 };

enum Status : uint32_t {
  BUSY = 1u << 0, PAUSED = 1u << 1, DONE = 1u << 2, WINC = 1u << 3, CUT = 1u << 4,
  REFUSED = 1u << 5, SDRAM_READY = 1u << 6,
};

uint32_t crc32(const uint32_t* words, size_t count);
bool has_payload(uint8_t opcode);

// Single-bit corruption of an outgoing frame
enum class Fault { NONE, HEADER, LENGTH, ADDRESS, HEADER_CRC, PAYLOAD, PAYLOAD_CRC };
const char* fault_name(Fault fault);

std::vector<uint32_t> frame(uint8_t opcode, uint8_t tag, uint32_t address, uint32_t length,
                            const std::vector<uint32_t>& payload, Fault fault, std::mt19937_64& random);

}  // namespace hostlink

struct Packet {
  uint8_t  opcode = 0;
  uint8_t  tag    = 0;
  uint32_t length = 0;
  uint32_t info   = 0;
  std::vector<uint32_t> payload;
  uint64_t time_ps = 0;
};

// Device words between one reopen of the link and the next sync word
struct FlushRun {
  uint64_t reopen_ps = 0;
  uint64_t words     = 0;
  uint64_t minimum   = 0;
  uint64_t nonfiller = 0;
  bool     ended     = false;
  bool     restarted = false;
  bool     inside    = false;   // host inside a cut packet at the reopen
  bool     first_seen = false;
  uint8_t  first_opcode = 0;
  uint32_t first_info   = 0;
};

// -----------------------------------------------------------------------------
// Pins
// -----------------------------------------------------------------------------
struct FifoDevicePins {   // driven by the device
  bool     wr_n    = true;
  bool     rd_n    = true;
  bool     oe_n    = true;
  uint32_t data    = 0;
  uint8_t  be      = 0;
  bool     data_oe = false;
};

struct FifoHostPins {     // driven by the host bridge chip
  bool     clock  = false;
  bool     rxf_n  = true;
  bool     txe_n  = true;
  uint32_t data   = 0;
  uint8_t  be     = 0xF;
  bool     drive  = false;
};

// -----------------------------------------------------------------------------
// Host model
// -----------------------------------------------------------------------------
class HostModel {
public:
  struct Config {
    double   period_ps      = 10000.0;
    double   wander         = 0.02;
    double   wander_step    = 0.0004;
    double   rx_gap         = 0.05;
    double   tx_gap         = 0.05;
    int      gap_max        = 12;
    double   stop_rate      = 0.0;
    double   stop_max_ns    = 800.0;
    uint64_t seed           = 1;
  };

  explicit HostModel(const Config& config);

  // Clock
  uint64_t next_edge() const { return running_ ? next_edge_ps_ : UINT64_MAX; }
  bool     clock_level() const { return pins_.clock; }
  void     toggle(uint64_t now_ps, const FifoDevicePins& device);
  void     stop_clock(uint64_t now_ps, uint64_t duration_ps);
  bool     clock_running(uint64_t now_ps) const { return running_ && now_ps >= stopped_until_ps_; }
  // Strobe order is not checked across a cable change or a clock stop,
  // because a reset may raise every strobe at once.
  void     set_cable(bool present) {
    if (present != cable_) had_edge_ = false;
    cable_ = present;
  }

  // Until activated the host ignores the bus and keeps both flags high, so
  // the all-zero pin state of a two-state simulation at time zero is no
  // transfer.
  void     activate() { active_ = true; }
  bool     cable() const { return cable_; }

  // Pins toward the device after the last edge, with the bus drive following oe_n
  FifoHostPins pins(const FifoDevicePins& device) const;

  // Outgoing packets. send() returns the count of words queued so far, and a
  // frame ending at that count is still waiting while queued() says so.
  uint64_t send(const std::vector<uint32_t>& words);
  bool queued(uint64_t end) const { return end > words_to_device_ && end - words_to_device_ <= pending_words(); }
  size_t pending_words() const { return tx_words_.size() - tx_position_; }
  void drop_pending();

  // Incoming packets
  std::deque<Packet>& received() { return received_; }
  uint64_t words_received() const { return words_from_device_; }
  uint64_t words_sent() const { return words_to_device_; }

  // Stall control for back-pressure tests
  void hold_tx(bool hold) { hold_tx_ = hold; }
  bool holding_tx() const { return hold_tx_; }
  // Stall as soon as a packet of this type, or of any type for 0, has
  // reached `words` words (sync and header included), or as soon as the
  // open flush run has reached `words` words
  void stall_inside(uint8_t opcode, size_t words) {
    stall_opcode_ = opcode;
    stall_words_ = words;
  }
  void stall_in_run(uint64_t words) { stall_run_words_ = words; }

  // Packet being parsed, type 0 while hunting
  bool     inside_packet() const { return parse_ != Parse::HUNT; }
  uint8_t  packet_opcode() const { return parse_ == Parse::HUNT ? 0 : current_.opcode; }
  size_t   packet_words() const { return parse_ == Parse::HUNT ? 0 : packet_words_; }

  // The testbench reports each close and reopen of the link, which a core
  // reset does not show at the pins. Device words from a reopen to the next
  // sync word must be FLUSH_WORDS or more fillers. Before the first opening
  // the run may be shorter, because power-up is no reopen.
  void set_link_closed(uint64_t now_ps, bool closed);
  uint64_t closes() const { return closes_; }
  bool in_flush_run() const { return flush_open_; }
  uint64_t flush_words() const { return flush_open_ ? runs_.back().words : 0; }
  const std::vector<FlushRun>& flush_runs() const { return runs_; }
  uint64_t cut_packets() const { return cut_dropped_; }

  // Directed txe_n pulses in place of the random gaps: high for 1, 2 or 3
  // cycles, and for PULSE_LONG cycles after every third short one, each
  // pulse after a low run of 1 to 7 cycles
  static constexpr int PULSE_LONG = 24;
  void set_tx_pulses(bool on) { pulses_on_ = on; }
  // COPY words met by a high txe_n, by pulse length 1, 2, 3 and PULSE_LONG
  const uint64_t* copy_words_refused() const { return refused_; }
  uint64_t pulses() const { return pulse_count_; }

  // One COPY payload word swapped with the word after it, or dropped, in the
  // receive path
  enum class RxPlant { NONE, SWAP, DROP };
  void plant_rx(RxPlant plant) { rx_plant_ = plant; }
  bool rx_planted() const { return rx_planted_; }
  void set_gaps(double rx_gap, double tx_gap) { config_.rx_gap = rx_gap; config_.tx_gap = tx_gap; }

  // A device packet that stops part way is dropped once the host has been
  // ready for PARTIAL_EDGES edges (100 us) without a word, as after a core
  // reset that cut it
  static constexpr uint64_t PARTIAL_EDGES = 10000;
  uint64_t partial_drops() const { return partial_drops_; }

  const std::vector<std::string>& errors() const { return errors_; }
  size_t error_count() const { return error_total_; }
  void   error(uint64_t now_ps, const std::string& text);

  std::mt19937_64& random() { return random_; }

  struct Counters {
    uint64_t rx_gap_cycles = 0, tx_gap_cycles = 0, clock_stops = 0, edges = 0;
    double   period_min_ps = 1e9, period_max_ps = 0;
  };
  const Counters& counters() const { return counters_; }

private:
  void rising_edge(uint64_t now_ps, const FifoDevicePins& device);
  void check_flush(uint64_t now_ps, uint32_t word);
  void accept(uint64_t now_ps);
  void receive(uint64_t now_ps, uint32_t word);
  void parse_word(uint64_t now_ps, uint32_t word);
  void next_txe(std::uniform_real_distribution<double>& chance, std::uniform_int_distribution<int>& gap);
  double next_period();

  Config config_;
  std::mt19937_64 random_;
  FifoHostPins pins_;
  bool     running_          = true;
  bool     cable_            = true;
  bool     active_           = false;
  uint64_t next_edge_ps_     = 0;
  uint64_t stopped_until_ps_ = 0;
  double   drift_            = 0.0;
  double   period_now_ps_    = 10000.0;

  std::vector<uint32_t> tx_words_;
  size_t   tx_position_  = 0;
  int      rx_gap_left_  = 0;
  int      tx_gap_left_  = 0;
  bool     hold_tx_      = false;
  FifoDevicePins previous_;
  bool     had_edge_     = false;

  bool     pulses_on_    = false;
  int      pulse_left_   = 0;
  int      low_left_     = 0;
  int      pulse_length_ = 0;
  bool     pulse_high_   = false;
  uint64_t pulse_count_  = 0;
  uint64_t refused_[4]   = {0, 0, 0, 0};

  RxPlant  rx_plant_     = RxPlant::NONE;
  bool     rx_planted_   = false;
  bool     rx_holding_   = false;
  uint32_t rx_held_      = 0;

  enum class Parse { HUNT, HEADER, INFO, HEADER_CRC, PAYLOAD, PAYLOAD_CRC };
  Parse    parse_ = Parse::HUNT;
  Packet   current_;
  size_t   packet_words_ = 0;
  bool     current_cut_  = false;
  uint32_t header_words_[2] = {0, 0};
  std::deque<Packet> received_;

  uint8_t  stall_opcode_ = 0;
  size_t   stall_words_  = 0;
  uint64_t stall_run_words_ = 0;

  bool     link_closed_  = true;
  bool     link_opened_  = false;
  bool     flush_open_   = false;
  bool     first_pending_ = false;
  uint64_t closes_       = 0;
  uint64_t cut_dropped_  = 0;
  std::vector<FlushRun> runs_;

  uint64_t idle_edges_    = 0;
  uint64_t partial_drops_ = 0;

  uint64_t words_from_device_ = 0;
  uint64_t words_to_device_   = 0;
  std::vector<std::string> errors_;
  size_t   error_total_ = 0;
  Counters counters_;
};
