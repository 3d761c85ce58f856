module veto_collector #(
  parameter int DEPTH = 16,
  parameter int QUEUE_SIZE = 16
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        rst_early_n,
  input  logic                        test_mode,

  input  logic [3:0][3:0][8:0]        queue_entries,
  input  logic [3:0][10:0]            queue_own,
  input  logic                        tile_load,
  input  logic [3:0]                  ld0_valid,
  input  logic [3:0]                  ld1_valid,
  output logic                        slot_free,

  input  logic                        flag_valid,
  input  logic [3:0][DEPTH-1:0]       flag_bits,

  input  logic [7:0]                  write_next,
  input  logic [7:0]                  load_next,
  output logic [7:0]                  read_valid,
  output logic [7:0][7:0]             read_address,
  input  logic [7:0][47:0]            read_data,
  output logic [7:0]                  credit_return,

  input  logic                        reply_valid,
  input  logic [27:0]                 reply_data,
  output logic                        reply_pop,

  output logic                        out_valid,
  input  logic                        out_ready,
  output logic [47:0]                 out_data
);

  localparam int SLOTS = 3;
  localparam int INDEX_BITS = $clog2(DEPTH);

  // queue places follow the output position, so QUEUE_SIZE must be a power of two
  localparam int QUEUE_BITS = $clog2(QUEUE_SIZE);

  // copy marks of the first DEPTH entries, shifted in from the tile load
  logic                       load_last;
  logic                       capture_first;
  logic                       capture_end;
  logic [1:0]                 capture_window;
  logic [2:0]                 captured;
  logic [3:0][8:0]            capture_entries;
  logic [3:0][4:0]            copies;
  logic [3:0][3:0][DEPTH-1:0] marks;

  assign capture_first = tile_load & ~load_last;
  assign capture_end = load_last & ~tile_load;
  assign capture_entries = queue_entries[capture_window];

  for (genvar w = 0; w < 4; w++) begin : g_marks
    logic                  marks_clk;
    logic [3:0][DEPTH-1:0] window_marks;

    clock_gate u_gate (
      .clk(clk),
      .enable(tile_load & (capture_window == 2'(w))),
      .test_enable(test_mode),
      .gated_clk(marks_clk)
    );

    always_ff @(posedge marks_clk) begin
      for (int s = 0; s < 4; s++) begin
        window_marks[s] <= {read_data[2 * s + 1][1], read_data[2 * s][1], window_marks[s][DEPTH-1:2]};
      end
    end

    assign marks[w] = window_marks;
  end

  logic copies_clk;

  clock_gate u_copies_gate (
    .clk(clk),
    .enable(~rst_n | tile_load),
    .test_enable(test_mode),
    .gated_clk(copies_clk)
  );

  always_ff @(posedge copies_clk) begin
    if (!rst_n) begin
      copies <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        copies[s] <= (capture_first ? 5'd0 : copies[s])
                     + 5'(ld0_valid[s] & read_data[2 * s][1])
                     + 5'(ld1_valid[s] & read_data[2 * s + 1][1]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_last <= 1'b0;
      capture_window <= '0;
      captured <= '0;
    end else begin
      load_last <= tile_load;
      if (capture_end) begin
        capture_window <= capture_window + 2'd1;
        captured <= captured + 3'd1;
      end
    end
  end

  // output position of each sector's first own record
  logic [11:0]           next_start;
  logic [3:0][8:0]       own;
  logic [3:0][11:0]      sector_start;
  logic [3:0][3:0][11:0] starts;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      own[s] = capture_entries[s] - 9'(copies[s]);
    end
    sector_start[0] = next_start;
    sector_start[1] = next_start + 12'(own[0]);
    sector_start[2] = next_start + 12'(own[0] + 10'(own[1]));
    sector_start[3] = sector_start[2] + 12'(own[2]);
  end

  logic start_clk;

  clock_gate u_start_gate (
    .clk(clk),
    .enable(~rst_n | capture_end),
    .test_enable(test_mode),
    .gated_clk(start_clk)
  );

  always_ff @(posedge start_clk) begin
    if (!rst_n) begin
      next_start <= '0;
    end else begin
      next_start <= sector_start[2] + 12'(own[2] + 10'(own[3]));
    end
  end

  for (genvar w = 0; w < 4; w++) begin : g_starts
    logic             starts_clk;
    logic [3:0][11:0] window_starts;

    clock_gate u_gate (
      .clk(clk),
      .enable(capture_end & (capture_window == 2'(w))),
      .test_enable(test_mode),
      .gated_clk(starts_clk)
    );

    always_ff @(posedge starts_clk) begin
      window_starts <= sector_start;
    end

    assign starts[w] = window_starts;
  end

  // list readers, one per sector, each in its own window, a pair of entries at a time
  logic [QUEUE_BITS-1:0]      head;
  logic [11-QUEUE_BITS:0]     head_block;
  logic [11-QUEUE_BITS:0]     head_block_next;
  logic [11-QUEUE_BITS:0]     head_block_after;
  logic                       move;
  logic [7:0]                 busy_next;
  logic [7:0]                 want;
  logic [7:0]                 grant;
  logic [7:0]                 step;
  logic [7:0]                 even;
  logic [7:0]                 near;
  logic [7:0]                 crowded;
  logic [7:0][QUEUE_BITS-1:0] read_slot;
  logic [7:0][3:0]            read_index;

  assign busy_next = write_next | load_next;

  for (genvar s = 0; s < 4; s++) begin : g_sector
    logic [2:0]            window;
    logic [7:0]            pair;
    logic [11:0]           position;
    logic                  present;
    logic                  second;
    logic [1:0]            copy;
    logic [1:0]            done;

    logic [8:0]            view_entries;
    logic [DEPTH-1:0]      view_marks;
    logic [1:0]            following;
    logic [8:0]            following_entries;
    logic                  following_ready;
    logic                  enter;
    logic                  jump;
    logic                  advance_pair;
    logic [7:0]            pair_next;
    logic [8:0]            index_next;
    logic                  low_next;
    logic                  more;
    logic [1:0]            handled;
    logic                  gap;
    logic [QUEUE_BITS-1:0] ahead;
    logic [QUEUE_BITS-1:0] second_ahead;
    logic                  reach;
    logic                  second_reach;
    logic [QUEUE_BITS-1:0] second_slot;

    assign view_entries = queue_entries[window[1:0]][s];
    assign view_marks = marks[window[1:0]][s];
    assign following = window[1:0] + 2'd1;
    assign following_entries = queue_entries[following][s];
    assign following_ready = captured != window + 3'd1;
    assign enter = ~present & following_ready;

    assign pair_next = pair + 8'd1;
    assign index_next = {pair_next, 1'b0};
    assign low_next = index_next < 9'(DEPTH);
    assign more = index_next < view_entries;

    // the next window's first pair is taken in the cycle that ends the last pair, because a list that fills
    // its banks' free cycles cannot make up a cycle lost between windows
    assign jump = following_ready & (~present | ~more);

    // position belongs to the first entry of the pair not yet handled, so it never falls behind the head
    assign gap = ~done[0] & ~copy[0];
    assign ahead = position[QUEUE_BITS-1:0] - head;
    assign reach = (position[11:QUEUE_BITS] == head_block)
                   | ((position[11:QUEUE_BITS] == head_block_next) & (position[QUEUE_BITS-1:0] < head));
    assign second_ahead = ahead + QUEUE_BITS'(gap);
    assign second_reach = reach & (~gap | (ahead != '1));
    assign second_slot = position[QUEUE_BITS-1:0] + QUEUE_BITS'(gap);

    assign want[2 * s] = present & ~done[0] & ~copy[0] & reach & ~busy_next[2 * s];
    assign want[2 * s + 1] = present & second & ~done[1] & ~copy[1] & second_reach & ~busy_next[2 * s + 1];
    assign step[2 * s] = present & ~done[0] & (copy[0] | grant[2 * s]);
    assign step[2 * s + 1] = present & second & ~done[1] & (copy[1] | grant[2 * s + 1]);
    assign handled[0] = done[0] | copy[0] | grant[2 * s];
    assign handled[1] = ~second | done[1] | copy[1] | grant[2 * s + 1];
    assign advance_pair = present & (handled == 2'b11);

    assign even[2 * s] = ~position[0];
    assign even[2 * s + 1] = ~second_slot[0];
    assign near[2 * s] = ~ahead[QUEUE_BITS-1];
    assign near[2 * s + 1] = ~second_ahead[QUEUE_BITS-1];
    assign crowded[2 * s] = view_entries > 9'(3 * DEPTH);
    assign crowded[2 * s + 1] = view_entries > 9'(3 * DEPTH);
    assign read_slot[2 * s] = position[QUEUE_BITS-1:0];
    assign read_slot[2 * s + 1] = second_slot;
    assign read_index[2 * s] = {pair[2:0], 1'b0};
    assign read_index[2 * s + 1] = {pair[2:0], 1'b1};

    // window numbers count captures, and the reader starts one behind the first
    logic reader_clk;

    clock_gate u_gate (
      .clk(clk),
      .enable(~rst_n | advance_pair | enter | present),
      .test_enable(test_mode),
      .gated_clk(reader_clk)
    );

    always_ff @(posedge reader_clk) begin
      if (!rst_n) begin
        window <= 3'd7;
        pair <= '0;
        position <= '0;
        present <= 1'b0;
        second <= 1'b0;
        copy <= '0;
        done <= '0;
      end else if (advance_pair | enter) begin
        done <= '0;
        if (jump) begin
          window <= window + 3'd1;
          pair <= '0;
          present <= following_entries != 9'd0;
          second <= following_entries > 9'd1;
          copy <= marks[following][s][1:0];
          position <= starts[following][s];
        end else begin
          pair <= pair_next;
          present <= more;
          second <= index_next + 9'd1 < view_entries;
          copy[0] <= low_next & view_marks[INDEX_BITS'(index_next)];
          copy[1] <= low_next & view_marks[INDEX_BITS'(index_next + 9'd1)];
          position <= position + 12'(gap) + 12'(second & !copy[1]);
        end
      end else if (present) begin
        done <= done | handled;
        if (handled[0] & ~done[0]) begin
          position <= position + 12'(!copy[0]);
        end
      end
    end
  end

  // read ports, one for even output positions and one for odd, so every queue place has one source
  logic [1:0]                 port_valid;
  logic [1:0][2:0]            port_bank;
  logic [1:0][QUEUE_BITS-2:0] port_slot;
  logic [1:0][3:0]            port_index;
  logic [1:0][7:0]            port_grant;

  function automatic logic [7:0] lowest(input logic [7:0] bits);
    return bits & (~bits + 8'd1);
  endfunction

  function automatic logic [2:0] encode(input logic [7:0] bits);
    logic [2:0] result;
    result = '0;
    for (int i = 0; i < 8; i++) begin
      if (bits[i]) begin
        result = 3'(i);
      end
    end
    return result;
  endfunction

  assign grant = port_grant[0] | port_grant[1];

  // a list of more than 3 * DEPTH entries is written in nearly every input cycle, so its banks are free only between writes
  // and its reads go first, after records needed within QUEUE_SIZE / 2 positions
  for (genvar q = 0; q < 2; q++) begin : g_port
    logic [7:0] asking;
    logic [7:0] urgent;
    logic [7:0] favoured;
    logic [2:0] chosen;

    assign asking = want & ((q == 0) ? even : ~even);
    assign urgent = asking & near;
    assign favoured = asking & crowded;

    always_comb begin
      if (urgent != '0) begin
        port_grant[q] = lowest(urgent);
      end else if (favoured != '0) begin
        port_grant[q] = lowest(favoured);
      end else begin
        port_grant[q] = lowest(asking);
      end
    end

    assign chosen = encode(port_grant[q]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        port_valid[q] <= 1'b0;
      end else begin
        port_valid[q] <= asking != '0;
      end
    end

    logic port_clk;

    clock_gate u_gate (
      .clk(clk),
      .enable(asking != '0),
      .test_enable(test_mode),
      .gated_clk(port_clk)
    );

    always_ff @(posedge port_clk) begin
      port_bank[q] <= chosen;
      port_slot[q] <= read_slot[chosen][QUEUE_BITS-1:1];
      port_index[q] <= read_index[chosen];
    end
  end

  // read requests leave from registers, a cycle after the decision
  logic [7:0][7:0] read_pointer;

  logic request_clk;

  clock_gate u_request_gate (
    .clk(clk),
    .enable(~rst_n | (grant != '0) | (step != '0) | (read_valid != '0) | (credit_return != '0)),
    .test_enable(test_mode),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (!rst_n) begin
      read_valid <= '0;
      credit_return <= '0;
    end else begin
      read_valid <= grant;
      credit_return <= step;
    end
  end

  logic pointer_clk;

  clock_gate u_pointer_gate (
    .clk(clk),
    .enable(~rst_n | (credit_return != '0)),
    .test_enable(test_mode),
    .gated_clk(pointer_clk)
  );

  always_ff @(posedge pointer_clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        read_pointer[i] <= read_pointer[i] + 8'(credit_return[i]);
      end
    end
  end

  assign read_address = read_pointer;

  // reads in flight, three cycles from request to the bank output registers
  logic [2:0][1:0]                 flight_valid;
  logic [2:0][1:0][2:0]            flight_bank;
  logic [2:0][1:0][QUEUE_BITS-2:0] flight_slot;
  logic [2:0][1:0][3:0]            flight_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_valid <= '0;
    end else begin
      flight_valid <= {flight_valid[1:0], port_valid};
    end
  end

  // each stage of the reads in flight loads only behind a read
  logic [2:0][1:0] flight_load;
  logic [2:0]      flight_clk;

  assign flight_load = {flight_valid[1:0], port_valid};

  for (genvar k = 0; k < 3; k++) begin : g_flight
    clock_gate u_gate (
      .clk(clk),
      .enable(flight_load[k] != '0),
      .test_enable(test_mode),
      .gated_clk(flight_clk[k])
    );
  end

  always_ff @(posedge flight_clk[0]) begin
    flight_bank[0] <= port_bank;
    flight_slot[0] <= port_slot;
    flight_index[0] <= port_index;
  end

  for (genvar k = 1; k < 3; k++) begin : g_flight_stage
    always_ff @(posedge flight_clk[k]) begin
      flight_bank[k] <= flight_bank[k - 1];
      flight_slot[k] <= flight_slot[k - 1];
      flight_index[k] <= flight_index[k - 1];
    end
  end

  // record queue, own records placed by output position
  logic [1:0][47:0]            arrived_word;
  logic [1:0][50:0]            arrived;
  logic [QUEUE_SIZE-1:0][50:0] queue;
  logic [QUEUE_SIZE-1:0]       queue_valid;

  for (genvar q = 0; q < 2; q++) begin : g_arrival
    assign arrived_word[q] = read_data[flight_bank[2][q]];
    assign arrived[q] = {flight_bank[2][q][2:1], flight_index[2][q], arrived_word[q][46:40], arrived_word[q][39:2]};
  end

  // checks start once a reset has been seen, so that a random power-up state is not judged
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checking <= 1'b1;
    end
  end

  for (genvar e = 0; e < QUEUE_SIZE; e++) begin : g_queue
    logic        entry_clk;
    logic        arrival;
    logic [50:0] entry;

    assign arrival = flight_valid[2][e % 2] & (flight_slot[2][e % 2] == (QUEUE_BITS - 1)'(e / 2));

    clock_gate u_gate (
      .clk(clk),
      .enable(arrival),
      .test_enable(test_mode),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= arrived[e % 2];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queue_valid[e] <= 1'b0;
      end else if (arrival) begin
        queue_valid[e] <= 1'b1;
      end else if (move & (head == QUEUE_BITS'(e))) begin
        queue_valid[e] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (rst_n && checking) begin
        assert (!(arrival && queue_valid[e]));
      end
    end

    assign queue[e] = entry;
  end

  always_ff @(posedge clk) begin
    if (rst_n && checking) begin
      assert (!(flight_valid[2][0] && arrived_word[0][1]));
      assert (!(flight_valid[2][1] && arrived_word[1][1]));
    end
  end

  // head register, so that the flag join starts from a flop
  logic        staged_valid;
  logic [1:0]  staged_sector;
  logic [3:0]  staged_index;
  logic        staged_overflow;
  logic        staged_copy;
  logic [1:0]  staged_copy_sector;
  logic [3:0]  staged_copy_index;
  logic [37:0] staged_record;
  logic        send_record;

  logic [1:0]  head_sector;
  logic [3:0]  head_index;
  logic        head_overflow;
  logic        head_copy;
  logic        head_copy_up;
  logic [3:0]  head_copy_index;
  logic [37:0] head_record;

  assign {head_sector, head_index, head_overflow, head_copy, head_copy_up, head_copy_index, head_record} = queue[head];
  assign move = queue_valid[head] & (~staged_valid | send_record);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      staged_valid <= 1'b0;
    end else begin
      if (move) begin
        head <= head + 1'b1;
      end
      staged_valid <= move | (staged_valid & ~send_record);
    end
  end

  // out_ready arrives late in the cycle, so the block counts ahead are kept in registers (blocks are QUEUE_SIZE moves long)
  logic block_clk;

  clock_gate u_block_gate (
    .clk(clk),
    .enable(~rst_n | (move & (head == '1))),
    .test_enable(test_mode),
    .gated_clk(block_clk)
  );

  always_ff @(posedge block_clk) begin
    if (!rst_n) begin
      head_block <= '0;
      head_block_next <= 1;
      head_block_after <= 2;
    end else begin
      head_block <= head_block_next;
      head_block_next <= head_block_after;
      head_block_after <= head_block_after + 1'b1;
    end
  end

  logic staged_clk;

  clock_gate u_staged_gate (
    .clk(clk),
    .enable(move),
    .test_enable(test_mode),
    .gated_clk(staged_clk)
  );

  always_ff @(posedge staged_clk) begin
    staged_sector <= head_sector;
    staged_index <= head_index;
    staged_overflow <= head_overflow;
    staged_copy <= head_copy;
    staged_copy_sector <= head_copy_up ? head_sector + 2'd1 : head_sector - 2'd1;
    staged_copy_index <= head_copy_index;
    staged_record <= head_record;
  end

  // flag slots, filled in window order
  logic [SLOTS-1:0][3:0][DEPTH-1:0] slot_flags;
  logic [SLOTS-1:0]                 slot_valid;
  logic [1:0]                       flag_slot;
  logic [1:0]                       out_slot;
  logic [1:0]                       out_window;
  logic [10:0]                      own_sent;

  logic [4*DEPTH-1:0] out_flags;
  logic               own_flag;
  logic               copy_flag;
  logic               veto;
  logic               record_ready;
  logic               last_record;
  logic               advance;
  logic               send_reply;
  logic               output_valid;

  assign out_flags = slot_flags[out_slot];
  assign own_flag = out_flags[{staged_sector, staged_index}];
  assign copy_flag = out_flags[{staged_copy_sector, staged_copy_index}];
  assign veto = staged_record[0] & ~staged_overflow & (own_flag | (staged_copy & copy_flag));

  assign record_ready = staged_valid & slot_valid[out_slot];
  assign last_record = own_sent + 11'd1 == queue_own[out_window];
  assign advance = ~output_valid | out_ready;
  assign send_record = advance & record_ready;
  assign send_reply = advance & ~record_ready & reply_valid;
  assign reply_pop = send_reply;

  for (genvar k = 0; k < SLOTS; k++) begin : g_slot
    logic                  slot_clk;
    logic [3:0][DEPTH-1:0] flags;

    clock_gate u_gate (
      .clk(clk),
      .enable(flag_valid & (flag_slot == 2'(k))),
      .test_enable(test_mode),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      flags <= flag_bits;
    end

    assign slot_flags[k] = flags;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      flag_slot <= '0;
      out_slot <= '0;
      out_window <= '0;
      slot_free <= 1'b0;
    end else begin
      if (flag_valid) begin
        slot_valid[flag_slot] <= 1'b1;
        flag_slot <= (flag_slot == 2'(SLOTS - 1)) ? 2'd0 : flag_slot + 2'd1;
      end
      if (send_record & last_record) begin
        slot_valid[out_slot] <= 1'b0;
        out_slot <= (out_slot == 2'(SLOTS - 1)) ? 2'd0 : out_slot + 2'd1;
        out_window <= out_window + 2'd1;
      end
      slot_free <= send_record & last_record;
    end
  end

  logic sent_clk;

  clock_gate u_sent_gate (
    .clk(clk),
    .enable(~rst_n | send_record),
    .test_enable(test_mode),
    .gated_clk(sent_clk)
  );

  always_ff @(posedge sent_clk) begin
    if (!rst_n | last_record) begin
      own_sent <= '0;
    end else begin
      own_sent <= own_sent + 11'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checking) begin
      assert (!(flag_valid && slot_valid[flag_slot]));
    end
  end

  // Output register, veto records ahead of read replies. The port's out_valid falls as soon as rst_n
  // does, between edges, so the handshake inside runs on its edge-timed copy.
  always_ff @(posedge clk or negedge rst_early_n) begin
    if (!rst_early_n) begin
      out_valid <= 1'b0;
    end else if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= record_ready | reply_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
    end else if (advance) begin
      output_valid <= record_ready | reply_valid;
    end
  end

  logic data_clk;

  clock_gate u_data_gate (
    .clk(clk),
    .enable(~rst_n | send_record | send_reply),
    .test_enable(test_mode),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (!rst_n) begin
      out_data <= '0;
    end else if (send_record) begin
      out_data <= {1'b0, last_record, veto, staged_overflow, staged_sector, 4'd0, staged_record};
    end else begin
      out_data <= {2'b10, 10'd0, reply_data[27:16], 8'd0, reply_data[15:0]};
    end
  end

endmodule
