// Simulation loop with a trace window

#include "verilated.h"
#include "Vpower_bench.h"
#if VM_TRACE_SAIF
#include "verilated_saif_c.h"
using TraceFile = VerilatedSaifC;
#else
#include "verilated_vcd_c.h"
using TraceFile = VerilatedVcdC;
#endif

#include <cmath>
#include <cstdio>
#include <memory>
#include <string>

// Read a numeric plusarg such as +trace_from_ns=233
static double numberArg(VerilatedContext* contextp, const char* name, double fallback) {
    const std::string text = contextp->commandArgsPlusMatch(name);
    const std::string prefix = std::string{"+"} + name;
    if (text.size() <= prefix.size()) return fallback;
    return std::stod(text.substr(prefix.size()));
}

int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> contextp{new VerilatedContext};
    contextp->traceEverOn(true);
    contextp->commandArgs(argc, argv);
    const std::unique_ptr<Vpower_bench> topp{new Vpower_bench{contextp.get(), ""}};

    // Take the trace file and window in ns; no file means no trace
    std::string file = contextp->commandArgsPlusMatch("trace_file=");
    file = file.empty() ? "" : file.substr(std::string{"+trace_file="}.size());
    const double unitsPerNs = std::pow(10.0, -9 - contextp->timeprecision());
    const uint64_t from = static_cast<uint64_t>(numberArg(contextp.get(), "trace_from_ns=", 0) * unitsPerNs);
    const uint64_t to = static_cast<uint64_t>(numberArg(contextp.get(), "trace_to_ns=", 1e15) * unitsPerNs);
    const uint64_t stop = static_cast<uint64_t>(numberArg(contextp.get(), "stop_ns=", 1e15) * unitsPerNs);
    std::unique_ptr<TraceFile> tracep;
    bool tracing = false;
    bool traced = false;
    if (!file.empty()) {
        tracep.reset(new TraceFile);
        topp->trace(tracep.get(), 99);
    }

    // Simulate, dumping only inside the window
    while (!contextp->gotFinish()) {
        topp->eval();
        const uint64_t now = contextp->time();
        if (tracep && !tracing && !traced && now >= from) {
            std::printf("trace: opening %s at %.3f ns\n", file.c_str(), now / unitsPerNs);
            tracep->open(file.c_str());
            tracing = true;
        }
        if (tracing) {
            tracep->dump(now);
            if (now >= to) {
                std::printf("trace: closing %s at %.3f ns\n", file.c_str(), now / unitsPerNs);
                tracep->close();
                tracing = false;
                traced = true;
            }
        }
        // Stop early when asked, since a trace up to the window's start needs no more
        if (now >= stop) {
            std::printf("trace: stopping the simulation at %.3f ns\n", now / unitsPerNs);
            break;
        }
        if (!topp->eventsPending()) break;
        contextp->time(topp->nextTimeSlot());
    }
    if (tracing) {
        std::printf("trace: closing %s at the end, %.3f ns\n", file.c_str(), contextp->time() / unitsPerNs);
        tracep->close();
    }
    const bool stopped = contextp->time() >= stop;
    if (!contextp->gotFinish() && !stopped) std::printf("trace: simulation ended without $finish\n");
    topp->final();
    return contextp->gotFinish() || stopped ? 0 : 1;
}
