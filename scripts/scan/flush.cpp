// Shift a random pattern through every chain and compare scan_out once it has crossed the chain
#include <algorithm>
#include <cstdio>
#include <fstream>
#include <random>
#include <string>
#include <vector>

#include "Vdut.h"
#include "verilated.h"

struct Chain {
  int index;
  int flops;
  bool inverting;
  std::vector<int> pattern;
  int compared = 0;
  int wrong = 0;
  int first_wrong = -1;
};

int main(int argc, char** argv) {
  const int window = 256;
  if (argc < 3) {
    std::fprintf(stderr, "usage: %s LEVEL CHAINS\n", argv[0]);
    return 2;
  }
  const std::string level = argv[1];

  std::vector<Chain> chains;
  std::ifstream list(argv[2]);
  Chain chain;
  int inverting = 0;
  while (list >> chain.index >> chain.flops >> inverting) {
    chain.inverting = inverting != 0;
    chains.push_back(chain);
  }
  if (chains.empty()) {
    std::printf("SCAN FAIL %s: no chain in %s\n", level.c_str(), argv[2]);
    return 1;
  }

  int cycles = 0;
  std::mt19937 generator(20240);
  for (Chain& each : chains) {
    cycles = std::max(cycles, each.flops + window);
  }
  for (Chain& each : chains) {
    each.pattern.resize(cycles);
    for (int& bit : each.pattern) {
      bit = generator() & 1;
    }
  }

  VerilatedContext context;
  context.commandArgs(argc, argv);
  Vdut dut{&context};

  // shift mode with both resets released
  dut.scan_en = 1;
  dut.rst_n = 1;
  dut.ring_rst_n = 1;
  dut.clk = 0;
  dut.ring_clk = 0;
  dut.scan_in = 0;
  dut.eval();

  // After rising edge n, scan_out shows the bit that entered at edge n - flops + 1.
  for (int cycle = 0; cycle < cycles; cycle++) {
    unsigned inputs = 0;
    for (const Chain& each : chains) {
      inputs |= each.pattern[cycle] << each.index;
    }
    dut.scan_in = inputs;
    dut.clk = 0;
    dut.ring_clk = 0;
    dut.eval();
    dut.clk = 1;
    dut.ring_clk = 1;
    dut.eval();

    for (Chain& each : chains) {
      int entered = cycle - each.flops + 1;
      if (entered < 0 || each.compared == window) continue;
      int expected = each.pattern[entered] ^ each.inverting;
      int seen = (dut.scan_out >> each.index) & 1;
      each.compared++;
      if (seen != expected) {
        each.wrong++;
        if (each.first_wrong < 0) each.first_wrong = cycle;
      }
    }
  }
  dut.final();

  std::string failing;
  int shortest = chains[0].flops;
  int longest = chains[0].flops;
  for (const Chain& each : chains) {
    shortest = std::min(shortest, each.flops);
    longest = std::max(longest, each.flops);
    if (each.wrong) {
      std::printf("chain %d: %d flops, %d of %d bits wrong, first after edge %d\n", each.index, each.flops,
                  each.wrong, each.compared, each.first_wrong);
      failing += (failing.empty() ? "" : ", ") + std::to_string(each.index);
    } else {
      std::printf("chain %d: %d flops, %d bits flushed\n", each.index, each.flops, window);
    }
  }
  if (!failing.empty()) {
    std::printf("SCAN FAIL %s: chain %s does not flush\n", level.c_str(), failing.c_str());
    return 1;
  }
  std::printf("SCAN PASS %s: %zu chains of %d to %d flops flush\n", level.c_str(), chains.size(), shortest, longest);
  return 0;
}
