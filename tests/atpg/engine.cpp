// Stuck-at and transition fault simulator and test generator
#include <algorithm>
#include <chrono>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <iostream>
#include <sstream>
#include <string>
#include <thread>
#include <unordered_map>
#include <vector>

#include "sat.h"

namespace atpg {
namespace {

using Word = uint64_t;

// Two rails: a bit set in one is a known 1, in zero a known 0, in neither X.
struct Value {
  Word one;
  Word zero;
  bool operator==(const Value& other) const { return one == other.one && zero == other.zero; }
  bool operator!=(const Value& other) const { return !(*this == other); }
};

constexpr Value kX{0, 0};
constexpr Value kZero{0, ~Word(0)};
constexpr Value kOne{~Word(0), 0};

enum Op { kNot = 0, kAnd = 1, kOr = 2, kXor = 3, kConst0 = 4, kConst1 = 5 };

struct Type {
  int inputs = 0;
  int outputs = 0;
  std::vector<int> code;   // triples: op, a, b; the result of op k goes to register inputs + k
  std::vector<int> result; // register of each output
};

enum SourceKind { kFree, kUnknown, kProtocol, kDomain };

struct Source {
  int net;
  SourceKind kind;
  std::vector<int> values;  // one for kProtocol, one a domain for kDomain
};

struct Cell {
  int type;
  int first_input;
  int first_output;
  int level;
};

struct Observe {
  int net;
  int domain;  // -1 for every domain
  int relaxed; // 1: observed only when X sources are set free
};

// A transition fault is a stuck-at fault in the capture frame that counts
// only where the launch frame's copy of the pin holds the initial value.
struct Fault {
  int cell;
  int pin;  // inputs first, then outputs
  int stuck;
  int launch_net = -1;
  int launch_value = 0;
};

enum FaultClass {
  kUndetected,
  kDetected,
  kUnusedSite,
  kBlockedX,
  kBlockedConstant,
  kRedundant,
  kUntestableUndecided,
  kAborted,
};

const char* class_name(int c) {
  switch (c) {
    case kDetected: return "DT";
    case kUnusedSite: return "UT_UNUSED";
    case kBlockedX: return "UT_BLOCKED_X";
    case kBlockedConstant: return "UT_BLOCKED_CONSTANT";
    case kRedundant: return "UT_REDUNDANT";
    case kUntestableUndecided: return "UT_CAUSE_UNDECIDED";
    case kAborted: return "AB";
    default: return "UD";
  }
}

struct Pattern {
  int domain;
  std::vector<uint8_t> bits;  // one a free source
};

double seconds_since(std::chrono::steady_clock::time_point start) {
  return std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
}

class Rng {
 public:
  explicit Rng(uint64_t seed) : state_(seed * 0x9E3779B97F4A7C15ull + 1) {}
  uint64_t next() {
    state_ ^= state_ >> 12;
    state_ ^= state_ << 25;
    state_ ^= state_ >> 27;
    return state_ * 0x2545F4914F6CDD1Dull;
  }

 private:
  uint64_t state_;
};

[[noreturn]] void fail(const std::string& message) {
  std::cerr << "engine: " << message << std::endl;
  std::exit(2);
}

class Model {
 public:
  int version = 1;
  int domains = 0;
  std::vector<Type> types;
  int nets = 0;
  std::vector<Source> sources;
  std::vector<Cell> cells;
  std::vector<int> cell_inputs;
  std::vector<int> cell_outputs;
  std::vector<Observe> observes;
  std::vector<Fault> faults;

  // derived
  std::vector<int> driver;        // cell driving each net, -1 for a source
  std::vector<int> driver_source; // source driving each net, -1 for a cell
  std::vector<int> sink_start;
  std::vector<int> sinks;         // cells reading each net
  std::vector<int> order;         // cells by level
  int levels = 0;
  std::vector<uint32_t> observed_in;  // per net: bit d for domain d, unrelaxed
  std::vector<uint32_t> observed_relaxed;
  std::vector<int> free_index;    // per source, its place in a pattern or -1

