// Scan shared by the four cores. A granted core's summaries go through the
// first round of the line tree, whose group winners are registered, and the
// last round picks the line while its row is read. The select looks for the
// eligible slots at the priority the tree found, and the core's pick takes
// the lowest of them in the next cycle.
module vrd_quad_scan
  import vrd_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [3:0] request,
  input  logic [3:0] first,
  input  logic [11:0] ages,
  input  logic [4*LINES*6-1:0] summaries,
  input  logic [7:0] group_enables,
  input  logic [4*256-1:0] sram_rdata,
  output logic [3:0] grant_next,
  output logic [3:0] tree_now,
  output logic [3:0] read_now,
  output logic [3:0] none_now,
  output logic [5:0] read_line,
  output logic [3:0] select_now,
  output logic select_found,
  output logic [5:0] select_line,
  output logic [4:0] select_prio,
  output logic select_match,
  output logic [3:0] pick_now,
  output logic pick_found,
  output logic pick_match,
  output logic [5:0] pick_line,
  output logic [4:0] pick_prio,
  output logic [4:0] pick_slot,
  output logic pick_group,
  output logic busy
);

  // Grant: among the cores that acknowledged, the one whose request is
  // oldest, then the other requests, each in turn. Age rather than turn
  // decides, because an acknowledge held by its core's own scan has fewer
  // cycles of the 9-cycle bound left. A request is due by age 3 (its tree
  // by cycle 5). One older than that has missed already and ranks below
  // every request still in time, so that it cannot make them miss too.
  logic [1:0] pointer_q;
  logic [3:0] grant_q;
  logic [3:0] pool;
  logic [3:0] first_pool;
  logic [2:0] rank [4];
  logic [2:0] oldest;
  logic [3:0] oldest_pool;

  assign first_pool = request & first;

  for (genvar core = 0; core < 4; core++) begin : g_rank
    assign rank[core] = {~ages[core*3+2], ages[core*3 +: 2]};
  end

  always_comb begin
    oldest = 3'd0;
    for (int core = 0; core < 4; core++) begin
      if (first_pool[core] && rank[core] > oldest)
        oldest = rank[core];
    end
  end

  for (genvar core = 0; core < 4; core++) begin : g_oldest
    assign oldest_pool[core] = first_pool[core] & (rank[core] == oldest);
  end

  assign pool = (first_pool != 4'd0) ? oldest_pool : request;

  always_comb begin
    grant_next = 4'd0;
    for (int step = 0; step < 4; step++) begin
      logic [1:0] candidate;
      candidate = pointer_q + 2'(step);
      if (pool[candidate] && (grant_next == 4'd0))
        grant_next[candidate] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer_q <= 2'd0;
      grant_q <= 4'd0;
    end else begin
      grant_q <= grant_next;
      for (int core = 0; core < 4; core++) begin
        if (grant_next[core])
          pointer_q <= 2'(core + 1);
      end
    end
  end

  assign tree_now = grant_q;

  // Tree, first round: the winner of each group of eight lines. A core masks
  // the line whose summary it is writing and compares that line's new best
  // with the tree's choice in the select cycle.
  localparam int GROUPS = LINES / 8;

  logic [LINES*6-1:0] tree_keys;

  for (genvar line = 0; line < LINES; line++) begin : g_leaf
    logic [5:0] summary;
    always_comb begin
      summary = 6'd0;
      for (int core = 0; core < 4; core++) begin
        if (grant_q[core])
          summary = summary | summaries[(core*LINES+line)*6 +: 6];
      end
    end
    assign tree_keys[line*6 +: 6] = {~summary[5], summary[4:0]};
  end

  logic [GROUPS*6-1:0] group_key;
  logic [GROUPS*3-1:0] group_index;

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic unused;

    vrd_quad_min_tree #(
      .COUNT(8),
      .KEY_W(6),
      .DATA_W(1)
    ) u_tree (
      .keys(tree_keys[group*48 +: 48]),
      .data(8'd0),
      .min_key(group_key[group*6 +: 6]),
      .min_index(group_index[group*3 +: 3]),
      .min_data(unused)
    );
  end

  // Read stage registers
  logic tree_valid_q;
  logic [3:0] tree_core_q;
  logic [GROUPS*6-1:0] group_key_q;
  logic [GROUPS*3-1:0] group_index_q;
  logic tree_clk;

  vrd_clock_gate u_tree_gate (
    .clk(clk),
    .enable(grant_q != 4'd0),
    .test_enable(scan_en),
    .gated_clk(tree_clk)
  );

  always_ff @(posedge tree_clk) begin
    tree_core_q <= grant_q;
    group_key_q <= group_key;
    group_index_q <= group_index;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      tree_valid_q <= 1'b0;
    else
      tree_valid_q <= grant_q != 4'd0;
  end

  // Tree, last round. It runs in the read cycle, because the SRAM address
  // has most of that cycle to spare.
  // The found bit is taken from the group keys, which is quicker
  /* verilator lint_off UNUSEDSIGNAL */
  logic [5:0] tree_key;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [$clog2(GROUPS)-1:0] tree_group;
  logic [2:0] tree_index;
  logic [5:0] tree_line;
  logic tree_found;
  logic [GROUPS-1:0] group_found;

  vrd_quad_min_tree #(
    .COUNT(GROUPS),
    .KEY_W(6),
    .DATA_W(3)
  ) u_last (
    .keys(group_key_q),
    .data(group_index_q),
    .min_key(tree_key),
    .min_index(tree_group),
    .min_data(tree_index)
  );

  for (genvar group = 0; group < GROUPS; group++) begin : g_found
    assign group_found[group] = ~group_key_q[group*6+5];
  end

  assign tree_line = 6'({tree_group, tree_index});
  assign tree_found = group_found != '0;

  for (genvar core = 0; core < 4; core++) begin : g_read
    assign read_now[core] = tree_valid_q & tree_found & tree_core_q[core];
    assign none_now[core] = tree_valid_q & ~tree_found & tree_core_q[core];
  end

  assign read_line = tree_line;

  // Select stage registers; a scan that found nothing goes on too, so that
  // the core's pick sees every scan
  logic select_valid_q;
  (* keep *) logic [3:0] select_core_q;
  logic select_found_q;
  logic [5:0] select_line_q;
  logic [4:0] select_summary_q;
  logic select_clk;

  vrd_clock_gate u_select_gate (
    .clk(clk),
    .enable(tree_valid_q),
    .test_enable(scan_en),
    .gated_clk(select_clk)
  );

  always_ff @(posedge select_clk) begin
    select_core_q <= tree_core_q;
    select_found_q <= tree_found;
    select_line_q <= tree_line;
    select_summary_q <= tree_key[4:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      select_valid_q <= 1'b0;
    else
      select_valid_q <= tree_valid_q;
  end

  // Select on the core's row
  logic [255:0] row;
  logic [1:0] groups;
  logic row_match;
  logic [31:0] row_equal;
  logic [31:0] row_groups;

  // Row select, a copy of the core select for each 32-bit slice
  // One register steering all 1,024 row bits sat behind three buffer levels
  // on the quad's worst setup path. The keep attribute stops synthesis from
  // merging the copies back into one.
  for (genvar slice = 0; slice < 8; slice++) begin : g_slice
    (* keep *) logic [3:0] core_q;
    logic [31:0] part;

    always_ff @(posedge select_clk)
      core_q <= tree_core_q;

    always_comb begin
      part = 32'd0;
      for (int core = 0; core < 4; core++)
        if (core_q[core])
          part = part | sram_rdata[core*256 + slice*32 +: 32];
    end

    assign row[slice*32 +: 32] = part;
  end

  always_comb begin
    groups = 2'b00;
    for (int core = 0; core < 4; core++)
      if (select_core_q[core])
        groups = groups | group_enables[core*2 +: 2];
  end

  vrd_quad_row_select u_select (
    .row(row),
    .group_enable(groups),
    .expected(select_summary_q),
    .match(row_match),
    .equal(row_equal),
    .groups(row_groups)
  );

  assign select_now = select_core_q & {4{select_valid_q}};
  assign select_found = select_found_q;
  assign select_line = select_line_q;
  assign select_prio = select_summary_q;
  assign select_match = select_found_q & row_match;

  // Pick stage registers
  logic pick_valid_q;
  logic [3:0] pick_core_q;
  logic pick_found_q;
  logic pick_match_q;
  logic [5:0] pick_line_q;
  logic [4:0] pick_prio_q;
  logic [31:0] pick_equal_q;
  logic [31:0] pick_groups_q;
  logic pick_clk;

  vrd_clock_gate u_pick_gate (
    .clk(clk),
    .enable(select_valid_q),
    .test_enable(scan_en),
    .gated_clk(pick_clk)
  );

  always_ff @(posedge pick_clk) begin
    pick_core_q <= select_core_q;
    pick_found_q <= select_found_q;
    pick_match_q <= select_match;
    pick_line_q <= select_line_q;
    pick_prio_q <= select_summary_q;
    pick_equal_q <= row_equal;
    pick_groups_q <= row_groups;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      pick_valid_q <= 1'b0;
    else
      pick_valid_q <= select_valid_q;
  end

  assign pick_now = pick_core_q & {4{pick_valid_q}};
  assign pick_found = pick_found_q;
  assign pick_match = pick_match_q;
  assign pick_line = pick_line_q;
  assign pick_prio = pick_prio_q;

  vrd_quad_first_slot u_first (
    .marked(pick_equal_q),
    .groups(pick_groups_q),
    .slot(pick_slot),
    .group(pick_group)
  );

  assign busy = (grant_q != 4'd0) | tree_valid_q | select_valid_q | pick_valid_q;

endmodule
