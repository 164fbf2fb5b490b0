// ----------------------------------------------------------------------------
// pwu_pose_intake.sv    pose update framing, pending and ready buffers
// ----------------------------------------------------------------------------

module pwu_pose_intake (
  input  logic         clk,
  input  logic         rst_n,

  // Pose port
  input  logic [31:0]  pose_data,
  input  logic         pose_valid,
  output logic         pose_ready,
  input  logic         pose_last,

  // Ready update toward the plane sequencer
  input  logic         take,
  output logic         ready_valid,
  output logic [255:0] ready_coef,
  output logic         commit_pending,

  // Counters
  output logic [31:0]  pose_errors,
  output logic [31:0]  pose_replaced,
  output logic [31:0]  poses
);

  // --------------------------------------------------------------------------
  // Port framing
  // --------------------------------------------------------------------------

  logic       transfer;
  logic       final_word;
  logic       bad_end;
  logic [2:0] word_count;
  logic       overlong;

  assign transfer   = pose_valid && pose_ready;
  assign final_word = transfer && pose_last && !overlong && (word_count == 3'd7);
  assign bad_end    = transfer && pose_last && (overlong || (word_count != 3'd7));

  // pose_ready drops for the commit cycle only.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_count <= '0;
      overlong   <= 1'b0;
      pose_ready <= 1'b0;
    end else begin
      pose_ready <= !final_word;
      if (transfer) begin
        if (pose_last) begin
          word_count <= '0;
          overlong   <= 1'b0;
        end else if (word_count == 3'd7) begin
          overlong <= 1'b1;
        end else if (!overlong) begin
          word_count <= word_count + 3'd1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------

  logic [31:0] word_data;
  logic [2:0]  word_index;
  logic        word_store;
  logic        word_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_data      <= '0;
      word_index     <= '0;
      word_store     <= 1'b0;
      word_error     <= 1'b0;
      commit_pending <= 1'b0;
    end else begin
      if (transfer) begin
        word_data  <= pose_data;
        word_index <= word_count;
      end
      word_store     <= transfer && !overlong && (word_count != 3'd7);
      word_error     <= bad_end;
      commit_pending <= final_word;
    end
  end

  // --------------------------------------------------------------------------
  // Pending buffer, h0 to h6
  // --------------------------------------------------------------------------

  logic [6:0][31:0] pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
    end else if (word_store) begin
      pending[word_index] <= word_data;
    end
  end

  // --------------------------------------------------------------------------
  // Ready buffer
  // --------------------------------------------------------------------------

  // A start in the commit cycle takes the older update, and the new one
  // stays ready without counting a replacement.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_valid <= 1'b0;
      ready_coef  <= '0;
    end else if (commit_pending) begin
      ready_valid <= 1'b1;
      ready_coef  <= {word_data, pending};
    end else if (take) begin
      ready_valid <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pose_errors   <= '0;
      pose_replaced <= '0;
      poses         <= '0;
    end else begin
      if (word_error) begin
        pose_errors <= pose_errors + 32'd1;
      end
      if (commit_pending && ready_valid && !take) begin
        pose_replaced <= pose_replaced + 32'd1;
      end
      if (commit_pending) begin
        poses <= poses + 32'd1;
      end
    end
  end

endmodule
