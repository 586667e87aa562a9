// Error queue marks and contests

module queue_marks_check
  import lsu_pkg::*;
(
  input logic            clk,
  input logic            reset,
  input logic [1:0]      c3_valid,
  input logic [1:0][5:0] c3_id,
  input logic [1:0][14:1] c3_flags,
  input logic            err_ready
);

  logic [1:0]      c3_replay;
  logic [1:0][3:0] c3_cause;
  logic            err_valid;

  lsu_replay_ctrl u_ctrl (
    .clk                    (clk),
    .reset                  (reset),
    .c3_valid               (c3_valid),
    .c3_id                  (c3_id),
    .c3_address             ('0),
    .c3_flags               (c3_flags),
    .c3_tlb_double_way      ('0),
    .c3_tlb_double_syndrome ('0),
    .c3_tlb_single_way      ('0),
    .c3_tlb_single_syndrome ('0),
    .c3_dir_double_way      ('0),
    .c3_dir_double_syndrome ('0),
    .c3_dir_single_way      ('0),
    .c3_dir_single_syndrome ('0),
    .c3_state_way           ('0),
    .c3_replay              (c3_replay),
    .c3_cause               (c3_cause),
    .err_valid              (err_valid),
    .err_ready              (err_ready),
    .err_pipe               (),
    .err_id                 (),
    .err_cause              (),
    .err_address            (),
    .err_way                (),
    .err_syndrome           (),
    .count_event            (),
    .dropped_count          (),
    .queue_count            ()
  );

  // Start in the core reset
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (reset);
    end
  end

  // Rank each pipe's report as the contest sees it
  logic [1:0]      reports;
  logic [1:0][1:0] rank;
  logic            contest;

  for (genvar p = 0; p < 2; p++) begin : g_rank
    assign reports[p] = c3_valid[p] && c3_cause[p] != CAUSE_NONE && c3_cause[p] != CAUSE_NOT_READY &&
                        c3_cause[p] != CAUSE_FILL_COLLISION;
    assign rank[p] = u_ctrl.older[p][c3_id[p]] ? 2'd2 : u_ctrl.marked[p][c3_id[p]] ? 2'd1 : 2'd0;
  end

  assign contest = reports == 2'b11 && u_ctrl.count == 3'd3;

  // Keep the state of the previous cycle
  logic [1:0][63:0] older_before;
  logic [1:0]       reports_before;
  logic [1:0]       entered_before;
  logic [1:0][5:0]  id_before;
  logic [1:0][3:0]  cause_before;
  logic [1:0]       valid_before;
  logic             reset_before;
  logic             loser_known = 1'b0;
  logic             loser;

  always_ff @(posedge clk) begin
    older_before <= u_ctrl.older;
    reports_before <= reports;
    entered_before <= u_ctrl.enter;
    id_before <= c3_id;
    cause_before <= c3_cause;
    valid_before <= c3_valid;
    reset_before <= reset;
    if (reset) begin
      loser_known <= 1'b0;
    end else if (contest && rank[0] == rank[1]) begin
      loser_known <= 1'b1;
      loser <= u_ctrl.enter[0] ? 1'b1 : 1'b0;
    end
  end

  // Check the marks and the contests
  always_comb begin
    if (started && !reset) begin
      older_marked: assert ((u_ctrl.older & ~u_ctrl.marked) == '0);
      favored_loser: assert (u_ctrl.favored == (loser_known & loser));
      if (contest) begin
        one_enters: assert (u_ctrl.enter[0] != u_ctrl.enter[1]);
        if (rank[0] != rank[1]) begin
          higher_rank_enters: assert (u_ctrl.enter[rank[0] > rank[1] ? 0 : 1]);
        end else if (loser_known) begin
          equal_rank_turns: assert (u_ctrl.enter[loser]);
        end else begin
          equal_rank_first_pipe0: assert (u_ctrl.enter[0]);
        end
      end
    end
    if (started && !reset && !reset_before) begin
      if ((older_before & u_ctrl.marked) != '0) begin
        older_closed: assert (u_ctrl.older == (older_before & u_ctrl.marked));
      end else begin
        older_promoted: assert (u_ctrl.older == u_ctrl.marked);
      end
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_pipe
    always_comb begin
      if (started && !reset && !reset_before) begin
        if (valid_before[p] && reports_before[p] && !entered_before[p] && cause_before[p] != CAUSE_CROSSING) begin
          dropped_marked: assert (u_ctrl.marked[p][id_before[p]]);
        end
        if (valid_before[p] && (entered_before[p] || cause_before[p] == CAUSE_NONE ||
                                cause_before[p] == CAUSE_CROSSING)) begin
          passed_unmarked: assert (!u_ctrl.marked[p][id_before[p]]);
        end
      end
    end
  end

  // Reach each kind of contest
  always_comb begin
    if (started && !reset && contest) begin
      cover (rank[0] == 2'd2 && rank[1] == 2'd1);
      cover (rank[0] == 2'd0 && rank[1] == 2'd1);
      cover (rank[0] == 2'd2 && rank[1] == 2'd2 && loser_known && loser == 1'b1);
    end
  end

endmodule
