// -----------------------------------------------------------------------------
// selftest_link.cpp
// Host model against a reference device and the SDRAM model
// -----------------------------------------------------------------------------
#include <cstdio>
#include <deque>
#include <memory>
#include <random>

#include "host_model.h"
#include "host_session.h"
#include "sdram_driver.h"
#include "sdram_model.h"
#include "selftest.h"

namespace {

// -----------------------------------------------------------------------------
// Reference device
// -----------------------------------------------------------------------------
// A behavioural stand-in for the FPGA side of the link, written to the
// interface document, so that the host model and the SDRAM model can be run
// against each other before the RTL exists.
class ReferenceDevice {
public:
  explicit ReferenceDevice(SdramDriver& driver) : driver_(driver) {
    registers_[hostlink::ID] = hostlink::ID_VALUE;
    registers_[hostlink::CUT_TILE] = 0xFFFF;
  }

  FifoDevicePins pins() const { return pins_; }
  bool plant_bad_crc = false;
  bool plant_back_to_back = false;
  bool plant_early_ack = false;

  void rising_edge(const FifoHostPins& host) {
    // Transfers at this edge
    if (!pins_.rd_n && !pins_.oe_n && !host.rxf_n) parse(host.data);
    if (!pins_.wr_n && !host.txe_n) tx_.pop_front();

    // Next cycle, with the strobe order of the interface document
    finish_answers();
    const bool wrote = !pins_.wr_n;
    pins_.wr_n = true;
    switch (mode_) {
      case Mode::IDLE:
        if (!tx_.empty() && !host.txe_n) mode_ = Mode::WRITE;
        else if (!host.rxf_n) mode_ = Mode::OUTPUT_ENABLE;
        break;
      case Mode::OUTPUT_ENABLE:
        mode_ = Mode::READ;
        break;
      case Mode::READ:
        if (host.rxf_n || (!tx_.empty() && ++burst_ > 32)) {
          mode_ = Mode::READ_CLOSE;
          burst_ = 0;
        }
        break;
      case Mode::READ_CLOSE:
        mode_ = Mode::TURN;
        break;
      case Mode::TURN:
        mode_ = Mode::IDLE;
        break;
      case Mode::WRITE:
        if (tx_.empty()) mode_ = Mode::TURN;
        break;
    }
    pins_.oe_n = !(mode_ == Mode::OUTPUT_ENABLE || mode_ == Mode::READ || mode_ == Mode::READ_CLOSE);
    pins_.rd_n = mode_ != Mode::READ;
    pins_.data_oe = mode_ == Mode::WRITE;
    if (mode_ == Mode::WRITE && (!wrote || plant_back_to_back)) {
      pins_.wr_n = false;
      pins_.data = tx_.front();
      pins_.be = 0xF;
    }
  }

private:
  enum class Mode { IDLE, OUTPUT_ENABLE, READ, READ_CLOSE, TURN, WRITE };
  enum class Parse { HUNT, HEADER, INFO, CRC, PAYLOAD, PAYLOAD_CRC };

  struct Answer {
    bool ready = false;
    std::vector<uint32_t> words;
  };

  void reply(uint8_t type, uint8_t tag, uint32_t info, const std::vector<uint32_t>& payload, uint32_t length) {
    auto answer = std::make_shared<Answer>();
    std::mt19937_64 unused;
    answer->words = hostlink::frame(type, tag, info, length, payload, hostlink::Fault::NONE, unused);
    if (plant_bad_crc && type == hostlink::REG_DATA) answer->words.back() ^= 1;
    answer->ready = true;
    answers_.push_back(answer);
  }

  void finish_answers() {
    while (!answers_.empty() && answers_.front()->ready) {
      for (uint32_t word : answers_.front()->words) tx_.push_back(word);
      answers_.pop_front();
    }
  }

  bool range_ok() const {
    switch (opcode_) {
      case hostlink::REG_WR: case hostlink::REG_RD: return length_ >= 1 && address_ + length_ <= 0x17;
      case hostlink::MEM_WR: case hostlink::MEM_RD: return length_ >= 1 && address_ + length_ <= 0x1000000;
      default: return false;
    }
  }