  void read(const std::string& path);
  void derive();
  int input(int cell, int k) const { return cell_inputs[cells[cell].first_input + k]; }
  int output(int cell, int k) const { return cell_outputs[cells[cell].first_output + k]; }
  const Type& type_of(int cell) const { return types[cells[cell].type]; }
};

void Model::read(const std::string& path) {
  std::ifstream in(path);
  if (!in) fail("cannot open the model " + path);
  std::string word;
  auto expect = [&](const char* name) {
    if (!(in >> word) || word != name) fail(std::string("model: expected '") + name + "', got '" + word + "'");
  };
  auto number = [&]() {
    long long v;
    if (!(in >> v)) fail("model: expected a number");
    return static_cast<int>(v);
  };
  expect("model");
  version = number();
  if (version != 1 && version != 2) fail("model: unknown version");
  expect("domains");
  domains = number();
  expect("types");
  types.resize(number());
  for (Type& t : types) {
    t.inputs = number();
    t.outputs = number();
    int ops = number();
    t.code.resize(3 * ops);
    for (int& v : t.code) v = number();
    t.result.resize(t.outputs);
    for (int& v : t.result) v = number();
    for (int k = 0; k < ops; k++) {
      int op = t.code[3 * k];
      if (op < kNot || op > kConst1) fail("model: unknown op");
      int operands = op == kNot ? 1 : (op >= kConst0 ? 0 : 2);
      for (int j = 1; j <= operands; j++) {
        if (t.code[3 * k + j] < 0 || t.code[3 * k + j] >= t.inputs + k) fail("model: op reads a later register");
      }
    }
    for (int r : t.result) {
      if (r < 0 || r >= t.inputs + ops) fail("model: output register out of range");
    }
  }
  expect("nets");
  nets = number();
  expect("sources");
  sources.resize(number());
  for (Source& s : sources) {
    s.net = number();
    in >> word;
    if (word == "F") {
      s.kind = kFree;
    } else if (word == "X") {
      s.kind = kUnknown;
    } else if (word == "C") {
      s.kind = kProtocol;
      s.values.push_back(number());
    } else if (word == "D") {
      s.kind = kDomain;
      for (int d = 0; d < domains; d++) s.values.push_back(number());
    } else {
      fail("model: unknown source kind " + word);
    }
  }
  expect("cells");
  cells.resize(number());
  for (Cell& c : cells) {
    c.type = number();
    if (c.type < 0 || c.type >= static_cast<int>(types.size())) fail("model: bad cell type");
    const Type& t = types[c.type];
    c.first_input = static_cast<int>(cell_inputs.size());
    for (int k = 0; k < t.inputs; k++) cell_inputs.push_back(number());
    c.first_output = static_cast<int>(cell_outputs.size());
    for (int k = 0; k < t.outputs; k++) cell_outputs.push_back(number());
  }
  expect("observe");
  observes.resize(number());
  for (Observe& o : observes) {
    o.net = number();
    o.domain = number();
    o.relaxed = number();
  }
  expect("faults");
  faults.resize(number());
  for (Fault& f : faults) {
    f.cell = number();
    f.pin = number();
    f.stuck = number();
    if (version == 2) {
      f.launch_net = number();
      f.launch_value = number();
    }
  }
  expect("end");
}

void Model::derive() {
  driver.assign(nets, -1);
  driver_source.assign(nets, -1);
  for (size_t s = 0; s < sources.size(); s++) {
    int n = sources[s].net;
    if (n < 0 || n >= nets) fail("model: source net out of range");
    if (driver_source[n] >= 0) fail("model: net with two sources");
    driver_source[n] = static_cast<int>(s);
  }
  for (size_t c = 0; c < cells.size(); c++) {
    for (int k = 0; k < type_of(c).outputs; k++) {
      int n = output(c, k);
      if (n < 0 || n >= nets) fail("model: cell output out of range");
      if (driver[n] >= 0 || driver_source[n] >= 0) fail("model: net with two drivers");
      driver[n] = static_cast<int>(c);
    }
    for (int k = 0; k < type_of(c).inputs; k++) {
      int n = input(c, k);
      if (n < 0 || n >= nets) fail("model: cell input out of range");
    }
  }
  for (int n = 0; n < nets; n++) {
    if (driver[n] < 0 && driver_source[n] < 0) fail("model: net " + std::to_string(n) + " has no driver");
  }

  // fanout lists
  std::vector<int> count(nets + 1, 0);
  for (size_t c = 0; c < cells.size(); c++) {
    for (int k = 0; k < type_of(c).inputs; k++) count[input(c, k) + 1]++;
  }
  for (int n = 0; n < nets; n++) count[n + 1] += count[n];
  sink_start = count;
  sinks.assign(count[nets], 0);
  std::vector<int> fill(count.begin(), count.end() - 1);
  for (size_t c = 0; c < cells.size(); c++) {
    for (int k = 0; k < type_of(c).inputs; k++) sinks[fill[input(c, k)]++] = static_cast<int>(c);
  }

  // levelize; a cell left over sits on a combinational loop
  std::vector<int> pending(cells.size());
  std::vector<int> ready;
  for (size_t c = 0; c < cells.size(); c++) {
    int waiting = 0;
    for (int k = 0; k < type_of(c).inputs; k++) {
      if (driver[input(c, k)] >= 0) waiting++;
    }
    pending[c] = waiting;
    cells[c].level = 0;
    if (waiting == 0) ready.push_back(static_cast<int>(c));
  }
  order.clear();
  for (size_t head = 0; head < ready.size(); head++) {
    int c = ready[head];
    order.push_back(c);
    for (int k = 0; k < type_of(c).outputs; k++) {
      int n = output(c, k);
      for (int s = sink_start[n]; s < sink_start[n + 1]; s++) {
        int sink = sinks[s];
        cells[sink].level = std::max(cells[sink].level, cells[c].level + 1);
        if (--pending[sink] == 0) ready.push_back(sink);
      }
    }
  }
  if (order.size() != cells.size()) fail("model: combinational loop through " +
                                         std::to_string(cells.size() - order.size()) + " cells");
  std::stable_sort(order.begin(), order.end(), [&](int a, int b) { return cells[a].level < cells[b].level; });
  levels = 0;
  for (const Cell& c : cells) levels = std::max(levels, c.level + 1);

  observed_in.assign(nets, 0);
  observed_relaxed.assign(nets, 0);
  uint32_t every = (domains >= 32) ? ~0u : ((1u << domains) - 1);
  for (const Observe& o : observes) {
    if (o.net < 0 || o.net >= nets) fail("model: observed net out of range");
    uint32_t bits = o.domain < 0 ? every : (1u << o.domain);
    observed_relaxed[o.net] |= bits;
    if (!o.relaxed) observed_in[o.net] |= bits;
  }
  free_index.assign(sources.size(), -1);
  int next = 0;
  for (size_t s = 0; s < sources.size(); s++) {
    if (sources[s].kind == kFree) free_index[s] = next++;
  }
  for (const Fault& f : faults) {
    if (f.cell < 0 || f.cell >= static_cast<int>(cells.size())) fail("model: fault on a missing cell");
    const Type& t = type_of(f.cell);
    if (f.pin < 0 || f.pin >= t.inputs + t.outputs) fail("model: fault on a missing pin");
    if (f.launch_net >= nets || (version == 2 && f.launch_net < 0)) fail("model: launch net out of range");
  }
}

inline Value v_not(Value a) { return {a.zero, a.one}; }
inline Value v_and(Value a, Value b) { return {a.one & b.one, a.zero | b.zero}; }
inline Value v_or(Value a, Value b) { return {a.one | b.one, a.zero & b.zero}; }
inline Value v_xor(Value a, Value b) {
  return {(a.one & b.zero) | (a.zero & b.one), (a.one & b.one) | (a.zero & b.zero)};
}

// Run a cell's code on values in registers[0 .. inputs-1]
inline void run_code(const Type& t, Value* registers) {
  int r = t.inputs;
  const int* code = t.code.data();
  size_t ops = t.code.size() / 3;
  for (size_t k = 0; k < ops; k++, r++) {
    const int* op = code + 3 * k;
    switch (op[0]) {
      case kNot: registers[r] = v_not(registers[op[1]]); break;
      case kAnd: registers[r] = v_and(registers[op[1]], registers[op[2]]); break;
      case kOr: registers[r] = v_or(registers[op[1]], registers[op[2]]); break;
      case kXor: registers[r] = v_xor(registers[op[1]], registers[op[2]]); break;
      case kConst0: registers[r] = kZero; break;
      default: registers[r] = kOne; break;
    }
  }
}

constexpr int kRegisters = 256;

class Simulator {
 public:
  explicit Simulator(const Model& model) : model_(model), good_(model.nets, kX) {
    for (const Type& t : model.types) {
      if (t.inputs + static_cast<int>(t.code.size() / 3) > kRegisters) fail("model: cell code too long");
    }
  }

