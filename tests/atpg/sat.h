// Small CDCL solver
#pragma once

#include <cstddef>
#include <cstdint>
#include <vector>

namespace atpg {

// Literals are 2 * variable + sign; variable 0 is fixed true.
inline int literal(int variable, bool negated = false) { return 2 * variable + (negated ? 1 : 0); }
inline int negate(int lit) { return lit ^ 1; }
constexpr int kTrue = 0;
constexpr int kFalse = 1;

class Solver {
 public:
  enum Result { kSat, kUnsat, kUnknown };

  Solver();
  int new_variable();
  int variables() const { return static_cast<int>(value_.size()); }
  // Returns false once the clauses are known to conflict at level 0.
  bool add_clause(std::vector<int> lits);
  // Gives up after conflict_limit conflicts or work_limit clause visits and decisions
  Result solve(const std::vector<int>& assumptions, long conflict_limit, long work_limit = 20000000);
  bool model_value(int lit) const { return ((model_[lit >> 1] ^ (lit & 1)) & 1) != 0; }
  long conflicts() const { return conflicts_; }

 private:
  int lit_value(int lit) const {
    int8_t v = value_[lit >> 1];
    return v < 0 ? -1 : (v ^ (lit & 1));
  }
  void assign(int lit, int reason);
  int propagate();
  void analyze(int conflict, std::vector<int>& learnt, int& back_level);
  void backtrack(int level);
  int pick_branch();
  void bump(int variable);
  void heap_insert(int variable);
  void heap_up(int position);
  void heap_down(int position);
  int heap_pop();
  int attach(const std::vector<int>& lits);

  std::vector<int> arena_;          // clause literals, each clause prefixed by its size
  std::vector<std::vector<int>> watches_;
  std::vector<int8_t> value_;
  std::vector<int8_t> phase_;
  std::vector<int8_t> model_;
  std::vector<int> level_;
  std::vector<int> reason_;
  std::vector<int> trail_;
  std::vector<int> trail_limits_;
  std::vector<double> activity_;
  std::vector<int> heap_;
  std::vector<int> heap_index_;
  std::vector<int8_t> seen_;
  size_t queue_head_ = 0;
  double increment_ = 1.0;
  long conflicts_ = 0;
  long work_ = 0;
  bool broken_ = false;
};

}  // namespace atpg
