// Stuck-at fault simulator and test generator

#include <algorithm>
#include <cstdarg>
#include <atomic>
#include <chrono>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <map>
#include <mutex>
#include <numeric>
#include <set>
#include <sstream>
#include <stdexcept>
#include <string>
#include <thread>
#include <vector>

using u64 = uint64_t;

struct V {
  u64 one, zero;
  bool operator==(const V &o) const { return one == o.one && zero == o.zero; }
  bool operator!=(const V &o) const { return !(*this == o); }
};
static const V VX{0, 0}, V0{0, ~0ull}, V1{~0ull, 0};
static inline V vconst(int value) { return value ? V1 : V0; }
static inline u64 differ(const V &a, const V &b) { return (a.one & b.zero) | (a.zero & b.one); }

enum Kind { COMB, TIE, GATE, HELD, SCAN, MACRO };
enum Role { R_IN, R_OUT, R_STATE, R_CLOCK, R_CLOCK_OUT };
enum Op : int16_t { OP_NOT = -1, OP_AND = -2, OP_OR = -3, OP_XOR = -4, OP_C0 = -5, OP_C1 = -6 };
enum SourceKind { S_NONE, S_DATA, S_HIGH, S_SCAN_EN, S_SCAN_IN, S_CLOCK, S_STATE, S_MACRO };

struct Pin {
  int role, node, slot;
};

struct Cell {
  int kind = COMB;
  std::vector<Pin> pins;
  std::vector<int> ins, outs;
  std::vector<std::vector<int16_t>> codes;
  std::vector<int> enables;     // scan flop: enable nodes of the gates on its clock path
  int level = 0;
  int clock_pin = -1, state_node = -1;
};

struct Fault {
  int cell, pin, value, cls;
};

[[noreturn]] static void fail(const std::string &text) {
  fprintf(stderr, "stuck-at engine: error: %s\n", text.c_str());
  exit(2);
}

static void say(const char *format, ...) __attribute__((format(printf, 1, 2)));
static void say(const char *format, ...) {
  va_list args;
  va_start(args, format);
  printf("stuck-at engine: ");
  vprintf(format, args);
  printf("\n");
  fflush(stdout);
  va_end(args);
}

static double now() {
  return std::chrono::duration<double>(std::chrono::steady_clock::now().time_since_epoch()).count();
}

// ------------------------------------------------------------------ model

struct Chain {
  std::string scan_in, scan_out;
  int out_inversion = 0;
  std::vector<int> flops, inversion;   // cells, scan input to state
  int in_node = -1, out_node = -1;
};

struct Model {
  int nodes = 0;
  std::vector<Cell> cells;
  std::vector<int> source_kind;        // node -> SourceKind
  std::vector<int> driver;             // node -> evaluable cell or -1
  std::vector<std::pair<int, std::string>> inputs, outputs;
  std::vector<int> data_inputs;        // nodes of the data inputs, in file order
  std::vector<std::string> data_names;
  std::vector<int> scan_flops;         // cells
  std::vector<int> flop_index;         // cell -> index in scan_flops or -1
  std::vector<Chain> chains;
  std::vector<char> clock_node;
  std::set<std::pair<int, int>> shift_pins;
  std::set<int> redundant;             // faults proven redundant at their cell
  std::vector<Fault> faults;
  std::vector<int> order;              // evaluable cells, by level
  int levels = 0;
  std::vector<std::vector<std::pair<int, int>>> readers;   // node -> (evaluable cell, slot)
  std::vector<std::vector<int>> flop_readers;              // node -> scan flop cells
  std::vector<int> po_index;           // node -> first output index or -1
  std::vector<std::vector<int>> po_list;   // node -> every output index it drives
  std::vector<int> gate_enable;        // gate cell -> enable node
  std::vector<int> state_owner;        // state node -> scan flop cell
  int shift_cycles = 0;
};

static std::vector<int16_t> parse_code(const std::string &text) {
  std::vector<int16_t> code;
  std::stringstream stream(text);
  std::string token;
  while (std::getline(stream, token, '.')) {
    if (token == "!") code.push_back(OP_NOT);
    else if (token == "&") code.push_back(OP_AND);
    else if (token == "|") code.push_back(OP_OR);
    else if (token == "^") code.push_back(OP_XOR);
    else if (token == "c0") code.push_back(OP_C0);
    else if (token == "c1") code.push_back(OP_C1);
    else if (token.size() > 1 && token[0] == 'i') code.push_back((int16_t)atoi(token.c_str() + 1));
    else fail("code token " + token);
  }
  return code;
}

static Model read_model(const std::string &path) {
  std::ifstream file(path);
  if (!file) fail("cannot read " + path);
  Model m;
  std::string line;
  std::vector<std::pair<int, std::vector<int>>> enable_records;
  std::map<std::string, int> roles{{"in", R_IN}, {"out", R_OUT}, {"state", R_STATE}, {"clock", R_CLOCK},
                                   {"clock_out", R_CLOCK_OUT}};
  std::map<std::string, int> kinds{{"comb", COMB}, {"tie", TIE}, {"gate", GATE}, {"held_flop", HELD},
                                   {"scan_flop", SCAN}, {"macro", MACRO}};
  while (std::getline(file, line)) {
    if (line.empty() || line[0] == '#') continue;
    std::stringstream s(line);
    std::string record;
    s >> record;
    if (record == "nodes") {
      s >> m.nodes;
      m.source_kind.assign(m.nodes, S_NONE);
      m.clock_node.assign(m.nodes, 0);
    } else if (record == "input") {
      int node;
      std::string kind, name;
      s >> node >> kind >> name;
      m.inputs.push_back({node, name});
      int k = kind == "data" ? S_DATA : kind == "high" ? S_HIGH : kind == "scan_en" ? S_SCAN_EN
            : kind == "scan_in" ? S_SCAN_IN : kind == "clock" ? S_CLOCK : -1;
      if (k < 0) fail("input kind " + kind);
      m.source_kind[node] = k;
      if (k == S_DATA) {
        m.data_inputs.push_back(node);
        m.data_names.push_back(name);
      }
    } else if (record == "output") {
      int node;
      std::string name;
      s >> node >> name;
      m.outputs.push_back({node, name});
    } else if (record == "cell") {
      int index, count;
      std::string kind;
      s >> index >> kind >> count;
      if (index != (int)m.cells.size()) fail("cell records out of order");
      Cell cell;
      if (!kinds.count(kind)) fail("cell kind " + kind);
      cell.kind = kinds[kind];
      for (int k = 0; k < count; k++) {
        std::string pin;
        s >> pin;
        auto colon = pin.find(':');
        std::string role = pin.substr(0, colon);
        Pin p{roles.at(role), atoi(pin.c_str() + colon + 1), -1};
        if (p.role == R_IN) {
          p.slot = cell.ins.size();
          cell.ins.push_back(p.node);
        } else if (p.role == R_OUT) {
          p.slot = cell.outs.size();
          cell.outs.push_back(p.node);
        } else if (p.role == R_STATE) {
          cell.state_node = p.node;
        } else if (p.role == R_CLOCK) {
          cell.clock_pin = k;
        }
        cell.pins.push_back(p);
      }
      std::string codes;
      std::getline(s, codes);
      std::stringstream cs(codes);
      std::string code;
      while (cs >> code)
        if (code != "-") cell.codes.push_back(parse_code(code));
      m.cells.push_back(cell);
    } else if (record == "enable") {
      int cell, count;
      s >> cell >> count;
      std::vector<int> gates(count);
      for (auto &g : gates) s >> g;
      enable_records.push_back({cell, gates});
    } else if (record == "clocknode") {
      int node;
      s >> node;
      m.clock_node[node] = 1;
    } else if (record == "chain") {
      int index, count;
      Chain chain;
      s >> index >> chain.scan_in >> chain.scan_out >> chain.out_inversion >> count;
      if (index != (int)m.chains.size()) fail("chain records out of order");
      for (int k = 0; k < count; k++) {
        std::string entry;
        s >> entry;
        auto colon = entry.find(':');
        chain.flops.push_back(atoi(entry.c_str()));
        chain.inversion.push_back(atoi(entry.c_str() + colon + 1));
      }
      m.chains.push_back(chain);
    } else if (record == "shiftpin") {
      int cell, pin;
      s >> cell >> pin;
      m.shift_pins.insert({cell, pin});
    } else if (record == "redundant") {
      int index;
      s >> index;
      m.redundant.insert(index);
    } else if (record == "fault") {
      Fault f;
      int index;
      s >> index >> f.cell >> f.pin >> f.value >> f.cls;
      if (index != (int)m.faults.size()) fail("fault records out of order");
      m.faults.push_back(f);
    } else {
      fail("unknown record " + record);
    }
  }

  // gates become evaluable cells with an enable node of their own
  m.gate_enable.assign(m.cells.size(), -1);
  for (size_t c = 0; c < m.cells.size(); c++) {
    Cell &cell = m.cells[c];
    if (cell.kind == GATE) {
      int node = m.nodes++;
      m.gate_enable[c] = node;
      cell.outs.push_back(node);
    }
  }
  m.source_kind.resize(m.nodes, S_NONE);
  m.clock_node.resize(m.nodes, 0);
  for (auto &[c, gates] : enable_records) {
    for (int g : gates) {
      if (m.cells[g].kind != GATE) fail("enable names a cell that is not a gate");
      m.cells[c].enables.push_back(m.gate_enable[g]);
    }
  }
  m.flop_index.assign(m.cells.size(), -1);
  m.state_owner.assign(m.nodes, -1);
  for (size_t c = 0; c < m.cells.size(); c++) {
    Cell &cell = m.cells[c];
    if (cell.kind == SCAN) {
      m.flop_index[c] = m.scan_flops.size();
      m.scan_flops.push_back(c);
      m.source_kind[cell.state_node] = S_STATE;
      m.state_owner[cell.state_node] = c;
    } else if (cell.kind == MACRO) {
      for (int o : cell.outs) m.source_kind[o] = S_MACRO;
    }
  }

  // drivers and levels
  m.driver.assign(m.nodes, -1);
  m.readers.assign(m.nodes, {});
  m.flop_readers.assign(m.nodes, {});
  std::vector<int> pending(m.cells.size(), 0);
  for (size_t c = 0; c < m.cells.size(); c++) {
    Cell &cell = m.cells[c];
    if (cell.kind == SCAN) {
      for (int n : cell.ins) m.flop_readers[n].push_back(c);
      for (int n : cell.enables) m.flop_readers[n].push_back(c);
      continue;
    }
    if (cell.kind == MACRO) continue;
    for (int o : cell.outs) {
      if (m.driver[o] >= 0) fail("node driven twice");
      m.driver[o] = c;
    }
    for (size_t k = 0; k < cell.ins.size(); k++) m.readers[cell.ins[k]].push_back({(int)c, (int)k});
  }
  for (size_t c = 0; c < m.cells.size(); c++) {
    Cell &cell = m.cells[c];
    if (cell.kind == SCAN || cell.kind == MACRO) continue;
    for (int n : cell.ins)
      if (m.driver[n] >= 0) pending[c]++;
  }
  std::vector<int> ready;
  for (size_t c = 0; c < m.cells.size(); c++) {
    Cell &cell = m.cells[c];
    if (cell.kind == SCAN || cell.kind == MACRO) continue;
    if (pending[c] == 0) ready.push_back(c);
  }
  size_t evaluable = 0;
  for (auto &cell : m.cells)
    if (cell.kind != SCAN && cell.kind != MACRO) evaluable++;
  while (!ready.empty()) {
    int c = ready.back();
    ready.pop_back();
    Cell &cell = m.cells[c];
    int level = 0;
    for (int n : cell.ins)
      if (m.driver[n] >= 0) level = std::max(level, m.cells[m.driver[n]].level + 1);
    cell.level = level;
    m.levels = std::max(m.levels, level + 1);
    m.order.push_back(c);
    for (int o : cell.outs)
      for (auto &[reader, slot] : m.readers[o])
        if (--pending[reader] == 0) ready.push_back(reader);
  }
  if (m.order.size() != evaluable) fail("combinational loop: " + std::to_string(evaluable - m.order.size()) + " cells");
  std::stable_sort(m.order.begin(), m.order.end(), [&](int a, int b) { return m.cells[a].level < m.cells[b].level; });
  m.po_index.assign(m.nodes, -1);
  m.po_list.assign(m.nodes, {});
  for (size_t k = 0; k < m.outputs.size(); k++) {
    if (m.po_index[m.outputs[k].first] < 0) m.po_index[m.outputs[k].first] = k;
    m.po_list[m.outputs[k].first].push_back(k);
  }
  for (auto &chain : m.chains) {
    m.shift_cycles = std::max(m.shift_cycles, (int)chain.flops.size());
    for (auto &[node, name] : m.inputs)
      if (name == chain.scan_in) chain.in_node = node;
    for (auto &[node, name] : m.outputs)
      if (name == chain.scan_out) chain.out_node = node;
    if (chain.in_node < 0 || chain.out_node < 0) fail("chain ports " + chain.scan_in + " " + chain.scan_out);
  }
  return m;
}

