// -----------------------------------------------------------------------------
// model.h
// Bit-exact model of the Euler stencil subsystem
// -----------------------------------------------------------------------------
#pragma once

#include <array>
#include <cstdint>
#include <string>
#include <vector>

#include "fp26.h"

namespace euler {

using fp26::word;

// =============================================================================
// Variables and records
// =============================================================================

constexpr int VARS = 5;
enum Var { RHO, MU, MV, MW, TH };
extern const char* const VAR_NAMES[VARS];

constexpr int LEVEL_WORDS  = 16;
constexpr int COLUMN_WORDS = 8;

// SDRAM regions of the coordinate records
constexpr uint32_t LEVEL_BASE  = 0xA20000;
constexpr uint32_t COLUMN_BASE = 0xA21000;

enum LevelTerm {
  LEV_RHO, LEV_RT, LEV_RRT, LEV_PB, LEV_RDZ,
  ZF_RHO, ZF_RT, ZF_RRT, ZF_PB,
  ZF_WL0, ZF_WL1, ZF_WL2, ZF_WR0, ZF_WR1, ZF_WR2,
  LEVEL_TERMS
};
enum ColumnTerm { COL_SX, COL_SY, COL_AX, COL_AY, COL_CX, COL_CY, COLUMN_TERMS };

extern const char* const LEVEL_NAMES[LEVEL_TERMS];
extern const char* const COLUMN_NAMES[COLUMN_TERMS];

using LevelRecord  = std::array<word, LEVEL_WORDS>;
using ColumnRecord = std::array<word, COLUMN_WORDS>;

// =============================================================================
// Domain, grid and state
// =============================================================================

struct Shape {
  int nx = 0;
  int ny = 0;
  int nz = 0;

  long cells() const { return long(nx) * ny * nz; }
  long index(int i, int j, int k) const { return (long(k) * ny + j) * nx + i; }
  bool interior(int i, int j, int k) const {
    return i >= 2 && i <= nx - 3 && j >= 2 && j <= ny - 3 && k >= 2 && k <= nz - 3;
  }
  long interior_cells() const { return long(nx - 4) * (ny - 4) * (nz - 4); }
};

// Limits of the NX, NY and NZ registers
std::string shape_error(const Shape& shape);

enum class MapKind { FLAT, PERIODIC, GRADIENT };

// Analytic description from which every record is derived, also outside the domain
struct GridSpec {
  Shape   shape;
  double  dx          = 3000.0;
  double  dy          = 3000.0;
  double  dz_bottom   = 100.0;
  double  dz_growth   = 1.03;
  MapKind map         = MapKind::PERIODIC;
  double  map_slope_x = 1e-4;   // change of m per cell
  double  map_slope_y = 0.5e-4;
  bool    periodic_x  = true;
  bool    periodic_y  = true;
};

struct Grid {
  Shape shape;
  std::vector<LevelRecord>  levels;   // nz records
  std::vector<ColumnRecord> columns;  // nx * ny records, column (i, j) at j * nx + i
  std::vector<double> volume;         // cell volume by column and level, for budgets
  const LevelRecord& level(int k) const { return levels[k]; }
  const ColumnRecord& column(int i, int j) const { return columns[long(j) * shape.nx + i]; }
};

// Records of cells offset..offset+shape-1 along each axis; offset -2 gives the padded grid
Grid build_grid(const GridSpec& spec, int offset = 0);

// Base state and map factor, exposed for case setup
struct BaseState {
  double rho;
  double rt;
  double pb;
  double theta;
};
BaseState base_state(double height);
double level_center(const GridSpec& spec, int k);
double map_factor(const GridSpec& spec, double x, double y);

struct State {
  Shape shape;
  std::vector<word> q;  // VARS words per cell, cell number as in the SDRAM layout

