// ==========================================================================
// frame_eng.sv    Scale, baseline subtract and image write
// ==========================================================================

module frame_eng
  import tsc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             bist_busy,
  input  logic             dec_start,
  input  logic [15:0]      dec_frame,
  input  logic             dec_capture,
  input  logic             res_valid,
  input  logic [6:0]       res_code,
  input  logic [ACC_W-1:0] res_sum,
  output logic             inv_rd,
  output logic [7:0]       inv_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]      inv_rdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic             base0_men,
  output logic             base0_wen,
  output logic             base0_ren,
  output logic [9:0]       base0_addr,
  output logic [63:0]      base0_din,
  output logic [63:0]      base0_bm,
  input  logic [63:0]      base0_dout,
  output logic             base1_men,
  output logic             base1_wen,
  output logic             base1_ren,
  output logic [9:0]       base1_addr,
  output logic [63:0]      base1_din,
  output logic [63:0]      base1_bm,
  input  logic [63:0]      base1_dout,
  output logic             img0_men,
  output logic             img0_wen,
  output logic             img0_ren,
  output logic [9:0]       img0_addr,
  output logic [63:0]      img0_din,
  output logic [63:0]      img0_bm,
  output logic             img1_men,
  output logic             img1_wen,
  output logic             img1_ren,
  output logic [9:0]       img1_addr,
  output logic [63:0]      img1_din,
  output logic [63:0]      img1_bm,
  input  logic             host_rd,
  input  logic [10:0]      host_addr,
  output logic             baseline_valid,
  output logic             decode_busy,
  output logic             frame_done,
  output logic [15:0]      done_frame,
  output logic             done_capture
);

  localparam int SCALED_W = ACC_W - 6;

  // ------------------------------------------------------------------------
  // Frame state
  // ------------------------------------------------------------------------

  logic use_base;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_frame   <= '0;
      done_capture <= 1'b0;
      use_base     <= 1'b0;
    end else if (dec_start) begin
      done_frame   <= dec_frame;
      done_capture <= dec_capture;
      use_base     <= baseline_valid & ~dec_capture;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decode_busy <= 1'b0;
    end else if (dec_start) begin
      decode_busy <= 1'b1;
    end else if (frame_done) begin
      decode_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      baseline_valid <= 1'b0;
    end else if (bist_busy) begin
      baseline_valid <= 1'b0;
    end else if (frame_done & done_capture) begin
      baseline_valid <= 1'b1;
    end
  end

  // ------------------------------------------------------------------------
  // Result capture and row lookup
  // ------------------------------------------------------------------------

  // One inverse-table word serves four consecutive codes, so the table is
  // read once in four results and the others can use the permutation memory.
  logic             e1_valid;
  logic [6:0]       e1_code;
  logic [ACC_W-1:0] e1_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e1_valid <= 1'b0;
      e1_code  <= '0;
      e1_sum   <= '0;
    end else begin
      e1_valid <= res_valid;
      e1_code  <= res_code;
      e1_sum   <= res_sum;
    end
  end

  assign inv_rd   = e1_valid & (e1_code[1:0] == 2'd0);
  assign inv_addr = {done_frame[1:0], 1'b1, e1_code[6:2]};

  logic [2:0] inv_wait;
  logic [6:0] inv_entry [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inv_wait <= '0;
    end else begin
      inv_wait <= {inv_wait[1:0], inv_rd};
    end
  end

  for (genvar entry = 0; entry < 4; entry++) begin : g_entry
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        inv_entry[entry] <= '0;
      end else if (inv_wait[2]) begin
        inv_entry[entry] <= inv_rdata[8*entry +: 7];
      end
    end
  end

  // ------------------------------------------------------------------------
  // Scale
  // ------------------------------------------------------------------------

  /* verilator lint_off UNUSEDSIGNAL */
  logic [ACC_W:0]      rounded;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                e2_valid;
  logic                e3_valid;
  logic                e4_valid;
  logic                e5_valid;
  logic [6:0]          e2_code;
  logic [6:0]          e3_code;
  logic [6:0]          e4_code;
  logic [6:0]          e5_code;
  logic [SCALED_W-1:0] e2_scaled;
  logic [SCALED_W-1:0] e3_scaled;
  logic [SCALED_W-1:0] e4_scaled;
  logic [SCALED_W-1:0] e5_scaled;

  assign rounded = {e1_sum[ACC_W-1], e1_sum} + (ACC_W+1)'(64);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e2_valid  <= 1'b0;
      e3_valid  <= 1'b0;
      e4_valid  <= 1'b0;
      e5_valid  <= 1'b0;
      e2_code   <= '0;
      e3_code   <= '0;
      e4_code   <= '0;
      e5_code   <= '0;
      e2_scaled <= '0;
      e3_scaled <= '0;
      e4_scaled <= '0;
      e5_scaled <= '0;
    end else begin
      e2_valid  <= e1_valid;
      e3_valid  <= e2_valid;
      e4_valid  <= e3_valid;
      e5_valid  <= e4_valid;
      e2_code   <= e1_code;
      e3_code   <= e2_code;
      e4_code   <= e3_code;
      e5_code   <= e4_code;
      e2_scaled <= rounded[ACC_W:7];
      e3_scaled <= e2_scaled;
      e4_scaled <= e3_scaled;
      e5_scaled <= e4_scaled;
    end
  end

  // ------------------------------------------------------------------------
  // Slot and baseline read
  // ------------------------------------------------------------------------

  // Results arrive column by column in arrival order, 128 per column at
  // either bank width.
  logic [12:0] result_count;
  logic [5:0]  e5_order;
  logic [5:0]  e5_column;
  logic [6:0]  e5_slot;
  logic        e5_last;
  logic        base_read;

  assign e5_order  = result_count[12:7];
  assign e5_column = {e5_order[1:0], e5_order[5:2]};
  assign e5_slot   = (e5_code == 7'd0) ? 7'd127 : inv_entry[e5_code[1:0]];
  assign e5_last   = result_count == 13'd8191;
  assign base_read = e5_valid & use_base;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_count <= '0;
    end else if (dec_start) begin
      result_count <= '0;
    end else if (e5_valid) begin
      result_count <= result_count + 13'd1;
    end
  end

  logic                e6_valid;
  logic                e7_valid;
  logic                e8_valid;
  logic                e6_last;
  logic                e7_last;
  logic                e8_last;
  logic [6:0]          e6_slot;
  logic [6:0]          e7_slot;
  logic [6:0]          e8_slot;
  logic [5:0]          e6_column;
  logic [5:0]          e7_column;
  logic [5:0]          e8_column;
  logic [SCALED_W-1:0] e6_scaled;
  logic [SCALED_W-1:0] e7_scaled;
  logic [SCALED_W-1:0] e8_scaled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e6_valid  <= 1'b0;
      e7_valid  <= 1'b0;
      e8_valid  <= 1'b0;
      e6_last   <= 1'b0;
      e7_last   <= 1'b0;
      e8_last   <= 1'b0;
      e6_slot   <= '0;
      e7_slot   <= '0;
      e8_slot   <= '0;
      e6_column <= '0;
      e7_column <= '0;
      e8_column <= '0;
      e6_scaled <= '0;
      e7_scaled <= '0;
      e8_scaled <= '0;
    end else begin
      e6_valid  <= e5_valid;
      e7_valid  <= e6_valid;
      e8_valid  <= e7_valid;
      e6_last   <= e5_last;
      e7_last   <= e6_last;
      e8_last   <= e7_last;
      e6_slot   <= e5_slot;
      e7_slot   <= e6_slot;
      e8_slot   <= e7_slot;
      e6_column <= e5_column;
      e7_column <= e6_column;
      e8_column <= e7_column;
      e6_scaled <= e5_scaled;
      e7_scaled <= e6_scaled;
      e8_scaled <= e7_scaled;
    end
  end

  // ------------------------------------------------------------------------
  // Baseline subtract and saturate
  // ------------------------------------------------------------------------

  logic [63:0]         base_word;
  logic [PIX_W-1:0]    base_lane;
  logic                e9_valid;
  logic                e9_last;
  logic [6:0]          e9_slot;
  logic [5:0]          e9_column;
  logic [SCALED_W-1:0] e9_scaled;
  logic [PIX_W-1:0]    e9_base;

  assign base_word = e8_column[5] ? base1_dout : base0_dout;
  assign base_lane = base_word[{e8_slot[1:0], 4'd0} +: PIX_W];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e9_valid  <= 1'b0;
      e9_last   <= 1'b0;
      e9_slot   <= '0;
      e9_column <= '0;
      e9_scaled <= '0;
      e9_base   <= '0;
    end else begin
      e9_valid  <= e8_valid;
      e9_last   <= e8_last;
      e9_slot   <= e8_slot;
      e9_column <= e8_column;
      e9_scaled <= e8_scaled;
      e9_base   <= base_lane & {PIX_W{use_base}};
    end
  end

  logic [PIX_W:0]   difference;
  logic             overflow;
  logic             e10_valid;
  logic             e10_last;
  logic [6:0]       e10_slot;
  logic [5:0]       e10_column;
  logic [PIX_W-1:0] e10_pixel;

  assign difference = (PIX_W+1)'($signed(e9_scaled)) - (PIX_W+1)'($signed(e9_base));
  assign overflow   = difference[PIX_W] != difference[PIX_W-1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e10_valid  <= 1'b0;
      e10_last   <= 1'b0;
      e10_slot   <= '0;
      e10_column <= '0;
      e10_pixel  <= '0;
    end else begin
      e10_valid  <= e9_valid;
      e10_last   <= e9_last;
      e10_slot   <= e9_slot;
      e10_column <= e9_column;
      e10_pixel  <= overflow ? {difference[PIX_W], {(PIX_W-1){~difference[PIX_W]}}} : difference[PIX_W-1:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_done <= 1'b0;
    end else begin
      frame_done <= e10_valid & e10_last;
    end
  end

  // ------------------------------------------------------------------------
  // Memory requests
  // ------------------------------------------------------------------------

  // A capture frame writes the baseline at the image address and never reads
  // it. The image port is shared with the host report, which never overlaps
  // a decode, and the decode write takes precedence.
  logic [9:0]  write_addr;
  logic [63:0] write_data;
  logic [63:0] write_mask;
  logic [9:0]  read_addr;
  logic [1:0]  image_write;
  logic [1:0]  base_write;
  logic [1:0]  base_fetch;
  logic [1:0]  host_fetch;

  assign write_addr  = {e10_column[4:0], e10_slot[6:2]};
  assign write_data  = {4{e10_pixel}};
  assign write_mask  = 64'hFFFF << {e10_slot[1:0], 4'd0};
  assign read_addr   = {e5_column[4:0], e5_slot[6:2]};
  assign image_write = {2{e10_valid}} & {e10_column[5], ~e10_column[5]};
  assign base_write  = image_write & {2{done_capture}};
  assign base_fetch  = {2{base_read}} & {e5_column[5], ~e5_column[5]};
  assign host_fetch  = {2{host_rd & ~e10_valid}} & {host_addr[10], ~host_addr[10]};

  assign base0_men  = base_write[0] | base_fetch[0];
  assign base0_wen  = base_write[0];
  assign base0_ren  = base_fetch[0];
  assign base0_addr = done_capture ? write_addr : read_addr;
  assign base0_din  = write_data;
  assign base0_bm   = write_mask & {64{base_write[0]}};

  assign base1_men  = base_write[1] | base_fetch[1];
  assign base1_wen  = base_write[1];
  assign base1_ren  = base_fetch[1];
  assign base1_addr = done_capture ? write_addr : read_addr;
  assign base1_din  = write_data;
  assign base1_bm   = write_mask & {64{base_write[1]}};

  assign img0_men  = image_write[0] | host_fetch[0];
  assign img0_wen  = image_write[0];
  assign img0_ren  = host_fetch[0];
  assign img0_addr = e10_valid ? write_addr : host_addr[9:0];
  assign img0_din  = write_data;
  assign img0_bm   = write_mask & {64{image_write[0]}};

  assign img1_men  = image_write[1] | host_fetch[1];
  assign img1_wen  = image_write[1];
  assign img1_ren  = host_fetch[1];
  assign img1_addr = e10_valid ? write_addr : host_addr[9:0];
  assign img1_din  = write_data;
  assign img1_bm   = write_mask & {64{image_write[1]}};

endmodule