// ------------------------------------------------------------------ evaluation

template <typename Fetch>
static inline V run_code(const std::vector<int16_t> &code, Fetch fetch) {
  V stack[32];
  int top = 0;
  for (int16_t op : code) {
    if (op >= 0) {
      stack[top++] = fetch(op);
    } else if (op == OP_NOT) {
      std::swap(stack[top - 1].one, stack[top - 1].zero);
    } else if (op == OP_C0) {
      stack[top++] = V0;
    } else if (op == OP_C1) {
      stack[top++] = V1;
    } else {
      V b = stack[--top], a = stack[--top];
      V r;
      if (op == OP_AND) {
        r.one = a.one & b.one;
        r.zero = a.zero | b.zero;
      } else if (op == OP_OR) {
        r.one = a.one | b.one;
        r.zero = a.zero & b.zero;
      } else {
        r.one = (a.one & b.zero) | (a.zero & b.one);
        r.zero = (a.one & b.one) | (a.zero & b.zero);
      }
      stack[top++] = r;
    }
  }
  return stack[0];
}

// Capture of a scan flop: the state takes !(SE ? SI : D) where the clock
// reaches it, and holds where a gate on its clock path is closed.
static inline V capture(const V &d, const V &si, const V &se, const V &enable, const V &state) {
  V next{(se.one & si.zero) | (se.zero & d.zero) | (si.zero & d.zero),
         (se.one & si.one) | (se.zero & d.one) | (si.one & d.one)};
  V r;
  r.one = (enable.one & next.one) | (enable.zero & state.one) | (next.one & state.one);
  r.zero = (enable.one & next.zero) | (enable.zero & state.zero) | (next.zero & state.zero);
  return r;
}

struct Pattern {
  int kind = 0;                        // 0 chain test, 1 random, 2 top-off
  std::vector<uint8_t> data;           // data inputs
  std::vector<uint8_t> state;          // scan flops, in scan_flops order
  std::vector<std::vector<uint8_t>> streams;   // scan_in bits by shift cycle, per chain
};

struct Block {
  std::vector<V> value;                // good values
  std::vector<V> captured;             // good capture, per scan flop
  int count = 0;
};

static V enable_of(const Model &m, const Cell &cell, const std::vector<V> &value) {
  V e = V1;
  for (int n : cell.enables) {
    const V &g = value[n];
    e.one &= g.one;
    e.zero |= g.zero;
  }
  return e;
}

static void good_block(const Model &m, const std::vector<Pattern> &patterns, size_t first, Block &block) {
  block.value.assign(m.nodes, VX);
  block.count = std::min<size_t>(64, patterns.size() - first);
  for (int n = 0; n < m.nodes; n++) {
    switch (m.source_kind[n]) {
      case S_HIGH: block.value[n] = V1; break;
      case S_SCAN_EN: case S_SCAN_IN: case S_CLOCK: block.value[n] = V0; break;
      default: break;
    }
  }
  for (size_t k = 0; k < m.data_inputs.size(); k++) {
    V v{0, 0};
    for (int p = 0; p < block.count; p++) {
      if (patterns[first + p].data[k]) v.one |= 1ull << p;
      else v.zero |= 1ull << p;
    }
    block.value[m.data_inputs[k]] = v;
  }
  for (size_t f = 0; f < m.scan_flops.size(); f++) {
    V v{0, 0};
    for (int p = 0; p < block.count; p++) {
      if (patterns[first + p].state[f]) v.one |= 1ull << p;
      else v.zero |= 1ull << p;
    }
    block.value[m.cells[m.scan_flops[f]].state_node] = v;
  }
  u64 lanes = block.count == 64 ? ~0ull : ((1ull << block.count) - 1);
  for (int c : m.order) {
    const Cell &cell = m.cells[c];
    for (size_t o = 0; o < cell.outs.size(); o++) {
      V r = run_code(cell.codes[o], [&](int k) { return block.value[cell.ins[k]]; });
      r.one &= lanes;
      r.zero &= lanes;
      block.value[cell.outs[o]] = r;
    }
  }
  block.captured.resize(m.scan_flops.size());
  for (size_t f = 0; f < m.scan_flops.size(); f++) {
    const Cell &cell = m.cells[m.scan_flops[f]];
    block.captured[f] = capture(block.value[cell.ins[0]], block.value[cell.ins[1]], block.value[cell.ins[2]],
                                enable_of(m, cell, block.value), block.value[cell.state_node]);
  }
}

// ------------------------------------------------------------------ fault propagation

struct Scratch {
  std::vector<V> value;
  std::vector<int> stamp, cell_stamp, flop_stamp;
  std::vector<std::vector<int>> bucket;
  std::vector<int> touched_flops, touched_nodes;
  int current = 0;
  explicit Scratch(const Model &m)
      : value(m.nodes), stamp(m.nodes, 0), cell_stamp(m.cells.size(), 0), flop_stamp(m.cells.size(), 0),
        bucket(m.levels + 1) {}
};

struct Hit {
  u64 mask = 0;
  int point = -1;     // scan flop index, or -(output index) - 2
};

// Observation point of the earliest pattern among the hits
static inline void note(Hit &hit, u64 mask, int point) {
  if (!mask) return;
  if (!hit.mask || __builtin_ctzll(mask) < __builtin_ctzll(hit.mask)) hit.point = point;
  hit.mask |= mask;
}

static Hit simulate_fault(const Model &m, const Block &block, const Fault &fault, Scratch &s,
                          std::vector<std::pair<u64, int>> *all = nullptr) {
  Hit hit;
  const Cell &site = m.cells[fault.cell];
  const Pin &pin = site.pins[fault.pin];
  V stuck = vconst(fault.value);
  u64 lanes = block.count == 64 ? ~0ull : ((1ull << block.count) - 1);
  stuck.one &= lanes;
  stuck.zero &= lanes;
  int cur = ++s.current;
  s.touched_flops.clear();
  s.touched_nodes.clear();
  const std::vector<V> &good = block.value;
  auto val = [&](int n) -> const V & { return s.stamp[n] == cur ? s.value[n] : good[n]; };
  int min_level = m.levels, max_level = -1;
  auto schedule_readers = [&](int n) {
    for (auto &[reader, slot] : m.readers[n]) {
      if (s.cell_stamp[reader] != cur) {
        s.cell_stamp[reader] = cur;
        int level = m.cells[reader].level;
        s.bucket[level].push_back(reader);
        min_level = std::min(min_level, level);
        max_level = std::max(max_level, level);
      }
    }
    for (int f : m.flop_readers[n]) {
      if (s.flop_stamp[f] != cur) {
        s.flop_stamp[f] = cur;
        s.touched_flops.push_back(f);
      }
    }
    if (m.po_index[n] >= 0) s.touched_nodes.push_back(n);
  };
  auto set_node = [&](int n, const V &v) {
    if (v == good[n]) return;
    s.value[n] = v;
    s.stamp[n] = cur;
    schedule_readers(n);
  };
  int branch_cell = -1, branch_slot = -1;
  if (pin.role == R_OUT || pin.role == R_STATE) {
    if (site.kind == MACRO) return hit;
    set_node(pin.node, stuck);
  } else if (pin.role == R_IN) {
    if (site.kind == MACRO) return hit;
    branch_cell = fault.cell;
    branch_slot = pin.slot;
    if (site.kind == SCAN) {
      if (s.flop_stamp[fault.cell] != cur) {
        s.flop_stamp[fault.cell] = cur;
        s.touched_flops.push_back(fault.cell);
      }
    } else {
      for (size_t o = 0; o < site.outs.size(); o++) {
        V r = run_code(site.codes[o], [&](int k) { return k == branch_slot ? stuck : good[site.ins[k]]; });
        r.one &= lanes;
        r.zero &= lanes;
        set_node(site.outs[o], r);
      }
    }
  } else {
    return hit;
  }
  int stem = (pin.role == R_OUT || pin.role == R_STATE) ? pin.node : -1;
  for (int level = min_level; level <= max_level && level < m.levels; level++) {
    auto &list = s.bucket[level];
    for (size_t i = 0; i < list.size(); i++) {
      int c = list[i];
      const Cell &cell = m.cells[c];
      for (size_t o = 0; o < cell.outs.size(); o++) {
        int out = cell.outs[o];
        if (out == stem) continue;
        V r = run_code(cell.codes[o], [&](int k) {
          if (c == branch_cell && k == branch_slot) return stuck;
          return val(cell.ins[k]);
        });
        r.one &= lanes;
        r.zero &= lanes;
        if (r != val(out)) {
          s.value[out] = r;
          s.stamp[out] = cur;
          schedule_readers(out);
        }
      }
    }
    list.clear();
  }
  for (int n : s.touched_nodes) {
    u64 d = differ(good[n], val(n)) & lanes;
    if (all && d)
      for (int k : m.po_list[n]) all->push_back({d, -k - 2});
    note(hit, d, -m.po_index[n] - 2);
  }
  for (int c : s.touched_flops) {
    const Cell &cell = m.cells[c];
    int f = m.flop_index[c];
    auto in = [&](int k) -> V { return (c == branch_cell && k == branch_slot) ? stuck : val(cell.ins[k]); };
    V e = V1;
    for (int n : cell.enables) {
      const V &g = val(n);
      e.one &= g.one;
      e.zero |= g.zero;
    }
    V r = capture(in(0), in(1), in(2), e, good[cell.state_node]);
    u64 d = differ(block.captured[f], r) & lanes;
    if (all && d) all->push_back({d, f});
    note(hit, d, f);
  }
  return hit;
}

// ------------------------------------------------------------------ patterns

static inline uint32_t lfsr_step(uint32_t &state) {
  // x^32 + x^22 + x^2 + x + 1, Galois form, output bit 0
  uint32_t bit = state & 1u;
  state >>= 1;
  if (bit) state ^= 0x80200003u;
  return bit;
}

