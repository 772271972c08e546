// Four-phase request and acknowledge handshake between the fabric and the
// pixel clock, the fabric view of the pixel reset, and the pixel copy of the
// frame configuration. The fabric side raises the request with a command
// code, the pixel side performs it (a configuration load or a coefficient
// slot in coef_bank) and raises the acknowledge, and each side lowers its
// signal after seeing the other one. A pixel reset drops the request.
module coef_cdc
  import rce_pkg::*;
(
  input  logic              hclk,
  input  logic              h_rst_n,
  input  logic              pix_clk,
  input  logic              pix_rst_n,
  input  logic              p_rst_n,
  input  logic              test_mode,
  input  logic              start,
  input  logic [1:0]        cmd,
  output logic              busy,
  output logic              done,
  output logic              read_done,
  output logic              dropped,
  output logic              pix_reset,
  input  logic              reg_enable,
  input  logic [GEOM_W-1:0] reg_width,
  input  logic [GEOM_W-1:0] reg_height,
  output logic              cmd_valid,
  output logic              cmd_read,
  input  logic              cmd_done,
  output logic              cfg_enable,
  output logic [GEOM_W-1:0] cfg_width,
  output logic [GEOM_W-1:0] cfg_height
);

  // pixel-reset status in hclk
  logic pix_alive_raw;
  logic pix_alive;

  reset_sync u_pix_status (
    .clk       (hclk),
    .rst_n_in  (pix_rst_n),
    .test_mode (test_mode),
    .rst_n_out (pix_alive_raw)
  );

  // The second stage makes the rising edge synchronous as well. It has no
  // reset because the status must hold through a fabric reset.
  sync_2ff u_pix_status_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (pix_alive_raw),
    .q     (pix_alive)
  );

  assign pix_reset = ~pix_alive;

  // fabric side of the handshake
  logic       request;
  logic       ack;
  logic       ack_seen;
  logic [1:0] code;

  sync_2ff u_ack_sync (
    .clk   (hclk),
    .rst_n (h_rst_n),
    .d     (ack),
    .q     (ack_seen)
  );

  // the command code has no reset and changes only with a new request
  always_ff @(posedge hclk) begin
    if (start) begin
      code <= cmd;
    end
  end

  always_ff @(posedge hclk or negedge h_rst_n) begin
    if (!h_rst_n) begin
      request <= 1'b0;
      busy <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
      busy <= 1'b1;
    end else if (request) begin
      if (ack_seen | pix_reset) begin
        request <= 1'b0;
      end
    end else if (!ack_seen) begin
      busy <= 1'b0;
    end
  end

  assign done = request & ack_seen;
  assign read_done = done & (code == CMD_READ);
  assign dropped = request & ~ack_seen & pix_reset;

  // pixel side of the handshake
  logic       request_seen;
  logic [1:0] settle;
  logic       armed;
  logic       pending;
  logic       take;
  logic       take_config;

  sync_2ff u_request_sync (
    .clk   (pix_clk),
    .rst_n (p_rst_n),
    .d     (request),
    .q     (request_seen)
  );

  assign take = armed & request_seen & ~pending & ~ack;
  assign take_config = take & (code == CMD_CONFIG);

  always_ff @(posedge pix_clk or negedge p_rst_n) begin
    if (!p_rst_n) begin
      settle <= '0;
      armed <= 1'b0;
      pending <= 1'b0;
      ack <= 1'b0;
      cfg_enable <= 1'b0;
      cfg_width <= GEOM_W'(MAX_WIDTH);
      cfg_height <= GEOM_W'(MAX_HEIGHT);
    end else begin
      // The synchronizer reads 0 straight out of reset whatever the request
      // is, so a low request only counts once both stages have refilled.
      settle <= {settle[0], 1'b1};
      if (settle[1] & ~request_seen) begin
        armed <= 1'b1;
      end

      if (take & ~take_config) begin
        pending <= 1'b1;
      end else if (cmd_done) begin
        pending <= 1'b0;
      end

      if (take_config | (pending & cmd_done)) begin
        ack <= 1'b1;
      end else if (!request_seen) begin
        ack <= 1'b0;
      end

      if (take_config) begin
        cfg_enable <= reg_enable;
        cfg_width <= reg_width;
        cfg_height <= reg_height;
      end
    end
  end

  // These feed the slot registers at the memory pins, so they take no
  // asynchronous reset. The pixel reset reaches them through take.
  always_ff @(posedge pix_clk) begin
    cmd_valid <= take & ~take_config;
    if (take) begin
      cmd_read <= code == CMD_READ;
    end
  end

  // handshake checks
  always_ff @(posedge hclk) begin
    if (h_rst_n) begin
      assert (!(start && busy));
    end
  end

  always_ff @(posedge pix_clk) begin
    if (settle[1]) begin
      assert (!(cmd_done && !pending));
    end
  end

endmodule