  // Load up to 64 patterns of one domain and simulate the good machine
  void load(const std::vector<const Pattern*>& block, int domain) {
    domain_ = domain;
    valid_ = block.size() >= 64 ? ~Word(0) : ((Word(1) << block.size()) - 1);
    for (size_t s = 0; s < model_.sources.size(); s++) {
      const Source& source = model_.sources[s];
      Value v = kX;
      switch (source.kind) {
        case kFree: {
          int index = model_.free_index[s];
          Word ones = 0;
          for (size_t p = 0; p < block.size(); p++) {
            if (block[p]->bits[index]) ones |= Word(1) << p;
          }
          v = {ones, ~ones};
          break;
        }
        case kUnknown: v = kX; break;
        case kProtocol: v = source.values[0] ? kOne : kZero; break;
        case kDomain: v = source.values[domain] ? kOne : kZero; break;
      }
      good_[source.net] = v;
    }
    Value registers[kRegisters];
    for (int c : model_.order) {
      const Type& t = model_.type_of(c);
      for (int k = 0; k < t.inputs; k++) registers[k] = good_[model_.input(c, k)];
      run_code(t, registers);
      for (int k = 0; k < t.outputs; k++) good_[model_.output(c, k)] = registers[t.result[k]];
    }
  }

  const std::vector<Value>& good() const { return good_; }
  int domain() const { return domain_; }
  Word valid() const { return valid_; }

 private:
  const Model& model_;
  std::vector<Value> good_;
  int domain_ = 0;
  Word valid_ = 0;
};

// Event-driven propagation of one fault against the loaded good machine
class FaultPropagator {
 public:
  explicit FaultPropagator(const Model& model)
      : model_(model), faulty_(model.nets, kX), stamp_(model.nets, 0), cell_stamp_(model.cells.size(), 0),
        buckets_(model.levels + 1) {}

  // Bits of the patterns that detect the fault; stops at the first detection
  Word detect(const Simulator& sim, const Fault& fault) {
    const std::vector<Value>& good = sim.good();
    serial_++;
    if (serial_ == 0) {
      std::fill(stamp_.begin(), stamp_.end(), 0);
      std::fill(cell_stamp_.begin(), cell_stamp_.end(), 0);
      serial_ = 1;
    }
    uint32_t domain_bit = 1u << sim.domain();
    Word valid = sim.valid();
    if (fault.launch_net >= 0) {
      const Value& launch = good[fault.launch_net];
      valid &= fault.launch_value ? launch.one : launch.zero;
      if (!valid) return 0;
    }
    Word found = 0;
    const Type& site_type = model_.type_of(fault.cell);
    Value forced = fault.stuck ? kOne : kZero;
    low_ = model_.levels;
    high_ = -1;
    if (fault.pin < site_type.inputs) {
      schedule(fault.cell);
    } else {
      int n = model_.output(fault.cell, fault.pin - site_type.inputs);
      if (good[n] == forced) return 0;
      faulty_[n] = forced;
      stamp_[n] = serial_;
      if (model_.observed_in[n] & domain_bit) {
        found = ((good[n].one & forced.zero) | (good[n].zero & forced.one)) & valid;
        if (found) return found;
      }
      schedule_sinks(n);
    }

    Value registers[kRegisters];
    for (int level = low_; level <= high_; level++) {
      std::vector<int>& bucket = buckets_[level];
      for (size_t i = 0; i < bucket.size(); i++) {
        int c = bucket[i];
        const Type& t = model_.type_of(c);
        for (int k = 0; k < t.inputs; k++) {
          int n = model_.input(c, k);
          registers[k] = stamp_[n] == serial_ ? faulty_[n] : good[n];
        }
        if (c == fault.cell && fault.pin < t.inputs) registers[fault.pin] = forced;
        run_code(t, registers);
        for (int k = 0; k < t.outputs; k++) {
          int n = model_.output(c, k);
          Value v = registers[t.result[k]];
          if (c == fault.cell && fault.pin == t.inputs + k) v = forced;
          if (v == good[n]) continue;
          faulty_[n] = v;
          stamp_[n] = serial_;
          if (model_.observed_in[n] & domain_bit) {
            found |= ((good[n].one & v.zero) | (good[n].zero & v.one)) & valid;
          }
          schedule_sinks(n);
        }
        if (found) break;
      }
      if (found) {
        for (int rest = level; rest <= high_; rest++) buckets_[rest].clear();
        return found;
      }
      bucket.clear();
    }
    return found;
  }

 private:
  void schedule(int c) {
    if (cell_stamp_[c] == serial_) return;
    cell_stamp_[c] = serial_;
    int level = model_.cells[c].level;
    buckets_[level].push_back(c);
    low_ = std::min(low_, level);
    high_ = std::max(high_, level);
  }
  void schedule_sinks(int n) {
    for (int s = model_.sink_start[n]; s < model_.sink_start[n + 1]; s++) schedule(model_.sinks[s]);
  }

  const Model& model_;
  std::vector<Value> faulty_;
  std::vector<uint32_t> stamp_;
  std::vector<uint32_t> cell_stamp_;
  std::vector<std::vector<int>> buckets_;
  uint32_t serial_ = 0;
  int low_ = 0;
  int high_ = 0;
};

// Rails of a net as solver literals
struct Rails {
  int one;
  int zero;
};

class Generator {
 public:
  enum Outcome { kFound, kNoTest, kGaveUp };

  explicit Generator(const Model& model)
      : model_(model), net_mark_(model.nets, 0), cone_mark_(model.nets, 0), good_(model.nets),
        faulty_(model.nets) {}

