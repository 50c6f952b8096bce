// SPI target

module spi_target (
  input  logic        spi_clk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        rst_pin_n,
  input  logic        test_mode,
  input  logic        core_clk,
  input  logic        rst_core_n,
  output logic        reg_req,
  output logic        reg_write,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);

  localparam logic [7:0] CMD_WRITE = 8'h02;
  localparam logic [7:0] CMD_READ  = 8'h03;

  typedef enum logic [2:0] {
    PH_CMD,
    PH_ADDR,
    PH_WDATA,
    PH_DUMMY,
    PH_RDATA,
    PH_IGNORE
  } phase_t;

  logic        spi_unblocked;
  logic        shift_rst_n;
  logic        hold_rst_n;

  phase_t      phase_q;
  logic [4:0]  bit_count_q;
  logic [30:0] shift_in_q;
  logic        read_cmd_q;
  logic [15:0] next_addr_q;
  logic [31:0] tx_shift_q;
  logic        miso_q;

  logic        req_toggle_q;
  logic        req_write_q;
  logic [15:0] req_addr_q;
  logic [31:0] req_wdata_q;
  logic        ack_toggle_at_spi;

  logic [31:0] word_in;
  logic [7:0]  cmd_in;
  logic [15:0] addr_in;
  logic        read_back;
  logic [31:0] read_word;
  logic        issue_read;
  logic        issue_write;
  logic [15:0] issue_addr;

  logic        req_toggle_at_core;
  logic        ack_toggle_q;
  logic        busy_q;
  logic        reg_req_q;
  logic        reg_write_q;
  logic [15:0] reg_addr_q;
  logic [31:0] reg_wdata_q;
  logic [31:0] rdata_hold_q;

  // Blocking latch: cleared while rst_n is low, set again while CS is high.
  // Its D input is a constant, so rst_n rising under a low CS cannot race it.
  sg13g2_dlhrq_1 u_block_latch (
    .D       (1'b1),
    .GATE    (spi_cs_n),
    .RESET_B (rst_pin_n),
    .Q       (spi_unblocked)
  );

  // Derive the SPI-domain resets; rst_n acts through the latch alone, and
  // test mode takes the pin
  assign shift_rst_n = test_mode ? rst_pin_n : (~spi_cs_n & spi_unblocked);
  assign hold_rst_n  = test_mode ? rst_pin_n : spi_unblocked;

  // Assemble fields from the shift register and the current MOSI bit
  assign word_in = {shift_in_q, spi_mosi};
  assign cmd_in  = word_in[7:0];
  assign addr_in = word_in[15:0];

  // Return the core's word only once its acknowledge has crossed over
  assign read_back = (ack_toggle_at_spi == req_toggle_q);
  assign read_word = read_back ? rdata_hold_q : 32'd0;

  // Shift logic, sampled on the rising edge
  always_ff @(posedge spi_clk or negedge shift_rst_n) begin
    if (!shift_rst_n) begin
      phase_q     <= PH_CMD;
      bit_count_q <= '0;
      shift_in_q  <= '0;
      read_cmd_q  <= 1'b0;
      next_addr_q <= '0;
      tx_shift_q  <= '0;
    end else begin
      shift_in_q  <= word_in[30:0];
      bit_count_q <= bit_count_q + 5'd1;

      case (phase_q)
        PH_CMD: begin
          if (bit_count_q == 5'd7) begin
            bit_count_q <= '0;
            read_cmd_q  <= (cmd_in == CMD_READ);
            if (cmd_in == CMD_WRITE || cmd_in == CMD_READ) begin
              phase_q <= PH_ADDR;
            end else begin
              phase_q <= PH_IGNORE;
            end
          end
        end

        PH_ADDR: begin
          if (bit_count_q == 5'd15) begin
            bit_count_q <= '0;
            if (read_cmd_q) begin
              next_addr_q <= addr_in + 16'd1;
              phase_q     <= PH_DUMMY;
            end else begin
              next_addr_q <= addr_in;
              phase_q     <= PH_WDATA;
            end
          end
        end

        PH_WDATA: begin
          if (bit_count_q == 5'd31) begin
            next_addr_q <= next_addr_q + 16'd1;
          end
        end

        PH_DUMMY: begin
          if (bit_count_q == 5'd7) begin
            bit_count_q <= '0;
            tx_shift_q  <= read_word;
            next_addr_q <= next_addr_q + 16'd1;
            phase_q     <= PH_RDATA;
          end
        end

        PH_RDATA: begin
          tx_shift_q <= {tx_shift_q[30:0], 1'b0};
          if (bit_count_q == 5'd31) begin
            tx_shift_q  <= read_word;
            next_addr_q <= next_addr_q + 16'd1;
          end
        end

        default: begin
          bit_count_q <= '0;
        end
      endcase
    end
  end

  // Drive MISO on the falling edge, low outside the read data phase
  always_ff @(negedge spi_clk or negedge shift_rst_n) begin
    if (!shift_rst_n) begin
      miso_q <= 1'b0;
    end else begin
      miso_q <= (phase_q == PH_RDATA) & tx_shift_q[31];
    end
  end

  assign spi_miso = miso_q;

  // Pick the accesses that go to the core
  assign issue_write = (phase_q == PH_WDATA) && (bit_count_q == 5'd31);
  assign issue_read  = ((phase_q == PH_ADDR) && (bit_count_q == 5'd15) && read_cmd_q)
                    || ((phase_q == PH_DUMMY) && (bit_count_q == 5'd7))
                    || ((phase_q == PH_RDATA) && (bit_count_q == 5'd31));
  assign issue_addr  = (phase_q == PH_ADDR) ? addr_in : next_addr_q;

  // Hold the request for the core. These registers survive CS rising, so a
  // write issued on the last edge of a transfer still reaches the core.
  always_ff @(posedge spi_clk or negedge hold_rst_n) begin
    if (!hold_rst_n) begin
      req_toggle_q <= 1'b0;
      req_write_q  <= 1'b0;
      req_addr_q   <= '0;
      req_wdata_q  <= '0;
    end else begin
      if (issue_write) begin
        req_toggle_q <= ~req_toggle_q;
        req_write_q  <= 1'b1;
        req_addr_q   <= next_addr_q;
        req_wdata_q  <= word_in;
      end else if (issue_read) begin
        req_toggle_q <= ~req_toggle_q;
        req_write_q  <= 1'b0;
        req_addr_q   <= issue_addr;
      end
    end
  end

  // Bring the acknowledge back to SCLK
  sync_2ff u_sync_ack (
    .clk   (spi_clk),
    .rst_n (hold_rst_n),
    .d     (ack_toggle_q),
    .q     (ack_toggle_at_spi)
  );

  // Bring the request into the core clock
  sync_2ff u_sync_req (
    .clk   (core_clk),
    .rst_n (rst_core_n),
    .d     (req_toggle_q),
    .q     (req_toggle_at_core)
  );

  // Take the held request into the core and answer with the acknowledge toggle
  always_ff @(posedge core_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      ack_toggle_q <= 1'b0;
      busy_q       <= 1'b0;
      reg_req_q    <= 1'b0;
      reg_write_q  <= 1'b0;
      reg_addr_q   <= '0;
      reg_wdata_q  <= '0;
      rdata_hold_q <= '0;
    end else begin
      reg_req_q <= 1'b0;
      if (!busy_q && (req_toggle_at_core != ack_toggle_q)) begin
        busy_q      <= 1'b1;
        reg_req_q   <= 1'b1;
        reg_write_q <= req_write_q;
        reg_addr_q  <= req_addr_q;
        reg_wdata_q <= req_wdata_q;
      end
      if (busy_q && reg_ack) begin
        busy_q       <= 1'b0;
        ack_toggle_q <= ~ack_toggle_q;
        rdata_hold_q <= reg_rdata;
      end
    end
  end

  assign reg_req   = reg_req_q;
  assign reg_write = reg_write_q;
  assign reg_addr  = reg_addr_q;
  assign reg_wdata = reg_wdata_q;

endmodule