// The LFSR's step as a 32 x 32 matrix over GF(2), one column a word
using Matrix = std::vector<uint32_t>;
static uint32_t matrix_apply(const Matrix &a, uint32_t x) {
  uint32_t r = 0;
  for (int j = 0; j < 32; j++)
    if ((x >> j) & 1) r ^= a[j];
  return r;
}
static Matrix multiply(const Matrix &a, const Matrix &b) {
  Matrix r(32);
  for (int j = 0; j < 32; j++) r[j] = matrix_apply(a, b[j]);
  return r;
}

// Chain c starts 2^24 c steps after the seed on the same sequence, so that
// no two chains share bits within the first 2^24 that each one uses; the
// inputs and the top-off's fill take stretches 200 and 201 on.
static const int INPUT_STRETCH = 200, FILL_STRETCH = 201;
static uint32_t chain_seed(uint32_t master, int index) {
  Matrix step(32);
  for (int j = 0; j < 32; j++) {
    uint32_t x = 1u << j;
    lfsr_step(x);
    step[j] = x;
  }
  Matrix jump = step;
  for (int k = 0; k < 24; k++) jump = multiply(jump, jump);
  uint32_t state = master;
  for (int k = 0; k < index; k++) state = matrix_apply(jump, state);
  return state ? state : 1u;
}

// Loaded states from the scan_in streams: the flop at position j holds the
// bit shifted in at cycle L-1-j, inverted by the links and flops before it.
static void states_from_streams(const Model &m, Pattern &p) {
  p.state.assign(m.scan_flops.size(), 0);
  int length = m.shift_cycles;
  for (size_t c = 0; c < m.chains.size(); c++) {
    const Chain &chain = m.chains[c];
    for (size_t j = 0; j < chain.flops.size(); j++)
      p.state[m.flop_index[chain.flops[j]]] = p.streams[c][length - 1 - j] ^ chain.inversion[j];
  }
}

static void streams_from_states(const Model &m, Pattern &p, uint32_t &fill) {
  int length = m.shift_cycles;
  p.streams.assign(m.chains.size(), std::vector<uint8_t>(length, 0));
  for (size_t c = 0; c < m.chains.size(); c++) {
    const Chain &chain = m.chains[c];
    for (int cycle = 0; cycle < length; cycle++) p.streams[c][cycle] = lfsr_step(fill);
    for (size_t j = 0; j < chain.flops.size(); j++)
      p.streams[c][length - 1 - j] = p.state[m.flop_index[chain.flops[j]]] ^ chain.inversion[j];
  }
}

static std::string to_hex(const std::vector<uint8_t> &bits) {
  static const char *digits = "0123456789abcdef";
  size_t count = std::max<size_t>(1, (bits.size() + 3) / 4);
  std::vector<int> nibble(count, 0);
  for (size_t k = 0; k < bits.size(); k++)
    if (bits[k]) nibble[k / 4] |= 1 << (k % 4);
  std::string text(count, '0');
  for (size_t k = 0; k < count; k++) text[count - 1 - k] = digits[nibble[k]];
  return text;
}

static std::vector<uint8_t> from_hex(const std::string &text, size_t bits) {
  std::vector<uint8_t> out(bits, 0);
  size_t count = text.size();
  for (size_t k = 0; k < bits; k++) {
    size_t digit = k / 4;
    if (digit >= count) break;
    char ch = text[count - 1 - digit];
    int value = ch <= '9' ? ch - '0' : ch - 'a' + 10;
    out[k] = (value >> (k % 4)) & 1;
  }
  return out;
}

static void write_stimulus(const Model &m, const std::string &path, const std::string &level,
                           const std::vector<Pattern> &patterns, const std::string &note_text) {
  FILE *out = fopen(path.c_str(), "w");
  if (!out) fail("cannot write " + path);
  fprintf(out, "# scan test stimulus of level %s, generated by dft/engine.cc: %s\n", level.c_str(), note_text.c_str());
  fprintf(out, "level %s\nshift %d\nchains %zu\ninputs %zu\npatterns %zu\n", level.c_str(), m.shift_cycles,
          m.chains.size(), m.data_inputs.size(), patterns.size());
  const char *kinds[] = {"chain", "random", "topoff"};
  for (size_t p = 0; p < patterns.size(); p++) {
    const Pattern &pattern = patterns[p];
    fprintf(out, "pattern %zu %s\n", p, kinds[pattern.kind]);
    fprintf(out, "pi %s\n", to_hex(pattern.data).c_str());
    for (size_t c = 0; c < pattern.streams.size(); c++) fprintf(out, "load %zu %s\n", c, to_hex(pattern.streams[c]).c_str());
  }
  fclose(out);
}

static std::vector<Pattern> read_stimulus(const Model &m, const std::string &path) {
  std::ifstream file(path);
  if (!file) fail("cannot read " + path);
  std::vector<Pattern> patterns;
  std::string line;
  int shift = -1;
  while (std::getline(file, line)) {
    if (line.empty() || line[0] == '#') continue;
    std::stringstream s(line);
    std::string record;
    s >> record;
    if (record == "shift") {
      s >> shift;
      if (shift != m.shift_cycles) fail("stimulus shift length differs from the model");
    } else if (record == "pattern") {
      size_t index;
      std::string kind;
      s >> index >> kind;
      Pattern p;
      p.kind = kind == "chain" ? 0 : kind == "random" ? 1 : kind == "topoff" ? 2 : -1;
      if (p.kind < 0) fail("pattern kind " + kind);
      p.streams.assign(m.chains.size(), {});
      patterns.push_back(p);
    } else if (record == "pi") {
      std::string hex;
      s >> hex;
      patterns.back().data = from_hex(hex, m.data_inputs.size());
    } else if (record == "load") {
      size_t chain;
      std::string hex;
      s >> chain >> hex;
      if (chain >= m.chains.size()) fail("load of an unknown chain");
      size_t length = patterns.back().kind == 0 ? 2 * m.shift_cycles : m.shift_cycles;
      patterns.back().streams[chain] = from_hex(hex, length);
    } else if (record == "level" || record == "chains" || record == "inputs" || record == "patterns") {
    } else {
      fail("stimulus record " + record);
    }
  }
  for (auto &p : patterns) {
    for (auto &stream : p.streams)
      if (stream.empty()) fail("a pattern lacks a chain's load");
    if (p.data.size() != m.data_inputs.size()) fail("a pattern lacks its inputs");
    if (p.kind == 0) {
      // the chain test captures nothing: its capture frame is the load itself
      p.state.assign(m.scan_flops.size(), 0);
      Pattern copy = p;
      for (auto &stream : copy.streams) stream.resize(m.shift_cycles);
      states_from_streams(m, copy);
      p.state = copy.state;
    } else {
      states_from_streams(m, p);
    }
  }
  return patterns;
}

// ------------------------------------------------------------------ classes

enum Class {
  C_OPEN, C_DT_CAPTURE, C_DT_CHAIN, C_DT_TOPOFF, C_UT_TIED, C_UT_NOPATH, C_UT_MACRO, C_UT_SEARCH,
  C_UT_REDUNDANT, C_UT_BLOCKED, C_UT_DUPLICATE, C_ND_HELD,
  C_ND_ABORT, C_ND_SHIFT, C_ND_HELD_CLOCK, C_ND_INCOMPLETE, C_ND_LEFT, C_COUNT
};
static const char *class_names[] = {
  "open", "detected_capture", "detected_chain_test", "detected_topoff", "untestable_tied",
  "untestable_no_path", "untestable_macro_unknown", "untestable_search", "untestable_redundant",
  "untestable_macro_blocked", "untestable_duplicate_pin", "not_detected_reset_held", "not_detected_aborted",
  "not_detected_shift_only", "not_detected_held_clock", "not_detected_search_incomplete", "not_detected_left"};

struct ClassState {
  std::vector<int> reps;               // class id -> representative fault
  std::vector<int> verdict;            // class id -> Class
  std::vector<int> pattern, point;     // detecting pattern and observation point
  std::vector<std::string> reason;
};

static void write_state(const std::string &path, const ClassState &st) {
  FILE *out = fopen(path.c_str(), "w");
  if (!out) fail("cannot write " + path);
  fprintf(out, "# fault classes, generated by dft/engine.cc: class representative verdict pattern point\n");
  for (size_t c = 0; c < st.reps.size(); c++) {
    if (st.reps[c] < 0) continue;
    fprintf(out, "%zu %d %s %d %d\n", c, st.reps[c], class_names[st.verdict[c]], st.pattern[c], st.point[c]);
  }
  fclose(out);
}

static ClassState read_state(const Model &m, const std::string &path) {
  ClassState st;
  st.reps.assign(m.faults.size(), -1);
  st.verdict.assign(m.faults.size(), C_OPEN);
  st.pattern.assign(m.faults.size(), -1);
  st.point.assign(m.faults.size(), -1);
  std::ifstream file(path);
  if (!file) fail("cannot read " + path);
  std::string line;
  while (std::getline(file, line)) {
    if (line.empty() || line[0] == '#') continue;
    std::stringstream s(line);
    int c, rep, pattern, point;
    std::string verdict;
    s >> c >> rep >> verdict >> pattern >> point;
    int k = std::find_if(class_names, class_names + C_COUNT, [&](const char *n) { return verdict == n; }) - class_names;
    if (k >= C_COUNT) fail("verdict " + verdict);
    st.reps[c] = rep;
    st.verdict[c] = k;
    st.pattern[c] = pattern;
    st.point[c] = point;
  }
  return st;
}

// ------------------------------------------------------------------ structure

struct Structure {
  std::vector<char> constant_known;    // node value fixed by the ties and the held resets
  std::vector<uint8_t> constant_value;
  std::vector<char> tie_known;         // node value fixed by the tie cells alone
  std::vector<uint8_t> tie_value;
  std::vector<char> observable;        // node reaches a compared point
  std::vector<char> clock_to_chain;    // clock node reaches a scan flop
  std::vector<char> clock_to_held;
  std::vector<char> scan_enable_tree;  // node is the scan enable through buffers
  std::vector<char> scan_enable_inverted;
  std::vector<char> controllable;      // node depends on a data input or a scan flop
  std::vector<char> controllable_macro;   // the same, with the bank macros' read data
  std::vector<char> controllable_all;     // the same, with the held resets too
};