  void parse(uint32_t word) {
    switch (parse_) {
      case Parse::HUNT:
        if (word == hostlink::SYNC) parse_ = Parse::HEADER;
        return;
      case Parse::HEADER:
        header_[0] = word;
        parse_ = Parse::INFO;
        return;
      case Parse::INFO:
        header_[1] = word;
        parse_ = Parse::CRC;
        return;
      case Parse::CRC:
        opcode_ = header_[0] >> 24;
        tag_ = (header_[0] >> 16) & 0xFF;
        length_ = header_[0] & 0x7FF;
        address_ = header_[1];
        parse_ = Parse::HUNT;
        if (word != hostlink::crc32(header_, 2) || length_ > hostlink::MAX_LENGTH || !range_ok()) {
          registers_[hostlink::LINK_ERR] = (registers_[hostlink::LINK_ERR] & 0xFFFF0000) |
                                       ((registers_[hostlink::LINK_ERR] + 1) & 0xFFFF);
          return;
        }
        if (opcode_ == hostlink::REG_WR || opcode_ == hostlink::MEM_WR) {
          payload_.clear();
          parse_ = Parse::PAYLOAD;
        } else {
          execute_read();
        }
        return;
      case Parse::PAYLOAD:
        payload_.push_back(word);
        if (payload_.size() == length_) parse_ = Parse::PAYLOAD_CRC;
        return;
      case Parse::PAYLOAD_CRC:
        parse_ = Parse::HUNT;
        execute_write(word == hostlink::crc32(payload_.data(), payload_.size()));
        return;
    }
  }

  // Memory requests are split at SDRAM rows
  template <typename Each>
  void rows(uint32_t address, uint32_t length, Each each) {
    uint32_t offset = 0;
    while (offset < length) {
      const uint32_t here = address + offset;
      const uint32_t count = std::min(length - offset, 512 - (here & 0x1FF));
      each(here, offset, count);
      offset += count;
    }
  }

  void execute_write(bool crc_ok) {
    if (opcode_ == hostlink::REG_WR) {
      if (!crc_ok) {
        registers_[hostlink::LINK_ERR] += 0x10000;
        reply(hostlink::WR_NACK, tag_, 1, {}, 0);
        return;
      }
      for (uint32_t n = 0; n < length_; n++) {
        const uint32_t index = address_ + n;
        if (index == hostlink::CTRL) {
          if (payload_[n] & hostlink::CLEAR_WINC) registers_[hostlink::STATUS] &= ~hostlink::WINC;
        } else {
          registers_[index] = payload_[n];
        }
      }
      reply(hostlink::WR_ACK, tag_, address_, {}, 0);
      return;
    }

    // The payload reaches SDRAM before its CRC is known, as in the device
    auto answer = std::make_shared<Answer>();
    std::mt19937_64 unused;
    const uint32_t address = address_;
    const uint8_t tag = tag_;
    auto remaining = std::make_shared<int>(0);
    rows(address_, length_, [&](uint32_t here, uint32_t offset, uint32_t count) {
      (*remaining)++;
      SdramDriver::Request request;
      request.write = true;
      request.address = here;
      request.data.assign(payload_.begin() + offset, payload_.begin() + offset + count);
      request.done = [answer, remaining, address, tag, crc_ok](const std::vector<uint32_t>&) {
        if (--*remaining > 0) return;
        if (answer->ready) return;
        std::mt19937_64 none;
        answer->words = hostlink::frame(crc_ok ? hostlink::WR_ACK : hostlink::WR_NACK, tag, crc_ok ? address : 2, 0, {},
                                    hostlink::Fault::NONE, none);
        answer->ready = true;
      };
      driver_.submit(request);
    });
    if (plant_early_ack && crc_ok) {
      std::mt19937_64 none;
      answer->words = hostlink::frame(hostlink::WR_ACK, tag, address, 0, {}, hostlink::Fault::NONE, none);
      answer->ready = true;
    }
    if (!crc_ok) {
      registers_[hostlink::LINK_ERR] += 0x10000;
      registers_[hostlink::STATUS] |= hostlink::WINC;
      registers_[hostlink::WINC_LO] = address_;
      registers_[hostlink::WINC_HI] = address_ + length_ - 1;
    }
    answers_.push_back(answer);
  }

