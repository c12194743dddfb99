// Result collection

module mla_result_collect (
  input  logic                clk,
  input  logic                reset_n,
  input  logic                scan_en,

  // Slice result ports
  input  logic                res_exp_valid,
  input  logic [7:0][7:0]     res_exp,
  input  logic                res_ss_valid,
  input  logic [7:0][31:0]    res_ss,
  input  logic                res_norm_valid,
  input  logic [7:0][4:0]     res_norm,
  input  logic [7:0][63:0]    res_data,
  input  logic [7:0]          res_rdb_valid,
  input  logic [7:0][31:0]    res_rdb_data,
  input  logic [7:0]          res_rdb_scale_valid,
  input  logic [7:0][7:0]     res_rdb_scale,

  // Collected at the spine centre, the sums of squares at the columns
  output logic                exp_valid,
  output logic [7:0]          exp_max,
  output logic                ss_valid,
  output logic [7:0][31:0]    ss,
  output logic                norm_valid,
  output logic [5:0]          norm_max,
  output logic [7:0][63:0]    data,
  output logic                rdb_valid,
  output logic [63:0]         rdb_data,
  output logic [7:0]          rdb_scale
);

  // Column c holds slices c and c + 4. The slices work in lockstep, so the
  // valids of slice 0 stand for all.
  logic                  column_exp_valid;
  logic [3:0][7:0]       column_exp;
  logic                  column_ss_valid;
  logic [3:0][1:0][31:0] column_ss;
  logic                  column_norm_valid;
  logic [3:0][5:0]       column_norm;
  logic [3:0][1:0][63:0] column_data;
  logic [3:0]            column_rdb_valid;
  logic [3:0][31:0]      column_rdb_data;
  logic [3:0][7:0]       column_rdb_scale;

  logic       exp_pair_valid;
  logic [7:0] exp_west;
  logic [7:0] exp_east;
  logic [5:0] norm_largest;

  // Register each column, taking the larger of its two maxima
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      column_exp_valid <= 1'b0;
      column_ss_valid <= 1'b0;
      column_norm_valid <= 1'b0;
      column_rdb_valid <= '0;
    end else begin
      column_exp_valid <= res_exp_valid;
      column_ss_valid <= res_ss_valid;
      column_norm_valid <= res_norm_valid;
      for (int c = 0; c < 4; c++) begin
        column_rdb_valid[c] <= res_rdb_valid[c] | res_rdb_valid[c + 4];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      column_exp[c] <= res_exp[c] > res_exp[c + 4] ? res_exp[c] : res_exp[c + 4];
      column_norm[c] <= {1'b0, res_norm[c] > res_norm[c + 4] ? res_norm[c] : res_norm[c + 4]};
      column_data[c] <= {res_data[c + 4], res_data[c]};
      column_rdb_data[c] <= (res_rdb_valid[c] ? res_rdb_data[c] : 32'd0)
                          | (res_rdb_valid[c + 4] ? res_rdb_data[c + 4] : 32'd0);
      column_rdb_scale[c] <= (res_rdb_scale_valid[c] ? res_rdb_scale[c] : 8'd0)
                           | (res_rdb_scale_valid[c + 4] ? res_rdb_scale[c + 4] : 8'd0);
    end
  end

  // Hold each token's sums of squares
  // A slice presents them for one cycle and at most one token every four
  // cycles, and the reduction reads them in the next two.
  logic ss_clk;

  clock_gate u_ss_gate (
    .clk          (clk),
    .enable       (res_ss_valid),
    .reset_active (!reset_n),
    .scan_en      (scan_en),
    .gated_clk    (ss_clk)
  );

  always_ff @(posedge ss_clk) begin
    for (int c = 0; c < 4; c++) begin
      column_ss[c] <= {res_ss[c + 4], res_ss[c]};
    end
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      ss[c] = column_ss[c][0];
      ss[c + 4] = column_ss[c][1];
    end
  end

  assign ss_valid = column_ss_valid;

  // Reduce the columns at the centre
  // The exponents take two stages there, west and east first.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      exp_pair_valid <= 1'b0;
    end else begin
      exp_pair_valid <= column_exp_valid;
    end
  end

  always_ff @(posedge clk) begin
    exp_west <= column_exp[0] > column_exp[1] ? column_exp[0] : column_exp[1];
    exp_east <= column_exp[2] > column_exp[3] ? column_exp[2] : column_exp[3];
  end

  // Compare the four normalization maxima pairwise in parallel
  // One level of comparators and a one-hot select, in place of two
  // comparators in series, because the columns reach the centre late.
  logic [3:0][3:0] norm_above;
  logic [3:0]      norm_pick;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        norm_above[i][j] = i < j ? column_norm[i] >= column_norm[j] : column_norm[i] > column_norm[j];
      end
    end
  end

  assign norm_pick[0] = norm_above[0][1] & norm_above[0][2] & norm_above[0][3];
  assign norm_pick[1] = norm_above[1][0] & norm_above[1][2] & norm_above[1][3];
  assign norm_pick[2] = norm_above[2][0] & norm_above[2][1] & norm_above[2][3];
  assign norm_pick[3] = norm_above[3][0] & norm_above[3][1] & norm_above[3][2];

  always_comb begin
    norm_largest = 6'd0;
    for (int i = 0; i < 4; i++) begin
      norm_largest = norm_largest | (column_norm[i] & {6{norm_pick[i]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      exp_valid <= 1'b0;
      norm_valid <= 1'b0;
      rdb_valid <= 1'b0;
    end else begin
      exp_valid <= exp_pair_valid;
      norm_valid <= column_norm_valid;
      rdb_valid <= |column_rdb_valid;
    end
  end

  // Even slices send read-back bytes 0 to 3, odd slices bytes 4 to 7
  always_ff @(posedge clk) begin
    exp_max <= exp_west > exp_east ? exp_west : exp_east;
    norm_max <= norm_largest;
    for (int c = 0; c < 4; c++) begin
      data[c] <= column_data[c][0];
      data[c + 4] <= column_data[c][1];
    end
    rdb_data <= {column_rdb_data[1] | column_rdb_data[3], column_rdb_data[0] | column_rdb_data[2]};
    rdb_scale <= column_rdb_scale[0] | column_rdb_scale[1] | column_rdb_scale[2] | column_rdb_scale[3];
  end

endmodule
