// Testbench driver for the simulator's C++ model that writes SAIF from time 0 to +saif_to_ns=N into +saif=FILE
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>

#include "Vbench.h"
#include "verilated.h"
#include "verilated_saif_c.h"

static std::string plusarg(VerilatedContext* context, const char* name) {
    const std::string head = std::string("+") + name + "=";
    const char* match = context->commandArgsPlusMatch(head.c_str() + 1);
    if (!match || std::string(match).rfind(head, 0) != 0) {
        std::fprintf(stderr, "power_saif: missing %s\n", head.c_str());
        std::exit(2);
    }
    return std::string(match).substr(head.size());
}

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->traceEverOn(true);
    context->commandArgs(argc, argv);
    auto bench = std::make_unique<Vbench>(context.get());

    // One writer only: with two on one model each missed toggles that the other took.
    const std::string path = plusarg(context.get(), "saif");
    const uint64_t end = std::stoull(plusarg(context.get(), "saif_to_ns")) * 1000;
    VerilatedSaifC saif;
    bench->trace(&saif, 99);
    saif.open(path.c_str());
    bool open = true;

    // One tick is 1 ps, the bench's precision.
    while (!context->gotFinish()) {
        bench->eval();
        if (open) saif.dump(context->time());
        if (!bench->eventsPending()) break;
        const uint64_t next = bench->nextTimeSlot();
        if (open && next >= end) {
            saif.dump(end);
            saif.close();
            open = false;
            std::printf("power_saif: %s closed at %llu ps\n", path.c_str(), (unsigned long long)end);
        }
        context->time(next);
    }
    bench->final();

    if (open) {
        std::fprintf(stderr, "power_saif: the run ended at %llu ps, before %llu ps\n",
                     (unsigned long long)context->time(), (unsigned long long)end);
        return 1;
    }
    return 0;
}
