module lane #(
  parameter LANE = 0
) (
  input clk,
  input rst,
  input init_busy,
  input scan_en,

  input rdat_valid,
  input [2:0] rdat_lane,
  input [6:0] rdat_slot,
  input rdat_beat,
  input [255:0] rdat_data,
  input rdat_error,
  input [6:0] rdat_function,
  input [2:0] rdat_queue,

  input order_room,
  output reg slot_avail,
  output reg [6:0] slot_id,
  input slot_take,

  output reg charge_valid,
  output reg [6:0] charge_function,
  output reg [22:0] charge_units,
  output reg charge_return,
  input charge_ready,

  output reg xid_request,
  output [6:0] xid_function,
  output [2:0] xid_queue,
  input xid_grant,
  input [11:0] xid_id,

  output reg rerr_request,
  output [9:0] rerr_queue,
  input rerr_grant,

  output dlv_ready,
  output dlv_last,
  output dlv_discard,
  output [255:0] dlv_data,
  output [11:0] dlv_xid,
  output [6:0] dlv_function,
  output [2:0] dlv_queue,
  input dlv_take,

  output lane_idle,

  input bist_en,
  input bist_ce,
  input bist_we,
  input [10:0] bist_addr,
  input bist_data,
  input bist_check,
  input bist_expect,
  input bist_clear,
  output [1:0] bist_error
);

  // slots 0..63 are offered, each with its function, queue and beat status in flops
  localparam SLOTS = 64;

  localparam IDLE = 3'd0;
  localparam READ_FIRST = 3'd1;
  localparam CHARGE = 3'd2;
  localparam READ_SECOND = 3'd3;
  localparam OFFER_FIRST = 3'd4;
  localparam OFFER_SECOND = 3'd5;
  localparam ERROR = 3'd6;
  localparam DISCARD = 3'd7;

  // registered clear, which gives its wide tree a cycle of its own
  reg clear;

  always @(posedge clk) begin
    clear <= rst | init_busy;
  end

  // beat register at the pin
  wire pin_hit;
  wire pin_clk;
  reg pin_valid;
  reg [6:0] pin_slot;
  reg pin_beat;
  reg pin_error;
  reg [6:0] pin_function;
  reg [2:0] pin_queue;
  reg [255:0] pin_data;

  assign pin_hit = rdat_valid & (rdat_lane == LANE);

  clock_gate u_pin_gate (
    .clk(clk),
    .enable(pin_hit),
    .test_enable(scan_en),
    .gated_clk(pin_clk)
  );

  always @(posedge pin_clk) begin
    pin_data <= rdat_data;
  end

  always @(posedge clk) begin
    if (clear) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= pin_hit;
    end
  end

  always @(posedge clk) begin
    if (pin_hit) begin
      pin_slot <= rdat_slot;
      pin_beat <= rdat_beat;
      pin_error <= rdat_error;
      pin_function <= rdat_function;
      pin_queue <= rdat_queue;
    end
  end

  // slot ring
  reg [5:0] take_index;
  reg [5:0] head_index;
  reg [6:0] used;
  reg [2:0] state;
  reg free_slot;
  wire release_slot;
  wire [5:0] take_index_next;
  wire [6:0] used_next;

  assign take_index_next = take_index + {5'd0, slot_take};
  assign used_next = used + {6'd0, slot_take} - {6'd0, free_slot};

  always @(posedge clk) begin
    if (clear) begin
      take_index <= 6'd0;
      head_index <= 6'd0;
      used <= 7'd0;
      slot_avail <= 1'b0;
      slot_id <= 7'd0;
    end else begin
      take_index <= take_index_next;
      used <= used_next;
      if (free_slot) begin
        head_index <= head_index + 6'd1;
      end
      slot_avail <= (used_next < SLOTS) & order_room;
      slot_id <= {1'b0, take_index_next};
    end
  end

  // slot status
  reg [SLOTS-1:0] seen_first;
  reg [SLOTS-1:0] seen_second;
  reg [SLOTS-1:0] seen_error;
  reg [6:0] slot_function [0:SLOTS-1];
  reg [2:0] slot_queue [0:SLOTS-1];
  wire [5:0] pin_index;

  assign pin_index = pin_slot[5:0];

  always @(posedge clk) begin
    if (clear) begin
      seen_first <= {SLOTS{1'b0}};
      seen_second <= {SLOTS{1'b0}};
      seen_error <= {SLOTS{1'b0}};
    end else begin
      if (pin_valid & ~pin_beat) begin
        seen_first[pin_index] <= 1'b1;
      end
      if (pin_valid & pin_beat) begin
        seen_second[pin_index] <= 1'b1;
      end
      if (pin_valid & pin_error) begin
        seen_error[pin_index] <= 1'b1;
      end
      if (free_slot) begin
        seen_first[head_index] <= 1'b0;
        seen_second[head_index] <= 1'b0;
        seen_error[head_index] <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (pin_valid) begin
      slot_function[pin_index] <= pin_function;
      slot_queue[pin_index] <= pin_queue;
    end
  end

  // entry buffer, low and high 128 bits of each row
  wire buffer_write;
  wire buffer_read;
  wire read_beat;
  wire buffer_ce;
  wire [7:0] buffer_addr;
  wire [255:0] buffer_rdata;

  assign buffer_write = pin_valid;
  assign buffer_ce = buffer_write | buffer_read;
  assign buffer_addr = buffer_write ? {pin_slot, pin_beat} : {1'b0, head_index, read_beat};

  mem_ram_256x128 u_buffer_low (
    .clk(clk),
    .ce(buffer_ce),
    .we(buffer_write),
    .addr(buffer_addr),
    .wdata(pin_data[127:0]),
    .rdata(buffer_rdata[127:0]),
    .bist_en(bist_en),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_error(bist_error[0])
  );

  mem_ram_256x128 u_buffer_high (
    .clk(clk),
    .ce(buffer_ce),
    .we(buffer_write),
    .addr(buffer_addr),
    .wdata(pin_data[255:128]),
    .rdata(buffer_rdata[255:128]),
    .bist_en(bist_en),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_error(bist_error[1])
  );

  // head entry
  reg [6:0] head_function;
  reg [2:0] head_queue;
  reg [11:0] head_xid;
  reg xid_held;
  wire head_complete;
  wire head_error;
  wire charge_free;
  wire charge_load;
  wire start_read;
  wire charge_go;

  // the slot is released a cycle after its last beat leaves, which keeps the port ready off the status flops
  always @(posedge clk) begin
    if (clear) begin
      free_slot <= 1'b0;
    end else begin
      free_slot <= release_slot;
    end
  end

  assign head_complete = (used != 7'd0) & ~free_slot & seen_first[head_index] & seen_second[head_index];
  assign head_error = seen_error[head_index];
  assign charge_free = ~charge_valid | charge_ready;
  assign start_read = (state == IDLE) & head_complete & ~head_error & ~buffer_write;
  assign charge_go = (state == CHARGE) & charge_free & ~buffer_write;
  assign buffer_read = start_read | charge_go;
  assign read_beat = (state == CHARGE);
  assign charge_load = charge_go | ((state == ERROR) & charge_free);
  assign release_slot = ((state == OFFER_SECOND) | (state == DISCARD)) & dlv_take;

  always @(posedge clk) begin
    if ((state == IDLE) & head_complete) begin
      head_function <= slot_function[head_index];
      head_queue <= slot_queue[head_index];
    end
  end

  always @(posedge clk) begin
    if (clear) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (head_complete & head_error) begin
            state <= ERROR;
          end else if (start_read) begin
            state <= READ_FIRST;
          end
        end
        READ_FIRST: begin
          state <= CHARGE;
        end
        CHARGE: begin
          if (charge_go) begin
            state <= READ_SECOND;
          end
        end
        READ_SECOND: begin
          state <= OFFER_FIRST;
        end
        OFFER_FIRST: begin
          if (dlv_take) begin
            state <= OFFER_SECOND;
          end
        end
        OFFER_SECOND: begin
          if (dlv_take) begin
            state <= IDLE;
          end
        end
        ERROR: begin
          if (charge_free) begin
            state <= DISCARD;
          end
        end
        default: begin
          if (dlv_take) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // exchange id
  always @(posedge clk) begin
    if (clear) begin
      xid_request <= 1'b0;
      xid_held <= 1'b0;
    end else begin
      if (state == READ_FIRST) begin
        xid_request <= 1'b1;
      end else if (xid_grant) begin
        xid_request <= 1'b0;
      end
      if (xid_grant) begin
        xid_held <= 1'b1;
      end else if (release_slot) begin
        xid_held <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (xid_grant) begin
      head_xid <= xid_id;
    end
  end

  assign xid_function = head_function;
  assign xid_queue = head_queue;

  // read error report
  always @(posedge clk) begin
    if (clear) begin
      rerr_request <= 1'b0;
    end else if ((state == ERROR) & charge_free) begin
      rerr_request <= 1'b1;
    end else if (rerr_grant) begin
      rerr_request <= 1'b0;
    end
  end

  assign rerr_queue = {head_function, head_queue};

  // deficit charge of max(1, ceil(length / 64)) units, saturated at 2^22
  reg [255:0] capture;
  wire [31:0] entry_length;
  wire [22:0] rounded_units;
  wire [22:0] entry_units;

  assign entry_length = capture[95:64];
  assign rounded_units = {1'b0, entry_length[27:6]} + {22'd0, |entry_length[5:0]};
  assign entry_units = (|entry_length[31:28]) ? 23'h400000 : {rounded_units[22:1], rounded_units[0] | (entry_length == 32'd0)};

  always @(posedge clk) begin
    if (clear) begin
      charge_valid <= 1'b0;
    end else if (charge_load) begin
      charge_valid <= 1'b1;
    end else if (charge_ready) begin
      charge_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (charge_load) begin
      charge_function <= head_function;
      charge_units <= (state == ERROR) ? 23'd1 : entry_units;
      charge_return <= (state == ERROR);
    end
  end

  // read capture at the memory and the register before the delivery mux
  wire capture_clk;
  wire output_clk;
  wire capture_load;
  wire output_load;
  reg [255:0] staged;

  assign capture_load = (state == READ_FIRST) | (state == READ_SECOND);
  assign output_load = charge_go | ((state == OFFER_FIRST) & dlv_take);

  clock_gate u_capture_gate (
    .clk(clk),
    .enable(capture_load),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  clock_gate u_output_gate (
    .clk(clk),
    .enable(output_load),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always @(posedge capture_clk) begin
    capture <= buffer_rdata;
  end

  always @(posedge output_clk) begin
    staged <= capture;
  end

  assign dlv_ready = ((state == OFFER_FIRST) | (state == OFFER_SECOND)) & xid_held;
  assign dlv_last = (state == OFFER_SECOND);
  assign dlv_discard = (state == DISCARD) & ~rerr_request;
  assign dlv_data = staged;
  assign dlv_xid = head_xid;
  assign dlv_function = head_function;
  assign dlv_queue = head_queue;

  assign lane_idle = (used == 7'd0) & (state == IDLE) & ~charge_valid & ~xid_request & ~rerr_request;

endmodule
