module fib_top (
  input  logic         core_clk,
  input  logic         ring_clk,
  input  logic         core_rst_n,
  input  logic         ring_rst_n,

  input  logic         req_valid,
  output logic         req_ready,
  input  logic [127:0] req_key,
  input  logic [11:0]  req_tag,

  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [11:0]  rsp_tag,
  output logic         rsp_hit,
  output logic         rsp_class,
  output logic [23:0]  rsp_next_hop,

  input  logic         upd_valid,
  output logic         upd_ready,
  input  logic [1:0]   upd_bank,
  input  logic [7:0]   upd_row,
  input  logic [1:0]   upd_slot,
  input  logic [127:0] upd_key,
  input  logic [31:0]  upd_result,

  input  logic [15:0]  ring_in,
  output logic [15:0]  ring_out,

  input  logic         scan_en,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out
);

  localparam int REQUEST_WIDTH = 128 + 12;
  localparam int UPDATE_WIDTH = 2 + 8 + 2 + 128 + 32;
  localparam int RESULT_WIDTH = 12 + 1 + 1 + 24;

  logic                     partition_rst_n;
  logic                     port_rst_n;
  logic                     port_ready_rst_n;
  logic                     ring_logic_rst_n;

  logic                     request_valid;
  logic [REQUEST_WIDTH-1:0] request_data;
  logic                     request_permit;
  logic                     update_valid;
  logic [UPDATE_WIDTH-1:0]  update_data;
  logic                     update_permit;
  logic [RESULT_WIDTH-1:0]  result_data;

  logic                     dispatch_req_valid;
  logic                     dispatch_req_ready;
  logic [127:0]             dispatch_req_key;
  logic [11:0]              dispatch_req_tag;
  logic                     dispatch_rsp_valid;
  logic                     dispatch_rsp_ready;
  logic [11:0]              dispatch_rsp_tag;
  logic                     dispatch_rsp_hit;
  logic                     dispatch_rsp_class;
  logic [23:0]              dispatch_rsp_next_hop;
  logic                     dispatch_upd_valid;
  logic                     dispatch_upd_ready;
  logic [1:0]               dispatch_upd_bank;
  logic [7:0]               dispatch_upd_row;
  logic [1:0]               dispatch_upd_slot;
  logic [127:0]             dispatch_upd_key;
  logic [31:0]              dispatch_upd_result;

  logic                     probe0_valid;
  logic                     probe0_update;
  logic [7:0]               probe0_row;
  logic [127:0]             probe0_key;
  logic [6:0]               probe0_tag;
  logic [1:0]               probe0_slot;
  logic [31:0]              probe0_result;
  logic                     resp0_valid;
  logic [6:0]               resp0_tag;
  logic                     resp0_hit;
  logic [23:0]              resp0_next_hop;
  logic                     resp0_parity_error;
  logic                     credit0_return;
  logic [1:0]               bank0_scan_out;

  logic                     probe1_valid;
  logic                     probe1_update;
  logic [7:0]               probe1_row;
  logic [127:0]             probe1_key;
  logic [6:0]               probe1_tag;
  logic [1:0]               probe1_slot;
  logic [31:0]              probe1_result;
  logic                     resp1_valid;
  logic [6:0]               resp1_tag;
  logic                     resp1_hit;
  logic [23:0]              resp1_next_hop;
  logic                     resp1_parity_error;
  logic                     credit1_return;
  logic [1:0]               bank1_scan_out;

  logic                     probe2_valid;
  logic                     probe2_update;
  logic [7:0]               probe2_row;
  logic [127:0]             probe2_key;
  logic [6:0]               probe2_tag;
  logic [1:0]               probe2_slot;
  logic [31:0]              probe2_result;
  logic                     resp2_valid;
  logic [6:0]               resp2_tag;
  logic                     resp2_hit;
  logic [23:0]              resp2_next_hop;
  logic                     resp2_parity_error;
  logic                     credit2_return;
  logic [1:0]               bank2_scan_out;

  logic                     probe3_valid;
  logic                     probe3_update;
  logic [7:0]               probe3_row;
  logic [127:0]             probe3_key;
  logic [6:0]               probe3_tag;
  logic [1:0]               probe3_slot;
  logic [31:0]              probe3_result;
  logic                     resp3_valid;
  logic [6:0]               resp3_tag;
  logic                     resp3_hit;
  logic [23:0]              resp3_next_hop;
  logic                     resp3_parity_error;
  logic                     credit3_return;
  logic [1:0]               bank3_scan_out;

  logic [1:0]               dispatch_scan_out;
  logic                     enable_lookup;
  logic                     enable_update;
  logic                     event_hit;
  logic                     event_miss;
  logic [2:0]               event_conflict;
  logic                     event_parity;
  logic                     status_idle;

  logic [3:0]               control;
  logic                     copy_request;
  logic                     copy_ack;
  logic [31:0]              snapshot_hit;
  logic [31:0]              snapshot_miss;
  logic [31:0]              snapshot_conflict;
  logic                     snapshot_parity_error;

  // resets
  fib_reset_control u_reset_control (
    .core_clk         (core_clk),
    .ring_clk         (ring_clk),
    .core_rst_n       (core_rst_n),
    .ring_rst_n       (ring_rst_n),
    .partition_rst_n  (partition_rst_n),
    .port_rst_n       (port_rst_n),
    .port_ready_rst_n (port_ready_rst_n),
    .ring_logic_rst_n (ring_logic_rst_n)
  );

  // request port
  fib_skid_buffer #(
    .WIDTH (REQUEST_WIDTH)
  ) u_request_buffer (
    .clk         (core_clk),
    .rst_n       (port_rst_n),
    .ready_rst_n (port_ready_rst_n),
    .scan_en     (scan_en),
    .in_valid    (req_valid),
    .in_ready    (req_ready),
    .in_data     ({req_key, req_tag}),
    .out_valid   (request_valid),
    .out_ready   (request_permit),
    .out_data    (request_data)
  );

  // update port
  fib_skid_buffer #(
    .WIDTH (UPDATE_WIDTH)
  ) u_update_buffer (
    .clk         (core_clk),
    .rst_n       (port_rst_n),
    .ready_rst_n (port_ready_rst_n),
    .scan_en     (scan_en),
    .in_valid    (upd_valid),
    .in_ready    (upd_ready),
    .in_data     ({upd_bank, upd_row, upd_slot, upd_key, upd_result}),
    .out_valid   (update_valid),
    .out_ready   (update_permit),
    .out_data    (update_data)
  );

  // The dispatch's ready flags are permissions. They are registered here, so the
  // wire from the dispatch ends at a flop, and every cycle with a valid item and
  // a permit pushes exactly one item.
  always_ff @(posedge core_clk) begin
    request_permit <= dispatch_req_ready;
    update_permit <= dispatch_upd_ready;
  end

  assign dispatch_req_valid = request_valid & request_permit;
  assign {dispatch_req_key, dispatch_req_tag} = request_data;
  assign dispatch_upd_valid = update_valid & update_permit;
  assign {dispatch_upd_bank, dispatch_upd_row, dispatch_upd_slot, dispatch_upd_key, dispatch_upd_result} = update_data;

  // result port
  fib_result_buffer #(
    .WIDTH (RESULT_WIDTH)
  ) u_result_buffer (
    .clk        (core_clk),
    .rst_n      (port_rst_n),
    .scan_en    (scan_en),
    .push_valid (dispatch_rsp_valid),
    .push_ready (dispatch_rsp_ready),
    .push_data  ({dispatch_rsp_tag, dispatch_rsp_hit, dispatch_rsp_class, dispatch_rsp_next_hop}),
    .out_valid  (rsp_valid),
    .out_ready  (rsp_ready),
    .out_data   (result_data)
  );

  assign {rsp_tag, rsp_hit, rsp_class, rsp_next_hop} = result_data;

  // dispatch
  fib_dispatch u_dispatch (
    .core_clk           (core_clk),
    .rst_n              (partition_rst_n),
    .scan_en            (scan_en),
    .scan_in            (scan_in[9:8]),
    .scan_out           (dispatch_scan_out),
    .req_valid          (dispatch_req_valid),
    .req_ready          (dispatch_req_ready),
    .req_key            (dispatch_req_key),
    .req_tag            (dispatch_req_tag),
    .rsp_valid          (dispatch_rsp_valid),
    .rsp_ready          (dispatch_rsp_ready),
    .rsp_tag            (dispatch_rsp_tag),
    .rsp_hit            (dispatch_rsp_hit),
    .rsp_class          (dispatch_rsp_class),
    .rsp_next_hop       (dispatch_rsp_next_hop),
    .upd_valid          (dispatch_upd_valid),
    .upd_ready          (dispatch_upd_ready),
    .upd_bank           (dispatch_upd_bank),
    .upd_row            (dispatch_upd_row),
    .upd_slot           (dispatch_upd_slot),
    .upd_key            (dispatch_upd_key),
    .upd_result         (dispatch_upd_result),
    .probe0_valid       (probe0_valid),
    .probe0_update      (probe0_update),
    .probe0_row         (probe0_row),
    .probe0_key         (probe0_key),
    .probe0_tag         (probe0_tag),
    .probe0_slot        (probe0_slot),
    .probe0_result      (probe0_result),
    .probe1_valid       (probe1_valid),
    .probe1_update      (probe1_update),
    .probe1_row         (probe1_row),
    .probe1_key         (probe1_key),
    .probe1_tag         (probe1_tag),
    .probe1_slot        (probe1_slot),
    .probe1_result      (probe1_result),
    .probe2_valid       (probe2_valid),
    .probe2_update      (probe2_update),
    .probe2_row         (probe2_row),
    .probe2_key         (probe2_key),
    .probe2_tag         (probe2_tag),
    .probe2_slot        (probe2_slot),
    .probe2_result      (probe2_result),
    .probe3_valid       (probe3_valid),
    .probe3_update      (probe3_update),
    .probe3_row         (probe3_row),
    .probe3_key         (probe3_key),
    .probe3_tag         (probe3_tag),
    .probe3_slot        (probe3_slot),
    .probe3_result      (probe3_result),
    .resp0_valid        (resp0_valid),
    .resp0_tag          (resp0_tag),
    .resp0_hit          (resp0_hit),
    .resp0_next_hop     (resp0_next_hop),
    .resp0_parity_error (resp0_parity_error),
    .resp1_valid        (resp1_valid),
    .resp1_tag          (resp1_tag),
    .resp1_hit          (resp1_hit),
    .resp1_next_hop     (resp1_next_hop),
    .resp1_parity_error (resp1_parity_error),
    .resp2_valid        (resp2_valid),
    .resp2_tag          (resp2_tag),
    .resp2_hit          (resp2_hit),
    .resp2_next_hop     (resp2_next_hop),
    .resp2_parity_error (resp2_parity_error),
    .resp3_valid        (resp3_valid),
    .resp3_tag          (resp3_tag),
    .resp3_hit          (resp3_hit),
    .resp3_next_hop     (resp3_next_hop),
    .resp3_parity_error (resp3_parity_error),
    .credit0_return     (credit0_return),
    .credit1_return     (credit1_return),
    .credit2_return     (credit2_return),
    .credit3_return     (credit3_return),
    .enable_lookup      (enable_lookup),
    .enable_update      (enable_update),
    .event_hit          (event_hit),
    .event_miss         (event_miss),
    .event_conflict     (event_conflict),
    .event_parity       (event_parity),
    .status_idle        (status_idle)
  );

  fib_bank u_bank0 (
    .core_clk          (core_clk),
    .rst_n             (partition_rst_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in[1:0]),
    .scan_out          (bank0_scan_out),
    .probe_valid       (probe0_valid),
    .probe_update      (probe0_update),
    .probe_row         (probe0_row),
    .probe_key         (probe0_key),
    .probe_tag         (probe0_tag),
    .probe_slot        (probe0_slot),
    .probe_result      (probe0_result),
    .resp_valid        (resp0_valid),
    .resp_tag          (resp0_tag),
    .resp_hit          (resp0_hit),
    .resp_next_hop     (resp0_next_hop),
    .resp_parity_error (resp0_parity_error),
    .credit_return     (credit0_return)
  );

  fib_bank u_bank1 (
    .core_clk          (core_clk),
    .rst_n             (partition_rst_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in[3:2]),
    .scan_out          (bank1_scan_out),
    .probe_valid       (probe1_valid),
    .probe_update      (probe1_update),
    .probe_row         (probe1_row),
    .probe_key         (probe1_key),
    .probe_tag         (probe1_tag),
    .probe_slot        (probe1_slot),
    .probe_result      (probe1_result),
    .resp_valid        (resp1_valid),
    .resp_tag          (resp1_tag),
    .resp_hit          (resp1_hit),
    .resp_next_hop     (resp1_next_hop),
    .resp_parity_error (resp1_parity_error),
    .credit_return     (credit1_return)
  );

  fib_bank u_bank2 (
    .core_clk          (core_clk),
    .rst_n             (partition_rst_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in[5:4]),
    .scan_out          (bank2_scan_out),
    .probe_valid       (probe2_valid),
    .probe_update      (probe2_update),
    .probe_row         (probe2_row),
    .probe_key         (probe2_key),
    .probe_tag         (probe2_tag),
    .probe_slot        (probe2_slot),
    .probe_result      (probe2_result),
    .resp_valid        (resp2_valid),
    .resp_tag          (resp2_tag),
    .resp_hit          (resp2_hit),
    .resp_next_hop     (resp2_next_hop),
    .resp_parity_error (resp2_parity_error),
    .credit_return     (credit2_return)
  );

  fib_bank u_bank3 (
    .core_clk          (core_clk),
    .rst_n             (partition_rst_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in[7:6]),
    .scan_out          (bank3_scan_out),
    .probe_valid       (probe3_valid),
    .probe_update      (probe3_update),
    .probe_row         (probe3_row),
    .probe_key         (probe3_key),
    .probe_tag         (probe3_tag),
    .probe_slot        (probe3_slot),
    .probe_result      (probe3_result),
    .resp_valid        (resp3_valid),
    .resp_tag          (resp3_tag),
    .resp_hit          (resp3_hit),
    .resp_next_hop     (resp3_next_hop),
    .resp_parity_error (resp3_parity_error),
    .credit_return     (credit3_return)
  );

  // chains 10 (core_clk) and 11 (ring_clk) hold the top's own flops and are
  // stitched by the flow
  assign scan_out = {2'b00, dispatch_scan_out, bank3_scan_out, bank2_scan_out, bank1_scan_out, bank0_scan_out};

  // ring node and counters
  fib_ring_node u_ring_node (
    .ring_clk              (ring_clk),
    .rst_n                 (ring_logic_rst_n),
    .scan_en               (scan_en),
    .ring_in               (ring_in),
    .ring_out              (ring_out),
    .control               (control),
    .copy_request          (copy_request),
    .copy_ack              (copy_ack),
    .snapshot_hit          (snapshot_hit),
    .snapshot_miss         (snapshot_miss),
    .snapshot_conflict     (snapshot_conflict),
    .snapshot_parity_error (snapshot_parity_error),
    .status_idle           (status_idle),
    .core_logic_rst_n      (partition_rst_n)
  );

  fib_counter_block u_counter_block (
    .core_clk              (core_clk),
    .rst_n                 (partition_rst_n),
    .scan_en               (scan_en),
    .control               (control),
    .enable_lookup         (enable_lookup),
    .enable_update         (enable_update),
    .event_hit             (event_hit),
    .event_miss            (event_miss),
    .event_conflict        (event_conflict),
    .event_parity          (event_parity),
    .copy_request          (copy_request),
    .copy_ack              (copy_ack),
    .snapshot_hit          (snapshot_hit),
    .snapshot_miss         (snapshot_miss),
    .snapshot_conflict     (snapshot_conflict),
    .snapshot_parity_error (snapshot_parity_error)
  );

endmodule
