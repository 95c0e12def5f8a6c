// Core side of the register bridge: synchronized request, one register access, held response.
module hacc_bridge_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        request,            // from hclk
  input  logic        request_write,      // held by the hclk side
  input  logic [9:0]  request_address,
  input  logic [31:0] request_wdata,
  output logic        acknowledge,
  output logic        response_error,
  output logic [31:0] response_rdata,
  output logic        access_valid,
  output logic        access_write,
  output logic [9:0]  access_address,
  output logic [31:0] access_wdata,
  input  logic        access_error,
  input  logic [31:0] access_rdata
);

  logic request_sync;

  hacc_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (request),
    .data_out (request_sync)
  );

  // ACCESS
  // The held address and data are stable from before the request rose, so they are used directly.
  assign access_valid   = request_sync & ~acknowledge;
  assign access_write   = request_write;
  assign access_address = request_address;
  assign access_wdata   = request_wdata;

  // HANDSHAKE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else if (access_valid) begin
      acknowledge <= 1'b1;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

  // The response stays held through a core reset, since an acknowledge already in the hclk
  // synchronizer can still complete the access.
  always_ff @(posedge clk) begin
    if (access_valid) begin
      response_error <= access_error;
      response_rdata <= access_rdata;
    end
  end

endmodule
