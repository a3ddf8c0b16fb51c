// Sweep of rpu_warp_recip over every W of 2^30 +- 2^28 against the specification
//
// One W enters each cycle, is registered with its seed as in the mapper, and its y1
// leaves five edges later. The seed table comes on
// standard input, 128 numbers from the model, and the reference y1 is the formula of
// the specification in wide integers. The sweep ends at the first mismatch.

#include "Vwarp_recip_sweep.h"

#include <cstdint>
#include <cstdio>

typedef __int128 wide;

static wide rne(wide value, int shift)
{
  wide quotient = value >> shift;
  wide remainder = value - (quotient << shift);
  wide half = (wide)1 << (shift - 1);
  if (remainder > half || (remainder == half && (quotient & 1))) {
    quotient++;
  }
  return quotient;
}

int main()
{
  int64_t seed[128];
  for (int i = 0; i < 128; i++) {
    long long entry;
    if (std::scanf("%lld", &entry) != 1) {
      std::printf("FAIL the seed table has %d entries\n", i);
      return 1;
    }
    seed[i] = entry;
  }

  const int64_t first = 3 * (1ll << 28);
  const int64_t last = 5 * (1ll << 28) - 1;
  const int latency = 5;
  Vwarp_recip_sweep recip;
  int64_t pending[latency + 1] = {};
  int64_t checked = 0;

  recip.clk = 0;
  recip.w_next = 0;
  recip.eval();
  for (int64_t w = first; w <= last + latency; w++) {
    recip.w_next = (uint32_t)((w - (1ll << 30)) & ((1 << 29) - 1));
    recip.clk = 0;
    recip.eval();
    recip.clk = 1;
    recip.eval();
    if (w <= last) {
      int64_t y0 = seed[(w - first) >> 22];
      wide dd = rne(((wide)1 << 54) - (wide)w * y0, 30);
      pending[w % (latency + 1)] = (int64_t)rne((wide)y0 * dd, 23);
    }
    int64_t w_out = w - latency + 1;
    if (w_out >= first && w_out <= last) {
      int64_t want = pending[w_out % (latency + 1)];
      if ((int64_t)recip.y1 != want) {
        std::printf("FAIL W %lld: y1 %lld, expected %lld\n", (long long)w_out, (long long)recip.y1,
                    (long long)want);
        return 1;
      }
      checked++;
    }
  }
  if (checked != last - first + 1) {
    std::printf("FAIL %lld values checked\n", (long long)checked);
    return 1;
  }
  std::printf("warp reciprocal sweep: %lld values of W, PASS\n", (long long)checked);
  return 0;
}