static Structure analyse(const Model &m) {
  Structure st;
  // constants of the test by propagation alone: from the tie cells, then
  // from the tie cells and the held resets; every other source unknown
  for (int pass = 0; pass < 2; pass++) {
    std::vector<V> v(m.nodes, VX);
    for (int n = 0; n < m.nodes; n++)
      if (pass == 1 && m.source_kind[n] == S_HIGH) v[n] = V1;
    for (int c : m.order) {
      const Cell &cell = m.cells[c];
      for (size_t o = 0; o < cell.outs.size(); o++)
        v[cell.outs[o]] = run_code(cell.codes[o], [&](int k) { return v[cell.ins[k]]; });
    }
    auto &known = pass == 0 ? st.tie_known : st.constant_known;
    auto &value = pass == 0 ? st.tie_value : st.constant_value;
    known.assign(m.nodes, 0);
    value.assign(m.nodes, 0);
    for (int n = 0; n < m.nodes; n++) {
      if (v[n].one & 1) known[n] = 1, value[n] = 1;
      else if (v[n].zero & 1) known[n] = 1, value[n] = 0;
    }
  }
  // observability, backwards from outputs and scan flop inputs
  st.observable.assign(m.nodes, 0);
  for (auto &[node, name] : m.outputs) st.observable[node] = 1;
  for (int c : m.scan_flops) {
    for (int n : m.cells[c].ins) st.observable[n] = 1;
    for (int n : m.cells[c].enables) st.observable[n] = 1;
  }
  for (auto it = m.order.rbegin(); it != m.order.rend(); ++it) {
    const Cell &cell = m.cells[*it];
    bool seen = false;
    for (int o : cell.outs) seen |= st.observable[o];
    if (seen)
      for (int n : cell.ins) st.observable[n] = 1;
  }
  // clock nodes that reach scan flops or held flops
  st.clock_to_chain.assign(m.nodes, 0);
  st.clock_to_held.assign(m.nodes, 0);
  std::vector<int> clock_driver(m.nodes, -1);
  for (size_t c = 0; c < m.cells.size(); c++) {
    const Cell &cell = m.cells[c];
    for (auto &p : cell.pins)
      if ((p.role == R_CLOCK_OUT) || (p.role == R_OUT && m.clock_node[p.node])) clock_driver[p.node] = c;
  }
  auto climb = [&](int node, std::vector<char> &mark) {
    while (node >= 0 && !mark[node]) {
      mark[node] = 1;
      int c = clock_driver[node];
      if (c < 0) break;
      const Cell &cell = m.cells[c];
      int next = -1;
      for (auto &p : cell.pins)
        if ((cell.kind == GATE && p.role == R_CLOCK) || (cell.kind == COMB && p.role == R_IN)) next = p.node;
      node = next;
    }
  };
  for (size_t c = 0; c < m.cells.size(); c++) {
    const Cell &cell = m.cells[c];
    if (cell.clock_pin < 0) continue;
    int node = cell.pins[cell.clock_pin].node;
    if (cell.kind == SCAN) climb(node, st.clock_to_chain);
    else if (cell.kind == HELD) climb(node, st.clock_to_held);
  }
  // scan enable buffer tree
  st.scan_enable_tree.assign(m.nodes, 0);
  st.scan_enable_inverted.assign(m.nodes, 0);
  std::vector<int> stack;
  for (int n = 0; n < m.nodes; n++)
    if (m.source_kind[n] == S_SCAN_EN) st.scan_enable_tree[n] = 1, stack.push_back(n);
  while (!stack.empty()) {
    int n = stack.back();
    stack.pop_back();
    for (auto &[reader, slot] : m.readers[n]) {
      const Cell &cell = m.cells[reader];
      if (cell.kind != COMB || cell.ins.size() != 1 || cell.outs.size() != 1) continue;
      const auto &code = cell.codes[0];
      bool buffer = code.size() == 1 && code[0] == 0;
      bool inverter = code.size() == 2 && code[0] == 0 && code[1] == OP_NOT;
      if (!buffer && !inverter) continue;
      int out = cell.outs[0];
      if (st.scan_enable_tree[out]) continue;
      st.scan_enable_tree[out] = 1;
      st.scan_enable_inverted[out] = st.scan_enable_inverted[n] ^ inverter;
      stack.push_back(out);
    }
  }
  // controllability
  st.controllable.assign(m.nodes, 0);
  for (int n = 0; n < m.nodes; n++)
    if (m.source_kind[n] == S_DATA || m.source_kind[n] == S_STATE) st.controllable[n] = 1;
  st.controllable_macro = st.controllable;
  st.controllable_all = st.controllable;
  for (int n = 0; n < m.nodes; n++) {
    if (m.source_kind[n] == S_MACRO) st.controllable_macro[n] = st.controllable_all[n] = 1;
    if (m.source_kind[n] == S_HIGH) st.controllable_all[n] = 1;
  }
  for (int c : m.order) {
    const Cell &cell = m.cells[c];
    bool any = false, any_macro = false, any_all = false;
    for (int n : cell.ins)
      any |= st.controllable[n], any_macro |= st.controllable_macro[n], any_all |= st.controllable_all[n];
    for (int o : cell.outs)
      st.controllable[o] = any, st.controllable_macro[o] = any_macro, st.controllable_all[o] = any_all;
  }
  return st;
}


// Structural verdicts; returns the class state with the open classes
static ClassState classify_structure(const Model &m, const Structure &st) {
  ClassState cs;
  size_t count = m.faults.size();
  cs.reps.assign(count, -1);
  cs.verdict.assign(count, C_OPEN);
  cs.pattern.assign(count, -1);
  cs.point.assign(count, -1);
  std::vector<std::vector<int>> members(count);
  for (size_t f = 0; f < count; f++) members[m.faults[f].cls].push_back(f);
  std::map<int, int> tally;
  for (size_t c = 0; c < count; c++) {
    if (members[c].empty()) continue;
    // simulate an output fault where the class has one, since it is injected directly
    int rep = members[c][0];
    for (int f : members[c]) {
      int role = m.cells[m.faults[f].cell].pins[m.faults[f].pin].role;
      if (role == R_OUT) rep = f;
    }
    cs.reps[c] = rep;
    bool shift = false, clock_chain = false, clock_held = false, clock_other = false, duplicate = false;
    for (int f : members[c]) {
      if (m.redundant.count(f)) duplicate = true;
      const Fault &fault = m.faults[f];
      const Cell &cell = m.cells[fault.cell];
      const Pin &pin = cell.pins[fault.pin];
      if (m.shift_pins.count({fault.cell, fault.pin})) shift = true;
      bool on_clock = pin.role == R_CLOCK || pin.role == R_CLOCK_OUT || m.clock_node[pin.node];
      if (on_clock) {
        if (st.clock_to_chain[pin.node]) clock_chain = true;
        else if (st.clock_to_held[pin.node]) clock_held = true;
        else clock_other = true;
      }
    }
    const Fault &fault = m.faults[rep];
    const Cell &cell = m.cells[fault.cell];
    const Pin &pin = cell.pins[fault.pin];
    int node = pin.node;
    if (shift || clock_chain) cs.verdict[c] = C_DT_CHAIN;
    else if (clock_held) cs.verdict[c] = C_ND_HELD_CLOCK;
    else if (clock_other) cs.verdict[c] = C_UT_NOPATH;
    else if (duplicate) cs.verdict[c] = C_UT_DUPLICATE;
    else if (cell.kind == MACRO && pin.role == R_OUT) cs.verdict[c] = C_UT_MACRO;
    else if (cell.kind == MACRO) cs.verdict[c] = C_UT_NOPATH;
    else if (st.tie_known[node] && st.tie_value[node] == fault.value) cs.verdict[c] = C_UT_TIED;
    else if (st.constant_known[node] && st.constant_value[node] == fault.value) cs.verdict[c] = C_ND_HELD;
    else {
      bool observable;
      if (pin.role == R_IN && cell.kind != SCAN) {
        observable = false;
        for (int o : cell.outs) observable |= st.observable[o];
      } else if (pin.role == R_IN) {
        observable = true;
      } else {
        observable = st.observable[node];
      }
      if (!observable) cs.verdict[c] = C_UT_NOPATH;
    }
    tally[cs.verdict[c]]++;
  }
  for (auto &[k, n] : tally) say("structure: %s %d classes", class_names[k], n);
  return cs;
}

// ------------------------------------------------------------------ scan enable faults in the chain test

// A scan flop whose SE pin is stuck at 0 loads !D in every shift cycle of the
// chain test. The cone of D is evaluated cycle by cycle on the shifted state,
// with the flop's own faulty history in itself and the flops behind it.
static bool chain_test_detects_se(const Model &m, const Pattern &chain_test, int flop_cell,
                                  const std::vector<int> &chain_of, const std::vector<int> &position_of,
                                  std::vector<int> &mark, std::vector<V> &scratch, int stamp) {
  const Cell &flop = m.cells[flop_cell];
  int f = m.flop_index[flop_cell];
  int chain = chain_of[f], position = position_of[f];
  const Chain &ch = m.chains[chain];
  int length = m.shift_cycles;
  int total = 2 * length;
  // cone of D
  std::vector<int> cone, stack{flop.ins[0]};
  std::vector<int> sources;
  while (!stack.empty()) {
    int n = stack.back();
    stack.pop_back();
    if (mark[n] == stamp) continue;
    mark[n] = stamp;
    int d = m.driver[n];
    if (d < 0) {
      sources.push_back(n);
      continue;
    }
    cone.push_back(d);
    for (int k : m.cells[d].ins) stack.push_back(k);
    if (cone.size() > 20000) return false;
  }
  std::sort(cone.begin(), cone.end(), [&](int a, int b) {
    return m.cells[a].level != m.cells[b].level ? m.cells[a].level < m.cells[b].level : a < b;
  });
  cone.erase(std::unique(cone.begin(), cone.end()), cone.end());
  if (getenv("SE_DEBUG") && atoi(getenv("SE_DEBUG")) == flop_cell)
    for (int n : sources) fprintf(stderr, "source %d kind %d owner %d\n", n, m.source_kind[n], m.state_owner[n]);
  std::vector<int> faulty(total + 1, 2);    // the flop's faulty state by cycle: 0, 1, 2 unknown
  auto good_state = [&](int cell, int cycle) -> int {
    int g = m.flop_index[cell];
    int c = chain_of[g], j = position_of[g];
    const Chain &other = m.chains[c];
    int shifted = cycle - 1 - j;
    if (shifted < 0) return 2;
    return chain_test.streams[c][shifted] ^ other.inversion[j];
  };
  (void)ch;
  for (int cycle = position + 1; cycle < total; cycle++) {
    // sources at the state after `cycle` shift edges
    for (int n : sources) {
      int kind = m.source_kind[n];
      V v = VX;
      if (kind == S_HIGH || kind == S_SCAN_EN) v = V1;
      else if (kind == S_CLOCK) v = V0;
      else if (kind == S_DATA) {
        for (size_t k = 0; k < m.data_inputs.size(); k++)
          if (m.data_inputs[k] == n) v = vconst(chain_test.data[k]);
      } else if (kind == S_STATE) {
        // find the flop of this state node
        int owner = m.state_owner[n];
        int g = m.flop_index[owner];
        int state;
        if (chain_of[g] == chain && position_of[g] >= position) {
          int back = cycle - (position_of[g] - position);
          state = back < 0 ? 2 : faulty[back];
          if (state != 2) state ^= m.chains[chain].inversion[position_of[g]] ^ m.chains[chain].inversion[position];
        } else {
          state = good_state(owner, cycle);
        }
        v = state == 2 ? VX : vconst(state);
      }
      scratch[n] = v;
    }
    for (int c : cone) {
      const Cell &cell = m.cells[c];
      for (size_t o = 0; o < cell.outs.size(); o++)
        scratch[cell.outs[o]] = run_code(cell.codes[o], [&](int k) { return scratch[cell.ins[k]]; });
    }
    V d = scratch[flop.ins[0]];
    int next = (d.zero & 1) ? 1 : (d.one & 1) ? 0 : 2;
    faulty[cycle + 1 <= total ? cycle + 1 : total] = next;
    int good = good_state(flop_cell, cycle + 1);
    if (getenv("SE_DEBUG") && atoi(getenv("SE_DEBUG")) == flop_cell)
      fprintf(stderr, "cycle %d faulty %d good %d cone %zu sources %zu\n", cycle + 1, next, good, cone.size(), sources.size());
    if (next != 2 && good != 2 && next != good && cycle + 1 + (int)ch.flops.size() - 1 - position < total) return true;
  }
  return false;
}

// ------------------------------------------------------------------ PODEM

