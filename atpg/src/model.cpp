// ==========================================================================
// model.cpp    Capture frame, scan chains, clock paths and faults
// ==========================================================================

#include "atpg.hpp"

#include <algorithm>
#include <array>
#include <fstream>
#include <functional>
#include <numeric>
#include <set>
#include <sstream>

std::string port_base(const std::string &p) {
    size_t b = p.find('[');
    return b == std::string::npos ? p : p.substr(0, b);
}

std::string Model::fault_site(const Fault &f) const {
    if (f.cell < 0) return (f.port_output ? netlist->outputs[f.pin] : netlist->inputs[f.pin]);
    return netlist->instances[f.cell].name + "/" + cell_type[f.cell]->pins[f.pin].name;
}

namespace {

struct Builder {
    Model &m;
    const Netlist &nl;
    Library &lib;
    std::vector<std::vector<int>> pin_net;     // instance, pin -> net or -1/-2/-3
    std::vector<int> driver_inst, driver_pin;  // per net
    std::vector<int> port_of_net;              // input port index per net
    std::map<std::string, int> program_index;
    int const0 = -1, const1 = -1;

    // flop analysis per cell type
    struct FlopInfo {
        int scan_enable = -1, scan_data = -1, clock = -1;
        bool clock_inverted = false;
    };
    std::map<const CellType *, FlopInfo> flop_info;
    std::vector<int> scan_of_inst;  // instance -> index in m.scan or -1
    std::vector<int> nsff_state;    // instance -> NSFF node
    std::vector<int> cg_enable_node;  // instance -> clock gate enable node

    // rules
    std::set<std::tuple<int, int, int>> flush_faults;  // inst, pin, value (-1 both)
    std::map<std::pair<int, int>, int> clock_pins;     // inst, pin -> rule code
    std::set<int> clock_side_const;                    // encoded inst*64+pin*2+value
    std::set<std::pair<int, int>> flush_ports;         // input port, value

    Builder(Model &model, Library &library) : m(model), nl(*model.netlist), lib(library) {}

    [[noreturn]] void fail_inst(int inst, const std::string &what) {
        fail_at(nl.path, nl.instances[inst].line, nl.instances[inst].name + ": " + what);
    }

    int add_node(NodeKind kind, int cell = -1, int pin = -1) {
        Node n;
        n.kind = kind;
        n.cell = cell;
        n.pin = pin;
        m.nodes.push_back(n);
        return (int)m.nodes.size() - 1;
    }

    int add_program(const Program &p) {
        std::string key(reinterpret_cast<const char *>(p.code.data()), p.code.size() * sizeof(Instr));
        key += "/" + std::to_string(p.inputs);
        auto it = program_index.find(key);
        if (it != program_index.end()) return it->second;
        if (p.depth > 24) throw InputError("cell function too deep to evaluate");
        m.programs.push_back(p);
        program_index[key] = (int)m.programs.size() - 1;
        return (int)m.programs.size() - 1;
    }

    int net_source(int net, int inst) {
        if (net == -2) return const0;
        if (net == -3) return const1;
        if (net < 0) fail_inst(inst, "input pin is not connected");
        int n = m.net_node[net];
        if (n < 0) fail_inst(inst, "net " + nl.net_names[net] + " has no driver");
        return n;
    }

    // sources: pin >= 0 reads that pin of inst, otherwise node is used as is
    struct Source {
        int pin, node;
    };

    void set_gate(int node, int inst, const ExprPtr &e, const std::vector<Source> &sources) {
        std::vector<int> used;
        std::function<void(const ExprPtr &)> walk = [&](const ExprPtr &x) {
            if (!x) return;
            if (x->op == Expr::VAR && std::find(used.begin(), used.end(), x->var) == used.end()) used.push_back(x->var);
            walk(x->a);
            walk(x->b);
        };
        walk(e);
        std::sort(used.begin(), used.end());
        std::vector<int> map(sources.size(), -1);
        for (size_t i = 0; i < used.size(); i++) map[used[i]] = (int)i;
        Program p = compile(expr_rename(e, map), (int)used.size());
        Node &n = m.nodes[node];
        n.program = add_program(p);
        n.in.clear();
        n.in_pin.clear();
        for (size_t slot = 0; slot < used.size(); slot++) {
            const Source &s = sources.at(used[slot]);
            if (s.pin >= 0) {
                int src = net_source(pin_net[inst][s.pin], inst);
                m.nodes[node].in.push_back(src);
                m.nodes[node].in_pin.push_back(s.pin);
                m.cell_pin_reads[inst][s.pin].push_back({node, (int)slot});
            } else {
                if (s.node < 0) throw std::logic_error("missing source node");
                m.nodes[node].in.push_back(s.node);
                m.nodes[node].in_pin.push_back(-1);
            }
        }
    }

    std::vector<Source> pin_sources(const CellType &c) {
        std::vector<Source> s;
        for (size_t i = 0; i < c.pins.size(); i++) s.push_back({(int)i, -1});
        return s;
    }

    // truth table of e over the listed variables
    uint64_t truth(const ExprPtr &e, const std::vector<int> &vars, int total) {
        std::vector<int> map(total, -1);
        for (size_t i = 0; i < vars.size(); i++) map[vars[i]] = (int)i;
        return compile(expr_rename(e, map), (int)vars.size()).truth;
    }

    void collect_vars(const ExprPtr &e, std::vector<int> &vars) {
        if (!e) return;
        if (e->op == Expr::VAR && std::find(vars.begin(), vars.end(), e->var) == vars.end()) vars.push_back(e->var);
        collect_vars(e->a, vars);
        collect_vars(e->b, vars);
    }

    const FlopInfo &analyse_flop(const CellType &c, int inst) {
        auto it = flop_info.find(&c);
        if (it != flop_info.end()) return it->second;
        FlopInfo f;
        if (c.clocked_on->op == Expr::VAR) {
            f.clock = c.clocked_on->var;
        } else if (c.clocked_on->op == Expr::NOT && c.clocked_on->a->op == Expr::VAR) {
            f.clock = c.clocked_on->a->var;
            f.clock_inverted = true;
        } else {
            fail_inst(inst, c.name + ": clocked_on must be one pin");
        }
        std::vector<int> vars;
        collect_vars(c.next_state, vars);
        std::sort(vars.begin(), vars.end());
        int total = (int)c.pins.size() + 2;
        uint64_t t = truth(c.next_state, vars, total);
        int k = (int)vars.size();
        // scan enable v: with v = 1 the next state follows exactly one other variable u
        for (int v = 0; v < k; v++)
            for (int u = 0; u < k; u++) {
                if (u == v) continue;
                bool follows = true;
                for (int a = 0; a < (1 << k) && follows; a++) {
                    if (!((a >> v) & 1)) continue;
                    if ((int)((t >> a) & 1) != ((a >> u) & 1)) follows = false;
                }
                if (follows) {
                    f.scan_enable = vars[v];
                    f.scan_data = vars[u];
                }
            }
        flop_info[&c] = f;
        return flop_info[&c];
    }

