#include <cstdio>
#include <memory>
#include <string>

#include <verilated.h>
#include <verilated_vcd_c.h>

#include "Vmci_power_tb.h"

int main(int argc, char** argv) {
  const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
  context->commandArgs(argc, argv);
  context->traceEverOn(true);
  const std::unique_ptr<Vmci_power_tb> top{new Vmci_power_tb{context.get()}};

  // Without a file named the run dumps nothing
  std::string vcd_path{context->commandArgsPlusMatch("power_vcd=")};
  if (!vcd_path.empty()) vcd_path = vcd_path.substr(std::string{"+power_vcd="}.size());

  // TRACE
  // The dump is opened at the start of the window and closed at its end, with times counted from the start, so the
  // file holds the window alone.
  VerilatedVcdC trace;
  top->trace(&trace, 99);
  bool open = false;
  bool written = false;
  uint64_t start = 0;

  while (!context->gotFinish()) {
    top->eval();
    if (top->power_window && !open && !written && !vcd_path.empty()) {
      trace.open(vcd_path.c_str());
      start = context->time();
      open = true;
    }
    if (open) trace.dump(context->time() - start);
    if (open && !top->power_window) {
      trace.close();
      open = false;
      written = true;
    }
    if (!top->eventsPending()) break;
    context->time(top->nextTimeSlot());
  }

  if (open) trace.close();
  top->final();
  return vcd_path.empty() || written ? 0 : 1;
}
