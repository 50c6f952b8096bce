// Control outputs of the two-lane derivative after reset

`timescale 1ns/1ps

module control_x_tb;

  localparam real CORE_PERIOD = 8.5106;
  localparam real RESET_NS = 200.0;
  localparam real HOLD_NS = 100.0;
  localparam logic [31:0] ID = 32'h1DA0_0200;

  logic        core_clk = 1'b0;
  logic        ro_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [3:0]  adc_clk = '0;
  logic [13:0] adc_d [4];
  logic        ts_sync = 1'b0;
  logic        trig_in = 1'b0;
  logic        spi_sclk = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  logic        ro_ready = 1'b1;
  wire         trig_out;
  wire         spi_miso;
  wire  [3:0]  ro_data;
  wire         ro_valid;

  int errors = 0;
  int checks = 0;
  bit watching = 1'b0;

  iwana_dpp2 dut (
    .core_clk  (core_clk),
    .ro_clk    (ro_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .adc0_clk  (adc_clk[0]),
    .adc0_d    (adc_d[0]),
    .ts_sync   (ts_sync),
    .trig_in   (trig_in),
    .trig_out  (trig_out),
    .adc1_clk  (adc_clk[1]),
    .adc1_d    (adc_d[1]),
    .spi_sclk  (spi_sclk),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .adc2_clk  (adc_clk[2]),
    .adc2_d    (adc_d[2]),
    .ro_data   (ro_data),
    .ro_valid  (ro_valid),
    .ro_ready  (ro_ready),
    .adc3_clk  (adc_clk[3]),
    .adc3_d    (adc_d[3])
  );

  // Clocks
  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  always #10.0 ro_clk = ~ro_clk;

  // ADC buses: a baseline with a slow ramp, changing 4.5 ns after each rising edge
  for (genvar bus = 0; bus < 4; bus++) begin : g_bus
    initial begin
      automatic int count = 0;
      adc_d[bus] = 14'd2000 + 14'(bus * 100);
      #(1.0 + 2.3 * bus);
      forever begin
        adc_clk[bus] = 1'b1;
        #4.5;
        count++;
        adc_d[bus] = 14'd2000 + 14'(bus * 100) + 14'((count / 8) % 64);
        #0.5;
        adc_clk[bus] = 1'b0;
        #5.0;
      end
    end
  end

  // Watch the control outputs once reset has been held for its minimum time
  task automatic look(input string where);
    checks++;
    if ($isunknown({ro_valid, ro_data, spi_miso, trig_out})) begin
      errors++;
      if (errors <= 10)
        $display("control_x: at %0.1f ns (%s) ro_valid=%b ro_data=%b spi_miso=%b trig_out=%b", $realtime, where,
                 ro_valid, ro_data, spi_miso, trig_out);
    end
  endtask

  always @(ro_valid or ro_data or spi_miso or trig_out)
    if (watching) look("change");
  always @(posedge core_clk)
    if (watching) look("core_clk");
  always @(posedge ro_clk)
    if (watching) look("ro_clk");

  // SPI host, mode 0
  task automatic spi_bit(input bit value, output logic sampled);
    spi_mosi = value;
    #50.0;
    sampled = spi_miso;
    spi_sclk = 1'b1;
    #50.0;
    spi_sclk = 1'b0;
  endtask

  task automatic spi_read(input logic [15:0] address, output logic [31:0] word);
    logic sampled;
    logic [31:0] command;
    command = {8'h03, address, 8'h00};
    spi_cs_n = 1'b0;
    #50.0;
    for (int i = 31; i >= 0; i--)
      spi_bit(command[i], sampled);
    for (int i = 31; i >= 0; i--) begin
      spi_bit(1'b0, sampled);
      word[i] = sampled;
    end
    #50.0;
    spi_cs_n = 1'b1;
    #150.0;
  endtask

  initial begin
    logic [31:0] word;
    $display("control_x: reset for %0.0f ns, checking ro_valid, ro_data, spi_miso and trig_out from %0.0f ns",
             RESET_NS, HOLD_NS);
    #HOLD_NS;
    watching = 1'b1;
    #(RESET_NS - HOLD_NS);
    rst_n = 1'b1;
    $display("control_x: reset released at %0.0f ns", $realtime);

    #1000.0;
    $display("control_x: reading ID at %0.0f ns", $realtime);
    spi_read(16'h0000, word);
    if (word !== ID) begin
      errors++;
      $display("control_x: ID read %h, not %h", word, ID);
    end else begin
      $display("control_x: ID read %h", word);
    end
    if (ro_valid !== 1'b0 || trig_out !== 1'b0) begin
      errors++;
      $display("control_x: ro_valid=%b trig_out=%b with no trigger enabled", ro_valid, trig_out);
    end

    #500.0;
    $display("control_x: %0d looks at the outputs until %0.0f ns, %0d with an unknown output", checks, $realtime,
             errors);
    if (errors) begin
      $error("control_x: FAIL");
    end else begin
      $display("control_x: PASS");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #50000.0;
    $error("control_x: FAIL the watchdog ran out");
    $finish;
  end

endmodule
