// ==========================================================================
// main.cpp    Stuck-at pattern generation run and fault check mode
// ==========================================================================

#include "atpg.hpp"
#include "sat.hpp"
#include "seqfault.hpp"
#include "sim.hpp"

#include <algorithm>
#include <chrono>
#include <cstdio>
#include <cstring>
#include <fstream>
#include <iomanip>
#include <iostream>
#include <set>
#include <sstream>
#include <sys/stat.h>

std::string sha256_file(const std::string &path);

namespace {

struct Options {
    std::string netlist, scan_map, out_dir, check_site, patterns;
    std::string vectors, faults, scan_report, unit = "u_core/u_jtag_tap", pins = "tck,tms,tdi,trst_n,tdo";
    std::vector<std::string> libs, macro_libs;
    int threads = 8;
    uint64_t seed = 1;
    int conflicts = 10000;
    int random_min = 4;
    int random_patience = 4;
    int max_random_blocks = 400;
    int batch = 128;
    int check_value = -1;
    bool parse_only = false;
};

[[noreturn]] void usage(const std::string &why) {
    std::cerr << "atpg: " << why << "\n"
              << "usage: atpg --netlist FILE --lib FILE... [--macro-lib FILE...] --scan-map FILE --out DIR\n"
              << "            [--threads N] [--seed N] [--conflicts N] [--random-min N]\n"
              << "       atpg ... --parse-only\n"
              << "       atpg ... --patterns FILE --check-fault SITE VALUE\n"
              << "       atpg ... --vectors FILE --faults FILE --out DIR [--scan-report FILE]\n"
              << "            [--unit NAME] [--pins PORT,...]\n";
    exit(2);
}

Options parse_args(int argc, char **argv) {
    Options o;
    for (int i = 1; i < argc; i++) {
        std::string a = argv[i];
        auto value = [&]() -> std::string {
            if (i + 1 >= argc) usage("missing value of " + a);
            return argv[++i];
        };
        auto number = [&]() -> long long {
            std::string v = value();
            char *end = nullptr;
            long long n = strtoll(v.c_str(), &end, 10);
            if (v.empty() || *end) usage("not a number: " + v);
            return n;
        };
        if (a == "--netlist") o.netlist = value();
        else if (a == "--lib") o.libs.push_back(value());
        else if (a == "--macro-lib") o.macro_libs.push_back(value());
        else if (a == "--scan-map") o.scan_map = value();
        else if (a == "--out") o.out_dir = value();
        else if (a == "--threads") o.threads = (int)number();
        else if (a == "--seed") o.seed = (uint64_t)number();
        else if (a == "--conflicts") o.conflicts = (int)number();
        else if (a == "--random-min") o.random_min = (int)number();
        else if (a == "--parse-only") o.parse_only = true;
        else if (a == "--patterns") o.patterns = value();
        else if (a == "--vectors") o.vectors = value();
        else if (a == "--faults") o.faults = value();
        else if (a == "--scan-report") o.scan_report = value();
        else if (a == "--unit") o.unit = value();
        else if (a == "--pins") o.pins = value();
        else if (a == "--check-fault") {
            o.check_site = value();
            o.check_value = (int)number();
        } else usage("unknown option " + a);
    }
    if (o.netlist.empty() || o.libs.empty()) usage("netlist and Liberty files are required");
    if (o.threads < 1 || o.threads > 64) usage("thread count out of range");
    return o;
}

struct Rng {
    uint64_t s;
    explicit Rng(uint64_t seed) : s(seed * 0x9E3779B97F4A7C15ull + 0x1234567) {}
    uint64_t next() {
        uint64_t z = (s += 0x9E3779B97F4A7C15ull);
        z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9ull;
        z = (z ^ (z >> 27)) * 0x94D049BB133111EBull;
        return z ^ (z >> 31);
    }
};

double seconds_since(std::chrono::steady_clock::time_point t) {
    return std::chrono::duration<double>(std::chrono::steady_clock::now() - t).count();
}

const char *class_name(FaultClass c) {
    switch (c) {
    case FaultClass::DETECTED: return "detected";
    case FaultClass::CHAIN: return "chain";
    case FaultClass::REDUNDANT: return "redundant";
    case FaultClass::TIED: return "tied";
    case FaultClass::MACRO: return "macro";
    case FaultClass::CONSTRAINT: return "constraint";
    case FaultClass::ABORTED: return "aborted";
    case FaultClass::NOT_DETECTED: return "not_detected";
    case FaultClass::SPARE: return "spare";
    case FaultClass::REVISION: return "revision";
    default: return "undecided";
    }
}

// ==========================================================================
// Run state
// ==========================================================================

struct Run {
    Options opt;
    Model &m;
    std::vector<FaultClass> cls;     // per fault, kept on representatives
    std::vector<std::string> basis;  // per fault: rule that decided it
    std::vector<int> first;          // first detecting pattern
    std::vector<int> reps;
    std::vector<Pattern> patterns;
    std::vector<FaultWork> work;
    std::vector<uint8_t> observed;
    std::ostringstream log;
    size_t sat_calls = 0, sat_aborts = 0, cube_failures = 0;
    std::chrono::steady_clock::time_point start = std::chrono::steady_clock::now();

