// ==========================================================================
// sim.cpp    Good machine, fault and flush simulation
// ==========================================================================

#include "sim.hpp"

#include <algorithm>
#include <atomic>
#include <map>
#include <mutex>
#include <thread>

static inline Val constant(int v) { return v ? Val{~0ull, 0} : Val{0, ~0ull}; }

static inline bool differs(const Val &a, const Val &b) { return a.one != b.one || a.zero != b.zero; }

void parallel_for(int threads, size_t count, const std::function<void(size_t, int)> &body) {
    if (threads <= 1 || count < 2) {
        for (size_t i = 0; i < count; i++) body(i, 0);
        return;
    }
    std::atomic<size_t> next{0};
    std::vector<std::thread> pool;
    std::exception_ptr error;
    std::mutex error_lock;
    for (int t = 0; t < threads; t++)
        pool.emplace_back([&, t] {
            try {
                for (;;) {
                    size_t i = next.fetch_add(1);
                    if (i >= count) break;
                    body(i, t);
                }
            } catch (...) {
                std::lock_guard<std::mutex> g(error_lock);
                error = std::current_exception();
                next = count;
            }
        });
    for (auto &t : pool) t.join();
    if (error) std::rethrow_exception(error);
}

// ==========================================================================
// Good machine
// ==========================================================================

void good_simulate(const Model &m, const std::vector<const Pattern *> &block, std::vector<Val> &vals) {
    vals.assign(m.nodes.size(), Val{});
    for (size_t i = 0; i < m.nodes.size(); i++) {
        const Node &n = m.nodes[i];
        if (n.kind == NodeKind::CONST0) vals[i] = constant(0);
        if (n.kind == NodeKind::CONST1) vals[i] = constant(1);
    }
    for (auto &c : m.capture_constants)
        for (size_t i = 0; i < m.netlist->inputs.size(); i++)
            if (m.netlist->inputs[i] == c.first) vals[m.input_node[i]] = constant(c.second);
    for (size_t lane = 0; lane < block.size(); lane++) {
        const Pattern &p = *block[lane];
        uint64_t bit = 1ull << lane;
        for (size_t s = 0; s < m.state_nodes.size(); s++) {
            Val &v = vals[m.state_nodes[s]];
            if (p.state[s]) v.one |= bit;
            else v.zero |= bit;
        }
        for (size_t k = 0; k < m.free_inputs.size(); k++) {
            Val &v = vals[m.input_node[m.free_inputs[k]]];
            if (p.inputs[k]) v.one |= bit;
            else v.zero |= bit;
        }
    }
    Val in[64];
    for (int g : m.order) {
        const Node &n = m.nodes[g];
        for (size_t k = 0; k < n.in.size(); k++) in[k] = vals[n.in[k]];
        vals[g] = eval_program(m.programs[n.program], in);
    }
}

// ==========================================================================
// Single fault, event driven
// ==========================================================================

void FaultWork::init(const Model &m) {
    fval.assign(m.nodes.size(), Val{});
    changed.assign(m.nodes.size(), 0);
    scheduled.assign(m.nodes.size(), 0);
    injected.assign(m.nodes.size(), 0);
    buckets.assign(m.max_level + 1, {});
    epoch = 0;
}

uint64_t simulate_fault(const Model &m, const std::vector<Val> &good, const Fault &f,
                        const std::vector<uint8_t> &observed, uint64_t lanes, FaultWork &w) {
    uint32_t e = ++w.epoch;
    uint64_t detected = 0;
    int low = m.max_level + 1, high = -1;
    auto schedule = [&](int n) {
        if (w.scheduled[n] == e) return;
        w.scheduled[n] = e;
        int l = m.nodes[n].level;
        w.buckets[l].push_back(n);
        low = std::min(low, l);
        high = std::max(high, l);
    };
    auto observe = [&](int n, const Val &fv) {
        if (!observed[n]) return;
        const Val &g = good[n];
        detected |= ((g.one & fv.zero) | (g.zero & fv.one)) & lanes;
    };
    Val stuck = constant(f.stuck);
    if (f.node >= 0) {
        if (differs(stuck, good[f.node])) {
            w.fval[f.node] = stuck;
            w.changed[f.node] = e;
            observe(f.node, stuck);
            for (int o : m.nodes[f.node].out) schedule(o);
        }
    }
    w.slots.clear();
    for (auto &r : f.reads) {
        w.slots.push_back({r.node, r.slot});
        w.injected[r.node] = e;
        schedule(r.node);
    }
    Val in[64];
    for (int l = low; l <= high; l++) {
        auto &bucket = w.buckets[l];
        for (size_t q = 0; q < bucket.size(); q++) {
            int n = bucket[q];
            const Node &node = m.nodes[n];
            if (n == f.node || node.kind != NodeKind::GATE) continue;
            for (size_t k = 0; k < node.in.size(); k++) {
                int s = node.in[k];
                in[k] = w.changed[s] == e ? w.fval[s] : good[s];
            }
            if (w.injected[n] == e)
                for (auto &sl : w.slots)
                    if (sl.first == n) in[sl.second] = stuck;
            Val v = eval_program(m.programs[node.program], in);
            if (!differs(v, good[n])) continue;
            w.fval[n] = v;
            w.changed[n] = e;
            observe(n, v);
            for (int o : node.out) schedule(o);
        }
        bucket.clear();
    }
    return detected;
}

