#include <stdint.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

enum { PAIR_W = 17, TREE_W = 19, TREE_ROWS = 8, PAIRS = 4 };

#define PAIR_MASK ((1u << PAIR_W) - 1)
#define TREE_MASK ((1u << TREE_W) - 1)

typedef struct {
  uint32_t sum;
  uint32_t carry;
} rows_t;

static rows_t compress(uint32_t a, uint32_t b, uint32_t c, uint32_t mask)
{
  rows_t out;
  out.sum = a ^ b ^ c;
  out.carry = (((a & b) | (a & c) | (b & c)) << 1) & mask;
  return out;
}

// digit rows of one product, bit for bit as the lane builds them
static void product_rows(unsigned reference, unsigned current, uint32_t rows[4], unsigned *last_negative)
{
  unsigned negative[4];
  for (int digit = 0; digit < 4; digit++) {
    unsigned high = (reference >> (2 * digit + 1)) & 1;
    unsigned middle = (reference >> (2 * digit)) & 1;
    unsigned low = digit == 0 ? 0 : (reference >> (2 * digit - 1)) & 1;
    unsigned sign = (current >> 7) & 1;
    uint32_t multiple;
    if (middle ^ low) {
      multiple = current | (sign ? 0x300u : 0);
    } else if ((high && !middle && !low) || (!high && middle && low)) {
      multiple = (current << 1) | (sign << 9);
    } else {
      multiple = 0;
    }
    multiple ^= high ? 0x3ffu : 0;
    multiple ^= 0x200u;
    negative[digit] = high;
    rows[digit] = (multiple << (2 * digit)) & PAIR_MASK;
    if (digit > 0) {
      rows[digit] = (rows[digit] & ~(1u << (2 * digit - 2))) | (negative[digit - 1] << (2 * digit - 2));
    }
  }
  *last_negative = negative[3];
}

// the pair stage: nine rows to a sum and a carry row, with the carry stored from bit 3
static void pair_stage(const uint32_t rows0[4], unsigned negative0, const uint32_t rows1[4], unsigned negative1,
                       uint32_t *sum, uint32_t *carry_row, uint32_t *carry_low)
{
  uint32_t rows[9];
  memcpy(rows, rows0, 4 * sizeof(uint32_t));
  memcpy(rows + 4, rows1, 4 * sizeof(uint32_t));
  rows[8] = (((negative0 & negative1) << 1) | (negative0 ^ negative1)) << 6;
  rows_t level1_0 = compress(rows[0], rows[1], rows[2], PAIR_MASK);
  rows_t level1_1 = compress(rows[3], rows[4], rows[5], PAIR_MASK);
  rows_t level1_2 = compress(rows[6], rows[7], rows[8], PAIR_MASK);
  rows_t level2_a = compress(level1_0.sum, level1_0.carry, level1_1.sum, PAIR_MASK);
  rows_t level2_b = compress(level1_1.carry, level1_2.sum, level1_2.carry, PAIR_MASK);
  rows_t level3 = compress(level2_a.sum, level2_a.carry, level2_b.sum, PAIR_MASK);
  rows_t level4 = compress(level3.sum, level3.carry, level2_b.carry, PAIR_MASK);
  *sum = level4.sum;
  *carry_row = (level4.carry >> 3) << 3;
  *carry_low = level4.carry & 7;
}

// the tree stage on eight rows; returns its sum row
static uint32_t tree_stage(const uint32_t rows[TREE_ROWS])
{
  rows_t level1_0 = compress(rows[0], rows[1], rows[2], TREE_MASK);
  rows_t level1_1 = compress(rows[3], rows[4], rows[5], TREE_MASK);
  rows_t level2_0 = compress(level1_0.sum, level1_0.carry, level1_1.sum, TREE_MASK);
  rows_t level2_1 = compress(level1_1.carry, rows[6], rows[7], TREE_MASK);
  rows_t level3 = compress(level2_0.sum, level2_0.carry, level2_1.sum, TREE_MASK);
  rows_t level4 = compress(level3.sum, level3.carry, level2_1.carry, TREE_MASK);
  return level4.sum;
}

