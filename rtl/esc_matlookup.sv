module esc_matlookup (
  input  logic              clk,
  input  logic              material_clk,
  input  logic              rst_n,

  // accepted headers
  input  logic              header_valid,
  output logic              header_room,

  // indices from the row slices
  input  logic [7:0]        index_valid,
  input  logic [7:0][7:0]   index_value,
  input  logic [7:0][1:0]   index_pass,
  input  logic [7:0]        index_velocity,
  input  logic [7:0]        index_last,
  input  logic [7:0][3:0]   index_height,
  output logic [7:0]        index_pop,

  // material words, rows 0 to 3 (south) and 4 to 7 (north)
  output logic              south_valid,
  output logic [2:0]        south_row,
  output logic              south_velocity,
  output logic [703:0]      south_data,
  output logic              north_valid,
  output logic [2:0]        north_row,
  output logic              north_velocity,
  output logic [703:0]      north_data,
  input  logic [7:0]        material_final,
  input  logic [7:0]        buoyancy_room,
  input  logic [7:0]        link_room,

  // staging row and commit
  input  logic              stage_write,
  input  logic [4:0]        stage_index,
  input  logic [31:0]       stage_wdata,
  output logic [31:0]       stage_rdata,
  input  logic              commit_valid,
  input  logic [5:0]        commit_row,
  output logic              commit_done,
  output logic              table_in_use,

  output logic              index_error,
  output logic              material_enable
);

  // pass accounting
  logic [1:0]         header_count;
  logic [1:0]         finished;
  logic [1:0]         in_use;
  logic [1:0]         in_use_next;
  logic               barrier_valid;
  logic [1:0]         barrier_pass;
  logic               barred;
  logic [3:0]         last_reads;

  // commit
  logic               commit_seen;
  logic               commit_busy;
  logic               commit_allowed;
  logic               commit_armed;
  logic               commit_go;

  // staging
  logic [21:0][31:0]  staging;
  logic               stage_seen;
  logic               stage_apply;
  logic [4:0]         stage_word;
  logic [31:0]        stage_data;
  logic [21:0]        word_enable;
  logic [21:0]        word_select;
  logic [2:0][31:0]   group_value;
  logic [2:0][31:0]   group_rdata;
  logic [1:0]         linger;
  logic               activity;

  // index slots
  logic [7:0][1:0]    slot_count;
  logic [7:0][1:0]    slot_count_next;
  logic [7:0][1:0][15:0] slot_entry;
  logic [7:0][15:0]   input_entry;
  logic [7:0]         slot_push;
  logic [7:0]         slot_pop;
  logic [7:0]         slot_valid;
  logic [7:0][7:0]    slot_value;
  logic [7:0][1:0]    slot_pass;
  logic [7:0]         slot_velocity;
  logic [7:0]         slot_last;
  logic [7:0][3:0]    slot_height;
  logic [7:0]         slot_ready;

  // read schedule
  logic [1:0]         pointer_south;
  logic [1:0]         pointer_north;
  logic [2:0]         row_south;
  logic [2:0]         row_north;
  logic               turn;
  logic [1:0][3:0]    half_final;
  logic [1:0][3:0]    half_buoyancy;
  logic [1:0][3:0]    half_link;
  logic [1:0]         relay_valid;
  logic [1:0][1:0]    relay_slot;
  logic [1:0]         relay_velocity;
  logic [1:0]         reserve_valid;
  logic [1:0][1:0]    reserve_slot;
  logic [1:0]         reserve_velocity;
  logic [1:0][703:0]  reserve_data;
  logic [1:0]         relay_room;
  logic [1:0]         release_now;
  logic [1:0]         advance;
  logic [1:0]         capture;
  logic [1:0]         candidate;
  logic [1:0]         issue;
  logic               issue_any;
  logic               issue_half;
  logic [2:0]         issue_row;
  logic [7:0]         issue_index;
  logic               issue_zero;
  logic               issue_velocity;
  logic [1:0][1:0]    next_pointer;
  logic [1:0][7:0]    head_index;
  logic [7:0]         row_final;
  logic               row_end;
  logic               last_read;
  logic               sent_valid;
  logic               sent_half;
  logic [1:0]         sent_slot;
  logic               sent_zero;
  logic               sent_velocity;
  logic               out_valid;
  logic               out_half;
  logic [1:0]         out_slot;
  logic [2:0]         out_zero;
  logic               out_velocity;
  logic [703:0]       out_data;

  // macro ports, shared by the three macros
  logic               mat_enable;
  logic               mat_write;
  logic [5:0]         mat_address;
  logic [2:0][255:0]  mat_rdata;

  // passes between header and last material read
  assign in_use = header_count - finished;

  always_comb begin
    in_use_next = in_use;
    if (header_valid && !last_read) begin
      in_use_next = in_use + 2'd1;
    end
    else if (!header_valid && last_read) begin
      in_use_next = in_use - 2'd1;
    end
  end

  assign barred = barrier_valid && barrier_pass == finished;
  assign commit_allowed = in_use == 2'd0 || barred;

  // The commit is armed a cycle after it is allowed, and an armed commit holds further
  // issues, so it goes as soon as the reads in flight have left the macros and the
  // staging row has taken every write.
  assign commit_go = commit_armed && !sent_valid && !out_valid && !stage_seen && !stage_apply && material_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_count <= '0;
      finished <= '0;
      last_reads <= '0;
      barrier_valid <= 1'b0;
      barrier_pass <= '0;
      commit_seen <= 1'b0;
      commit_busy <= 1'b0;
      commit_armed <= 1'b0;
      commit_done <= 1'b0;
      table_in_use <= 1'b0;
      header_room <= 1'b0;
      stage_seen <= 1'b0;
      stage_apply <= 1'b0;
      index_error <= 1'b0;
    end
    else begin
      commit_seen <= commit_valid;
      stage_seen <= stage_write;
      stage_apply <= stage_seen;
      commit_done <= commit_go;
      commit_armed <= commit_seen && !commit_busy && commit_allowed && !commit_go;
      table_in_use <= in_use_next != 2'd0;
      header_room <= in_use_next < 2'd2;
      index_error <= issue_any && issue_zero;

      if (header_valid) begin
        header_count <= header_count + 2'd1;
      end
      if (last_read) begin
        last_reads <= '0;
        finished <= finished + 2'd1;
      end
      else if (row_end) begin
        last_reads <= last_reads + 4'd1;
      end

      // a header that arrives while a commit waits holds its pass's reads
      if (commit_go) begin
        commit_busy <= 1'b1;
        barrier_valid <= 1'b0;
      end
      else begin
        if (!commit_seen) begin
          commit_busy <= 1'b0;
        end
        if (header_valid && commit_seen && !commit_busy && !barrier_valid) begin
          barrier_valid <= 1'b1;
          barrier_pass <= header_count;
        end
      end
    end
  end

  // clock gate enable
  assign activity = in_use_next != 2'd0 || header_valid || relay_valid != '0 || reserve_valid != '0 || sent_valid || out_valid
                 || index_valid != '0 || slot_valid != '0 || commit_valid || commit_seen || commit_busy
                 || stage_write || stage_seen || stage_apply;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      linger <= '0;
      material_enable <= 1'b0;
    end
    else begin
      if (activity) begin
        linger <= 2'd3;
      end
      else if (linger != 2'd0) begin
        linger <= linger - 2'd1;
      end
      material_enable <= activity || linger != 2'd0;
    end
  end

  // Index and data are copied beside the staging row, and each word has its own
  // registered enable, to keep the wire from the register strip and the word decode
  // in separate cycles.
  always_ff @(posedge clk) begin
    stage_word <= stage_index;
    if (stage_write) begin
      stage_data <= stage_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_enable <= '0;
    end
    else begin
      for (int w = 0; w < 22; w++) begin
        word_enable[w] <= stage_seen && stage_word == 5'(w);
      end
    end
  end

  // staging row, the macros' write data
  always_ff @(posedge material_clk) begin
    for (int w = 0; w < 22; w++) begin
      if (!rst_n) begin
        staging[w] <= '0;
      end
      else if (word_enable[w]) begin
        staging[w] <= stage_data;
      end
    end
  end

  // staging read, one group per macro
  always_comb begin
    group_value = '0;
    for (int w = 0; w < 22; w++) begin
      if (word_select[w]) begin
        group_value[w / 8] = group_value[w / 8] | staging[w];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int w = 0; w < 22; w++) begin
      word_select[w] <= stage_word == 5'(w);
    end
    group_rdata <= group_value;
    stage_rdata <= group_rdata[0] | group_rdata[1] | group_rdata[2];
  end

  // index queues, two per row because a row's next bank read may come before its lookup
  always_comb begin
    for (int y = 0; y < 8; y++) begin
      input_entry[y] = {index_velocity[y], index_value[y], index_pass[y], index_last[y], index_height[y]};
      slot_push[y] = index_valid[y];
      slot_pop[y] = issue_any && issue_row == 3'(y);
      slot_count_next[y] = slot_count[y] + 2'(slot_push[y]) - 2'(slot_pop[y]);
      slot_valid[y] = slot_count[y] != 2'd0;
      {slot_velocity[y], slot_value[y], slot_pass[y], slot_last[y], slot_height[y]} = slot_entry[y][0];
    end
  end

  always_ff @(posedge material_clk) begin
    if (!rst_n) begin
      slot_count <= '0;
      index_pop <= '0;
    end
    else begin
      slot_count <= slot_count_next;
      index_pop <= slot_pop;
    end
  end

  always_ff @(posedge material_clk) begin
    for (int y = 0; y < 8; y++) begin
      if (slot_pop[y]) begin
        slot_entry[y][0] <= slot_count[y] == 2'd2 ? slot_entry[y][1] : input_entry[y];
        if (slot_push[y]) begin
          slot_entry[y][1] <= input_entry[y];
        end
      end
      else if (slot_push[y]) begin
        if (slot_count[y] == 2'd0) begin
          slot_entry[y][0] <= input_entry[y];
        end
        else begin
          slot_entry[y][1] <= input_entry[y];
        end
      end
    end
  end

  // read order: rows of each half in turn, halves interleaved
  assign row_south = {1'b0, pointer_south};
  assign row_north = {1'b1, pointer_north};

  always_comb begin
    for (int y = 0; y < 8; y++) begin
      slot_ready[y] = slot_valid[y] && slot_pass[y] == finished && !(barrier_valid && slot_pass[y] == barrier_pass);
    end
  end

  // Each half relays its words through two entries, the relay seen by the packers and a
  // reserve behind it, so a row whose tile is still full does not hold back the rows after
  // it. A read is issued only while an entry is sure to be free when its word arrives,
  // counting the reads in flight, so the macros' output is always taken at once.
  assign half_final = material_final;
  assign half_buoyancy = buoyancy_room;
  assign half_link = link_room;

  // each half listens to its own four packers only
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      // buoyancy is copied by the packer, stress words leave with the last coefficient beat
      if (relay_velocity[h]) begin
        release_now[h] = relay_valid[h] && half_buoyancy[h][relay_slot[h]];
      end
      else begin
        release_now[h] = relay_valid[h] && half_final[h][relay_slot[h]] && half_link[h][relay_slot[h]];
      end
      advance[h] = !relay_valid[h] || release_now[h];
      capture[h] = out_valid && out_half == 1'(h);
      relay_room[h] = 3'(relay_valid[h]) + 3'(reserve_valid[h]) + 3'(sent_valid && sent_half == 1'(h))
                    + 3'(out_valid && out_half == 1'(h)) < 3'd2;
    end
  end

  assign candidate[0] = slot_ready[row_south] && relay_room[0];
  assign candidate[1] = slot_ready[row_north] && relay_room[1];

  always_comb begin
    issue = '0;
    if (material_enable && !commit_busy && !commit_armed) begin
      if (candidate[0] && candidate[1]) begin
        issue[0] = turn;
        issue[1] = !turn;
      end
      else begin
        issue = candidate;
      end
    end
  end

  assign issue_any = issue != 2'b00;
  assign issue_half = issue[1];
  assign issue_row = issue_half ? row_north : row_south;
  assign issue_index = issue_half ? head_index[1] : head_index[0];
  assign issue_zero = issue_index[7:6] != 2'b00;
  assign issue_velocity = issue_half ? slot_velocity[row_north] : slot_velocity[row_south];

  // head entry, next pointer and last read of each half
  assign head_index[0] = slot_value[row_south];
  assign head_index[1] = slot_value[row_north];

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      next_pointer[h] = (h == 0 ? pointer_south : pointer_north) + 2'd1;
      if (next_pointer[h] == 2'd0 || {2'(h), next_pointer[h]} >= slot_height[h == 0 ? row_south : row_north]) begin
        next_pointer[h] = 2'd0;
      end
    end
    for (int y = 0; y < 8; y++) begin
      row_final[y] = slot_last[y] && last_reads + 4'd1 == slot_height[y];
    end
  end

  // a pass's reads end with the last cell of each of its rows
  assign row_end = (issue[0] && slot_last[row_south]) || (issue[1] && slot_last[row_north]);
  assign last_read = (issue[0] && row_final[row_south]) || (issue[1] && row_final[row_north]);

  always_ff @(posedge material_clk) begin
    if (!rst_n) begin
      pointer_south <= '0;
      pointer_north <= '0;
      turn <= 1'b0;
      sent_valid <= 1'b0;
      out_valid <= 1'b0;
      relay_valid <= '0;
      reserve_valid <= '0;
    end
    else begin
      if (issue_any) begin
        turn <= issue_half;
        if (issue_half) begin
          pointer_north <= next_pointer[1];
        end
        else begin
          pointer_south <= next_pointer[0];
        end
      end
      sent_valid <= issue_any;
      out_valid <= sent_valid;
      for (int h = 0; h < 2; h++) begin
        if (advance[h]) begin
          relay_valid[h] <= reserve_valid[h] || capture[h];
          reserve_valid[h] <= reserve_valid[h] && capture[h];
        end
        else if (capture[h]) begin
          reserve_valid[h] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge material_clk) begin
    if (issue_any) begin
      sent_half <= issue_half;
      sent_slot <= issue_row[1:0];
      sent_zero <= issue_zero;
      sent_velocity <= issue_velocity;
    end
    if (sent_valid) begin
      out_half <= sent_half;
      out_slot <= sent_slot;
      out_velocity <= sent_velocity;
    end
  end

  // Each macro has its own copy of the zero flag, placed beside it, for its part of
  // the word. Without keep, synthesis merges the copies into one register whose
  // fanout reaches across all three macros.
  for (genvar m = 0; m < 3; m++) begin : gen_zero
    (* keep *) always_ff @(posedge material_clk) begin
      if (sent_valid) begin
        out_zero[m] <= sent_zero;
      end
    end
  end

  assign out_data[255:0] = out_zero[0] ? '0 : mat_rdata[0];
  assign out_data[511:256] = out_zero[1] ? '0 : mat_rdata[1];
  assign out_data[703:512] = out_zero[2] ? '0 : mat_rdata[2][191:0];

  // The reserve is always empty when a word arrives, because a read is issued only
  // with an entry free for it, so the reserve takes every word and only the relay
  // waits on the packers.
  always_ff @(posedge material_clk) begin
    for (int h = 0; h < 2; h++) begin
      if (advance[h] && reserve_valid[h]) begin
        relay_slot[h] <= reserve_slot[h];
        relay_velocity[h] <= reserve_velocity[h];
      end
      else if (advance[h] && capture[h]) begin
        relay_slot[h] <= out_slot;
        relay_velocity[h] <= out_velocity;
      end
      if (capture[h]) begin
        reserve_slot[h] <= out_slot;
        reserve_velocity[h] <= out_velocity;
        reserve_data[h] <= out_data;
      end
    end
  end

  // relay data, one register per half beside its packers
  always_ff @(posedge material_clk) begin
    if (advance[0] && reserve_valid[0]) begin
      south_data <= reserve_data[0];
    end
    else if (advance[0] && capture[0]) begin
      south_data <= out_data;
    end
  end

  always_ff @(posedge material_clk) begin
    if (advance[1] && reserve_valid[1]) begin
      north_data <= reserve_data[1];
    end
    else if (advance[1] && capture[1]) begin
      north_data <= out_data;
    end
  end

  assign south_valid = relay_valid[0];
  assign south_row = {1'b0, relay_slot[0]};
  assign south_velocity = relay_velocity[0];
  assign north_valid = relay_valid[1];
  assign north_row = {1'b1, relay_slot[1]};
  assign north_velocity = relay_velocity[1];

  // macro commands
  always_ff @(posedge material_clk) begin
    if (!rst_n) begin
      mat_enable <= 1'b0;
      mat_write <= 1'b0;
    end
    else begin
      mat_enable <= commit_go || (issue_any && !issue_zero);
      mat_write <= commit_go;
    end
    if (commit_go) begin
      mat_address <= commit_row;
    end
    else begin
      mat_address <= issue_index[5:0];
    end
  end

  esc_sram u_mat0 (
    .clk       (clk),
    .enable    (mat_enable),
    .write     (mat_write),
    .address   (mat_address),
    .write_data(staging[7:0]),
    .read_data (mat_rdata[0])
  );

  esc_sram u_mat1 (
    .clk       (clk),
    .enable    (mat_enable),
    .write     (mat_write),
    .address   (mat_address),
    .write_data(staging[15:8]),
    .read_data (mat_rdata[1])
  );

  esc_sram u_mat2 (
    .clk       (clk),
    .enable    (mat_enable),
    .write     (mat_write),
    .address   (mat_address),
    .write_data({64'd0, staging[21:16]}),
    .read_data (mat_rdata[2])
  );

endmodule
