// ==========================================================================
// tb_main.cpp  Verilator harness for the pilot estimate testbench
// ==========================================================================

#include <cstdio>
#include <memory>

#include "Vtb_pilot.h"
#include "Vtb_pilot__Dpi.h"
#include "svdpi.h"
#include "verilated.h"
#if VM_COVERAGE
#include "verilated_cov.h"
#endif

int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->commandArgs(argc, argv);
    context->quiet(true);
    const std::unique_ptr<Vtb_pilot> top{new Vtb_pilot{context.get(), "TOP"}};

    while (!context->gotFinish()) {
        top->eval();
        if (!top->eventsPending())
            break;
        context->time(top->nextTimeSlot());
    }

    int passed = 0;
    int failed = 1;
    if (context->gotFinish()) {
        svSetScope(svGetScopeFromName("TOP.tb_pilot"));
        passed = tb_passed();
        failed = tb_failed();
    } else {
        std::printf("FAIL simulation stopped before $finish\n");
    }
    top->final();
#if VM_COVERAGE
    context->coveragep()->write("coverage.dat");
#endif

    std::printf("%d passed, %d failed\n", passed, failed);
    return failed == 0 ? 0 : 1;
}
