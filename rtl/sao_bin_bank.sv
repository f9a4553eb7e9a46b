// Statistics bank: a signed error sum and a sample count per entry in one register-file macro, updated
// by a three-stage read-modify-write (U0 read, U1 add, U2 write back) that takes any address in every
// cycle. Hits at distance 1 and 2 are served from U2 and U3 by selects registered in U0, so the loop from
// U2 through the 3:1 select and the adder back to U2 holds no other logic. The access port shares the
// pipeline for decision reads, read-and-clear and the post-reset clear.
module sao_bin_bank #(
  parameter int DEPTH = 32,
  parameter int ADDRESS_WIDTH = $clog2(DEPTH),
  parameter int SUM_WIDTH = 24,
  parameter int COUNT_WIDTH = 14
) (
  input  logic                           clk,
  input  logic                           reset,

  // Updates, one per cycle at most, any address
  input  logic                           update_valid,
  input  logic [ADDRESS_WIDTH-1:0]       update_address,
  input  logic [10:0]                    update_error,

  // Decision and clear port, never together with update_valid
  input  logic                           access_valid,
  input  logic [ADDRESS_WIDTH-1:0]       access_address,
  input  logic                           access_clear,

  // Value of the entry before any clear, READ_LATENCY = 3 cycles after access_valid
  output logic                           read_valid,
  output logic signed [SUM_WIDTH-1:0]    read_sum,
  output logic [COUNT_WIDTH-1:0]         read_count,

  // Requests in flight, for clock gating
  output logic                           busy
);

  // Read latency of the access port, fixed by the U0 to U2 stages below
  /* verilator lint_off UNUSEDPARAM */
  localparam int READ_LATENCY = 3;
  /* verilator lint_on UNUSEDPARAM */
  localparam int ENTRY_WIDTH = SUM_WIDTH + COUNT_WIDTH;
  localparam int WORD_WIDTH = (DEPTH == 32) ? 46 : 64;

  // U0: request register
  logic                     u0_valid;
  logic                     u0_update;
  logic                     u0_clear;
  logic                     u0_access;
  logic [ADDRESS_WIDTH-1:0] u0_address;
  logic [10:0]              u0_error;

  // U1: add stage
  logic                     u1_valid;
  logic                     u1_update;
  logic                     u1_clear;
  logic                     u1_access;
  logic [ADDRESS_WIDTH-1:0] u1_address;
  logic [10:0]              u1_error;
  logic                     u1_select_u2;
  logic                     u1_select_u3;
  logic                     u1_select_memory;

  // U2: write-back stage
  logic                     u2_valid;
  logic                     u2_update;
  logic                     u2_clear;
  logic                     u2_access;
  logic [ADDRESS_WIDTH-1:0] u2_address;
  logic [SUM_WIDTH-1:0]     u2_sum;
  logic [COUNT_WIDTH-1:0]   u2_count;

  // U3: last written entry
  logic [SUM_WIDTH-1:0]     u3_sum;
  logic [COUNT_WIDTH-1:0]   u3_count;

  logic                     request_valid;
  logic                     access_only;
  logic                     u1_write;
  logic                     u2_write;
  logic                     hit_u1;
  logic                     hit_u2;

  logic                     memory_read_enable;
  logic [ADDRESS_WIDTH-1:0] memory_read_address;
  logic                     memory_write_enable;
  logic [ADDRESS_WIDTH-1:0] memory_write_address;
  logic [WORD_WIDTH-1:0]    memory_write_data;
  // Only the low ENTRY_WIDTH bits of a word are used.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WORD_WIDTH-1:0]    memory_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [SUM_WIDTH-1:0]     memory_sum;
  logic [COUNT_WIDTH-1:0]   memory_count;
  logic [SUM_WIDTH-1:0]     old_sum;
  logic [COUNT_WIDTH-1:0]   old_count;
  logic [SUM_WIDTH-1:0]     new_sum;
  logic [COUNT_WIDTH-1:0]   new_count;

  // U0 control
  assign request_valid = update_valid | access_valid;
  assign access_only = access_valid & ~update_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      u0_valid <= 1'b0;
      u0_update <= 1'b0;
      u0_clear <= 1'b0;
      u0_access <= 1'b0;
    end else begin
      u0_valid <= request_valid;
      u0_update <= update_valid;
      u0_clear <= access_only & access_clear;
      u0_access <= access_only;
    end
  end

  // U0 operands, held while idle
  // An access adds nothing, so that U2 receives the entry's old value for read_sum. The operand
  // selects follow the access, so the register inputs stay on the held update operands between updates.
  always_ff @(posedge clk) begin
    if (request_valid) begin
      u0_address <= access_only ? access_address : update_address;
      u0_error <= access_only ? 11'd0 : update_error;
    end
  end

  // SRAM read
  assign memory_read_enable = u0_valid;
  assign memory_read_address = u0_address;

  // Forwarding selects
  // The request in U1 reaches U2 and the one in U2 reaches U3 when this request enters U1. The nearest
  // writer wins. A nearest writer that cleared the entry selects nothing, so the select yields zero.
  assign u1_write = u1_update | u1_clear;
  assign u2_write = u2_update | u2_clear;
  assign hit_u1 = u1_write & (u1_address == u0_address);
  assign hit_u2 = u2_write & (u2_address == u0_address);

  // U1 control
  always_ff @(posedge clk) begin
    if (reset) begin
      u1_valid <= 1'b0;
      u1_update <= 1'b0;
      u1_clear <= 1'b0;
      u1_access <= 1'b0;
    end else begin
      u1_valid <= u0_valid;
      u1_update <= u0_update;
      u1_clear <= u0_clear;
      u1_access <= u0_access;
    end
  end

  // U1 operands
  always_ff @(posedge clk) begin
    if (u0_valid) begin
      u1_address <= u0_address;
      u1_error <= u0_error;
      u1_select_u2 <= hit_u1 & ~u1_clear;
      u1_select_u3 <= ~hit_u1 & hit_u2 & ~u2_clear;
      u1_select_memory <= ~hit_u1 & ~hit_u2;
    end
  end

  // U1 select and add
  assign memory_sum = memory_read_data[SUM_WIDTH-1:0];
  assign memory_count = memory_read_data[ENTRY_WIDTH-1:SUM_WIDTH];

  assign old_sum = ({SUM_WIDTH{u1_select_u2}} & u2_sum)
                 | ({SUM_WIDTH{u1_select_u3}} & u3_sum)
                 | ({SUM_WIDTH{u1_select_memory}} & memory_sum);
  assign old_count = ({COUNT_WIDTH{u1_select_u2}} & u2_count)
                   | ({COUNT_WIDTH{u1_select_u3}} & u3_count)
                   | ({COUNT_WIDTH{u1_select_memory}} & memory_count);

  sao_sparse_adder #(.WIDTH(SUM_WIDTH)) u_sum_adder (
    .a        (old_sum),
    .b        ({{(SUM_WIDTH-11){u1_error[10]}}, u1_error}),
    .carry_in (1'b0),
    .sum      (new_sum)
  );

  assign new_count = old_count + {{(COUNT_WIDTH-1){1'b0}}, u1_update};

  // U2 control
  always_ff @(posedge clk) begin
    if (reset) begin
      u2_valid <= 1'b0;
      u2_update <= 1'b0;
      u2_clear <= 1'b0;
      u2_access <= 1'b0;
    end else begin
      u2_valid <= u1_valid;
      u2_update <= u1_update;
      u2_clear <= u1_clear;
      u2_access <= u1_access;
    end
  end

  // U2 result
  always_ff @(posedge clk) begin
    if (u1_valid) begin
      u2_address <= u1_address;
      u2_sum <= new_sum;
      u2_count <= new_count;
    end
  end

  // SRAM write, lands at the next edge
  // A clear writes zero while U2 still holds the old value for read_sum.
  assign memory_write_enable = u2_write;
  assign memory_write_address = u2_address;
  assign memory_write_data = {{(WORD_WIDTH-ENTRY_WIDTH){1'b0}},
                              u2_count & {COUNT_WIDTH{~u2_clear}},
                              u2_sum & {SUM_WIDTH{~u2_clear}}};

  // U3 copy of the written entry
  // A read at the edge of its write returns garbage, so a hit at distance 2 is served from here.
  always_ff @(posedge clk) begin
    if (u2_write) begin
      u3_sum <= u2_sum;
      u3_count <= u2_count;
    end
  end

  // Read port
  assign read_valid = u2_access;
  assign read_sum = u2_sum;
  assign read_count = u2_count;

  assign busy = u0_valid | u1_valid | u2_valid;

  // Macro
  if (DEPTH == 32) begin : g_sram
    sao_sram_32x46 u_sram (
      .clk           (clk),
      .read_enable   (memory_read_enable),
      .read_address  (memory_read_address),
      .read_data     (memory_read_data),
      .write_enable  (memory_write_enable),
      .write_address (memory_write_address),
      .write_data    (memory_write_data)
    );
  end else if (DEPTH == 64) begin : g_sram
    sao_sram_64x64 u_sram (
      .clk           (clk),
      .read_enable   (memory_read_enable),
      .read_address  (memory_read_address),
      .read_data     (memory_read_data),
      .write_enable  (memory_write_enable),
      .write_address (memory_write_address),
      .write_data    (memory_write_data)
    );
  end else begin : g_sram
    sao_sram_128x64 u_sram (
      .clk           (clk),
      .read_enable   (memory_read_enable),
      .read_address  (memory_read_address),
      .read_data     (memory_read_data),
      .write_enable  (memory_write_enable),
      .write_address (memory_write_address),
      .write_data    (memory_write_data)
    );
  end

endmodule
