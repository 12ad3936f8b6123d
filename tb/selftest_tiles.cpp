// -----------------------------------------------------------------------------
// selftest_tiles.cpp
// Balanced tile geometry against the tiling rule
// -----------------------------------------------------------------------------
#include <algorithm>
#include <functional>
#include <string>
#include <vector>

#include "case_data.h"
#include "selftest.h"

namespace {

CaseData shape(int nx, int ny, int tile_cols) {
  CaseData data;
  data.nx = nx;
  data.ny = ny;
  data.nz = 5;
  data.tile_cols = tile_cols;
  data.tile_rows = 32;
  return data;
}

std::vector<int> widths(const CaseData& data) {
  std::vector<int> list;
  for (int tx = 0; tx < data.tiles_across(); tx++) list.push_back(data.tile_width(tx));
  return list;
}

std::vector<int> heights(const CaseData& data) {
  std::vector<int> list;
  for (int ty = 0; ty < data.tiles_down(); ty++) list.push_back(data.tile_height(ty));
  return list;
}

std::string join(const std::vector<int>& list) {
  std::string text;
  for (int value : list) text += (text.empty() ? "" : ",") + std::to_string(value);
  return text;
}

// Spans, ownership and balance of one axis. `even` asks for even interior
// widths, `step` is the largest interior a tile may hold.
std::string check_axis(int cells, int tiles, int step, bool even, const std::function<int(int)>& origin,
                       const std::function<int(int)>& size, const std::function<int(int)>& owner) {
  if (tiles != (cells - 4 + step - 1) / step) return "tile count " + std::to_string(tiles);
  int next = 0, widest = 0, narrowest = 1 << 30;
  for (int t = 0; t < tiles; t++) {
    const int first = origin(t), extent = size(t), interior = extent - 4;
    if (first != next) return "tile " + std::to_string(t) + " starts at " + std::to_string(first);
    if (interior < 1 || interior > step || (even && interior % 2)) return "tile " + std::to_string(t) + " interior " +
                                                                         std::to_string(interior);
    if (t > 0 && interior > size(t - 1) - 4) return "tile " + std::to_string(t) + " wider than the one before";
    widest = std::max(widest, interior);
    narrowest = std::min(narrowest, interior);
    for (int c = first + 2; c <= first + extent - 3; c++)
      if (owner(c) != t) return "cell " + std::to_string(c) + " owned by tile " + std::to_string(owner(c));
    next = first + interior;
  }
  if (next + 4 != cells) return "tiles end at " + std::to_string(next + 4);
  if (widest - narrowest > (even ? 2 : 1)) return "interiors from " + std::to_string(narrowest) + " to " +
                                                  std::to_string(widest);
  return "";
}

}  // namespace

int selftest_tiles(Report& report) {
  // Worked examples of the tiling rule
  struct Example {
    int nx, ny, tile_cols;
    const char* widths;
    const char* heights;
  };
  const Example examples[] = {
      {512, 32, 62, "62,62,60,60,60,60,60,60,60", "32"},
      {128, 96, 62, "46,46,44", "27,27,27,27"},
      {64, 192, 62, "34,34", "31,31,31,31,31,31,30"},
      {118, 33, 62, "62,60", "19,18"},
      {1100, 6, 62, "62,62,62,62,62,62,62,62,62,62,62,62,62,62,62,62,60,60,60", "6"},
      {128, 96, 56, "46,46,44", "27,27,27,27"},
      {512, 32, 56, "56,56,56,56,54,54,54,54,54,54", "32"},
  };
  for (const auto& example : examples) {
    const CaseData data = shape(example.nx, example.ny, example.tile_cols);
    const std::string got_w = join(widths(data)), got_h = join(heights(data));
    report.check("tiles " + std::to_string(example.nx) + " x " + std::to_string(example.ny) + " at " +
                     std::to_string(example.tile_cols),
                 got_w == example.widths && got_h == example.heights, "W " + got_w + ", H " + got_h);
  }

  // Every legal face shape up to 300 x 200 at both tile widths
  for (int tile_cols : {62, 56}) {
    std::string failure;
    int shapes = 0;
    for (int nx = 6; nx <= 300 && failure.empty(); nx += 2)
      for (int ny = 5; ny <= 200 && failure.empty(); ny++) {
        const CaseData data = shape(nx, ny, tile_cols);
        std::string x = check_axis(nx, data.tiles_across(), tile_cols - 4, true,
                                   [&](int t) { return data.tile_x0(t); }, [&](int t) { return data.tile_width(t); },
                                   [&](int c) { return data.tile_column(c); });
        std::string y = check_axis(ny, data.tiles_down(), 28, false, [&](int t) { return data.tile_y0(t); },
                                   [&](int t) { return data.tile_height(t); }, [&](int c) { return data.tile_row(c); });
        if (data.tile_of(nx - 3, ny - 3) != data.tiles_across() * data.tiles_down() - 1) y = "last tile index";
        if (!x.empty()) failure = std::to_string(nx) + " x " + std::to_string(ny) + " in x: " + x;
        else if (!y.empty()) failure = std::to_string(nx) + " x " + std::to_string(ny) + " in y: " + y;
        shapes++;
      }
    report.check("tile spans, ownership and balance at " + std::to_string(tile_cols), failure.empty(),
                 failure.empty() ? std::to_string(shapes) + " shapes" : failure);
  }
  return report.failed;
}