struct Podem {
  const Model &m;
  const Structure &st;
  std::vector<V> g, f;                 // good and faulty, lane 0
  std::vector<std::pair<int, std::pair<V, V>>> log;
  std::vector<int> cell_stamp;
  std::vector<std::vector<int>> bucket;
  int stamp = 0;
  const Fault *fault = nullptr;
  int stem = -1, branch_cell = -1, branch_slot = -1;
  V stuck{};
  std::vector<int> cone_cells, cone_flops, cone_outputs;
  std::vector<int> mark;
  int mark_stamp = 0;
  std::vector<int> obs_distance;
  bool macros_free = false;            // the bank macros' read data as sources, to tell blocking from redundancy
  bool resets_free = false;            // the held resets as sources too

  bool controllable(int n) const {
    return resets_free ? st.controllable_all[n] : macros_free ? st.controllable_macro[n] : st.controllable[n];
  }
  bool is_source(int n) const {
    int k = m.source_kind[n];
    return k == S_DATA || k == S_STATE || (macros_free && k == S_MACRO) || (resets_free && k == S_HIGH);
  }

  // Make the held resets free sources of the present state
  void free_resets() {
    std::vector<int> changed;
    for (int n = 0; n < m.nodes; n++)
      if (m.source_kind[n] == S_HIGH) {
        set(n, VX, n == stem ? stuck : VX);
        changed.push_back(n);
      }
    imply(changed);
  }

  Podem(const Model &model, const Structure &structure)
      : m(model), st(structure), g(model.nodes, VX), f(model.nodes, VX), cell_stamp(model.cells.size(), 0),
        bucket(model.levels + 1), mark(model.nodes, 0) {
    for (int n = 0; n < m.nodes; n++) {
      int k = m.source_kind[n];
      if (k == S_HIGH) g[n] = V1;
      else if (k == S_SCAN_EN || k == S_SCAN_IN || k == S_CLOCK) g[n] = V0;
    }
    for (int c : m.order) {
      const Cell &cell = m.cells[c];
      for (size_t o = 0; o < cell.outs.size(); o++)
        g[cell.outs[o]] = run_code(cell.codes[o], [&](int k) { return g[cell.ins[k]]; });
    }
    f = g;
    // distance to a compared point, in cells
    obs_distance.assign(m.nodes, 1 << 20);
    for (auto &[node, name] : m.outputs) obs_distance[node] = 0;
    for (int c : m.scan_flops)
      for (int n : m.cells[c].ins) obs_distance[n] = 0;
    for (auto it = m.order.rbegin(); it != m.order.rend(); ++it) {
      const Cell &cell = m.cells[*it];
      int best = 1 << 20;
      for (int o : cell.outs) best = std::min(best, obs_distance[o]);
      for (int n : cell.ins) obs_distance[n] = std::min(obs_distance[n], best + 1);
    }
  }

  void set(int n, const V &gv, const V &fv) {
    log.push_back({n, {g[n], f[n]}});
    g[n] = gv;
    f[n] = fv;
  }

  void undo(size_t to) {
    while (log.size() > to) {
      auto &e = log.back();
      g[e.first] = e.second.first;
      f[e.first] = e.second.second;
      log.pop_back();
    }
  }

  V eval_good(const Cell &cell, size_t o) { return run_code(cell.codes[o], [&](int k) { return g[cell.ins[k]]; }); }
  V eval_faulty(int c, const Cell &cell, size_t o) {
    return run_code(cell.codes[o], [&](int k) {
      if (c == branch_cell && k == branch_slot) return stuck;
      return f[cell.ins[k]];
    });
  }

  // Propagate changes of the nodes in `changed` through the cells that read them
  void imply(const std::vector<int> &changed) {
    int cur = ++stamp;
    int lo = m.levels, hi = -1;
    auto push_readers = [&](int n) {
      for (auto &[reader, slot] : m.readers[n]) {
        if (cell_stamp[reader] == cur) continue;
        cell_stamp[reader] = cur;
        int level = m.cells[reader].level;
        bucket[level].push_back(reader);
        lo = std::min(lo, level);
        hi = std::max(hi, level);
      }
    };
    for (int n : changed) push_readers(n);
    for (int level = lo; level <= hi; level++) {
      auto &list = bucket[level];
      for (size_t i = 0; i < list.size(); i++) {
        int c = list[i];
        const Cell &cell = m.cells[c];
        for (size_t o = 0; o < cell.outs.size(); o++) {
          int out = cell.outs[o];
          V gv = eval_good(cell, o), fv = out == stem ? stuck : eval_faulty(c, cell, o);
          gv.one &= 1; gv.zero &= 1; fv.one &= 1; fv.zero &= 1;
          if (gv != g[out] || fv != f[out]) {
            set(out, gv, fv);
            push_readers(out);
          }
        }
      }
      list.clear();
    }
  }

  void assign_source(int n, int value) {
    V v = vconst(value);
    v.one &= 1;
    v.zero &= 1;
    set(n, v, n == stem ? stuck : v);
    imply({n});
  }

  // Inject the fault on the present good state
  void inject(const Fault &flt) {
    fault = &flt;
    const Cell &cell = m.cells[flt.cell];
    const Pin &pin = cell.pins[flt.pin];
    stuck = vconst(flt.value);
    stuck.one &= 1;
    stuck.zero &= 1;
    stem = branch_cell = branch_slot = -1;
    std::vector<int> changed;
    if (pin.role == R_OUT || pin.role == R_STATE) {
      stem = pin.node;
      set(stem, g[stem], stuck);
      changed.push_back(stem);
    } else if (pin.role == R_IN && cell.kind != SCAN) {
      branch_cell = flt.cell;
      branch_slot = pin.slot;
      for (size_t o = 0; o < cell.outs.size(); o++) {
        V fv = eval_faulty(flt.cell, cell, o);
        fv.one &= 1;
        fv.zero &= 1;
        if (fv != f[cell.outs[o]]) {
          set(cell.outs[o], g[cell.outs[o]], fv);
          changed.push_back(cell.outs[o]);
        }
      }
    } else if (pin.role == R_IN) {
      branch_cell = flt.cell;
      branch_slot = pin.slot;
    }
    imply(changed);
    // the cone: cells, flops and outputs that the fault can reach
    cone_cells.clear();
    cone_flops.clear();
    cone_outputs.clear();
    int cur = ++mark_stamp;
    std::vector<int> stack;
    if (stem >= 0) stack.push_back(stem);
    if (branch_cell >= 0 && cell.kind == SCAN) cone_flops.push_back(branch_cell);
    if (branch_cell >= 0 && cell.kind != SCAN) {
      cone_cells.push_back(branch_cell);
      for (int o : cell.outs) stack.push_back(o);
    }
    while (!stack.empty()) {
      int n = stack.back();
      stack.pop_back();
      if (mark[n] == cur) continue;
      mark[n] = cur;
      if (m.po_index[n] >= 0) cone_outputs.push_back(n);
      for (int fl : m.flop_readers[n]) cone_flops.push_back(fl);
      for (auto &[reader, slot] : m.readers[n]) {
        cone_cells.push_back(reader);
        for (int o : m.cells[reader].outs) stack.push_back(o);
      }
    }
    std::sort(cone_cells.begin(), cone_cells.end());
    cone_cells.erase(std::unique(cone_cells.begin(), cone_cells.end()), cone_cells.end());
    std::sort(cone_flops.begin(), cone_flops.end());
    cone_flops.erase(std::unique(cone_flops.begin(), cone_flops.end()), cone_flops.end());
  }

  static bool is_d(const V &a, const V &b) { return differ(a, b) & 1; }
  static bool known(const V &a) { return (a.one | a.zero) & 1; }

  V flop_capture(int c, bool faulty) {
    const Cell &cell = m.cells[c];
    auto in = [&](int k) -> V {
      if (faulty && c == branch_cell && k == branch_slot) return stuck;
      return faulty ? f[cell.ins[k]] : g[cell.ins[k]];
    };
    V e = V1;
    for (int n : cell.enables) {
      const V &v = faulty ? f[n] : g[n];
      e.one &= v.one;
      e.zero |= v.zero;
    }
    V r = capture(in(0), in(1), in(2), e, g[cell.state_node]);
    r.one &= 1;
    r.zero &= 1;
    return r;
  }

  bool detected() {
    for (int n : cone_outputs)
      if (is_d(g[n], f[n])) return true;
    for (int c : cone_flops)
      if (is_d(flop_capture(c, false), flop_capture(c, true))) return true;
    return false;
  }

  int activation_node() { return m.cells[fault->cell].pins[fault->pin].node; }

  // Find values for the unknown, controllable inputs of a cell (good machine)
  // so that the output takes `want_out`, or shows the fault's effect where
  // `sensitize`; gives the input to set first. 1 found, 0 none exists, -1 not tried.
  int choose(const Cell &cell, int c, int want_out, int out_index, bool sensitize, int &slot, int &value) {
    std::vector<int> free;
    for (size_t k = 0; k < cell.ins.size(); k++)
      if (!known(g[cell.ins[k]]) && controllable(cell.ins[k])) free.push_back(k);
    if (free.size() > 10) return -1;
    int best = -1, best_count = 99;
    unsigned best_word = 0;
    for (unsigned word = 0; word < (1u << free.size()); word++) {
      auto fetch_g = [&](int k) -> V {
        for (size_t i = 0; i < free.size(); i++)
          if (free[i] == k) return vconst((word >> i) & 1);
        return g[cell.ins[k]];
      };
      V gv = run_code(cell.codes[out_index], fetch_g);
      bool ok;
      if (sensitize) {
        V fv = run_code(cell.codes[out_index], [&](int k) -> V {
          if (c == branch_cell && k == branch_slot) return stuck;
          for (size_t i = 0; i < free.size(); i++)
            if (free[i] == k) return known(f[cell.ins[k]]) ? f[cell.ins[k]] : vconst((word >> i) & 1);
          return f[cell.ins[k]];
        });
        ok = is_d(gv, fv);
      } else {
        ok = known(gv) && (((gv.one & 1) ? 1 : 0) == want_out);
      }
      if (ok) {
        int count = __builtin_popcount(word);
        if (best < 0 || count < best_count) {
          best = 1;
          best_count = count;
          best_word = word;
        }
      }
    }
    if (best < 0) return 0;
    if (free.empty()) return 0;
    // follow the input closest to the sources
    size_t pick = 0;
    for (size_t i = 1; i < free.size(); i++) {
      int node = cell.ins[free[i]], other = cell.ins[free[pick]];
      int level = m.driver[node] >= 0 ? m.cells[m.driver[node]].level : -1;
      int other_level = m.driver[other] >= 0 ? m.cells[m.driver[other]].level : -1;
      if (level < other_level) pick = i;
    }
    slot = free[pick];
    value = (best_word >> pick) & 1;
    return 1;
  }

  // Walk an objective back to a source
  bool backtrace(int node, int value, int &source, int &source_value) {
    for (int steps = 0; steps < 100000; steps++) {
      if (is_source(node)) {
        if (known(g[node])) return false;
        source = node;
        source_value = value;
        return true;
      }
      int c = m.driver[node];
      if (c < 0 || !controllable(node)) return false;
      const Cell &cell = m.cells[c];
      size_t o = std::find(cell.outs.begin(), cell.outs.end(), node) - cell.outs.begin();
      int slot, v;
      if (choose(cell, c, value, o, false, slot, v) != 1) return false;
      node = cell.ins[slot];
      value = v;
    }
    return false;
  }

