// Result register on the valid/ready link, with the event fields collected between records
module cir_result_link
  import cir_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         record_load,
  input  logic [127:0] record,
  input  logic         frame_refused,
  input  logic         frame_abandoned,
  input  logic         fifo_overrun,
  output logic [127:0] res_data,
  output logic         res_valid,
  input  logic         res_ready
);

  logic [3:0] lost_count;
  logic       overrun_seen;
  logic       abandoned_seen;
  logic [3:0] lost_total;
  logic       record_clk;

  // events of the loading cycle go into the record being loaded
  assign lost_total = lost_count == 4'hf ? lost_count : lost_count + 4'(frame_refused);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lost_count <= '0;
      overrun_seen <= 1'b0;
      abandoned_seen <= 1'b0;
    end else if (record_load) begin
      lost_count <= '0;
      overrun_seen <= 1'b0;
      abandoned_seen <= 1'b0;
    end else begin
      lost_count <= lost_total;
      overrun_seen <= overrun_seen || fifo_overrun;
      abandoned_seen <= abandoned_seen || frame_abandoned;
    end
  end

  cir_clock_gate u_gate (
    .clk(clk),
    .rst_n(1'b1),
    .enable(record_load),
    .test_enable(test_enable),
    .gated_clk(record_clk)
  );

  // the detector leaves the event fields clear
  always_ff @(posedge record_clk) begin
    res_data <= record | {119'd0, lost_total, overrun_seen || fifo_overrun, 3'd0, abandoned_seen || frame_abandoned};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else if (record_load) begin
      res_valid <= 1'b1;
    end else if (res_ready) begin
      res_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && record_load) begin
      assert (!res_valid);
    end
  end

endmodule
