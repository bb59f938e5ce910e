module tb_prx_turbo #(
  parameter int WINDOW_LENGTH = 20
);

  localparam int WORDS = 512;
  localparam int TIMEOUT = 20000;

  logic        clk;
  logic        rst_n;
  logic        start;
  logic        done;
  logic        half_kind;
  logic        first_of_burst;
  logic        last_iteration;
  logic [11:0] k_length;
  logic [9:0]  f1;
  logic [9:0]  f2;
  logic        crc_ok;

  logic        llr_sys_rd_en;
  logic [8:0]  llr_sys_rd_addr;
  logic [31:0] llr_sys_rd_data;
  logic        llr_par_rd_en;
  logic [8:0]  llr_par_rd_addr;
  logic [31:0] llr_par_rd_data;
  logic        llr_par_wr_en;
  logic [8:0]  llr_par_wr_addr;
  logic [31:0] llr_par_wr_data;
  logic        ext1_rd_en;
  logic [8:0]  ext1_rd_addr;
  logic [31:0] ext1_rd_data;
  logic        ext1_wr_en;
  logic [8:0]  ext1_wr_addr;
  logic [31:0] ext1_wr_data;
  logic        ext2_rd_en;
  logic [8:0]  ext2_rd_addr;
  logic [31:0] ext2_rd_data;
  logic        ext2_wr_en;
  logic [8:0]  ext2_wr_addr;
  logic [31:0] ext2_wr_data;

  prx_turbo #(
    .WINDOW_LENGTH (WINDOW_LENGTH)
  ) dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (1'b0),
    .start           (start),
    .done            (done),
    .half_kind       (half_kind),
    .first_of_burst  (first_of_burst),
    .last_iteration  (last_iteration),
    .k_length        (k_length),
    .f1              (f1),
    .f2              (f2),
    .crc_ok          (crc_ok),
    .llr_sys_rd_en   (llr_sys_rd_en),
    .llr_sys_rd_addr (llr_sys_rd_addr),
    .llr_sys_rd_data (llr_sys_rd_data),
    .llr_par_rd_en   (llr_par_rd_en),
    .llr_par_rd_addr (llr_par_rd_addr),
    .llr_par_rd_data (llr_par_rd_data),
    .llr_par_wr_en   (llr_par_wr_en),
    .llr_par_wr_addr (llr_par_wr_addr),
    .llr_par_wr_data (llr_par_wr_data),
    .ext1_rd_en      (ext1_rd_en),
    .ext1_rd_addr    (ext1_rd_addr),
    .ext1_rd_data    (ext1_rd_data),
    .ext1_wr_en      (ext1_wr_en),
    .ext1_wr_addr    (ext1_wr_addr),
    .ext1_wr_data    (ext1_wr_data),
    .ext2_rd_en      (ext2_rd_en),
    .ext2_rd_addr    (ext2_rd_addr),
    .ext2_rd_data    (ext2_rd_data),
    .ext2_wr_en      (ext2_wr_en),
    .ext2_wr_addr    (ext2_wr_addr),
    .ext2_wr_data    (ext2_wr_data)
  );

  tb_memory u_llr_sys (
    .clk (clk), .we0 (1'b0), .addr0 (9'd0), .wdata0 (32'd0),
    .en1 (llr_sys_rd_en), .addr1 (llr_sys_rd_addr), .rdata1 (llr_sys_rd_data)
  );

  tb_memory u_llr_par (
    .clk (clk), .we0 (llr_par_wr_en), .addr0 (llr_par_wr_addr), .wdata0 (llr_par_wr_data),
    .en1 (llr_par_rd_en), .addr1 (llr_par_rd_addr), .rdata1 (llr_par_rd_data)
  );

  tb_memory u_ext1 (
    .clk (clk), .we0 (ext1_wr_en), .addr0 (ext1_wr_addr), .wdata0 (ext1_wr_data),
    .en1 (ext1_rd_en), .addr1 (ext1_rd_addr), .rdata1 (ext1_rd_data)
  );

  tb_memory u_ext2 (
    .clk (clk), .we0 (ext2_wr_en), .addr0 (ext2_wr_addr), .wdata0 (ext2_wr_data),
    .en1 (ext2_rd_en), .addr1 (ext2_rd_addr), .rdata1 (ext2_rd_data)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  logic [31:0] settings [7];
  logic [31:0] images [7 * WORDS];
  string       folder;
  int          errors;
  int          cycles;
  int          done_count;
  int          written_after_done;
  int          forwarded;

  // no unknown control output once reset is released (four-state simulators)
  int unknowns;

  initial unknowns = 0;
  always @(posedge clk) begin
    if (rst_n && $isunknown({done, crc_ok, llr_sys_rd_en, llr_par_rd_en, llr_par_wr_en, ext1_rd_en,
                             ext1_wr_en, ext2_rd_en, ext2_wr_en})) begin
      if (unknowns < 5) begin
        $display("UNKNOWN control output at %0t", $time);
      end
      unknowns <= unknowns + 1;
    end
  end

  // u_ext2 updates that took their word from a write still in flight
  initial forwarded = 0;
  always @(posedge clk) begin
    if (dut.update_tag[2].valid && dut.update_base != dut.ext2_rd_data[29:0]) begin
      forwarded <= forwarded + 1;
    end
  end

  task automatic compare(input string label, input int section, ref logic [31:0] cells [512]);
    for (int a = 0; a < WORDS; a++) begin
      if (cells[a] !== images[section * WORDS + a]) begin
        if (errors < 10) begin
          $display("MISMATCH %s %s word %0d: got %08x expected %08x", folder, label, a, cells[a], images[section * WORDS + a]);
        end
        errors++;
      end
    end
  endtask

  task automatic run_case(input bit load);
    settings[3] = 32'hffff_ffff;
    $readmemh({folder, "/config.hex"}, settings);
    $readmemh({folder, "/memory.hex"}, images);
    if (settings[3] == 32'hffff_ffff || settings[3] < 40 || settings[3] > 3072) begin
      $fatal(1, "bad or missing vectors in %s", folder);
    end

    // a case in a sequence starts from the memories the previous one left
    if (load) begin
      for (int a = 0; a < WORDS; a++) begin
        u_llr_sys.cells[a] = images[0 * WORDS + a];
        u_llr_par.cells[a] = images[1 * WORDS + a];
        u_ext1.cells[a] = images[2 * WORDS + a];
        u_ext2.cells[a] = images[3 * WORDS + a];
      end
    end else begin
      compare("llr_sys before", 0, u_llr_sys.cells);
      compare("llr_par before", 1, u_llr_par.cells);
      compare("ext1 before", 2, u_ext1.cells);
      compare("ext2 before", 3, u_ext2.cells);
    end

    half_kind = settings[0][0];
    first_of_burst = settings[1][0];
    last_iteration = settings[2][0];
    k_length = settings[3][11:0];
    f1 = settings[4][9:0];
    f2 = settings[5][9:0];
    done_count = 0;
    written_after_done = 0;
    forwarded = 0;
    u_ext2.collisions = 0;
    repeat (2) @(posedge clk);
    #1 start = 1'b1;
    @(posedge clk);
    #1 start = 1'b0;
    cycles = 1;
    while (!done && cycles < TIMEOUT) begin
      @(posedge clk);
      #1 cycles++;
    end
    if (!done) begin
      $fatal(1, "%s: no done after %0d cycles", folder, TIMEOUT);
    end
    done_count++;
    repeat (20) begin
      @(posedge clk);
      #1;
      if (done) done_count++;
      if (llr_par_wr_en || ext1_wr_en || ext2_wr_en) written_after_done++;
    end

    compare("llr_sys", 0, u_llr_sys.cells);
    compare("llr_par", 4, u_llr_par.cells);
    compare("ext1", 5, u_ext1.cells);
    compare("ext2", 6, u_ext2.cells);
    if (!half_kind && crc_ok !== settings[6][0]) begin
      $display("MISMATCH %s crc_ok: got %0d expected %0d", folder, crc_ok, settings[6][0]);
      errors++;
    end
    if (done_count != 1 || written_after_done != 0) begin
      $display("MISMATCH %s done pulses %0d, writes after done %0d", folder, done_count, written_after_done);
      errors++;
    end
    $display("%s %s: K %0d type %0d first %0d last %0d crc_ok %0d cycles %0d ext2 forwarded %0d collisions %0d",
             errors == 0 ? "PASS" : "FAIL", folder, k_length, half_kind + 1, first_of_burst, last_iteration,
             crc_ok, cycles, forwarded, u_ext2.collisions);
  endtask

  // +case=FOLDER runs one case from reset, +sequence=FILE runs the listed
  // cases back to back without reset
  string list_name;
  string line;
  int    list_file;
  int    count;

  initial begin
    errors = 0;
    count = 0;
    rst_n = 1'b0;
    start = 1'b0;
    half_kind = 1'b0;
    first_of_burst = 1'b0;
    last_iteration = 1'b0;
    k_length = '0;
    f1 = '0;
    f2 = '0;
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;

    if ($value$plusargs("case=%s", folder)) begin
      run_case(1'b1);
      count++;
    end else if ($value$plusargs("sequence=%s", list_name)) begin
      list_file = $fopen(list_name, "r");
      if (list_file == 0) begin
        $fatal(1, "cannot open %s", list_name);
      end
      while ($fgets(line, list_file) != 0) begin
        if ($sscanf(line, "%s", folder) == 1 && folder.substr(0, 1) != "//") begin
          run_case(count == 0);
          count++;
        end
      end
      $fclose(list_file);
    end
    if (count == 0) begin
      $fatal(1, "no case run; give +case=FOLDER or +sequence=FILE");
    end
    if (unknowns != 0) begin
      $fatal(1, "FAIL: %0d cycles with an unknown control output", unknowns);
    end
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d mismatches in %0d cases", errors, count);
    end
    $finish;
  end

endmodule