  // One objective: activate, or move the effect through a frontier cell or
  // flop. 1 found, 0 no frontier element can take the effect on, -1 unknown.
  int objective(int &node, int &value) {
    int site = activation_node();
    if (!known(g[site])) {
      node = site;
      value = fault->value ^ 1;
      return controllable(site) ? 1 : 0;
    }
    int best_cell = -1, best_out = -1, best_distance = 1 << 30, best_slot = -1, best_value = 0;
    bool untried = false;
    for (int c : cone_cells) {
      const Cell &cell = m.cells[c];
      bool input_d = (c == branch_cell);
      for (int n : cell.ins) input_d |= is_d(g[n], f[n]);
      if (!input_d) continue;
      for (size_t o = 0; o < cell.outs.size(); o++) {
        int out = cell.outs[o];
        if (is_d(g[out], f[out]) || (known(g[out]) && known(f[out]))) continue;
        if (obs_distance[out] >= best_distance) {
          untried = true;
          continue;
        }
        int slot, v;
        int found = choose(cell, c, 0, o, true, slot, v);
        if (found < 0) untried = true;
        if (found != 1) continue;
        best_distance = obs_distance[out];
        best_cell = c;
        best_out = o;
        best_slot = slot;
        best_value = v;
      }
    }
    for (int c : cone_flops) {
      V gc = flop_capture(c, false), fc = flop_capture(c, true);
      if (known(gc) && known(fc)) continue;
      const Cell &cell = m.cells[c];
      bool input_d = (c == branch_cell);
      for (int k = 0; k < 3; k++) input_d |= is_d(g[cell.ins[k]], f[cell.ins[k]]);
      for (int n : cell.enables) input_d |= is_d(g[n], f[n]);
      if (!input_d) continue;
      // open the clock path, then make the loaded value differ from the held state
      for (int n : cell.enables)
        if (!known(g[n])) {
          if (!controllable(n)) continue;
          node = n;
          value = 1;
          return 1;
        }
      int d = cell.ins[0], state = cell.state_node;
      if (!known(g[d]) && controllable(d)) {
        node = d;
        value = known(g[state]) ? ((g[state].one & 1) ? 1 : 0) : 0;
        return 1;
      }
      if (!known(g[state]) && controllable(state)) {
        node = state;
        value = known(g[d]) ? ((g[d].one & 1) ? 1 : 0) : 0;
        return 1;
      }
    }
    (void)best_out;
    if (best_cell >= 0) {
      node = m.cells[best_cell].ins[best_slot];
      value = best_value;
      return 1;
    }
    return untried ? -1 : 0;
  }

  bool fallback_capped = false;
  std::vector<int> fallback_mark;
  int fallback_stamp = 0;

  // An unknown, controllable source in the fan-in of the given nodes
  int fallback_source(const std::vector<int> &start) {
    if (fallback_mark.empty()) fallback_mark.assign(m.nodes, 0);
    int cur = ++fallback_stamp;
    std::vector<int> stack(start);
    size_t visits = 0;
    fallback_capped = false;
    while (!stack.empty()) {
      int n = stack.back();
      stack.pop_back();
      if (fallback_mark[n] == cur || known(g[n]) || !controllable(n)) continue;
      fallback_mark[n] = cur;
      if (++visits > 2000000) {
        fallback_capped = true;
        return -1;
      }
      if (is_source(n)) return n;
      int c = m.driver[n];
      if (c >= 0)
        for (int k : m.cells[c].ins) stack.push_back(k);
    }
    return -1;
  }

  // Unknown inputs of the frontier cells and flops, and the fault site
  std::vector<int> frontier_inputs() {
    std::vector<int> nodes{activation_node()};
    for (int c : cone_cells) {
      const Cell &cell = m.cells[c];
      bool input_d = (c == branch_cell);
      for (int n : cell.ins) input_d |= is_d(g[n], f[n]);
      if (!input_d) continue;
      for (int n : cell.ins)
        if (!known(g[n])) nodes.push_back(n);
    }
    for (int c : cone_flops) {
      const Cell &cell = m.cells[c];
      for (int k = 0; k < 3; k++)
        if (!known(g[cell.ins[k]])) nodes.push_back(cell.ins[k]);
      for (int n : cell.enables)
        if (!known(g[n])) nodes.push_back(n);
      if (!known(g[cell.state_node])) nodes.push_back(cell.state_node);
    }
    return nodes;
  }

  bool frontier_alive() {
    for (int c : cone_cells) {
      const Cell &cell = m.cells[c];
      bool input_d = (c == branch_cell);
      for (int n : cell.ins) input_d |= is_d(g[n], f[n]);
      if (!input_d) continue;
      for (int out : cell.outs)
        if (!(known(g[out]) && known(f[out]))) return true;
    }
    for (int c : cone_flops) {
      V gc = flop_capture(c, false), fc = flop_capture(c, true);
      if (known(gc) && known(fc)) continue;
      const Cell &cell = m.cells[c];
      bool input_d = (c == branch_cell);
      for (int k = 0; k < 3; k++) input_d |= is_d(g[cell.ins[k]], f[cell.ins[k]]);
      for (int n : cell.enables) input_d |= is_d(g[n], f[n]);
      if (input_d) return true;
    }
    return false;
  }

  // 1 detected, 0 untestable (complete search), -1 aborted, -2 search incomplete
  int search(int limit, std::vector<std::pair<int, int>> &decisions) {
    struct Decision {
      int node, value;
      bool flipped;
      size_t mark;
    };
    std::vector<Decision> stack;
    int backtracks = 0;
    bool incomplete = false;
    while (true) {
      bool conflict = false;
      int site = activation_node();
      if (known(g[site]) && ((g[site].one & 1) ? 1 : 0) == fault->value) {
        conflict = true;
      } else if (known(g[site])) {
        if (detected()) {
          for (auto &d : stack) decisions.push_back({d.node, d.value});
          return 1;
        }
        if (!frontier_alive()) conflict = true;
      }
      if (!conflict) {
        int node, value, source, source_value;
        int found = objective(node, value);
        bool have = found == 1;
        if (have && backtrace(node, value, source, source_value)) {
          stack.push_back({source, source_value, false, log.size()});
          assign_source(source, source_value);
          continue;
        }
        // Where the walk back finds no source, branch on any unknown source
        // that the objective or the frontier depends on: the search stays
        // complete, since every source is still tried both ways.
        if (found != 0) {
          int pick = have ? fallback_source({node}) : -1;
          if (pick < 0) pick = fallback_source(frontier_inputs());
          if (pick >= 0) {
            stack.push_back({pick, 0, false, log.size()});
            assign_source(pick, 0);
            continue;
          }
          if (!fallback_capped) found = 0;
        }
        if (getenv("PODEM_DEBUG")) {
          if (found != 0) fprintf(stderr, "incomplete: fault cell %d pin %d value %d: %s node %d value %d known %d driver %d\n",
                  fault->cell, fault->pin, fault->value, have ? "backtrace" : "objective", have ? node : -1, value,
                  have ? (int)known(g[node]) : -1, have ? m.driver[node] : -1);
        }
        if (found != 0) incomplete = true;
      }
      // take back the last decision that has another value left
      bool resumed = false;
      while (!stack.empty()) {
        Decision d = stack.back();
        stack.pop_back();
        undo(d.mark);
        if (!d.flipped) {
          if (++backtracks > limit) return -1;
          d.value ^= 1;
          d.flipped = true;
          d.mark = log.size();
          stack.push_back(d);
          assign_source(d.node, d.value);
          resumed = true;
          break;
        }
      }
      if (!resumed) return incomplete ? -2 : 0;
    }
  }
};

// ------------------------------------------------------------------ commands

struct Options {
  std::map<std::string, std::string> values;
  std::string get(const std::string &key, const std::string &fallback = "") const {
    auto it = values.find(key);
    if (it != values.end()) return it->second;
    if (fallback.empty()) fail("missing option --" + key);
    return fallback;
  }
};

static void drop_block(const Model &m, const std::vector<Pattern> &patterns, size_t first, Block &block,
                       std::vector<int> &open, ClassState &cs, int verdict, int threads,
                       std::vector<Scratch> &scratch, size_t offset = 0) {
  good_block(m, patterns, first, block);
  std::vector<Hit> hits(open.size());
  std::atomic<size_t> next{0};
  auto work = [&](int t) {
    while (true) {
      size_t start = next.fetch_add(256);
      if (start >= open.size()) break;
      size_t end = std::min(open.size(), start + 256);
      for (size_t i = start; i < end; i++) hits[i] = simulate_fault(m, block, m.faults[cs.reps[open[i]]], scratch[t]);
    }
  };
  std::vector<std::thread> pool;
  for (int t = 0; t < threads; t++) pool.emplace_back(work, t);
  for (auto &th : pool) th.join();
  std::vector<int> still;
  for (size_t i = 0; i < open.size(); i++) {
    int c = open[i];
    if (hits[i].mask) {
      cs.verdict[c] = verdict;
      cs.pattern[c] = offset + first + __builtin_ctzll(hits[i].mask);
      cs.point[c] = hits[i].point >= 0 ? m.scan_flops[hits[i].point] : hits[i].point;
    } else {
      still.push_back(c);
    }
  }
  open.swap(still);
}

static std::vector<int> open_classes(const ClassState &cs) {
  std::vector<int> open;
  for (size_t c = 0; c < cs.reps.size(); c++)
    if (cs.reps[c] >= 0 && cs.verdict[c] == C_OPEN) open.push_back(c);
  return open;
}

static bool shift_only(const Model &m, const Structure &st, const Fault &f) {
  const Cell &cell = m.cells[f.cell];
  const Pin &pin = cell.pins[f.pin];
  if (!st.scan_enable_tree[pin.node]) return false;
  // the capture holds the scan enable at 0, so only the shift sees this value
  return (f.value ^ st.scan_enable_inverted[pin.node]) == 0;
}

static void tally(const Model &m, const ClassState &cs, const char *label) {
  std::vector<long> classes(C_COUNT, 0), faults(C_COUNT, 0);
  std::vector<long> size(m.faults.size(), 0);
  for (auto &f : m.faults) size[f.cls]++;
  for (size_t c = 0; c < cs.reps.size(); c++)
    if (cs.reps[c] >= 0) classes[cs.verdict[c]]++, faults[cs.verdict[c]] += size[c];
  std::string text;
  for (int k = 0; k < C_COUNT; k++)
    if (classes[k]) text += std::string(" ") + class_names[k] + "=" + std::to_string(classes[k]) + "/" + std::to_string(faults[k]);
  say("%s: classes/faults%s", label, text.c_str());
}

static int command_generate(const Options &o) {
  Model m = read_model(o.get("model"));
  int count = atoi(o.get("count").c_str());
  uint32_t master = strtoul(o.get("seed").c_str(), nullptr, 0);
  // the inputs' LFSR starts 200 x 2^24 steps on, past every chain's stretch
  uint32_t input_seed = chain_seed(master, INPUT_STRETCH);
  if ((int)m.chains.size() > INPUT_STRETCH) fail("more chains than the LFSR stretches allow");
  if ((uint64_t)(count + 2) * m.shift_cycles > (1ull << 24)) fail("patterns overrun a chain's LFSR stretch");
  if ((uint64_t)(count + 1) * m.data_inputs.size() > (1ull << 24)) fail("patterns overrun the inputs' LFSR stretch");
  std::vector<uint32_t> lfsr(m.chains.size());
  for (size_t c = 0; c < m.chains.size(); c++) lfsr[c] = chain_seed(master, c);
  uint32_t inputs = input_seed ? input_seed : 1u;
  std::vector<Pattern> patterns;
  int length = m.shift_cycles;
  for (int p = 0; p <= count; p++) {
    Pattern pattern;
    pattern.kind = p == 0 ? 0 : 1;
    int cycles = p == 0 ? 2 * length : length;
    pattern.streams.assign(m.chains.size(), std::vector<uint8_t>(cycles));
    for (size_t c = 0; c < m.chains.size(); c++)
      for (int k = 0; k < cycles; k++) pattern.streams[c][k] = lfsr_step(lfsr[c]);
    pattern.data.resize(m.data_inputs.size());
    for (auto &bit : pattern.data) bit = lfsr_step(inputs);
    patterns.push_back(pattern);
  }
  char text[200];
  snprintf(text, sizeof text, "chain test and %d random patterns, seed 0x%08x (inputs from 0x%08x), "
           "x^32+x^22+x^2+x+1", count, master, input_seed);
  write_stimulus(m, o.get("out"), o.get("level"), patterns, text);
  say("wrote %s: %s", o.get("out").c_str(), text);
  return 0;
}

