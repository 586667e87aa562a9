// Replay decision and error-report queue

module lsu_replay_ctrl
  import lsu_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,

  // Pipe C3 interfaces
  input  logic [1:0]           c3_valid,
  input  logic [1:0][5:0]      c3_id,
  input  logic [1:0][63:0]     c3_address,
  input  logic [1:0][14:1]     c3_flags,
  input  logic [1:0][2:0]      c3_tlb_double_way,
  input  logic [1:0][6:0]      c3_tlb_double_syndrome,
  input  logic [1:0][2:0]      c3_tlb_single_way,
  input  logic [1:0][6:0]      c3_tlb_single_syndrome,
  input  logic [1:0][2:0]      c3_dir_double_way,
  input  logic [1:0][5:0]      c3_dir_double_syndrome,
  input  logic [1:0][2:0]      c3_dir_single_way,
  input  logic [1:0][5:0]      c3_dir_single_syndrome,
  input  logic [1:0][2:0]      c3_state_way,
  output logic [1:0]           c3_replay,
  output logic [1:0][3:0]      c3_cause,

  // Error port
  output logic                 err_valid,
  input  logic                 err_ready,
  output logic                 err_pipe,
  output logic [5:0]           err_id,
  output logic [3:0]           err_cause,
  output logic [63:0]          err_address,
  output logic [2:0]           err_way,
  output logic [6:0]           err_syndrome,

  // Counter events, bit 8p+k for pipe p counter k
  output logic [15:0]          count_event,
  output logic [1:0]           dropped_count,
  output logic [2:0]           queue_count
);

  localparam int REPORT_WIDTH = 85;
  localparam int DEPTH = 4;

  logic [1:0][3:0]              cause;
  logic [1:0]                   report_push;
  logic [1:0][REPORT_WIDTH-1:0] report;
  logic [1:0][2:0]              report_way;
  logic [1:0][6:0]              report_syndrome;

  logic [REPORT_WIDTH-1:0]      entry [DEPTH];
  logic [2:0]                   count;
  logic [2:0]                   free;
  logic                         pop;
  logic                         favored;
  logic [63:0]                  marked;
  logic [63:0]                  older;
  logic [63:0]                  marked_next;
  logic [63:0]                  older_kept;
  logic                         reserve;
  logic [2:0]                   open;
  logic [1:0][1:0]              rank;
  logic [1:0]                   is_older;
  logic [1:0]                   mark_set;
  logic [1:0]                   mark_clear;
  logic                         pipe0_first;
  logic [1:0]                   alone;
  logic [1:0]                   behind;
  logic                         tie_decided;
  logic [1:0]                   enter;
  logic [1:0]                   drop;
  logic [2:0]                   kept;
  logic [2:0]                   count_next;

  for (genvar p = 0; p < 2; p++) begin : g_pipe

    // Pick the lowest cause whose condition holds
    always_comb begin
      cause[p] = CAUSE_NONE;
      for (int k = 14; k >= 1; k--) begin
        if (c3_flags[p][k]) begin
          cause[p] = 4'(k);
        end
      end
      if (!c3_valid[p]) begin
        cause[p] = CAUSE_NONE;
      end
    end

    // Take the replay from the flags alone to keep the encoder off the dca_valid path
    assign c3_replay[p] = c3_valid[p] & (|c3_flags[p]);
    assign c3_cause[p] = cause[p];

    // Select the way and syndrome of the reported error
    always_comb begin
      report_way[p] = 3'd0;
      report_syndrome[p] = 7'd0;
      case (cause[p])
        CAUSE_TLB_ECC_DOUBLE: begin
          report_way[p] = c3_tlb_double_way[p];
          report_syndrome[p] = c3_tlb_double_syndrome[p];
        end
        CAUSE_TLB_ECC_SINGLE: begin
          report_way[p] = c3_tlb_single_way[p];
          report_syndrome[p] = c3_tlb_single_syndrome[p];
        end
        CAUSE_STATE_PARITY: begin
          report_way[p] = c3_state_way[p];
        end
        CAUSE_DIR_ECC_DOUBLE: begin
          report_way[p] = c3_dir_double_way[p];
          report_syndrome[p] = {1'b0, c3_dir_double_syndrome[p]};
        end
        CAUSE_DIR_ECC_SINGLE: begin
          report_way[p] = c3_dir_single_way[p];
          report_syndrome[p] = {1'b0, c3_dir_single_syndrome[p]};
        end
        default: begin
        end
      endcase
    end

    // Report every cause but NOT_READY and FILL_COLLISION
    assign report_push[p] = (cause[p] != CAUSE_NONE) & (cause[p] != CAUSE_NOT_READY) & (cause[p] != CAUSE_FILL_COLLISION);
    assign report[p] = {1'(p), c3_id[p], cause[p], c3_address[p], report_way[p], report_syndrome[p]};

    // Count the final cause
    assign count_event[8*p+COUNT_OPERATIONS] = c3_valid[p];
    assign count_event[8*p+COUNT_TLB_MISS] = cause[p] == CAUSE_TLB_MISS;
    assign count_event[8*p+COUNT_DIR_MISS] = cause[p] == CAUSE_DIR_MISS;
    assign count_event[8*p+COUNT_ECC_SINGLE] = (cause[p] == CAUSE_TLB_ECC_SINGLE) | (cause[p] == CAUSE_DIR_ECC_SINGLE);
    assign count_event[8*p+COUNT_ECC_DOUBLE] = (cause[p] == CAUSE_TLB_ECC_DOUBLE) | (cause[p] == CAUSE_DIR_ECC_DOUBLE);
    assign count_event[8*p+COUNT_PARITY] = (cause[p] == CAUSE_OPERAND_PARITY) | (cause[p] == CAUSE_STATE_PARITY);
    assign count_event[8*p+COUNT_RESIDUE] = cause[p] == CAUSE_RESIDUE;
    assign count_event[8*p+COUNT_REPLAY] = cause[p] != CAUSE_NONE;

  end

  // Judge free space before the pop. While any older dropped mark is left, the last free entry
  // is kept for a report with an older mark, because otherwise the entry freed by each transfer
  // can go to the same operations in every round. A report ranks by the dropped mark of its id
  // (older, newer, none), and between equal ranks the favored pipe goes first and the other pipe
  // is favored next.
  assign free = 3'(DEPTH) - count;
  assign reserve = |older;
  assign open = (free == 3'd0) ? 3'd0 : free - {2'd0, reserve};

  // Rank only a report, so that an unknown id in an empty C3 after reset cannot reach the choice
  for (genvar p = 0; p < 2; p++) begin : g_rank
    assign rank[p] = report_push[p] ? {older[c3_id[p]], marked[c3_id[p]]} : 2'b00;
    assign is_older[p] = rank[p][1];
  end

  assign pipe0_first = (rank[0] > rank[1]) | ((rank[0] == rank[1]) & ~favored);

  // Give each report room as if it went first, then as if the other report went first
  assign alone[0] = report_push[0] & (is_older[0] ? (free != 3'd0) : (open != 3'd0));
  assign alone[1] = report_push[1] & (is_older[1] ? (free != 3'd0) : (open != 3'd0));
  assign behind[0] = report_push[0] & (is_older[0] ? (free > {2'd0, alone[1]}) :
                                                     (open > {2'd0, alone[1] & ~is_older[1]}));
  assign behind[1] = report_push[1] & (is_older[1] ? (free > {2'd0, alone[0]}) :
                                                     (open > {2'd0, alone[0] & ~is_older[0]}));
  assign enter[0] = pipe0_first ? alone[0] : behind[0];
  assign enter[1] = pipe0_first ? behind[1] : alone[1];
  assign drop = report_push & ~enter;
  assign dropped_count = {drop[0] & drop[1], drop[0] ^ drop[1]};
  assign tie_decided = (report_push == 2'b11) & (rank[0] == rank[1]) & (enter[0] ^ enter[1]);

  assign pop = err_valid & err_ready;
  assign kept = count - {2'd0, pop};
  assign count_next = kept + {2'd0, enter[0]} + {2'd0, enter[1]};

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= 3'd0;
      favored <= 1'b0;
    end else begin
      count <= count_next;
      if (tie_decided) begin
        favored <= ~favored;
      end
    end
  end

  // Mark a dropped report's id, and clear the mark once the operation gets in, completes or is
  // split. Marks are kept by id alone, so they follow an operation that is resent on the other pipe.
  for (genvar p = 0; p < 2; p++) begin : g_mark
    assign mark_set[p] = drop[p] & (cause[p] != CAUSE_CROSSING);
    assign mark_clear[p] = c3_valid[p] & (enter[p] | (cause[p] == CAUSE_NONE) | (cause[p] == CAUSE_CROSSING));
  end

  always_comb begin
    marked_next = marked;
    for (int p = 0; p < 2; p++) begin
      if (mark_set[p]) begin
        marked_next[c3_id[p]] = 1'b1;
      end
    end
    for (int p = 0; p < 2; p++) begin
      if (mark_clear[p]) begin
        marked_next[c3_id[p]] = 1'b0;
      end
    end
  end

  assign older_kept = older & marked_next;

  // Promote every mark to the older generation once no older mark is left
  always_ff @(posedge clk) begin
    if (reset) begin
      marked <= '0;
      older <= '0;
    end else begin
      marked <= marked_next;
      older <= (|older_kept) ? older_kept : marked_next;
    end
  end

  // Shift toward the head on a pop, then append the new reports
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (i < DEPTH - 1 && pop && 3'(i) < kept) begin
        entry[i] <= entry[(i+1)%DEPTH];
      end else if (enter[0] && 3'(i) == kept) begin
        entry[i] <= report[0];
      end else if (enter[1] && 3'(i) == kept + {2'd0, enter[0]}) begin
        entry[i] <= report[1];
      end
    end
  end

  // Drive the head entry, zero while nothing is offered
  assign err_valid = (count != 3'd0) & ~reset;
  assign {err_pipe, err_id, err_cause, err_address, err_way, err_syndrome} = entry[0] & {REPORT_WIDTH{err_valid}};
  assign queue_count = count;

endmodule
