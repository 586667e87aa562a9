// LSU reference model

`timescale 1ns/1ps

package lsu_ref_model_pkg;

  import lsu_tb_pkg::*;

  // Parity of a sign-extension byte: ~s at freeze, 1 once the parity ECO is in
  localparam bit SIGN_PARITY_IS_ONE = 1'b0;

  // Register history keys beyond the register addresses
  localparam int KEY_READY     = 32;
  localparam int KEY_OCCUPANCY = 33;
  localparam int KEY_COUNT     = 34;

  typedef struct {
    longint    c0;
    int        pipe;
    issue_t    op;
    bit        not_ready;
    bit [63:0] sum;
    bit [63:0] ea;
    bit        looked_up;
    bit [14:1] flags;
    int        cause;
    bit [2:0]  report_way;
    bit [6:0]  report_syndrome;
    dca_t      dca;
    res_t      res;
  } flight_t;

  // A register value as up to two candidate ranges (before or after an uncertain write)
  typedef struct {
    realtime time_stamp;
    int      count;
    longint  low0;
    longint  high0;
    longint  low1;
    longint  high1;
  } reg_value_t;

  class lsu_ref_model;

    // Structures of both pipes
    bit [63:0] tlb_tag   [2][2][128];
    bit [63:0] tlb_data  [2][2][128];
    bit [31:0] dir_half  [2][DIR_WAYS][64];
    bit [3:0]  dir_state [2][64][DIR_WAYS];

    flight_t flight [$];
    err_t    queue  [$];
    bit      favored_pipe;
    bit      marked [64];
    bit      older  [64];
    fill_t   fill_in_w;
    string   problem;
    realtime last_reset_time;

    // Register history kept in rings. Verilator 5.046 loses pushes into an unpacked array of
    // queues inside a class, so no such arrays are used.
    localparam int HISTORY = 512;
    reg_value_t reg_now  [KEY_COUNT];
    reg_value_t reg_ring [KEY_COUNT][HISTORY];
    int         reg_first [KEY_COUNT];
    int         reg_count [KEY_COUNT];
    longint     reg_events [KEY_COUNT];

    function new();
      for (int key = 0; key < KEY_COUNT; key++) begin
        reg_now[key] = '{0.0, 1, 0, 0, 0, 0};
        reg_events[key] = 0;
        reg_first[key] = 0;
        reg_count[key] = 0;
        reg_record(key);
      end
      fill_in_w.valid = 0;
      problem = "";
      last_reset_time = -1.0;
    endfunction

    // Effective address and operand checks
    static function void address(issue_t op, output bit [63:0] sum, output bit [63:0] ea,
                                 output int carries);
      bit [65:0] total;
      total = {2'b00, op.base} + {2'b00, op.index} + {2'b00, sext20(op.disp)};
      sum = total[63:0];
      carries = int'(total[65:64]);
      ea = mode_mask(sum, op.mode);
    endfunction

    static function bit parity_bad(issue_t op);
      return (op.base_parity != parity64(op.base)) || (op.index_parity != parity64(op.index));
    endfunction

    static function bit residue_bad(issue_t op);
      bit [63:0] sum;
      bit [63:0] ea;
      int carries;
      int base_residue;
      int index_residue;
      int predicted;
      address(op, sum, ea, carries);
      base_residue = (op.base_residue == 4'd15) ? 0 : int'(op.base_residue);
      index_residue = (op.index_residue == 4'd15) ? 0 : int'(op.index_residue);
      predicted = (base_residue + index_residue + residue20(op.disp) - carries + 15) % 15;
      return predicted != residue64(sum);
    endfunction

    static function bit crossing(bit [63:0] ea, bit [2:0] size);
      return (int'(ea[3:0]) + int'(size) + 1) > 16;
    endfunction

    // Rotator
    static function void rotate(bit [127:0] quadword, bit [15:0] quadword_parity, bit [3:0] offset,
                                bit [2:0] size, bit sign, output bit [63:0] data,
                                output bit [7:0] parity);
      int count;
      bit sign_bit;
      count = int'(size) + 1;
      data = '0;
      parity = '0;
      for (int j = 0; j < count; j++) begin
        data[8*(count-1-j) +: 8] = quadword[8*(int'(offset)+j) +: 8];
        parity[count-1-j] = quadword_parity[int'(offset)+j];
      end
      sign_bit = data[8*count-1];
      for (int b = count; b < 8; b++) begin
        if (sign && (count == 2 || count == 4)) begin
          data[8*b +: 8] = {8{sign_bit}};
          parity[b] = SIGN_PARITY_IS_ONE ? 1'b1 : ~sign_bit;
        end else begin
          data[8*b +: 8] = 8'h00;
          parity[b] = 1'b1;
        end
      end
    endfunction

    // Lookup in C1, against the fill in W (C1 = W) and the fill transferring now (C1 = W - 1)
    function void lookup(inout flight_t f, input fill_t fill_now, input fill_t fill_next);
      int p;
      int tlb_set;
      int dir_set;
      bit [63:0] tag_word [2];
      bit [63:0] data_word [2];
      bit valid_t [2];
      bit hit_t [2];
      bit [27:0] frame_t [2];
      bit [DIR_WAYS-1:0] dmatch [2];
      bit [DIR_WAYS-1:0] hit_vector;
      int hit_way;
      bit tlb_double_found;
      bit tlb_single_found;
      bit [2:0] tlb_double_way;
      bit [2:0] tlb_single_way;
      bit [6:0] tlb_double_syndrome;
      bit [6:0] tlb_single_syndrome;
      bit dir_double_found;
      bit dir_single_found;
      bit [2:0] dir_double_way;
      bit [2:0] dir_single_way;
      bit [5:0] dir_double_syndrome;
      bit [5:0] dir_single_syndrome;
      bit state_found;
      bit [2:0] state_way;
      bit [127:0] quadword;
      bit [15:0] quadword_parity;

      p = f.pipe;
      tlb_set = int'(f.ea[18:12]);
      dir_set = int'(f.ea[13:8]);
      f.flags = '0;

      // Operand checks
      f.flags[CAUSE_OPERAND_PARITY] = parity_bad(f.op);
      f.flags[CAUSE_RESIDUE] = residue_bad(f.op);
      f.flags[CAUSE_CROSSING] = crossing(f.ea, f.op.size);

      // Collisions
      if (fill_now.valid) begin
        if (fill_now.command == FILL_TLB_WRITE || fill_now.command == FILL_TLB_INVALIDATE)
          f.flags[CAUSE_FILL_COLLISION] = 1;
        if ((fill_now.command == FILL_DIR_WRITE || fill_now.command == FILL_DIR_INVALIDATE) &&
            int'(fill_now.index[5:0]) == dir_set && int'(fill_now.way) < DIR_WAYS)
          f.flags[CAUSE_FILL_COLLISION] = 1;
        if (fill_now.command == FILL_DIR_INVALIDATE_ALL)
          f.flags[CAUSE_FILL_COLLISION] = 1;
      end
      if (fill_next.valid) begin
        if ((fill_next.command == FILL_DIR_WRITE || fill_next.command == FILL_DIR_INVALIDATE) &&
            int'(fill_next.index[5:0]) == dir_set && int'(fill_next.way) < DIR_WAYS)
          f.flags[CAUSE_FILL_COLLISION] = 1;
        if (fill_next.command == FILL_DIR_INVALIDATE_ALL)
          f.flags[CAUSE_FILL_COLLISION] = 1;
      end

      // TLB ways
      tlb_double_found = 0;
      tlb_single_found = 0;
      tlb_double_way = '0;
      tlb_single_way = '0;
      tlb_double_syndrome = '0;
      tlb_single_syndrome = '0;
      for (int t = 0; t < 2; t++) begin
        bit [6:0] tag_syndrome;
        bit [6:0] data_syndrome;
        tag_word[t] = tlb_tag[p][t][tlb_set];
        data_word[t] = tlb_data[p][t][tlb_set];
        tag_syndrome = tlb_syndrome(tag_word[t]);
        data_syndrome = tlb_syndrome(data_word[t]);
        valid_t[t] = tag_word[t][45];
        if (syndrome_class(tag_syndrome) == 1 && tag_syndrome == tlb_column[45])
          valid_t[t] = ~tag_word[t][45];
        hit_t[t] = valid_t[t] && (tag_word[t][44:0] == f.ea[63:19]);
        frame_t[t] = data_word[t][27:0];
        if (valid_t[t]) begin
          if (syndrome_class(tag_syndrome) == 2 && !tlb_double_found) begin
            tlb_double_found = 1;
            tlb_double_way = {1'b0, 1'b0, 1'(t)};
            tlb_double_syndrome = tag_syndrome;
          end
          if (syndrome_class(tag_syndrome) == 1 && !tlb_single_found) begin
            tlb_single_found = 1;
            tlb_single_way = {1'b0, 1'b0, 1'(t)};
            tlb_single_syndrome = tag_syndrome;
          end
          if (syndrome_class(data_syndrome) == 2 && !tlb_double_found) begin
            tlb_double_found = 1;
            tlb_double_way = {1'b0, 1'b1, 1'(t)};
            tlb_double_syndrome = data_syndrome;
          end
          if (syndrome_class(data_syndrome) == 1 && !tlb_single_found) begin
            tlb_single_found = 1;
            tlb_single_way = {1'b0, 1'b1, 1'(t)};
            tlb_single_syndrome = data_syndrome;
          end
        end
      end
      f.flags[CAUSE_TLB_ECC_DOUBLE] = tlb_double_found;
      f.flags[CAUSE_TLB_ECC_SINGLE] = tlb_single_found;
      f.flags[CAUSE_TLB_MULTI] = hit_t[0] && hit_t[1];
      f.flags[CAUSE_TLB_MISS] = !hit_t[0] && !hit_t[1];

      // Directory ways
      dir_double_found = 0;
      dir_single_found = 0;
      dir_double_way = '0;
      dir_single_way = '0;
      dir_double_syndrome = '0;
      dir_single_syndrome = '0;
      state_found = 0;
      state_way = '0;
      dmatch[0] = '0;
      dmatch[1] = '0;
      for (int w = 0; w < DIR_WAYS; w++) begin
        bit [3:0] state;
        bit [31:0] half;
        bit [5:0] half_syndrome;
        state = dir_state[p][dir_set][w];
        half = dir_half[p][w][dir_set];
        half_syndrome = dir_syndrome(half);
        if (state[0] != ~(state[3] ^ state[2] ^ state[1]) && !state_found) begin
          state_found = 1;
          state_way = 3'(w);
        end
        if (state[3]) begin
          if (syndrome_class({1'b0, half_syndrome}) == 2 && !dir_double_found) begin
            dir_double_found = 1;
            dir_double_way = 3'(w);
            dir_double_syndrome = half_syndrome;
          end
          if (syndrome_class({1'b0, half_syndrome}) == 1 && !dir_single_found) begin
            dir_single_found = 1;
            dir_single_way = 3'(w);
            dir_single_syndrome = half_syndrome;
          end
        end
        for (int t = 0; t < 2; t++)
          dmatch[t][w] = state[3] && (half[25:0] == frame_t[t][27:2]) && (state[2:1] == frame_t[t][1:0]);
      end
      hit_way = hit_t[0] ? 0 : 1;
      hit_vector = dmatch[hit_way];
      f.flags[CAUSE_STATE_PARITY] = state_found;
      f.flags[CAUSE_DIR_ECC_DOUBLE] = dir_double_found;
      f.flags[CAUSE_DIR_ECC_SINGLE] = dir_single_found;
      f.flags[CAUSE_DIR_MULTI] = (hit_t[0] != hit_t[1]) && ($countones(hit_vector) > 1);
      f.flags[CAUSE_DIR_MISS] = (hit_t[0] != hit_t[1]) && (hit_vector == '0);

      // Priority
      f.cause = 0;
      for (int c = 14; c >= 1; c--) if (f.flags[c]) f.cause = c;

      // Report fields
      f.report_way = '0;
      f.report_syndrome = '0;
      case (f.cause)
        CAUSE_TLB_ECC_DOUBLE: begin
          f.report_way = tlb_double_way;
          f.report_syndrome = tlb_double_syndrome;
        end
        CAUSE_TLB_ECC_SINGLE: begin
          f.report_way = tlb_single_way;
          f.report_syndrome = tlb_single_syndrome;
        end
        CAUSE_STATE_PARITY: f.report_way = state_way;
        CAUSE_DIR_ECC_DOUBLE: begin
          f.report_way = dir_double_way;
          f.report_syndrome = {1'b0, dir_double_syndrome};
        end
        CAUSE_DIR_ECC_SINGLE: begin
          f.report_way = dir_single_way;
          f.report_syndrome = {1'b0, dir_single_syndrome};
        end
        default: ;
      endcase

      // Access and result
      f.dca = '{0, 0, 0, 0, 0};
      f.res.valid = 1;
      f.res.id = f.op.id;
      f.res.replay = (f.cause != 0);
      f.res.cause = 4'(f.cause);
      f.res.data = f.ea;
      f.res.parity = parity64(f.ea);
      if (f.cause == 0) begin
        f.dca.valid = 1;
        f.dca.store = f.op.store;
        f.dca.abs = {frame_t[hit_way], f.ea[11:0]};
        f.dca.abs_parity = parity40(f.dca.abs);
        f.dca.way = hit_vector;
        if (!f.op.store) begin
          memory_quadword(f.dca.abs[39:4], quadword, quadword_parity);
          rotate(quadword, quadword_parity, f.ea[3:0], f.op.size, f.op.sign, f.res.data, f.res.parity);
        end
      end
      f.looked_up = 1;
    endfunction

    // Fill execution in W, with the injection of the arm
    function void execute_fill(fill_t fill, realtime t_edge);
      bit armed;
      bit [31:0] control;
      bit [63:0] mask;
      bit consume;
      bit [63:0] tag_word;
      bit [63:0] data_word;
      bit [31:0] half;
      bit [3:0] state;
      int set;
      int way;

      consume = 0;
      control = 0;
      mask = 0;
      if (fill.command <= FILL_DIR_INVALIDATE) begin
        if (!reg_known(REG_INJECT_CONTROL)) begin
          problem = "stimulus: fill while the injection control is uncertain";
        end
        control = 32'(reg_now[REG_INJECT_CONTROL].low0);
        armed = control[INJECT_ARM];
        if (armed) begin
          if (!reg_known(REG_INJECT_MASK_LOW) || !reg_known(REG_INJECT_MASK_HIGH))
            problem = "stimulus: armed fill while the injection mask is uncertain";
          mask = {32'(reg_now[REG_INJECT_MASK_HIGH].low0), 32'(reg_now[REG_INJECT_MASK_LOW].low0)};
          consume = 1;
        end
      end

      for (int p = 0; p < 2; p++) begin
        bit inject;
        inject = consume && control[INJECT_PIPE0 + p];
        case (fill.command)
          FILL_TLB_WRITE: begin
            tag_word = tlb_encode({11'd0, 1'b1, fill.vtag});
            data_word = tlb_encode({29'd0, fill.frame});
            if (inject && control[INJECT_TAG]) tag_word ^= mask;
            if (inject && control[INJECT_DATA]) data_word ^= mask;
            tlb_tag[p][fill.way[0]][fill.index] = tag_word;
            tlb_data[p][fill.way[0]][fill.index] = data_word;
          end
          FILL_TLB_INVALIDATE: begin
            tag_word = tlb_encode({11'd0, 1'b0, fill.vtag});
            if (inject && control[INJECT_TAG]) tag_word ^= mask;
            tlb_tag[p][fill.way[0]][fill.index] = tag_word;
          end
          FILL_DIR_WRITE: begin
            set = int'(fill.index[5:0]);
            way = int'(fill.way);
            if (way < DIR_WAYS) begin
              half = dir_encode(fill.frame[27:2]);
              state = {1'b1, fill.frame[1:0], ~(1'b1 ^ fill.frame[1] ^ fill.frame[0])};
              if (inject) half ^= mask[31:0];
              if (inject && control[INJECT_STATE]) state[0] = ~state[0];
              dir_half[p][way][set] = half;
              dir_state[p][set][way] = state;
            end
          end
          FILL_DIR_INVALIDATE: begin
            set = int'(fill.index[5:0]);
            way = int'(fill.way);
            if (way < DIR_WAYS) begin
              state = 4'b0001;
              if (inject && control[INJECT_STATE]) state[0] = ~state[0];
              dir_state[p][set][way] = state;
            end
          end
          FILL_DIR_INVALIDATE_ALL: begin
            for (int s = 0; s < 64; s++)
              for (int w = 0; w < DIR_WAYS; w++) dir_state[p][s][w] = 4'b0001;
          end
          default: ;
        endcase
      end

      if (consume) reg_set(REG_INJECT_CONTROL, t_edge, longint'(control & ~32'h1));
    endfunction

    // Sweep result: every word zero
    function void sweep_done();
      for (int p = 0; p < 2; p++) begin
        for (int t = 0; t < 2; t++)
          for (int s = 0; s < 128; s++) begin
            tlb_tag[p][t][s] = '0;
            tlb_data[p][t][s] = '0;
          end
        for (int w = 0; w < DIR_WAYS; w++)
          for (int s = 0; s < 64; s++) dir_half[p][w][s] = '0;
      end
    endfunction

    // One rising clk edge, the one that ends cycle n
    function void step(longint n, realtime t_edge, bit reset, issue_t issue [2], fill_t fill,
                       bit fill_ready, bit err_ready);
      int free_entries;
      bit popped;
      bit [1:0] reporting;
      int rank [2];
      int first;
      int taken_older;
      int taken_other;
      bit [1:0] entering;
      bit mark_set [64];
      bit mark_clear [64];
      bit any_older;
      flight_t keep [$];

      if (reset) begin
        last_reset_time = t_edge;
        flight.delete();
        queue.delete();
        favored_pipe = 0;
        for (int id = 0; id < 64; id++) begin
          marked[id] = 0;
          older[id] = 0;
        end
        fill_in_w.valid = 0;
        for (int p = 0; p < 2; p++)
          for (int s = 0; s < 64; s++)
            for (int w = 0; w < DIR_WAYS; w++) dir_state[p][s][w] = 4'b0001;
        for (int key = REG_INJECT_CONTROL; key <= REG_DROPPED_REPORTS; key++) reg_reset(key, t_edge);
        for (int key = REG_COUNTER_BASE; key < REG_COUNTER_BASE + 16; key++) reg_reset(key, t_edge);
        reg_reset(KEY_OCCUPANCY, t_edge);
        return;
      end

      // Lookups of operations in C1
      foreach (flight[i]) begin
        if (flight[i].c0 == n - 1 && !flight[i].not_ready) begin
          flight_t f;
          f = flight[i];
          lookup(f, fill_in_w, fill);
          flight[i] = f;
        end
      end

      // Fill in W
      if (fill_in_w.valid) execute_fill(fill_in_w, t_edge);

      // Error queue: free space before the pop. While an older mark is left, a report without
      // an older mark may not take the last free entry. Reports go in rank order (older mark,
      // newer mark, none), the favored pipe first between equal ranks, and the favored pipe
      // changes when equal ranks decide which report enters.
      free_entries = 4 - queue.size();
      any_older = 0;
      for (int id = 0; id < 64; id++) if (older[id]) any_older = 1;
      reporting = '0;
      rank = '{0, 0};
      foreach (flight[i]) begin
        if (flight[i].c0 == n - 3) begin
          int cause;
          cause = flight[i].not_ready ? CAUSE_NOT_READY : flight[i].cause;
          if (cause != 0 && cause != CAUSE_NOT_READY && cause != CAUSE_FILL_COLLISION) begin
            reporting[flight[i].pipe] = 1;
            rank[flight[i].pipe] = older[flight[i].op.id] ? 2 : marked[flight[i].op.id] ? 1 : 0;
          end
        end
      end
      first = (rank[0] > rank[1]) ? 0 : (rank[1] > rank[0]) ? 1 : int'(favored_pipe);
      entering = '0;
      taken_older = 0;
      taken_other = 0;
      for (int order = 0; order < 2; order++) begin
        int p;
        p = (order == 0) ? first : 1 - first;
        if (reporting[p]) begin
          if (rank[p] == 2) begin
            if (taken_older + taken_other < free_entries) begin
              entering[p] = 1;
              taken_older++;
            end
          end else if (taken_older + taken_other < free_entries &&
                       taken_other < free_entries - (any_older ? 1 : 0)) begin
            entering[p] = 1;
            taken_other++;
          end
        end
      end
      popped = 0;
      if (queue.size() > 0 && err_ready) begin
        void'(queue.pop_front());
        popped = 1;
      end
      mark_set = '{default: 0};
      mark_clear = '{default: 0};
      for (int p = 0; p < 2; p++) begin
        foreach (flight[i]) begin
          if (flight[i].c0 == n - 3 && flight[i].pipe == p) begin
            int cause;
            int id;
            cause = flight[i].not_ready ? CAUSE_NOT_READY : flight[i].cause;
            id = int'(flight[i].op.id);
            if (cause != 0 && cause != CAUSE_NOT_READY && cause != CAUSE_FILL_COLLISION) begin
              if (entering[p]) begin
                err_t report;
                report.valid = 1;
                report.pipe = 1'(p);
                report.id = flight[i].op.id;
                report.cause = 4'(cause);
                report.address = flight[i].ea;
                report.way = flight[i].report_way;
                report.syndrome = flight[i].report_syndrome;
                queue.push_back(report);
                mark_clear[id] = 1;
              end else begin
                reg_event(REG_DROPPED_REPORTS, t_edge);
                if (cause != CAUSE_CROSSING) mark_set[id] = 1;
              end
            end
            if (cause == 0 || cause == CAUSE_CROSSING) mark_clear[id] = 1;
            count_operation(p, cause, t_edge);
          end
        end
      end
      if (reporting == 2'b11 && rank[0] == rank[1] && entering[0] != entering[1])
        favored_pipe = ~favored_pipe;

      // Clear marks after setting them, then promote every mark once no older mark is left
      any_older = 0;
      for (int id = 0; id < 64; id++) begin
        marked[id] = (marked[id] || mark_set[id]) && !mark_clear[id];
        older[id] = older[id] && marked[id];
        if (older[id]) any_older = 1;
      end
      if (!any_older)
        for (int id = 0; id < 64; id++) older[id] = marked[id];
      if (reg_now[KEY_OCCUPANCY].low0 != queue.size()) reg_set(KEY_OCCUPANCY, t_edge, queue.size());

      // Fill transfer
      fill_in_w = fill;
      fill_in_w.valid = fill.valid && fill_ready;

      // Capture
      for (int p = 0; p < 2; p++) begin
        if (issue[p].valid) begin
          flight_t f;
          int carries;
          f.c0 = n;
          f.pipe = p;
          f.op = issue[p];
          f.not_ready = !fill_ready;
          address(issue[p], f.sum, f.ea, carries);
          f.looked_up = 0;
          f.flags = '0;
          f.cause = CAUSE_NOT_READY;
          f.report_way = '0;
          f.report_syndrome = '0;
          f.dca = '{0, 0, 0, 0, 0};
          f.res.valid = 1;
          f.res.id = issue[p].id;
          f.res.replay = 1;
          f.res.cause = 4'(CAUSE_NOT_READY);
          f.res.data = f.ea;
          f.res.parity = parity64(f.ea);
          flight.push_back(f);
        end
      end

      // Retire results already driven
      foreach (flight[i]) if (flight[i].c0 + 6 > n) keep.push_back(flight[i]);
      flight = keep;
    endfunction

    function void count_operation(int p, int cause, realtime t_edge);
      int base;
      base = REG_COUNTER_BASE + 8 * p;
      reg_event(base + COUNT_OPERATIONS, t_edge);
      if (cause == CAUSE_TLB_MISS) reg_event(base + COUNT_TLB_MISS, t_edge);
      if (cause == CAUSE_DIR_MISS) reg_event(base + COUNT_DIR_MISS, t_edge);
      if (cause == CAUSE_TLB_ECC_SINGLE || cause == CAUSE_DIR_ECC_SINGLE)
        reg_event(base + COUNT_ECC_SINGLE, t_edge);
      if (cause == CAUSE_TLB_ECC_DOUBLE || cause == CAUSE_DIR_ECC_DOUBLE)
        reg_event(base + COUNT_ECC_DOUBLE, t_edge);
      if (cause == CAUSE_OPERAND_PARITY || cause == CAUSE_STATE_PARITY)
        reg_event(base + COUNT_PARITY, t_edge);
      if (cause == CAUSE_RESIDUE) reg_event(base + COUNT_RESIDUE, t_edge);
      if (cause != 0) reg_event(base + COUNT_REPLAY, t_edge);
    endfunction

    // Outputs expected in cycle m
    function void expected(longint m, output dcx_t dcx [2], output bit dcx_free [2],
                           output dca_t dca [2], output res_t res [2], output err_t err);
      for (int p = 0; p < 2; p++) begin
        dcx[p] = '{0, 0};
        dcx_free[p] = 0;
        dca[p] = '{0, 0, 0, 0, 0};
        res[p] = '{0, 0, 0, 0, 0, 0};
      end
      foreach (flight[i]) begin
        int p;
        p = flight[i].pipe;
        if (flight[i].c0 + 2 == m) begin
          dcx[p].valid = 1;
          dcx[p].index = flight[i].ea[13:4];
          dcx_free[p] = flight[i].not_ready;
        end
        if (flight[i].c0 + 3 == m && flight[i].looked_up) dca[p] = flight[i].dca;
        if (flight[i].c0 + 6 == m) res[p] = flight[i].res;
      end
      if (queue.size() > 0) err = queue[0];
      else err = '{0, 0, 0, 0, 0, 0, 0};
    endfunction

    function bit queue_empty();
      return queue.size() == 0;
    endfunction

    // Register history
    function void reg_record(int key);
      if (reg_count[key] == HISTORY) begin
        reg_first[key] = (reg_first[key] + 1) % HISTORY;
        reg_count[key]--;
      end
      reg_ring[key][(reg_first[key] + reg_count[key]) % HISTORY] = reg_now[key];
      reg_count[key]++;
    endfunction

    function reg_value_t reg_past(int key, int i);
      return reg_ring[key][(reg_first[key] + i) % HISTORY];
    endfunction

    function void reg_set(int key, realtime t, longint value);
      reg_now[key] = '{t, 1, value, value, 0, 0};
      reg_record(key);
    endfunction

    function void reg_reset(int key, realtime t);
      if (reg_now[key].count == 1 && reg_now[key].low0 == 0 && reg_now[key].high0 == 0) return;
      reg_set(key, t, 0);
    endfunction

    function void reg_event(int key, realtime t);
      reg_now[key].time_stamp = t;
      reg_now[key].low0++;
      reg_now[key].high0++;
      reg_now[key].low1++;
      reg_now[key].high1++;
      reg_events[key]++;
      reg_record(key);
    endfunction

    function bit reg_known(int key);
      return reg_now[key].count == 1 && reg_now[key].low0 == reg_now[key].high0;
    endfunction

    function void note_ready(bit ready, realtime t);
      if (reg_now[KEY_READY].low0 != longint'(ready)) reg_set(KEY_READY, t, longint'(ready));
    endfunction

    static function bit range_holds(longint low, longint high, longint value);
      if (high - low >= 64'sh1_0000_0000) return 1;
      return ((value - low) & 64'shFFFF_FFFF) <= (high - low);
    endfunction

    // Candidate k of key within [t0, t1] holds value (under mask)
    function bit reg_window_holds(int key, int candidate, longint value, longint mask,
                                  realtime t0, realtime t1);
      int first;
      first = 0;
      for (int i = 0; i < reg_count[key]; i++) if (reg_past(key, i).time_stamp <= t0) first = i;
      for (int i = first; i < reg_count[key]; i++) begin
        reg_value_t v;
        v = reg_past(key, i);
        if (v.time_stamp > t1) break;
        if (candidate >= v.count) continue;
        if (mask == 64'shFFFF_FFFF) begin
          if (candidate == 0 && range_holds(v.low0, v.high0, value)) return 1;
          if (candidate == 1 && range_holds(v.low1, v.high1, value)) return 1;
        end else begin
          if (candidate == 0 && v.low0 == v.high0 && ((v.low0 & mask) == value)) return 1;
          if (candidate == 1 && v.low1 == v.high1 && ((v.low1 & mask) == value)) return 1;
        end
      end
      return 0;
    endfunction

    // Check a read that was sampled within [t0, t1]
    function bit read_check(int address, bit [31:0] value, realtime t0, realtime t1,
                            output string expectation);
      int key;
      bit ok0;
      bit ok1;
      expectation = "";
      if (address == REG_ID) begin
        expectation = $sformatf("%08h", ID_VALUE);
        return value == ID_VALUE;
      end
      if (address == REG_STATUS) begin
        expectation = "ready, arm and occupancy held during the transfer";
        if (value[31:5] != 0) return 0;
        if (!reg_window_holds(KEY_READY, 0, longint'(value[0]), 1, t0, t1)) return 0;
        if (!reg_window_holds(REG_INJECT_CONTROL, 0, longint'(value[1]), 1, t0, t1) &&
            !reg_window_holds(REG_INJECT_CONTROL, 1, longint'(value[1]), 1, t0, t1)) return 0;
        return reg_window_holds(KEY_OCCUPANCY, 0, longint'(value[4:2]), 64'sh7, t0, t1);
      end
      if (!((address >= REG_INJECT_CONTROL && address <= REG_DROPPED_REPORTS) ||
            (address >= REG_COUNTER_BASE && address < REG_COUNTER_BASE + 16))) begin
        expectation = "00000000";
        return value == 0;
      end
      key = address;
      ok0 = reg_window_holds(key, 0, longint'(value), 64'shFFFF_FFFF, t0, t1);
      ok1 = reg_window_holds(key, 1, longint'(value), 64'shFFFF_FFFF, t0, t1);
      expectation = reg_window_text(key, t0, t1);
      if (!ok0 && !ok1) return 0;

      // Keep the candidate that the read confirmed
      if (reg_now[key].count == 2) begin
        if (reg_now[key].low0 == reg_now[key].low1 && reg_now[key].high0 == reg_now[key].high1) begin
          reg_now[key].count = 1;
          reg_record(key);
        end else if (ok0 && !ok1) begin
          reg_now[key].count = 1;
          reg_record(key);
        end else if (ok1 && !ok0) begin
          reg_now[key] = '{reg_now[key].time_stamp, 1, reg_now[key].low1, reg_now[key].high1, 0, 0};
          reg_record(key);
        end
      end
      return 1;
    endfunction

    // Values held from t0 to t1, for messages
    function string reg_window_text(int key, realtime t0, realtime t1);
      string text;
      int first;
      int last;
      first = 0;
      last = 0;
      for (int i = 0; i < reg_count[key]; i++) begin
        if (reg_past(key, i).time_stamp <= t0) first = i;
        if (reg_past(key, i).time_stamp <= t1) last = i;
      end
      text = $sformatf("a value held from %0t to %0t: ", t0, t1);
      if (last - first > 3) begin
        text = {text, reg_value_text(reg_past(key, first)), " ... ", reg_value_text(reg_past(key, last))};
      end else begin
        for (int i = first; i <= last; i++) text = {text, reg_value_text(reg_past(key, i)), " "};
      end
      return text;
    endfunction

    static function string reg_value_text(reg_value_t v);
      if (v.count == 1) return $sformatf("[%08h..%08h]", 32'(v.low0), 32'(v.high0));
      return $sformatf("[%08h..%08h] or [%08h..%08h]", 32'(v.low0), 32'(v.high0), 32'(v.low1),
                       32'(v.high1));
    endfunction

    function string reg_text(int key);
      reg_value_t v;
      v = reg_now[key];
      if (v.count == 1) return $sformatf("[%08h..%08h]", 32'(v.low0), 32'(v.high0));
      return $sformatf("[%08h..%08h] or [%08h..%08h]", 32'(v.low0), 32'(v.high0), 32'(v.low1),
                       32'(v.high1));
    endfunction

    // Apply a completed write; events_before is reg_events[key] when the request rose
    function void write_done(int address, bit [31:0] value, longint events_before, realtime t,
                             bit uncertain);
      int key;
      longint low;
      longint high;
      longint old_low;
      longint old_high;
      if (!((address >= REG_INJECT_CONTROL && address <= REG_DROPPED_REPORTS) ||
            (address >= REG_COUNTER_BASE && address < REG_COUNTER_BASE + 16))) return;
      key = address;

      // A core reset after the acknowledge cleared the written value again
      if (!uncertain && last_reset_time > t) return;
      if (key == REG_INJECT_CONTROL) value = value & 32'h3F;
      low = longint'(value);
      high = low + (reg_events[key] - events_before);
      if (!uncertain) begin
        reg_now[key] = '{t, 1, low, high, 0, 0};
      end else begin
        old_low = reg_now[key].low0;
        old_high = reg_now[key].high0;
        if (reg_now[key].count == 2) begin
          if (reg_now[key].low1 < old_low) old_low = reg_now[key].low1;
          if (reg_now[key].high1 > old_high) old_high = reg_now[key].high1;
        end
        reg_now[key] = '{t, 2, old_low, old_high, low, high};
      end
      reg_record(key);
    endfunction

  endclass

endpackage
