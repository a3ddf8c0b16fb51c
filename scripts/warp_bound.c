// Exhaustive check of the warp lane's narrowed reciprocal and projection widths
//
// For every W of 2^30 +- 2^28 we run the reciprocal twice: once as the specification
// writes it, in wide integers, and once as the RTL does, with every register held to its
// width. The RTL form must give the same y1 for every W. The projection bound follows
// from the largest |X'| that 24-bit homography entries can give and the largest y1.
// A width can be set one bit smaller on the command line (for example "d=15"); the
// check must then fail.
//
// The model's seed table comes on standard input, 128 numbers:
// python3 -c 'from model.fixed import WARP_SEED; print(*WARP_SEED)' | ./warp_bound [name=bits]

#include <stdint.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

typedef __int128 wide;

// register widths of rpu_warp_recip and rpu_warp_project
static int d_bits = 16;          // dd - 2^23
static int yd_bits = 39;         // y0 (dd - 2^23), kept as bits 38:22 and a sticky bit
static int offset_bits = 16;     // rne(y0 (dd - 2^23), 23)
static int narrow_bits = 27;     // X' and Y'
static int coordinate_bits = 20; // xs and ys

static int64_t seed[128];
static int failures;

static int64_t wrap(wide value, int bits)
{
  uint64_t mask = bits >= 64 ? ~0ull : (1ull << bits) - 1;
  uint64_t low = (uint64_t)value & mask;
  if (bits < 64 && (low >> (bits - 1)) & 1) {
    low |= ~mask;
  }
  return (int64_t)low;
}

static int fits(wide value, int bits)
{
  return wrap(value, bits) == value;
}

static wide floor_shift(wide value, int shift)
{
  return value >> shift;
}

static wide rne(wide value, int shift)
{
  wide quotient = floor_shift(value, shift);
  wide remainder = value - (quotient << shift);
  wide half = (wide)1 << (shift - 1);
  if (remainder > half || (remainder == half && (quotient & 1))) {
    quotient++;
  }
  return quotient;
}

static void fail(const char *what, int64_t w, int64_t got, int64_t want)
{
  if (failures < 10) {
    printf("FAIL %s of %lld: %lld, expected %lld\n", what, (long long)w, (long long)got,
           (long long)want);
  }
  failures++;
}

// the specification's reciprocal
static int64_t reference_recip(int64_t w, int64_t *dd_delta, wide *yd)
{
  int64_t y0 = seed[(w - 3 * (1ll << 28)) >> 22];
  wide dd = rne(((wide)1 << 54) - (wide)w * y0, 30);
  *dd_delta = (int64_t)(dd - (1 << 23));
  *yd = (wide)y0 * *dd_delta;
  return (int64_t)rne((wide)y0 * dd, 23);
}

// rpu_warp_recip: the bits each register keeps and the sums the next stage forms
static int64_t rtl_recip(int64_t w)
{
  int64_t offset = wrap(w - (1ll << 30), 29);
  int64_t y0 = seed[((offset >> 22) + 64) & 127];

  // stage 2: (W - 2^30) y0 as two halves, of which only bits 45:0 reach dd
  int64_t wy_high = wrap((wide)offset * (y0 >> 12), 34);
  wide wy_low_full = (wide)offset * (y0 & 4095);
  int64_t wy_low = wrap(floor_shift(wy_low_full, 12), 29);
  int low_nonzero = (wy_low_full & 4095) != 0;

  // stage 3: V = 2^30 (2^23 - y0) - (W - 2^30) y0, rounded at bit 30 with ties to even
  int64_t sum_high = wrap((wide)wy_high + wy_low, 34);
  int64_t v_high = wrap((((-y0) & 65535) << 18) - sum_high - low_nonzero, 34);
  int tie_up = low_nonzero | (int)((v_high >> 18) & 1);
  int64_t dd_delta = wrap(floor_shift(wrap(v_high + (1 << 17) - 1 + tie_up, 34), 18), d_bits);

  // stage 4: y0 (dd - 2^23), of which bits above 21 and a sticky bit are kept
  wide yd = (wide)y0 * dd_delta;
  int64_t yd_high = wrap(floor_shift(wrap(yd, yd_bits), 22), yd_bits - 22);
  int yd_sticky = (yd & ((1 << 22) - 1)) != 0;

  // stage 5: y1 = rne(y0 2^23 + y0 (dd - 2^23), 23)
  int parity = (int)(((yd_high >> 1) ^ y0) & 1);
  int64_t rounded = wrap(yd_high + (yd_sticky | parity), yd_bits - 22);
  int64_t offset_y1 = wrap(floor_shift(rounded, 1), offset_bits);
  return (y0 + offset_y1) & ((1 << 24) - 1);
}