  void execute_read() {
    if (opcode_ == hostlink::REG_RD) {
      std::vector<uint32_t> values;
      for (uint32_t n = 0; n < length_; n++) values.push_back(registers_[address_ + n]);
      reply(hostlink::REG_DATA, tag_, address_, values, length_);
      return;
    }
    auto answer = std::make_shared<Answer>();
    auto data = std::make_shared<std::vector<uint32_t>>(length_, 0);
    auto remaining = std::make_shared<int>(0);
    const uint32_t address = address_, length = length_;
    const uint8_t tag = tag_;
    rows(address_, length_, [&](uint32_t here, uint32_t offset, uint32_t count) {
      (*remaining)++;
      SdramDriver::Request request;
      request.address = here;
      request.length = count;
      request.done = [answer, data, remaining, offset, address, length, tag](const std::vector<uint32_t>& words) {
        std::copy(words.begin(), words.end(), data->begin() + offset);
        if (--*remaining > 0) return;
        std::mt19937_64 none;
        answer->words = hostlink::frame(hostlink::MEM_DATA, tag, address, length, *data, hostlink::Fault::NONE, none);
        answer->ready = true;
      };
      driver_.submit(request);
    });
    answers_.push_back(answer);
  }

  SdramDriver& driver_;
  FifoDevicePins pins_;
  Mode mode_ = Mode::IDLE;
  int burst_ = 0;
  std::deque<uint32_t> tx_;
  std::deque<std::shared_ptr<Answer>> answers_;

  Parse parse_ = Parse::HUNT;
  uint32_t header_[2] = {0, 0};
  uint8_t opcode_ = 0, tag_ = 0;
  uint32_t length_ = 0, address_ = 0;
  std::vector<uint32_t> payload_;
  uint32_t registers_[0x17] = {};
};

// -----------------------------------------------------------------------------
// Bench
// -----------------------------------------------------------------------------
struct Bench {
  SdramModel sdram;
  SdramDriver driver{DriverTiming()};
  ReferenceDevice device{driver};
  HostModel host;
  HostSession session;
  uint64_t now = 0;
  uint64_t next_sdram = 8000;
  SdramPins sdram_pins;

  explicit Bench(const HostModel::Config& config)
      : host(config), session(host, [this](const std::function<bool()>& condition, uint64_t timeout) {
          return run(condition, timeout);
        }) {
    session.attach_sdram(&sdram);
  }

  void step() {
    const uint64_t host_edge = host.next_edge();
    if (next_sdram <= host_edge) {
      now = next_sdram;
      next_sdram += 8000;
      const SdramModel::Bus sampled = sdram.bus(now);
      sdram.clock_edge(now, sdram_pins);
      sdram_pins = driver.tick(sampled);
      return;
    }
    now = host_edge;
    const FifoDevicePins device_before = device.pins();
    const FifoHostPins host_before = host.pins(device_before);
    const bool rising = !host.clock_level();
    host.toggle(now, device_before);
    if (rising) device.rising_edge(host_before);
  }

  bool run(const std::function<bool()>& condition, uint64_t timeout) {
    const uint64_t end = now + timeout;
    while (now < end) {
      if (condition()) return true;
      for (int n = 0; n < 16; n++) step();
    }
    return condition();
  }
};

}  // namespace

