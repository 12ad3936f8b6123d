// -----------------------------------------------------------------------------
// case_data.cpp
// Model case folder: shape, images, sweeps and expected states
// -----------------------------------------------------------------------------
#include "case_data.h"

#include <algorithm>
#include <cctype>
#include <fstream>
#include <map>
#include <memory>
#include <sstream>
#include <stdexcept>

namespace {

// =============================================================================
// Minimal JSON reader
// =============================================================================
struct Json {
  enum class Kind { NUL, BOOL, NUMBER, STRING, ARRAY, OBJECT } kind = Kind::NUL;
  double number = 0;
  bool boolean = false;
  std::string text;
  std::vector<Json> items;
  std::map<std::string, Json> members;

  const Json& operator[](const std::string& key) const {
    auto found = members.find(key);
    if (kind != Kind::OBJECT || found == members.end()) throw std::runtime_error("case.json: missing \"" + key + "\"");
    return found->second;
  }
  const Json& operator[](size_t index) const {
    if (kind != Kind::ARRAY || index >= items.size()) throw std::runtime_error("case.json: array too short");
    return items[index];
  }
  bool has(const std::string& key) const { return kind == Kind::OBJECT && members.count(key); }

  int integer() const {
    if (kind != Kind::NUMBER) throw std::runtime_error("case.json: number expected");
    return int(number);
  }

  // Hex strings ("0x0fe0000") and plain numbers both read as a word
  uint32_t word() const {
    if (kind == Kind::NUMBER) return uint32_t(number);
    if (kind == Kind::STRING) return uint32_t(std::stoul(text, nullptr, 0));
    throw std::runtime_error("case.json: word expected");
  }
  const std::string& string() const {
    if (kind != Kind::STRING) throw std::runtime_error("case.json: string expected");
    return text;
  }
};

class Parser {
public:
  explicit Parser(const std::string& text) : text_(text) {}

  Json parse() {
    Json value = parse_value();
    skip();
    if (position_ != text_.size()) fail("trailing text");
    return value;
  }

private:
  [[noreturn]] void fail(const std::string& why) {
    throw std::runtime_error("case.json: " + why + " at offset " + std::to_string(position_));
  }

  void skip() {
    while (position_ < text_.size() && std::isspace(static_cast<unsigned char>(text_[position_]))) position_++;
  }

  char peek() {
    skip();
    if (position_ >= text_.size()) fail("unexpected end");
    return text_[position_];
  }

  void expect(char wanted) {
    if (peek() != wanted) fail(std::string("expected '") + wanted + "'");
    position_++;
  }

  std::string parse_string() {
    expect('"');
    std::string out;
    while (position_ < text_.size() && text_[position_] != '"') {
      if (text_[position_] == '\\') {
        position_++;
        if (position_ >= text_.size()) fail("bad escape");
      }
      out += text_[position_++];
    }
    if (position_ >= text_.size()) fail("unterminated string");
    position_++;
    return out;
  }

  Json parse_value() {
    Json value;
    const char first = peek();
    if (first == '{') {
      value.kind = Json::Kind::OBJECT;
      position_++;
      if (peek() == '}') {
        position_++;
        return value;
      }
      for (;;) {
        const std::string key = parse_string();
        expect(':');
        value.members[key] = parse_value();
        if (peek() == ',') {
          position_++;
          continue;
        }
        expect('}');
        return value;
      }
    }
    if (first == '[') {
      value.kind = Json::Kind::ARRAY;
      position_++;
      if (peek() == ']') {
        position_++;
        return value;
      }
      for (;;) {
        value.items.push_back(parse_value());
        if (peek() == ',') {
          position_++;
          continue;
        }
        expect(']');
        return value;
      }
    }
    if (first == '"') {
      value.kind = Json::Kind::STRING;
      value.text = parse_string();
      return value;
    }
    if (text_.compare(position_, 4, "true") == 0 || text_.compare(position_, 5, "false") == 0) {
      value.kind = Json::Kind::BOOL;
      value.boolean = text_[position_] == 't';
      position_ += value.boolean ? 4 : 5;
      return value;
    }
    if (text_.compare(position_, 4, "null") == 0) {
      position_ += 4;
      return value;
    }
    size_t used = 0;
    try {
      value.number = std::stod(text_.substr(position_, 40), &used);
    } catch (const std::exception&) {
      fail("bad value");
    }
    value.kind = Json::Kind::NUMBER;
    position_ += used;
    return value;
  }

  const std::string& text_;
  size_t position_ = 0;
};

std::vector<uint32_t> read_hex(const std::string& path, size_t expect_words) {
  std::ifstream file(path);
  if (!file) throw std::runtime_error("cannot read " + path);
  std::vector<uint32_t> words;
  std::string line;
  while (std::getline(file, line)) {
    if (line.empty()) continue;
    if (line.size() != 8 || line.find_first_not_of("0123456789abcdefABCDEF") != std::string::npos)
      throw std::runtime_error("bad hex line in " + path + ": " + line);
    words.push_back(uint32_t(std::stoul(line, nullptr, 16)));
  }
  if (expect_words && words.size() != expect_words)
    throw std::runtime_error(path + " holds " + std::to_string(words.size()) + " words, case.json says " +
                             std::to_string(expect_words));
  return words;
}

}  // namespace

