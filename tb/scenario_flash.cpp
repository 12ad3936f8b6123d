// -----------------------------------------------------------------------------
// scenario_flash.cpp
// Configuration flash, reload and watchdog through the host link
// -----------------------------------------------------------------------------
#include <cstring>
#include <sstream>

#include "Vchepstow_top___024root.h"
#include "spi_flash_model.h"
#include "top_bench.h"

namespace {

// =============================================================================
// Registers and timing
// =============================================================================
constexpr uint32_t FLASH_CMD    = 0x28;
constexpr uint32_t FLASH_DATA   = 0x29;
constexpr uint32_t FLASH_STATUS = 0x2A;
constexpr uint32_t CONFIRM      = 0x2B;
constexpr uint32_t RELOAD       = 0x2C;
constexpr uint32_t RELOAD_KEY   = 0x524C4F44;

constexpr uint32_t SELECT = 1u << 0;

// FLASH_STATUS
constexpr uint32_t SELECTED  = 1u << 1;
constexpr uint32_t PRIMARY   = 1u << 2;
constexpr uint32_t WATCHDOG  = 1u << 3;
constexpr uint32_t CONFIRMED = 1u << 4;
constexpr uint32_t PULSED    = 1u << 5;

// PROGRAMN is held low for PULSE_CYCLES oscillator periods and never less
// than 1 us (specification, section 9.5)
constexpr uint64_t OSC_PERIOD    = 40000;
constexpr uint64_t PULSE_CYCLES  = 50;
constexpr uint64_t MINIMUM_PULSE = 1 * US;

// The flash build shortens the watchdog through the top's parameter and
// passes the same value here
#ifdef TB_WATCHDOG_CYCLES
constexpr uint64_t WATCHDOG_CYCLES = TB_WATCHDOG_CYCLES;
#else
constexpr uint64_t WATCHDOG_CYCLES = 250000000;
#endif

#ifdef TB_GOLDEN
constexpr bool PRIMARY_IMAGE = false;
#else
constexpr bool PRIMARY_IMAGE = true;
#endif

// Flash map (specification, section 9.3)
constexpr uint32_t GOLDEN_SLOT = 0x400000;
constexpr uint32_t FREE_AREA   = 0x800000;
constexpr uint32_t JUMP_SECTOR = 0xFFF000;

std::string hex(uint32_t value) {
  char text[16];
  std::snprintf(text, sizeof text, "0x%X", value);
  return text;
}

std::vector<uint8_t> pattern(size_t count, uint32_t seed) {
  std::mt19937 random(seed);
  std::vector<uint8_t> bytes(count);
  for (auto& byte : bytes) byte = uint8_t(random());
  return bytes;
}

// =============================================================================
// Flash on the pins, PROGRAMN and the watchdog start
// =============================================================================
struct Pulse {
  uint64_t start = 0, end = 0;
};

class FlashAttach {
public:
  FlashAttach(Bench& bench, SpiFlashModel& flash) : bench_(bench), flash_(flash) {
    bench.pin_models_.push_back([this](uint64_t now) { watch(now); });
  }

  ~FlashAttach() { bench_.pin_models_.pop_back(); }

  // Two-state simulation starts the chip select low, so the flash is
  // attached once it has been seen high after the oscillator reset
  void watch(uint64_t now) {
    Top& top = *bench_.top_;
    auto& root = *top.rootp;
    if (!osc_released_ && root.chepstow_top__DOT__u_reset__DOT__osc_rst_n) osc_released_ = now;
    if (!attached_ && osc_released_ && top.flash_cs_n) attached_ = true;
    if (attached_) {
      SpiFlashPins pins;
      pins.cs_n   = top.flash_cs_n;
      pins.sck    = root.chepstow_top__DOT__u_flash__DOT__u_mclk__DOT__cclk;
      pins.mosi   = top.flash_mosi;
      pins.wp_n   = top.flash_wp_n;
      pins.hold_n = top.flash_hold_n;
      top.flash_miso = flash_.update(now, pins);
    }

    const bool low = root.chepstow_top__DOT__u_flash__DOT__programn_low;
    if (low && !programn_low_) pulses_.push_back({now, 0});
    if (!low && programn_low_) pulses_.back().end = now;
    programn_low_ = low;

    if (trigger_) trigger_(now);
  }

  uint64_t watchdog_expiry() const { return osc_released_ + WATCHDOG_CYCLES * OSC_PERIOD; }

  Bench& bench_;
  SpiFlashModel& flash_;
  uint64_t osc_released_ = 0;
  bool attached_ = false;
  bool programn_low_ = false;
  std::vector<Pulse> pulses_;
  std::function<void(uint64_t)> trigger_;
};

// =============================================================================
// Flash instructions through FLASH_CMD and FLASH_DATA
// =============================================================================
class LinkFlash {
public:
  explicit LinkFlash(Bench& bench) : bench_(bench) {}

