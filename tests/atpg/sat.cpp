// Small CDCL solver
#include "sat.h"

#include <algorithm>

namespace atpg {

namespace {

// Luby sequence for restart intervals
double luby(double y, int x) {
  int size = 1;
  int sequence = 0;
  while (size < x + 1) {
    sequence++;
    size = 2 * size + 1;
  }
  while (size - 1 != x) {
    size = (size - 1) >> 1;
    sequence--;
    x = x % size;
  }
  double result = 1.0;
  for (int i = 0; i < sequence; i++) result *= y;
  return result;
}

}  // namespace

Solver::Solver() {
  int always = new_variable();
  assign(literal(always), -1);
}

int Solver::new_variable() {
  int variable = static_cast<int>(value_.size());
  value_.push_back(-1);
  phase_.push_back(0);
  level_.push_back(0);
  reason_.push_back(-1);
  activity_.push_back(0.0);
  heap_index_.push_back(-1);
  seen_.push_back(0);
  watches_.emplace_back();
  watches_.emplace_back();
  heap_insert(variable);
  return variable;
}

void Solver::assign(int lit, int reason) {
  int variable = lit >> 1;
  value_[variable] = static_cast<int8_t>((lit & 1) ^ 1);
  level_[variable] = static_cast<int>(trail_limits_.size());
  reason_[variable] = reason;
  trail_.push_back(lit);
}

int Solver::attach(const std::vector<int>& lits) {
  int reference = static_cast<int>(arena_.size());
  arena_.push_back(static_cast<int>(lits.size()));
  arena_.insert(arena_.end(), lits.begin(), lits.end());
  watches_[lits[0]].push_back(reference);
  watches_[lits[1]].push_back(reference);
  return reference;
}

bool Solver::add_clause(std::vector<int> lits) {
  if (broken_) return false;
  std::sort(lits.begin(), lits.end());
  std::vector<int> kept;
  for (size_t i = 0; i < lits.size(); i++) {
    int lit = lits[i];
    if (i > 0 && lit == lits[i - 1]) continue;
    if (i > 0 && lit == negate(lits[i - 1])) return true;
    int v = lit_value(lit);
    if (v == 1) return true;
    if (v == 0) continue;
    kept.push_back(lit);
  }
  if (kept.empty()) {
    broken_ = true;
    return false;
  }
  if (kept.size() == 1) {
    assign(kept[0], -1);
    if (propagate() >= 0) {
      broken_ = true;
      return false;
    }
    return true;
  }
  attach(kept);
  return true;
}

int Solver::propagate() {
  while (queue_head_ < trail_.size()) {
    int false_lit = negate(trail_[queue_head_++]);
    std::vector<int>& watching = watches_[false_lit];
    size_t i = 0;
    size_t j = 0;
    work_ += static_cast<long>(watching.size());
    while (i < watching.size()) {
      int reference = watching[i++];
      int size = arena_[reference];
      int* lits = &arena_[reference + 1];
      if (lits[0] == false_lit) std::swap(lits[0], lits[1]);
      if (lit_value(lits[0]) == 1) {
        watching[j++] = reference;
        continue;
      }
      bool moved = false;
      for (int k = 2; k < size; k++) {
        if (lit_value(lits[k]) != 0) {
          std::swap(lits[1], lits[k]);
          watches_[lits[1]].push_back(reference);
          moved = true;
          break;
        }
      }
      if (moved) continue;
      watching[j++] = reference;
      if (lit_value(lits[0]) == 0) {
        while (i < watching.size()) watching[j++] = watching[i++];
        watching.resize(j);
        queue_head_ = trail_.size();
        return reference;
      }
      assign(lits[0], reference);
    }
    watching.resize(j);
  }
  return -1;
}

void Solver::bump(int variable) {
  activity_[variable] += increment_;
  if (activity_[variable] > 1e100) {
    for (double& a : activity_) a *= 1e-100;
    increment_ *= 1e-100;
  }
  if (heap_index_[variable] >= 0) heap_up(heap_index_[variable]);
}

void Solver::analyze(int conflict, std::vector<int>& learnt, int& back_level) {
  learnt.assign(1, 0);
  int current = static_cast<int>(trail_limits_.size());
  int pending = 0;
  int implied = -1;
  int index = static_cast<int>(trail_.size()) - 1;
  int reference = conflict;
  do {
    int size = arena_[reference];
    const int* lits = &arena_[reference + 1];
    for (int k = (implied < 0 ? 0 : 1); k < size; k++) {
      int variable = lits[k] >> 1;
      if (seen_[variable] || level_[variable] == 0) continue;
      seen_[variable] = 1;
      bump(variable);
      if (level_[variable] >= current) {
        pending++;
      } else {
        learnt.push_back(lits[k]);
      }
    }
    while (!seen_[trail_[index] >> 1]) index--;
    implied = trail_[index];
    index--;
    reference = reason_[implied >> 1];
    seen_[implied >> 1] = 0;
    pending--;
  } while (pending > 0);
  learnt[0] = negate(implied);

  back_level = 0;
  int position = 1;
  for (size_t k = 1; k < learnt.size(); k++) {
    int l = level_[learnt[k] >> 1];
    if (l > back_level) {
      back_level = l;
      position = static_cast<int>(k);
    }
  }
  if (learnt.size() > 1) std::swap(learnt[1], learnt[position]);
  for (int lit : learnt) seen_[lit >> 1] = 0;
}

void Solver::backtrack(int level) {
  if (static_cast<int>(trail_limits_.size()) <= level) return;
  for (int k = static_cast<int>(trail_.size()) - 1; k >= trail_limits_[level]; k--) {
    int variable = trail_[k] >> 1;
    phase_[variable] = value_[variable];
    value_[variable] = -1;
    reason_[variable] = -1;
    if (heap_index_[variable] < 0) heap_insert(variable);
  }
  trail_.resize(trail_limits_[level]);
  trail_limits_.resize(level);
  queue_head_ = trail_.size();
}

void Solver::heap_insert(int variable) {
  heap_index_[variable] = static_cast<int>(heap_.size());
  heap_.push_back(variable);
  heap_up(heap_index_[variable]);
}

void Solver::heap_up(int position) {
  int variable = heap_[position];
  while (position > 0) {
    int parent = (position - 1) / 2;
    if (activity_[heap_[parent]] >= activity_[variable]) break;
    heap_[position] = heap_[parent];
    heap_index_[heap_[position]] = position;
    position = parent;
  }
  heap_[position] = variable;
  heap_index_[variable] = position;
}

void Solver::heap_down(int position) {
  int variable = heap_[position];
  int size = static_cast<int>(heap_.size());
  while (true) {
    int child = 2 * position + 1;
    if (child >= size) break;
    if (child + 1 < size && activity_[heap_[child + 1]] > activity_[heap_[child]]) child++;
    if (activity_[heap_[child]] <= activity_[variable]) break;
    heap_[position] = heap_[child];
    heap_index_[heap_[position]] = position;
    position = child;
  }
  heap_[position] = variable;
  heap_index_[variable] = position;
}

int Solver::heap_pop() {
  int top = heap_[0];
  heap_index_[top] = -1;
  int last = heap_.back();
  heap_.pop_back();
  if (!heap_.empty()) {
    heap_[0] = last;
    heap_index_[last] = 0;
    heap_down(0);
  }
  return top;
}

int Solver::pick_branch() {
  while (!heap_.empty()) {
    int variable = heap_pop();
    if (value_[variable] < 0) return variable;
  }
  return -1;
}

Solver::Result Solver::solve(const std::vector<int>& assumptions, long conflict_limit, long work_limit) {
  if (broken_) return kUnsat;
  backtrack(0);
  if (propagate() >= 0) {
    broken_ = true;
    return kUnsat;
  }
  long local = 0;
  long work_start = work_;
  int restarts = 0;
  long restart_at = static_cast<long>(luby(2.0, restarts) * 64);
  long since_restart = 0;
  std::vector<int> learnt;
  while (true) {
    int conflict = propagate();
    if (conflict >= 0) {
      conflicts_++;
      local++;
      since_restart++;
      if (trail_limits_.empty()) {
        broken_ = true;
        return kUnsat;
      }
      int back_level = 0;
      analyze(conflict, learnt, back_level);
      backtrack(back_level);
      if (learnt.size() == 1) {
        assign(learnt[0], -1);
      } else {
        int reference = attach(learnt);
        assign(learnt[0], reference);
      }
      increment_ /= 0.95;
      if (local >= conflict_limit || work_ - work_start > work_limit) {
        backtrack(0);
        return kUnknown;
      }
      if (since_restart >= restart_at) {
        backtrack(0);
        restarts++;
        restart_at = static_cast<long>(luby(2.0, restarts) * 64);
        since_restart = 0;
      }
      continue;
    }

    // assumptions first, one level each
    size_t level = trail_limits_.size();
    if (level < assumptions.size()) {
      int lit = assumptions[level];
      int v = lit_value(lit);
      if (v == 0) {
        backtrack(0);
        return kUnsat;
      }
      trail_limits_.push_back(static_cast<int>(trail_.size()));
      if (v < 0) assign(lit, -1);
      continue;
    }

    work_++;
    if (work_ - work_start > work_limit) {
      backtrack(0);
      return kUnknown;
    }
    int variable = pick_branch();
    if (variable < 0) {
      model_ = value_;
      backtrack(0);
      return kSat;
    }
    trail_limits_.push_back(static_cast<int>(trail_.size()));
    assign(literal(variable, phase_[variable] != 1), -1);
  }
}

}  // namespace atpg
