// ==========================================================================
// spi_regs.sv    SPI slave and control registers
// ==========================================================================

module spi_regs
  import tsc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        spi_miso_en,

  input  logic        idle,
  input  logic        running,
  input  logic        bist_busy,
  input  logic        baseline_valid,
  input  logic        capture_pending,
  input  logic [15:0] frames,

  output logic        ctrl_enable,
  output logic        ctrl_offset_bin,
  output logic        capture_req,
  output logic        enable_commit,
  output logic [11:0] chip_len,
  output logic [15:0] seed
);

  // ------------------------------------------------------------------------
  // Pin synchronizers
  // ------------------------------------------------------------------------

  // The select is inverted ahead of its synchronizer, because the
  // synchronizer resets to 0 and must read as deselected after reset.
  logic select_raw;
  logic select;
  logic sclk;
  logic mosi;

  assign select_raw = ~spi_cs_n;

  cell_sync u_sync_cs (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (select_raw),
    .q     (select)
  );

  cell_sync u_sync_sclk (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (spi_sclk),
    .q     (sclk)
  );

  cell_sync u_sync_mosi (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (spi_mosi),
    .q     (mosi)
  );

  // ------------------------------------------------------------------------
  // Clock edges
  // ------------------------------------------------------------------------

  logic sclk_last;
  logic sclk_rise;
  logic sclk_fall;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sclk_last <= 1'b0;
    end else begin
      sclk_last <= sclk;
    end
  end

  assign sclk_rise = select & sclk & ~sclk_last;
  assign sclk_fall = select & ~sclk & sclk_last;

  // ------------------------------------------------------------------------
  // Shift register
  // ------------------------------------------------------------------------

  logic [5:0]  bit_count;
  logic [15:0] shift_in;
  logic        address_done;
  logic        frame_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bit_count <= '0;
      shift_in  <= '0;
    end else if (!select) begin
      bit_count <= '0;
    end else if (sclk_rise && bit_count != 6'd32) begin
      bit_count <= bit_count + 6'd1;
      shift_in  <= {shift_in[14:0], mosi};
    end
  end

  // The write strobe follows the 32nd rising edge by one cycle, so that a
  // write lands in the fourth cycle after that edge at the pin.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address_done <= 1'b0;
      frame_done   <= 1'b0;
    end else begin
      address_done <= sclk_rise & (bit_count == 6'd15);
      frame_done   <= sclk_rise & (bit_count == 6'd31);
    end
  end

  // ------------------------------------------------------------------------
  // Register decode
  // ------------------------------------------------------------------------

  logic        read_flag;
  logic [14:0] address;
  logic        read_load;
  logic [15:0] write_data;
  logic        write_strobe;
  logic        write_ctrl;
  logic        write_chip_len;
  logic        write_seed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_flag <= 1'b0;
      address   <= '0;
      read_load <= 1'b0;
    end else begin
      read_load <= address_done;

      if (address_done) begin
        read_flag <= shift_in[15];
        address   <= shift_in[14:0];
      end
    end
  end

  assign write_data = shift_in;

  assign write_strobe   = frame_done & ~read_flag;
  assign write_ctrl     = write_strobe & (address == REG_CTRL);
  assign write_chip_len = write_strobe & (address == REG_CHIP_LEN);
  assign write_seed     = write_strobe & (address == REG_SEED);

  assign enable_commit = write_ctrl & write_data[0] & ~bist_busy;

  // ------------------------------------------------------------------------
  // Control registers
  // ------------------------------------------------------------------------

  logic [11:0] chip_len_clamped;

  always_comb begin
    if (write_data < 16'(CHIP_LEN_MIN)) begin
      chip_len_clamped = 12'(CHIP_LEN_MIN);
    end else if (write_data > 16'(CHIP_LEN_MAX)) begin
      chip_len_clamped = 12'(CHIP_LEN_MAX);
    end else begin
      chip_len_clamped = write_data[11:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_enable     <= 1'b0;
      ctrl_offset_bin <= 1'b0;
      capture_req     <= 1'b0;
      chip_len        <= 12'(CHIP_LEN_RST);
      seed            <= SEED_RST;
    end else begin
      capture_req <= write_ctrl & write_data[2];

      if (write_ctrl) begin
        ctrl_enable     <= write_data[0] & ~bist_busy;
        ctrl_offset_bin <= write_data[1];
      end

      if (write_chip_len) begin
        chip_len <= chip_len_clamped;
      end

      if (write_seed) begin
        seed <= (write_data == 16'h0000) ? SEED_RST : write_data;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Read data
  // ------------------------------------------------------------------------

  logic [15:0] read_value;
  logic [15:0] read_shift;
  logic        read_active;

  always_comb begin
    case (address)
      REG_ID:       read_value = ID_VALUE;
      REG_CTRL:     read_value = {13'd0, capture_pending, ctrl_offset_bin, ctrl_enable};
      REG_STATUS:   read_value = {12'd0, baseline_valid, bist_busy, running, idle};
      REG_CHIP_LEN: read_value = {4'd0, chip_len};
      REG_SEED:     read_value = seed;
      REG_FRAMES:   read_value = frames;
      default:      read_value = 16'h0000;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_shift  <= '0;
      read_active <= 1'b0;
    end else if (!select) begin
      read_active <= 1'b0;
    end else if (read_load) begin
      read_shift  <= read_value;
      read_active <= read_flag;
    end else if (sclk_fall && read_active) begin
      read_shift <= {read_shift[14:0], 1'b0};
    end
  end

  // ------------------------------------------------------------------------
  // MISO
  // ------------------------------------------------------------------------

  // Bits 15 to 0 follow the falling edges after rising edges 16 to 31.
  logic data_phase;

  assign data_phase = read_active & (bit_count >= 6'd16) & (bit_count != 6'd32);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spi_miso <= 1'b0;
    end else if (!select) begin
      spi_miso <= 1'b0;
    end else if (sclk_fall) begin
      spi_miso <= data_phase & read_shift[15];
    end
  end

  assign spi_miso_en = select;

endmodule
