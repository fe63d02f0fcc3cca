`timescale 1ns/1ps
module ob_tb_bank_checker (
  input logic        clk,
  input logic        core_rst,
  input logic        rd_en,
  input logic        rd_defer,
  input logic [9:0]  rd_addr,
  input logic        rd_granted,
  input logic [63:0] rd_data,
  input logic        wr_en,
  input logic [9:0]  wr_addr,
  input logic [63:0] wr_data,
  input logic        wr_cancel
);

  localparam int RECORDS = 768;
  localparam int ROWS = 128;      // records per macro
  localparam int BUFFER = 2;

  typedef struct {
    logic [9:0]  address;
    logic [63:0] data;
  } write_t;

  // The bank is followed from its ports alone: writes wait in order, the oldest goes to its macro
  // in a cycle in which no granted read uses that macro, and a cancel drops the newest.
  write_t      waiting [$];
  logic [63:0] stored [RECORDS];
  bit          known [RECORDS];
  bit          read_valid [2];
  bit          read_known [2];
  logic [9:0]  read_address [2];
  logic [63:0] read_expected [2];
  longint      cycle = 0;
  string       where;

  initial where = $sformatf("%m");

  function automatic void fail(string reason);
    $display("BENCH FAIL %s: %s", where, reason);
    $error("%s", reason);
    $finish;
  endfunction

  function automatic int macro_of(logic [9:0] address);
    return int'(address) / ROWS;
  endfunction

  always @(posedge clk) begin
    automatic bit refused;
    automatic bit found = 1'b0;
    automatic logic [63:0] value = '0;

    if (core_rst) begin
      waiting.delete();
      read_valid = '{1'b0, 1'b0};
    end else begin

      // read returned two cycles after it was started
      if (read_valid[1] && read_known[1] && rd_data !== read_expected[1]) begin
        fail($sformatf("cycle %0d: read of record %0d returned %h, the writes asked for leave %h",
                       cycle, read_address[1], rd_data, read_expected[1]));
      end

      // cancel of the newest write
      if (wr_cancel) begin
        if (waiting.size() == 0) fail($sformatf("cycle %0d: write cancelled with none waiting", cycle));
        else void'(waiting.pop_back());
      end

      // full buffer
      if (wr_en && waiting.size() >= BUFFER) begin
        fail($sformatf("cycle %0d: write to record %0d while %0d writes wait (records %0d and %0d)",
                       cycle, wr_addr, waiting.size(), waiting[0].address, waiting[1].address));
      end

      // refusal of a deferrable read
      refused = rd_en && rd_defer && waiting.size() == BUFFER && macro_of(rd_addr) == macro_of(waiting[0].address);
      if (rd_en && rd_granted == refused) begin
        fail($sformatf("cycle %0d: read of record %0d %s with %0d writes waiting", cycle, rd_addr,
                       refused ? "granted" : "refused", waiting.size()));
      end

      // oldest write to its macro, then this cycle's write
      if (waiting.size() > 0 && (!rd_en || refused || macro_of(rd_addr) != macro_of(waiting[0].address))) begin
        stored[waiting[0].address] = waiting[0].data;
        known[waiting[0].address] = 1'b1;
        void'(waiting.pop_front());
      end
      if (wr_en) waiting.push_back('{wr_addr, wr_data});

      // value a read started now must return
      for (int entry = waiting.size() - 1; entry >= 0 && !found; entry--) begin
        if (waiting[entry].address == rd_addr) begin
          found = 1'b1;
          value = waiting[entry].data;
        end
      end
      if (!found && int'(rd_addr) < RECORDS && known[rd_addr]) begin
        found = 1'b1;
        value = stored[rd_addr];
      end
      read_valid[1] = read_valid[0];
      read_known[1] = read_known[0];
      read_address[1] = read_address[0];
      read_expected[1] = read_expected[0];
      read_valid[0] = rd_en && !refused;
      read_known[0] = found;
      read_address[0] = rd_addr;
      read_expected[0] = value;
    end
    cycle++;
  end

endmodule

bind ob_bank ob_tb_bank_checker u_bank_checker (
  .clk        (clk),
  .core_rst   (core_rst),
  .rd_en      (rd_en),
  .rd_defer   (rd_defer),
  .rd_addr    (rd_addr),
  .rd_granted (rd_granted),
  .rd_data    (rd_data),
  .wr_en      (wr_en),
  .wr_addr    (wr_addr),
  .wr_data    (wr_data),
  .wr_cancel  (wr_cancel)
);