    // ======================================================================
    // Connections and drivers
    // ======================================================================

    void connect() {
        size_t nets = nl.net_names.size();
        driver_inst.assign(nets, -1);
        driver_pin.assign(nets, -1);
        port_of_net.assign(nets, -1);
        for (size_t i = 0; i < nl.inputs.size(); i++) {
            int net = nl.net_index.at(nl.inputs[i]);
            port_of_net[net] = (int)i;
            driver_inst[net] = -2;
        }
        size_t count = nl.instances.size();
        pin_net.resize(count);
        m.cell_type.resize(count);
        m.cell_out_node.resize(count);
        m.cell_pin_reads.resize(count);
        for (size_t i = 0; i < count; i++) {
            const Instance &inst = nl.instances[i];
            const CellType &c = lib.model(inst.cell, nl.path, inst.line);
            m.cell_type[i] = &c;
            m.instance_index[inst.name] = (int)i;
            pin_net[i].assign(c.pins.size(), -1);
            m.cell_out_node[i].assign(c.pins.size(), -1);
            m.cell_pin_reads[i].resize(c.pins.size());
            for (auto &conn : inst.conns) {
                auto bus = c.buses.find(conn.pin);
                std::vector<int> pins;
                if (bus != c.buses.end()) {
                    for (auto &b : bus->second) pins.push_back(c.find_pin(b));
                } else {
                    int p = c.find_pin(conn.pin);
                    if (p < 0 || c.pins[p].dir == PinDir::INTERNAL)
                        fail_at(nl.path, inst.line, inst.name + ": cell " + c.name + " has no pin " + conn.pin);
                    pins.push_back(p);
                }
                if (conn.nets.empty()) continue;
                if (conn.nets.size() != pins.size())
                    fail_at(nl.path, inst.line, inst.name + ": pin " + conn.pin + " takes " + std::to_string(pins.size()) +
                                                    " bits, " + std::to_string(conn.nets.size()) + " given");
                for (size_t b = 0; b < pins.size(); b++) {
                    if (pin_net[i][pins[b]] != -1)
                        fail_at(nl.path, inst.line, inst.name + ": pin " + c.pins[pins[b]].name + " connected twice");
                    pin_net[i][pins[b]] = conn.nets[b];
                    if (c.pins[pins[b]].dir == PinDir::OUT && c.kind != CellKind::PHYSICAL) {
                        int net = conn.nets[b];
                        if (net < 0) fail_at(nl.path, inst.line, inst.name + ": output " + c.pins[pins[b]].name + " drives a constant");
                        if (driver_inst[net] != -1)
                            fail_at(nl.path, inst.line, "net " + nl.net_names[net] + " has more than one driver");
                        driver_inst[net] = (int)i;
                        driver_pin[net] = pins[b];
                    }
                }
            }
            if (c.kind == CellKind::PHYSICAL) {
                for (auto &p : c.pins)
                    if (p.dir == PinDir::OUT)
                        fail_at(nl.path, inst.line, inst.name + ": output of a cell without function");
            }
        }
    }

    // ======================================================================
    // Nodes
    // ======================================================================

