// ==========================================================================
// seqsim.cpp    Sequential three-valued simulation of the netlist
// ==========================================================================

#include "seqsim.hpp"

#include <algorithm>
#include <set>

namespace {

constexpr uint8_t END_OF_CUBE = 0xFF;
constexpr int MAX_VARS = 64;
constexpr int SETTLE_LIMIT = 1000;

inline Val constant(int v) { return v ? Val{~0ull, 0} : Val{0, ~0ull}; }
inline Val invert(const Val &v) { return {v.zero, v.one}; }
inline uint64_t unknown_lanes(const Val &v) { return ~(v.one | v.zero); }
inline bool differs(const Val &a, const Val &b) { return a.one != b.one || a.zero != b.zero; }

inline void force(Val &v, uint64_t lanes, int value) {
    v.one = (v.one & ~lanes) | (value ? lanes : 0);
    v.zero = (v.zero & ~lanes) | (value ? 0 : lanes);
}

// value where select is 1, other where it is 0, their merge where it is X
inline Val choose(const Val &select, const Val &value, const Val &other) {
    uint64_t x = unknown_lanes(select);
    return {(select.one & value.one) | (select.zero & other.one) | (x & value.one & other.one),
            (select.one & value.zero) | (select.zero & other.zero) | (x & value.zero & other.zero)};
}

void collect(const ExprPtr &e, std::vector<int> &vars, bool &has_x) {
    if (!e) return;
    if (e->op == Expr::VAR && std::find(vars.begin(), vars.end(), e->var) == vars.end()) vars.push_back(e->var);
    if (e->op == Expr::XVAL) has_x = true;
    collect(e->a, vars, has_x);
    collect(e->b, vars, has_x);
}

// prime implicants of the minterms of truth over k variables
void primes(uint64_t truth, int k, const std::vector<int> &vars, std::vector<uint8_t> &out) {
    int cubes = 1;
    for (int i = 0; i < k; i++) cubes *= 3;
    auto implicant = [&](int care, int value) {
        for (int a = 0; a < (1 << k); a++)
            if ((a & care) == value && !((truth >> a) & 1)) return false;
        return true;
    };
    for (int c = 0; c < cubes; c++) {
        int care = 0, value = 0, code = c;
        for (int i = 0; i < k; i++, code /= 3) {
            int digit = code % 3;
            if (digit == 2) continue;
            care |= 1 << i;
            value |= digit << i;
        }
        if (!implicant(care, value)) continue;
        bool prime = true;
        for (int i = 0; i < k && prime; i++)
            if (((care >> i) & 1) && implicant(care & ~(1 << i), value & ~(1 << i))) prime = false;
        if (!prime) continue;
        for (int i = 0; i < k; i++)
            if ((care >> i) & 1) out.push_back((uint8_t)(vars[i] * 2 + ((value >> i) & 1)));
        out.push_back(END_OF_CUBE);
    }
}

Func make_func(const ExprPtr &e, int variables, std::vector<Program> &programs) {
    Func f;
    if (!e) return f;
    f.valid = true;
    std::vector<int> vars;
    bool has_x = false;
    collect(e, vars, has_x);
    std::sort(vars.begin(), vars.end());
    if (vars.size() <= 6 && !has_x) {
        std::vector<int> map(variables, -1);
        for (size_t i = 0; i < vars.size(); i++) map[vars[i]] = (int)i;
        Program p = compile(expr_rename(e, map), (int)vars.size());
        uint64_t all = vars.size() == 6 ? ~0ull : ((1ull << (1 << vars.size())) - 1);
        primes(p.truth, (int)vars.size(), vars, f.on);
        primes(~p.truth & all, (int)vars.size(), vars, f.off);
        return f;
    }
    Program p = compile(e, variables);
    if (p.depth > 24) throw InputError("cell function too deep to evaluate");
    programs.push_back(p);
    f.program = (int)programs.size() - 1;
    return f;
}

std::vector<int> func_vars(const ExprPtr &e) {
    std::vector<int> vars;
    bool has_x = false;
    collect(e, vars, has_x);
    return vars;
}

}  // namespace

Val eval_func(const Func &f, const Val *in, const std::vector<Program> &programs) {
    if (f.program >= 0) return eval_program(programs[f.program], in);
    Val r{0, 0};
    uint64_t t = ~0ull;
    for (uint8_t l : f.on) {
        if (l == END_OF_CUBE) {
            r.one |= t;
            t = ~0ull;
        } else {
            t &= (l & 1) ? in[l >> 1].one : in[l >> 1].zero;
        }
    }
    for (uint8_t l : f.off) {
        if (l == END_OF_CUBE) {
            r.zero |= t;
            t = ~0ull;
        } else {
            t &= (l & 1) ? in[l >> 1].one : in[l >> 1].zero;
        }
    }
    return r;
}