  // One instruction under one chip select, up to four bytes a transfer. The
  // bytes received are read back for the transfers that reach `reply_from`.
  std::vector<uint8_t> command(const std::vector<uint8_t>& out, size_t reply_from = SIZE_MAX) {
    std::vector<uint8_t> received(out.size(), 0);
    int bytes = 0;
    for (size_t position = 0; position < out.size();) {
      const size_t count = std::min<size_t>(4, out.size() - position);
      uint32_t word = 0;
      for (size_t n = 0; n < count; n++) word = (word << 8) | out[position + n];

      // FLASH_CMD selects the flash and sets the length, FLASH_DATA sends
      const uint32_t cmd = SELECT | uint32_t(count - 1) << 8;
      const bool sent = int(count) == bytes ? bench_.session_.write_register(FLASH_DATA, word)
                                            : bench_.session_.write_registers(FLASH_CMD, {cmd, word});
      if (!sent) bench_.fail("FLASH_DATA write not acknowledged");
      bytes = int(count);

      if (position + count > reply_from) {
        const uint32_t value = bench_.read_reg(FLASH_DATA);
        for (size_t n = 0; n < count; n++) received[position + n] = uint8_t(value >> (8 * (count - 1 - n)));
      }
      position += count;
    }
    if (!bench_.session_.write_register(FLASH_CMD, 0)) bench_.fail("deselect not acknowledged");
    return received;
  }

  static std::vector<uint8_t> with_address(uint8_t opcode, uint32_t address) {
    return {opcode, uint8_t(address >> 16), uint8_t(address >> 8), uint8_t(address)};
  }

  uint8_t read_status() { return command({SpiFlashModel::READ_STATUS_1, 0}, 1)[1]; }

  uint32_t jedec_id() {
    const auto bytes = command({SpiFlashModel::JEDEC_ID, 0, 0, 0}, 1);
    return (uint32_t(bytes[1]) << 16) | (uint32_t(bytes[2]) << 8) | bytes[3];
  }

  void write_enable() { command({SpiFlashModel::WRITE_ENABLE}); }

  // Polls Read Status Register-1 until BUSY clears, returning the polls that
  // found it set
  int wait_ready(uint64_t interval, uint64_t timeout) {
    const uint64_t end = bench_.now_ + timeout;
    int busy = 0;
    for (;;) {
      const uint8_t status = read_status();
      if (!(status & SpiFlashModel::BUSY)) {
        if (status & SpiFlashModel::WEL) bench_.fail("WEL still set after a program or erase");
        return busy;
      }
      busy++;
      if (bench_.now_ > end) {
        bench_.fail("flash still busy after " + std::to_string(timeout / US) + " us");
        return busy;
      }
      bench_.wait_time(interval);
    }
  }

  int erase(uint8_t opcode, uint32_t address, uint64_t interval, uint64_t timeout) {
    write_enable();
    command(with_address(opcode, address));
    return wait_ready(interval, timeout);
  }

  // Page Program never crosses a page, so the image is cut at page ends
  void program(uint32_t address, const std::vector<uint8_t>& bytes) {
    for (size_t offset = 0; offset < bytes.size();) {
      const uint32_t at = address + offset;
      const size_t count = std::min<size_t>(bytes.size() - offset, SpiFlashModel::PAGE - at % SpiFlashModel::PAGE);
      write_enable();
      if (!(read_status() & SpiFlashModel::WEL)) bench_.fail("WEL not set after Write Enable");
      auto out = with_address(SpiFlashModel::PAGE_PROGRAM, at);
      out.insert(out.end(), bytes.begin() + offset, bytes.begin() + offset + count);
      command(out);
      wait_ready(2 * US, 200 * US);
      offset += count;
    }
  }

  std::vector<uint8_t> read(uint32_t address, uint32_t count, bool fast = false) {
    auto out = with_address(fast ? SpiFlashModel::FAST_READ : SpiFlashModel::READ_DATA, address);
    const size_t first = out.size() + (fast ? 1 : 0);
    out.resize(first + count, 0);
    const auto received = command(out, first);
    return std::vector<uint8_t>(received.begin() + first, received.end());
  }

  Bench& bench_;
};

// =============================================================================
// Shared steps
// =============================================================================
class FlashRun {
public:
  explicit FlashRun(Bench& bench) : bench_(bench), attach_(bench, flash_), link_(bench) {
    // Earlier contents: an old primary image, the golden image and the jump
    // table, which the update must leave alone outside what it erases
    flash_.load(0, pattern(OLD_IMAGE, 11));
    flash_.load(GOLDEN_SLOT, pattern(GOLDEN_IMAGE, 12));
    flash_.load(JUMP_SECTOR + 0xF00, pattern(256, 13));
    flash_.guard(GOLDEN_SLOT, FREE_AREA - 1, "golden image slot");
    flash_.guard(JUMP_SECTOR, SpiFlashModel::SIZE - 1, "jump table sector");
    expected_ = std::vector<uint8_t>(FREE_AREA, 0xFF);
    std::copy_n(pattern(OLD_IMAGE, 11).begin(), OLD_IMAGE, expected_.begin());
  }

  // Registers answer once the bridge has left its reset
  bool link_up() {
    if (!bench_.link_up()) return false;
    bench_.note("host link up");
    return true;
  }