  // Look for a pattern that detects the fault in the domain. Level 0 is
  // the real protocol, 1 also frees the X sources and watches the black
  // boxes, 2 also frees the protocol constants. Assumptions fix free
  // sources of a pattern under construction.
  Outcome solve(const Fault& fault, int domain, int level, long conflict_limit,
                const std::vector<int8_t>* fixed, std::vector<int8_t>* found, bool* reaches,
                size_t target_cap = 0) {
    serial_ += 2;
    uint32_t fanout = serial_;
    uint32_t fanin = serial_ + 1;
    const Type& site_type = model_.type_of(fault.cell);
    uint32_t domain_bit = 1u << domain;
    const std::vector<uint32_t>& watched = level >= 1 ? model_.observed_relaxed : model_.observed_in;

    // forward cone of the site and the watched nets in it
    std::vector<int> frontier;
    std::vector<int> targets;
    std::vector<int> cone_cells;
    auto mark_net = [&](int n) {
      if (net_mark_[n] == fanout) return;
      net_mark_[n] = fanout;
      frontier.push_back(n);
      if (watched[n] & domain_bit) targets.push_back(n);
    };
    cell_seen_.resize(model_.cells.size(), 0);
    std::vector<int> forward_cells;
    auto visit_cell = [&](int c) {
      if (cell_seen_[c] == fanout) return;
      cell_seen_[c] = fanout;
      forward_cells.push_back(c);
      for (int k = 0; k < model_.type_of(c).outputs; k++) mark_net(model_.output(c, k));
    };
    if (fault.pin < site_type.inputs) {
      visit_cell(fault.cell);
    } else {
      mark_net(model_.output(fault.cell, fault.pin - site_type.inputs));
    }
    for (size_t head = 0; head < frontier.size(); head++) {
      int n = frontier[head];
      for (int s = model_.sink_start[n]; s < model_.sink_start[n + 1]; s++) visit_cell(model_.sinks[s]);
    }
    *reaches = !targets.empty();
    if (targets.empty()) return kNoTest;
    bool capped = target_cap > 0 && targets.size() > target_cap;
    if (capped) targets.resize(target_cap);
    last_capped_ = capped;

    // backward cone of the watched nets and of the site
    std::vector<int> stack(targets.begin(), targets.end());
    if (fault.pin < site_type.inputs) {
      for (int k = 0; k < site_type.inputs; k++) stack.push_back(model_.input(fault.cell, k));
    } else {
      stack.push_back(model_.output(fault.cell, fault.pin - site_type.inputs));
    }
    if (fault.launch_net >= 0) stack.push_back(fault.launch_net);
    std::vector<int> sources_used;
    while (!stack.empty()) {
      int n = stack.back();
      stack.pop_back();
      if (cone_mark_[n] == fanin) continue;
      cone_mark_[n] = fanin;
      int c = model_.driver[n];
      if (c < 0) {
        sources_used.push_back(model_.driver_source[n]);
        continue;
      }
      if (cell_seen_fanin_.size() < model_.cells.size()) cell_seen_fanin_.resize(model_.cells.size(), 0);
      if (cell_seen_fanin_[c] == fanin) continue;
      cell_seen_fanin_[c] = fanin;
      cone_cells.push_back(c);
      for (int k = 0; k < model_.type_of(c).inputs; k++) stack.push_back(model_.input(c, k));
    }
    std::sort(cone_cells.begin(), cone_cells.end(),
              [&](int a, int b) { return model_.cells[a].level < model_.cells[b].level; });
    last_cone_ = cone_cells.size();
    last_targets_ = targets.size();

    Solver solver;
    solver_ = &solver;
    and_cache_.clear();

    // good machine
    std::vector<std::pair<int, int>> free_vars;  // free index, variable
    for (int s : sources_used) {
      const Source& source = model_.sources[s];
      Rails r{kFalse, kFalse};
      bool free = source.kind == kFree || (level >= 1 && source.kind == kUnknown) ||
                  (level >= 2 && source.kind == kProtocol);
      if (free) {
        int v = solver.new_variable();
        r = {literal(v), literal(v, true)};
        if (source.kind == kFree) free_vars.push_back({model_.free_index[s], v});
      } else if (source.kind == kProtocol) {
        r = source.values[0] ? Rails{kTrue, kFalse} : Rails{kFalse, kTrue};
      } else if (source.kind == kDomain) {
        r = source.values[domain] ? Rails{kTrue, kFalse} : Rails{kFalse, kTrue};
      }
      good_[source.net] = r;
    }
    std::vector<Rails> registers(kRegisters);
    for (int c : cone_cells) {
      const Type& t = model_.type_of(c);
      for (int k = 0; k < t.inputs; k++) registers[k] = good_[model_.input(c, k)];
      encode(t, registers);
      for (int k = 0; k < t.outputs; k++) good_[model_.output(c, k)] = registers[t.result[k]];
    }

    // faulty machine over the forward cone
    Rails forced = fault.stuck ? Rails{kTrue, kFalse} : Rails{kFalse, kTrue};
    std::sort(forward_cells.begin(), forward_cells.end(),
              [&](int a, int b) { return model_.cells[a].level < model_.cells[b].level; });
    if (fault.pin >= site_type.inputs) faulty_[model_.output(fault.cell, fault.pin - site_type.inputs)] = forced;
    for (int c : forward_cells) {
      if (cell_seen_fanin_[c] != fanin) continue;  // reaches no watched net
      const Type& t = model_.type_of(c);
      for (int k = 0; k < t.inputs; k++) {
        int n = model_.input(c, k);
        registers[k] = net_mark_[n] == fanout ? faulty_[n] : good_[n];
      }
      if (c == fault.cell && fault.pin < t.inputs) registers[fault.pin] = forced;
      encode(t, registers);
      for (int k = 0; k < t.outputs; k++) {
        int n = model_.output(c, k);
        if (c == fault.cell && fault.pin == t.inputs + k) {
          faulty_[n] = forced;
        } else {
          faulty_[n] = registers[t.result[k]];
        }
      }
    }

    // a difference at some watched net
    std::vector<int> any;
    for (int n : targets) {
      if (cone_mark_[n] != fanin) continue;
      int a = gate_and(good_[n].one, faulty_[n].zero);
      int b = gate_and(good_[n].zero, faulty_[n].one);
      if (a == kTrue || b == kTrue) {
        any.assign(1, kTrue);
        break;
      }
      if (a != kFalse) any.push_back(a);
      if (b != kFalse) any.push_back(b);
    }
    if (any.empty()) return capped ? kGaveUp : kNoTest;
    solver.add_clause(any);

    // set up the launch value in the first frame
    if (fault.launch_net >= 0) {
      const Rails& launch = good_[fault.launch_net];
      solver.add_clause({fault.launch_value ? launch.one : launch.zero});
    }

    std::vector<int> assumptions;
    if (fixed) {
      for (auto [index, v] : free_vars) {
        int8_t want = (*fixed)[index];
        if (want >= 0) assumptions.push_back(literal(v, want == 0));
      }
    }
    Solver::Result result = solver.solve(assumptions, conflict_limit, 4000000);
    conflicts_ += solver.conflicts();
    solver_ = nullptr;
    if (result == Solver::kUnknown) return kGaveUp;
    if (result == Solver::kUnsat) return (fixed && !assumptions.empty()) || capped ? kGaveUp : kNoTest;
    if (found) {
      for (auto [index, v] : free_vars) (*found)[index] = solver.model_value(literal(v)) ? 1 : 0;
    }
    return kFound;
  }

