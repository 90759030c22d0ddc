// Local history banks and slot table

module local_history
  import bingol_pkg::*;
#(
  parameter int INGRESS_DEPTH = 8,
  parameter int WB_DEPTH = 8,
  parameter int WB_LAG = 5
) (
  input  logic                 clk,
  input  logic                 rst,

  input  logic [2:0]           node_index,
  input  logic                 work_dir,

  input  logic                 ingress_valid,
  output logic                 ingress_ready,
  input  logic                 ingress_write,
  input  logic                 ingress_drop,
  input  logic [3:0]           ingress_drop_carrier,
  input  logic                 ingress_sob,
  input  logic                 ingress_last,
  input  logic [3:0]           ingress_carrier,
  input  logic [5:0]           ingress_word,
  input  logic [31:0]          ingress_ts,
  input  logic [127:0]         ingress_data,

  input  logic                 e_rd_req,
  input  logic [3:0]           e_rd_carrier,
  input  logic [5:0]           e_rd_word,
  output logic                 e_rd_gnt,
  output logic                 e_rd_valid,
  output logic [127:0]         e_rd_data,
  input  logic                 w_rd_req,
  input  logic [3:0]           w_rd_carrier,
  input  logic [5:0]           w_rd_word,
  output logic                 w_rd_gnt,
  output logic                 w_rd_valid,
  output logic [127:0]         w_rd_data,

  input  logic                 e_wb_valid,
  input  logic [3:0]           e_wb_carrier,
  input  logic [5:0]           e_wb_word,
  input  logic [127:0]         e_wb_data,
  output logic                 e_wb_ready,
  output logic                 e_wb_empty,
  output logic                 e_wb_last,
  input  logic                 w_wb_valid,
  input  logic [3:0]           w_wb_carrier,
  input  logic [5:0]           w_wb_word,
  input  logic [127:0]         w_wb_data,
  output logic                 w_wb_ready,
  output logic                 w_wb_empty,
  output logic                 w_wb_last,

  input  logic [1:0]           e_rdr_active,
  input  logic [1:0][3:0]      e_rdr_carrier,
  input  logic [1:0][6:0]      e_rdr_next_word,
  input  logic [1:0][31:0]     e_rdr_ts,
  input  logic [1:0]           e_final_busy,
  input  logic [1:0]           w_rdr_active,
  input  logic [1:0][3:0]      w_rdr_carrier,
  input  logic [1:0][6:0]      w_rdr_next_word,
  input  logic [1:0][31:0]     w_rdr_ts,
  input  logic [1:0]           w_final_busy,

  input  logic                 e_mask_or_valid,
  input  logic [3:0]           e_mask_or_carrier,
  input  logic [31:0]          e_mask_or_ts,
  input  logic [7:0]           e_mask_or_bits,
  input  logic                 w_mask_or_valid,
  input  logic [3:0]           w_mask_or_carrier,
  input  logic [31:0]          w_mask_or_ts,
  input  logic [7:0]           w_mask_or_bits,
  input  logic                 e_final_sent_set,
  input  logic [3:0]           e_final_sent_carrier,
  input  logic [31:0]          e_final_sent_ts,
  input  logic                 w_final_sent_set,
  input  logic [3:0]           w_final_sent_carrier,
  input  logic [31:0]          w_final_sent_ts,
  input  logic                 e_sent_set,
  input  logic [3:0]           e_sent_carrier,
  input  logic [31:0]          e_sent_ts,
  input  logic                 w_sent_set,
  input  logic [3:0]           w_sent_carrier,
  input  logic [31:0]          w_sent_ts,

  output logic [15:0][31:0]    slot_ts,
  output logic [15:0][1:0]     slot_state,
  output logic [15:0][19:0]    slot_done_time,
  output logic [15:0][7:0]     slot_head_mask,
  output logic [15:0]          slot_final_sent,
  output logic [15:0]          slot_sent_e,
  output logic [15:0]          slot_sent_w,
  output logic [19:0]          now,
  output logic                 done_valid,
  output logic [3:0]           done_carrier,
  output logic [31:0]          done_ts,
  output logic                 final_lost
);

  localparam int WB_STORE = WB_DEPTH - 1;
  localparam int WB_POINTER_BITS = $clog2(WB_STORE);
  localparam int WB_COUNT_BITS = $clog2(WB_DEPTH + 1);
  localparam int WB_READY_LIMIT = WB_DEPTH - WB_LAG - 1;
  localparam int INGRESS_POINTER_BITS = $clog2(INGRESS_DEPTH);
  localparam int INGRESS_COUNT_BITS = $clog2(INGRESS_DEPTH + 1);
  localparam int INGRESS_IN_FLIGHT = 3;

  // Direction 0 is E and direction 1 is W throughout.
  logic [1:0]        rd_req;
  logic [1:0][3:0]   rd_carrier;
  logic [1:0][5:0]   rd_word;
  logic [1:0]        rd_gnt;
  logic [1:0]        rd_valid;
  logic [1:0][127:0] rd_data;
  logic [1:0]        wb_valid;
  logic [1:0][3:0]   wb_carrier;
  logic [1:0][5:0]   wb_word;
  logic [1:0][127:0] wb_data;
  logic [1:0]        wb_ready;
  logic [1:0]        wb_empty;
  // Readers are numbered 2 * direction + combiner slot.
  logic [3:0]        rdr_active;
  logic [3:0][3:0]   rdr_carrier;
  logic [3:0][6:0]   rdr_next_word;
  logic [3:0][31:0]  rdr_ts;

  assign rd_req = {w_rd_req, e_rd_req};
  assign rd_carrier = {w_rd_carrier, e_rd_carrier};
  assign rd_word = {w_rd_word, e_rd_word};
  assign e_rd_gnt = rd_gnt[0];
  assign w_rd_gnt = rd_gnt[1];
  assign e_rd_valid = rd_valid[0];
  assign w_rd_valid = rd_valid[1];
  assign e_rd_data = rd_data[0];
  assign w_rd_data = rd_data[1];
  assign wb_valid = {w_wb_valid, e_wb_valid};
  assign wb_carrier = {w_wb_carrier, e_wb_carrier};
  assign wb_word = {w_wb_word, e_wb_word};
  assign wb_data = {w_wb_data, e_wb_data};
  assign e_wb_ready = wb_ready[0];
  assign w_wb_ready = wb_ready[1];
  assign e_wb_empty = wb_empty[0];
  assign w_wb_empty = wb_empty[1];
  assign rdr_active = {w_rdr_active, e_rdr_active};
  assign rdr_carrier = {w_rdr_carrier, e_rdr_carrier};
  assign rdr_next_word = {w_rdr_next_word, e_rdr_next_word};
  assign rdr_ts = {w_rdr_ts, e_rdr_ts};

  // give the reverse direction first access (W while E carries the sums)
  logic [1:0] first;

  assign first = work_dir ? 2'b01 : 2'b10;

  // count core cycles
  always_ff @(posedge clk) begin
    if (rst) begin
      now <= 20'd0;
    end else begin
      now <= now + 20'd1;
    end
  end

  // queue ingress writes
  // The slot table takes a sob or drop when its entry is loaded, at least one cycle before
  // the word can be written. Entries of a dropped or superseded block are marked dead and
  // leave the queue without a write, so every live entry belongs to the newest block of its
  // carrier and its ts is slot_ts of that carrier.
  logic load;
  logic push;

  assign load = ingress_valid;
  assign push = ingress_valid & ingress_write;

  logic [127:0]                           entry_data [INGRESS_DEPTH];
  logic [INGRESS_DEPTH-1:0][5:0]          entry_word;
  logic [INGRESS_DEPTH-1:0][3:0]          entry_carrier;
  logic [INGRESS_DEPTH-1:0]               entry_last;
  logic [INGRESS_DEPTH-1:0]               entry_live;
  logic [INGRESS_POINTER_BITS-1:0]        entry_in;
  logic [INGRESS_POINTER_BITS-1:0]        entry_out;
  logic [INGRESS_POINTER_BITS-1:0]        entry_next;
  logic [INGRESS_COUNT_BITS-1:0]          entry_count;
  logic [INGRESS_COUNT_BITS-1:0]          entry_count_next;
  logic [1:0]                             pop;
  logic [1:0]                             write_go;
  logic [INGRESS_COUNT_BITS-1:0]          pop_count;

  function automatic logic [INGRESS_POINTER_BITS-1:0] advance(logic [INGRESS_POINTER_BITS-1:0] pointer,
                                                              logic [1:0] step);
    logic [INGRESS_POINTER_BITS:0] sum;
    sum = (INGRESS_POINTER_BITS+1)'(pointer) + (INGRESS_POINTER_BITS+1)'(step);
    if (sum >= (INGRESS_POINTER_BITS+1)'(INGRESS_DEPTH)) begin
      sum = sum - (INGRESS_POINTER_BITS+1)'(INGRESS_DEPTH);
    end
    return sum[INGRESS_POINTER_BITS-1:0];
  endfunction

  assign entry_next = advance(entry_out, 2'd1);
  assign pop_count = INGRESS_COUNT_BITS'(pop[0]) + INGRESS_COUNT_BITS'(pop[1]);
  assign entry_count_next = entry_count + INGRESS_COUNT_BITS'(push) - pop_count;

  always_ff @(posedge clk) begin
    if (push) begin
      entry_data[entry_in] <= ingress_data;
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < INGRESS_DEPTH; entry++) begin
      if (push && entry_in == INGRESS_POINTER_BITS'(entry)) begin
        entry_last[entry] <= ingress_last;
        entry_word[entry] <= ingress_word;
        entry_carrier[entry] <= ingress_carrier;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_in <= '0;
      entry_out <= '0;
      entry_count <= '0;
      entry_live <= '0;
    end else begin
      if (push) begin
        entry_in <= advance(entry_in, 2'd1);
      end
      entry_out <= advance(entry_out, {pop[1], pop[0] & ~pop[1]});
      entry_count <= entry_count_next;
      for (int entry = 0; entry < INGRESS_DEPTH; entry++) begin
        if (push && entry_in == INGRESS_POINTER_BITS'(entry)) begin
          entry_live[entry] <= 1'b1;
        end else if (load && ingress_drop && entry_carrier[entry] == ingress_drop_carrier) begin
          entry_live[entry] <= 1'b0;
        end else if (load && ingress_sob && entry_carrier[entry] == ingress_carrier) begin
          entry_live[entry] <= 1'b0;
        end
      end
    end
  end

  // Grant credit for the three entries that can still arrive after this cycle: the beat in the
  // ingress pin flops, the beat accepted now and the one accepted next cycle.
  assign ingress_ready = (entry_count_next <= INGRESS_COUNT_BITS'(INGRESS_DEPTH - INGRESS_IN_FLIGHT));

  // look at the two oldest entries
  logic [1:0]         candidate_valid;
  logic [1:0]         candidate_live;
  logic [1:0]         candidate_last;
  logic [1:0][3:0]    candidate_carrier;
  logic [1:0][5:0]    candidate_word;
  logic [1:0][127:0]  candidate_data;

  assign candidate_valid[0] = (entry_count != '0);
  assign candidate_valid[1] = (entry_count > INGRESS_COUNT_BITS'(1));
  assign candidate_live[0] = entry_live[entry_out];
  assign candidate_live[1] = entry_live[entry_next];
  assign candidate_last[0] = entry_last[entry_out];
  assign candidate_last[1] = entry_last[entry_next];
  assign candidate_carrier[0] = entry_carrier[entry_out];
  assign candidate_carrier[1] = entry_carrier[entry_next];
  assign candidate_word[0] = entry_word[entry_out];
  assign candidate_word[1] = entry_word[entry_next];
  assign candidate_data[0] = entry_data[entry_out];
  assign candidate_data[1] = entry_data[entry_next];

  // queue write-backs per direction
  // The oldest entry sits in a head register so that the guard and the bank grant start
  // from flops. The other WB_DEPTH-1 entries wait in a small store behind it.
  logic [1:0]                      wb_head_valid;
  logic [1:0][3:0]                 wb_head_carrier;
  logic [1:0][5:0]                 wb_head_word;
  logic [1:0][127:0]               wb_head_data;
  logic [1:0]                      wb_go;
  logic [1:0]                      wb_blocked;
  logic [1:0][WB_STORE-1:0]        wb_store_valid;
  logic [1:0][WB_STORE-1:0][3:0]   wb_store_carrier;

  // pulse when a direction's queue writes the last word of a block
  assign e_wb_last = wb_go[0] & (wb_head_word[0] == 6'd63);
  assign w_wb_last = wb_go[1] & (wb_head_word[1] == 6'd63);

  for (genvar dir = 0; dir < 2; dir++) begin : g_wb
    logic [WB_STORE-1:0][3:0]   carrier_store;
    logic [5:0]                 word_store [WB_STORE];
    logic [127:0]               data_store [WB_STORE];
    logic [WB_STORE-1:0]        store_valid;
    logic [WB_POINTER_BITS-1:0] write_pointer;
    logic [WB_POINTER_BITS-1:0] read_pointer;
    logic [WB_COUNT_BITS-1:0]   store_count;
    logic [WB_COUNT_BITS-1:0]   count;
    logic [WB_COUNT_BITS-1:0]   count_next;
    logic                       ready;
    logic                       head_valid;
    logic [3:0]                 head_carrier;
    logic [5:0]                 head_word;
    logic [127:0]               head_data;
    logic                       head_free;
    logic                       head_from_store;
    logic                       head_from_input;
    logic                       store_push;

    assign head_free = ~head_valid | wb_go[dir];
    assign head_from_store = head_free & (store_count != '0);
    assign head_from_input = head_free & (store_count == '0) & wb_valid[dir];
    assign store_push = wb_valid[dir] & ~head_from_input;

    // Write every input into the free entry at write_pointer, also one that goes straight to
    // the head, to keep wb_go off the store enables. Only store_push moves the pointer.
    always_ff @(posedge clk) begin
      if (wb_valid[dir]) begin
        carrier_store[write_pointer] <= wb_carrier[dir];
        word_store[write_pointer] <= wb_word[dir];
        data_store[write_pointer] <= wb_data[dir];
      end
    end

    // Load the head whenever it is free, from the input when nothing is stored even without a
    // write-back, because head_valid then marks it empty. The grant only enables the load.
    always_ff @(posedge clk) begin
      if (head_free) begin
        if (store_count != '0) begin
          head_carrier <= carrier_store[read_pointer];
          head_word <= word_store[read_pointer];
          head_data <= data_store[read_pointer];
        end else begin
          head_carrier <= wb_carrier[dir];
          head_word <= wb_word[dir];
          head_data <= wb_data[dir];
        end
      end
    end

    assign count_next = count + WB_COUNT_BITS'(wb_valid[dir]) - WB_COUNT_BITS'(wb_go[dir]);

    always_ff @(posedge clk) begin
      if (rst) begin
        write_pointer <= '0;
        read_pointer <= '0;
        store_count <= '0;
        store_valid <= '0;
        count <= '0;
        head_valid <= 1'b0;
        ready <= 1'b0;
      end else begin
        if (store_push) begin
          write_pointer <= (write_pointer == WB_POINTER_BITS'(WB_STORE - 1)) ? '0 : write_pointer + 1'b1;
        end
        if (head_from_store) begin
          read_pointer <= (read_pointer == WB_POINTER_BITS'(WB_STORE - 1)) ? '0 : read_pointer + 1'b1;
        end
        for (int entry = 0; entry < WB_STORE; entry++) begin
          if (store_push && write_pointer == WB_POINTER_BITS'(entry)) begin
            store_valid[entry] <= 1'b1;
          end else if (head_from_store && read_pointer == WB_POINTER_BITS'(entry)) begin
            store_valid[entry] <= 1'b0;
          end
        end
        store_count <= store_count + WB_COUNT_BITS'(store_push) - WB_COUNT_BITS'(head_from_store);
        if (head_free) begin
          head_valid <= head_from_store | head_from_input;
        end
        count <= count_next;
        ready <= (count_next <= WB_COUNT_BITS'(WB_READY_LIMIT));
      end
    end

    // hold a write-back behind the other direction's reader
    // The guard is registered for the entry that will be the head in the next cycle, so it
    // sees the reader one cycle late. A reader that starts meanwhile finds the write done,
    // as if it had started a cycle later.
    logic head_blocked;
    logic store_blocked;
    logic input_blocked;
    logic blocked;

    always_comb begin
      head_blocked = 1'b0;
      store_blocked = 1'b0;
      input_blocked = 1'b0;
      for (int slot = 0; slot < 2; slot++) begin
        head_blocked |= rdr_active[2*(1-dir)+slot] & (rdr_carrier[2*(1-dir)+slot] == head_carrier)
          & (rdr_next_word[2*(1-dir)+slot] <= {1'b0, head_word});
        store_blocked |= rdr_active[2*(1-dir)+slot]
          & (rdr_carrier[2*(1-dir)+slot] == carrier_store[read_pointer])
          & (rdr_next_word[2*(1-dir)+slot] <= {1'b0, word_store[read_pointer]});
        input_blocked |= rdr_active[2*(1-dir)+slot] & (rdr_carrier[2*(1-dir)+slot] == wb_carrier[dir])
          & (rdr_next_word[2*(1-dir)+slot] <= {1'b0, wb_word[dir]});
      end
    end

    always_ff @(posedge clk) begin
      if (head_from_store) begin
        blocked <= store_blocked;
      end else if (head_from_input) begin
        blocked <= input_blocked;
      end else begin
        blocked <= head_blocked;
      end
    end

    assign wb_blocked[dir] = blocked;
    assign wb_ready[dir] = ready;
    assign wb_empty[dir] = (count == '0);
    assign wb_store_valid[dir] = store_valid;
    assign wb_store_carrier[dir] = carrier_store;
    assign wb_head_valid[dir] = head_valid;
    assign wb_head_carrier[dir] = head_carrier;
    assign wb_head_word[dir] = head_word;
    assign wb_head_data[dir] = head_data;

    // check the write-back rule
    always_ff @(posedge clk) begin
      if (!rst) begin
        assert (!(wb_valid[dir] && !wb_go[dir] && count == WB_COUNT_BITS'(WB_DEPTH)));
      end
    end
  end

  // register the reader pointers at the input
  logic [3:0]        reader_active;
  logic [3:0][3:0]   reader_carrier;
  logic [3:0][6:0]   reader_next_word;
  logic [3:0][31:0]  reader_ts;
  logic [3:0][31:0]  reader_slot_ts;

  always_ff @(posedge clk) begin
    if (rst) begin
      reader_active <= '0;
    end else begin
      reader_active <= rdr_active;
    end
  end

  always_ff @(posedge clk) begin
    for (int reader = 0; reader < 4; reader++) begin
      reader_carrier[reader] <= rdr_carrier[reader];
      reader_next_word[reader] <= rdr_next_word[reader];
      reader_ts[reader] <= rdr_ts[reader];
      reader_slot_ts[reader] <= slot_ts[rdr_carrier[reader]];
    end
  end

  // hold ingress writes behind active readers
  // The hold of every queue entry is registered a cycle ahead from the registered reader
  // pointers, so it acts on pointers two cycles old. A pointer only moves forward, so the
  // old value holds a write a little longer. A reader that starts in the cycle the sob of
  // its slot is loaded would still be missed, so the words of a new block also wait until
  // two cycles after their sob.
  // A write-back of an old block must not land on the new block, so the ingress of a slot
  // also waits while a write-back queue holds an entry of it. The registered queue contents
  // lack the write-backs presented in the last cycle, but the stream that presented one
  // still showed that word as its next word two cycles ago, so the reader hold covers it.
  logic [3:0]                       reader_old;
  logic [15:0]                      wb_slot_busy;
  logic [15:0]                      slot_young;
  logic                             sob_previous;
  logic [3:0]                       sob_previous_carrier;
  logic [INGRESS_DEPTH-1:0]         entry_arriving;
  logic [INGRESS_DEPTH-1:0][3:0]    entry_carrier_next;
  logic [INGRESS_DEPTH-1:0][5:0]    entry_word_next;
  logic [INGRESS_DEPTH-1:0]         entry_hold;
  logic [1:0]                       ingress_hold;

  for (genvar reader = 0; reader < 4; reader++) begin : g_old
    assign reader_old[reader] = reader_active[reader] & (reader_ts[reader] != reader_slot_ts[reader]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sob_previous <= 1'b0;
    end else begin
      sob_previous <= load & ingress_sob;
    end
  end

  always_ff @(posedge clk) begin
    sob_previous_carrier <= ingress_carrier;
  end

  always_comb begin
    for (int carrier = 0; carrier < 16; carrier++) begin
      slot_young[carrier] = (load & ingress_sob & (ingress_carrier == 4'(carrier)))
        | (sob_previous & (sob_previous_carrier == 4'(carrier)));
    end
  end

  // flatten the write-back stores before the per-slot compare
  logic [2*WB_STORE-1:0]      wb_any_valid;
  logic [2*WB_STORE-1:0][3:0] wb_any_carrier;
  logic [15:0]                wb_slot_busy_next;

  assign wb_any_valid = {wb_store_valid[1], wb_store_valid[0]};
  assign wb_any_carrier = {wb_store_carrier[1], wb_store_carrier[0]};

  always_comb begin
    for (int carrier = 0; carrier < 16; carrier++) begin
      wb_slot_busy_next[carrier] = (wb_head_valid[0] && wb_head_carrier[0] == 4'(carrier))
        || (wb_head_valid[1] && wb_head_carrier[1] == 4'(carrier));
      for (int entry = 0; entry < 2 * WB_STORE; entry++) begin
        if (wb_any_valid[entry] && wb_any_carrier[entry] == 4'(carrier)) begin
          wb_slot_busy_next[carrier] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    wb_slot_busy <= wb_slot_busy_next;
  end

  for (genvar entry = 0; entry < INGRESS_DEPTH; entry++) begin : g_hold
    logic [3:0] reader_holds;

    assign entry_arriving[entry] = push & (entry_in == INGRESS_POINTER_BITS'(entry));
    assign entry_carrier_next[entry] = entry_arriving[entry] ? ingress_carrier : entry_carrier[entry];
    assign entry_word_next[entry] = entry_arriving[entry] ? ingress_word : entry_word[entry];

    for (genvar reader = 0; reader < 4; reader++) begin : g_reader
      assign reader_holds[reader] = reader_old[reader]
        & (reader_carrier[reader] == entry_carrier_next[entry])
        & (reader_next_word[reader] <= {1'b0, entry_word_next[entry]});
    end

    always_ff @(posedge clk) begin
      entry_hold[entry] <= (|reader_holds)
        | wb_slot_busy[entry_carrier_next[entry]]
        | slot_young[entry_carrier_next[entry]];
    end
  end

  assign ingress_hold[0] = entry_hold[entry_out];
  assign ingress_hold[1] = entry_hold[entry_next];

  // arbitrate each bank: reverse read, working read, write-backs, ingress
  logic [3:0]         read_busy;
  logic [3:0]         wb_claim;
  logic [1:0]         wb_want;
  logic [1:0]         wb_steer;
  logic [1:0][1:0]    rd_bank;
  logic [1:0][1:0]    wb_bank;
  logic [1:0][1:0]    write_bank;
  logic [1:0]         write_free;

  assign rd_bank[0] = rd_word[0][1:0];
  assign rd_bank[1] = rd_word[1][1:0];
  assign wb_bank[0] = wb_head_word[0][1:0];
  assign wb_bank[1] = wb_head_word[1][1:0];
  assign write_bank[0] = candidate_word[0][1:0];
  assign write_bank[1] = candidate_word[1][1:0];

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      read_busy[bank] = (rd_req[0] & (rd_bank[0] == 2'(bank))) | (rd_req[1] & (rd_bank[1] == 2'(bank)));
      wb_claim[bank] = (wb_head_valid[0] & (wb_bank[0] == 2'(bank))) | (wb_head_valid[1] & (wb_bank[1] == 2'(bank)));
    end
  end

  assign rd_gnt[0] = rd_req[0] & ~(first[1] & rd_req[1] & (rd_bank[1] == rd_bank[0]));
  assign rd_gnt[1] = rd_req[1] & ~(first[0] & rd_req[0] & (rd_bank[0] == rd_bank[1]));

  assign wb_want[0] = wb_head_valid[0] & ~wb_blocked[0] & ~read_busy[wb_bank[0]];
  assign wb_want[1] = wb_head_valid[1] & ~wb_blocked[1] & ~read_busy[wb_bank[1]];
  assign wb_steer[0] = wb_head_valid[0] & ~wb_blocked[0];
  assign wb_steer[1] = wb_head_valid[1] & ~wb_blocked[1];

  assign wb_go[0] = wb_want[0] & ~(first[1] & wb_want[1] & (wb_bank[1] == wb_bank[0]));
  assign wb_go[1] = wb_want[1] & ~(first[0] & wb_want[0] & (wb_bank[0] == wb_bank[1]));

  // Write the oldest entry, and the next one too when the oldest leaves and its bank differs.
  // Yield to any queued write-back of the bank, even a held one, to keep this path short.
  assign write_free[0] = ~ingress_hold[0] & ~read_busy[write_bank[0]] & ~wb_claim[write_bank[0]];
  assign write_free[1] = ~ingress_hold[1] & ~read_busy[write_bank[1]] & ~wb_claim[write_bank[1]];

  assign write_go[0] = candidate_valid[0] & candidate_live[0] & write_free[0];
  assign pop[0] = candidate_valid[0] & (~candidate_live[0] | write_go[0]);
  assign write_go[1] = pop[0] & candidate_valid[1] & candidate_live[1] & write_free[1]
    & ~(write_go[0] & (write_bank[1] == write_bank[0]));
  assign pop[1] = pop[0] & candidate_valid[1] & (~candidate_live[1] | write_go[1]);

  // drive the bank ports
  logic [3:0]         bank_req;
  logic [3:0]         bank_we;
  logic [3:0][7:0]    bank_addr;
  logic [3:0][127:0]  bank_wdata;
  logic [3:0][127:0]  bank_rdata;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      logic [5:0] select;
      select[0] = rd_gnt[0] & (rd_bank[0] == 2'(bank));
      select[1] = rd_gnt[1] & (rd_bank[1] == 2'(bank));
      select[2] = wb_go[0] & (wb_bank[0] == 2'(bank));
      select[3] = wb_go[1] & (wb_bank[1] == 2'(bank));
      select[4] = write_go[0] & (write_bank[0] == 2'(bank));
      select[5] = write_go[1] & (write_bank[1] == 2'(bank));
      bank_req[bank] = |select;
      bank_we[bank] = ~read_busy[bank];
      bank_addr[bank] = ({8{select[0]}} & {rd_carrier[0], rd_word[0][5:2]})
        | ({8{select[1]}} & {rd_carrier[1], rd_word[1][5:2]})
        | ({8{select[2]}} & {wb_head_carrier[0], wb_head_word[0][5:2]})
        | ({8{select[3]}} & {wb_head_carrier[1], wb_head_word[1][5:2]})
        | ({8{select[4]}} & {candidate_carrier[0], candidate_word[0][5:2]})
        | ({8{select[5]}} & {candidate_carrier[1], candidate_word[1][5:2]});
      // steer write data by bank alone, since the macro ignores it without a write; this keeps
      // the overtake guard and write_go off the 128-bit data path into wd_in
      // A read of the bank clears we_in, so the write-back choice leaves out read_busy and the
      // read requests. It then starts from flops and matches wb_go whenever the bank writes.
      if (wb_steer[0] & (wb_bank[0] == 2'(bank))
          & ~(first[1] & wb_steer[1] & (wb_bank[1] == 2'(bank)))) begin
        bank_wdata[bank] = wb_head_data[0];
      end else if (wb_steer[1] & (wb_bank[1] == 2'(bank))) begin
        bank_wdata[bank] = wb_head_data[1];
      end else if (candidate_valid[0] & candidate_live[0] & (write_bank[0] == 2'(bank))) begin
        bank_wdata[bank] = candidate_data[0];
      end else begin
        bank_wdata[bank] = candidate_data[1];
      end
    end
  end

  sram_256x128 u_hist0 (
    .clk   (clk),
    .rst   (rst),
    .req   (bank_req[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (bank_wdata[0]),
    .rdata (bank_rdata[0])
  );

  sram_256x128 u_hist1 (
    .clk   (clk),
    .rst   (rst),
    .req   (bank_req[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (bank_wdata[1]),
    .rdata (bank_rdata[1])
  );

  sram_256x128 u_hist2 (
    .clk   (clk),
    .rst   (rst),
    .req   (bank_req[2]),
    .we    (bank_we[2]),
    .addr  (bank_addr[2]),
    .wdata (bank_wdata[2]),
    .rdata (bank_rdata[2])
  );

  sram_256x128 u_hist3 (
    .clk   (clk),
    .rst   (rst),
    .req   (bank_req[3]),
    .we    (bank_we[3]),
    .addr  (bank_addr[3]),
    .wdata (bank_wdata[3]),
    .rdata (bank_rdata[3])
  );

  // return read data through the bank-mux register
  for (genvar dir = 0; dir < 2; dir++) begin : g_return
    logic         sram_valid;
    logic         output_valid;
    logic         mux_valid;
    logic [1:0]   sram_bank;
    logic [1:0]   output_bank;
    logic [127:0] mux_data;

    always_ff @(posedge clk) begin
      if (rst) begin
        sram_valid <= 1'b0;
        output_valid <= 1'b0;
        mux_valid <= 1'b0;
      end else begin
        sram_valid <= rd_gnt[dir];
        output_valid <= sram_valid;
        mux_valid <= output_valid;
      end
    end

    always_ff @(posedge clk) begin
      sram_bank <= rd_bank[dir];
      output_bank <= sram_bank;
      if (output_valid) begin
        mux_data <= bank_rdata[output_bank];
      end
    end

    assign rd_valid[dir] = mux_valid;
    assign rd_data[dir] = mux_data;
  end

  // gather set inputs by direction
  logic [1:0]      mask_or_valid;
  logic [1:0][3:0] mask_or_carrier;
  logic [1:0][31:0] mask_or_ts;
  logic [1:0][7:0] mask_or_bits;
  logic [1:0]      final_set;
  logic [1:0][3:0] final_carrier;
  logic [1:0][31:0] final_ts;
  logic [1:0]      sent_set;
  logic [1:0][3:0] sent_carrier;
  logic [1:0][31:0] sent_ts;

  assign mask_or_valid = {w_mask_or_valid, e_mask_or_valid};
  assign mask_or_carrier = {w_mask_or_carrier, e_mask_or_carrier};
  assign mask_or_ts = {w_mask_or_ts, e_mask_or_ts};
  assign mask_or_bits = {w_mask_or_bits, e_mask_or_bits};
  assign final_set = {w_final_sent_set, e_final_sent_set};
  assign final_carrier = {w_final_sent_carrier, e_final_sent_carrier};
  assign final_ts = {w_final_sent_ts, e_final_sent_ts};
  assign sent_set = {w_sent_set, e_sent_set};
  assign sent_carrier = {w_sent_carrier, e_sent_carrier};
  assign sent_ts = {w_sent_ts, e_sent_ts};

  // register set inputs, compare them with the slot ts, then apply them
  // A sob of the same carrier loaded in the input or the compare cycle cancels the set,
  // because the slot then belongs to the new block. One in the apply cycle wins in the
  // table update.
  logic [1:0]       mask_or_apply;
  logic [1:0][3:0]  mask_or_apply_carrier;
  logic [1:0][7:0]  mask_or_apply_bits;
  logic [1:0]       final_apply;
  logic [1:0][3:0]  final_apply_carrier;
  logic [1:0]       final_flight;
  logic [1:0]       sent_apply;
  logic [1:0][3:0]  sent_apply_carrier;

  for (genvar dir = 0; dir < 2; dir++) begin : g_match
    logic        mask_or_request;
    logic [3:0]  mask_or_request_carrier;
    logic [31:0] mask_or_request_ts;
    logic [7:0]  mask_or_request_bits;
    logic        final_request;
    logic [3:0]  final_request_carrier;
    logic [31:0] final_request_ts;
    logic        sent_request;
    logic [3:0]  sent_request_carrier;
    logic [31:0] sent_request_ts;

    always_ff @(posedge clk) begin
      if (rst) begin
        mask_or_request <= 1'b0;
        final_request <= 1'b0;
        sent_request <= 1'b0;
      end else begin
        mask_or_request <= mask_or_valid[dir] & ~(load & ingress_sob & (ingress_carrier == mask_or_carrier[dir]));
        final_request <= final_set[dir] & ~(load & ingress_sob & (ingress_carrier == final_carrier[dir]));
        sent_request <= sent_set[dir] & ~(load & ingress_sob & (ingress_carrier == sent_carrier[dir]));
      end
    end

    always_ff @(posedge clk) begin
      mask_or_request_carrier <= mask_or_carrier[dir];
      mask_or_request_ts <= mask_or_ts[dir];
      mask_or_request_bits <= mask_or_bits[dir];
      final_request_carrier <= final_carrier[dir];
      final_request_ts <= final_ts[dir];
      sent_request_carrier <= sent_carrier[dir];
      sent_request_ts <= sent_ts[dir];
    end

    logic mask_or_match;
    logic final_match;
    logic sent_match;

    assign mask_or_match = mask_or_request
      & (slot_ts[mask_or_request_carrier] == mask_or_request_ts)
      & (slot_state[mask_or_request_carrier] == SLOT_COMPLETE)
      & ~(load & ingress_sob & (ingress_carrier == mask_or_request_carrier));
    assign final_match = final_request
      & (slot_ts[final_request_carrier] == final_request_ts)
      & ~(load & ingress_sob & (ingress_carrier == final_request_carrier));
    assign sent_match = sent_request
      & (slot_ts[sent_request_carrier] == sent_request_ts)
      & ~(load & ingress_sob & (ingress_carrier == sent_request_carrier));

    logic apply_mask_or;
    logic apply_final;
    logic apply_sent;

    always_ff @(posedge clk) begin
      if (rst) begin
        apply_mask_or <= 1'b0;
        apply_final <= 1'b0;
        apply_sent <= 1'b0;
      end else begin
        apply_mask_or <= mask_or_match;
        apply_final <= final_match;
        apply_sent <= sent_match;
      end
    end

    logic [3:0] apply_mask_or_carrier;
    logic [7:0] apply_mask_or_bits;
    logic [3:0] apply_final_carrier;
    logic [3:0] apply_sent_carrier;

    always_ff @(posedge clk) begin
      apply_mask_or_carrier <= mask_or_request_carrier;
      apply_mask_or_bits <= mask_or_request_bits;
      apply_final_carrier <= final_request_carrier;
      apply_sent_carrier <= sent_request_carrier;
    end

    assign mask_or_apply[dir] = apply_mask_or;
    assign mask_or_apply_carrier[dir] = apply_mask_or_carrier;
    assign mask_or_apply_bits[dir] = apply_mask_or_bits;
    assign final_apply[dir] = apply_final;
    assign final_apply_carrier[dir] = apply_final_carrier;
    assign final_flight[dir] = (final_set[dir] & (final_carrier[dir] == ingress_carrier))
      | (final_request & (final_request_carrier == ingress_carrier))
      | (apply_final & (apply_final_carrier == ingress_carrier));
    assign sent_apply[dir] = apply_sent;
    assign sent_apply_carrier[dir] = apply_sent_carrier;
  end

  // decode set inputs per slot
  logic [15:0][7:0] mask_add;
  logic [15:0]      final_hit;

  always_comb begin
    for (int carrier = 0; carrier < 16; carrier++) begin
      mask_add[carrier] = 8'd0;
      final_hit[carrier] = 1'b0;
      for (int dir = 0; dir < 2; dir++) begin
        if (mask_or_apply[dir] && mask_or_apply_carrier[dir] == 4'(carrier)) begin
          mask_add[carrier] = mask_add[carrier] | mask_or_apply_bits[dir];
        end
        if (final_apply[dir] && final_apply_carrier[dir] == 4'(carrier)) begin
          final_hit[carrier] = 1'b1;
        end
      end
    end
  end

  // Register the completion to keep the bank grant out of the table update. A sob of the
  // same carrier loaded in the cycle of the last write cancels it.
  logic        last_write;
  logic [3:0]  last_carrier;
  logic        complete;
  logic [3:0]  complete_carrier;
  logic [31:0] complete_ts;
  logic [7:0]  own_bit;

  assign last_write = (write_go[0] & candidate_last[0]) | (write_go[1] & candidate_last[1]);
  assign last_carrier = (write_go[1] & candidate_last[1]) ? candidate_carrier[1] : candidate_carrier[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      complete <= 1'b0;
    end else begin
      complete <= last_write & ~(load & ingress_sob & (ingress_carrier == last_carrier));
    end
  end

  always_ff @(posedge clk) begin
    complete_carrier <= last_carrier;
  end

  assign complete_ts = slot_ts[complete_carrier];

  assign own_bit = 8'd1 << node_index;

  // Update the slot table in stream order: completion, set inputs, drop, then a new block.
  // A sob in the same cycle wins over everything that belongs to the old block.

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_state <= '0;
      slot_head_mask <= '0;
      slot_final_sent <= '0;
      slot_sent_e <= '0;
      slot_sent_w <= '0;
    end else begin
      for (int carrier = 0; carrier < 16; carrier++) begin
        if (complete && complete_carrier == 4'(carrier)) begin
          slot_state[carrier] <= SLOT_COMPLETE;
          slot_head_mask[carrier] <= own_bit;
        end
        if (mask_add[carrier] != 8'd0) begin
          slot_head_mask[carrier] <= slot_head_mask[carrier] | mask_add[carrier];
        end
        if (final_hit[carrier]) begin
          slot_final_sent[carrier] <= 1'b1;
        end
        if (sent_apply[0] && sent_apply_carrier[0] == 4'(carrier)) begin
          slot_sent_e[carrier] <= 1'b1;
        end
        if (sent_apply[1] && sent_apply_carrier[1] == 4'(carrier)) begin
          slot_sent_w[carrier] <= 1'b1;
        end
        if (load && ingress_drop && ingress_drop_carrier == 4'(carrier)) begin
          slot_state[carrier] <= SLOT_EMPTY;
        end
        if (load && ingress_sob && ingress_carrier == 4'(carrier)) begin
          slot_state[carrier] <= SLOT_WRITING;
          slot_head_mask[carrier] <= 8'd0;
          slot_final_sent[carrier] <= 1'b0;
          slot_sent_e[carrier] <= 1'b0;
          slot_sent_w[carrier] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_ts <= '0;
      slot_done_time <= '0;
    end else begin
      for (int carrier = 0; carrier < 16; carrier++) begin
        if (complete && complete_carrier == 4'(carrier)) begin
          slot_done_time[carrier] <= now;
        end
        if (load && ingress_sob && ingress_carrier == 4'(carrier)) begin
          slot_ts[carrier] <= ingress_ts;
        end
      end
    end
  end

  // pulse completion and overwrite
  // A final that is being sent, or whose sent bit is on its way to the table, keeps its block
  // from being counted as lost.
  logic overwritten_complete;
  logic final_running;

  assign overwritten_complete = (slot_state[ingress_carrier] == SLOT_COMPLETE)
    | (complete & (complete_carrier == ingress_carrier));
  assign final_running = (e_final_busy[0] & (e_rdr_carrier[0] == ingress_carrier))
    | (e_final_busy[1] & (e_rdr_carrier[1] == ingress_carrier))
    | (w_final_busy[0] & (w_rdr_carrier[0] == ingress_carrier))
    | (w_final_busy[1] & (w_rdr_carrier[1] == ingress_carrier))
    | (|final_flight);

  always_ff @(posedge clk) begin
    if (rst) begin
      done_valid <= 1'b0;
      done_carrier <= 4'd0;
      done_ts <= 32'd0;
      final_lost <= 1'b0;
    end else begin
      done_valid <= complete;
      if (complete) begin
        done_carrier <= complete_carrier;
        done_ts <= complete_ts;
      end
      final_lost <= load & ingress_sob & overwritten_complete & ~slot_final_sent[ingress_carrier]
        & ~final_running;
    end
  end

  // check that no read returns a word of a newer block than its reader's
  // The count of words written since the last sob is kept only for this check.
  logic [15:0][6:0] written;

  always_ff @(posedge clk) begin
    if (rst) begin
      written <= '0;
    end else begin
      for (int carrier = 0; carrier < 16; carrier++) begin
        if (load && ingress_sob && ingress_carrier == 4'(carrier)) begin
          written[carrier] <= 7'd0;
        end else begin
          written[carrier] <= written[carrier]
            + 7'(write_go[0] && candidate_carrier[0] == 4'(carrier))
            + 7'(write_go[1] && candidate_carrier[1] == 4'(carrier));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int reader = 0; reader < 4; reader++) begin
        if (rd_gnt[reader/2] && rdr_active[reader] && rdr_carrier[reader] == rd_carrier[reader/2]
            && rdr_ts[reader] != slot_ts[rd_carrier[reader/2]]) begin
          assert ({1'b0, rd_word[reader/2]} >= written[rd_carrier[reader/2]]);
        end
      end
    end
  end

  // check the ingress credit
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (entry_count_next <= INGRESS_COUNT_BITS'(INGRESS_DEPTH));
    end
  end

endmodule