// input bits that one bit of a signal depends on, as one mask of bit places per tree row
typedef struct {
  uint32_t rows[TREE_ROWS];
} cone_t;

typedef struct {
  cone_t sum[TREE_W];
  cone_t carry[TREE_W];
} cone_rows_t;

static cone_t cone_union(cone_t a, cone_t b, cone_t c)
{
  cone_t out;
  for (int row = 0; row < TREE_ROWS; row++) {
    out.rows[row] = a.rows[row] | b.rows[row] | c.rows[row];
  }
  return out;
}

static void cone_compress(const cone_t *a, const cone_t *b, const cone_t *c, cone_rows_t *out)
{
  memset(out, 0, sizeof(*out));
  for (int bit = 0; bit < TREE_W; bit++) {
    out->sum[bit] = cone_union(a[bit], b[bit], c[bit]);
    if (bit > 0) {
      out->carry[bit] = cone_union(a[bit - 1], b[bit - 1], c[bit - 1]);
    }
  }
}

// lowest bit place of any tree row that the tree's sum bit depends on
static int tree_cone_low(int target)
{
  static cone_t rows[TREE_ROWS][TREE_W];
  static cone_rows_t level1_0, level1_1, level2_0, level2_1, level3, level4;
  memset(rows, 0, sizeof(rows));
  for (int row = 0; row < TREE_ROWS; row++) {
    for (int bit = 0; bit < TREE_W; bit++) {
      rows[row][bit].rows[row] = 1u << bit;
    }
  }
  cone_compress(rows[0], rows[1], rows[2], &level1_0);
  cone_compress(rows[3], rows[4], rows[5], &level1_1);
  cone_compress(level1_0.sum, level1_0.carry, level1_1.sum, &level2_0);
  cone_compress(level1_1.carry, rows[6], rows[7], &level2_1);
  cone_compress(level2_0.sum, level2_0.carry, level2_1.sum, &level3);
  cone_compress(level3.sum, level3.carry, level2_1.carry, &level4);
  int low = TREE_W;
  for (int row = 0; row < TREE_ROWS; row++) {
    for (int bit = 0; bit < TREE_W; bit++) {
      if ((level4.sum[target].rows[row] >> bit) & 1) {
        low = bit < low ? bit : low;
      }
    }
  }
  return low;
}

static int byte_value(unsigned byte)
{
  return byte >= 128 ? (int)byte - 256 : (int)byte;
}