  // A test found on a few watched nets is a test; only the full set proves none
  Outcome attempt(const Fault& fault, int domain, int level, long conflict_limit,
                  const std::vector<int8_t>* fixed, std::vector<int8_t>* found, bool* reaches,
                  bool full = true) {
    size_t widest = 0;
    Outcome o = kNoTest;
    for (size_t cap : {size_t(8), size_t(64), size_t(0)}) {
      if (cap != 8 && !full) return kGaveUp;
      o = solve(fault, domain, level, conflict_limit, fixed, found, reaches, cap);
      widest = std::max(widest, last_cone_);
      if (o == kFound || !last_capped_) break;
    }
    last_cone_ = widest;
    return o;
  }

  long conflicts() const { return conflicts_; }
  size_t last_cone() const { return last_cone_; }
  bool last_capped() const { return last_capped_; }
  size_t last_targets() const { return last_targets_; }

 private:
  int gate_and(int a, int b) {
    if (a == kFalse || b == kFalse) return kFalse;
    if (a == kTrue) return b;
    if (b == kTrue || a == b) return a;
    if (a == negate(b)) return kFalse;
    if (a > b) std::swap(a, b);
    uint64_t key = (static_cast<uint64_t>(a) << 32) | static_cast<uint32_t>(b);
    auto known = and_cache_.find(key);
    if (known != and_cache_.end()) return known->second;
    int v = literal(solver_->new_variable());
    solver_->add_clause({negate(v), a});
    solver_->add_clause({negate(v), b});
    solver_->add_clause({v, negate(a), negate(b)});
    and_cache_.emplace(key, v);
    return v;
  }
  int gate_or(int a, int b) { return negate(gate_and(negate(a), negate(b))); }
  int gate_xor(int a, int b) {
    if (a == kFalse) return b;
    if (b == kFalse) return a;
    if (a == kTrue) return negate(b);
    if (b == kTrue) return negate(a);
    if (a == b) return kFalse;
    if (a == negate(b)) return kTrue;
    int v = literal(solver_->new_variable());
    solver_->add_clause({negate(v), a, b});
    solver_->add_clause({negate(v), negate(a), negate(b)});
    solver_->add_clause({v, negate(a), b});
    solver_->add_clause({v, a, negate(b)});
    return v;
  }
  static bool binary(Rails r) { return r.zero == negate(r.one); }

  // Rails that are complements of each other carry no X and take one
  // literal; the two-rail form is kept only where an X source reaches.
  void encode(const Type& t, std::vector<Rails>& registers) {
    int r = t.inputs;
    size_t ops = t.code.size() / 3;
    for (size_t k = 0; k < ops; k++, r++) {
      const int* op = t.code.data() + 3 * k;
      Rails a = registers[op[1]];
      Rails b = registers[op[2]];
      bool plain = op[0] <= kXor && binary(a) && (op[0] == kNot || binary(b));
      switch (op[0]) {
        case kNot: registers[r] = {a.zero, a.one}; break;
        case kAnd:
          if (plain) {
            int o = gate_and(a.one, b.one);
            registers[r] = {o, negate(o)};
          } else {
            registers[r] = {gate_and(a.one, b.one), gate_or(a.zero, b.zero)};
          }
          break;
        case kOr:
          if (plain) {
            int o = gate_or(a.one, b.one);
            registers[r] = {o, negate(o)};
          } else {
            registers[r] = {gate_or(a.one, b.one), gate_and(a.zero, b.zero)};
          }
          break;
        case kXor:
          if (plain) {
            int o = gate_xor(a.one, b.one);
            registers[r] = {o, negate(o)};
          } else {
            registers[r] = {gate_or(gate_and(a.one, b.zero), gate_and(a.zero, b.one)),
                            gate_or(gate_and(a.one, b.one), gate_and(a.zero, b.zero))};
          }
          break;
        case kConst0: registers[r] = {kFalse, kTrue}; break;
        default: registers[r] = {kTrue, kFalse}; break;
      }
    }
  }

  const Model& model_;
  std::vector<uint32_t> net_mark_;
  std::vector<uint32_t> cone_mark_;
  std::vector<uint32_t> cell_seen_;
  std::vector<uint32_t> cell_seen_fanin_;
  std::vector<Rails> good_;
  std::vector<Rails> faulty_;
  uint32_t serial_ = 0;
  Solver* solver_ = nullptr;
  std::unordered_map<uint64_t, int> and_cache_;
  long conflicts_ = 0;
  size_t last_cone_ = 0;
  size_t last_targets_ = 0;
  bool last_capped_ = false;
};

struct Options {
  std::string model;
  std::string results;
  std::string patterns;
  int threads = 1;
  uint64_t seed = 1;
  long conflicts = 1000;
  int random_blocks = 64;
  int stall_blocks = 2;
  int merge_tries = 32;
  long target_limit = -1;
  double budget = 0;
  std::string target_log;
};

class Run {
 public:
  Run(const Model& model, const Options& options)
      : model_(model), options_(options), classes_(model.faults.size(), kUndetected),
        detected_by_(model.faults.size(), -1) {
    free_count_ = 0;
    for (int i : model.free_index) free_count_ = std::max(free_count_, i + 1);
  }

  void find_constants();
  void random_phase();
  void deterministic_phase();
  void compact();
  void write(const std::string& results, const std::string& patterns);

