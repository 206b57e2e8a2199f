// ==========================================================================
// sat.hpp    Test generation for one fault by satisfiability
// ==========================================================================

#pragma once

#include "atpg.hpp"

enum class SatModel { NORMAL, MACRO, LIFTED };

struct SatResult {
    int status = 0;               // 10 test found, 20 no test, 0 over the conflict limit
    std::vector<int8_t> state;    // per scan flop: 0, 1 or -1 (not in the cone)
    std::vector<int8_t> inputs;   // per free capture input
    size_t variables = 0, clauses = 0;
};

struct SatContext {
    const Model &m;
    std::vector<std::vector<uint8_t>> reach;  // per model, node reaches an observed node
    std::vector<int> state_index, free_index;  // per node
    std::vector<int> capture_value;            // per input port: constant in capture or -1
    explicit SatContext(const Model &model);
    bool observed(SatModel model, int node) const;
};

SatResult solve_fault(const SatContext &ctx, const Fault &f, SatModel model, int conflicts);
