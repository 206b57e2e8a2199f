// ==========================================================================
// sim.hpp    Good machine, fault and flush simulation
// ==========================================================================

#pragma once

#include "atpg.hpp"

#include <functional>

struct Pattern {
    std::vector<uint8_t> state;   // per scan flop, scan order
    std::vector<uint8_t> inputs;  // per free capture input
};

// Values of every node for up to 64 patterns
void good_simulate(const Model &m, const std::vector<const Pattern *> &block, std::vector<Val> &vals);

struct FaultWork {
    std::vector<Val> fval;
    std::vector<uint32_t> changed, scheduled, injected;
    std::vector<std::vector<int>> buckets;
    std::vector<std::pair<int, int>> slots;  // node, slot of the current fault
    uint32_t epoch = 0;
    void init(const Model &m);
};

// Lanes of the block in which the fault is seen at an observed node
uint64_t simulate_fault(const Model &m, const std::vector<Val> &good, const Fault &f,
                        const std::vector<uint8_t> &observed, uint64_t lanes, FaultWork &w);

// Runs body(index) for index in [0, count) on the given number of threads
void parallel_for(int threads, size_t count, const std::function<void(size_t, int)> &body);

// Sequential flush of 0011 through every chain from the reset state; detected flags per
// listed fault. With init 0 or 1, a flop whose next state alone reads the fault is set to
// that value at the start of the unload.
std::vector<uint8_t> flush_simulate(const Model &m, const std::vector<int> &faults, int threads, int init = -1,
                                    size_t *reset_flops = nullptr);
