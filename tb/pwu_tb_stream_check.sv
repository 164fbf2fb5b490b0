// ----------------------------------------------------------------------------
// pwu_tb_stream_check.sv    valid and ready hold rule on one stream
// ----------------------------------------------------------------------------

module pwu_tb_stream_check (
  input  logic        clk,
  input  logic        active,
  input  logic [7:0]  stream,
  input  logic        valid,
  input  logic        ready,
  input  logic [71:0] payload,
  output int          violations
);

  logic        waiting = 1'b0;
  logic [71:0] held_payload = '0;
  int          count = 0;

  assign violations = count;

  // An offered beat must stay offered, unchanged, until it is taken
  always @(posedge clk) begin
    if (!active) begin
      waiting <= 1'b0;
    end else begin
      if (waiting && (valid !== 1'b1 || payload !== held_payload)) begin
        count <= count + 1;
        if (count < 4) begin
          $display("ERROR %0.1f ns: stream %0d: beat withdrawn or changed before ready (valid %b, held %h, now %h)",
                   $realtime, stream, valid, held_payload, payload);
        end
      end
      waiting      <= (valid === 1'b1) && (ready !== 1'b1);
      held_payload <= payload;
    end
  end

endmodule
