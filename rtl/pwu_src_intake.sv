// ----------------------------------------------------------------------------
// pwu_src_intake.sv    source stream slave with row and plane framing
// ----------------------------------------------------------------------------

module pwu_src_intake
  import pwu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Source stream
  input  logic [63:0] src_tdata,
  input  logic        src_tvalid,
  output logic        src_tready,
  input  logic        src_tlast,
  input  logic        src_tuser,

  // Next row may be written
  input  logic        row_grant,

  // Framed beats toward the distributor
  output logic        beat_valid,
  output logic [63:0] beat_data,
  output logic [4:0]  beat_index,
  output logic [9:0]  beat_row,
  output logic        beat_plane_start,

  // Status and counter
  output logic        source_in_plane,
  output logic [31:0] src_errors
);

  localparam logic [4:0] LAST_BEAT = 5'(BEATS_PER_ROW - 1);
  localparam logic [9:0] LAST_ROW  = 10'(IMAGE_ROWS - 1);

  typedef enum logic [1:0] {
    WAIT_PLANE,
    TAKE_ROW,
    PAD_ROW,
    DROP_TAIL
  } mode_t;

  mode_t      mode;
  mode_t      mode_next;
  logic [4:0] beat;
  logic [4:0] beat_next;
  logic [9:0] row;
  logic [9:0] row_next;
  logic       drop_to_wait;
  logic       drop_to_wait_next;
  logic       missing_counted;
  logic       missing_counted_next;

  logic       take;
  logic       emit;
  logic       emit_pad;
  logic       emit_start;
  logic       row_done;
  logic [1:0] faults;

  assign take = src_tvalid && src_tready;

  // --------------------------------------------------------------------------
  // Framing
  // --------------------------------------------------------------------------

  always_comb begin
    mode_next            = mode;
    beat_next            = beat;
    row_next             = row;
    drop_to_wait_next    = drop_to_wait;
    missing_counted_next = missing_counted;
    emit                 = 1'b0;
    emit_pad             = 1'b0;
    emit_start           = 1'b0;
    row_done             = 1'b0;
    faults               = 2'd0;

    case (mode)
      WAIT_PLANE: begin
        if (take) begin
          if (src_tuser) begin
            emit       = 1'b1;
            emit_start = 1'b1;
            row_next   = '0;
            beat_next  = 5'd1;
            if (src_tlast) begin
              faults    = 2'd1;
              mode_next = PAD_ROW;
            end else begin
              mode_next = TAKE_ROW;
            end
          end else if (!missing_counted) begin
            faults               = 2'd1;
            missing_counted_next = 1'b1;
          end
        end
      end

      TAKE_ROW: begin
        if (take) begin
          emit = 1'b1;
          if (src_tuser) begin
            faults = 2'd1;
          end
          if (beat == LAST_BEAT) begin
            row_done = 1'b1;
            if (!src_tlast) begin
              faults            = faults + 2'd1;
              drop_to_wait_next = row == LAST_ROW;
            end
          end else if (src_tlast) begin
            faults    = faults + 2'd1;
            beat_next = beat + 5'd1;
            mode_next = PAD_ROW;
          end else begin
            beat_next = beat + 5'd1;
          end
        end
      end

      PAD_ROW: begin
        emit     = 1'b1;
        emit_pad = 1'b1;
        if (beat == LAST_BEAT) begin
          row_done = 1'b1;
        end else begin
          beat_next = beat + 5'd1;
        end
      end

      default: begin
        if (take && src_tlast) begin
          mode_next = drop_to_wait ? WAIT_PLANE : TAKE_ROW;
        end
      end
    endcase

    // A long row goes on to drop its tail, whichever row it was.
    if (row_done) begin
      beat_next = '0;
      if (row == LAST_ROW) begin
        mode_next            = WAIT_PLANE;
        missing_counted_next = 1'b0;
      end else begin
        row_next  = row + 10'd1;
        mode_next = TAKE_ROW;
      end
      if (mode == TAKE_ROW && !src_tlast) begin
        mode_next = DROP_TAIL;
      end
    end
  end

  // --------------------------------------------------------------------------
  // State and ready
  // --------------------------------------------------------------------------

  // src_tready is registered. It stays low while zero beats are inserted
  // and at a row start until the row may be written.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode            <= WAIT_PLANE;
      beat            <= '0;
      row             <= '0;
      drop_to_wait    <= 1'b0;
      missing_counted <= 1'b0;
      src_tready      <= 1'b0;
    end else begin
      mode            <= mode_next;
      beat            <= beat_next;
      row             <= row_next;
      drop_to_wait    <= drop_to_wait_next;
      missing_counted <= missing_counted_next;
      case (mode_next)
        PAD_ROW:   src_tready <= 1'b0;
        DROP_TAIL: src_tready <= 1'b1;
        TAKE_ROW:  src_tready <= (beat_next != 5'd0) || row_grant;
        default:   src_tready <= row_grant;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Beat register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid       <= 1'b0;
      beat_data        <= '0;
      beat_index       <= '0;
      beat_row         <= '0;
      beat_plane_start <= 1'b0;
    end else begin
      beat_valid       <= emit;
      beat_plane_start <= emit_start;
      if (emit) begin
        beat_data  <= emit_pad ? 64'd0 : src_tdata;
        beat_index <= emit_start ? 5'd0 : beat;
        beat_row   <= emit_start ? 10'd0 : row;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Status and faults
  // --------------------------------------------------------------------------

  logic [1:0] faults_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      faults_q        <= '0;
      src_errors      <= '0;
      source_in_plane <= 1'b0;
    end else begin
      faults_q        <= faults;
      src_errors      <= src_errors + 32'(faults_q);
      source_in_plane <= (mode_next == TAKE_ROW) || (mode_next == PAD_ROW) || ((mode_next == DROP_TAIL) && !drop_to_wait_next);
    end
  end

endmodule
