// ----------------------------------------------------------------------------
// pwu_lane_ctrl.sv    plane start, run issue, credit and row retire
// ----------------------------------------------------------------------------

module pwu_lane_ctrl
  import pwu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // Plane start
  input  logic                   coef_valid,
  input  logic                   coef_parity,
  input  logic [5:0]             coef_slot_base,
  input  logic [63:0]            coef_data,
  input  logic [1:0]             coef_beat,
  input  logic                   cfg_fill,
  output logic                   coef_ready,

  // Rows written and credit
  input  logic [9:0]             row_wr_count,
  input  logic                   row_wr_parity,
  input  logic                   credit_return,

  // Retire event from the read register
  input  logic                   retire_valid,
  input  logic                   retire_parity,
  input  logic                   retire_first_row,

  // Issue register
  output logic                   issue_valid,
  output logic                   issue_parity,
  output logic                   issue_first,
  output logic                   issue_row_first,

  // Coefficients: h0 to h6 by parity, h7 for the plane being issued
  output logic [1:0][6:0][31:0]  bank_coef,
  output logic [31:0]            issue_h7,
  output logic [1:0][5:0]        bank_slot_base,
  output logic [1:0]             bank_fill,

  // Rows retired
  output logic [9:0]             row_ret_count,
  output logic                   row_ret_parity,

  // Pipeline clock gate
  output logic                   pipe_enable
);

  localparam logic [RUN_INDEX_BITS-1:0] LAST_RUN = RUN_INDEX_BITS'(RUNS_PER_ROW - 1);
  localparam logic [9:0]                LAST_ROW = 10'(IMAGE_ROWS - 1);

  // The last pipeline-clock register is the gather register, 20 edges after
  // the issue register.
  localparam int PIPE_HOLD = 20;

  // --------------------------------------------------------------------------
  // Coefficient banks
  // --------------------------------------------------------------------------

  // h7 is read only at the first pipeline stage. A new plane is written at
  // the earliest in the cycle after the old plane's last issue, when that
  // stage has already taken the old value, so one copy is enough.
  //
  // h0 to h5 arrive on beats 1 to 3, up to three edges after coef_valid.
  // The plane's first run reads them no earlier than stage 11, about 13
  // cycles after coef_valid, so they are always in the bank by then.
  always_ff @(posedge clk) begin
    if (coef_valid) begin
      bank_coef[coef_parity][6] <= coef_data[31:0];
      issue_h7                  <= coef_data[63:32];
    end
    case (coef_beat)
      2'd1:    bank_coef[coef_parity][1:0] <= coef_data;
      2'd2:    bank_coef[coef_parity][3:2] <= coef_data;
      2'd3:    bank_coef[coef_parity][5:4] <= coef_data;
      default: ;
    endcase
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
  // Written rows
  // --------------------------------------------------------------------------

  // One capture register is enough. A row's last beat reaches its SRAM
  // within three cycles of the broadcast that counts it, and no read of that
  // row comes sooner than 18 cycles after an issue that saw the count.
  logic [9:0] rows_written;
  logic       rows_written_parity;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rows_written        <= '0;
      rows_written_parity <= 1'b0;
    end else begin
      rows_written        <= row_wr_count;
      rows_written_parity <= row_wr_parity;
    end
  end

  // --------------------------------------------------------------------------
  // Issue rule
  // --------------------------------------------------------------------------

  logic                      plane_active;
  logic                      plane_parity;
  logic [9:0]                plane_row;
  logic [RUN_INDEX_BITS-1:0] plane_run;
  logic [5:0]                credit_count;
  logic [9:0]                row_need;
  logic                      rows_ready;
  logic                      issue_now;
  logic                      row_end;
  logic                      plane_end;

  // Rows up to min(y + 26, 799) must be written, that is min(y + 27, 800)
  assign row_need   = plane_row + 10'(ROW_LEAD + 1);
  assign rows_ready = (rows_written >= row_need) || (rows_written == 10'(IMAGE_ROWS));
  assign issue_now  = plane_active && (credit_count != 6'd0) && (rows_written_parity == plane_parity) && rows_ready;
  assign row_end    = plane_run == LAST_RUN;
  assign plane_end  = row_end && (plane_row == LAST_ROW);

  // --------------------------------------------------------------------------
  // Plane progress
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      plane_active <= 1'b0;
      plane_parity <= 1'b0;
      plane_row    <= '0;
      plane_run    <= '0;
      coef_ready   <= 1'b1;
    end else if (coef_valid) begin
      plane_active <= 1'b1;
      plane_parity <= coef_parity;
      plane_row    <= '0;
      plane_run    <= '0;
      coef_ready   <= 1'b0;
    end else if (issue_now) begin
      if (plane_end) begin
        plane_active <= 1'b0;
        coef_ready   <= 1'b1;
      end
      if (row_end) begin
        plane_run <= '0;
        plane_row <= plane_row + 10'd1;
      end else begin
        plane_run <= plane_run + 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Issue register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid     <= 1'b0;
      issue_parity    <= 1'b0;
      issue_first     <= 1'b0;
      issue_row_first <= 1'b0;
    end else begin
      issue_valid <= issue_now;
      if (issue_now) begin
        issue_parity    <= plane_parity;
        issue_first     <= (plane_run == '0) && (plane_row == '0);
        issue_row_first <= plane_run == '0;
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

  // One stage carries the event from the read register toward the west pins
  logic retire_stage_valid;
  logic retire_stage_parity;
  logic retire_stage_first_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      retire_stage_valid     <= 1'b0;
      retire_stage_parity    <= 1'b0;
      retire_stage_first_row <= 1'b0;
      row_ret_count          <= 10'(IMAGE_ROWS);
      row_ret_parity         <= 1'b1;
    end else begin
      retire_stage_valid <= retire_valid;
      if (retire_valid) begin
        retire_stage_parity    <= retire_parity;
        retire_stage_first_row <= retire_first_row;
      end
      if (retire_stage_valid) begin
        row_ret_parity <= retire_stage_parity;
        if (retire_stage_first_row) begin
          row_ret_count <= 10'd1;
        end else begin
          row_ret_count <= row_ret_count + 10'd1;
        end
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
    end else if (issue_now) begin
      pipe_hold_count <= 5'(PIPE_HOLD);
    end else if (pipe_hold_count != 5'd0) begin
      pipe_hold_count <= pipe_hold_count - 5'd1;
    end
  end

  assign pipe_enable = pipe_hold_count != 5'd0;

endmodule
