// Bench of the member table and the replication list with their SRAM gates:
// a macro is read only in a cycle of its own enable, and never in scan shift.
// Each macro holds its read data until its next read, so a read that should
// not happen shows at read_data.
`timescale 1ns/1ps
module rfu_memory_gates_tb;

  logic clk = 1'b0;
  logic scan_en = 1'b0;
  logic member_enable = 1'b0;
  logic member_write = 1'b0;
  logic [7:0] member_address = '0;
  logic [29:0] member_write_data = '0;
  logic [29:0] member_read_data;
  logic list_enable = 1'b0;
  logic list_write = 1'b0;
  logic [9:0] list_group = '0;
  logic [127:0] list_write_data = '0;
  logic [127:0] list_read_data;
  int errors = 0;

  rfu_member_ram u_member (
    .clk(clk),
    .scan_en(scan_en),
    .enable(member_enable),
    .write_enable(member_write),
    .address(member_address),
    .write_data(member_write_data),
    .read_data(member_read_data)
  );

  rfu_list_ram u_list (
    .clk(clk),
    .scan_en(scan_en),
    .enable(list_enable),
    .write(list_write),
    .group(list_group),
    .write_data(list_write_data),
    .read_data(list_read_data)
  );

  always #0.5 clk = ~clk;

  // Inputs change at the falling edge, as in the unit's bench
  task automatic member_access(input logic write, input logic [7:0] address, input logic [29:0] data);
    @(negedge clk);
    member_enable = 1'b1;
    member_write = write;
    member_address = address;
    member_write_data = data;
    @(negedge clk);
    member_enable = 1'b0;
    member_write = 1'b0;
  endtask

  task automatic list_access(input logic write, input logic [9:0] group, input logic [127:0] data);
    @(negedge clk);
    list_enable = 1'b1;
    list_write = write;
    list_group = group;
    list_write_data = data;
    @(negedge clk);
    list_enable = 1'b0;
    list_write = 1'b0;
  endtask

  task automatic expect_member(input logic [29:0] value, input string when);
    if (member_read_data !== value) begin
      $display("ERROR member read data %h, expected %h, %s", member_read_data, value, when);
      errors++;
    end
  endtask

  task automatic expect_list(input logic [127:0] value, input string when);
    if (list_read_data !== value) begin
      $display("ERROR list read data %h, expected %h, %s", list_read_data, value, when);
      errors++;
    end
  endtask

  initial begin
    // Two entries in each memory, in the same macro
    member_access(1'b1, 8'd10, 30'h0aaa_0010);
    member_access(1'b1, 8'd20, 30'h1555_0020);
    list_access(1'b1, 10'h105, {4{32'hc0de_0105}});
    list_access(1'b1, 10'h1a0, {4{32'hbeef_01a0}});
    member_access(1'b0, 8'd10, '0);
    list_access(1'b0, 10'h105, '0);
    expect_member(30'h0aaa_0010, "after the first read");
    expect_list({4{32'hc0de_0105}}, "after the first read");

    // Idle cycles that address the other entry
    @(negedge clk);
    member_address = 8'd20;
    list_group = 10'h1a0;
    repeat (4) @(negedge clk);
    expect_member(30'h0aaa_0010, "after idle cycles");
    expect_list({4{32'hc0de_0105}}, "after idle cycles");

    // Scan shift with every enable held high on the other entry
    scan_en = 1'b1;
    member_enable = 1'b1;
    list_enable = 1'b1;
    repeat (8) @(negedge clk);
    scan_en = 1'b0;
    member_enable = 1'b0;
    list_enable = 1'b0;
    @(negedge clk);
    expect_member(30'h0aaa_0010, "after scan shift");
    expect_list({4{32'hc0de_0105}}, "after scan shift");

    // The other entry is still there to read
    member_access(1'b0, 8'd20, '0);
    list_access(1'b0, 10'h1a0, '0);
    expect_member(30'h1555_0020, "after the second read");
    expect_list({4{32'hbeef_01a0}}, "after the second read");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
