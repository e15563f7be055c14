// ============================================================================
// kcbf_ring.sv  Register ring interface and handshake
// ============================================================================

module kcbf_ring (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  ring_din,
  input  logic        ring_fin,
  output logic [3:0]  ring_dout,
  output logic        ring_fout,
  output logic        req_toggle,
  output logic        req_write,
  output logic [11:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack_toggle,
  input  logic [3:0]  ack_status,
  input  logic [31:0] ack_rdata,
  output logic        core_reset
);

  // ---------------------------------------------------------------- constants
  localparam logic [5:0]  POS_HOP         = 6'd0;
  localparam logic [5:0]  POS_CMD         = 6'd1;
  localparam logic [5:0]  POS_ADDR_FIRST  = 6'd2;
  localparam logic [5:0]  POS_ADDR_LAST   = 6'd4;
  localparam logic [5:0]  POS_WDATA_FIRST = 6'd5;
  localparam logic [5:0]  POS_WDATA_LAST  = 6'd12;
  localparam logic [5:0]  POS_WAIT_LAST   = 6'd32;
  localparam logic [5:0]  POS_RDATA_FIRST = 6'd33;
  localparam logic [5:0]  POS_STATUS      = 6'd41;
  localparam logic [5:0]  POS_IDLE        = 6'd42;

  localparam logic [3:0]  CMD_READ        = 4'h1;
  localparam logic [3:0]  CMD_WRITE       = 4'h2;

  localparam logic [3:0]  STATUS_OK       = 4'h0;
  localparam logic [3:0]  STATUS_RESET    = 4'h1;
  localparam logic [3:0]  STATUS_TIMEOUT  = 4'h2;
  localparam logic [3:0]  STATUS_BUSY     = 4'h3;
  localparam logic [3:0]  STATUS_BAD_ADDR = 4'h4;
  localparam logic [3:0]  STATUS_BAD_CMD  = 4'h5;

  localparam logic [7:0]  PAGE_RING          = 8'hFF;
  localparam logic [11:0] ADDR_RING_TIMEOUTS = 12'hFFE;
  localparam logic [11:0] ADDR_CORE_RESET    = 12'hFFF;

  localparam logic [4:0]  RESET_HOLD_CYCLES  = 5'd16;

  // ---------------------------------------------------------------- frame position
  logic [5:0] next_position;
  logic [5:0] position;
  logic       in_reply;

  assign position = ring_fin ? POS_HOP : next_position;
  assign in_reply = (position >= POS_RDATA_FIRST) && (position <= POS_STATUS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_position <= POS_IDLE;
    end else if (position != POS_IDLE) begin
      next_position <= position + 6'd1;
    end
  end

  // ---------------------------------------------------------------- frame fields
  logic        served;
  logic [3:0]  command;
  logic [11:0] address;
  logic [27:0] write_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      served     <= 1'b0;
      command    <= 4'h0;
      address    <= 12'h000;
      write_data <= 28'h0;
    end else begin
      if (position == POS_HOP) begin
        served <= (ring_din == 4'h0);
      end

      if (position == POS_CMD) begin
        command <= ring_din;
      end

      if ((position >= POS_ADDR_FIRST) && (position <= POS_ADDR_LAST)) begin
        address <= {address[7:0], ring_din};
      end

      if ((position >= POS_WDATA_FIRST) && (position < POS_WDATA_LAST)) begin
        write_data <= {write_data[23:0], ring_din};
      end
    end
  end

  // ---------------------------------------------------------------- access decision
  logic        ack_seen;
  logic        access_pending;
  logic [4:0]  reset_hold;
  logic        core_blocked;
  logic [15:0] timeouts;
  logic [31:0] write_word;
  logic        is_read;
  logic        is_write;
  logic        is_ring_page;
  logic        is_ring_register;
  logic        decide;
  logic        issue;

  kcbf_sync u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ack_toggle),
    .q     (ack_seen)
  );

  assign access_pending   = (req_toggle != ack_seen);
  assign core_blocked     = core_reset || (reset_hold != 5'd0);
  assign write_word       = {write_data, ring_din};
  assign is_read          = (command == CMD_READ);
  assign is_write         = (command == CMD_WRITE);
  assign is_ring_page     = (address[11:4] == PAGE_RING);
  assign is_ring_register = (address == ADDR_RING_TIMEOUTS) || (address == ADDR_CORE_RESET);
  assign decide           = served && (position == POS_WDATA_LAST);

  // A frame is passed to the core only while no earlier access is open.
  // After a time-out the open access keeps the toggles apart until its late
  // answer arrives, and that answer is dropped because no frame waits for it.
  assign issue = decide && (is_read || is_write) && !is_ring_page && !core_blocked && !access_pending;

  logic       issued;
  logic [3:0] local_status;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued       <= 1'b0;
      local_status <= STATUS_OK;
    end else if (position == POS_HOP) begin
      issued       <= 1'b0;
      local_status <= STATUS_OK;
    end else if (decide) begin
      issued <= issue;
      if (!(is_read || is_write)) begin
        local_status <= STATUS_BAD_CMD;
      end else if (is_ring_page) begin
        local_status <= is_ring_register ? STATUS_OK : STATUS_BAD_ADDR;
      end else if (core_blocked) begin
        local_status <= STATUS_RESET;
      end else if (access_pending) begin
        local_status <= STATUS_BUSY;
      end else begin
        local_status <= STATUS_OK;
      end
    end
  end

  // ---------------------------------------------------------------- request to qclk
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_toggle <= 1'b0;
      req_write  <= 1'b0;
      req_addr   <= 12'h000;
      req_wdata  <= 32'h0;
    end else if (core_reset) begin
      req_toggle <= 1'b0;
    end else if (issue) begin
      req_toggle <= ~req_toggle;
      req_write  <= is_write;
      req_addr   <= address;
      req_wdata  <= write_word;
    end
  end

  // ---------------------------------------------------------------- ring registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_reset <= 1'b0;
    end else if (decide && is_write && (address == ADDR_CORE_RESET)) begin
      core_reset <= write_word[0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_hold <= 5'd0;
    end else if (core_reset) begin
      reset_hold <= RESET_HOLD_CYCLES;
    end else if (reset_hold != 5'd0) begin
      reset_hold <= reset_hold - 5'd1;
    end
  end

  // ---------------------------------------------------------------- reply
  logic        answer;
  logic        answered;
  logic        timed_out;
  logic [31:0] ring_rdata;
  logic [3:0]  reply_status;
  logic [31:0] reply_data;
  logic [35:0] reply;

  assign answer    = served && (position == POS_WAIT_LAST);
  assign answered  = (ack_seen == req_toggle);
  assign timed_out = answer && issued && !answered;

  assign ring_rdata = (address == ADDR_CORE_RESET) ? {31'h0, core_reset} : {16'h0, timeouts};

  always_comb begin
    if (issued) begin
      reply_status = answered ? ack_status : STATUS_TIMEOUT;
      reply_data   = (answered && (ack_status == STATUS_OK) && !req_write) ? ack_rdata : 32'h0;
    end else begin
      reply_status = local_status;
      reply_data   = ((local_status == STATUS_OK) && is_read && is_ring_page) ? ring_rdata : 32'h0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reply <= 36'h0;
    end else if (answer) begin
      reply <= {reply_data, reply_status};
    end else if (in_reply) begin
      reply <= {reply[31:0], 4'h0};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timeouts <= 16'h0;
    end else if (timed_out && (timeouts != 16'hFFFF)) begin
      timeouts <= timeouts + 16'h1;
    end
  end

  // ---------------------------------------------------------------- ring output
  logic [3:0] hop_out;
  logic [3:0] nibble_out;

  always_comb begin
    if (ring_din[3]) begin
      hop_out = ring_din;
    end else if (ring_din[2:0] == 3'd0) begin
      hop_out = 4'h8;
    end else begin
      hop_out = ring_din - 4'h1;
    end
  end

  always_comb begin
    if (position == POS_HOP) begin
      nibble_out = hop_out;
    end else if (served && in_reply) begin
      nibble_out = reply[35:32];
    end else begin
      nibble_out = ring_din;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_dout <= 4'h0;
      ring_fout <= 1'b0;
    end else begin
      ring_dout <= nibble_out;
      ring_fout <= ring_fin;
    end
  end

endmodule
