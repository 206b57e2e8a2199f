// ==========================================================================
// scan_shift_tb.sv    Shift test of the eight scan chains
// ==========================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int  CHAINS      = 8;
  localparam real HALF_PERIOD = 20.0;
  localparam int  MARGIN      = 64;
  localparam int  WINDOW      = 512;

  // Pads of each chain, as in the scan map
  localparam string IN_PAD  [CHAINS] = '{"afe_sdata[0]", "afe_sdata[1]", "afe_sdata[2]", "afe_sdata[3]",
                                          "spi_sclk", "spi_cs_n", "spi_mosi", "tdi"};
  localparam string OUT_PAD [CHAINS] = '{"rd_sdata[0]", "rd_sdata[1]", "rd_sdata[2]", "rd_sdata[3]",
                                          "host_data[0]", "host_data[1]", "host_data[2]", "host_data[3]"};

  // ========================================================================
  // Pins and design
  // ========================================================================

  logic       clk = 1'b0;
  logic       rst_n;
  logic       test_mode;
  logic       scan_en;
  logic       tck;
  logic       tms;
  wire        tdi;
  wire        tdo;
  logic       trst_n;
  wire        afe_sclk;
  wire        afe_conv;
  wire  [3:0] afe_sdata;
  wire        rd_sclk;
  wire        rd_latch;
  wire  [3:0] rd_sdata;
  wire        host_clk;
  wire        host_valid;
  wire  [7:0] host_data;
  wire        spi_sclk;
  wire        spi_cs_n;
  wire        spi_mosi;
  wire        spi_miso;

  hualpen_tsc dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .tck        (tck),
    .tms        (tms),
    .tdi        (tdi),
    .tdo        (tdo),
    .trst_n     (trst_n),
    .afe_sclk   (afe_sclk),
    .afe_conv   (afe_conv),
    .afe_sdata  (afe_sdata),
    .rd_sclk    (rd_sclk),
    .rd_latch   (rd_latch),
    .rd_sdata   (rd_sdata),
    .host_clk   (host_clk),
    .host_valid (host_valid),
    .host_data  (host_data),
    .spi_sclk   (spi_sclk),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso)
  );

  // ========================================================================
  // Scan ports
  // ========================================================================

  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  assign {tdi, spi_mosi, spi_cs_n, spi_sclk, afe_sdata} = scan_in;
  assign scan_out = {host_data[3:0], rd_sdata};

  always #(HALF_PERIOD) clk = ~clk;

  // ========================================================================
  // Macro enables while shifting
  // ========================================================================

  // Shifting leaves random values in the wrappers' input registers, so every
  // macro must see A_MEN, A_BIST_MEN and A_BIST_EN low while scan_en is high.
  // Otherwise capture cycles could not write and read the macros through
  // their functional pins.
  wire [8:0] macro_men;
  wire [8:0] macro_bist_men;
  wire [8:0] macro_bist_en;

  assign macro_men = {dut.\u_core/u_perm/u_macro .A_MEN,
                      dut.\u_core/u_img1/u_macro .A_MEN,  dut.\u_core/u_img0/u_macro .A_MEN,
                      dut.\u_core/u_base1/u_macro .A_MEN, dut.\u_core/u_base0/u_macro .A_MEN,
                      dut.\u_core/u_samp3/u_macro .A_MEN, dut.\u_core/u_samp2/u_macro .A_MEN,
                      dut.\u_core/u_samp1/u_macro .A_MEN, dut.\u_core/u_samp0/u_macro .A_MEN};
  assign macro_bist_men = {dut.\u_core/u_perm/u_macro .A_BIST_MEN,
                           dut.\u_core/u_img1/u_macro .A_BIST_MEN,  dut.\u_core/u_img0/u_macro .A_BIST_MEN,
                           dut.\u_core/u_base1/u_macro .A_BIST_MEN, dut.\u_core/u_base0/u_macro .A_BIST_MEN,
                           dut.\u_core/u_samp3/u_macro .A_BIST_MEN, dut.\u_core/u_samp2/u_macro .A_BIST_MEN,
                           dut.\u_core/u_samp1/u_macro .A_BIST_MEN, dut.\u_core/u_samp0/u_macro .A_BIST_MEN};
  assign macro_bist_en = {dut.\u_core/u_perm/u_macro .A_BIST_EN,
                          dut.\u_core/u_img1/u_macro .A_BIST_EN,  dut.\u_core/u_img0/u_macro .A_BIST_EN,
                          dut.\u_core/u_base1/u_macro .A_BIST_EN, dut.\u_core/u_base0/u_macro .A_BIST_EN,
                          dut.\u_core/u_samp3/u_macro .A_BIST_EN, dut.\u_core/u_samp2/u_macro .A_BIST_EN,
                          dut.\u_core/u_samp1/u_macro .A_BIST_EN, dut.\u_core/u_samp0/u_macro .A_BIST_EN};

  int enable_faults;

  task automatic check_macro_enables(input int cycle);
    if ({macro_men, macro_bist_men, macro_bist_en} !== 27'd0) begin
      if (enable_faults < 5) begin
        $error("macro enable not low in shift cycle %0d: A_MEN %b A_BIST_MEN %b A_BIST_EN %b (u_perm first)",
               cycle, macro_men, macro_bist_men, macro_bist_en);
      end
      enable_faults++;
    end
  endtask

  // ========================================================================
  // Scan map
  // ========================================================================

  localparam byte COMMA = 8'h2C;
  localparam byte SPACE = 8'h20;

  int expected [CHAINS];
  int faults;

  // Fields end at a comma, the line at the first control character
  function automatic void split(input string line, ref string fields[$]);
    int start = 0;
    fields.delete();
    for (int index = 0; index <= line.len(); index++) begin
      if (index == line.len() || line[index] == COMMA || line[index] < SPACE) begin
        fields.push_back(line.substr(start, index - 1));
        start = index + 1;
        if (index < line.len() && line[index] != COMMA) begin
          break;
        end
      end
    end
  endfunction

  task automatic read_map(input string path);
    int    handle;
    string line;
    string fields[$];
    int    chain;
    bit    wrong_pads [CHAINS];

    handle = $fopen(path, "r");
    if (handle == 0) begin
      $fatal(1, "scan map %s cannot be opened", path);
    end
    if (!$fgets(line, handle)) begin
      $fatal(1, "scan map %s is empty", path);
    end
    split(line, fields);
    if (fields.size() != 6 || fields[0] != "chain" || fields[3] != "tree") begin
      $fatal(1, "scan map %s has an unknown header: %s", path, line);
    end

    while ($fgets(line, handle)) begin
      split(line, fields);
      if (fields.size() != 6) begin
        $fatal(1, "scan map line has %0d fields: %s", fields.size(), line);
      end
      chain = fields[0].atoi();
      if (chain < 0 || chain >= CHAINS) begin
        $fatal(1, "scan map names chain %0d", chain);
      end
      if ((fields[4] != IN_PAD[chain] || fields[5] != OUT_PAD[chain]) && !wrong_pads[chain]) begin
        $error("scan map puts chain %0d on %s to %s, the pins are %s to %s",
               chain, fields[4], fields[5], IN_PAD[chain], OUT_PAD[chain]);
        wrong_pads[chain] = 1'b1;
        faults++;
      end

      // Lockup latches pass data within the cycle and add no shift
      if (fields[3] != "lockup") begin
        expected[chain]++;
      end
    end
    $fclose(handle);
  endtask

  // ========================================================================
  // Shift and compare
  // ========================================================================

  logic [CHAINS-1:0] applied [];
  logic [CHAINS-1:0] seen [];

  function automatic bit delay_matches(int chain, int delay, int total, bit invert);
    for (int cycle = delay; cycle < total; cycle++) begin
      if (seen[cycle][chain] !== (applied[cycle - delay][chain] ^ invert)) begin
        return 0;
      end
    end
    return 1;
  endfunction

  initial begin
    string map_path;
    int    longest;
    int    total;
    int    measured;
    bit    inverted;
    int    first_bad;
    int    unknown;

    if (!$value$plusargs("scan_map=%s", map_path)) begin
      map_path = "doc/scan_map.csv";
    end
    read_map(map_path);

    // Test mode with the TAP held in reset and the chip out of reset
    test_mode = 1'b1;
    scan_en   = 1'b1;
    rst_n     = 1'b1;
    trst_n    = 1'b0;
    tck       = 1'b0;
    tms       = 1'b1;
    scan_in   = '0;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d  %s to %s  %0d flops in the map", chain, IN_PAD[chain], OUT_PAD[chain],
               expected[chain]);
      if (expected[chain] == 0) begin
        $error("chain %0d has no flops in the map", chain);
        faults++;
      end
      longest = expected[chain] > longest ? expected[chain] : longest;
    end

    // Inputs change and outputs are strobed at the falling edge, so the
    // value applied in cycle c leaves a chain of n flops in cycle c + n.
    total   = longest + MARGIN + WINDOW;
    applied = new[total];
    seen    = new[total];
    for (int cycle = 0; cycle < total; cycle++) begin
      @(negedge clk);
      check_macro_enables(cycle);
      seen[cycle]    = scan_out;
      applied[cycle] = CHAINS'($urandom);
      scan_in        = applied[cycle];
    end
    $display("shifted %0d cycles at %.1f ns", total, 2.0 * HALF_PERIOD);

    for (int chain = 0; chain < CHAINS; chain++) begin
      measured = -1;
      inverted = 1'b0;
      for (int delay = 1; delay <= longest + MARGIN && measured < 0; delay++) begin
        for (int invert = 0; invert < 2; invert++) begin
          if (delay_matches(chain, delay, total, invert)) begin
            measured = delay;
            inverted = invert;
            break;
          end
        end
      end

      if (measured == expected[chain] && !inverted) begin
        $display("chain %0d  length %0d  pass", chain, measured);
        continue;
      end
      faults++;

      // Where the output leaves the pattern expected from the map
      first_bad = -1;
      unknown   = 0;
      for (int cycle = expected[chain]; cycle < total; cycle++) begin
        if (seen[cycle][chain] !== applied[cycle - expected[chain]][chain]) begin
          if (first_bad < 0) begin
            first_bad = cycle;
          end
          if ($isunknown(seen[cycle][chain])) begin
            unknown++;
          end
        end
      end
      if (measured < 0) begin
        $error("chain %0d broken: no delay up to %0d cycles repeats the pattern, map length %0d, first wrong bit in cycle %0d, %0d unknown bits",
               chain, longest + MARGIN, expected[chain], first_bad, unknown);
      end else begin
        $error("chain %0d length %0d%s, map length %0d", chain, measured, inverted ? " inverted" : "",
               expected[chain]);
      end
    end

    if (enable_faults > 0) begin
      $error("macro enables high in %0d shift cycles", enable_faults);
      faults++;
    end else begin
      $display("macro enables low in every shift cycle");
    end

    if (faults == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL (%0d faults)", faults);
    end
    $finish;
  end

endmodule