// -----------------------------------------------------------------------------
// Link self-test
// -----------------------------------------------------------------------------
int selftest_link(Report& report, uint64_t seed) {
  HostModel::Config config;
  config.seed = seed;
  config.rx_gap = 0.08;
  config.tx_gap = 0.08;
  config.stop_rate = 0.0005;
  Bench bench(config);
  bench.host.activate();
  bench.host.set_link_closed(0, false);
  int failures = 0;

  // SDRAM ready
  bench.run([&] { return bench.driver.ready() && bench.driver.idle(); }, 200000000);

  // Registers
  uint32_t id = 0;
  bench.session.read_register(hostlink::ID, id);
  bench.session.write_registers(hostlink::NX, {16, 12, 8});
  std::vector<uint32_t> shape;
  bench.session.read_registers(hostlink::NX, 3, shape);
  const bool registers_ok = id == hostlink::ID_VALUE && shape == std::vector<uint32_t>({16, 12, 8});
  report.check("link register write and read back", registers_ok, "");
  failures += !registers_ok;

  // Memory with faults planted in one packet of three
  std::mt19937_64 random(seed);
  std::vector<uint32_t> words(6000);
  for (auto& word : words) word = static_cast<uint32_t>(random());
  const uint32_t base = 0x360000 - 1000;
  bench.session.set_fault_rate(0.35);
  bench.session.write_memory(base, words);
  bench.session.set_fault_rate(0.0);
  std::vector<uint32_t> back;
  bench.session.read_memory(base, words.size(), back);
  uint64_t backdoor_mismatch = 0;
  for (size_t n = 0; n < words.size(); n++) backdoor_mismatch += bench.sdram.peek(base + n) != words[n];
  const auto& counters = bench.session.counters();
  uint64_t faults = 0;
  for (int n = 1; n < 7; n++) faults += counters.faults[n];
  char detail[200];
  std::snprintf(detail, sizeof detail,
                "%zu words, %llu faults planted and range-checked, %llu NACKs, %llu resends, %llu clock stops",
                words.size(), (unsigned long long)faults, (unsigned long long)counters.nacks,
                (unsigned long long)counters.resends, (unsigned long long)bench.host.counters().clock_stops);
  const bool memory_ok = back == words && backdoor_mismatch == 0 && faults > 0 && bench.session.errors().empty() &&
                         bench.host.error_count() == 0 && bench.sdram.error_count() == 0;
  report.check("link memory write and read with planted faults", memory_ok, detail);
  for (const auto& line : bench.session.errors()) std::printf("     %s\n", line.c_str());
  for (const auto& line : bench.host.errors()) std::printf("     %s\n", line.c_str());
  for (const auto& line : bench.sdram.errors()) std::printf("     %s\n", line.c_str());
  failures += !memory_ok;

  std::snprintf(detail, sizeof detail, "period %.0f to %.0f ps, %llu rx and %llu tx gap cycles",
                bench.host.counters().period_min_ps, bench.host.counters().period_max_ps,
                (unsigned long long)bench.host.counters().rx_gap_cycles,
                (unsigned long long)bench.host.counters().tx_gap_cycles);
  const bool drift_ok = bench.host.counters().period_max_ps > 10050 && bench.host.counters().period_min_ps < 9950 &&
                        bench.host.counters().period_max_ps <= 10200.5 && bench.host.counters().period_min_ps >= 9799.5;
  report.check("link bridge clock wanders within 2%", drift_ok, detail);
  failures += !drift_ok;

  // The parser must reject a device packet with a bad CRC
  bench.device.plant_bad_crc = true;
  bench.session.set_timeout(20000000);
  uint32_t value = 0;
  const size_t before = bench.host.error_count();
  bench.session.read_register(hostlink::ID, value);
  const bool crc_caught = bench.host.error_count() > before;
  report.check("link host parser flags a device payload CRC error", crc_caught,
               crc_caught ? bench.host.errors().back() : "no error");
  failures += !crc_caught;

  // Those lost answers were counted as resends of the one request
  const auto& last = bench.session.last_request();
  const bool counted = !last.answered && last.attempts == 4 && bench.session.attempts()[4] == 1 &&
                       bench.session.attempts()[0] > 0;
  std::snprintf(detail, sizeof detail, "%d attempts, %llu requests answered at the first attempt", last.attempts,
                (unsigned long long)bench.session.attempts()[0]);
  report.check("link session counts the attempts of each request", counted, detail);
  failures += !counted;

  // Device words on consecutive edges break the port timing
  bench.device.plant_bad_crc = false;
  bench.device.plant_back_to_back = true;
  const size_t errors_before = bench.host.error_count();
  std::vector<uint32_t> values;
  bench.session.read_registers(hostlink::ID, 8, values);
  bool strobe_caught = false;
  for (size_t n = errors_before; n < bench.host.errors().size(); n++)
    strobe_caught = strobe_caught || bench.host.errors()[n].find("consecutive") != std::string::npos;
  report.check("link host flags device words on consecutive edges", strobe_caught,
               strobe_caught ? "device words on two consecutive edges" : "no error");
  failures += !strobe_caught;

  // An acknowledge ahead of the stored data
  bench.device.plant_back_to_back = false;
  bench.device.plant_early_ack = true;
  const size_t session_errors = bench.session.errors().size();
  bench.session.write_memory(0x100000, std::vector<uint32_t>(64, 0x12345678));
  const bool early_caught = bench.session.errors().size() > session_errors &&
                            bench.session.errors().back().find("came before") != std::string::npos;
  report.check("link session flags a WR_ACK ahead of the stored data", early_caught,
               early_caught ? bench.session.errors().back() : "no error");
  failures += !early_caught;
  return failures;
}

