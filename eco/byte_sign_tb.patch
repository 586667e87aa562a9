--- a/tb/lsu_ref_model.sv
+++ b/tb/lsu_ref_model.sv
@@ -123,7 +123,7 @@
       end
       sign_bit = data[8*count-1];
       for (int b = count; b < 8; b++) begin
-        if (sign && (count == 2 || count == 4)) begin
+        if (sign && (count == 1 || count == 2 || count == 4)) begin
           data[8*b +: 8] = {8{sign_bit}};
           parity[b] = SIGN_PARITY_IS_ONE ? 1'b1 : ~sign_bit;
         end else begin
--- a/tb/lsu_tb_pkg.sv
+++ b/tb/lsu_tb_pkg.sv
@@ -261,12 +261,26 @@
     return x ^ (x >> 31);
   endfunction
 
+  // Quadwords that a test placed over the seeded contents, by absolute address [39:4]
+  bit [127:0] placed_data [bit [35:0]];
+  bit [15:0]  placed_parity [bit [35:0]];
+
+  function automatic void place_quadword(bit [35:0] quadword, bit [127:0] data, bit [15:0] parity);
+    placed_data[quadword] = data;
+    placed_parity[quadword] = parity;
+  endfunction
+
   // Memory contents: one quadword per absolute address [39:4], with a few bad parity bits
   function automatic void memory_quadword(bit [35:0] quadword, output bit [127:0] data,
                                           output bit [15:0] parity);
     bit [63:0] low;
     bit [63:0] high;
     bit [63:0] noise;