// ==========================================================================
// Flush of the chains
// ==========================================================================

namespace {
struct Injection {
    int slot;  // -1 forces the node output
    uint64_t mask;
    int stuck;
};

// gate nodes in the fan-in of the roots, in level order; skip_data leaves out the
// data slots, which the scan enable masks while shifting
std::vector<int> fan_in(const Model &m, const std::vector<int> &roots, bool skip_data, std::vector<uint8_t> &seen) {
    std::vector<int> stack, list;
    for (int r : roots)
        if (!seen[r]) {
            seen[r] = 1;
            stack.push_back(r);
        }
    while (!stack.empty()) {
        int n = stack.back();
        stack.pop_back();
        const Node &node = m.nodes[n];
        if (node.kind == NodeKind::GATE) list.push_back(n);
        uint64_t skip = skip_data ? m.data_slots[n] : 0;
        for (size_t k = 0; k < node.in.size(); k++) {
            if ((skip >> k) & 1) continue;
            int s = node.in[k];
            if (!seen[s]) {
                seen[s] = 1;
                stack.push_back(s);
            }
        }
    }
    return list;
}

void sort_by_level(const Model &m, std::vector<int> &list) {
    std::sort(list.begin(), list.end(), [&](int a, int b) {
        return m.nodes[a].level != m.nodes[b].level ? m.nodes[a].level < m.nodes[b].level : a < b;
    });
}
}  // namespace

namespace {
struct Flat {
    std::vector<int> node, program, begin, ins;
};

Flat flatten(const Model &m, const std::vector<int> &order) {
    Flat f;
    for (int n : order) {
        f.node.push_back(n);
        f.program.push_back(m.nodes[n].program);
        f.begin.push_back((int)f.ins.size());
        for (int s : m.nodes[n].in) f.ins.push_back(s);
    }
    f.begin.push_back((int)f.ins.size());
    return f;
}

inline void force(Val &v, uint64_t mask, int stuck) {
    v.one = (v.one & ~mask) | (stuck ? mask : 0);
    v.zero = (v.zero & ~mask) | (stuck ? 0 : mask);
}

void eval_flat(const Model &m, const Flat &f, std::vector<Val> &vals, const std::vector<std::vector<Injection>> *inj,
               const std::vector<uint8_t> *injected) {
    Val in[64];
    size_t steps = f.node.size();
    for (size_t i = 0; i < steps; i++) {
        int n = f.node[i];
        int b = f.begin[i], e = f.begin[i + 1];
        for (int k = b; k < e; k++) in[k - b] = vals[f.ins[k]];
        if (injected && (*injected)[n]) {
            for (auto &j : (*inj)[n])
                if (j.slot >= 0) force(in[j.slot], j.mask, j.stuck);
            Val v = eval_program(m.programs[f.program[i]], in);
            for (auto &j : (*inj)[n])
                if (j.slot < 0) force(v, j.mask, j.stuck);
            vals[n] = v;
        } else {
            vals[n] = eval_program(m.programs[f.program[i]], in);
        }
    }
}
}  // namespace

