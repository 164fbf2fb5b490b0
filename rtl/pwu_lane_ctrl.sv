// ----------------------------------------------------------------------------
// pwu_lane_ctrl.sv    plane start, run issue, credit and row retire
// ----------------------------------------------------------------------------

module pwu_lane_ctrl
  import pwu_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // Plane start
  input  logic              coef_valid,
  input  logic              coef_parity,
  input  logic [5:0]        coef_slot_base,
  input  logic [255:0]      coef_data,
  input  logic              cfg_fill,
  output logic              coef_ready,

  // Rows written and credit
  input  logic [9:0]        row_wr_count,
  input  logic              row_wr_parity,
  input  logic              credit_return,

  // Retire event from the read stage
  input  logic              retire_valid,
  input  logic              retire_parity,
  input  logic [9:0]        retire_row,

  // Issue register
  output logic              issue_valid,
  output logic              issue_parity,
  output logic [9:0]        issue_row,
  output logic [4:0]        issue_run,

  // Per-plane banks, by parity
  output logic [255:0]      bank0_coef,
  output logic [255:0]      bank1_coef,
  output logic [1:0][5:0]   bank_slot_base,
  output logic [1:0]        bank_fill,

  // Rows retired
  output logic [9:0]        row_ret_count,
  output logic              row_ret_parity,

  // Pipeline clock gate
  output logic              pipe_enable
);

  localparam logic [4:0] LAST_RUN = 5'(RUNS_PER_ROW - 1);
  localparam logic [9:0] LAST_ROW = 10'(IMAGE_ROWS - 1);
  localparam logic [9:0] ROW_NEED_FIRST = 10'(ROW_LEAD + 1);

  // Issue to output register is 22 edges. Two more keep the gate open past
  // the last data register.
  localparam int PIPE_HOLD = 24;

  // --------------------------------------------------------------------------
  // Coefficient banks
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (coef_valid && !coef_parity) begin
      bank0_coef <= coef_data;
    end
    if (coef_valid && coef_parity) begin
      bank1_coef <= coef_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_slot_base <= '0;
      bank_fill      <= '0;
    end else if (coef_valid) begin
      bank_slot_base[coef_parity] <= coef_slot_base;
      bank_fill[coef_parity]      <= cfg_fill;
    end
  end

  // --------------------------------------------------------------------------
  // Issue rule
  // --------------------------------------------------------------------------

  logic       plane_active;
  logic       plane_parity;
  logic [9:0] plane_row;
  logic [4:0] plane_run;
  logic [9:0] row_need;
  logic [5:0] credit_count;
  logic       issue_now;
  logic       row_end;
  logic       plane_end;

  assign issue_now = plane_active && (credit_count != 6'd0) && (row_wr_parity == plane_parity) && (row_wr_count >= row_need);
  assign row_end   = plane_run == LAST_RUN;
  assign plane_end = row_end && (plane_row == LAST_ROW);

  // --------------------------------------------------------------------------
  // Plane progress
  // --------------------------------------------------------------------------

  // row_need holds min(y + 27, 800) for the row being issued.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      plane_active <= 1'b0;
      plane_parity <= 1'b0;
      plane_row    <= '0;
      plane_run    <= '0;
      row_need     <= ROW_NEED_FIRST;
      coef_ready   <= 1'b1;
    end else if (coef_valid) begin
      plane_active <= 1'b1;
      plane_parity <= coef_parity;
      plane_row    <= '0;
      plane_run    <= '0;
      row_need     <= ROW_NEED_FIRST;
      coef_ready   <= 1'b0;
    end else if (issue_now) begin
      if (plane_end) begin
        plane_active <= 1'b0;
        coef_ready   <= 1'b1;
      end
      if (row_end) begin
        plane_run <= '0;
        plane_row <= plane_row + 10'd1;
        if (row_need != 10'(IMAGE_ROWS)) begin
          row_need <= row_need + 10'd1;
        end
      end else begin
        plane_run <= plane_run + 5'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Issue register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid  <= 1'b0;
      issue_parity <= 1'b0;
      issue_row    <= '0;
      issue_run    <= '0;
    end else begin
      issue_valid <= issue_now;
      if (issue_now) begin
        issue_parity <= plane_parity;
        issue_row    <= plane_row;
        issue_run    <= plane_run;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Run credit
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_count <= 6'(LANE_CREDITS);
    end else if (issue_now && !credit_return) begin
      credit_count <= credit_count - 6'd1;
    end else if (!issue_now && credit_return) begin
      credit_count <= credit_count + 6'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Row retire
  // --------------------------------------------------------------------------

  // Two stages carry the event from the read register to the west pins.
  logic       retire_stage_valid;
  logic       retire_stage_parity;
  logic [9:0] retire_stage_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      retire_stage_valid  <= 1'b0;
      retire_stage_parity <= 1'b0;
      retire_stage_count  <= '0;
      row_ret_count       <= 10'(IMAGE_ROWS);
      row_ret_parity      <= 1'b1;
    end else begin
      retire_stage_valid <= retire_valid;
      if (retire_valid) begin
        retire_stage_parity <= retire_parity;
        retire_stage_count  <= retire_row + 10'd1;
      end
      if (retire_stage_valid) begin
        row_ret_count  <= retire_stage_count;
        row_ret_parity <= retire_stage_parity;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Pipeline clock enable
  // --------------------------------------------------------------------------

  logic [4:0] pipe_hold_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_hold_count <= '0;
    end else if (issue_now || coef_valid) begin
      pipe_hold_count <= 5'(PIPE_HOLD);
    end else if (pipe_hold_count != 5'd0) begin
      pipe_hold_count <= pipe_hold_count - 5'd1;
    end
  end

  assign pipe_enable = pipe_hold_count != 5'd0;

endmodule
