module ahb_regs #(
  parameter LANES = 4,
  parameter MACROS = 31
) (
  input hclk,
  input hrst,
  input ahb_hsel,
  input [15:0] ahb_haddr,
  input [1:0] ahb_htrans,
  input ahb_hwrite,
  input [2:0] ahb_hsize,
  input [31:0] ahb_hwdata,
  input ahb_hready,
  output reg [31:0] ahb_hrdata,
  output reg ahb_hreadyout,
  output reg ahb_hresp,
  output reg request,
  output reg request_write,
  output reg [2:0] request_target,
  output reg [9:0] request_index,
  output [127:0] request_wdata,
  input response,
  input response_error,
  input [127:0] response_rdata,
  input core_ready,
  input core_in_reset,
  input core_idle,
  input core_bist_done,
  input core_bist_fail
);

  localparam [1:0] STATE_IDLE = 2'd0;
  localparam [1:0] STATE_DECIDE = 2'd1;
  localparam [1:0] STATE_WAIT = 2'd2;
  localparam [1:0] STATE_ERROR = 2'd3;

  localparam [13:0] WORD_ID = 14'd0;
  localparam [13:0] WORD_CONFIG = 14'd1;
  localparam [13:0] WORD_STATUS = 14'd2;
  localparam [13:0] WORD_CORE_FIRST = 14'd3;
  localparam [13:0] WORD_CORE_LAST = 14'd11;
  localparam [13:0] WORD_FAIL_HIGH = 14'd14;
  localparam [13:0] WORD_SELECT = 14'd12;
  localparam [13:0] WORD_COMMAND = 14'd13;
  localparam [13:0] WORD_DATA0 = 14'd16;
  localparam [13:0] WORD_DATA1 = 14'd17;
  localparam [13:0] WORD_DATA2 = 14'd18;
  localparam [13:0] WORD_DATA3 = 14'd19;

  localparam integer LANES_VALUE = LANES;
  localparam integer MACROS_VALUE = MACROS;
  localparam [3:0] CONFIG_LANES = LANES_VALUE[3:0];
  localparam [7:0] CONFIG_MACROS = MACROS_VALUE[7:0];

  reg [1:0] state;
  reg [13:0] phase_word;
  reg phase_write;
  reg local_write;
  reg [9:0] select_index;
  reg [2:0] select_target;
  reg [127:0] ctx_data;
  reg [31:0] core_wdata;
  reg request_core;

  wire address_phase;
  wire [13:0] address_word;
  wire transfer_legal;
  wire core_word;
  wire command_write;
  wire [9:0] select_index_now;
  wire [2:0] select_target_now;
  wire [127:0] ctx_data_now;
  wire write_select;
  wire write_data0;
  wire write_data1;
  wire write_data2;
  wire write_data3;
  wire command_read;
  wire command_write_data;
  reg [31:0] local_rdata;

  // address phase
  assign address_phase = ahb_hsel & ahb_hready & ((ahb_htrans == 2'b10) | (ahb_htrans == 2'b11));
  assign address_word = ahb_haddr[15:2];
  assign transfer_legal = (ahb_hsize == 3'b010) & (ahb_haddr[1:0] == 2'b00);
  assign core_word = ((address_word >= WORD_CORE_FIRST) & (address_word <= WORD_CORE_LAST)) | (address_word == WORD_FAIL_HIGH);
  assign command_write = (address_word == WORD_COMMAND) & ahb_hwrite;

  // local writes land at the end of their data phase, so a read in the
  // overlapping address phase takes the new value from the write data
  assign write_select = local_write & (phase_word == WORD_SELECT);
  assign write_data0 = local_write & (phase_word == WORD_DATA0);
  assign write_data1 = local_write & (phase_word == WORD_DATA1);
  assign write_data2 = local_write & (phase_word == WORD_DATA2);
  assign write_data3 = local_write & (phase_word == WORD_DATA3);

  assign select_index_now = write_select ? ahb_hwdata[9:0] : select_index;
  assign select_target_now = write_select ? ahb_hwdata[18:16] : select_target;
  assign ctx_data_now[31:0] = write_data0 ? ahb_hwdata : ctx_data[31:0];
  assign ctx_data_now[63:32] = write_data1 ? ahb_hwdata : ctx_data[63:32];
  assign ctx_data_now[95:64] = write_data2 ? ahb_hwdata : ctx_data[95:64];
  assign ctx_data_now[127:96] = write_data3 ? ahb_hwdata : ctx_data[127:96];

  always @* begin
    case (address_word)
      WORD_ID: local_rdata = 32'h0057_5153;
      WORD_CONFIG: local_rdata = {16'd0, CONFIG_MACROS, 4'd0, CONFIG_LANES};
      WORD_STATUS: local_rdata = {27'd0, core_bist_fail, core_bist_done, core_idle, core_ready, core_in_reset};
      WORD_SELECT: local_rdata = {13'd0, select_target_now, 6'd0, select_index_now};
      WORD_DATA0: local_rdata = ctx_data_now[31:0];
      WORD_DATA1: local_rdata = ctx_data_now[63:32];
      WORD_DATA2: local_rdata = ctx_data_now[95:64];
      WORD_DATA3: local_rdata = ctx_data_now[127:96];
      default: local_rdata = 32'd0;
    endcase
  end

  // indirect command decode
  assign command_read = ahb_hwdata == 32'd1;
  assign command_write_data = ahb_hwdata == 32'd2;

  always @(posedge hclk) begin
    if (hrst) begin
      select_index <= 10'd0;
      select_target <= 3'd0;
      ctx_data <= 128'd0;
    end else begin
      select_index <= select_index_now;
      select_target <= select_target_now;
      ctx_data <= ctx_data_now;
      if ((state == STATE_WAIT) & response & ~response_error & ~request_write & ~request_core) begin
        ctx_data <= response_rdata;
      end
    end
  end

  always @(posedge hclk) begin
    request <= 1'b0;
    ahb_hrdata <= 32'd0;
    if (hrst) begin
      state <= STATE_IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      local_write <= 1'b0;
      phase_word <= 14'd0;
      phase_write <= 1'b0;
      request_write <= 1'b0;
      request_target <= 3'd0;
      request_index <= 10'd0;
      request_core <= 1'b0;
      core_wdata <= 32'd0;

      // a transfer open at reset or sampled during it ends with an error response
      if (~ahb_hreadyout & ~ahb_hresp) begin
        ahb_hreadyout <= 1'b0;
        ahb_hresp <= 1'b1;
        state <= STATE_ERROR;
      end else if (~ahb_hreadyout) begin
        ahb_hresp <= 1'b1;
      end else if (address_phase) begin
        ahb_hreadyout <= 1'b0;
        ahb_hresp <= 1'b1;
        state <= STATE_ERROR;
      end
    end else begin
      case (state)
        STATE_IDLE: begin
          ahb_hreadyout <= 1'b1;
          ahb_hresp <= 1'b0;
          local_write <= 1'b0;
          if (address_phase) begin
            phase_word <= address_word;
            phase_write <= ahb_hwrite;
            if (~transfer_legal) begin
              ahb_hreadyout <= 1'b0;
              ahb_hresp <= 1'b1;
              state <= STATE_ERROR;
            end else if (core_word | command_write) begin
              ahb_hreadyout <= 1'b0;
              state <= STATE_DECIDE;
            end else if (ahb_hwrite) begin
              local_write <= 1'b1;
            end else begin
              ahb_hrdata <= local_rdata;
            end
          end
        end

        // write data is valid now, so core accesses start here
        STATE_DECIDE: begin
          request_write <= phase_write;
          request_core <= 1'b1;
          request_target <= 3'd5;
          request_index <= phase_word[9:0];
          core_wdata <= ahb_hwdata;
          if (phase_word == WORD_COMMAND) begin
            request_write <= command_write_data;
            request_core <= 1'b0;
            request_target <= select_target;
            request_index <= select_index;
          end

          if ((phase_word == WORD_COMMAND) & ~command_read & ~command_write_data) begin
            ahb_hreadyout <= 1'b1;
            state <= STATE_IDLE;
          end else if (core_in_reset | ((phase_word == WORD_COMMAND) & (~core_ready | (select_target > 3'd4)))) begin
            ahb_hresp <= 1'b1;
            state <= STATE_ERROR;
          end else begin
            request <= 1'b1;
            state <= STATE_WAIT;
          end
        end

        STATE_WAIT: begin
          if (response) begin
            if (response_error) begin
              ahb_hresp <= 1'b1;
              state <= STATE_ERROR;
            end else begin
              ahb_hreadyout <= 1'b1;
              state <= STATE_IDLE;
              if (request_core & ~request_write) begin
                ahb_hrdata <= response_rdata[31:0];
              end
            end
          end
        end

        // second cycle of the error response
        default: begin
          ahb_hreadyout <= 1'b1;
          ahb_hresp <= 1'b1;
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  assign request_wdata = {ctx_data[127:32], request_core ? core_wdata : ctx_data[31:0]};

endmodule
