// ==========================================================================
// vectors.hpp    Pin vector files of format version 2
// ==========================================================================

#pragma once

#include "atpg.hpp"

struct PulsedInput {
    int column = -1;
    double rise = 0, fall = 0;
};

struct VectorCycle {
    long number = 0;
    std::string label, inputs, outputs;
    int line = 0;
};

struct VectorFile {
    std::string path;
    double period = 0, change = 0, strobe = 0;
    std::vector<PulsedInput> pulses;
    std::vector<std::string> input_names, output_names;
    std::vector<int> input_port, output_port;  // netlist port per column
    std::vector<VectorCycle> cycles;
};

VectorFile read_vectors(const std::string &path, const Netlist &nl);

// One point in time within a cycle: the inputs that change there, then an
// optional strobe of the outputs
struct VectorStep {
    int cycle = 0;
    std::vector<std::pair<int, Val>> inputs;  // input port, value
    bool strobe = false;
};

std::vector<VectorStep> vector_steps(const VectorFile &v);
