// ==========================================================================
// atpg.hpp    Shared types of the pattern generator
// ==========================================================================

#pragma once

#include <cstdint>
#include <map>
#include <memory>
#include <stdexcept>
#include <string>
#include <unordered_map>
#include <vector>

struct InputError : std::runtime_error {
    using std::runtime_error::runtime_error;
};

[[noreturn]] void fail_at(const std::string &file, int line, const std::string &message);

// ==========================================================================
// Boolean expressions and programs
// ==========================================================================

struct Expr {
    enum Op { VAR, CONST, NOT, AND, OR, XOR, XVAL } op;
    int var = -1;
    bool value = false;
    std::shared_ptr<Expr> a, b;
};
using ExprPtr = std::shared_ptr<Expr>;

ExprPtr parse_function(const std::string &text, std::vector<std::string> &names,
                       const std::string &file, int line);
ExprPtr expr_var(int var);
ExprPtr expr_const(bool value);
ExprPtr expr_x();
ExprPtr expr_not(ExprPtr a);
ExprPtr expr_and(ExprPtr a, ExprPtr b);
ExprPtr expr_or(ExprPtr a, ExprPtr b);
ExprPtr expr_mux(ExprPtr select, ExprPtr when1, ExprPtr when0);
ExprPtr expr_rename(const ExprPtr &e, const std::vector<int> &map);

enum OpCode : uint8_t { OP_IN, OP_C0, OP_C1, OP_CX, OP_NOT, OP_AND, OP_OR, OP_XOR };

struct Instr {
    OpCode op;
    uint8_t arg;
};

struct Program {
    std::vector<Instr> code;
    int inputs = 0;
    int depth = 0;
    uint64_t truth = 0;
    bool truth_valid = false;
};

Program compile(const ExprPtr &e, int inputs);

// Three-valued word pair: one = known 1, zero = known 0, neither = X
struct Val {
    uint64_t one = 0, zero = 0;
};

// ==========================================================================
// Liberty
// ==========================================================================

struct LibGroup {
    std::string type;
    std::vector<std::string> args;
    std::vector<std::pair<std::string, std::string>> attrs;
    std::vector<int> attr_lines;
    std::vector<std::unique_ptr<LibGroup>> groups;
    std::string file;
    int line = 0;
    const std::string *attr(const std::string &name) const;
    int attr_line(const std::string &name) const;
};

std::unique_ptr<LibGroup> parse_liberty(const std::string &path);

enum class PinDir { IN, OUT, INOUT, INTERNAL };

struct CellPin {
    std::string name;
    PinDir dir = PinDir::IN;
    bool is_pad = false;
    ExprPtr function, three_state;
    int line = 0;
};

enum class CellKind { PHYSICAL, COMB, FF, LATCH, CLOCK_GATE, MACRO };

struct CellType {
    std::string name, file;
    int line = 0;
    CellKind kind = CellKind::PHYSICAL;
    std::vector<CellPin> pins;
    std::map<std::string, int> pin_index;
    bool pad_cell = false;
    // sequential state: variables beyond the pins are state (IQ) and inverse (IQN)
    int state_var = -1, state_inv_var = -1;
    ExprPtr clear, preset, clocked_on, next_state, enable, data_in;
    char clear_preset_var1 = 'X', clear_preset_var2 = 'X';  // IQ and IQN with clear and preset active
    int cg_enable = -1, cg_test = -1, cg_clock = -1, cg_out = -1;
    std::map<std::string, std::vector<std::string>> buses;
    int find_pin(const std::string &n) const {
        auto it = pin_index.find(n);
        return it == pin_index.end() ? -1 : it->second;
    }
};

struct Library {
    std::vector<std::unique_ptr<LibGroup>> roots;
    std::unordered_map<std::string, const LibGroup *> cell_groups;
    std::unordered_map<std::string, bool> macro_cells;
    std::unordered_map<std::string, std::unique_ptr<CellType>> models;
    void load(const std::string &path, bool macro);
    const CellType &model(const std::string &cell, const std::string &file, int line);
};

// ==========================================================================
// Netlist
// ==========================================================================

struct Conn {
    std::string pin;
    std::vector<int> nets;  // -1 unconnected, -2 const0, -3 const1
};

struct Instance {
    std::string name, cell;
    int line = 0;
    std::vector<Conn> conns;
};

struct Netlist {
    std::string path, module;
    std::vector<std::string> net_names;
    std::unordered_map<std::string, int> net_index;
    std::vector<std::string> inputs, outputs;  // bit ports in declaration order
    std::vector<Instance> instances;
    int net(const std::string &name);
};

Netlist read_verilog(const std::string &path);

// ==========================================================================
// Frame model
// ==========================================================================

enum class NodeKind : uint8_t { INPUT, STATE, CONST0, CONST1, MACRO_OUT, NSFF_STATE, GATE };

