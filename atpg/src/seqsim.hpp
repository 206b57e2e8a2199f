// ==========================================================================
// seqsim.hpp    Sequential three-valued simulation of the netlist
// ==========================================================================

#pragma once

#include "atpg.hpp"

#include <functional>

// Exact three-valued function: the prime implicants of the on-set and of the
// off-set, each a run of literals (variable * 2 + polarity) ended by 0xFF.
// Functions of more than six variables fall back to the bitwise program.
struct Func {
    std::vector<uint8_t> on, off;
    int program = -1;
    bool valid = false;
};

enum class SeqKind : uint8_t { COMB, FF, LATCH, CLOCK_GATE, MACRO };

struct SeqOutput {
    int pin, signal;
    Func function, three_state;
    bool tri = false;
};

struct SeqElement {
    int inst = -1;
    SeqKind kind = SeqKind::COMB;
    int state_var = 0;               // IQ variable, IQN follows
    std::vector<int> pin_signal;     // per cell pin, -1 for outputs
    std::vector<int> inputs;         // input pins in pin order
    std::vector<SeqOutput> outputs;
    Func clock, next, clear, preset, enable, data;
    int clock_pin = -1;              // clock gate
    int both_active = -1;            // state with clear and preset active, -1 for X
    int state = -1;                  // slot in SeqState::state
    int level = 0;
    bool in_cone = false;
};

struct SeqModel {
    const Netlist *netlist = nullptr;
    std::vector<Program> programs;
    std::vector<SeqElement> elements;
    std::vector<int> element_of_inst;           // instance -> element or -1
    size_t signals = 0;
    int const0 = -1, const1 = -1, unknown = -1;
    std::vector<int> input_signal;              // per input port
    std::vector<int> output_element;            // per output port: pad element
    std::vector<int> output_index;              // per output port: index in the element's outputs
    std::vector<std::vector<int>> readers;      // per signal: elements to evaluate when it changes
    std::vector<std::vector<int>> clock_readers;  // per signal: flops whose clock reads it
    std::vector<int> order;                     // cone elements by level
    int states = 0, levels = 0;
};

SeqModel build_seq_model(const Netlist &nl, Library &lib);

// Restricts simulation to the sequential fan-in of the listed output ports
void limit_to_cone(SeqModel &sm, const std::vector<int> &outputs);

// A stuck value on an element pin, an input port or an output port
struct SeqFault {
    int element = -1, pin = -1;   // cell pin
    int input_port = -1, output_port = -1;
    int stuck = 0;
    uint64_t mask = 0;            // lanes that carry it
};

// Value at an output port: driven 0, driven 1, high impedance or unknown,
// per lane
struct PortValue {
    uint64_t zero = 0, one = 0, z = 0, driven = 0;
};

class SeqSim {
public:
    SeqSim(const SeqModel &model, const std::vector<SeqFault> &faults, bool track = false);
    void reset();
    void set_inputs(const std::vector<std::pair<int, Val>> &values);  // input port, value
    PortValue output(int port) const;
    const Val &signal(int s) const { return sig_[s]; }
    // per signal: bit 0 seen at 0, bit 1 seen at 1 in lane 0 (with track)
    const std::vector<uint8_t> &seen() const { return seen_; }
    size_t evaluations() const { return evaluations_; }

private:
    const SeqModel &m_;
    std::vector<Val> sig_, state_, last_clock_;
    std::vector<std::vector<SeqFault>> pin_faults_;  // per element
    std::vector<std::vector<SeqFault>> input_faults_, output_faults_;
    std::vector<std::vector<int>> buckets_;
    std::vector<uint32_t> scheduled_, committing_;
    std::vector<int> commit_list_;
    uint32_t epoch_ = 1;
    bool pending_ = false;
    bool track_;
    std::vector<uint8_t> seen_;
    size_t evaluations_ = 0;

    void gather(const SeqElement &e, Val *in, int element) const;
    void evaluate(int element);
    void commit(int element);
    void schedule(int element);
    void assign(int signal, const Val &v);
    void settle();
};

Val eval_func(const Func &f, const Val *in, const std::vector<Program> &programs);
