// ----------------------------------------------------------------------------
// pwu_apb_regs.sv    APB register file and clock-domain crossings
// ----------------------------------------------------------------------------

module pwu_apb_regs
  import pwu_pkg::*;
(
  // APB
  input  logic            pclk,
  input  logic            rst_apb_n,
  input  logic [11:0]     apb_paddr,
  input  logic            apb_psel,
  input  logic            apb_penable,
  input  logic            apb_pwrite,
  input  logic [31:0]     apb_pwdata,
  output logic [31:0]     apb_prdata,
  output logic            apb_pready,
  output logic            apb_pslverr,
  input  logic            scan_en,

  // Core domain
  input  logic            clk,
  input  logic            rst_core_n,

  // Staged configuration
  output logic            stage_enable,
  output logic            stage_fill,
  output logic            stage_loaded,

  // Core-side registers
  input  logic            plane_in_progress,
  input  logic            pose_held,
  input  logic            source_in_plane,
  input  logic [31:0]     planes,
  input  logic [31:0]     pose_errors,
  input  logic [31:0]     pose_replaced,
  input  logic [31:0]     src_errors,
  input  logic [31:0]     latency,
  input  logic [31:0]     poses,
  input  logic [3:0][15:0] lane_clamp_count
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [4:0]  INDEX_ID            = 5'd0;
  localparam logic [4:0]  INDEX_CTRL          = 5'd1;
  localparam logic [4:0]  INDEX_STATUS        = 5'd2;
  localparam logic [4:0]  INDEX_PLANES        = 5'd3;
  localparam logic [4:0]  INDEX_POSE_ERRORS   = 5'd4;
  localparam logic [4:0]  INDEX_POSE_REPLACED = 5'd5;
  localparam logic [4:0]  INDEX_SRC_ERRORS    = 5'd6;
  localparam logic [4:0]  INDEX_LATENCY       = 5'd7;
  localparam logic [4:0]  INDEX_CLAMP0        = 5'd8;
  localparam logic [4:0]  INDEX_CLAMP3        = 5'd11;
  localparam logic [4:0]  INDEX_POSES         = 5'd12;
  localparam logic [4:0]  INDEX_SCRATCH       = 5'd16;
  localparam logic [31:0] ID_VALUE            = {ID_CODE, ID_REVISION, 8'(RUN_WIDTH)};

  logic [4:0] index;
  logic       aligned;
  logic       is_id;
  logic       is_ctrl;
  logic       is_scratch;
  logic       is_core;
  logic       is_mapped;

  assign index      = apb_paddr[6:2];
  assign aligned    = (apb_paddr[11:7] == 5'd0) && (apb_paddr[1:0] == 2'd0);
  assign is_id      = aligned && (index == INDEX_ID);
  assign is_ctrl    = aligned && (index == INDEX_CTRL);
  assign is_scratch = aligned && (index == INDEX_SCRATCH);
  assign is_core    = aligned && (index >= INDEX_STATUS) && (index <= INDEX_POSES);
  assign is_mapped  = is_id || is_ctrl || is_scratch || is_core;

  // --------------------------------------------------------------------------
  // Core reset seen from pclk
  // --------------------------------------------------------------------------

  // Cleared at once by the core reset and set two pclk edges after its
  // release.
  logic core_out_of_reset;

  pwu_sync u_core_out_of_reset_sync (
    .clk   (pclk),
    .rst_n (rst_core_n),
    .d     (1'b1),
    .q     (core_out_of_reset)
  );

  // Handshakes start only after both acknowledge synchronizers have sampled
  // since the APB reset, so that a stale acknowledge is never taken.
  logic [1:0] apb_settle;

  always_ff @(posedge pclk or negedge rst_apb_n) begin
    if (!rst_apb_n) begin
      apb_settle <= '0;
    end else begin
      apb_settle <= {apb_settle[0], 1'b1};
    end
  end

  // --------------------------------------------------------------------------
  // APB-only banks on gated pclk
  // --------------------------------------------------------------------------

  logic        access_ctrl;
  logic        access_scratch;
  logic        ctrl_write;
  logic        scratch_write;
  logic        ctrl_clk;
  logic        scratch_clk;
  logic [1:0]  ctrl;
  logic [31:0] scratch;

  assign ctrl_write    = apb_psel && apb_penable && apb_pready && access_ctrl;
  assign scratch_write = apb_psel && apb_penable && apb_pready && access_scratch;

  pwu_clock_gate u_ctrl_gate (
    .clk         (pclk),
    .enable      (ctrl_write),
    .test_enable (scan_en),
    .gated_clk   (ctrl_clk)
  );

  pwu_clock_gate u_scratch_gate (
    .clk         (pclk),
    .enable      (scratch_write),
    .test_enable (scan_en),
    .gated_clk   (scratch_clk)
  );

  always_ff @(posedge ctrl_clk or negedge rst_apb_n) begin
    if (!rst_apb_n) begin
      ctrl <= '0;
    end else begin
      ctrl <= apb_pwdata[1:0];
    end
  end

  always_ff @(posedge scratch_clk or negedge rst_apb_n) begin
    if (!rst_apb_n) begin
      scratch <= '0;
    end else begin
      scratch <= apb_pwdata;
    end
  end

  // --------------------------------------------------------------------------
  // APB transfers
  // --------------------------------------------------------------------------

  // Every response is registered. A transfer is decoded in its setup cycle,
  // so APB-only registers answer in the first access cycle, and core-side
  // reads wait for the read handshake. A transfer whose setup cycle fell in
  // the APB reset is decoded in its first access cycle instead.
  logic        decode;
  logic        in_transfer;
  logic        read_busy;
  logic        read_request;
  logic        read_ack;
  logic        read_ack_pclk;
  logic [3:0]  read_select;
  logic [31:0] read_hold;
  logic [31:0] apb_value;

  assign decode = apb_psel && !in_transfer;

  always_comb begin
    apb_value = '0;
    if (is_id) begin
      apb_value = ID_VALUE;
    end else if (is_ctrl) begin
      apb_value = {30'd0, ctrl};
    end else if (is_scratch) begin
      apb_value = scratch;
    end
  end

  always_ff @(posedge pclk or negedge rst_apb_n) begin
    if (!rst_apb_n) begin
      apb_pready     <= 1'b0;
      apb_pslverr    <= 1'b0;
      apb_prdata     <= '0;
      access_ctrl    <= 1'b0;
      access_scratch <= 1'b0;
      in_transfer    <= 1'b0;
      read_busy      <= 1'b0;
      read_request   <= 1'b0;
      read_select    <= '0;
    end else begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;

      if (!apb_psel || (apb_penable && apb_pready)) begin
        in_transfer <= 1'b0;
      end

      if (decode) begin
        in_transfer    <= 1'b1;
        access_ctrl    <= is_ctrl && apb_pwrite;
        access_scratch <= is_scratch && apb_pwrite;
        if (is_core && !apb_pwrite && core_out_of_reset) begin
          read_busy   <= 1'b1;
          read_select <= index[3:0];
        end else begin
          apb_pready  <= 1'b1;
          apb_pslverr <= !is_mapped || (is_core && !core_out_of_reset);
          apb_prdata  <= apb_pwrite ? 32'd0 : apb_value;
        end
      end

      if (read_busy) begin
        if (!core_out_of_reset) begin
          apb_pready   <= 1'b1;
          apb_pslverr  <= 1'b1;
          apb_prdata   <= '0;
          read_busy    <= 1'b0;
          read_request <= 1'b0;
        end else if (read_request && read_ack_pclk) begin
          apb_pready   <= 1'b1;
          apb_prdata   <= read_hold;
          read_busy    <= 1'b0;
          read_request <= 1'b0;
        end else if (!read_request && !read_ack_pclk && apb_settle[1]) begin
          read_request <= 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Configuration transfer, pclk side
  // --------------------------------------------------------------------------

  // The whole configuration is sent after every CTRL write, after the APB
  // reset and when the core is seen leaving reset. A write during a
  // transfer is sent by a further transfer.
  logic       cfg_request;
  logic       cfg_ack;
  logic       cfg_ack_pclk;
  logic [1:0] cfg_data;
  logic       cfg_dirty;
  logic       cfg_start;
  logic       core_seen;

  assign cfg_start = cfg_dirty && !cfg_request && !cfg_ack_pclk && core_out_of_reset && apb_settle[1];

  always_ff @(posedge pclk or negedge rst_apb_n) begin
    if (!rst_apb_n) begin
      cfg_request <= 1'b0;
      cfg_data    <= '0;
      cfg_dirty   <= 1'b1;
      core_seen   <= 1'b0;
    end else begin
      core_seen <= core_out_of_reset;
      cfg_dirty <= ctrl_write || (core_out_of_reset && !core_seen) || (cfg_dirty && !cfg_start);
      if (cfg_start) begin
        cfg_request <= 1'b1;
        cfg_data    <= ctrl;
      end else if (cfg_request && cfg_ack_pclk) begin
        cfg_request <= 1'b0;
      end
    end
  end

  pwu_sync u_cfg_ack_sync (
    .clk   (pclk),
    .rst_n (rst_apb_n),
    .d     (cfg_ack),
    .q     (cfg_ack_pclk)
  );

  pwu_sync u_read_ack_sync (
    .clk   (pclk),
    .rst_n (rst_apb_n),
    .d     (read_ack),
    .q     (read_ack_pclk)
  );

  // --------------------------------------------------------------------------
  // Configuration staging, clk side
  // --------------------------------------------------------------------------

  // cfg_data is held in pclk while cfg_request is high.
  logic cfg_request_clk;

  pwu_sync u_cfg_request_sync (
    .clk   (clk),
    .rst_n (rst_core_n),
    .d     (cfg_request),
    .q     (cfg_request_clk)
  );

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cfg_ack      <= 1'b0;
      stage_enable <= 1'b0;
      stage_fill   <= 1'b0;
      stage_loaded <= 1'b0;
    end else if (cfg_request_clk && !cfg_ack) begin
      cfg_ack      <= 1'b1;
      stage_enable <= cfg_data[0];
      stage_fill   <= cfg_data[1];
      stage_loaded <= 1'b1;
    end else if (!cfg_request_clk) begin
      cfg_ack <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Core-side reads, clk side
  // --------------------------------------------------------------------------

  // read_select is held in pclk while read_request is high, and read_hold
  // is held in clk while read_ack is high.
  logic             read_request_clk;
  logic [3:0][15:0] clamp;
  logic [31:0]      core_value;

  pwu_sync u_read_request_sync (
    .clk   (clk),
    .rst_n (rst_core_n),
    .d     (read_request),
    .q     (read_request_clk)
  );

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      clamp <= '0;
    end else begin
      clamp <= lane_clamp_count;
    end
  end

  always_comb begin
    case (5'(read_select))
      INDEX_STATUS:        core_value = {28'd0, stage_loaded, source_in_plane, pose_held, plane_in_progress};
      INDEX_PLANES:        core_value = planes;
      INDEX_POSE_ERRORS:   core_value = pose_errors;
      INDEX_POSE_REPLACED: core_value = pose_replaced;
      INDEX_SRC_ERRORS:    core_value = src_errors;
      INDEX_LATENCY:       core_value = latency;
      INDEX_CLAMP0:        core_value = {16'd0, clamp[0]};
      INDEX_CLAMP0 + 5'd1: core_value = {16'd0, clamp[1]};
      INDEX_CLAMP0 + 5'd2: core_value = {16'd0, clamp[2]};
      INDEX_CLAMP3:        core_value = {16'd0, clamp[3]};
      INDEX_POSES:         core_value = poses;
      default:             core_value = '0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read_ack  <= 1'b0;
      read_hold <= '0;
    end else if (read_request_clk && !read_ack) begin
      read_ack  <= 1'b1;
      read_hold <= core_value;
    end else if (!read_request_clk) begin
      read_ack <= 1'b0;
    end
  end

endmodule
