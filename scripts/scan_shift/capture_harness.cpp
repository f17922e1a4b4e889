// ====================================================================
// capture_harness.cpp  Scan capture through the clock gates
// ====================================================================

#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <fstream>
#include <memory>
#include <sstream>
#include <string>
#include <vector>

#include "Vcpmd.h"
#include "verilated.h"

namespace {

constexpr int kPorts = 16;

// Tags follow values through the model of a chain. Tags below the
// chain length name the position that captured the value, tags from
// the length on name the shift cycle that brought it in.
struct Chain {
  int index = 0;
  std::string clock;
  int head = 0;
  std::vector<char> edge;
  std::vector<int> invert;
  std::vector<long> tag;
  std::vector<int> parity;
  std::vector<long> load_cycle;
  std::vector<int> load_parity;
  std::vector<int> captured;

  long length() const { return static_cast<long>(edge.size()); }
};

struct Case {
  std::string gate;
  long behind = 0;
  int enable_chain = 0;
  long enable_position = 0;
  std::vector<std::string> load[2];
  std::vector<std::string> expect[2];
};

bool read_chains(const char* path, std::vector<Chain>& chains) {
  std::ifstream table(path);
  if (!table) {
    std::fprintf(stderr, "capture_harness: cannot read %s\n", path);
    return false;
  }
  std::string line;
  while (std::getline(table, line)) {
    std::istringstream words(line);
    Chain chain;
    size_t length = 0;
    if (!(words >> chain.index >> chain.clock >> length >> chain.head)) {
      std::fprintf(stderr, "capture_harness: unparsed line in %s: %s\n", path, line.c_str());
      return false;
    }
    std::string step;
    while (words >> step) {
      if (step.size() != 2 || (step[0] != 'R' && step[0] != 'F') || (step[1] != '0' && step[1] != '1')) {
        std::fprintf(stderr, "capture_harness: bad step %s on chain %d\n", step.c_str(), chain.index);
        return false;
      }
      chain.edge.push_back(step[0]);
      chain.invert.push_back(step[1] - '0');
    }
    if (chain.edge.size() != length || length == 0 || chain.index != static_cast<int>(chains.size())) {
      std::fprintf(stderr, "capture_harness: chain %d out of order or not %zu flops long\n", chain.index, length);
      return false;
    }
    chain.tag.assign(length, -1);
    chain.parity.assign(length, 0);
    chain.captured.assign(length, -1);
    chains.push_back(chain);
  }
  return !chains.empty();
}

bool read_cases(const char* path, const std::vector<Chain>& chains, std::vector<Case>& cases) {
  std::ifstream file(path);
  if (!file) {
    std::fprintf(stderr, "capture_harness: cannot read %s\n", path);
    return false;
  }
  std::string line;
  Case* open = nullptr;
  while (std::getline(file, line)) {
    std::istringstream words(line);
    std::string keyword;
    words >> keyword;
    if (keyword == "gate" && !open) {
      cases.emplace_back();
      open = &cases.back();
      if (!(words >> open->gate >> open->behind >> open->enable_chain >> open->enable_position)) {
        break;
      }
      for (int side = 0; side < 2; ++side) {
        open->load[side].assign(chains.size(), "");
        open->expect[side].assign(chains.size(), "");
      }
      continue;
    }
    if (keyword == "end" && open) {
      for (size_t k = 0; k < chains.size(); ++k) {
        for (int side = 0; side < 2; ++side) {
          if (open->load[side][k].size() != static_cast<size_t>(chains[k].length())) {
            std::fprintf(stderr, "capture_harness: gate %s has no full load %c of chain %zu\n",
                         open->gate.c_str(), 'A' + side, k);
            return false;
          }
          if (open->expect[side][k].empty()) {
            open->expect[side][k].assign(chains[k].length(), '-');
          }
        }
      }
      open = nullptr;
      continue;
    }
    std::string label, text;
    size_t chain = 0;
    if ((keyword == "load" || keyword == "expect") && open && (words >> label >> chain >> text) &&
        (label == "A" || label == "B") && chain < chains.size() &&
        text.size() == static_cast<size_t>(chains[chain].length()) &&
        text.find_first_not_of(keyword == "load" ? "01" : "01x-") == std::string::npos) {
      int side = label == "B";
      (keyword == "load" ? open->load : open->expect)[side][chain] = text;
      continue;
    }
    std::fprintf(stderr, "capture_harness: unparsed line in %s: %.80s\n", path, line.c_str());
    return false;
  }
  if (open || cases.empty()) {
    std::fprintf(stderr, "capture_harness: %s ends inside a gate or holds none\n", path);
    return false;
  }
  return true;
}

// --------------------------------------------------------------------
// Chain model
// --------------------------------------------------------------------

void shift_tags(Chain& chain, char edge, long cycle) {
  std::vector<long> before = chain.tag;
  std::vector<int> parity_before = chain.parity;
  for (long k = 0; k < chain.length(); ++k) {
    if (chain.edge[k] != edge) {
      continue;
    }
    if (k == 0) {
      chain.tag[0] = chain.length() + cycle;
      chain.parity[0] = chain.head;
    } else {
      chain.tag[k] = before[k - 1];
      chain.parity[k] = parity_before[k - 1] ^ chain.invert[k - 1];
    }
  }
}

void capture_tags(Chain& chain, char edge) {
  for (long k = 0; k < chain.length(); ++k) {
    if (chain.edge[k] == edge) {
      chain.tag[k] = k;
      chain.parity[k] = 0;
    }
  }
}

void observe(Chain& chain, char edge, int scan_out) {
  long last = chain.length() - 1;
  long tag = chain.tag[last];
  if (chain.edge[last] != edge || tag < 0 || tag >= chain.length() || chain.captured[tag] >= 0) {
    return;
  }
  chain.captured[tag] = scan_out ^ chain.invert[last] ^ chain.parity[last];
}

// Where every position's loaded value enters: a dry run of one shift
// phase in the model.
bool plan_loads(std::vector<Chain>& chains, long cycles) {
  for (Chain& chain : chains) {
    std::fill(chain.tag.begin(), chain.tag.end(), -1);
    for (long cycle = 0; cycle < cycles; ++cycle) {
      shift_tags(chain, 'R', cycle);
      shift_tags(chain, 'F', cycle);
    }
    chain.load_cycle.assign(chain.length(), -1);
    chain.load_parity = chain.parity;
    for (long k = 0; k < chain.length(); ++k) {
      if (chain.tag[k] < chain.length()) {
        std::fprintf(stderr, "capture_harness: position %ld of chain %d is not loaded in %ld cycles\n", k,
                     chain.index, cycles);
        return false;
      }
      chain.load_cycle[k] = chain.tag[k] - chain.length();
    }
    std::fill(chain.tag.begin(), chain.tag.end(), -1);
  }
  return true;
}

// Scan input bits of one chain, one a cycle, that leave a load in it
bool load_stream(const Chain& chain, const std::string& load, long cycles, std::vector<int>& stream) {
  stream.assign(cycles, 0);
  std::vector<bool> set(cycles, false);
  for (long k = 0; k < chain.length(); ++k) {
    long cycle = chain.load_cycle[k];
    int bit = (load[k] - '0') ^ chain.load_parity[k];
    if (set[cycle] && stream[cycle] != bit) {
      std::fprintf(stderr, "capture_harness: chain %d takes one scan bit into two positions that differ\n",
                   chain.index);
      return false;
    }
    stream[cycle] = bit;
    set[cycle] = true;
  }
  return true;
}

// --------------------------------------------------------------------
// Model inputs
// --------------------------------------------------------------------

// Data inputs stay low throughout. capture_patterns.py predicts the
// captured values from the same levels.
void quiet_inputs(Vcpmd* top) {
  top->apb_psel = 0;
  top->apb_penable = 0;
  top->apb_pwrite = 0;
  top->apb_paddr = 0;
  top->apb_pwdata = 0;
  top->dec_peer_up = 0;
  top->dec_rx_valid = 0;
  top->dec_rx_slot = 0;
  top->dec_rx_data = 0;
  top->dec_stop_valid = 0;
  top->dec_stop_slot = 0;
  top->dec_tx_credit = 0;
  top->smp_valid = 0;
  top->smp_first = 0;
  top->smp_chan = 0;
  top->smp_data = 0;
  top->smp_desc = 0;
}

void clock_edge(Vcpmd* top, int level) {
  top->core_clk = level;
  top->pclk = level;
  top->eval();
}

}  // namespace