int main(int argc, char **argv)
{
  if (argc != 2) {
    fprintf(stderr, "usage: %s BIT\n", argv[0]);
    return 2;
  }
  char *end;
  long target = strtol(argv[1], &end, 10);
  if (*end != '\0' || target < 0 || target >= TREE_W) {
    fprintf(stderr, "tree bit: no bit %s in a %d-bit sum row\n", argv[1], TREE_W);
    return 2;
  }

  // the tree's sum bit depends only on the rows' bits from low up, and the pair rows are zero above bit 16
  int low = tree_cone_low((int)target);
  int width = PAIR_W - low;
  if (width < 1 || 2 * width > 16) {
    fprintf(stderr, "tree bit: a cone from bit %d is too wide to enumerate\n", low);
    return 2;
  }
  printf("tree bit: sum bit %ld depends on the rows' bits %d and up\n", target, low);

  static uint32_t table_rows[65536][4];
  static unsigned table_negative[65536];
  for (unsigned operands = 0; operands < 65536; operands++) {
    product_rows(operands >> 8, operands & 0xff, table_rows[operands], &table_negative[operands]);
  }

  // every pair of products: the pair rows must add up to the two products plus their excess, and
  // the top bits of the two stored rows are collected with the lowest operands that give each
  enum { SIGNATURES = 1 << 16 };
  static uint8_t seen[SIGNATURES];
  static uint32_t example[SIGNATURES];
  long long wrong = 0;
  #pragma omp parallel
  {
    uint8_t *seen_local = calloc(SIGNATURES, 1);
    uint32_t *example_local = calloc(SIGNATURES, sizeof(uint32_t));
    long long wrong_local = 0;
    #pragma omp for schedule(dynamic, 64)
    for (unsigned first = 0; first < 65536; first++) {
      int product0 = byte_value(first >> 8) * byte_value(first & 0xff);
      for (unsigned second = 0; second < 65536; second++) {
        uint32_t sum, carry_row, carry_low;
        pair_stage(table_rows[first], table_negative[first], table_rows[second], table_negative[second],
                   &sum, &carry_row, &carry_low);
        int product1 = byte_value(second >> 8) * byte_value(second & 0xff);
        if (carry_low != 0 || (long)sum + carry_row != product0 + product1 + 2L * 512 * 85) {
          wrong_local++;
        }
        unsigned signature = ((sum >> low) << width) | (carry_row >> low);
        uint32_t operands = (first << 16) | second;
        if (!seen_local[signature] || operands < example_local[signature]) {
          seen_local[signature] = 1;
          example_local[signature] = operands;
        }
      }
    }
    #pragma omp critical
    {
      for (unsigned signature = 0; signature < SIGNATURES; signature++) {
        if (seen_local[signature] && (!seen[signature] || example_local[signature] < example[signature])) {
          seen[signature] = 1;
          example[signature] = example_local[signature];
        }
      }
      wrong += wrong_local;
    }
    free(seen_local);
    free(example_local);
  }
  if (wrong != 0) {
    printf("tree bit: FAIL, %lld of 2^32 operand sets give pair rows that do not add up to the products\n", wrong);
    return 1;
  }
  unsigned signatures[SIGNATURES];
  int count = 0;
  for (unsigned signature = 0; signature < SIGNATURES; signature++) {
    if (seen[signature]) {
      signatures[count++] = signature;
    }
  }
  printf("tree bit: 2^32 operand sets of a pair add up exactly, with %d patterns of the stored rows' bits %d to %d\n",
         count, low, PAIR_W - 1);

  // the four pairs take disjoint operands, so every choice of one pattern per pair is reachable
  long long groups = 0;
  long long ones = 0;
  int witness[PAIRS] = {0, 0, 0, 0};
  for (int a = 0; a < count; a++) {
    for (int b = 0; b < count; b++) {
      for (int c = 0; c < count; c++) {
        for (int d = 0; d < count; d++) {
          int choice[PAIRS] = {a, b, c, d};
          uint32_t rows[TREE_ROWS];
          for (int pair = 0; pair < PAIRS; pair++) {
            unsigned signature = signatures[choice[pair]];
            rows[2 * pair] = (signature >> width) << low;
            rows[2 * pair + 1] = (signature & ((1u << width) - 1)) << low;
          }
          groups++;
          if ((tree_stage(rows) >> target) & 1) {
            if (ones == 0) {
              memcpy(witness, choice, sizeof(witness));
            }
            ones++;
          }
        }
      }
    }
  }

  // a witness, checked again on the full rows of its operands
  if (ones > 0) {
    uint32_t full[TREE_ROWS];
    printf("tree bit: FAIL, sum bit %ld is one in %lld of %lld reachable patterns of a group, for example channels 0 to 7 "
           "(reference, current):", target, ones, groups);
    for (int pair = 0; pair < PAIRS; pair++) {
      uint32_t operands = example[signatures[witness[pair]]];
      uint32_t carry_low;
      pair_stage(table_rows[operands >> 16], table_negative[operands >> 16], table_rows[operands & 0xffff],
                 table_negative[operands & 0xffff], &full[2 * pair], &full[2 * pair + 1], &carry_low);
      printf(" (%d, %d) (%d, %d)", byte_value(operands >> 24), byte_value((operands >> 16) & 0xff),
             byte_value((operands >> 8) & 0xff), byte_value(operands & 0xff));
    }
    printf(", whose full rows give %u\n", (tree_stage(full) >> target) & 1);
    return 1;
  }
  printf("tree bit: PASS, sum bit %ld is zero in all %lld reachable patterns of a group\n", target, groups);
  return 0;
}
