// ==========================================================================
// vectors.cpp    Reader of pin vector files, format version 2
// ==========================================================================

#include "vectors.hpp"

#include <algorithm>
#include <cmath>
#include <fstream>
#include <map>
#include <set>
#include <sstream>

namespace {

double time_value(const std::string &text, const std::string &path, int line) {
    char *end = nullptr;
    double t = strtod(text.c_str(), &end);
    if (text.empty() || *end || !std::isfinite(t) || t < 0) fail_at(path, line, "not a time in ns: " + text);
    return t;
}

long count_value(const std::string &text, const std::string &path, int line) {
    char *end = nullptr;
    long n = strtol(text.c_str(), &end, 10);
    if (text.empty() || *end || n < 0) fail_at(path, line, "not a count: " + text);
    return n;
}

}  // namespace

// The header lines come in a fixed order, as the converter writes them
VectorFile read_vectors(const std::string &path, const Netlist &nl) {
    std::ifstream in(path);
    if (!in) throw InputError(path + ": cannot open");
    VectorFile v;
    v.path = path;
    std::string line;
    int number = 0;
    long declared = -1, pulses = -1;
    bool ended = false;
    std::vector<std::pair<std::string, std::pair<double, double>>> pulse_times;
    const char *order[] = {"stil_vectors", "source", "period", "change", "pulses", "strobe", "inputs", "outputs", "cycles"};
    size_t expected = 0;
    while (std::getline(in, line)) {
        number++;
        if (!line.empty() && line.back() == '\r') line.pop_back();
        std::istringstream ss(line);
        std::vector<std::string> f;
        std::string w;
        while (ss >> w) f.push_back(w);
        auto bad = [&](const std::string &why) { fail_at(path, number, why); };
        if (f.empty()) bad("empty line");
        if (ended) bad("text after end");
        const std::string &key = f[0];
        if (expected < 9 && key == "pulse" && expected == 5 && (long)pulse_times.size() < pulses) {
            if (f.size() != 4) bad("pulse takes an input, its rise and its fall time");
            double rise = time_value(f[2], path, number), fall = time_value(f[3], path, number);
            if (!(rise > 0 && rise < fall && fall < v.period)) bad("pulse of " + f[1] + " does not lie within the period");
            pulse_times.push_back({f[1], {rise, fall}});
            continue;
        }
        if (expected < 9) {
            if (key != order[expected]) bad(std::string("'") + order[expected] + "' expected");
            if (expected == 5 && (long)pulse_times.size() != pulses) bad("fewer pulse lines than the pulses line gives");
            expected++;
        }
        if (key == "stil_vectors") {
            if (f.size() != 2 || f[1] != "2") bad("not a vector file of format version 2");
        } else if (key == "source") {
            if (f.size() != 3) bad("source takes a path and its sha256");
        } else if (key == "period" || key == "change" || key == "strobe") {
            if (f.size() != 2) bad(key + " takes one time");
            double t = time_value(f[1], path, number);
            if (key == "period") {
                if (t <= 0) bad("period of 0");
                v.period = t;
            } else if (t >= v.period) {
                bad(key + " time outside the period");
            }
            (key == "change" ? v.change : key == "strobe" ? v.strobe : v.period) = t;
        } else if (key == "pulses") {
            if (f.size() != 2) bad("bad pulses line");
            pulses = count_value(f[1], path, number);
        } else if (key == "inputs" || key == "outputs") {
            if (f.size() < 2) bad(key + " without a count");
            size_t n = (size_t)count_value(f[1], path, number);
            if (f.size() != n + 2) bad(key + " count differs from the names given");
            auto &names = key == "inputs" ? v.input_names : v.output_names;
            auto &ports = key == "inputs" ? v.input_port : v.output_port;
            const auto &netlist_ports = key == "inputs" ? nl.inputs : nl.outputs;
            names.assign(f.begin() + 2, f.end());
            for (auto &name : names) {
                auto it = std::find(netlist_ports.begin(), netlist_ports.end(), name);
                if (it == netlist_ports.end()) bad(name + " is no " + key.substr(0, key.size() - 1) + " port of " + nl.module);
                ports.push_back((int)(it - netlist_ports.begin()));
            }
            std::set<std::string> unique(names.begin(), names.end());
            if (unique.size() != names.size()) bad(key + " names a port twice");
            if (names.size() != netlist_ports.size()) bad(key + " do not name every " + key.substr(0, key.size() - 1) + " port");
        } else if (key == "cycles") {
            if (f.size() != 2) bad("bad cycles line");
            declared = count_value(f[1], path, number);
        } else if (key == "end") {
            if (f.size() != 1) bad("bad end line");
            ended = true;
        } else {
            if (f.size() != 4) bad("a cycle takes its number, label, inputs and outputs");
            VectorCycle c;
            c.number = count_value(f[0], path, number);
            c.label = f[1];
            c.inputs = f[2];
            c.outputs = f[3];
            c.line = number;
            if (c.number != (long)v.cycles.size()) bad("cycle " + f[0] + " out of order");
            if (c.inputs.size() != v.input_names.size()) bad("input characters differ from the inputs line");
            if (c.outputs.size() != v.output_names.size()) bad("output characters differ from the outputs line");
            for (char ch : c.inputs)
                if (ch != '0' && ch != '1' && ch != 'P') bad(std::string("input character '") + ch + "'");
            for (char ch : c.outputs)
                if (ch != '0' && ch != '1' && ch != 'X' && ch != 'Z') bad(std::string("output character '") + ch + "'");
            if ((long)v.cycles.size() >= declared) bad("more cycles than the header gives");
            v.cycles.push_back(std::move(c));
        }
    }
    if (expected < 9) throw InputError(path + ": the header ends before '" + order[expected] + "'");
    if (!ended) throw InputError(path + ": no end line, the file is cut short after cycle " + std::to_string((long)v.cycles.size() - 1));
    if (declared != (long)v.cycles.size())
        throw InputError(path + ": " + std::to_string(v.cycles.size()) + " cycles, the header gives " +
                         std::to_string(declared));
    if (v.cycles.empty()) throw InputError(path + ": no cycle");

    for (auto &p : pulse_times) {
        auto it = std::find(v.input_names.begin(), v.input_names.end(), p.first);
        if (it == v.input_names.end()) throw InputError(path + ": pulse of " + p.first + ", which is no input");
        PulsedInput pi;
        pi.column = (int)(it - v.input_names.begin());
        pi.rise = p.second.first;
        pi.fall = p.second.second;
        if (std::any_of(v.pulses.begin(), v.pulses.end(), [&](const PulsedInput &q) { return q.column == pi.column; }))
            throw InputError(path + ": " + p.first + " is pulsed twice");
        v.pulses.push_back(pi);
    }
    for (auto &c : v.cycles)
        for (size_t k = 0; k < c.inputs.size(); k++)
            if (c.inputs[k] == 'P' &&
                std::none_of(v.pulses.begin(), v.pulses.end(), [&](const PulsedInput &p) { return p.column == (int)k; }))
                fail_at(path, c.line, v.input_names[k] + " pulses but has no pulse timing");
    return v;
}

