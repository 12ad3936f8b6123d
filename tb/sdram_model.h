// -----------------------------------------------------------------------------
// sdram_model.h
// Behavioural SDR SDRAM x32 with timing checks
// -----------------------------------------------------------------------------
#pragma once

#include <cstdint>
#include <deque>
#include <string>
#include <unordered_map>
#include <vector>

// Assumed datasheet figures of a 512 Mbit x32 part (4 banks, 8,192 rows, 512
// columns) in the -7 speed grade, run at 125 MHz. They are the conservative
// side of the usual -6 and -7 sheets. The cycle counts that a controller needs
// at 8 ns are in the right-hand column.
//
//   Parameter  Figure        At 8 ns
//   tCK CL=3   7.0 ns min    -
//   tCK CL=2   10.0 ns min   CL=2 not allowed
//   tAC CL=3   5.4 ns        -
//   tOH        2.7 ns        -
//   tLZ        1.0 ns        -
//   tHZ        5.4 ns        -
//   tRCD       20 ns         3
//   tRP        20 ns         3
//   tRAS       42 ns min     6
//   tRAS       100 us max    -
//   tRC        63 ns         8
//   tRRD       14 ns         2
//   tWR        14 ns         2
//   tMRD       2 tCK         2
//   tRFC       63 ns         8
//   tREFI      7.8125 us     8,192 refreshes in 64 ms, 8 may be postponed
//   Power-up   100 us of NOP, PRECHARGE ALL, 2 AUTO REFRESH, LOAD MODE
//
// Auto refresh and the mode register load may come in either order after the
// precharge, as the common sheets allow.

struct SdramPins {
  bool     cke     = true;
  bool     cs_n    = true;
  bool     ras_n   = true;
  bool     cas_n   = true;
  bool     we_n    = true;
  uint8_t  ba      = 0;
  uint16_t addr    = 0;
  uint8_t  dqm     = 0;
  uint32_t dq      = 0;
  bool     dq_oe   = false;
};

struct SdramTiming {
  double t_ck_cl3   = 7.0;
  double t_ck_cl2   = 10.0;
  double t_ac       = 5.4;
  double t_oh       = 2.7;
  double t_lz       = 1.0;
  double t_hz       = 5.4;
  double t_rcd      = 20.0;
  double t_rp       = 20.0;
  double t_ras      = 42.0;
  double t_ras_max  = 100000.0;
  double t_rc       = 63.0;
  double t_rrd      = 14.0;
  double t_wr       = 14.0;
  int    t_mrd_ck   = 2;
  double t_rfc      = 63.0;
  double t_refi     = 7812.5;
  int    refresh_postpone = 8;
  double init_wait  = 100000.0;
  int    init_refreshes   = 2;
};

class SdramModel {
public:
  static constexpr int BANKS   = 4;
  static constexpr int ROWS    = 8192;
  static constexpr int COLUMNS = 512;

  explicit SdramModel(const SdramTiming& timing = SdramTiming());

  // Rising edge of the clock at the device pin, with the pins as they stood
  // just before it.
  void clock_edge(uint64_t now_ps, const SdramPins& pins);

  // DQ as driven by the device at a given time: drive, value and whether the
  // value is inside its valid window.
  struct Bus {
    bool     drive = false;
    uint32_t value = 0;
    bool     valid = false;
  };
  Bus bus(uint64_t now_ps) const;
  uint64_t next_bus_change(uint64_t after_ps) const;

  // A controller reset without a clock for the SDRAM, as after PLL loss of
  // lock: open rows and the init state are dropped, and the storage is kept
  // but no longer vouched for.
  void restart();

  // Word address as in the SDRAM map: bank (23:22), row (21:9), column (8:0)
  uint32_t peek(uint32_t address) const;
  void     poke(uint32_t address, uint32_t value);
  bool     written(uint32_t address) const;
  const std::unordered_map<uint32_t, uint32_t>& storage() const { return memory_; }

  bool ready() const { return init_done_; }
  int  cas_latency() const { return cas_latency_; }
  int  burst_length() const { return burst_length_; }

  const std::vector<std::string>& errors() const { return errors_; }
  size_t error_count() const { return error_total_; }
  void   clear_errors() { errors_.clear(); error_total_ = 0; }

  // Bus scramble between tOH and tAC, so a capture outside the valid window
  // reads the wrong word rather than a lucky stale one.
  bool scramble_invalid = true;

  struct Counters {
    uint64_t activates = 0, reads = 0, writes = 0, precharges = 0;
    uint64_t refreshes = 0, mode_loads = 0, read_words = 0, write_words = 0;
    double   max_refresh_gap_ns = 0;
  };
  const Counters& counters() const { return counters_; }

