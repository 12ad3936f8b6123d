// -----------------------------------------------------------------------------
// euler_model.cpp
// Model driver: cases, long runs and balance checks
// -----------------------------------------------------------------------------
#include <chrono>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <map>
#include <stdexcept>
#include <string>
#include <sys/stat.h>

#include "kernel.h"
#include "model.h"

using namespace euler;

namespace {

const char* const USAGE =
    "usage: euler_model case   --kind K --shape NXxNYxNZ [--seed S] [--sweeps N] [--dt DT]\n"
    "                          [--tile COLSxROWS] [--out DIR] [--name NAME]\n"
    "       euler_model run    --kind K --shape NXxNYxNZ --steps N [--every M] [--check-every C]\n"
    "                          [--seed S] [--dt DT]\n"
    "       euler_model pprime --shape NXxNYxNZ\n"
    "       euler_model order  --shape NXxNYxNZ [--tile COLSxROWS]\n"
    "       euler_model tiles  --shape NXxNYxNZ [--tile COLSxROWS]\n"
    "Kinds: rest, bubble, random, uniform, box, pprime, flags.\n";

// =============================================================================
// Options
// =============================================================================

struct Options {
  std::map<std::string, std::string> values;

  std::string text(const std::string& name, const std::string& fallback = "") const {
    auto found = values.find(name);
    return found == values.end() ? fallback : found->second;
  }
  long number(const std::string& name, long fallback) const {
    auto found = values.find(name);
    if (found == values.end()) return fallback;
    char* end = nullptr;
    const long value = std::strtol(found->second.c_str(), &end, 10);
    if (*end) throw std::runtime_error("--" + name + " needs an integer");
    return value;
  }
  double real(const std::string& name, double fallback) const {
    auto found = values.find(name);
    if (found == values.end()) return fallback;
    char* end = nullptr;
    const double value = std::strtod(found->second.c_str(), &end);
    if (*end) throw std::runtime_error("--" + name + " needs a number");
    return value;
  }
};

Options parse(int argc, char** argv) {
  Options options;
  for (int n = 2; n < argc; n++) {
    if (std::strncmp(argv[n], "--", 2) != 0 || n + 1 >= argc)
      throw std::runtime_error(std::string("bad option ") + argv[n]);
    options.values[argv[n] + 2] = argv[n + 1];
    n++;
  }
  return options;
}

Shape parse_shape(const std::string& text) {
  Shape shape;
  if (std::sscanf(text.c_str(), "%dx%dx%d", &shape.nx, &shape.ny, &shape.nz) != 3)
    throw std::runtime_error("shape must be NXxNYxNZ");
  const std::string error = shape_error(shape);
  if (!error.empty()) throw std::runtime_error("shape " + text + ": " + error);
  return shape;
}

TileShape parse_tile(const std::string& text) {
  TileShape tile;
  if (!text.empty() && std::sscanf(text.c_str(), "%dx%d", &tile.cols, &tile.rows) != 2)
    throw std::runtime_error("tile must be COLSxROWS");
  if (tile.cols < 6 || tile.rows < 5) throw std::runtime_error("tile smaller than 6x5");
  if (tile.cols % 2) throw std::runtime_error("tile width must be even");
  return tile;
}

double seconds_since(std::chrono::steady_clock::time_point start) {
  return std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
}

std::string hex(word value) {
  char text[16];
  std::snprintf(text, sizeof(text), "0x%07x", value);
  return text;
}

// An undefined error (non-finite state or zero reference) is written as null
std::string json_number(double value) {
  if (!std::isfinite(value) || value < 0.0) return "null";
  char text[32];
  std::snprintf(text, sizeof(text), "%.3e", value);
  return text;
}

bool same_interior(const State& a, const State& b) {
  const Shape& s = a.shape;
  for (int k = 2; k <= s.nz - 3; k++)
    for (int j = 2; j <= s.ny - 3; j++)
      for (int i = 2; i <= s.nx - 3; i++)
        if (std::memcmp(a.cell(i, j, k), b.cell(i, j, k), VARS * sizeof(word)) != 0) return false;
  return true;
}

// =============================================================================
// case: run sweeps in hardware order and write the testbench's files
// =============================================================================

struct SweepRecord {
  int    input, start, output;
  Rk     rk;
  Flags  flags;
  DivergenceError error;
  double seconds;
};

int command_case(const Options& options) {
  const Shape shape = parse_shape(options.text("shape"));
  const std::string kind = options.text("kind", "bubble");
  const uint64_t seed = uint64_t(options.number("seed", 1));
  const int sweeps = int(options.number("sweeps", 2));
  const TileShape tile = parse_tile(options.text("tile"));
  Setup setup = make_setup(kind, shape, seed);
  setup.dt = options.real("dt", setup.dt);
  const Host host(setup.spec);

  std::printf("case %s %dx%dx%d seed %llu, %zu tiles of %dx%d, dt %g s\n", kind.c_str(),
              shape.nx, shape.ny, shape.nz, (unsigned long long)seed,
              tiles(shape, tile).size(), tile.cols, tile.rows, setup.dt);

  std::vector<State> states = {setup.state};
  std::vector<SweepRecord> records;
  bool good = true;
  int roles[3] = {0, 1, 2};  // start-of-step, intermediate, end-of-step buffers
  State start = setup.state;

  for (int sweep = 1; sweep <= sweeps; sweep++) {
    const int stage = (sweep - 1) % 2 + 1;
    if (stage == 1 && sweep > 1) {
      start = states.back();
      const int previous[3] = {roles[0], roles[1], roles[2]};
      roles[0] = previous[2];
      roles[1] = previous[0];
      roles[2] = previous[1];
    }
    const State& input = states.back();
    SweepRecord record;
    record.input  = stage == 1 ? roles[0] : roles[1];
    record.start  = roles[0];
    record.output = stage == 1 ? roles[1] : roles[2];
    record.rk     = rk_sweep(stage, setup.dt);

    record.error = divergence_error(host.grid, input);

    const auto clock = std::chrono::steady_clock::now();
    State output = input;
    record.flags = sweep_tiles(host.grid, input, start, record.rk, output, tile);
    record.seconds = seconds_since(clock);

    State full = input;
    const Flags full_flags = sweep_full(host.grid, input, start, record.rk, full);
    const bool orders_match = same_interior(output, full) && full_flags.all() == record.flags.all();

    const State host_result = host.shell_update(input, start, record.rk, output);
    const bool interface_match = same_interior(output, host_result);
    good = good && orders_match && interface_match;

    std::printf("sweep %d  tile order %.2f s  flags %x  tile==full %s  host interface %s\n",
                sweep, record.seconds, record.flags.all(), orders_match ? "yes" : "NO",
                interface_match ? "yes" : "NO");
    std::printf("sweep %d  divergence error  %s\n", sweep, format_error(record.error).c_str());
    records.push_back(record);
    states.push_back(output);
  }

  // Case folder
  const std::string out = options.text("out");
  if (!out.empty()) {
    char default_name[64];
    std::snprintf(default_name, sizeof(default_name), "%s_%dx%dx%d", kind.c_str(), shape.nx,
                  shape.ny, shape.nz);
    const std::string folder = out + "/" + options.text("name", default_name);
    mkdir(out.c_str(), 0755);
    mkdir(folder.c_str(), 0755);

    write_hex(folder + "/columns.hex", column_image(host.grid));
    write_hex(folder + "/levels.hex", level_image(host.grid));
    for (size_t n = 0; n < states.size(); n++)
      write_hex(folder + "/state_" + std::to_string(n) + ".hex", state_image(states[n]));

    FILE* json = std::fopen((folder + "/case.json").c_str(), "w");
    if (!json) throw std::runtime_error("cannot write " + folder + "/case.json");
    const size_t tile_count = tiles(shape, tile).size();
    std::fprintf(json,
                 "{\n"
                 "  \"generator\": \"euler_model case --kind %s --shape %dx%dx%d --seed %llu "
                 "--sweeps %d --tile %dx%d\",\n"
                 "  \"kind\": \"%s\",\n  \"seed\": %llu,\n"
                 "  \"shape\": [%d, %d, %d],\n"
                 "  \"tile\": [%d, %d],\n  \"tiles\": %zu,\n"
                 "  \"boundary\": {\"x\": \"%s\", \"y\": \"%s\", \"z\": \"wall\"},\n"
                 "  \"dt\": %g,\n"
                 "  \"buffers\": [\"0x000000\", \"0x360000\", \"0x6c0000\"],\n"
                 "  \"columns\": {\"base\": \"0x%06x\", \"file\": \"columns.hex\", \"words\": %zu},\n"
                 "  \"levels\": {\"base\": \"0x%06x\", \"file\": \"levels.hex\", \"words\": %zu},\n"
                 "  \"initial\": {\"buffer\": 0, \"file\": \"state_0.hex\", \"words\": %zu},\n"
                 "  \"sweep_count\": %d,\n  \"sweeps\": [\n",
                 kind.c_str(), shape.nx, shape.ny, shape.nz, (unsigned long long)seed, sweeps,
                 tile.cols, tile.rows, kind.c_str(), (unsigned long long)seed, shape.nx, shape.ny,
                 shape.nz, tile.cols, tile.rows, tile_count,
                 setup.spec.periodic_x ? "periodic" : "wall",
                 setup.spec.periodic_y ? "periodic" : "wall", setup.dt, unsigned(COLUMN_BASE),
                 host.grid.columns.size() * COLUMN_WORDS, unsigned(LEVEL_BASE),
                 host.grid.levels.size() * LEVEL_WORDS,
                 state_image(states[0]).size(), sweeps);
    unsigned sticky = 0;
    for (size_t n = 0; n < records.size(); n++) {
      const SweepRecord& r = records[n];
      sticky |= r.flags.all();
      std::fprintf(json,
                   "    {\"sweep\": %zu, \"rk_a\": \"%s\", \"rk_b\": \"%s\", \"rk_c\": \"%s\",\n"
                   "     \"buf_sel\": \"0x%02x\", \"input\": %d, \"start_of_step\": %d, \"output\": %d,\n"
                   "     \"result\": \"state_%zu.hex\", \"fp_flags\": %u, \"fp_flags_sticky\": %u,\n"
                   "     \"divergence_error\": %s}%s\n",
                   n + 1, hex(r.rk.a).c_str(), hex(r.rk.b).c_str(), hex(r.rk.c).c_str(),
                   r.input | r.start << 2 | r.output << 4, r.input, r.start, r.output, n + 1,
                   r.flags.all(), sticky, json_number(r.error.overall).c_str(),
                   n + 1 < records.size() ? "," : "");
    }
    std::fprintf(json, "  ]\n}\n");
    std::fclose(json);
    std::printf("wrote %s\n", folder.c_str());
  }
  return good ? 0 : 1;
}

// =============================================================================
// run: many steps with the host's shell
// =============================================================================

struct Budget {
  double mass;       // sum of rho' V
  double base_mass;  // sum of rho-bar V
  double kinetic;    // sum of |rho u|^2 / rho-bar V
  double largest[VARS];
  bool   finite;
};

Budget budget(const Grid& grid, const State& state) {
  Budget b{};
  b.finite = true;
  const Shape& s = state.shape;
  for (int k = 0; k < s.nz; k++) {
    const double rho_bar = fp26::to_double(grid.level(k)[LEV_RHO]);
    for (int j = 0; j < s.ny; j++)
      for (int i = 0; i < s.nx; i++) {
        const double volume = grid.volume[size_t(s.index(i, j, k))];
        double q[VARS];
        for (int v = 0; v < VARS; v++) {
          q[v] = fp26::to_double(state.cell(i, j, k)[v]);
          if (!std::isfinite(q[v])) b.finite = false;
          b.largest[v] = std::max(b.largest[v], std::fabs(q[v]));
        }
        b.mass += q[RHO] * volume;
        b.base_mass += rho_bar * volume;
        b.kinetic += (q[MU] * q[MU] + q[MV] * q[MV] + q[MW] * q[MW]) / rho_bar * volume;
      }
  }
  return b;
}

// Every cell of a level holds the same bits
bool horizontally_uniform(const State& state) {
  const Shape& s = state.shape;
  for (int k = 0; k < s.nz; k++)
    for (int j = 0; j < s.ny; j++)
      for (int i = 0; i < s.nx; i++)
        if (std::memcmp(state.cell(i, j, k), state.cell(0, 0, k), VARS * sizeof(word)) != 0)
          return false;
  return true;
}

int command_run(const Options& options) {
  const Shape shape = parse_shape(options.text("shape"));
  const std::string kind = options.text("kind", "bubble");
  const long steps = options.number("steps", 1000);
  const long every = options.number("every", 100);
  const long check_every = options.number("check-every", 0);
  Setup setup = make_setup(kind, shape, uint64_t(options.number("seed", 1)));
  setup.dt = options.real("dt", setup.dt);
  const Host host(setup.spec);

  std::printf("run %s %dx%dx%d, dt %g s, %ld steps, boundary x %s y %s z wall\n", kind.c_str(),
              shape.nx, shape.ny, shape.nz, setup.dt, steps,
              setup.spec.periodic_x ? "periodic" : "wall", setup.spec.periodic_y ? "periodic" : "wall");
  std::printf("%8s %13s %13s %13s %11s %11s %11s %11s %11s\n", "step", "mass drift", "mass/|rho'|",
              "kinetic", "max rho'", "max mu", "max mv", "max mw", "max th'");

  State state = setup.state;
  const Budget first = budget(host.grid, state);
  double mass_scale = 0.0;
  for (long n = 0; n < shape.cells(); n++)
    mass_scale += std::fabs(fp26::to_double(state.q[size_t(n) * VARS])) * host.grid.volume[size_t(n)];
  unsigned flags = 0;
  bool interface_match = true;
  const auto clock = std::chrono::steady_clock::now();

  for (long step = 0; step <= steps; step++) {
    if (step % every == 0 || step == steps) {
      const Budget b = budget(host.grid, state);
      std::printf("%8ld %13.3e %13.3e %13.6e %11.4e %11.4e %11.4e %11.4e %11.4e\n", step,
                  (b.mass - first.mass) / first.base_mass,
                  mass_scale > 0 ? (b.mass - first.mass) / mass_scale : 0.0, b.kinetic,
                  b.largest[RHO], b.largest[MU], b.largest[MV], b.largest[MW], b.largest[TH]);
      std::fflush(stdout);
      if (!b.finite) {
        std::printf("state not finite at step %ld\n", step);
        return 1;
      }
      if (kind == "uniform" && !horizontally_uniform(state)) {
        std::printf("flow no longer horizontally uniform at step %ld\n", step);
        return 1;
      }
    }
    if (step == steps) break;
    const bool check = check_every > 0 && step % check_every == 0;
    const StepReport report = run_step(host, state, setup.dt, check, check);
    flags |= report.flags.all();
    interface_match = interface_match && report.interface_match;
  }
  std::printf("%.1f s, flags %x, host interface %s\n", seconds_since(clock), flags,
              check_every > 0 ? (interface_match ? "matched" : "MISMATCH") : "not checked");
  return interface_match && (flags & (fp26::FLAG_INVALID | fp26::FLAG_OVERFLOW)) == 0 ? 0 : 1;
}

// =============================================================================
// pprime: a uniform p' at rest on a varying map factor
// =============================================================================

int command_pprime(const Options& options) {
  const Shape shape = parse_shape(options.text("shape", "16x12x8"));
  const Setup setup = make_setup("pprime", shape, 1);
  const Grid grid = build_grid(setup.spec);

  // With rk = (0, 1, 1) a state at rest returns its tendency
  const Rk rk = {0, fp26::ONE, fp26::ONE};
  State output = setup.state;
  const Flags flags = sweep_tiles(grid, setup.state, setup.state, rk, output);

  double worst_ratio = 0.0, worst_vertical = 0.0, largest[3] = {}, metric = 0.0;
  for (int k = 2; k <= shape.nz - 3; k++) {
    const double pb = fp26::to_double(grid.level(k)[LEV_PB]);
    const double x = fp26::to_double(setup.state.cell(0, 0, k)[TH]) *
                     fp26::to_double(grid.level(k)[LEV_RRT]);
    const double pressure = pb * std::expm1(1.4 * std::log1p(x));
    for (int j = 2; j <= shape.ny - 3; j++)
      for (int i = 2; i <= shape.nx - 3; i++) {
        const ColumnRecord& column = grid.column(i, j);
        const double ax = fp26::to_double(column[COL_AX]), ay = fp26::to_double(column[COL_AY]);
        const double bound = 0x1.0p-16 * std::max(ax, ay) * pressure;
        const word* cell = output.cell(i, j, k);
        for (int m = 0; m < 2; m++) {
          const double tendency = std::fabs(fp26::to_double(cell[MU + m]));
          largest[m] = std::max(largest[m], tendency);
          worst_ratio = std::max(worst_ratio, tendency / bound);
        }
        const double vertical = std::fabs(fp26::to_double(cell[MW]));
        const double rdz = fp26::to_double(grid.level(k)[LEV_RDZ]);
        largest[2] = std::max(largest[2], vertical);
        worst_vertical = std::max(worst_vertical, vertical / (0x1.0p-15 * rdz * pressure));
        metric = std::max(metric, std::fabs(fp26::to_double(column[COL_CX])) * pressure);
        metric = std::max(metric, std::fabs(fp26::to_double(column[COL_CY])) * pressure);
      }
  }
  std::printf("pprime %dx%dx%d: flags %x\n", shape.nx, shape.ny, shape.nz, flags.all());
  std::printf("  largest |d(rho u)/dt| %.3e, |d(rho v)/dt| %.3e, |d(rho w)/dt| %.3e N/m3\n",
              largest[0], largest[1], largest[2]);
  std::printf("  uncancelled metric term |cx p'| up to %.3e N/m3\n", metric);
  std::printf("  horizontal tendency / (2^-16 a p') at most %.3f (bound 1)\n", worst_ratio);
  std::printf("  vertical tendency / (2^-15 rdz p') at most %.3f (bound 1)\n", worst_vertical);
  return worst_ratio <= 1.0 && worst_vertical <= 1.0 && flags.all() == 0 ? 0 : 1;
}

// =============================================================================
// order: the hardware evaluation order, one line per evaluation
// =============================================================================

int command_order(const Options& options) {
  const Shape shape = parse_shape(options.text("shape"));
  const TileShape tile = parse_tile(options.text("tile"));
  std::printf("# tile x y z interior\n");
  tile_order(shape, tile, [](const Position& p) {
    std::printf("%d %d %d %d %d\n", p.tile->index, p.tile->x0 + p.i, p.tile->y0 + p.j, p.k,
                p.interior);
  });
  return 0;
}

// =============================================================================
// tiles: the tile list, one line per tile
// =============================================================================

int command_tiles(const Options& options) {
  const Shape shape = parse_shape(options.text("shape"));
  const TileShape tile = parse_tile(options.text("tile"));
  std::printf("# tile x0 y0 cols rows\n");
  for (const Tile& t : tiles(shape, tile))
    std::printf("%d %d %d %d %d\n", t.index, t.x0, t.y0, t.cols, t.rows);
  return 0;
}

}  // namespace

int main(int argc, char** argv) {
  if (argc < 2) {
    std::fputs(USAGE, stderr);
    return 2;
  }
  try {
    const std::string command = argv[1];
    const Options options = parse(argc, argv);
    if (command == "case") return command_case(options);
    if (command == "run") return command_run(options);
    if (command == "pprime") return command_pprime(options);
    if (command == "order") return command_order(options);
    if (command == "tiles") return command_tiles(options);
    std::fputs(USAGE, stderr);
    return 2;
  } catch (const std::exception& error) {
    std::fprintf(stderr, "euler_model: %s\n", error.what());
    return 2;
  }
}