static int command_simulate(const Options &o) {
  double start = now();
  Model m = read_model(o.get("model"));
  int threads = atoi(o.get("threads").c_str());
  say("model: %d nodes, %zu cells, %zu scan flops, %zu chains, %d levels, %zu faults", m.nodes, m.cells.size(),
      m.scan_flops.size(), m.chains.size(), m.levels, m.faults.size());
  std::vector<Pattern> patterns = read_stimulus(m, o.get("patterns"));
  say("patterns: %zu from %s", patterns.size(), o.get("patterns").c_str());
  Structure st = analyse(m);
  ClassState cs = classify_structure(m, st);

  // scan enable stuck at 0 at a scan flop: the chain test
  std::vector<int> chain_of(m.scan_flops.size(), -1), position_of(m.scan_flops.size(), -1);
  for (size_t c = 0; c < m.chains.size(); c++)
    for (size_t j = 0; j < m.chains[c].flops.size(); j++) {
      chain_of[m.flop_index[m.chains[c].flops[j]]] = c;
      position_of[m.flop_index[m.chains[c].flops[j]]] = j;
    }
  std::vector<std::vector<int>> members(m.faults.size());
  for (size_t f = 0; f < m.faults.size(); f++) members[m.faults[f].cls].push_back(f);
  std::vector<std::pair<int, int>> se_checks;     // class, flop cell
  for (int c : open_classes(cs))
    for (int f : members[c]) {
      const Fault &fault = m.faults[f];
      const Cell &cell = m.cells[fault.cell];
      if (cell.kind == SCAN && cell.pins[fault.pin].role == R_IN && cell.pins[fault.pin].slot == 2 && fault.value == 0)
        se_checks.push_back({c, fault.cell});
    }
  if (patterns.empty() || patterns[0].kind != 0) fail("the first pattern must be the chain test");
  {
    std::atomic<size_t> next{0};
    std::vector<char> result(se_checks.size(), 0);
    auto work = [&]() {
      std::vector<int> mark(m.nodes, 0);
      std::vector<V> scratch(m.nodes, VX);
      int stamp = 0;
      while (true) {
        size_t i = next.fetch_add(1);
        if (i >= se_checks.size()) break;
        result[i] = chain_test_detects_se(m, patterns[0], se_checks[i].second, chain_of, position_of, mark, scratch, ++stamp);
      }
    };
    std::vector<std::thread> pool;
    for (int t = 0; t < threads; t++) pool.emplace_back(work);
    for (auto &th : pool) th.join();
    int found = 0;
    for (size_t i = 0; i < se_checks.size(); i++)
      if (result[i]) {
        cs.verdict[se_checks[i].first] = C_DT_CHAIN;
        cs.pattern[se_checks[i].first] = 0;
        found++;
      }
    say("chain test: %d of %zu scan enable pins stuck at 0 detected (%.1f s)", found, se_checks.size(), now() - start);
  }
  // faults that only the shift can show stay out of the capture simulation
  std::vector<int> open = open_classes(cs), capture_open;
  for (int c : open) {
    if (shift_only(m, st, m.faults[cs.reps[c]])) cs.verdict[c] = C_ND_SHIFT;
    else capture_open.push_back(c);
  }
  open.swap(capture_open);
  say("capture simulation: %zu open classes", open.size());

  std::vector<Scratch> scratch;
  for (int t = 0; t < threads; t++) scratch.emplace_back(m);
  Block block;
  FILE *curve = fopen(o.get("curve").c_str(), "w");
  if (!curve) fail("cannot write curve");
  fprintf(curve, "# patterns detected_classes, generated by dft/engine.cc\n");
  long detected_before = 0;
  for (size_t c = 0; c < cs.reps.size(); c++)
    if (cs.reps[c] >= 0 && (cs.verdict[c] == C_DT_CHAIN)) detected_before++;
  size_t total_open = open.size();
  for (size_t first = 1; first < patterns.size(); first += 64) {
    drop_block(m, patterns, first, block, open, cs, C_DT_CAPTURE, threads, scratch);
    size_t end = std::min(patterns.size(), first + 64);
    fprintf(curve, "%zu %ld\n", end, detected_before + (long)(total_open - open.size()));
    if (((first - 1) / 64) % 8 == 7 || end == patterns.size())
      say("  %zu patterns: %zu classes open (%.1f s)", end, open.size(), now() - start);
  }
  fclose(curve);
  tally(m, cs, "after the random patterns");
  write_state(o.get("state"), cs);
  say("simulation done in %.1f s on %d threads", now() - start, threads);
  return 0;
}

static int command_topoff(const Options &o) {
  double start = now();
  Model m = read_model(o.get("model"));
  int threads = atoi(o.get("threads").c_str());
  int limit = atoi(o.get("backtracks", "64").c_str());
  int secondary_limit = atoi(o.get("secondary-backtracks", "8").c_str());
  double budget = atof(o.get("seconds", "1800").c_str());
  // the top-off's fill LFSR starts 201 x 2^24 steps after the chain seed
  uint32_t fill = chain_seed(strtoul(o.get("seed").c_str(), nullptr, 0), FILL_STRETCH);
  ClassState cs = read_state(m, o.get("state"));
  Structure st = analyse(m);
  std::vector<int> queue = open_classes(cs);
  say("top-off: %zu open classes, backtrack limit %d (secondary %d), %d threads", queue.size(), limit,
      secondary_limit, threads);
  std::vector<Pattern> topoff;
  std::vector<Scratch> scratch;
  for (int t = 0; t < threads; t++) scratch.emplace_back(m);
  std::vector<Podem> engines;
  for (int t = 0; t < threads; t++) engines.emplace_back(m, st);
  std::vector<int> state_source(m.nodes, -1);
  for (size_t f = 0; f < m.scan_flops.size(); f++) state_source[m.cells[m.scan_flops[f]].state_node] = f;
  std::vector<int> data_source(m.nodes, -1);
  for (size_t k = 0; k < m.data_inputs.size(); k++) data_source[m.data_inputs[k]] = k;
  std::vector<char> tried(cs.reps.size(), 0);
  size_t cursor = 0;
  int rounds = 0;
  std::mutex lock;
  long counts[4] = {0, 0, 0, 0};
  size_t offset = atoi(o.get("offset", "0").c_str());
  int retry_limit = atoi(o.get("retry-backtracks", "20000").c_str());
  for (int phase = 0; phase < 2; phase++) {
  if (phase == 1) {
    // the aborted ones once more, with a deeper search
    queue.clear();
    for (size_t c = 0; c < cs.reps.size(); c++)
      if (cs.reps[c] >= 0 && cs.verdict[c] == C_ND_ABORT) {
        cs.verdict[c] = C_OPEN;
        queue.push_back(c);
      }
    cursor = 0;
    limit = retry_limit;
    counts[2] = 0;
    say("top-off: %zu aborted classes again, backtrack limit %d", queue.size(), limit);
  }
  while (true) {
    // skip what the last round's patterns caught
    std::vector<std::vector<std::pair<int, int>>> cubes;
    std::vector<std::pair<size_t, size_t>> chunks;
    size_t chunk_size = atoi(o.get("chunk", "128").c_str());
    while (cursor < queue.size() && chunks.size() < 16) {
      size_t end = std::min(queue.size(), cursor + chunk_size);
      chunks.push_back({cursor, end});
      cursor = end;
    }
    if (chunks.empty() || now() - start > budget) break;
    // each chunk reads the verdicts of earlier rounds only, so that the result
    // does not depend on the threads
    std::vector<std::vector<std::vector<std::pair<int, int>>>> chunk_cubes(chunks.size());
    std::vector<std::vector<std::pair<int, int>>> chunk_verdicts(chunks.size());
    std::atomic<size_t> next{0};
    auto work = [&](int t) {
      Podem &p = engines[t];
      while (true) {
        size_t k = next.fetch_add(1);
        if (k >= chunks.size()) break;
        auto [lo, hi] = chunks[k];
        std::vector<char> done(hi - lo, 0);
        for (size_t i = lo; i < hi; i++) {
          int cls = queue[i];
          if (done[i - lo] || cs.verdict[cls] != C_OPEN) continue;
          done[i - lo] = 1;
          std::vector<std::pair<int, int>> cube;
          size_t base = p.log.size();
          p.inject(m.faults[cs.reps[cls]]);
          int result = p.search(limit, cube);
          p.undo(base);
          int reason = C_UT_SEARCH;
          if (result == 0) {
            // search again with the macros' read data free: a test then means the macros block it
            std::vector<std::pair<int, int>> unused;
            p.macros_free = true;
            p.inject(m.faults[cs.reps[cls]]);
            int again = p.search(limit, unused);
            p.undo(base);
            reason = again == 1 ? C_UT_BLOCKED : again == 0 ? C_UT_REDUNDANT : C_UT_SEARCH;
            if (again == 0) {
              // and with the held resets free: a test then means the released reset hides the fault
              p.resets_free = true;
              p.inject(m.faults[cs.reps[cls]]);
              p.free_resets();
              int third = p.search(limit, unused);
              p.undo(base);
              p.resets_free = false;
              reason = third == 1 ? C_ND_HELD : third == 0 ? C_UT_REDUNDANT : C_UT_SEARCH;
            }
            p.macros_free = false;
          }
          if (result == 0) chunk_verdicts[k].push_back({cls, reason});  // a held reset makes it not detected
          else if (result == -1) chunk_verdicts[k].push_back({cls, C_ND_ABORT});
          else if (result == -2) chunk_verdicts[k].push_back({cls, C_ND_INCOMPLETE});
          if (result != 1) continue;
          // secondary faults of the chunk, on top of the cube
          for (size_t j = i + 1; j < hi; j++) {
            int other = queue[j];
            if (done[j - lo] || cs.verdict[other] != C_OPEN) continue;
            size_t mark = p.log.size();
            std::vector<int> changed;
            for (auto &[node, value] : cube) {
              V v = vconst(value);
              v.one &= 1;
              v.zero &= 1;
              p.set(node, v, v);
              changed.push_back(node);
            }
            p.stem = p.branch_cell = -1;
            p.imply(changed);
            p.inject(m.faults[cs.reps[other]]);
            std::vector<std::pair<int, int>> more;
            int r = p.search(secondary_limit, more);
            p.undo(mark);
            if (r == 1) {
              done[j - lo] = 1;
              cube.insert(cube.end(), more.begin(), more.end());
            }
          }
          chunk_cubes[k].push_back(cube);
        }
      }
    };
    std::vector<std::thread> pool;
    for (int t = 0; t < threads; t++) pool.emplace_back(work, t);
    for (auto &th : pool) th.join();
    for (size_t k = 0; k < chunks.size(); k++) {
      for (auto &[cls, verdict] : chunk_verdicts[k]) {
        cs.verdict[cls] = verdict;
        counts[verdict == C_ND_ABORT ? 2 : verdict == C_ND_INCOMPLETE ? 3 : 1]++;
      }
      for (auto &cube : chunk_cubes[k]) {
        cubes.push_back(cube);
        counts[0]++;
      }
    }
    // fill the cubes, then drop by simulation
    std::vector<Pattern> batch;
    for (auto &cube : cubes) {
      Pattern p;
      p.kind = 2;
      p.data.resize(m.data_inputs.size());
      p.state.resize(m.scan_flops.size());
      for (auto &bit : p.data) bit = lfsr_step(fill);
      for (auto &bit : p.state) bit = lfsr_step(fill);
      for (auto &[node, value] : cube) {
        if (data_source[node] >= 0) p.data[data_source[node]] = value;
        else if (state_source[node] >= 0) p.state[state_source[node]] = value;
      }
      streams_from_states(m, p, fill);
      batch.push_back(p);
    }
    // the new patterns are simulated on every class still open or given up on
    std::vector<int> open;
    for (size_t c = 0; c < cs.reps.size(); c++)
      if (cs.reps[c] >= 0 && (cs.verdict[c] == C_OPEN || cs.verdict[c] == C_ND_ABORT)) open.push_back(c);
    size_t base = topoff.size();
    for (auto &p : batch) topoff.push_back(p);
    for (size_t first = 0; first < batch.size(); first += 64) {
      Block block;
      std::vector<Pattern> slice(batch.begin() + first, batch.begin() + std::min(batch.size(), first + 64));
      drop_block(m, slice, 0, block, open, cs, C_DT_TOPOFF, threads, scratch, offset + base + first);
    }
    rounds++;
    say("  round %d: %zu patterns (%zu in all), %zu of %zu classes taken, detected %ld, untestable %ld, "
        "aborted %ld, incomplete %ld (%.1f s)", rounds, batch.size(), topoff.size(), cursor, queue.size(),
        counts[0], counts[1], counts[2], counts[3], now() - start);
  }
  }
  // what the search never reached stays not detected
  for (size_t c = 0; c < cs.reps.size(); c++)
    if (cs.reps[c] >= 0 && cs.verdict[c] == C_OPEN) cs.verdict[c] = C_ND_LEFT;
  // a search that proved a fault untestable must not have been detected by a pattern
  tally(m, cs, "after the top-off");
  write_state(o.get("state-out"), cs);
  write_stimulus(m, o.get("out"), o.get("level"), topoff, "deterministic top-off patterns");
  say("top-off done in %.1f s: %zu patterns", now() - start, topoff.size());
  return 0;
}

