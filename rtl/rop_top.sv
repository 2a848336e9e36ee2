// Marettimo-ROP top level: quad ports, distributor, register port, spine and L2 channels around eight slices.
module rop_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [35:0]  scan_in,
  output logic [35:0]  scan_out,

  // QUAD PORTS
  input  logic         sx0_valid,
  output logic         sx0_ready,
  input  logic [175:0] sx0_quad,
  input  logic         sx1_valid,
  output logic         sx1_ready,
  input  logic [175:0] sx1_quad,

  // L2 FILL CHANNEL
  output logic         l2f_req_valid,
  output logic [25:0]  l2f_req_tile,
  output logic [8:0]   l2f_req_id,
  input  logic         l2f_req_credit,
  input  logic         l2f_rsp_valid,
  input  logic [8:0]   l2f_rsp_id,
  input  logic [3:0]   l2f_rsp_beat,
  input  logic [255:0] l2f_rsp_data,

  // L2 EVICT CHANNEL
  output logic         l2e_valid,
  output logic [25:0]  l2e_tile,
  output logic [3:0]   l2e_beat,
  output logic [255:0] l2e_data,
  input  logic         l2e_credit,

  output logic         l2f_link_up,
  output logic         l2e_link_up,

  // REGISTER PORT
  input  logic         rp_req,
  input  logic         rp_write,
  input  logic [11:0]  rp_addr,
  input  logic [31:0]  rp_wdata,
  output logic         rp_ack,
  output logic [31:0]  rp_rdata
);

  // RESETS
  logic core_rst_n;
  logic east_sync_rst_n;
  logic east_rst_n;
  logic port_rst_n;
  logic handshake_rst_n;

  rop_reset_sync u_core_reset_sync (
    .clk         (clk),
    .test_mode   (test_mode),
    .async_rst_n (rst_n),
    .sync_rst_n  (core_rst_n)
  );

  // A second synchronizer at the east end takes the links down within three
  // edges, well before the reset has passed the spine.
  rop_reset_sync u_east_reset_sync (
    .clk         (clk),
    .test_mode   (test_mode),
    .async_rst_n (rst_n),
    .sync_rst_n  (east_sync_rst_n)
  );

  rop_reset_sync u_port_reset_sync (
    .clk         (reg_clk),
    .test_mode   (test_mode),
    .async_rst_n (reg_rst_n),
    .sync_rst_n  (port_rst_n)
  );

  rop_reset_sync u_handshake_reset_sync (
    .clk         (clk),
    .test_mode   (test_mode),
    .async_rst_n (reg_rst_n),
    .sync_rst_n  (handshake_rst_n)
  );

  // SPINE WIRES
  // Eastward chains are indexed by the column that they enter and westward
  // chains by the column that drives them. Index 4 is the east end.
  logic [4:0]        reset_chain_n;
  logic [4:0]        quad0_valid;
  logic [4:0][2:0]   quad0_slice;
  logic [4:0][175:0] quad0_data;
  logic [4:0]        quad1_valid;
  logic [4:0][2:0]   quad1_slice;
  logic [4:0][175:0] quad1_data;
  logic [4:0]        bs_chain_valid;
  logic [4:0][3:0]   bs_chain_index;
  logic [4:0]        bs_chain_word;
  logic [4:0][31:0]  bs_chain_data;
  logic [4:0]        cmd_chain_valid;
  logic [4:0][1:0]   cmd_chain_code;
  logic [4:0][7:0]   wake_west;
  logic [4:0][7:0]   wake_east;
  logic [4:0]        evict_valid;
  logic [4:0][2:0]   evict_slice;
  logic [4:0][25:0]  evict_tile;
  logic [4:0][3:0]   evict_beat;
  logic [4:0][255:0] evict_data;
  logic [4:0][7:0]   evict_arrive;
  logic [4:0]        grant_valid;
  logic [4:0][2:0]   grant_slice;
  logic [4:0]        done_valid;
  logic [4:0][2:0]   done_slice;
  logic [4:0]        request_valid;
  logic [4:0][2:0]   request_slice;
  logic [4:0][25:0]  request_tile;
  logic [4:0][5:0]   request_line;
  logic [4:0]        fill_valid;
  logic [4:0][2:0]   fill_slice;
  logic [4:0][5:0]   fill_line;
  logic [4:0][3:0]   fill_beat;
  logic [4:0][255:0] fill_data;
  logic [4:0][7:0]   credit_chain;
  logic [4:0][7:0]   idle_chain;
  logic [4:0][7:0]   cmd_done_chain;
  logic [4:0]        drop_chain;
  logic [4:0][1:0]   link_chain;

  // EAST END WIRES
  logic              link_up;
  logic [7:0]        fill_open;
  logic [7:0][5:0]   open_line;
  logic [7:0]        fill_close;
  logic              fill_match;
  logic              fill_loaded;

  // SLICE WIRES
  logic [3:0]        column_rst_n;
  logic [7:0]        qd_valid;
  logic [7:0][175:0] qd_quad;
  logic [7:0]        sts_qcredit;
  logic [7:0]        fq_valid;
  logic [7:0][25:0]  fq_tile;
  logic [7:0][5:0]   fq_line;
  logic [7:0]        fd_valid;
  logic [3:0][5:0]   column_fd_line;
  logic [3:0][3:0]   column_fd_beat;
  logic [3:0][255:0] column_fd_data;
  logic [7:0]        ev_valid;
  logic [7:0][25:0]  ev_tile;
  logic [7:0][3:0]   ev_beat;
  logic [7:0][255:0] ev_data;
  logic [7:0]        ev_credit;
  logic [7:0]        ev_done;
  logic [3:0]        column_bs_valid;
  logic [3:0][3:0]   column_bs_index;
  logic [3:0]        column_bs_word;
  logic [3:0][31:0]  column_bs_data;
  logic [7:0]        ctl_wake;
  logic [3:0]        column_cmd_valid;
  logic [3:0][1:0]   column_cmd;
  logic [7:0]        sts_idle;
  logic [7:0]        sts_cmd_done;

  // QUAD PORTS
  logic         port0_push;
  logic [1:0]   port0_count;
  logic         port0_valid;
  logic [175:0] port0_quad;
  logic [1:0]   port0_ahead;
  logic [2:0]   port0_slice;
  logic         port0_covered;
  logic [2:0]   port0_second_slice;
  logic         port0_second_covered;
  logic [7:0]   port0_wake;
  logic         port0_pop;
  logic [1:0]   port0_ahead_init;
  logic [1:0]   port1_count;
  logic         port1_valid;
  logic [175:0] port1_quad;
  logic [1:0]   port1_ahead;
  logic [2:0]   port1_slice;
  logic         port1_covered;
  logic [2:0]   port1_second_slice;
  logic         port1_second_covered;
  logic [7:0]   port1_wake;
  logic         port1_pop;
  logic [1:0]   port1_ahead_init;
  logic         port_open;
  logic         drain;
  logic         credits_full;
  logic         quads_empty;

  rop_quad_port u_quad_port_0 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .port_open      (port_open),
    .sx_valid       (sx0_valid),
    .sx_ready       (sx0_ready),
    .sx_quad        (sx0_quad),
    .pop            (port0_pop),
    .other_pop      (port1_pop),
    .ahead_init     (port0_ahead_init),
    .push           (port0_push),
    .count          (port0_count),
    .head_valid     (port0_valid),
    .head_quad      (port0_quad),
    .head_ahead     (port0_ahead),
    .head_slice     (port0_slice),
    .head_covered   (port0_covered),
    .second_slice   (port0_second_slice),
    .second_covered (port0_second_covered),
    .wake           (port0_wake)
  );

  rop_quad_port u_quad_port_1 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .port_open      (port_open),
    .sx_valid       (sx1_valid),
    .sx_ready       (sx1_ready),
    .sx_quad        (sx1_quad),
    .pop            (port1_pop),
    .other_pop      (port0_pop),
    .ahead_init     (port1_ahead_init),
    .push           (),
    .count          (port1_count),
    .head_valid     (port1_valid),
    .head_quad      (port1_quad),
    .head_ahead     (port1_ahead),
    .head_slice     (port1_slice),
    .head_covered   (port1_covered),
    .second_slice   (port1_second_slice),
    .second_covered (port1_second_covered),
    .wake           (port1_wake)
  );

  // DISTRIBUTOR
  rop_distributor u_distributor (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .drain                (drain),
    .wake_all             (drain),
    .port0_valid          (port0_valid),
    .port0_quad           (port0_quad),
    .port0_ahead          (port0_ahead),
    .port0_slice          (port0_slice),
    .port0_covered        (port0_covered),
    .port0_second_slice   (port0_second_slice),
    .port0_second_covered (port0_second_covered),
    .port0_count          (port0_count),
    .port0_push           (port0_push),
    .port0_wake           (port0_wake),
    .port0_pop            (port0_pop),
    .port0_ahead_init     (port0_ahead_init),
    .port1_valid          (port1_valid),
    .port1_quad           (port1_quad),
    .port1_ahead          (port1_ahead),
    .port1_slice          (port1_slice),
    .port1_covered        (port1_covered),
    .port1_second_slice   (port1_second_slice),
    .port1_second_covered (port1_second_covered),
    .port1_count          (port1_count),
    .port1_wake           (port1_wake),
    .port1_pop            (port1_pop),
    .port1_ahead_init     (port1_ahead_init),
    .port_open            (port_open),
    .bus0_valid           (quad0_valid[0]),
    .bus0_slice           (quad0_slice[0]),
    .bus0_quad            (quad0_data[0]),
    .bus1_valid           (quad1_valid[0]),
    .bus1_slice           (quad1_slice[0]),
    .bus1_quad            (quad1_data[0]),
    .credit_return        (credit_chain[0]),
    .wake                 (wake_west[0]),
    .credits_full         (credits_full),
    .empty                (quads_empty)
  );

  // REGISTER PORT
  logic        port_request;
  logic        port_write;
  logic [11:0] port_address;
  logic [31:0] port_write_data;
  logic        core_ack;
  logic [31:0] core_read_data;
  logic        table_write;
  logic [3:0]  table_index;
  logic        table_word;
  logic [31:0] table_data;
  logic [3:0]  table_read_index;
  logic        table_read_word;
  logic [31:0] table_read_data;

  rop_reg_port u_reg_port (
    .reg_clk        (reg_clk),
    .rst_n          (port_rst_n),
    .rp_req         (rp_req),
    .rp_write       (rp_write),
    .rp_addr        (rp_addr),
    .rp_wdata       (rp_wdata),
    .rp_ack         (rp_ack),
    .rp_rdata       (rp_rdata),
    .request        (port_request),
    .write          (port_write),
    .address        (port_address),
    .write_data     (port_write_data),
    .core_ack       (core_ack),
    .core_read_data (core_read_data)
  );

  rop_reg_core u_reg_core (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .port_rst_n       (handshake_rst_n),
    .request          (port_request),
    .write            (port_write),
    .address          (port_address),
    .write_data       (port_write_data),
    .ack              (core_ack),
    .read_data        (core_read_data),
    .drain            (drain),
    .ports_ready      (sx0_ready | sx1_ready),
    .quads_empty      (quads_empty),
    .credits_full     (credits_full),
    .slice_idle       (idle_chain[0]),
    .slice_cmd_done   (cmd_done_chain[0]),
    .table_write      (table_write),
    .table_index      (table_index),
    .table_word       (table_word),
    .table_data       (table_data),
    .table_read_index (table_read_index),
    .table_read_word  (table_read_word),
    .table_read_data  (table_read_data),
    .bs_valid         (bs_chain_valid[0]),
    .bs_index         (bs_chain_index[0]),
    .bs_word          (bs_chain_word[0]),
    .bs_data          (bs_chain_data[0]),
    .cmd_valid        (cmd_chain_valid[0]),
    .cmd_code         (cmd_chain_code[0]),
    .fill_dropped     (drop_chain[0]),
    .link_up          (link_chain[0])
  );

  rop_blend_table u_blend_table (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .write_enable (table_write),
    .write_index  (table_index),
    .write_word   (table_word),
    .write_data   (table_data),
    .read_index   (table_read_index),
    .read_word    (table_read_word),
    .read_data    (table_read_data)
  );

  // WEST END OF THE SPINE
  // An evict grant turns round at column 0 and comes back east as a slot, so
  // every granted beat reaches the east end after the same number of clocks
  // and the merge never carries two beats in one register.
  assign reset_chain_n[0] = core_rst_n;
  assign evict_valid[0] = grant_valid[0];
  assign evict_slice[0] = grant_slice[0];
  assign evict_tile[0] = 26'd0;
  assign evict_beat[0] = 4'd0;
  assign evict_data[0] = 256'd0;
  assign evict_arrive[0] = 8'h00;
  assign request_valid[0] = 1'b0;
  assign request_slice[0] = 3'd0;
  assign request_tile[0] = 26'd0;
  assign request_line[0] = 6'd0;

  // SPINE COLUMNS
  rop_spine_stage #(
    .COLUMN (0)
  ) u_spine_0 (
    .clk               (clk),
    .test_mode         (test_mode),
    .rst_pin_n         (rst_n),
    .reset_in_n        (reset_chain_n[0]),
    .reset_out_n       (reset_chain_n[1]),
    .quad0_in_valid    (quad0_valid[0]),
    .quad0_in_slice    (quad0_slice[0]),
    .quad0_in_data     (quad0_data[0]),
    .quad1_in_valid    (quad1_valid[0]),
    .quad1_in_slice    (quad1_slice[0]),
    .quad1_in_data     (quad1_data[0]),
    .quad0_out_valid   (quad0_valid[1]),
    .quad0_out_slice   (quad0_slice[1]),
    .quad0_out_data    (quad0_data[1]),
    .quad1_out_valid   (quad1_valid[1]),
    .quad1_out_slice   (quad1_slice[1]),
    .quad1_out_data    (quad1_data[1]),
    .bs_in_valid       (bs_chain_valid[0]),
    .bs_in_index       (bs_chain_index[0]),
    .bs_in_word        (bs_chain_word[0]),
    .bs_in_data        (bs_chain_data[0]),
    .bs_out_valid      (bs_chain_valid[1]),
    .bs_out_index      (bs_chain_index[1]),
    .bs_out_word       (bs_chain_word[1]),
    .bs_out_data       (bs_chain_data[1]),
    .cmd_in_valid      (cmd_chain_valid[0]),
    .cmd_in_code       (cmd_chain_code[0]),
    .cmd_out_valid     (cmd_chain_valid[1]),
    .cmd_out_code      (cmd_chain_code[1]),
    .wake_west_in      (wake_west[0]),
    .wake_west_out     (wake_west[1]),
    .wake_east_in      (wake_east[1]),
    .wake_east_out     (wake_east[0]),
    .evict_in_valid    (evict_valid[0]),
    .evict_in_slice    (evict_slice[0]),
    .evict_in_tile     (evict_tile[0]),
    .evict_in_beat     (evict_beat[0]),
    .evict_in_data     (evict_data[0]),
    .evict_out_valid   (evict_valid[1]),
    .evict_out_slice   (evict_slice[1]),
    .evict_out_tile    (evict_tile[1]),
    .evict_out_beat    (evict_beat[1]),
    .evict_out_data    (evict_data[1]),
    .arrive_in         (evict_arrive[0]),
    .arrive_out        (evict_arrive[1]),
    .grant_in_valid    (grant_valid[1]),
    .grant_in_slice    (grant_slice[1]),
    .grant_out_valid   (grant_valid[0]),
    .grant_out_slice   (grant_slice[0]),
    .done_in_valid     (done_valid[1]),
    .done_in_slice     (done_slice[1]),
    .done_out_valid    (done_valid[0]),
    .done_out_slice    (done_slice[0]),
    .request_in_valid  (request_valid[0]),
    .request_in_slice  (request_slice[0]),
    .request_in_tile   (request_tile[0]),
    .request_in_line   (request_line[0]),
    .request_out_valid (request_valid[1]),
    .request_out_slice (request_slice[1]),
    .request_out_tile  (request_tile[1]),
    .request_out_line  (request_line[1]),
    .fill_in_valid     (fill_valid[1]),
    .fill_in_loaded    (fill_valid[1]),
    .fill_in_slice     (fill_slice[1]),
    .fill_in_line      (fill_line[1]),
    .fill_in_beat      (fill_beat[1]),
    .fill_in_data      (fill_data[1]),
    .fill_out_valid    (fill_valid[0]),
    .fill_out_slice    (fill_slice[0]),
    .fill_out_line     (fill_line[0]),
    .fill_out_beat     (fill_beat[0]),
    .fill_out_data     (fill_data[0]),
    .fill_match        (1'b1),
    .fill_loaded       (),
    .credit_in         (credit_chain[1]),
    .idle_in           (idle_chain[1]),
    .cmd_done_in       (cmd_done_chain[1]),
    .drop_in           (drop_chain[1]),
    .link_in           (link_chain[1]),
    .credit_out        (credit_chain[0]),
    .idle_out          (idle_chain[0]),
    .cmd_done_out      (cmd_done_chain[0]),
    .drop_out          (drop_chain[0]),
    .link_out          (link_chain[0]),
    .slice_rst_n       (column_rst_n[0]),
    .qd_valid          ({qd_valid[4], qd_valid[0]}),
    .qd_quad           ({qd_quad[4], qd_quad[0]}),
    .sts_qcredit       ({sts_qcredit[4], sts_qcredit[0]}),
    .fq_valid          ({fq_valid[4], fq_valid[0]}),
    .fq_tile           ({fq_tile[4], fq_tile[0]}),
    .fq_line           ({fq_line[4], fq_line[0]}),
    .fd_valid          ({fd_valid[4], fd_valid[0]}),
    .fd_line           (column_fd_line[0]),
    .fd_beat           (column_fd_beat[0]),
    .fd_data           (column_fd_data[0]),
    .ev_valid          ({ev_valid[4], ev_valid[0]}),
    .ev_tile           ({ev_tile[4], ev_tile[0]}),
    .ev_beat           ({ev_beat[4], ev_beat[0]}),
    .ev_data           ({ev_data[4], ev_data[0]}),
    .ev_credit         ({ev_credit[4], ev_credit[0]}),
    .ev_done           ({ev_done[4], ev_done[0]}),
    .bs_valid          (column_bs_valid[0]),
    .bs_index          (column_bs_index[0]),
    .bs_word           (column_bs_word[0]),
    .bs_data           (column_bs_data[0]),
    .ctl_wake          ({ctl_wake[4], ctl_wake[0]}),
    .ctl_cmd_valid     (column_cmd_valid[0]),
    .ctl_cmd           (column_cmd[0]),
    .sts_idle          ({sts_idle[4], sts_idle[0]}),
    .sts_cmd_done      ({sts_cmd_done[4], sts_cmd_done[0]})
  );

  rop_spine_stage #(
    .COLUMN (1)
  ) u_spine_1 (
    .clk               (clk),
    .test_mode         (test_mode),
    .rst_pin_n         (rst_n),
    .reset_in_n        (reset_chain_n[1]),
    .reset_out_n       (reset_chain_n[2]),
    .quad0_in_valid    (quad0_valid[1]),
    .quad0_in_slice    (quad0_slice[1]),
    .quad0_in_data     (quad0_data[1]),
    .quad1_in_valid    (quad1_valid[1]),
    .quad1_in_slice    (quad1_slice[1]),
    .quad1_in_data     (quad1_data[1]),
    .quad0_out_valid   (quad0_valid[2]),
    .quad0_out_slice   (quad0_slice[2]),
    .quad0_out_data    (quad0_data[2]),
    .quad1_out_valid   (quad1_valid[2]),
    .quad1_out_slice   (quad1_slice[2]),
    .quad1_out_data    (quad1_data[2]),
    .bs_in_valid       (bs_chain_valid[1]),
    .bs_in_index       (bs_chain_index[1]),
    .bs_in_word        (bs_chain_word[1]),
    .bs_in_data        (bs_chain_data[1]),
    .bs_out_valid      (bs_chain_valid[2]),
    .bs_out_index      (bs_chain_index[2]),
    .bs_out_word       (bs_chain_word[2]),
    .bs_out_data       (bs_chain_data[2]),
    .cmd_in_valid      (cmd_chain_valid[1]),
    .cmd_in_code       (cmd_chain_code[1]),
    .cmd_out_valid     (cmd_chain_valid[2]),
    .cmd_out_code      (cmd_chain_code[2]),
    .wake_west_in      (wake_west[1]),
    .wake_west_out     (wake_west[2]),
    .wake_east_in      (wake_east[2]),
    .wake_east_out     (wake_east[1]),
    .evict_in_valid    (evict_valid[1]),
    .evict_in_slice    (evict_slice[1]),
    .evict_in_tile     (evict_tile[1]),
    .evict_in_beat     (evict_beat[1]),
    .evict_in_data     (evict_data[1]),
    .evict_out_valid   (evict_valid[2]),
    .evict_out_slice   (evict_slice[2]),
    .evict_out_tile    (evict_tile[2]),
    .evict_out_beat    (evict_beat[2]),
    .evict_out_data    (evict_data[2]),
    .arrive_in         (evict_arrive[1]),
    .arrive_out        (evict_arrive[2]),
    .grant_in_valid    (grant_valid[2]),
    .grant_in_slice    (grant_slice[2]),
    .grant_out_valid   (grant_valid[1]),
    .grant_out_slice   (grant_slice[1]),
    .done_in_valid     (done_valid[2]),
    .done_in_slice     (done_slice[2]),
    .done_out_valid    (done_valid[1]),
    .done_out_slice    (done_slice[1]),
    .request_in_valid  (request_valid[1]),
    .request_in_slice  (request_slice[1]),
    .request_in_tile   (request_tile[1]),
    .request_in_line   (request_line[1]),
    .request_out_valid (request_valid[2]),
    .request_out_slice (request_slice[2]),
    .request_out_tile  (request_tile[2]),
    .request_out_line  (request_line[2]),
    .fill_in_valid     (fill_valid[2]),
    .fill_in_loaded    (fill_valid[2]),
    .fill_in_slice     (fill_slice[2]),
    .fill_in_line      (fill_line[2]),
    .fill_in_beat      (fill_beat[2]),
    .fill_in_data      (fill_data[2]),
    .fill_out_valid    (fill_valid[1]),
    .fill_out_slice    (fill_slice[1]),
    .fill_out_line     (fill_line[1]),
    .fill_out_beat     (fill_beat[1]),
    .fill_out_data     (fill_data[1]),
    .fill_match        (1'b1),
    .fill_loaded       (),
    .credit_in         (credit_chain[2]),
    .idle_in           (idle_chain[2]),
    .cmd_done_in       (cmd_done_chain[2]),
    .drop_in           (drop_chain[2]),
    .link_in           (link_chain[2]),
    .credit_out        (credit_chain[1]),
    .idle_out          (idle_chain[1]),
    .cmd_done_out      (cmd_done_chain[1]),
    .drop_out          (drop_chain[1]),
    .link_out          (link_chain[1]),
    .slice_rst_n       (column_rst_n[1]),
    .qd_valid          ({qd_valid[5], qd_valid[1]}),
    .qd_quad           ({qd_quad[5], qd_quad[1]}),
    .sts_qcredit       ({sts_qcredit[5], sts_qcredit[1]}),
    .fq_valid          ({fq_valid[5], fq_valid[1]}),
    .fq_tile           ({fq_tile[5], fq_tile[1]}),
    .fq_line           ({fq_line[5], fq_line[1]}),
    .fd_valid          ({fd_valid[5], fd_valid[1]}),
    .fd_line           (column_fd_line[1]),
    .fd_beat           (column_fd_beat[1]),
    .fd_data           (column_fd_data[1]),
    .ev_valid          ({ev_valid[5], ev_valid[1]}),
    .ev_tile           ({ev_tile[5], ev_tile[1]}),
    .ev_beat           ({ev_beat[5], ev_beat[1]}),
    .ev_data           ({ev_data[5], ev_data[1]}),
    .ev_credit         ({ev_credit[5], ev_credit[1]}),
    .ev_done           ({ev_done[5], ev_done[1]}),
    .bs_valid          (column_bs_valid[1]),
    .bs_index          (column_bs_index[1]),
    .bs_word           (column_bs_word[1]),
    .bs_data           (column_bs_data[1]),
    .ctl_wake          ({ctl_wake[5], ctl_wake[1]}),
    .ctl_cmd_valid     (column_cmd_valid[1]),
    .ctl_cmd           (column_cmd[1]),
    .sts_idle          ({sts_idle[5], sts_idle[1]}),
    .sts_cmd_done      ({sts_cmd_done[5], sts_cmd_done[1]})
  );

  rop_spine_stage #(
    .COLUMN (2)
  ) u_spine_2 (
    .clk               (clk),
    .test_mode         (test_mode),
    .rst_pin_n         (rst_n),
    .reset_in_n        (reset_chain_n[2]),
    .reset_out_n       (reset_chain_n[3]),
    .quad0_in_valid    (quad0_valid[2]),
    .quad0_in_slice    (quad0_slice[2]),
    .quad0_in_data     (quad0_data[2]),
    .quad1_in_valid    (quad1_valid[2]),
    .quad1_in_slice    (quad1_slice[2]),
    .quad1_in_data     (quad1_data[2]),
    .quad0_out_valid   (quad0_valid[3]),
    .quad0_out_slice   (quad0_slice[3]),
    .quad0_out_data    (quad0_data[3]),
    .quad1_out_valid   (quad1_valid[3]),
    .quad1_out_slice   (quad1_slice[3]),
    .quad1_out_data    (quad1_data[3]),
    .bs_in_valid       (bs_chain_valid[2]),
    .bs_in_index       (bs_chain_index[2]),
    .bs_in_word        (bs_chain_word[2]),
    .bs_in_data        (bs_chain_data[2]),
    .bs_out_valid      (bs_chain_valid[3]),
    .bs_out_index      (bs_chain_index[3]),
    .bs_out_word       (bs_chain_word[3]),
    .bs_out_data       (bs_chain_data[3]),
    .cmd_in_valid      (cmd_chain_valid[2]),
    .cmd_in_code       (cmd_chain_code[2]),
    .cmd_out_valid     (cmd_chain_valid[3]),
    .cmd_out_code      (cmd_chain_code[3]),
    .wake_west_in      (wake_west[2]),
    .wake_west_out     (wake_west[3]),
    .wake_east_in      (wake_east[3]),
    .wake_east_out     (wake_east[2]),
    .evict_in_valid    (evict_valid[2]),
    .evict_in_slice    (evict_slice[2]),
    .evict_in_tile     (evict_tile[2]),
    .evict_in_beat     (evict_beat[2]),
    .evict_in_data     (evict_data[2]),
    .evict_out_valid   (evict_valid[3]),
    .evict_out_slice   (evict_slice[3]),
    .evict_out_tile    (evict_tile[3]),
    .evict_out_beat    (evict_beat[3]),
    .evict_out_data    (evict_data[3]),
    .arrive_in         (evict_arrive[2]),
    .arrive_out        (evict_arrive[3]),
    .grant_in_valid    (grant_valid[3]),
    .grant_in_slice    (grant_slice[3]),
    .grant_out_valid   (grant_valid[2]),
    .grant_out_slice   (grant_slice[2]),
    .done_in_valid     (done_valid[3]),
    .done_in_slice     (done_slice[3]),
    .done_out_valid    (done_valid[2]),
    .done_out_slice    (done_slice[2]),
    .request_in_valid  (request_valid[2]),
    .request_in_slice  (request_slice[2]),
    .request_in_tile   (request_tile[2]),
    .request_in_line   (request_line[2]),
    .request_out_valid (request_valid[3]),
    .request_out_slice (request_slice[3]),
    .request_out_tile  (request_tile[3]),
    .request_out_line  (request_line[3]),
    .fill_in_valid     (fill_valid[3]),
    .fill_in_loaded    (fill_loaded),
    .fill_in_slice     (fill_slice[3]),
    .fill_in_line      (fill_line[3]),
    .fill_in_beat      (fill_beat[3]),
    .fill_in_data      (fill_data[3]),
    .fill_out_valid    (fill_valid[2]),
    .fill_out_slice    (fill_slice[2]),
    .fill_out_line     (fill_line[2]),
    .fill_out_beat     (fill_beat[2]),
    .fill_out_data     (fill_data[2]),
    .fill_match        (1'b1),
    .fill_loaded       (),
    .credit_in         (credit_chain[3]),
    .idle_in           (idle_chain[3]),
    .cmd_done_in       (cmd_done_chain[3]),
    .drop_in           (drop_chain[3]),
    .link_in           (link_chain[3]),
    .credit_out        (credit_chain[2]),
    .idle_out          (idle_chain[2]),
    .cmd_done_out      (cmd_done_chain[2]),
    .drop_out          (drop_chain[2]),
    .link_out          (link_chain[2]),
    .slice_rst_n       (column_rst_n[2]),
    .qd_valid          ({qd_valid[6], qd_valid[2]}),
    .qd_quad           ({qd_quad[6], qd_quad[2]}),
    .sts_qcredit       ({sts_qcredit[6], sts_qcredit[2]}),
    .fq_valid          ({fq_valid[6], fq_valid[2]}),
    .fq_tile           ({fq_tile[6], fq_tile[2]}),
    .fq_line           ({fq_line[6], fq_line[2]}),
    .fd_valid          ({fd_valid[6], fd_valid[2]}),
    .fd_line           (column_fd_line[2]),
    .fd_beat           (column_fd_beat[2]),
    .fd_data           (column_fd_data[2]),
    .ev_valid          ({ev_valid[6], ev_valid[2]}),
    .ev_tile           ({ev_tile[6], ev_tile[2]}),
    .ev_beat           ({ev_beat[6], ev_beat[2]}),
    .ev_data           ({ev_data[6], ev_data[2]}),
    .ev_credit         ({ev_credit[6], ev_credit[2]}),
    .ev_done           ({ev_done[6], ev_done[2]}),
    .bs_valid          (column_bs_valid[2]),
    .bs_index          (column_bs_index[2]),
    .bs_word           (column_bs_word[2]),
    .bs_data           (column_bs_data[2]),
    .ctl_wake          ({ctl_wake[6], ctl_wake[2]}),
    .ctl_cmd_valid     (column_cmd_valid[2]),
    .ctl_cmd           (column_cmd[2]),
    .sts_idle          ({sts_idle[6], sts_idle[2]}),
    .sts_cmd_done      ({sts_cmd_done[6], sts_cmd_done[2]})
  );

  rop_spine_stage #(
    .COLUMN (3)
  ) u_spine_3 (
    .clk               (clk),
    .test_mode         (test_mode),
    .rst_pin_n         (rst_n),
    .reset_in_n        (reset_chain_n[3]),
    .reset_out_n       (reset_chain_n[4]),
    .quad0_in_valid    (quad0_valid[3]),
    .quad0_in_slice    (quad0_slice[3]),
    .quad0_in_data     (quad0_data[3]),
    .quad1_in_valid    (quad1_valid[3]),
    .quad1_in_slice    (quad1_slice[3]),
    .quad1_in_data     (quad1_data[3]),
    .quad0_out_valid   (quad0_valid[4]),
    .quad0_out_slice   (quad0_slice[4]),
    .quad0_out_data    (quad0_data[4]),
    .quad1_out_valid   (quad1_valid[4]),
    .quad1_out_slice   (quad1_slice[4]),
    .quad1_out_data    (quad1_data[4]),
    .bs_in_valid       (bs_chain_valid[3]),
    .bs_in_index       (bs_chain_index[3]),
    .bs_in_word        (bs_chain_word[3]),
    .bs_in_data        (bs_chain_data[3]),
    .bs_out_valid      (bs_chain_valid[4]),
    .bs_out_index      (bs_chain_index[4]),
    .bs_out_word       (bs_chain_word[4]),
    .bs_out_data       (bs_chain_data[4]),
    .cmd_in_valid      (cmd_chain_valid[3]),
    .cmd_in_code       (cmd_chain_code[3]),
    .cmd_out_valid     (cmd_chain_valid[4]),
    .cmd_out_code      (cmd_chain_code[4]),
    .wake_west_in      (wake_west[3]),
    .wake_west_out     (wake_west[4]),
    .wake_east_in      (wake_east[4]),
    .wake_east_out     (wake_east[3]),
    .evict_in_valid    (evict_valid[3]),
    .evict_in_slice    (evict_slice[3]),
    .evict_in_tile     (evict_tile[3]),
    .evict_in_beat     (evict_beat[3]),
    .evict_in_data     (evict_data[3]),
    .evict_out_valid   (evict_valid[4]),
    .evict_out_slice   (evict_slice[4]),
    .evict_out_tile    (evict_tile[4]),
    .evict_out_beat    (evict_beat[4]),
    .evict_out_data    (evict_data[4]),
    .arrive_in         (evict_arrive[3]),
    .arrive_out        (evict_arrive[4]),
    .grant_in_valid    (grant_valid[4]),
    .grant_in_slice    (grant_slice[4]),
    .grant_out_valid   (grant_valid[3]),
    .grant_out_slice   (grant_slice[3]),
    .done_in_valid     (done_valid[4]),
    .done_in_slice     (done_slice[4]),
    .done_out_valid    (done_valid[3]),
    .done_out_slice    (done_slice[3]),
    .request_in_valid  (request_valid[3]),
    .request_in_slice  (request_slice[3]),
    .request_in_tile   (request_tile[3]),
    .request_in_line   (request_line[3]),
    .request_out_valid (request_valid[4]),
    .request_out_slice (request_slice[4]),
    .request_out_tile  (request_tile[4]),
    .request_out_line  (request_line[4]),
    .fill_in_valid     (fill_valid[4]),
    .fill_in_loaded    (fill_valid[4]),
    .fill_in_slice     (fill_slice[4]),
    .fill_in_line      (fill_line[4]),
    .fill_in_beat      (fill_beat[4]),
    .fill_in_data      (fill_data[4]),
    .fill_out_valid    (fill_valid[3]),
    .fill_out_slice    (fill_slice[3]),
    .fill_out_line     (fill_line[3]),
    .fill_out_beat     (fill_beat[3]),
    .fill_out_data     (fill_data[3]),
    .fill_match        (fill_match),
    .fill_loaded       (fill_loaded),
    .credit_in         (credit_chain[4]),
    .idle_in           (idle_chain[4]),
    .cmd_done_in       (cmd_done_chain[4]),
    .drop_in           (drop_chain[4]),
    .link_in           (link_chain[4]),
    .credit_out        (credit_chain[3]),
    .idle_out          (idle_chain[3]),
    .cmd_done_out      (cmd_done_chain[3]),
    .drop_out          (drop_chain[3]),
    .link_out          (link_chain[3]),
    .slice_rst_n       (column_rst_n[3]),
    .qd_valid          ({qd_valid[7], qd_valid[3]}),
    .qd_quad           ({qd_quad[7], qd_quad[3]}),
    .sts_qcredit       ({sts_qcredit[7], sts_qcredit[3]}),
    .fq_valid          ({fq_valid[7], fq_valid[3]}),
    .fq_tile           ({fq_tile[7], fq_tile[3]}),
    .fq_line           ({fq_line[7], fq_line[3]}),
    .fd_valid          ({fd_valid[7], fd_valid[3]}),
    .fd_line           (column_fd_line[3]),
    .fd_beat           (column_fd_beat[3]),
    .fd_data           (column_fd_data[3]),
    .ev_valid          ({ev_valid[7], ev_valid[3]}),
    .ev_tile           ({ev_tile[7], ev_tile[3]}),
    .ev_beat           ({ev_beat[7], ev_beat[3]}),
    .ev_data           ({ev_data[7], ev_data[3]}),
    .ev_credit         ({ev_credit[7], ev_credit[3]}),
    .ev_done           ({ev_done[7], ev_done[3]}),
    .bs_valid          (column_bs_valid[3]),
    .bs_index          (column_bs_index[3]),
    .bs_word           (column_bs_word[3]),
    .bs_data           (column_bs_data[3]),
    .ctl_wake          ({ctl_wake[7], ctl_wake[3]}),
    .ctl_cmd_valid     (column_cmd_valid[3]),
    .ctl_cmd           (column_cmd[3]),
    .sts_idle          ({sts_idle[7], sts_idle[3]}),
    .sts_cmd_done      ({sts_cmd_done[7], sts_cmd_done[3]})
  );

  // EAST END

  rop_link_control u_link_control (
    .clk         (clk),
    .test_mode   (test_mode),
    .rst_pin_n   (rst_n),
    .chain_rst_n (reset_chain_n[4]),
    .sync_rst_n  (east_sync_rst_n),
    .east_rst_n  (east_rst_n),
    .l2f_link_up (l2f_link_up),
    .l2e_link_up (l2e_link_up),
    .link_up     (link_up)
  );

  rop_fill_arbiter u_fill_arbiter (
    .clk            (clk),
    .rst_n          (east_rst_n),
    .link_up        (link_up),
    .request_valid  (request_valid[4]),
    .request_slice  (request_slice[4]),
    .request_tile   (request_tile[4]),
    .request_line   (request_line[4]),
    .fill_close     (fill_close),
    .fill_open      (fill_open),
    .fill_line      (open_line),
    .l2f_req_valid  (l2f_req_valid),
    .l2f_req_tile   (l2f_req_tile),
    .l2f_req_id     (l2f_req_id),
    .l2f_req_credit (l2f_req_credit)
  );

  // The last column's fill registers are the pin registers of the fill
  // responses, and the decode reads them in place.
  assign fill_valid[4] = l2f_rsp_valid & link_up;
  assign fill_slice[4] = l2f_rsp_id[8:6];
  assign fill_line[4] = l2f_rsp_id[5:0];
  assign fill_beat[4] = l2f_rsp_beat;
  assign fill_data[4] = l2f_rsp_data;

  rop_fill_decode u_fill_decode (
    .beat_loaded  (fill_loaded),
    .beat_slice   (fill_slice[3]),
    .beat_line    (fill_line[3]),
    .beat_number  (fill_beat[3]),
    .fill_open    (fill_open),
    .fill_line    (open_line),
    .fill_close   (fill_close),
    .beat_match   (fill_match),
    .beat_dropped (drop_chain[4])
  );

  rop_evict_arbiter u_evict_arbiter (
    .clk         (clk),
    .rst_n       (east_rst_n),
    .link_up     (link_up),
    .arrive      (evict_arrive[4]),
    .grant_valid (grant_valid[4]),
    .grant_slice (grant_slice[4]),
    .sent_valid  (l2e_valid),
    .sent_slice  (evict_slice[4]),
    .done_valid  (done_valid[4]),
    .done_slice  (done_slice[4]),
    .l2e_credit  (l2e_credit)
  );

  // The last column's merge registers drive the evict channel. A beat still
  // in them when a core reset takes the link down is held back.
  assign l2e_valid = evict_valid[4] & link_up;
  assign l2e_tile = evict_tile[4];
  assign l2e_beat = evict_beat[4];
  assign l2e_data = evict_data[4];

  // An open fill keeps its slice awake, so every fill beat finds the slice's
  // clock running.
  assign wake_east[4] = fill_open;
  assign link_chain[4] = {l2e_link_up, l2f_link_up};
  assign credit_chain[4] = 8'h00;
  assign idle_chain[4] = 8'h00;
  assign cmd_done_chain[4] = 8'h00;

  // SLICES
  // The top's own chains are stitched after placement and tied off here.
  assign scan_out[3:0] = 4'b0000;

  rop_slice u_slice_0 (
    .clk           (clk),
    .rst_n         (column_rst_n[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4]),
    .qd_valid      (qd_valid[0]),
    .qd_quad       (qd_quad[0]),
    .sts_qcredit   (sts_qcredit[0]),
    .fq_valid      (fq_valid[0]),
    .fq_tile       (fq_tile[0]),
    .fq_line       (fq_line[0]),
    .fd_valid      (fd_valid[0]),
    .fd_line       (column_fd_line[0]),
    .fd_beat       (column_fd_beat[0]),
    .fd_data       (column_fd_data[0]),
    .ev_valid      (ev_valid[0]),
    .ev_tile       (ev_tile[0]),
    .ev_beat       (ev_beat[0]),
    .ev_data       (ev_data[0]),
    .ev_credit     (ev_credit[0]),
    .ev_done       (ev_done[0]),
    .bs_valid      (column_bs_valid[0]),
    .bs_index      (column_bs_index[0]),
    .bs_word       (column_bs_word[0]),
    .bs_data       (column_bs_data[0]),
    .ctl_wake      (ctl_wake[0]),
    .ctl_cmd_valid (column_cmd_valid[0]),
    .ctl_cmd       (column_cmd[0]),
    .sts_idle      (sts_idle[0]),
    .sts_cmd_done  (sts_cmd_done[0])
  );

  rop_slice u_slice_1 (
    .clk           (clk),
    .rst_n         (column_rst_n[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8]),
    .qd_valid      (qd_valid[1]),
    .qd_quad       (qd_quad[1]),
    .sts_qcredit   (sts_qcredit[1]),
    .fq_valid      (fq_valid[1]),
    .fq_tile       (fq_tile[1]),
    .fq_line       (fq_line[1]),
    .fd_valid      (fd_valid[1]),
    .fd_line       (column_fd_line[1]),
    .fd_beat       (column_fd_beat[1]),
    .fd_data       (column_fd_data[1]),
    .ev_valid      (ev_valid[1]),
    .ev_tile       (ev_tile[1]),
    .ev_beat       (ev_beat[1]),
    .ev_data       (ev_data[1]),
    .ev_credit     (ev_credit[1]),
    .ev_done       (ev_done[1]),
    .bs_valid      (column_bs_valid[1]),
    .bs_index      (column_bs_index[1]),
    .bs_word       (column_bs_word[1]),
    .bs_data       (column_bs_data[1]),
    .ctl_wake      (ctl_wake[1]),
    .ctl_cmd_valid (column_cmd_valid[1]),
    .ctl_cmd       (column_cmd[1]),
    .sts_idle      (sts_idle[1]),
    .sts_cmd_done  (sts_cmd_done[1])
  );

  rop_slice u_slice_2 (
    .clk           (clk),
    .rst_n         (column_rst_n[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12]),
    .qd_valid      (qd_valid[2]),
    .qd_quad       (qd_quad[2]),
    .sts_qcredit   (sts_qcredit[2]),
    .fq_valid      (fq_valid[2]),
    .fq_tile       (fq_tile[2]),
    .fq_line       (fq_line[2]),
    .fd_valid      (fd_valid[2]),
    .fd_line       (column_fd_line[2]),
    .fd_beat       (column_fd_beat[2]),
    .fd_data       (column_fd_data[2]),
    .ev_valid      (ev_valid[2]),
    .ev_tile       (ev_tile[2]),
    .ev_beat       (ev_beat[2]),
    .ev_data       (ev_data[2]),
    .ev_credit     (ev_credit[2]),
    .ev_done       (ev_done[2]),
    .bs_valid      (column_bs_valid[2]),
    .bs_index      (column_bs_index[2]),
    .bs_word       (column_bs_word[2]),
    .bs_data       (column_bs_data[2]),
    .ctl_wake      (ctl_wake[2]),
    .ctl_cmd_valid (column_cmd_valid[2]),
    .ctl_cmd       (column_cmd[2]),
    .sts_idle      (sts_idle[2]),
    .sts_cmd_done  (sts_cmd_done[2])
  );

  rop_slice u_slice_3 (
    .clk           (clk),
    .rst_n         (column_rst_n[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[19:16]),
    .scan_out      (scan_out[19:16]),
    .qd_valid      (qd_valid[3]),
    .qd_quad       (qd_quad[3]),
    .sts_qcredit   (sts_qcredit[3]),
    .fq_valid      (fq_valid[3]),
    .fq_tile       (fq_tile[3]),
    .fq_line       (fq_line[3]),
    .fd_valid      (fd_valid[3]),
    .fd_line       (column_fd_line[3]),
    .fd_beat       (column_fd_beat[3]),
    .fd_data       (column_fd_data[3]),
    .ev_valid      (ev_valid[3]),
    .ev_tile       (ev_tile[3]),
    .ev_beat       (ev_beat[3]),
    .ev_data       (ev_data[3]),
    .ev_credit     (ev_credit[3]),
    .ev_done       (ev_done[3]),
    .bs_valid      (column_bs_valid[3]),
    .bs_index      (column_bs_index[3]),
    .bs_word       (column_bs_word[3]),
    .bs_data       (column_bs_data[3]),
    .ctl_wake      (ctl_wake[3]),
    .ctl_cmd_valid (column_cmd_valid[3]),
    .ctl_cmd       (column_cmd[3]),
    .sts_idle      (sts_idle[3]),
    .sts_cmd_done  (sts_cmd_done[3])
  );

  rop_slice u_slice_4 (
    .clk           (clk),
    .rst_n         (column_rst_n[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[23:20]),
    .scan_out      (scan_out[23:20]),
    .qd_valid      (qd_valid[4]),
    .qd_quad       (qd_quad[4]),
    .sts_qcredit   (sts_qcredit[4]),
    .fq_valid      (fq_valid[4]),
    .fq_tile       (fq_tile[4]),
    .fq_line       (fq_line[4]),
    .fd_valid      (fd_valid[4]),
    .fd_line       (column_fd_line[0]),
    .fd_beat       (column_fd_beat[0]),
    .fd_data       (column_fd_data[0]),
    .ev_valid      (ev_valid[4]),
    .ev_tile       (ev_tile[4]),
    .ev_beat       (ev_beat[4]),
    .ev_data       (ev_data[4]),
    .ev_credit     (ev_credit[4]),
    .ev_done       (ev_done[4]),
    .bs_valid      (column_bs_valid[0]),
    .bs_index      (column_bs_index[0]),
    .bs_word       (column_bs_word[0]),
    .bs_data       (column_bs_data[0]),
    .ctl_wake      (ctl_wake[4]),
    .ctl_cmd_valid (column_cmd_valid[0]),
    .ctl_cmd       (column_cmd[0]),
    .sts_idle      (sts_idle[4]),
    .sts_cmd_done  (sts_cmd_done[4])
  );

  rop_slice u_slice_5 (
    .clk           (clk),
    .rst_n         (column_rst_n[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[27:24]),
    .scan_out      (scan_out[27:24]),
    .qd_valid      (qd_valid[5]),
    .qd_quad       (qd_quad[5]),
    .sts_qcredit   (sts_qcredit[5]),
    .fq_valid      (fq_valid[5]),
    .fq_tile       (fq_tile[5]),
    .fq_line       (fq_line[5]),
    .fd_valid      (fd_valid[5]),
    .fd_line       (column_fd_line[1]),
    .fd_beat       (column_fd_beat[1]),
    .fd_data       (column_fd_data[1]),
    .ev_valid      (ev_valid[5]),
    .ev_tile       (ev_tile[5]),
    .ev_beat       (ev_beat[5]),
    .ev_data       (ev_data[5]),
    .ev_credit     (ev_credit[5]),
    .ev_done       (ev_done[5]),
    .bs_valid      (column_bs_valid[1]),
    .bs_index      (column_bs_index[1]),
    .bs_word       (column_bs_word[1]),
    .bs_data       (column_bs_data[1]),
    .ctl_wake      (ctl_wake[5]),
    .ctl_cmd_valid (column_cmd_valid[1]),
    .ctl_cmd       (column_cmd[1]),
    .sts_idle      (sts_idle[5]),
    .sts_cmd_done  (sts_cmd_done[5])
  );

  rop_slice u_slice_6 (
    .clk           (clk),
    .rst_n         (column_rst_n[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[31:28]),
    .scan_out      (scan_out[31:28]),
    .qd_valid      (qd_valid[6]),
    .qd_quad       (qd_quad[6]),
    .sts_qcredit   (sts_qcredit[6]),
    .fq_valid      (fq_valid[6]),
    .fq_tile       (fq_tile[6]),
    .fq_line       (fq_line[6]),
    .fd_valid      (fd_valid[6]),
    .fd_line       (column_fd_line[2]),
    .fd_beat       (column_fd_beat[2]),
    .fd_data       (column_fd_data[2]),
    .ev_valid      (ev_valid[6]),
    .ev_tile       (ev_tile[6]),
    .ev_beat       (ev_beat[6]),
    .ev_data       (ev_data[6]),
    .ev_credit     (ev_credit[6]),
    .ev_done       (ev_done[6]),
    .bs_valid      (column_bs_valid[2]),
    .bs_index      (column_bs_index[2]),
    .bs_word       (column_bs_word[2]),
    .bs_data       (column_bs_data[2]),
    .ctl_wake      (ctl_wake[6]),
    .ctl_cmd_valid (column_cmd_valid[2]),
    .ctl_cmd       (column_cmd[2]),
    .sts_idle      (sts_idle[6]),
    .sts_cmd_done  (sts_cmd_done[6])
  );

  rop_slice u_slice_7 (
    .clk           (clk),
    .rst_n         (column_rst_n[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[35:32]),
    .scan_out      (scan_out[35:32]),
    .qd_valid      (qd_valid[7]),
    .qd_quad       (qd_quad[7]),
    .sts_qcredit   (sts_qcredit[7]),
    .fq_valid      (fq_valid[7]),
    .fq_tile       (fq_tile[7]),
    .fq_line       (fq_line[7]),
    .fd_valid      (fd_valid[7]),
    .fd_line       (column_fd_line[3]),
    .fd_beat       (column_fd_beat[3]),
    .fd_data       (column_fd_data[3]),
    .ev_valid      (ev_valid[7]),
    .ev_tile       (ev_tile[7]),
    .ev_beat       (ev_beat[7]),
    .ev_data       (ev_data[7]),
    .ev_credit     (ev_credit[7]),
    .ev_done       (ev_done[7]),
    .bs_valid      (column_bs_valid[3]),
    .bs_index      (column_bs_index[3]),
    .bs_word       (column_bs_word[3]),
    .bs_data       (column_bs_data[3]),
    .ctl_wake      (ctl_wake[7]),
    .ctl_cmd_valid (column_cmd_valid[3]),
    .ctl_cmd       (column_cmd[3]),
    .sts_idle      (sts_idle[7]),
    .sts_cmd_done  (sts_cmd_done[7])
  );

endmodule
