// Memory BIST: a march C- over the 64 words of all 16 macros at once through the lanes'
// BIST ports. The run waits until both buffers are free, holds every enable low for one
// cycle on each side of the BIST enable changes, and takes the lanes' sticky fail flags
// into the status once the last compare has settled.
module cir_bist_control
  import cir_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_enable,
  input  logic                    request,
  input  logic                    buffers_free,
  output logic                    busy,
  output logic                    done,
  output logic [4*LANES-1:0]      fail,
  output logic [LANES-1:0]        lane_bist_en,
  output logic [LANES-1:0]        lane_bist_men,
  output logic [LANES-1:0]        lane_bist_wen,
  output logic [LANES-1:0]        lane_bist_ren,
  output logic [LANES-1:0][5:0]   lane_bist_addr,
  output logic [LANES-1:0]        lane_bist_data,
  output logic [LANES-1:0]        lane_bist_clear,
  input  logic [LANES-1:0][3:0]   lane_bist_fail
);

  typedef enum logic [2:0] {
    IDLE,
    ENTER,
    MARCH,
    LEAVE,
    SETTLE
  } state_t;

  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  // lane input register, macro read, compare and fail register, with margin
  localparam logic [3:0] SETTLE_CYCLES = 4'd8;

  state_t     state;
  logic       requested;
  logic [2:0] element;
  logic [5:0] address;
  logic       second;
  logic [3:0] settle_count;
  logic       two_operations;
  logic       read_operation;
  logic       last_operation;
  logic       descending;
  logic       operation_data;
  logic       enable;
  logic       bist_clk;

  // march C-: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  always_comb begin
    two_operations = element != 3'd0 && element != LAST_ELEMENT;
    read_operation = element == LAST_ELEMENT || (two_operations && !second);
    descending = element == 3'd3 || element == 3'd4;
    if (read_operation) begin
      operation_data = element == 3'd2 || element == 3'd4;
    end else begin
      operation_data = element == 3'd1 || element == 3'd3;
    end
    last_operation = element == LAST_ELEMENT && address == 6'h3f;
  end

  assign enable = request || state != IDLE || (requested && buffers_free);
  assign busy = requested || state != IDLE;

  cir_clock_gate u_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(enable),
    .test_enable(test_enable),
    .gated_clk(bist_clk)
  );

  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      requested <= 1'b0;
      element <= '0;
      address <= '0;
      second <= 1'b0;
      settle_count <= '0;
      done <= 1'b0;
      fail <= '0;
      lane_bist_en <= '0;
      lane_bist_men <= '0;
      lane_bist_wen <= '0;
      lane_bist_ren <= '0;
      lane_bist_addr <= '0;
      lane_bist_data <= '0;
      lane_bist_clear <= '0;
    end else begin
      lane_bist_en <= '0;
      lane_bist_men <= '0;
      lane_bist_wen <= '0;
      lane_bist_ren <= '0;
      lane_bist_addr <= '0;
      lane_bist_data <= '0;
      lane_bist_clear <= '0;
      if (request) begin
        requested <= 1'b1;
      end
      case (state)
        IDLE: begin
          if (requested && buffers_free) begin
            state <= ENTER;
            requested <= request;
          end
        end
        ENTER: begin
          lane_bist_en <= '1;
          lane_bist_clear <= '1;
          element <= '0;
          address <= '0;
          second <= 1'b0;
          state <= MARCH;
        end
        MARCH: begin
          lane_bist_en <= '1;
          lane_bist_men <= '1;
          lane_bist_wen <= {LANES{!read_operation}};
          lane_bist_ren <= {LANES{read_operation}};
          lane_bist_addr <= {LANES{descending ? ~address : address}};
          lane_bist_data <= {LANES{operation_data}};
          if (two_operations && !second) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            address <= address + 1'b1;
            if (address == 6'h3f) begin
              element <= element + 1'b1;
            end
          end
          if (last_operation) begin
            state <= LEAVE;
          end
        end
        LEAVE: begin
          lane_bist_en <= '1;
          settle_count <= '0;
          state <= SETTLE;
        end
        default: begin
          settle_count <= settle_count + 1'b1;
          if (settle_count == SETTLE_CYCLES - 1'b1) begin
            fail <= lane_bist_fail;
            done <= 1'b1;
            state <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
