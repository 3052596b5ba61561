module revc_word_check (
  input logic         core_clk,
  input logic         rst_n,
  input logic         scan_en,
  input logic         issue,
  input logic [33:0]  issue_field,
  input logic         read_probe,
  input logic         merge_cycle,
  input logic [127:0] read_data,
  input logic         compare_probe,
  input logic [3:0]   upper_match,
  input logic [3:0]   lower_match
);

  localparam int SLOTS = 4;

  typedef struct packed {
    logic [1:0]   read_slot;
    logic [127:0] row_data;
    logic         resp_valid;
    logic [6:0]   resp_tag;
    logic         resp_hit;
    logic [23:0]  resp_next_hop;
    logic         resp_parity_error;
  } outputs_t;

  outputs_t grade;
  outputs_t revc;
  outputs_t masked;

  logic [127:0] masked_read_data;
  logic [33:0]  masked_issue_field;
  logic [1:0]   age = 2'd0;
  logic [127:0] compared_row;
  logic [SLOTS-1:0] reserved_set;

  // a word with a reserved bit set loses its valid bit on the way into the masked grade
  function automatic logic [31:0] invalidate(logic [31:0] word);
    return |word[31:27] ? word & ~(32'd1 << 25) : word;
  endfunction

  for (genvar s = 0; s < SLOTS; s++) begin : g_mask
    assign masked_read_data[32*s +: 32] = invalidate(read_data[32*s +: 32]);
  end
  assign masked_issue_field = {issue_field[33:32], invalidate(issue_field[31:0])};

  fib_hit_select_grade u_grade (
    .core_clk          (core_clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .issue             (issue),
    .issue_field       (issue_field),
    .read_slot         (grade.read_slot),
    .read_probe        (read_probe),
    .merge_cycle       (merge_cycle),
    .read_data         (read_data),
    .row_data          (grade.row_data),
    .compare_probe     (compare_probe),
    .upper_match       (upper_match),
    .lower_match       (lower_match),
    .resp_valid        (grade.resp_valid),
    .resp_tag          (grade.resp_tag),
    .resp_hit          (grade.resp_hit),
    .resp_next_hop     (grade.resp_next_hop),
    .resp_parity_error (grade.resp_parity_error)
  );

  fib_hit_select_revc u_revc (
    .core_clk          (core_clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .issue             (issue),
    .issue_field       (issue_field),
    .read_slot         (revc.read_slot),
    .read_probe        (read_probe),
    .merge_cycle       (merge_cycle),
    .read_data         (read_data),
    .row_data          (revc.row_data),
    .compare_probe     (compare_probe),
    .upper_match       (upper_match),
    .lower_match       (lower_match),
    .resp_valid        (revc.resp_valid),
    .resp_tag          (revc.resp_tag),
    .resp_hit          (revc.resp_hit),
    .resp_next_hop     (revc.resp_next_hop),
    .resp_parity_error (revc.resp_parity_error)
  );

  fib_hit_select_grade u_masked (
    .core_clk          (core_clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .issue             (issue),
    .issue_field       (masked_issue_field),
    .read_slot         (masked.read_slot),
    .read_probe        (read_probe),
    .merge_cycle       (merge_cycle),
    .read_data         (masked_read_data),
    .row_data          (masked.row_data),
    .compare_probe     (compare_probe),
    .upper_match       (upper_match),
    .lower_match       (lower_match),
    .resp_valid        (masked.resp_valid),
    .resp_tag          (masked.resp_tag),
    .resp_hit          (masked.resp_hit),
    .resp_next_hop     (masked.resp_next_hop),
    .resp_parity_error (masked.resp_parity_error)
  );

  // The instances start from unrelated states, and the response depends on no input older
  // than three cycles, so the checks begin at the fourth cycle.
  always_ff @(posedge core_clk) begin
    if (age != 2'd3) begin
      age <= age + 2'd1;
    end
    compared_row <= revc.row_data;
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_reserved
    assign reserved_set[s] = |compared_row[32*s+27 +: 5];
  end

  always_comb begin
    if (age == 2'd3) begin
      assert (revc.read_slot == grade.read_slot);
      assert (revc.row_data == grade.row_data);
      assert (revc.resp_valid == grade.resp_valid);
      assert (revc.resp_tag == grade.resp_tag);
      if (reserved_set == '0) begin
        assert (revc == grade);
      end
      assert (revc.resp_parity_error == (grade.resp_parity_error | (|reserved_set)));
      assert (revc.resp_hit == masked.resp_hit);
      assert (revc.resp_next_hop == masked.resp_next_hop);
    end
  end

  // witnesses that the checks are reached
  always_comb begin
    if (age == 2'd3) begin
      cover (reserved_set == 4'b0001 && grade.resp_hit && revc.resp_hit && revc.resp_next_hop != grade.resp_next_hop);
      cover (reserved_set == 4'b1000 && grade.resp_hit && !revc.resp_hit && !grade.resp_parity_error);
    end
  end

endmodule