// =============================================================================
// Cells in a pair
// =============================================================================
std::array<uint32_t, 5> CaseData::cell(const uint32_t* pair, int half) {
  std::array<uint32_t, 5> value{};
  for (int v = 0; v < 5; v++) {
    const int low = half * 144 + 26 * v;
    uint32_t bits = 0;
    for (int n = 0; n < 26; n++) bits |= ((pair[(low + n) / 32] >> ((low + n) % 32)) & 1u) << n;
    value[v] = bits;
  }
  return value;
}

void CaseData::set_cell(uint32_t* pair, int half, const std::array<uint32_t, 5>& value) {
  for (int v = 0; v < 5; v++) {
    const int low = half * 144 + 26 * v;
    for (int n = 0; n < 26; n++) {
      const uint32_t mask = 1u << ((low + n) % 32);
      if ((value[v] >> n) & 1) pair[(low + n) / 32] |= mask;
      else pair[(low + n) / 32] &= ~mask;
    }
  }
}

// =============================================================================
// Tile geometry
// =============================================================================
// The I / 2 interior pairs are shared among ntx tile columns and the J
// interior rows among nty tile rows, the first P mod ntx columns and J mod
// nty rows taking one more.
int CaseData::tile_x0(int tx) const {
  const int pairs = (nx - 4) / 2, across = tiles_across();
  return 2 * (tx * (pairs / across) + std::min(tx, pairs % across));
}

int CaseData::tile_width(int tx) const {
  const int pairs = (nx - 4) / 2, across = tiles_across();
  return 2 * (pairs / across + (tx < pairs % across)) + 4;
}

int CaseData::tile_y0(int ty) const {
  const int rows = ny - 4, down = tiles_down();
  return ty * (rows / down) + std::min(ty, rows % down);
}

int CaseData::tile_height(int ty) const {
  const int rows = ny - 4, down = tiles_down();
  return rows / down + (ty < rows % down) + 4;
}

int CaseData::tile_column(int i) const {
  const int pairs = (nx - 4) / 2, across = tiles_across();
  const int quotient = pairs / across, wide = (pairs % across) * (quotient + 1);
  const int pair = (i - 2) / 2;
  return pair < wide ? pair / (quotient + 1) : pairs % across + (pair - wide) / quotient;
}

int CaseData::tile_row(int j) const {
  const int rows = ny - 4, down = tiles_down();
  const int quotient = rows / down, tall = (rows % down) * (quotient + 1);
  const int row = j - 2;
  return row < tall ? row / (quotient + 1) : rows % down + (row - tall) / quotient;
}

// =============================================================================
// Folder
// =============================================================================
CaseData load_case(const std::string& folder) {
  std::ifstream file(folder + "/case.json");
  if (!file) throw std::runtime_error("cannot read " + folder + "/case.json");
  std::stringstream buffer;
  buffer << file.rdbuf();
  const std::string text = buffer.str();
  const Json root = Parser(text).parse();

  CaseData data;
  const size_t slash = folder.find_last_of('/');
  data.name = slash == std::string::npos ? folder : folder.substr(slash + 1);
  data.nx = root["shape"][0].integer();
  data.ny = root["shape"][1].integer();
  data.nz = root["shape"][2].integer();
  data.tile_cols = root["tile"][0].integer();
  data.tile_rows = root["tile"][1].integer();
  data.tiles = root["tiles"].integer();
  for (int n = 0; n < 3; n++) data.buffers[n] = root["buffers"][n].word();
  data.columns_base = root["columns"]["base"].word();
  data.levels_base = root["levels"]["base"].word();
  data.initial_buffer = root["initial"]["buffer"].integer();
  data.columns = read_hex(folder + "/" + root["columns"]["file"].string(), root["columns"]["words"].integer());
  data.levels = read_hex(folder + "/" + root["levels"]["file"].string(), root["levels"]["words"].integer());
  data.initial = read_hex(folder + "/" + root["initial"]["file"].string(), root["initial"]["words"].integer());
  if (data.nx % 2 || data.initial.size() != size_t(data.cells() / 2 * 9))
    throw std::runtime_error("state image does not match the shape");

  for (const Json& entry : root["sweeps"].items) {
    CaseSweep sweep;
    sweep.number = entry["sweep"].integer();
    sweep.rk_a = entry["rk_a"].word();
    sweep.rk_b = entry["rk_b"].word();
    sweep.rk_c = entry["rk_c"].word();
    sweep.buf_sel = entry["buf_sel"].word();
    sweep.input = entry["input"].integer();
    sweep.start_of_step = entry["start_of_step"].integer();
    sweep.output = entry["output"].integer();
    sweep.fp_flags = entry["fp_flags"].word();
    sweep.fp_flags_sticky = entry["fp_flags_sticky"].word();
    sweep.result = read_hex(folder + "/" + entry["result"].string(), data.initial.size());
    data.sweeps.push_back(sweep);
  }
  if (data.sweeps.empty()) throw std::runtime_error("case has no sweeps");
  if (data.tile_cols % 2 || data.tile_cols < 6 || data.tile_rows < 5 || data.nx < 6 || data.ny < 5)
    throw std::runtime_error("tile or case shape out of range");
  if (data.tiles_across() * data.tiles_down() != data.tiles)
    throw std::runtime_error("tile count in case.json does not match the tile shape");
  return data;
}
