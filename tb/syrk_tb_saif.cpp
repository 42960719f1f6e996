// SAIF dump over a power window

#include "Vsyrk_tb.h"
#include "verilated.h"
#include "verilated_saif_c.h"

#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>

static double plusarg_number(VerilatedContext& context, const char* name) {
    const std::string match = context.commandArgsPlusMatch(name);
    const std::string prefix = std::string("+") + name + "=";
    if (match.compare(0, prefix.size(), prefix) != 0) {
        return -1.0;
    }
    return std::atof(match.c_str() + prefix.size());
}

int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    const std::unique_ptr<Vsyrk_tb> top{new Vsyrk_tb{context.get()}};

    // Read the window; without one the bench runs untraced
    const std::string file_match = context->commandArgsPlusMatch("saif_file");
    const std::string file = file_match.empty() ? "" : file_match.substr(std::string("+saif_file=").size());
    const double start_ns = plusarg_number(*context, "saif_start_ns");
    const double end_ns = plusarg_number(*context, "saif_end_ns");
    const bool traced = !file.empty() && start_ns >= 0.0 && end_ns > start_ns;
    const double ticks_per_ns = std::pow(10.0, -9 - context->timeprecision());
    const uint64_t start_tick = static_cast<uint64_t>(std::llround(start_ns * ticks_per_ns));
    const uint64_t end_tick = static_cast<uint64_t>(std::llround(end_ns * ticks_per_ns));

    std::unique_ptr<VerilatedSaifC> saif;
    bool written = false;

    // Step the bench from one time slot to the next
    while (!context->gotFinish()) {
        top->eval();
        const uint64_t now = context->time();
        if (traced && !saif && !written && now >= start_tick) {
            saif.reset(new VerilatedSaifC);
            top->trace(saif.get(), 99);
            saif->open(file.c_str());
            std::printf("SAIF window opened at %.1f ns\n", now / ticks_per_ns);
        }
        if (saif) {
            saif->dump(now);
        }
        if (saif && now >= end_tick) {
            saif->close();
            saif.reset();
            written = true;
            std::printf("SAIF window closed at %.1f ns\n", now / ticks_per_ns);
        }
        if (!top->eventsPending()) {
            break;
        }
        context->time(top->nextTimeSlot());
    }
    top->final();

    // Refuse a run that ended before its window did
    if (traced && !written) {
        std::printf("SAIF window %.1f to %.1f ns not reached\n", start_ns, end_ns);
        return 1;
    }
    return 0;
}
