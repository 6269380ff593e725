// Sample FIFO between clk_sample and clk_core: 16 groups, Gray pointers through two-flop
// synchronizers, each entry written through its own gated clock. The read side moves the
// oldest entry into a read register as soon as that register is empty or being popped, so
// the frame control sees registered data and a registered ready, gated by the read side's
// reset. A group that finds the FIFO full is dropped and toggles an overrun flag, which the
// core side turns into a one-cycle event. The read side also counts the groups taken since
// the FIFO was cleared.
module cir_sample_fifo
  import cir_pkg::*;
(
  input  logic                               clk_sample,
  input  logic                               write_rst_n,
  input  logic                               clk_core,
  input  logic                               read_rst_n,
  input  logic                               test_enable,
  input  logic                               write_valid,
  input  logic [LANES-1:0][SAMPLE_WIDTH-1:0] write_i,
  input  logic [LANES-1:0][SAMPLE_WIDTH-1:0] write_q,
  input  logic                               pop,
  output logic                               read_ready,
  output logic [LANES-1:0][SAMPLE_WIDTH-1:0] read_i,
  output logic [LANES-1:0][SAMPLE_WIDTH-1:0] read_q,
  output logic [31:0]                        group_count,
  output logic                               overrun
);

  localparam int DEPTH = 16;
  localparam int ADDRESS_BITS = 4;
  localparam int POINTER_BITS = ADDRESS_BITS + 1;
  localparam int GROUP_BITS = 2 * LANES * SAMPLE_WIDTH;

  function automatic logic [POINTER_BITS-1:0] to_gray(input logic [POINTER_BITS-1:0] value);
    to_gray = value ^ (value >> 1);
  endfunction

  logic [DEPTH-1:0][GROUP_BITS-1:0] entry;
  logic [DEPTH-1:0]                 entry_write;
  logic [DEPTH-1:0]                 entry_clk;

  logic [POINTER_BITS-1:0] write_binary;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] write_gray_synced;
  logic [POINTER_BITS-1:0] read_binary;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] read_gray_synced;
  logic                    full;
  logic                    write;
  logic                    overrun_toggle;
  logic                    overrun_seen;
  logic                    overrun_last;
  logic [GROUP_BITS-1:0]   read_group;
  logic                    ready;
  logic [31:0]             count;
  logic                    stored_ready;
  logic                    read_load;
  logic                    read_clk;
  logic                    count_clk;

  // write side
  assign full = write_gray == {~read_gray_synced[POINTER_BITS-1:POINTER_BITS-2], read_gray_synced[POINTER_BITS-3:0]};
  assign write = write_valid && !full;

  always_ff @(posedge clk_sample or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_binary <= '0;
      write_gray <= '0;
      overrun_toggle <= 1'b0;
    end else begin
      if (write) begin
        write_binary <= write_binary + 1'b1;
        write_gray <= to_gray(write_binary + 1'b1);
      end
      if (write_valid && full) begin
        overrun_toggle <= !overrun_toggle;
      end
    end
  end

  for (genvar k = 0; k < POINTER_BITS; k++) begin : g_read_sync
    cir_sync u_sync (
      .clk(clk_sample),
      .rst_n(write_rst_n),
      .d(read_gray[k]),
      .q(read_gray_synced[k])
    );
  end

  // entries
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    assign entry_write[k] = write && write_binary[ADDRESS_BITS-1:0] == ADDRESS_BITS'(k);

    cir_clock_gate u_gate (
      .clk(clk_sample),
      .rst_n(1'b1),
      .enable(entry_write[k]),
      .test_enable(test_enable),
      .gated_clk(entry_clk[k])
    );

    logic [GROUP_BITS-1:0] stored;

    always_ff @(posedge entry_clk[k]) begin
      stored <= {write_i, write_q};
    end

    assign entry[k] = stored;
  end

  // read side
  for (genvar k = 0; k < POINTER_BITS; k++) begin : g_write_sync
    cir_sync u_sync (
      .clk(clk_core),
      .rst_n(read_rst_n),
      .d(write_gray[k]),
      .q(write_gray_synced[k])
    );
  end

  assign stored_ready = read_gray != write_gray_synced;
  assign read_load = stored_ready && (!ready || pop);
  assign read_group = entry[read_binary[ADDRESS_BITS-1:0]];

  always_ff @(posedge clk_core or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_binary <= '0;
      read_gray <= '0;
      ready <= 1'b0;
    end else begin
      if (read_load) begin
        read_binary <= read_binary + 1'b1;
        read_gray <= to_gray(read_binary + 1'b1);
      end
      if (read_load) begin
        ready <= 1'b1;
      end else if (pop) begin
        ready <= 1'b0;
      end
    end
  end

  // read register
  cir_clock_gate u_read_gate (
    .clk(clk_core),
    .rst_n(1'b1),
    .enable(read_load),
    .test_enable(test_enable),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_i <= read_group[GROUP_BITS-1 -: GROUP_BITS/2];
    read_q <= read_group[GROUP_BITS/2-1:0];
  end

  // group count
  cir_clock_gate u_count_gate (
    .clk(clk_core),
    .rst_n(read_rst_n),
    .enable(pop),
    .test_enable(test_enable),
    .gated_clk(count_clk)
  );

  always_ff @(posedge count_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      count <= '0;
    end else begin
      count <= count + 1'b1;
    end
  end

  // overrun event
  cir_sync u_overrun_sync (
    .clk(clk_core),
    .rst_n(read_rst_n),
    .d(overrun_toggle),
    .q(overrun_seen)
  );

  always_ff @(posedge clk_core or negedge read_rst_n) begin
    if (!read_rst_n) begin
      overrun_last <= 1'b0;
    end else begin
      overrun_last <= overrun_seen;
    end
  end

  // core-side outputs
  // The timer does not follow a reset pin to its register's output, so the read side's
  // outputs are also gated by the reset itself. A sample reset seen at a core edge then
  // stops the pops and clears the count on timed paths in the cycle after that edge.
  assign read_ready = ready && read_rst_n;
  assign group_count = read_rst_n ? count : '0;
  assign overrun = overrun_seen != overrun_last && read_rst_n;

  always_ff @(posedge clk_core) begin
    if (read_rst_n && pop) begin
      assert (read_ready);
    end
  end

endmodule