  void expect_status(uint32_t wanted, const char* when) {
    const uint32_t status = bench_.read_reg(FLASH_STATUS);
    if (status != wanted)
      bench_.fail(std::string("FLASH_STATUS ") + hex(status) + " " + when + ", expected " + hex(wanted));
  }

  void expect_bytes(const std::vector<uint8_t>& got, uint32_t address, const char* what) {
    size_t wrong = 0, first = 0;
    for (size_t n = 0; n < got.size(); n++)
      if (got[n] != expected_[address + n] && wrong++ == 0) first = n;
    if (wrong) {
      char text[160];
      std::snprintf(text, sizeof text, "%s: %zu of %zu bytes wrong from 0x%06zX (read %02X, expected %02X)", what,
                    wrong, got.size(), address + first, got[first], expected_[address + first]);
      bench_.fail(text);
    }
  }

  // The array below the free area, read by the backdoor
  void expect_array(const char* when) {
    size_t wrong = 0, first = 0;
    for (uint32_t address = 0; address < FREE_AREA; address++) {
      const uint8_t wanted = address >= GOLDEN_SLOT && address < GOLDEN_SLOT + GOLDEN_IMAGE
                                 ? golden_[address - GOLDEN_SLOT]
                                 : expected_[address];
      if (flash_.peek(address) != wanted && wrong++ == 0) first = address;
    }
    for (uint32_t n = 0; n < 256; n++)
      if (flash_.peek(JUMP_SECTOR + 0xF00 + n) != jump_[n] && wrong++ == 0) first = JUMP_SECTOR + 0xF00 + n;
    if (wrong) bench_.fail(std::to_string(wrong) + " flash bytes differ " + when + ", first at " + hex(first));
  }

  void erased(uint32_t address, uint32_t size) { std::fill_n(expected_.begin() + address, size, 0xFF); }

  void programmed(uint32_t address, const std::vector<uint8_t>& bytes) {
    for (size_t n = 0; n < bytes.size(); n++) expected_[address + n] &= bytes[n];
  }

  // Every PROGRAMN pulse lasts PULSE_CYCLES oscillator periods
  void check_pulses(size_t count, const char* when) {
    if (attach_.pulses_.size() != count) {
      bench_.fail(std::to_string(attach_.pulses_.size()) + " PROGRAMN pulses " + when + ", expected " +
                  std::to_string(count));
      return;
    }
    for (const auto& pulse : attach_.pulses_) {
      if (!pulse.end) {
        bench_.fail("PROGRAMN still low at the end of the run");
        continue;
      }
      const uint64_t width = pulse.end - pulse.start;
      if (width != PULSE_CYCLES * OSC_PERIOD || width < MINIMUM_PULSE)
        bench_.fail("PROGRAMN pulse of " + std::to_string(width / 1000) + " ns, specified " +
                    std::to_string(PULSE_CYCLES * OSC_PERIOD / 1000) + " ns and at least 1 us");
    }
  }

  void check_watchdog_pulse(const Pulse& pulse) {
    const uint64_t expiry = attach_.watchdog_expiry();
    bench_.note("PROGRAMN low from %.3f to %.3f us, watchdog started at %.3f us", pulse.start / 1e6,
                pulse.end / 1e6, attach_.osc_released_ / 1e6);
    if (pulse.start != expiry) {
      char text[160];
      std::snprintf(text, sizeof text, "watchdog pulse at %.3f us, %lld ns from %llu oscillator cycles after its reset",
                    pulse.start / 1e6, (long long)(pulse.start - expiry) / 1000, (unsigned long long)WATCHDOG_CYCLES);
      bench_.fail(text);
    }
  }

  void finish() {
    for (const auto& line : flash_.errors()) bench_.fail(line);
    if (flash_.error_count() > flash_.errors().size())
      bench_.fail(std::to_string(flash_.error_count()) + " flash model errors in all");
    const auto& count = flash_.counters();
    char line[200];
    std::snprintf(line, sizeof line,
                  "flash: %llu frames, %llu cut, %llu status reads (%llu busy), %llu bytes read, %llu pages "
                  "programmed, %llu erases",
                  (unsigned long long)count.frames, (unsigned long long)count.cut_frames,
                  (unsigned long long)count.status_reads, (unsigned long long)count.busy_reads,
                  (unsigned long long)count.read_bytes, (unsigned long long)count.programs,
                  (unsigned long long)count.erases);
    bench_.results_.push_back(line);
    for (const auto& pulse : attach_.pulses_) {
      std::snprintf(line, sizeof line, "PROGRAMN low from %.3f us for %.3f us", pulse.start / 1e6,
                    (pulse.end - pulse.start) / 1e6);
      bench_.results_.push_back(line);
    }
  }

  static constexpr uint32_t OLD_IMAGE    = 0x30000;
  static constexpr uint32_t GOLDEN_IMAGE = 0x10000;