    void create_nodes(const std::vector<std::array<std::string, 6>> &rows) {
        m.net_node.assign(nl.net_names.size(), -1);
        const0 = add_node(NodeKind::CONST0);
        const1 = add_node(NodeKind::CONST1);
        for (size_t i = 0; i < nl.inputs.size(); i++) {
            int n = add_node(NodeKind::INPUT, -1, (int)i);
            m.input_node.push_back(n);
            m.net_node[nl.net_index.at(nl.inputs[i])] = n;
        }
        scan_of_inst.assign(nl.instances.size(), -1);
        nsff_state.assign(nl.instances.size(), -1);
        cg_enable_node.assign(nl.instances.size(), -1);

        // scan map
        std::map<int, int> chain_of;
        for (auto &r : rows) {
            ScanCell s;
            s.chain = std::stoi(r[0]);
            s.position = std::stoi(r[1]);
            auto it = m.instance_index.find(r[2]);
            if (it == m.instance_index.end()) throw InputError("scan map names instance " + r[2] + ", which is not in the netlist");
            s.inst = it->second;
            const CellType &c = *m.cell_type[s.inst];
            s.latch = c.kind == CellKind::LATCH;
            if (c.kind != CellKind::FF && c.kind != CellKind::LATCH)
                throw InputError("scan map instance " + r[2] + " is not a flop or latch");
            if (scan_of_inst[s.inst] >= 0) throw InputError("scan map lists " + r[2] + " twice");
            if (s.chain < 0 || s.chain > 63) throw InputError("scan map chain index out of range");
            if ((int)m.chains.size() <= s.chain) m.chains.resize(s.chain + 1);
            Chain &ch = m.chains[s.chain];
            if (s.position != (int)ch.cells.size())
                throw InputError("scan map positions of chain " + r[0] + " are not in order at " + r[2]);
            if (ch.cells.empty()) {
                ch.scan_in = r[4];
                ch.scan_out = r[5];
            } else if (ch.scan_in != r[4] || ch.scan_out != r[5]) {
                throw InputError("scan map chain " + r[0] + " names two scan ports");
            }
            scan_of_inst[s.inst] = (int)m.scan.size();
            ch.cells.push_back((int)m.scan.size());
            if (!s.latch) ch.flops++;
            m.scan.push_back(s);
        }

        for (size_t i = 0; i < nl.instances.size(); i++) {
            const CellType &c = *m.cell_type[i];
            if (c.kind == CellKind::PHYSICAL) continue;
            if (c.preset) fail_inst((int)i, c.name + ": preset is not modelled in the capture frame");
            if (c.kind == CellKind::FF) {
                const FlopInfo &f = analyse_flop(c, (int)i);
                if (scan_of_inst[i] >= 0) {
                    if (f.scan_enable < 0) fail_inst((int)i, "listed in the scan map but " + c.name + " has no scan input");
                    ScanCell &s = m.scan[scan_of_inst[i]];
                    s.state = add_node(NodeKind::STATE, (int)i);
                } else {
                    // spare flops are scan flops off every chain, with every input tied
                    if (f.scan_enable >= 0 && nl.instances[i].name.rfind("spare_", 0) != 0)
                        fail_inst((int)i, "scan flop missing from the scan map");
                    nsff_state[i] = add_node(NodeKind::NSFF_STATE, (int)i);
                    m.nsff_nodes.push_back(nsff_state[i]);
                }
            }
            for (size_t p = 0; p < c.pins.size(); p++) {
                if (c.pins[p].dir != PinDir::OUT) continue;
                int net = pin_net[i][p];
                if (net < 0) continue;
                int n = add_node(c.kind == CellKind::MACRO ? NodeKind::MACRO_OUT : NodeKind::GATE, (int)i, (int)p);
                if (c.kind == CellKind::MACRO) m.macro_out_nodes.push_back(n);
                m.cell_out_node[i][p] = n;
                m.net_node[net] = n;
            }
            if (c.kind == CellKind::CLOCK_GATE) cg_enable_node[i] = add_node(NodeKind::GATE, (int)i);
        }

        // functions
        for (size_t i = 0; i < nl.instances.size(); i++) {
            const CellType &c = *m.cell_type[i];
            int inst = (int)i;
            if (c.kind == CellKind::PHYSICAL || c.kind == CellKind::MACRO) continue;
            std::vector<Source> src = pin_sources(c);
            if (c.kind == CellKind::FF || c.kind == CellKind::LATCH) {
                int state = -1;
                if (c.kind == CellKind::FF)
                    state = scan_of_inst[i] >= 0 ? m.scan[scan_of_inst[i]].state : nsff_state[i];
                src.push_back({-1, -1});
                src.push_back({-1, -1});
                ExprPtr value = c.kind == CellKind::FF ? expr_var(c.state_var) : c.data_in;
                if (c.kind == CellKind::FF) src[c.state_var].node = state;
                if (c.clear) value = expr_and(expr_not(c.clear), value);
                for (size_t p = 0; p < c.pins.size(); p++) {
                    int n = m.cell_out_node[i][p];
                    if (n < 0) continue;
                    ExprPtr out = c.pins[p].function;
                    // substitute the state pair by the value after clear
                    std::function<ExprPtr(const ExprPtr &)> subst = [&](const ExprPtr &e) -> ExprPtr {
                        if (!e) return e;
                        if (e->op == Expr::VAR && e->var == c.state_var) return value;
                        if (e->op == Expr::VAR && e->var == c.state_inv_var) return expr_not(value);
                        auto r = std::make_shared<Expr>(*e);
                        r->a = subst(e->a);
                        r->b = subst(e->b);
                        return r;
                    };
                    set_gate(n, inst, subst(out), src);
                }
                continue;
            }
            for (size_t p = 0; p < c.pins.size(); p++) {
                int n = m.cell_out_node[i][p];
                if (n < 0) continue;
                ExprPtr f = c.pins[p].function;
                if (c.pins[p].three_state) f = expr_mux(c.pins[p].three_state, expr_x(), f);
                set_gate(n, inst, f, src);
            }
            if (c.kind == CellKind::CLOCK_GATE) set_gate(cg_enable_node[i], inst, c.enable, src);
        }
        for (size_t o = 0; o < nl.outputs.size(); o++) {
            int net = nl.net_index.at(nl.outputs[o]);
            int n = m.net_node[net];
            if (n < 0) throw InputError("output port " + nl.outputs[o] + " has no driver");
            if (m.nodes[n].cell < 0 || !m.cell_type[m.nodes[n].cell]->pad_cell)
                throw InputError("output port " + nl.outputs[o] + " is not driven by a pad cell");
            m.output_node.push_back(n);
        }
    }

    // ======================================================================
    // Transparent paths
    // ======================================================================

    // slot of node n through which the output follows one input under vals;
    // polarity is set to 1 when the path inverts
    int transparent_slot(int n, const std::vector<Val> &vals, int &polarity) {
        const Node &node = m.nodes[n];
        const Program &p = m.programs[node.program];
        int found = -1;
        std::vector<Val> in(node.in.size());
        for (size_t k = 0; k < node.in.size(); k++) {
            for (size_t j = 0; j < node.in.size(); j++) in[j] = vals[node.in[j]];
            in[k] = {2, 1};
            Val out = eval_program(p, in.data());
            uint64_t one = out.one & 3, zero = out.zero & 3;
            int pol = -1;
            if (one == 2 && zero == 1) pol = 0;
            if (one == 1 && zero == 2) pol = 1;
            if (pol < 0) continue;
            if (found >= 0) return -2;
            found = (int)k;
            polarity = pol;
        }
        return found;
    }

    std::string node_name(int n) {
        const Node &node = m.nodes[n];
        if (node.kind == NodeKind::INPUT) return nl.inputs[node.pin];
        if (node.cell >= 0) return nl.instances[node.cell].name;
        return "node " + std::to_string(n);
    }

    // ======================================================================
    // Scan chains
    // ======================================================================