    Run(const Options &o, Model &model) : opt(o), m(model) {}

    void say(const std::string &s) {
        std::cerr << std::fixed << std::setprecision(1) << "[" << seconds_since(start) << " s] " << s << "\n";
    }

    // fault simulation of a block of patterns over the listed faults
    std::vector<uint64_t> simulate(const std::vector<const Pattern *> &block, const std::vector<int> &faults) {
        std::vector<Val> good;
        good_simulate(m, block, good);
        uint64_t lanes = block.size() == 64 ? ~0ull : ((1ull << block.size()) - 1);
        std::vector<uint64_t> masks(faults.size());
        parallel_for(opt.threads, faults.size(), [&](size_t i, int t) {
            masks[i] = simulate_fault(m, good, m.faults[faults[i]], observed, lanes, work[t]);
        });
        return masks;
    }

    void random_fill(Pattern &p, Rng &rng) {
        p.state.resize(m.state_nodes.size());
        p.inputs.resize(m.free_inputs.size());
        for (size_t s = 0; s < p.state.size(); s++) p.state[s] = rng.next() & 1;
        for (size_t k = 0; k < p.inputs.size(); k++) {
            const std::string &name = m.netlist->inputs[m.free_inputs[k]];
            bool rare = std::find(m.rare_low_inputs.begin(), m.rare_low_inputs.end(), name) != m.rare_low_inputs.end();
            p.inputs[k] = rare ? ((rng.next() & 15) != 0) : (rng.next() & 1);
        }
    }
};

// ==========================================================================
// Pattern file
// ==========================================================================

void write_patterns(const Run &run, const std::string &path) {
    const Model &m = run.m;
    const Netlist &nl = *m.netlist;
    std::ofstream out(path);
    out << "# Written by the project's pattern generator (atpg/), never committed\n";
    out << "# Lockup latch positions carry the bit of the flop before them and take no shift cycle\n";
    out << "format hualpen-scan-patterns 1\n";
    out << "design " << nl.module << "\n";
    out << "netlist " << nl.path << " " << sha256_file(nl.path) << "\n";
    out << "chains " << m.chains.size() << "\n";
    for (size_t c = 0; c < m.chains.size(); c++)
        out << "chain " << c << " " << m.chains[c].scan_in << " " << m.chains[c].scan_out << " " << m.chains[c].cells.size()
            << "\n";
    out << "inputs";
    for (auto &p : nl.inputs) out << " " << p;
    out << "\noutputs";
    for (auto &p : nl.outputs) out << " " << p;
    out << "\npatterns " << run.patterns.size() << "\n";

    std::vector<int> state_of_scan(m.scan.size(), -1);
    int s = 0;
    for (size_t i = 0; i < m.scan.size(); i++)
        if (!m.scan[i].latch) state_of_scan[i] = s++;
    auto ch = [](const Val &v, uint64_t bit) { return (v.one & bit) ? '1' : (v.zero & bit) ? '0' : 'X'; };

    for (size_t base = 0; base < run.patterns.size(); base += 64) {
        std::vector<const Pattern *> block;
        for (size_t i = base; i < std::min(run.patterns.size(), base + 64); i++) block.push_back(&run.patterns[i]);
        std::vector<Val> vals;
        good_simulate(m, block, vals);
        for (size_t lane = 0; lane < block.size(); lane++) {
            const Pattern &p = *block[lane];
            uint64_t bit = 1ull << lane;
            out << "pattern " << base + lane << "\n";
            for (size_t c = 0; c < m.chains.size(); c++) {
                std::string text;
                char last = '0';
                for (int cell : m.chains[c].cells) {
                    if (state_of_scan[cell] >= 0) last = p.state[state_of_scan[cell]] ? '1' : '0';
                    text += last;
                }
                out << "load " << c << " " << text << "\n";
            }
            std::string capture;
            size_t k = 0;
            for (size_t i = 0; i < nl.inputs.size(); i++) {
                char c = '?';
                if (nl.inputs[i] == m.clock_port) c = 'P';
                else
                    for (auto &cc : m.capture_constants)
                        if (cc.first == nl.inputs[i]) c = cc.second ? '1' : '0';
                if (c == '?') {
                    if (k >= m.free_inputs.size() || m.free_inputs[k] != (int)i) throw std::logic_error("input order");
                    c = p.inputs[k++] ? '1' : '0';
                }
                capture += c;
            }
            out << "capture " << capture << "\n";
            std::string expect;
            for (int n : m.output_node) expect += ch(vals[n], bit);
            out << "expect " << expect << "\n";
            for (size_t c = 0; c < m.chains.size(); c++) {
                std::string text;
                for (int cell : m.chains[c].cells)
                    text += m.scan[cell].latch ? 'X' : ch(vals[m.scan[cell].next], bit);
                out << "unload " << c << " " << text << "\n";
            }
        }
    }
    out << "end\n";
    if (!out) throw std::runtime_error(path + ": write failed");
}

std::vector<Pattern> read_patterns(const Model &m, const std::string &path) {
    const Netlist &nl = *m.netlist;
    std::ifstream in(path);
    if (!in) throw InputError(path + ": cannot open");
    std::vector<Pattern> patterns;
    std::string line;
    int number = 0;
    long long count = -1;
    Pattern *current = nullptr;
    std::vector<int> state_of_scan(m.scan.size(), -1);
    int s = 0;
    for (size_t i = 0; i < m.scan.size(); i++)
        if (!m.scan[i].latch) state_of_scan[i] = s++;
    bool ended = false;
    while (std::getline(in, line)) {
        number++;
        if (line.empty() || line[0] == '#') continue;
        std::istringstream ss(line);
        std::string key;
        ss >> key;
        std::vector<std::string> f;
        std::string w;
        while (ss >> w) f.push_back(w);
        auto bad = [&](const std::string &why) { fail_at(path, number, why); };
        if (ended) bad("text after end");
        if (key == "format") {
            if (f.size() != 2 || f[0] != "hualpen-scan-patterns" || f[1] != "1") bad("unknown format");
        } else if (key == "design" || key == "netlist" || key == "chains" || key == "chain" || key == "inputs" ||
                   key == "outputs") {
            if (key == "inputs" && f != nl.inputs) bad("inputs differ from the netlist");
            if (key == "outputs" && f != nl.outputs) bad("outputs differ from the netlist");
        } else if (key == "patterns") {
            if (f.size() != 1) bad("bad patterns line");
            count = std::stoll(f[0]);
        } else if (key == "pattern") {
            if (f.size() != 1 || std::stoll(f[0]) != (long long)patterns.size()) bad("pattern out of order");
            patterns.emplace_back();
            current = &patterns.back();
            current->state.assign(m.state_nodes.size(), 0);
            current->inputs.assign(m.free_inputs.size(), 0);
        } else if (key == "load") {
            if (!current || f.size() != 2) bad("bad load line");
            size_t c = std::stoul(f[0]);
            if (c >= m.chains.size() || f[1].size() != m.chains[c].cells.size()) bad("load length differs from the chain");
            for (size_t k = 0; k < f[1].size(); k++) {
                char v = f[1][k];
                if (v != '0' && v != '1') bad("load bit is not 0 or 1");
                int st = state_of_scan[m.chains[c].cells[k]];
                if (st >= 0) current->state[st] = v == '1';
            }
        } else if (key == "capture") {
            if (!current || f.size() != 1 || f[0].size() != nl.inputs.size()) bad("bad capture line");
            for (size_t k = 0; k < m.free_inputs.size(); k++) {
                char v = f[0][m.free_inputs[k]];
                if (v != '0' && v != '1') bad("capture bit is not 0 or 1");
                current->inputs[k] = v == '1';
            }
        } else if (key == "expect" || key == "unload") {
            if (!current) bad(key + " outside a pattern");
        } else if (key == "end") {
            ended = true;
        } else {
            bad("unknown record " + key);
        }
    }
    if (!ended) throw InputError(path + ": no end line");
    if (count != (long long)patterns.size()) throw InputError(path + ": pattern count differs from the patterns line");
    return patterns;
}

int find_fault(const Model &m, const std::string &site, int value) {
    for (size_t i = 0; i < m.faults.size(); i++)
        if (m.faults[i].stuck == value && m.fault_site(m.faults[i]) == site) return (int)i;
    return -1;
}

// ==========================================================================
// Report
// ==========================================================================

void write_outputs(Run &run, double seconds) {
    Model &m = run.m;
    const Netlist &nl = *m.netlist;
    size_t all = m.faults.size(), collapsed = run.reps.size();
    const FaultClass order[] = {FaultClass::DETECTED, FaultClass::CHAIN,      FaultClass::REDUNDANT,
                                FaultClass::TIED,     FaultClass::MACRO,      FaultClass::CONSTRAINT,
                                FaultClass::ABORTED,  FaultClass::NOT_DETECTED, FaultClass::SPARE,
                                FaultClass::REVISION};
    std::map<std::string, std::map<FaultClass, size_t>> by_unit;
    std::map<FaultClass, size_t> total, total_full;
    std::map<std::string, size_t> basis_count;
    for (int r : run.reps) {
        total[run.cls[r]]++;
        by_unit[m.units[m.faults[r].unit]][run.cls[r]]++;
        if (!run.basis[r].empty()) basis_count[std::string(class_name(run.cls[r])) + " " + run.basis[r]]++;
    }
    for (size_t i = 0; i < all; i++) total_full[run.cls[m.faults[i].rep]]++;

    auto coverage = [&](std::map<FaultClass, size_t> &t, size_t n, double &test, double &fault) {
        double det = (double)(t[FaultClass::DETECTED] + t[FaultClass::CHAIN]);
        double base = (double)n - t[FaultClass::REDUNDANT] - t[FaultClass::TIED] - t[FaultClass::SPARE] -
                      t[FaultClass::REVISION];
        test = base > 0 ? 100.0 * det / base : 0;
        fault = n ? 100.0 * det / n : 0;
    };
    double test, fault, test_full, fault_full;
    coverage(total, collapsed, test, fault);
    coverage(total_full, all, test_full, fault_full);

    int longest = 0;
    for (auto &c : m.chains) longest = std::max(longest, c.flops);
    size_t p = run.patterns.size();
    size_t chain_cycles = 2 * (size_t)longest;
    size_t cycles = (p + 1) * longest + p + chain_cycles;

    std::ofstream r(run.opt.out_dir + "/report.txt");
    r << "# Stuck-at pattern generation report, written by atpg/\n";
    r << "NETLIST " << nl.path << "\n";
    r << "SEED " << run.opt.seed << "\n";
    r << "THREADS " << run.opt.threads << "\n";
    r << "CONFLICT_LIMIT " << run.opt.conflicts << "\n";
    r << "FAULTS uncollapsed " << all << " collapsed " << collapsed << "\n";
    r << std::fixed << std::setprecision(2);
    r << "COVERAGE test " << test << " fault " << fault << "\n";
    r << "COVERAGE_UNCOLLAPSED test " << test_full << " fault " << fault_full << "\n";
    for (auto c : order) r << "CLASS " << class_name(c) << " " << total[c] << " uncollapsed " << total_full[c] << "\n";
    for (auto &b : basis_count) r << "RULE " << b.first << " " << b.second << "\n";
    r << "PATTERNS " << p << "\n";
    r << "SHIFT_CYCLES load " << longest << " chain_test " << chain_cycles << " total " << cycles << "\n";
    r << "TESTER_TIME_MS " << std::setprecision(3) << cycles * 40e-6 << " at 25 MHz\n";
    r << std::setprecision(1) << "RUN_TIME_S " << seconds << "\n";
    r << "SAT_CALLS " << run.sat_calls << " aborted " << run.sat_aborts << "\n";
    r << "CUBE_FAILURES " << run.cube_failures << "\n";
    r << "\n# Classes of collapsed faults by unit\n";
    r << std::left << std::setw(28) << "# unit" << std::right;
    for (auto c : order) r << std::setw(13) << class_name(c);
    r << std::setw(10) << "total" << std::setw(9) << "test%" << "\n";
    for (auto &u : by_unit) {
        size_t n = 0;
        for (auto &c : u.second) n += c.second;
        double t, f;
        coverage(u.second, n, t, f);
        r << "UNIT " << std::left << std::setw(23) << u.first << std::right;
        for (auto c : order) r << std::setw(13) << u.second[c];
        r << std::setw(10) << n << std::setw(9) << std::setprecision(2) << t << "\n";
    }
    r << "\n# Largest groups of faults left undetected, by unit and cell type\n";
    std::map<std::string, size_t> groups;
    for (int i : run.reps) {
        FaultClass c = run.cls[i];
        if (c == FaultClass::DETECTED || c == FaultClass::CHAIN) continue;
        const Fault &f = m.faults[i];
        std::string cell = f.cell < 0 ? "port" : m.cell_type[f.cell]->name;
        groups[std::string(class_name(c)) + " " + m.units[f.unit] + " " + cell]++;
    }
    std::vector<std::pair<size_t, std::string>> sorted;
    for (auto &g : groups) sorted.push_back({g.second, g.first});
    std::sort(sorted.begin(), sorted.end(), [](auto &a, auto &b) { return a.first != b.first ? a.first > b.first : a.second < b.second; });
    for (size_t i = 0; i < sorted.size() && i < 30; i++) r << "UNDETECTED " << sorted[i].second << " " << sorted[i].first << "\n";
    r << "\n# Notes\n";
    for (auto &n : m.notes) r << "NOTE " << n << "\n";
    r << run.log.str();
    if (!r) throw std::runtime_error("report.txt: write failed");

    std::ofstream fo(run.opt.out_dir + "/faults.txt");
    fo << "# site stuck unit class first_pattern rule, one collapsed fault a line, written by atpg/\n";
    for (int i : run.reps) {
        const Fault &f = m.faults[i];
        fo << m.fault_site(f) << " " << (int)f.stuck << " " << m.units[f.unit] << " " << class_name(run.cls[i]);
        if (run.cls[i] == FaultClass::DETECTED) fo << " " << run.first[i];
        else if (run.cls[i] == FaultClass::CHAIN) fo << " chain";
        else fo << " -";
        fo << " " << (run.basis[i].empty() ? "-" : run.basis[i]) << "\n";
    }
    if (!fo) throw std::runtime_error("faults.txt: write failed");
}

// ==========================================================================
// Generation
// ==========================================================================

int generate(Run &run) {
    Model &m = run.m;
    auto &faults = m.faults;
    run.cls.assign(faults.size(), FaultClass::UNDECIDED);
    run.basis.assign(faults.size(), "");
    run.first.assign(faults.size(), -1);
    for (size_t i = 0; i < faults.size(); i++)
        if (faults[i].rep == (int)i) run.reps.push_back((int)i);
    run.observed.assign(m.nodes.size(), 0);
    for (int n : m.observe) run.observed[n] = 1;
    run.work.resize(run.opt.threads);
    for (auto &w : run.work) w.init(m);
    run.say("faults " + std::to_string(faults.size()) + ", collapsed " + std::to_string(run.reps.size()));

    // tied and clock rules
    std::vector<int> flush, targets;
    // the spare cells have every input tied and their outputs open, and the
    // revision cells feed only the TAP, so neither is a target of the scan
    // patterns
    for (int r : run.reps) {
        const std::string &unit = m.units[faults[r].unit];
        if (unit == "spare" || unit == "revision") {
            run.cls[r] = unit == "spare" ? FaultClass::SPARE : FaultClass::REVISION;
            run.basis[r] = unit;
            continue;
        }
        if (m.tied[r]) {
            run.cls[r] = FaultClass::TIED;
            run.basis[r] = "constant";
            continue;
        }
        switch (faults[r].rule) {
        case FaultRule::CLOCK: run.cls[r] = FaultClass::CHAIN; run.basis[r] = "clock"; break;
        case FaultRule::CLOCK_CONSTRAINT: run.cls[r] = FaultClass::CONSTRAINT; run.basis[r] = "clock"; break;
        case FaultRule::CLOCK_OPEN: run.cls[r] = FaultClass::NOT_DETECTED; run.basis[r] = "clock-latch-open"; break;
        case FaultRule::FLUSH: flush.push_back(r); break;
        default: targets.push_back(r); break;
        }
    }

    // chain test
    run.say("flush simulation of " + std::to_string(flush.size()) + " scan path faults");
    size_t reset_flops = 0;
    auto hit = flush_simulate(m, flush, run.opt.threads, -1, &reset_flops);
    run.say("reset pulse sets " + std::to_string(reset_flops) + " of " + std::to_string(m.state_nodes.size()) +
            " scan flops");
    run.log << "FLUSH_RESET scan_flops " << m.state_nodes.size() << " reset " << reset_flops << "\n";
    std::vector<int> active;
    for (size_t i = 0; i < flush.size(); i++) {
        if (hit[i]) {
            run.cls[flush[i]] = FaultClass::CHAIN;
            run.basis[flush[i]] = "flush";
        } else {
            active.push_back(flush[i]);
        }
    }
    run.say("flush detected " + std::to_string(flush.size() - active.size()));

    // A flop whose scan enable is stuck keeps an unknown value in three-valued
    // simulation when its data input reads its own output. Its value at the start of
    // the unload is a single unknown bit, so the fault is detected when the flush
    // sees it with that bit at 0 and at 1.
    {
        std::vector<int> held;
        for (int f : active) {
            const Fault &fault = faults[f];
            std::set<int> nodes;
            for (auto &r : fault.reads) nodes.insert(r.node);
            if (fault.node < 0 && nodes.size() == 1 && m.obs_kind[*nodes.begin()] == ObsKind::CAPTURE &&
                m.nodes[*nodes.begin()].pin < 0)
                held.push_back(f);
        }
        auto zero = flush_simulate(m, held, run.opt.threads, 0);
        auto one = flush_simulate(m, held, run.opt.threads, 1);
        std::set<int> found;
        for (size_t i = 0; i < held.size(); i++)
            if (zero[i] && one[i]) {
                run.cls[held[i]] = FaultClass::CHAIN;
                run.basis[held[i]] = "flush-both-values";
                found.insert(held[i]);
            }
        std::vector<int> left;
        for (int f : active)
            if (!found.count(f)) left.push_back(f);
        active.swap(left);
        run.say("flush with both values of the held flop detected " + std::to_string(found.size()) + " of " + std::to_string(held.size()));
    }
    active.insert(active.end(), targets.begin(), targets.end());
    std::sort(active.begin(), active.end());

    auto detect_block = [&](std::vector<Pattern> &block_patterns, std::vector<int> &act, std::vector<int> *targets_of_lane) {
        std::vector<const Pattern *> block;
        for (auto &p : block_patterns) block.push_back(&p);
        auto masks = run.simulate(block, act);
        std::vector<int> keep_lane(block.size(), 0);
        std::vector<int> left;
        size_t found = 0;
        std::vector<uint64_t> target_mask(m.faults.size(), 0);
        std::vector<uint8_t> was_active(m.faults.size(), 0);
        for (int f : act) was_active[f] = 1;
        for (size_t i = 0; i < act.size(); i++) {
            if (!masks[i]) {
                left.push_back(act[i]);
                continue;
            }
            int lane = __builtin_ctzll(masks[i]);
            keep_lane[lane] = 1;
            run.cls[act[i]] = FaultClass::DETECTED;
            run.first[act[i]] = lane;  // patched to a pattern index below
            target_mask[act[i]] = masks[i];
            found++;
        }
        if (targets_of_lane)
            for (size_t lane = 0; lane < block.size(); lane++) {
                int t = (*targets_of_lane)[lane];
                if (t >= 0 && was_active[t] && !((target_mask[t] >> lane) & 1)) {
                    run.cube_failures++;
                    run.log << "CUBE_FAILURE " << m.fault_site(m.faults[t]) << " " << (int)m.faults[t].stuck << "\n";
                }
            }
        std::vector<int> index(block.size(), -1);
        for (size_t lane = 0; lane < block.size(); lane++)
            if (keep_lane[lane]) {
                index[lane] = (int)run.patterns.size();
                run.patterns.push_back(block_patterns[lane]);
            }
        for (size_t i = 0; i < act.size(); i++)
            if (masks[i]) run.first[act[i]] = index[run.first[act[i]]];
        act.swap(left);
        return found;
    };

    // random patterns
    Rng rng(run.opt.seed);
    int quiet = 0, blocks = 0;
    size_t random_found = 0;
    while (quiet < run.opt.random_patience && blocks < run.opt.max_random_blocks && !active.empty()) {
        std::vector<Pattern> block(64);
        for (auto &p : block) run.random_fill(p, rng);
        size_t found = detect_block(block, active, nullptr);
        random_found += found;
        blocks++;
        quiet = (int)found < run.opt.random_min ? quiet + 1 : 0;
        if (blocks % 10 == 0) run.say("random block " + std::to_string(blocks) + ": " + std::to_string(active.size()) + " left");
    }
    size_t random_patterns = run.patterns.size();
    run.say("random: " + std::to_string(blocks) + " blocks, " + std::to_string(random_found) + " detected, " +
            std::to_string(random_patterns) + " patterns kept, " + std::to_string(active.size()) + " left");
    run.log << "RANDOM blocks " << blocks << " detected " << random_found << " patterns " << random_patterns << "\n";

    // deterministic patterns
    SatContext ctx(m);
    std::vector<uint8_t> is_flush(faults.size(), 0);
    for (int f : flush) is_flush[f] = 1;
    std::vector<uint8_t> tried(faults.size(), 0), aborted(faults.size(), 0);
    size_t round = 0;
    for (;;) {
        std::vector<int> batch;
        for (int f : active)
            if (!tried[f] && !is_flush[f] && run.cls[f] == FaultClass::UNDECIDED) {
                batch.push_back(f);
                if ((int)batch.size() >= run.opt.batch) break;
            }
        if (batch.empty()) break;
        std::vector<SatResult> results(batch.size());
        std::vector<FaultClass> proven(batch.size(), FaultClass::UNDECIDED);
        std::vector<double> spent(batch.size());
        parallel_for(run.opt.threads, batch.size(), [&](size_t i, int) {
            auto begin = std::chrono::steady_clock::now();
            struct Timer {
                double &out;
                std::chrono::steady_clock::time_point t;
                ~Timer() { out = seconds_since(t); }
            } timer{spent[i], begin};
            const Fault &f = m.faults[batch[i]];
            results[i] = solve_fault(ctx, f, SatModel::NORMAL, run.opt.conflicts);
            if (results[i].status == 0) proven[i] = FaultClass::ABORTED;
            if (results[i].status != 20) return;
            SatResult macro = solve_fault(ctx, f, SatModel::MACRO, run.opt.conflicts);
            if (macro.status == 10) {
                proven[i] = FaultClass::MACRO;
                return;
            }
            if (macro.status == 0) {
                proven[i] = FaultClass::ABORTED;
                return;
            }
            SatResult lifted = solve_fault(ctx, f, SatModel::LIFTED, run.opt.conflicts);
            proven[i] = lifted.status == 10 ? FaultClass::CONSTRAINT : lifted.status == 20 ? FaultClass::REDUNDANT : FaultClass::ABORTED;
        });
        for (size_t i = 0; i < batch.size(); i++)
            if (spent[i] > 2.0)
                run.log << "SLOW_FAULT " << m.fault_site(m.faults[batch[i]]) << " " << (int)m.faults[batch[i]].stuck << " "
                        << std::fixed << std::setprecision(1) << spent[i] << " s " << class_name(proven[i]) << " clauses "
                        << results[i].clauses << "\n";
        std::vector<Pattern> cubes;
        std::vector<int> cube_target;
        for (size_t i = 0; i < batch.size(); i++) {
            tried[batch[i]] = 1;
            run.sat_calls++;
            if (results[i].status == 0) run.sat_aborts++;
            if (results[i].status == 10) {
                Pattern p;
                run.random_fill(p, rng);
                for (size_t s = 0; s < p.state.size(); s++)
                    if (results[i].state[s] >= 0) p.state[s] = results[i].state[s];
                for (size_t k = 0; k < p.inputs.size(); k++)
                    if (results[i].inputs[k] >= 0) p.inputs[k] = results[i].inputs[k];
                cubes.push_back(p);
                cube_target.push_back(batch[i]);
            } else if (proven[i] == FaultClass::ABORTED) {
                aborted[batch[i]] = 1;
            } else {
                run.cls[batch[i]] = proven[i];
                run.basis[batch[i]] = "sat";
            }
        }
        std::vector<int> left;
        for (int f : active)
            if (run.cls[f] == FaultClass::UNDECIDED) left.push_back(f);
        active.swap(left);
        for (size_t b = 0; b < cubes.size(); b += 64) {
            std::vector<Pattern> block(cubes.begin() + b, cubes.begin() + std::min(cubes.size(), b + 64));
            std::vector<int> lanes(cube_target.begin() + b, cube_target.begin() + std::min(cubes.size(), b + 64));
            detect_block(block, active, &lanes);
        }
        round++;
        if (round % 10 == 0)
            run.say("sat round " + std::to_string(round) + ": " + std::to_string(run.patterns.size()) + " patterns, " +
                    std::to_string(active.size()) + " left");
    }
    if (run.cube_failures) {
        run.say("error: " + std::to_string(run.cube_failures) + " test cubes do not detect their fault in simulation");
    }
    run.say("deterministic: " + std::to_string(run.patterns.size() - random_patterns) + " patterns");
    run.log << "DETERMINISTIC patterns " << run.patterns.size() - random_patterns << " sat_rounds " << round << "\n";

    // reverse order compaction
    std::vector<int> detected;
    for (int r : run.reps)
        if (run.cls[r] == FaultClass::DETECTED) detected.push_back(r);
    size_t before = run.patterns.size();
    {
        std::vector<uint8_t> keep(run.patterns.size(), 0);
        std::vector<int> pending = detected;
        size_t blocks_total = (run.patterns.size() + 63) / 64;
        for (size_t bi = blocks_total; bi-- > 0 && !pending.empty();) {
            std::vector<const Pattern *> block;
            for (size_t i = bi * 64; i < std::min(run.patterns.size(), bi * 64 + 64); i++) block.push_back(&run.patterns[i]);
            auto masks = run.simulate(block, pending);
            std::vector<int> left;
            for (size_t i = 0; i < pending.size(); i++) {
                if (!masks[i]) {
                    left.push_back(pending[i]);
                    continue;
                }
                keep[bi * 64 + 63 - __builtin_clzll(masks[i])] = 1;
            }
            pending.swap(left);
        }
        if (!pending.empty()) throw std::runtime_error("compaction lost " + std::to_string(pending.size()) + " detected faults");
        std::vector<Pattern> kept;
        for (size_t i = 0; i < run.patterns.size(); i++)
            if (keep[i]) kept.push_back(std::move(run.patterns[i]));
        run.patterns.swap(kept);
    }
    run.say("compaction: " + std::to_string(before) + " -> " + std::to_string(run.patterns.size()) + " patterns");
    run.log << "COMPACTION before " << before << " after " << run.patterns.size() << "\n";

    // final simulation gives the first detecting pattern of every fault
    {
        std::vector<int> pending;
        for (int r : run.reps)
            if (run.cls[r] == FaultClass::DETECTED || run.cls[r] == FaultClass::UNDECIDED)
                pending.push_back(r);
        std::vector<uint8_t> was_detected(faults.size(), 0);
        for (int r : pending) was_detected[r] = run.cls[r] == FaultClass::DETECTED;
        for (size_t base = 0; base < run.patterns.size() && !pending.empty(); base += 64) {
            std::vector<const Pattern *> block;
            for (size_t i = base; i < std::min(run.patterns.size(), base + 64); i++) block.push_back(&run.patterns[i]);
            auto masks = run.simulate(block, pending);
            std::vector<int> left;
            for (size_t i = 0; i < pending.size(); i++) {
                if (!masks[i]) {
                    left.push_back(pending[i]);
                    continue;
                }
                run.first[pending[i]] = (int)base + __builtin_ctzll(masks[i]);
                run.cls[pending[i]] = FaultClass::DETECTED;
                run.basis[pending[i]] = is_flush[pending[i]] ? "capture" : "";
            }
            pending.swap(left);
        }
        for (int r : pending)
            if (was_detected[r]) throw std::runtime_error("final simulation lost " + m.fault_site(m.faults[r]));
    }

    // the chain test also sees some faults off the listed scan path
    {
        std::vector<int> rest;
        for (int r : run.reps) {
            FaultClass c = run.cls[r];
            if (is_flush[r] || faults[r].rule != FaultRule::NONE) continue;
            if (c == FaultClass::CONSTRAINT || c == FaultClass::MACRO || c == FaultClass::ABORTED || c == FaultClass::UNDECIDED)
                rest.push_back(r);
        }
        run.say("flush simulation of " + std::to_string(rest.size()) + " faults left by capture");
        auto seen = flush_simulate(m, rest, run.opt.threads);
        size_t found = 0;
        for (size_t i = 0; i < rest.size(); i++)
            if (seen[i]) {
                run.cls[rest[i]] = FaultClass::CHAIN;
                run.basis[rest[i]] = "flush-extra";
                found++;
            }
        run.say("flush detected " + std::to_string(found) + " of them");
        run.log << "FLUSH_EXTRA simulated " << rest.size() << " detected " << found << "\n";
    }

    // flush faults left to the rules
    for (int r : run.reps) {
        if (run.cls[r] == FaultClass::UNDECIDED && aborted[r]) {
            run.cls[r] = FaultClass::ABORTED;
            run.basis[r] = "sat-limit";
        }
        if (run.cls[r] == FaultClass::UNDECIDED && is_flush[r]) {
            run.cls[r] = FaultClass::NOT_DETECTED;
            run.basis[r] = "flush-undecided";
        }
        if (run.cls[r] == FaultClass::UNDECIDED) {
            run.cls[r] = FaultClass::NOT_DETECTED;
            run.basis[r] = "untargeted";
        }
    }
    return run.cube_failures ? 1 : 0;
}

}  // namespace

