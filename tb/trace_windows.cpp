// Activity windows of a bench run

#include <cstdint>
#include <cstdio>
#include <cstring>
#include <memory>
#include <string>
#include <vector>

#include "Vbench.h"
#include "verilated.h"
#include "verilated_saif_c.h"

struct Window {
    std::string file;
    uint64_t start;
    uint64_t end;
    std::unique_ptr<VerilatedSaifC> trace;
    bool open;
    bool done;
};

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);

    // Read +window=FILE,START,END, in the simulator's time steps
    std::vector<Window> windows;
    for (int i = 1; i < argc; i++) {
        if (std::strncmp(argv[i], "+window=", 8) != 0) continue;
        char file[4096];
        unsigned long long start = 0;
        unsigned long long end = 0;
        if (std::sscanf(argv[i] + 8, "%4095[^,],%llu,%llu", file, &start, &end) != 3 || end <= start) {
            std::printf("trace: bad argument %s\n", argv[i]);
            return 2;
        }
        windows.push_back(Window{file, start, end, nullptr, false, false});
    }

    context->traceEverOn(!windows.empty());
    auto top = std::make_unique<Vbench>(context.get(), "TOP");
    for (auto& window : windows) {
        window.trace = std::make_unique<VerilatedSaifC>();
        top->trace(window.trace.get(), 99);
    }

    while (!context->gotFinish()) {
        top->eval();
        const uint64_t now = context->time();

        // Dump with times counted from the window's start, so that each file's duration is its window
        // Each bit that is high when a window opens counts as one toggle, which overstates the window's
        // activity by at most one toggle a net.
        for (auto& window : windows) {
            if (!window.open && !window.done && now >= window.start) {
                window.trace->open(window.file.c_str());
                window.open = true;
                std::printf("trace: %s opens at %llu\n", window.file.c_str(), static_cast<unsigned long long>(now));
            }
            if (!window.open) continue;
            window.trace->dump(now - window.start);
            if (now >= window.end) {
                window.trace->close();
                window.open = false;
                window.done = true;
                std::printf("trace: %s closes at %llu\n", window.file.c_str(), static_cast<unsigned long long>(now));
            }
        }
        if (!top->eventsPending()) break;

        // Stop exactly on each window's edges
        uint64_t next = top->nextTimeSlot();
        for (const auto& window : windows) {
            if (!window.open && !window.done && window.start > now && window.start < next) next = window.start;
            if (window.open && window.end < next) next = window.end;
        }
        context->time(next);
    }
    top->final();

    for (const auto& window : windows) {
        if (!window.done) {
            std::printf("trace: %s never closed\n", window.file.c_str());
            return 3;
        }
    }
    return context->gotFinish() ? 0 : 4;
}