struct Node {
    NodeKind kind = NodeKind::GATE;
    int program = -1;
    std::vector<int> in;
    std::vector<int> in_pin;  // cell pin read by each slot, -1 for an internal link
    std::vector<int> out;
    int level = 0;
    int cell = -1;   // instance, -1 for ports
    int pin = -1;    // output pin of the cell
};

// One place where a cell pin is read by a node
struct PinRead {
    int node, slot;
};

enum class FaultRule : uint8_t { NONE, FLUSH, CLOCK, CLOCK_OPEN, CLOCK_CONSTRAINT };

struct Fault {
    int cell = -1;         // instance, -1 for a port
    int pin = -1;          // cell pin or port index
    bool port_output = false;
    uint8_t stuck = 0;
    int node = -1;         // forced node (output pin or port) or -1
    std::vector<PinRead> reads;  // forced node inputs (input pin)
    int unit = 0;
    int rep = -1;          // representative of the equivalence class
    FaultRule rule = FaultRule::NONE;
};

enum class FaultClass : uint8_t {
    UNDECIDED, DETECTED, CHAIN, REDUNDANT, TIED, MACRO, CONSTRAINT, ABORTED, NOT_DETECTED, SPARE, REVISION
};

struct ScanCell {
    int chain, position;
    int inst;        // instance index
    bool latch;
    int state = -1;  // STATE node for a flop
    int qeff = -1;
    int next = -1;   // observation node
    int reset = -1;  // state after the reset pulse, -1 without a clear
};

struct Chain {
    std::string scan_in, scan_out;
    std::vector<int> cells;  // indices into Model::scan, in scan-map order
    int flops = 0;
};

enum class ObsKind : uint8_t { NONE, CAPTURE, MACRO_IN, OTHER };

struct Model {
    const Netlist *netlist = nullptr;
    Library *library = nullptr;
    std::vector<Node> nodes;
    std::vector<Program> programs;
    std::vector<int> order;             // gate nodes in level order
    std::vector<int> net_node;          // net -> driving node
    std::vector<int> input_node;        // top input port -> node
    std::vector<int> output_node;       // top output port -> node
    std::vector<std::vector<int>> cell_out_node;  // instance, pin -> node
    std::vector<std::vector<std::vector<PinRead>>> cell_pin_reads;  // instance, pin
    std::vector<const CellType *> cell_type;
    std::vector<ScanCell> scan;
    std::vector<Chain> chains;
    std::vector<int> state_nodes;       // scan flop STATE nodes, scan order
    std::vector<int> observe;           // capture observation nodes: flop next, then output ports
    std::vector<ObsKind> obs_kind;      // per node
    std::vector<uint64_t> data_slots, enable_slots;  // per node: slots that shifting ignores, scan enable slots
    std::vector<int> macro_out_nodes, nsff_nodes;
    std::vector<Fault> faults;
    std::vector<uint8_t> tied;          // per fault
    std::string clock_port = "clk", scan_enable_port = "scan_en", reset_port = "rst_n";
    std::vector<std::pair<std::string, int>> capture_constants, shift_constants;
    std::vector<std::string> rare_low_inputs;
    std::vector<int> free_inputs;       // capture inputs that patterns set
    std::map<std::string, int> instance_index;
    std::vector<std::string> notes;
    std::string fault_site(const Fault &f) const;
    std::vector<std::string> units;
    std::vector<int> cell_unit;
    int max_level = 0;
};

std::string port_base(const std::string &p);

// ==========================================================================
// Evaluation
// ==========================================================================

inline Val eval_program(const Program &p, const Val *in) {
    Val stack[24];
    int sp = 0;
    for (const Instr &ins : p.code) {
        switch (ins.op) {
        case OP_IN: stack[sp++] = in[ins.arg]; break;
        case OP_C0: stack[sp++] = {0, ~0ull}; break;
        case OP_C1: stack[sp++] = {~0ull, 0}; break;
        case OP_CX: stack[sp++] = {0, 0}; break;
        case OP_NOT: std::swap(stack[sp - 1].one, stack[sp - 1].zero); break;
        case OP_AND: {
            Val b = stack[--sp];
            Val &a = stack[sp - 1];
            a = {a.one & b.one, a.zero | b.zero};
            break;
        }
        case OP_OR: {
            Val b = stack[--sp];
            Val &a = stack[sp - 1];
            a = {a.one | b.one, a.zero & b.zero};
            break;
        }
        case OP_XOR: {
            Val b = stack[--sp];
            Val &a = stack[sp - 1];
            a = {(a.one & b.zero) | (a.zero & b.one), (a.one & b.one) | (a.zero & b.zero)};
            break;
        }
        }
    }
    return stack[0];
}

void build_model(Model &m, const std::string &scan_map);
void check_connections(Model &m);
void levelize(Model &m);
void prepare_faults(Model &m);
std::vector<Val> simulate_constants(const Model &m, const std::vector<std::pair<std::string, int>> &values);