+    if (placed_data.exists(quadword)) begin
+      data = placed_data[quadword];
+      parity = placed_parity[quadword];
+      return;
+    end
     low = mix64({28'd0, quadword} ^ memory_seed);
     high = mix64(low ^ 64'h5851_F42D_4C95_7F2D);
     noise = mix64(high);
--- a/tb/lsu_tb.sv
+++ b/tb/lsu_tb.sv
@@ -774,6 +774,7 @@
       "workload":   begin rp_period_ns = 5.0;    rp_phase_ns = 1.3;   end
       "fill":       begin rp_period_ns = 5.0;    rp_phase_ns = 0.77;  end
       "sizes":      begin rp_period_ns = 4.985;  rp_phase_ns = 2.2;   end
+      "byte_sign":  begin rp_period_ns = 4.991;  rp_phase_ns = 1.47;  end
       "ecc":        begin rp_period_ns = 4.97;   rp_phase_ns = 0.31;  end
       "core_reset": begin rp_period_ns = 5.03;   rp_phase_ns = 1.9;   end
       "rp_reset":   begin rp_period_ns = 5.047;  rp_phase_ns = 0.123; end
@@ -810,6 +811,7 @@
       "workload":   test_workload();
       "fill":       test_fill();
       "sizes":      test_sizes();
+      "byte_sign":  test_byte_sign();
       "ecc":        test_ecc();
       "core_reset": test_core_reset();
       "rp_reset":   test_rp_reset();
@@ -1250,6 +1252,266 @@
   endtask
 
   // ---------------------------------------------------------------------------------------------
+  // Signed and unsigned byte loads
+
+  localparam int AFTER_CORE_RESET = 0;
+  localparam int AFTER_SWEEP      = 1;
+  localparam int AFTER_RP_RESET   = 2;
+
+  bit [63:0] byte_lines [$];
+  int        byte_checked [2][16][2][2];
+  int        byte_after_reset [3][2][2][2];
+
+  // Fill the lines with known quadwords: bytes with bit 7 set in odd quadwords, clear in even ones
+  function automatic void place_byte_line(bit [63:0] line);
+    bit [39:0] absolute;
+    bit [127:0] data;
+    bit [15:0] parity;
+    for (int q = 0; q < 16; q++) begin
+      data = {core.rng.next(), core.rng.next()};
+      for (int b = 0; b < 16; b++) begin
+        case (q)
+          0: data[8*b +: 8] = 8'h7F;
+          1: data[8*b +: 8] = 8'h80;
+          14: data[8*b +: 8] = 8'h00;
+          15: data[8*b +: 8] = 8'hFF;
+          default: data[8*b + 7] = 1'(q % 2);
+        endcase
+
+        // Flip some parity bits, which a loaded byte must carry through unchanged
+        parity[b] = (~^data[8*b +: 8]) ^ core.rng.chance(20);
+      end
+      absolute = core.translate(line + 64'(16 * q));
+      place_quadword(absolute[39:4], data, parity);
+    end
+  endfunction
+
+  // A byte load from a placed line, in a quadword whose bytes have bit 7 = high
+  function automatic int byte_load(int pipe, bit [63:0] line, int offset, bit sign, bit high,
+                                   bit resend);
+    bit [63:0] ea;
+    ea = line + 64'(32 * core.rng.below(8) + 16 * int'(high) + offset);
+    return core.new_request(pipe, ea, core.pick_mode(ea), 3'd0, sign, 1'b0, resend);
+  endfunction
+
+  // A store of any size, or a load of 2 to 8 bytes, signed or not, within one quadword
+  function automatic int byte_neighbour(int pipe);
+    bit [63:0] ea;
+    bit store;
+    int size;
+    store = core.rng.chance(35);
+    size = store ? core.rng.below(8) : 1 + core.rng.below(7);
+    ea = core.resident[core.rng.below(core.resident.size())] |
+         64'(16 * core.rng.below(16) + core.rng.below(16 - size));
+    return core.new_request(pipe, ea, core.pick_mode(ea), 3'(size), core.rng.chance(50), store, 1'b1);
+  endfunction
+
+  // Check a byte load against the placed data, or against its EA if replayed, and return bit 7 of byte 0
+  function automatic bit check_byte_load(int serial, string what);
+    request_t r;
+    bit [39:0] absolute;
+    bit [7:0] value;
+    bit [63:0] data;
+    bit [7:0] parity;
+    r = core.requests[serial];
+    if (!r.first_seen) begin
+      bench_fail($sformatf("%s: no result", what));
+      return 0;
+    end
+    if (r.last.replay) begin
+      data = r.ea;
+      parity = parity64(r.ea);
+    end else begin
+      absolute = core.translate(r.ea);
+      if (!placed_data.exists(absolute[39:4])) begin
+        bench_fail($sformatf("bench: byte load at %016h outside the placed lines", r.ea));
+        return 0;
+      end
+      value = placed_data[absolute[39:4]][8 * absolute[3:0] +: 8];
+      data = {{56{r.sign & value[7]}}, value};
+      parity = {7'h7F, placed_parity[absolute[39:4]][absolute[3:0]]};
+    end
+    if (r.last.data != data || r.last.parity != parity)
+      bench_fail($sformatf("%s: pipe %0d byte load at %016h, signed %0d: data %016h parity %02h, expected %016h %02h",
+                           what, r.pipe, r.ea, r.sign, r.last.data, r.last.parity, data, parity));
+    return data[7];
+  endfunction
+
+  // Byte loads on both pipes in every offset, each between two other operations of its pipe
+  task automatic byte_loads_in_traffic(int round);
+    int loads [2][4];
+    int serial;
+    int combination;
+    int counted;
+    longint c0;
+    bit negative;
+    bit [63:0] line;
+    for (int offset = 0; offset < 16; offset++) begin
+      for (int k = 0; k < 4; k++) begin
+        for (int p = 0; p < 2; p++) begin
+          combination = (k + p + round) % 4;
+          line = byte_lines[core.rng.below(byte_lines.size())];
+          core.enqueue(byte_neighbour(p), 0);
+          loads[p][k] = byte_load(p, line, offset, 1'(combination % 2), 1'(combination / 2), 1'b1);
+          core.enqueue(loads[p][k], 0);
+          core.enqueue(byte_neighbour(p), 0);
+        end
+        wait_cycles(4 + core.rng.below(4));
+      end
+      counted = 0;
+      for (int p = 0; p < 2; p++) begin
+        for (int k = 0; k < 4; k++) begin
+          serial = loads[p][k];
+          wait_done(serial);
+          negative = check_byte_load(serial, $sformatf("offset %0d", offset));
+          c0 = core.requests[serial].c0;
+          if (core.issued_in(p, c0 - 1) && core.issued_in(p, c0 + 1)) begin
+            byte_checked[p][offset][core.requests[serial].sign][negative]++;
+            counted++;
+          end
+        end
+      end
+      if (offset % 4 == 3) note($sformatf("round %0d offset %0d: %0d of 8 loads between other operations", round,
+                                          offset, counted));
+    end
+  endtask
+
+  task automatic test_byte_sign();
+    int first [2];
+    int hits [2];
+    int missing;
+    int total;
+    longint rise;
+    longint at;
+    bit negative;
+    bit high;
+    bit [63:0] ea;
+    bit [63:0] line;
+    bit [63:0] working [$];
+    power_on(9.3, 20.5);
+    core.setup_pages(4, 4, 4);
+    working = {core.low_pages, core.mid_pages, core.high_pages};
+
+    step_begin("place the byte lines and map the working set");
+    foreach (working[i]) begin
+      byte_lines.push_back(working[i] + 64'h0300);
+      byte_lines.push_back(working[i] + 64'h0C00);
+    end
+    foreach (byte_lines[i]) place_byte_line(byte_lines[i]);
+    foreach (working[i]) begin
+      core.tlb_install(working[i]);
+      for (int k = 0; k < 16; k++) begin
+        core.dir_install(working[i] + 64'(k) * 64'h100);
+        core.resident.push_back(working[i] + 64'(k) * 64'h100);
+      end
+    end
+    wait_fills();
+    note($sformatf("%0d byte lines placed, %0d lines resident", byte_lines.size(), core.resident.size()));
+
+    step_begin("byte loads in mid-traffic, every offset, both pipes");
+    core.store_percent = 30;
+    core.err_ready_percent = 100;
+    core.background_limit = 24;
+    core.background = BG_WORKLOAD;
+    wait_cycles(20);
+    for (int round = 0; round < 3; round++) byte_loads_in_traffic(round);
+    missing = 0;
+    total = 0;
+    for (int p = 0; p < 2; p++)
+      for (int offset = 0; offset < 16; offset++)
+        for (int s = 0; s < 2; s++)
+          for (int v = 0; v < 2; v++) begin
+            total += byte_checked[p][offset][s][v];
+            if (byte_checked[p][offset][s][v] == 0) begin
+              note($sformatf("not checked: pipe %0d offset %0d signed %0d bit 7 = %0d", p, offset, s, v));
+              missing++;
+            end
+          end
+    note($sformatf("%0d byte loads checked in mid-traffic, %0d cases missing", total, missing));
+    if (missing > 0) bench_fail($sformatf("%0d byte load cases not checked in mid-traffic", missing));
+
+    // Signs alternate by round, and bit 7 by round and pipe
+    step_begin("byte loads in the first cycle after a register-port reset");
+    for (int k = 0; k < 4; k++) begin
+      wait_cycles(20 + core.rng.below(30));
+      wait_rp_idle();
+      pulse_rp_reset(4.0);
+      at = edge_count + 1;
+      for (int p = 0; p < 2; p++) begin
+        first[p] = byte_load(p, byte_lines[core.rng.below(byte_lines.size())], core.rng.below(16), 1'(k % 2),
+                             1'((k / 2 + p) % 2), 1'b0);
+        core.enqueue(first[p], at);
+      end
+      for (int p = 0; p < 2; p++) begin
+        wait_done(first[p]);
+        if (core.requests[first[p]].c0 != at)
+          bench_fail("bench: byte load not in the first cycle after rp_rst_n rose");
+        expect_cause(first[p], 0, "byte load after the register-port reset");
+        negative = check_byte_load(first[p], "after the register-port reset");
+        byte_after_reset[AFTER_RP_RESET][p][k % 2][negative]++;
+      end
+    end
+    note("register port still answers");
+    expect_register(REG_ID, ID_VALUE, "ID after the register-port resets");
+    core.background = BG_NONE;
+    wait_all();
+
+    step_begin("byte loads in the first permitted cycle after a core reset and in the first hit cycle");
+    for (int k = 0; k < 4; k++) begin
+      pulse_core_reset(4.0, 1'(k % 2));
+      @(cycle_done);
+      rise = rise_cycle;
+      for (int p = 0; p < 2; p++) begin
+        high = 1'((k / 2 + p) % 2);
+        ea = byte_lines[core.rng.below(byte_lines.size())] + 64'(128 * int'(high) + core.rng.below(128));
+        first[p] = core.new_request(p, ea, core.pick_mode(ea), 3'd0, 1'(k % 2), 1'b0, 1'b0);
+        core.enqueue(first[p], rise + 4);
+      end
+
+      // Both fills wait through the sweep, so the line hits from the second cycle with fill_ready high
+      line = byte_lines[core.rng.below(byte_lines.size())];
+      core.tlb_install(line);
+      core.dir_install(line);
+      wait_ready();
+      for (int p = 0; p < 2; p++) begin
+        hits[p] = byte_load(p, line, core.rng.below(16), 1'(k % 2), 1'((k / 2 + p) % 2), 1'b0);
+        core.enqueue(hits[p], ready_cycle + 2);
+      end
+      for (int p = 0; p < 2; p++) begin
+        wait_done(first[p]);
+        wait_done(hits[p]);
+        if (core.requests[first[p]].c0 != rise + 4)
+          bench_fail("bench: byte load not in the first permitted cycle after rst_n rose");
+        if (core.requests[hits[p]].c0 != ready_cycle + 2)
+          bench_fail("bench: byte load not in the second cycle with fill_ready high");
+        expect_cause(first[p], CAUSE_NOT_READY, "byte load in the first permitted cycle");
+        expect_cause(hits[p], 0, "byte load in the first hit cycle");
+        negative = check_byte_load(first[p], "first permitted cycle after the core reset");
+        byte_after_reset[AFTER_CORE_RESET][p][k % 2][negative]++;
+        negative = check_byte_load(hits[p], "first hit cycle after the core reset");
+        byte_after_reset[AFTER_SWEEP][p][k % 2][negative]++;
+      end
+      note($sformatf("core reset %0d: rst_n rose in cycle %0d, fill_ready in cycle %0d", k, rise, ready_cycle));
+    end
+
+    step_begin("every case after the resets checked");
+    missing = 0;
+    total = 0;
+    for (int kind = 0; kind < 3; kind++)
+      for (int p = 0; p < 2; p++)
+        for (int s = 0; s < 2; s++)
+          for (int v = 0; v < 2; v++) begin
+            total += byte_after_reset[kind][p][s][v];
+            if (byte_after_reset[kind][p][s][v] == 0) begin
+              note($sformatf("not checked: reset case %0d pipe %0d signed %0d bit 7 = %0d", kind, p, s, v));
+              missing++;
+            end
+          end
+    note($sformatf("%0d byte loads checked after the resets, %0d cases missing", total, missing));
+    if (missing > 0) bench_fail($sformatf("%0d byte load cases not checked after a reset", missing));
+  endtask
+
+  // ---------------------------------------------------------------------------------------------
   // ECC, state parity and operand errors
 
   task automatic tlb_write_way(bit [63:0] ea, int way);
--- a/tb/run.sh
+++ b/tb/run.sh
@@ -10,6 +10,7 @@
   "+test=workload"
   "+test=fill"
   "+test=sizes"
+  "+test=byte_sign"
   "+test=ecc"
   "+test=core_reset"
   "+test=rp_reset"