// Good responses of every pattern, and each fault's failing bits where asked
static int command_respond(const Options &o) {
  Model m = read_model(o.get("model"));
  std::vector<Pattern> patterns;
  std::stringstream list(o.get("patterns"));
  std::string path;
  while (std::getline(list, path, ',')) {
    auto more = read_stimulus(m, path);
    for (auto &p : more) {
      if (!patterns.empty() && p.kind == 0) continue;
      patterns.push_back(p);
    }
  }
  FILE *out = fopen(o.get("out").c_str(), "w");
  if (!out) fail("cannot write responses");
  fprintf(out, "# scan test of level %s with good responses, generated by dft/engine.cc\n", o.get("level").c_str());
  fprintf(out, "level %s\nshift %d\nchains %zu\ninputs %zu\noutputs %zu\npatterns %zu\n", o.get("level").c_str(),
          m.shift_cycles, m.chains.size(), m.data_inputs.size(), m.outputs.size(), patterns.size());
  for (auto &[node, name] : m.inputs) {
    int kind = m.source_kind[node];
    if (kind == S_CLOCK) fprintf(out, "clock %s\n", name.c_str());
    else if (kind == S_HIGH) fprintf(out, "hold %s 1\n", name.c_str());
    else if (kind == S_SCAN_EN) fprintf(out, "scan_enable %s\n", name.c_str());
  }
  for (size_t k = 0; k < m.data_inputs.size(); k++) fprintf(out, "input %zu %s\n", k, m.data_names[k].c_str());
  for (size_t k = 0; k < m.outputs.size(); k++) fprintf(out, "output %zu %s\n", k, m.outputs[k].second.c_str());
  for (size_t c = 0; c < m.chains.size(); c++)
    fprintf(out, "chain %zu %s %s %zu\n", c, m.chains[c].scan_in.c_str(), m.chains[c].scan_out.c_str(),
            m.chains[c].flops.size());
  const char *kinds[] = {"chain", "random", "topoff"};
  int length = m.shift_cycles;
  Block block;
  for (size_t first = 0; first < patterns.size(); first += 64) {
    good_block(m, patterns, first, block);
    for (int lane = 0; lane < block.count; lane++) {
      const Pattern &p = patterns[first + lane];
      fprintf(out, "pattern %zu %s\n", first + lane, kinds[p.kind]);
      fprintf(out, "pi %s\n", to_hex(p.data).c_str());
      for (size_t c = 0; c < p.streams.size(); c++) fprintf(out, "load %zu %s\n", c, to_hex(p.streams[c]).c_str());
      if (p.kind == 0) {
        // chain test: scan_out shows the stream after the chain's length
        for (size_t c = 0; c < m.chains.size(); c++) {
          const Chain &ch = m.chains[c];
          int len = ch.flops.size(), cycles = 2 * length;
          std::vector<uint8_t> value(cycles, 0), mask(cycles, 0);
          int polarity = ch.inversion[len - 1] ^ ch.out_inversion;
          for (int cycle = len; cycle < cycles; cycle++) {
            value[cycle] = p.streams[c][cycle - len] ^ polarity;
            mask[cycle] = 1;
          }
          fprintf(out, "unload %zu %s %s\n", c, to_hex(value).c_str(), to_hex(mask).c_str());
        }
        continue;
      }
      std::vector<uint8_t> po_value(m.outputs.size()), po_mask(m.outputs.size());
      for (size_t k = 0; k < m.outputs.size(); k++) {
        const V &v = block.value[m.outputs[k].first];
        po_value[k] = (v.one >> lane) & 1;
        po_mask[k] = ((v.one | v.zero) >> lane) & 1;
      }
      fprintf(out, "po %s %s\n", to_hex(po_value).c_str(), to_hex(po_mask).c_str());
      for (size_t c = 0; c < m.chains.size(); c++) {
        const Chain &ch = m.chains[c];
        int len = ch.flops.size();
        std::vector<uint8_t> value(length, 0), mask(length, 0);
        for (int cycle = 0; cycle < len; cycle++) {
          int q = len - 1 - cycle;
          const V &v = block.captured[m.flop_index[ch.flops[q]]];
          int polarity = ch.inversion[q] ^ ch.inversion[len - 1] ^ ch.out_inversion;
          if ((v.one | v.zero) >> lane & 1) {
            value[cycle] = ((v.one >> lane) & 1) ^ polarity;
            mask[cycle] = 1;
          }
        }
        fprintf(out, "unload %zu %s %s\n", c, to_hex(value).c_str(), to_hex(mask).c_str());
      }
    }
  }
  fclose(out);
  say("wrote %s: %zu patterns", o.get("out").c_str(), patterns.size());

  // no pattern may detect a fault that was proven untestable
  if (o.values.count("state")) {
    ClassState cs = read_state(m, o.get("state"));
    std::vector<int> proven;
    for (size_t c = 0; c < cs.reps.size(); c++)
      if (cs.reps[c] >= 0 && std::string(class_names[cs.verdict[c]]).rfind("untestable", 0) == 0) proven.push_back(c);
    int threads = atoi(o.get("threads", "4").c_str());
    std::vector<Scratch> scratch;
    for (int t = 0; t < threads; t++) scratch.emplace_back(m);
    std::vector<int> open = proven;
    ClassState probe = cs;
    for (int c : open) probe.verdict[c] = C_OPEN;
    for (size_t first = 1; first < patterns.size(); first += 64) {
      Block b;
      drop_block(m, patterns, first, b, open, probe, C_DT_CAPTURE, threads, scratch);
    }
    size_t caught = proven.size() - open.size();
    say("check: %zu untestable classes simulated on %zu patterns, %zu detected", proven.size(), patterns.size() - 1, caught);
    if (caught) {
      for (int c : proven)
        if (probe.verdict[c] == C_DT_CAPTURE) {
          say("check: class %d (%s) is detected by pattern %d", c, class_names[cs.verdict[c]], probe.pattern[c]);
          break;
        }
      return 1;
    }
  }
  return 0;
}

// Failing bits of chosen faults on chosen patterns, for the replay's injections
static int command_predict(const Options &o) {
  Model m = read_model(o.get("model"));
  std::vector<Pattern> patterns;
  std::stringstream list(o.get("patterns"));
  std::string path;
  while (std::getline(list, path, ',')) {
    auto more = read_stimulus(m, path);
    for (auto &p : more) {
      if (!patterns.empty() && p.kind == 0) continue;
      patterns.push_back(p);
    }
  }
  std::vector<int> wanted;
  if (o.values.count("faults-file")) {
    std::ifstream file(o.get("faults-file"));
    if (!file) fail("cannot read " + o.get("faults-file"));
    int f;
    while (file >> f) wanted.push_back(f);
  } else {
    std::stringstream s(o.get("faults"));
    std::string item;
    while (std::getline(s, item, ',')) wanted.push_back(atoi(item.c_str()));
  }
  for (int f : wanted)
    if (f < 0 || f >= (int)m.faults.size()) fail("no fault " + std::to_string(f));
  FILE *out = fopen(o.get("out").c_str(), "w");
  if (!out) fail("cannot write predictions");
  fprintf(out, "# fault pattern point, generated by dft/engine.cc: point is flop cell or output name\n");
  Scratch scratch(m);
  Block block;
  for (size_t first = 0; first < patterns.size(); first += 64) {
    std::vector<Pattern> slice(patterns.begin() + first, patterns.begin() + std::min(patterns.size(), first + 64));
    good_block(m, slice, 0, block);
    for (int f : wanted) {
      std::vector<std::pair<u64, int>> all;
      simulate_fault(m, block, m.faults[f], scratch, &all);
      for (auto &[mask, point] : all)
        for (int lane = 0; lane < block.count; lane++)
          if ((mask >> lane) & 1) {
            if (slice[lane].kind == 0) continue;
            if (point >= 0) fprintf(out, "%d %zu flop %d\n", f, first + lane, m.scan_flops[point]);
            else fprintf(out, "%d %zu output %s\n", f, first + lane, m.outputs[-point - 2].second.c_str());
          }
    }
  }
  fclose(out);
  return 0;
}

int main(int argc, char **argv) {
  if (argc < 2) fail("usage: engine generate|simulate|topoff|respond|predict --key value ...");
  std::string command = argv[1];
  Options o;
  for (int k = 2; k + 1 < argc; k += 2) {
    if (strncmp(argv[k], "--", 2)) fail(std::string("option ") + argv[k]);
    o.values[argv[k] + 2] = argv[k + 1];
  }
  if (command == "generate") return command_generate(o);
  if (command == "simulate") return command_simulate(o);
  if (command == "topoff") return command_topoff(o);
  if (command == "respond") return command_respond(o);
  if (command == "predict") return command_predict(o);
  fail("unknown command " + command);
}
