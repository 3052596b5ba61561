module fib_reset_control (
  input  logic core_clk,
  input  logic ring_clk,
  input  logic core_rst_n,
  input  logic ring_rst_n,
  output logic partition_rst_n,
  output logic port_rst_n,
  output logic port_ready_rst_n,
  output logic ring_logic_rst_n
);

  logic core_reset_sync_n;
  logic port_delay_n;

  fib_sync u_core_reset_sync (
    .clk (core_clk),
    .d   (core_rst_n),
    .q   (core_reset_sync_n)
  );

  fib_sync u_ring_reset_sync (
    .clk (ring_clk),
    .d   (ring_rst_n),
    .q   (ring_logic_rst_n)
  );

  // The port logic enters reset with the partitions and leaves it two cycles
  // after them, so no port accepts a transfer while a partition is in reset.
  always_ff @(posedge core_clk) begin
    partition_rst_n <= core_reset_sync_n;
    port_delay_n <= partition_rst_n;
    port_rst_n <= port_delay_n & core_reset_sync_n;
  end

  // The ports' ready flops take their reset from the synchronizer output, one edge
  // ahead of the rest of the port logic, so req_ready and upd_ready are low at every
  // edge at which the port logic is in reset. They leave reset with the port logic.
  assign port_ready_rst_n = port_rst_n & core_reset_sync_n;

endmodule