int main(int argc, char **argv) {
    Options opt = parse_args(argc, argv);
    auto start = std::chrono::steady_clock::now();
    try {
        Library lib;
        for (auto &l : opt.libs) lib.load(l, false);
        for (auto &l : opt.macro_libs) lib.load(l, true);
        Netlist nl = read_verilog(opt.netlist);
        if (opt.parse_only) {
            if (opt.scan_map.empty()) {
                Model check;
                check.netlist = &nl;
                check.library = &lib;
                check_connections(check);
                std::cout << "parsed " << nl.instances.size() << " instances\n";
                return 0;
            }
        }
        if (opt.scan_map.empty()) usage("scan map is required");
        Model m;
        m.netlist = &nl;
        m.library = &lib;
        m.capture_constants = {{"test_mode", 1}, {"scan_en", 0}, {"trst_n", 0}, {"tck", 0}, {"clk", 0}};
        m.shift_constants = {{"test_mode", 1}, {"scan_en", 1}, {"trst_n", 0}, {"tck", 0},
                             {"clk", 0},       {"tms", 0},     {"rst_n", 1}};
        m.rare_low_inputs = {"rst_n"};
        for (auto &c : m.capture_constants)
            if (std::find(nl.inputs.begin(), nl.inputs.end(), c.first) == nl.inputs.end())
                throw InputError(opt.netlist + ": no input port " + c.first);
        build_model(m, opt.scan_map);
        std::cerr << "model: " << m.nodes.size() << " nodes, " << m.scan.size() << " scan cells in " << m.chains.size()
                  << " chains, " << m.faults.size() << " faults, depth " << m.max_level << "\n";
        if (opt.parse_only) {
            std::cout << "parsed " << nl.instances.size() << " instances, chains agree with the scan map\n";
            return 0;
        }

        if (!opt.check_site.empty()) {
            if (opt.patterns.empty()) usage("--check-fault needs --patterns");
            auto patterns = read_patterns(m, opt.patterns);
            int f = find_fault(m, opt.check_site, opt.check_value);
            if (f < 0) throw InputError("no fault " + opt.check_site + " stuck-at " + std::to_string(opt.check_value));
            std::vector<uint8_t> observed(m.nodes.size(), 0);
            for (int n : m.observe) observed[n] = 1;
            FaultWork w;
            w.init(m);
            size_t count = 0;
            const char *rules[] = {"capture", "flush", "clock", "clock-latch-open", "clock-constraint"};
            std::cout << "fault " << opt.check_site << " stuck-at " << opt.check_value << " rule "
                      << rules[(int)m.faults[f].rule] << "\n";
            for (size_t base = 0; base < patterns.size(); base += 64) {
                std::vector<const Pattern *> block;
                for (size_t i = base; i < std::min(patterns.size(), base + 64); i++) block.push_back(&patterns[i]);
                std::vector<Val> good;
                good_simulate(m, block, good);
                uint64_t lanes = block.size() == 64 ? ~0ull : ((1ull << block.size()) - 1);
                uint64_t mask = simulate_fault(m, good, m.faults[f], observed, lanes, w);
                for (size_t l = 0; l < block.size(); l++)
                    if ((mask >> l) & 1) {
                        std::cout << "detected by pattern " << base + l << "\n";
                        count++;
                    }
            }
            std::cout << "DETECTING_PATTERNS " << count << "\n";
            return 0;
        }

        if (opt.out_dir.empty()) usage("--out is required");
        mkdir(opt.out_dir.c_str(), 0755);
        if (!opt.vectors.empty()) {
            if (opt.faults.empty()) usage("--vectors needs --faults");
            SeqFaultOptions so;
            so.vectors = opt.vectors;
            so.faults = opt.faults;
            so.scan_report = opt.scan_report;
            so.out_dir = opt.out_dir;
            so.unit = opt.unit;
            so.pins.clear();
            std::stringstream pins(opt.pins);
            for (std::string pin; std::getline(pins, pin, ',');)
                if (!pin.empty()) so.pins.push_back(pin);
            so.threads = opt.threads;
            return run_sequential_faults(so, lib, nl, m);
        }
        Run run(opt, m);
        int status = generate(run);
        double seconds = seconds_since(start);
        write_patterns(run, opt.out_dir + "/patterns.txt");
        write_outputs(run, seconds);
        std::ifstream rep(opt.out_dir + "/report.txt");
        std::string line;
        while (std::getline(rep, line))
            if (line.rfind("COVERAGE", 0) == 0 || line.rfind("PATTERNS", 0) == 0 || line.rfind("CLASS", 0) == 0 ||
                line.rfind("RUN_TIME", 0) == 0)
                std::cout << line << "\n";
        if (status) std::cerr << "atpg: failed, see report.txt\n";
        return status;
    } catch (const InputError &e) {
        std::cerr << "atpg: error: " << e.what() << "\n";
        return 1;
    } catch (const std::exception &e) {
        std::cerr << "atpg: failed: " << e.what() << "\n";
        return 1;
    }
}
