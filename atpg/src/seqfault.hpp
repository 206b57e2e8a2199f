// ==========================================================================
// seqfault.hpp    Fault simulation of a pin vector file
// ==========================================================================

#pragma once

#include "atpg.hpp"

struct SeqFaultOptions {
    std::string vectors, faults, scan_report, out_dir;
    std::string unit = "u_core/u_jtag_tap";
    std::vector<std::string> pins = {"tck", "tms", "tdi", "trst_n", "tdo"};
    int threads = 1;
};

// Simulates the vector file on the good machine, which must meet every
// expectation, then every fault of the unit and every fault the scan run
// left undetected in the cone of the compared outputs. Writes faults.txt,
// report.txt and good.txt into out_dir. Returns the exit status.
int run_sequential_faults(const SeqFaultOptions &opt, Library &lib, Netlist &nl, Model &m);
