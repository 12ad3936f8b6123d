// -----------------------------------------------------------------------------
// spi_flash_model.cpp
// Behavioural 128 Mbit SPI NOR configuration flash
// -----------------------------------------------------------------------------
#include "spi_flash_model.h"

#include <algorithm>
#include <array>
#include <cstdarg>
#include <cstdio>

// =============================================================================
// Datasheet figures
// =============================================================================
namespace {

// Section 9.6, AC Electrical Characteristics, in ps
constexpr uint64_t READ_PERIOD  = 20000;   // fR, Read Data 03h, 50 MHz
constexpr uint64_t CLOCK_PERIOD = 7519;    // fC1, other instructions, 133 MHz
constexpr uint64_t T_SLCH       = 5000;    // /CS active setup to CLK
constexpr uint64_t T_CHSH       = 3000;    // /CS active hold after CLK
constexpr uint64_t T_SHSL1      = 10000;   // /CS deselect after a read
constexpr uint64_t T_SHSL2      = 50000;   // /CS deselect after an erase or program
constexpr uint64_t T_DVCH       = 2000;    // data in setup
constexpr uint64_t T_CHDX       = 3000;    // data in hold

// Section 9.6, typical busy times in ms
constexpr double T_PP  = 0.4;      // Page Program
constexpr double T_SE  = 45;       // Sector Erase, 4 KB
constexpr double T_BE1 = 120;      // Block Erase, 32 KB
constexpr double T_BE2 = 150;      // Block Erase, 64 KB
constexpr double T_CE  = 40000;    // Chip Erase

}  // namespace

SpiFlashModel::SpiFlashModel(const Config& config) : config_(config), memory_(SIZE, 0xFF) {}

void SpiFlashModel::error(uint64_t now, const char* format, ...) {
  error_total_++;
  if (errors_.size() >= 100) return;
  char text[256];
  va_list args;
  va_start(args, format);
  std::vsnprintf(text, sizeof text, format, args);
  va_end(args);
  char line[320];
  std::snprintf(line, sizeof line, "flash at %.3f us: %s", now / 1e6, text);
  errors_.push_back(line);
}

// Each timing check reports once a frame
bool SpiFlashModel::first_report(uint8_t check) {
  const bool first = !(reported_ & check);
  reported_ |= check;
  return first;
}

void SpiFlashModel::load(uint32_t address, const std::vector<uint8_t>& bytes) {
  for (size_t n = 0; n < bytes.size(); n++) memory_[(address + n) % SIZE] = bytes[n];
}

void SpiFlashModel::guard(uint32_t first, uint32_t last, const std::string& name) {
  guards_.push_back({first, last, name});
}

// =============================================================================
// Pins
// =============================================================================
bool SpiFlashModel::update(uint64_t now, const SpiFlashPins& pins) {
  settle(now);
  const bool cs_fell  = previous_.cs_n && !pins.cs_n;
  const bool cs_rose  = !previous_.cs_n && pins.cs_n;
  const bool sck_rose = !previous_.sck && pins.sck;
  const bool sck_fell = previous_.sck && !pins.sck;

  if (pins.mosi != previous_.mosi) {
    mosi_changed_ = now;
    if (selected_ && rose_in_frame_ && !sck_rose && now - last_rise_ < T_CHDX && first_report(HOLD_REPORTED))
      error(now, "DI changed %.1f ns after a rising CLK edge, below tCHDX", (now - last_rise_) / 1e3);
  }

  if (cs_fell) begin_frame(now, pins);
  if (selected_) {
    if (sck_rose) rising(now, pins.mosi);
    if (sck_fell) falling(now);
    if ((!pins.wp_n || !pins.hold_n) && !pin_error_) {
      pin_error_ = true;
      error(now, "%s low while the flash is selected", pins.hold_n ? "/WP" : "/HOLD");
    }
  }
  if (cs_rose) end_frame(now, pins);

  previous_ = pins;
  return miso_;
}

// Section 4.1: the device is selected while /CS is low, and in mode 0 CLK is
// low whenever /CS changes
void SpiFlashModel::begin_frame(uint64_t now, const SpiFlashPins& pins) {
  const uint64_t deselect = long_deselect_ ? T_SHSL2 : T_SHSL1;
  if (counters_.frames > 0 && now - cs_rose_ < deselect)
    error(now, "/CS high for %.1f ns, below tSHSL%d", (now - cs_rose_) / 1e3, long_deselect_ ? 2 : 1);
  if (pins.sck) error(now, "/CS fell with CLK high, not SPI mode 0");
  selected_ = true;
  ignored_ = false;
  pin_error_ = false;
  reported_ = 0;
  rose_in_frame_ = false;
  cs_fell_ = now;
  bits_ = 0;
  shift_in_ = 0;
  output_ = -1;
  miso_ = true;
  frame_.clear();
}