// rpu_warp_project: the product split on y1, the high half modulo 2^38 and the low
// half's bits 11:0 as a zero flag
static int64_t rtl_project(int64_t narrow, int64_t y1)
{
  int64_t x = wrap(narrow, narrow_bits);
  int sum_bits = coordinate_bits + 18;
  int64_t high = wrap((wide)x * (y1 >> 12), sum_bits);
  wide low = (wide)x * (y1 & 4095);
  int low_zero = (low & 4095) == 0;
  int64_t sum = wrap((wide)high + wrap(floor_shift(low, 12), 27), sum_bits);
  int tie = low_zero && (sum & ((1 << 18) - 1)) == (1 << 17);
  int64_t rounded = wrap(floor_shift(wrap(sum + (1 << 17), sum_bits), 18), coordinate_bits);
  return tie ? rounded & ~1ll : rounded;
}

int main(int argc, char **argv)
{
  for (int a = 1; a < argc; a++) {
    int bits;
    char name[32];
    if (sscanf(argv[a], "%31[a-z_]=%d", name, &bits) != 2 || bits < 2 || bits > 62) {
      fprintf(stderr, "unreadable width %s\n", argv[a]);
      return 2;
    }
    if (!strcmp(name, "d")) d_bits = bits;
    else if (!strcmp(name, "yd")) yd_bits = bits;
    else if (!strcmp(name, "offset")) offset_bits = bits;
    else if (!strcmp(name, "narrow")) narrow_bits = bits;
    else if (!strcmp(name, "coordinate")) coordinate_bits = bits;
    else {
      fprintf(stderr, "no width named %s\n", name);
      return 2;
    }
  }

  // Tw[i] = rne(2^53 / (3 2^28 + (i + 1/2) 2^22)), as 2^54 over twice the divisor
  for (int i = 0; i < 128; i++) {
    wide divisor = 6 * ((wide)1 << 28) + (wide)(2 * i + 1) * (1 << 22);
    wide quotient = ((wide)1 << 54) / divisor;
    wide remainder = ((wide)1 << 54) - quotient * divisor;
    if (2 * remainder > divisor || (2 * remainder == divisor && (quotient & 1))) {
      quotient++;
    }
    seed[i] = (int64_t)quotient;
  }

  // The model's table, which the RTL's seed module is generated from, must agree.
  for (int i = 0; i < 128; i++) {
    long long entry;
    if (scanf("%lld", &entry) != 1) {
      printf("FAIL the model's seed table has %d entries\n", i);
      return 1;
    }
    if (entry != seed[i]) {
      printf("FAIL seed %d: model %lld, specification %lld\n", i, entry, (long long)seed[i]);
      return 1;
    }
  }

  int64_t d_low = 0, d_high = 0, y1_low = INT64_MAX, y1_high = 0;
  wide yd_low = 0, yd_high = 0;
  int64_t checked = 0;
  for (int64_t w = 3 * (1ll << 28); w < 5 * (1ll << 28); w++) {
    int64_t dd_delta;
    wide yd;
    int64_t want = reference_recip(w, &dd_delta, &yd);
    int64_t got = rtl_recip(w);
    if (got != want) {
      fail("y1", w, got, want);
    }
    if (dd_delta < d_low) d_low = dd_delta;
    if (dd_delta > d_high) d_high = dd_delta;
    if (yd < yd_low) yd_low = yd;
    if (yd > yd_high) yd_high = yd;
    if (want < y1_low) y1_low = want;
    if (want > y1_high) y1_high = want;
    checked++;
  }
  printf("W checked: %lld\n", (long long)checked);
  printf("dd - 2^23: %lld to %lld\n", (long long)d_low, (long long)d_high);
  printf("y0 (dd - 2^23): %lld to %lld\n", (long long)yd_low, (long long)yd_high);
  printf("y1: %lld to %lld\n", (long long)y1_low, (long long)y1_high);
  if (!fits(d_low, d_bits) || !fits(d_high, d_bits)) {
    printf("FAIL dd - 2^23 does not fit %d bits\n", d_bits);
    failures++;
  }
  if (!fits(yd_low, yd_bits) || !fits(yd_high, yd_bits)) {
    printf("FAIL y0 (dd - 2^23) does not fit %d bits\n", yd_bits);
    failures++;
  }
  if (y1_high >> 24) {
    printf("FAIL y1 does not fit 24 bits\n");
    failures++;
  }

  // X = (h2 << 10) + h0 c' + h1 r is linear in the entries, so its extremes lie at the
  // corners: c' from -4 (right neighbour) to 11 (left neighbour), r from 0 to 7.
  wide x_low = 0, x_high = 0;
  const int64_t entry_low = -(1 << 23), entry_high = (1 << 23) - 1;
  for (int corner = 0; corner < 8; corner++) {
    for (int column = -4; column <= 11; column += 15) {
      int64_t h2 = corner & 1 ? entry_high : entry_low;
      int64_t h0 = corner & 2 ? entry_high : entry_low;
      int64_t h1 = corner & 4 ? entry_high : entry_low;
      wide x = ((wide)h2 << 10) + (wide)h0 * column + (wide)h1 * 7;
      wide x_row0 = ((wide)h2 << 10) + (wide)h0 * column;
      if (x < x_low) x_low = x;
      if (x > x_high) x_high = x;
      if (x_row0 < x_low) x_low = x_row0;
      if (x_row0 > x_high) x_high = x_row0;
    }
  }
  wide narrow_low = rne(x_low, 8), narrow_high = rne(x_high, 8);
  printf("X': %lld to %lld\n", (long long)narrow_low, (long long)narrow_high);
  if (!fits(narrow_low, narrow_bits) || !fits(narrow_high, narrow_bits)) {
    printf("FAIL X' does not fit %d bits\n", narrow_bits);
    failures++;
  }

  // xs = rne(X' y1, 30) is monotonic in X' for a positive y1.
  wide xs_low = rne(narrow_low * y1_high, 30), xs_high = rne(narrow_high * y1_high, 30);
  printf("xs: %lld to %lld\n", (long long)xs_low, (long long)xs_high);
  if (!fits(xs_low, coordinate_bits) || !fits(xs_high, coordinate_bits)) {
    printf("FAIL xs does not fit %d bits\n", coordinate_bits);
    failures++;
  }

  // rpu_warp_project against rne(X' y1, 30), for every y1 that the reciprocal gives,
  // with the extreme X' of both signs and two more that walk through the low bits
  int64_t projected = 0;
  for (int64_t y1 = y1_low; y1 <= y1_high; y1++) {
    int64_t narrows[4] = {(int64_t)narrow_low, (int64_t)narrow_high,
                          (int64_t)((y1 * 40503) % narrow_high),
                          -(int64_t)((y1 * 2654435761ll) % -narrow_low)};
    for (int k = 0; k < 4; k++) {
      int64_t got = rtl_project(narrows[k], y1);
      int64_t want = (int64_t)rne((wide)narrows[k] * y1, 30);
      if (got != want) {
        fail("xs", narrows[k], got, want);
      }
      projected++;
    }
  }
  printf("projections checked: %lld\n", (long long)projected);

  if (failures) {
    printf("warp bound: FAIL, %d failures\n", failures);
    return 1;
  }
  printf("warp bound: PASS\n");
  return 0;
}
