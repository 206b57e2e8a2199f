// ==========================================================================
// sat.cpp    Test generation for one fault by satisfiability
// ==========================================================================

#include "sat.hpp"

#include <algorithm>
#include <cadical.hpp>
#include <unordered_map>

SatContext::SatContext(const Model &model) : m(model) {
    size_t count = m.nodes.size();
    state_index.assign(count, -1);
    free_index.assign(count, -1);
    for (size_t s = 0; s < m.state_nodes.size(); s++) state_index[m.state_nodes[s]] = (int)s;
    for (size_t k = 0; k < m.free_inputs.size(); k++) free_index[m.input_node[m.free_inputs[k]]] = (int)k;
    capture_value.assign(m.netlist->inputs.size(), -1);
    for (auto &c : m.capture_constants)
        for (size_t i = 0; i < m.netlist->inputs.size(); i++)
            if (m.netlist->inputs[i] == c.first) capture_value[i] = c.second;
    reach.resize(3);
    std::vector<int> topo(m.order.rbegin(), m.order.rend());
    for (int model = 0; model < 3; model++) {
        auto &r = reach[model];
        r.assign(count, 0);
        for (size_t n = 0; n < count; n++) r[n] = observed((SatModel)model, (int)n);
        // sources are not in the order, so sweep every node by falling level
        std::vector<int> all(count);
        for (size_t n = 0; n < count; n++) all[n] = (int)n;
        std::sort(all.begin(), all.end(), [&](int a, int b) { return m.nodes[a].level > m.nodes[b].level; });
        for (int n : all)
            if (!r[n])
                for (int o : m.nodes[n].out)
                    if (r[o]) {
                        r[n] = 1;
                        break;
                    }
    }
}

bool SatContext::observed(SatModel model, int node) const {
    ObsKind k = m.obs_kind[node];
    if (k == ObsKind::CAPTURE) return true;
    if (k == ObsKind::MACRO_IN) return model != SatModel::NORMAL;
    if (k == ObsKind::OTHER) return model == SatModel::LIFTED;
    return false;
}

namespace {
struct Encoder {
    CaDiCaL::Solver solver;
    int vars = 1;  // variable 1 is true
    size_t clauses = 0;
    static constexpr int T = 1, F = -1;

    Encoder() {
        solver.add(T);
        solver.add(0);
    }
    int fresh() { return ++vars; }
    void clause(std::initializer_list<int> lits) {
        for (int l : lits) solver.add(l);
        solver.add(0);
        clauses++;
    }
    std::unordered_map<uint64_t, int> gates;
    int conj(int x, int y) {
        if (x == F || y == F) return F;
        if (x == T) return y;
        if (y == T) return x;
        if (x == y) return x;
        if (x == -y) return F;
        if (x > y) std::swap(x, y);
        uint64_t key = ((uint64_t)(uint32_t)x << 32) | (uint32_t)y;
        auto it = gates.find(key);
        if (it != gates.end()) return it->second;
        int z = fresh();
        gates[key] = z;
        clause({-z, x});
        clause({-z, y});
        clause({z, -x, -y});
        return z;
    }
    int disj(int x, int y) { return -conj(-x, -y); }

    struct Pair {
        int one, zero;
    };
    Pair eval(const Program &p, const std::vector<Pair> &in) {
        Pair stack[24];
        int sp = 0;
        for (const Instr &ins : p.code) {
            switch (ins.op) {
            case OP_IN: stack[sp++] = in[ins.arg]; break;
            case OP_C0: stack[sp++] = {F, T}; break;
            case OP_C1: stack[sp++] = {T, F}; break;
            case OP_CX: stack[sp++] = {F, F}; break;
            case OP_NOT: std::swap(stack[sp - 1].one, stack[sp - 1].zero); break;
            case OP_AND: {
                Pair b = stack[--sp], a = stack[sp - 1];
                stack[sp - 1] = {conj(a.one, b.one), disj(a.zero, b.zero)};
                break;
            }
            case OP_OR: {
                Pair b = stack[--sp], a = stack[sp - 1];
                stack[sp - 1] = {disj(a.one, b.one), conj(a.zero, b.zero)};
                break;
            }
            case OP_XOR: {
                Pair b = stack[--sp], a = stack[sp - 1];
                stack[sp - 1] = {disj(conj(a.one, b.zero), conj(a.zero, b.one)),
                                 disj(conj(a.one, b.one), conj(a.zero, b.zero))};
                break;
            }
            }
        }
        return stack[0];
    }
};
}  // namespace

