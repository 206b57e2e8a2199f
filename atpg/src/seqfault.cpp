// ==========================================================================
// seqfault.cpp    Fault simulation of a pin vector file
// ==========================================================================

#include "seqfault.hpp"

#include "seqsim.hpp"
#include "sim.hpp"
#include "vectors.hpp"

#include <algorithm>
#include <chrono>
#include <fstream>
#include <iomanip>
#include <iostream>
#include <map>
#include <mutex>
#include <set>
#include <sstream>
#include <unordered_map>

namespace {

const char *SCAN_CLASSES[] = {"detected",   "chain",   "redundant",    "tied",  "macro",
                              "constraint", "aborted", "not_detected", "spare", "revision"};
const char *REPORT_CLASSES[] = {"detected",   "chain",   "tap",          "redundant", "tied",    "macro",
                                "constraint", "aborted", "not_detected", "spare",     "revision"};

double seconds_since(std::chrono::steady_clock::time_point t) {
    return std::chrono::duration<double>(std::chrono::steady_clock::now() - t).count();
}

struct ListedFault {
    std::string cls, first, rule;
    bool seen = false;
};

struct Result {
    int detect_cycle = -1, detect_port = -1, possible_cycle = -1;
    bool simulated = false, activated = false;
};

struct Counts {
    std::map<std::string, size_t> n;
    size_t total = 0;
    void add(const std::string &c, size_t k = 1) {
        n[c] += k;
        total += k;
    }
    size_t get(const std::string &c) const {
        auto it = n.find(c);
        return it == n.end() ? 0 : it->second;
    }
    double test() const {
        double base = (double)total - get("redundant") - get("tied") - get("spare") - get("revision");
        return base > 0 ? 100.0 * (get("detected") + get("chain") + get("tap")) / base : 0;
    }
    double fault() const { return total ? 100.0 * (get("detected") + get("chain") + get("tap")) / total : 0; }
};

std::string port_char(const PortValue &p) {
    if (p.z & 1) return "Z";
    if (p.zero & 1) return "0";
    if (p.one & 1) return "1";
    return "X";
}

// register of a flop instance, without the unit path, bit indices and the
// suffix that synthesis gives the cell
std::string register_name(const std::string &instance, const std::string &unit) {
    std::string n = instance.substr(0, instance.find('$'));
    if (unit != "top" && unit != "port" && n.rfind(unit + "/", 0) == 0) n = n.substr(unit.size() + 1);
    std::string r;
    int depth = 0;
    for (char c : n) {
        if (c == '[') depth++;
        else if (c == ']') depth--;
        else if (!depth) r += c;
    }
    return r.empty() ? "unnamed" : r;
}

}  // namespace

