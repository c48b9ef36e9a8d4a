#include "verilated.h"
#include "verilated_cov.h"

extern "C" void coverage_write(const char* file) {
    Verilated::threadContextp()->coveragep()->write(file);
}