void SpiFlashModel::rising(uint64_t now, bool mosi) {
  if (!rose_in_frame_ && now - cs_fell_ < T_SLCH)
    error(now, "first CLK rise %.1f ns after /CS fell, below tSLCH", (now - cs_fell_) / 1e3);
  if (now - mosi_changed_ < T_DVCH && first_report(SETUP_REPORTED))
    error(now, "DI changed %.1f ns before a rising CLK edge, below tDVCH", (now - mosi_changed_) / 1e3);
  if (rose_in_frame_) {
    const bool read = opcode() == READ_DATA;
    const uint64_t period = now - last_rise_;
    if (period < (read ? READ_PERIOD : CLOCK_PERIOD) && first_report(PERIOD_REPORTED)) {
      char where[32] = "the instruction byte";
      if (!frame_.empty()) std::snprintf(where, sizeof where, "instruction %02Xh", opcode());
      error(now, "CLK period %.1f ns in %s, above %s", period / 1e3, where, read ? "fR (50 MHz)" : "fC (133 MHz)");
    }
  }
  rose_in_frame_ = true;
  last_rise_ = now;

  shift_in_ = uint8_t((shift_in_ << 1) | (mosi ? 1 : 0));
  bits_++;
  if (bits_ % 8 == 0) byte_received(now, shift_in_);
}

// Output bits leave on the falling edge, the first one after the falling edge
// that ends the previous byte
void SpiFlashModel::falling(uint64_t now) {
  if (bits_ == 0) return;
  const int bit = 7 - int(bits_ % 8);
  if (bit == 7) output_ = output_byte(now);
  miso_ = output_ < 0 ? true : ((output_ >> bit) & 1) != 0;
}

void SpiFlashModel::end_frame(uint64_t now, const SpiFlashPins& pins) {
  selected_ = false;
  miso_ = true;
  cs_rose_ = now;
  long_deselect_ = false;
  counters_.frames++;
  if (pins.sck) error(now, "/CS rose with CLK high, not SPI mode 0");
  if (rose_in_frame_ && now - last_rise_ < T_CHSH)
    error(now, "/CS rose %.1f ns after the last CLK rise, below tCHSH", (now - last_rise_) / 1e3);

  // An instruction that writes runs only when /CS rises on a byte boundary
  // (sections 8.2.13 and 8.2.15)
  if (bits_ % 8 != 0) {
    counters_.cut_frames++;
    if (!allow_cut_)
      error(now, "/CS rose after %llu bits of instruction %02Xh, in mid-byte", (unsigned long long)bits_, opcode());
    return;
  }
  if (frame_.empty() || ignored_) return;

  const uint8_t code = frame_[0];
  switch (code) {
    // Section 8.2.1, Write Enable
    case WRITE_ENABLE:
      write_enabled_ = true;
      break;

    // Section 8.2.3, Write Disable
    case WRITE_DISABLE:
      write_enabled_ = false;
      break;

    case PAGE_PROGRAM:
      program(now);
      break;

    case SECTOR_ERASE:
      erase(now, 4096, "Sector Erase (20h)", T_SE);
      break;

    case BLOCK_ERASE_32:
      erase(now, 32768, "32KB Block Erase (52h)", T_BE1);
      break;

    case BLOCK_ERASE_64:
      erase(now, 65536, "64KB Block Erase (D8h)", T_BE2);
      break;

    // Section 8.2.18, Chip Erase
    case CHIP_ERASE:
    case CHIP_ERASE_ALT:
      if (frame_.size() != 1) {
        error(now, "Chip Erase of %zu bytes, not executed", frame_.size());
        break;
      }
      if (!write_enabled_) {
        error(now, "Chip Erase without Write Enable");
        break;
      }
      guarded(now, 0, SIZE - 1, "Chip Erase");
      std::fill(memory_.begin(), memory_.end(), 0xFF);
      counters_.erases++;
      start_busy(now, T_CE);
      break;

    default:
      break;
  }
}

// =============================================================================
// Instructions
// =============================================================================
uint32_t SpiFlashModel::address() const {
  return (uint32_t(frame_[1]) << 16) | (uint32_t(frame_[2]) << 8) | frame_[3];
}

void SpiFlashModel::byte_received(uint64_t now, uint8_t value) {
  frame_.push_back(value);
  if (frame_.size() != 1) return;

  // Section 8.2.4: while BUSY is set only Read Status Register is accepted,
  // and every other instruction is ignored
  settle(now);
  if (busy_ && value != READ_STATUS_1) {
    ignored_ = true;
    error(now, "instruction %02Xh while busy, ignored", value);
    return;
  }
  switch (value) {
    case WRITE_ENABLE: case WRITE_DISABLE: case READ_STATUS_1: case READ_DATA: case FAST_READ:
    case PAGE_PROGRAM: case SECTOR_ERASE: case BLOCK_ERASE_32: case BLOCK_ERASE_64: case CHIP_ERASE:
    case CHIP_ERASE_ALT: case JEDEC_ID:
      break;
    default:
      ignored_ = true;
      error(now, "unsupported instruction %02Xh", value);
  }
}

