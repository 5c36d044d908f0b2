// Bench run traced over a window
#include <cmath>
#include <cstdlib>
#include <memory>
#include <string>

#include "Vbench.h"
#include "verilated.h"
#include "verilated_vcd_c.h"

// Time in simulator steps of a +NAME=NS option, or -1 where it is missing
static int64_t option_steps(VerilatedContext* context, const std::string& name) {
  const std::string option = context->commandArgsPlusMatch((name + "=").c_str());
  if (option.empty()) return -1;
  const double ns = std::atof(option.substr(name.size() + 2).c_str());
  return static_cast<int64_t>(std::llround(ns * std::pow(10.0, -9 - context->timeprecision())));
}

int main(int argc, char** argv) {
  const auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  const auto bench = std::make_unique<Vbench>(context.get());

  // Read the window, or run untraced without one
  // With +trace_to_end the trace runs to the bench's $finish, so the run is whole and checked.
  const std::string path = context->commandArgsPlusMatch("vcd=");
  const bool to_end = !std::string(context->commandArgsPlusMatch("trace_to_end")).empty();
  const int64_t from = option_steps(context.get(), "trace_from_ns");
  const int64_t to = to_end ? INT64_MAX : option_steps(context.get(), "trace_to_ns");
  const bool traced = !path.empty();
  if (traced && (from < 0 || to <= from || (!to_end && option_steps(context.get(), "stop_after_ns") < 0))) {
    VL_PRINTF("trace: +vcd=FILE needs +trace_from_ns, then +trace_to_end or a later +trace_to_ns and +stop_after_ns\n");
    return 2;
  }
  VerilatedVcdC trace;
  if (traced) {
    context->traceEverOn(true);
    bench->trace(&trace, 99);
  }

  // Dump only inside the window, so that the file covers exactly the power window
  // A traced run stops +stop_after_ns after the window, once the bench has printed it. An untraced run of the same
  // test checks the rest.
  const int64_t stop = to_end ? INT64_MAX : to + option_steps(context.get(), "stop_after_ns");
  bool open = false;
  bool done = false;
  while (!context->gotFinish()) {
    bench->eval();
    const int64_t now = static_cast<int64_t>(context->time());
    if (traced && !done && now >= from) {
      if (!open) {
        trace.open(path.substr(5).c_str());
        open = true;
        VL_PRINTF("trace: opened at %lld steps\n", static_cast<long long>(now));
      }
      trace.dump(static_cast<uint64_t>(now));
      if (now >= to) {
        trace.close();
        done = true;
        VL_PRINTF("trace: closed at %lld steps\n", static_cast<long long>(now));
      }
    }
    if (traced && done && now >= stop) {
      VL_PRINTF("trace: run stopped at %lld steps\n", static_cast<long long>(now));
      break;
    }
    if (!bench->eventsPending()) break;
    const int64_t next = static_cast<int64_t>(bench->nextTimeSlot());
    if (traced && open && !done && next > to) {
      trace.dump(static_cast<uint64_t>(to));
      trace.close();
      done = true;
      VL_PRINTF("trace: closed at %lld steps\n", static_cast<long long>(to));
    }
    context->time(next);
  }
  if (open && !done && to_end && context->gotFinish()) {
    trace.close();
    done = true;
    VL_PRINTF("trace: closed at %lld steps\n", static_cast<long long>(context->time()));
  }
  if (open && !done) trace.close();
  if (traced && !done) {
    VL_PRINTF("trace: the run ended before the window closed\n");
    return 4;
  }
  if (traced && !to_end) return 0;
  bench->final();
  return context->gotFinish() ? 0 : 3;
}
