// ============================================================================
//  ess_pkg.sv              Formats and window length constants of the shaper
// ============================================================================

package ess_pkg;

  // --------------------------------------------------------------------------
  //  Fixed formats
  // --------------------------------------------------------------------------
  localparam int WINDOWS                = 8;
  localparam int CLASSES                = 8;
  localparam int CLASS_BITS             = 3;
  localparam int WORD_BITS              = 32;
  localparam int LABEL_BITS             = 2;
  localparam int LABELS_PER_WORD        = 16;
  localparam int THRESHOLD_BITS         = 31;
  localparam int SLOT_BITS              = 32;
  localparam int THRESHOLD_MACROS       = 4;
  localparam int THRESHOLD_WORD_BITS    = 256;
  localparam int THRESHOLD_ADDRESS_BITS = 7;
  localparam int TABLE_DATA_BITS        = 64;
  localparam int STAGE_ADDRESS_BITS     = 6;
  localparam int STAGE_FIELD_BITS       = 21;
  localparam int STAGE_WORD_BITS        = 63;
  localparam int MANTISSA_BITS          = 16;
  localparam int EXPONENT_BITS          = 4;
  localparam int COUNT_BITS             = 31;
  localparam int SLACK_BITS             = 6;
  localparam int SKID_DEPTH             = 3;
  localparam int ERROR_COUNT_BITS       = 16;
  localparam int COUNTERS               = 20;
  localparam int THRESHOLD_COUNTER_BASE = 16;
  localparam int TABLE_SELECT_BITS      = 5;
  localparam int COUNTER_SELECT_BITS    = 5;

  // --------------------------------------------------------------------------
  //  Tables by window length, rows for N = 12, 14, 16
  // --------------------------------------------------------------------------
  localparam int ENERGY_LOW  [3]    = '{12, 13, 16};
  localparam int SLACK_START [3]    = '{28, 39, 29};

  localparam int CLASS_WIDTH [3][8] = '{
    '{ 15,  16,  16,  17,  17,  17,  18,  18},
    '{ 18,  18,  19,  19,  20,  20,  21,  21},
    '{ 22,  22,  23,  23,  23,  24,  24,  25}
  };

  localparam int FIELD_BASE  [3][8] = '{
    '{126, 107,  89,  69,  50,  30,  10,   0},
    '{152, 130, 107,  84,  61,  38,  15,   0},
    '{178, 153, 128, 102,  76,  49,  23,   0}
  };

  // The ninth column stands for the start of the next block.
  localparam int SLACK_MIN   [3][9] = '{
    '{ 28,  21,  14,   7,   0,   0,   0,   0,   0},
    '{ 39,  32,  25,  18,  11,   4,   0,   0,   0},
    '{ 29,  22,  15,   8,   1,   0,   0,   0,   0}
  };

  localparam int SLACK_MAX   [3][9] = '{
    '{ 28,  28,  28,  28,  28,  21,  14,   7,   0},
    '{ 39,  39,  39,  35,  28,  21,  14,   7,   0},
    '{ 29,  29,  29,  29,  28,  21,  14,   7,   0}
  };

  localparam int TABLE_OFFSET[3][9] = '{
    '{  0,   1,   9,  24,  46,  75,  97, 112,   0},
    '{  0,   1,   9,  24,  42,  60,  78,  93,   0},
    '{  0,   1,   9,  24,  46,  74,  96, 111,   0}
  };

  // Only 12, 14 and 16 are supported.
  function automatic int variant(int n);
    return (n == 12) ? 0 : (n == 14) ? 1 : 2;
  endfunction

  function automatic int energy_low(int n);
    return ENERGY_LOW[variant(n)];
  endfunction

  function automatic int slack_start(int n);
    return SLACK_START[variant(n)];
  endfunction

  function automatic int class_width(int n, int c);
    return CLASS_WIDTH[variant(n)][c];
  endfunction

  function automatic int field_base(int n, int k);
    return FIELD_BASE[variant(n)][k];
  endfunction

  function automatic int slack_min(int n, int k);
    return SLACK_MIN[variant(n)][k];
  endfunction

  function automatic int slack_max(int n, int k);
    return SLACK_MAX[variant(n)][k];
  endfunction

  function automatic int table_offset(int n, int k);
    return TABLE_OFFSET[variant(n)][k];
  endfunction

  // --------------------------------------------------------------------------
  //  Derived sizes
  // --------------------------------------------------------------------------
  function automatic int ceil_log2(int value);
    int bits;
    bits = 0;
    while ((1 << bits) < value) begin
      bits++;
    end
    return bits;
  endfunction

  function automatic int block_bits(int n);
    return 13 * n;
  endfunction

  function automatic int index_bits(int n);
    return class_width(n, CLASSES - 1);
  endfunction

  function automatic int energy_bits(int n);
    return ceil_log2(energy_low(n) + CLASSES);
  endfunction

  function automatic int words_per_block(int n);
    return n * WINDOWS / LABELS_PER_WORD;
  endfunction

  // Windows between the allocator and the skid buffer, plus its entries
  function automatic int outstanding_bits(int n);
    return ceil_log2(((WINDOWS + 1 + 3 * n) * n + LABELS_PER_WORD - 1) / LABELS_PER_WORD
                     + SKID_DEPTH + 1);
  endfunction

  // Labels left over in the formatter before window k
  function automatic int pending_labels(int n, int k);
    return (n * k) % LABELS_PER_WORD;
  endfunction

  function automatic int amplitude_cost(int label);
    return (label == 0) ? 0 : (label == 1) ? 1 : (label == 2) ? 3 : 6;
  endfunction

endpackage