    void trace_chains(const std::vector<Val> &shift) {
        auto record = [&](int node, int slot) {
            const Node &n = m.nodes[node];
            if (n.cell < 0 || m.cell_type[n.cell]->pad_cell) return;
            flush_faults.insert({n.cell, n.pin, -1});
            flush_faults.insert({n.cell, n.in_pin[slot], -1});
        };
        // walk back from a node to the element or port that feeds it
        auto walk = [&](int n, const std::string &from) -> int {
            int polarity_total = 0;
            for (int guard = 0; guard < 100000; guard++) {
                const Node &node = m.nodes[n];
                if (node.kind == NodeKind::INPUT) return -1 - node.pin;
                if (node.kind != NodeKind::GATE || node.cell < 0)
                    throw InputError("scan path into " + from + " starts at " + node_name(n));
                const CellType &c = *m.cell_type[node.cell];
                if (scan_of_inst[node.cell] >= 0 && (c.kind == CellKind::FF || c.kind == CellKind::LATCH)) {
                    if (polarity_total) throw InputError("scan path into " + from + " is inverted");
                    return node.cell;
                }
                if (c.kind != CellKind::COMB)
                    throw InputError("scan path into " + from + " passes " + node_name(n) + " (" + c.name + ")");
                int pol = 0;
                int slot = transparent_slot(n, shift, pol);
                if (slot < 0) throw InputError("scan path into " + from + " is not sensitized at " + node_name(n));
                polarity_total ^= pol;
                record(n, slot);
                n = node.in[slot];
            }
            throw InputError("scan path into " + from + " does not end");
        };
        for (size_t ci = 0; ci < m.chains.size(); ci++) {
            Chain &ch = m.chains[ci];
            if (ch.cells.empty()) throw InputError("scan map has no chain " + std::to_string(ci));
            for (size_t p = 0; p < ch.cells.size(); p++) {
                ScanCell &s = m.scan[ch.cells[p]];
                const CellType &c = *m.cell_type[s.inst];
                const std::string &name = nl.instances[s.inst].name;
                int data_pin;
                if (s.latch) {
                    std::vector<int> vars;
                    collect_vars(c.data_in, vars);
                    if (vars.size() != 1) fail_inst(s.inst, "latch data_in must be one pin");
                    data_pin = vars[0];
                    for (size_t q = 0; q < c.pins.size(); q++) {
                        if (c.pins[q].dir == PinDir::INTERNAL) continue;
                        flush_faults.insert({s.inst, (int)q, -1});
                    }
                } else {
                    data_pin = analyse_flop(c, s.inst).scan_data;
                    flush_faults.insert({s.inst, data_pin, -1});
                }
                int net = pin_net[s.inst][data_pin];
                if (net < 0) fail_inst(s.inst, "scan data pin is not connected");
                int n = m.net_node[net];
                if (n < 0) fail_inst(s.inst, "scan data net has no driver");
                int from = walk(n, name);
                std::string expected = p == 0 ? ch.scan_in : nl.instances[m.scan[ch.cells[p - 1]].inst].name;
                std::string seen = from < 0 ? nl.inputs[-1 - from] : nl.instances[from].name;
                if (seen != expected)
                    throw InputError("chain " + std::to_string(ci) + " position " + std::to_string(p) + " (" + name +
                                     ") is fed by " + seen + ", the scan map says " + expected);
                if (from < 0) flush_ports.insert({-1 - from, -1});
            }
            int out = -1;
            for (size_t o = 0; o < nl.outputs.size(); o++)
                if (nl.outputs[o] == ch.scan_out) out = (int)o;
            if (out < 0) throw InputError("scan output " + ch.scan_out + " is not an output port");
            int last = walk(m.output_node[out], ch.scan_out);
            std::string expected = nl.instances[m.scan[ch.cells.back()].inst].name;
            std::string seen = last < 0 ? nl.inputs[-1 - last] : nl.instances[last].name;
            if (seen != expected)
                throw InputError("scan output " + ch.scan_out + " is fed by " + seen + ", the scan map says " + expected);
            flush_ports.insert({-1 - out, -1});
        }
        for (size_t i = 0; i < nl.instances.size(); i++) {
            const CellType &c = *m.cell_type[i];
            if (c.kind == CellKind::FF && scan_of_inst[i] < 0) continue;
            if (c.kind == CellKind::LATCH && scan_of_inst[i] < 0) fail_inst((int)i, "latch outside the scan chains is not modelled");
        }
    }

    // ======================================================================
    // Clock paths
    // ======================================================================

    std::map<int, std::pair<std::vector<int>, int>> clock_memo;  // node -> gates, polarity

    std::pair<std::vector<int>, int> trace_clock(int n, const std::vector<Val> &vals, const std::string &from) {
        auto memo = clock_memo.find(n);
        if (memo != clock_memo.end()) return memo->second;
        const Node &node = m.nodes[n];
        std::pair<std::vector<int>, int> result;
        if (node.kind == NodeKind::INPUT) {
            if (nl.inputs[node.pin] != m.clock_port)
                throw InputError("clock of " + from + " comes from port " + nl.inputs[node.pin] + " in test mode");
            result = {{}, 0};
        } else if (node.kind == NodeKind::GATE && node.cell >= 0 && m.cell_type[node.cell]->kind == CellKind::CLOCK_GATE) {
            const CellType &c = *m.cell_type[node.cell];
            clock_pins[{node.cell, c.cg_out}] = 0;
            clock_pins[{node.cell, c.cg_clock}] = 0;
            int net = pin_net[node.cell][c.cg_clock];
            if (net < 0 || m.net_node[net] < 0) fail_inst(node.cell, "clock pin not driven");
            result = trace_clock(m.net_node[net], vals, from);
            result.first.push_back(node.cell);
        } else if (node.kind == NodeKind::GATE && node.cell >= 0 && m.cell_type[node.cell]->kind == CellKind::COMB) {
            int pol = 0;
            int slot = transparent_slot(n, vals, pol);
            if (slot < 0) throw InputError("clock of " + from + " is not sensitized at " + node_name(n) + " in test mode");
            const CellType &c = *m.cell_type[node.cell];
            if (!c.pad_cell) {
                clock_pins[{node.cell, node.pin}] = 0;
                clock_pins[{node.cell, node.in_pin[slot]}] = 0;
                // side inputs: an unselected data input has no effect at either value
                for (size_t k = 0; k < node.in.size(); k++) {
                    if ((int)k == slot) continue;
                    Val side = vals[node.in[k]];
                    bool known = (side.one & 1) || (side.zero & 1);
                    std::vector<Val> in(node.in.size());
                    bool free_side = true;
                    for (int v = 0; v < 2 && free_side; v++) {
                        for (size_t j = 0; j < node.in.size(); j++) in[j] = vals[node.in[j]];
                        in[k] = v ? Val{~0ull, 0} : Val{0, ~0ull};
                        in[slot] = {2, 1};
                        Val out = eval_program(m.programs[node.program], in.data());
                        uint64_t one = out.one & 3, zero = out.zero & 3;
                        if (!((pol == 0 && one == 2 && zero == 1) || (pol == 1 && one == 1 && zero == 2))) free_side = false;
                    }
                    int pin = node.in_pin[k];
                    if (free_side) {
                        clock_side_const.insert(node.cell * 64 + pin * 2 + 0);
                        clock_side_const.insert(node.cell * 64 + pin * 2 + 1);
                    } else if (known) {
                        int value = (side.one & 1) ? 1 : 0;
                        clock_side_const.insert(node.cell * 64 + pin * 2 + value);
                        clock_pins[{node.cell, pin}] = 2 + value;  // the other value changes the clock
                    }
                }
            }
            result = trace_clock(node.in[slot], vals, from);
            result.second ^= pol;
        } else {
            throw InputError("clock of " + from + " passes " + node_name(n) + " in test mode");
        }
        clock_memo[n] = result;
        return result;
    }