  State() = default;
  explicit State(const Shape& s) : shape(s), q(size_t(s.cells()) * VARS, 0) {}
  word* cell(int i, int j, int k) { return &q[size_t(shape.index(i, j, k)) * VARS]; }
  const word* cell(int i, int j, int k) const { return &q[size_t(shape.index(i, j, k)) * VARS]; }
};

// =============================================================================
// Sweeps
// =============================================================================

struct Rk {
  word a;
  word b;
  word c;
};
Rk rk_sweep(int sweep, double dt);  // sweep 1 or 2 of the SSP step

struct TileShape {
  int cols = 62;
  int rows = 32;
};

struct Tile {
  int index;
  int x0, y0;     // first cell, halo included
  int cols, rows; // width and height, halo included
};
std::vector<Tile> tiles(const Shape& shape, const TileShape& tile = {});

// Evaluation positions in hardware order: tile, then plane, row and position
struct Position {
  const Tile* tile;
  int i, j, k;   // within the tile, k global
  bool interior;
};

template <typename Visit>
void tile_order(const Shape& shape, const TileShape& tile_shape, Visit visit) {
  for (const Tile& tile : tiles(shape, tile_shape))
    for (int k = 1; k <= shape.nz - 3; k++)
      for (int j = 1; j <= tile.rows - 3; j++)
        for (int i = 1; i <= tile.cols - 3; i++)
          visit(Position{&tile, i, j, k, i >= 2 && j >= 2 && k >= 2});
}

struct Flags {
  unsigned face = 0;
  unsigned cell = 0;
  unsigned all() const { return face | cell; }
};

// Full mesh in (k, j, i) order with whole flux fields; divergence gets five words per cell
Flags sweep_full(const Grid& grid, const State& in, const State& q0, const Rk& rk, State& out,
                 std::vector<word>* divergence = nullptr);

// Hardware order: tile by tile, carried -x, row-delayed -y and plane-delayed -z fluxes
Flags sweep_tiles(const Grid& grid, const State& in, const State& q0, const Rk& rk, State& out,
                  const TileShape& tile = {});

// One evaluation with explicit carried fluxes, for the host's shell and for tests
void evaluate_at(const Grid& grid, const State& in, const State& q0, const Rk& rk,
                 int i, int j, int k, const word flux_minus[3][VARS], word* out,
                 unsigned& face_flags, unsigned& cell_flags, word* probe = nullptr);

// =============================================================================
// Double-precision reference
// =============================================================================

// Flux divergence of every interior cell, five values per cell (zero elsewhere)
std::vector<double> reference_divergence(const Grid& grid, const State& state);

struct DivergenceError {
  double variable[VARS];  // relative L2 error per variable, negative when the reference is zero
  double absolute[VARS];  // L2 of the difference
  double overall;         // largest relative error, negative when every reference is zero
};
DivergenceError divergence_error(const Grid& grid, const State& state);
std::string format_error(const DivergenceError& error);

// =============================================================================
// Host shell
// =============================================================================

// The host updates the shell by running the model's evaluation over a grid padded by two cells,
// filled by periodic wrap or by a mirror wall (normal momentum negated)
struct Host {
  GridSpec spec;
  Grid     grid;
  Grid     padded;

  explicit Host(const GridSpec& spec);
  State pad(const State& state) const;
  // Writes the shell cells of out; returns the host's own result for every cell
  State shell_update(const State& in, const State& q0, const Rk& rk, State& out) const;
};

struct StepReport {
  Flags flags;
  bool  interface_match = true;  // host and device agree on every interior cell
};
StepReport run_step(const Host& host, State& state, double dt, bool device_order, bool check);

// =============================================================================
// Cases
// =============================================================================

struct Setup {
  std::string kind;
  GridSpec    spec;
  State       state;
  double      dt = 0.1;
};

// Kinds: rest, bubble, random, uniform, box, pprime, flags
Setup make_setup(const std::string& kind, const Shape& shape, uint64_t seed);
extern const char* const CASE_KINDS[];

// =============================================================================
// SDRAM images
// =============================================================================

std::vector<uint32_t> state_image(const State& state);
State state_from_image(const Shape& shape, const std::vector<uint32_t>& image);
std::vector<uint32_t> column_image(const Grid& grid);
std::vector<uint32_t> level_image(const Grid& grid);
void write_hex(const std::string& path, const std::vector<uint32_t>& words);
std::vector<uint32_t> read_hex(const std::string& path);

}  // namespace euler