// ==========================================================================
// Model
// ==========================================================================

SeqModel build_seq_model(const Netlist &nl, Library &lib) {
    SeqModel sm;
    sm.netlist = &nl;
    size_t nets = nl.net_names.size();
    sm.const0 = (int)nets;
    sm.const1 = (int)nets + 1;
    sm.unknown = (int)nets + 2;
    sm.signals = nets + 3;
    sm.element_of_inst.assign(nl.instances.size(), -1);
    std::vector<int> driver(sm.signals, -1);

    auto signal_of = [&](int net) { return net == -2 ? sm.const0 : net == -3 ? sm.const1 : net == -1 ? sm.unknown : net; };

    for (size_t i = 0; i < nl.instances.size(); i++) {
        const Instance &inst = nl.instances[i];
        const CellType &c = lib.model(inst.cell, nl.path, inst.line);
        if (c.kind == CellKind::PHYSICAL) continue;
        SeqElement e;
        e.inst = (int)i;
        int pins = (int)c.pins.size();
        e.state_var = pins;
        e.pin_signal.assign(pins, sm.unknown);
        for (auto &conn : inst.conns) {
            std::vector<int> list;
            auto bus = c.buses.find(conn.pin);
            if (bus != c.buses.end()) {
                for (auto &b : bus->second) list.push_back(c.find_pin(b));
            } else {
                int p = c.find_pin(conn.pin);
                if (p < 0 || c.pins[p].dir == PinDir::INTERNAL)
                    fail_at(nl.path, inst.line, inst.name + ": cell " + c.name + " has no pin " + conn.pin);
                list.push_back(p);
            }
            if (conn.nets.empty()) continue;
            if (conn.nets.size() != list.size())
                fail_at(nl.path, inst.line, inst.name + ": pin " + conn.pin + " width differs from the cell");
            for (size_t b = 0; b < list.size(); b++) e.pin_signal[list[b]] = signal_of(conn.nets[b]);
        }
        if (c.kind == CellKind::MACRO) {
            // outputs stay unknown, inputs are not observed
            sm.element_of_inst[i] = -1;
            continue;
        }
        if (pins + 2 > MAX_VARS) fail_at(nl.path, inst.line, inst.name + ": cell " + c.name + " has too many pins");
        for (int p = 0; p < pins; p++) {
            if (c.pins[p].dir == PinDir::IN) e.inputs.push_back(p);
            if (c.pins[p].dir != PinDir::OUT) continue;
            int s = e.pin_signal[p];
            e.pin_signal[p] = -1;
            if (s == sm.unknown) continue;
            if (s == sm.const0 || s == sm.const1)
                fail_at(nl.path, inst.line, inst.name + ": output " + c.pins[p].name + " drives a constant");
            if (driver[s] >= 0) fail_at(nl.path, inst.line, "net " + nl.net_names[s] + " has more than one driver");
            driver[s] = (int)sm.elements.size();
            SeqOutput o;
            o.pin = p;
            o.signal = s;
            if (c.kind == CellKind::CLOCK_GATE && p != c.cg_out)
                fail_at(nl.path, inst.line, inst.name + ": extra output on a clock gate");
            if (c.kind != CellKind::CLOCK_GATE) o.function = make_func(c.pins[p].function, pins + 2, sm.programs);
            if (c.pins[p].three_state) {
                o.tri = true;
                o.three_state = make_func(c.pins[p].three_state, pins + 2, sm.programs);
            }
            e.outputs.push_back(std::move(o));
        }
        switch (c.kind) {
        case CellKind::COMB: e.kind = SeqKind::COMB; break;
        case CellKind::FF:
            e.kind = SeqKind::FF;
            e.clock = make_func(c.clocked_on, pins + 2, sm.programs);
            e.next = make_func(c.next_state, pins + 2, sm.programs);
            break;
        case CellKind::LATCH:
            e.kind = SeqKind::LATCH;
            e.enable = make_func(c.enable, pins + 2, sm.programs);
            e.data = make_func(c.data_in, pins + 2, sm.programs);
            break;
        case CellKind::CLOCK_GATE:
            e.kind = SeqKind::CLOCK_GATE;
            e.enable = make_func(c.enable, pins + 2, sm.programs);
            e.clock_pin = c.cg_clock;
            break;
        default: break;
        }
        if (e.kind == SeqKind::FF || e.kind == SeqKind::LATCH) {
            e.clear = make_func(c.clear, pins + 2, sm.programs);
            e.preset = make_func(c.preset, pins + 2, sm.programs);
            char one = c.clear_preset_var1, other = c.clear_preset_var2;
            if (c.clear && c.preset && one != 'X') {
                if (other != (one == 'H' ? 'L' : 'H'))
                    fail_at(c.file, c.line, c.name + ": IQN is not the inverse of IQ with clear and preset active");
                e.both_active = one == 'H';
            }
        }
        if (e.kind != SeqKind::COMB) e.state = sm.states++;
        sm.element_of_inst[i] = (int)sm.elements.size();
        sm.elements.push_back(std::move(e));
    }

    // pins read at once by each element, the rest only at a clock edge
    sm.readers.assign(sm.signals, {});
    sm.clock_readers.assign(sm.signals, {});
    std::vector<std::vector<int>> comb_pins(sm.elements.size());
    for (size_t ei = 0; ei < sm.elements.size(); ei++) {
        SeqElement &e = sm.elements[ei];
        const CellType &c = *lib.models.at(nl.instances[e.inst].cell);
        std::set<int> comb, clock;
        if (e.kind == SeqKind::FF) {
            for (int v : func_vars(c.clear)) comb.insert(v);
            for (int v : func_vars(c.preset)) comb.insert(v);
            for (auto &o : e.outputs)
                for (int v : func_vars(c.pins[o.pin].function)) comb.insert(v);
            for (int v : func_vars(c.clocked_on)) clock.insert(v);
            for (int v : clock) comb.erase(v);
        } else {
            for (int p : e.inputs) comb.insert(p);
        }
        for (int v : comb)
            if (v < (int)c.pins.size() && c.pins[v].dir == PinDir::IN) {
                comb_pins[ei].push_back(v);
                sm.readers[e.pin_signal[v]].push_back((int)ei);
            }
        for (int v : clock) {
            if (v >= (int)c.pins.size() || c.pins[v].dir != PinDir::IN)
                fail_at(nl.path, nl.instances[e.inst].line, c.name + ": clocked_on reads a non-input");
            sm.clock_readers[e.pin_signal[v]].push_back((int)ei);
        }
    }
    for (auto &r : sm.readers) {
        std::sort(r.begin(), r.end());
        r.erase(std::unique(r.begin(), r.end()), r.end());
    }

    // levels of the combinational order
    std::vector<int> pending(sm.elements.size(), 0);
    std::vector<std::vector<int>> fanout(sm.elements.size());
    for (size_t ei = 0; ei < sm.elements.size(); ei++)
        for (int p : comb_pins[ei]) {
            int d = driver[sm.elements[ei].pin_signal[p]];
            if (d < 0) continue;
            fanout[d].push_back((int)ei);
            pending[ei]++;
        }
    std::vector<int> queue;
    for (size_t ei = 0; ei < sm.elements.size(); ei++)
        if (!pending[ei]) queue.push_back((int)ei);
    for (size_t q = 0; q < queue.size(); q++) {
        int e = queue[q];
        for (int o : fanout[e]) {
            sm.elements[o].level = std::max(sm.elements[o].level, sm.elements[e].level + 1);
            if (--pending[o] == 0) queue.push_back(o);
        }
    }
    if (queue.size() != sm.elements.size()) {
        for (size_t ei = 0; ei < sm.elements.size(); ei++)
            if (pending[ei]) throw InputError("combinational loop through " + nl.instances[sm.elements[ei].inst].name);
    }
    for (auto &e : sm.elements) sm.levels = std::max(sm.levels, e.level + 1);

    // ports
    for (auto &name : nl.inputs) sm.input_signal.push_back(nl.net_index.at(name));
    for (auto &name : nl.outputs) {
        int s = nl.net_index.at(name);
        int d = driver[s];
        if (d < 0) throw InputError("output port " + name + " has no driver");
        int k = -1;
        for (size_t o = 0; o < sm.elements[d].outputs.size(); o++)
            if (sm.elements[d].outputs[o].signal == s) k = (int)o;
        sm.output_element.push_back(d);
        sm.output_index.push_back(k);
    }
    limit_to_cone(sm, {});
    return sm;
}

