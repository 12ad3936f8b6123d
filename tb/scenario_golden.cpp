// -----------------------------------------------------------------------------
// scenario_golden.cpp
// Memory requests refused by the golden image
// -----------------------------------------------------------------------------
#ifdef TB_GOLDEN

#include "top_bench.h"

namespace {

// =============================================================================
// Requests
// =============================================================================
constexpr uint64_t ANSWER_LIMIT = 500 * US;
constexpr uint32_t ADDRESS      = 0x100;
constexpr uint32_t WORDS        = 4;
constexpr uint32_t NACK_ABSENT  = 3;

// The MEM_WR payload is itself a whole REG_RD frame under a tag that no
// request uses. A parser that hunted through the payload instead of
// skipping it would answer that frame.
constexpr uint8_t EMBEDDED_TAG = 0xF0;

bool answered(Bench& bench, uint8_t tag, const std::string& what, uint64_t sent, Packet& packet) {
  const bool seen = bench.session_.collect(tag, packet);
  const double after = (bench.now_ - sent) / 1e6;
  bench.note("%s %s after %.3f us", what.c_str(), seen ? "answered" : "not answered", after);
  if (!seen || bench.now_ - sent > ANSWER_LIMIT) {
    bench.fail(what + " not answered within 500 us in the golden image");
    return false;
  }
  return true;
}

// One memory request with a REG_RD of ID queued behind it, and the answers
// seen as text for the result line
std::string refused_with_read(Bench& bench, uint8_t opcode, const std::vector<uint32_t>& payload) {
  const std::string name = opcode == hostlink::MEM_WR ? "MEM_WR" : "MEM_RD";
  const uint64_t sent = bench.now_;
  const uint8_t memory = bench.session_.post(opcode, ADDRESS, WORDS, payload);
  const uint8_t read = bench.session_.post(hostlink::REG_RD, hostlink::ID, 1);

  std::string seen = name + " of 4 words at 0x100 ";
  Packet answer, value;
  if (answered(bench, memory, name + " of 4 words at 0x100", sent, answer)) {
    char text[48];
    std::snprintf(text, sizeof text, "type 0x%02x info %u", answer.opcode, answer.info);
    const bool refused = answer.opcode == hostlink::WR_NACK && answer.info == NACK_ABSENT;
    seen += refused ? "WR_NACK 3" : text;
    if (!refused) bench.fail(name + " in the golden image answered by " + text + ", not WR_NACK 3");
  } else {
    seen += "not answered within 500 us";
  }
  const bool read_seen = answered(bench, read, "REG_RD of ID behind the " + name, sent, value);
  const bool read_right = read_seen && value.opcode == hostlink::REG_DATA && value.payload.size() == 1 &&
                          value.payload[0] == hostlink::ID_VALUE;
  if (read_seen && !read_right) bench.fail("REG_RD of ID behind the " + name + " read wrong");
  return seen + (read_right ? ", ID behind it read" : ", ID behind it not read");
}

void run_golden_memory(Bench& bench) {
  if (!bench.link_up()) return;
  bench.session_.write_register(0x2B, 1);

  bench.session_.set_memory_present(false);
  bench.session_.set_timeout(ANSWER_LIMIT);
  const std::vector<uint32_t> embedded =
      hostlink::frame(hostlink::REG_RD, EMBEDDED_TAG, hostlink::ID, 1, {}, hostlink::Fault::NONE, bench.host_.random());
  const std::string write = refused_with_read(bench, hostlink::MEM_WR, embedded);
  const std::string read = refused_with_read(bench, hostlink::MEM_RD, {});
  bench.session_.set_timeout(400 * US);
  bench.results_.push_back("golden memory: " + write + "; " + read);
  bench.final_checks();
}

const ScenarioEntry golden_memory_entry("golden-memory", run_golden_memory);

}  // namespace

#endif
