// -----------------------------------------------------------------------------
// case_data.h
// Model case folder: shape, images, sweeps and expected states
// -----------------------------------------------------------------------------
#pragma once

#include <array>
#include <cstdint>
#include <string>
#include <vector>

struct CaseSweep {
  int      number = 0;
  uint32_t rk_a = 0, rk_b = 0, rk_c = 0;
  uint32_t buf_sel = 0;
  int      input = 0, start_of_step = 0, output = 0;
  uint32_t fp_flags = 0, fp_flags_sticky = 0;
  std::vector<uint32_t> result;
};

struct CaseData {
  std::string name;
  int nx = 0, ny = 0, nz = 0;
  int tile_cols = 0, tile_rows = 0, tiles = 0;
  uint32_t buffers[3] = {0, 0, 0};
  uint32_t columns_base = 0, levels_base = 0;
  int      initial_buffer = 0;
  std::vector<uint32_t> columns, levels, initial;
  std::vector<CaseSweep> sweeps;

  long cells() const { return long(nx) * ny * nz; }
  bool interior(int i, int j, int k) const {
    return i >= 2 && i <= nx - 3 && j >= 2 && j <= ny - 3 && k >= 2 && k <= nz - 3;
  }
  long interior_cells() const { return long(nx - 4) * (ny - 4) * (nz - 4); }

  // Balanced tiles, numbered ty * ntx + tx. Interior widths are even and
  // the wider tiles come first; x0, y0, W and H include the halo.
  int tiles_across() const { return (nx - 4 + tile_cols - 5) / (tile_cols - 4); }
  int tiles_down() const { return (ny - 4 + tile_rows - 5) / (tile_rows - 4); }
  int tile_x0(int tx) const;
  int tile_y0(int ty) const;
  int tile_width(int tx) const;
  int tile_height(int ty) const;
  int tile_column(int i) const;
  int tile_row(int j) const;
  int tile_of(int i, int j) const { return tile_row(j) * tiles_across() + tile_column(i); }

  // Word offset of the pair that holds cell (i, j, k)
  uint32_t pair_offset(int i, int j, int k) const { return 9u * uint32_t(((long(k) * ny + j) * nx + i) / 2); }
  static std::array<uint32_t, 5> cell(const uint32_t* pair, int half);
  static void set_cell(uint32_t* pair, int half, const std::array<uint32_t, 5>& value);
};

// Throws std::runtime_error with the reason on any malformed file
CaseData load_case(const std::string& folder);