void limit_to_cone(SeqModel &sm, const std::vector<int> &outputs) {
    std::vector<int> driver(sm.signals, -1);
    for (size_t ei = 0; ei < sm.elements.size(); ei++)
        for (auto &o : sm.elements[ei].outputs) driver[o.signal] = (int)ei;
    std::vector<int> stack;
    if (outputs.empty()) {
        for (size_t ei = 0; ei < sm.elements.size(); ei++) stack.push_back((int)ei);
    } else {
        for (int o : outputs) stack.push_back(sm.output_element[o]);
    }
    for (auto &e : sm.elements) e.in_cone = false;
    while (!stack.empty()) {
        int ei = stack.back();
        stack.pop_back();
        SeqElement &e = sm.elements[ei];
        if (e.in_cone) continue;
        e.in_cone = true;
        for (int p : e.inputs) {
            int d = driver[e.pin_signal[p]];
            if (d >= 0 && !sm.elements[d].in_cone) stack.push_back(d);
        }
    }
    sm.order.clear();
    for (size_t ei = 0; ei < sm.elements.size(); ei++)
        if (sm.elements[ei].in_cone) sm.order.push_back((int)ei);
    std::stable_sort(sm.order.begin(), sm.order.end(),
                     [&](int a, int b) { return sm.elements[a].level < sm.elements[b].level; });
}