int main(int argc, char** argv) {
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);

  const char* table = context->commandArgsPlusMatch("chains=");
  const char* patterns = context->commandArgsPlusMatch("patterns=");
  if (!table || !*table || !patterns || !*patterns) {
    std::fprintf(stderr, "capture_harness: give +chains=FILE and +patterns=FILE\n");
    return 2;
  }
  std::vector<Chain> chains;
  std::vector<Case> cases;
  if (!read_chains(table + 8, chains) || !read_cases(patterns + 10, chains, cases)) {
    return 2;
  }
  if (chains.size() != kPorts) {
    std::fprintf(stderr, "capture_harness: %zu chains traced, the top has %d scan ports\n", chains.size(), kPorts);
    return 1;
  }

  long longest = 0;
  for (const Chain& chain : chains) {
    longest = std::max(longest, chain.length());
  }
  long cycles = longest + 1;
  if (!plan_loads(chains, cycles)) {
    return 1;
  }

  // ------------------------------------------------------------------
  // Shift, capture and shift out
  // ------------------------------------------------------------------

  // Each shift phase unloads the previous capture and loads the next
  // pattern. Pattern 2n is load A of case n, 2n + 1 its load B.
  auto top = std::make_unique<Vcpmd>(context.get());
  quiet_inputs(top.get());
  top->test_mode = 1;
  top->scan_en = 1;
  top->core_rst_n = 1;
  top->presetn = 1;
  top->core_clk = 0;
  top->pclk = 0;
  top->scan_in = 0;
  top->eval();

  long steps = static_cast<long>(cases.size()) * 2;
  std::vector<std::vector<std::vector<int>>> results(steps);
  std::vector<std::vector<int>> streams(chains.size());
  for (long step = 0; step <= steps; ++step) {
    for (Chain& chain : chains) {
      if (step < steps) {
        const Case& next = cases[step / 2];
        if (!load_stream(chain, next.load[step % 2][chain.index], cycles, streams[chain.index])) {
          return 1;
        }
      } else {
        streams[chain.index].assign(cycles, 0);
      }
    }

    for (long cycle = 0; cycle < cycles; ++cycle) {
      uint32_t scan_in = 0;
      for (const Chain& chain : chains) {
        scan_in |= static_cast<uint32_t>(streams[chain.index][cycle]) << chain.index;
      }
      top->scan_in = scan_in;
      top->eval();
      for (char edge : {'R', 'F'}) {
        clock_edge(top.get(), edge == 'R');
        for (Chain& chain : chains) {
          shift_tags(chain, edge, cycle);
          observe(chain, edge, (top->scan_out >> chain.index) & 1);
        }
      }
    }

    if (step > 0) {
      for (Chain& chain : chains) {
        if (std::count(chain.captured.begin(), chain.captured.end(), -1)) {
          std::fprintf(stderr, "capture_harness: chain %d was not unloaded in full after pattern %ld\n",
                       chain.index, step - 1);
          return 1;
        }
        results[step - 1].push_back(chain.captured);
      }
    }
    if (step == steps) {
      break;
    }

    // One capture clock with scan_en low
    for (Chain& chain : chains) {
      std::fill(chain.captured.begin(), chain.captured.end(), -1);
    }
    top->scan_en = 0;
    top->eval();
    for (char edge : {'R', 'F'}) {
      clock_edge(top.get(), edge == 'R');
      for (Chain& chain : chains) {
        capture_tags(chain, edge);
        observe(chain, edge, (top->scan_out >> chain.index) & 1);
      }
    }
    top->scan_en = 1;
    top->eval();
  }
  top->final();

  // ------------------------------------------------------------------
  // Results
  // ------------------------------------------------------------------

  // A passes where every flop behind the gate kept its load. B passes
  // where at least one of them took new data and every predicted
  // value was met.
  int failed = 0;
  for (size_t n = 0; n < cases.size(); ++n) {
    const Case& item = cases[n];
    long held = 0, changed[2] = {0, 0}, would_change = 0, predicted = 0, off = 0, count = 0;
    for (int side = 0; side < 2; ++side) {
      for (const Chain& chain : chains) {
        const std::string& load = item.load[side][chain.index];
        const std::string& expect = item.expect[side][chain.index];
        const std::vector<int>& got = results[2 * n + side][chain.index];
        for (long k = 0; k < chain.length(); ++k) {
          if (expect[k] == '-') {
            continue;
          }
          int loaded = load[k] - '0';
          bool change = got[k] != loaded;
          bool known = expect[k] != 'x';
          changed[side] += change;
          if (side == 0) {
            count++;
            held += !change;
            would_change += known && expect[k] != load[k];
          } else {
            predicted += known && expect[k] != load[k];
            off += known && got[k] != expect[k] - '0';
          }
        }
      }
    }
    bool good_low = changed[0] == 0 && would_change > 0 && count == item.behind;
    bool good_high = changed[1] > 0 && off == 0;
    failed += !(good_low && good_high);
    std::printf("gate %s  %ld scan flops behind, enable set by chain %d position %ld\n", item.gate.c_str(),
                count, item.enable_chain, item.enable_position);
    std::printf("  A  enable low   %5ld held  %5ld changed  (%ld would change under a running clock)  %s\n", held,
                changed[0], would_change, good_low ? "ok" : "FAIL");
    std::printf("  B  enable high  %5ld changed of %ld predicted  %5ld off the prediction  %s\n", changed[1],
                predicted, off, good_high ? "ok" : "FAIL");
  }
  std::printf("CAPTURE %s: %zu gates, %ld captures, %ld shift phases of %ld cycles\n", failed ? "FAIL" : "PASS",
              cases.size(), steps, steps + 1, cycles);
  return failed ? 1 : 0;
}