    void trace_clocks(const std::vector<Val> &vals) {
        for (auto &s : m.scan) {
            const CellType &c = *m.cell_type[s.inst];
            const std::string &name = nl.instances[s.inst].name;
            int pin;
            bool inverted = false;
            if (s.latch) {
                std::vector<int> vars;
                collect_vars(c.enable, vars);
                if (vars.size() != 1) fail_inst(s.inst, "latch enable must be one pin");
                pin = vars[0];
                clock_pins[{s.inst, pin}] = c.enable->op == Expr::NOT ? 1 : 4;
            } else {
                const FlopInfo &f = analyse_flop(c, s.inst);
                pin = f.clock;
                inverted = f.clock_inverted;
                clock_pins[{s.inst, pin}] = 0;
            }
            int net = pin_net[s.inst][pin];
            if (net < 0 || m.net_node[net] < 0) fail_inst(s.inst, "clock pin not driven");
            auto r = trace_clock(m.net_node[net], vals, name);
            if (!s.latch) {
                if (r.second ^ (int)inverted) fail_inst(s.inst, "captures on the falling edge of " + m.clock_port);
                s.next = -1;
                gated[&s - &m.scan[0]] = r.first;
            }
        }
    }
    std::map<int, std::vector<int>> gated;

    // ======================================================================
    // Scan enable tree
    // ======================================================================

    void trace_scan_enable(const std::vector<Val> &vals) {
        std::set<int> done;
        std::set<int> clock_path_gates;
        for (auto &g : gated)
            for (int inst : g.second) clock_path_gates.insert(inst);
        std::function<void(int, int, int)> walk = [&](int n, int kill, int inst) {
            const Node &node = m.nodes[n];
            if (node.kind == NodeKind::INPUT) {
                if (nl.inputs[node.pin] != m.scan_enable_port)
                    throw InputError("scan enable of " + nl.instances[inst].name + " comes from " + nl.inputs[node.pin]);
                flush_ports.insert({node.pin, kill});
                return;
            }
            if (!done.insert(n * 2 + kill).second) return;
            if (node.kind != NodeKind::GATE || node.cell < 0 || m.cell_type[node.cell]->kind != CellKind::COMB)
                throw InputError("scan enable of " + nl.instances[inst].name + " passes " + node_name(n));
            int pol = 0;
            int slot = transparent_slot(n, vals, pol);
            if (slot < 0) throw InputError("scan enable of " + nl.instances[inst].name + " is not sensitized at " + node_name(n));
            if (!m.cell_type[node.cell]->pad_cell) {
                flush_faults.insert({node.cell, node.pin, kill});
                flush_faults.insert({node.cell, node.in_pin[slot], kill ^ pol});
            }
            walk(node.in[slot], kill ^ pol, inst);
        };
        for (size_t i = 0; i < nl.instances.size(); i++) {
            const CellType &c = *m.cell_type[i];
            int pin = -1;
            if (c.kind == CellKind::FF && scan_of_inst[i] >= 0) pin = analyse_flop(c, (int)i).scan_enable;
            if (c.kind == CellKind::CLOCK_GATE && clock_path_gates.count((int)i)) pin = c.cg_test;
            if (pin < 0) continue;
            flush_faults.insert({(int)i, pin, 0});
            int net = pin_net[i][pin];
            if (net < 0 || m.net_node[net] < 0) fail_inst((int)i, "scan enable pin not driven");
            walk(m.net_node[net], 0, (int)i);
        }
    }

    // ======================================================================
    // Next state and observation nodes
    // ======================================================================

    void create_next_nodes() {
        for (size_t si = 0; si < m.scan.size(); si++) {
            ScanCell &s = m.scan[si];
            if (s.latch) continue;
            const CellType &c = *m.cell_type[s.inst];
            std::vector<Source> src = pin_sources(c);
            src.push_back({-1, s.state});
            src.push_back({-1, -1});
            ExprPtr qeff = expr_var(c.state_var);
            if (c.clear) qeff = expr_and(expr_not(c.clear), qeff);
            ExprPtr next = c.next_state;
            auto &gates = gated[(int)si];
            if (!gates.empty()) {
                ExprPtr enable;
                for (int g : gates) {
                    src.push_back({-1, cg_enable_node[g]});
                    ExprPtr e = expr_var((int)src.size() - 1);
                    enable = enable ? expr_and(enable, e) : e;
                }
                next = expr_mux(enable, next, qeff);
            }
            if (c.clear) next = expr_and(expr_not(c.clear), next);
            s.next = add_node(NodeKind::GATE, s.inst);
            set_gate(s.next, s.inst, next, src);
            m.nodes[s.next].pin = -1;

            // reset state, read only by the flush
            if (c.clear) {
                s.reset = add_node(NodeKind::GATE, s.inst);
                set_gate(s.reset, s.inst, qeff, src);
                m.nodes[s.reset].pin = -1;
            }
        }
        m.data_slots.assign(m.nodes.size(), 0);
        m.enable_slots.assign(m.nodes.size(), 0);
        for (auto &s : m.scan) {
            if (s.latch) continue;
            const FlopInfo &f = analyse_flop(*m.cell_type[s.inst], s.inst);
            std::vector<int> vars;
            collect_vars(m.cell_type[s.inst]->next_state, vars);
            const Node &n = m.nodes[s.next];
            for (size_t k = 0; k < n.in.size(); k++) {
                int pin = n.in_pin[k];
                if (pin == f.scan_enable) m.enable_slots[s.next] |= 1ull << k;
                else if (pin != f.scan_data && std::find(vars.begin(), vars.end(), pin) != vars.end())
                    m.data_slots[s.next] |= 1ull << k;
            }
        }
        for (size_t i = 0; i < nl.instances.size(); i++) {
            const CellType &c = *m.cell_type[i];
            if (c.kind != CellKind::CLOCK_GATE) continue;
            const Node &n = m.nodes[cg_enable_node[i]];
            for (size_t k = 0; k < n.in.size(); k++) {
                if (n.in_pin[k] == c.cg_test) m.enable_slots[cg_enable_node[i]] |= 1ull << k;
                if (n.in_pin[k] == c.cg_enable) m.data_slots[cg_enable_node[i]] |= 1ull << k;
            }
        }
        m.obs_kind.assign(m.nodes.size(), ObsKind::NONE);
        auto observe_pin = [&](int inst, int pin, ObsKind kind) {
            int net = pin_net[inst][pin];
            if (net == -1) return;
            int n = add_node(NodeKind::GATE, inst);
            m.nodes[n].pin = -1;
            std::vector<Source> src = pin_sources(*m.cell_type[inst]);
            set_gate(n, inst, expr_var(pin), src);
            m.obs_kind.push_back(kind);
            m.data_slots.push_back(0);
            m.enable_slots.push_back(0);
        };
        for (size_t i = 0; i < nl.instances.size(); i++) {
            const CellType &c = *m.cell_type[i];
            if (c.kind == CellKind::MACRO) {
                for (size_t p = 0; p < c.pins.size(); p++)
                    if (c.pins[p].dir == PinDir::IN) observe_pin((int)i, (int)p, ObsKind::MACRO_IN);
            } else if (c.kind == CellKind::FF && scan_of_inst[i] < 0) {
                for (size_t p = 0; p < c.pins.size(); p++)
                    if (c.pins[p].dir == PinDir::IN) observe_pin((int)i, (int)p, ObsKind::OTHER);
            } else if (c.kind == CellKind::CLOCK_GATE) {
                observe_pin((int)i, c.cg_clock, ObsKind::OTHER);
            }
        }
        for (auto &s : m.scan) {
            const CellType &c = *m.cell_type[s.inst];
            for (size_t p = 0; p < c.pins.size(); p++)
                if (clock_pins.count({s.inst, (int)p})) observe_pin(s.inst, (int)p, ObsKind::OTHER);
        }
        for (auto &s : m.scan)
            if (!s.latch) {
                m.obs_kind[s.next] = ObsKind::CAPTURE;
                m.observe.push_back(s.next);
                m.state_nodes.push_back(s.state);
            }
        for (int n : m.output_node) {
            m.obs_kind[n] = ObsKind::CAPTURE;
            m.observe.push_back(n);
        }
        for (auto &s : m.scan)
            if (!s.latch) s.qeff = m.cell_out_node[s.inst][0];
    }