// Events of a cycle in time order. A strobe at the time of an input event
// comes first, so it sees the values from before that event.
std::vector<VectorStep> vector_steps(const VectorFile &v) {
    std::vector<VectorStep> steps;
    std::vector<int> pulse_of(v.input_names.size(), -1);
    for (size_t p = 0; p < v.pulses.size(); p++) pulse_of[v.pulses[p].column] = (int)p;
    for (size_t ci = 0; ci < v.cycles.size(); ci++) {
        const VectorCycle &c = v.cycles[ci];
        std::map<double, std::vector<std::pair<int, Val>>> events;
        for (size_t k = 0; k < c.inputs.size(); k++) {
            int port = v.input_port[k];
            char ch = c.inputs[k];
            if (ch == 'P') {
                const PulsedInput &p = v.pulses[pulse_of[k]];
                events[0.0].push_back({port, Val{0, ~0ull}});
                events[p.rise].push_back({port, Val{~0ull, 0}});
                events[p.fall].push_back({port, Val{0, ~0ull}});
            } else {
                events[v.change].push_back({port, ch == '1' ? Val{~0ull, 0} : Val{0, ~0ull}});
            }
        }
        bool strobed = false;
        for (auto &e : events) {
            if (!strobed && v.strobe <= e.first) {
                VectorStep s;
                s.cycle = (int)ci;
                s.strobe = true;
                steps.push_back(s);
                strobed = true;
            }
            VectorStep s;
            s.cycle = (int)ci;
            s.inputs = e.second;
            steps.push_back(std::move(s));
        }
        if (!strobed) {
            VectorStep s;
            s.cycle = (int)ci;
            s.strobe = true;
            steps.push_back(s);
        }
    }
    return steps;
}
