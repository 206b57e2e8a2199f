// ==========================================================================
// perm_gen.sv    Fisher-Yates table generator
// ==========================================================================

module perm_gen
  import tsc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic        seed_load,
  input  logic [1:0]  set,
  input  logic [15:0] seed,
  output logic        busy,

  output logic        mem_req,
  output logic        mem_write,
  output logic [7:0]  mem_addr,
  output logic [31:0] mem_din,
  output logic [31:0] mem_bm,
  input  logic        mem_grant,
  input  logic        mem_rvalid,
  input  logic [31:0] mem_rdata
);

  // ------------------------------------------------------------------------
  // Encodings
  // ------------------------------------------------------------------------

  localparam logic [3:0] ST_IDLE     = 4'd0;
  localparam logic [3:0] ST_FILL     = 4'd1;
  localparam logic [3:0] ST_ADVANCE  = 4'd2;
  localparam logic [3:0] ST_PICK     = 4'd3;
  localparam logic [3:0] ST_READ_I   = 4'd4;
  localparam logic [3:0] ST_READ_J   = 4'd5;
  localparam logic [3:0] ST_WAIT_J   = 4'd6;
  localparam logic [3:0] ST_WRITE_I  = 4'd7;
  localparam logic [3:0] ST_WRITE_J  = 4'd8;
  localparam logic [3:0] ST_INV_READ = 4'd9;
  localparam logic [3:0] ST_INV_WAIT = 4'd10;
  localparam logic [3:0] ST_INV_PUT  = 4'd11;

  localparam logic [6:0] FIRST_SWAP = 7'(ROWS - 1);

  // ------------------------------------------------------------------------
  // LFSR and draw
  // ------------------------------------------------------------------------

  logic [3:0]  state;
  logic [1:0]  table_set;
  logic [4:0]  word;
  logic [1:0]  lane;
  logic [6:0]  swap_i;
  logic [6:0]  swap_j;
  logic [31:0] word_i;
  logic [31:0] word_j;
  logic        have_i;

  logic [15:0] lfsr;
  logic [6:0]  swap_count;
  logic [6:0]  draw;
  logic [15:0] unused_fraction;

  lfsr16 u_lfsr (
    .clk     (clk),
    .rst_n   (rst_n),
    .load    (start & seed_load),
    .seed    (seed),
    .advance (state == ST_ADVANCE),
    .state   (lfsr)
  );

  // j = (s * (i + 1)) >> 16
  assign swap_count = swap_i + 7'd1;
  assign {draw, unused_fraction} = 23'(lfsr) * 23'(swap_count);

  // ------------------------------------------------------------------------
  // Byte picks
  // ------------------------------------------------------------------------

  logic [7:0] value_i;
  logic [7:0] value_j;
  logic [6:0] code;
  logic [7:0] fill_base;

  assign value_i   = word_i[8*swap_i[1:0] +: 8];
  assign value_j   = word_j[8*swap_j[1:0] +: 8];
  assign code      = word_i[8*lane +: 7];
  assign fill_base = {1'b0, word, 2'b00};

  // ------------------------------------------------------------------------
  // Sequencer
  // ------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state     <= ST_IDLE;
      table_set <= '0;
      word      <= '0;
      lane      <= '0;
      swap_i    <= '0;
      swap_j    <= '0;
      word_i    <= '0;
      word_j    <= '0;
      have_i    <= 1'b0;
    end else begin
      case (state)
        ST_IDLE: begin
          if (start) begin
            state     <= ST_FILL;
            table_set <= set;
            word      <= '0;
          end
        end

        // Identity table, fwd[r] = r + 1 and fwd[127] = 0
        ST_FILL: begin
          if (mem_grant) begin
            word <= word + 5'd1;

            if (word == 5'd31) begin
              state  <= ST_ADVANCE;
              swap_i <= FIRST_SWAP;
            end
          end
        end

        ST_ADVANCE: begin
          state <= ST_PICK;
        end

        ST_PICK: begin
          state  <= ST_READ_I;
          swap_j <= draw;
        end

        ST_READ_I: begin
          have_i <= 1'b0;

          if (mem_grant) begin
            state <= ST_READ_J;
          end
        end

        // Words return in request order, fwd[i] first, and the first can
        // arrive while the second read still waits for the memory.
        ST_READ_J: begin
          if (mem_rvalid) begin
            word_i <= mem_rdata;
            have_i <= 1'b1;
          end

          if (mem_grant) begin
            state <= ST_WAIT_J;
          end
        end

        ST_WAIT_J: begin
          if (mem_rvalid && !have_i) begin
            word_i <= mem_rdata;
            have_i <= 1'b1;
          end else if (mem_rvalid) begin
            word_j <= mem_rdata;
            state  <= ST_WRITE_I;
          end
        end

        ST_WRITE_I: begin
          if (mem_grant) begin
            state <= ST_WRITE_J;
          end
        end

        ST_WRITE_J: begin
          if (mem_grant && swap_i == 7'd1) begin
            state <= ST_INV_READ;
            word  <= '0;
          end else if (mem_grant) begin
            state  <= ST_ADVANCE;
            swap_i <= swap_i - 7'd1;
          end
        end

        // Inverse table, inv[fwd[r]] = r, which also gives inv[0] = 127
        ST_INV_READ: begin
          if (mem_grant) begin
            state <= ST_INV_WAIT;
          end
        end

        ST_INV_WAIT: begin
          if (mem_rvalid) begin
            state  <= ST_INV_PUT;
            word_i <= mem_rdata;
            lane   <= '0;
          end
        end

        ST_INV_PUT: begin
          if (mem_grant) begin
            lane <= lane + 2'd1;

            if (lane == 2'd3 && word == 5'd31) begin
              state <= ST_IDLE;
            end else if (lane == 2'd3) begin
              state <= ST_INV_READ;
              word  <= word + 5'd1;
            end
          end
        end

        default: begin
          state <= ST_IDLE;
        end
      endcase
    end
  end

  assign busy = (state != ST_IDLE);

  // ------------------------------------------------------------------------
  // Memory requests
  // ------------------------------------------------------------------------

  always_comb begin
    mem_req   = 1'b0;
    mem_write = 1'b0;
    mem_addr  = {table_set, 1'b0, word};
    mem_din   = '0;
    mem_bm    = '0;

    case (state)
      ST_FILL: begin
        mem_req   = 1'b1;
        mem_write = 1'b1;
        mem_din   = {(word == 5'd31) ? 8'd0 : fill_base + 8'd4, fill_base + 8'd3, fill_base + 8'd2, fill_base + 8'd1};
        mem_bm    = '1;
      end

      ST_READ_I: begin
        mem_req  = 1'b1;
        mem_addr = {table_set, 1'b0, swap_i[6:2]};
      end

      ST_READ_J: begin
        mem_req  = 1'b1;
        mem_addr = {table_set, 1'b0, swap_j[6:2]};
      end

      ST_WRITE_I: begin
        mem_req   = 1'b1;
        mem_write = 1'b1;
        mem_addr  = {table_set, 1'b0, swap_i[6:2]};
        mem_din   = {4{value_j}};
        mem_bm    = 32'hFF << (8 * swap_i[1:0]);
      end

      ST_WRITE_J: begin
        mem_req   = 1'b1;
        mem_write = 1'b1;
        mem_addr  = {table_set, 1'b0, swap_j[6:2]};
        mem_din   = {4{value_i}};
        mem_bm    = 32'hFF << (8 * swap_j[1:0]);
      end

      ST_INV_READ: begin
        mem_req = 1'b1;
      end

      ST_INV_PUT: begin
        mem_req   = 1'b1;
        mem_write = 1'b1;
        mem_addr  = {table_set, 1'b1, code[6:2]};
        mem_din   = {4{1'b0, word, lane}};
        mem_bm    = 32'hFF << (8 * code[1:0]);
      end

      default: begin
        mem_req = 1'b0;
      end
    endcase
  end

  // ------------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------------

  assert property (@(posedge clk) start |-> !busy);

endmodule
