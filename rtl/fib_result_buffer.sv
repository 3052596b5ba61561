module fib_result_buffer #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push_valid,
  output logic             push_ready,
  input  logic [WIDTH-1:0] push_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  // The sender registers push_ready and then its own valid, so two items can
  // still arrive after push_ready falls. It is raised only while three more fit
  // in the four places (two overflow entries and the skid buffer).
  localparam logic [2:0] PLACES = 3'd4;
  localparam logic [2:0] MARGIN = 3'd3;

  logic [WIDTH-1:0] entry0_data;
  logic [WIDTH-1:0] entry1_data;
  logic             entry0_load;
  logic             entry1_load;
  logic             entry0_clk;
  logic             entry1_clk;
  logic             write_pointer;
  logic             read_pointer;
  logic [1:0]       entry_count;
  logic             entries_empty;
  logic             entry_write;
  logic             entry_read;
  logic [2:0]       held;
  logic [2:0]       held_next;
  logic             skid_in_valid;
  logic             skid_in_ready;
  logic [WIDTH-1:0] skid_in_data;

  // overflow entries with a bypass
  assign entries_empty = entry_count == 2'd0;
  assign skid_in_valid = push_valid | ~entries_empty;
  assign skid_in_data = entries_empty ? push_data : (read_pointer ? entry1_data : entry0_data);
  assign entry_write = push_valid & ~(entries_empty & skid_in_ready);
  assign entry_read = ~entries_empty & skid_in_ready;
  assign entry0_load = entry_write & ~write_pointer;
  assign entry1_load = entry_write & write_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      entry_count <= 2'd0;
    end else begin
      if (entry_write) begin
        write_pointer <= ~write_pointer;
      end
      if (entry_read) begin
        read_pointer <= ~read_pointer;
      end
      entry_count <= entry_count + {1'b0, entry_write} - {1'b0, entry_read};
    end
  end

  fib_clock_gate u_entry0_gate (
    .clk         (clk),
    .enable      (entry0_load),
    .test_enable (scan_en),
    .gated_clk   (entry0_clk)
  );

  fib_clock_gate u_entry1_gate (
    .clk         (clk),
    .enable      (entry1_load),
    .test_enable (scan_en),
    .gated_clk   (entry1_clk)
  );

  always_ff @(posedge entry0_clk) begin
    entry0_data <= push_data;
  end

  always_ff @(posedge entry1_clk) begin
    entry1_data <= push_data;
  end

  // permission toward the sender
  assign held_next = held + {2'b00, push_valid} - {2'b00, out_valid & out_ready};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 3'd0;
      push_ready <= 1'b0;
    end else begin
      held <= held_next;
      push_ready <= held_next <= PLACES - MARGIN;
    end
  end

  // output register at the pins
  fib_skid_buffer #(
    .WIDTH (WIDTH)
  ) u_skid (
    .clk         (clk),
    .rst_n       (rst_n),
    .ready_rst_n (rst_n),
    .scan_en     (scan_en),
    .in_valid    (skid_in_valid),
    .in_ready    (skid_in_ready),
    .in_data     (skid_in_data),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_data    (out_data)
  );

endmodule
