`timescale 1ns/1ps

module fib_revc_tb;

  import fib_pkg::*;
  import fib_tb_model::*;
  import fib_revc_model::*;

  // figures of the specification
  localparam real RESET_MIN_NS = 40.0;
  localparam int RESET_MIN_CORE_CYCLES = 8;
  localparam int READY_CYCLES = 9;
  localparam real STATUS_DELAY_NS = 40.0;
  localparam int COPY_SETTLE_RING_CYCLES = 16;
  localparam int CONTROL_DELAY_CORE_CYCLES = 5;
  localparam int RING_FIRST_AGE = 3;

  // bench clocks
  localparam real RING_PERIOD_NS = 10.0;
  localparam real RING_PHASE_NS = 3.3;

  // random streams
  localparam int STREAM_TABLE = 0;
  localparam int STREAM_REQUEST = 1;
  localparam int STREAM_TEST = 4;

  // ring registers
  localparam logic [7:0] REG_CONTROL = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h01;
  localparam logic [7:0] REG_HIT_LOW = 8'h04;
  localparam logic [7:0] REG_HIT_HIGH = 8'h05;
  localparam logic [7:0] REG_MISS_LOW = 8'h06;
  localparam logic [7:0] REG_MISS_HIGH = 8'h07;
  localparam logic [15:0] CONTROL_RESET = 16'h0007;
  localparam logic [15:0] CONTROL_PARITY_CLEAR = 16'h000f;

  typedef struct {
    logic [11:0]  tag;
    logic [127:0] key;
    answer_t      answer;
  } expect_t;

  typedef struct {
    place_t       place;
    int           slot;
    logic [127:0] key;
    logic [31:0]  word;
  } update_t;

  typedef struct {
    logic [15:0] word;
    int          frame;
    logic        data;
  } ring_word_t;

  typedef struct {
    logic [31:0] hit;
    logic [31:0] miss;
    logic [15:0] status;
  } copy_t;

  // ports
  logic         core_clk;
  logic         ring_clk;
  logic         core_rst_n;
  logic         ring_rst_n;
  logic         req_valid;
  logic         req_ready;
  logic [127:0] req_key;
  logic [11:0]  req_tag;
  logic         rsp_valid;
  logic         rsp_ready;
  logic [11:0]  rsp_tag;
  logic         rsp_hit;
  logic         rsp_class;
  logic [23:0]  rsp_next_hop;
  logic         upd_valid;
  logic         upd_ready;
  logic [1:0]   upd_bank;
  logic [7:0]   upd_row;
  logic [1:0]   upd_slot;
  logic [127:0] upd_key;
  logic [31:0]  upd_result;
  logic [15:0]  ring_in;
  logic [15:0]  ring_out;
  logic         scan_en;
  logic [11:0]  scan_in;
  logic [11:0]  scan_out;

  fib_top dut (
    .core_clk     (core_clk),
    .ring_clk     (ring_clk),
    .core_rst_n   (core_rst_n),
    .ring_rst_n   (ring_rst_n),
    .req_valid    (req_valid),
    .req_ready    (req_ready),
    .req_key      (req_key),
    .req_tag      (req_tag),
    .rsp_valid    (rsp_valid),
    .rsp_ready    (rsp_ready),
    .rsp_tag      (rsp_tag),
    .rsp_hit      (rsp_hit),
    .rsp_class    (rsp_class),
    .rsp_next_hop (rsp_next_hop),
    .upd_valid    (upd_valid),
    .upd_ready    (upd_ready),
    .upd_bank     (upd_bank),
    .upd_row      (upd_row),
    .upd_slot     (upd_slot),
    .upd_key      (upd_key),
    .upd_result   (upd_result),
    .ring_in      (ring_in),
    .ring_out     (ring_out),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // run control
  logic   initialized;
  string  test_name;
  int     seed;
  real    core_period_ns;
  longint watchdog_cycles;
  longint core_cycle;
  longint ring_cycle;
  event   core_tick;
  event   ring_tick;
  logic   ports_armed;
  int     ring_release_age;

  // request and result side
  logic [127:0] request_queue [$];
  expect_t      expect_queue [$];
  logic         serial;
  logic         request_taken;
  logic [11:0]  next_tag;
  answer_t      last_answer;
  real          last_result_time;
  longint       results_received;
  int           cases_checked;

  // update side
  update_t update_queue [$];
  logic    update_taken;
  real     last_update_time;

  // counters and flag as the bench expects them
  longint hits;
  longint misses;
  logic   parity_expected;
  logic   parity_clear_held;
  real    last_control_time;

  // ring side
  ring_word_t  ring_tx [$];
  int          ring_next_frame;
  int          return_frame [4];
  logic        return_data [4];
  logic [15:0] frame_header [int];
  logic [15:0] frame_value [int];

  // table keys
  logic [127:0] live_host_keys [$];
  logic [127:0] live_subnet_keys [$];

  function automatic void fail(string message);
    $display("BENCH FAIL %s: %s (core cycle %0d, %0t)", test_name, message, core_cycle, $realtime);
    $error("BENCH FAIL %s", message);
    $finish;
  endfunction

  function automatic string answer_text(answer_t answer);
    return $sformatf("hit %0d class %0d next_hop %06h", answer.hit, answer.host, answer.next_hop);
  endfunction

  // results
  function automatic void result_step();
    expect_t expected;
    answer_t observed;
    if (!ports_armed || rsp_valid !== 1'b1) begin
      return;
    end
    if (expect_queue.size() == 0) begin
      fail($sformatf("result with tag %03h and no outstanding request", rsp_tag));
    end
    expected = expect_queue.pop_front();
    observed = {rsp_hit, rsp_class, rsp_next_hop};
    if (rsp_tag !== expected.tag) begin
      fail($sformatf("result tag %03h, expected %03h", rsp_tag, expected.tag));
    end
    if (observed !== expected.answer) begin
      fail($sformatf("key %032h tag %03h: %s, expected %s", expected.key, expected.tag, answer_text(observed), answer_text(expected.answer)));
    end
    if (observed.hit) begin
      hits++;
    end else begin
      misses++;
    end
    last_answer = observed;
    last_result_time = $realtime;
    results_received++;
  endfunction

  // requests
  function automatic void request_step();
    if (request_taken) begin
      req_valid = 1'b0;
      request_taken = 1'b0;
    end
    if (!req_valid && request_queue.size() > 0 && !(serial && (expect_queue.size() > 0 || rsp_valid === 1'b1))) begin
      req_valid = 1'b1;
      req_key = request_queue.pop_front();
      req_tag = next_tag;
    end
    if (ports_armed && req_valid && req_ready === 1'b1) begin
      expect_queue.push_back('{req_tag, req_key, revc_lookup(req_key)});
      if (revc_lookup_bad(req_key) && !parity_clear_held) begin
        parity_expected = 1'b1;
      end
      next_tag++;
      request_taken = 1'b1;
    end
  endfunction

  // updates
  function automatic void update_step();
    update_t update;
    if (update_taken) begin
      upd_valid = 1'b0;
      update_taken = 1'b0;
    end
    if (!upd_valid && update_queue.size() > 0) begin
      update = update_queue.pop_front();
      upd_valid = 1'b1;
      upd_bank = update.place.bank;
      upd_row = update.place.row;
      upd_slot = 2'(update.slot);
      upd_key = update.key;
      upd_result = update.word;
    end
    if (ports_armed && upd_valid && upd_ready === 1'b1) begin
      update_taken = 1'b1;
      last_update_time = $realtime;
    end
  endfunction

  always @(negedge core_clk) begin
    core_cycle = core_cycle + 1;
    result_step();
    request_step();
    update_step();
    if (core_cycle >= watchdog_cycles) begin
      fail($sformatf("watchdog: no verdict within %0d core cycles", watchdog_cycles));
    end
    -> core_tick;
  end

  // ring: every word comes back two ring_clk cycles after it was sent
  always @(negedge ring_clk) begin
    ring_word_t word;
    int index;
    ring_cycle = ring_cycle + 1;
    index = int'(ring_cycle % 4);
    if (return_frame[index] >= 0) begin
      if (return_data[index]) begin
        frame_value[return_frame[index]] = ring_out;
      end else if (ring_out !== (frame_header[return_frame[index]] | 16'h2000)) begin
        fail($sformatf("ring header %04h came back as %04h, expected done set", frame_header[return_frame[index]], ring_out));
      end
    end
    return_frame[index] = -1;
    if (!ring_rst_n) begin
      ring_release_age = 0;
    end else if (ring_release_age < 1000) begin
      ring_release_age++;
    end
    word = '{16'h0000, -1, 1'b0};
    if (ring_release_age >= RING_FIRST_AGE && ring_tx.size() > 0) begin
      word = ring_tx.pop_front();
    end
    ring_in = word.word;
    index = int'((ring_cycle + 2) % 4);
    return_frame[index] = word.frame;
    return_data[index] = word.data;
    -> ring_tick;
  end

  // waiting
  task automatic wait_core(longint cycles);
    repeat (cycles) @(core_tick);
  endtask

  task automatic wait_ring(int cycles);
    repeat (cycles) @(ring_tick);
  endtask

  task automatic wait_until(real time_ns);
    while ($realtime < time_ns) begin
      @(ring_tick);
    end
  endtask

  // ring access
  function automatic int ring_frame(logic write, logic [7:0] address, logic [15:0] data);
    int frame;
    frame = ring_next_frame;
    ring_next_frame++;
    frame_header[frame] = {1'b1, write, 1'b0, 5'd0, address};
    ring_tx.push_back('{frame_header[frame], frame, 1'b0});
    ring_tx.push_back('{data, frame, 1'b1});
    return frame;
  endfunction

  task automatic ring_wait(int frame, output logic [15:0] value);
    int waited;
    waited = 0;
    while (!frame_value.exists(frame)) begin
      @(ring_tick);
      waited++;
      if (waited > 2000) begin
        fail("ring frame never came back");
      end
    end
    value = frame_value[frame];
    frame_value.delete(frame);
    frame_header.delete(frame);
  endtask

  task automatic ring_read(logic [7:0] address, output logic [15:0] value);
    ring_wait(ring_frame(1'b0, address, 16'h5a5a), value);
  endtask

  task automatic control_write(logic [15:0] value);
    logic [15:0] echo;
    ring_wait(ring_frame(1'b1, REG_CONTROL, value), echo);
    last_control_time = $realtime;
    wait_core(CONTROL_DELAY_CORE_CYCLES + 1);
  endtask

  // hit_low first, since its read loads the copy that the others return
  task automatic read_copy(output copy_t copy);
    int frames [5];
    logic [15:0] words [5];
    frames[0] = ring_frame(1'b0, REG_HIT_LOW, 16'h0000);
    frames[1] = ring_frame(1'b0, REG_HIT_HIGH, 16'h0000);
    frames[2] = ring_frame(1'b0, REG_MISS_LOW, 16'h0000);
    frames[3] = ring_frame(1'b0, REG_MISS_HIGH, 16'h0000);
    frames[4] = ring_frame(1'b0, REG_STATUS, 16'h0000);
    for (int i = 0; i < 5; i++) begin
      ring_wait(frames[i], words[i]);
    end
    copy.hit = {words[1], words[0]};
    copy.miss = {words[3], words[2]};
    copy.status = words[4];
  endtask

  task automatic wait_idle(real event_time);
    logic [15:0] status;
    wait_until(event_time + STATUS_DELAY_NS);
    for (int poll = 0; poll < 400; poll++) begin
      ring_read(REG_STATUS, status);
      if (status[2]) begin
        return;
      end
    end
    fail("status idle never read 1");
  endtask

  task automatic wait_updates_written();
    int waited;
    waited = 0;
    while (update_queue.size() > 0 || upd_valid) begin
      @(core_tick);
      waited++;
      if (waited > 100000) begin
        fail("updates not taken");
      end
    end
    wait_idle(last_update_time + core_period_ns / 2.0);
  endtask

  task automatic wait_results();
    int waited;
    waited = 0;
    while (request_queue.size() > 0 || req_valid || expect_queue.size() > 0) begin
      @(core_tick);
      waited++;
      if (waited > 20000) begin
        fail($sformatf("results did not arrive (%0d outstanding)", expect_queue.size()));
      end
    end
  endtask

  task automatic lookup_now(logic [127:0] key);
    request_queue.push_back(key);
    wait_results();
  endtask

  // flag and counters, once the copy has caught up with the last result and control write
  task automatic check_flag(logic expected, string when);
    copy_t copy;
    wait_until((last_result_time > last_control_time ? last_result_time : last_control_time) + COPY_SETTLE_RING_CYCLES * RING_PERIOD_NS);
    read_copy(copy);
    if (parity_expected !== expected) begin
      fail($sformatf("%s: the bench's model gives parity_error %0d, the case needs %0d", when, parity_expected, expected));
    end
    if (copy.status[0] !== expected) begin
      fail($sformatf("%s: status parity_error %0d, expected %0d", when, copy.status[0], expected));
    end
    if (copy.hit !== 32'(hits) || copy.miss !== 32'(misses)) begin
      fail($sformatf("%s: counters hit %0d miss %0d, expected hit %0d miss %0d", when, copy.hit, copy.miss, hits, misses));
    end
    if (copy.status[3] !== 1'b0) begin
      fail($sformatf("%s: status %04h shows the core in reset", when, copy.status));
    end
    cases_checked++;
  endtask

  task automatic clear_flag(string when);
    control_write(CONTROL_PARITY_CLEAR);
    parity_clear_held = 1'b1;
    parity_expected = 1'b0;
    control_write(CONTROL_RESET);
    parity_clear_held = 1'b0;
    check_flag(1'b0, when);
  endtask

  // resets
  function automatic real core_reset_length();
    return RESET_MIN_NS > RESET_MIN_CORE_CYCLES * core_period_ns ? RESET_MIN_NS : RESET_MIN_CORE_CYCLES * core_period_ns;
  endfunction

  task automatic wait_ports_ready();
    for (int cycle = 0; cycle < READY_CYCLES; cycle++) begin
      @(core_tick);
      if (req_ready === 1'b1 && upd_ready === 1'b1) begin
        return;
      end
    end
    fail("req_ready and upd_ready not high within 8 cycles of core_rst_n rising");
  endtask

  task automatic power_on_reset();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    fork
      begin
        #(core_reset_length());
        core_rst_n = 1'b1;
      end
      begin
        wait_ring(5);
        ring_rst_n = 1'b1;
      end
    join
    ports_armed = 1'b1;
    wait_ports_ready();
  endtask

  // the table is kept and the counters and the flag are cleared
  task automatic core_reset();
    if (expect_queue.size() > 0 || update_queue.size() > 0 || upd_valid || req_valid) begin
      fail("bench reset the core with traffic outstanding");
    end
    core_rst_n = 1'b0;
    #(core_reset_length());
    core_rst_n = 1'b1;
    hits = 0;
    misses = 0;
    parity_expected = 1'b0;
    wait_ports_ready();
  endtask

  // table
  task automatic write_slot(place_t place, int slot, logic [127:0] key, logic [31:0] word);
    table_write(place, slot, key, word, word == 0 ? SLOT_FREE : SLOT_LIVE);
    update_queue.push_back('{place, slot, key, word});
  endtask

  function automatic place_t place_of(int bank, int row);
    place_t place;
    place.bank = 2'(bank);
    place.row = 8'(row);
    return place;
  endfunction

  task automatic clear_table();
    table_clear();
    for (int row = 0; row < ROWS; row++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        for (int bank = 0; bank < BANKS; bank++) begin
          update_queue.push_back('{place_of(bank, row), slot, '0, '0});
        end
      end
    end
    wait_updates_written();
  endtask

  task automatic add_entries(int host_count, int subnet_count);
    for (int i = 0; i < host_count + subnet_count; i++) begin
      logic [127:0] key;
      logic host;
      host = i < host_count;
      key = random_key(STREAM_TABLE);
      if (!place_entry(key, host, 24'(random64(STREAM_TABLE)), STREAM_TABLE)) begin
        fail("bench table full");
      end
      if (host) begin
        live_host_keys.push_back(key);
      end else begin
        live_subnet_keys.push_back(key);
      end
    end
    for (int row = 0; row < ROWS; row++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        for (int bank = 0; bank < BANKS; bank++) begin
          if (table_owner[bank][row][slot] == SLOT_LIVE) begin
            update_queue.push_back('{place_of(bank, row), slot, table_key[bank][row][slot], table_result[bank][row][slot]});
          end
        end
      end
    end
    wait_updates_written();
  endtask

  task automatic start_run(int host_count, int subnet_count);
    power_on_reset();
    clear_table();
    add_entries(host_count, subnet_count);
    check_flag(1'b0, "after set-up");
  endtask

  // keys
  function automatic logic [127:0] mix_key();
    int choice;
    choice = random_below(STREAM_REQUEST, 10);
    if (choice < 4 && live_host_keys.size() > 0) begin
      return live_host_keys[random_below(STREAM_REQUEST, live_host_keys.size())];
    end
    if (choice < 7 && live_subnet_keys.size() > 0) begin
      return {live_subnet_keys[random_below(STREAM_REQUEST, live_subnet_keys.size())][127:64], random64(STREAM_REQUEST)};
    end
    return random_key(STREAM_REQUEST);
  endfunction

  function automatic logic [127:0] clean_key();
    for (int attempt = 0; attempt < 1000; attempt++) begin
      logic [127:0] key;
      key = mix_key();
      if (!revc_lookup_bad(key)) begin
        return key;
      end
    end
    fail("no key clear of bad rows");
    return '0;
  endfunction

  function automatic logic [127:0] key_with_empty_rows(logic host, logic both);
    for (int attempt = 0; attempt < 100000; attempt++) begin
      logic [127:0] key;
      key = random_key(STREAM_TEST);
      if (row_empty(candidate(key, host, 1'b0)) && (!both || row_empty(candidate(key, host, 1'b1))) && !revc_lookup_bad(key)) begin
        return key;
      end
    end
    fail("no empty row found");
    return '0;
  endfunction

  function automatic logic [127:0] quiet_key();
    for (int attempt = 0; attempt < 100000; attempt++) begin
      logic [127:0] key;
      key = random_key(STREAM_TEST);
      if (probes_empty(key)) begin
        return key;
      end
    end
    fail("no key with four empty rows found");
    return '0;
  endfunction

  function automatic logic [127:0] key_in_bank(logic host, int bank);
    for (int attempt = 0; attempt < 100000; attempt++) begin
      logic [127:0] key;
      place_t place;
      key = random_key(STREAM_TEST);
      place = candidate(key, host, 1'b0);
      if (place.bank == 2'(bank) && free_slots(place) >= 2 && !revc_lookup_bad(key)) begin
        return key;
      end
    end
    fail("no row with two free slots found");
    return '0;
  endfunction

  // a stored key of the class that a lookup of key matches
  function automatic logic [127:0] stored_key(logic [127:0] key, logic host);
    return host ? key : {key[127:64], random64(STREAM_TEST)};
  endfunction

  // one lookup of a crafted row, with the flag cleared before it
  task automatic flagged_case(logic [127:0] key, answer_t wanted, logic bad, string name);
    if (revc_lookup(key) !== wanted || revc_lookup_bad(key) !== bad) begin
      fail($sformatf("%s: the bench's model gives %s and parity_error %0d", name, answer_text(revc_lookup(key)), revc_lookup_bad(key)));
    end
    clear_flag($sformatf("before %s", name));
    lookup_now(key);
    if (last_answer !== wanted) begin
      fail($sformatf("%s: %s, expected %s", name, answer_text(last_answer), answer_text(wanted)));
    end
    check_flag(bad, name);
  endtask

  task automatic drain();
    wait_results();
    wait_updates_written();
  endtask

  // stored keys one bit away from the looked-up key, every bit in every bank
  task automatic near_misses();
    logic [127:0] keys [$];
    for (int bit_index = 0; bit_index < 128; bit_index++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        logic [127:0] key;
        logic [127:0] near;
        place_t place;
        logic [23:0] next_hop;
        next_hop = 24'h400000 | 24'(bit_index << 4) | 24'(bank << 1);

        // /128: the near key alone or below the key itself
        key = key_in_bank(1'b1, bank);
        near = key ^ (128'd1 << bit_index);
        place = candidate(key, 1'b1, 1'b0);
        write_slot(place, free_slot(place), near, result_word(1'b1, next_hop));
        if ((bit_index + bank) % 2 == 0) begin
          write_slot(place, free_slot(place), key, result_word(1'b1, next_hop | 24'h1));
        end
        keys.push_back(key);
        keys.push_back(near);

        // /64: an upper bit misses, a lower bit still hits
        key = key_in_bank(1'b0, bank);
        near = key ^ (128'd1 << bit_index);
        place = candidate(key, 1'b0, 1'b0);
        write_slot(place, free_slot(place), bit_index >= 64 ? near : key, result_word(1'b0, next_hop | 24'h200000));
        keys.push_back(near);
      end
    end
    wait_updates_written();
    serial = 1'b0;
    for (int i = 0; i < keys.size(); i += 256) begin
      for (int j = i; j < i + 256 && j < keys.size(); j++) begin
        request_queue.push_back(keys[j]);
      end
      wait_results();
    end
  endtask

  // every set of the four placements, through every reorder entry, with one bank loaded or none
  task automatic rank_sets();
    localparam int VARIANTS = 6;
    logic [127:0] rank_keys [$];
    logic [127:0] load_keys [BANKS][$];
    for (int variant = 0; variant < VARIANTS; variant++) begin
      for (int set = 1; set < 16; set++) begin
        logic [127:0] key;
        logic found;
        found = 1'b0;
        for (int attempt = 0; attempt < 100000 && !found; attempt++) begin
          key = random_key(STREAM_TEST);
          found = !revc_lookup_bad(key);
          for (int probe = 0; probe < 4; probe++) begin
            found &= free_slots(probe_place(key, probe)) >= 2;
          end
        end
        if (!found) begin
          fail("no key with room in all four rows");
        end
        for (int probe = 0; probe < 4; probe++) begin
          if (set[probe]) begin
            place_t place;
            logic [23:0] next_hop;
            place = probe_place(key, probe);
            next_hop = 24'h800000 | 24'(variant << 8) | 24'(set << 4) | 24'(probe);
            if (probe < 2) begin
              write_slot(place, free_slot(place), key, result_word(1'b1, next_hop));
            end else begin
              write_slot(place, free_slot(place), {key[127:64], random64(STREAM_TEST)}, result_word(1'b0, next_hop));
            end
          end
        end
        rank_keys.push_back(key);
      end
    end
    wait_updates_written();

    for (int bank = 0; bank < BANKS; bank++) begin
      while (load_keys[bank].size() < 32) begin
        logic [127:0] key;
        key = random_key(STREAM_TEST);
        if (candidate(key, 1'b1, 1'b0).bank == 2'(bank) && candidate(key, 1'b0, 1'b0).bank == 2'(bank) && !revc_lookup_bad(key)) begin
          load_keys[bank].push_back(key);
        end
      end
    end

    serial = 1'b0;
    for (int load = -1; load < BANKS; load++) begin
      for (int i = 0; i < 960; i++) begin
        request_queue.push_back(rank_keys[(i % 15) + 15 * ((i / 15) % VARIANTS)]);
        if (load >= 0 && i % 3 != 0) begin
          request_queue.push_back(load_keys[load][i % 32]);
        end
      end
      wait_results();
    end
  endtask

  // the locked run parity_dup, with revision c's outcome for the word with bits 31:27 set
  task automatic run_parity_cases();
    logic [127:0] bad_key;
    logic [127:0] shared_key;
    logic [127:0] key;
    logic [127:0] keys [$];
    place_t place;
    start_run(200, 100);
    serial = 1'b1;

    // bad parity, alone and beside a good entry
    bad_key = key_with_empty_rows(1'b1, 1'b0);
    write_slot(candidate(bad_key, 1'b1, 1'b0), 1, bad_key, result_word(1'b1, 24'h0badbd) ^ 32'h0400_0000);
    shared_key = key_with_empty_rows(1'b1, 1'b0);
    write_slot(candidate(shared_key, 1'b1, 1'b0), 2, shared_key, result_word(1'b1, 24'h00c0de) ^ 32'h0000_0001);
    write_slot(candidate(shared_key, 1'b1, 1'b0), 3, shared_key, result_word(1'b1, 24'h00c0df));
    wait_updates_written();
    for (int i = 0; i < 32; i++) begin
      lookup_now(clean_key());
    end
    check_flag(1'b0, "before any bad row was read");
    lookup_now(bad_key);
    check_flag(1'b1, "after a bad row was read");
    for (int i = 0; i < 8; i++) begin
      lookup_now(clean_key());
    end
    check_flag(1'b1, "sticky");

    // parity_clear holds the flag clear
    control_write(CONTROL_PARITY_CLEAR);
    parity_clear_held = 1'b1;
    parity_expected = 1'b0;
    lookup_now(bad_key);
    lookup_now(shared_key);
    check_flag(1'b0, "while parity_clear is 1");
    control_write(CONTROL_RESET);
    parity_clear_held = 1'b0;
    check_flag(1'b0, "after parity_clear");
    lookup_now(shared_key);
    check_flag(1'b1, "after a row with one bad word was read");

    // a core reset clears the flag
    wait_core(10);
    core_reset();
    wait_ring(COPY_SETTLE_RING_CYCLES);
    check_flag(1'b0, "after a core reset");

    // bits 31:27 set: the word misses and flags its row
    key = key_with_empty_rows(1'b1, 1'b0);
    write_slot(candidate(key, 1'b1, 1'b0), 2, key, result_word(1'b1, 24'h00001f) | 32'hf800_0000);
    wait_updates_written();
    flagged_case(key, answer_t'(0), 1'b1, "word with bits 31:27 set in slot 2");
    keys.push_back(key);

    // lowest slot wins
    key = key_with_empty_rows(1'b1, 1'b0);
    place = candidate(key, 1'b1, 1'b0);
    write_slot(place, 3, key, result_word(1'b1, 24'h000003));
    write_slot(place, 1, key, result_word(1'b1, 24'h000001));
    keys.push_back(key);

    // candidate 0 wins over candidate 1
    key = key_with_empty_rows(1'b1, 1'b1);
    write_slot(candidate(key, 1'b1, 1'b1), 0, key, result_word(1'b1, 24'h0000c1));
    write_slot(candidate(key, 1'b1, 1'b0), 2, key, result_word(1'b1, 24'h0000c0));
    keys.push_back(key);

    // a /128 hit in candidate 1 wins over a /64 hit in candidate 0, and a /64 ignores the lower half
    key = key_with_empty_rows(1'b1, 1'b1);
    while (free_slot(candidate(key, 1'b0, 1'b0)) < 0) begin
      key = key_with_empty_rows(1'b1, 1'b1);
    end
    write_slot(candidate(key, 1'b0, 1'b0), free_slot(candidate(key, 1'b0, 1'b0)), {key[127:64], ~key[63:0]}, result_word(1'b0, 24'h000064));
    write_slot(candidate(key, 1'b1, 1'b1), 3, key, result_word(1'b1, 24'h000128));
    keys.push_back(key);
    keys.push_back({key[127:64], key[63:0] ^ 64'h1});

    // subnet candidate 0 wins over candidate 1
    key = key_with_empty_rows(1'b0, 1'b1);
    write_slot(candidate(key, 1'b0, 1'b1), 0, key, result_word(1'b0, 24'h00051));
    write_slot(candidate(key, 1'b0, 1'b0), 1, key, result_word(1'b0, 24'h00050));
    keys.push_back({key[127:64], random64(STREAM_TEST)});

    // bad parity below a good duplicate, and an invalid duplicate with good parity
    key = key_with_empty_rows(1'b1, 1'b0);
    place = candidate(key, 1'b1, 1'b0);
    write_slot(place, 0, key, result_word(1'b1, 24'h0000b0) ^ 32'h0080_0000);
    write_slot(place, 1, key, (result_word(1'b1, 24'h0000b1) & ~32'h0200_0000) ^ 32'h0400_0000);
    write_slot(place, 2, key, result_word(1'b1, 24'h0000b2));
    keys.push_back(key);

    // class must match the probe
    key = key_with_empty_rows(1'b1, 1'b0);
    write_slot(candidate(key, 1'b1, 1'b0), 0, key, result_word(1'b0, 24'h0000e0));
    if (free_slot(candidate(key, 1'b0, 1'b0)) >= 0) begin
      write_slot(candidate(key, 1'b0, 1'b0), free_slot(candidate(key, 1'b0, 1'b0)), key, result_word(1'b1, 24'h0000e1));
    end
    keys.push_back(key);
    keys.push_back({key[127:64], ~key[63:0]});

    // an entry in another bank's row is never found
    key = key_with_empty_rows(1'b1, 1'b1);
    place = candidate(key, 1'b1, 1'b0);
    place.bank = place.bank ^ 2'd2;
    if (row_empty(place) && place != candidate(key, 1'b1, 1'b1)) begin
      write_slot(place, 0, key, result_word(1'b1, 24'h0000ff));
      keys.push_back(key);
    end
    wait_updates_written();

    // one at a time, then back to back
    foreach (keys[i]) begin
      lookup_now(keys[i]);
    end
    serial = 1'b0;
    foreach (keys[i]) begin
      request_queue.push_back(keys[i]);
    end
    wait_results();

    near_misses();
    rank_sets();
    drain();
    check_flag(1'b1, "end of parity_cases");
  endtask

  // reserved bits alone in every slot under both classes, then words with more than one fault
  task automatic reserved_case(logic host, int slot, logic [31:0] bits, int behind, logic second);
    logic [127:0] key;
    place_t place;
    logic [23:0] next_hop;
    answer_t wanted;
    key = quiet_key();
    place = candidate(key, host, second);
    next_hop = 24'h500000 | (24'(host) << 16) | 24'(slot << 12) | 24'(bits >> 27);
    write_slot(place, slot, stored_key(key, host), result_word(host, next_hop) ^ bits);
    wanted = '0;
    if (behind >= 0) begin
      write_slot(place, behind, stored_key(key, host), result_word(host, next_hop ^ 24'h0a0a00));
      wanted = '{1'b1, host, next_hop ^ 24'h0a0a00};
    end
    wait_updates_written();
    flagged_case(key, wanted, 1'b1,
                 $sformatf("bits %08h in slot %0d of a /%0d row, %s", bits, slot, host ? 128 : 64, behind >= 0 ? $sformatf("good copy in slot %0d", behind) : "alone"));
  endtask

  task automatic run_reserved_bits();
    logic [127:0] key;
    logic [127:0] other;
    place_t place;
    start_run(200, 100);
    serial = 1'b1;

    for (int host = 1; host >= 0; host--) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        for (int bit_index = 27; bit_index < 32; bit_index++) begin
          int behind;
          behind = -1;
          if (slot < SLOTS - 1 && (bit_index + slot) % 2 == 0) begin
            behind = slot + 1 + (bit_index / 2) % (SLOTS - 1 - slot);
          end
          reserved_case(host[0], slot, 32'd1 << bit_index, behind, bit_index == 30);
        end
      end
    end

    // even counts of flipped bits, which parity over all 32 bits would pass, then all five
    reserved_case(1'b1, 1, 32'h1800_0000, -1, 1'b0);
    reserved_case(1'b0, 2, 32'h6000_0000, 3, 1'b0);
    reserved_case(1'b1, 3, 32'hf000_0000, -1, 1'b1);
    reserved_case(1'b1, 0, 32'h8400_0000, 2, 1'b0);
    reserved_case(1'b0, 1, 32'h2400_0000, -1, 1'b0);
    reserved_case(1'b1, 2, 32'hf800_0000, 3, 1'b0);

    // a bad word flags its row whether or not it matches
    key = quiet_key();
    place = candidate(key, 1'b1, 1'b0);
    other = random_key(STREAM_TEST);
    write_slot(place, 0, other, result_word(1'b1, 24'h00a0a0) | 32'h4000_0000);
    write_slot(place, 1, key, result_word(1'b1, 24'h00a1a1));
    wait_updates_written();
    flagged_case(key, '{1'b1, 1'b1, 24'h00a1a1}, 1'b1, "bad word of another key below a hit");

    key = quiet_key();
    place = candidate(key, 1'b0, 1'b1);
    write_slot(place, 0, stored_key(key, 1'b0), result_word(1'b0, 24'h00b0b0));
    write_slot(place, 3, random_key(STREAM_TEST), result_word(1'b0, 24'h00b3b3) | 32'h0800_0000);
    wait_updates_written();
    flagged_case(key, '{1'b1, 1'b0, 24'h00b0b0}, 1'b1, "bad word of another key above a hit");

    key = quiet_key();
    write_slot(candidate(key, 1'b1, 1'b0), 2, key, 32'h2000_0000);
    wait_updates_written();
    flagged_case(key, answer_t'(0), 1'b1, "invalid word with bit 29 set");

    key = quiet_key();
    write_slot(candidate(key, 1'b1, 1'b0), 1, key, result_word(1'b0, 24'h00c1c1) | 32'h1000_0000);
    wait_updates_written();
    flagged_case(key, answer_t'(0), 1'b1, "/64 word with bit 28 set in the key's /128 row");

    // a /128 word rejected for its reserved bit leaves the /64 answer
    key = quiet_key();
    write_slot(candidate(key, 1'b1, 1'b0), 0, key, result_word(1'b1, 24'h00d0d0) | 32'h0800_0000);
    write_slot(candidate(key, 1'b0, 1'b0), 1, stored_key(key, 1'b0), result_word(1'b0, 24'h00d1d1));
    wait_updates_written();
    flagged_case(key, '{1'b1, 1'b0, 24'h00d1d1}, 1'b1, "/128 word with bit 27 set over a /64 entry");

    drain();
    check_flag(1'b1, "end of reserved_bits");
  endtask

  // good words with the reserved bits clear hit from every slot, and nothing raises the flag
  task automatic run_clean_words();
    logic [127:0] keys [$];
    answer_t wanted [$];
    logic [23:0] hops [4] = '{24'hffffff, 24'h800000, 24'h7ffffe, 24'h000001};
    start_run(200, 100);
    clear_flag("at start");
    serial = 1'b1;

    // one word per row, every slot, both classes and both parity values
    for (int host = 1; host >= 0; host--) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        for (int variant = 0; variant < 4; variant++) begin
          logic [127:0] key;
          logic [31:0] word;
          key = quiet_key();
          word = result_word(host[0], hops[variant] ^ 24'(slot << 8));
          if (word_bad(word) || (word & RESERVED_BITS) != 0) begin
            fail("bench made a bad clean word");
          end
          write_slot(candidate(key, host[0], variant[0]), slot, stored_key(key, host[0]), word);
          keys.push_back(key);
          wanted.push_back('{1'b1, host[0], word[23:0]});
        end
      end
    end

    // full rows of four keys, each found in its own slot
    for (int host = 1; host >= 0; host--) begin
      for (int row = 0; row < 4; row++) begin
        logic [127:0] row_keys [$];
        place_t place;
        row_keys.push_back(quiet_key());
        place = candidate(row_keys[0], host[0], 1'b0);
        for (int attempt = 0; attempt < 4000000 && row_keys.size() < SLOTS; attempt++) begin
          logic [127:0] key;
          key = random_key(STREAM_TEST);
          if (candidate(key, host[0], 1'b0) == place && probes_empty(key)) begin
            row_keys.push_back(key);
          end
        end
        if (row_keys.size() < SLOTS) begin
          fail("bench found no keys for a full row");
        end
        foreach (row_keys[slot]) begin
          logic [31:0] word;
          word = result_word(host[0], 24'h300000 | 24'(row << 8) | 24'(slot));
          write_slot(place, slot, stored_key(row_keys[slot], host[0]), word);
          keys.push_back(row_keys[slot]);
          wanted.push_back('{1'b1, host[0], word[23:0]});
        end
      end
    end
    wait_updates_written();

    foreach (keys[i]) begin
      if (revc_lookup(keys[i]) !== wanted[i]) begin
        fail($sformatf("the bench's model gives %s for clean word %0d, expected %s", answer_text(revc_lookup(keys[i])), i, answer_text(wanted[i])));
      end
      lookup_now(keys[i]);
      if (last_answer !== wanted[i]) begin
        fail($sformatf("clean word %0d: %s, expected %s", i, answer_text(last_answer), answer_text(wanted[i])));
      end
    end
    check_flag(1'b0, "after single lookups of clean words");

    // back to back, with traffic on the live entries
    serial = 1'b0;
    for (int i = 0; i < 600; i++) begin
      request_queue.push_back(i % 3 == 0 ? keys[(i / 3) % keys.size()] : mix_key());
    end
    wait_results();
    drain();
    check_flag(1'b0, "end of clean_words");
  endtask

  // clocks
  initial begin
    core_period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    core_clk = 1'b0;
    forever begin
      #(core_period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #(RING_PHASE_NS);
    forever begin
      ring_clk = ~ring_clk;
      #(RING_PERIOD_NS / 2.0);
    end
  end

  // shared variables are set here rather than in the run, so that the run's waits see every later change
  initial begin
    initialized = 1'b0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    req_valid = 1'b0;
    req_key = '0;
    req_tag = '0;
    rsp_ready = 1'b1;
    upd_valid = 1'b0;
    upd_bank = '0;
    upd_row = '0;
    upd_slot = '0;
    upd_key = '0;
    upd_result = '0;
    ring_in = '0;
    scan_en = 1'b0;
    scan_in = '0;

    core_cycle = 0;
    ring_cycle = 0;
    ports_armed = 1'b0;
    ring_release_age = 0;
    serial = 1'b0;
    request_taken = 1'b0;
    next_tag = '0;
    last_answer = '0;
    last_result_time = 0.0;
    results_received = 0;
    cases_checked = 0;
    update_taken = 1'b0;
    last_update_time = 0.0;
    hits = 0;
    misses = 0;
    parity_expected = 1'b0;
    parity_clear_held = 1'b0;
    last_control_time = 0.0;
    ring_next_frame = 0;
    for (int i = 0; i < 4; i++) begin
      return_frame[i] = -1;
      return_data[i] = 1'b0;
    end

    test_name = "reserved_bits";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_seed(seed);
    watchdog_cycles = 400000;
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    initialized = 1'b1;
  end

  // run
  initial begin
    wait (initialized);
    $display("run %s, revision c, seed %0d", test_name, seed);
    case (test_name)
      "parity_cases": run_parity_cases();
      "reserved_bits": run_reserved_bits();
      "clean_words": run_clean_words();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    $display("results %0d, flag checks %0d, %0d core cycles", results_received, cases_checked, core_cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
