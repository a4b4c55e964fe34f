// Pixel gather, word order and fill, output FIFO and stream register.
module pix_out #(
  parameter int LANES = 8
) (
  input  logic                  clk,
  input  logic                  core_rst_n,

  // ISSUE ORDER FROM REF_DIST
  input  logic [1:0]            word_start_count,
  input  logic [5:0]            word_start_index,
  input  logic                  row_end_mark,

  // LANE PIXELS
  input  logic [LANES-1:0]      lane_pix_valid,
  input  logic [LANES*16-1:0]   lane_pix,
  input  logic [LANES*8-1:0]    lane_pix_c,

  // PIXEL STREAM
  output logic                  pix_valid,
  output logic [63:0]           pix_data,
  input  logic                  pix_ready,
  output logic [3:0]            rows_sent,

  output logic                  ev_fill
);

  localparam logic [63:0] FILLER = 64'h8000_8000_8000_8000;

  // Gather entries hold the words between the issue of their first column and
  // the arrival of their last pixel. The depths cover a lane latency of eight
  // cycles after a dropped pair.
  localparam int GATHER = (LANES == 8) ? 8 : 6;

  // The FIFO holds four words in five data registers. A free register loads
  // the arriving word every cycle, so its data enable comes from a register.
  localparam int SLOTS = 5;

  // Each copy of a data select drives two pixels.
  localparam int COPIES = 2;

  // Lane i can only ever carry position k of a word when some column is
  // both i modulo LANES and k modulo 4, so other lanes get no comparator.
  function automatic bit lane_feeds(int lane, int position);
    bit feeds;
    feeds = 1'b0;
    for (int c = 0; c < 192; c++) begin
      if (((c % LANES) == lane) && ((c % 4) == position)) begin
        feeds = 1'b1;
      end
    end
    return feeds;
  endfunction

  function automatic logic [GATHER-1:0] gather_step(logic [GATHER-1:0] pointer);
    return {pointer[GATHER-2:0], pointer[GATHER-1]};
  endfunction

  function automatic logic [SLOTS-1:0] slot_step(logic [SLOTS-1:0] pointer);
    return {pointer[SLOTS-2:0], pointer[SLOTS-1]};
  endfunction

  // GATHER QUEUE
  // An entry is taken for each word when ref_dist issues its first column,
  // so entries stand in row order and a dropped pair never gets one. The
  // pointers are one-hot.
  logic [5:0]  gather_index_q [GATHER];
  logic [3:0]  gather_tag_q   [GATHER];   // row sequence of the word
  logic [GATHER-1:0] entry_valid_q;
  logic [GATHER-1:0] gather_head_q;       // oldest entry
  logic [GATHER-1:0] gather_tail_q;       // next entry to allocate

  logic [GATHER-1:0] word_ready;
  logic [GATHER-1:0] gather_second;
  logic [GATHER-1:0] head_select [COPIES];
  logic [GATHER-1:0] second_select [COPIES];
  logic [63:0]       first_pix;           // word at the gather head
  logic [63:0]       second_pix;          // word behind it
  logic [5:0]        gather_head_index;
  logic [3:0]        gather_head_tag;
  logic [5:0]        gather_second_index;
  logic [3:0]        gather_second_tag;

  logic        pop_first;
  logic        pop_second;
  logic        gather_room_one;
  logic        gather_room_two;
  logic        alloc_first;
  logic        alloc_second;
  logic [GATHER-1:0] popped;
  logic [GATHER-1:0] allocated;

  // ROW SEQUENCE
  logic [3:0]  in_row_q;              // row of words now being issued
  logic [3:0]  out_row_q;             // row now on the stream

  // OUTPUT FIFO
  logic [63:0] fifo_data_q  [SLOTS];
  logic [5:0]  fifo_index_q [SLOTS];
  logic [3:0]  fifo_tag_q   [SLOTS];
  logic [SLOTS-1:0] fifo_used_q;
  logic [SLOTS-1:0] fifo_write_q;     // one-hot write place
  logic [SLOTS-1:0] fifo_read_q;      // one-hot read place
  logic [SLOTS-1:0] used_select  [COPIES];
  logic [SLOTS-1:0] write_select [COPIES];
  logic [SLOTS-1:0] read_select  [COPIES];
  logic [SLOTS-1:0] fifo_used_next;
  logic [SLOTS-1:0] fifo_write_next;
  logic [SLOTS-1:0] fifo_read_next;
  logic        fifo_below_four;
  logic        fifo_below_three;
  logic        fifo_three;
  logic        write_first;
  logic        write_second;
  logic        fifo_room;
  logic        fifo_pop;
  logic [63:0] fifo_head_data;

  // STREAM
  logic        pix_valid_q;
  logic [63:0] pix_data_q;
  logic        last_word_q;           // the stream register holds word 47 of a row
  logic [3:0]  rows_sent_q;           // rows whose last word has been transferred
  logic        row_sent;
  logic        ev_fill_q;
  logic [5:0]  out_index_q;           // next word of the row, 48 when the row is sent
  logic        head_present;
  logic        head_current;
  logic [5:0]  head_index;
  logic [3:0]  head_tag;
  logic        row_closed;
  logic        gather_current;        // oldest gather entry is of the row on the stream
  logic        gather_later;
  logic        slot_open;
  logic        load;
  logic        load_filler;
  logic        advance;

  assign gather_second = gather_step(gather_head_q);

  // PIXEL ARRIVAL
  // Each pixel is kept in its word's entry as it arrives, so the lanes of a
  // word may deliver in different cycles.
  logic [3:0]  have_q   [GATHER];
  logic [63:0] pix_q    [GATHER];
  logic [3:0]  hit      [GATHER];
  logic [63:0] pix_now  [GATHER];
  logic [63:0] word_pix [GATHER];       // word as the FIFO takes it

  for (genvar e = 0; e < GATHER; e++) begin : g_entry
    for (genvar k = 0; k < 4; k++) begin : g_position
      logic [LANES-1:0] match;
      logic [15:0]      value;
      logic             arrive;

      for (genvar i = 0; i < LANES; i++) begin : g_lane
        if (lane_feeds(i, k)) begin : g_feed
          assign match[i] = lane_pix_valid[i]
                          & (lane_pix_c[8*i+2 +: 6] == gather_index_q[e])
                          & (lane_pix_c[8*i +: 2] == 2'(k));
        end else begin : g_none
          assign match[i] = 1'b0;
        end
      end

      always_comb begin
        value = '0;
        for (int i = 0; i < LANES; i++) begin
          value = value | ({16{match[i]}} & lane_pix[16*i +: 16]);
        end
      end

      assign hit[e][k]              = |match;
      assign arrive                 = hit[e][k] & entry_valid_q[e] & ~have_q[e][k];
      assign pix_now[e][16*k +: 16] = arrive ? value : pix_q[e][16*k +: 16];
    end

    // At eight lanes a word leaves from the entry registers, one cycle after
    // its last pixel, so no lane path reaches the FIFO. Below eight lanes the
    // word that a pixel completes is written to the FIFO in the same cycle,
    // to keep the last word of a pair within the latency. The pop takes the
    // entry's valid, so readiness leaves it out.
    if (LANES == 8) begin : g_registered
      assign word_ready[e] = &have_q[e];
      assign word_pix[e]   = pix_q[e];
    end else begin : g_forward
      assign word_ready[e] = &(have_q[e] | hit[e]);
      assign word_pix[e]   = pix_now[e];
    end
  end

  always_comb begin
    first_pix  = '0;
    second_pix = '0;
    for (int k = 0; k < 4; k++) begin
      for (int e = 0; e < GATHER; e++) begin
        first_pix[16*k +: 16]  = first_pix[16*k +: 16] | ({16{head_select[k/2][e]}} & word_pix[e][16*k +: 16]);
        second_pix[16*k +: 16] = second_pix[16*k +: 16] | ({16{second_select[k/2][e]}} & word_pix[e][16*k +: 16]);
      end
    end
  end

  // A free entry is cleared every cycle, so an allocated entry starts empty.
  // A have bit loads only on a hit or while free, so that the lane paths end
  // at its enable, as they do at the pixel registers.
  always_ff @(posedge clk) begin
    for (int e = 0; e < GATHER; e++) begin
      for (int k = 0; k < 4; k++) begin
        if (hit[e][k] || !entry_valid_q[e]) begin
          have_q[e][k] <= entry_valid_q[e];
        end
      end
      pix_q[e] <= pix_now[e];
    end
  end

  // HEAD WORDS TO FIFO
  assign pop_first  = |(gather_head_q & entry_valid_q & word_ready);
  assign pop_second = pop_first & |(gather_second & entry_valid_q & word_ready);
  assign popped     = ({GATHER{pop_first}} & gather_head_q) | ({GATHER{pop_second}} & gather_second);

  always_comb begin
    gather_head_index   = '0;
    gather_head_tag     = '0;
    gather_second_index = '0;
    gather_second_tag   = '0;
    for (int e = 0; e < GATHER; e++) begin
      gather_head_index   = gather_head_index | ({6{gather_head_q[e]}} & gather_index_q[e]);
      gather_head_tag     = gather_head_tag | ({4{gather_head_q[e]}} & gather_tag_q[e]);
      gather_second_index = gather_second_index | ({6{gather_second[e]}} & gather_index_q[e]);
      gather_second_tag   = gather_second_tag | ({4{gather_second[e]}} & gather_tag_q[e]);
    end
  end

  // ALLOCATION
  // Valid entries are contiguous from the head, so the room shows at the tail.
  assign gather_room_one = ~|(entry_valid_q & gather_tail_q);
  assign gather_room_two = gather_room_one & ~|(entry_valid_q & gather_step(gather_tail_q));
  assign alloc_first     = (word_start_count != 2'd0) & gather_room_one;
  assign alloc_second    = (word_start_count == 2'd2) & gather_room_two;
  assign allocated    = ({GATHER{alloc_first}} & gather_tail_q) | ({GATHER{alloc_second}} & gather_step(gather_tail_q));

  // GATHER POINTERS AND ROW CLOSE
  // The row-end marker comes after the first column of every word of its row,
  // so once it is counted each word of the row holds a gather entry or has
  // gone to the FIFO, and the row closes at once. The pointers keep their
  // own registers apart from the select copies, because synthesis would
  // merge them.
  (* keep *) always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      entry_valid_q  <= '0;
      gather_head_q  <= GATHER'(1);
      gather_tail_q  <= GATHER'(1);
      in_row_q       <= '0;
    end else begin
      entry_valid_q <= (entry_valid_q & ~popped) | allocated;
      if (pop_second) begin
        gather_head_q <= gather_step(gather_second);
      end else if (pop_first) begin
        gather_head_q <= gather_second;
      end
      if (alloc_second) begin
        gather_tail_q <= gather_step(gather_step(gather_tail_q));
      end else if (alloc_first) begin
        gather_tail_q <= gather_step(gather_tail_q);
      end
      in_row_q       <= in_row_q + 4'(row_end_mark);
    end
  end

  // A free entry loads the word start every cycle. Allocation only takes
  // entries that are free at the start of the cycle, so the load needs no
  // allocation decision.
  always_ff @(posedge clk) begin
    for (int e = 0; e < GATHER; e++) begin
      if (!entry_valid_q[e]) begin
        gather_index_q[e] <= gather_tail_q[e] ? word_start_index : word_start_index + 6'd1;
        gather_tag_q[e]   <= in_row_q;
      end
    end
  end

  // HEAD POINTER COPIES
  for (genvar k = 0; k < COPIES; k++) begin : g_head_copy
    logic [GATHER-1:0] select_q;

    (* keep *) always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        select_q <= GATHER'(1);
      end else if (pop_second) begin
        select_q <= gather_step(gather_second);
      end else if (pop_first) begin
        select_q <= gather_second;
      end
    end

    assign head_select[k]   = select_q;
    assign second_select[k] = gather_step(select_q);
  end

  // OUTPUT FIFO
  // A word that finds the FIFO full is lost here and sent later as a filler.
  // The head word leaving in the same cycle frees its entry, so a word is only
  // lost to a stall. The pop does not depend on the writes.
  // The write place is always free. The places behind it show the fill.
  assign fifo_below_four  = ~|(fifo_used_q & slot_step(fifo_write_q));
  assign fifo_below_three = fifo_below_four & ~|(fifo_used_q & slot_step(slot_step(fifo_write_q)));
  assign fifo_three       = fifo_below_four & ~fifo_below_three;

  assign fifo_room    = fifo_below_four | fifo_pop;
  assign write_first  = pop_first & fifo_room;
  assign write_second = pop_second & (fifo_below_three | (fifo_three & fifo_pop));

  assign fifo_used_next  = (fifo_used_q & ~({SLOTS{fifo_pop}} & fifo_read_q))
                         | ({SLOTS{write_first}} & fifo_write_q)
                         | ({SLOTS{write_second}} & slot_step(fifo_write_q));
  assign fifo_write_next = write_second ? slot_step(slot_step(fifo_write_q))
                         : write_first  ? slot_step(fifo_write_q)
                         : fifo_write_q;
  assign fifo_read_next  = fifo_pop ? slot_step(fifo_read_q) : fifo_read_q;

  (* keep *) always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      fifo_used_q  <= '0;
      fifo_write_q <= SLOTS'(1);
      fifo_read_q  <= SLOTS'(1);
    end else begin
      fifo_used_q  <= fifo_used_next;
      fifo_write_q <= fifo_write_next;
      fifo_read_q  <= fifo_read_next;
    end
  end

  // FIFO SELECT COPIES
  for (genvar k = 0; k < COPIES; k++) begin : g_fifo_copy
    logic [SLOTS-1:0] used_q;
    logic [SLOTS-1:0] write_q;
    logic [SLOTS-1:0] read_q;

    (* keep *) always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        used_q  <= '0;
        write_q <= SLOTS'(1);
        read_q  <= SLOTS'(1);
      end else begin
        used_q  <= fifo_used_next;
        write_q <= fifo_write_next;
        read_q  <= fifo_read_next;
      end
    end

    assign used_select[k]  = used_q;
    assign write_select[k] = write_q;
    assign read_select[k]  = read_q;
  end

  // FIFO DATA
  // The first word goes to the write place and the second behind it, and
  // every other free register takes the second word as well.
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int k = 0; k < 4; k++) begin
        if (!used_select[k/2][s]) begin
          fifo_data_q[s][16*k +: 16] <= write_select[k/2][s] ? first_pix[16*k +: 16] : second_pix[16*k +: 16];
        end
      end
      if (!fifo_used_q[s]) begin
        fifo_index_q[s] <= fifo_write_q[s] ? gather_head_index : gather_second_index;
        fifo_tag_q[s]   <= fifo_write_q[s] ? gather_head_tag : gather_second_tag;
      end
    end
  end

  always_comb begin
    head_index     = '0;
    head_tag       = '0;
    fifo_head_data = '0;
    for (int s = 0; s < SLOTS; s++) begin
      head_index = head_index | ({6{fifo_read_q[s]}} & fifo_index_q[s]);
      head_tag   = head_tag | ({4{fifo_read_q[s]}} & fifo_tag_q[s]);
      for (int k = 0; k < 4; k++) begin
        fifo_head_data[16*k +: 16] = fifo_head_data[16*k +: 16] | ({16{read_select[k/2][s]}} & fifo_data_q[s][16*k +: 16]);
      end
    end
  end

  // WORD ORDER AND FILL
  // Every index of the row goes out in order. A missing index is sent as a
  // filler as soon as a later word of the row holds the FIFO head or the
  // gather head, or the row is closed, so fillers do not pile up behind a
  // late pixel.
  assign head_present = |(fifo_used_q & fifo_read_q);
  assign head_current = head_present & (head_tag == out_row_q);
  assign row_closed   = in_row_q != out_row_q;
  assign slot_open    = ~pix_valid_q | pix_ready;

  assign gather_current = (|(entry_valid_q & gather_head_q)) & (gather_head_tag == out_row_q);
  assign gather_later   = gather_head_index > out_index_q;

  always_comb begin
    load        = 1'b0;
    load_filler = 1'b0;
    fifo_pop    = 1'b0;
    advance     = 1'b0;
    if (out_index_q == 6'd48) begin
      if (head_current) begin
        fifo_pop = 1'b1;
      end else if (row_closed) begin
        advance = 1'b1;
      end
    end else if (head_current && (head_index < out_index_q)) begin
      fifo_pop = 1'b1;
    end else if (slot_open) begin
      if (head_current && (head_index == out_index_q)) begin
        load     = 1'b1;
        fifo_pop = 1'b1;
      end else if (head_current || (gather_current ? gather_later : row_closed)) begin
        load        = 1'b1;
        load_filler = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      out_index_q <= '0;
      out_row_q   <= '0;
    end else if (advance || (load && (out_index_q == 6'd47) && row_closed)) begin
      out_index_q <= '0;
      out_row_q   <= out_row_q + 4'd1;
    end else if (load) begin
      out_index_q <= out_index_q + 6'd1;
    end
  end

  // STREAM REGISTER
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      pix_valid_q <= 1'b0;
      pix_data_q  <= '0;
      last_word_q <= 1'b0;
      ev_fill_q   <= 1'b0;
    end else begin
      if (load) begin
        pix_valid_q <= 1'b1;
        pix_data_q  <= load_filler ? FILLER : fifo_head_data;
        last_word_q <= out_index_q == 6'd47;
      end else if (pix_ready) begin
        pix_valid_q <= 1'b0;
      end
      ev_fill_q <= load & load_filler;
    end
  end

  // ROWS SENT
  // A row counts at the edge that completes the transfer of its word 47, so
  // the next row command leaves only after the stream has taken the whole row.
  assign row_sent = pix_valid_q & pix_ready & last_word_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      rows_sent_q <= '0;
    end else begin
      rows_sent_q <= rows_sent_q + 4'(row_sent);
    end
  end

  assign rows_sent = rows_sent_q;

  assign pix_valid = pix_valid_q;
  assign pix_data  = pix_data_q;
  assign ev_fill   = ev_fill_q;

endmodule
