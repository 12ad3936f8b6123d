// -----------------------------------------------------------------------------
// spi_flash_model.h
// Behavioural 128 Mbit SPI NOR configuration flash
// -----------------------------------------------------------------------------
#pragma once

#include <cstdint>
#include <string>
#include <vector>

// The board's part is taken to be a Winbond W25Q128JV, the usual boot flash of
// ECP5 boards. Commands, status bits and timings follow its datasheet, "W25Q128JV
// 3V 128M-bit Serial Flash Memory with Dual/Quad SPI" (revision F), and each
// use names the datasheet section it comes from. Single I/O and SPI mode 0
// only.

struct SpiFlashPins {
  bool cs_n   = true;
  bool sck    = false;
  bool mosi   = false;
  bool wp_n   = true;
  bool hold_n = true;
};

class SpiFlashModel {
public:
  static constexpr uint32_t SIZE = 16u << 20;
  static constexpr uint32_t PAGE = 256;

  // Status Register-1 (section 7.1.1 BUSY, section 7.1.2 WEL)
  static constexpr uint8_t BUSY = 0x01;
  static constexpr uint8_t WEL  = 0x02;

  // Instructions (section 8.1.2, Instruction Set Table 1)
  enum Instruction : uint8_t {
    WRITE_ENABLE   = 0x06, WRITE_DISABLE  = 0x04, READ_STATUS_1 = 0x05,
    READ_DATA      = 0x03, FAST_READ      = 0x0B, PAGE_PROGRAM  = 0x02,
    SECTOR_ERASE   = 0x20, BLOCK_ERASE_32 = 0x52, BLOCK_ERASE_64 = 0xD8,
    CHIP_ERASE     = 0xC7, CHIP_ERASE_ALT = 0x60, JEDEC_ID      = 0x9F,
  };

  struct Config {
    // Manufacturer EFh, memory type 40h, capacity 18h (section 8.1.1)
    uint32_t jedec_id = 0xEF4018;

    // Program and erase busy times are the datasheet's typical figures
    // divided by this, so that a simulated erase does not take 150 ms
    double time_scale = 100;
  };

  SpiFlashModel() : SpiFlashModel(Config()) {}
  explicit SpiFlashModel(const Config& config);

  // Pins after an evaluation, and the MISO level that the flash then drives
  // (1 when it does not drive, from the board's pull-up)
  bool update(uint64_t now_ps, const SpiFlashPins& pins);
  bool miso() const { return miso_; }

  // Backdoor
  void    load(uint32_t address, const std::vector<uint8_t>& bytes);
  uint8_t peek(uint32_t address) const { return memory_[address % SIZE]; }
  uint8_t status(uint64_t now_ps);

  // Ranges that no erase or program may reach
  void guard(uint32_t first, uint32_t last, const std::string& name);

  // A frame ending in mid-byte is an error unless allowed (a core reset in
  // mid-transfer leaves one behind)
  void allow_cut_frames(bool allow) { allow_cut_ = allow; }

  // Frame in progress, for scenarios that act at a given bit
  bool     selected() const { return selected_; }
  uint8_t  opcode() const { return frame_.empty() ? 0 : frame_[0]; }
  uint64_t frame_bits() const { return bits_; }

  const std::vector<std::string>& errors() const { return errors_; }
  size_t error_count() const { return error_total_; }

  struct Counters {
    uint64_t frames = 0, cut_frames = 0, status_reads = 0, busy_reads = 0, read_bytes = 0;
    uint64_t programs = 0, programmed_bytes = 0, erases = 0;
  };
  const Counters& counters() const { return counters_; }

private:
  void begin_frame(uint64_t now, const SpiFlashPins& pins);
  void rising(uint64_t now, bool mosi);
  void falling(uint64_t now);
  void end_frame(uint64_t now, const SpiFlashPins& pins);
  void byte_received(uint64_t now, uint8_t value);
  int  output_byte(uint64_t now);
  void program(uint64_t now);
  void erase(uint64_t now, uint32_t size, const char* name, double typical_ms);
  void start_busy(uint64_t now, double typical_ms);
  void settle(uint64_t now);
  bool guarded(uint64_t now, uint32_t first, uint32_t last, const char* what);
  uint32_t address() const;
  bool first_report(uint8_t check);
  void error(uint64_t now, const char* format, ...) __attribute__((format(printf, 3, 4)));

  static constexpr uint8_t PERIOD_REPORTED = 1, SETUP_REPORTED = 2, HOLD_REPORTED = 4;

  struct Guard {
    uint32_t first, last;
    std::string name;
  };

  Config config_;
  std::vector<uint8_t> memory_;
  std::vector<Guard> guards_;

  // Pins and their last change
  SpiFlashPins previous_;
  uint64_t mosi_changed_ = 0, last_rise_ = 0, cs_fell_ = 0, cs_rose_ = 0;
  bool     rose_in_frame_ = false;
  bool     long_deselect_ = false;

  // Frame
  bool     selected_ = false;
  bool     ignored_ = false;
  bool     pin_error_ = false;
  uint8_t  reported_ = 0;
  uint64_t bits_ = 0;
  uint8_t  shift_in_ = 0;
  int      output_ = -1;
  bool     miso_ = true;
  std::vector<uint8_t> frame_;

  // Device state
  bool     write_enabled_ = false;
  bool     busy_ = false;
  uint64_t busy_until_ = 0;
  bool     allow_cut_ = false;

  std::vector<std::string> errors_;
  size_t   error_total_ = 0;
  Counters counters_;
};