  Bench& bench_;
  SpiFlashModel flash_;
  FlashAttach attach_;
  LinkFlash link_;
  std::vector<uint8_t> expected_;
  const std::vector<uint8_t> golden_ = pattern(GOLDEN_IMAGE, 12);
  const std::vector<uint8_t> jump_ = pattern(256, 13);
};

// =============================================================================
// Image update, confirmation and reload
// =============================================================================
// The host erases, programs and reads back part of the primary slot. In the
// primary image it confirms first, and no pulse may come when the watchdog
// period ends.
void run_update(Bench& bench) {
  FlashRun run(bench);
  LinkFlash& link = run.link_;
  if (!run.link_up()) return run.finish();

  if (PRIMARY_IMAGE) {
    run.expect_status(PRIMARY | WATCHDOG, "after configuration");
    bench.session_.write_register(CONFIRM, 1);
    bench.wait_time(1 * US);
    run.expect_status(PRIMARY | CONFIRMED, "after CONFIRM");
  } else {
    run.expect_status(0, "in the golden image");
  }

  // Identification and status
  const uint32_t id = link.jedec_id();
  if (id != 0xEF4018) bench.fail("JEDEC ID reads " + hex(id));
  if (link.read_status() != 0) bench.fail("status register not clear at start");

  // Chip select and length in FLASH_CMD, and WEL set and cleared
  bench.session_.write_register(FLASH_CMD, SELECT);
  if (bench.read_reg(FLASH_CMD) != SELECT) bench.fail("FLASH_CMD does not read back SELECT");
  if (!(bench.read_reg(FLASH_STATUS) & SELECTED)) bench.fail("FLASH_STATUS SELECTED clear while selected");
  bench.session_.write_register(FLASH_DATA, SpiFlashModel::WRITE_ENABLE);
  bench.session_.write_register(FLASH_CMD, 0);
  if (bench.read_reg(FLASH_STATUS) & SELECTED) bench.fail("FLASH_STATUS SELECTED set after deselect");
  if (link.read_status() != SpiFlashModel::WEL) bench.fail("WEL not set by Write Enable");
  link.command({SpiFlashModel::WRITE_DISABLE});
  if (link.read_status() != 0) bench.fail("WEL not cleared by Write Disable");

  // Erase a sector and a block
  const int sector_polls = link.erase(SpiFlashModel::SECTOR_ERASE, 0x000000, 40 * US, 2 * MS);
  run.erased(0x000000, 0x1000);
  const int block_polls = link.erase(SpiFlashModel::BLOCK_ERASE_64, 0x010000, 100 * US, 4 * MS);
  run.erased(0x010000, 0x10000);
  bench.note("erases done, BUSY seen on %d and %d polls", sector_polls, block_polls);
  if (!sector_polls || !block_polls) bench.fail("BUSY never seen during an erase");

  // Program an image from mid-page across four page ends, and a whole page
  const uint32_t image_at = 0x0000F0;
  const auto image = pattern(std::stoul(bench.option("image-bytes", "600")), bench.options_.seed);
  link.program(image_at, image);
  run.programmed(image_at, image);
  const auto page = pattern(SpiFlashModel::PAGE, bench.options_.seed + 1);
  link.program(0x010000, page);
  run.programmed(0x010000, page);
  bench.note("programmed %zu and %u bytes", image.size(), SpiFlashModel::PAGE);

  // Read back through the link, with the erased and untouched edges
  run.expect_bytes(link.read(image_at - 16, image.size() + 32), image_at - 16, "Read Data of the image");
  run.expect_bytes(link.read(0x0001E0, 64, true), 0x0001E0, "Fast Read across a page end");
  run.expect_bytes(link.read(0x000FF8, 16), 0x000FF8, "Read Data across the erased sector's end");
  run.expect_bytes(link.read(0x00FFF8, 272), 0x00FFF8, "Read Data of the programmed page");
  run.expect_bytes(link.read(0x01FFF8, 16), 0x01FFF8, "Read Data across the erased block's end");
  run.expect_array("after the update");

  // A confirmed image is not reloaded when the period ends
  if (PRIMARY_IMAGE) {
    const uint64_t past = run.attach_.watchdog_expiry() + 20 * US;
    if (past < bench.now_ + 20 * MS) {
      if (bench.now_ < past) bench.wait_time(past - bench.now_);
      run.check_pulses(0, "after a confirmed watchdog period");
      run.expect_status(PRIMARY | CONFIRMED, "after the watchdog period");
    } else {
      bench.note("watchdog period of %.3f s not reached", WATCHDOG_CYCLES * OSC_PERIOD / 1e12);
    }
  }

  // Reload: a wrong key is ignored, the key pulses PROGRAMN once
  bench.session_.write_register(RELOAD, RELOAD_KEY ^ 1);
  bench.wait_time(10 * US);
  run.check_pulses(0, "after RELOAD with a wrong key");
  const uint64_t sent = bench.now_;
  bench.session_.write_register(RELOAD, RELOAD_KEY);
  const uint64_t acknowledged = bench.now_;
  bench.wait_time(10 * US);
  run.check_pulses(1, "after RELOAD");
  if (run.attach_.pulses_.size() == 1) {
    const Pulse& pulse = run.attach_.pulses_[0];
    bench.note("RELOAD sent at %.3f us, acknowledged at %.3f us, PROGRAMN low at %.3f us", sent / 1e6,
               acknowledged / 1e6, pulse.start / 1e6);
    if (pulse.start < sent || pulse.start > acknowledged + 1 * US) bench.fail("PROGRAMN pulse not caused by RELOAD");
  }
  run.expect_status(PRIMARY_IMAGE ? PRIMARY | CONFIRMED | PULSED : PULSED, "after RELOAD");

  bench.results_.push_back("image update: erased, programmed, read back and reloaded");
  run.finish();
}

// =============================================================================
// Watchdog expiry with a live host that never confirms
// =============================================================================
// A user reset in the middle of a Page Program cuts its transfer in mid-byte
// and holds the core in reset across the watchdog's expiry, which must neither
// move nor stop the pulse.
void run_watchdog(Bench& bench) {
  FlashRun run(bench);
  LinkFlash& link = run.link_;
  if (!run.link_up()) return run.finish();
  run.expect_status(PRIMARY | WATCHDOG, "after configuration");

  // Reset at the third bit of the 38th data byte
  const uint32_t page_at = 0x030000;
  const auto page = pattern(SpiFlashModel::PAGE, bench.options_.seed + 2);
  const uint64_t cut_bit = 8 * (4 + 37) + 3;
  uint64_t pressed = 0;
  run.flash_.allow_cut_frames(true);
  run.attach_.trigger_ = [&](uint64_t now) {
    if (!pressed && run.flash_.selected() && run.flash_.opcode() == SpiFlashModel::PAGE_PROGRAM &&
        run.flash_.frame_bits() == cut_bit) {
      pressed = now;
      bench.top_->user_reset_n = 0;
    }
    if (pressed && !bench.top_->user_reset_n && now >= pressed + 10 * US) bench.top_->user_reset_n = 1;
  };
  bench.core_reset_ = true;
  bench.session_.set_timeout(1500 * US);
  link.write_enable();
  link.command([&] {
    auto out = LinkFlash::with_address(SpiFlashModel::PAGE_PROGRAM, page_at);
    out.insert(out.end(), page.begin(), page.end());
    return out;
  }());
  bench.session_.set_timeout(400 * US);
  if (!pressed) bench.fail("user reset never pressed in the Page Program");
  bench.note("user reset pressed at %.3f us in the Page Program", pressed / 1e6);

  // The cut frame programs nothing, the core reset cleared FLASH_CMD and the
  // watchdog went on counting
  if (run.flash_.counters().cut_frames != 1) bench.fail("Page Program not cut by the core reset");
  run.expect_array("after the cut Page Program");
  if (bench.read_reg(FLASH_CMD) != 0) bench.fail("FLASH_CMD not cleared by the core reset");
  if (bench.now_ < run.attach_.watchdog_expiry() + 10 * US)
    bench.wait_time(run.attach_.watchdog_expiry() + 10 * US - bench.now_);
  run.check_pulses(1, "after the watchdog period");
  if (run.attach_.pulses_.size() == 1) {
    run.check_watchdog_pulse(run.attach_.pulses_[0]);
    if (run.attach_.pulses_[0].start < pressed) bench.fail("watchdog pulse came before the core reset");
  }
  run.expect_status(PRIMARY | PULSED, "after the watchdog pulse");

  // The cut frame started nothing, so WEL stays set, and the host sends the
  // instruction again and confirms late
  if (link.read_status() != SpiFlashModel::WEL) bench.fail("status after the cut Page Program is not WEL alone");
  link.program(page_at, page);
  run.programmed(page_at, page);
  run.expect_bytes(link.read(page_at, SpiFlashModel::PAGE), page_at, "Read Data of the page sent again");
  run.expect_array("after the page was sent again");
  bench.session_.write_register(CONFIRM, 1);
  bench.wait_time(10 * US);
  run.expect_status(PRIMARY | CONFIRMED | PULSED, "after a late CONFIRM");
  run.check_pulses(1, "at the end");

  bench.results_.push_back("watchdog: one pulse at expiry, across a core reset");
  run.finish();
}

// =============================================================================
// Intact primary image with a dead host bridge
// =============================================================================
// The bridge clock stops, or the cable is out with the clock running, from
// power-up to past the watchdog period. No confirmation can arrive, and the
// watchdog alone must pulse PROGRAMN.
void run_dead_bridge(Bench& bench) {
  const std::string dead = bench.option("dead", "clock");
  if (dead != "clock" && dead != "cable") throw std::runtime_error("--dead takes clock or cable");
  FlashRun run(bench);

  // Two-state simulation starts the bridge port's registers at zero, so its
  // clock runs for 1 us to apply their reset before it stops
  const uint64_t revive = WATCHDOG_CYCLES * OSC_PERIOD + 100 * US;
  bench.cable_pulled_ = true;
  if (dead == "clock") {
    bench.wait_time(1 * US);
    bench.host_.stop_clock(bench.now_, revive - bench.now_);
  } else {
    bench.host_.set_cable(false);
  }
  bench.note("bridge %s until %.3f us", dead == "clock" ? "clock stopped" : "cable out", revive / 1e6);

  bench.wait_time(revive - 2 * US - bench.now_);
  // LED 2 shows the bridge clock, which runs on with the cable out
  if (bool(bench.top_->led & 0x4) != (dead == "cable")) bench.fail("LED 2 does not follow the bridge clock");
  bench.wait_time(2 * US);
  if (dead == "cable") bench.host_.set_cable(true);
  bench.restart_at_ = bench.now_;

  run.check_pulses(1, "with a dead bridge");
  if (run.attach_.pulses_.size() == 1) run.check_watchdog_pulse(run.attach_.pulses_[0]);
  if (!run.attach_.attached_) bench.fail("flash chip select never released");
  if (run.flash_.counters().frames) bench.fail("the flash was selected with no host");

  // The host finds the pulse recorded once the link is back
  if (run.link_up()) run.expect_status(PRIMARY | PULSED, "after the dead bridge came back");
  run.expect_array("after the dead bridge");
  bench.results_.push_back("dead bridge (" + dead + "): one watchdog pulse");
  run.finish();
}

// =============================================================================
// Planted host errors that the flash model must flag
// =============================================================================
// Each planted error in --misuse (a comma-separated list) runs in a sector of
// its own, and the host waits out any busy time before the next one.
void run_misuse(Bench& bench) {
  std::vector<std::string> plants;
  std::stringstream list(bench.option("misuse"));
  for (std::string item; std::getline(list, item, ',');) plants.push_back(item);
  FlashRun run(bench);
  LinkFlash& link = run.link_;
  if (!run.link_up()) return run.finish();

  const auto data = pattern(32, 5);
  auto program = [&](uint32_t address) {
    auto out = LinkFlash::with_address(SpiFlashModel::PAGE_PROGRAM, address);
    out.insert(out.end(), data.begin(), data.end());
    link.command(out);
  };
  uint32_t sector = 0x030000;
  for (const auto& plant : plants) {
    if (plant == "no-write-enable") {
      program(sector);
    } else if (plant == "page-wrap") {
      link.write_enable();
      program(sector + 0xF0);
    } else if (plant == "busy") {
      link.write_enable();
      link.command(LinkFlash::with_address(SpiFlashModel::SECTOR_ERASE, sector));
      link.read(sector, 4);
    } else if (plant == "unaligned-erase") {
      link.write_enable();
      link.command(LinkFlash::with_address(SpiFlashModel::SECTOR_ERASE, sector + 0x100));
    } else {
      throw std::runtime_error("--misuse takes no-write-enable, page-wrap, busy and unaligned-erase");
    }
    bench.note("planted %s", plant.c_str());
    link.wait_ready(40 * US, 2 * MS);
    sector += 0x1000;
  }
  run.finish();
}

// =============================================================================
// The model's own checks on planted pin sequences
// =============================================================================
// Pins driven straight into the model, with no design attached, in SPI mode
// 0 at 12.5 MHz unless a case changes a setting
class PinDriver {
public:
  explicit PinDriver(SpiFlashModel& flash) : flash_(flash) {}