 private:
  // Simulate patterns of one domain against the faults still open; a
  // pattern that detects first is kept. Returns faults detected.
  int simulate(std::vector<Pattern>& block, int domain, bool keep_all, std::vector<int>* first_detected);
  int open_faults() const;

  const Model& model_;
  const Options& options_;
  std::vector<int> classes_;
  std::vector<int> detected_by_;
  std::vector<Pattern> patterns_;
  int free_count_;
  long sat_calls_ = 0;
  long mismatches_ = 0;
  long untried_ = 0;
  std::vector<int8_t> constant_;       // per net under the protocol: 0, 1 or -1
  std::vector<int8_t> constant_free_;  // the same with the protocol constants set free
};

// Nets that keep one value whatever the free and X sources carry, in every domain
void Run::find_constants() {
  for (int level = 0; level <= 2; level += 2) {
    std::vector<int8_t> found(model_.nets, -2);
    std::vector<Value> values(model_.nets);
    Value registers[kRegisters];
    for (int d = 0; d < model_.domains; d++) {
      for (const Source& s : model_.sources) {
        Value v = kX;
        if (s.kind == kProtocol && level == 0) v = s.values[0] ? kOne : kZero;
        if (s.kind == kDomain) v = s.values[d] ? kOne : kZero;
        values[s.net] = v;
      }
      for (int c : model_.order) {
        const Type& t = model_.type_of(c);
        for (int k = 0; k < t.inputs; k++) registers[k] = values[model_.input(c, k)];
        run_code(t, registers);
        for (int k = 0; k < t.outputs; k++) values[model_.output(c, k)] = registers[t.result[k]];
      }
      for (int n = 0; n < model_.nets; n++) {
        int8_t v = (values[n].one & 1) ? 1 : ((values[n].zero & 1) ? 0 : -1);
        found[n] = (found[n] == -2 || found[n] == v) ? v : -1;
      }
    }
    for (int8_t& v : found) v = v == -2 ? -1 : v;
    (level == 0 ? constant_ : constant_free_) = found;
  }
}

int Run::open_faults() const {
  int n = 0;
  for (int c : classes_) n += (c == kUndetected);
  return n;
}

int Run::simulate(std::vector<Pattern>& block, int domain, bool keep_all, std::vector<int>* first_detected) {
  std::vector<int> open;
  for (size_t f = 0; f < model_.faults.size(); f++) {
    if (classes_[f] == kUndetected) open.push_back(static_cast<int>(f));
  }
  int detected = 0;
  for (size_t start = 0; start < block.size(); start += 64) {
    size_t end = std::min(block.size(), start + 64);
    std::vector<const Pattern*> slice;
    for (size_t p = start; p < end; p++) slice.push_back(&block[p]);
    Simulator sim(model_);
    sim.load(slice, domain);
    std::vector<int8_t> first(open.size(), -1);
    int threads = std::max(1, options_.threads);
    std::vector<std::thread> workers;
    for (int w = 0; w < threads; w++) {
      workers.emplace_back([&, w]() {
        FaultPropagator propagator(model_);
        for (size_t i = w; i < open.size(); i += threads) {
          Word mask = propagator.detect(sim, model_.faults[open[i]]);
          if (mask) first[i] = static_cast<int8_t>(__builtin_ctzll(mask));
        }
      });
    }
    for (std::thread& t : workers) t.join();
    std::vector<int> index_of(end - start, -1);
    for (size_t p = start; p < end && keep_all; p++) {
      index_of[p - start] = static_cast<int>(patterns_.size());
      patterns_.push_back(block[p]);
    }
    std::vector<int> remaining;
    for (size_t i = 0; i < open.size(); i++) {
      if (first[i] < 0) {
        remaining.push_back(open[i]);
        continue;
      }
      int p = first[i];
      if (index_of[p] < 0) {
        index_of[p] = static_cast<int>(patterns_.size());
        patterns_.push_back(block[start + p]);
      }
      classes_[open[i]] = kDetected;
      detected_by_[open[i]] = index_of[p];
      if (first_detected) first_detected->push_back(open[i]);
      detected++;
    }
    open.swap(remaining);
  }
  return detected;
}

void Run::random_phase() {
  auto start = std::chrono::steady_clock::now();
  Rng rng(options_.seed);
  std::vector<int> stall(model_.domains, 0);
  int total = static_cast<int>(model_.faults.size());
  for (int b = 0; b < options_.random_blocks; b++) {
    int domain = b % model_.domains;
    if (stall[domain] >= options_.stall_blocks) {
      bool all = true;
      for (int s : stall) all = all && s >= options_.stall_blocks;
      if (all) break;
      continue;
    }
    std::vector<Pattern> block(64);
    for (Pattern& p : block) {
      p.domain = domain;
      p.bits.resize(free_count_);
      for (int i = 0; i < free_count_; i += 64) {
        uint64_t r = rng.next();
        for (int k = 0; k < 64 && i + k < free_count_; k++) p.bits[i + k] = (r >> k) & 1;
      }
    }
    int before = static_cast<int>(patterns_.size());
    int found = simulate(block, domain, false, nullptr);
    // a block that finds less than one fault in ten thousand counts as a stall
    stall[domain] = found * 10000 < total ? stall[domain] + 1 : 0;
    std::printf("atpg: random block %d (domain %d): %d detected, %d patterns kept, %d open, %.1f s\n", b, domain,
                found, static_cast<int>(patterns_.size()) - before, open_faults(), seconds_since(start));
    std::fflush(stdout);
  }
}

void Run::deterministic_phase() {
  auto start = std::chrono::steady_clock::now();
  Generator generator(model_);
  std::vector<int> targets;
  for (size_t f = 0; f < model_.faults.size(); f++) {
    if (classes_[f] == kUndetected) targets.push_back(static_cast<int>(f));
  }
  std::printf("atpg: deterministic phase on %zu faults, %ld conflicts a fault\n", targets.size(),
              options_.conflicts);
  std::vector<std::vector<Pattern>> pending(model_.domains);
  std::vector<std::vector<int>> promised(model_.domains);
  std::vector<uint8_t> tried(model_.faults.size(), 0);
  std::vector<uint8_t> claimed(model_.faults.size(), 0);
  std::vector<uint8_t> skipped(model_.faults.size(), 0);
  Rng rng(options_.seed ^ 0xA5A5A5A5ull);
  size_t done = 0;
  int found = 0;
  int untestable = 0;
  int aborted = 0;
  int tied = 0;
  size_t last_report = 0;
  bool over_budget = false;
  FILE* log = options_.target_log.empty() ? nullptr : std::fopen(options_.target_log.c_str(), "w");
  find_constants();

  double primary_time = 0;
  double classify_time = 0;
  double merge_time = 0;
  double flush_time = 0;
  auto flush = [&](int domain) {
    if (pending[domain].empty()) return;
    auto flush_start = std::chrono::steady_clock::now();
    std::vector<int> hit;
    simulate(pending[domain], domain, true, &hit);
    for (int f : promised[domain]) {
      claimed[f] = 0;
      if (classes_[f] != kDetected) {
        // the solver's pattern failed in simulation: a fault in the engine
        mismatches_++;
        classes_[f] = kAborted;
      }
    }
    pending[domain].clear();
    promised[domain].clear();
    flush_time += seconds_since(flush_start);
  };

  auto classify_untestable = [&](const Fault& fault) -> int {
    // free the X sources and watch the black boxes, then free the protocol constants
    bool reaches_any = false;
    for (int level = 1; level <= 2; level++) {
      bool gave_up = false;
      for (int d = 0; d < model_.domains; d++) {
        bool reaches = false;
        Generator::Outcome o = generator.attempt(fault, d, level, options_.conflicts, nullptr, nullptr, &reaches);
        reaches_any = reaches_any || reaches;
        if (o == Generator::kFound) return level == 1 ? kBlockedX : kBlockedConstant;
        if (o == Generator::kGaveUp) gave_up = true;
      }
      if (gave_up) return kUntestableUndecided;
    }
    return reaches_any ? kRedundant : kUnusedSite;
  };

  for (size_t t = 0; t < targets.size(); t++) {
    int f = targets[t];
    if (classes_[f] != kUndetected || tried[f] || claimed[f]) continue;
    if (options_.target_limit >= 0 && static_cast<long>(done) >= options_.target_limit) break;
    if (options_.budget > 0 && seconds_since(start) > options_.budget) {
      if (!over_budget) std::printf("atpg: the time budget of %.0f s is spent; the faults left count as aborted\n",
                                    options_.budget);
      over_budget = true;
      skipped[f] = 1;
      continue;
    }
    tried[f] = 1;
    const Fault& fault = model_.faults[f];

    // a site held at its stuck value needs no search
    const Type& site_type = model_.type_of(fault.cell);
    int site = fault.pin < site_type.inputs ? model_.input(fault.cell, fault.pin)
                                            : model_.output(fault.cell, fault.pin - site_type.inputs);
    if (constant_[site] == fault.stuck) {
      classes_[f] = constant_free_[site] == fault.stuck ? kRedundant : kBlockedConstant;
      untestable++;
      tied++;
      done++;
      continue;
    }

    // so is a transition whose launch value can never be set up
    if (fault.launch_net >= 0 && constant_[fault.launch_net] == 1 - fault.launch_value) {
      classes_[f] = constant_free_[fault.launch_net] == 1 - fault.launch_value ? kRedundant : kBlockedConstant;
      untestable++;
      tied++;
      done++;
      continue;
    }

    // primary target, in each domain until one gives a test; the nearest
    // watched nets first, as a path to any one of them will do
    auto target_start = std::chrono::steady_clock::now();
    Pattern pattern;
    std::vector<int8_t> cube(free_count_, -1);
    int outcome_domain = -1;
    bool gave_up = false;
    size_t cone = 0;
    for (int d = 0; d < model_.domains && outcome_domain < 0; d++) {
      bool reaches = false;
      sat_calls_++;
      Generator::Outcome o = generator.attempt(fault, d, 0, options_.conflicts, nullptr, &cube, &reaches);
      cone = std::max(cone, generator.last_cone());
      if (o == Generator::kFound) outcome_domain = d;
      if (o == Generator::kGaveUp) gave_up = true;
    }
    primary_time += seconds_since(target_start);
    if (log) {
      std::fprintf(log, "%d %s %d %zu %.3f\n", f, outcome_domain >= 0 ? "test" : (gave_up ? "abort" : "none"),
                   outcome_domain, cone, seconds_since(target_start));
    }
    done++;
    if (outcome_domain < 0) {
      if (gave_up) {
        classes_[f] = kAborted;
        aborted++;
      } else {
        auto classify_start = std::chrono::steady_clock::now();
        classes_[f] = classify_untestable(fault);
        classify_time += seconds_since(classify_start);
        untestable++;
      }
    } else {
      found++;
      claimed[f] = 1;
      promised[outcome_domain].push_back(f);

      // merge more open faults into the same pattern where they fit
      auto merge_start = std::chrono::steady_clock::now();
      int tries = 0;
      for (size_t u = t + 1; u < targets.size() && tries < options_.merge_tries; u++) {
        int g = targets[u];
        if (classes_[g] != kUndetected || tried[g] || claimed[g]) continue;
        tries++;
        bool reaches = false;
        std::vector<int8_t> more(free_count_, -1);
        sat_calls_++;
        Generator::Outcome o =
            generator.attempt(model_.faults[g], outcome_domain, 0, 100, &cube, &more, &reaches, false);
        if (o != Generator::kFound) continue;
        for (int i = 0; i < free_count_; i++) {
          if (more[i] >= 0) cube[i] = more[i];
        }
        claimed[g] = 1;
        promised[outcome_domain].push_back(g);
      }

      merge_time += seconds_since(merge_start);
      pattern.domain = outcome_domain;
      pattern.bits.resize(free_count_);
      for (int i = 0; i < free_count_; i++) {
        pattern.bits[i] = cube[i] >= 0 ? static_cast<uint8_t>(cube[i]) : static_cast<uint8_t>(rng.next() & 1);
      }
      pending[outcome_domain].push_back(pattern);
      if (pending[outcome_domain].size() == 64) flush(outcome_domain);
    }
    if (t / 2000 != last_report) {
      last_report = t / 2000;
      std::printf("atpg: %zu targets tried: %d tests, %d untestable, %d aborted, %d open, %.1f s\n", done, found,
                  untestable, aborted, open_faults(), seconds_since(start));
      std::fflush(stdout);
    }
  }
  for (int d = 0; d < model_.domains; d++) flush(d);
  if (log) std::fclose(log);

  // every target ends with a class; one left open is counted as aborted.
  // Count as untried only the skipped faults that no later pattern caught.
  for (size_t f = 0; f < model_.faults.size(); f++) {
    if (classes_[f] == kUndetected) {
      classes_[f] = kAborted;
      aborted++;
    }
    if (skipped[f] && classes_[f] == kAborted) untried_++;
  }
  std::printf("atpg: deterministic phase: %zu targets, %d tests, %d untestable (%d held at the stuck value), "
              "%d aborted, %ld solver calls, %ld conflicts, %.1f s\n",
              done, found, untestable, tied, aborted, sat_calls_, generator.conflicts(), seconds_since(start));
  std::printf("atpg: time in primary targets %.1f s, in classifying untestable faults %.1f s, in merging %.1f s, "
              "in simulating %.1f s\n", primary_time, classify_time, merge_time, flush_time);
  if (mismatches_) {
    std::printf("atpg: %ld solver patterns did not detect their fault in simulation\n", mismatches_);
  }
  std::fflush(stdout);
}

// Drop patterns that detect nothing new when simulated in reverse order
void Run::compact() {
  auto start = std::chrono::steady_clock::now();
  std::vector<Pattern> all;
  all.swap(patterns_);
  std::vector<int> saved_classes = classes_;
  for (size_t f = 0; f < classes_.size(); f++) {
    if (classes_[f] == kDetected) classes_[f] = kUndetected;
  }
  std::reverse(all.begin(), all.end());
  for (int d = 0; d < model_.domains; d++) {
    std::vector<Pattern> block;
    for (const Pattern& p : all) {
      if (p.domain == d) block.push_back(p);
    }
    simulate(block, d, false, nullptr);
  }
  int lost = 0;
  for (size_t f = 0; f < classes_.size(); f++) {
    if (saved_classes[f] == kDetected && classes_[f] != kDetected) {
      lost++;
      classes_[f] = saved_classes[f];
    }
  }
  std::printf("atpg: compaction kept %zu of %zu patterns, %.1f s\n", patterns_.size(), all.size(),
              seconds_since(start));
  if (lost) {
    std::printf("atpg: %d faults lost their detection in the reverse simulation\n", lost);
    mismatches_ += lost;
  }
  std::fflush(stdout);
}

void Run::write(const std::string& results, const std::string& patterns) {
  FILE* out = std::fopen(results.c_str(), "w");
  if (!out) fail("cannot write " + results);
  std::fprintf(out, "results %zu mismatches %ld untried %ld\n", model_.faults.size(), mismatches_, untried_);
  for (size_t f = 0; f < model_.faults.size(); f++) {
    std::fprintf(out, "%s %d\n", class_name(classes_[f]), detected_by_[f]);
  }
  std::fclose(out);

  // expected values at every watched net, pattern by pattern
  out = std::fopen(patterns.c_str(), "w");
  if (!out) fail("cannot write " + patterns);
  std::vector<int> watched;
  for (const Observe& o : model_.observes) {
    if (!o.relaxed) watched.push_back(o.net);
  }
  std::fprintf(out, "patterns %zu free %d observe %zu\n", patterns_.size(), free_count_, watched.size());
  std::string line;
  for (size_t start = 0; start < patterns_.size();) {
    int domain = patterns_[start].domain;
    size_t end = start;
    std::vector<const Pattern*> slice;
    while (end < patterns_.size() && slice.size() < 64 && patterns_[end].domain == domain) {
      slice.push_back(&patterns_[end]);
      end++;
    }
    Simulator sim(model_);
    sim.load(slice, domain);
    for (size_t p = 0; p < slice.size(); p++) {
      line.assign(std::to_string(domain));
      line.push_back(' ');
      for (uint8_t b : slice[p]->bits) line.push_back(b ? '1' : '0');
      line.push_back(' ');
      for (int n : watched) {
        Value v = sim.good()[n];
        line.push_back((v.one >> p) & 1 ? '1' : ((v.zero >> p) & 1 ? '0' : 'X'));
      }
      line.push_back('\n');
      std::fputs(line.c_str(), out);
    }
    start = end;
  }
  std::fclose(out);
}

Options parse(int argc, char** argv) {
  Options o;
  for (int i = 1; i < argc; i++) {
    std::string a = argv[i];
    auto value = [&]() -> std::string {
      if (i + 1 >= argc) fail(a + " needs a value");
      return argv[++i];
    };
    if (a == "--model") o.model = value();
    else if (a == "--results") o.results = value();
    else if (a == "--patterns") o.patterns = value();
    else if (a == "--threads") o.threads = std::stoi(value());
    else if (a == "--seed") o.seed = std::stoull(value());
    else if (a == "--conflicts") o.conflicts = std::stol(value());
    else if (a == "--random-blocks") o.random_blocks = std::stoi(value());
    else if (a == "--merge-tries") o.merge_tries = std::stoi(value());
    else if (a == "--target-limit") o.target_limit = std::stol(value());
    else if (a == "--budget") o.budget = std::stod(value());
    else if (a == "--target-log") o.target_log = value();
    else fail("unknown argument " + a);
  }
  if (o.model.empty() || o.results.empty() || o.patterns.empty()) fail("give --model, --results and --patterns");
  if (o.threads < 1 || o.threads > 4) fail("--threads takes 1 to 4");
  return o;
}

}  // namespace
}  // namespace atpg

int main(int argc, char** argv) {
  using namespace atpg;
  Options options = parse(argc, argv);
  auto start = std::chrono::steady_clock::now();
  Model model;
  model.read(options.model);
  model.derive();
  std::printf("atpg: model of %zu cells, %d nets, %zu sources, %zu watched nets, %zu faults, %d levels, %.1f s\n",
              model.cells.size(), model.nets, model.sources.size(), model.observes.size(), model.faults.size(),
              model.levels, seconds_since(start));
  std::fflush(stdout);
  Run run(model, options);
  run.random_phase();
  run.deterministic_phase();
  run.compact();
  run.write(options.results, options.patterns);
  std::printf("atpg: engine done in %.1f s\n", seconds_since(start));
  return 0;
}
