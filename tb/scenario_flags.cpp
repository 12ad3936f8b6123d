// -----------------------------------------------------------------------------
// scenario_flags.cpp
// CLEAR_FLAGS after a sweep that raised flags
// -----------------------------------------------------------------------------
// The golden image has no engine, so no sweep can raise a flag there
#ifndef TB_GOLDEN

#include "top_bench.h"

namespace {

// =============================================================================
// Input and sweep
// =============================================================================
// Cell (5, 4, 3) of the 10 x 9 x 7 input gets rho' = -lev_rho, so its total
// density is exactly zero and the sweep raises invalid and divzero.
constexpr int      CELL_I = 5, CELL_J = 4, CELL_K = 3;
constexpr uint32_t LEVEL_WORDS    = 16;
constexpr uint32_t FP26_SIGN      = 1u << 25;
constexpr uint32_t FP26_ONE       = 0x0FE0000;
constexpr uint32_t BUF_SEL_ROLES  = 0x24;
constexpr uint32_t SEQUENCE       = 0x55;
constexpr uint32_t EXPECTED_FLAGS = 0x5;

bool zero_density_input(Bench& bench) {
  CaseData& data = bench.case_;
  if (data.nx != 10 || data.ny != 9 || data.nz != 7) {
    bench.fail("clear-flags needs a 10 x 9 x 7 case");
    return false;
  }
  const uint32_t lev_rho = data.levels[LEVEL_WORDS * CELL_K] & 0x3FFFFFF;
  if (lev_rho == 0 || (lev_rho & FP26_SIGN)) {
    bench.fail("level record " + std::to_string(CELL_K) + " holds no positive lev_rho");
    return false;
  }
  uint32_t* pair = &data.initial[data.pair_offset(CELL_I, CELL_J, CELL_K)];
  auto cell = CaseData::cell(pair, CELL_I & 1);
  cell[0] = lev_rho | FP26_SIGN;
  CaseData::set_cell(pair, CELL_I & 1, cell);
  bench.note("cell (%d,%d,%d) rho' 0x%07x against lev_rho 0x%07x", CELL_I, CELL_J, CELL_K, cell[0], lev_rho);
  return true;
}

bool sweep_to_done(Bench& bench) {
  const std::vector<uint32_t> parameters = {10, 9, 7, BUF_SEL_ROLES, 0, FP26_ONE, 0, SEQUENCE};
  if (!bench.session_.write_registers(hostlink::NX, parameters)) return false;
  if (!bench.session_.write_register(hostlink::CTRL, hostlink::START)) return false;
  uint32_t status = bench.read_reg(hostlink::STATUS);
  if (status & hostlink::REFUSED) {
    bench.fail("START refused, STATUS " + hex(status));
    return false;
  }

  // A START while BUSY is refused and sets REFUSED, with the sweep undisturbed
  bench.session_.write_register(hostlink::CTRL, hostlink::START);
  status = bench.read_reg(hostlink::STATUS);
  if (!(status & hostlink::BUSY)) {
    bench.fail("sweep ended before the second START, STATUS " + hex(status));
    return false;
  }
  if (!(status & hostlink::REFUSED)) bench.fail("START while BUSY left REFUSED clear");

  for (int polls = 0; polls < 1000 && !(status & hostlink::DONE); polls++) {
    bench.wait_time(5 * US);
    status = bench.read_reg(hostlink::STATUS);
  }
  if (!(status & hostlink::DONE)) {
    bench.fail("sweep not DONE within 5 ms, STATUS " + hex(status));
    return false;
  }
  bench.note("sweep DONE, STATUS %s", hex(status).c_str());
  return true;
}

// =============================================================================
// Clears
// =============================================================================
// The FP_FLAGS read is queued right behind the CTRL write, so it is taken
// in the first register access after the clear.
uint32_t clear_and_read(Bench& bench, const char* which) {
  Packet acknowledge, value;
  const uint8_t clear = bench.session_.post(hostlink::REG_WR, hostlink::CTRL, 1, {hostlink::CLEAR_FLAGS});
  const uint8_t read = bench.session_.post(hostlink::REG_RD, hostlink::FP_FLAGS, 1);
  if (!bench.session_.collect(clear, acknowledge) || acknowledge.opcode != hostlink::WR_ACK)
    bench.fail(std::string(which) + " CLEAR_FLAGS not answered by WR_ACK");
  if (!bench.session_.collect(read, value) || value.payload.size() != 1) {
    bench.fail(std::string("FP_FLAGS read behind the ") + which + " CLEAR_FLAGS not answered");
    return 0xFFFFFFFF;
  }
  return value.payload[0];
}

uint32_t expect_clear(Bench& bench, uint32_t flags, const std::string& when) {
  bench.note("FP_FLAGS %s: %s", when.c_str(), hex(flags).c_str());
  if (flags != 0) bench.fail("FP_FLAGS reads " + hex(flags) + " " + when + ", expected 0");
  return flags;
}

void run_clear_flags(Bench& bench) {
  bench.options_.fault_rate = 0;
  if (!bench.wait_ready() || !zero_density_input(bench) || !bench.load()) return;
  if (!sweep_to_done(bench)) return;

  // The sweep raised flags, and a bad header steps LINK_ERR
  const uint32_t raised = bench.read_reg(hostlink::FP_FLAGS);
  bench.note("FP_FLAGS after the sweep: %s", hex(raised).c_str());
  if (raised == 0) {
    bench.fail("the zero-density sweep raised no flag");
    return;
  }
  if (raised != EXPECTED_FLAGS)
    bench.fail("FP_FLAGS reads " + hex(raised) + " after the sweep, expected " + hex(EXPECTED_FLAGS));
  const std::vector<uint32_t> words = {1, 2, 3, 4};
  bench.session_.inject(hostlink::Fault::HEADER_CRC, 0xB55000, words);
  uint32_t status = bench.read_reg(hostlink::STATUS);
  uint32_t link_errors = bench.read_reg(hostlink::LINK_ERR);
  bench.note("before CLEAR_FLAGS: STATUS %s, LINK_ERR %s", hex(status).c_str(), hex(link_errors).c_str());
  if (!(status & hostlink::REFUSED) || link_errors == 0) bench.fail("REFUSED or LINK_ERR clear before CLEAR_FLAGS");

  // First clear, read at once and 50 us later
  const uint32_t first = expect_clear(bench, clear_and_read(bench, "first"), "right behind CLEAR_FLAGS");
  status = bench.read_reg(hostlink::STATUS);
  link_errors = bench.read_reg(hostlink::LINK_ERR);
  bench.note("after CLEAR_FLAGS: STATUS %s, LINK_ERR %s", hex(status).c_str(), hex(link_errors).c_str());
  if (status & hostlink::REFUSED) bench.fail("REFUSED set after CLEAR_FLAGS, STATUS " + hex(status));
  if (link_errors != 0) bench.fail("LINK_ERR reads " + hex(link_errors) + " after CLEAR_FLAGS, expected 0");
  if ((status & 7) != hostlink::DONE) bench.fail("STATUS " + hex(status) + " after CLEAR_FLAGS, DONE not kept");
  bench.wait_time(50 * US);
  const uint32_t later = expect_clear(bench, bench.read_reg(hostlink::FP_FLAGS), "50 us after CLEAR_FLAGS");

  // Second clear
  const uint32_t second = expect_clear(bench, clear_and_read(bench, "second"), "right behind a second CLEAR_FLAGS");

  bench.results_.push_back("clear flags: FP_FLAGS " + hex(raised) + " after the sweep, " + hex(first) +
                           " right behind CLEAR_FLAGS, " + hex(later) + " 50 us later, " + hex(second) +
                           " behind a second CLEAR_FLAGS");
  bench.final_checks();
}

const ScenarioEntry clear_flags_entry("clear-flags", run_clear_flags);

}  // namespace

#endif
