#include <cstdint>
#include <memory>
#include <string>

#include "Vfunen_mci_tb.h"
#include "verilated.h"
#include "verilated_vcd_c.h"

// Verilator ignores the scope of $dumpvars and every $dumpoff, so the testbench runs under
// this loop, which opens the VCD at the start of the power window and closes it at the end.
// The window is given in ps, the precision of the testbench.

static uint64_t plusarg(VerilatedContext* context, const std::string& name) {
    const std::string match = context->commandArgsPlusMatch(name.c_str());
    if (match.empty()) return 0;
    return std::stoull(match.substr(name.size() + 1));
}

int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    const std::unique_ptr<Vfunen_mci_tb> top{new Vfunen_mci_tb{context.get(), "TOP"}};

    const std::string vcd_arg = context->commandArgsPlusMatch("vcd=");
    const std::string vcd_path = vcd_arg.empty() ? "" : vcd_arg.substr(5);
    const uint64_t from_ps = plusarg(context.get(), "from_ps=");
    const uint64_t to_ps = plusarg(context.get(), "to_ps=");
    if (!vcd_path.empty() && to_ps <= from_ps) {
        VL_PRINTF("ERROR: the power window from %llu to %llu ps is empty\n",
                  static_cast<unsigned long long>(from_ps), static_cast<unsigned long long>(to_ps));
        return 1;
    }

    // SIMULATION LOOP
    std::unique_ptr<VerilatedVcdC> vcd;
    bool written = false;
    while (!context->gotFinish()) {
        if (!vcd_path.empty() && !vcd && !written && context->time() >= from_ps) {
            vcd.reset(new VerilatedVcdC);
            top->trace(vcd.get(), 99);
            vcd->open(vcd_path.c_str());
        }
        top->eval();
        if (vcd) {
            vcd->dump(context->time());
            if (context->time() >= to_ps) {
                vcd->close();
                vcd.reset();
                written = true;
            }
        }
        if (!top->eventsPending()) break;
        context->time(top->nextTimeSlot());
    }

    if (vcd) vcd->close();
    top->final();
    if (!vcd_path.empty() && !written) {
        VL_PRINTF("ERROR: the run ended before the power window closed\n");
        return 1;
    }
    return 0;
}
