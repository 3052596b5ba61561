package fib_revc_model;

  import fib_pkg::*;
  import fib_tb_model::*;

  localparam logic [31:0] RESERVED_BITS = 32'hf800_0000;

  // word rule of revision c: odd parity over 26:0 or any reserved bit set
  function automatic logic word_bad(logic [31:0] word);
    return (^word[26:0]) || (word & RESERVED_BITS) != 0;
  endfunction

  function automatic logic word_hits(logic [127:0] stored_key, logic [31:0] word, logic [127:0] key, logic host);
    if (!word[RESULT_VALID_BIT] || word_bad(word) || word[RESULT_CLASS_BIT] != host) begin
      return 1'b0;
    end
    if (stored_key[127:64] != key[127:64]) begin
      return 1'b0;
    end
    return !host || stored_key[63:0] == key[63:0];
  endfunction

  // host before subnet, candidate 0 before 1, lowest slot
  function automatic answer_t revc_lookup(logic [127:0] key);
    answer_t answer;
    answer = '0;
    for (int probe = 0; probe < 4; probe++) begin
      place_t place;
      logic host;
      host = probe < 2;
      place = probe_place(key, probe);
      for (int slot = 0; slot < SLOTS; slot++) begin
        logic [31:0] word;
        word = table_result[place.bank][place.row][slot];
        if (word_hits(table_key[place.bank][place.row][slot], word, key, host)) begin
          answer.hit = 1'b1;
          answer.host = host;
          answer.next_hop = word[23:0];
          return answer;
        end
      end
    end
    return answer;
  endfunction

  function automatic logic revc_row_bad(place_t place);
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (word_bad(table_result[place.bank][place.row][slot])) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic logic revc_lookup_bad(logic [127:0] key);
    for (int probe = 0; probe < 4; probe++) begin
      if (revc_row_bad(probe_place(key, probe))) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic logic row_empty(place_t place);
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (table_owner[place.bank][place.row][slot] != SLOT_FREE) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // all four probed rows free, so that nothing else answers or flags the lookup
  function automatic logic probes_empty(logic [127:0] key);
    for (int probe = 0; probe < 4; probe++) begin
      if (!row_empty(probe_place(key, probe))) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

endpackage
