// AHB-Lite slave and the hclk side of the register bridge.
module hacc_ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  input  logic        core_ready,          // core out of reset, already in hclk
  output logic        request,
  output logic        request_write,       // held while request is high
  output logic [9:0]  request_address,     // word address, held
  output logic [31:0] request_wdata,       // held
  input  logic        acknowledge,         // from clk
  input  logic        response_error,      // held by the core while acknowledge is high
  input  logic [31:0] response_rdata,      // held by the core while acknowledge is high
  input  logic        irq_core,            // from clk
  output logic        irq
);

  typedef enum logic [2:0] {
    IDLE,
    DATA,
    WAIT,
    ERROR_FIRST,
    ERROR_LAST
  } state_t;

  state_t state;
  logic   take;
  logic   word_access;
  logic   acknowledge_sync;
  logic   irq_sync;
  logic   unused_htrans;

  // ADDRESS PHASE
  assign take        = hsel & htrans[1] & hready & ((state == IDLE) | (state == ERROR_LAST));
  assign word_access = (hsize == 3'd2) & (haddr[1:0] == 2'b00);

  // NONSEQ and SEQ are handled alike
  assign unused_htrans = htrans[0];

  // HANDSHAKE SYNCHRONIZER
  hacc_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk      (hclk),
    .rst_n    (hresetn),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  // TRANSFER CONTROL
  // A new request waits until the previous acknowledge has dropped (four-phase handshake).
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      state   <= IDLE;
      request <= 1'b0;
    end else begin
      case (state)
        IDLE, ERROR_LAST: begin
          if (take) begin
            state <= (word_access & core_ready) ? DATA : ERROR_FIRST;
          end else begin
            state <= IDLE;
          end
        end
        DATA: begin
          state <= core_ready ? WAIT : ERROR_FIRST;
        end
        WAIT: begin
          if (!core_ready) begin
            state   <= ERROR_FIRST;
            request <= 1'b0;
          end else if (request & acknowledge_sync) begin
            state   <= response_error ? ERROR_FIRST : IDLE;
            request <= 1'b0;
          end else if (!acknowledge_sync) begin
            request <= 1'b1;
          end
        end
        ERROR_FIRST: begin
          state <= ERROR_LAST;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign hreadyout = (state == IDLE) | (state == ERROR_LAST);
  assign hresp     = (state == ERROR_FIRST) | (state == ERROR_LAST);

  // HELD REQUEST
  // Left out of reset so that an AHB reset during a request never changes what the core may be reading.
  always_ff @(posedge hclk) begin
    if (take) begin
      request_write   <= hwrite;
      request_address <= haddr[11:2];
    end
    if (state == DATA) begin
      request_wdata <= hwdata;
    end
  end

  // READ DATA
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      hrdata <= '0;
    end else if ((state == WAIT) & core_ready & request & acknowledge_sync & ~request_write) begin
      hrdata <= response_rdata;
    end
  end

  // INTERRUPT
  hacc_sync #(
    .WIDTH (1)
  ) u_irq_sync (
    .clk      (hclk),
    .rst_n    (hresetn),
    .data_in  (irq_core),
    .data_out (irq_sync)
  );

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_sync;
    end
  end

endmodule
