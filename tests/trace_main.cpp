// Traced bench run
#include <memory>
#include <string>

#include "Vbench.h"
#include "verilated.h"
#include "verilated_vcd_c.h"

int main(int argc, char** argv) {
  const auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  context->traceEverOn(true);
  const auto bench = std::make_unique<Vbench>(context.get());

  // Open the trace named by +vcd=FILE
  const std::string option = context->commandArgsPlusMatch("vcd=");
  if (option.empty()) {
    VL_PRINTF("trace: no +vcd=FILE given\n");
    return 2;
  }
  VerilatedVcdC trace;
  bench->trace(&trace, 99);
  trace.open(option.substr(5).c_str());

  // Run until the bench finishes or nothing is left to happen
  while (!context->gotFinish()) {
    bench->eval();
    trace.dump(context->time());
    if (!bench->eventsPending()) break;
    context->time(bench->nextTimeSlot());
  }
  bench->final();
  trace.close();
  return context->gotFinish() ? 0 : 3;
}
