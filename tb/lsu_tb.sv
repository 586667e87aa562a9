// Erromango-LSU testbench

`timescale 1ns/1ps

module lsu_tb;

  import lsu_tb_pkg::*;
  import lsu_ref_model_pkg::*;
  import lsu_dcache_model_pkg::*;
  import lsu_core_model_pkg::*;

  // Run settings
  string  test_name = "workload";
  int     seed = 1;
  real    period_ns = 1.111;
  real    rp_period_ns = 5.0;
  real    rp_phase_ns = 1.3;
  string  bench_fault = "";
  longint cycle_limit = 20000;

  // Clocks and resets
  logic clk = 0;
  logic rp_clk = 0;
  logic rst_n = 0;
  logic rp_rst_n = 0;
  bit   clocks_run = 1;

  // Issue ports
  logic        iss0_valid = 0;
  logic [5:0]  iss0_id = 0;
  logic [63:0] iss0_base = 0;
  logic [7:0]  iss0_base_parity = 0;
  logic [3:0]  iss0_base_residue = 0;
  logic [63:0] iss0_index = 0;
  logic [7:0]  iss0_index_parity = 0;
  logic [3:0]  iss0_index_residue = 0;
  logic [19:0] iss0_disp = 0;
  logic [1:0]  iss0_mode = 0;
  logic [2:0]  iss0_size = 0;
  logic        iss0_signed = 0;
  logic        iss0_store = 0;
  logic        iss1_valid = 0;
  logic [5:0]  iss1_id = 0;
  logic [63:0] iss1_base = 0;
  logic [7:0]  iss1_base_parity = 0;
  logic [3:0]  iss1_base_residue = 0;
  logic [63:0] iss1_index = 0;
  logic [7:0]  iss1_index_parity = 0;
  logic [3:0]  iss1_index_residue = 0;
  logic [19:0] iss1_disp = 0;
  logic [1:0]  iss1_mode = 0;
  logic [2:0]  iss1_size = 0;
  logic        iss1_signed = 0;
  logic        iss1_store = 0;

  // Data-cache ports
  logic                dcx0_valid;
  logic [9:0]          dcx0_index;
  logic                dcx1_valid;
  logic [9:0]          dcx1_index;
  logic                dca0_valid;
  logic                dca0_store;
  logic [39:0]         dca0_abs;
  logic [4:0]          dca0_abs_parity;
  logic [DIR_WAYS-1:0] dca0_way;
  logic                dca1_valid;
  logic                dca1_store;
  logic [39:0]         dca1_abs;
  logic [4:0]          dca1_abs_parity;
  logic [DIR_WAYS-1:0] dca1_way;
  logic [127:0]        dcq0_data = 0;
  logic [15:0]         dcq0_parity = 0;
  logic [127:0]        dcq1_data = 0;
  logic [15:0]         dcq1_parity = 0;

  // Result bus
  logic        res0_valid;
  logic [5:0]  res0_id;
  logic        res0_replay;
  logic [3:0]  res0_cause;
  logic [63:0] res0_data;
  logic [7:0]  res0_parity;
  logic        res1_valid;
  logic [5:0]  res1_id;
  logic        res1_replay;
  logic [3:0]  res1_cause;
  logic [63:0] res1_data;
  logic [7:0]  res1_parity;

  // Fill and error ports
  logic        fill_valid = 0;
  logic        fill_ready;
  logic [2:0]  fill_command = 0;
  logic [2:0]  fill_way = 0;
  logic [6:0]  fill_index = 0;
  logic [44:0] fill_vtag = 0;
  logic [27:0] fill_frame = 0;
  logic        err_valid;
  logic        err_ready = 0;
  logic        err_pipe;
  logic [5:0]  err_id;
  logic [3:0]  err_cause;
  logic [63:0] err_address;
  logic [2:0]  err_way;
  logic [6:0]  err_syndrome;

  // Register port and scan
  logic        rp_req;
  logic        rp_write;
  logic [7:0]  rp_addr;
  logic [31:0] rp_wdata;
  logic        rp_ack;
  logic [31:0] rp_rdata;
  logic        scan_en = 0;
  logic        test_mode = 0;
  logic [15:0] scan_in = 0;
  logic [15:0] scan_out;

  erromango_lsu dut (.*);

  lsu_rp_host host (
    .rp_clk   (rp_clk),
    .rp_rst_n (rp_rst_n),
    .rst_n    (rst_n),
    .rp_req   (rp_req),
    .rp_write (rp_write),
    .rp_addr  (rp_addr),
    .rp_wdata (rp_wdata),
    .rp_ack   (rp_ack),
    .rp_rdata (rp_rdata)
  );

  // ---------------------------------------------------------------------------------------------
  // Bench state

  lsu_ref_model        model;
  lsu_core_model       core;
  lsu_dcache_directory cache_directory;
  lsu_dcache_port      cache_port [2];

  event    cycle_done;
  bit      checks_on = 0;
  bit      driver_on = 0;
  longint  edge_count = 0;
  realtime edge_time = 0.0;
  bit      edge_rst_n = 0;
  int      reset_edges = 0;
  longint  rise_cycle = -100;
  realtime fall_time = -1.0;
  bit      rise_clean = 1;
  bit      ready_seen = 0;
  longint  ready_cycle = 0;
  bit      reset_handled = 0;
  int      steps_done = 0;

  // Driven values, kept for the model step at the next edge
  issue_t last_issue [2];
  fill_t  last_fill;
  bit     last_fill_ready = 0;
  bit     last_err_ready = 0;
  err_t   err_last_seen;

  // Register-port jobs, run one at a time by the server below
  typedef struct {
    bit        write;
    int        address;
    bit [31:0] data;
  } rp_job_t;

  rp_job_t   rp_jobs [$];
  int        rp_jobs_submitted = 0;
  int        rp_jobs_finished = 0;
  bit [31:0] rp_results [int];

  localparam bit [5:0] CTRL_ARM   = 6'h01;
  localparam bit [5:0] CTRL_PIPE0 = 6'h02;
  localparam bit [5:0] CTRL_PIPE1 = 6'h04;
  localparam bit [5:0] CTRL_BOTH  = 6'h06;
  localparam bit [5:0] CTRL_TAG   = 6'h08;
  localparam bit [5:0] CTRL_DATA  = 6'h10;
  localparam bit [5:0] CTRL_STATE = 6'h20;

  function automatic void note(string text);
    $display("[%0d] %s", edge_count, text);
  endfunction

  function automatic void step_begin(string name);
    steps_done++;
    $display("[%0d] step %s", edge_count, name);
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Edge bookkeeping

  always @(posedge clk) begin
    edge_count++;
    bench_cycle = edge_count;
    edge_time = $realtime;
    edge_rst_n = rst_n;
    if (!rst_n) begin
      reset_edges++;
      if (reset_edges >= 2) checks_on = 1;
    end
    if (checks_on && (iss0_valid || iss1_valid) && (!rst_n || edge_count - rise_cycle < 5))
      bench_fail("bench presented an operation before the 5th clk edge after rst_n rose");
    if (edge_count > cycle_limit) bench_fail("watchdog");
  end

  always @(posedge rst_n) begin
    rise_cycle = edge_count;
    rise_clean = ($realtime - edge_time) <= period_ns - 0.1;
    ready_seen = 0;
  end

  always @(negedge rst_n) begin
    fall_time = $realtime;
    ready_seen = 0;
    #0.001;
    if (checks_on) begin
      if (fill_ready !== 1'b0) bench_fail("fill_ready did not fall at once with rst_n");
      if (err_valid !== 1'b0) bench_fail("err_valid did not fall at once with rst_n");
      if ({err_pipe, err_id, err_cause, err_address, err_way, err_syndrome} !== '0)
        bench_fail("err fields not 0 once err_valid fell with rst_n");
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Pins

  function automatic dcx_t seen_dcx(int p);
    dcx_t v;
    v.valid = p ? dcx1_valid : dcx0_valid;
    v.index = p ? dcx1_index : dcx0_index;
    return v;
  endfunction

  function automatic dca_t seen_dca(int p);
    dca_t v;
    v.valid = p ? dca1_valid : dca0_valid;
    v.store = p ? dca1_store : dca0_store;
    v.abs = p ? dca1_abs : dca0_abs;
    v.abs_parity = p ? dca1_abs_parity : dca0_abs_parity;
    v.way = p ? dca1_way : dca0_way;
    return v;
  endfunction

  function automatic res_t seen_res(int p);
    res_t v;
    v.valid = p ? res1_valid : res0_valid;
    v.id = p ? res1_id : res0_id;
    v.replay = p ? res1_replay : res0_replay;
    v.cause = p ? res1_cause : res0_cause;
    v.data = p ? res1_data : res0_data;
    v.parity = p ? res1_parity : res0_parity;
    return v;
  endfunction

  function automatic err_t seen_err();
    err_t v;
    v.valid = err_valid;
    v.pipe = err_pipe;
    v.id = err_id;
    v.cause = err_cause;
    v.address = err_address;
    v.way = err_way;
    v.syndrome = err_syndrome;
    return v;
  endfunction

  function automatic bit [10:0] dcx_bits(dcx_t v);
    return {v.valid, v.index};
  endfunction

  function automatic bit [54:0] dca_bits(dca_t v);
    return {v.valid, v.store, v.abs, v.abs_parity, v.way};
  endfunction

  function automatic bit [83:0] res_bits(res_t v);
    return {v.valid, v.id, v.replay, v.cause, v.data, v.parity};
  endfunction

  function automatic bit [85:0] err_bits(err_t v);
    return {v.valid, v.pipe, v.id, v.cause, v.address, v.way, v.syndrome};
  endfunction

  function automatic string dca_text(dca_t v);
    return $sformatf("valid %0d store %0d abs %010h parity %02h way %b", v.valid, v.store, v.abs,
                     v.abs_parity, v.way);
  endfunction

  function automatic string res_text(res_t v);
    return $sformatf("valid %0d id %0d replay %0d cause %0d data %016h parity %02h", v.valid, v.id,
                     v.replay, v.cause, v.data, v.parity);
  endfunction

  function automatic string err_text(err_t v);
    return $sformatf("valid %0d pipe %0d id %0d cause %0d address %016h way %0d syndrome %02h",
                     v.valid, v.pipe, v.id, v.cause, v.address, v.way, v.syndrome);
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Cycle driver: model step, output checks, data cache, inputs

  function automatic void check_outputs(longint n);
    dcx_t expected_dcx [2];
    bit dcx_free [2];
    dca_t expected_dca [2];
    res_t expected_res [2];
    err_t expected_err;
    bit lenient;
    model.expected(n, expected_dcx, dcx_free, expected_dca, expected_res, expected_err);
    lenient = fall_time > edge_time && !rst_n;

    if ($isunknown({dcx0_valid, dcx0_index, dcx1_valid, dcx1_index, dca0_valid, dca0_store,
                    dca0_abs, dca0_abs_parity, dca0_way, dca1_valid, dca1_store, dca1_abs,
                    dca1_abs_parity, dca1_way, res0_valid, res0_id, res0_replay, res0_cause,
                    res0_data, res0_parity, res1_valid, res1_id, res1_replay, res1_cause,
                    res1_data, res1_parity, fill_ready, err_valid, err_pipe, err_id, err_cause,
                    err_address, err_way, err_syndrome}))
      bench_fail("unknown value on an output");

    for (int p = 0; p < 2; p++) begin
      dcx_t dcx;
      dca_t dca;
      res_t res;
      dcx = seen_dcx(p);
      dca = seen_dca(p);
      res = seen_res(p);
      if (dcx_bits(dcx) != dcx_bits(expected_dcx[p]) &&
          !((dcx_free[p] || lenient) && dcx_bits(dcx) == 0))
        bench_fail($sformatf("pipe %0d dcx: expected valid %0d index %03h, seen valid %0d index %03h",
                             p, expected_dcx[p].valid, expected_dcx[p].index, dcx.valid, dcx.index));
      if (dca_bits(dca) != dca_bits(expected_dca[p]) && !(lenient && dca_bits(dca) == 0))
        bench_fail($sformatf("pipe %0d dca: expected %s, seen %s", p, dca_text(expected_dca[p]),
                             dca_text(dca)));
      if (res_bits(res) != res_bits(expected_res[p]) && !(lenient && res_bits(res) == 0))
        bench_fail($sformatf("pipe %0d res: expected %s, seen %s", p, res_text(expected_res[p]),
                             res_text(res)));
    end

    if (!rst_n) expected_err = '{0, 0, 0, 0, 0, 0, 0};
    if (err_bits(seen_err()) != err_bits(expected_err))
      bench_fail($sformatf("err: expected %s, seen %s", err_text(expected_err), err_text(seen_err())));

    // fill_ready rises in the cycle that ends at the 131st edge after rst_n rises
    if (!rst_n) begin
      if (fill_ready) bench_fail("fill_ready high while rst_n is low");
    end else if (!ready_seen) begin
      longint latest;
      latest = rise_cycle + (rise_clean ? 130 : 131);
      if (fill_ready) begin
        if (n < rise_cycle + 130 || n > latest)
          bench_fail($sformatf("fill_ready rose %0d cycles after rst_n, expected 130", n - rise_cycle));
        ready_seen = 1;
        ready_cycle = n;
        model.sweep_done();
      end else if (n >= latest) begin
        bench_fail($sformatf("fill_ready still low %0d cycles after rst_n rose", n - rise_cycle));
      end
    end else if (!fill_ready) begin
      bench_fail("fill_ready fell while the core was out of reset");
    end
    model.note_ready(fill_ready && rst_n, edge_time);
  endfunction

  function automatic void drive_pins(issue_t issue [2], fill_t fill);
    iss0_valid = issue[0].valid;
    iss0_id = issue[0].id;
    iss0_base = issue[0].base;
    iss0_base_parity = issue[0].base_parity;
    iss0_base_residue = issue[0].base_residue;
    iss0_index = issue[0].index;
    iss0_index_parity = issue[0].index_parity;
    iss0_index_residue = issue[0].index_residue;
    iss0_disp = issue[0].disp;
    iss0_mode = issue[0].mode;
    iss0_size = issue[0].size;
    iss0_signed = issue[0].sign;
    iss0_store = issue[0].store;
    iss1_valid = issue[1].valid;
    iss1_id = issue[1].id;
    iss1_base = issue[1].base;
    iss1_base_parity = issue[1].base_parity;
    iss1_base_residue = issue[1].base_residue;
    iss1_index = issue[1].index;
    iss1_index_parity = issue[1].index_parity;
    iss1_index_residue = issue[1].index_residue;
    iss1_disp = issue[1].disp;
    iss1_mode = issue[1].mode;
    iss1_size = issue[1].size;
    iss1_signed = issue[1].sign;
    iss1_store = issue[1].store;
    fill_valid = fill.valid;
    fill_command = fill.command;
    fill_way = fill.way;
    fill_index = fill.index;
    fill_vtag = fill.vtag;
    fill_frame = fill.frame;
  endfunction

  function automatic void drive_cycle();
    longint n;
    bit reset_edge;
    bit permit;
    issue_t issue [2];
    fill_t fill;
    n = edge_count;

    // Model step for the edge that began this cycle
    if (n >= 1) begin
      reset_edge = !edge_rst_n || (n <= rise_cycle + 3);
      model.step(n - 1, edge_time, reset_edge, last_issue, last_fill, last_fill_ready, last_err_ready);
      if (model.problem != "") bench_fail(model.problem);
      if (!reset_edge && last_err_ready && err_last_seen.valid) core.err_log.push_back(err_last_seen);
      if (reset_edge) begin
        if (!reset_handled) begin
          core.core_reset_seen();
          cache_port[0].clear();
          cache_port[1].clear();
        end
        reset_handled = 1;
      end else begin
        reset_handled = 0;
        if (last_fill.valid && last_fill_ready) begin
          core.transferred(last_fill, n - 1);
          if (last_fill.command == FILL_DIR_WRITE)
            cache_directory.record(int'(last_fill.index[5:0]), int'(last_fill.way), last_fill.frame, n);
        end
      end
    end

    // Outputs of this cycle
    if (checks_on) check_outputs(n);
    err_last_seen = seen_err();
    if (!checks_on || !rst_n) err_last_seen.valid = 0;

    // Results
    if (checks_on && rst_n) begin
      for (int p = 0; p < 2; p++) begin
        res_t res;
        res = seen_res(p);
        if (res.valid) core.result(p, res, n);
      end
    end

    // Data cache
    for (int p = 0; p < 2; p++) begin
      bit [127:0] data;
      bit [15:0] parity;
      string error;
      cache_port[p].cycle(n, seen_dcx(p), seen_dca(p), data, parity, error);
      if (checks_on && error != "") bench_fail($sformatf("pipe %0d data cache: %s", p, error));
      if (p == 0) begin
        dcq0_data = data;
        dcq0_parity = parity;
      end else begin
        dcq1_data = data;
        dcq1_parity = parity;
      end
    end

    // Operations and fill
    permit = checks_on && rst_n && (n >= rise_cycle + ((bench_fault == "early") ? 3 : 4));
    for (int p = 0; p < 2; p++) issue[p] = core.issue_for(p, n, permit);
    fill = core.fill_for(n, rst_n);
    drive_pins(issue, fill);
    last_issue = issue;
    last_fill = fill;
    last_fill_ready = fill_ready && rst_n;

    // Error port
    err_ready = core.err_ready_for();
    last_err_ready = err_ready;
  endfunction

  always @(negedge clk) begin
    if (driver_on && !bench_failed) begin
      drive_cycle();
      ->cycle_done;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Register-port server

  task automatic run_job(rp_job_t job, output bit [31:0] value);
    realtime t0;
    realtime t1;
    bit abandoned;
    bit core_reset_inside;
    bit injection;
    longint events;
    string expectation;
    injection = job.write && job.address >= REG_INJECT_CONTROL && job.address <= REG_INJECT_MASK_HIGH;
    if (injection) core.inject_busy = 1;
    events = (job.address >= 0 && job.address < KEY_COUNT) ? model.reg_events[job.address] : 0;
    host.request(job.write, 8'(job.address), job.data, value, t0, t1, abandoned, core_reset_inside);
    if (job.write) begin
      model.write_done(job.address, job.data, events, abandoned ? $realtime : t1,
                       abandoned || core_reset_inside);
    end else if (!abandoned) begin
      if (!model.read_check(job.address, value, t0, t1, expectation))
        bench_fail($sformatf("read of register %02h returned %08h, expected %s", job.address, value,
                             expectation));
    end
    if (!abandoned) host.finish_transfer(abandoned);

    // Resolve an uncertain injection register before a fill can use it
    if (injection) begin
      if (!model.reg_known(job.address)) begin
        bit [31:0] check;
        host.request(1'b0, 8'(job.address), 32'd0, check, t0, t1, abandoned, core_reset_inside);
        if (!abandoned) host.finish_transfer(abandoned);
        if (abandoned || !model.read_check(job.address, check, t0, t1, expectation) ||
            !model.reg_known(job.address))
          bench_fail($sformatf("injection register %02h uncertain (%s)", job.address, expectation));
      end
      repeat (2) @(cycle_done);
      core.inject_busy = 0;
    end
  endtask

  initial begin
    rp_job_t job;
    bit [31:0] value;
    int ticket;
    ticket = 0;
    forever begin
      while (rp_jobs.size() == 0) @(negedge rp_clk);
      job = rp_jobs.pop_front();
      run_job(job, value);
      rp_results[ticket] = value;
      ticket++;
      rp_jobs_finished = ticket;
    end
  end

  function automatic int submit(bit write, int address, bit [31:0] data);
    rp_jobs.push_back('{write, address, data});
    return rp_jobs_submitted++;
  endfunction

  task automatic wait_job(int ticket);
    while (rp_jobs_finished <= ticket) @(negedge rp_clk);
  endtask

  task automatic read_register(int address, output bit [31:0] value);
    int ticket;
    ticket = submit(1'b0, address, 0);
    wait_job(ticket);
    value = rp_results[ticket];
  endtask

  task automatic write_register(int address, bit [31:0] value);
    wait_job(submit(1'b1, address, value));
  endtask

  task automatic expect_register(int address, bit [31:0] value, string what);
    bit [31:0] seen;
    read_register(address, seen);
    if (seen != value)
      bench_fail($sformatf("%s: register %02h reads %08h, test expects %08h", what, address, seen, value));
  endtask

  task automatic wait_rp_idle();
    while (rp_jobs_finished < rp_jobs_submitted) @(negedge rp_clk);
  endtask

  // Write only the mask words that change
  task automatic arm(bit [5:0] control, bit [63:0] mask);
    wait_rp_idle();
    if (!model.reg_known(REG_INJECT_MASK_LOW) ||
        model.reg_now[REG_INJECT_MASK_LOW].low0 != longint'(mask[31:0]))
      void'(submit(1'b1, REG_INJECT_MASK_LOW, mask[31:0]));
    if (!model.reg_known(REG_INJECT_MASK_HIGH) ||
        model.reg_now[REG_INJECT_MASK_HIGH].low0 != longint'(mask[63:32]))
      void'(submit(1'b1, REG_INJECT_MASK_HIGH, mask[63:32]));
    write_register(REG_INJECT_CONTROL, {26'd0, control | CTRL_ARM});
  endtask

  task automatic read_all_counters();
    for (int k = 0; k < 16; k++) void'(submit(1'b0, REG_COUNTER_BASE + k, 0));
    void'(submit(1'b0, REG_DROPPED_REPORTS, 0));
    void'(submit(1'b0, REG_STATUS, 0));
    wait_rp_idle();
  endtask

  // ---------------------------------------------------------------------------------------------
  // Test helpers

  task automatic wait_cycles(int count);
    repeat (count) @(cycle_done);
  endtask

  task automatic wait_ready();
    int guard;
    guard = 0;
    while (!(ready_seen && rst_n)) begin
      @(cycle_done);
      guard++;
      if (guard > 400) bench_fail("fill_ready never rose");
    end
  endtask

  task automatic wait_fills();
    int guard;
    guard = 0;
    while (core.fill_queue.size() > 0) begin
      @(cycle_done);
      guard++;
      if (guard > 4000) bench_fail("fill queue did not drain");
    end
    wait_cycles(2);
  endtask

  task automatic wait_done(int serial);
    int guard;
    guard = 0;
    while (!core.requests[serial].done) begin
      @(cycle_done);
      guard++;
      if (guard > 3000) bench_fail($sformatf("operation %0d did not finish", serial));
    end
  endtask

  task automatic wait_all();
    int guard;
    guard = 0;
    while (core.outstanding > 0 || core.fill_queue.size() > 0) begin
      @(cycle_done);
      guard++;
      if (guard > 8000) bench_fail($sformatf("%0d operations did not finish", core.outstanding));
    end
    wait_cycles(8);
  endtask

  task automatic wait_err_empty();
    int guard;
    guard = 0;
    while (!model.queue_empty()) begin
      @(cycle_done);
      guard++;
      if (guard > 400) bench_fail("error queue did not drain");
    end
  endtask

  function automatic void expect_cause(int serial, int cause, string what);
    string problem;
    problem = core.cause_mismatch(serial, cause, what);
    if (problem != "") bench_fail(problem);
  endfunction

  task automatic expect_report(int mark, int pipe, int cause, int way, int syndrome, string what);
    string problem;
    wait_err_empty();
    wait_cycles(2);
    problem = core.report_mismatch(mark, pipe, cause, way, syndrome, what);
    if (problem != "") bench_fail(problem);
  endtask

  // One operation that is not sent again; wait for its result
  task automatic probe(int pipe, bit [63:0] ea, bit [1:0] mode, bit [2:0] size, bit sign,
                       bit store, int cause, string what);
    int serial;
    serial = core.new_request(pipe, ea, mode, size, sign, store, 1'b0);
    core.enqueue(serial, 0);
    wait_done(serial);
    if (cause >= 0) expect_cause(serial, cause, what);
  endtask

  task automatic probe_ea(int pipe, bit [63:0] ea, int cause, string what);
    probe(pipe, ea, lsu_core_model::natural_mode(ea), 3'd7, 1'b0, 1'b0, cause, what);
  endtask

  // The same operation on both pipes in one cycle
  task automatic probe_pair(bit [63:0] ea, int cause0, int cause1, string what);
    int one;
    int two;
    longint at;
    at = edge_count + 2;
    one = core.new_request(0, ea, lsu_core_model::natural_mode(ea), 3'd7, 1'b0, 1'b0, 1'b0);
    two = core.new_request(1, ea, lsu_core_model::natural_mode(ea), 3'd7, 1'b0, 1'b0, 1'b0);
    core.enqueue(one, at);
    core.enqueue(two, at);
    wait_done(one);
    wait_done(two);
    if (cause0 >= 0) expect_cause(one, cause0, {what, ", pipe 0"});
    if (cause1 >= 0) expect_cause(two, cause1, {what, ", pipe 1"});
  endtask

  task automatic make_resident(bit [63:0] ea);
    core.tlb_install(ea);
    core.dir_install(ea);
    wait_fills();
  endtask

  // Core reset of the given length in clk cycles, falling after or before the check of a cycle
  task automatic pulse_core_reset(real cycles, bit before_check);
    real offset;
    @(cycle_done);
    offset = 0.05 + (period_ns / 2.0 - 0.1) * real'(core.rng.below(1000)) / 1000.0;
    if (before_check) @(posedge clk);
    #(offset);
    rst_n = 0;
    iss0_valid = 0;
    iss1_valid = 0;
    #(cycles * period_ns);
    rst_n = 1;
  endtask

  task automatic pulse_rp_reset(real cycles);
    real offset;
    @(negedge rp_clk);
    offset = 0.05 + (rp_period_ns / 2.0 - 0.1) * real'(core.rng.below(1000)) / 1000.0;
    #(offset);
    rp_rst_n = 0;
    #(cycles * rp_period_ns);
    rp_rst_n = 1;
  endtask

  // ---------------------------------------------------------------------------------------------
  // Start and end

  task automatic start_clocks();
    fork
      begin
        while (clocks_run) begin
          #(period_ns / 2.0);
          clk = ~clk;
        end
      end
      begin
        #(rp_phase_ns);
        while (clocks_run) begin
          #(rp_period_ns / 2.0);
          rp_clk = ~rp_clk;
        end
      end
    join_none
  endtask

  // Both resets from time 0, released after the given times
  task automatic power_on(real core_ns, real rp_ns);
    fork
      begin
        #(core_ns);
        rst_n = 1;
      end
      begin
        #(rp_ns);
        rp_rst_n = 1;
      end
    join
    wait_ready();
  endtask

  task automatic finish_run();
    wait_all();
    wait_rp_idle();
    if (bench_failed) return;
    note($sformatf("results %0d, replays %0d, loads %0d, fills %0d, steps %0d", core.results_total,
                   core.replays_total, core.loads_completed, core.fill_transfers, steps_done));
    driver_on = 0;
    clocks_run = 0;
    #20;
    if (!bench_failed) $display("BENCH PASS");
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("fault=%s", bench_fault));
    case (test_name)
      "workload":   begin rp_period_ns = 5.0;    rp_phase_ns = 1.3;   end
      "fill":       begin rp_period_ns = 5.0;    rp_phase_ns = 0.77;  end
      "sizes":      begin rp_period_ns = 4.985;  rp_phase_ns = 2.2;   end
      "ecc":        begin rp_period_ns = 4.97;   rp_phase_ns = 0.31;  end
      "core_reset": begin rp_period_ns = 5.03;   rp_phase_ns = 1.9;   end
      "rp_reset":   begin rp_period_ns = 5.047;  rp_phase_ns = 0.123; end
      "resets":     begin rp_period_ns = 4.953;  rp_phase_ns = 3.33;  end
      "registers":  begin rp_period_ns = 5.0113; rp_phase_ns = 2.71;  end
      "report_starve": begin rp_period_ns = 4.977; rp_phase_ns = 1.61; end
      "report_phases": begin rp_period_ns = 5.021; rp_phase_ns = 2.47; end
      "report_slow": begin rp_period_ns = 4.989; rp_phase_ns = 0.58; end
      "report_handover": begin rp_period_ns = 5.013; rp_phase_ns = 3.91; end
      default: begin
        rp_period_ns = 4.99 + 0.004 * (seed % 8);
        rp_phase_ns = 0.5 + 0.37 * (seed % 10);
      end
    endcase
    void'($value$plusargs("rp_period_ns=%f", rp_period_ns));
    void'($value$plusargs("rp_phase_ns=%f", rp_phase_ns));
    void'($value$plusargs("period_ns=%f", period_ns));
    host.core_period_ns = period_ns;
    ecc_init();
    memory_seed = mix64(64'(seed) ^ 64'h0D15_EA5E);
    model = new();
    core = new(64'(seed) * 64'h1000_0001 + 64'(test_name.len()), bench_fault);
    cache_directory = new();
    cache_port[0] = new(0, cache_directory, core.rng.next());
    cache_port[1] = new(1, cache_directory, core.rng.next());
    for (int p = 0; p < 2; p++) last_issue[p] = core.idle_operands();
    last_fill = core.fill_junk();
    err_last_seen = '{0, 0, 0, 0, 0, 0, 0};
    $display("test %s seed %0d clk %0.4f ns rp_clk %0.4f ns phase %0.3f ns", test_name, seed,
             period_ns, rp_period_ns, rp_phase_ns);
    driver_on = 1;
    start_clocks();
    run_test();
  end

  task automatic run_test();
    case (test_name)
      "workload":   test_workload();
      "fill":       test_fill();
      "sizes":      test_sizes();
      "ecc":        test_ecc();
      "core_reset": test_core_reset();
      "rp_reset":   test_rp_reset();
      "resets":     test_resets();
      "registers":  test_registers();
      "report_starve": test_report_starve();
      "report_phases": test_report_phases();
      "report_slow": test_report_slow();
      "report_handover": test_report_handover();
      "random":     test_random();
      default:      bench_fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  endtask

  // ---------------------------------------------------------------------------------------------
  // Workload: both pipes, mixed sizes, all hits

  task automatic test_workload();
    bit [63:0] working [$];
    real ops_per_cycle;
    longint length;
    power_on(11.7, 23.0);

    step_begin("map the working set");
    core.setup_pages(4, 4, 8);
    working = {core.low_pages, core.mid_pages, core.high_pages};
    foreach (working[i]) begin
      bit [63:0] va;
      va = working[i];
      core.tlb_install(va);
      for (int line = 0; line < 16; line++) begin
        core.dir_install(va + 64'(line) * 64'h100);
        core.resident.push_back(va + 64'(line) * 64'h100);
      end
    end
    wait_fills();
    note($sformatf("%0d pages, %0d lines resident", working.size(), core.resident.size()));

    step_begin("sustained hits on both pipes");
    core.store_percent = 30;
    core.err_ready_percent = 100;
    core.background_limit = 64;
    core.background = BG_WORKLOAD;
    wait_cycles(40);
    length = 1200;
    core.window_start = edge_count + 10;
    core.window_end = core.window_start + length;
    fork
      begin
        bit [31:0] value;
        while (edge_count < core.window_end && !bench_failed)
          read_register(REG_COUNTER_BASE + core.rng.below(16), value);
      end
    join_none
    while (edge_count < core.window_end + 2) begin
      @(cycle_done);
      if ((edge_count - core.window_start) % 300 == 0 && edge_count > core.window_start)
        note($sformatf("window: %0d results", core.window_results));
    end
    core.background = BG_NONE;
    wait_all();
    ops_per_cycle = real'(core.window_results) / real'(length);
    if (core.window_results != 2 * length)
      bench_fail($sformatf("workload window: %0d completed operations in %0d cycles", core.window_results,
                           length));
    $display("FIGURE ops_per_cycle %0.3f", ops_per_cycle);
    $display("FIGURE load_latency_cycles %0d", core.max_load_latency);
    if (core.max_load_latency != 6) bench_fail($sformatf("load latency %0d cycles", core.max_load_latency));

    step_begin("counters after the workload");
    read_all_counters();
  endtask

  // ---------------------------------------------------------------------------------------------
  // Fills, misses, collisions, invalidation

  function automatic int collision_expect_x(bit [2:0] command, int d);
    case (command)
      FILL_TLB_WRITE: return (d <= -1) ? CAUSE_TLB_MISS : (d == 0) ? CAUSE_FILL_COLLISION : 0;
      FILL_TLB_INVALIDATE: return (d <= -1) ? 0 : (d == 0) ? CAUSE_FILL_COLLISION : CAUSE_TLB_MISS;
      FILL_DIR_WRITE: return (d <= -2) ? CAUSE_DIR_MISS : (d <= 0) ? CAUSE_FILL_COLLISION : 0;
      FILL_DIR_INVALIDATE, FILL_DIR_INVALIDATE_ALL:
        return (d <= -2) ? 0 : (d <= 0) ? CAUSE_FILL_COLLISION : CAUSE_DIR_MISS;
      default: return 0;
    endcase
  endfunction

  function automatic int collision_expect_y(bit [2:0] command, int d);
    case (command)
      FILL_TLB_WRITE, FILL_TLB_INVALIDATE: return (d == 0) ? CAUSE_FILL_COLLISION : 0;
      FILL_DIR_INVALIDATE_ALL: return (d <= -2) ? 0 : (d <= 0) ? CAUSE_FILL_COLLISION : CAUSE_DIR_MISS;
      default: return 0;
    endcase
  endfunction

  // One fill in cycle A, lookups with C1 - W = d: x on pipe 0 hits the fill's set, y on pipe 1 another
  task automatic collision_case(bit [2:0] command, int d, bit [63:0] x, bit [63:0] y);
    longint a;
    longint count;
    int serial_x;
    int serial_y;
    int tlb_set;
    int tlb_way;
    int dir_set;
    int dir_way;
    bit [39:0] absolute;
    tlb_set = int'(x[18:12]);
    tlb_way = 0;
    dir_set = int'(x[13:8]);
    dir_way = 5;
    absolute = core.translate(x);
    a = edge_count + 6;
    serial_x = core.new_request(0, x, lsu_core_model::natural_mode(x), 3'd7, 1'b0, 1'b0, 1'b0);
    core.enqueue(serial_x, a + d);
    serial_y = core.new_request(1, y, lsu_core_model::natural_mode(y), 3'd3, 1'b1, 1'b0, 1'b0);
    core.enqueue(serial_y, a + d);
    count = core.fill_transfers;
    case (command)
      FILL_TLB_WRITE: core.shadow_tlb_write(tlb_set, tlb_way, x[63:19], absolute[39:12], a);
      FILL_TLB_INVALIDATE: core.shadow_tlb_invalidate(tlb_set, tlb_way, x[63:19], a);
      FILL_DIR_WRITE: core.shadow_dir_write(dir_set, dir_way, absolute[39:12], a);
      FILL_DIR_INVALIDATE: core.shadow_dir_invalidate(dir_set, dir_way, a);
      FILL_DIR_INVALIDATE_ALL: core.shadow_dir_invalidate_all(a);
      default: core.enqueue_fill(core.make_fill(command, core.rng.below(8), dir_set, core.rng.next()[44:0],
                                                core.rng.next()[27:0]), a);
    endcase
    while (core.fill_transfers == count) @(cycle_done);
    if (core.last_fill_cycle != a)
      bench_fail($sformatf("bench: fill in cycle %0d, wanted %0d", core.last_fill_cycle, a));
    wait_done(serial_x);
    wait_done(serial_y);
    if (core.requests[serial_x].c0 != a + d) bench_fail("bench: lookup x not in its cycle");
    if (core.requests[serial_y].c0 != a + d) bench_fail("bench: lookup y not in its cycle");
    expect_cause(serial_x, collision_expect_x(command, d),
                 $sformatf("command %0d, C1 - W = %0d, same set", command, d));
    expect_cause(serial_y, collision_expect_y(command, d),
                 $sformatf("command %0d, C1 - W = %0d, other set", command, d));

    // Put the entries back
    case (command)
      FILL_TLB_WRITE: core.shadow_tlb_invalidate(tlb_set, tlb_way, x[63:19], 0);
      FILL_TLB_INVALIDATE: core.shadow_tlb_write(tlb_set, tlb_way, x[63:19], absolute[39:12], 0);
      FILL_DIR_WRITE: core.shadow_dir_invalidate(dir_set, dir_way, 0);
      FILL_DIR_INVALIDATE: core.shadow_dir_write(dir_set, dir_way, absolute[39:12], 0);
      FILL_DIR_INVALIDATE_ALL: begin
        core.shadow_dir_write(dir_set, dir_way, absolute[39:12], 0);
        core.dir_install(y);
      end
      default: ;
    endcase
    wait_fills();
  endtask

  task automatic test_fill();
    bit [63:0] a;
    bit [63:0] b;
    bit [63:0] x;
    bit [63:0] y;
    bit [63:0] alias_one;
    bit [63:0] alias_two;
    bit [27:0] frame;
    int mark;
    int invalidate_at;
    int write_at;
    int old_set;
    int old_way;
    power_on(13.2, 21.0);
    core.setup_pages(6, 4, 6);

    step_begin("tlb miss, directory miss, then hits");
    a = core.high_pages[0] + 64'h0A58;
    probe_ea(0, a, CAUSE_TLB_MISS, "first lookup");
    core.tlb_install(a);
    wait_fills();
    probe_ea(1, a, CAUSE_DIR_MISS, "after the tlb write");
    core.dir_install(a);
    wait_fills();
    probe_pair(a, 0, 0, "after the directory write");
    probe(0, a, 2'b11, 3'd3, 1'b0, 1'b1, 0, "store hit");
    probe(1, a + 64'h100, 2'b10, 3'd1, 1'b0, 1'b1, CAUSE_DIR_MISS, "store directory miss");
    b = core.mid_pages[1] + 64'h0370;
    probe(0, b, 2'b01, 3'd0, 1'b0, 1'b1, CAUSE_TLB_MISS, "store tlb miss");

    step_begin("misses with fills between lookups");
    core.crossing_percent = 0;
    core.fault_percent = 0;
    core.store_percent = 35;
    core.err_ready_percent = 80;
    core.background = BG_RANDOM;
    wait_cycles(400);
    core.background = BG_NONE;
    wait_all();

    step_begin("back-to-back rewrites against lookups");
    core.background = BG_RANDOM;
    for (int round = 0; round < 12; round++) begin
      core.tlb_rewrite_set(int'(a[18:12]));
      core.dir_rewrite_set(int'(a[13:8]));
      core.dir_rewrite_set(int'(core.rng.below(64)));
      wait_cycles(30);
    end
    core.background = BG_NONE;
    wait_all();

    step_begin("fill against lookup in every relative cycle");
    x = core.low_pages[2] + 64'h0B40;
    y = core.mid_pages[3] + 64'h0650;
    core.shadow_tlb_write(int'(x[18:12]), 0, x[63:19], core.translate(x) >> 12, 0);
    core.tlb_install(y);
    core.dir_install(y);
    wait_fills();
    for (int c = 0; c < 8; c++) begin
      bit [2:0] command;
      bit [39:0] absolute;
      command = 3'(c);
      absolute = core.translate(x);
      note($sformatf("command %0d", c));
      if (command == FILL_TLB_WRITE) core.shadow_tlb_invalidate(int'(x[18:12]), 0, x[63:19], 0);
      else core.shadow_tlb_write(int'(x[18:12]), 0, x[63:19], absolute[39:12], 0);
      core.dir_place(x, 5);
      if (command == FILL_DIR_WRITE) core.shadow_dir_invalidate(int'(x[13:8]), 5, 0);
      wait_fills();
      for (int d = -3; d <= 2; d++) collision_case(command, d, x, y);
    end

    step_begin("invalidate");
    probe_ea(0, x, 0, "before the invalidate");
    core.shadow_dir_invalidate(int'(x[13:8]), 5, 0);
    wait_fills();
    probe_ea(1, x, CAUSE_DIR_MISS, "after the directory invalidate");
    core.shadow_tlb_invalidate(int'(x[18:12]), 0, x[63:19], 0);
    wait_fills();
    probe_ea(0, x, CAUSE_TLB_MISS, "after the tlb invalidate");

    step_begin("invalidate all");
    for (int k = 0; k < 4; k++) make_resident(core.low_pages[k] + 64'(k) * 64'h310);
    for (int k = 0; k < 4; k++) probe_ea(k % 2, core.low_pages[k] + 64'(k) * 64'h310, 0, "before");
    core.shadow_dir_invalidate_all(0);
    wait_fills();
    for (int k = 0; k < 4; k++)
      probe_ea(k % 2, core.low_pages[k] + 64'(k) * 64'h310, CAUSE_DIR_MISS, "after invalidate all");

    step_begin("line that could alias is invalidated before it moves to another set");
    alias_one = 64'h0034_0000 + 64'h0380;
    alias_two = 64'h0034_1000 + 64'h0380;
    frame = core.fresh_frame();
    core.map_page(alias_one, frame);
    core.map_page(alias_two, frame);
    make_resident(alias_one);
    probe_ea(0, alias_one, 0, "first address");
    old_set = int'(alias_one[13:8]);
    old_way = core.dir_way_of(alias_one);
    core.tlb_install(alias_two);
    wait_fills();
    probe_ea(1, alias_two, CAUSE_DIR_MISS, "second address before the move");
    mark = core.fill_log.size();
    if (bench_fault == "alias") begin
      core.shadow_dir_write(int'(alias_two[13:8]), 2, frame, 0);
    end else begin
      core.dir_install(alias_two);
    end
    wait_fills();
    invalidate_at = -1;
    write_at = -1;
    for (int i = mark; i < core.fill_log.size(); i++) begin
      if (core.fill_log[i].command == FILL_DIR_INVALIDATE && int'(core.fill_log[i].index[5:0]) == old_set &&
          int'(core.fill_log[i].way) == old_way && invalidate_at < 0) invalidate_at = i;
      if (core.fill_log[i].command == FILL_DIR_WRITE && core.fill_log[i].index[5:0] == alias_two[13:8] &&
          write_at < 0) write_at = i;
    end
    if (invalidate_at < 0 || write_at < 0 || invalidate_at > write_at)
      bench_fail("aliasing: the old entry was not invalidated before the new fill");
    probe_pair(alias_two, 0, 0, "second address after the move");
    probe_ea(0, alias_one, CAUSE_DIR_MISS, "first address after the move");

    step_begin("reserved commands change nothing");
    make_resident(x);
    for (int c = 5; c < 8; c++) begin
      core.enqueue_fill(core.make_fill(3'(c), core.rng.below(8), int'(x[13:8]), core.rng.next()[44:0],
                                       core.rng.next()[27:0]), 0);
      core.enqueue_fill(core.make_fill(3'(c), core.rng.below(8), core.rng.below(64), core.rng.next()[44:0],
                                       core.rng.next()[27:0]), 0);
    end
    wait_fills();
    probe_pair(x, 0, 0, "after reserved commands");
    probe_ea(1, alias_two, 0, "other line after reserved commands");

    step_begin("every directory set and way filled and hit on both pipes");
    fill_every_entry();
  endtask

  // Way w of set s holds a line of page 4w + s[5:4], so the 32 pages give 512 distinct lines
  function automatic bit [63:0] entry_ea(bit [63:0] first_page, int set, int way);
    return first_page + 64'(4 * way + set / 16) * 64'h1000 + 64'(set % 16) * 64'h100 +
           64'(((set + way) % 2) * 8);
  endfunction

  task automatic fill_every_entry();
    bit [63:0] first_page;
    int serial [2][64][DIR_WAYS];
    int set;
    first_page = 64'h0025_0000;
    for (int k = 0; k < 32; k++) begin
      core.map_page(first_page + 64'(k) * 64'h1000, core.fresh_frame());
      core.tlb_install(first_page + 64'(k) * 64'h1000);
    end
    wait_fills();
    for (set = 0; set < 64; set++)
      for (int way = 0; way < DIR_WAYS; way++) core.dir_place(entry_ea(first_page, set, way), way);
    wait_fills();
    note($sformatf("%0d directory entries written", 64 * DIR_WAYS));

    // Look up every entry, pipe 0 from set 0 up, pipe 1 from set 63 down
    for (int i = 0; i < 64 * DIR_WAYS; i++) begin
      set = i / DIR_WAYS;
      serial[0][set][i % DIR_WAYS] = core.new_request(0, entry_ea(first_page, set, i % DIR_WAYS), 2'b00,
                                                      3'd7, 1'b0, 1'b0, 1'b0);
      core.enqueue(serial[0][set][i % DIR_WAYS], 0);
      set = 63 - i / DIR_WAYS;
      serial[1][set][i % DIR_WAYS] = core.new_request(1, entry_ea(first_page, set, i % DIR_WAYS), 2'b00,
                                                      3'd7, 1'b0, 1'b0, 1'b0);
      core.enqueue(serial[1][set][i % DIR_WAYS], 0);
    end
    wait_all();
    for (int p = 0; p < 2; p++)
      for (int s = 0; s < 64; s++)
        for (int way = 0; way < DIR_WAYS; way++)
          expect_cause(serial[p][s][way], 0, $sformatf("pipe %0d set %0d way %0d", p, s, way));

    // Invalidate every entry one at a time, then every lookup misses
    for (set = 0; set < 64; set++)
      for (int way = 0; way < DIR_WAYS; way++) core.shadow_dir_invalidate(set, way, 0);
    wait_fills();
    for (int i = 0; i < 64 * DIR_WAYS; i++) begin
      for (int p = 0; p < 2; p++) begin
        serial[p][i / DIR_WAYS][i % DIR_WAYS] =
          core.new_request(p, entry_ea(first_page, i / DIR_WAYS, i % DIR_WAYS), 2'b00, 3'd7, 1'b0, 1'b0, 1'b0);
        core.enqueue(serial[p][i / DIR_WAYS][i % DIR_WAYS], 0);
      end
    end
    wait_all();
    for (int p = 0; p < 2; p++)
      for (int s = 0; s < 64; s++)
        for (int way = 0; way < DIR_WAYS; way++)
          expect_cause(serial[p][s][way], CAUSE_DIR_MISS,
                       $sformatf("pipe %0d set %0d way %0d after its invalidate", p, s, way));
  endtask

  // ---------------------------------------------------------------------------------------------
  // Sizes, signs, modes, offsets and crossings

  task automatic issue_and_pace(int serial);
    core.enqueue(serial, 0);
    while (core.outstanding > 40) @(cycle_done);
  endtask

  task automatic test_sizes();
    bit [63:0] page_of_mode [4];
    bit [63:0] ea;
    bit [1:0] modes [4];
    int serial;
    int one;
    int two;
    power_on(9.9, 26.0);
    core.setup_pages(4, 4, 4);
    core.map_page(64'h0000_0000, core.fresh_frame());
    core.map_page(64'h00FF_F000, core.fresh_frame());
    core.map_page(64'h7FFF_F000, core.fresh_frame());
    core.map_page(64'h8000_0000, core.fresh_frame());
    modes = '{2'b00, 2'b01, 2'b11, 2'b10};
    page_of_mode = '{core.low_pages[0], core.mid_pages[0], core.high_pages[0], core.high_pages[1]};

    step_begin("every size, sign, mode and offset, err_ready held low");
    core.err_ready_percent = 0;
    for (int m = 0; m < 4; m++) begin
      note($sformatf("mode %b loads", modes[m]));
      for (int size = 0; size < 8; size++)
        for (int sign = 0; sign < 2; sign++)
          for (int offset = 0; offset < 16; offset++) begin
            ea = page_of_mode[m] + 64'((size * 2 + sign) * 256 + offset * 16 + offset);
            if (core.rng.chance(15)) ea = page_of_mode[m] + 64'h0FF0 + 64'(offset);
            serial = core.new_request((size + offset) % 2, ea, modes[m], 3'(size), 1'(sign), 1'b0, 1'b1);
            issue_and_pace(serial);
          end
    end
    wait_all();
    core.err_ready_percent = 100;
    wait_err_empty();

    step_begin("stores of every size and offset");
    core.err_ready_percent = 60;
    for (int m = 0; m < 4; m++)
      for (int size = 0; size < 8; size++)
        for (int offset = 0; offset < 16; offset++) begin
          ea = page_of_mode[m] + 64'(size * 256 + offset * 16 + offset + 8);
          ea[3:0] = 4'(offset);
          serial = core.new_request(offset % 2, ea, modes[m], 3'(size), core.rng.next()[0], 1'b1, 1'b1);
          issue_and_pace(serial);
        end
    wait_all();

    step_begin("word load at EA[3:0] = 13 splits into 3 and 1 bytes");
    core.err_ready_percent = 0;
    ea = core.high_pages[2] + 64'h05AD;
    make_resident(ea);
    serial = core.new_request(0, ea, 2'b11, 3'd3, 1'b1, 1'b0, 1'b1);
    core.enqueue(serial, 0);
    wait_done(serial);
    wait_cycles(4);
    expect_cause(serial, CAUSE_CROSSING, "word load at offset 13");
    if (core.requests[serial].first.data != ea)
      bench_fail($sformatf("crossing result data %016h, EA %016h", core.requests[serial].first.data, ea));
    one = core.requests[serial].part_one;
    two = core.requests[serial].part_two;
    if (one == 0 || two == 0) bench_fail("split parts missing");
    else begin
      if (core.requests[one].size != 3'd2 || core.requests[two].size != 3'd0)
        bench_fail($sformatf("parts of %0d and %0d bytes", core.requests[one].size + 1,
                             core.requests[two].size + 1));
      if (!core.requests[one].done || !core.requests[two].done || core.requests[one].last.replay ||
          core.requests[two].last.replay)
        bench_fail("split parts did not complete");
      note($sformatf("parts at %016h and %016h completed", core.requests[one].ea, core.requests[two].ea));
    end
    core.err_ready_percent = 100;

    step_begin("crossings at page and mode boundaries");
    for (int k = 0; k < 4; k++) begin
      serial = core.new_request(k % 2, core.low_pages[1] + 64'h0FF8 + 64'(k), 2'b00, 3'd7, 1'b0, 1'b0, 1'b1);
      core.enqueue(serial, 0);
    end
    serial = core.new_request(0, 64'h00FF_FFFC, 2'b00, 3'd7, 1'b0, 1'b0, 1'b1);
    core.enqueue(serial, 0);
    serial = core.new_request(1, 64'h7FFF_FFFD, 2'b01, 3'd3, 1'b1, 1'b0, 1'b1);
    core.enqueue(serial, 0);
    serial = core.new_request(0, 64'h00FF_FFFF, 2'b00, 3'd1, 1'b1, 1'b0, 1'b1);
    core.enqueue(serial, 0);
    serial = core.new_request(1, 64'h7FFF_FFF9, 2'b01, 3'd7, 1'b0, 1'b1, 1'b1);
    core.enqueue(serial, 0);
    wait_all();
  endtask

  // ---------------------------------------------------------------------------------------------
  // ECC, state parity and operand errors

  task automatic tlb_write_way(bit [63:0] ea, int way);
    bit [39:0] absolute;
    absolute = core.translate(ea);
    core.shadow_tlb_write(int'(ea[18:12]), way, ea[63:19], absolute[39:12], 0);
    wait_fills();
  endtask

  task automatic tlb_invalidate_way(bit [63:0] ea, int way, bit [44:0] vtag);
    core.shadow_tlb_invalidate(int'(ea[18:12]), way, vtag, 0);
    wait_fills();
  endtask

  task automatic dir_write_way(bit [63:0] ea, int way);
    core.dir_place(ea, way);
    wait_fills();
  endtask

  // Operand sets with 0, 1 and 2 carries out of bit 63 and sums of residue 0
  task automatic residue_corners(bit [63:0] ea);
    bit [63:0] index [5];
    bit [19:0] disp [5];
    int serial;
    int offsets [3];
    index = '{64'd0, 64'hFFFF_FFFF_FFFF_FFFF, 64'h8000_0000_0000_0000, 64'hF0F0_F0F0_F0F0_F0F0,
              64'h0000_0000_0000_000F};
    disp = '{20'h0_0000, 20'hF_FFFF, 20'h8_0000, 20'h7_FFFF, 20'h0_0F0F};
    offsets = '{1, 7, 14};
    for (int k = 0; k < 5; k++) begin
      bit [63:0] base;
      base = ea - index[k] - sext20(disp[k]);
      for (int fifteen = 0; fifteen < 2; fifteen++) begin
        serial = core.explicit_request(k % 2, base, index[k], disp[k], 2'b11, 1'(fifteen));
        core.enqueue(serial, 0);
        wait_done(serial);
        expect_cause(serial, 0, $sformatf("residue corner %0d, correct fields", k));
      end
      foreach (offsets[i]) begin
        for (int which = 0; which < 2; which++) begin
          serial = core.explicit_request(which, base, index[k], disp[k], 2'b11, 1'b0);
          if (which == 0)
            core.requests[serial].operands.base_residue = 4'((residue64(base) + offsets[i]) % 15);
          else
            core.requests[serial].operands.index_residue = 4'((residue64(index[k]) + offsets[i]) % 15);
          core.enqueue(serial, 0);
          wait_done(serial);
          expect_cause(serial, CAUSE_RESIDUE, $sformatf("residue corner %0d, field off by %0d", k, offsets[i]));
        end
      end
    end
  endtask

  function automatic bit [5:0] copy_bits(int copy);
    case (copy)
      0: return CTRL_PIPE0;
      1: return CTRL_PIPE1;
      default: return CTRL_BOTH;
    endcase
  endfunction

  // One injected TLB write in a spare set, looked up on both pipes and put back clean
  task automatic tlb_word_case(int set, int way, bit is_data, int copy, int pattern, bit [63:0] mask,
                               string what);
    bit [44:0] vtag;
    bit [27:0] frame;
    bit [63:0] ea;
    bit [6:0] syndrome;
    int cause;
    int way_field;
    int mark;
    case (pattern)
      0: {vtag, frame} = '0;
      1: {vtag, frame} = '1;
      default: {vtag, frame} = {core.rng.next()[44:0], core.rng.next()[27:0]};
    endcase
    ea = {vtag, 7'(set), 4'(core.rng.below(16)), 4'(core.rng.below(16)), 4'd0};
    syndrome = 0;
    for (int i = 0; i < 64; i++) if (mask[i]) syndrome ^= tlb_bit_syndrome(i);
    case (syndrome_class(syndrome))
      1: cause = CAUSE_TLB_ECC_SINGLE;
      2: cause = CAUSE_TLB_ECC_DOUBLE;
      default: cause = 0;
    endcase
    way_field = {is_data, 1'(way)};

    // A double error over the valid bit makes the entry read as invalid
    if (!is_data && mask[45] && cause == CAUSE_TLB_ECC_DOUBLE) begin
      cause = CAUSE_TLB_MISS;
      way_field = 0;
      syndrome = 0;
    end

    arm(copy_bits(copy) | (is_data ? CTRL_DATA : CTRL_TAG), mask);
    core.shadow_tlb_write(set, way, vtag, frame, 0);
    wait_fills();
    mark = core.err_log.size();
    probe_pair(ea, (copy == 1) ? CAUSE_DIR_MISS : cause, (copy == 0) ? CAUSE_DIR_MISS : cause, what);
    for (int p = 0; p < 2; p++)
      if (copy == p || copy == 2) expect_report(mark, p, cause, way_field, syndrome, what);
    core.shadow_tlb_invalidate(set, way, 45'd0, 0);
    wait_fills();
  endtask

  // Every bit of every TLB word over zero, all-ones and random contents, then random pairs with
  // each pipe copy alone and both
  task automatic tlb_error_sweep();
    int first;
    int second;
    for (int word = 0; word < 4; word++) begin
      int way;
      bit is_data;
      way = word / 2;
      is_data = 1'(word % 2);
      note($sformatf("single errors, tlb way %0d %s word", way, is_data ? "data" : "tag"));
      for (int pattern = 0; pattern < 3; pattern++)
        for (int position = 0; position < 64; position++)
          tlb_word_case(96 + (position + 8 * word + 11 * pattern) % 32, way, is_data, 2, pattern,
                        64'h1 << position, $sformatf("way %0d %s bit %0d, contents %0d", way,
                                                     is_data ? "data" : "tag", position, pattern));
    end
    for (int word = 0; word < 4; word++) begin
      for (int copy = 0; copy < 3; copy++) begin
        for (int k = 0; k < 4; k++) begin
          first = core.rng.below(64);
          second = (first + 1 + core.rng.below(63)) % 64;
          tlb_word_case(96 + core.rng.below(32), word / 2, 1'(word % 2), copy, 2,
                        (64'h1 << first) | (64'h1 << second),
                        $sformatf("way %0d %s bits %0d and %0d, copy %0d", word / 2,
                                  (word % 2) ? "data" : "tag", first, second, copy));
        end
      end
    end
  endtask

  // One injected directory write; the half keeps its frame so that only the check fails
  task automatic dir_inject(int set, int way, bit [27:0] frame, int copy, bit [31:0] mask);
    arm(copy_bits(copy), {32'd0, mask});
    core.shadow_dir_write(set, way, frame, 0);
    wait_fills();
  endtask

  function automatic bit [31:0] dir_double_mask();
    int first;
    first = core.rng.below(32);
    return (32'h1 << first) | (32'h1 << ((first + 1 + core.rng.below(31)) % 32));
  endfunction

  function automatic bit [6:0] dir_mask_syndrome(bit [31:0] mask);
    bit [5:0] syndrome;
    syndrome = 0;
    for (int i = 0; i < 32; i++) if (mask[i]) syndrome ^= dir_bit_syndrome(i);
    return {1'b0, syndrome};
  endfunction

  task automatic dir_expect(bit [63:0] ea, int cause0, int way0, bit [6:0] syndrome0, int cause1,
                            int way1, bit [6:0] syndrome1, string what);
    int mark;
    mark = core.err_log.size();
    probe_pair(ea, cause0, cause1, what);
    expect_report(mark, 0, cause0, way0, syndrome0, {what, ", pipe 0"});
    expect_report(mark, 1, cause1, way1, syndrome1, {what, ", pipe 1"});
  endtask

  // Errors in the directory halves of every way, alone, several at once and per pipe copy
  task automatic dir_way_sweep(bit [63:0] ea);
    bit [27:0] frames [DIR_WAYS];
    bit [31:0] masks [DIR_WAYS];
    bit [31:0] mask;
    bit [31:0] other;
    int set;
    set = int'(ea[13:8]);
    core.tlb_install(ea);
    for (int way = 0; way < DIR_WAYS; way++) begin
      frames[way] = core.fresh_frame();
      core.shadow_dir_write(set, way, frames[way], 0);
    end
    wait_fills();
    probe_pair(ea, CAUSE_DIR_MISS, CAUSE_DIR_MISS, "set full of other lines");

    note("one way at a time");
    for (int way = 0; way < DIR_WAYS; way++) begin
      mask = 32'h1 << core.rng.below(32);
      dir_inject(set, way, frames[way], 2, mask);
      dir_expect(ea, CAUSE_DIR_ECC_SINGLE, way, dir_mask_syndrome(mask), CAUSE_DIR_ECC_SINGLE, way,
                 dir_mask_syndrome(mask), $sformatf("single error in way %0d", way));
      mask = dir_double_mask();
      dir_inject(set, way, frames[way], 2, mask);
      dir_expect(ea, CAUSE_DIR_ECC_DOUBLE, way, dir_mask_syndrome(mask), CAUSE_DIR_ECC_DOUBLE, way,
                 dir_mask_syndrome(mask), $sformatf("double error in way %0d", way));
      core.shadow_dir_write(set, way, frames[way], 0);
      wait_fills();
    end

    note("double errors added from way 7 down, then removed from way 0 up");
    for (int way = DIR_WAYS - 1; way >= 0; way--) begin
      masks[way] = dir_double_mask();
      dir_inject(set, way, frames[way], 2, masks[way]);
      dir_expect(ea, CAUSE_DIR_ECC_DOUBLE, way, dir_mask_syndrome(masks[way]), CAUSE_DIR_ECC_DOUBLE, way,
                 dir_mask_syndrome(masks[way]), $sformatf("double errors in ways %0d and up", way));
    end
    for (int way = 0; way < DIR_WAYS - 1; way++) begin
      core.shadow_dir_write(set, way, frames[way], 0);
      wait_fills();
      dir_expect(ea, CAUSE_DIR_ECC_DOUBLE, way + 1, dir_mask_syndrome(masks[way + 1]), CAUSE_DIR_ECC_DOUBLE,
                 way + 1, dir_mask_syndrome(masks[way + 1]), $sformatf("double errors in ways %0d and up", way + 1));
    end
    core.shadow_dir_write(set, DIR_WAYS - 1, frames[DIR_WAYS - 1], 0);
    wait_fills();

    note("a different way in each pipe copy");
    for (int way = 0; way < DIR_WAYS; way++) begin
      mask = dir_double_mask();
      other = dir_double_mask();
      dir_inject(set, way, frames[way], 0, mask);
      dir_inject(set, DIR_WAYS - 1 - way, frames[DIR_WAYS - 1 - way], 1, other);
      dir_expect(ea, CAUSE_DIR_ECC_DOUBLE, way, dir_mask_syndrome(mask), CAUSE_DIR_ECC_DOUBLE,
                 DIR_WAYS - 1 - way, dir_mask_syndrome(other),
                 $sformatf("double error in way %0d of pipe 0, way %0d of pipe 1", way, DIR_WAYS - 1 - way));
      core.shadow_dir_write(set, way, frames[way], 0);
      core.shadow_dir_write(set, DIR_WAYS - 1 - way, frames[DIR_WAYS - 1 - way], 0);
      wait_fills();
    end

    note("single errors in lower ways than a double error");
    for (int way = 1; way < DIR_WAYS; way++) begin
      mask = dir_double_mask();
      for (int low = 0; low < way; low += 3) dir_inject(set, low, frames[low], 2, 32'h1 << core.rng.below(32));
      dir_inject(set, way, frames[way], 2, mask);
      dir_expect(ea, CAUSE_DIR_ECC_DOUBLE, way, dir_mask_syndrome(mask), CAUSE_DIR_ECC_DOUBLE, way,
                 dir_mask_syndrome(mask), $sformatf("double error in way %0d above single errors", way));
      for (int low = 0; low <= way; low++) core.shadow_dir_write(set, low, frames[low], 0);
      wait_fills();
    end
    probe_pair(ea, CAUSE_DIR_MISS, CAUSE_DIR_MISS, "set clean again");
    for (int way = 0; way < DIR_WAYS; way++) core.shadow_dir_invalidate(set, way, 0);
    wait_fills();
  endtask

  task automatic test_ecc();
    bit [63:0] a;
    bit [63:0] b;
    bit [63:0] c;
    bit [63:0] a2;
    bit [63:0] a3;
    bit [63:0] unmapped;
    bit [63:0] mask;
    bit [31:0] value;
    bit [27:0] frame_a;
    bit [27:0] frame_g;
    bit [31:0] half_f;
    bit [31:0] half_g;
    int positions [3];
    int set;
    int dset;
    int way_a;
    int way_a2;
    int mark;
    cycle_limit = 150000;
    power_on(12.1, 24.4);
    core.setup_pages(4, 2, 10);
    a = core.high_pages[0] + 64'h0340;
    b = a + 64'h8_0000;
    core.map_page(b, core.fresh_frame());
    set = int'(a[18:12]);
    dset = int'(a[13:8]);
    tlb_write_way(a, 0);
    tlb_write_way(b, 1);
    core.dir_install(a);
    core.dir_install(b);
    wait_fills();
    way_a = core.dir_way_of(a);
    probe_pair(a, 0, 0, "clean way 0");
    probe_pair(b, 0, 0, "clean way 1");

    step_begin("tlb tag word single error in both copies");
    positions = '{3, 45, 60};
    foreach (positions[i]) begin
      arm(CTRL_BOTH | CTRL_TAG, 64'h1 << positions[i]);
      tlb_write_way(a, 0);
      mark = core.err_log.size();
      probe_pair(a, CAUSE_TLB_ECC_SINGLE, CAUSE_TLB_ECC_SINGLE, $sformatf("tag bit %0d", positions[i]));
      expect_report(mark, 0, CAUSE_TLB_ECC_SINGLE, 0, tlb_bit_syndrome(positions[i]), "tag single pipe 0");
      expect_report(mark, 1, CAUSE_TLB_ECC_SINGLE, 0, tlb_bit_syndrome(positions[i]), "tag single pipe 1");
      read_register(REG_STATUS, value);
      if (value[1]) bench_fail("injection still armed after the consuming fill");
    end
    tlb_write_way(a, 0);
    probe_pair(a, 0, 0, "after the rewrite");

    step_begin("tlb tag word double error");
    arm(CTRL_BOTH | CTRL_TAG, (64'h1 << 7) | (64'h1 << 30));
    tlb_write_way(a, 0);
    mark = core.err_log.size();
    probe_pair(a, CAUSE_TLB_ECC_DOUBLE, CAUSE_TLB_ECC_DOUBLE, "tag double");
    expect_report(mark, 0, CAUSE_TLB_ECC_DOUBLE, 0, tlb_column[7] ^ tlb_column[30], "tag double");

    step_begin("tlb double error that clears the raw valid bit");
    arm(CTRL_BOTH | CTRL_TAG, (64'h1 << 45) | (64'h1 << 12));
    tlb_write_way(a, 0);
    probe_pair(a, CAUSE_TLB_MISS, CAUSE_TLB_MISS, "raw valid 0, uncorrectable");
    probe_pair(b, 0, 0, "other way of the set");

    step_begin("tlb data word single and double error");
    arm(CTRL_BOTH | CTRL_DATA, 64'h1 << 20);
    tlb_write_way(a, 0);
    mark = core.err_log.size();
    probe_pair(a, CAUSE_TLB_ECC_SINGLE, CAUSE_TLB_ECC_SINGLE, "data single");
    expect_report(mark, 1, CAUSE_TLB_ECC_SINGLE, 2, tlb_column[20], "data single");
    arm(CTRL_BOTH | CTRL_DATA, (64'h1 << 2) | (64'h1 << 58));
    tlb_write_way(a, 0);
    mark = core.err_log.size();
    probe_pair(a, CAUSE_TLB_ECC_DOUBLE, CAUSE_TLB_ECC_DOUBLE, "data double");
    expect_report(mark, 0, CAUSE_TLB_ECC_DOUBLE, 2, tlb_column[2] ^ 7'h02, "data double");

    step_begin("one pipe copy at a time");
    arm(CTRL_PIPE1 | CTRL_TAG, 64'h1 << 33);
    tlb_write_way(a, 0);
    probe_pair(a, 0, CAUSE_TLB_ECC_SINGLE, "pipe 1 copy only");
    arm(CTRL_PIPE0 | CTRL_DATA | CTRL_TAG, 64'h1 << 9);
    tlb_write_way(a, 0);
    probe_pair(a, CAUSE_TLB_ECC_SINGLE, 0, "pipe 0 copy only");
    mark = core.err_log.size();
    probe_pair(b, CAUSE_TLB_ECC_SINGLE, 0, "same set, the other way");
    expect_report(mark, 0, CAUSE_TLB_ECC_SINGLE, 0, tlb_column[9], "tag 0 comes before data 0");

    step_begin("report order tag 0, data 0, tag 1, data 1");
    arm(CTRL_BOTH | CTRL_DATA, 64'h1 << 5);
    tlb_write_way(a, 0);
    arm(CTRL_BOTH | CTRL_TAG, 64'h1 << 11);
    tlb_write_way(b, 1);
    mark = core.err_log.size();
    probe_pair(b, CAUSE_TLB_ECC_SINGLE, CAUSE_TLB_ECC_SINGLE, "data 0 and tag 1 single");
    expect_report(mark, 0, CAUSE_TLB_ECC_SINGLE, 2, tlb_column[5], "data 0 first");
    arm(CTRL_BOTH | CTRL_TAG | CTRL_DATA, (64'h1 << 11) | (64'h1 << 40));
    tlb_write_way(b, 1);
    mark = core.err_log.size();
    probe_pair(a, CAUSE_TLB_ECC_DOUBLE, CAUSE_TLB_ECC_DOUBLE, "tag 1 and data 1 double");
    expect_report(mark, 1, CAUSE_TLB_ECC_DOUBLE, 1, tlb_column[11] ^ tlb_column[40], "tag 1 first");
    tlb_write_way(a, 0);
    tlb_write_way(b, 1);
    probe_pair(a, 0, 0, "after the rewrite");

    step_begin("errors in an invalid tlb way are ignored");
    arm(CTRL_BOTH | CTRL_DATA, (64'h1 << 1) | (64'h1 << 6));
    tlb_write_way(b, 1);
    tlb_invalidate_way(b, 1, b[63:19]);
    probe_pair(a, 0, 0, "way 1 invalid with a double error in its data word");
    probe_ea(1, b, CAUSE_TLB_MISS, "invalid way");
    arm(CTRL_BOTH | CTRL_TAG, 64'h1 << 20);
    tlb_invalidate_way(b, 1, b[63:19]);
    probe_pair(a, 0, 0, "way 1 invalid with a single error in its tag word");
    tlb_write_way(b, 1);

    step_begin("flipped valid bit in an invalid tlb entry with a matching tag");
    c = core.high_pages[5] + 64'h0770;
    make_resident(c);
    tlb_invalidate_way(c, 1 - core.tlb_way_of(c), 45'd0);
    arm(CTRL_BOTH | CTRL_TAG, 64'h1 << 45);
    tlb_invalidate_way(c, core.tlb_way_of(c), c[63:19]);
    probe_pair(c, CAUSE_TLB_MISS, CAUSE_TLB_MISS, "invalid entry, valid bit flipped");
    core.shadow_tlb_write(int'(c[18:12]), 1, c[63:19], core.frame_of(c), 0);
    wait_fills();
    probe_pair(c, 0, 0, "the other way holds the page");
    arm(CTRL_BOTH | CTRL_TAG, (64'h1 << 45) | (64'h1 << 3));
    core.shadow_tlb_invalidate(int'(c[18:12]), 0, c[63:19], 0);
    wait_fills();
    probe_pair(c, CAUSE_TLB_ECC_DOUBLE, CAUSE_TLB_ECC_DOUBLE, "raw valid 1, uncorrectable");
    core.shadow_tlb_invalidate(int'(c[18:12]), 0, c[63:19], 0);
    wait_fills();
    probe_pair(c, 0, 0, "after the clean invalidate");

    step_begin("directory half single and double error");
    arm(CTRL_BOTH, 32'h1 << 2);
    dir_write_way(a, way_a);
    mark = core.err_log.size();
    probe_pair(a, CAUSE_DIR_ECC_SINGLE, CAUSE_DIR_ECC_SINGLE, "half single");
    expect_report(mark, 0, CAUSE_DIR_ECC_SINGLE, way_a, {1'b0, dir_column[2]}, "half single");
    arm(CTRL_BOTH, 32'h1 << 28);
    dir_write_way(a, way_a);
    mark = core.err_log.size();
    probe_pair(a, CAUSE_DIR_ECC_SINGLE, CAUSE_DIR_ECC_SINGLE, "half check bit");
    expect_report(mark, 1, CAUSE_DIR_ECC_SINGLE, way_a, 7'h04, "half check bit");
    arm(CTRL_BOTH, (32'h1 << 1) | (32'h1 << 20));
    dir_write_way(a, way_a);
    mark = core.err_log.size();
    probe_pair(a, CAUSE_DIR_ECC_DOUBLE, CAUSE_DIR_ECC_DOUBLE, "half double");
    expect_report(mark, 0, CAUSE_DIR_ECC_DOUBLE, way_a, {1'b0, dir_column[1] ^ dir_column[20]}, "half double");

    step_begin("lowest directory way with an error is reported");
    a2 = core.high_pages[4] + 64'h0340;
    core.tlb_install(a2);
    core.shadow_dir_invalidate(dset, way_a, 0);
    dir_write_way(a, 6);
    way_a = 6;
    dir_write_way(a2, 1);
    arm(CTRL_BOTH, 32'h1 << 7);
    dir_write_way(a2, 1);
    arm(CTRL_BOTH, 32'h1 << 8);
    dir_write_way(a, 6);
    mark = core.err_log.size();
    probe_pair(a, CAUSE_DIR_ECC_SINGLE, CAUSE_DIR_ECC_SINGLE, "two single errors");
    expect_report(mark, 0, CAUSE_DIR_ECC_SINGLE, 1, {1'b0, dir_column[7]}, "lowest way");
    arm(CTRL_BOTH, (32'h1 << 3) | (32'h1 << 4));
    dir_write_way(a, 6);
    mark = core.err_log.size();
    probe_pair(a2, CAUSE_DIR_ECC_DOUBLE, CAUSE_DIR_ECC_DOUBLE, "double beats single");
    expect_report(mark, 1, CAUSE_DIR_ECC_DOUBLE, 6, {1'b0, dir_column[3] ^ dir_column[4]}, "double way");
    core.dir_rewrite_set(dset);
    wait_fills();
    probe_pair(a, 0, 0, "after the rewrite");

    step_begin("state parity");
    arm(CTRL_BOTH | CTRL_STATE, 64'h0);
    dir_write_way(a, 6);
    mark = core.err_log.size();
    probe_pair(a2, CAUSE_STATE_PARITY, CAUSE_STATE_PARITY, "state parity in way 6");
    expect_report(mark, 0, CAUSE_STATE_PARITY, 6, 0, "state parity way 6");
    arm(CTRL_BOTH | CTRL_STATE, 64'h0);
    core.shadow_dir_invalidate(dset, 3, 0);
    wait_fills();
    mark = core.err_log.size();
    probe_pair(a, CAUSE_STATE_PARITY, CAUSE_STATE_PARITY, "state parity in an invalid way");
    expect_report(mark, 1, CAUSE_STATE_PARITY, 3, 0, "lowest way with bad parity");
    unmapped = core.high_pages[8] + 64'h0340;
    probe_pair(unmapped, CAUSE_TLB_MISS, CAUSE_TLB_MISS, "tlb miss masks state parity");
    core.dir_rewrite_set(dset);
    wait_fills();
    probe_pair(a, 0, 0, "after the rewrite");

    step_begin("persistent error in an invalid directory way");
    a3 = core.high_pages[8] + 64'h0340;
    core.tlb_install(a3);
    arm(CTRL_BOTH, (32'h1 << 0) | (32'h1 << 25));
    dir_write_way(a3, 4);
    core.shadow_dir_invalidate(dset, 4, 0);
    wait_fills();
    probe_pair(a, 0, 0, "set still hits way 6");
    probe_pair(a2, 0, 0, "set still hits way 1");
    probe_ea(0, a3, CAUSE_DIR_MISS, "invalidated line");

    step_begin("persistent error in a valid way, then the way is retired");
    for (int k = 0; k < 2; k++) begin
      arm(CTRL_BOTH, 32'h1 << 17);
      dir_write_way(a, 6);
      probe_pair(a, CAUSE_DIR_ECC_SINGLE, CAUSE_DIR_ECC_SINGLE, "error returns after the rewrite");
    end
    core.shadow_dir_invalidate(dset, 6, 0);
    dir_write_way(a, 2);
    probe_pair(a, 0, 0, "line moved to way 2");
    probe_pair(a2, 0, 0, "set clean");

    step_begin("operand parity and residue errors at the pins");
    for (int fault = 1; fault <= 5; fault++) begin
      for (int p = 0; p < 2; p++) begin
        int serial;
        serial = core.new_request(p, (fault == 5) ? unmapped + 64'h1000 : a, 2'b11, 3'd7, 1'b0, 1'b0, 1'b0);
        core.requests[serial].fault = fault;
        core.enqueue(serial, 0);
        wait_done(serial);
        expect_cause(serial, (fault == 3 || fault == 4) ? CAUSE_RESIDUE : CAUSE_OPERAND_PARITY,
                     $sformatf("operand fault %0d", fault));
      end
    end

    step_begin("residue corners: carries 0 to 2, field 15, wrong fields");
    residue_corners(a);

    step_begin("tlb multi-hit");
    tlb_write_way(a, 1);
    probe_pair(a, CAUSE_TLB_MULTI, CAUSE_TLB_MULTI, "both ways hold the page");
    tlb_write_way(b, 1);
    probe_pair(a, 0, 0, "after the fix");

    step_begin("directory multi-hit");
    frame_a = core.frame_of(a);
    frame_g = core.fresh_frame();
    frame_g[1:0] = frame_a[1:0];
    half_f = dir_encode(frame_a[27:2]);
    half_g = dir_encode(frame_g[27:2]);
    arm(CTRL_BOTH, {32'd0, half_f ^ half_g});
    core.shadow_dir_write(dset, 5, frame_g, 0);
    wait_fills();
    probe_pair(a, CAUSE_DIR_MULTI, CAUSE_DIR_MULTI, "two ways match the frame");
    core.shadow_dir_invalidate(dset, 5, 0);
    wait_fills();
    probe_pair(a, 0, 0, "after the invalidate");

    step_begin("arm rules");
    arm(CTRL_BOTH | CTRL_TAG, 64'h1 << 14);
    core.shadow_dir_invalidate_all(0);
    core.enqueue_fill(core.make_fill(3'd6, 0, 63, 0, 0), 0);
    wait_fills();
    read_register(REG_STATUS, value);
    if (!value[1]) bench_fail("commands 4 to 7 consumed the arm");
    core.tlb_install(c);
    wait_fills();
    tlb_write_way(a, 0);
    core.dir_install(a);
    core.dir_install(c);
    core.dir_install(b);
    wait_fills();
    probe_pair(c, CAUSE_TLB_ECC_SINGLE, CAUSE_TLB_ECC_SINGLE, "first fill after the arm");
    probe_pair(a, 0, 0, "next fill not injected");
    core.tlb_install(c);
    wait_fills();
    arm(CTRL_TAG | CTRL_DATA, 64'h3);
    tlb_write_way(a, 0);
    probe_pair(a, 0, 0, "no pipe selected");
    read_register(REG_STATUS, value);
    if (value[1]) bench_fail("arm not consumed without a pipe selected");
    read_register(REG_INJECT_CONTROL, value);
    if (value != 32'h18) bench_fail($sformatf("INJECT_CONTROL %08h after the arm was consumed", value));

    step_begin("tlb errors at every bit of every word, then pairs, per pipe copy");
    tlb_error_sweep();

    step_begin("directory errors in every way, both pipes");
    dir_way_sweep(core.high_pages[9] + 64'h0A40);
    read_all_counters();
  endtask

  // ---------------------------------------------------------------------------------------------
  // Core reset


  task automatic test_core_reset();
    int first_ops [2];
    int last_low [2];
    int first_high [2];
    longint rise;
    int serial;
    bit [63:0] a;
    power_on(10.4, 19.0);
    core.setup_pages(6, 4, 6);
    a = core.low_pages[1] + 64'h0120;
    make_resident(a);

    step_begin("core reset in mid-traffic");
    core.background_limit = 64;
    core.crossing_percent = 10;
    core.fault_percent = 3;
    core.err_ready_percent = 50;
    core.background = BG_RANDOM;
    wait_cycles(200);
    pulse_core_reset(4.0, 1'b0);
    note($sformatf("rst_n rose in cycle %0d", rise_cycle));
    wait_ready();
    note($sformatf("fill_ready rose in cycle %0d", ready_cycle));
    wait_cycles(8);
    if (!core.issued_in(0, rise_cycle + 4) || !core.issued_in(1, rise_cycle + 4))
      bench_fail("no operation in the first permitted cycle");
    for (int p = 0; p < 2; p++)
      if (!core.issued_in(p, ready_cycle - 1) || !core.issued_in(p, ready_cycle))
        bench_fail("no operation in the last cycle with fill_ready low or the first with it high");
    wait_cycles(150);
    core.background_limit = 24;

    step_begin("core reset with the error queue full, before the check of a cycle");
    core.err_ready_percent = 0;
    wait_cycles(60);
    if (model.queue_empty()) note("error queue empty before the reset");
    pulse_core_reset(5.0, 1'b1);
    core.err_ready_percent = 70;
    wait_ready();
    wait_cycles(100);
    core.background = BG_NONE;
    wait_all();

    step_begin("operation in the first permitted cycle after rst_n rises");
    core.hold_issue = 1;
    pulse_core_reset(4.0, 1'b0);
    @(cycle_done);
    rise = rise_cycle;
    for (int p = 0; p < 2; p++) begin
      first_ops[p] = core.new_request(p, a, 2'b00, 3'd3, 1'b1, 1'b0, 1'b0);
      core.enqueue(first_ops[p], rise + 4);
      last_low[p] = core.new_request(p, a, 2'b01, 3'd7, 1'b0, 1'b0, 1'b0);
      core.enqueue(last_low[p], rise + 129);
      first_high[p] = core.new_request(p, a, 2'b11, 3'd1, 1'b0, 1'b1, 1'b0);
      core.enqueue(first_high[p], rise + 130);
    end

    // A fill waits through the sweep and transfers in the first ready cycle
    core.tlb_install(a);
    core.hold_issue = 0;
    wait_ready();
    for (int p = 0; p < 2; p++) begin
      wait_done(first_ops[p]);
      wait_done(last_low[p]);
      wait_done(first_high[p]);
      if (core.requests[first_ops[p]].c0 != rise + 4)
        bench_fail("bench: first operation not in cycle 4 after the rise");
      expect_cause(first_ops[p], CAUSE_NOT_READY, "first permitted cycle");
      expect_cause(last_low[p], CAUSE_NOT_READY, "last cycle with fill_ready low");
      expect_cause(first_high[p], CAUSE_FILL_COLLISION, "first cycle with fill_ready high, fill in A");
    end
    if (core.last_fill_cycle != ready_cycle) bench_fail("bench: fill did not transfer in the first ready cycle");
    core.dir_install(a);
    wait_fills();
    probe_pair(a, 0, 0, "after the sweep");

    step_begin("core reset at the minimum length, both phases");
    core.background = BG_RANDOM;
    core.err_ready_percent = 90;
    for (int k = 0; k < 4; k++) begin
      wait_cycles(30 + core.rng.below(40));
      pulse_core_reset(4.0, 1'(k % 2));
      wait_ready();
    end
    wait_cycles(80);
    core.background = BG_NONE;
    wait_all();

    step_begin("core reset with every stage of both pipes busy");
    for (int k = 0; k < 4; k++)
      for (int line = 0; line < 16; line++) core.resident.push_back(core.mid_pages[k] + 64'(line) * 64'h100);
    core.background_limit = 64;
    core.err_ready_percent = 80;
    core.background = BG_WORKLOAD;
    for (int k = 0; k < 8; k++) begin
      wait_pipes_full(150);
      pulse_core_reset(4.0 + 0.5 * real'(k), 1'(k % 2));
      wait_ready();
    end
    wait_cycles(100);
    core.background = BG_NONE;
    wait_all();
    read_all_counters();
  endtask

  // Wait until both pipes took an operation in each of the last 7 cycles and both send an access
  task automatic wait_pipes_full(int settle);
    int guard;
    bit full;
    wait_cycles(settle);
    guard = 0;
    forever begin
      full = dca0_valid && dca1_valid;
      for (int p = 0; p < 2; p++)
        for (int j = 0; j < 7; j++) full &= core.issued_in(p, edge_count - j);
      if (full) break;
      @(cycle_done);
      guard++;
      if (guard > 2000) bench_fail("bench: pipes never full before the reset");
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // Register-port reset

  // Start a transfer and assert rp_rst_n a given number of rp_clk cycles after rp_req rises
  task automatic rp_reset_during_transfer(int delay, bit write, int address, bit [31:0] value);
    int ticket;
    wait_rp_idle();
    ticket = submit(write, address, value);
    while (!rp_req) @(negedge rp_clk);
    repeat (delay) @(negedge rp_clk);
    pulse_rp_reset(4.0);
    wait_job(ticket);
  endtask

  // Start a transfer and assert rst_n a given number of clk cycles after rp_req rises
  task automatic core_reset_during_transfer(int delay, bit write, int address, bit [31:0] value);
    int ticket;
    wait_rp_idle();
    ticket = submit(write, address, value);
    while (!rp_req) @(cycle_done);
    repeat (delay) @(cycle_done);
    pulse_core_reset(4.0, 1'(delay % 3 == 0));
    wait_job(ticket);
  endtask

  task automatic test_rp_reset();
    bit [31:0] value;
    int address;
    power_on(8.8, 27.5);
    core.setup_pages(6, 4, 6);
    core.crossing_percent = 5;
    core.fault_percent = 2;
    core.err_ready_percent = 85;
    core.background = BG_RANDOM;
    wait_cycles(100);

    step_begin("register-port reset in each rp_clk cycle of a transfer");
    for (int delay = 0; delay < 12; delay++) begin
      case (delay % 4)
        0: address = REG_INJECT_MASK_LOW;
        1: address = REG_COUNTER_BASE + core.rng.below(16);
        2: address = REG_INJECT_MASK_HIGH;
        default: address = REG_DROPPED_REPORTS;
      endcase
      rp_reset_during_transfer(delay, delay % 3 != 2, address, core.rng.next()[31:0]);
      read_register(address, value);
      note($sformatf("reset %0d rp_clk cycles into the transfer, register %02h reads %08h", delay,
                     address, value));
    end

    step_begin("register-port reset at the minimum length, transfer in the first permitted cycle");
    for (int k = 0; k < 3; k++) begin
      wait_rp_idle();
      pulse_rp_reset(4.0);
      read_register(REG_ID, value);
      write_register(REG_INJECT_MASK_LOW, core.rng.next()[31:0]);
      read_register(REG_INJECT_MASK_LOW, value);
    end

    step_begin("core side unaffected");
    core.background = BG_NONE;
    wait_all();
    read_all_counters();
  endtask

  // ---------------------------------------------------------------------------------------------
  // Both resets, random start, core reset against register-port transfers

  task automatic test_resets();
    bit [31:0] value;
    int address;
    bit write;
    power_on(4.0 * rp_period_ns, 4.0 * rp_period_ns);
    core.setup_pages(4, 4, 4);

    step_begin("traffic after both resets at the minimum length");
    core.crossing_percent = 5;
    core.fault_percent = 2;
    core.err_ready_percent = 75;
    core.background = BG_RANDOM;
    wait_cycles(150);
    core.background = BG_NONE;
    wait_all();
    read_all_counters();

    step_begin("core reset in each clk cycle of a register-port transfer");
    for (int delay = 0; delay < 48; delay++) begin
      write = delay % 2 == 0;
      case (delay % 6)
        0, 1: address = REG_COUNTER_BASE + core.rng.below(16);
        2, 3: address = REG_INJECT_MASK_LOW;
        4: address = REG_DROPPED_REPORTS;
        default: address = REG_STATUS;
      endcase
      core_reset_during_transfer(delay, write, address, core.rng.next()[31:0]);
      read_register(address, value);
      if (delay % 8 == 0) note($sformatf("core reset %0d clk cycles into the transfer", delay));
    end
    wait_ready();

    step_begin("both resets together in mid-traffic at the minimum length");
    core.background = BG_RANDOM;
    for (int k = 0; k < 2; k++) begin
      wait_cycles(120);
      wait_rp_idle();
      fork
        pulse_core_reset(4.0 * rp_period_ns / period_ns + 0.5, 1'b0);
        pulse_rp_reset(4.0);
      join
      wait_ready();
    end
    wait_cycles(100);
    core.background = BG_NONE;
    wait_all();
    read_all_counters();
  endtask

  // ---------------------------------------------------------------------------------------------
  // Registers

  task automatic test_registers();
    bit [31:0] value;
    bit [31:0] patterns [4];
    int unlisted [8];
    int count [2][8];
    int serial;
    int older_id;
    longint at;
    bit [63:0] a;
    bit [63:0] missing;
    power_on(7.7, 22.2);
    core.setup_pages(4, 4, 4);
    a = core.mid_pages[2] + 64'h0460;
    make_resident(a);

    step_begin("identification and status");
    expect_register(REG_ID, ID_VALUE, "ID");
    expect_register(REG_STATUS, 32'h1, "STATUS after the sweep");

    step_begin("write and read back every register");
    patterns = '{32'hA5A5_5A5A, 32'h5A5A_A5A5, 32'hFFFF_FFFF, 32'h0000_0000};
    foreach (patterns[i]) begin
      if (i < 2) begin
        for (int address = REG_INJECT_MASK_LOW; address <= REG_DROPPED_REPORTS; address++)
          void'(submit(1'b1, address, patterns[i] ^ 32'(address)));
        for (int address = REG_COUNTER_BASE; address < REG_COUNTER_BASE + 16; address++)
          void'(submit(1'b1, address, patterns[i] ^ (32'(address) << 8)));
        for (int address = REG_INJECT_MASK_LOW; address <= REG_DROPPED_REPORTS; address++)
          expect_register(address, patterns[i] ^ 32'(address), "read back");
        for (int address = REG_COUNTER_BASE; address < REG_COUNTER_BASE + 16; address++)
          expect_register(address, patterns[i] ^ (32'(address) << 8), "read back");
      end
      write_register(REG_INJECT_CONTROL, patterns[i] & 32'hFFFF_FFFE);
      expect_register(REG_INJECT_CONTROL, patterns[i] & 32'h3E, "INJECT_CONTROL bits");
    end
    write_register(REG_INJECT_CONTROL, 32'h3F);
    expect_register(REG_STATUS, 32'h3, "STATUS while armed");
    write_register(REG_INJECT_CONTROL, 32'h0);
    expect_register(REG_STATUS, 32'h1, "STATUS after disarm");

    step_begin("read-only and unlisted addresses");
    write_register(REG_INJECT_MASK_LOW, 32'h1234_5678);
    write_register(REG_ID, 32'hFFFF_FFFF);
    write_register(REG_STATUS, 32'hFFFF_FFFF);
    expect_register(REG_ID, ID_VALUE, "ID after a write");
    expect_register(REG_STATUS, 32'h1, "STATUS after a write");
    unlisted = '{'h06, 'h07, 'h0A, 'h0F, 'h20, 'h7F, 'h80, 'hFF};
    foreach (unlisted[i]) begin
      write_register(unlisted[i], 32'hFFFF_FFFF);
      expect_register(unlisted[i], 32'h0, "unlisted address");
    end
    expect_register(REG_INJECT_MASK_LOW, 32'h1234_5678, "mask after unlisted writes");
    for (int address = REG_COUNTER_BASE; address < REG_COUNTER_BASE + 16; address += 5)
      expect_register(address, 32'h5A5A_A5A5 ^ (32'(address) << 8), "counter after unlisted writes");

    step_begin("counters against known events");
    for (int address = REG_COUNTER_BASE; address < REG_COUNTER_BASE + 16; address++)
      write_register(address, 32'h0);
    missing = core.high_pages[3] + 64'h0880;
    for (int p = 0; p < 2; p++) begin
      probe_ea(p, a, 0, "hit");
      probe_ea(p, a + 64'h9, CAUSE_CROSSING, "crossing");
      probe_ea(p, missing, CAUSE_TLB_MISS, "tlb miss");
      probe_ea(p, a + 64'h100, CAUSE_DIR_MISS, "directory miss");
      for (int fault = 1; fault <= 4; fault++) begin
        serial = core.new_request(p, a, 2'b01, 3'd1, 1'b0, 1'b1, 1'b0);
        core.requests[serial].fault = fault;
        core.enqueue(serial, 0);
        wait_done(serial);
        expect_cause(serial, (fault <= 2) ? CAUSE_OPERAND_PARITY : CAUSE_RESIDUE, "operand fault");
      end
      arm((p == 0) ? CTRL_PIPE0 | CTRL_DATA : CTRL_PIPE1 | CTRL_TAG, 64'h1 << (10 + p));
      core.tlb_install(a);
      wait_fills();
      probe_ea(p, a, CAUSE_TLB_ECC_SINGLE, "tlb single");
      core.tlb_install(a);
      wait_fills();
      arm((p == 0) ? CTRL_PIPE0 : CTRL_PIPE1, 32'h3 << (4 + p));
      core.dir_install(a);
      wait_fills();
      probe_ea(p, a, CAUSE_DIR_ECC_DOUBLE, "directory double");
      arm(CTRL_BOTH | CTRL_STATE, 0);
      core.dir_install(a);
      wait_fills();
      probe_ea(p, a, CAUSE_STATE_PARITY, "state parity");
      core.tlb_install(a);
      core.dir_install(a);
      wait_fills();
    end
    wait_cycles(4);
    count[0] = '{11, 1, 1, 1, 1, 3, 2, 10};
    count[1] = '{11, 1, 1, 1, 1, 3, 2, 10};
    for (int p = 0; p < 2; p++)
      for (int k = 0; k < 8; k++)
        expect_register(REG_COUNTER_BASE + 8 * p + k, 32'(count[p][k]), $sformatf("pipe %0d counter %0d", p, k));

    step_begin("counter wraps");
    write_register(REG_COUNTER_BASE + 8, 32'hFFFF_FFFF);
    probe_ea(1, a, 0, "hit");
    probe_ea(1, a, 0, "hit");
    expect_register(REG_COUNTER_BASE + 8, 32'h1, "wrapped counter");

    step_begin("dropped reports against a full queue, the last free entry kept for an older mark");
    write_register(REG_DROPPED_REPORTS, 32'h0);
    core.err_ready_percent = 0;
    wait_cycles(4);

    // The third pair is the first dropped, so both its ids get older marks
    older_id = (core.next_id[1] + 2) % 64;
    for (int k = 0; k < 5; k++) probe_pair(missing, CAUSE_TLB_MISS, CAUSE_TLB_MISS, "miss on both pipes");
    probe_ea(0, missing, CAUSE_TLB_MISS, "miss on one pipe");
    expect_register(REG_STATUS, 32'h1 | (32'd4 << 2), "STATUS with a full queue");
    expect_register(REG_DROPPED_REPORTS, 32'd7, "dropped reports");

    // Release the head in the C3 of two more reports: both are still dropped
    at = edge_count + 3;
    serial = core.new_request(0, missing, 2'b11, 3'd7, 1'b0, 1'b0, 1'b0);
    core.enqueue(serial, at);
    serial = core.new_request(1, missing, 2'b11, 3'd7, 1'b0, 1'b0, 1'b0);
    core.enqueue(serial, at);
    while (edge_count < at + 2) @(cycle_done);
    core.err_ready_percent = 100;
    @(cycle_done);
    core.err_ready_percent = 0;
    wait_done(serial);
    wait_cycles(4);
    expect_register(REG_DROPPED_REPORTS, 32'd9, "dropped while the head leaves");
    expect_register(REG_STATUS, 32'h1 | (32'd3 << 2), "STATUS with three reports");

    // The probes are never sent again, so the older marks of the third pair are still left and the
    // one free entry is kept for them. Neither report of the next pair holds an older mark.
    probe_pair(missing, CAUSE_TLB_MISS, CAUSE_TLB_MISS, "one free entry, kept");
    expect_register(REG_DROPPED_REPORTS, 32'd11, "both dropped, the entry kept");
    expect_register(REG_STATUS, 32'h1 | (32'd3 << 2), "STATUS with the entry kept");

    // Marks are kept by id, so pipe 0 with the id of pipe 1's first dropped report takes the entry
    serial = core.new_request(0, missing, 2'b11, 3'd7, 1'b0, 1'b0, 1'b0);
    core.requests[serial].id = older_id;
    core.enqueue(serial, 0);
    wait_done(serial);
    expect_cause(serial, CAUSE_TLB_MISS, "id with an older mark");
    wait_cycles(4);
    expect_register(REG_DROPPED_REPORTS, 32'd11, "older mark not dropped");
    expect_register(REG_STATUS, 32'h1 | (32'd4 << 2), "STATUS with the kept entry taken");
    core.err_ready_percent = 100;
    wait_err_empty();
    expect_register(REG_STATUS, 32'h1, "STATUS with an empty queue");

    step_begin("counter reads and writes during traffic");
    core.crossing_percent = 10;
    core.fault_percent = 5;
    core.err_ready_percent = 60;
    core.background = BG_RANDOM;
    for (int k = 0; k < 24; k++) begin
      int address;
      address = REG_COUNTER_BASE + core.rng.below(16);
      if (k % 4 == 3) write_register(address, core.rng.next()[31:0]);
      else read_register(address, value);
      if (k % 6 == 0) read_register(REG_DROPPED_REPORTS, value);
      if (k % 5 == 0) read_register(REG_STATUS, value);
    end
    core.background = BG_NONE;
    wait_all();
    read_all_counters();
  endtask

  // ---------------------------------------------------------------------------------------------
  // Random mixed traffic

  task automatic random_register_activity();
    bit [31:0] value;
    int choice;
    while (core.background != BG_NONE && !bench_failed) begin
      choice = core.rng.below(20);
      if (choice < 9) begin
        read_register(REG_COUNTER_BASE + core.rng.below(16), value);
      end else if (choice < 11) begin
        read_register(core.rng.below(6), value);
      end else if (choice < 12) begin
        write_register(REG_COUNTER_BASE + core.rng.below(16), core.rng.next()[31:0]);
      end else if (choice < 14) begin
        bit [63:0] mask;
        bit [5:0] control;
        mask = 64'h1 << core.rng.below(64);
        if (core.rng.chance(40)) mask |= 64'h1 << core.rng.below(64);
        control = 6'(core.rng.below(64)) & ~CTRL_ARM;
        if (!(control & CTRL_BOTH)) control |= CTRL_PIPE0;
        arm(control, mask);
      end else if (choice < 15) begin
        core.shadow_dir_invalidate_all(0);
      end else if (choice < 16) begin
        core.enqueue_fill(core.make_fill(3'(5 + core.rng.below(3)), core.rng.below(8), core.rng.below(64),
                                         core.rng.next()[44:0], core.rng.next()[27:0]), 0);
      end else begin
        wait_cycles(20 + core.rng.below(40));
      end
    end
  endtask

  task automatic test_random();
    bit [63:0] va;
    bit [27:0] frame;
    power_on(8.0 + 0.37 * (seed % 7), 18.0 + 1.3 * (seed % 5));
    core.setup_pages(5 + core.rng.below(4), 4 + core.rng.below(4), 6 + core.rng.below(6));
    for (int k = 0; k < 2; k++) begin
      frame = core.fresh_frame();
      va = 64'h0056_0000 + 64'(k) * 64'h4000;
      core.map_page(va, frame);
      core.map_page(va + 64'h1000 + 64'(k) * 64'h1000, frame);
    end
    core.map_successors();
    cycle_limit = 16000;

    step_begin("random mixed traffic");
    core.crossing_percent = 12;
    core.fault_percent = 4;
    core.store_percent = 30;
    core.err_ready_percent = 55 + core.rng.below(40);
    core.background_limit = 20;
    core.background = BG_RANDOM;
    fork
      random_register_activity();
    join_none
    for (int k = 0; k < 8; k++) begin
      wait_cycles(400);
      note($sformatf("%0d results, %0d replays", core.results_total, core.replays_total));
      if (k == 3 && seed % 2 == 0) begin
        pulse_core_reset(4.0 + real'(core.rng.below(3)), 1'(core.rng.below(2)));
        wait_ready();
      end
      core.err_ready_percent = core.rng.below(101);
    end
    core.background = BG_NONE;
    core.err_ready_percent = 100;
    wait_all();
    read_all_counters();
  endtask

  // ---------------------------------------------------------------------------------------------
  // Reports of both pipes against a queue with one free entry

  // Every operation must complete within STARVE_BOUND cycles of cycle 0. Served two at a time, each
  // after a TLB write and a directory write, the nine complete in about 150 cycles, so the bound
  // leaves a wide margin for another refill order. An operation whose reports are always dropped
  // never completes.
  localparam int STARVE_BOUND = 3000;

  // Operations 0 to 6 are loads on pipe 0, 7 (B) and 8 (C) loads on pipe 1, each with its number as id
  task automatic test_report_starve();
    bit [63:0] ea [9];
    int serial [9];
    bit finished [9];
    int holder [2];
    int occupancy [longint];
    bit [1:0] reporting [longint];
    int set;
    int mark;
    int taken;
    int deferred;
    int contests;
    int kept;
    int done_count;
    int k;
    int way;
    longint start;
    longint n;
    longint drops;
    bit [31:0] dropped;
    string name [9];
    string waiting;
    err_t report;
    request_t r;
    power_on(10.4, 19.6);
    set = 7'h2D;

    step_begin("nine loads to nine pages of one tlb set");
    for (k = 0; k < 9; k++) begin
      bit [63:0] page;
      page = (64'(12 + k) << 19) | (64'(set) << 12);
      core.map_page(page, core.fresh_frame());

      // A line of its own in each directory set
      ea[k] = page + 64'(k) * 64'h100 + 64'(core.rng.below(16) * 16 + 8 * core.rng.below(2));
      serial[k] = core.new_request((k >= 7) ? 1 : 0, ea[k], core.pick_mode(ea[k]), 3'd7,
                                   core.rng.chance(50), 1'b0, 1'b1);
      core.requests[serial[k]].id = k;
      finished[k] = 0;
      name[k] = $sformatf("load %0d", k);
    end
    name[7] = "B";
    name[8] = "C";
    core.refill_by_test = 1;
    core.err_ready_percent = 100;
    start = edge_count + 2;
    core.enqueue(serial[7], start);
    core.enqueue(serial[8], start + 1);
    for (k = 0; k < 7; k++) core.enqueue(serial[k], start + 2 + k);
    note($sformatf("cycle 0 is bench cycle %0d, tlb set %02h", start, set));

    step_begin("miss logic holds both ways for B and C, err_ready low in cycles 6 to 45");
    holder = '{-1, -1};
    mark = core.err_log.size();
    taken = mark;
    deferred = 0;
    contests = 0;
    kept = 0;
    drops = model.reg_events[REG_DROPPED_REPORTS];
    done_count = 0;
    while (done_count < 9 && !bench_failed) begin
      @(cycle_done);
      n = edge_count - start;

      // Set err_ready of the next cycle
      core.err_ready_percent = (n + 1 >= 6 && n + 1 <= 45) ? 0 : 100;

      // Count the cycles with one free entry and a report from each pipe
      occupancy[n] = model.queue.size();
      reporting[n - 3] = 2'b00;
      for (k = 0; k < 9; k++) begin
        r = core.requests[serial[k]];
        if (r.c0 + 6 == edge_count && r.last.cause != CAUSE_NONE && r.last.cause != CAUSE_NOT_READY &&
            r.last.cause != CAUSE_FILL_COLLISION)
          reporting[n - 3][r.pipe] = 1'b1;
      end
      if (reporting[n - 3] == 2'b11 && occupancy.exists(n - 3) && occupancy[n - 3] == 3) contests++;

      // Count the cycles in which a report was dropped while an entry was free. While an older mark
      // is left, a report without one cannot take the last free entry, so the queue sits at two
      // entries and seldom offers one free entry to a report from each pipe.
      if (model.reg_events[REG_DROPPED_REPORTS] > drops && occupancy.exists(n - 1) && occupancy[n - 1] < 4)
        kept++;
      drops = model.reg_events[REG_DROPPED_REPORTS];

      // Note completions and release the ways they held
      for (k = 0; k < 9; k++) begin
        if (!finished[k] && core.requests[serial[k]].done) begin
          finished[k] = 1;
          done_count++;
          note($sformatf("cycle %0d: %s (pipe %0d id %0d) completes after %0d attempts", n, name[k],
                         core.requests[serial[k]].pipe, k, core.requests[serial[k]].attempts));
        end
      end
      for (way = 0; way < 2; way++) begin
        if (holder[way] >= 0 && finished[holder[way]]) begin
          note($sformatf("cycle %0d: tlb way %0d released by id %0d", n, way, holder[way]));
          holder[way] = -1;
        end
      end

      // Act on the reports taken in the cycle before
      while (taken < core.err_log.size()) begin
        report = core.err_log[taken];
        taken++;
        k = int'(report.id);
        if (k > 8 || int'(report.pipe) != ((k >= 7) ? 1 : 0) || report.address != ea[k]) begin
          bench_fail($sformatf("report of pipe %0d id %0d at %016h from no operation of the test", report.pipe,
                               report.id, report.address));
          break;
        end
        if (finished[k]) continue;
        case (int'(report.cause))
          // No errors are injected, so a TLB_MISS for a page already written came from a lookup ahead
          // of the write and needs no command
          CAUSE_TLB_MISS: begin
            if (core.tlb_way_of(ea[k]) < 0) begin
              way = (holder[0] < 0) ? 0 : (holder[1] < 0) ? 1 : -1;
              if (way < 0) begin
                deferred++;
              end else begin
                core.shadow_tlb_write(set, way, ea[k][63:19], core.frame_of(ea[k]), 0);
                holder[way] = k;
                note($sformatf("cycle %0d: TLB_WRITE of way %0d for id %0d", n, way, k));
              end
            end
          end
          CAUSE_DIR_MISS: begin
            if (core.dir_way_of(ea[k]) < 0) begin
              core.dir_install(ea[k]);
              note($sformatf("cycle %0d: DIR_WRITE for id %0d", n, k));
            end
          end
          default: bench_fail($sformatf("report of id %0d with cause %s", k, cause_name(int'(report.cause))));
        endcase
      end

      if (n % 500 == 0 && n > 0)
        note($sformatf("cycle %0d: %0d of 9 complete, %0d reports taken, %0d deferred", n, done_count,
                       taken - mark, deferred));
      if (n >= STARVE_BOUND && done_count < 9) begin
        waiting = "";
        for (k = 0; k < 9; k++) if (!finished[k]) waiting = {waiting, " ", name[k]};
        bench_fail($sformatf("operations not complete %0d cycles after cycle 0:%s", STARVE_BOUND, waiting));
      end
    end
    if (bench_failed) return;
    note($sformatf("cycle %0d: all nine complete, %0d reports taken, %0d deferred", n, taken - mark, deferred));
    note($sformatf("%0d cycles with one free entry and a report from each pipe", contests));
    note($sformatf("%0d cycles with a report dropped while an entry was free", kept));
    expect_cause(serial[7], CAUSE_TLB_MISS, "B, first attempt");
    expect_cause(serial[8], CAUSE_TLB_MISS, "C, first attempt");
    if (kept == 0) bench_fail("no report dropped while an entry was free");

    step_begin("dropped reports");
    core.refill_by_test = 0;
    wait_all();
    read_register(REG_DROPPED_REPORTS, dropped);
    note($sformatf("DROPPED_REPORTS reads %0d", dropped));
  endtask

  // ---------------------------------------------------------------------------------------------
  // Replays at a fixed period against a queue with one free entry

  // Each operation is sent again in the cycle after its result, so it is in C0 once every
  // PHASE_PERIOD cycles and always at the same phase.
  localparam int PHASE_PERIOD = 7;

  // The slow consumer of report_slow takes one report in every PHASE_PERIOD cycles from cycle
  // 46 + slow_phase, so each transfer falls at the same phase of the replays.
  function automatic bit phases_ready(longint n, int slow_phase);
    if (n >= 6 && n <= 45) return 0;
    if (slow_phase < 0 || n < 46) return 1;
    return n >= 46 + slow_phase && (n - 46 - slow_phase) % PHASE_PERIOD == 0;
  endfunction

  task automatic test_report_phases();
    report_phases_case(-1);
  endtask

  task automatic test_report_slow();
    int slow_phase;
    slow_phase = 0;
    void'($value$plusargs("slow_phase=%d", slow_phase));
    if (slow_phase < 0 || slow_phase >= PHASE_PERIOD) begin
      bench_fail($sformatf("slow_phase %0d is outside 0 to %0d", slow_phase, PHASE_PERIOD - 1));
      return;
    end
    report_phases_case(slow_phase);
  endtask

  // Nine loads of one TLB set: L0 to L5 (ids 0 to 5) and B (id 6) on pipe 0, C (id 7) and X (id 8)
  // on pipe 1. B and C hold both ways from their first reports, and their writes arrive in cycles
  // 40 and 41, while the queue stays full until cycle 46. The two contests of a round then fall at
  // phase 0 (L5 against C) and phase 1 (B against X). With +swap=1, B and X are at phase 0 and C at
  // phase 1. A slow_phase of -1 selects the consumer that is ready in every cycle from cycle 46.
  task automatic report_phases_case(int slow_phase);
    bit [63:0] ea [9];
    int serial [9];
    int issue [9];
    int pipe [9];
    bit finished [9];
    int reports [9];
    int holder [2];
    int occupancy [longint];
    bit [1:0] reporting [longint];
    int swap;
    int set;
    int mark;
    int taken;
    int deferred;
    int contests;
    int done_count;
    int k;
    int way;
    int early_ticket;
    int holding_writes;
    int position;
    longint start;
    longint n;
    longint expected_c0;
    longint seen_fills;
    bit [31:0] dropped;
    string name [9];
    string waiting;
    string counts;
    err_t report;
    request_t r;
    fill_t f;
    swap = 0;
    void'($value$plusargs("swap=%d", swap));
    power_on(10.4, 19.6);
    set = 7'h35;

    // Schedule of the first attempts, in cycles from cycle 0
    for (k = 0; k < 6; k++) begin
      pipe[k] = 0;
      issue[k] = (k < 5) ? 2 + k : (swap ? 8 : 7);
      name[k] = $sformatf("L%0d", k);
    end
    pipe[6] = 0;
    issue[6] = swap ? 0 : 1;
    name[6] = "B";
    pipe[7] = 1;
    issue[7] = swap ? 1 : 0;
    name[7] = "C";
    pipe[8] = 1;
    issue[8] = swap ? 7 : 8;
    name[8] = "X";

    step_begin($sformatf("nine 8-byte loads to nine pages of one tlb set, %s",
                         swap ? "B and X at phase 0, C at phase 1" : "C at phase 0, B and X at phase 1"));
    for (k = 0; k < 9; k++) begin
      bit [63:0] page;
      page = (64'(20 + k) << 19) | (64'(set) << 12);
      core.map_page(page, core.fresh_frame());
      ea[k] = page + 64'(k) * 64'h100;
      serial[k] = core.new_request(pipe[k], ea[k], 2'b11, 3'd7, 1'b0, 1'b0, 1'b1);
      core.requests[serial[k]].id = k;
      finished[k] = 0;
      reports[k] = 0;
    end
    core.refill_by_test = 1;
    core.err_ready_percent = 100;
    start = edge_count + 2;
    note($sformatf("cycle 0 is bench cycle %0d, tlb set %02h", start, set));

    if (slow_phase < 0) step_begin("ways 0 and 1 held for C and B, err_ready low in cycles 6 to 45");
    else step_begin($sformatf("ways 0 and 1 held for C and B, err_ready low in cycles 6 to 45, then high in %s",
                              $sformatf("cycle %0d and every %0d cycles", 46 + slow_phase, PHASE_PERIOD)));
    holder = '{-1, -1};
    mark = core.err_log.size();
    taken = mark;
    deferred = 0;
    contests = 0;
    done_count = 0;
    early_ticket = -1;
    holding_writes = 0;
    seen_fills = core.fill_transfers;
    while (done_count < 9 && !bench_failed) begin
      @(cycle_done);
      n = edge_count - start;

      // Queue each operation in the cycle before its first C0
      for (k = 0; k < 9; k++) if (issue[k] == n + 1) core.enqueue(serial[k], start + n + 1);

      // Set err_ready of the next cycle
      core.err_ready_percent = phases_ready(n + 1, slow_phase) ? 100 : 0;

      // Count the cycles with one free entry and a report from each pipe
      occupancy[n] = model.queue.size();
      reporting[n - 3] = 2'b00;
      for (k = 0; k < 9; k++) begin
        r = core.requests[serial[k]];
        if (r.c0 + 6 == edge_count && r.last.cause != CAUSE_NONE && r.last.cause != CAUSE_NOT_READY &&
            r.last.cause != CAUSE_FILL_COLLISION)
          reporting[n - 3][r.pipe] = 1'b1;
      end
      if (reporting[n - 3] == 2'b11 && occupancy.exists(n - 3) && occupancy[n - 3] == 3) contests++;

      // Note completions and release the ways they held
      for (k = 0; k < 9; k++) begin
        if (!finished[k] && core.requests[serial[k]].done) begin
          finished[k] = 1;
          done_count++;
          note($sformatf("cycle %0d: %s (pipe %0d id %0d) completes after %0d attempts", n, name[k],
                         pipe[k], k, core.requests[serial[k]].attempts));
        end
      end
      for (way = 0; way < 2; way++) begin
        if (holder[way] >= 0 && finished[holder[way]]) begin
          note($sformatf("cycle %0d: tlb way %0d released by %s", n, way, name[holder[way]]));
          holder[way] = -1;
        end
      end

      // Check that every operation keeps its phase
      for (k = 0; k < 9; k++) begin
        if (!finished[k] && n >= issue[k]) begin
          expected_c0 = start + issue[k] + PHASE_PERIOD * ((n - issue[k]) / PHASE_PERIOD);
          if (core.requests[serial[k]].c0 != expected_c0)
            bench_fail($sformatf("%s last in C0 in cycle %0d, expected in cycle %0d", name[k],
                                 core.requests[serial[k]].c0 - start, expected_c0 - start));
        end
      end

      // Check the first reports and the two TLB writes of C and B
      if (n == 7 && (taken - mark != 2 || reports[6] != 1 || reports[7] != 1))
        bench_fail($sformatf("%0d reports taken by cycle 5, expected the TLB_MISS of C and of B",
                             taken - mark));
      if (n == 43 && holding_writes != 2)
        bench_fail($sformatf("%0d TLB_WRITEs for C and B by cycle 41, expected 2", holding_writes));
      while (seen_fills < core.fill_transfers) begin
        position = core.fill_log.size();
        position = position - int'(core.fill_transfers - seen_fills);
        f = core.fill_log[position];
        seen_fills++;
        if (f.command == FILL_TLB_WRITE && f.index == 7'(set) && n - 1 <= 41) begin
          way = int'(f.way[0]);
          holding_writes++;
          note($sformatf("cycle %0d: TLB_WRITE of way %0d transferred", n - 1, way));
          if (n - 1 != 40 + way || f.vtag != ea[7 - way][63:19])
            bench_fail($sformatf("TLB_WRITE of way %0d in cycle %0d, expected the page of %s in cycle %0d",
                                 way, n - 1, name[7 - way], 40 + way));
        end
      end

      // Act on the reports taken in the cycle before
      while (taken < core.err_log.size()) begin
        report = core.err_log[taken];
        taken++;
        k = int'(report.id);
        if (k > 8 || int'(report.pipe) != pipe[k] || report.address != ea[k]) begin
          bench_fail($sformatf("report of pipe %0d id %0d at %016h from no operation of the test", report.pipe,
                               report.id, report.address));
          break;
        end
        reports[k]++;

        // The case needs the first reports of C and B in cycles 4 and 5
        if (n - 1 == 4 || n - 1 == 5) begin
          if (int'(report.cause) != CAUSE_TLB_MISS || k != ((n - 1 == 4) == (swap != 0) ? 6 : 7))
            bench_fail($sformatf("report taken in cycle %0d is %s with cause %s, expected the TLB_MISS of %s",
                                 n - 1, name[k], cause_name(int'(report.cause)),
                                 ((n - 1 == 4) == (swap != 0)) ? "B" : "C"));
        end
        if (finished[k]) continue;
        case (int'(report.cause))
          CAUSE_TLB_MISS: begin
            if (core.tlb_way_of(ea[k]) < 0) begin
              if (k == 6 || k == 7) begin
                way = 7 - k;
                holder[way] = k;
                note($sformatf("cycle %0d: way %0d held for %s", n, way, name[k]));

                // Queue both writes once both ways are held, C's first, because the fill queue is in order
                if (holder[0] == 7 && holder[1] == 6) begin
                  for (way = 0; way < 2; way++)
                    core.shadow_tlb_write(set, way, ea[7 - way][63:19], core.frame_of(ea[7 - way]),
                                          start + 40 + way);
                  note($sformatf("cycle %0d: TLB_WRITEs for C and B queued for cycles 40 and 41", n));
                end
              end else begin
                way = (holder[0] < 0) ? 0 : (holder[1] < 0) ? 1 : -1;
                if (way < 0) begin
                  deferred++;
                end else begin
                  core.shadow_tlb_write(set, way, ea[k][63:19], core.frame_of(ea[k]), 0);
                  holder[way] = k;
                  note($sformatf("cycle %0d: TLB_WRITE of way %0d for %s", n, way, name[k]));
                end
              end
            end
          end
          CAUSE_DIR_MISS: begin
            if (core.dir_way_of(ea[k]) < 0) begin
              core.dir_install(ea[k]);
              note($sformatf("cycle %0d: DIR_WRITE for %s", n, name[k]));
            end
          end
          default: bench_fail($sformatf("report of %s with cause %s", name[k], cause_name(int'(report.cause))));
        endcase
      end

      if (n == 60) early_ticket = submit(1'b0, REG_DROPPED_REPORTS, 0);
      if (n % 500 == 0 && n > 0)
        note($sformatf("cycle %0d: %0d of 9 complete, %0d reports taken, %0d deferred, %0d contests", n,
                       done_count, taken - mark, deferred, contests));
      if (n >= STARVE_BOUND && done_count < 9) begin
        waiting = "";
        counts = "";
        for (k = 0; k < 9; k++) begin
          if (!finished[k]) waiting = {waiting, " ", name[k]};
          counts = {counts, $sformatf(" %s %0d", name[k], reports[k])};
        end
        note($sformatf("reports taken of each operation:%s", counts));
        note($sformatf("%0d contests, %0d deferred misses", contests, deferred));
        wait_job(early_ticket);
        read_register(REG_DROPPED_REPORTS, dropped);
        note($sformatf("DROPPED_REPORTS reads %0d when read in cycle 60 and %0d in cycle %0d",
                       rp_results[early_ticket], dropped, edge_count - start));
        bench_fail($sformatf("operations not complete %0d cycles after cycle 0:%s", STARVE_BOUND, waiting));
      end
    end
    if (bench_failed) return;
    note($sformatf("cycle %0d: all nine complete, %0d reports taken, %0d deferred", n, taken - mark, deferred));
    for (k = 0; k < 9; k++)
      note($sformatf("%s (pipe %0d id %0d): %0d attempts, %0d reports taken", name[k], pipe[k], k,
                     core.requests[serial[k]].attempts, reports[k]));
    note($sformatf("%0d cycles with one free entry and a report from each pipe", contests));
    for (k = 0; k < 9; k++) expect_cause(serial[k], CAUSE_TLB_MISS, $sformatf("%s, first attempt", name[k]));
    if (contests == 0) bench_fail("no cycle with one free entry and a report from each pipe");

    step_begin("dropped reports");
    core.refill_by_test = 0;
    wait_all();
    wait_job(early_ticket);
    read_register(REG_DROPPED_REPORTS, dropped);
    note($sformatf("DROPPED_REPORTS reads %0d when read in cycle 60 and %0d at the end",
                   rp_results[early_ticket], dropped));
  endtask

  // ---------------------------------------------------------------------------------------------
  // An operation resent on the other pipe

  localparam int HANDOVER_PERIOD = 8;
  localparam int HANDOVER_O = 8;
  localparam int HANDOVER_H = 9;

  // Operation in the slot of a pipe in cycle n, or -1. Slots 0 to 7 are G1 to G8 (X1 and X2 in
  // place of G7 and G8 with 6 directory ways), then O and H. Round r is cycles 8r to 8r + 7. Pipe 0
  // sends H at phase 0, G7 in round 0 and O later at phase 1, and G1 to G6 at phases 2 to 7. Pipe 1
  // sends O in round 0 at phase 0, then G7 and G8 at phases 0 and 1 in odd rounds and the other way
  // round in even rounds. G4 to G6 go first in cycles -3 to -1 to fill three queue entries.
  function automatic int handover_slot(int pipe, longint n);
    int round;
    int phase;
    if (n < 0) return (pipe == 0 && n >= -3) ? int'(n) + 6 : -1;
    round = int'(n / HANDOVER_PERIOD);
    phase = int'(n % HANDOVER_PERIOD);
    if (pipe == 0) begin
      if (phase == 0) return HANDOVER_H;
      if (phase == 1) return (round == 0) ? 6 : HANDOVER_O;
      return phase - 2;
    end
    if (phase == 0) return (round == 0) ? HANDOVER_O : (round % 2 == 1) ? 6 : 7;
    if (phase == 1) return (round > 0 && round % 2 == 0) ? 6 : 7;
    return -1;
  endfunction

  // One attempt with a fixed id in otherwise idle pipes, whose report must be taken
  task automatic lone_attempt(int pipe, bit [63:0] ea, int id, int cause, string what);
    int serial;
    int mark;
    mark = core.err_log.size();
    serial = core.new_request(pipe, ea, 2'b11, 3'd7, 1'b0, 1'b0, 1'b0);
    core.requests[serial].id = id;
    core.enqueue(serial, 0);
    wait_done(serial);
    expect_cause(serial, cause, what);
    if (cause != CAUSE_NONE) expect_report(mark, pipe, cause, 0, 0, what);
  endtask

  // Ten 8-byte loads of TLB set s. The G loads hold every way of directory set d, O and H hold both
  // TLB ways of s, and only the DIR_MISS of O can be served. O is sent on pipe 1 first and on pipe 0
  // after its first replay, and G7 moves from pipe 0 to pipe 1. Each attempt is a request of its own
  // with the id of its operation, so the bench places every attempt on the pipe and in the cycle
  // of the schedule.
  task automatic test_report_handover();
    bit [63:0] ea [10];
    bit [63:0] mapping_ea [DIR_WAYS];
    int id [10];
    string name [10];
    int attempt [10];
    longint due [10];
    int attempts [10];
    int reports [10];
    bit finished [10];
    int tlb_holder [2];
    int dir_holder [DIR_WAYS];
    int tlb_set;
    int dir_set;
    int mark;
    int taken;
    int deferred;
    int done_count;
    int k;
    int p;
    int way;
    longint start;
    longint n;
    bit [31:0] dropped;
    string waiting;
    err_t report;
    power_on(9.6, 21.3);
    expect_register(REG_ID, ID_VALUE, "ID");
    tlb_set = 7'h56;
    dir_set = {tlb_set[1:0], 4'h9};

    // One page of s for each slot, shared by each G and its E load. The lines of the G loads and H
    // fall in d, those of the E loads, O, X1 and X2 in other sets.
    for (k = 0; k < 10; k++) begin
      bit [63:0] page;
      int line;
      page = (64'(30 + k) << 19) | (64'(tlb_set) << 12);
      core.map_page(page, core.fresh_frame());
      line = dir_set % 16;
      if (k == HANDOVER_O || (k >= 6 && k < 8 && DIR_WAYS < 8)) line = (dir_set + 6 + k) % 16;
      ea[k] = page | (64'(line) << 8);
      if (k < DIR_WAYS) mapping_ea[k] = page | (64'((dir_set + 1 + k) % 16) << 8);
      attempt[k] = 0;
      due[k] = -100;
      attempts[k] = 0;
      reports[k] = 0;
      finished[k] = 0;
      if (k < DIR_WAYS) begin
        id[k] = 30 + k;
        name[k] = $sformatf("G%0d", k + 1);
      end else if (k < 8) begin
        id[k] = 40 + k - 6;
        name[k] = $sformatf("X%0d", k - 5);
      end
    end
    id[HANDOVER_O] = 20;
    name[HANDOVER_O] = "O";
    id[HANDOVER_H] = 21;
    name[HANDOVER_H] = "H";
    note($sformatf("tlb set s %02h, directory set d %02h, %0d directory ways", tlb_set, dir_set, DIR_WAYS));

    step_begin("E loads map the pages of s and each G holds a way of d");
    core.err_ready_percent = 100;
    for (k = 0; k < DIR_WAYS; k++) begin
      lone_attempt(0, mapping_ea[k], 50 + k, CAUSE_TLB_MISS, $sformatf("E%0d, first attempt", k + 1));
      core.shadow_tlb_write(tlb_set, k % 2, mapping_ea[k][63:19], core.frame_of(mapping_ea[k]), 0);
      wait_fills();
      lone_attempt(0, mapping_ea[k], 50 + k, CAUSE_DIR_MISS, $sformatf("E%0d after its TLB_WRITE", k + 1));
      core.dir_install(mapping_ea[k]);
      wait_fills();
      lone_attempt(0, mapping_ea[k], 50 + k, CAUSE_NONE, $sformatf("E%0d after its DIR_WRITE", k + 1));
      lone_attempt(0, ea[k], id[k], CAUSE_DIR_MISS, $sformatf("%s, first attempt", name[k]));
      core.dir_place(ea[k], k);
      wait_fills();
      dir_holder[k] = k;
      attempts[k] = 1;
      reports[k] = 1;
    end
    note($sformatf("ways 0 to %0d of directory set %02h held for G1 to G%0d", DIR_WAYS - 1, dir_set, DIR_WAYS));

    step_begin("O and H miss the TLB and hold both ways of s");
    lone_attempt(1, ea[HANDOVER_O], id[HANDOVER_O], CAUSE_TLB_MISS, "O, first attempt");
    lone_attempt(0, ea[HANDOVER_H], id[HANDOVER_H], CAUSE_TLB_MISS, "H, first attempt");
    core.shadow_tlb_write(tlb_set, 0, ea[HANDOVER_O][63:19], core.frame_of(ea[HANDOVER_O]), 0);
    core.shadow_tlb_write(tlb_set, 1, ea[HANDOVER_H][63:19], core.frame_of(ea[HANDOVER_H]), 0);
    wait_fills();
    tlb_holder = '{HANDOVER_O, HANDOVER_H};
    for (k = HANDOVER_O; k <= HANDOVER_H; k++) begin
      attempts[k] = 1;
      reports[k] = 1;
    end

    step_begin("rounds of 8 cycles, err_ready low in cycles 0 to 2");
    start = edge_count + 6;
    note($sformatf("cycle 0 is bench cycle %0d", start));
    mark = core.err_log.size();
    taken = mark;
    deferred = 0;
    done_count = 0;
    while (done_count < 10 && !bench_failed) begin
      @(cycle_done);
      n = edge_count - start;

      // Note completions and release the entries they held
      for (k = 0; k < 10; k++) begin
        if (!finished[k] && attempt[k] > 0 && core.requests[attempt[k]].done &&
            !core.requests[attempt[k]].last.replay) begin
          finished[k] = 1;
          done_count++;
          note($sformatf("cycle %0d: %s (pipe %0d id %0d) completes after %0d attempts", n, name[k],
                         core.requests[attempt[k]].pipe, id[k], attempts[k]));
          for (way = 0; way < 2; way++) begin
            if (tlb_holder[way] == k) begin
              note($sformatf("cycle %0d: tlb way %0d released by %s", n, way, name[k]));
              tlb_holder[way] = -1;
            end
          end
          for (way = 0; way < DIR_WAYS; way++) begin
            if (dir_holder[way] == k) begin
              note($sformatf("cycle %0d: directory way %0d released by %s", n, way, name[k]));
              dir_holder[way] = -1;
            end
          end
        end
      end

      // Check that the attempts due in this cycle were issued in it
      for (k = 0; k < 10; k++) begin
        if (due[k] == n) begin
          if (core.requests[attempt[k]].c0 != start + n)
            bench_fail($sformatf("%s not issued on pipe %0d in cycle %0d, its slot in the schedule", name[k],
                                 core.requests[attempt[k]].pipe, n));
          attempts[k]++;
        end
      end

      // Act on the reports taken in the cycle before
      while (taken < core.err_log.size()) begin
        report = core.err_log[taken];
        taken++;
        k = -1;
        for (int j = 0; j < 10; j++) if (int'(report.id) == id[j] && report.address == ea[j]) k = j;
        if (k < 0) begin
          bench_fail($sformatf("report of pipe %0d id %0d at %016h from no operation of the test", report.pipe,
                               report.id, report.address));
          break;
        end
        reports[k]++;
        if (finished[k]) continue;
        case (int'(report.cause))
          CAUSE_TLB_MISS: begin
            if (core.tlb_way_of(ea[k]) < 0) begin
              way = (tlb_holder[0] < 0) ? 0 : (tlb_holder[1] < 0) ? 1 : -1;
              if (way < 0) begin
                deferred++;
              end else begin
                core.shadow_tlb_write(tlb_set, way, ea[k][63:19], core.frame_of(ea[k]), 0);
                tlb_holder[way] = k;
                note($sformatf("cycle %0d: TLB_WRITE of way %0d for %s", n, way, name[k]));
              end
            end
          end
          CAUSE_DIR_MISS: begin
            if (core.dir_way_of(ea[k]) < 0) begin
              if (int'(ea[k][13:8]) != dir_set) begin
                core.dir_install(ea[k]);
                note($sformatf("cycle %0d: DIR_WRITE for %s", n, name[k]));
              end else begin
                way = -1;
                for (int w = DIR_WAYS - 1; w >= 0; w--) if (dir_holder[w] < 0) way = w;
                if (way < 0) begin
                  deferred++;
                end else begin
                  core.dir_place(ea[k], way);
                  dir_holder[way] = k;
                  note($sformatf("cycle %0d: DIR_WRITE of way %0d for %s", n, way, name[k]));
                end
              end
            end
          end
          default: bench_fail($sformatf("report of %s with cause %s", name[k], cause_name(int'(report.cause))));
        endcase
      end

      // Queue the attempts of the next cycle, each after the result of the one before
      for (p = 0; p < 2; p++) begin
        k = handover_slot(p, n + 1);
        if (k >= 0 && !finished[k]) begin
          if (attempt[k] > 0 && !core.requests[attempt[k]].done)
            bench_fail($sformatf("bench: %s still in flight at its slot in cycle %0d", name[k], n + 1));
          attempt[k] = core.new_request(p, ea[k], 2'b11, 3'd7, 1'b0, 1'b0, 1'b0);
          core.requests[attempt[k]].id = id[k];
          core.enqueue(attempt[k], start + n + 1);
          due[k] = n + 1;
        end
      end

      // Set err_ready of the next cycle
      core.err_ready_percent = (n + 1 >= 0 && n + 1 <= 2) ? 0 : 100;

      if (n % 500 == 0 && n > 0)
        note($sformatf("cycle %0d: %0d of 10 complete, %0d reports taken, %0d deferred", n, done_count,
                       taken - mark, deferred));
      if (n >= STARVE_BOUND && done_count < 10) begin
        waiting = "";
        for (k = 0; k < 10; k++) begin
          if (!finished[k]) waiting = {waiting, " ", name[k]};
          note($sformatf("%s (id %0d): %0d attempts, %0d reports taken", name[k], id[k], attempts[k], reports[k]));
        end
        note($sformatf("%0d deferred misses", deferred));
        read_register(REG_DROPPED_REPORTS, dropped);
        note($sformatf("DROPPED_REPORTS reads %0d", dropped));
        bench_fail($sformatf("%0d of 10 complete %0d cycles after cycle 0, waiting:%s", done_count,
                             STARVE_BOUND, waiting));
      end
    end
    if (bench_failed) return;
    note($sformatf("cycle %0d: all ten complete, %0d reports taken, %0d deferred", n, taken - mark, deferred));
    for (k = 0; k < 10; k++)
      note($sformatf("%s (id %0d): %0d attempts, %0d reports taken", name[k], id[k], attempts[k], reports[k]));

    step_begin("dropped reports");
    wait_all();
    read_register(REG_DROPPED_REPORTS, dropped);
    note($sformatf("DROPPED_REPORTS reads %0d", dropped));
  endtask

endmodule
