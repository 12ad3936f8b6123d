// -----------------------------------------------------------------------------
// sweep.cpp
// Full-mesh and tile-order sweeps over the generated kernel
// -----------------------------------------------------------------------------
#include <algorithm>
#include <cstring>
#include <stdexcept>
#include <string>

#include "kernel.h"
#include "model.h"

namespace euler {

// =============================================================================
// Operand binding by input name
// =============================================================================

namespace {

enum class Source { CELL, Q0, LEVEL, COLUMN, RK, FLUX_MINUS };

struct Binding {
  Source source;
  int    dx = 0, dy = 0, dz = 0;
  int    var = 0;
  int    field = 0;  // record word, rk index or axis
};

int var_index(const std::string& name) {
  for (int v = 0; v < VARS; v++)
    if (name == VAR_NAMES[v]) return v;
  throw std::runtime_error("kernel input with unknown variable: " + name);
}

int offset_value(const std::string& text) {
  if (text == "m1") return -1;
  if (text == "0") return 0;
  if (text == "p1") return 1;
  if (text == "p2") return 2;
  throw std::runtime_error("kernel input with unknown offset: " + text);
}

Binding bind(const std::string& name) {
  Binding b;
  if (name.rfind("q_x", 0) == 0) {
    // q_x{dx}_y{dy}_z{dz}_{var}
    const size_t y = name.find("_y"), z = name.find("_z"), v = name.rfind('_');
    b.source = Source::CELL;
    b.dx  = offset_value(name.substr(3, y - 3));
    b.dy  = offset_value(name.substr(y + 2, z - y - 2));
    b.dz  = offset_value(name.substr(z + 2, v - z - 2));
    b.var = var_index(name.substr(v + 1));
    return b;
  }
  if (name.rfind("q0_", 0) == 0) {
    b.source = Source::Q0;
    b.var = var_index(name.substr(3));
    return b;
  }
  if (name.rfind("flux_m", 0) == 0) {
    b.source = Source::FLUX_MINUS;
    b.field = name[6] - 'x';
    b.var = var_index(name.substr(8));
    return b;
  }
  for (int n = 0; n < LEVEL_TERMS; n++)
    if (name == LEVEL_NAMES[n]) return {Source::LEVEL, 0, 0, 0, 0, n};
  for (int n = 0; n < COLUMN_TERMS; n++)
    if (name == COLUMN_NAMES[n]) return {Source::COLUMN, 0, 0, 0, 0, n};
  if (name == "rk_a") return {Source::RK, 0, 0, 0, 0, 0};
  if (name == "rk_b") return {Source::RK, 0, 0, 0, 0, 1};
  if (name == "rk_c") return {Source::RK, 0, 0, 0, 0, 2};
  throw std::runtime_error("kernel input not bound: " + name);
}

const std::vector<Binding>& bindings() {
  static const std::vector<Binding> table = [] {
    std::vector<Binding> list;
    for (int n = 0; n < EULER_INPUTS; n++) list.push_back(bind(euler_input_names[n]));
    // Output order px, py, pz, qn by five variables is assumed below
    const char* prefix[4] = {"flux_px_", "flux_py_", "flux_pz_", "qn_"};
    for (int n = 0; n < EULER_OUTPUTS; n++)
      if (std::string(euler_output_names[n]) !=
          std::string(prefix[n / VARS]) + VAR_NAMES[n % VARS])
        throw std::runtime_error("kernel output order changed");
    return list;
  }();
  return table;
}

constexpr int OUT_FLUX = 0;
constexpr int OUT_STATE = 3 * VARS;

}  // namespace

void evaluate_at(const Grid& grid, const State& in, const State& q0, const Rk& rk,
                 int i, int j, int k, const word flux_minus[3][VARS], word* out,
                 unsigned& face_flags, unsigned& cell_flags, word* probe) {
  const std::vector<Binding>& table = bindings();
  const LevelRecord& level = grid.level(k);
  const ColumnRecord& column = grid.column(i, j);
  const word rk_words[3] = {rk.a, rk.b, rk.c};

  word operands[EULER_INPUTS];
  for (int n = 0; n < EULER_INPUTS; n++) {
    const Binding& b = table[n];
    switch (b.source) {
      case Source::CELL:
        operands[n] = in.cell(i + b.dx, j + b.dy, k + b.dz)[b.var];
        break;
      case Source::Q0:
        operands[n] = q0.cell(i, j, k)[b.var];
        break;
      case Source::LEVEL:
        operands[n] = level[b.field];
        break;
      case Source::COLUMN:
        operands[n] = column[b.field];
        break;
      case Source::RK:
        operands[n] = rk_words[b.field];
        break;
      case Source::FLUX_MINUS:
        operands[n] = flux_minus[b.field][b.var];
        break;
    }
  }
  euler_evaluate_probed(operands, out, face_flags, cell_flags, probe);
}

// =============================================================================
// Full mesh
// =============================================================================

Flags sweep_full(const Grid& grid, const State& in, const State& q0, const Rk& rk, State& out,
                 std::vector<word>* divergence) {
  const Shape& s = grid.shape;
  Flags flags;
  std::vector<word> flux[3];
  for (auto& field : flux) field.assign(size_t(s.cells()) * VARS, 0);
  if (divergence) divergence->assign(size_t(s.cells()) * VARS, 0);

  for (int k = 1; k <= s.nz - 3; k++)
    for (int j = 1; j <= s.ny - 3; j++)
      for (int i = 1; i <= s.nx - 3; i++) {
        const long cell = s.index(i, j, k);
        const long before[3] = {s.index(i - 1, j, k), s.index(i, j - 1, k), s.index(i, j, k - 1)};
        word minus[3][VARS];
        for (int axis = 0; axis < 3; axis++)
          std::memcpy(minus[axis], &flux[axis][size_t(before[axis]) * VARS], sizeof(minus[axis]));

        word result[EULER_OUTPUTS];
        word probe[EULER_PROBES];
        unsigned cell_flags = 0;
        evaluate_at(grid, in, q0, rk, i, j, k, minus, result, flags.face, cell_flags, probe);

        for (int axis = 0; axis < 3; axis++)
          std::memcpy(&flux[axis][size_t(cell) * VARS], &result[OUT_FLUX + axis * VARS],
                      VARS * sizeof(word));
        if (s.interior(i, j, k)) {
          flags.cell |= cell_flags;
          std::memcpy(out.cell(i, j, k), &result[OUT_STATE], VARS * sizeof(word));
          if (divergence)
            std::memcpy(&(*divergence)[size_t(cell) * VARS], probe, VARS * sizeof(word));
        }
      }
  return flags;
}

// =============================================================================
// Tile order
// =============================================================================

std::vector<Tile> tiles(const Shape& shape, const TileShape& tile) {
  if (tile.cols % 2 || tile.cols < 6 || tile.rows < 5)
    throw std::runtime_error("tile must be an even width of 6 or more and 5 rows or more");

  // Tile counts
  const int interior_cols = shape.nx - 4;
  const int interior_rows = shape.ny - 4;
  const int across = (interior_cols + tile.cols - 5) / (tile.cols - 4);
  const int down   = (interior_rows + tile.rows - 5) / (tile.rows - 4);

  // Balanced widths and heights
  const int pairs = interior_cols / 2;
  const int pair_quotient = pairs / across, pair_remainder = pairs % across;
  const int row_quotient = interior_rows / down, row_remainder = interior_rows % down;

  std::vector<Tile> list;
  for (int ty = 0; ty < down; ty++)
    for (int tx = 0; tx < across; tx++) {
      Tile t;
      t.index = ty * across + tx;
      t.x0    = 2 * (tx * pair_quotient + std::min(tx, pair_remainder));
      t.y0    = ty * row_quotient + std::min(ty, row_remainder);
      t.cols  = 2 * (pair_quotient + (tx < pair_remainder ? 1 : 0)) + 4;
      t.rows  = row_quotient + (ty < row_remainder ? 1 : 0) + 4;
      list.push_back(t);
    }
  return list;
}

Flags sweep_tiles(const Grid& grid, const State& in, const State& q0, const Rk& rk, State& out,
                  const TileShape& shape) {
  const Shape& s = grid.shape;
  Flags flags;

  // Carried fluxes keep whatever the last issued evaluation left, as the hardware does
  word carry_x[VARS] = {};
  std::vector<word> row_delay(size_t(shape.cols) * VARS, 0);
  std::vector<word> plane_delay(size_t(shape.cols) * shape.rows * VARS, 0);

  tile_order(s, shape, [&](const Position& p) {
    word* minus_y = &row_delay[size_t(p.i) * VARS];
    word* minus_z = &plane_delay[(size_t(p.j) * shape.cols + p.i) * VARS];
    word minus[3][VARS];
    std::memcpy(minus[0], carry_x, sizeof(carry_x));
    std::memcpy(minus[1], minus_y, sizeof(carry_x));
    std::memcpy(minus[2], minus_z, sizeof(carry_x));

    const int i = p.tile->x0 + p.i, j = p.tile->y0 + p.j;
    word result[EULER_OUTPUTS];
    unsigned cell_flags = 0;
    evaluate_at(grid, in, q0, rk, i, j, p.k, minus, result, flags.face, cell_flags);

    std::memcpy(carry_x, &result[OUT_FLUX], sizeof(carry_x));
    std::memcpy(minus_y, &result[OUT_FLUX + VARS], sizeof(carry_x));
    std::memcpy(minus_z, &result[OUT_FLUX + 2 * VARS], sizeof(carry_x));
    if (p.interior) {
      flags.cell |= cell_flags;
      std::memcpy(out.cell(i, j, p.k), &result[OUT_STATE], sizeof(carry_x));
    }
  });
  return flags;
}

}  // namespace euler
