module cluster_feeder #(
  parameter int DEPTH = 16
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            rst_early_n,
  input  logic            test_mode,

  input  logic            in_valid,
  output logic            in_ready,
  input  logic [39:0]     in_data,
  output logic            accept,

  input  logic [3:0]      table_enable,
  input  logic            table_write,
  input  logic [7:0]      table_address,
  input  logic [31:0]     table_data,
  input  logic [31:0]     table_mask,
  output logic [15:0]     gain0_data,
  output logic [15:0]     gain1_data,
  output logic [31:0]     theta_data,
  output logic [31:0]     phi_data,

  output logic            word_valid,
  output logic [39:0]     word,

  input  logic [3:0][5:0] strip_width,
  input  logic [15:0]     mass_lo,
  input  logic [15:0]     mass_hi,

  output logic            count_cluster,
  output logic            count_window,
  output logic            count_overflow,
  output logic            count_dropped,

  input  logic            reply_pop,
  input  logic [7:0]      credit_return,
  input  logic            input_hold,

  output logic            close_valid,
  output logic [3:0][8:0] close_entries,
  output logic [10:0]     close_own,
  output logic [15:0]     close_lo,
  output logic [15:0]     close_hi,

  output logic            record_valid,
  output logic [39:0]     record,
  output logic [1:0]      own_sector,
  output logic            own_bank,
  output logic [7:0]      own_address,
  output logic [6:0]      own_marks,
  output logic            copy_valid,
  output logic [1:0]      copy_sector,
  output logic            copy_bank,
  output logic [7:0]      copy_address
);

  localparam int LIST_LIMIT = 256;

  // The port's in_ready falls as soon as rst_n does, between edges. A word is taken by its edge-timed
  // copy instead, so that every register and clock gate behind the port sees one settled decision.
  logic accept_enable;

  assign accept = in_valid & accept_enable;

  // table requests, clusters and configuration words share the port by slot
  logic       port_cluster;
  logic [3:0] sram_enable;
  logic       sram_write;
  logic [7:0] gain_address;
  logic [7:0] theta_address;
  logic [7:0] phi_address;

  assign port_cluster = accept & ~in_data[39];

  always_comb begin
    if (port_cluster) begin
      sram_enable[0] = ~in_data[36];
      sram_enable[1] = in_data[36];
      sram_enable[2] = 1'b1;
      sram_enable[3] = 1'b1;
      sram_write = 1'b0;
      gain_address = in_data[35:28];
      theta_address = in_data[15:8];
      phi_address = in_data[7:0];
    end else begin
      sram_enable = table_enable;
      sram_write = table_write;
      gain_address = table_address;
      theta_address = table_address;
      phi_address = table_address;
    end
  end

  sram_256x16 u_gain0 (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .enable(sram_enable[0]),
    .write(sram_write),
    .address(gain_address),
    .write_data(table_data[15:0]),
    .read_data(gain0_data)
  );

  sram_256x16 u_gain1 (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .enable(sram_enable[1]),
    .write(sram_write),
    .address(gain_address),
    .write_data(table_data[15:0]),
    .read_data(gain1_data)
  );

  sram_256x32 u_theta (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .enable(sram_enable[2]),
    .write(sram_write),
    .address(theta_address),
    .write_data(table_data),
    .write_mask(table_mask),
    .read_data(theta_data)
  );

  sram_256x32 u_phi (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .enable(sram_enable[3]),
    .write(sram_write),
    .address(phi_address),
    .write_data(table_data),
    .write_mask(table_mask),
    .read_data(phi_data)
  );

  // input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= accept;
    end
  end

  logic word_clk;

  clock_gate u_word_gate (
    .clk(clk),
    .enable(accept),
    .test_enable(test_mode),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= in_data;
  end

  // list placement, decided for each word in input order
  logic [3:0][8:0]      entries;
  logic [10:0]          own_records;
  logic [7:0][7:0]      write_pointer;

  logic       is_cluster;
  logic [1:0] sector;
  logic [5:0] bin;
  logic [3:0] in_upper_strip;
  logic [3:0] in_lower_strip;
  logic [3:0] below_depth;
  logic       goes_up;
  logic       goes_down;
  logic [1:0] target;
  logic [8:0] own_index;
  logic [8:0] copy_index;
  logic       copy_kept;
  logic       own_overflow;
  logic       closes;

  assign is_cluster = word_valid & ~word[39];
  assign sector = word[7:6];
  assign bin = word[5:0];

  // strip tests and list state for every sector at once, selected afterwards to keep the path short
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      in_upper_strip[k] = ({1'b0, bin} + {1'b0, strip_width[k]}) >= 7'd64;
      in_lower_strip[k] = bin < strip_width[(k + 3) % 4];
      below_depth[k] = entries[k] < 9'(DEPTH);
    end
  end

  assign goes_up = in_upper_strip[sector];
  assign goes_down = in_lower_strip[sector];
  assign target = goes_up ? sector + 2'd1 : sector - 2'd1;
  assign own_index = entries[sector];
  assign copy_index = entries[target];
  assign copy_kept = (goes_up | goes_down) & below_depth[target];
  assign own_overflow = ~below_depth[sector];
  assign closes = is_cluster & (word[38] | (own_index == 9'(LIST_LIMIT - 1)));

  logic [3:0][8:0] entries_next;
  logic [3:0]      grows;
  logic [7:0]      take;

  for (genvar k = 0; k < 4; k++) begin : g_grow
    assign grows[k] = is_cluster & ((sector == 2'(k)) | (copy_kept & (target == 2'(k))));
    assign entries_next[k] = grows[k] ? entries[k] + 9'd1 : entries[k];
    assign take[2 * k] = grows[k] & ~entries[k][0];
    assign take[2 * k + 1] = grows[k] & entries[k][0];
  end

  // list state changes only with a cluster or a reset
  logic list_clk;

  clock_gate u_list_gate (
    .clk(clk),
    .enable(~rst_n | is_cluster),
    .test_enable(test_mode),
    .gated_clk(list_clk)
  );

  always_ff @(posedge list_clk) begin
    if (!rst_n) begin
      entries <= '0;
      own_records <= '0;
    end else if (closes) begin
      entries <= '0;
      own_records <= '0;
    end else begin
      entries <= entries_next;
      own_records <= own_records + 11'd1;
    end
  end

  always_ff @(posedge list_clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        write_pointer[i] <= write_pointer[i] + 8'(take[i]);
      end
    end
  end

  assign close_valid = closes;
  assign close_entries = entries_next;
  assign close_own = own_records + 11'd1;
  assign close_lo = mass_lo;
  assign close_hi = mass_hi;

  assign count_cluster = is_cluster;
  assign count_window = closes;
  assign count_overflow = is_cluster & own_overflow;
  assign count_dropped = is_cluster & (goes_up | goes_down) & ~copy_kept;

  // list credits, one per bank entry
  logic [7:0]      taken;
  logic [7:0][8:0] free_entries;

  logic taken_clk;
  logic credit_clk;

  clock_gate u_taken_gate (
    .clk(clk),
    .enable(~rst_n | is_cluster | (taken != '0)),
    .test_enable(test_mode),
    .gated_clk(taken_clk)
  );

  clock_gate u_credit_gate (
    .clk(clk),
    .enable(~rst_n | (taken != '0) | (credit_return != '0)),
    .test_enable(test_mode),
    .gated_clk(credit_clk)
  );

  always_ff @(posedge taken_clk) begin
    if (!rst_n) begin
      taken <= '0;
    end else begin
      taken <= take;
    end
  end

  always_ff @(posedge credit_clk) begin
    if (!rst_n) begin
      free_entries <= {8{9'd256}};
    end else begin
      for (int i = 0; i < 8; i++) begin
        free_entries[i] <= free_entries[i] - 9'(taken[i]) + 9'(credit_return[i]);
      end
    end
  end

  // the words decided in this cycle and accepted now are not yet counted, so each is assumed to take an entry of every bank
  logic [7:0] room_now;
  logic [7:0] room_after;
  logic [2:0] reply_places;
  logic [2:0] reply_places_next;
  logic       reply_room;
  logic       sector_full_next;
  logic       close_ahead;
  logic       ready_next;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      room_now[i] = free_entries[i] >= 9'd1 + 9'(taken[i]) + 9'(is_cluster);
      room_after[i] = free_entries[i] >= 9'd2 + 9'(taken[i]) + 9'(is_cluster);
    end
  end

  assign reply_places_next = reply_places + 3'(accept & (in_data[39:38] == 2'b11)) - 3'(reply_pop);
  assign reply_room = reply_places_next < 3'd4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reply_places <= '0;
    end else begin
      reply_places <= reply_places_next;
    end
  end

  // a cluster that fills its own list to the limit closes the window, and in_ready must fall right after it
  logic [3:0] at_limit_next;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      if (is_cluster & (sector == 2'(s))) begin
        at_limit_next[s] = entries[s] == 9'(LIST_LIMIT - 2);
      end else begin
        at_limit_next[s] = entries[s] == 9'(LIST_LIMIT - 1);
      end
    end
  end

  assign sector_full_next = at_limit_next[in_data[7:6]];
  assign close_ahead = port_cluster & (in_data[38] | sector_full_next);
  assign ready_next = ~close_ahead & ~input_hold & reply_room & (port_cluster ? &room_after : &room_now);

  always_ff @(posedge clk or negedge rst_early_n) begin
    if (!rst_early_n) begin
      in_ready <= 1'b0;
    end else if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= ready_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_enable <= 1'b0;
    end else begin
      accept_enable <= ready_next;
    end
  end

  // placement carried beside the arithmetic, each stage loaded only with a cluster
  typedef struct packed {
    logic       photon;
    logic [1:0] sector;
    logic       bank;
    logic [7:0] address;
    logic [6:0] marks;
    logic       copy;
    logic [1:0] target;
    logic       target_bank;
    logic [7:0] target_address;
  } placement_t;

  logic [3:0] stage_valid;
  logic [3:0] stage_load;
  logic [3:0] stage_clk;
  placement_t placement;
  placement_t stage0;
  placement_t stage1;
  placement_t stage2;
  placement_t stage3;
  logic [11:0] raw0;
  logic [11:0] raw1;
  logic        gain_bank0;
  logic        gain_bank1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[2:0], is_cluster};
    end
  end

  assign stage_load = {stage_valid[2:0], is_cluster};

  for (genvar k = 0; k < 4; k++) begin : g_stage
    clock_gate u_gate (
      .clk(clk),
      .enable(stage_load[k]),
      .test_enable(test_mode),
      .gated_clk(stage_clk[k])
    );
  end

  assign placement = '{
    photon: word[37],
    sector: sector,
    bank: own_index[0],
    address: write_pointer[{sector, own_index[0]}],
    marks: {own_overflow, copy_kept, goes_up, copy_index[3:0]},
    copy: copy_kept,
    target: target,
    target_bank: copy_index[0],
    target_address: write_pointer[{target, copy_index[0]}]
  };

  always_ff @(posedge stage_clk[0]) begin
    stage0 <= placement;
    raw0 <= word[27:16];
    gain_bank0 <= word[36];
  end

  always_ff @(posedge stage_clk[1]) begin
    stage1 <= stage0;
    raw1 <= raw0;
    gain_bank1 <= gain_bank0;
  end

  always_ff @(posedge stage_clk[2]) begin
    stage2 <= stage1;
  end

  always_ff @(posedge stage_clk[3]) begin
    stage3 <= stage2;
  end

  // products, split on the second operand's bytes
  logic [15:0]        gain;
  logic [19:0]        energy_upper;
  logic [19:0]        energy_lower;
  logic signed [23:0] x_upper;
  logic signed [23:0] x_lower;
  logic signed [23:0] y_upper;
  logic signed [23:0] y_lower;
  logic [9:0]         z_part;

  assign gain = gain_bank1 ? gain1_data : gain0_data;

  // the table outputs belong to the cluster in stage 1
  logic product_clk;

  clock_gate u_product_gate (
    .clk(clk),
    .enable(stage_valid[1]),
    .test_enable(test_mode),
    .gated_clk(product_clk)
  );

  always_ff @(posedge product_clk) begin
    energy_upper <= raw1 * gain[15:8];
    energy_lower <= raw1 * gain[7:0];
    x_upper <= $signed(theta_data[31:16]) * $signed(phi_data[15:8]);
    x_lower <= $signed(theta_data[31:16]) * $signed({1'b0, phi_data[7:0]});
    y_upper <= $signed(theta_data[31:16]) * $signed(phi_data[31:24]);
    y_lower <= $signed(theta_data[31:16]) * $signed({1'b0, phi_data[23:16]});
    z_part <= theta_data[15:6];
  end

  // shifted sums
  logic [27:0]        energy_total;
  logic signed [31:0] x_total;
  logic signed [31:0] y_total;
  logic [10:0]        energy_sum;
  logic [11:0]        x_sum;
  logic [11:0]        y_sum;
  logic [9:0]         z_sum;

  assign energy_total = {energy_upper, 8'd0} + 28'(energy_lower);
  assign x_total = $signed({x_upper, 8'd0}) + 32'(x_lower);
  assign y_total = $signed({y_upper, 8'd0}) + 32'(y_lower);

  logic sum_clk;

  clock_gate u_sum_gate (
    .clk(clk),
    .enable(stage_valid[2]),
    .test_enable(test_mode),
    .gated_clk(sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    energy_sum <= energy_total[27:17];
    x_sum <= x_total[31:20];
    y_sum <= y_total[31:20];
    z_sum <= z_part;
  end

  // saturation and record assembly
  logic [9:0] energy;
  logic [8:0] dir_x;
  logic [8:0] dir_y;
  logic [8:0] dir_z;

  assign energy = energy_sum[10] ? 10'd1023 : energy_sum[9:0];

  always_comb begin
    if (x_sum[11:8] == 4'b0000 || x_sum[11:8] == 4'b1111) begin
      dir_x = x_sum[8:0];
    end else begin
      dir_x = x_sum[11] ? 9'h100 : 9'h0FF;
    end
    if (y_sum[11:8] == 4'b0000 || y_sum[11:8] == 4'b1111) begin
      dir_y = y_sum[8:0];
    end else begin
      dir_y = y_sum[11] ? 9'h100 : 9'h0FF;
    end
    if (z_sum[9] == z_sum[8]) begin
      dir_z = z_sum[8:0];
    end else begin
      dir_z = z_sum[9] ? 9'h100 : 9'h0FF;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
      copy_valid <= 1'b0;
    end else begin
      record_valid <= stage_valid[3];
      copy_valid <= stage_valid[3] & stage3.copy;
    end
  end

  logic record_clk;

  clock_gate u_record_gate (
    .clk(clk),
    .enable(stage_valid[3]),
    .test_enable(test_mode),
    .gated_clk(record_clk)
  );

  always_ff @(posedge record_clk) begin
    record <= {energy, dir_x, dir_y, dir_z, stage3.photon, 1'b0, 1'b1};
    own_sector <= stage3.sector;
    own_bank <= stage3.bank;
    own_address <= stage3.address;
    own_marks <= stage3.marks;
    copy_sector <= stage3.target;
    copy_bank <= stage3.target_bank;
    copy_address <= stage3.target_address;
  end

endmodule
