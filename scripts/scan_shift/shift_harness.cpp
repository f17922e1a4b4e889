// ====================================================================
// shift_harness.cpp  Shift patterns through every traced scan chain
// ====================================================================

#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <memory>
#include <sstream>
#include <string>
#include <vector>

#include "Vcpmd.h"
#include "verilated.h"

namespace {

struct Chain {
  int index = 0;
  std::string clock;
  int head = 0;
  std::vector<char> edge;
  std::vector<int> invert;
  std::vector<int> stage;
  std::vector<bool> known;
  uint64_t seed = 0;
  long checked = 0;
  long mismatches = 0;
  long first_mismatch = -1;
};

int next_bit(uint64_t& state) {
  state ^= state << 13;
  state ^= state >> 7;
  state ^= state << 17;
  return static_cast<int>(state & 1);
}

bool read_chains(const char* path, std::vector<Chain>& chains) {
  std::ifstream table(path);
  if (!table) {
    std::fprintf(stderr, "shift_harness: cannot read %s\n", path);
    return false;
  }
  std::string line;
  while (std::getline(table, line)) {
    std::istringstream words(line);
    Chain chain;
    size_t length = 0;
    if (!(words >> chain.index >> chain.clock >> length >> chain.head)) {
      std::fprintf(stderr, "shift_harness: unparsed line in %s: %s\n", path, line.c_str());
      return false;
    }
    std::string step;
    while (words >> step) {
      if (step.size() != 2 || (step[0] != 'R' && step[0] != 'F') || (step[1] != '0' && step[1] != '1')) {
        std::fprintf(stderr, "shift_harness: bad step %s on chain %d\n", step.c_str(), chain.index);
        return false;
      }
      chain.edge.push_back(step[0]);
      chain.invert.push_back(step[1] - '0');
    }
    if (chain.edge.size() != length || length == 0) {
      std::fprintf(stderr, "shift_harness: chain %d lists %zu flops, not %zu\n", chain.index,
                   chain.edge.size(), length);
      return false;
    }
    chain.stage.assign(length, 0);
    chain.known.assign(length, false);
    chain.seed = 0x9e3779b97f4a7c15ULL * static_cast<uint64_t>(chain.index + 1);
    chains.push_back(chain);
  }
  return !chains.empty();
}

// The expected chain: each stage holds the value at its flop's scan
// input, and flops of one edge move together.
void shift_model(Chain& chain, char edge, int scan_in) {
  std::vector<int> before = chain.stage;
  std::vector<bool> known_before = chain.known;
  for (size_t k = 0; k < chain.stage.size(); ++k) {
    if (chain.edge[k] != edge) {
      continue;
    }
    if (k == 0) {
      chain.stage[0] = scan_in ^ chain.head;
      chain.known[0] = true;
    } else {
      chain.stage[k] = before[k - 1] ^ chain.invert[k - 1];
      chain.known[k] = known_before[k - 1];
    }
  }
}

void compare(Chain& chain, char edge, int scan_out, long cycle) {
  size_t last = chain.stage.size() - 1;
  if (chain.edge[last] != edge || !chain.known[last]) {
    return;
  }
  int expected = chain.stage[last] ^ chain.invert[last];
  chain.checked++;
  if (scan_out != expected) {
    if (chain.first_mismatch < 0) {
      chain.first_mismatch = cycle;
    }
    chain.mismatches++;
  }
}

}  // namespace

int main(int argc, char** argv) {
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);

  const char* table = context->commandArgsPlusMatch("chains=");
  long extra = 200;
  const char* extra_arg = context->commandArgsPlusMatch("extra=");
  if (extra_arg && *extra_arg) {
    extra = std::atol(extra_arg + 7);
  }
  if (!table || !*table) {
    std::fprintf(stderr, "shift_harness: give +chains=FILE\n");
    return 2;
  }

  std::vector<Chain> chains;
  if (!read_chains(table + 8, chains)) {
    return 2;
  }
  constexpr int kPorts = 16;
  if (chains.size() != kPorts) {
    std::fprintf(stderr, "shift_harness: %zu chains traced, the top has %d scan ports\n", chains.size(), kPorts);
    return 1;
  }

  size_t longest = 0;
  for (const Chain& chain : chains) {
    longest = std::max(longest, chain.edge.size());
  }

  // ------------------------------------------------------------------
  // Shift mode
  // ------------------------------------------------------------------

  auto top = std::make_unique<Vcpmd>(context.get());
  top->test_mode = 1;
  top->scan_en = 1;
  top->core_rst_n = 1;
  top->presetn = 1;
  top->core_clk = 0;
  top->pclk = 0;
  top->scan_in = 0;
  top->eval();

  long cycles = static_cast<long>(longest) + extra;
  for (long cycle = 0; cycle < cycles; ++cycle) {
    uint32_t scan_in = 0;
    for (Chain& chain : chains) {
      scan_in |= static_cast<uint32_t>(next_bit(chain.seed)) << chain.index;
    }
    top->scan_in = scan_in;
    top->eval();

    top->core_clk = 1;
    top->pclk = 1;
    top->eval();
    for (Chain& chain : chains) {
      shift_model(chain, 'R', (scan_in >> chain.index) & 1);
      compare(chain, 'R', (top->scan_out >> chain.index) & 1, cycle);
    }

    top->core_clk = 0;
    top->pclk = 0;
    top->eval();
    for (Chain& chain : chains) {
      shift_model(chain, 'F', (scan_in >> chain.index) & 1);
      compare(chain, 'F', (top->scan_out >> chain.index) & 1, cycle);
    }
  }
  top->final();

  // ------------------------------------------------------------------
  // Results
  // ------------------------------------------------------------------

  int failed = 0;
  for (const Chain& chain : chains) {
    int inversions = chain.head;
    for (int bit : chain.invert) {
      inversions ^= bit;
    }
    bool good = chain.mismatches == 0 && chain.checked >= extra;
    failed += !good;
    std::printf("chain %2d  %-8s %5zu flops  %-13s %5ld bits checked  %5ld mismatches",
                chain.index, chain.clock.c_str(), chain.edge.size(),
                inversions ? "inverting" : "non-inverting", chain.checked, chain.mismatches);
    if (chain.first_mismatch >= 0) {
      std::printf("  first in cycle %ld", chain.first_mismatch);
    }
    std::printf("  %s\n", good ? "ok" : "FAIL");
  }
  std::printf("SCAN %s: %zu chains, %ld shift cycles\n", failed ? "FAIL" : "PASS", chains.size(), cycles);
  return failed ? 1 : 0;
}
