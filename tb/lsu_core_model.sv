// Core model: issue unit and fill source

`timescale 1ns/1ps

package lsu_core_model_pkg;

  import lsu_tb_pkg::*;
  import lsu_ref_model_pkg::*;

  typedef struct {
    int        pipe;
    bit [63:0] ea;
    bit [1:0]  mode;
    bit [2:0]  size;
    bit        sign;
    bit        store;
    int        fault;
    bit        resend;
    bit        explicit;
    issue_t    operands;
    int        id;
    int        parent;
    int        part_one;
    int        part_two;
    int        parts_done;
    longint    not_before;
    longint    c0;
    int        attempts;
    int        tries;
    bit        done;
    bit        lost;
    bit        first_seen;
    res_t      first;
    res_t      last;
  } request_t;

  typedef struct {
    fill_t  fill;
    longint not_before;
  } fill_request_t;

  typedef struct {
    bit        valid;
    bit [44:0] vtag;
    bit [27:0] frame;
  } tlb_entry_t;

  typedef struct {
    bit        valid;
    bit [27:0] frame;
  } dir_entry_t;

  localparam int BG_NONE = 0;
  localparam int BG_WORKLOAD = 1;
  localparam int BG_RANDOM = 2;

  class lsu_core_model;

    lsu_random rng;
    string     bench_fault;

    // Traffic settings
    int background;
    int background_limit;
    int err_ready_percent;
    int fault_percent;
    int crossing_percent;
    int store_percent;
    bit hold_issue;
    bit inject_busy;
    bit refill_by_test;

    // Requests and the issue unit
    request_t requests [int];
    int       next_serial;
    int       issue_queue_0 [$];
    int       issue_queue_1 [$];
    int       inflight_serial [2][64];
    bit       inflight_valid [2][64];
    int       next_id [2];
    int       outstanding;
    longint   issue_log [2][1024];
    int       issue_log_count [2];

    // Fill source
    fill_request_t fill_queue [$];
    longint        fill_transfers;
    longint        last_fill_cycle;
    fill_t         fill_log [$];

    // Reports taken from the error port
    err_t err_log [$];

    // Pages, frames and the lines of the workload
    bit [27:0] page_frame [bit [51:0]];
    bit [51:0] pages [$];
    bit [51:0] traffic_pages [$];
    bit        frames_used [bit [27:0]];
    bit [63:0] low_pages [$];
    bit [63:0] mid_pages [$];
    bit [63:0] high_pages [$];
    bit [63:0] resident [$];

    // The core's view of its own structures, updated when a fill is queued
    tlb_entry_t tlb_shadow [128][2];
    dir_entry_t dir_shadow [64][DIR_WAYS];
    int         line_home [bit [31:0]];
    int         tlb_victim [128];
    int         dir_victim [64];

    // Aliasing check on the transferred fill stream
    bit        alias_valid [64][DIR_WAYS];
    bit [31:0] alias_line [64][DIR_WAYS];
    int        alias_home [bit [31:0]];

    // Figures
    longint window_start;
    longint window_end;
    longint window_results;
    int     max_load_latency;
    longint loads_completed;
    longint results_total;
    longint replays_total;
    int     cause_seen [16];

    function new(bit [63:0] seed, string fault);
      rng = new(seed);
      bench_fault = fault;
      background = BG_NONE;
      background_limit = 24;
      err_ready_percent = 100;
      fault_percent = 0;
      crossing_percent = 0;
      store_percent = 30;
      hold_issue = 0;
      inject_busy = 0;
      refill_by_test = 0;
      next_serial = 1;
      outstanding = 0;
      fill_transfers = 0;
      last_fill_cycle = -1;
      window_start = -1;
      window_end = -1;
      window_results = 0;
      max_load_latency = 0;
      loads_completed = 0;
      results_total = 0;
      replays_total = 0;
      for (int c = 0; c < 16; c++) cause_seen[c] = 0;
      for (int p = 0; p < 2; p++) begin
        next_id[p] = 0;
        issue_log_count[p] = 0;
        for (int id = 0; id < 64; id++) begin
          inflight_valid[p][id] = 0;
          inflight_serial[p][id] = 0;
        end
      end
      shadow_clear();
      alias_clear();
    endfunction

    // -------------------------------------------------------------------------------------------
    // Operands

    function bit [3:0] residue_field(bit [63:0] value);
      int r;
      r = residue64(value);
      if (r == 0 && rng.chance(30)) return 4'd15;
      return 4'(r);
    endfunction

    function bit [3:0] wrong_residue(bit [63:0] value);
      return 4'((residue64(value) + 1 + rng.below(14)) % 15);
    endfunction

    // Split the wanted EA into base, index and displacement, with upper bits that the mode masks
    function issue_t make_operands(bit [63:0] ea, bit [1:0] mode, bit [2:0] size, bit sign,
                                   bit store, int fault);
      issue_t op;
      bit [63:0] sum;
      bit [63:0] noise;
      int bad_byte;
      noise = rng.next();
      sum = ea;
      if (mode == 2'b00 && rng.chance(60)) sum = {noise[63:24], ea[23:0]};
      if (mode == 2'b01 && rng.chance(60)) sum = {noise[63:31], ea[30:0]};
      case (rng.below(4))
        0: op.disp = 20'd0;
        1: op.disp = 20'(rng.below(2048));
        2: op.disp = 20'(-(rng.below(4096) + 1));
        default: op.disp = rng.next()[19:0];
      endcase
      case (rng.below(4))
        0: op.index = 64'd0;
        1: op.index = 64'(rng.below(65536));
        default: op.index = rng.next();
      endcase
      op.base = sum - op.index - sext20(op.disp);
      op.valid = 1;
      op.id = 0;
      op.mode = mode;
      op.size = size;
      op.sign = sign;
      op.store = store;
      op.base_parity = parity64(op.base);
      op.index_parity = parity64(op.index);
      op.base_residue = residue_field(op.base);
      op.index_residue = residue_field(op.index);
      bad_byte = rng.below(8);
      case (fault)
        1: op.base_parity[bad_byte] = ~op.base_parity[bad_byte];
        2: op.index_parity[bad_byte] = ~op.index_parity[bad_byte];
        3: op.base_residue = wrong_residue(op.base);
        4: op.index_residue = wrong_residue(op.index);
        5: begin
          op.index_parity[bad_byte] = ~op.index_parity[bad_byte];
          op.base_residue = wrong_residue(op.base);
        end
        default: ;
      endcase
      return op;
    endfunction

    // Operands given explicitly, with correct parity and residues (15 for a residue of 0 if asked)
    function int explicit_request(int pipe, bit [63:0] base, bit [63:0] index, bit [19:0] disp,
                                  bit [1:0] mode, bit fifteen);
      issue_t op;
      bit [63:0] sum;
      bit [63:0] ea;
      int carries;
      int serial;
      op.valid = 1;
      op.id = 0;
      op.base = base;
      op.index = index;
      op.disp = disp;
      op.mode = mode;
      op.size = 3'd3;
      op.sign = 1'b0;
      op.store = 1'b0;
      op.base_parity = parity64(base);
      op.index_parity = parity64(index);
      op.base_residue = 4'(residue64(base));
      op.index_residue = 4'(residue64(index));
      if (fifteen && op.base_residue == 0) op.base_residue = 4'd15;
      if (fifteen && op.index_residue == 0) op.index_residue = 4'd15;
      lsu_ref_model::address(op, sum, ea, carries);
      serial = new_request(pipe, ea, mode, 3'd3, 1'b0, 1'b0, 1'b0);
      requests[serial].explicit = 1;
      requests[serial].operands = op;
      return serial;
    endfunction

    function issue_t idle_operands();
      issue_t op;
      op.valid = 0;
      op.id = rng.next()[5:0];
      op.base = rng.next();
      op.base_parity = rng.next()[7:0];
      op.base_residue = rng.next()[3:0];
      op.index = rng.next();
      op.index_parity = rng.next()[7:0];
      op.index_residue = rng.next()[3:0];
      op.disp = rng.next()[19:0];
      op.mode = rng.next()[1:0];
      op.size = rng.next()[2:0];
      op.sign = rng.next()[0];
      op.store = rng.next()[0];
      return op;
    endfunction

    // -------------------------------------------------------------------------------------------
    // Pages and memory

    function void map_page(bit [63:0] va, bit [27:0] frame);
      if (!page_frame.exists(va[63:12])) begin
        pages.push_back(va[63:12]);
        traffic_pages.push_back(va[63:12]);
      end
      page_frame[va[63:12]] = frame;
    endfunction

    function bit [27:0] fresh_frame();
      bit [27:0] frame;
      frame = rng.next()[27:0];
      while (frames_used.exists(frame) || frame == 0) frame = rng.next()[27:0];
      frames_used[frame] = 1;
      return frame;
    endfunction

    function void setup_pages(int low, int mid, int high);
      bit [63:0] va;
      for (int k = 0; k < low; k++) begin
        va = 64'h0012_0000 + 64'(k) * 64'h1000;
        map_page(va, fresh_frame());
        low_pages.push_back(va);
      end
      for (int k = 0; k < mid; k++) begin
        va = 64'h4ABC_0000 + 64'(k) * 64'h1000;
        map_page(va, fresh_frame());
        mid_pages.push_back(va);
      end
      for (int k = 0; k < high; k++) begin
        va = 64'hFEDC_BA98_7650_0000 + 64'(k) * 64'h1000;
        map_page(va, fresh_frame());
        high_pages.push_back(va);
      end
      map_successors();
    endfunction

    // Split parts can reach the next page, so map it too
    function void map_successors();
      int count;
      count = pages.size();
      for (int i = 0; i < count; i++) begin
        bit [51:0] next;
        next = pages[i] + 52'd1;
        if (!page_frame.exists(next)) begin
          pages.push_back(next);
          page_frame[next] = fresh_frame();
        end
      end
    endfunction

    function bit [39:0] translate(bit [63:0] va);
      if (!page_frame.exists(va[63:12])) begin
        bench_fail($sformatf("bench: page of %016h is not mapped", va));
        return '0;
      end
      return {page_frame[va[63:12]], va[11:0]};
    endfunction

    function bit [27:0] frame_of(bit [63:0] va);
      bit [39:0] absolute;
      absolute = translate(va);
      return absolute[39:12];
    endfunction

    function bit [7:0] memory_byte(bit [39:0] absolute);
      bit [127:0] data;
      bit [15:0] parity;
      memory_quadword(absolute[39:4], data, parity);
      return data[8*absolute[3:0] +: 8];
    endfunction

    // A random mode that can reach the address
    function bit [1:0] pick_mode(bit [63:0] ea);
      int choice;
      if (ea[63:24] == 0) choice = rng.below(4);
      else if (ea[63:31] == 0) choice = 1 + rng.below(3);
      else choice = 2 + rng.below(2);
      case (choice)
        0: return 2'b00;
        1: return 2'b01;
        2: return 2'b11;
        default: return 2'b10;
      endcase
    endfunction

    static function bit [1:0] natural_mode(bit [63:0] ea);
      if (ea[63:24] == 0) return 2'b00;
      if (ea[63:31] == 0) return 2'b01;
      return 2'b11;
    endfunction

    // -------------------------------------------------------------------------------------------
    // Requests

    function int new_request(int pipe, bit [63:0] ea, bit [1:0] mode, bit [2:0] size, bit sign,
                             bit store, bit resend);
      request_t r;
      int serial;
      serial = next_serial++;
      r.pipe = pipe;
      r.ea = ea;
      r.mode = mode;
      r.size = size;
      r.sign = sign;
      r.store = store;
      r.fault = 0;
      r.resend = resend;
      r.explicit = 0;
      r.operands = idle_operands();
      r.id = -1;
      r.parent = 0;
      r.part_one = 0;
      r.part_two = 0;
      r.parts_done = 0;
      r.not_before = 0;
      r.c0 = -1;
      r.attempts = 0;
      r.tries = 0;
      r.done = 0;
      r.lost = 0;
      r.first_seen = 0;
      r.first = '{0, 0, 0, 0, 0, 0};
      r.last = '{0, 0, 0, 0, 0, 0};
      requests[serial] = r;
      outstanding++;
      return serial;
    endfunction

    function void enqueue(int serial, longint not_before);
      requests[serial].not_before = not_before;
      if (requests[serial].pipe == 0) issue_queue_0.push_back(serial);
      else issue_queue_1.push_back(serial);
    endfunction

    function void finish_request(int serial);
      if (requests[serial].done) return;
      requests[serial].done = 1;
      outstanding--;
    endfunction

    function string cause_mismatch(int serial, int cause, string what);
      if (!requests[serial].first_seen) return $sformatf("%s: no result", what);
      if (int'(requests[serial].first.cause) != cause)
        return $sformatf("%s: cause %0d (%s), test expects %0d (%s)", what,
                         requests[serial].first.cause, cause_name(int'(requests[serial].first.cause)),
                         cause, cause_name(cause));
      return "";
    endfunction

    // -------------------------------------------------------------------------------------------
    // Fills and the core's own view

    function fill_t fill_junk();
      fill_t f;
      bit [63:0] noise;
      noise = rng.next();
      f.valid = 0;
      f.command = noise[2:0];
      f.way = noise[5:3];
      f.index = noise[12:6];
      f.vtag = rng.next()[44:0];
      f.frame = noise[63:36];
      return f;
    endfunction

    // Random contents in every field that the command does not name
    function fill_t make_fill(bit [2:0] command, int way, int index, bit [44:0] vtag,
                              bit [27:0] frame);
      fill_t f;
      f = fill_junk();
      f.valid = 1;
      f.command = command;
      case (command)
        FILL_TLB_WRITE: begin
          f.way[0] = 1'(way);
          f.index = 7'(index);
          f.vtag = vtag;
          f.frame = frame;
        end
        FILL_TLB_INVALIDATE: begin
          f.way[0] = 1'(way);
          f.index = 7'(index);
          f.vtag = vtag;
        end
        FILL_DIR_WRITE: begin
          f.way = 3'(way);
          f.index[5:0] = 6'(index);
          f.frame = frame;
        end
        FILL_DIR_INVALIDATE: begin
          f.way = 3'(way);
          f.index[5:0] = 6'(index);
        end
        FILL_DIR_INVALIDATE_ALL: ;
        default: f.index[5:0] = 6'(index);
      endcase
      return f;
    endfunction

    static function bit same_fill(fill_t a, fill_t b);
      if (a.command != b.command) return 0;
      case (a.command)
        FILL_TLB_WRITE: return a.way[0] == b.way[0] && a.index == b.index && a.vtag == b.vtag &&
                               a.frame == b.frame;
        FILL_TLB_INVALIDATE: return a.way[0] == b.way[0] && a.index == b.index && a.vtag == b.vtag;
        FILL_DIR_WRITE: return a.way == b.way && a.index[5:0] == b.index[5:0] && a.frame == b.frame;
        FILL_DIR_INVALIDATE: return a.way == b.way && a.index[5:0] == b.index[5:0];
        default: return 0;
      endcase
    endfunction

    static function bit same_entry(fill_t a, fill_t b);
      bit a_tlb;
      bit b_tlb;
      a_tlb = a.command <= FILL_TLB_INVALIDATE;
      b_tlb = b.command <= FILL_TLB_INVALIDATE;
      if (a_tlb && b_tlb) return a.index == b.index && a.way[0] == b.way[0];
      if (a_tlb || b_tlb) return 0;
      if (a.command == FILL_DIR_INVALIDATE_ALL || b.command == FILL_DIR_INVALIDATE_ALL) return 1;
      return a.index[5:0] == b.index[5:0] && a.way == b.way;
    endfunction

    // Skip a fill when the last queued fill to the same entry is the same command
    function void enqueue_fill(fill_t f, longint not_before);
      fill_request_t item;
      if (not_before == 0 && f.command <= FILL_DIR_INVALIDATE) begin
        for (int i = fill_queue.size() - 1; i >= 0; i--) begin
          if (same_entry(fill_queue[i].fill, f)) begin
            if (same_fill(fill_queue[i].fill, f) && fill_queue[i].not_before == 0) return;
            break;
          end
        end
      end
      item.fill = f;
      item.not_before = not_before;
      fill_queue.push_back(item);
    endfunction

    function void shadow_tlb_write(int set, int way, bit [44:0] vtag, bit [27:0] frame,
                                   longint not_before);
      tlb_shadow[set][way] = '{1, vtag, frame};
      enqueue_fill(make_fill(FILL_TLB_WRITE, way + 2 * rng.below(4), set, vtag, frame), not_before);
    endfunction

    function void shadow_tlb_invalidate(int set, int way, bit [44:0] vtag, longint not_before);
      tlb_shadow[set][way].valid = 0;
      tlb_shadow[set][way].vtag = vtag;
      enqueue_fill(make_fill(FILL_TLB_INVALIDATE, way + 2 * rng.below(4), set, vtag, 0), not_before);
    endfunction

    function void shadow_dir_remove(int set, int way);
      bit [31:0] line;
      if (dir_shadow[set][way].valid) begin
        line = {dir_shadow[set][way].frame, 4'(set)};
        if (line_home.exists(line) && line_home[line] == set * DIR_WAYS + way) line_home.delete(line);
      end
      dir_shadow[set][way].valid = 0;
    endfunction

    function void shadow_dir_write(int set, int way, bit [27:0] frame, longint not_before);
      bit [31:0] line;
      shadow_dir_remove(set, way);
      line = {frame, 4'(set)};
      dir_shadow[set][way] = '{1, frame};
      line_home[line] = set * DIR_WAYS + way;
      enqueue_fill(make_fill(FILL_DIR_WRITE, way, set, 0, frame), not_before);
    endfunction

    function void shadow_dir_invalidate(int set, int way, longint not_before);
      shadow_dir_remove(set, way);
      enqueue_fill(make_fill(FILL_DIR_INVALIDATE, way, set, 0, 0), not_before);
    endfunction

    function void shadow_dir_invalidate_all(longint not_before);
      for (int s = 0; s < 64; s++)
        for (int w = 0; w < DIR_WAYS; w++) dir_shadow[s][w].valid = 0;
      line_home.delete();
      enqueue_fill(make_fill(FILL_DIR_INVALIDATE_ALL, 0, 0, 0, 0), not_before);
    endfunction

    function void shadow_clear();
      for (int s = 0; s < 128; s++) begin
        tlb_shadow[s][0] = '{0, 0, 0};
        tlb_shadow[s][1] = '{0, 0, 0};
        tlb_victim[s] = 0;
      end
      for (int s = 0; s < 64; s++) begin
        for (int w = 0; w < DIR_WAYS; w++) dir_shadow[s][w] = '{0, 0};
        dir_victim[s] = 0;
      end
      line_home.delete();
    endfunction

    // Bring the page of an EA into the TLB
    function void tlb_install(bit [63:0] ea);
      int set;
      int way;
      bit [44:0] vtag;
      set = int'(ea[18:12]);
      vtag = ea[63:19];
      way = -1;
      for (int t = 0; t < 2; t++)
        if (tlb_shadow[set][t].valid && tlb_shadow[set][t].vtag == vtag) way = t;
      if (way < 0) begin
        for (int t = 1; t >= 0; t--) if (!tlb_shadow[set][t].valid) way = t;
      end
      if (way < 0) begin
        way = tlb_victim[set];
        tlb_victim[set] = 1 - tlb_victim[set];
      end
      shadow_tlb_write(set, way, vtag, frame_of(ea), 0);
    endfunction

    // Bring the line of an EA into the directory, after invalidating it in another set
    function void dir_install(bit [63:0] ea);
      int set;
      int way;
      bit [27:0] frame;
      bit [31:0] line;
      frame = frame_of(ea);
      set = int'(ea[13:8]);
      line = {frame, ea[11:8]};
      way = -1;
      if (line_home.exists(line)) begin
        int home_set;
        int home_way;
        home_set = line_home[line] / DIR_WAYS;
        home_way = line_home[line] % DIR_WAYS;
        if (home_set == set) way = home_way;
        else if (bench_fault != "alias") shadow_dir_invalidate(home_set, home_way, 0);
      end
      if (way < 0) begin
        for (int w = DIR_WAYS - 1; w >= 0; w--) if (!dir_shadow[set][w].valid) way = w;
      end
      if (way < 0) begin
        way = dir_victim[set];
        dir_victim[set] = (dir_victim[set] + 1) % DIR_WAYS;
      end
      shadow_dir_write(set, way, frame, 0);
    endfunction

    // Put the line of an EA into a chosen way, after invalidating its old entry
    function void dir_place(bit [63:0] ea, int way);
      bit [27:0] frame;
      bit [31:0] line;
      int set;
      frame = frame_of(ea);
      set = int'(ea[13:8]);
      line = {frame, ea[11:8]};
      if (line_home.exists(line) && line_home[line] != set * DIR_WAYS + way)
        shadow_dir_invalidate(line_home[line] / DIR_WAYS, line_home[line] % DIR_WAYS, 0);
      shadow_dir_write(set, way, frame, 0);
    endfunction

    function void tlb_rewrite_set(int set);
      for (int t = 0; t < 2; t++) begin
        if (tlb_shadow[set][t].valid)
          shadow_tlb_write(set, t, tlb_shadow[set][t].vtag, tlb_shadow[set][t].frame, 0);
        else
          shadow_tlb_invalidate(set, t, tlb_shadow[set][t].vtag, 0);
      end
    endfunction

    function void dir_rewrite_set(int set);
      for (int w = 0; w < DIR_WAYS; w++) begin
        if (dir_shadow[set][w].valid) shadow_dir_write(set, w, dir_shadow[set][w].frame, 0);
        else shadow_dir_invalidate(set, w, 0);
      end
    endfunction

    function int tlb_way_of(bit [63:0] ea);
      for (int t = 0; t < 2; t++)
        if (tlb_shadow[int'(ea[18:12])][t].valid && tlb_shadow[int'(ea[18:12])][t].vtag == ea[63:19])
          return t;
      return -1;
    endfunction

    function int dir_way_of(bit [63:0] ea);
      bit [31:0] line;
      line = {frame_of(ea), ea[11:8]};
      if (!line_home.exists(line)) return -1;
      if (line_home[line] / DIR_WAYS != int'(ea[13:8])) return -1;
      return line_home[line] % DIR_WAYS;
    endfunction

    // -------------------------------------------------------------------------------------------
    // Aliasing rule on the transferred fill stream

    function void alias_check(fill_t f);
      int set;
      int way;
      bit [31:0] line;
      set = int'(f.index[5:0]);
      way = int'(f.way);
      case (f.command)
        FILL_DIR_WRITE: begin
          if (alias_valid[set][way]) alias_home.delete(alias_line[set][way]);
          line = {f.frame, 4'(set)};
          if (alias_home.exists(line) && alias_home[line] != set * DIR_WAYS + way)
            bench_fail($sformatf("aliasing rule: line %08h filled into set %0d way %0d, still valid in set %0d way %0d",
                                 line, set, way, alias_home[line] / DIR_WAYS, alias_home[line] % DIR_WAYS));
          alias_valid[set][way] = 1;
          alias_line[set][way] = line;
          alias_home[line] = set * DIR_WAYS + way;
        end
        FILL_DIR_INVALIDATE: begin
          if (alias_valid[set][way]) alias_home.delete(alias_line[set][way]);
          alias_valid[set][way] = 0;
        end
        FILL_DIR_INVALIDATE_ALL: alias_clear();
        default: ;
      endcase
    endfunction

    function void alias_clear();
      for (int s = 0; s < 64; s++)
        for (int w = 0; w < DIR_WAYS; w++) alias_valid[s][w] = 0;
      alias_home.delete();
    endfunction

    // A fill transferred at the edge that ends cycle a
    function void transferred(fill_t f, longint a);
      if (fill_queue.size() > 0) void'(fill_queue.pop_front());
      fill_transfers++;
      last_fill_cycle = a;
      fill_log.push_back(f);
      if (fill_log.size() > 2000) void'(fill_log.pop_front());
      alias_check(f);
    endfunction

    // -------------------------------------------------------------------------------------------
    // Issue unit reactions

    function void start_split(int serial, bit [63:0] ea, longint n);
      request_t r;
      int count;
      int first_count;
      int one;
      int two;
      r = requests[serial];
      count = int'(r.size) + 1;
      first_count = 16 - int'(ea[3:0]);
      one = new_request(r.pipe, ea, r.mode, 3'(first_count - 1), 1'b0, r.store, 1'b1);
      two = new_request(r.pipe, mode_mask(ea + 64'(first_count), r.mode), r.mode,
                        3'(count - first_count - 1), 1'b0, r.store, 1'b1);
      requests[one].parent = serial;
      requests[two].parent = serial;
      requests[serial].part_one = one;
      requests[serial].part_two = two;
      requests[serial].parts_done = 0;
      enqueue(one, n + 1);
      enqueue(two, n + 1);
    endfunction

    // Merge the parts and compare with memory
    function void merge_parts(int serial);
      request_t r;
      request_t one;
      request_t two;
      int count;
      int first_count;
      bit [63:0] merged;
      bit [63:0] wanted;
      r = requests[serial];
      one = requests[r.part_one];
      two = requests[r.part_two];
      count = int'(r.size) + 1;
      first_count = int'(one.size) + 1;
      if (!r.store) begin
        merged = 0;
        wanted = 0;
        for (int j = 0; j < first_count; j++)
          merged[8*(count-1-j) +: 8] = one.last.data[8*(first_count-1-j) +: 8];
        for (int j = 0; j < count - first_count; j++)
          merged[8*(count-1-first_count-j) +: 8] = two.last.data[8*(count-first_count-1-j) +: 8];
        for (int j = 0; j < count; j++)
          wanted[8*(count-1-j) +: 8] = memory_byte(translate(mode_mask(r.ea + 64'(j), r.mode)));
        if (r.sign && (count == 2 || count == 4)) begin
          for (int b = count; b < 8; b++) begin
            merged[8*b +: 8] = {8{merged[8*count-1]}};
            wanted[8*b +: 8] = {8{wanted[8*count-1]}};
          end
        end
        if (merged != wanted)
          bench_fail($sformatf("split load at %016h: merged parts %016h, memory holds %016h", r.ea,
                               merged, wanted));
      end
      finish_request(serial);
    endfunction

    function void complete(int serial, res_t res, longint n);
      int parent;
      if (!requests[serial].store) begin
        loads_completed++;
        if (int'(n - requests[serial].c0) > max_load_latency)
          max_load_latency = int'(n - requests[serial].c0);
      end
      finish_request(serial);
      parent = requests[serial].parent;
      if (parent != 0) begin
        requests[parent].parts_done++;
        if (requests[parent].parts_done == 2) merge_parts(parent);
      end
    endfunction

    function void react(int serial, res_t res, longint n);
      request_t r;
      longint later;
      r = requests[serial];

      // Resend in the next cycle and leave the refills to the test's own miss logic
      if (refill_by_test) begin
        enqueue(serial, n + 1);
        return;
      end

      if (res.cause != CAUSE_NOT_READY) requests[serial].tries++;
      if (requests[serial].tries > 60) begin
        bench_fail($sformatf("operation %0d at %016h did not complete after %0d attempts (last cause %0d)",
                             serial, r.ea, r.attempts, res.cause));
        return;
      end
      later = n + 1 + rng.below(3);
      case (int'(res.cause))
        CAUSE_OPERAND_PARITY, CAUSE_RESIDUE: begin
          requests[serial].fault = 0;
          requests[serial].explicit = 0;
        end
        CAUSE_TLB_ECC_DOUBLE, CAUSE_TLB_ECC_SINGLE: begin
          tlb_rewrite_set(int'(r.ea[18:12]));
          later = n + 3 + fill_queue.size();
        end
        CAUSE_TLB_MULTI: begin
          shadow_tlb_invalidate(int'(r.ea[18:12]), 1, tlb_shadow[int'(r.ea[18:12])][1].vtag, 0);
          later = n + 3 + fill_queue.size();
        end
        CAUSE_TLB_MISS: begin
          tlb_install(r.ea);
          later = n + 3 + fill_queue.size();
        end
        CAUSE_STATE_PARITY, CAUSE_DIR_ECC_DOUBLE, CAUSE_DIR_ECC_SINGLE, CAUSE_DIR_MULTI: begin
          dir_rewrite_set(int'(r.ea[13:8]));
          later = n + 3 + fill_queue.size();
        end
        CAUSE_DIR_MISS: begin
          dir_install(r.ea);
          later = n + 3 + fill_queue.size();
        end
        CAUSE_CROSSING: begin
          if (res.data != r.ea)
            bench_fail($sformatf("crossing operation returned EA %016h, expected %016h", res.data, r.ea));
          start_split(serial, res.data, n);
          return;
        end
        default: ;
      endcase
      enqueue(serial, later);
    endfunction

    function void result(int p, res_t res, longint n);
      int serial;
      if (!inflight_valid[p][res.id]) begin
        bench_fail($sformatf("pipe %0d result for id %0d that the bench did not issue", p, res.id));
        return;
      end
      serial = inflight_serial[p][res.id];
      inflight_valid[p][res.id] = 0;
      if (requests[serial].c0 + 6 != n)
        bench_fail($sformatf("pipe %0d result of id %0d in cycle %0d, issued in %0d", p, res.id, n,
                             requests[serial].c0));
      if (!requests[serial].first_seen) begin
        requests[serial].first_seen = 1;
        requests[serial].first = res;
      end
      requests[serial].last = res;
      results_total++;
      cause_seen[res.cause]++;
      if (res.replay) replays_total++;
      if (window_start >= 0 && n >= window_start && n < window_end && !res.replay) window_results++;
      if (!res.replay) complete(serial, res, n);
      else if (!requests[serial].resend) finish_request(serial);
      else react(serial, res, n);
    endfunction

    // Operations in flight and fills in the queue are lost in a core reset
    function void core_reset_seen();
      for (int p = 0; p < 2; p++) begin
        for (int id = 0; id < 64; id++) begin
          if (inflight_valid[p][id]) begin
            int serial;
            serial = inflight_serial[p][id];
            inflight_valid[p][id] = 0;
            requests[serial].lost = 1;
            if (requests[serial].resend) enqueue(serial, 0);
            else finish_request(serial);
          end
        end
      end
      fill_queue.delete();
      shadow_clear();
      alias_clear();
    endfunction

    // -------------------------------------------------------------------------------------------
    // Background traffic

    function int random_request(int pipe);
      bit [63:0] ea;
      bit [51:0] page;
      int size;
      int offset;
      int serial;
      page = traffic_pages[rng.below(traffic_pages.size())];
      size = rng.below(8);
      if (size > 0 && rng.chance(crossing_percent)) offset = 16 - size + rng.below(size);
      else offset = rng.below(16 - size);
      ea = {page, 4'(rng.below(16)), 4'(rng.below(16)), 4'(offset)};
      serial = new_request(pipe, ea, pick_mode(ea), 3'(size), rng.chance(50), rng.chance(store_percent),
                           1'b1);
      if (rng.chance(fault_percent)) requests[serial].fault = 1 + rng.below(5);
      return serial;
    endfunction

    function int workload_request(int pipe);
      bit [63:0] ea;
      int size;
      int offset;
      case (rng.below(8))
        0: size = 0;
        1, 2: size = 1;
        3, 4: size = 3;
        5, 6: size = 7;
        default: size = rng.below(8);
      endcase
      offset = rng.below(16 - size);
      if (size == 1 || size == 3 || size == 7) offset = offset & ~size;
      ea = resident[rng.below(resident.size())] | 64'(rng.below(16) * 16 + offset);
      return new_request(pipe, ea, pick_mode(ea), 3'(size), rng.chance(40), rng.chance(store_percent),
                         1'b1);
    endfunction

    // -------------------------------------------------------------------------------------------
    // Inputs of one cycle

    function int queue_length(int p);
      return (p == 0) ? issue_queue_0.size() : issue_queue_1.size();
    endfunction

    function int queue_head(int p);
      return (p == 0) ? issue_queue_0[0] : issue_queue_1[0];
    endfunction

    function issue_t issue_for(int p, longint n, bit permit);
      int serial;
      int id;
      issue_t op;
      serial = 0;
      op = idle_operands();
      permit = permit && !hold_issue;
      if (permit && queue_length(p) > 0 && requests[queue_head(p)].not_before <= n) begin
        serial = (p == 0) ? issue_queue_0.pop_front() : issue_queue_1.pop_front();
      end else if (permit && background != BG_NONE && outstanding < background_limit) begin
        serial = (background == BG_WORKLOAD) ? workload_request(p) : random_request(p);
      end
      if (serial == 0) return op;
      if (requests[serial].id >= 0) begin
        id = requests[serial].id;
        if (inflight_valid[p][id]) bench_fail($sformatf("bench: pipe %0d id %0d already in flight", p, id));
      end else begin
        id = next_id[p];
        while (inflight_valid[p][id]) id = (id + 1) % 64;
        next_id[p] = (id + 1) % 64;
      end
      if (requests[serial].explicit) op = requests[serial].operands;
      else op = make_operands(requests[serial].ea, requests[serial].mode, requests[serial].size,
                              requests[serial].sign, requests[serial].store, requests[serial].fault);
      op.valid = 1;
      op.id = 6'(id);
      inflight_serial[p][id] = serial;
      inflight_valid[p][id] = 1;
      requests[serial].c0 = n;
      requests[serial].attempts++;
      issue_log[p][issue_log_count[p] % 1024] = n;
      issue_log_count[p]++;
      return op;
    endfunction

    function fill_t fill_for(longint n, bit core_running);
      fill_t f;
      f = fill_junk();
      if (core_running && fill_queue.size() > 0 && fill_queue[0].not_before <= n &&
          !(inject_busy && fill_queue[0].fill.command <= FILL_DIR_INVALIDATE)) begin
        f = fill_queue[0].fill;
      end
      return f;
    endfunction

    function bit err_ready_for();
      if (err_ready_percent >= 100) return 1;
      if (err_ready_percent <= 0) return 0;
      return rng.chance(err_ready_percent);
    endfunction

    function bit issued_in(int p, longint cycle);
      for (int i = 0; i < 1024 && i < issue_log_count[p]; i++) if (issue_log[p][i] == cycle) return 1;
      return 0;
    endfunction

    // A report with these fields taken since the mark
    function string report_mismatch(int mark, int pipe, int cause, int way, int syndrome, string what);
      bit found;
      found = 0;
      for (int i = mark; i < err_log.size(); i++) begin
        if (int'(err_log[i].pipe) == pipe && int'(err_log[i].cause) == cause) begin
          found = 1;
          if (int'(err_log[i].way) != way || int'(err_log[i].syndrome) != syndrome)
            return $sformatf("%s: report way %0d syndrome %02h, test expects way %0d syndrome %02h",
                             what, err_log[i].way, err_log[i].syndrome, way, syndrome);
        end
      end
      if (!found) return $sformatf("%s: no report of cause %0d from pipe %0d", what, cause, pipe);
      return "";
    endfunction

  endclass

endpackage
