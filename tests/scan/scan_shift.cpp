// ----------------------------------------------------------------------
// scan_shift.cpp
// Shift of pseudo-random patterns through every chain
// ----------------------------------------------------------------------
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <memory>
#include <vector>

#include "Vhunter_sync.h"
#include "verilated.h"

static constexpr int kChains = 8;

static long plusarg(VerilatedContext& context, const char* name, long fallback) {
  const char* match = context.commandArgsPlusMatch(name);
  if (!match || !*match) {
    return fallback;
  }
  return std::strtol(match + std::strlen(name) + 2, nullptr, 10);
}

int main(int argc, char** argv) {
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  context->timeunit(-9);
  context->timeprecision(-9);

  const long max_delay = plusarg(*context, "max_delay", 1100);
  const long compared = plusarg(*context, "compared", 1024);
  const long seed = plusarg(*context, "seed", 1);

  // Every flop and latch starts from a random value
  context->randReset(2);
  context->randSeed(static_cast<int>(seed));
  const long cycles = max_delay + compared;
  if (max_delay < 1 || compared < 256) {
    std::fprintf(stderr, "error: max_delay %ld and compared %ld leave too short a run\n", max_delay, compared);
    return 2;
  }
  auto top = std::make_unique<Vhunter_sync>(context.get());

  // Shift mode with idle functional inputs
  top->clk = 0;
  top->hclk = 0;
  top->rst_n = 1;
  top->hresetn = 1;
  top->test_mode = 1;
  top->scan_en = 1;
  top->scan_in = 0;
  top->fe_data = 0;
  top->fe_valid = 0;
  top->car_data = 0;
  top->car_index = 0;
  top->car_valid = 0;
  top->hsel = 0;
  top->haddr = 0;
  top->htrans = 0;
  top->hwrite = 0;
  top->hsize = 0;
  top->hwdata = 0;
  top->hready = 1;
  top->eval();

  // One xorshift generator per chain
  uint32_t state[kChains];
  for (int chain = 0; chain < kChains; ++chain) {
    state[chain] = 0x9e3779b9u * static_cast<uint32_t>(chain + 1) ^ static_cast<uint32_t>(seed);
    if (state[chain] == 0) {
      state[chain] = 1;
    }
  }
  std::vector<uint8_t> sent(cycles * kChains);
  std::vector<uint8_t> seen(cycles * kChains);

  // 40 ns cycle: rising edge at 0, sample and drive at 10, falling edge at 20
  for (long cycle = 0; cycle < cycles; ++cycle) {
    top->clk = 1;
    top->hclk = 1;
    top->eval();
    context->timeInc(10);

    uint8_t pattern = 0;
    for (int chain = 0; chain < kChains; ++chain) {
      seen[cycle * kChains + chain] = (top->scan_out >> chain) & 1;
      uint32_t x = state[chain];
      x ^= x << 13;
      x ^= x >> 17;
      x ^= x << 5;
      state[chain] = x;
      sent[cycle * kChains + chain] = x & 1;
      pattern |= static_cast<uint8_t>((x & 1) << chain);
    }
    top->scan_in = pattern;
    top->eval();
    context->timeInc(10);

    top->clk = 0;
    top->hclk = 0;
    top->eval();
    context->timeInc(20);
  }
  top->final();

  // Delay at which scan_out repeats scan_in, either polarity
  std::printf("cycles %ld compared %ld\n", cycles, compared);
  std::printf("seed %ld\n", seed);
  for (int chain = 0; chain < kChains; ++chain) {
    long found = -1;
    const char* polarity = "none";
    long best = 0;
    long best_delay = 0;
    for (long delay = 0; delay <= max_delay && found < 0; ++delay) {
      long same = 0;
      long total = cycles - delay;
      for (long cycle = delay; cycle < cycles; ++cycle) {
        same += seen[cycle * kChains + chain] == sent[(cycle - delay) * kChains + chain];
      }
      if (same == total) {
        found = delay;
        polarity = "normal";
      } else if (same == 0) {
        found = delay;
        polarity = "inverted";
      }
      long agree = same > total - same ? same : total - same;
      if (agree * compared > best * total) {
        best = agree * compared / total;
        best_delay = delay;
      }
    }
    if (found >= 0) {
      std::printf("chain %d delay %ld polarity %s match 1.000\n", chain, found, polarity);
    } else {
      std::printf("chain %d delay %ld polarity none match %.3f\n", chain, best_delay,
                  static_cast<double>(best) / compared);
    }
  }
  return 0;
}
