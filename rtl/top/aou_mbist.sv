module aou_mbist
  import aou_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       bist_mode,
  input  logic                       start,
  input  logic [2:0]                 local_fail,
  input  logic [SLICES*BANKS-1:0]    slice_fail,
  output logic [MBIST_CMD_WIDTH-1:0] cmd,
  output logic                       busy,
  output logic                       done,
  output logic [MBIST_MACROS-1:0]    fail
);

  localparam int ELEMENTS = 10;
  localparam int DRAIN_CYCLES = 16;

  // pattern and mask codes
  localparam logic [1:0] ZEROS = 2'd0;
  localparam logic [1:0] ONES = 2'd1;
  localparam logic [1:0] EVEN_ONES = 2'd2;
  localparam logic [1:0] ALL_BITS = 2'd0;
  localparam logic [1:0] EVEN_BITS = 2'd1;
  localparam logic [1:0] ODD_BITS = 2'd2;

  typedef enum logic [1:0] {
    IDLE,
    CLEAR,
    RUN,
    DRAIN
  } phase_t;

  phase_t     phase;
  logic [3:0] element;
  logic [7:0] address;
  logic       step;
  logic [4:0] drain_count;

  // march c- over 256 words, then the mask elements over 128 words:
  // up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  // up(w1 even) up(r even,w0 odd) up(r even,w0) up(r0)
  logic       descending;
  logic       half;
  logic       two_steps;
  logic [1:0] operation;
  logic [1:0] pattern;
  logic [1:0] mask;

  // the descriptor collars act only on a zero mask field, so the reads of the
  // even pattern carry a mask code too and the descriptor macros skip them
  always_comb begin
    descending = (element == 4'd3) || (element == 4'd4);
    half = (element >= 4'd6);
    two_steps = (element != 4'd0) && (element != 4'd5) && (element != 4'd6) && (element != 4'd9);
    operation = MBIST_OP_READ;
    pattern = ZEROS;
    mask = ALL_BITS;
    case (element)
      4'd0: begin
        operation = MBIST_OP_WRITE;
      end
      4'd1, 4'd3: begin
        operation = step ? MBIST_OP_WRITE : MBIST_OP_READ;
        pattern = step ? ONES : ZEROS;
      end
      4'd2, 4'd4: begin
        operation = step ? MBIST_OP_WRITE : MBIST_OP_READ;
        pattern = step ? ZEROS : ONES;
      end
      4'd6: begin
        operation = MBIST_OP_WRITE;
        pattern = ONES;
        mask = EVEN_BITS;
      end
      4'd7: begin
        operation = step ? MBIST_OP_WRITE : MBIST_OP_READ;
        pattern = step ? ZEROS : EVEN_ONES;
        mask = step ? ODD_BITS : EVEN_BITS;
      end
      4'd8: begin
        operation = step ? MBIST_OP_WRITE : MBIST_OP_READ;
        pattern = step ? ZEROS : EVEN_ONES;
        mask = step ? ALL_BITS : EVEN_BITS;
      end
      default: begin
      end
    endcase
  end

  logic last_address;
  logic last_element;

  assign last_address = descending ? (address == 8'd0) : (address == (half ? 8'd127 : 8'd255));
  assign last_element = (element == 4'(ELEMENTS - 1));

  always_ff @(posedge clk) begin
    if (reset || !bist_mode) begin
      phase <= IDLE;
      busy <= 1'b0;
      cmd <= {12'd0, MBIST_OP_IDLE};
    end else begin
      case (phase)
        IDLE: begin
          cmd <= {12'd0, MBIST_OP_IDLE};
          if (start) begin
            phase <= CLEAR;
            busy <= 1'b1;
          end
        end
        CLEAR: begin
          cmd <= {12'd0, MBIST_OP_CLEAR};
          phase <= RUN;
        end
        RUN: begin
          cmd <= {mask, pattern, address, operation};
          if (last_address && (step || !two_steps) && last_element) begin
            phase <= DRAIN;
          end
        end
        DRAIN: begin
          cmd <= {12'd0, MBIST_OP_IDLE};
          if (drain_count == 5'(DRAIN_CYCLES - 1)) begin
            phase <= IDLE;
            busy <= 1'b0;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // sequence position
  always_ff @(posedge clk) begin
    if (phase != RUN) begin
      element <= '0;
      address <= '0;
      step <= 1'b0;
    end else if (two_steps && !step) begin
      step <= 1'b1;
    end else begin
      step <= 1'b0;
      if (!last_address) begin
        address <= descending ? address - 8'd1 : address + 8'd1;
      end else begin
        element <= element + 4'd1;
        address <= (element == 4'd2 || element == 4'd3) ? 8'd255 : 8'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (phase != DRAIN) begin
      drain_count <= '0;
    end else begin
      drain_count <= drain_count + 5'd1;
    end
  end

  // done and fail stay until the next start
  always_ff @(posedge clk) begin
    if (reset) begin
      done <= 1'b0;
    end else if (phase == IDLE && start && bist_mode) begin
      done <= 1'b0;
    end else if (phase == DRAIN && drain_count == 5'(DRAIN_CYCLES - 1)) begin
      done <= 1'b1;
    end
  end

  // the slices clear their own fail bits when bist mode falls, so keep a copy.
  // the copy only collects after the first element, when the clear command has
  // reached every slice collar
  logic [SLICES*BANKS-1:0] slice_fail_seen;
  logic [SLICES*BANKS-1:0] slice_fail_kept;
  logic                    collect;

  assign collect = (phase == RUN && element != 4'd0) || phase == DRAIN;

  always_ff @(posedge clk) begin
    if (reset) begin
      slice_fail_seen <= '0;
      slice_fail_kept <= '0;
      fail <= '0;
    end else if (phase == IDLE && start && bist_mode) begin
      slice_fail_seen <= '0;
      slice_fail_kept <= '0;
      fail <= '0;
    end else begin
      slice_fail_seen <= slice_fail & {(SLICES*BANKS){collect}};
      slice_fail_kept <= slice_fail_kept | slice_fail_seen;
      fail <= {slice_fail_kept | slice_fail_seen, local_fail};
    end
  end

endmodule