int run_sequential_faults(const SeqFaultOptions &opt, Library &lib, Netlist &nl, Model &m) {
    auto start = std::chrono::steady_clock::now();
    auto say = [&](const std::string &s) {
        std::cerr << std::fixed << std::setprecision(1) << "[" << seconds_since(start) << " s] " << s << "\n";
    };

    // fault list of the scan run, matched to the collapsed faults
    std::vector<int> reps;
    for (size_t i = 0; i < m.faults.size(); i++)
        if (m.faults[i].rep == (int)i) reps.push_back((int)i);
    std::unordered_map<std::string, int> rep_of_key;
    for (int r : reps) rep_of_key[m.fault_site(m.faults[r]) + " " + std::to_string(m.faults[r].stuck)] = r;
    std::vector<ListedFault> listed(m.faults.size());
    {
        std::ifstream in(opt.faults);
        if (!in) throw InputError(opt.faults + ": cannot open");
        std::string line;
        int number = 0;
        size_t count = 0;
        while (std::getline(in, line)) {
            number++;
            if (line.empty() || line[0] == '#') continue;
            std::istringstream ss(line);
            std::vector<std::string> f;
            std::string w;
            while (ss >> w) f.push_back(w);
            if (f.size() != 6 || (f[1] != "0" && f[1] != "1")) fail_at(opt.faults, number, "line not understood");
            auto it = rep_of_key.find(f[0] + " " + f[1]);
            if (it == rep_of_key.end()) fail_at(opt.faults, number, "no collapsed fault " + f[0] + " stuck-at " + f[1] + " in the netlist");
            ListedFault &lf = listed[it->second];
            if (lf.seen) fail_at(opt.faults, number, "fault listed twice");
            if (std::find(std::begin(SCAN_CLASSES), std::end(SCAN_CLASSES), f[3]) == std::end(SCAN_CLASSES))
                fail_at(opt.faults, number, "unknown class " + f[3]);
            if (m.units[m.faults[it->second].unit] != f[2])
                fail_at(opt.faults, number, "unit " + f[2] + ", the netlist gives " + m.units[m.faults[it->second].unit]);
            lf = {f[3], f[4], f[5], true};
            count++;
        }
        if (count != reps.size())
            throw InputError(opt.faults + ": " + std::to_string(count) + " faults, the netlist has " +
                             std::to_string(reps.size()) + " collapsed faults");
    }
    say("fault list: " + std::to_string(reps.size()) + " collapsed faults");

    // sequential model and vectors
    SeqModel sm = build_seq_model(nl, lib);
    VectorFile v = read_vectors(opt.vectors, nl);
    std::vector<VectorStep> steps = vector_steps(v);
    std::vector<int> compared_ports;
    std::vector<std::vector<std::pair<int, char>>> expects(v.cycles.size());
    {
        std::set<int> ports;
        for (size_t c = 0; c < v.cycles.size(); c++)
            for (size_t k = 0; k < v.output_names.size(); k++) {
                char e = v.cycles[c].outputs[k];
                if (e == 'X') continue;
                expects[c].push_back({v.output_port[k], e});
                ports.insert(v.output_port[k]);
            }
        compared_ports.assign(ports.begin(), ports.end());
    }
    if (compared_ports.empty()) throw InputError(opt.vectors + ": no output is ever compared");
    limit_to_cone(sm, compared_ports);
    say("model: " + std::to_string(sm.elements.size()) + " elements, " + std::to_string(sm.order.size()) +
        " in the cone of the compared outputs, " + std::to_string(sm.states) + " state elements; " +
        std::to_string(v.cycles.size()) + " cycles, " + std::to_string(steps.size()) + " steps");

    // good machine against the expectations
    auto good_start = std::chrono::steady_clock::now();
    SeqSim good(sm, {}, true);
    size_t compares = 0, z_compares = 0, mismatches = 0;
    std::ostringstream mismatch_text;
    std::ofstream trace(opt.out_dir + "/good.txt");
    trace << "# cycle label outputs, as simulated (";
    for (auto &name : v.output_names) trace << " " << name;
    trace << " )\n";
    for (auto &s : steps) {
        if (!s.strobe) {
            good.set_inputs(s.inputs);
            continue;
        }
        const VectorCycle &c = v.cycles[s.cycle];
        std::string seen;
        for (size_t k = 0; k < v.output_names.size(); k++) seen += port_char(good.output(v.output_port[k]));
        trace << c.number << " " << c.label << " " << seen << "\n";
        for (size_t k = 0; k < v.output_names.size(); k++) {
            char e = c.outputs[k];
            if (e == 'X') continue;
            compares++;
            if (e == 'Z') z_compares++;
            if (seen[k] != e) {
                if (mismatches < 20)
                    mismatch_text << "MISMATCH cycle " << c.number << " (" << c.label << ") port " << v.output_names[k]
                                  << " expected " << e << " seen " << seen[k] << "\n";
                mismatches++;
            }
        }
    }
    trace.close();
    double good_seconds = seconds_since(good_start);
    if (mismatches) {
        std::cerr << mismatch_text.str();
        std::cerr << "GOOD MACHINE FAIL " << mismatches << " of " << compares << " compares differ from " << opt.vectors
                  << "\n";
        return 1;
    }
    say("good machine: " + std::to_string(v.cycles.size()) + " cycles, " + std::to_string(compares) +
        " compares (" + std::to_string(z_compares) + " of Z) equal the expectations");

    // faults to simulate
    std::vector<uint8_t> input_in_cone(nl.inputs.size(), 0);
    for (int e : sm.order)
        for (int p : sm.elements[e].inputs)
            for (size_t i = 0; i < nl.inputs.size(); i++)
                if (sm.elements[e].pin_signal[p] == sm.input_signal[i]) input_in_cone[i] = 1;
    std::vector<uint8_t> output_compared(nl.outputs.size(), 0);
    for (int p : compared_ports) output_compared[p] = 1;
    auto in_cone = [&](const Fault &f) {
        if (f.cell < 0) return f.port_output ? output_compared[f.pin] != 0 : input_in_cone[f.pin] != 0;
        int e = sm.element_of_inst[f.cell];
        return e >= 0 && sm.elements[e].in_cone;
    };
    auto to_seq = [&](const Fault &f) {
        SeqFault s;
        s.stuck = f.stuck;
        if (f.cell < 0) {
            if (f.port_output) s.output_port = f.pin;
            else s.input_port = f.pin;
        } else {
            s.element = sm.element_of_inst[f.cell];
            s.pin = f.pin;
        }
        return s;
    };
    // cells between the unit's pins and their pads, by the combinational
    // paths from the input ports and to the output ports
    std::vector<uint8_t> on_pin_path(sm.elements.size(), 0), pin_port_in(nl.inputs.size(), 0),
        pin_port_out(nl.outputs.size(), 0);
    {
        std::vector<int> driver(sm.signals, -1);
        for (size_t ei = 0; ei < sm.elements.size(); ei++)
            for (auto &o : sm.elements[ei].outputs) driver[o.signal] = (int)ei;
        std::vector<std::vector<int>> fanout(sm.signals);
        for (size_t ei = 0; ei < sm.elements.size(); ei++)
            for (int p : sm.elements[ei].inputs) fanout[sm.elements[ei].pin_signal[p]].push_back((int)ei);
        std::vector<int> stack;
        for (auto &pin : opt.pins) {
            auto in = std::find(nl.inputs.begin(), nl.inputs.end(), pin);
            auto out = std::find(nl.outputs.begin(), nl.outputs.end(), pin);
            if (in != nl.inputs.end()) {
                pin_port_in[in - nl.inputs.begin()] = 1;
                for (int e : fanout[sm.input_signal[in - nl.inputs.begin()]]) stack.push_back(e);
                while (!stack.empty()) {
                    int e = stack.back();
                    stack.pop_back();
                    if (sm.elements[e].kind != SeqKind::COMB || on_pin_path[e]) continue;
                    on_pin_path[e] = 1;
                    for (auto &o : sm.elements[e].outputs)
                        for (int r : fanout[o.signal]) stack.push_back(r);
                }
            } else if (out != nl.outputs.end()) {
                pin_port_out[out - nl.outputs.begin()] = 1;
                stack.push_back(sm.output_element[out - nl.outputs.begin()]);
                while (!stack.empty()) {
                    int e = stack.back();
                    stack.pop_back();
                    if (sm.elements[e].kind != SeqKind::COMB || on_pin_path[e]) continue;
                    on_pin_path[e] = 1;
                    for (int p : sm.elements[e].inputs) {
                        int d = driver[sm.elements[e].pin_signal[p]];
                        if (d >= 0) stack.push_back(d);
                    }
                }
            } else {
                throw InputError("--pins names " + pin + ", which is no port of " + nl.module);
            }
        }
    }
    auto pin_path = [&](const Fault &f) {
        if (f.cell < 0) return f.port_output ? pin_port_out[f.pin] != 0 : pin_port_in[f.pin] != 0;
        int e = sm.element_of_inst[f.cell];
        return e >= 0 && on_pin_path[e] && m.units[f.unit] != opt.unit;
    };

    std::vector<int> targets;
    std::vector<uint8_t> is_pin_path(m.faults.size(), 0);
    size_t in_cone_count = 0;
    for (int r : reps) {
        const Fault &f = m.faults[r];
        const std::string &cls = listed[r].cls;
        if (cls == "tied" || !in_cone(f)) continue;
        in_cone_count++;
        bool undetected = cls != "detected" && cls != "chain";
        is_pin_path[r] = pin_path(f);
        if (undetected || m.units[f.unit] == opt.unit || is_pin_path[r]) targets.push_back(r);
    }
    say("faults in the cone: " + std::to_string(in_cone_count) + ", simulated: " + std::to_string(targets.size()));

    // activation in the good machine
    std::vector<Result> results(m.faults.size());
    const auto &seen = good.seen();
    auto seen_at = [&](int signal) -> int {
        if (signal == sm.const0) return 1;
        if (signal == sm.const1) return 2;
        if (signal == sm.unknown || signal < 0) return 0;
        return seen[signal];
    };
    for (int r : targets) {
        const Fault &f = m.faults[r];
        Result &res = results[r];
        res.simulated = true;
        int signal = -1;
        if (f.cell < 0) {
            if (f.port_output) {
                res.activated = true;
                continue;
            }
            signal = sm.input_signal[f.pin];
        } else {
            const SeqElement &e = sm.elements[sm.element_of_inst[f.cell]];
            signal = e.pin_signal[f.pin];
            if (signal < 0)
                for (auto &o : e.outputs)
                    if (o.pin == f.pin) signal = o.signal;
        }
        res.activated = (seen_at(signal) & (f.stuck ? 1 : 2)) != 0;
    }

    // faulty machines, 64 to a word
    auto faults_start = std::chrono::steady_clock::now();
    size_t words = (targets.size() + 63) / 64;
    std::vector<size_t> evaluations(opt.threads, 0);
    std::mutex progress;
    size_t words_done = 0;
    parallel_for(opt.threads, words, [&](size_t w, int thread) {
        size_t first = w * 64, last = std::min(targets.size(), first + 64);
        std::vector<SeqFault> word;
        for (size_t i = first; i < last; i++) {
            SeqFault s = to_seq(m.faults[targets[i]]);
            s.mask = 1ull << (i - first);
            word.push_back(s);
        }
        uint64_t all = last - first == 64 ? ~0ull : ((1ull << (last - first)) - 1);
        uint64_t detected = 0, possible = 0;
        std::vector<int> detect_cycle(64, -1), detect_port(64, -1), possible_cycle(64, -1);
        SeqSim sim(sm, word);
        for (auto &s : steps) {
            if (!s.strobe) {
                sim.set_inputs(s.inputs);
                continue;
            }
            for (auto &pe : expects[s.cycle]) {
                PortValue p = sim.output(pe.first);
                uint64_t hit, unknown;
                if (pe.second == 'Z') {
                    // a driven pad is seen where Z is expected, whatever its level
                    hit = p.driven;
                    unknown = ~(p.z | p.driven);
                } else if (pe.second == '0') {
                    hit = p.one | p.z;
                    unknown = ~(p.zero | hit);
                } else {
                    hit = p.zero | p.z;
                    unknown = ~(p.one | hit);
                }
                uint64_t fresh = hit & all & ~detected;
                for (uint64_t b = fresh; b; b &= b - 1) {
                    int lane = __builtin_ctzll(b);
                    detect_cycle[lane] = s.cycle;
                    detect_port[lane] = pe.first;
                }
                detected |= fresh;
                uint64_t maybe = unknown & all & ~detected & ~possible;
                for (uint64_t b = maybe; b; b &= b - 1) possible_cycle[__builtin_ctzll(b)] = s.cycle;
                possible |= maybe;
            }
            if (detected == all) break;
        }
        for (size_t i = first; i < last; i++) {
            Result &res = results[targets[i]];
            int lane = (int)(i - first);
            res.detect_cycle = detect_cycle[lane];
            res.detect_port = detect_port[lane];
            res.possible_cycle = (detected >> lane) & 1 ? -1 : possible_cycle[lane];
        }
        evaluations[thread] += sim.evaluations();
        std::lock_guard<std::mutex> g(progress);
        if (++words_done % 20 == 0) say("fault words: " + std::to_string(words_done) + " of " + std::to_string(words));
    });
    double fault_seconds = seconds_since(faults_start);
    size_t total_evaluations = 0;
    for (size_t e : evaluations) total_evaluations += e;
    say("fault simulation: " + std::to_string(words) + " words in " + std::to_string((int)fault_seconds) + " s");

    // classes, scan alone and with the TAP test
    std::vector<std::string> final_class(m.faults.size());
    Counts scan_c, scan_u, all_c, all_u;
    std::map<std::string, Counts> by_unit, scan_by_unit;
    Counts tap_alone, pins_alone, pins_scan, pins_all;
    size_t tap_detected = 0, tap_possible = 0, tap_new = 0, redundant_detected = 0;
    for (int r : reps) {
        const Result &res = results[r];
        std::string c = listed[r].cls;
        if (res.detect_cycle >= 0) {
            tap_detected++;
            if (c != "detected" && c != "chain") {
                if (c == "redundant") redundant_detected++;
                c = "tap";
                tap_new++;
            }
        } else if (res.simulated && res.possible_cycle >= 0) {
            tap_possible++;
        }
        final_class[r] = c;
        scan_c.add(listed[r].cls);
        all_c.add(c);
        const std::string &unit = m.units[m.faults[r].unit];
        by_unit[unit].add(c);
        scan_by_unit[unit].add(listed[r].cls);
        if (is_pin_path[r]) {
            pins_alone.add(res.detect_cycle >= 0 ? "tap" : listed[r].cls == "redundant" ? "redundant" : "other");
            pins_scan.add(listed[r].cls);
            pins_all.add(c);
        }
        if (unit == opt.unit)
            tap_alone.add(res.detect_cycle >= 0 ? "tap" : listed[r].cls == "redundant" || listed[r].cls == "tied" ? listed[r].cls : "other");
    }
    for (size_t i = 0; i < m.faults.size(); i++) {
        int r = m.faults[i].rep;
        scan_u.add(listed[r].cls);
        all_u.add(final_class[r]);
    }

    // the scan run's own figures must come out again from its fault list
    if (!opt.scan_report.empty()) {
        std::ifstream in(opt.scan_report);
        if (!in) throw InputError(opt.scan_report + ": cannot open");
        std::string line;
        int found = 0;
        while (std::getline(in, line)) {
            std::istringstream ss(line);
            std::string key, t, test, f, fault;
            ss >> key >> t >> test >> f >> fault;
            if (key != "COVERAGE" && key != "COVERAGE_UNCOLLAPSED") continue;
            const Counts &c = key == "COVERAGE" ? scan_c : scan_u;
            std::ostringstream mine;
            mine << std::fixed << std::setprecision(2) << c.test() << " " << c.fault();
            if (mine.str() != test + " " + fault)
                throw InputError(opt.scan_report + ": " + key + " " + test + " " + fault + ", the fault list gives " + mine.str());
            found++;
        }
        if (found != 2) throw InputError(opt.scan_report + ": no COVERAGE and COVERAGE_UNCOLLAPSED lines");
    }

    // undetected faults of the simulation, by cause and register
    std::vector<std::vector<int>> all_readers(sm.signals);
    for (size_t ei = 0; ei < sm.elements.size(); ei++)
        for (int p : sm.elements[ei].inputs) all_readers[sm.elements[ei].pin_signal[p]].push_back((int)ei);
    std::vector<int> port_of_signal(sm.signals, -1);
    for (size_t o = 0; o < nl.outputs.size(); o++) port_of_signal[nl.net_index.at(nl.outputs[o])] = (int)o;
    std::vector<uint8_t> macro_input(sm.signals, 0);
    for (size_t i = 0; i < nl.instances.size(); i++) {
        const CellType &c = *m.cell_type[i];
        if (c.kind != CellKind::MACRO) continue;
        for (auto &conn : nl.instances[i].conns)
            for (int net : conn.nets)
                if (net >= 0) macro_input[net] = 1;
    }
    // names of the own unit sort first
    auto sequential_name = [&](int e, const std::string &unit) {
        const SeqElement &el = sm.elements[e];
        std::string name = nl.instances[el.inst].name;
        if (el.kind == SeqKind::CLOCK_GATE) return "1clock_gate:" + name;
        bool own = unit != "top" && unit != "port" && name.rfind(unit + "/", 0) == 0;
        return std::string(own ? "0" : "1") + register_name(name, unit);
    };
    auto register_of = [&](const Fault &f, const std::string &unit) -> std::string {
        if (f.cell < 0) return "port:" + (f.port_output ? nl.outputs[f.pin] : nl.inputs[f.pin]);
        int e = sm.element_of_inst[f.cell];
        if (sm.elements[e].kind != SeqKind::COMB) return sequential_name(e, unit).substr(1);
        std::vector<int> frontier{e};
        std::set<int> visited{e};
        for (int depth = 0; depth < 64 && !frontier.empty(); depth++) {
            std::set<std::string> found;
            std::vector<int> next;
            for (int x : frontier)
                for (auto &o : sm.elements[x].outputs) {
                    if (port_of_signal[o.signal] >= 0) found.insert("1port:" + nl.outputs[port_of_signal[o.signal]]);
                    if (macro_input[o.signal]) found.insert("1sram_input");
                    for (int r : all_readers[o.signal]) {
                        if (!visited.insert(r).second) continue;
                        if (sm.elements[r].kind != SeqKind::COMB) found.insert(sequential_name(r, unit));
                        else next.push_back(r);
                    }
                }
            if (!found.empty()) return found.begin()->substr(1);
            frontier.swap(next);
        }
        return "unnamed";
    };
    std::map<std::string, size_t> groups, unit_groups;
    std::vector<std::string> reached(m.faults.size());
    for (int r : targets) {
        const Result &res = results[r];
        const Fault &f = m.faults[r];
        const std::string &unit = m.units[f.unit];
        reached[r] = register_of(f, unit);
        if (res.detect_cycle >= 0) continue;
        std::string cause = res.possible_cycle >= 0 ? "possible" : res.activated ? "not_observed" : "not_activated";
        groups[cause + " " + unit + " " + reached[r] + " stuck-at-" + std::to_string(f.stuck)]++;
        unit_groups[cause + " " + unit]++;
    }
    std::vector<std::pair<size_t, std::string>> sorted;
    for (auto &g : groups) sorted.push_back({g.second, g.first});
    std::sort(sorted.begin(), sorted.end(),
              [](auto &a, auto &b) { return a.first != b.first ? a.first > b.first : a.second < b.second; });

    // fault file
    {
        std::ofstream fo(opt.out_dir + "/faults.txt");
        fo << "# site stuck unit class first rule scan_class tap tap_cycle register, one collapsed fault a line,\n"
           << "# written by atpg/\n";
        for (int r : reps) {
            const Fault &f = m.faults[r];
            const Result &res = results[r];
            const ListedFault &lf = listed[r];
            fo << m.fault_site(f) << " " << (int)f.stuck << " " << m.units[f.unit] << " " << final_class[r];
            if (final_class[r] == "tap") fo << " " << res.detect_cycle << " tap-" << nl.outputs[res.detect_port];
            else fo << " " << lf.first << " " << lf.rule;
            fo << " " << lf.cls;
            if (!res.simulated) fo << " - -";
            else if (res.detect_cycle >= 0) fo << " detected " << res.detect_cycle;
            else if (res.possible_cycle >= 0) fo << " possible " << res.possible_cycle;
            else fo << (res.activated ? " not_observed -" : " not_activated -");
            fo << " " << (res.simulated ? reached[r] : "-") << "\n";
        }
        if (!fo) throw std::runtime_error(opt.out_dir + "/faults.txt: write failed");
    }

    // report
    double seconds = seconds_since(start);
    std::ofstream rp(opt.out_dir + "/report.txt");
    rp << "# Fault simulation of a pin vector file, written by atpg/\n";
    rp << "NETLIST " << nl.path << "\n";
    rp << "FAULT_LIST " << opt.faults << "\n";
    rp << "VECTORS " << opt.vectors << " cycles " << v.cycles.size() << " compares " << compares << " z_compares "
       << z_compares << "\n";
    rp << "COMPARED_OUTPUTS";
    for (int p : compared_ports) rp << " " << nl.outputs[p];
    rp << "\nCONE elements " << sm.order.size() << " of " << sm.elements.size() << "\n";
    rp << "GOOD_MACHINE pass cycles " << v.cycles.size() << " compares " << compares << "\n";
    rp << "SIMULATED collapsed " << targets.size() << " in_cone " << in_cone_count << " words " << words << "\n";
    rp << "TAP_RESULT detected " << tap_detected << " possible " << tap_possible << " not_detected "
       << targets.size() - tap_detected - tap_possible << " new " << tap_new << " redundant_detected "
       << redundant_detected << "\n";
    rp << "FAULTS uncollapsed " << all_u.total << " collapsed " << all_c.total << "\n";
    rp << std::fixed << std::setprecision(2);
    rp << "COVERAGE_SCAN test " << scan_c.test() << " fault " << scan_c.fault() << "\n";
    rp << "COVERAGE_SCAN_UNCOLLAPSED test " << scan_u.test() << " fault " << scan_u.fault() << "\n";
    rp << "COVERAGE test " << all_c.test() << " fault " << all_c.fault() << "\n";
    rp << "COVERAGE_UNCOLLAPSED test " << all_u.test() << " fault " << all_u.fault() << "\n";
    for (auto c : REPORT_CLASSES) rp << "CLASS " << c << " " << all_c.get(c) << " uncollapsed " << all_u.get(c) << "\n";
    rp << "UNIT_COVERAGE " << opt.unit << " faults " << tap_alone.total << " tap_detected " << tap_alone.get("tap")
       << " tap_test " << tap_alone.test() << " scan " << scan_by_unit[opt.unit].test() << " combined "
       << by_unit[opt.unit].test() << "\n";
    rp << "PIN_PATH_COVERAGE";
    for (auto &pin : opt.pins) rp << " " << pin;
    rp << " faults " << pins_alone.total << " tap_detected " << pins_alone.get("tap") << " tap_test " << pins_alone.test()
       << " scan " << pins_scan.test() << " combined " << pins_all.test() << "\n";
    rp << std::setprecision(1) << "RUN_TIME_S " << seconds << " good " << good_seconds << " faults " << fault_seconds
       << " threads " << opt.threads << "\n";
    rp << "EVALUATIONS " << total_evaluations << "\n";
    rp << "\n# Faults between the pads and the unit: site, stuck value, scan class, TAP test result\n";
    for (int r : reps)
        if (is_pin_path[r]) {
            const Result &res = results[r];
            rp << "PIN_PATH_FAULT " << m.fault_site(m.faults[r]) << " " << (int)m.faults[r].stuck << " " << listed[r].cls
               << " " << (res.detect_cycle >= 0 ? "detected" : res.possible_cycle >= 0 ? "possible" : "not_detected") << "\n";
        }
    rp << "\n# Classes of collapsed faults by unit, scan patterns and TAP test\n";
    rp << std::left << std::setw(28) << "# unit" << std::right;
    for (auto c : REPORT_CLASSES) rp << std::setw(13) << c;
    rp << std::setw(10) << "total" << std::setw(9) << "test%" << "\n";
    rp << std::setprecision(2);
    for (auto &u : by_unit) {
        rp << "UNIT " << std::left << std::setw(23) << u.first << std::right;
        for (auto c : REPORT_CLASSES) rp << std::setw(13) << u.second.get(c);
        rp << std::setw(10) << u.second.total << std::setw(9) << u.second.test() << "\n";
    }
    rp << "\n# Simulated faults left undetected, by cause and unit\n";
    std::vector<std::pair<size_t, std::string>> unit_sorted;
    for (auto &g : unit_groups) unit_sorted.push_back({g.second, g.first});
    std::sort(unit_sorted.begin(), unit_sorted.end(),
              [](auto &a, auto &b) { return a.first != b.first ? a.first > b.first : a.second < b.second; });
    for (auto &g : unit_sorted) rp << "UNDETECTED_UNIT " << g.second << " " << g.first << "\n";
    rp << "\n# Simulated faults left undetected: cause, unit, register reached, stuck value\n";
    for (size_t i = 0; i < sorted.size() && i < 40; i++) rp << "UNDETECTED " << sorted[i].second << " " << sorted[i].first << "\n";
    if (!rp) throw std::runtime_error(opt.out_dir + "/report.txt: write failed");
    rp.close();

    std::ifstream back(opt.out_dir + "/report.txt");
    std::string line;
    while (std::getline(back, line))
        if (line.rfind("COVERAGE", 0) == 0 || line.rfind("CLASS", 0) == 0 || line.rfind("TAP_RESULT", 0) == 0 ||
            line.rfind("UNIT_COVERAGE", 0) == 0 || line.rfind("PIN_PATH", 0) == 0 || line.rfind("GOOD_MACHINE", 0) == 0 || line.rfind("RUN_TIME", 0) == 0)
            std::cout << line << "\n";
    return 0;
}