// The byte that leaves in frame position frame_.size(), or -1 where the flash
// does not drive
int SpiFlashModel::output_byte(uint64_t now) {
  if (ignored_ || frame_.empty()) return -1;
  const size_t position = frame_.size();
  switch (frame_[0]) {
    // Section 8.2.4, Read Status Register-1, sent again for as long as /CS
    // stays low
    case READ_STATUS_1: {
      const uint8_t value = status(now);
      counters_.status_reads++;
      if (value & BUSY) counters_.busy_reads++;
      return value;
    }

    // Section 8.2.27, Read JEDEC ID (9Fh)
    case JEDEC_ID:
      return position <= 3 ? int((config_.jedec_id >> (8 * (3 - position))) & 0xFF) : -1;

    // Section 8.2.6, Read Data: the address counts on through the whole array
    case READ_DATA:
      if (position < 4) return -1;
      counters_.read_bytes++;
      return memory_[(address() + position - 4) % SIZE];

    // Section 8.2.7, Fast Read: eight dummy clocks after the address
    case FAST_READ:
      if (position < 5) return -1;
      counters_.read_bytes++;
      return memory_[(address() + position - 5) % SIZE];

    default:
      return -1;
  }
}

// Section 8.2.13, Page Program: the bytes of one page are taken after the
// address, an address past the end of the page wraps to its start, and the
// page is programmed when /CS rises
void SpiFlashModel::program(uint64_t now) {
  if (frame_.size() < 5) {
    error(now, "Page Program of %zu bytes carries no data, not executed", frame_.size());
    return;
  }
  if (!write_enabled_) {
    error(now, "Page Program at 0x%06X without Write Enable, ignored", address());
    return;
  }
  const uint32_t start = address();
  const uint32_t page = start & ~(PAGE - 1);
  const size_t count = frame_.size() - 4;
  if ((start - page) + count > PAGE)
    error(now, "Page Program of %zu bytes at 0x%06X wraps at the page boundary", count, start);
  guarded(now, page, page + PAGE - 1, "Page Program");

  std::array<int, PAGE> buffer;
  buffer.fill(-1);
  for (size_t n = 0; n < count; n++) buffer[(start - page + n) % PAGE] = frame_[4 + n];

  // Programming only clears bits, so a bit that must rise means the erase
  // was left out
  uint32_t raised = 0, first = 0;
  for (uint32_t offset = 0; offset < PAGE; offset++) {
    if (buffer[offset] < 0) continue;
    uint8_t& cell = memory_[page + offset];
    if (uint8_t(buffer[offset]) & ~cell) {
      if (raised++ == 0) first = page + offset;
    }
    cell &= uint8_t(buffer[offset]);
  }
  if (raised) error(now, "Page Program sets cleared bits in %u bytes from 0x%06X, not erased first", raised, first);

  counters_.programs++;
  counters_.programmed_bytes += count;
  start_busy(now, T_PP);
}

// Sections 8.2.15 to 8.2.17: an erase takes exactly three address bytes and
// erases the sector or block that holds the address
void SpiFlashModel::erase(uint64_t now, uint32_t size, const char* name, double typical_ms) {
  if (frame_.size() != 4) {
    error(now, "%s with %zu bytes, not executed", name, frame_.size());
    return;
  }
  if (!write_enabled_) {
    error(now, "%s at 0x%06X without Write Enable, ignored", name, address());
    return;
  }
  const uint32_t start = address();
  if (start % size) error(now, "%s at 0x%06X not aligned to its %u bytes", name, start, size);
  const uint32_t base = start & ~(size - 1);
  guarded(now, base, base + size - 1, name);
  std::fill(memory_.begin() + base, memory_.begin() + base + size, 0xFF);
  counters_.erases++;
  start_busy(now, typical_ms);
}

bool SpiFlashModel::guarded(uint64_t now, uint32_t first, uint32_t last, const char* what) {
  bool hit = false;
  for (const auto& guard : guards_)
    if (first <= guard.last && last >= guard.first) {
      error(now, "%s over 0x%06X to 0x%06X reaches the %s", what, first, last, guard.name.c_str());
      hit = true;
    }
  return hit;
}

// =============================================================================
// Busy and status
// =============================================================================
// BUSY is set for the program or erase time, and WEL clears when it ends
// (sections 7.1.1 and 7.1.2)
void SpiFlashModel::start_busy(uint64_t now, double typical_ms) {
  busy_ = true;
  busy_until_ = now + uint64_t(typical_ms * 1e9 / config_.time_scale);
  long_deselect_ = true;
}

void SpiFlashModel::settle(uint64_t now) {
  if (busy_ && now >= busy_until_) {
    busy_ = false;
    write_enabled_ = false;
  }
}

uint8_t SpiFlashModel::status(uint64_t now) {
  settle(now);
  return uint8_t((busy_ ? BUSY : 0) | (write_enabled_ ? WEL : 0));
}
