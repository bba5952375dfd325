// Release 1.0 core registers

`timescale 1ns / 1ps

module tb_release10;

  parameter int VARIANT = 0;

  logic clk = 1'b0;
  always #6.25 clk = ~clk;
  logic rst = 1'b1;

  // Idle timebase, no hits
  logic             step_first = 1'b0;
  logic [11:0]      bx = '0;
  logic             step_first_next = 1'b1;
  logic [11:0]      bx_next = '0;
  logic [3:0]       wb_valid = '0;
  logic [3:0][31:0] wb_word = '0;
  logic [3:0]       wb_marker = '0;
  logic [3:0][1:0]  wb_lane = '0;

  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [19:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  logic        rec_valid;
  logic [11:0] rec_data;
  logic [11:0] rec_xing;
  logic [5:0]  close_delay;
  logic [7:0]  variant_id;

  core_top #(.VARIANT(VARIANT)) dut (
    .clk(clk), .rst(rst),
    .step_first(step_first), .bx(bx), .resync(1'b0),
    .step_first_next(step_first_next), .bx_next(bx_next), .resync_next(1'b0),
    .wb_valid(wb_valid), .wb_word(wb_word), .wb_marker(wb_marker), .wb_lane(wb_lane),
    .reg_req(reg_req), .reg_we(reg_we), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
    .reg_ack(reg_ack), .reg_rdata(reg_rdata),
    .rec_valid(rec_valid), .rec_data(rec_data), .rec_xing(rec_xing),
    .close_delay(close_delay), .variant_id(variant_id)
  );

  always @(posedge clk) begin
    step_first      <= step_first_next;
    bx              <= bx_next;
    step_first_next <= ~step_first_next;
    if (!step_first_next) bx_next <= bx_next + 12'd1;
  end

  `include "reg_bus_task.svh"

  int errors = 0;
  int reads = 0;
  int acks = 0;

  // Settings keep their defaults, every other word of the block reads 0
  function automatic logic [31:0] expected(int address);
    case (address)
      'h200:   return 32'd44;
      'h201:   return 32'd86;
      'h202:   return 32'd1366;
      'h203:   return 32'd90;
      'h204:   return 32'd7;
      default: return 32'd0;
    endcase
  endfunction

  task automatic sweep(string pass);
    logic [31:0] data;
    logic acked;
    for (int address = 'h200; address <= 'h2FF; address++) begin
      bus(1'b0, address, 0, data, acked);
      reads++;
      if (!acked) begin
        errors++;
        if (errors <= 20) $display("  FAIL %s: no acknowledge for the read of %03h", pass, address);
        continue;
      end
      acks++;
      if (data !== expected(address)) begin
        errors++;
        if (errors <= 20) $display("  FAIL %s: %03h reads %08h, expected %08h", pass, address, data, expected(address));
      end
    end
  endtask

  initial begin
    logic [31:0] data;
    logic acked;
    logic [31:0] config_word;
    int writes;
    writes = 0;
    repeat (8) @(posedge clk);
    rst <= 1'b0;
    repeat (4) @(posedge clk);

    // Read CORE_CONFIG alone first
    bus(1'b0, 'h205, 0, config_word, acked);
    if (!acked) begin
      errors++;
      $display("  FAIL: no acknowledge for the read of CORE_CONFIG at 205");
    end else begin
      $display("release10: variant %0d, CORE_CONFIG at 205 reads %08h", VARIANT, config_word);
    end

    // Read the whole block after reset
    sweep("after reset");
    $display("release10: after reset, %0d of %0d reads acknowledged", acks, reads);

    // Write every word without a setting, then read the block again
    for (int address = 'h205; address <= 'h2FF; address++) begin
      bus(1'b1, address, 32'hFFFFFFFF, data, acked);
      writes++;
      if (!acked) begin
        errors++;
        if (errors <= 20) $display("  FAIL: no acknowledge for the write of %03h", address);
      end
    end
    sweep("after writes");
    $display("release10: %0d writes of FFFFFFFF to 205 to 2FF, then %0d of %0d reads acknowledged in all",
             writes, acks, reads);

    if (errors == 0) $display("release10: variant %0d PASS", VARIANT);
    else $display("release10: variant %0d FAIL (%0d errors)", VARIANT, errors);
    $finish;
  end

  initial begin
    #5ms;
    $display("release10: variant %0d FAIL (time limit)", VARIANT);
    $finish;
  end

endmodule
