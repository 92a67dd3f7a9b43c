module top_ahb_slave (
  input  logic        hclk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        core_ready,

  input  logic        hsel,
  input  logic [7:0]  haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  output logic        request,
  output logic [3:0]  request_index,
  output logic        request_write,
  output logic [31:0] request_data,
  input  logic        acknowledge,
  input  logic [31:0] read_data
);

  typedef enum logic [1:0] {
    IDLE,
    CAPTURE,
    HANDSHAKE,
    ERROR
  } state_t;

  state_t state;
  logic   address_phase;
  logic   mapped;
  // core ready falls asynchronously, so it is sampled into this flag only and decided on a cycle later
  logic   aborted;
  logic   acknowledge_sync;
  logic   data_clock;

  // nonsequential and sequential transfers alike
  assign address_phase = hsel & (htrans == 2'b10 || htrans == 2'b11) & hready & (state == IDLE);

  // word registers 0x00 to 0x30, repeating every 256 bytes
  assign mapped = (hsize == 3'b010) & (haddr[1:0] == 2'b00) & (haddr[7:6] == 2'b00) & (haddr[5:2] <= 4'd12);

  // reset like the request's synchronizer, which also keeps both stages out of the scan chains
  cta_sync u_acknowledge_sync (
    .clk      (hclk),
    .rst_n    (rst_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  // transfer state and response
  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      state <= IDLE;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      request <= 1'b0;
      aborted <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          hresp <= 1'b0;
          if (address_phase) begin
            hreadyout <= 1'b0;
            if (mapped) begin
              state <= CAPTURE;
              aborted <= ~core_ready;
            end else begin
              state <= ERROR;
              hresp <= 1'b1;
            end
          end
        end

        // waits for the previous acknowledge to fall before raising the request
        CAPTURE: begin
          aborted <= aborted | ~core_ready;
          if (aborted) begin
            state <= ERROR;
            hresp <= 1'b1;
          end else if (!acknowledge_sync) begin
            state <= HANDSHAKE;
            request <= 1'b1;
          end
        end

        // the core half keeps serving during a core reset, so the acknowledge always comes
        HANDSHAKE: begin
          aborted <= aborted | ~core_ready;
          if (acknowledge_sync) begin
            request <= 1'b0;
            if (aborted) begin
              state <= ERROR;
              hresp <= 1'b1;
            end else begin
              state <= IDLE;
              hreadyout <= 1'b1;
            end
          end
        end

        ERROR: begin
          state <= IDLE;
          hreadyout <= 1'b1;
        end
      endcase
    end
  end

  // held for the core half while the request is up
  always_ff @(posedge hclk) begin
    if (address_phase) begin
      request_index <= haddr[5:2];
      request_write <= hwrite;
    end
  end

  cta_clock_gate u_data_gate (
    .clk       (hclk),
    .enable    (state == CAPTURE),
    .scan_en   (scan_en),
    .gated_clk (data_clock)
  );

  always_ff @(posedge data_clock) begin
    request_data <= hwdata;
  end

  always_ff @(posedge hclk) begin
    if (state == HANDSHAKE && acknowledge_sync) begin
      hrdata <= read_data;
    end
  end

endmodule
