#include <atomic>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <memory>
#include <thread>
#include <vector>

#include "Vssm_z_equiv.h"
#include "verilated.h"

namespace {

constexpr int SCALE_BITS = 13;
constexpr uint32_t INPUTS = 1u << 27;
constexpr uint32_t LATENCY = 1;           // z follows one edge after P10 takes the operands
constexpr uint64_t REPORTED = 10;

std::atomic<uint64_t> compared{0};
std::atomic<uint64_t> mismatches{0};
std::atomic<bool> stop{false};
bool stop_on_mismatch = false;

void clock(Vssm_z_equiv& unit) {
  unit.clk = 0;
  unit.eval();
  unit.clk = 1;
  unit.eval();
}

// z from the exact product, rounded and saturated
uint32_t expected_z(int rc, int scale) {
  int64_t rounded = (static_cast<int64_t>(rc) * scale + 512) >> 10;
  if (rounded > 511) {
    rounded = 511;
  } else if (rounded < -512) {
    rounded = -512;
  }
  return static_cast<uint32_t>(rounded) & 0x3ff;
}

// The inputs from first up to last, then LATENCY cycles of flushing. The
// release unit is held to the arithmetic as well, so that a slip between an
// input and its z cannot go unseen.
void check_range(uint32_t first, uint32_t last) {
  auto context = std::make_unique<VerilatedContext>();
  auto unit = std::make_unique<Vssm_z_equiv>(context.get());
  uint32_t history[LATENCY + 1] = {};
  uint64_t count = 0;

  for (uint32_t cycle = first; cycle < last + LATENCY; cycle++) {
    uint32_t input = cycle < last ? cycle : last - 1;
    unit->rc = input >> SCALE_BITS;
    unit->scale = input & ((1u << SCALE_BITS) - 1);
    clock(*unit);
    history[cycle % (LATENCY + 1)] = input;

    if (cycle < first + LATENCY) {
      continue;
    }
    uint32_t checked = history[(cycle - LATENCY) % (LATENCY + 1)];
    int rc = static_cast<int>(checked >> SCALE_BITS);
    int scale = static_cast<int>(checked & ((1u << SCALE_BITS) - 1));
    rc = rc >= 8192 ? rc - 16384 : rc;
    scale = scale >= 4096 ? scale - 8192 : scale;
    uint32_t expected = expected_z(rc, scale);
    count++;
    if (unit->z_release != unit->z_booth || unit->z_release != expected) {
      if (mismatches++ < REPORTED) {
        std::printf("mismatch: rc %d scale %d, release z 0x%03x, booth z 0x%03x, expected 0x%03x\n",
                    rc, scale, unit->z_release, unit->z_booth, expected);
      }
      if (stop_on_mismatch) {
        stop = true;
      }
    }
    if ((cycle & 0xfff) == 0 && stop) {
      break;
    }
  }

  compared += count;
  unit->final();
}

}  // namespace

int main(int argc, char** argv) {
  // Arguments: thread count, and "stop" to end at the first mismatch
  int threads = argc > 1 ? std::atoi(argv[1]) : 4;
  stop_on_mismatch = argc > 2 && std::strcmp(argv[2], "stop") == 0;
  if (threads < 1 || threads > 4) {
    std::printf("z-equiv: thread count %d out of 1 to 4\n", threads);
    return 2;
  }

  std::vector<std::thread> workers;
  uint32_t share = INPUTS / threads;
  for (int thread = 0; thread < threads; thread++) {
    uint32_t first = thread * share;
    uint32_t last = thread == threads - 1 ? INPUTS : first + share;
    workers.emplace_back(check_range, first, last);
  }
  for (auto& worker : workers) {
    worker.join();
  }

  std::printf("z-equiv: %llu of %u inputs compared, %llu mismatches\n",
              static_cast<unsigned long long>(compared.load()), INPUTS,
              static_cast<unsigned long long>(mismatches.load()));
  return compared == INPUTS && mismatches == 0 ? 0 : 1;
}