std::vector<uint8_t> flush_simulate(const Model &m, const std::vector<int> &faults, int threads, int init,
                                    size_t *reset_flops) {
    const Netlist &nl = *m.netlist;
    int length = 0;
    for (auto &c : m.chains) length = std::max(length, c.flops);
    int cycles = 2 * length;
    size_t chains = m.chains.size();
    std::vector<int> scan_in(chains), scan_out(chains);
    for (size_t c = 0; c < chains; c++) {
        for (size_t i = 0; i < nl.inputs.size(); i++)
            if (nl.inputs[i] == m.chains[c].scan_in) scan_in[c] = m.input_node[i];
        for (size_t o = 0; o < nl.outputs.size(); o++)
            if (nl.outputs[o] == m.chains[c].scan_out) scan_out[c] = m.output_node[o];
    }
    std::vector<int> next_nodes, chain_of_state;
    std::vector<int> chain_of_node(m.nodes.size(), -1), state_of_next(m.nodes.size(), -1);
    std::vector<std::vector<int>> chain_roots(chains);
    for (auto &s : m.scan)
        if (!s.latch) {
            state_of_next[s.next] = (int)next_nodes.size();
            next_nodes.push_back(s.next);
            chain_of_state.push_back(s.chain);
            chain_of_node[s.next] = s.chain;
            chain_roots[s.chain].push_back(s.next);
        }
    for (size_t c = 0; c < chains; c++) {
        chain_of_node[scan_out[c]] = (int)c;
        chain_roots[c].push_back(scan_out[c]);
    }

    auto base = [&]() {
        std::vector<Val> vals(m.nodes.size());
        for (size_t i = 0; i < m.nodes.size(); i++) {
            const Node &n = m.nodes[i];
            if (n.kind == NodeKind::CONST0) vals[i] = constant(0);
            if (n.kind == NodeKind::CONST1) vals[i] = constant(1);
        }
        for (auto &c : m.shift_constants)
            for (size_t i = 0; i < nl.inputs.size(); i++)
                if (nl.inputs[i] == c.first) vals[m.input_node[i]] = constant(c.second);
        return vals;
    };
    auto reset_base = [&]() {
        std::vector<Val> vals = base();
        for (size_t i = 0; i < nl.inputs.size(); i++)
            if (nl.inputs[i] == m.reset_port) vals[m.input_node[i]] = constant(0);
        return vals;
    };
    auto apply_inputs = [&](std::vector<Val> &vals, int t) {
        for (size_t c = 0; c < scan_in.size(); c++)
            vals[scan_in[c]] = t < length ? constant((t >> 1) & 1) : Val{};
    };

    // cone of the scan enables
    std::vector<uint8_t> enable_cone(m.nodes.size(), 0);
    {
        std::vector<int> stack;
        for (size_t n = 0; n < m.nodes.size(); n++) {
            uint64_t e = m.enable_slots[n];
            for (size_t k = 0; k < m.nodes[n].in.size(); k++)
                if ((e >> k) & 1) stack.push_back(m.nodes[n].in[k]);
        }
        while (!stack.empty()) {
            int n = stack.back();
            stack.pop_back();
            if (enable_cone[n]) continue;
            enable_cone[n] = 1;
            for (int s : m.nodes[n].in) stack.push_back(s);
        }
    }

    // start state after the reset cycle
    std::vector<int> reset_node;
    for (auto &s : m.scan)
        if (!s.latch) reset_node.push_back(s.reset);
    std::vector<uint8_t> reset_cone(m.nodes.size(), 0);
    std::vector<int> reset_roots;
    for (int n : reset_node)
        if (n >= 0) reset_roots.push_back(n);
    std::vector<int> reset_order = fan_in(m, reset_roots, false, reset_cone);
    sort_by_level(m, reset_order);
    Flat reset_flat = flatten(m, reset_order);
    std::vector<Val> good_start(next_nodes.size());
    {
        std::vector<Val> vals = reset_base();
        eval_flat(m, reset_flat, vals, nullptr, nullptr);
        size_t known = 0;
        for (size_t s = 0; s < next_nodes.size(); s++) {
            if (reset_node[s] < 0) continue;
            Val v = vals[reset_node[s]];
            good_start[s] = (v.one & 1) ? constant(1) : (v.zero & 1) ? constant(0) : Val{};
            if ((v.one | v.zero) & 1) known++;
        }
        if (reset_flops) *reset_flops = known;
    }

    // chains a fault reaches while shifting; data slots are masked by the scan enable
    // unless the fault reaches a scan enable itself
    struct Group {
        uint64_t chains = 0;
        bool enable = false;
        std::vector<int> members;
    };
    std::map<std::pair<uint64_t, bool>, Group> groups;
    {
        std::vector<uint32_t> seen(m.nodes.size(), 0);
        uint32_t epoch = 0;
        for (size_t i = 0; i < faults.size(); i++) {
            const Fault &f = m.faults[faults[i]];
            bool enable = f.node >= 0 && enable_cone[f.node];
            std::vector<int> stack;
            if (f.node >= 0) stack.push_back(f.node);
            for (auto &r : f.reads) {
                if (enable_cone[r.node] || ((m.enable_slots[r.node] >> r.slot) & 1)) enable = true;
                if (!((m.data_slots[r.node] >> r.slot) & 1) || enable) stack.push_back(r.node);
            }
            epoch++;
            uint64_t mask = 0;
            while (!stack.empty()) {
                int n = stack.back();
                stack.pop_back();
                if (seen[n] == epoch) continue;
                seen[n] = epoch;
                if (chain_of_node[n] >= 0) mask |= 1ull << chain_of_node[n];
                if (m.nodes[n].kind == NodeKind::GATE && chain_of_node[n] >= 0 && m.obs_kind[n] == ObsKind::CAPTURE &&
                    m.nodes[n].pin < 0)
                    continue;
                for (int o : m.nodes[n].out) {
                    if (!enable) {
                        bool through_data = true;
                        const Node &on = m.nodes[o];
                        for (size_t k = 0; k < on.in.size(); k++)
                            if (on.in[k] == n && !((m.data_slots[o] >> k) & 1)) through_data = false;
                        if (through_data) continue;
                    }
                    stack.push_back(o);
                }
            }
            if (!mask) continue;  // no effect on any chain
            Group &g = groups[{mask, enable}];
            g.chains = mask;
            g.enable = enable;
            g.members.push_back((int)i);
        }
    }

    // good machine outputs and states per cycle; a word takes the states of the
    // chains it does not simulate from here
    Flat full = flatten(m, m.order);
    std::vector<std::vector<Val>> good_out(cycles, std::vector<Val>(scan_out.size()));
    std::vector<std::vector<uint8_t>> good_state(cycles, std::vector<uint8_t>(next_nodes.size()));
    {
        std::vector<Val> vals = base();
        for (size_t s = 0; s < next_nodes.size(); s++) vals[m.state_nodes[s]] = good_start[s];
        for (int t = 0; t < cycles; t++) {
            apply_inputs(vals, t);
            for (size_t s = 0; s < next_nodes.size(); s++) {
                const Val &v = vals[m.state_nodes[s]];
                good_state[t][s] = (v.one & 1) ? 3 : (v.zero & 1) ? 1 : 0;
            }
            eval_flat(m, full, vals, nullptr, nullptr);
            for (size_t c = 0; c < scan_out.size(); c++) good_out[t][c] = vals[scan_out[c]];
            std::vector<Val> next(next_nodes.size());
            for (size_t s = 0; s < next_nodes.size(); s++) next[s] = vals[next_nodes[s]];
            for (size_t s = 0; s < next_nodes.size(); s++) vals[m.state_nodes[s]] = next[s];
        }
        for (size_t c = 0; c < scan_out.size(); c++) {
            const Val &v = good_out[length][c];
            if (!(v.one & 1) && !(v.zero & 1))
                throw std::runtime_error("flush: the good machine unloads X at " + m.chains[c].scan_out);
        }
    }

    // words of 64 faults from one group each
    struct Word {
        const Group *group;
        size_t first, last;
    };
    std::vector<Word> words;
    for (auto &g : groups)
        for (size_t b = 0; b < g.second.members.size(); b += 64)
            words.push_back({&g.second, b, std::min(g.second.members.size(), b + 64)});
    std::sort(words.begin(), words.end(), [](const Word &a, const Word &b) {
        return a.group->enable != b.group->enable ? a.group->enable : false;
    });

    std::vector<uint8_t> detected(faults.size(), 0);
    std::atomic<size_t> words_done{0};
    parallel_for(threads, words.size(), [&](size_t wi, int) {
        const Word &word = words[wi];
        const Group &g = *word.group;
        std::vector<int> roots;
        for (size_t c = 0; c < chains; c++)
            if ((g.chains >> c) & 1) roots.insert(roots.end(), chain_roots[c].begin(), chain_roots[c].end());
        std::vector<uint8_t> seen(m.nodes.size(), 0);
        std::vector<int> order = fan_in(m, roots, true, seen);
        std::vector<std::vector<Injection>> inj(m.nodes.size());
        std::vector<uint8_t> injected(m.nodes.size(), 0);
        std::vector<int> sites;
        for (size_t i = word.first; i < word.last; i++) {
            const Fault &f = m.faults[faults[g.members[i]]];
            uint64_t mask = 1ull << (i - word.first);
            if (f.node >= 0) {
                if (m.nodes[f.node].kind == NodeKind::GATE) {
                    inj[f.node].push_back({-1, mask, f.stuck});
                    injected[f.node] = 1;
                }
                sites.push_back(f.node);
            }
            for (auto &r : f.reads) {
                inj[r.node].push_back({r.slot, mask, f.stuck});
                injected[r.node] = 1;
                sites.push_back(r.node);
            }
        }
        if (g.enable) {
            // full fan-in of every next state the faults reach
            std::vector<int> stack = sites, inputs;
            std::vector<uint8_t> reached(m.nodes.size(), 0);
            while (!stack.empty()) {
                int n = stack.back();
                stack.pop_back();
                if (reached[n]) continue;
                reached[n] = 1;
                if (m.data_slots[n])
                    for (int s : m.nodes[n].in) inputs.push_back(s);
                for (int o : m.nodes[n].out) stack.push_back(o);
            }
            auto extra = fan_in(m, inputs, false, seen);
            order.insert(order.end(), extra.begin(), extra.end());
        }
        sort_by_level(m, order);
        Flat flat = flatten(m, order);
        std::vector<Val> vals = base();
        bool in_reset = false;
        for (int n : sites) in_reset = in_reset || reset_cone[n];
        if (in_reset) {
            // reset state of every fault copy
            std::vector<Val> reset_vals = reset_base();
            for (size_t i = word.first; i < word.last; i++) {
                const Fault &f = m.faults[faults[g.members[i]]];
                if (f.node >= 0 && m.nodes[f.node].kind != NodeKind::GATE)
                    force(reset_vals[f.node], 1ull << (i - word.first), f.stuck);
            }
            eval_flat(m, reset_flat, reset_vals, &inj, &injected);
            for (size_t s = 0; s < next_nodes.size(); s++) {
                if (reset_node[s] < 0) continue;
                Val v = reset_vals[reset_node[s]];
                vals[m.state_nodes[s]] = {v.one, v.zero};
            }
        } else {
            for (size_t s = 0; s < next_nodes.size(); s++) vals[m.state_nodes[s]] = good_start[s];
        }
        size_t count = word.last - word.first;
        uint64_t all = count == 64 ? ~0ull : ((1ull << count) - 1);
        uint64_t hit = 0;
        // a fault read only by one next state: that flop is set to the given value once
        // the load is complete, which is the start of the unload
        std::vector<std::pair<int, uint64_t>> held;
        if (init >= 0)
            for (size_t i = word.first; i < word.last; i++) {
                const Fault &f = m.faults[faults[g.members[i]]];
                int flop = -1;
                bool single = f.node < 0 && !f.reads.empty();
                for (auto &r : f.reads) {
                    if (state_of_next[r.node] < 0 || (flop >= 0 && flop != state_of_next[r.node])) single = false;
                    flop = state_of_next[r.node];
                }
                if (single) held.push_back({m.state_nodes[flop], 1ull << (i - word.first)});
            }
        std::vector<int> outside;
        for (size_t s = 0; s < next_nodes.size(); s++)
            if (!((g.chains >> chain_of_state[s]) & 1)) outside.push_back((int)s);
        for (int t = 0; t < cycles && hit != all; t++) {
            apply_inputs(vals, t);
            if (t == length)
                for (auto &h : held) force(vals[h.first], h.second, init);
            if (g.enable)
                for (int s : outside) {
                    uint8_t v = good_state[t][s];
                    vals[m.state_nodes[s]] = v == 3 ? constant(1) : v == 1 ? constant(0) : Val{};
                }
            for (size_t i = word.first; i < word.last; i++) {
                const Fault &f = m.faults[faults[g.members[i]]];
                if (f.node >= 0 && m.nodes[f.node].kind != NodeKind::GATE) force(vals[f.node], 1ull << (i - word.first), f.stuck);
            }
            eval_flat(m, flat, vals, &inj, &injected);
            if (t >= length)
                for (size_t c = 0; c < scan_out.size(); c++) {
                    if (!((g.chains >> c) & 1)) continue;
                    const Val &gv = good_out[t][c], &fv = vals[scan_out[c]];
                    uint64_t gone = (gv.one & 1) ? ~0ull : 0, gzero = (gv.zero & 1) ? ~0ull : 0;
                    hit |= ((gone & fv.zero) | (gzero & fv.one)) & all;
                }
            std::vector<Val> next(next_nodes.size());
            for (size_t s = 0; s < next_nodes.size(); s++) next[s] = vals[next_nodes[s]];
            for (size_t s = 0; s < next_nodes.size(); s++) vals[m.state_nodes[s]] = next[s];
        }
        for (size_t i = word.first; i < word.last; i++) detected[g.members[i]] = (hit >> (i - word.first)) & 1;
        size_t finished = ++words_done;
        if (finished % 50 == 0) fprintf(stderr, "flush: %zu of %zu words\n", finished, words.size());
    });
    return detected;
}