  // Clock edges at the pins by kind of occupancy, each edge counted once.
  // A data edge is read or write data. Any other edge belongs to the window
  // of the last AUTO REFRESH, PRECHARGE or ACTIVATE (tRFC, tRP, or tRCD plus
  // the CAS latency, from the command edge) while that window lasts. The
  // edges left over in a gap between two data words are turnaround where the
  // words go in opposite directions and there are at most TURNAROUND_LIMIT
  // of them, and idle otherwise, because a longer gap turned the bus while
  // it had nothing to carry.
  enum Kind { READ_DATA, WRITE_DATA, ACTIVATE_KIND, PRECHARGE_KIND, REFRESH_KIND, TURNAROUND, IDLE, KINDS };
  static constexpr int TURNAROUND_LIMIT = 5;
  static const char* kind_name(int kind);

  struct Occupancy {
    uint64_t edges = 0;
    uint64_t kind[KINDS] = {};
    uint64_t sum() const;
    Occupancy operator-(const Occupancy& earlier) const;
  };

  // Counts up to the last edge. The edges of a gap still open are taken as
  // idle and the gap goes on from there, so two readings never count an
  // edge twice.
  Occupancy occupancy();

private:
  struct Bank {
    bool     active        = false;
    uint32_t row           = 0;
    uint64_t t_activate    = 0;
    uint64_t t_precharge   = 0;
    uint64_t t_last_write  = 0;
    bool     has_activate  = false;
    bool     has_precharge = false;
    bool     has_write     = false;
    bool     auto_precharge_pending = false;
    uint64_t auto_precharge_edge    = 0;
  };

  struct Burst {
    bool     active    = false;
    bool     write     = false;
    int      bank      = 0;
    uint32_t row       = 0;
    uint32_t start     = 0;
    int      index     = 0;
    int      length    = 0;
    bool     auto_pre  = false;
  };

  struct OutputWord {
    uint64_t edge;
    uint32_t value;
    bool     masked;
  };

  struct Segment {
    uint64_t start_ps;
    bool     drive;
    uint32_t value;
    bool     valid;
  };

  void error(uint64_t now_ps, const std::string& text);
  void check_since(uint64_t now_ps, bool has, uint64_t then_ps, double min_ns, const char* name, int bank);
  void command_activate(uint64_t now, const SdramPins& pins);
  void command_read_write(uint64_t now, const SdramPins& pins, bool write);
  void command_precharge(uint64_t now, const SdramPins& pins);
  void command_refresh(uint64_t now, const SdramPins& pins);
  void command_mode(uint64_t now, const SdramPins& pins);
  void burst_step(uint64_t now, const SdramPins& pins);
  void end_burst(uint64_t now);
  void precharge_bank(uint64_t now, int bank);
  uint32_t burst_column(const Burst& burst, int index) const;
  uint32_t scramble(uint32_t value) const;
  void refresh_account(uint64_t now);
  void push_segment(uint64_t start_ps, bool drive, uint32_t value, bool valid);

  SdramTiming timing_;
  std::unordered_map<uint32_t, uint32_t> memory_;
  Bank     banks_[BANKS];
  Burst    burst_;
  std::deque<OutputWord> read_pipe_;
  std::deque<Segment>    segments_;
  std::vector<uint8_t>   dqm_history_;

  uint64_t edge_count_      = 0;
  uint64_t t_first_edge_    = 0;
  uint64_t t_prev_edge_     = 0;
  uint64_t last_period_     = 8000;
  bool     seen_edge_       = false;
  uint64_t t_last_activate_ = 0;
  bool     has_activate_any_ = false;
  uint64_t t_last_refresh_  = 0;
  bool     has_refresh_     = false;
  uint64_t edge_last_mode_  = 0;
  bool     has_mode_        = false;
  uint64_t t_refresh_start_ = 0;
  bool     refresh_clock_   = false;

  bool init_precharged_   = false;
  int  init_refresh_count_ = 0;
  bool mode_loaded_       = false;
  bool init_done_         = false;

  int  cas_latency_  = 3;
  int  burst_length_ = 1;
  bool interleaved_  = false;
  bool single_write_ = false;

  bool     driving_       = false;
  uint32_t driven_value_  = 0;

  // Occupancy state
  void     occupancy_edge(int command, bool write_word);
  Occupancy occupancy_;
  bool     read_word_next_ = false;
  bool     wrote_word_     = false;
  int      window_kind_    = -1;
  uint64_t window_end_     = 0;
  int      last_direction_ = 0;
  uint64_t gap_edges_      = 0;

  std::vector<std::string> errors_;
  size_t   error_total_ = 0;
  Counters counters_;
};