// ==========================================================================
// Simulation
// ==========================================================================

SeqSim::SeqSim(const SeqModel &model, const std::vector<SeqFault> &faults, bool track) : m_(model), track_(track) {
    pin_faults_.resize(m_.elements.size());
    input_faults_.resize(m_.input_signal.size());
    output_faults_.resize(m_.output_element.size());
    for (auto &f : faults) {
        if (f.element >= 0) {
            pin_faults_[f.element].push_back(f);
        } else if (f.input_port >= 0) {
            input_faults_[f.input_port].push_back(f);
        } else if (f.output_port >= 0) {
            output_faults_[f.output_port].push_back(f);
        }
    }
    buckets_.resize(m_.levels);
    scheduled_.assign(m_.elements.size(), 0);
    committing_.assign(m_.elements.size(), 0);
    reset();
}

void SeqSim::reset() {
    sig_.assign(m_.signals, Val{});
    sig_[m_.const0] = constant(0);
    sig_[m_.const1] = constant(1);
    state_.assign(m_.states, Val{});
    last_clock_.assign(m_.states, Val{});
    if (track_) seen_.assign(m_.signals, 0);
    for (size_t p = 0; p < input_faults_.size(); p++)
        for (auto &f : input_faults_[p]) force(sig_[m_.input_signal[p]], f.mask, f.stuck);
    for (int e : m_.order) schedule(e);
    settle();
}

void SeqSim::schedule(int element) {
    if (scheduled_[element] == epoch_) return;
    scheduled_[element] = epoch_;
    buckets_[m_.elements[element].level].push_back(element);
    pending_ = true;
}

void SeqSim::assign(int signal, const Val &v) {
    if (!differs(sig_[signal], v)) return;
    sig_[signal] = v;
    if (track_) seen_[signal] |= (uint8_t)((v.zero & 1) | ((v.one & 1) << 1));
    for (int r : m_.readers[signal])
        if (m_.elements[r].in_cone) schedule(r);
    for (int r : m_.clock_readers[signal])
        if (m_.elements[r].in_cone && committing_[r] != epoch_) {
            committing_[r] = epoch_;
            commit_list_.push_back(r);
        }
}

void SeqSim::gather(const SeqElement &e, Val *in, int element) const {
    for (int p : e.inputs) in[p] = sig_[e.pin_signal[p]];
    for (auto &f : pin_faults_[element])
        if (f.pin >= 0 && e.pin_signal[f.pin] >= 0) force(in[f.pin], f.mask, f.stuck);
}

namespace {
// asynchronous clear and preset, each alone or both active
inline void apply_async(const SeqElement &e, const Val *in, Val &q, const std::vector<Program> &programs) {
    if (!e.clear.valid && !e.preset.valid) return;
    if (!e.preset.valid) {
        q = choose(eval_func(e.clear, in, programs), constant(0), q);
        return;
    }
    Val preset = eval_func(e.preset, in, programs);
    if (!e.clear.valid) {
        q = choose(preset, constant(1), q);
        return;
    }
    Val both = e.both_active < 0 ? Val{} : constant(e.both_active);
    q = choose(eval_func(e.clear, in, programs), choose(preset, both, constant(0)), choose(preset, constant(1), q));
}
}  // namespace

