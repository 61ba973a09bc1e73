// Line-pair compression controller between the mesh stop and the DDR5 scheduler of one channel.
module lpc #(
  parameter int ADDRESS_MATCH_DEPTH = 32
) (
  // CLOCKS, SYNC AND RESETS
  input  logic         clk_mc,
  input  logic         clk_scan,
  input  logic         div_sync,
  input  logic         rst_mc_n,
  input  logic         rst_dfi_n,
  input  logic         rst_cfg_n,

  // HOST REQUEST
  input  logic         host_req_valid,
  output logic         host_req_ready,
  input  logic         host_req_write,
  input  logic [30:0]  host_req_addr,
  input  logic [7:0]   host_req_tag,

  // HOST WRITE FLITS
  input  logic         host_wdata_valid,
  output logic         host_wdata_ready,
  input  logic [255:0] host_wdata,

  // HOST READ RETURN
  output logic         host_rdata_valid,
  input  logic         host_rdata_ready,
  output logic [255:0] host_rdata,
  output logic [7:0]   host_rdata_tag,

  // SCHEDULER WRITE
  output logic         sch_wr_valid,
  input  logic         sch_wr_ready,
  output logic [31:0]  sch_wr_addr,
  output logic [511:0] sch_wr_data,
  output logic [7:0]   sch_wr_flag,

  // SCHEDULER READ COMMAND
  output logic         sch_rd_cmd_valid,
  input  logic         sch_rd_cmd_ready,
  output logic [31:0]  sch_rd_cmd_addr,
  output logic [5:0]   sch_rd_cmd_id,

  // SCHEDULER READ DATA
  input  logic         sch_rd_valid,
  input  logic [511:0] sch_rd_data,
  input  logic [7:0]   sch_rd_flag,
  input  logic [5:0]   sch_rd_id,
  output logic         sch_dfi_phase,

  // REGISTER PORT
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  output logic         reg_cfg_phase,

  // TEST
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // CLOCKS AND RESETS
  logic clk_root;
  logic clk_dfi;
  logic clk_cfg;
  logic mc_rst;
  logic dfi_rst;
  logic cfg_rst;
  logic mc_hold;
  logic dfi_hold;
  logic cfg_hold;
  logic dfi_edge;
  logic cfg_edge;
  logic sync_error;

  lpc_clocking u_clocking (
    .clk_mc       (clk_mc),
    .clk_scan     (clk_scan),
    .test_mode    (test_mode),
    .div_sync     (div_sync),
    .rst_mc_n     (rst_mc_n),
    .rst_dfi_n    (rst_dfi_n),
    .rst_cfg_n    (rst_cfg_n),
    .clk_root     (clk_root),
    .clk_dfi      (clk_dfi),
    .clk_cfg      (clk_cfg),
    .mc_rst       (mc_rst),
    .dfi_rst      (dfi_rst),
    .cfg_rst      (cfg_rst),
    .mc_hold      (mc_hold),
    .dfi_hold     (dfi_hold),
    .cfg_hold     (cfg_hold),
    .dfi_edge     (dfi_edge),
    .cfg_edge     (cfg_edge),
    .sync_error   (sync_error),
    .sch_dfi_phase(sch_dfi_phase)
  );

  // HOST INTERFACE
  logic         req_valid;
  logic         req_ready;
  logic         req_write;
  logic [30:0]  req_addr;
  logic [7:0]   req_tag;
  logic         flit_valid;
  logic         flit_ready;
  logic [255:0] flit_data;
  logic         ret_valid;
  logic         ret_ready;
  logic [255:0] ret_data;
  logic [7:0]   ret_tag;
  logic         event_write;
  logic         event_read;

  lpc_host_if u_host_if (
    .clk             (clk_root),
    .rst             (mc_rst),
    .hold            (mc_hold),
    .test_enable     (scan_en),
    .host_req_valid  (host_req_valid),
    .host_req_ready  (host_req_ready),
    .host_req_write  (host_req_write),
    .host_req_addr   (host_req_addr),
    .host_req_tag    (host_req_tag),
    .host_wdata_valid(host_wdata_valid),
    .host_wdata_ready(host_wdata_ready),
    .host_wdata      (host_wdata),
    .host_rdata_valid(host_rdata_valid),
    .host_rdata_ready(host_rdata_ready),
    .host_rdata      (host_rdata),
    .host_rdata_tag  (host_rdata_tag),
    .req_valid       (req_valid),
    .req_ready       (req_ready),
    .req_write       (req_write),
    .req_addr        (req_addr),
    .req_tag         (req_tag),
    .flit_valid      (flit_valid),
    .flit_ready      (flit_ready),
    .flit_data       (flit_data),
    .ret_valid       (ret_valid),
    .ret_ready       (ret_ready),
    .ret_data        (ret_data),
    .ret_tag         (ret_tag),
    .event_write     (event_write),
    .event_read      (event_read)
  );

  // WRITE STAGING
  logic          miss_valid;
  logic          miss_ready;
  logic [30:0]   miss_addr;
  logic [7:0]    miss_tag;
  logic [30:0]   release_addr;
  logic          release_conflict;
  logic          stage_valid;
  logic          stage_ready;
  logic [1023:0] stage_pair;
  logic [30:0]   stage_addr;
  logic [5:0]    stage_slot;
  logic          done_valid;
  logic [5:0]    done_slot;
  logic          forward_valid;
  logic          forward_ready;
  logic [1023:0] forward_pair;
  logic [7:0]    forward_tag;
  logic          event_forward;

  lpc_staging u_staging (
    .clk             (clk_root),
    .rst             (mc_rst),
    .test_enable     (scan_en),
    .req_valid       (req_valid),
    .req_ready       (req_ready),
    .req_write       (req_write),
    .req_addr        (req_addr),
    .req_tag         (req_tag),
    .flit_valid      (flit_valid),
    .flit_ready      (flit_ready),
    .flit_data       (flit_data),
    .miss_valid      (miss_valid),
    .miss_ready      (miss_ready),
    .miss_addr       (miss_addr),
    .miss_tag        (miss_tag),
    .release_addr    (release_addr),
    .release_conflict(release_conflict),
    .stage_valid     (stage_valid),
    .stage_ready     (stage_ready),
    .stage_pair      (stage_pair),
    .stage_addr      (stage_addr),
    .stage_slot      (stage_slot),
    .done_valid      (done_valid),
    .done_slot       (done_slot),
    .forward_valid   (forward_valid),
    .forward_ready   (forward_ready),
    .forward_pair    (forward_pair),
    .forward_tag     (forward_tag),
    .event_forward   (event_forward)
  );

  // COMPRESSOR
  logic         compress_enable;
  logic [6:1]   encoding_enable;
  logic         pack_valid;
  logic         pack_plain;
  logic [3:0]   pack_encoding;
  logic [511:0] pack_data0;
  logic [511:0] pack_data1;
  logic [30:0]  pack_addr;
  logic [5:0]   pack_slot;
  logic         cwb_room;

  lpc_compressor u_compressor (
    .clk            (clk_root),
    .rst            (mc_rst),
    .test_enable    (scan_en),
    .compress_enable(compress_enable),
    .encoding_enable(encoding_enable),
    .in_valid       (stage_valid),
    .in_ready       (stage_ready),
    .in_pair        (stage_pair),
    .in_addr        (stage_addr),
    .in_slot        (stage_slot),
    .out_room       (cwb_room),
    .out_valid      (pack_valid),
    .out_plain      (pack_plain),
    .out_encoding   (pack_encoding),
    .out_data0      (pack_data0),
    .out_data1      (pack_data1),
    .out_addr       (pack_addr),
    .out_slot       (pack_slot)
  );

  // COMPRESSED WRITE BUFFER
  lpc_cwb u_cwb (
    .clk          (clk_root),
    .rst          (mc_rst),
    .clk_dfi      (clk_dfi),
    .dfi_rst      (dfi_rst),
    .dfi_hold     (dfi_hold),
    .dfi_edge     (dfi_edge),
    .test_enable  (scan_en),
    .pack_valid   (pack_valid),
    .pack_plain   (pack_plain),
    .pack_encoding(pack_encoding),
    .pack_data0   (pack_data0),
    .pack_data1   (pack_data1),
    .pack_addr    (pack_addr),
    .pack_slot    (pack_slot),
    .room         (cwb_room),
    .done_valid   (done_valid),
    .done_slot    (done_slot),
    .sch_wr_valid (sch_wr_valid),
    .sch_wr_ready (sch_wr_ready),
    .sch_wr_addr  (sch_wr_addr),
    .sch_wr_data  (sch_wr_data),
    .sch_wr_flag  (sch_wr_flag)
  );

  // READ SEQUENCER
  logic       fill_valid;
  logic [5:0] fill_id;
  logic       fill_half;
  logic       complete_valid;
  logic       complete_ready;
  logic [5:0] complete_id;
  logic [7:0] complete_tag;
  logic [3:0] complete_encoding;
  logic       event_second_fetch;

  lpc_read_seq #(
    .ADDRESS_MATCH_DEPTH(ADDRESS_MATCH_DEPTH)
  ) u_read_seq (
    .clk               (clk_root),
    .rst               (mc_rst),
    .clk_dfi           (clk_dfi),
    .dfi_rst           (dfi_rst),
    .dfi_hold          (dfi_hold),
    .dfi_edge          (dfi_edge),
    .test_enable       (scan_en),
    .miss_valid        (miss_valid),
    .miss_ready        (miss_ready),
    .miss_addr         (miss_addr),
    .miss_tag          (miss_tag),
    .release_addr      (release_addr),
    .release_conflict  (release_conflict),
    .sch_rd_cmd_valid  (sch_rd_cmd_valid),
    .sch_rd_cmd_ready  (sch_rd_cmd_ready),
    .sch_rd_cmd_addr   (sch_rd_cmd_addr),
    .sch_rd_cmd_id     (sch_rd_cmd_id),
    .sch_rd_valid      (sch_rd_valid),
    .sch_rd_flag       (sch_rd_flag),
    .sch_rd_id         (sch_rd_id),
    .fill_valid        (fill_valid),
    .fill_id           (fill_id),
    .fill_half         (fill_half),
    .complete_valid    (complete_valid),
    .complete_ready    (complete_ready),
    .complete_id       (complete_id),
    .complete_tag      (complete_tag),
    .complete_encoding (complete_encoding),
    .event_second_fetch(event_second_fetch)
  );

  // READ REASSEMBLY
  logic          unpack_valid;
  logic [1023:0] unpack_data;
  logic [3:0]    unpack_encoding;
  logic [7:0]    unpack_tag;
  logic          return_room;

  lpc_reassembly u_reassembly (
    .clk              (clk_root),
    .rst              (mc_rst),
    .clk_dfi          (clk_dfi),
    .dfi_rst          (dfi_rst),
    .dfi_edge         (dfi_edge),
    .test_enable      (scan_en),
    .sch_rd_valid     (sch_rd_valid),
    .sch_rd_data      (sch_rd_data),
    .fill_valid       (fill_valid),
    .fill_id          (fill_id),
    .fill_half        (fill_half),
    .complete_valid   (complete_valid),
    .complete_ready   (complete_ready),
    .complete_id      (complete_id),
    .complete_tag     (complete_tag),
    .complete_encoding(complete_encoding),
    .return_room      (return_room),
    .out_valid        (unpack_valid),
    .out_data         (unpack_data),
    .out_encoding     (unpack_encoding),
    .out_tag          (unpack_tag)
  );

  // DECOMPRESSOR
  logic          expand_valid;
  logic [1023:0] expand_pair;
  logic [7:0]    expand_tag;

  lpc_decompressor u_decompressor (
    .clk         (clk_root),
    .rst         (mc_rst),
    .test_enable (scan_en),
    .in_valid    (unpack_valid),
    .in_data     (unpack_data),
    .in_encoding (unpack_encoding),
    .in_tag      (unpack_tag),
    .out_valid   (expand_valid),
    .out_pair    (expand_pair),
    .out_tag     (expand_tag)
  );

  // RETURN QUEUE
  lpc_return_queue u_return_queue (
    .clk          (clk_root),
    .rst          (mc_rst),
    .test_enable  (scan_en),
    .expand_valid (expand_valid),
    .expand_pair  (expand_pair),
    .expand_tag   (expand_tag),
    .room         (return_room),
    .forward_valid(forward_valid),
    .forward_ready(forward_ready),
    .forward_pair (forward_pair),
    .forward_tag  (forward_tag),
    .ret_valid    (ret_valid),
    .ret_ready    (ret_ready),
    .ret_data     (ret_data),
    .ret_tag      (ret_tag)
  );

  // REGISTERS
  logic [10:0] events;

  assign events[0] = event_write;
  assign events[1] = event_read;
  assign events[2] = event_forward;
  assign events[3] = event_second_fetch;
  assign events[4] = pack_valid && pack_plain;
  for (genvar id = 1; id <= 6; id++) begin : g_encoding_event
    assign events[4 + id] = pack_valid && !pack_plain && pack_encoding == 4'(id);
  end

  lpc_regs #(
    .ADDRESS_MATCH_DEPTH(ADDRESS_MATCH_DEPTH)
  ) u_regs (
    .clk_mc         (clk_root),
    .mc_rst         (mc_rst),
    .cfg_edge       (cfg_edge),
    .clk_cfg        (clk_cfg),
    .cfg_rst        (cfg_rst),
    .cfg_hold       (cfg_hold),
    .events         (events),
    .sync_error     (sync_error),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .reg_cfg_phase  (reg_cfg_phase),
    .compress_enable(compress_enable),
    .encoding_enable(encoding_enable)
  );

  // SCAN
  // The chains are stitched in the layout, which drives these outputs from the last flop of each chain.
  assign scan_out = 16'h0000;

endmodule