// -----------------------------------------------------------------------------
// Copy-out row headers and order
// -----------------------------------------------------------------------------
int selftest_copy(Report& report) {
  HostModel host(HostModel::Config{});
  HostSession session(host, [](const std::function<bool()>&, uint64_t) { return false; });
  auto row = [&](uint32_t tile, uint32_t k, uint32_t j, uint32_t i, uint32_t extra) {
    Packet packet;
    packet.opcode = hostlink::COPY;
    packet.info = 1u << 24 | tile;
    packet.payload = {extra | k << 22 | j << 11 | i, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10};
    packet.length = packet.payload.size();
    host.received().push_back(packet);
    session.poll();
    return session.errors().empty() ? std::string() : session.errors().back();
  };
  int failures = 0;

  // Largest fields of a legal shape
  std::string error = row(18, 253, 2045, 1042, 0);
  const CopyRow& last = session.copy_rows().back();
  const bool placed = error.empty() && last.k == 253 && last.j == 2045 && last.i == 1042 && last.cells == 2 &&
                      last.tile == 18 && session.copies().count(HostSession::cell_key(1, 1043, 2045, 253));
  const std::string decoded = "k " + std::to_string(last.k) + ", j " + std::to_string(last.j) + ", i " +
                              std::to_string(last.i);
  report.check("copy header k 29:22, j 21:11, i 10:0", placed, error.empty() ? decoded : error);
  failures += !placed;

  error = row(18, 253, 2046, 1042, 1u << 30);
  const bool reserved = error.find("bits 31:30") != std::string::npos;
  report.check("copy header with bit 30 set is flagged", reserved, reserved ? error : "no error");
  failures += !reserved;

  const size_t before = session.errors().size();
  error = row(18, 253, 2040, 1042, 0);
  const bool backwards = session.errors().size() > before && error.find("came after") != std::string::npos;
  report.check("copy row out of order is flagged", backwards, backwards ? error : "no error");
  failures += !backwards;

  session.allow_repeat();
  const size_t repeat_before = session.errors().size();
  row(3, 2, 2, 100, 0);
  const bool repeat = session.errors().size() == repeat_before;
  report.check("copy rows again from an earlier tile after a resume", repeat,
               repeat ? "" : session.errors().back());
  failures += !repeat;
  return failures;
}

// -----------------------------------------------------------------------------
// Flush runs after a reopen
// -----------------------------------------------------------------------------
namespace {

// Device words driven straight onto the pins, one every second edge
class WordFeed {
public:
  WordFeed() : host_(config()) {
    host_.activate();
    edge(FifoDevicePins{});
    host_.set_link_closed(now_, false);
  }

  static HostModel::Config config() {
    HostModel::Config config;
    config.rx_gap = config.tx_gap = 0;
    config.wander = 0;
    return config;
  }

  void word(uint32_t value) {
    FifoDevicePins pins;
    pins.wr_n = false;
    pins.data = value;
    pins.be = 0xF;
    pins.data_oe = true;
    edge(pins);
    pins.wr_n = true;
    edge(pins);
  }
  void words(const std::vector<uint32_t>& values, size_t count) {
    for (size_t n = 0; n < count && n < values.size(); n++) word(values[n]);
  }
  void fillers(size_t count) {
    for (size_t n = 0; n < count; n++) word(hostlink::FILLER);
  }
  void close_and_reopen() {
    host_.set_link_closed(now_, true);
    edge(FifoDevicePins{});
    host_.set_link_closed(now_, false);
  }

  HostModel& host() { return host_; }
  std::string error_with(const std::string& text) const {
    for (const auto& line : host_.errors())
      if (line.find(text) != std::string::npos) return line;
    return "";
  }

private:
  // One full clock period with the device's pins held
  void edge(const FifoDevicePins& pins) {
    now_ = host_.next_edge();
    host_.toggle(now_, pins);
    now_ = host_.next_edge();
    host_.toggle(now_, pins);
  }

  HostModel host_;
  uint64_t now_ = 0;
};

std::vector<uint32_t> device_frame(uint8_t type, uint8_t tag, uint32_t info, size_t length) {
  std::vector<uint32_t> payload(length);
  for (size_t n = 0; n < length; n++) payload[n] = 0x1000 + uint32_t(n);
  std::mt19937_64 unused;
  return hostlink::frame(type, tag, info, length, payload, hostlink::Fault::NONE, unused);
}

}  // namespace