    // ======================================================================
    // Faults
    // ======================================================================

    // Buffers that the layout placed at the top level carry flat names. Each takes the
    // unit held by most of the cells it drives through buffer chains. Buffers next to a
    // pad stay in top.
    void assign_buffer_units() {
        size_t count = nl.instances.size();
        std::vector<std::vector<int>> sinks(nl.net_names.size());
        std::vector<uint8_t> output_net(nl.net_names.size(), 0);
        for (auto &o : nl.outputs) output_net[nl.net_index.at(o)] = 1;
        for (size_t i = 0; i < count; i++) {
            const CellType &c = *m.cell_type[i];
            for (size_t p = 0; p < c.pins.size(); p++)
                if (c.pins[p].dir == PinDir::IN && pin_net[i][p] >= 0) sinks[pin_net[i][p]].push_back((int)i);
        }
        auto buffer_output = [&](int i) {
            const CellType &c = *m.cell_type[i];
            if (c.kind != CellKind::COMB || c.pad_cell) return -1;
            if (nl.instances[i].name.find('/') != std::string::npos) return -1;
            int in = 0, out = -1;
            for (size_t p = 0; p < c.pins.size(); p++) {
                if (c.pins[p].dir == PinDir::IN) in++;
                if (c.pins[p].dir == PinDir::OUT) out = out == -1 ? (int)p : -2;
            }
            if (in != 1 || out < 0 || pin_net[i][out] < 0) return -1;
            return pin_net[i][out];
        };
        auto next_to_pad = [&](int i, int out_net) {
            const CellType &c = *m.cell_type[i];
            for (size_t p = 0; p < c.pins.size(); p++) {
                int net = pin_net[i][p];
                if (c.pins[p].dir != PinDir::IN || net < 0) continue;
                int d = driver_inst[net];
                if (d == -2 || (d >= 0 && m.cell_type[d]->pad_cell)) return true;
            }
            if (output_net[out_net]) return true;
            for (int s : sinks[out_net])
                if (m.cell_type[s]->pad_cell) return true;
            return false;
        };

        // leaf sinks per unit, through buffer chains
        std::vector<int> state(count, 0);  // 0 new, 1 open, 2 done
        std::vector<std::map<int, size_t>> leaves(count);
        std::function<void(int)> visit = [&](int i) {
            state[i] = 1;
            int out = buffer_output(i);
            for (int s : sinks[out]) {
                if (buffer_output(s) >= 0) {
                    if (state[s] == 0) visit(s);
                    if (state[s] == 2)
                        for (auto &l : leaves[s]) leaves[i][l.first] += l.second;
                } else {
                    leaves[i][m.cell_unit[s]]++;
                }
            }
            state[i] = 2;
        };
        auto found = std::find(m.units.begin(), m.units.end(), "top");
        if (found == m.units.end()) return;
        int top = (int)(found - m.units.begin());
        std::vector<int> unit(count, -1);
        for (size_t i = 0; i < count; i++) {
            int out = buffer_output((int)i);
            if (out < 0 || next_to_pad((int)i, out)) continue;
            if (state[i] == 0) visit((int)i);
            int best = top;
            size_t most = 0;
            for (auto &l : leaves[i])
                if (l.second > most) {
                    best = l.first;
                    most = l.second;
                }
            unit[i] = best;
        }
        for (size_t i = 0; i < count; i++)
            if (unit[i] >= 0) m.cell_unit[i] = unit[i];
    }

