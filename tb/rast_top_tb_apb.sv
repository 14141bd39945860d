// ---------------------------------------------------------------------------
// rast_top_tb_apb.sv  APB3 master of the top-level testbench
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module rast_top_tb_apb (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        active,
  input  int          request,
  input  logic        request_write,
  input  logic [11:0] request_addr,
  input  logic [31:0] request_wdata,
  input  logic        probe,
  output int          done,
  output logic [31:0] result_data,
  output logic        result_error,
  output logic        result_aborted,
  output int          result_waits,
  output int          errors,
  output logic        apb_psel,
  output logic        apb_penable,
  output logic        apb_pwrite,
  output logic [11:0] apb_paddr,
  output logic [31:0] apb_pwdata,
  input  logic [31:0] apb_prdata,
  input  logic        apb_pready,
  input  logic        apb_pslverr
);

  localparam int WAIT_LIMIT  = 200;
  localparam int RESET_GRACE = 5;

  localparam int IDLE   = 0;
  localparam int SETUP  = 1;
  localparam int ACCESS = 2;

  int phase;
  int taken;
  int waits;
  int reset_age;

  initial begin
    phase          = IDLE;
    taken          = 0;
    waits          = 0;
    reset_age      = 0;
    done           = 0;
    errors         = 0;
    result_data    = '0;
    result_error   = 1'b0;
    result_aborted = 1'b0;
    result_waits   = 0;
    apb_psel       = 1'b0;
    apb_penable    = 1'b0;
    apb_pwrite     = 1'b0;
    apb_paddr      = '0;
    apb_pwdata     = '0;
  end

  task automatic complete(input logic aborted);
    result_aborted = aborted;
    result_waits   = waits;
    phase          = IDLE;
    done           = taken;
  endtask

  // =========================================================================
  // Responses, sampled on the rising edge
  // =========================================================================

  always @(posedge pclk) begin
    if (presetn !== 1'b1)
      reset_age++;
    else
      reset_age = 0;

    if (!active) begin
      phase = IDLE;
    end else if (presetn !== 1'b1) begin
      // A master in reset drops its transfer and ignores the response.
      if (phase != IDLE)
        complete(1'b1);
      if (probe && apb_psel && apb_penable && reset_age > RESET_GRACE && apb_pready !== 1'b0) begin
        errors++;
        $display("ERROR %0.3f ns: apb_pready is %b during presetn", $realtime, apb_pready);
      end
    end else if (phase == ACCESS && apb_pready === 1'b1) begin
      result_data  = apb_prdata;
      result_error = apb_pslverr;
      if (apb_pslverr !== 1'b0 && apb_pslverr !== 1'b1) begin
        errors++;
        $display("ERROR %0.3f ns: apb_pslverr is %b at the end of a transfer", $realtime, apb_pslverr);
      end
      complete(1'b0);
    end else begin
      if (apb_pslverr !== 1'b0) begin
        errors++;
        $display("ERROR %0.3f ns: apb_pslverr is %b outside the last cycle of a transfer", $realtime, apb_pslverr);
      end
      if (phase == SETUP) begin
        phase = ACCESS;
      end else if (phase == ACCESS) begin
        if (apb_pready !== 1'b0) begin
          errors++;
          $display("ERROR %0.3f ns: apb_pready is %b in an access phase", $realtime, apb_pready);
          complete(1'b1);
        end else begin
          waits++;
          if (waits > WAIT_LIMIT) begin
            errors++;
            $display("ERROR %0.3f ns: no apb_pready within %0d cycles (address 0x%03h)", $realtime, WAIT_LIMIT,
                     apb_paddr);
            complete(1'b1);
          end
        end
      end
    end
  end

  // =========================================================================
  // Requests, driven on the falling edge
  // =========================================================================

  always @(negedge pclk) begin
    if (!active) begin
      apb_psel    = 1'b0;
      apb_penable = 1'b0;
    end else if (presetn !== 1'b1) begin
      // Probe: an access phase held while the slave is in reset, to see that it never completes.
      apb_psel    = probe;
      apb_penable = probe;
      apb_pwrite  = 1'b1;
      apb_paddr   = 12'h004;
      apb_pwdata  = 32'h0000_0001;
    end else if (phase == IDLE) begin
      if (request != done) begin
        taken       = request;
        waits       = 0;
        phase       = SETUP;
        apb_psel    = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite  = request_write;
        apb_paddr   = request_addr;
        apb_pwdata  = request_write ? request_wdata : 32'h0;
      end else begin
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
      end
    end else if (phase == ACCESS) begin
      apb_penable = 1'b1;
    end
  end

endmodule
