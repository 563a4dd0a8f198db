`timescale 1ns / 1ps

module x_check_tb;

  localparam real    CLK_HALF     = 4.3475;
  localparam real    TCK_HALF     = 25.0;
  localparam integer RESET_CYCLES = 8;
  localparam integer IDLE_CYCLES  = 300;
  localparam integer CONTROLS     = 8;

  localparam [31:0] ID_VALUE = 32'h5DD0_0100;

  // PORTS
  reg         clk = 1'b0;
  reg         rst_n = 1'b0;
  reg  [31:0] s_range_tdata = 32'h0;
  reg         s_range_tvalid = 1'b0;
  wire        s_range_tready;
  reg         s_range_tlast = 1'b0;
  reg         s_range_tuser = 1'b0;
  reg  [31:0] s_model_tdata = 32'h0;
  reg         s_model_tvalid = 1'b0;
  wire        s_model_tready;
  reg         s_model_tlast = 1'b0;
  reg         s_model_tuser = 1'b0;
  wire [63:0] m_rec_tdata;
  wire        m_rec_tvalid;
  reg         m_rec_tready = 1'b1;
  wire        m_rec_tlast;
  reg         hsel = 1'b0;
  reg  [11:0] haddr = 12'h0;
  reg  [1:0]  htrans = 2'b00;
  reg         hwrite = 1'b0;
  reg  [2:0]  hsize = 3'd2;
  reg  [2:0]  hburst = 3'd0;
  reg  [3:0]  hprot = 4'b0011;
  reg  [31:0] hwdata = 32'h0;
  wire        hready;
  wire [31:0] hrdata;
  wire        hreadyout;
  wire        hresp;
  wire        irq;
  reg         test_mode = 1'b0;
  reg         scan_en = 1'b0;
  reg  [31:0] scan_in = 32'h0;
  wire [31:0] scan_out;
  reg         tck = 1'b0;
  reg         trst_n = 1'b0;
  reg         tms = 1'b1;
  reg         tdi = 1'b0;
  wire        tdo;
  wire        tdo_en;

  // The interconnect returns the slave's own hreadyout; an unknown one is not fed back.
  assign hready = (hreadyout === 1'b0) ? 1'b0 : 1'b1;

  sdd_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_range_tdata  (s_range_tdata),
    .s_range_tvalid (s_range_tvalid),
    .s_range_tready (s_range_tready),
    .s_range_tlast  (s_range_tlast),
    .s_range_tuser  (s_range_tuser),
    .s_model_tdata  (s_model_tdata),
    .s_model_tvalid (s_model_tvalid),
    .s_model_tready (s_model_tready),
    .s_model_tlast  (s_model_tlast),
    .s_model_tuser  (s_model_tuser),
    .m_rec_tdata    (m_rec_tdata),
    .m_rec_tvalid   (m_rec_tvalid),
    .m_rec_tready   (m_rec_tready),
    .m_rec_tlast    (m_rec_tlast),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hburst         (hburst),
    .hprot          (hprot),
    .hwdata         (hwdata),
    .hready         (hready),
    .hrdata         (hrdata),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
    .irq            (irq),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .tck            (tck),
    .trst_n         (trst_n),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .tdo_en         (tdo_en)
  );

  // CLOCKS
  always #(CLK_HALF) clk = ~clk;
  always #(TCK_HALF) tck = ~tck;

  // CONTROL OUTPUTS
  wire [CONTROLS-1:0] controls = {s_range_tready, s_model_tready, m_rec_tvalid, m_rec_tlast,
                                  hreadyout, hresp, irq, tdo_en};
  reg  [CONTROLS-1:0] reported = {CONTROLS{1'b0}};
  reg                 watching = 1'b0;
  integer             cycle = 0;
  integer             unknown_cycles = 0;
  integer             misses = 0;
  integer             i;

  function [8*14-1:0] control_name(input integer index);
    case (index)
      7:       control_name = "s_range_tready";
      6:       control_name = "s_model_tready";
      5:       control_name = "m_rec_tvalid";
      4:       control_name = "m_rec_tlast";
      3:       control_name = "hreadyout";
      2:       control_name = "hresp";
      1:       control_name = "irq";
      default: control_name = "tdo_en";
    endcase
  endfunction

  // Outputs are read at the rising edge, before the flops' clock-to-output delay.
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (watching && ^controls === 1'bx) begin
      unknown_cycles = unknown_cycles + 1;
      for (i = 0; i < CONTROLS; i = i + 1) begin
        if (controls[i] !== 1'b0 && controls[i] !== 1'b1 && !reported[i]) begin
          reported[i] = 1'b1;
          misses = misses + 1;
          $display("MISS %0s is %b at cycle %0d (%0t)", control_name(i), controls[i], cycle, $time);
        end
      end
    end
  end

  // AHB-LITE READ
  task ahb_read(input [11:0] address, output [31:0] data);
    integer waits;
    begin
      @(negedge clk);
      hsel   = 1'b1;
      haddr  = address;
      htrans = 2'b10;
      hwrite = 1'b0;
      @(posedge clk);
      waits = 0;
      while (hreadyout !== 1'b1 && waits < 64) begin
        @(posedge clk);
        waits = waits + 1;
      end
      @(negedge clk);
      hsel   = 1'b0;
      htrans = 2'b00;
      @(posedge clk);
      while (hreadyout !== 1'b1 && waits < 64) begin
        @(posedge clk);
        waits = waits + 1;
      end
      data = hrdata;
      if (waits >= 64) begin
        misses = misses + 1;
        $display("MISS read of 0x%03h never completes, hreadyout %b", address, hreadyout);
      end
    end
  endtask

  // SEQUENCE
  reg [11:0] address;
  reg [31:0] data;

  initial begin
    repeat (2)
      @(negedge clk);
    watching = 1'b1;
    repeat (RESET_CYCLES - 2)
      @(negedge clk);
    rst_n  = 1'b1;
    trst_n = 1'b1;

    repeat (IDLE_CYCLES)
      @(negedge clk);

    // every register and one unmapped word
    for (address = 12'h000; address <= 12'h038; address = address + 12'h004) begin
      ahb_read(address, data);
      if (^data === 1'bx) begin
        misses = misses + 1;
        $display("MISS hrdata reads %h at 0x%03h", data, address);
      end
      if (address == 12'h000 && data !== ID_VALUE) begin
        misses = misses + 1;
        $display("MISS ID reads %h, expected %h", data, ID_VALUE);
      end
    end

    repeat (IDLE_CYCLES)
      @(negedge clk);

    $display("%0d cycles, %0d with an unknown control output", cycle, unknown_cycles);
    $display("s_range_tready %b, s_model_tready %b, m_rec_tvalid %b, m_rec_tlast %b,", s_range_tready,
             s_model_tready, m_rec_tvalid, m_rec_tlast);
    $display("hreadyout %b, hresp %b, irq %b, tdo_en %b", hreadyout, hresp, irq, tdo_en);
    if (misses == 0)
      $display("X CHECK PASS");
    else
      $display("X CHECK FAIL: %0d misses", misses);
    $finish;
  end

  initial begin
    #(2.0 * CLK_HALF * (RESET_CYCLES + 4 * IDLE_CYCLES));
    $display("X CHECK FAIL: watchdog");
    $finish;
  end

endmodule
