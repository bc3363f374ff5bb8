// ============================================================================
// l1p_apb_bridge.sv  APB slave with four-phase crossing to the core
// ============================================================================

module l1p_apb_bridge (
  // APB side
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        test_mode,
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        apb_irq,

  // Core side
  input  logic        clk,
  input  logic        rst_n,
  output logic        reg_req,
  output logic        reg_write,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_done,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error,
  input  logic        irq
);

  // ==========================================================================
  // APB side
  // ==========================================================================

  logic        apb_reset_n;
  logic        core_seen_n;
  logic        link_reset_n;
  logic        core_down;
  logic        ack_low;
  logic        ack;
  logic        req;
  logic        waiting;
  logic        access;
  logic [11:0] hold_addr;
  logic        hold_write;
  logic [31:0] hold_wdata;
  logic [31:0] response_rdata;
  logic        response_error;

  l1p_reset_sync apb_reset_sync (
    .clk       (apb_clk),
    .rst_n     (apb_rst_n),
    .test_mode (test_mode),
    .rst_n_out (apb_reset_n)
  );

  // The core reset is synchronized again on apb_clk, which stretches a short
  // pulse to two apb_clk edges so that the APB side always sees it.
  l1p_reset_sync core_reset_sync (
    .clk       (apb_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_seen_n)
  );

  assign link_reset_n = apb_reset_n & core_seen_n;

  l1p_sync #(.WIDTH(1)) core_down_sync (
    .clk   (apb_clk),
    .rst_n (apb_reset_n),
    .d     (~core_seen_n),
    .q     (core_down)
  );

  // Synchronized as ack low, so that after an APB reset the bridge waits
  // until it has really seen the core's ack low before the next request.
  l1p_sync #(.WIDTH(1)) ack_low_sync (
    .clk   (apb_clk),
    .rst_n (apb_reset_n),
    .d     (~ack),
    .q     (ack_low)
  );

  l1p_sync #(.WIDTH(1)) irq_sync (
    .clk   (apb_clk),
    .rst_n (apb_reset_n),
    .d     (irq),
    .q     (apb_irq)
  );

  assign access = apb_psel & apb_penable & ~apb_pready;

  // Transfer control
  always_ff @(posedge apb_clk or negedge apb_reset_n) begin
    if (!apb_reset_n) begin
      waiting     <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
    end else begin
      apb_pready <= 1'b0;
      if (!waiting) begin
        if (access && core_down) begin
          apb_pready  <= 1'b1;
          apb_pslverr <= 1'b1;
          apb_prdata  <= '0;
        end else if (access && ack_low) begin
          waiting <= 1'b1;
        end
      end else if (!ack_low) begin
        waiting     <= 1'b0;
        apb_pready  <= 1'b1;
        apb_pslverr <= response_error;
        apb_prdata  <= response_rdata;
      end else if (core_down) begin
        waiting     <= 1'b0;
        apb_pready  <= 1'b1;
        apb_pslverr <= 1'b1;
        apb_prdata  <= '0;
      end
    end
  end

  // Request flag
  // It is set only when a transfer is launched, so a request cleared by a
  // core reset is never raised again for the same transfer.
  always_ff @(posedge apb_clk or negedge link_reset_n) begin
    if (!link_reset_n) begin
      req <= 1'b0;
    end else if (!waiting && access && !core_down && ack_low) begin
      req <= 1'b1;
    end else if (!ack_low || core_down) begin
      req <= 1'b0;
    end
  end

  // Held request
  // Not reset, so that a reset of either side never changes them while the
  // core may be sampling them.
  always_ff @(posedge apb_clk) begin
    if (!waiting && access && !core_down && ack_low) begin
      hold_addr  <= apb_paddr;
      hold_write <= apb_pwrite;
      hold_wdata <= apb_pwdata;
    end
  end

  // ==========================================================================
  // Core side
  // ==========================================================================

  logic req_low;
  logic armed;
  logic busy;
  logic cancelled;

  l1p_sync #(.WIDTH(1)) req_low_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (~req),
    .q     (req_low)
  );

  // Access control
  // A request acts only after req has been seen low since reset. A request
  // that falls while its access is in progress gets no ack.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed     <= 1'b0;
      busy      <= 1'b0;
      cancelled <= 1'b0;
      ack       <= 1'b0;
      reg_req   <= 1'b0;
    end else begin
      reg_req <= 1'b0;

      if (req_low) begin
        armed <= 1'b1;
      end

      if (ack) begin
        if (req_low) begin
          ack <= 1'b0;
        end
      end else if (!busy) begin
        if (armed && !req_low) begin
          busy      <= 1'b1;
          cancelled <= 1'b0;
          reg_req   <= 1'b1;
          armed     <= 1'b0;
        end
      end else begin
        if (req_low) begin
          cancelled <= 1'b1;
        end
        if (reg_done) begin
          busy <= 1'b0;
          ack  <= ~(cancelled | req_low);
        end
      end
    end
  end

  // Access registers
  always_ff @(posedge clk) begin
    if (!ack && !busy && armed && !req_low) begin
      reg_addr  <= hold_addr;
      reg_write <= hold_write;
      reg_wdata <= hold_wdata;
    end
  end

  // Response registers
  // Not reset, so that the APB side can still take a response whose ack it
  // has seen when the core reset strikes.
  always_ff @(posedge clk) begin
    if (busy && reg_done) begin
      response_rdata <= reg_rdata;
      response_error <= reg_error;
    end
  end

endmodule
