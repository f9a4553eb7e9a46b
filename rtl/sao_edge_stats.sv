// SAO edge statistics in flops, a sum and a count for every luma lane, direction and category and for
// every chroma component, direction and category. Each luma lane and direction owns one adder behind a
// one-hot category select, and each chroma direction one adder behind a component and category select,
// so every direction can take an event in every cycle. A read loads the same selects with its class and
// suppresses the write, so the read port costs only an OR across the directions and the lane adder.
module sao_edge_stats (
  input  logic                    clk,
  input  logic                    reset,

  // Luma edge events, [lane][direction]
  input  logic [1:0][3:0]         luma_edge_valid,
  input  logic [1:0][3:0][1:0]    luma_edge_category,
  input  logic [1:0][10:0]        luma_edge_error,

  // Chroma edge events, [direction]
  input  logic [3:0]              chroma_edge_valid,
  input  logic                    chroma_edge_component,
  input  logic [3:0][1:0]         chroma_edge_category,
  input  logic [10:0]             chroma_edge_error,

  // Every class to zero at the next edge
  input  logic                    clear,

  // Class read, never in a cycle with an edge event (the event would be dropped)
  // 0 to 15 luma d*4 + category-1, 16 to 47 chroma 16 + component*16 + d*4 + category-1
  input  logic                    read_valid_in,
  input  logic [5:0]              read_index,
  output logic                    read_valid_out,
  output logic signed [24:0]      read_sum,
  output logic [14:0]             read_count
);

  // Cycles from read_valid_in to read_valid_out
  /* verilator lint_off UNUSEDPARAM */
  localparam int EDGE_READ_LATENCY = 2;
  /* verilator lint_on UNUSEDPARAM */

  // Class registers, luma by {lane, direction, category}, chroma by {component, direction, category}
  logic [23:0] luma_sum [32];
  logic [13:0] luma_count [32];
  logic [22:0] chroma_sum [32];
  logic [12:0] chroma_count [32];

  // Select registers
  // An event is registered as a one-hot select of its class and a write flag of its direction, so the
  // accumulate loop is an AND-OR select and an adder, and each entry enable is one gate after flops.
  // The select holds its class while the direction is idle, so the select and the adder only switch
  // when an event or a read arrives. Every adder also has its own copy of the error. Events land two
  // edges after they are presented, and a clear drops the events of its own and the previous cycle.
  // A read loads the selects and no write flag.
  logic [3:0]  luma_select [2][4];
  logic        luma_write [2][4];
  logic [10:0] luma_error [2][4];
  logic [7:0]  chroma_select [4];
  logic        chroma_write [4];
  logic [10:0] chroma_error [4];
  logic        reading;
  logic        read_luma;
  logic [3:0]  read_direction;

  assign read_luma = (read_index[5:4] == 2'd0);

  for (genvar direction = 0; direction < 4; direction++) begin : g_read_direction
    assign read_direction[direction] = read_valid_in && read_index[3:2] == direction;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      reading <= 1'b0;
    end else begin
      reading <= read_valid_in;
    end
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_luma_event
    for (genvar direction = 0; direction < 4; direction++) begin : g_direction
      always_ff @(posedge clk) begin
        if (luma_edge_valid[lane][direction]) begin
          luma_error[lane][direction] <= luma_edge_error[lane];
        end
      end

      always_ff @(posedge clk) begin
        if (reset) begin
          luma_write[lane][direction] <= 1'b0;
        end else begin
          luma_write[lane][direction] <= luma_edge_valid[lane][direction] && !read_valid_in && !clear;
        end
      end

      for (genvar entry = 0; entry < 4; entry++) begin : g_category
        always_ff @(posedge clk) begin
          if (read_valid_in) begin
            luma_select[lane][direction][entry] <= read_direction[direction] && read_luma
                                                   && read_index[1:0] == entry;
          end else if (luma_edge_valid[lane][direction]) begin
            luma_select[lane][direction][entry] <= luma_edge_category[lane][direction] == entry;
          end
        end
      end
    end
  end

  for (genvar direction = 0; direction < 4; direction++) begin : g_chroma_event
    always_ff @(posedge clk) begin
      if (chroma_edge_valid[direction]) begin
        chroma_error[direction] <= chroma_edge_error;
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        chroma_write[direction] <= 1'b0;
      end else begin
        chroma_write[direction] <= chroma_edge_valid[direction] && !read_valid_in && !clear;
      end
    end

    for (genvar entry = 0; entry < 8; entry++) begin : g_entry
      always_ff @(posedge clk) begin
        if (read_valid_in) begin
          chroma_select[direction][entry] <= read_direction[direction] && !read_luma
                                             && {read_index[5], read_index[1:0]} == entry;
        end else if (chroma_edge_valid[direction]) begin
          chroma_select[direction][entry] <= {chroma_edge_component, chroma_edge_category[direction]} == entry;
        end
      end
    end
  end

  // Luma accumulate, one adder per lane and direction
  // A clear zeroes the shared load value and loads every entry, so the clear drives the adder outputs
  // and the enables instead of every register.
  logic [23:0] luma_selected_sum [2][4];
  logic [13:0] luma_selected_count [2][4];
  logic [22:0] chroma_selected_sum [4];
  logic [12:0] chroma_selected_count [4];

  for (genvar lane = 0; lane < 2; lane++) begin : g_luma_lane
    for (genvar direction = 0; direction < 4; direction++) begin : g_direction
      localparam int BASE = lane * 16 + direction * 4;
      logic [23:0] old_sum;
      logic [13:0] old_count;
      logic [23:0] new_sum;
      logic [13:0] new_count;
      logic [23:0] load_sum;
      logic [13:0] load_count;

      assign old_sum = ({24{luma_select[lane][direction][0]}} & luma_sum[BASE])
                     | ({24{luma_select[lane][direction][1]}} & luma_sum[BASE+1])
                     | ({24{luma_select[lane][direction][2]}} & luma_sum[BASE+2])
                     | ({24{luma_select[lane][direction][3]}} & luma_sum[BASE+3]);
      assign old_count = ({14{luma_select[lane][direction][0]}} & luma_count[BASE])
                       | ({14{luma_select[lane][direction][1]}} & luma_count[BASE+1])
                       | ({14{luma_select[lane][direction][2]}} & luma_count[BASE+2])
                       | ({14{luma_select[lane][direction][3]}} & luma_count[BASE+3]);

      sao_sparse_adder #(.WIDTH(24)) u_sum_adder (
        .a        (old_sum),
        .b        ({{13{luma_error[lane][direction][10]}}, luma_error[lane][direction]}),
        .carry_in (1'b0),
        .sum      (new_sum)
      );

      assign luma_selected_sum[lane][direction] = old_sum;
      assign luma_selected_count[lane][direction] = old_count;
      assign new_count = old_count + 14'd1;
      assign load_sum = new_sum & {24{~clear}};
      assign load_count = new_count & {14{~clear}};

      for (genvar entry = 0; entry < 4; entry++) begin : g_category
        always_ff @(posedge clk) begin
          if (clear || (luma_write[lane][direction] && luma_select[lane][direction][entry])) begin
            luma_sum[BASE+entry] <= load_sum;
            luma_count[BASE+entry] <= load_count;
          end
        end
      end
    end
  end

  // Chroma accumulate, one adder per direction for both components
  for (genvar direction = 0; direction < 4; direction++) begin : g_chroma_direction
    logic [22:0] old_sum;
    logic [12:0] old_count;
    logic [22:0] new_sum;
    logic [12:0] new_count;
    logic [22:0] load_sum;
    logic [12:0] load_count;
    logic [22:0] sum_terms [9];
    logic [12:0] count_terms [9];

    // Entry e of the select is component e / 4 and category e % 4.
    assign sum_terms[0] = '0;
    assign count_terms[0] = '0;
    for (genvar entry = 0; entry < 8; entry++) begin : g_select
      localparam int INDEX = (entry / 4) * 16 + direction * 4 + entry % 4;
      assign sum_terms[entry+1] = sum_terms[entry]
          | ({23{chroma_select[direction][entry]}} & chroma_sum[INDEX]);
      assign count_terms[entry+1] = count_terms[entry]
          | ({13{chroma_select[direction][entry]}} & chroma_count[INDEX]);
    end
    assign old_sum = sum_terms[8];
    assign old_count = count_terms[8];

    sao_prefix_adder #(.WIDTH(23)) u_sum_adder (
      .a        (old_sum),
      .b        ({{12{chroma_error[direction][10]}}, chroma_error[direction]}),
      .carry_in (1'b0),
      .sum      (new_sum)
    );

    assign chroma_selected_sum[direction] = old_sum;
    assign chroma_selected_count[direction] = old_count;
    assign new_count = old_count + 13'd1;
    assign load_sum = new_sum & {23{~clear}};
    assign load_count = new_count & {13{~clear}};

    for (genvar entry = 0; entry < 8; entry++) begin : g_entry
      localparam int INDEX = (entry / 4) * 16 + direction * 4 + entry % 4;
      always_ff @(posedge clk) begin
        if (clear || (chroma_write[direction] && chroma_select[direction][entry])) begin
          chroma_sum[INDEX] <= load_sum;
          chroma_count[INDEX] <= load_count;
        end
      end
    end
  end

  // Read operands
  // Only the read direction has a select bit set, so an OR across the directions picks the class.
  // A chroma class leaves the second operand at zero. Outside a read the operands are held at zero,
  // because the held selects of every direction would otherwise switch the read adders on each event.
  logic [23:0] lane0_sum;
  logic [23:0] lane1_sum;
  logic [22:0] chroma_class_sum;
  logic [13:0] lane0_count;
  logic [13:0] lane1_count;
  logic [12:0] chroma_class_count;
  logic [24:0] first_sum;
  logic [24:0] second_sum;
  logic [14:0] first_count;
  logic [14:0] second_count;
  logic [24:0] class_sum;
  logic [14:0] class_count;

  assign lane0_sum = luma_selected_sum[0][0] | luma_selected_sum[0][1]
                   | luma_selected_sum[0][2] | luma_selected_sum[0][3];
  assign lane1_sum = luma_selected_sum[1][0] | luma_selected_sum[1][1]
                   | luma_selected_sum[1][2] | luma_selected_sum[1][3];
  assign chroma_class_sum = chroma_selected_sum[0] | chroma_selected_sum[1]
                          | chroma_selected_sum[2] | chroma_selected_sum[3];
  assign lane0_count = luma_selected_count[0][0] | luma_selected_count[0][1]
                     | luma_selected_count[0][2] | luma_selected_count[0][3];
  assign lane1_count = luma_selected_count[1][0] | luma_selected_count[1][1]
                     | luma_selected_count[1][2] | luma_selected_count[1][3];
  assign chroma_class_count = chroma_selected_count[0] | chroma_selected_count[1]
                            | chroma_selected_count[2] | chroma_selected_count[3];

  assign first_sum = ({lane0_sum[23], lane0_sum} | {{2{chroma_class_sum[22]}}, chroma_class_sum}) & {25{reading}};
  assign first_count = ({1'b0, lane0_count} | {2'b00, chroma_class_count}) & {15{reading}};
  assign second_sum = {lane1_sum[23], lane1_sum} & {25{reading}};
  assign second_count = {1'b0, lane1_count} & {15{reading}};

  sao_prefix_adder #(.WIDTH(25)) u_read_sum_adder (
    .a        (first_sum),
    .b        (second_sum),
    .carry_in (1'b0),
    .sum      (class_sum)
  );

  sao_prefix_adder #(.WIDTH(15)) u_read_count_adder (
    .a        (first_count),
    .b        (second_count),
    .carry_in (1'b0),
    .sum      (class_count)
  );

  // Read result register
  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid_out <= 1'b0;
    end else begin
      read_valid_out <= reading;
    end
  end

  always_ff @(posedge clk) begin
    if (reading) begin
      read_sum <= class_sum;
      read_count <= class_count;
    end
  end

endmodule
