`timescale 1ns / 1ps

module prx_fourstate_tb;

  localparam int CORE_CYCLES = 400;

  logic        core_clk = 1'b0;
  logic        pclk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        presetn = 1'b0;

  logic        smp_valid = 1'b0;
  logic        smp_sob = 1'b0;
  logic        smp_eob = 1'b0;
  logic [9:0]  smp_i = '0;
  logic [9:0]  smp_q = '0;

  logic [31:0] m_axis_tdata;
  logic [15:0] m_axis_tuser;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b1;

  logic [11:0] apb_paddr = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0]  apb_pstrb = 4'hf;
  logic [2:0]  apb_pprot = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        irq;

  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  logic        checking = 1'b0;
  int          errors = 0;
  int          core_checks = 0;
  int          apb_checks = 0;

  prx dut (.*);

  // only the first few unknown values are printed
  function automatic void report(input string message);
    errors++;
    if (errors <= 8) begin
      $display("FOURSTATE: %t: %s", $realtime, message);
    end
  endfunction

  always #6.25 core_clk = ~core_clk;
  always #10   pclk = ~pclk;

  // core domain outputs
  always @(negedge core_clk) begin
    if (checking) begin
      core_checks++;
      if ($isunknown({m_axis_tvalid, m_axis_tlast, m_axis_tuser})) begin
        report($sformatf("stream control unknown: tvalid %b tlast %b tuser %b",
                         m_axis_tvalid, m_axis_tlast, m_axis_tuser));
      end
      if (m_axis_tvalid === 1'b1 && $isunknown(m_axis_tdata)) begin
        report($sformatf("tdata unknown while tvalid: %b", m_axis_tdata));
      end
      if ($isunknown(scan_out)) begin
        report($sformatf("scan_out unknown: %b", scan_out));
      end
    end
  end

  // apb domain outputs
  always @(negedge pclk) begin
    if (checking) begin
      apb_checks++;
      if ($isunknown({apb_pready, apb_pslverr, irq})) begin
        report($sformatf("apb control unknown: pready %b pslverr %b irq %b",
                         apb_pready, apb_pslverr, irq));
      end
      if (apb_psel && $isunknown(apb_prdata)) begin
        report($sformatf("prdata unknown at address %h: %b", apb_paddr, apb_prdata));
      end
    end
  end

  task automatic apb_access(input logic write, input logic [11:0] address,
                            input logic [31:0] data);
    @(posedge pclk) #1;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = data;
    @(posedge pclk) #1;
    apb_penable = 1'b1;
    for (int waits = 0; waits < 16; waits++) begin
      @(posedge pclk);
      if (apb_pready !== 1'b0) break;
    end
    #1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
  endtask

  task automatic send_sample(input logic sob, input logic eob, input logic [9:0] i_value,
                             input logic [9:0] q_value);
    @(posedge core_clk) #1;
    smp_valid = 1'b1;
    smp_sob   = sob;
    smp_eob   = eob;
    smp_i     = i_value;
    smp_q     = q_value;
    @(posedge core_clk) #1;
    smp_valid = 1'b0;
    smp_sob   = 1'b0;
    smp_eob   = 1'b0;
  endtask

  // register traffic
  initial begin
    wait (checking);
    for (int address = 'h000; address <= 'h02c; address += 4) begin
      apb_access(1'b0, address[11:0], '0);
    end
    apb_access(1'b1, 12'h014, 32'h0000_000f);
    apb_access(1'b1, 12'h008, 32'd40);
    apb_access(1'b1, 12'h00c, {6'd0, 10'd10, 6'd0, 10'd3});
    apb_access(1'b1, 12'h000, 32'h0000_0001);
    apb_access(1'b1, 12'h018, 32'h0000_0001);
    forever begin
      for (int address = 'h000; address <= 'h02c; address += 4) begin
        apb_access(1'b0, address[11:0], '0);
      end
      apb_access(1'b1, 12'h010, 32'h0000_000f);
    end
  end

  // a burst too short for its format, so it is discarded as malformed
  initial begin
    wait (checking);
    repeat (120) @(posedge core_clk);
    send_sample(1'b1, 1'b0, 10'h0c0, 10'h0c0);
    send_sample(1'b0, 1'b0, 10'h340, 10'h0c0);
    send_sample(1'b0, 1'b1, 10'h0c0, 10'h340);
  end

  initial begin
    $timeformat(-9, 1, " ns", 0);
    repeat (8) @(posedge pclk);
    @(negedge core_clk) core_rst_n = 1'b1;
    @(negedge pclk) presetn = 1'b1;

    checking = 1'b1;
    repeat (CORE_CYCLES) @(posedge core_clk);

    if (core_checks == 0 || apb_checks == 0) begin
      report("no outputs were sampled");
    end
    if (errors == 0) begin
      $display("FOURSTATE PASS: %0d core and %0d pclk cycles without X or Z on the control outputs",
               core_checks, apb_checks);
    end else begin
      $error("FOURSTATE FAIL: %0d unknown values in %0d core and %0d pclk cycles",
             errors, core_checks, apb_checks);
    end
    $finish;
  end

endmodule
