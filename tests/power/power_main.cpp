// ----------------------------------------------------------------------
// power_main.cpp
// Simulation main with windowed SAIF activity
// ----------------------------------------------------------------------

#include <cinttypes>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>
#include <vector>

#include "verilated.h"
#include "verilated_saif_c.h"
#include "Vhunter_sync_tb.h"
#include "Vhunter_sync_tb___024root.h"

// ======================================================================
// Activity window
// ======================================================================
struct Window {
    std::string name;
    uint64_t begin = 0;
    uint64_t end = 0;
    uint64_t opened = 0;
    uint64_t closed = 0;
    int state = 0;
    VerilatedSaifC start_trace;
    VerilatedSaifC window_trace;
};

static const uint64_t PS_PER_NS = 1000;

// +power_NAME=BEGIN_NS:END_NS
static bool window_arg(VerilatedContext* context, const char* name, Window& window) {
    std::string key = std::string("+power_") + name + "=";
    const char* match = context->commandArgsPlusMatch(key.c_str() + 1);
    if (!match || !*match) return false;
    double begin_ns = 0.0;
    double end_ns = 0.0;
    if (std::sscanf(match + key.size(), "%lf:%lf", &begin_ns, &end_ns) != 2 || end_ns <= begin_ns) {
        std::fprintf(stderr, "error: bad %s\n", match);
        std::exit(2);
    }
    window.name = name;
    window.begin = static_cast<uint64_t>(begin_ns * PS_PER_NS);
    window.end = static_cast<uint64_t>(end_ns * PS_PER_NS);
    return true;
}

// ======================================================================
// Port events
// ======================================================================
struct Events {
    uint64_t first = 0;
    uint64_t last = 0;
    bool seen = false;
    bool previous = false;
    std::vector<uint64_t> rises;

    void sample(bool value, uint64_t now, bool keep_rises) {
        if (value) {
            if (!seen) first = now;
            seen = true;
            last = now;
            if (!previous && keep_rises) rises.push_back(now);
        }
        previous = value;
    }
};

static void print_ns(const char* name, uint64_t time) {
    std::printf("EVENT %s %.3f\n", name, static_cast<double>(time) / PS_PER_NS);
}

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    auto top = std::make_unique<Vhunter_sync_tb>(context.get(), "TOP");

    std::string prefix = "activity";
    const char* prefix_arg = context->commandArgsPlusMatch("power_saif=");
    if (prefix_arg && *prefix_arg) prefix = prefix_arg + std::string("+power_saif=").size();

    // Traces are attached before time zero and opened only inside windows
    std::vector<std::unique_ptr<Window>> windows;
    for (const char* name : {"full", "idle"}) {
        auto window = std::make_unique<Window>();
        if (window_arg(context.get(), name, *window)) {
            top->trace(&window->start_trace, 99);
            top->trace(&window->window_trace, 99);
            windows.push_back(std::move(window));
        }
    }

    Events samples;
    Events carriers;
    Events accesses;
    auto* root = top->rootp;

    // Time loop
    while (!context->gotFinish()) {
        top->eval();
        const uint64_t now = context->time();

        samples.sample(root->hunter_sync_tb__DOT__fe_valid, now, false);
        carriers.sample(root->hunter_sync_tb__DOT__car_valid, now, false);
        accesses.sample(root->hunter_sync_tb__DOT__htrans != 0, now, true);

        for (auto& window : windows) {
            if (window->state == 0 && now >= window->begin) {
                const std::string base = prefix + "_" + window->name;
                window->start_trace.open((base + "_start.saif").c_str());
                window->start_trace.dump(now);
                window->start_trace.close();
                window->window_trace.open((base + "_window.saif").c_str());
                window->window_trace.dump(now);
                window->opened = now;
                window->state = 1;
            } else if (window->state == 1) {
                window->window_trace.dump(now);
                if (now >= window->end) {
                    window->window_trace.close();
                    window->closed = now;
                    window->state = 2;
                    std::printf("WINDOW %s %" PRIu64 " %" PRIu64 "\n", window->name.c_str(),
                                window->opened, window->closed);
                }
            }
        }

        if (!top->eventsPending()) break;
        context->time(top->nextTimeSlot());
    }
    top->final();

    // Events for choosing windows
    const uint64_t finish = context->time();
    uint64_t access_after = 0;
    for (uint64_t rise : accesses.rises) {
        if (rise > samples.last) {
            access_after = rise;
            break;
        }
    }
    if (samples.seen) {
        print_ns("fe_valid_first_ns", samples.first);
        print_ns("fe_valid_last_ns", samples.last);
    }
    if (carriers.seen) {
        print_ns("car_valid_first_ns", carriers.first);
        print_ns("car_valid_last_ns", carriers.last);
    }
    if (access_after) print_ns("transfer_after_samples_ns", access_after);
    print_ns("finish_ns", finish);

    int status = 0;
    for (auto& window : windows) {
        if (window->state != 2) {
            std::printf("ERROR window %s did not close before the run ended\n", window->name.c_str());
            status = 1;
        }
    }
    std::fflush(stdout);
    return status;
}
