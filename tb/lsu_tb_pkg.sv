// LSU testbench definitions

`timescale 1ns/1ps

package lsu_tb_pkg;

  // Directory ways of the build, 8 unless set with +define+LSU_DIR_WAYS
`ifdef LSU_DIR_WAYS
  localparam int DIR_WAYS = `LSU_DIR_WAYS;
`else
  localparam int DIR_WAYS = 8;
`endif

  // Replay causes
  localparam int CAUSE_NONE           = 0;
  localparam int CAUSE_NOT_READY      = 1;
  localparam int CAUSE_OPERAND_PARITY = 2;
  localparam int CAUSE_RESIDUE        = 3;
  localparam int CAUSE_FILL_COLLISION = 4;
  localparam int CAUSE_TLB_ECC_DOUBLE = 5;
  localparam int CAUSE_TLB_ECC_SINGLE = 6;
  localparam int CAUSE_TLB_MULTI      = 7;
  localparam int CAUSE_TLB_MISS       = 8;
  localparam int CAUSE_STATE_PARITY   = 9;
  localparam int CAUSE_DIR_ECC_DOUBLE = 10;
  localparam int CAUSE_DIR_ECC_SINGLE = 11;
  localparam int CAUSE_DIR_MULTI      = 12;
  localparam int CAUSE_DIR_MISS       = 13;
  localparam int CAUSE_CROSSING       = 14;

  // Fill commands
  localparam bit [2:0] FILL_TLB_WRITE          = 3'd0;
  localparam bit [2:0] FILL_TLB_INVALIDATE     = 3'd1;
  localparam bit [2:0] FILL_DIR_WRITE          = 3'd2;
  localparam bit [2:0] FILL_DIR_INVALIDATE     = 3'd3;
  localparam bit [2:0] FILL_DIR_INVALIDATE_ALL = 3'd4;

  // Registers
  localparam int REG_ID               = 'h00;
  localparam int REG_STATUS           = 'h01;
  localparam int REG_INJECT_CONTROL   = 'h02;
  localparam int REG_INJECT_MASK_LOW  = 'h03;
  localparam int REG_INJECT_MASK_HIGH = 'h04;
  localparam int REG_DROPPED_REPORTS  = 'h05;
  localparam int REG_COUNTER_BASE     = 'h10;
  localparam bit [31:0] ID_VALUE      = 32'h4C53_0100 | DIR_WAYS;

  // Counter numbers
  localparam int COUNT_OPERATIONS = 0;
  localparam int COUNT_TLB_MISS   = 1;
  localparam int COUNT_DIR_MISS   = 2;
  localparam int COUNT_ECC_SINGLE = 3;
  localparam int COUNT_ECC_DOUBLE = 4;
  localparam int COUNT_PARITY     = 5;
  localparam int COUNT_RESIDUE    = 6;
  localparam int COUNT_REPLAY     = 7;

  // Injection control bits
  localparam int INJECT_ARM   = 0;
  localparam int INJECT_PIPE0 = 1;
  localparam int INJECT_PIPE1 = 2;
  localparam int INJECT_TAG   = 3;
  localparam int INJECT_DATA  = 4;
  localparam int INJECT_STATE = 5;

  // Port bundles
  typedef struct {
    bit        valid;
    bit [5:0]  id;
    bit [63:0] base;
    bit [7:0]  base_parity;
    bit [3:0]  base_residue;
    bit [63:0] index;
    bit [7:0]  index_parity;
    bit [3:0]  index_residue;
    bit [19:0] disp;
    bit [1:0]  mode;
    bit [2:0]  size;
    bit        sign;
    bit        store;
  } issue_t;

  typedef struct {
    bit        valid;
    bit [2:0]  command;
    bit [2:0]  way;
    bit [6:0]  index;
    bit [44:0] vtag;
    bit [27:0] frame;
  } fill_t;

  typedef struct {
    bit       valid;
    bit [9:0] index;
  } dcx_t;

  typedef struct {
    bit                valid;
    bit                store;
    bit [39:0]         abs;
    bit [4:0]          abs_parity;
    bit [DIR_WAYS-1:0] way;
  } dca_t;

  typedef struct {
    bit        valid;
    bit [5:0]  id;
    bit        replay;
    bit [3:0]  cause;
    bit [63:0] data;
    bit [7:0]  parity;
  } res_t;

  typedef struct {
    bit        valid;
    bit        pipe;
    bit [5:0]  id;
    bit [3:0]  cause;
    bit [63:0] address;
    bit [2:0]  way;
    bit [6:0]  syndrome;
  } err_t;

  // Hsiao code tables, filled by ecc_init
  bit [6:0]  tlb_column [57];
  bit [5:0]  dir_column [26];
  bit [56:0] tlb_row_mask [7];
  bit [25:0] dir_row_mask [6];

  // Seed of the memory contents
  bit [63:0] memory_seed;

  // First failure ends the run
  bit     bench_failed = 0;
  longint bench_cycle = 0;

  function automatic void bench_fail(string text);
    if (!bench_failed) begin
      bench_failed = 1;
      $display("BENCH FAIL %s (cycle %0d, %0t)", text, bench_cycle, $realtime);
      $finish;
    end
  endfunction

  // Build the columns: odd weight 3 and up, by weight, then by value
  function automatic void ecc_init();
    int count;
    count = 0;
    for (int weight = 3; weight <= 7; weight += 2) begin
      for (int value = 0; value < 128; value++) begin
        if ($countones(value) == weight) begin
          tlb_column[count] = 7'(value);
          count++;
        end
      end
    end
    if (count != 57) $fatal(1, "BENCH FAIL tlb code has %0d columns", count);
    count = 0;
    for (int weight = 3; weight <= 5; weight += 2) begin
      for (int value = 0; value < 64; value++) begin
        if ($countones(value) == weight) begin
          dir_column[count] = 6'(value);
          count++;
        end
      end
    end
    if (count != 26) $fatal(1, "BENCH FAIL directory code has %0d columns", count);
    for (int j = 0; j < 7; j++) begin
      tlb_row_mask[j] = '0;
      for (int i = 0; i < 57; i++) tlb_row_mask[j][i] = tlb_column[i][j];
    end
    for (int j = 0; j < 6; j++) begin
      dir_row_mask[j] = '0;
      for (int i = 0; i < 26; i++) dir_row_mask[j][i] = dir_column[i][j];
    end
  endfunction

  function automatic bit [6:0] tlb_check_bits(bit [56:0] payload);
    bit [6:0] check;
    for (int j = 0; j < 7; j++) check[j] = ^(payload & tlb_row_mask[j]);
    return check;
  endfunction

  function automatic bit [5:0] dir_check_bits(bit [25:0] payload);
    bit [5:0] check;
    for (int j = 0; j < 6; j++) check[j] = ^(payload & dir_row_mask[j]);
    return check;
  endfunction

  function automatic bit [63:0] tlb_encode(bit [56:0] payload);
    return {tlb_check_bits(payload), payload};
  endfunction

  function automatic bit [31:0] dir_encode(bit [25:0] payload);
    return {dir_check_bits(payload), payload};
  endfunction

  function automatic bit [6:0] tlb_syndrome(bit [63:0] word);
    return word[63:57] ^ tlb_check_bits(word[56:0]);
  endfunction

  function automatic bit [5:0] dir_syndrome(bit [31:0] word);
    return word[31:26] ^ dir_check_bits(word[25:0]);
  endfunction

  // 0 clean, 1 single, 2 double
  function automatic int syndrome_class(bit [6:0] syndrome);
    if (syndrome == 0) return 0;
    return ($countones(syndrome) % 2 == 1) ? 1 : 2;
  endfunction

  // Syndrome of a single flipped bit of a stored word
  function automatic bit [6:0] tlb_bit_syndrome(int position);
    if (position >= 57) return 7'(1 << (position - 57));
    return tlb_column[position];
  endfunction

  function automatic bit [5:0] dir_bit_syndrome(int position);
    if (position >= 26) return 6'(1 << (position - 26));
    return dir_column[position];
  endfunction

  // Parity
  function automatic bit [7:0] parity64(bit [63:0] value);
    bit [7:0] parity;
    for (int k = 0; k < 8; k++) parity[k] = ~^value[8*k +: 8];
    return parity;
  endfunction

  function automatic bit [4:0] parity40(bit [39:0] value);
    bit [4:0] parity;
    for (int k = 0; k < 5; k++) parity[k] = ~^value[8*k +: 8];
    return parity;
  endfunction

  // Residues
  function automatic int residue64(bit [63:0] value);
    int total;
    total = 0;
    for (int k = 0; k < 16; k++) total += int'(value[4*k +: 4]);
    return total % 15;
  endfunction

  function automatic int residue20(bit [19:0] value);
    int total;
    total = 0;
    for (int k = 0; k < 5; k++) total += int'(value[4*k +: 4]);
    return total % 15;
  endfunction

  function automatic bit [63:0] sext20(bit [19:0] value);
    return {{44{value[19]}}, value};
  endfunction

  function automatic bit [63:0] mode_mask(bit [63:0] value, bit [1:0] mode);
    if (mode == 2'b00) return {40'd0, value[23:0]};
    if (mode == 2'b01) return {33'd0, value[30:0]};
    return value;
  endfunction

  function automatic bit [63:0] mix64(bit [63:0] value);
    bit [63:0] x;
    x = value + 64'h9E37_79B9_7F4A_7C15;
    x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
    return x ^ (x >> 31);
  endfunction

  // Memory contents: one quadword per absolute address [39:4], with a few bad parity bits
  function automatic void memory_quadword(bit [35:0] quadword, output bit [127:0] data,
                                          output bit [15:0] parity);
    bit [63:0] low;
    bit [63:0] high;
    bit [63:0] noise;
    low = mix64({28'd0, quadword} ^ memory_seed);
    high = mix64(low ^ 64'h5851_F42D_4C95_7F2D);
    noise = mix64(high);
    data = {high, low};
    for (int k = 0; k < 16; k++) parity[k] = (~^data[8*k +: 8]) ^ (noise[4*k +: 4] == 4'd0);
  endfunction

  function automatic string cause_name(int cause);
    case (cause)
      0: return "NONE";
      1: return "NOT_READY";
      2: return "OPERAND_PARITY";
      3: return "RESIDUE";
      4: return "FILL_COLLISION";
      5: return "TLB_ECC_DOUBLE";
      6: return "TLB_ECC_SINGLE";
      7: return "TLB_MULTI";
      8: return "TLB_MISS";
      9: return "STATE_PARITY";
      10: return "DIR_ECC_DOUBLE";
      11: return "DIR_ECC_SINGLE";
      12: return "DIR_MULTI";
      13: return "DIR_MISS";
      14: return "CROSSING";
      default: return "RESERVED";
    endcase
  endfunction

  // Pseudo-random source (xorshift64*), independent of the simulator
  class lsu_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = mix64(seed);
      if (state == 0) state = 64'h1;
    endfunction

    function bit [63:0] next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int below(int limit);
      bit [63:0] value;
      value = next();
      return int'(value[62:31] % 32'(limit));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

endpackage
