// Simulation loop for rpu_idle_ratio: switching activity of the netlist in each power window
#include "Vrpu_idle_ratio.h"
#include "verilated.h"
#include "verilated_saif_c.h"
#include "svdpi.h"
#include <cstdio>
#include <string>

static int pending_mark = -1;

extern "C" void activity_mark(int index) { pending_mark = index; }

static VerilatedSaifC* open_file(Vrpu_idle_ratio* top, const std::string& path, uint64_t time) {
  VerilatedSaifC* file = new VerilatedSaifC;
  top->trace(file, 99);
  file->dumpvars(99, "TOP.rpu_idle_ratio.bench.dut");
  file->open(path);
  file->dump(time);
  return file;
}

int main(int argc, char** argv) {
  VerilatedContext* context = new VerilatedContext;
  context->commandArgs(argc, argv);
  context->traceEverOn(true);
  Vrpu_idle_ratio* top = new Vrpu_idle_ratio(context);

  const std::string argument = context->commandArgsPlusMatch("activity_dir=");
  if (argument.empty()) {
    fprintf(stderr, "idle ratio: no +activity_dir= given\n");
    return 2;
  }
  const std::string folder = argument.substr(std::string("+activity_dir=").size());
  const char* windows[] = {"full", "idle"};
  FILE* marks = fopen((folder + "/marks.txt").c_str(), "w");
  VerilatedSaifC* window = nullptr;

  while (!context->gotFinish()) {
    top->eval();
    const uint64_t time = context->time();
    if (window) window->dump(time);
    if (pending_mark >= 0) {
      const std::string name = windows[pending_mark / 2];
      if (pending_mark % 2 == 0) {
        // A newly opened file counts one toggle on every net that is high at its start.
        // The probe, opened and closed at the same instant, holds exactly those toggles.
        VerilatedSaifC* probe = open_file(top, folder + "/" + name + "_probe.saif", time);
        probe->close();
        delete probe;
        window = open_file(top, folder + "/" + name + ".saif", time);
      } else if (window) {
        window->close();
        delete window;
        window = nullptr;
      }
      fprintf(marks, "%d %llu\n", pending_mark, (unsigned long long)time);
      pending_mark = -1;
    }
    if (!top->eventsPending()) break;
    context->time(top->nextTimeSlot());
  }

  // The bench ends its idle window and the run in one time step, and $finish comes first.
  // A window still open is closed here, and the caller checks the time against the bench's.
  if (window) {
    window->close();
    fprintf(marks, "3 %llu\n", (unsigned long long)context->time());
  }
  top->final();
  fclose(marks);
  return 0;
}
