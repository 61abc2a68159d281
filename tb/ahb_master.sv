`timescale 1ns/1ps

module ahb_master (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        ahb_hsel,
  output logic [15:0] ahb_haddr,
  output logic [1:0]  ahb_htrans,
  output logic        ahb_hwrite,
  output logic [2:0]  ahb_hsize,
  output logic [31:0] ahb_hwdata,
  input  logic [31:0] ahb_hrdata,
  input  logic        ahb_hreadyout,
  input  logic        ahb_hresp
);

  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int ABORTED = 2;
  localparam int BROKEN = 3;

  int timeout_cycles;
  string problem;

  initial begin
    ahb_hsel = 0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    timeout_cycles = 4000;
    problem = "";
  end

  task automatic idle_bus();
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 0;
  endtask

  // One non-pipelined transfer. Every input is driven at a falling edge and every output
  // sampled there, which is the value that the next rising edge sees, so the bus timing
  // does not depend on how a simulator orders the rising edge.
  task automatic transfer(input bit write, input bit [15:0] address, input bit [31:0] write_data,
                          input bit [2:0] size, output logic [31:0] read_data, output int response);
    int waited;
    bit error_first;
    bit ready;
    bit error;
    logic [31:0] data;
    read_data = '0;
    response = OKAY;
    waited = 0;
    error_first = 0;
    @(negedge hclk);
    ahb_hsel = 1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = size;

    // address phase ends at a rising edge with HREADY high
    forever begin
      ready = ahb_hreadyout;
      @(negedge hclk);
      if (!hresetn) begin
        idle_bus();
        response = ABORTED;
            return;
      end
      if (ready) break;
      waited++;
      if (waited > timeout_cycles) begin
        problem = $sformatf("address phase of %h held for %0d cycles", address, waited);
        idle_bus();
        response = BROKEN;
            return;
      end
    end
    idle_bus();
    ahb_hwdata = write ? write_data : 32'h0;

    // data phase, with the two-cycle error response checked
    waited = 0;
    forever begin
      ready = ahb_hreadyout;
      error = ahb_hresp;
      data = ahb_hrdata;
      @(negedge hclk);
      if (!hresetn) begin
        response = ABORTED;
            return;
      end
      waited++;
      if (error_first) begin
        if (ready && error) response = ERROR;
        else begin
          problem = $sformatf("ERROR response to %h not completed in the next cycle", address);
          response = BROKEN;
        end
        read_data = data;
        break;
      end
      if (error && !ready) begin
        error_first = 1;
      end else if (ready) begin
        if (error) begin
          problem = $sformatf("ERROR response to %h without its first cycle", address);
          response = BROKEN;
        end
        read_data = data;
        break;
      end
      if (waited > timeout_cycles) begin
        problem = $sformatf("data phase of %h held for %0d cycles", address, waited);
        response = BROKEN;
        break;
      end
    end
  endtask

endmodule
