module cta_top (
  input  logic         ig0_cell_valid,
  input  logic [511:0] ig0_cell_data,
  input  logic [31:0]  ig0_cell_sb,
  output logic         ig0_cell_credit,
  input  logic         ig0_desc_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]  ig0_desc,
  // verilator lint_on UNUSEDSIGNAL
  output logic         ig0_dec_valid,
  output logic [15:0]  ig0_dec,

  input  logic         ig1_cell_valid,
  input  logic [511:0] ig1_cell_data,
  input  logic [31:0]  ig1_cell_sb,
  output logic         ig1_cell_credit,
  input  logic         ig1_desc_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]  ig1_desc,
  // verilator lint_on UNUSEDSIGNAL
  output logic         ig1_dec_valid,
  output logic [15:0]  ig1_dec,

  input  logic         ig2_cell_valid,
  input  logic [511:0] ig2_cell_data,
  input  logic [31:0]  ig2_cell_sb,
  output logic         ig2_cell_credit,
  input  logic         ig2_desc_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]  ig2_desc,
  // verilator lint_on UNUSEDSIGNAL
  output logic         ig2_dec_valid,
  output logic [15:0]  ig2_dec,

  input  logic         ig3_cell_valid,
  input  logic [511:0] ig3_cell_data,
  input  logic [31:0]  ig3_cell_sb,
  output logic         ig3_cell_credit,
  input  logic         ig3_desc_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]  ig3_desc,
  // verilator lint_on UNUSEDSIGNAL
  output logic         ig3_dec_valid,
  output logic [15:0]  ig3_dec,

  output logic         eg0_cell_valid,
  output logic [511:0] eg0_cell_data,
  output logic [31:0]  eg0_cell_sb,
  input  logic         eg0_credit,

  output logic         eg1_cell_valid,
  output logic [511:0] eg1_cell_data,
  output logic [31:0]  eg1_cell_sb,
  input  logic         eg1_credit,

  output logic         eg2_cell_valid,
  output logic [511:0] eg2_cell_data,
  output logic [31:0]  eg2_cell_sb,
  input  logic         eg2_credit,

  output logic         eg3_cell_valid,
  output logic [511:0] eg3_cell_data,
  output logic [31:0]  eg3_cell_sb,
  input  logic         eg3_credit,

  output logic         bf0_req_valid,
  output logic [31:0]  bf0_req_addr,
  input  logic         bf0_rd_valid,
  input  logic [511:0] bf0_rd_data,
  input  logic [31:0]  bf0_rd_sb,

  output logic         bf1_req_valid,
  output logic [31:0]  bf1_req_addr,
  input  logic         bf1_rd_valid,
  input  logic [511:0] bf1_rd_data,
  input  logic [31:0]  bf1_rd_sb,

  output logic         bf2_req_valid,
  output logic [31:0]  bf2_req_addr,
  input  logic         bf2_rd_valid,
  input  logic [511:0] bf2_rd_data,
  input  logic [31:0]  bf2_rd_sb,

  output logic         bf3_req_valid,
  output logic [31:0]  bf3_req_addr,
  input  logic         bf3_rd_valid,
  input  logic [511:0] bf3_rd_data,
  input  logic [31:0]  bf3_rd_sb,

  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]  bf_state,
  // verilator lint_on UNUSEDSIGNAL

  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]  haddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [2:0]   hburst,
  input  logic [3:0]   hprot,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic [31:0]  hrdata,
  output logic         hreadyout,
  output logic         hresp,

  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [24:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [24:0]  scan_out
);

  // resets
  logic                core_rst_sync_n;
  logic                core_rst_n;
  logic                fabric_rst_sync_n;
  logic                fabric_rst_n;
  logic                core_ready;
  logic                crossing_rst_n;

  // input and broadcast stations
  logic [3:0][3:0]     head_slice;
  logic [3:0][7:0]     head_port;
  logic [3:0][3:0]     head_request;
  logic [3:0][511:0]   head_data;
  logic [3:0][31:0]    head_sb;
  logic [3:0]          head_pop;
  logic [3:0][3:0]     grant;
  logic [3:0]          ct_valid;
  logic [3:0][511:0]   ct_data;
  logic [3:0][31:0]    ct_sb;
  logic [3:0]          ct_ready;
  logic [3:0][7:0]     ct_hungry;

  // descriptors and decisions
  logic [3:0]          desc_valid;
  logic [19:0]         desc_port;
  logic [11:0]         desc_iport;
  logic [31:0]         desc_len;
  logic [3:0]          dec_valid;
  logic [63:0]         dec_data;

  // notices
  logic [15:0]         dn_valid;
  logic [47:0]         dn_port;
  logic [15:0]         dn_ct;
  logic [127:0]        dn_len;
  logic [3:0]          rel_arrive_valid;
  logic [11:0]         rel_arrive_port;
  logic [3:0]          rel_leave_valid;
  logic [11:0]         rel_leave_port;
  logic [3:0]          rel_leave_ct;

  // buffer
  logic [3:0][2:0]     bf_req_port;
  logic [31:0]         bst_queued;
  logic [18:0]         bst_occupancy;

  // configuration and its crossing
  logic                cfg_ct_enable;
  logic [18:0]         cfg_threshold;
  logic [95:0]         cfg_ig_speed;
  logic [95:0]         cfg_eg_speed;
  logic                request;
  logic [3:0]          request_index;
  logic                request_write;
  logic [31:0]         request_data;
  logic                acknowledge;
  logic [31:0]         read_data;

  // core reset, retimed once for the own logic like in every partition
  cta_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (core_rst_sync_n)
  );

  always_ff @(posedge clk) begin
    core_rst_n <= core_rst_sync_n;
  end

  // fabric reset, retimed once so that the slave starts on the third edge like the core
  cta_reset_sync u_fabric_reset_sync (
    .clk       (hclk),
    .rst_n_in  (hresetn),
    .rst_n_out (fabric_rst_sync_n)
  );

  always_ff @(posedge hclk) begin
    fabric_rst_n <= fabric_rst_sync_n;
  end

  // core ready in hclk, fabric reset in clk for the core half of the crossing
  cta_reset_sync u_core_ready_sync (
    .clk       (hclk),
    .rst_n_in  (rst_n),
    .rst_n_out (core_ready)
  );

  cta_reset_sync u_crossing_reset_sync (
    .clk       (clk),
    .rst_n_in  (hresetn),
    .rst_n_out (crossing_rst_n)
  );

  // input stations
  top_input_station u_input0 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .cell_valid      (ig0_cell_valid),
    .cell_data       (ig0_cell_data),
    .cell_sb         (ig0_cell_sb),
    .cell_credit     (ig0_cell_credit),
    .desc_valid      (ig0_desc_valid),
    .desc            (ig0_desc[15:0]),
    .elig_desc_valid (desc_valid[0]),
    .elig_desc_port  (desc_port[4:0]),
    .elig_desc_iport (desc_iport[2:0]),
    .elig_desc_len   (desc_len[7:0]),
    .head_slice      (head_slice[0]),
    .head_port       (head_port[0]),
    .head_data       (head_data[0]),
    .head_sb         (head_sb[0]),
    .head_pop        (head_pop[0])
  );

  top_input_station u_input1 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .cell_valid      (ig1_cell_valid),
    .cell_data       (ig1_cell_data),
    .cell_sb         (ig1_cell_sb),
    .cell_credit     (ig1_cell_credit),
    .desc_valid      (ig1_desc_valid),
    .desc            (ig1_desc[15:0]),
    .elig_desc_valid (desc_valid[1]),
    .elig_desc_port  (desc_port[9:5]),
    .elig_desc_iport (desc_iport[5:3]),
    .elig_desc_len   (desc_len[15:8]),
    .head_slice      (head_slice[1]),
    .head_port       (head_port[1]),
    .head_data       (head_data[1]),
    .head_sb         (head_sb[1]),
    .head_pop        (head_pop[1])
  );

  top_input_station u_input2 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .cell_valid      (ig2_cell_valid),
    .cell_data       (ig2_cell_data),
    .cell_sb         (ig2_cell_sb),
    .cell_credit     (ig2_cell_credit),
    .desc_valid      (ig2_desc_valid),
    .desc            (ig2_desc[15:0]),
    .elig_desc_valid (desc_valid[2]),
    .elig_desc_port  (desc_port[14:10]),
    .elig_desc_iport (desc_iport[8:6]),
    .elig_desc_len   (desc_len[23:16]),
    .head_slice      (head_slice[2]),
    .head_port       (head_port[2]),
    .head_data       (head_data[2]),
    .head_sb         (head_sb[2]),
    .head_pop        (head_pop[2])
  );

  top_input_station u_input3 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .cell_valid      (ig3_cell_valid),
    .cell_data       (ig3_cell_data),
    .cell_sb         (ig3_cell_sb),
    .cell_credit     (ig3_cell_credit),
    .desc_valid      (ig3_desc_valid),
    .desc            (ig3_desc[15:0]),
    .elig_desc_valid (desc_valid[3]),
    .elig_desc_port  (desc_port[19:15]),
    .elig_desc_iport (desc_iport[11:9]),
    .elig_desc_len   (desc_len[31:24]),
    .head_slice      (head_slice[3]),
    .head_port       (head_port[3]),
    .head_data       (head_data[3]),
    .head_sb         (head_sb[3]),
    .head_pop        (head_pop[3])
  );

  // broadcast stations, one per slice
  for (genvar slice = 0; slice < 4; slice++) begin : g_head_request
    for (genvar pipeline = 0; pipeline < 4; pipeline++) begin : g_pipeline
      assign head_request[slice][pipeline] = head_slice[pipeline][slice];
    end
  end

  top_broadcast_station u_broadcast0 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .head_request (head_request[0]),
    .head_port    (head_port),
    .head_data    (head_data),
    .head_sb      (head_sb),
    .grant        (grant[0]),
    .ct_ready     (ct_ready[0]),
    .ct_hungry    (ct_hungry[0]),
    .ct_valid     (ct_valid[0]),
    .ct_data      (ct_data[0]),
    .ct_sb        (ct_sb[0])
  );

  top_broadcast_station u_broadcast1 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .head_request (head_request[1]),
    .head_port    (head_port),
    .head_data    (head_data),
    .head_sb      (head_sb),
    .grant        (grant[1]),
    .ct_ready     (ct_ready[1]),
    .ct_hungry    (ct_hungry[1]),
    .ct_valid     (ct_valid[1]),
    .ct_data      (ct_data[1]),
    .ct_sb        (ct_sb[1])
  );

  top_broadcast_station u_broadcast2 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .head_request (head_request[2]),
    .head_port    (head_port),
    .head_data    (head_data),
    .head_sb      (head_sb),
    .grant        (grant[2]),
    .ct_ready     (ct_ready[2]),
    .ct_hungry    (ct_hungry[2]),
    .ct_valid     (ct_valid[2]),
    .ct_data      (ct_data[2]),
    .ct_sb        (ct_sb[2])
  );

  top_broadcast_station u_broadcast3 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .head_request (head_request[3]),
    .head_port    (head_port),
    .head_data    (head_data),
    .head_sb      (head_sb),
    .grant        (grant[3]),
    .ct_ready     (ct_ready[3]),
    .ct_hungry    (ct_hungry[3]),
    .ct_valid     (ct_valid[3]),
    .ct_data      (ct_data[3]),
    .ct_sb        (ct_sb[3])
  );

  // a head targets one slice only, so at most one station grants it
  assign head_pop = grant[0] | grant[1] | grant[2] | grant[3];

  // slices
  cta_slice u_slice0 (
    .clk              (clk),
    .rst_n            (core_rst_sync_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[3:0]),
    .scan_out         (scan_out[3:0]),
    .ct_valid         (ct_valid[0]),
    .ct_data          (ct_data[0]),
    .ct_sb            (ct_sb[0]),
    .ct_ready         (ct_ready[0]),
    .ct_hungry        (ct_hungry[0]),
    .dn_valid         (dn_valid[3:0]),
    .dn_port          (dn_port[11:0]),
    .dn_ct            (dn_ct[3:0]),
    .dn_len           (dn_len[31:0]),
    .rel_arrive_valid (rel_arrive_valid[0]),
    .rel_arrive_port  (rel_arrive_port[2:0]),
    .rel_leave_valid  (rel_leave_valid[0]),
    .rel_leave_port   (rel_leave_port[2:0]),
    .rel_leave_ct     (rel_leave_ct[0]),
    .eg_valid         (eg0_cell_valid),
    .eg_data          (eg0_cell_data),
    .eg_sb            (eg0_cell_sb),
    .eg_credit        (eg0_credit),
    .bf_req_valid     (bf0_req_valid),
    .bf_req_port      (bf_req_port[0]),
    .bf_rd_valid      (bf0_rd_valid),
    .bf_rd_data       (bf0_rd_data),
    .bf_rd_sb         (bf0_rd_sb),
    .cfg_eg_speed     (cfg_eg_speed[23:0])
  );

  cta_slice u_slice1 (
    .clk              (clk),
    .rst_n            (core_rst_sync_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[7:4]),
    .scan_out         (scan_out[7:4]),
    .ct_valid         (ct_valid[1]),
    .ct_data          (ct_data[1]),
    .ct_sb            (ct_sb[1]),
    .ct_ready         (ct_ready[1]),
    .ct_hungry        (ct_hungry[1]),
    .dn_valid         (dn_valid[7:4]),
    .dn_port          (dn_port[23:12]),
    .dn_ct            (dn_ct[7:4]),
    .dn_len           (dn_len[63:32]),
    .rel_arrive_valid (rel_arrive_valid[1]),
    .rel_arrive_port  (rel_arrive_port[5:3]),
    .rel_leave_valid  (rel_leave_valid[1]),
    .rel_leave_port   (rel_leave_port[5:3]),
    .rel_leave_ct     (rel_leave_ct[1]),
    .eg_valid         (eg1_cell_valid),
    .eg_data          (eg1_cell_data),
    .eg_sb            (eg1_cell_sb),
    .eg_credit        (eg1_credit),
    .bf_req_valid     (bf1_req_valid),
    .bf_req_port      (bf_req_port[1]),
    .bf_rd_valid      (bf1_rd_valid),
    .bf_rd_data       (bf1_rd_data),
    .bf_rd_sb         (bf1_rd_sb),
    .cfg_eg_speed     (cfg_eg_speed[47:24])
  );

  cta_slice u_slice2 (
    .clk              (clk),
    .rst_n            (core_rst_sync_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[11:8]),
    .scan_out         (scan_out[11:8]),
    .ct_valid         (ct_valid[2]),
    .ct_data          (ct_data[2]),
    .ct_sb            (ct_sb[2]),
    .ct_ready         (ct_ready[2]),
    .ct_hungry        (ct_hungry[2]),
    .dn_valid         (dn_valid[11:8]),
    .dn_port          (dn_port[35:24]),
    .dn_ct            (dn_ct[11:8]),
    .dn_len           (dn_len[95:64]),
    .rel_arrive_valid (rel_arrive_valid[2]),
    .rel_arrive_port  (rel_arrive_port[8:6]),
    .rel_leave_valid  (rel_leave_valid[2]),
    .rel_leave_port   (rel_leave_port[8:6]),
    .rel_leave_ct     (rel_leave_ct[2]),
    .eg_valid         (eg2_cell_valid),
    .eg_data          (eg2_cell_data),
    .eg_sb            (eg2_cell_sb),
    .eg_credit        (eg2_credit),
    .bf_req_valid     (bf2_req_valid),
    .bf_req_port      (bf_req_port[2]),
    .bf_rd_valid      (bf2_rd_valid),
    .bf_rd_data       (bf2_rd_data),
    .bf_rd_sb         (bf2_rd_sb),
    .cfg_eg_speed     (cfg_eg_speed[71:48])
  );

  cta_slice u_slice3 (
    .clk              (clk),
    .rst_n            (core_rst_sync_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[15:12]),
    .scan_out         (scan_out[15:12]),
    .ct_valid         (ct_valid[3]),
    .ct_data          (ct_data[3]),
    .ct_sb            (ct_sb[3]),
    .ct_ready         (ct_ready[3]),
    .ct_hungry        (ct_hungry[3]),
    .dn_valid         (dn_valid[15:12]),
    .dn_port          (dn_port[47:36]),
    .dn_ct            (dn_ct[15:12]),
    .dn_len           (dn_len[127:96]),
    .rel_arrive_valid (rel_arrive_valid[3]),
    .rel_arrive_port  (rel_arrive_port[11:9]),
    .rel_leave_valid  (rel_leave_valid[3]),
    .rel_leave_port   (rel_leave_port[11:9]),
    .rel_leave_ct     (rel_leave_ct[3]),
    .eg_valid         (eg3_cell_valid),
    .eg_data          (eg3_cell_data),
    .eg_sb            (eg3_cell_sb),
    .eg_credit        (eg3_credit),
    .bf_req_valid     (bf3_req_valid),
    .bf_req_port      (bf_req_port[3]),
    .bf_rd_valid      (bf3_rd_valid),
    .bf_rd_data       (bf3_rd_data),
    .bf_rd_sb         (bf3_rd_sb),
    .cfg_eg_speed     (cfg_eg_speed[95:72])
  );

  // buffer requests carry the slice number above the local port
  assign bf0_req_addr = {27'd0, 2'd0, bf_req_port[0]};
  assign bf1_req_addr = {27'd0, 2'd1, bf_req_port[1]};
  assign bf2_req_addr = {27'd0, 2'd2, bf_req_port[2]};
  assign bf3_req_addr = {27'd0, 2'd3, bf_req_port[3]};

  // buffer state, registered once here and again in the eligibility partition
  always_ff @(posedge clk) begin
    bst_queued <= bf_state[31:0];
    bst_occupancy <= bf_state[50:32];
  end

  // eligibility
  cta_elig u_elig (
    .clk              (clk),
    .rst_n            (core_rst_sync_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[19:16]),
    .scan_out         (scan_out[19:16]),
    .desc_valid       (desc_valid),
    .desc_port        (desc_port),
    .desc_iport       (desc_iport),
    .desc_len         (desc_len),
    .dec_valid        (dec_valid),
    .dec_data         (dec_data),
    .dn_valid         (dn_valid),
    .dn_port          (dn_port),
    .dn_ct            (dn_ct),
    .dn_len           (dn_len),
    .rel_arrive_valid (rel_arrive_valid),
    .rel_arrive_port  (rel_arrive_port),
    .rel_leave_valid  (rel_leave_valid),
    .rel_leave_port   (rel_leave_port),
    .rel_leave_ct     (rel_leave_ct),
    .bst_queued       (bst_queued),
    .bst_occupancy    (bst_occupancy),
    .cfg_ct_enable    (cfg_ct_enable),
    .cfg_threshold    (cfg_threshold),
    .cfg_ig_speed     (cfg_ig_speed),
    .cfg_eg_speed     (cfg_eg_speed)
  );

  // decisions straight from the partition's registers
  assign ig0_dec_valid = dec_valid[0];
  assign ig0_dec = dec_data[15:0];
  assign ig1_dec_valid = dec_valid[1];
  assign ig1_dec = dec_data[31:16];
  assign ig2_dec_valid = dec_valid[2];
  assign ig2_dec = dec_data[47:32];
  assign ig3_dec_valid = dec_valid[3];
  assign ig3_dec = dec_data[63:48];

  // register access
  top_ahb_slave u_ahb_slave (
    .hclk          (hclk),
    .rst_n         (fabric_rst_n),
    .scan_en       (scan_en),
    .core_ready    (core_ready),
    .hsel          (hsel),
    .haddr         (haddr[7:0]),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hready        (hready),
    .hrdata        (hrdata),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .request       (request),
    .request_index (request_index),
    .request_write (request_write),
    .request_data  (request_data),
    .acknowledge   (acknowledge),
    .read_data     (read_data)
  );

  top_register_file u_register_file (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .crossing_rst_n (crossing_rst_n),
    .scan_en        (scan_en),
    .request        (request),
    .request_index  (request_index),
    .request_write  (request_write),
    .request_data   (request_data),
    .acknowledge    (acknowledge),
    .read_data      (read_data),
    .decision_valid (dec_valid),
    .decision_ct    ({dec_data[48], dec_data[32], dec_data[16], dec_data[0]}),
    .cfg_ct_enable  (cfg_ct_enable),
    .cfg_threshold  (cfg_threshold),
    .cfg_ig_speed   (cfg_ig_speed),
    .cfg_eg_speed   (cfg_eg_speed)
  );

  // own chains are stitched after synthesis
  assign scan_out[24:20] = 5'd0;

endmodule
