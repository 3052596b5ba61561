module fib_skid_buffer #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             ready_rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic             skid_valid_next;
  logic [WIDTH-1:0] skid_data;
  logic             in_fire;
  logic             main_free;
  logic             main_load;
  logic             skid_load;
  logic             main_clk;
  logic             skid_clk;

  assign in_fire = in_valid & in_ready;
  assign main_free = ~out_valid | out_ready;
  assign main_load = main_free & (skid_valid | in_fire);
  assign skid_load = in_fire & ~main_free;

  always_comb begin
    if (main_free) begin
      skid_valid_next = 1'b0;
    end else begin
      skid_valid_next = skid_valid | in_fire;
    end
  end

  // handshake state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (main_free) begin
        out_valid <= skid_valid | in_fire;
      end
      skid_valid <= skid_valid_next;
    end
  end

  // The ready flop takes its own reset, which is low whenever rst_n is low and, at a
  // port, from one edge earlier, so in_ready is low at every edge at which the logic
  // behind it is in reset.
  always_ff @(posedge clk) begin
    if (!ready_rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= ~skid_valid_next;
    end
  end

  // data registers
  fib_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_load),
    .test_enable (scan_en),
    .gated_clk   (main_clk)
  );

  fib_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge main_clk) begin
    if (skid_valid) begin
      out_data <= skid_data;
    end else begin
      out_data <= in_data;
    end
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
  end

endmodule