SatResult solve_fault(const SatContext &ctx, const Fault &f, SatModel model, int conflicts) {
    const Model &m = ctx.m;
    const auto &reach = ctx.reach[(int)model];
    SatResult result;
    result.state.assign(m.state_nodes.size(), -1);
    result.inputs.assign(m.free_inputs.size(), -1);

    // fan-out cone that reaches an observed node
    std::vector<int> cone;
    std::vector<uint8_t> in_cone(m.nodes.size(), 0), needed(m.nodes.size(), 0);
    auto push = [&](int n) {
        if (in_cone[n] || !reach[n]) return;
        in_cone[n] = 1;
        cone.push_back(n);
    };
    if (f.node >= 0) push(f.node);
    for (auto &r : f.reads) push(r.node);
    for (size_t q = 0; q < cone.size(); q++)
        for (int o : m.nodes[cone[q]].out) push(o);
    bool any_observed = false;
    for (int n : cone)
        if (ctx.observed(model, n)) any_observed = true;
    if (!any_observed) {
        result.status = 20;
        return result;
    }

    // fan-in of the cone
    std::vector<int> stack;
    std::vector<int> nodes;
    for (int n : cone) {
        needed[n] = 1;
        nodes.push_back(n);
        stack.push_back(n);
    }
    while (!stack.empty()) {
        int n = stack.back();
        stack.pop_back();
        for (int s : m.nodes[n].in)
            if (!needed[s]) {
                needed[s] = 1;
                nodes.push_back(s);
                stack.push_back(s);
            }
    }
    std::sort(nodes.begin(), nodes.end(), [&](int a, int b) {
        return m.nodes[a].level != m.nodes[b].level ? m.nodes[a].level < m.nodes[b].level : a < b;
    });

    Encoder enc;
    std::vector<Encoder::Pair> good(m.nodes.size()), bad(m.nodes.size());
    std::vector<int> source_var(m.nodes.size(), 0);
    std::vector<Encoder::Pair> in;
    Encoder::Pair stuck = f.stuck ? Encoder::Pair{Encoder::T, Encoder::F} : Encoder::Pair{Encoder::F, Encoder::T};
    std::vector<int> detect;
    for (int n : nodes) {
        const Node &node = m.nodes[n];
        Encoder::Pair g{Encoder::F, Encoder::F};
        auto binary = [&]() {
            int v = enc.fresh();
            source_var[n] = v;
            return Encoder::Pair{v, -v};
        };
        switch (node.kind) {
        case NodeKind::CONST0: g = {Encoder::F, Encoder::T}; break;
        case NodeKind::CONST1: g = {Encoder::T, Encoder::F}; break;
        case NodeKind::INPUT: {
            int c = ctx.capture_value[node.pin];
            if (model == SatModel::LIFTED || c < 0) g = binary();
            else g = c ? Encoder::Pair{Encoder::T, Encoder::F} : Encoder::Pair{Encoder::F, Encoder::T};
            break;
        }
        case NodeKind::STATE: g = binary(); break;
        case NodeKind::MACRO_OUT:
            if (model != SatModel::NORMAL) g = binary();
            break;
        case NodeKind::NSFF_STATE:
            if (model == SatModel::LIFTED) g = binary();
            break;
        case NodeKind::GATE: {
            in.resize(node.in.size());
            for (size_t k = 0; k < node.in.size(); k++) in[k] = good[node.in[k]];
            g = enc.eval(m.programs[node.program], in);
            break;
        }
        }
        good[n] = g;
        if (!in_cone[n]) continue;
        Encoder::Pair b;
        if (n == f.node) {
            b = stuck;
        } else if (node.kind != NodeKind::GATE) {
            b = g;
        } else {
            in.resize(node.in.size());
            for (size_t k = 0; k < node.in.size(); k++) in[k] = in_cone[node.in[k]] ? bad[node.in[k]] : good[node.in[k]];
            for (auto &r : f.reads)
                if (r.node == n) in[r.slot] = stuck;
            b = enc.eval(m.programs[node.program], in);
        }
        bad[n] = b;
        if (ctx.observed(model, n) && (b.one != g.one || b.zero != g.zero)) {
            int d = enc.disj(enc.conj(g.one, b.zero), enc.conj(g.zero, b.one));
            if (d != Encoder::F) detect.push_back(d);
        }
    }
    if (detect.empty()) {
        result.status = 20;
        return result;
    }
    for (int d : detect) enc.solver.add(d);
    enc.solver.add(0);
    enc.clauses++;
    result.variables = enc.vars;
    result.clauses = enc.clauses;
    if (conflicts > 0) enc.solver.limit("conflicts", conflicts);
    int status = enc.solver.solve();
    result.status = status == 10 ? 10 : status == 20 ? 20 : 0;
    if (status == 10 && model == SatModel::NORMAL) {
        for (int n : nodes) {
            if (!source_var[n]) continue;
            int8_t v = enc.solver.val(source_var[n]) > 0 ? 1 : 0;
            if (ctx.state_index[n] >= 0) result.state[ctx.state_index[n]] = v;
            if (ctx.free_index[n] >= 0) result.inputs[ctx.free_index[n]] = v;
        }
    }
    return result;
}
