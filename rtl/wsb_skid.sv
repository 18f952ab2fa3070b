// Registered skid buffer: ready and valid both come from flops
module wsb_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             allow,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             accept;
  logic             drain;
  logic             spare_valid_next;

  assign accept = in_valid & in_ready;
  assign drain = out_ready | ~out_valid;

  // The spare register holds a beat that arrived while the output was stalled.
  // in_ready is registered, so it is computed from the spare's next state.
  always_comb begin
    spare_valid_next = spare_valid;
    if (drain) begin
      spare_valid_next = 1'b0;
    end else if (accept) begin
      spare_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      spare_valid <= spare_valid_next;
      in_ready <= allow & ~spare_valid_next;
      if (drain) begin
        out_valid <= spare_valid | accept;
      end
    end
  end

  // data registers load only with a beat
  always_ff @(posedge clk) begin
    if (drain & spare_valid) begin
      out_data <= spare_data;
    end else if (drain & accept) begin
      out_data <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (~drain & accept) begin
      spare_data <= in_data;
    end
  end

endmodule