    void create_faults() {
        std::map<std::string, int> unit_index;
        auto unit_of = [&](const std::string &name) {
            // spare groups and revision cells are classes of their own
            std::string u = "top";
            if (name.rfind("spare_", 0) == 0) {
                u = "spare";
            } else if (name.rfind("u_core/u_rev", 0) == 0) {
                u = "revision";
            } else if (name.rfind("u_core/", 0) == 0) {
                size_t slash = name.find('/', 7);
                u = slash == std::string::npos ? "u_core" : name.substr(0, slash);
            }
            auto it = unit_index.find(u);
            if (it != unit_index.end()) return it->second;
            unit_index[u] = (int)m.units.size();
            m.units.push_back(u);
            return (int)m.units.size() - 1;
        };
        unit_index["port"] = 0;
        m.units.push_back("port");
        m.cell_unit.assign(nl.instances.size(), 0);
        auto &faults = m.faults;
        for (size_t i = 0; i < nl.inputs.size(); i++)
            for (int v = 0; v < 2; v++) {
                Fault f;
                f.pin = (int)i;
                f.stuck = v;
                f.node = m.input_node[i];
                faults.push_back(f);
            }
        for (size_t i = 0; i < nl.outputs.size(); i++)
            for (int v = 0; v < 2; v++) {
                Fault f;
                f.pin = (int)i;
                f.port_output = true;
                f.stuck = v;
                f.node = m.output_node[i];
                faults.push_back(f);
            }
        for (size_t i = 0; i < nl.instances.size(); i++) m.cell_unit[i] = unit_of(nl.instances[i].name);
        assign_buffer_units();
        for (size_t i = 0; i < nl.instances.size(); i++) {
            const CellType &c = *m.cell_type[i];
            if (c.kind == CellKind::PHYSICAL || c.kind == CellKind::MACRO || c.pad_cell) continue;
            for (size_t p = 0; p < c.pins.size(); p++) {
                if (c.pins[p].dir == PinDir::INTERNAL || pin_net[i][p] == -1) continue;
                for (int v = 0; v < 2; v++) {
                    Fault f;
                    f.cell = (int)i;
                    f.pin = (int)p;
                    f.stuck = v;
                    f.unit = m.cell_unit[i];
                    if (c.pins[p].dir == PinDir::OUT) f.node = m.cell_out_node[i][p];
                    else f.reads = m.cell_pin_reads[i][p];
                    faults.push_back(f);
                }
            }
        }

        // rules
        for (auto &f : faults) {
            if (f.cell < 0) {
                int port = f.port_output ? -1 - f.pin : f.pin;
                if (flush_ports.count({port, -1}) || flush_ports.count({port, f.stuck})) f.rule = FaultRule::FLUSH;
                if (!f.port_output && nl.inputs[f.pin] == m.clock_port) f.rule = FaultRule::CLOCK;
                continue;
            }
            if (flush_faults.count({f.cell, f.pin, -1}) || flush_faults.count({f.cell, f.pin, f.stuck}))
                f.rule = FaultRule::FLUSH;
            auto cp = clock_pins.find({f.cell, f.pin});
            if (cp != clock_pins.end()) {
                if (cp->second == 1 || cp->second == 4) {
                    // lockup latch enable: held closed stops the chain, held open has no logical effect
                    bool closes = (cp->second == 1) == (f.stuck == 1);
                    f.rule = closes ? FaultRule::CLOCK : FaultRule::CLOCK_OPEN;
                } else {
                    f.rule = FaultRule::CLOCK;
                }
            }
            if (clock_side_const.count(f.cell * 64 + f.pin * 2 + f.stuck)) f.rule = FaultRule::CLOCK_CONSTRAINT;
        }
    }

    // ======================================================================
    // Tied faults and equivalence
    // ======================================================================

    void find_tied() {
        auto vals = simulate_constants(m, {});
        m.tied.assign(m.faults.size(), 0);
        for (size_t i = 0; i < m.faults.size(); i++) {
            const Fault &f = m.faults[i];
            int source = f.node;
            if (source < 0 && !f.reads.empty()) source = m.nodes[f.reads[0].node].in[f.reads[0].slot];
            if (source < 0) {
                if (f.cell >= 0 && pin_net[f.cell][f.pin] == -2) source = const0;
                if (f.cell >= 0 && pin_net[f.cell][f.pin] == -3) source = const1;
            }
            if (source < 0) continue;
            Val v = vals[source];
            if ((f.stuck == 1 && (v.one & 1)) || (f.stuck == 0 && (v.zero & 1))) m.tied[i] = 1;
        }
    }

    std::vector<int> parent;
    int find(int x) {
        while (parent[x] != x) x = parent[x] = parent[parent[x]];
        return x;
    }
    void unite(int a, int b) {
        if (a < 0 || b < 0) return;
        a = find(a);
        b = find(b);
        if (a == b) return;
        if (a < b) parent[b] = a;
        else parent[a] = b;
    }

    void collapse() {
        auto &faults = m.faults;
        parent.resize(faults.size());
        std::iota(parent.begin(), parent.end(), 0);
        std::map<std::tuple<int, int, int>, int> index;  // cell (or -1-port, -1000000-out port), pin, value
        for (size_t i = 0; i < faults.size(); i++) {
            const Fault &f = faults[i];
            if (f.cell >= 0) index[{f.cell, f.pin, f.stuck}] = (int)i;
            else index[{f.port_output ? -2000000 : -1000000, f.pin, f.stuck}] = (int)i;
        }
        auto fault_of = [&](int cell, int pin, int v) {
            auto it = index.find({cell, pin, v});
            return it == index.end() ? -1 : it->second;
        };

        // controlling values of single-output cells
        for (size_t i = 0; i < nl.instances.size(); i++) {
            const CellType &c = *m.cell_type[i];
            if (c.kind != CellKind::COMB || c.pad_cell) continue;
            int outputs = 0, out_pin = -1;
            for (size_t p = 0; p < c.pins.size(); p++)
                if (c.pins[p].dir == PinDir::OUT) {
                    outputs++;
                    out_pin = (int)p;
                }
            if (outputs != 1 || m.cell_out_node[i][out_pin] < 0) continue;
            int n = m.cell_out_node[i][out_pin];
            const Program &p = m.programs[m.nodes[n].program];
            if (!p.truth_valid) continue;
            int k = p.inputs;
            for (int slot = 0; slot < k; slot++) {
                int pin = m.nodes[n].in_pin[slot];
                if (m.cell_pin_reads[i][pin].size() != 1) continue;
                for (int v = 0; v < 2; v++) {
                    int seen = -1;
                    bool constant = true;
                    for (int a = 0; a < (1 << k) && constant; a++) {
                        if (((a >> slot) & 1) != v) continue;
                        int bit = (p.truth >> a) & 1;
                        if (seen < 0) seen = bit;
                        else if (seen != bit) constant = false;
                    }
                    if (constant && seen >= 0) unite(fault_of((int)i, pin, v), fault_of((int)i, out_pin, seen));
                }
            }
        }

        // fanout-free nets
        std::vector<std::vector<std::pair<int, int>>> sinks(nl.net_names.size());
        for (size_t i = 0; i < nl.instances.size(); i++) {
            const CellType &c = *m.cell_type[i];
            if (c.kind == CellKind::PHYSICAL) continue;
            for (size_t p = 0; p < c.pins.size(); p++)
                if (c.pins[p].dir == PinDir::IN && pin_net[i][p] >= 0) sinks[pin_net[i][p]].push_back({(int)i, (int)p});
        }
        std::vector<int> out_port_of_net(nl.net_names.size(), -1);
        for (size_t o = 0; o < nl.outputs.size(); o++) out_port_of_net[nl.net_index.at(nl.outputs[o])] = (int)o;
        auto port_fault_through_pad = [&](int pad_inst, bool input_side, int v) {
            const CellType &c = *m.cell_type[pad_inst];
            if (c.pins.size() != 2) return -1;
            for (size_t p = 0; p < c.pins.size(); p++) {
                int net = pin_net[pad_inst][p];
                if (net < 0) continue;
                if (input_side && c.pins[p].dir == PinDir::IN && port_of_net[net] >= 0)
                    return fault_of(-1000000, port_of_net[net], v);
                if (!input_side && c.pins[p].dir == PinDir::OUT && out_port_of_net[net] >= 0)
                    return fault_of(-2000000, out_port_of_net[net], v);
            }
            return -1;
        };
        for (size_t net = 0; net < nl.net_names.size(); net++) {
            if (sinks[net].size() != 1 || out_port_of_net[net] >= 0) continue;
            int di = driver_inst[net];
            auto [si, sp] = sinks[net][0];
            const CellType &sc = *m.cell_type[si];
            if (sc.kind == CellKind::MACRO) continue;
            for (int v = 0; v < 2; v++) {
                int driver = -1;
                if (di == -2) driver = fault_of(-1000000, port_of_net[net], v);
                else if (di >= 0 && m.cell_type[di]->pad_cell) driver = port_fault_through_pad(di, true, v);
                else if (di >= 0) driver = fault_of(di, driver_pin[net], v);
                int sink = sc.pad_cell ? port_fault_through_pad(si, false, v) : fault_of(si, sp, v);
                unite(driver, sink);
            }
        }

        auto priority = [](FaultRule r) {
            switch (r) {
            case FaultRule::CLOCK_CONSTRAINT: return 4;
            case FaultRule::CLOCK_OPEN: return 3;
            case FaultRule::CLOCK: return 2;
            case FaultRule::FLUSH: return 1;
            default: return 0;
            }
        };
        for (size_t i = 0; i < faults.size(); i++) {
            int r = find((int)i);
            faults[i].rep = r;
            if (priority(faults[i].rule) > priority(faults[r].rule)) faults[r].rule = faults[i].rule;
            if (m.tied[i]) m.tied[r] = 1;
        }
        for (size_t i = 0; i < faults.size(); i++) {
            faults[i].rule = faults[faults[i].rep].rule;
            m.tied[i] = m.tied[faults[i].rep];
        }
    }
};

}  // namespace