int selftest_flush(Report& report) {
  int failures = 0;
  const auto cut = device_frame(hostlink::MEM_DATA, 7, 0x1000, hostlink::MAX_LENGTH);
  const auto answer = device_frame(hostlink::REG_DATA, 8, 0x03, 1);
  auto check = [&](const std::string& name, bool pass, const std::string& detail) {
    report.check(name, pass, detail);
    failures += !pass;
  };

  // A MEM_DATA cut 300 words in, 1,030 fillers, then an answer
  {
    WordFeed feed;
    feed.words(cut, 300);
    feed.close_and_reopen();
    feed.fillers(hostlink::FLUSH_WORDS);
    feed.words(answer, answer.size());
    const FlushRun& run = feed.host().flush_runs().back();
    const bool pass = feed.host().errors().empty() && feed.host().received().size() == 1 &&
                      feed.host().received().front().opcode == hostlink::REG_DATA && run.inside &&
                      run.words == hostlink::FLUSH_WORDS && run.first_opcode == hostlink::REG_DATA &&
                      feed.host().cut_packets() == 1;
    check("flush run of 1,030 ends a cut packet and the answer follows", pass,
          pass ? "cut packet dropped at its payload CRC" : feed.host().errors().empty() ? "answer lost"
                                                                                        : feed.host().errors()[0]);
  }

  // The rule of release 1.1: a sync word right after the reopen
  {
    WordFeed feed;
    feed.words(cut, 300);
    feed.close_and_reopen();
    feed.words(answer, answer.size());
    const std::string error = feed.error_with("flush run of 0 words");
    check("sync word straight after a reopen is flagged", !error.empty() && feed.host().received().empty(),
          error.empty() ? "no error" : error);
  }

  // One word short, and one word that is not filler
  {
    WordFeed feed;
    feed.words(cut, 4);
    feed.close_and_reopen();
    feed.fillers(hostlink::FLUSH_WORDS - 1);
    feed.words(answer, answer.size());
    const std::string error = feed.error_with("flush run of 1029 words");
    check("flush run of 1,029 words is flagged", !error.empty(), error.empty() ? "no error" : error);
  }
  {
    WordFeed feed;
    feed.close_and_reopen();
    feed.fillers(500);
    feed.word(0x00000100);
    feed.fillers(hostlink::FLUSH_WORDS);
    feed.words(answer, answer.size());
    const std::string error = feed.error_with("not filler");
    check("word other than the filler in a flush run is flagged", !error.empty(), error.empty() ? "no error" : error);
  }

  // A close during the run starts it again, and a count carried over from
  // before the close is too short
  {
    WordFeed feed;
    feed.words(cut, 100);
    feed.close_and_reopen();
    feed.fillers(600);
    feed.close_and_reopen();
    feed.fillers(hostlink::FLUSH_WORDS);
    feed.words(answer, answer.size());
    const auto& runs = feed.host().flush_runs();
    const bool pass = feed.host().errors().empty() && runs.size() >= 2 && runs[runs.size() - 2].restarted &&
                      runs.back().words == hostlink::FLUSH_WORDS && feed.host().received().size() == 1;
    check("close during a flush run, then a whole run", pass,
          pass ? "" : feed.host().errors().empty() ? "answer lost" : feed.host().errors()[0]);
  }
  {
    WordFeed feed;
    feed.words(cut, 100);
    feed.close_and_reopen();
    feed.fillers(600);
    feed.close_and_reopen();
    feed.fillers(hostlink::FLUSH_WORDS - 600);
    feed.words(answer, answer.size());
    const std::string error = feed.error_with("flush run of 430 words");
    check("run not started again after a close is flagged", !error.empty(), error.empty() ? "no error" : error);
  }

  // A packet that goes on after a close must not be accepted
  {
    WordFeed feed;
    const auto whole = device_frame(hostlink::MEM_DATA, 9, 0x2000, 16);
    feed.words(whole, 10);
    feed.close_and_reopen();
    feed.words(std::vector<uint32_t>(whole.begin() + 10, whole.end()), whole.size());
    const std::string error = feed.error_with("cut by a close was accepted");
    check("packet completed across a close is flagged", !error.empty(), error.empty() ? "no error" : error);
  }

  // Power-up is no reopen, so a short run is allowed before the first opening
  {
    HostModel host(WordFeed::config());
    host.activate();
    host.set_link_closed(0, false);
    const bool pass = host.flush_runs().size() == 1 && host.flush_runs()[0].minimum == 0;
    check("no minimum run before the first opening", pass, "");
  }

  // The directed stall holds txe_n from the word named
  {
    WordFeed feed;
    feed.host().stall_inside(hostlink::MEM_DATA, 20);
    feed.words(cut, 19);
    const bool before = feed.host().holding_tx();
    feed.word(cut[19]);
    const bool pass = !before && feed.host().holding_tx() && feed.host().packet_words() == 20;
    check("stall inside a MEM_DATA at its 20th word", pass, "");
  }
  return failures;
}