  std::vector<uint8_t> frame(const std::vector<uint8_t>& out) {
    std::vector<uint8_t> in(out.size(), 0);
    auto bit_of = [&](uint64_t bit) { return ((out[bit / 8] >> (7 - bit % 8)) & 1) != 0; };
    const uint64_t total = cut_bits >= 0 ? uint64_t(cut_bits) : 8 * out.size();

    advance(deselect);
    pins.sck = idle_high;
    pins.cs_n = false;
    if (total && !mosi_at_rise) pins.mosi = bit_of(0);
    advance(0);

    // Data in moves on the falling edge, or with the rising edge when planted
    for (uint64_t bit = 0; bit < total; bit++) {
      const bool last = bit + 1 == total;
      advance(bit == 0 ? setup : half);
      pins.mosi = bit_of(bit);
      pins.sck = true;
      advance(0);
      if (mosi_after_rise) {
        pins.mosi = !pins.mosi;
        advance(1000);
        pins.mosi = bit_of(bit);
        advance(0);
      }
      in[bit / 8] = uint8_t((in[bit / 8] << 1) | (miso ? 1 : 0));
      advance(last ? std::min(hold, half) : half);
      pins.sck = false;
      if (!last && !mosi_at_rise) pins.mosi = bit_of(bit + 1);
      advance(0);
    }
    advance(total && hold < half ? 1000 : half);
    pins.cs_n = true;
    advance(0);
    return in;
  }

