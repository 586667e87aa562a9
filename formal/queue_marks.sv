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

  // Rank each pipe's report by the mark of its id
  logic [1:0]      reports;
  logic [1:0][1:0] rank;
  logic [1:0]      older_report;
  logic            older_left;
  logic [2:0]      taken;
  logic [2:0]      others;

  for (genvar p = 0; p < 2; p++) begin : g_rank
    assign reports[p] = c3_valid[p] && c3_cause[p] != CAUSE_NONE && c3_cause[p] != CAUSE_NOT_READY &&
                        c3_cause[p] != CAUSE_FILL_COLLISION;
    assign rank[p] = u_ctrl.older[c3_id[p]] ? 2'd2 : u_ctrl.marked[c3_id[p]] ? 2'd1 : 2'd0;
    assign older_report[p] = rank[p] == 2'd2;
  end

  assign older_left = u_ctrl.older != '0;
  assign taken = u_ctrl.count + 3'(u_ctrl.enter[0]) + 3'(u_ctrl.enter[1]);
  assign others = 3'(u_ctrl.enter[0] && !older_report[0]) + 3'(u_ctrl.enter[1] && !older_report[1]);

  // Keep the state of the previous cycle
  logic [63:0]     older_before;
  logic [1:0]      reports_before;
  logic [1:0]      entered_before;
  logic [1:0][5:0] id_before;
  logic [1:0][3:0] cause_before;
  logic [1:0]      valid_before;
  logic            reset_before;
  logic            loser_known = 1'b0;
  logic            loser;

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
    end else if (reports == 2'b11 && rank[0] == rank[1] && u_ctrl.enter[0] != u_ctrl.enter[1]) begin
      loser_known <= 1'b1;
      loser <= u_ctrl.enter[0] ? 1'b1 : 1'b0;
    end
  end

  // Check the entries, the kept entry and the ranks
  always_comb begin
    if (started && !reset) begin
      older_marked: assert ((u_ctrl.older & ~u_ctrl.marked) == '0);
      favored_loser: assert (u_ctrl.favored == (loser_known & loser));
      entered_reported: assert ((u_ctrl.enter & ~reports) == 2'b00);
      count_in_range: assert (u_ctrl.count <= 3'd4);
      no_overflow: assert (taken <= 3'd4);
      if (older_left && others != 3'd0) begin
        entry_kept: assert (u_ctrl.count + others <= 3'd3);
      end
      if (reports == 2'b11 && u_ctrl.enter[0] != u_ctrl.enter[1]) begin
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

  // A report is dropped only when it has no room: a full queue, or for a report without an older
  // mark, no entry left but the one kept while an older mark is left
  for (genvar p = 0; p < 2; p++) begin : g_room
    always_comb begin
      if (started && !reset && reports[p] && !u_ctrl.enter[p]) begin
        dropped_without_room: assert (u_ctrl.count + 3'(u_ctrl.enter[1-p]) >= 3'd4 ||
                                      (older_left && !older_report[p] &&
                                       u_ctrl.count + 3'(u_ctrl.enter[1-p] && !older_report[1-p]) >= 3'd3));
      end
    end
  end

  // Set a dropped report's mark, and clear the mark of a report that entered, completed or was split,
  // on either pipe. A clear wins over a set of the same id.
  for (genvar p = 0; p < 2; p++) begin : g_pipe
    logic cleared_here;
    logic cleared_there;

    assign cleared_here = valid_before[p] && (entered_before[p] || cause_before[p] == CAUSE_NONE ||
                                              cause_before[p] == CAUSE_CROSSING);
    assign cleared_there = valid_before[1-p] && id_before[1-p] == id_before[p] &&
                           (entered_before[1-p] || cause_before[1-p] == CAUSE_NONE ||
                            cause_before[1-p] == CAUSE_CROSSING);

    always_comb begin
      if (started && !reset && !reset_before) begin
        if (valid_before[p] && reports_before[p] && !entered_before[p] && cause_before[p] != CAUSE_CROSSING &&
            !cleared_there) begin
          dropped_marked: assert (u_ctrl.marked[id_before[p]]);
        end
        if (cleared_here) begin
          passed_unmarked: assert (!u_ctrl.marked[id_before[p]]);
        end
      end
    end
  end

  // Reach the kept entry, an older report entering it, a mark used on the other pipe and a tie
  always_comb begin
    if (started && !reset) begin
      cover (older_left && reports == 2'b01 && rank[0] == 2'd0 && u_ctrl.count == 3'd3 && !u_ctrl.enter[0]);
      cover (older_left && reports == 2'b10 && rank[1] == 2'd2 && u_ctrl.count == 3'd3 && u_ctrl.enter[1]);
      cover (older_left && reports == 2'b11 && rank == 4'b0000 && u_ctrl.count == 3'd2 &&
             u_ctrl.enter == 2'b01);
      cover (reports == 2'b11 && rank[0] == 2'd2 && rank[1] == 2'd1 && u_ctrl.count == 3'd3);
      cover (reports == 2'b11 && rank[0] == 2'd2 && rank[1] == 2'd2 && u_ctrl.count == 3'd3 && loser_known &&
             loser == 1'b1);
    end
  end

endmodule
