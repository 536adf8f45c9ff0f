// Bench driver for the gate-level power run: one SAIF file per activity window
#include <cmath>
#include <cstdio>
#include <memory>
#include <string>
#include <vector>

#include "Vpower_bench.h"
#include "verilated.h"
#include "verilated_saif_c.h"

struct Window {
    std::string name;
    std::string prefix;
    uint64_t start;
    uint64_t end;
    uint64_t opened_at = 0;
    std::unique_ptr<VerilatedSaifC> activity;
    std::unique_ptr<VerilatedSaifC> start_state;
    bool open = false;
    bool done = false;
};

int main(int argc, char** argv) {
    const auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    const auto bench = std::make_unique<Vpower_bench>(context.get(), "TOP");

    // Windows: +window=NAME,START_NS,END_NS,PREFIX
    const double ticks_per_ns = 1e-9 / std::pow(10.0, context->timeprecision());
    std::vector<std::unique_ptr<Window>> windows;
    for (int i = 1; i < argc; ++i) {
        const std::string arg = argv[i];
        if (arg.rfind("+window=", 0) != 0) continue;
        auto window = std::make_unique<Window>();
        char name[64];
        char prefix[4096];
        double start_ns;
        double end_ns;
        if (std::sscanf(arg.c_str(), "+window=%63[^,],%lf,%lf,%4095s", name, &start_ns, &end_ns, prefix) != 4
            || end_ns <= start_ns) {
            std::fprintf(stderr, "window_trace: bad argument %s\n", arg.c_str());
            return 2;
        }
        window->name = name;
        window->prefix = prefix;
        window->start = static_cast<uint64_t>(start_ns * ticks_per_ns + 0.5);
        window->end = static_cast<uint64_t>(end_ns * ticks_per_ns + 0.5);
        window->activity = std::make_unique<VerilatedSaifC>();
        window->start_state = std::make_unique<VerilatedSaifC>();
        bench->trace(window->activity.get(), 99);
        bench->trace(window->start_state.get(), 99);
        windows.push_back(std::move(window));
    }

    while (!context->gotFinish()) {
        bench->eval();
        const uint64_t now = context->time();
        for (const auto& entry : windows) {
            Window& window = *entry;
            if (window.done || now < window.start) continue;

            // The SAIF writer counts a rise for every bit that is 1 at its first dump. The
            // start-state file holds exactly those counts, so the reader subtracts them.
            if (!window.open) {
                window.activity->open((window.prefix + ".saif").c_str());
                window.start_state->open((window.prefix + ".start.saif").c_str());
                window.opened_at = now;
                window.start_state->dump(static_cast<uint64_t>(0));
                window.start_state->close();
                window.open = true;
                std::printf("window %s opened at %.3f ns\n", window.name.c_str(), now / ticks_per_ns);
            }
            window.activity->dump(now - window.opened_at);
            if (now >= window.end) {
                window.activity->close();
                window.done = true;
                std::printf("window %s closed at %.3f ns\n", window.name.c_str(), now / ticks_per_ns);
            }
        }
        if (!bench->eventsPending()) break;
        context->time(bench->nextTimeSlot());
    }
    bench->final();

    int status = 0;
    for (const auto& window : windows) {
        if (!window->done) {
            std::fprintf(stderr, "window_trace: window %s not closed by the end of the run\n",
                         window->name.c_str());
            status = 1;
        }
    }
    return status;
}