// ==========================================================================
// Levels
// ==========================================================================

void levelize(Model &m) {
    size_t count = m.nodes.size();
    for (auto &n : m.nodes) n.out.clear();
    std::vector<int> pending(count, 0);
    for (size_t i = 0; i < count; i++)
        for (int s : m.nodes[i].in) {
            m.nodes[s].out.push_back((int)i);
            pending[i]++;
        }
    std::vector<int> queue;
    for (size_t i = 0; i < count; i++) {
        m.nodes[i].level = 0;
        if (pending[i] == 0) queue.push_back((int)i);
    }
    m.order.clear();
    for (size_t q = 0; q < queue.size(); q++) {
        int n = queue[q];
        if (m.nodes[n].kind == NodeKind::GATE) m.order.push_back(n);
        for (int o : m.nodes[n].out) {
            m.nodes[o].level = std::max(m.nodes[o].level, m.nodes[n].level + 1);
            if (--pending[o] == 0) queue.push_back(o);
        }
    }
    if (queue.size() != count) {
        for (size_t i = 0; i < count; i++)
            if (pending[i] && m.nodes[i].cell >= 0)
                throw InputError("combinational loop through " + m.netlist->instances[m.nodes[i].cell].name);
        throw InputError("combinational loop");
    }
    std::stable_sort(m.order.begin(), m.order.end(), [&](int a, int b) { return m.nodes[a].level < m.nodes[b].level; });
    m.max_level = 0;
    for (auto &n : m.nodes) m.max_level = std::max(m.max_level, n.level);
}

std::vector<Val> simulate_constants(const Model &m, const std::vector<std::pair<std::string, int>> &values) {
    std::vector<Val> v(m.nodes.size());
    for (size_t i = 0; i < m.nodes.size(); i++) {
        const Node &n = m.nodes[i];
        if (n.kind == NodeKind::CONST0) v[i] = {0, ~0ull};
        if (n.kind == NodeKind::CONST1) v[i] = {~0ull, 0};
        if (n.kind == NodeKind::INPUT)
            for (auto &p : values)
                if (p.first == m.netlist->inputs[n.pin] && p.second >= 0) v[i] = p.second ? Val{~0ull, 0} : Val{0, ~0ull};
    }
    std::vector<Val> in;
    for (int g : m.order) {
        const Node &n = m.nodes[g];
        in.resize(n.in.size());
        for (size_t k = 0; k < n.in.size(); k++) in[k] = v[n.in[k]];
        v[g] = eval_program(m.programs[n.program], in.data());
    }
    return v;
}

// ==========================================================================
// Model
// ==========================================================================

void check_connections(Model &m) {
    Builder b(m, *m.library);
    b.connect();
}

void build_model(Model &m, const std::string &scan_map) {
    std::ifstream in(scan_map);
    if (!in) throw InputError(scan_map + ": cannot open");
    std::vector<std::array<std::string, 6>> rows;
    std::string line;
    int number = 0;
    while (std::getline(in, line)) {
        number++;
        if (!line.empty() && line.back() == '\r') line.pop_back();
        if (number == 1) {
            if (line != "chain,position,instance,tree,scan_in,scan_out") fail_at(scan_map, 1, "unexpected header");
            continue;
        }
        if (line.empty()) continue;
        std::array<std::string, 6> r;
        std::stringstream ss(line);
        int k = 0;
        std::string field;
        while (std::getline(ss, field, ',')) {
            if (k >= 6) fail_at(scan_map, number, "more than six fields");
            r[k++] = field;
        }
        if (k != 6) fail_at(scan_map, number, "fewer than six fields");
        for (int j = 0; j < 2; j++)
            for (char c : r[j])
                if (!isdigit((unsigned char)c)) fail_at(scan_map, number, "field is not a number");
        rows.push_back(r);
    }

    Builder b(m, *m.library);
    b.connect();
    b.create_nodes(rows);
    levelize(m);

    std::vector<std::pair<std::string, int>> clock_trace = m.capture_constants;
    for (auto &c : clock_trace)
        if (c.first == m.clock_port || c.first == m.scan_enable_port) c.second = -1;
    auto shift_vals = simulate_constants(m, m.shift_constants);
    b.trace_chains(shift_vals);
    auto trace_vals = simulate_constants(m, clock_trace);
    b.trace_clocks(trace_vals);
    b.trace_scan_enable(trace_vals);
    b.create_next_nodes();
    levelize(m);
    b.create_faults();
    b.find_tied();
    b.collapse();

    // capture inputs that patterns set
    for (size_t i = 0; i < m.netlist->inputs.size(); i++) {
        bool fixed = false;
        for (auto &c : m.capture_constants)
            if (c.first == m.netlist->inputs[i]) fixed = true;
        if (!fixed) m.free_inputs.push_back((int)i);
    }
}
