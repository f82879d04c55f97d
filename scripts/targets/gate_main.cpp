#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>
#include <vector>

#include "Vbench.h"
#include "verilated.h"
#include "verilated_saif_c.h"

// Verilator's SAIF writer counts every bit that is high when a file opens as
// one toggle and gives DURATION from time zero. Each window therefore gets a
// second file written at its start, which saif_window.py subtracts.
struct Window {
    std::string name;
    uint64_t start;
    uint64_t end;
};

static std::vector<Window> windows;
static std::string folder = ".";

static void parse_arguments(int argc, char** argv, double units_per_ns) {
    for (int index = 1; index < argc; index++) {
        const std::string argument = argv[index];
        if (argument.rfind("+saif_dir=", 0) == 0) {
            folder = argument.substr(10);
        } else if (argument.rfind("+saif_window=", 0) == 0) {
            const std::string value = argument.substr(13);
            const size_t first = value.find(',');
            const size_t second = value.find(',', first + 1);
            if (first == std::string::npos || second == std::string::npos) {
                std::fprintf(stderr, "GATE ERROR bad window %s\n", value.c_str());
                std::exit(2);
            }
            const double start = std::atof(value.substr(first + 1, second - first - 1).c_str());
            const double end = std::atof(value.substr(second + 1).c_str());
            windows.push_back({value.substr(0, first), static_cast<uint64_t>(std::llround(start * units_per_ns)),
                               static_cast<uint64_t>(std::llround(end * units_per_ns))});
        }
    }
    std::sort(windows.begin(), windows.end(), [](const Window& a, const Window& b) { return a.start < b.start; });
    for (size_t index = 0; index < windows.size(); index++) {
        const bool overlaps = index > 0 && windows[index].start < windows[index - 1].end;
        if (windows[index].end <= windows[index].start || overlaps) {
            std::fprintf(stderr, "GATE ERROR window %s is empty or overlaps the one before\n",
                         windows[index].name.c_str());
            std::exit(2);
        }
    }
}

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    auto model = std::make_unique<Vbench>(context.get(), "TOP");
    const double units_per_ns = std::pow(10.0, -9 - context->timeprecision());
    parse_arguments(argc, argv, units_per_ns);

    std::unique_ptr<VerilatedSaifC> trace;
    size_t next = 0;
    uint64_t dumped = 0;
    bool any_dump = false;

    auto dump = [&](uint64_t time) {
        if (trace && (!any_dump || time > dumped)) trace->dump(time);
        dumped = time;
        any_dump = true;
    };

    auto open = [&](const std::string& path, uint64_t time) {
        trace = std::make_unique<VerilatedSaifC>();
        model->trace(trace.get(), 99);
        trace->open(path.c_str());
        any_dump = false;
        dump(time);
    };

    auto close = [&]() {
        trace->close();
        trace.reset();
    };

    // boundaries are handled once the time slot before them has settled
    auto boundaries = [&](uint64_t before) {
        while (next < windows.size()) {
            Window& window = windows[next];
            if (trace && window.end < before) {
                dump(window.end);
                close();
                std::printf("GATE window %s closed at %.3f ns\n", window.name.c_str(), window.end / units_per_ns);
                next++;
            } else if (!trace && window.start < before) {
                open(folder + "/" + window.name + ".start.saif", window.start);
                close();
                open(folder + "/" + window.name + ".window.saif", window.start);
                std::printf("GATE window %s opened at %.3f ns\n", window.name.c_str(), window.start / units_per_ns);
            } else {
                break;
            }
        }
    };

    while (!context->gotFinish()) {
        model->eval();
        if (trace) dump(context->time());
        if (!model->eventsPending()) break;
        const uint64_t upcoming = model->nextTimeSlot();
        boundaries(upcoming);
        context->time(upcoming);
    }
    boundaries(context->time() + 1);
    model->final();

    if (next < windows.size()) {
        std::printf("GATE ERROR window %s did not end before the run finished\n", windows[next].name.c_str());
        return 1;
    }
    std::printf("GATE finished at %.3f ns\n", context->time() / units_per_ns);
    return context->gotError() ? 1 : 0;
}
