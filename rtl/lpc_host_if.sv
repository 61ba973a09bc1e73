// Host request, write-flit and read-return ports.
module lpc_host_if (
  input  logic         clk,
  input  logic         rst,
  input  logic         hold,
  input  logic         test_enable,

  input  logic         host_req_valid,
  output logic         host_req_ready,
  input  logic         host_req_write,
  input  logic [30:0]  host_req_addr,
  input  logic [7:0]   host_req_tag,

  input  logic         host_wdata_valid,
  output logic         host_wdata_ready,
  input  logic [255:0] host_wdata,

  output logic         host_rdata_valid,
  input  logic         host_rdata_ready,
  output logic [255:0] host_rdata,
  output logic [7:0]   host_rdata_tag,

  output logic         req_valid,
  input  logic         req_ready,
  output logic         req_write,
  output logic [30:0]  req_addr,
  output logic [7:0]   req_tag,

  output logic         flit_valid,
  input  logic         flit_ready,
  output logic [255:0] flit_data,

  input  logic         ret_valid,
  output logic         ret_ready,
  input  logic [255:0] ret_data,
  input  logic [7:0]   ret_tag,

  output logic         event_write,
  output logic         event_read
);

  // REQUESTS
  logic [39:0] request_head;

  lpc_host_if_queue #(
    .WIDTH(40),
    .DEPTH(4)
  ) u_request (
    .clk        (clk),
    .rst        (rst),
    .hold       (hold),
    .test_enable(test_enable),
    .in_valid   (host_req_valid),
    .in_ready   (host_req_ready),
    .in_data    ({host_req_write, host_req_addr, host_req_tag}),
    .out_valid  (req_valid),
    .out_ready  (req_ready),
    .out_data   (request_head)
  );

  assign req_write = request_head[39];
  assign req_addr = request_head[38:8];
  assign req_tag = request_head[7:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      event_write <= 1'b0;
      event_read <= 1'b0;
    end else begin
      event_write <= host_req_valid && host_req_ready && host_req_write;
      event_read <= host_req_valid && host_req_ready && !host_req_write;
    end
  end

  // WRITE FLITS
  lpc_host_if_queue #(
    .WIDTH(256),
    .DEPTH(4)
  ) u_flit (
    .clk        (clk),
    .rst        (rst),
    .hold       (hold),
    .test_enable(test_enable),
    .in_valid   (host_wdata_valid),
    .in_ready   (host_wdata_ready),
    .in_data    (host_wdata),
    .out_valid  (flit_valid),
    .out_ready  (flit_ready),
    .out_data   (flit_data)
  );

  // READ RETURN
  // host_rdata_ready goes straight to the load enables of the output and skid registers. A
  // registered copy would still load the output register in the cycle after the mesh drops its
  // credit, and a flit would be lost.
  logic         skid_valid;
  logic [263:0] skid;
  logic         return_take;
  logic         output_load;
  logic         output_fill;
  logic         skid_fill;
  logic         skid_next;
  logic         output_clk;
  logic         skid_clk;

  assign return_take = ret_valid && ret_ready;
  assign output_load = !host_rdata_valid || host_rdata_ready;
  assign output_fill = output_load && (skid_valid || return_take);
  assign skid_fill = return_take && host_rdata_valid && !host_rdata_ready;
  assign skid_next = skid_valid ? !output_load : skid_fill;

  lpc_clock_gate u_output_gate (
    .clk        (clk),
    .enable     (output_fill),
    .test_enable(test_enable),
    .gated_clk  (output_clk)
  );

  lpc_clock_gate u_skid_gate (
    .clk        (clk),
    .enable     (skid_fill),
    .test_enable(test_enable),
    .gated_clk  (skid_clk)
  );

  always_ff @(posedge output_clk) begin
    {host_rdata_tag, host_rdata} <= skid_valid ? skid : {ret_tag, ret_data};
  end

  always_ff @(posedge skid_clk) begin
    skid <= {ret_tag, ret_data};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      host_rdata_valid <= 1'b0;
      skid_valid <= 1'b0;
      ret_ready <= 1'b0;
    end else begin
      if (output_load) begin
        host_rdata_valid <= skid_valid || return_take;
      end
      skid_valid <= skid_next;
      ret_ready <= !hold && !skid_next;
    end
  end

endmodule
