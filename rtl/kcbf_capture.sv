// ============================================================================
// kcbf_capture.sv  Capture sequencer and capture RAMs
// ============================================================================

module kcbf_capture (
  input  logic               clk,
  input  logic               hclk,
  input  logic               rst_n,

  input  logic               cfg_capture_auto,
  input  logic        [15:0] cfg_capture_interval,
  input  logic               cfg_load,
  input  logic               trig_capture,

  // sample at edge 2
  input  logic signed [11:0] x,
  input  logic        [7:0]  bunch,
  input  logic               aligned,
  input  logic               capture_abort,

  // transform
  output logic        [1:0]  cap_full,
  input  logic        [1:0]  cap_done_toggle,
  input  logic               cap_rd_buf,
  input  logic        [9:0]  cap_rd_addr,
  input  logic               cap_rd_en,
  output logic        [31:0] cap_rd_data,

  // status
  output logic               stat_capture_busy,
  output logic        [15:0] cnt_trigger_ignored,
  output logic        [15:0] cnt_overruns,
  output logic        [15:0] cnt_capture_aborts,
  output logic        [15:0] cnt_captures
);

  import kcbf_pkg::*;

  localparam logic [9:0] LAST_WORD = 10'(8 * NUM_BUNCHES / 2 - 1);

  function automatic logic [15:0] count_up(input logic [15:0] count, input logic [1:0] step);
    logic [16:0] total;
    total    = 17'(count) + 17'(step);
    count_up = total[16] ? 16'hFFFF : total[15:0];
  endfunction

  // ---------------------------------------------------------------- configuration copy
  logic        auto_copy;
  logic [15:0] interval_copy;
  logic [15:0] interval_reload;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      auto_copy     <= 1'b0;
      interval_copy <= 16'd0;
    end else if (cfg_load) begin
      auto_copy     <= cfg_capture_auto;
      interval_copy <= cfg_capture_interval;
    end
  end

  assign interval_reload = (interval_copy > 16'd1) ? interval_copy - 16'd1 : 16'd0;

  // ---------------------------------------------------------------- trigger
  logic trig_sync;
  logic trig_last;
  logic trig_rise;

  kcbf_sync u_trig_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (trig_capture),
    .q     (trig_sync)
  );

  assign trig_rise = trig_sync && !trig_last;

  // ---------------------------------------------------------------- decisions
  logic        capturing;
  logic        buffer;
  logic [9:0]  word_count;
  logic        trig_pending;
  logic        armed;
  logic [15:0] countdown;
  logic        turn_start;
  logic        schedule_on;
  logic        due;
  logic        request;
  logic        abort;
  logic        running;
  logic        start;
  logic        overrun;
  logic        dropped;
  logic        ignored;
  logic        pair;
  logic        last_pair;

  assign turn_start  = bunch == 8'd0;
  assign schedule_on = aligned && auto_copy;
  assign due         = turn_start && schedule_on && (!armed || (countdown == 16'd0));
  assign request     = due || (turn_start && trig_pending);

  // A capture is given up as soon as its sample is not aligned
  assign abort   = capturing && (capture_abort || !aligned);
  assign running = capturing && !abort;

  assign start   = request && aligned && !running && !cap_full[buffer];
  assign overrun = request && aligned && (running || cap_full[buffer]);
  assign dropped = turn_start && trig_pending && !aligned;
  assign ignored = trig_rise && (running || start);

  assign pair      = running && bunch[0];
  assign last_pair = pair && (word_count == LAST_WORD);

  // ---------------------------------------------------------------- sequencer
  logic [1:0] done_seen;
  logic [1:0] released;

  assign released = cap_done_toggle ^ done_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trig_last           <= 1'b0;
      trig_pending        <= 1'b0;
      armed               <= 1'b0;
      countdown           <= 16'd0;
      capturing           <= 1'b0;
      buffer              <= 1'b0;
      word_count          <= 10'd0;
      done_seen           <= 2'b00;
      cap_full            <= 2'b00;
      cnt_trigger_ignored <= 16'd0;
      cnt_overruns        <= 16'd0;
      cnt_capture_aborts  <= 16'd0;
      cnt_captures        <= 16'd0;
    end else begin
      trig_last <= trig_sync;

      // A trigger counts for the next start of a turn
      if (trig_rise && !ignored) begin
        trig_pending <= 1'b1;
      end else if (turn_start) begin
        trig_pending <= 1'b0;
      end

      // The schedule restarts whenever the counter or CAPTURE_AUTO drops
      if (turn_start) begin
        if (!schedule_on) begin
          armed <= 1'b0;
        end else if (due) begin
          armed     <= 1'b1;
          countdown <= interval_reload;
        end else begin
          countdown <= countdown - 16'd1;
        end
      end

      if (start) begin
        capturing  <= 1'b1;
        word_count <= 10'd0;
      end else if (abort) begin
        capturing <= 1'b0;
      end else if (pair) begin
        word_count <= word_count + 10'd1;
        if (last_pair) begin
          capturing <= 1'b0;
        end
      end

      // The last word is written one edge later, before any transform read
      if (last_pair) begin
        buffer           <= !buffer;
        cap_full[buffer] <= 1'b1;
        cnt_captures     <= cnt_captures + 16'd1;
      end

      done_seen <= cap_done_toggle;
      for (int k = 0; k < 2; k++) begin
        if (released[k]) begin
          cap_full[k] <= 1'b0;
        end
      end

      cnt_trigger_ignored <= count_up(cnt_trigger_ignored, {1'b0, ignored} + {1'b0, dropped});
      cnt_overruns        <= count_up(cnt_overruns, {1'b0, overrun});
      cnt_capture_aborts  <= count_up(cnt_capture_aborts, {1'b0, abort});
    end
  end

  assign stat_capture_busy = capturing;

  // ---------------------------------------------------------------- packing
  logic        [1:0]  write_en;
  logic        [9:0]  write_addr;
  logic        [31:0] write_data;
  logic signed [11:0] x_even;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_en <= 2'b00;
    end else begin
      write_en <= pair ? (buffer ? 2'b10 : 2'b01) : 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    if (!bunch[0]) begin
      x_even <= x;
    end
    write_addr <= word_count;
    write_data <= {16'(x), 16'(x_even)};
  end

  // ---------------------------------------------------------------- RAMs
  logic       [31:0] read_data [2];
  logic              read_buffer_1;
  logic              read_buffer_2;

  for (genvar ram = 0; ram < 2; ram++) begin : u_cap_ram
    kcbf_ram_2p1024x32 u_ram (
      .a_clk   (clk),
      .a_en    (write_en[ram]),
      .a_addr  (write_addr),
      .a_wdata (write_data),
      .b_clk   (hclk),
      .b_en    (cap_rd_en && (cap_rd_buf == 1'(ram))),
      .b_addr  (cap_rd_addr),
      .b_rdata (read_data[ram])
    );
  end

  // ---------------------------------------------------------------- read select
  always_ff @(posedge hclk or negedge rst_n) begin
    if (!rst_n) begin
      read_buffer_1 <= 1'b0;
      read_buffer_2 <= 1'b0;
    end else begin
      read_buffer_1 <= cap_rd_buf;
      read_buffer_2 <= read_buffer_1;
    end
  end

  assign cap_rd_data = read_buffer_2 ? read_data[1] : read_data[0];

endmodule