void SeqSim::evaluate(int element) {
    const SeqElement &e = m_.elements[element];
    Val in[MAX_VARS];
    gather(e, in, element);
    evaluations_++;
    if (e.kind != SeqKind::COMB && committing_[element] != epoch_) {
        committing_[element] = epoch_;
        commit_list_.push_back(element);
    }
    if (e.kind == SeqKind::CLOCK_GATE) {
        const Val &clock = in[e.clock_pin];
        Val gate = eval_func(e.enable, in, m_.programs);
        Val open = choose(invert(clock), gate, state_[e.state]);
        Val out{clock.one & open.one, clock.zero | open.zero};
        for (auto &f : pin_faults_[element])
            if (f.pin == e.outputs[0].pin) force(out, f.mask, f.stuck);
        assign(e.outputs[0].signal, out);
        return;
    }
    if (e.kind == SeqKind::FF || e.kind == SeqKind::LATCH) {
        Val q = state_[e.state];
        if (e.kind == SeqKind::LATCH) q = choose(eval_func(e.enable, in, m_.programs), eval_func(e.data, in, m_.programs), q);
        apply_async(e, in, q, m_.programs);
        in[e.state_var] = q;
        in[e.state_var + 1] = invert(q);
    }
    for (auto &o : e.outputs) {
        Val v = eval_func(o.function, in, m_.programs);
        if (o.tri) {
            Val ts = eval_func(o.three_state, in, m_.programs);
            v.one &= ts.zero;
            v.zero &= ts.zero;
        }
        for (auto &f : pin_faults_[element])
            if (f.pin == o.pin) force(v, f.mask, f.stuck);
        assign(o.signal, v);
    }
}

void SeqSim::commit(int element) {
    const SeqElement &e = m_.elements[element];
    Val in[MAX_VARS];
    gather(e, in, element);
    Val s = state_[e.state];
    if (e.kind == SeqKind::FF) {
        Val clock = eval_func(e.clock, in, m_.programs);
        Val &last = last_clock_[e.state];
        uint64_t sure = last.zero & clock.one;
        uint64_t maybe = (last.zero & unknown_lanes(clock)) | (unknown_lanes(last) & clock.one);
        last = clock;
        if (sure | maybe) {
            in[e.state_var] = s;
            in[e.state_var + 1] = invert(s);
            Val n = eval_func(e.next, in, m_.programs);
            uint64_t keep = ~(sure | maybe);
            s = {(s.one & keep) | (n.one & sure) | (n.one & s.one & maybe),
                 (s.zero & keep) | (n.zero & sure) | (n.zero & s.zero & maybe)};
        }
        apply_async(e, in, s, m_.programs);
    } else if (e.kind == SeqKind::LATCH) {
        s = choose(eval_func(e.enable, in, m_.programs), eval_func(e.data, in, m_.programs), s);
        apply_async(e, in, s, m_.programs);
    } else if (e.kind == SeqKind::CLOCK_GATE) {
        s = choose(invert(in[e.clock_pin]), eval_func(e.enable, in, m_.programs), s);
    }
    if (differs(s, state_[e.state])) {
        state_[e.state] = s;
        schedule(element);
    }
}

void SeqSim::settle() {
    std::vector<int> list;
    for (int round = 0; pending_; round++) {
        if (round > SETTLE_LIMIT) throw std::runtime_error("the netlist does not settle after an input change");
        pending_ = false;
        for (int l = 0; l < m_.levels; l++) {
            auto &bucket = buckets_[l];
            for (size_t i = 0; i < bucket.size(); i++) evaluate(bucket[i]);
            bucket.clear();
        }
        epoch_++;
        list.swap(commit_list_);
        commit_list_.clear();
        for (int e : list) commit(e);
        list.clear();
    }
}

void SeqSim::set_inputs(const std::vector<std::pair<int, Val>> &values) {
    for (auto &iv : values) {
        Val v = iv.second;
        for (auto &f : input_faults_[iv.first]) force(v, f.mask, f.stuck);
        assign(m_.input_signal[iv.first], v);
    }
    if (!commit_list_.empty()) pending_ = true;
    settle();
}

PortValue SeqSim::output(int port) const {
    int element = m_.output_element[port];
    const SeqElement &e = m_.elements[element];
    const SeqOutput &o = e.outputs[m_.output_index[port]];
    Val in[MAX_VARS];
    gather(e, in, element);
    Val v = eval_func(o.function, in, m_.programs);
    Val ts = o.tri ? eval_func(o.three_state, in, m_.programs) : constant(0);
    PortValue r{ts.zero & v.zero, ts.zero & v.one, ts.one, ts.zero};
    for (auto &f : output_faults_[port]) {
        r.z &= ~f.mask;
        r.driven |= f.mask;
        r.zero = (r.zero & ~f.mask) | (f.stuck ? 0 : f.mask);
        r.one = (r.one & ~f.mask) | (f.stuck ? f.mask : 0);
    }
    return r;
}
