// Scan shift harness

#include <cstdio>
#include <cstdlib>
#include <memory>

#include "verilated.h"
#include "Vchip.h"

int main(int argc, char** argv) {
    if (argc != 3) {
        std::fprintf(stderr, "usage: %s STIMULUS RESPONSE\n", argv[0]);
        return 2;
    }
    std::FILE* stimulus = std::fopen(argv[1], "r");
    std::FILE* response = std::fopen(argv[2], "w");
    if (!stimulus || !response) {
        std::fprintf(stderr, "cannot open %s or %s\n", argv[1], argv[2]);
        return 2;
    }

    // Start from random register contents
    Verilated::randReset(2);
    Verilated::randSeed(1);
    auto context = std::make_unique<VerilatedContext>();
    auto chip = std::make_unique<Vchip>(context.get());

    // Hold test mode and shift
    // Every other input stays low: the tester holds the functional clocks low, and a flop in shift ignores
    // its synchronous reset.
    chip->test_mode = 1;
    chip->scan_enable = 1;
    chip->clk_test = 0;
    chip->eval();

    // Apply one scan_in word a cycle and sample scan_out before the rising edge
    unsigned long word;
    long cycles = 0;
    while (std::fscanf(stimulus, "%lx", &word) == 1) {
        chip->clk_test = 0;
        chip->scan_in = word;
        chip->eval();
        std::fprintf(response, "%lx\n", static_cast<unsigned long>(chip->scan_out));
        chip->clk_test = 1;
        chip->eval();
        ++cycles;
    }
    chip->final();
    std::fclose(stimulus);
    std::fclose(response);
    std::printf("shifted %ld cycles\n", cycles);
    return cycles > 0 ? 0 : 1;
}