  void advance(uint64_t duration) {
    now += duration;
    miso = flash_.update(now, pins);
  }

  SpiFlashModel& flash_;
  SpiFlashPins pins;
  uint64_t now = 1 * US;
  bool miso = true;

  uint64_t half = 40000, setup = 40000, hold = 40000, deselect = 100000;
  int  cut_bits = -1;
  bool idle_high = false, mosi_at_rise = false, mosi_after_rise = false;
};

std::vector<uint8_t> addressed(uint8_t opcode, uint32_t address, size_t extra = 0, uint8_t fill = 0) {
  auto out = LinkFlash::with_address(opcode, address);
  out.resize(out.size() + extra, fill);
  return out;
}

void run_model_checks(Bench& bench) {
  using Flash = SpiFlashModel;
  const auto page = pattern(Flash::PAGE, 21);
  auto program = [&](uint32_t address, size_t count) {
    auto out = LinkFlash::with_address(Flash::PAGE_PROGRAM, address);
    out.insert(out.end(), page.begin(), page.begin() + count);
    return out;
  };

  // The legal sequence reads, erases, programs and reads back
  {
    SpiFlashModel flash;
    PinDriver pins(flash);
    flash.load(0x2000, pattern(0x1000, 22));
    auto id = pins.frame({Flash::JEDEC_ID, 0, 0, 0});
    if (id[1] != 0xEF || id[2] != 0x40 || id[3] != 0x18) bench.fail("model: JEDEC ID wrong");
    pins.frame({Flash::WRITE_ENABLE});
    if (pins.frame({Flash::READ_STATUS_1, 0})[1] != Flash::WEL) bench.fail("model: WEL not set");
    pins.frame(addressed(Flash::SECTOR_ERASE, 0x2000));
    if (pins.frame({Flash::READ_STATUS_1, 0, 0})[2] != (Flash::BUSY | Flash::WEL)) bench.fail("model: BUSY not set");
    pins.now += 1 * MS;
    if (pins.frame({Flash::READ_STATUS_1, 0})[1] != 0) bench.fail("model: erase did not end");
    pins.frame({Flash::WRITE_ENABLE});
    pins.frame(program(0x2000, Flash::PAGE));
    pins.now += 10 * US;
    const auto read = pins.frame(addressed(Flash::READ_DATA, 0x1FFF, Flash::PAGE + 2));
    const auto fast = pins.frame(addressed(Flash::FAST_READ, 0x2000, 1 + Flash::PAGE));
    if (read[4] != 0xFF || read.back() != 0xFF || !std::equal(page.begin(), page.end(), read.begin() + 5) ||
        !std::equal(page.begin(), page.end(), fast.begin() + 5))
      bench.fail("model: programmed page reads back wrong");
    pins.frame({Flash::WRITE_ENABLE});
    pins.frame({Flash::WRITE_DISABLE});
    pins.frame({Flash::WRITE_ENABLE});
    pins.frame(addressed(Flash::BLOCK_ERASE_32, 0x8000));
    pins.now += 2 * MS;
    pins.frame({Flash::WRITE_ENABLE});
    pins.frame(addressed(Flash::BLOCK_ERASE_64, 0x10000));
    pins.now += 2 * MS;
    if (pins.frame({Flash::READ_STATUS_1, 0})[1] != 0) bench.fail("model: status not clear at the end");
    for (const auto& line : flash.errors()) bench.fail("model, legal sequence: " + line);
    bench.note("legal sequence: %zu flash errors", flash.error_count());
  }

  // Each planted misuse must be flagged with its text
  struct Case {
    const char* name;
    const char* text;
    std::function<void(PinDriver&)> plant;
  };
  const std::vector<Case> cases = {
    {"program without Write Enable", "without Write Enable", [&](PinDriver& p) { p.frame(program(0x3000, 16)); }},
    {"erase without Write Enable", "without Write Enable",
     [&](PinDriver& p) { p.frame(addressed(Flash::SECTOR_ERASE, 0x3000)); }},
    {"program across a page end", "wraps at the page boundary", [&](PinDriver& p) {
       p.frame({Flash::WRITE_ENABLE});
       p.frame(program(0x30F0, 32));
     }},
    {"program of more than a page", "wraps at the page boundary", [&](PinDriver& p) {
       p.frame({Flash::WRITE_ENABLE});
       auto out = program(0x3000, Flash::PAGE);
       out.push_back(0);
       p.frame(out);
     }},
    {"program with no data", "carries no data", [&](PinDriver& p) {
       p.frame({Flash::WRITE_ENABLE});
       p.frame(LinkFlash::with_address(Flash::PAGE_PROGRAM, 0x3000));
     }},
    {"program over data not erased", "not erased first", [&](PinDriver& p) {
       p.frame({Flash::WRITE_ENABLE});
       p.frame(program(0x3000, 16));
       p.now += 10 * US;
       p.frame({Flash::WRITE_ENABLE});
       auto out = program(0x3000, 16);
       out[4] = uint8_t(~out[4]);
       p.frame(out);
     }},
    {"read while busy", "while busy", [&](PinDriver& p) {
       p.frame({Flash::WRITE_ENABLE});
       p.frame(addressed(Flash::SECTOR_ERASE, 0x3000));
       p.frame(addressed(Flash::READ_DATA, 0x3000, 4));
     }},
    {"Write Enable while busy", "while busy", [&](PinDriver& p) {
       p.frame({Flash::WRITE_ENABLE});
       p.frame(addressed(Flash::SECTOR_ERASE, 0x3000));
       p.frame({Flash::WRITE_ENABLE});
     }},
    {"sector erase not aligned", "not aligned", [&](PinDriver& p) {
       p.frame({Flash::WRITE_ENABLE});
       p.frame(addressed(Flash::SECTOR_ERASE, 0x3100));
     }},
    {"block erase not aligned", "not aligned", [&](PinDriver& p) {
       p.frame({Flash::WRITE_ENABLE});
       p.frame(addressed(Flash::BLOCK_ERASE_64, 0x18000));
     }},
    {"erase with an extra byte", "not executed", [&](PinDriver& p) {
       p.frame({Flash::WRITE_ENABLE});
       p.frame(addressed(Flash::SECTOR_ERASE, 0x3000, 1));
     }},
    {"erase of the golden slot", "golden image slot", [&](PinDriver& p) {
       p.frame({Flash::WRITE_ENABLE});
       p.frame(addressed(Flash::BLOCK_ERASE_64, GOLDEN_SLOT));
     }},
    {"chip erase", "jump table sector", [&](PinDriver& p) {
       p.frame({Flash::WRITE_ENABLE});
       p.frame({Flash::CHIP_ERASE});
     }},
    {"unsupported instruction", "unsupported instruction 35h", [&](PinDriver& p) { p.frame({0x35, 0}); }},
    {"frame cut in mid-byte", "in mid-byte", [&](PinDriver& p) {
       p.frame({Flash::WRITE_ENABLE});
       p.cut_bits = 8 * 6 + 3;
       p.frame(program(0x3000, 8));
     }},
    {"Read Data above fR", "above fR", [&](PinDriver& p) {
       p.half = p.setup = p.hold = 8000;
       p.frame(addressed(Flash::READ_DATA, 0x3000, 2));
     }},
    {"clock above fC", "above fC", [&](PinDriver& p) {
       p.half = p.hold = 3500;
       p.frame({Flash::JEDEC_ID, 0, 0, 0});
     }},
    {"data in changed at the rising edge", "tDVCH", [&](PinDriver& p) {
       p.mosi_at_rise = true;
       p.frame({Flash::JEDEC_ID, 0});
     }},
    {"data in changed 1 ns after the rising edge", "tCHDX", [&](PinDriver& p) {
       p.mosi_after_rise = true;
       p.frame({Flash::JEDEC_ID, 0});
     }},
    {"first clock 2 ns after select", "tSLCH", [&](PinDriver& p) {
       p.setup = 2000;
       p.frame({Flash::JEDEC_ID, 0});
     }},
    {"deselect 1 ns after the last clock", "tCHSH", [&](PinDriver& p) {
       p.hold = 0;
       p.frame({Flash::JEDEC_ID, 0});
     }},
    {"short deselect after a program", "tSHSL2", [&](PinDriver& p) {
       p.frame({Flash::WRITE_ENABLE});
       p.frame(program(0x3000, 16));
       p.deselect = 30000;
       p.frame({Flash::READ_STATUS_1, 0});
     }},
    {"short deselect after a read", "tSHSL1", [&](PinDriver& p) {
       p.frame({Flash::JEDEC_ID, 0});
       p.deselect = 5000;
       p.frame({Flash::JEDEC_ID, 0});
     }},
    {"select with the clock high", "not SPI mode 0", [&](PinDriver& p) {
       p.idle_high = true;
       p.frame({Flash::JEDEC_ID, 0});
     }},
    {"/WP low", "/WP low", [&](PinDriver& p) {
       p.pins.wp_n = false;
       p.frame({Flash::JEDEC_ID, 0});
     }},
    {"/HOLD low", "/HOLD low", [&](PinDriver& p) {
       p.pins.hold_n = false;
       p.frame({Flash::JEDEC_ID, 0});
     }},
  };

  int caught = 0;
  for (const auto& item : cases) {
    SpiFlashModel flash;
    flash.guard(GOLDEN_SLOT, FREE_AREA - 1, "golden image slot");
    flash.guard(JUMP_SECTOR, SpiFlashModel::SIZE - 1, "jump table sector");
    PinDriver pins(flash);
    item.plant(pins);
    bool found = false;
    for (const auto& line : flash.errors()) found = found || line.find(item.text) != std::string::npos;
    bench.note("%-44s %s", item.name, found ? "flagged" : "MISSED");
    for (const auto& line : flash.errors()) bench.note("    %s", line.c_str());
    if (found) caught++;
    else bench.fail(std::string("model did not flag: ") + item.name);
  }
  bench.results_.push_back("flash model: " + std::to_string(caught) + " of " + std::to_string(cases.size()) +
                           " planted misuses flagged, legal sequence clean");
}

const ScenarioEntry update_entry("flash-update", run_update);
const ScenarioEntry watchdog_entry("flash-watchdog", run_watchdog);
const ScenarioEntry dead_entry("flash-dead-bridge", run_dead_bridge);
const ScenarioEntry misuse_entry("flash-misuse", run_misuse);
const ScenarioEntry model_entry("flash-model", run_model_checks);

}  // namespace
