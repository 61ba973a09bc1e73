module lpc (clk_mc, div_sync, host_req_valid, host_req_ready, sch_wr_ready, sch_rd_cmd_valid, reg_req, reg_ack);
  input clk_mc;
  input div_sync;
  input host_req_valid;
  output host_req_ready;
  input sch_wr_ready;
  output sch_rd_cmd_valid;
  input reg_req;
  output reg_ack;
endmodule
